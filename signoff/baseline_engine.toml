# ------------------------------------------------------------------
# baseline_engine.toml
# Sign-off configuration of the baseline_engine partition
# ------------------------------------------------------------------

include = "signoff/baseline_engine.limits.toml"
design  = "designs/baseline_engine.json"

[files]
synth = "build/flow/baseline_engine/results/asap7/baseline_engine/base/1_2_yosys.v"
odb   = "build/flow/baseline_engine/results/asap7/baseline_engine/base/6_final.odb"
gds   = "build/flow/baseline_engine/results/asap7/baseline_engine/base/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/baseline_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/baseline_engine.shift.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# 40% of the period outside the partition, counted from the mean clock
# arrival. Input -min of -70 ps covers a launch 44 ps early at the top
# plus 25 ps of OCV, so hold on inputs is repaired inside.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.070, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [-0.070, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/memories/fakeregfile_128x64.sv"]

# Memories of the rest of the design, for the top-level bench
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/memories/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/memories/fakeram7_128x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at floorplan and chains stitched after placement"
