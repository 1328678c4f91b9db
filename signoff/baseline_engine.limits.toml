# ------------------------------------------------------------------
# baseline_engine.limits.toml
# Baseline engine partition limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 44000                          # twice the estimate of 22,000

[limits]
ir_drop_pct = 1.0                      # partition's share of the 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5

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
figure = "die_area_um2"                # 112.51 x 76.43 um at 54% starting utilization
min    = 8590
max    = 8600
