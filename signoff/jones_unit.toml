# ------------------------------------------------------------------
# jones_unit.toml
# Sign-off configuration of the jones_unit partition
# ------------------------------------------------------------------

include = "signoff/jones_unit.limits.toml"
design  = "designs/jones_unit.json"

[files]
synth = "build/flow/jones_unit/results/asap7/jones_unit/base/1_2_yosys.v"
odb   = "build/flow/jones_unit/results/asap7/jones_unit/base/6_final.odb"
gds   = "build/flow/jones_unit/results/asap7/jones_unit/base/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jones_unit.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jones_unit.shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/memories/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/memories/fakeram7_128x64.sv"]

# Memory of the engines, for the top-level bench
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/memories/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at floorplan and chains stitched after placement"
