# ------------------------------------------------------------------
# set_rc.tcl
# Wire parasitics for estimates in every stage
# ------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, where the tree is
# routed on M5 and above
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A fanout bound for the flow's repairs only (the SDC sets none). A
# 59-load inverter net in the engine's multipliers passed the placed
# repair on estimated wires and missed the 320 ps slew limit at 39
# loads once routed (run R2).
if {[info exists ::env(FLOW_MAX_FANOUT)] && $::env(FLOW_MAX_FANOUT) ne ""} {
  set_max_fanout $::env(FLOW_MAX_FANOUT) [current_design]
}

# Settings of a level that every stage needs
if {[info exists ::env(LEVEL_STAGE_TCL)]} {
  source $::env(LEVEL_STAGE_TCL)
}
