# ------------------------------------------------------------------
# jones_unit.limits.toml
# Jones unit partition limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 40000                          # twice the estimate of 20,000

[limits]
ir_drop_pct = 1.0                      # partition's share of the 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 2.5

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.889                 # 1.125 GHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.027]

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                # 100.42 x 172.35 um at 54% starting utilization
min    = 17300
max    = 17310
