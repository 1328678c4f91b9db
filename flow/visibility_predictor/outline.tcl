# ------------------------------------------------------------------
# outline.tcl
# Top-level die and core from the partition outlines
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/visibility_predictor/plan.tcl

set ::env(DIE_AREA)  "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]"
puts [format "Top outline: die %.2f x %.2f um, engines %.2f x %.2f um, Jones unit %.2f x %.2f um" \
  $die_width $die_height $engine_width $engine_height $jones_width $jones_height]
