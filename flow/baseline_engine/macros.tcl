# ------------------------------------------------------------------
# macros.tcl
# Baseline engine register file placement
# ------------------------------------------------------------------

set block   [ord::get_db_block]
set micron  [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set left    [expr {double([$core xMin]) / $micron}]
set right   [expr {double([$core xMax]) / $micron}]
set top     [expr {double([$core yMax]) / $micron}]
set channel 12.0

set tables {}
set accumulators {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match *station* [$inst getName]]} {
    lappend tables [$inst getName]
  } else {
    lappend accumulators [$inst getName]
  }
}
set tables       [lsort -dictionary $tables]
set accumulators [lsort -dictionary $accumulators]
if {[llength $tables] != 2 || [llength $accumulators] != 3} {
  utl::error FLW 911 "Expected 2 station tables and 3 accumulator banks, found $tables / $accumulators"
}

set master [[$block findInst [lindex $tables 0]] getMaster]
set width  [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
set bottom [expr {double([$core yMin]) / $micron}]
set pitch  [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]

# Flush with the north edge, on the row grid
set row_y [expr {$bottom + floor(($top - $height - $bottom) / $pitch) * $pitch}]

# ------------------------------------------------------------------
# Macro row along the north edge
# ------------------------------------------------------------------

# The logic band and the pins lie south, so every macro is flipped (S
# or FS) to bring its clock and control pins to the south end. S puts
# the pin column east and FS west, so neighbours face each other
# across one channel. Station tables stand west, accumulators east.
set placements [list \
  [lindex $tables 0]       $left                                         R180 \
  [lindex $tables 1]       [expr {$left + $width + $channel}]            MX \
  [lindex $accumulators 0] [expr {$right - 3 * $width - 2 * $channel}]   R180 \
  [lindex $accumulators 1] [expr {$right - 2 * $width - $channel}]       MX \
  [lindex $accumulators 2] [expr {$right - $width}]                      MX]

foreach {name x orient} $placements {
  place_macro -macro_name $name -location [list $x $row_y] -orientation $orient
}
