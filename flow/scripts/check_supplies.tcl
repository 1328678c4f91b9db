# ------------------------------------------------------------------
# check_supplies.tcl
# Stop the flow on any unconnected supply
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$floating < 20} {
        puts "Floating supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr floating
    }
  }
}
if {$floating > 0} {
  utl::error FLW 921 "$floating supply pins are not connected"
}

# ------------------------------------------------------------------
# Grid connectivity
# ------------------------------------------------------------------

# Until every cell is placed only the fixed ones (macros, taps) are
# judged, because the tie cells already stand off the rows then
set scope {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set scope -floorplanning
    break
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set report $::env(REPORTS_DIR)/grid_[$net getName].rpt
  file delete -force $report
  if {[catch {check_power_grid -net [$net getName] {*}$scope -error_file $report} message]} {
    utl::error FLW 922 "Supply net [$net getName] fails its connectivity check: $message"
  }
  if {[file exists $report] && [file size $report] > 0} {
    utl::error FLW 923 "Supply net [$net getName] has unconnected shapes or pins, see $report"
  }
  puts "Supply net [$net getName] is connected"
}
