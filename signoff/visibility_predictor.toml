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
# Port budgets beyond the specification's
# ------------------------------------------------------------------

# Scan ports in func carry the partitions' 40% budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Stream and ring ports keep their functional budgets in shift
[[timing.port]]
name      = "load_*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "vis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clocks and asynchronous resets
[[timing.port]]
name      = "*_clk"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*_rst_n"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Partitions and memories
# ------------------------------------------------------------------

[[macro]]
name = "jones_unit"
lef  = "build/flow/jones_unit/results/asap7/jones_unit/base/jones_unit.lef"
gds  = "build/flow/jones_unit/results/asap7/jones_unit/base/6_final.gds"
lib  = { slow = "build/flow/jones_unit/results/asap7/jones_unit/base/jones_unit_slow.lib", fast = "build/flow/jones_unit/results/asap7/jones_unit/base/jones_unit_fast.lib", typical = "build/flow/jones_unit/results/asap7/jones_unit/base/jones_unit_typical.lib" }

[[macro]]
name = "baseline_engine"
lef  = "build/flow/baseline_engine/results/asap7/baseline_engine/base/baseline_engine.lef"
gds  = "build/flow/baseline_engine/results/asap7/baseline_engine/base/6_final.gds"
lib  = { slow = "build/flow/baseline_engine/results/asap7/baseline_engine/base/baseline_engine_slow.lib", fast = "build/flow/baseline_engine/results/asap7/baseline_engine/base/baseline_engine_fast.lib", typical = "build/flow/baseline_engine/results/asap7/baseline_engine/base/baseline_engine_typical.lib" }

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
from   = ["u_ring_port.acknowledge", "u_core_reset.reset[0]"]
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
