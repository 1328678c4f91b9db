# ------------------------------------------------------------------
# repair_placed.tcl
# Setup repair after detailed placement
# ------------------------------------------------------------------

# The stock flow repairs setup only after the clock tree. Placement is
# where the levels are judged, so setup is repaired here once and the
# cells are legalized again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 4
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
