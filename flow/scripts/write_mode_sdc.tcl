# ------------------------------------------------------------------
# write_mode_sdc.tcl
# Hand-off constraints of one mode from the final database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The flow exports SCAN_EN_FREE, which would leave scan_en free in
# the functional mode. The hand-off keeps the driver and the mode's
# own scan_en value.
unset -nocomplain ::env(SCAN_EN_FREE) ::env(VIEW_NO_DRIVER)
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "Constraints [file tail $::env(MODE_SDC)] written to $::env(HANDOFF_SDC)"
