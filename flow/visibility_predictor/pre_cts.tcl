# ------------------------------------------------------------------
# pre_cts.tcl
# Top-level steps before the clock tree
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/visibility_predictor/plan.tcl
source $::env(FLOW_DIR)/scripts/pre_cts.tcl

# ------------------------------------------------------------------
# Ring clock sinks
# ------------------------------------------------------------------

# The placer puts most ring flops in the channel east of the Jones
# unit and a few in the west strip. The tree builder then stands the
# ring clock's root between the two groups, over the Jones unit, where
# no row can take it. The west-strip ring flops join the channel
# group at the same height before the tree is built, with the ring
# clock's gates.
set block    [ord::get_db_block]
set micron   [$block getDbUnitsPerMicron]
set east_x   [expr {int(($jones_x + $jones_width + 1.0) * $micron)}]
set moved    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name] && ![string match ICG* $master_name]} continue
  if {[scan_stitch::clock_root [[$inst findITerm CLK] getNet]] ne "ring_clk"} continue
  lassign [$inst getLocation] x y
  if {$x >= $east_x} continue
  $inst setLocation $east_x $y
  incr moved
}
detailed_placement
puts "Ring flops moved from the west strip to the channel: $moved"

# ------------------------------------------------------------------
# Core clock taps
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/visibility_predictor/clock_taps.tcl
