# ------------------------------------------------------------------
# macros.tcl
# Partition placement in the top level
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/visibility_predictor/plan.tcl

# The engines' pin edge is south in their own frame. The north row
# stands upright and the south row is mirrored (FS), so that every
# engine faces the spine.
set placements [list \
  u_jones   $jones_x   $south_row_y R0 \
  u_engine0 $column0_x $north_row_y R0 \
  u_engine1 $column0_x $south_row_y MX \
  u_engine2 $column1_x $north_row_y R0 \
  u_engine3 $column1_x $south_row_y MX]

foreach {name x y orient} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

