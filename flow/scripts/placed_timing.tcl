# ------------------------------------------------------------------
# placed_timing.tcl
# Setup timing of the placed design, as signed off
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Functional mode with scan_en held low, not the flow's own view
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set report $::env(REPORTS_DIR)/placed_timing.rpt
set wns  [sta::worst_slack -scene slow -max]
set tns  [sta::total_negative_slack -scene slow -max]
set hold [sta::worst_slack -scene fast -min]

report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

# Threshold mix, SLVT at most a quarter of the cells
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr counts $flavor
    incr total
  }
}
puts [format "Threshold mix %s: LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f%%)" $::env(DESIGN_NAME) \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / $total}]]

puts [format "Placed timing %s: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast (ideal clocks)" \
  $::env(DESIGN_NAME) $wns $tns $hold]
puts "Paths in $report"
