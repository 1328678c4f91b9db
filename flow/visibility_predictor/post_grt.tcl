# ------------------------------------------------------------------
# post_grt.tcl
# Boundary hold uncertainty dropped after global routing
# ------------------------------------------------------------------

# The larger hold uncertainty on the boundary registers serves the
# repairs after the tree and after global routing only. Detailed
# routing, its ECO and sign-off judge the committed SDC.
unset_clock_uncertainty -hold [get_pins -hierarchical -filter "lib_pin_name == CLK" *]
