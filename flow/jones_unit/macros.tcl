# ------------------------------------------------------------------
# macros.tcl
# Jones unit SRAM placement
# ------------------------------------------------------------------

set block   [ord::get_db_block]
set micron  [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set left    [expr {double([$core xMin]) / $micron}]
set bottom  [expr {double([$core yMin]) / $micron}]
set top     [expr {double([$core yMax]) / $micron}]
set channel 12.0

set tables {}
set gains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  switch [$master getName] {
    fakeram_256x128 { lappend tables [$inst getName] }
    fakeram7_128x64 { lappend gains  [$inst getName] }
    default { utl::error FLW 912 "Unexpected macro [$inst getName]" }
  }
}
set tables [lsort -dictionary $tables]
set gains  [lsort -dictionary $gains]
if {[llength $tables] != 3 || [llength $gains] != 2} {
  utl::error FLW 913 "Expected 3 table SRAMs and 2 gain SRAMs, found $tables / $gains"
}

proc macro_size {block name} {
  set master [[$block findInst $name] getMaster]
  set micron [$block getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

# ------------------------------------------------------------------
# Source and beam tables along the north edge
# ------------------------------------------------------------------

# Flipped (S or FS) so that the clock and control pins face the logic
# band below. The first pair shares one pin channel, and the third
# keeps its own channel east of the second. The north-east corner is
# left to the broadcast logic.
lassign [macro_size $block [lindex $tables 0]] width height
set pitch [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
set row_y [expr {$bottom + floor(($top - $height - $bottom) / $pitch) * $pitch}]
set placements [list \
  [lindex $tables 0] $left                              R180 \
  [lindex $tables 1] [expr {$left + $width + $channel}] MX \
  [lindex $tables 2] [expr {$left + 2 * ($width + $channel)}] MX]

# ------------------------------------------------------------------
# Gain tables along the south edge
# ------------------------------------------------------------------

# Upright (N or FN), control pins at the north end facing the band
lassign [macro_size $block [lindex $gains 0]] width height
lappend placements \
  [lindex $gains 0] $left                              MY \
  [lindex $gains 1] [expr {$left + $width + $channel}] R0

foreach {name x orient} $placements {
  set y [expr {$orient in {R0 MY} ? $bottom : $row_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
