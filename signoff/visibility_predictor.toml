# ------------------------------------------------------------------
# visibility_predictor.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------

include  = "signoff/visibility_predictor.limits.toml"
design   = "designs/visibility_predictor.json"
patience = 3

[files]
synth = "build/flow/visibility_predictor/results/asap7/visibility_predictor/base/1_2_yosys.v"
odb   = "build/flow/visibility_predictor/results/asap7/visibility_predictor/base/6_final.odb"
gds   = "build/flow/visibility_predictor/results/asap7/visibility_predictor/base/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/visibility_predictor.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/visibility_predictor.shift.sdc"]

# ------------------------------------------------------------------
# Partitions and memories
# ------------------------------------------------------------------

[[macro]]
name = "jones_unit"
lef  = "build/flow/jones_unit/results/asap7/jones_unit/base/jones_unit.lef"
gds  = "build/flow/jones_unit/results/asap7/jones_unit/base/6_final.gds"
lib  = { slow = "build/flow/jones_unit/results/asap7/jones_unit/base/jones_unit_slow.lib", fast = "build/flow/jones_unit/results/asap7/jones_unit/base/jones_unit_fast.lib" }

[[macro]]
name = "baseline_engine"
lef  = "build/flow/baseline_engine/results/asap7/baseline_engine/base/baseline_engine.lef"
gds  = "build/flow/baseline_engine/results/asap7/baseline_engine/base/6_final.gds"
lib  = { slow = "build/flow/baseline_engine/results/asap7/baseline_engine/base/baseline_engine_slow.lib", fast = "build/flow/baseline_engine/results/asap7/baseline_engine/base/baseline_engine_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/memories/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/memories/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/memories/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request"]
reason = "transfer request from ring_clk, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_port.acknowledge", "core_reset[0]"]
reason = "transfer acknowledge and core reset state into ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_clear"]
reason = "held with the request and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_port.status_sample"]
reason = "held while acknowledge is high and read only after the synchronized acknowledge"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at floorplan and chains stitched after placement"
