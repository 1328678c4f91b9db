# ------------------------------------------------------------------
# visibility_predictor.limits.toml
# Top-level limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 22000                          # twice the top's own estimate of 11,000

[limits]
ir_drop_pct = 2.0                      # top's share of the 3% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.889                 # 1.125 GHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0                   # 200 MHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.027]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "load_*"                   # west edge
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "vis_*"                    # east edge
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_in_*"                # north edge
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_out_*"               # north edge
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"                   # north edge
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

[[goal]]
figure = "bench_source_cycles"         # slowest accepted term interval, 124 x 4
max    = 496

[[goal]]
figure = "source_cycle_ratio"          # measured against 124 x term interval
value  = "bench_source_cycles / bench_planned_source_cycles"
max    = 1.0

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                # 369.90 x 184.95 um, 2:1
min    = 68400
max    = 68420
