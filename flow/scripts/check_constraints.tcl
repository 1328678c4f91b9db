# ------------------------------------------------------------------
# check_constraints.tcl
# Fail on unmatched constraints or unconstrained endpoints
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_place_gp"}]
set mode  [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# ------------------------------------------------------------------
# Unmatched names
# ------------------------------------------------------------------

# Every warning of the SDC reading is counted. A pattern that matches
# nothing gives one (STA "not found").
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_unchecked $id $message
}

unset -nocomplain ::env(SCAN_EN_FREE)
set sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc
read_sdc $sdc

# A fault file for the check's own test goes on top
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}

rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn

# ------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------

source $::env(SET_RC_TCL)
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/check_constraints_$mode.rpt
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $report

# The report also lists clock pins behind a gate and macro outputs
# that drive nothing. Only ports and data inputs are counted.
report_checks -unconstrained -path_group unconstrained -format end \
  -group_path_count 100000 > $report.unconstrained
set unconstrained {}
foreach line [split [exec cat $report.unconstrained] "\n"] {
  if {![regexp {^(\S+).*\mINF\M} $line -> endpoint]} continue
  set pin [get_pins -quiet $endpoint]
  if {$pin ne "" && ([get_property $pin is_clock] || [get_property $pin direction] eq "output")} continue
  lappend unconstrained $endpoint
}

foreach warning $::sdc_warnings {
  puts "Constraint warning: $warning"
}
foreach endpoint [lrange $unconstrained 0 19] {
  puts "Unconstrained endpoint: $endpoint"
}
if {[llength $::sdc_warnings] > 0} {
  utl::error FLW 931 "[llength $::sdc_warnings] warnings reading the constraints of mode $mode"
}
if {[llength $unconstrained] > 0} {
  utl::error FLW 932 "[llength $unconstrained] unconstrained endpoints in mode $mode"
}
if {[string trim [exec cat $report]] ne ""} {
  puts [exec cat $report]
  utl::error FLW 933 "check_setup reports problems in mode $mode, see $report"
}
puts "Constraints of [file tail $sdc] are clean on $stage"
