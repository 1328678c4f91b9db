# ------------------------------------------------------------------
# write_views.tcl
# Hand-off timing view of a routed level, one corner a session
# ------------------------------------------------------------------
#
# CORNERS names one corner. With several loaded, a view gets the slow
# corner's clock-to-output and hides hold misses at the top. The view
# is written from the level's own SDC read after the tree, without
# set_driving_cell (VIEW_NO_DRIVER), whose delay the model would
# otherwise count into every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 941 "write_views.tcl writes one corner a session, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set stem   $::env(VIEW_SOURCE)

read_db $::env(RESULTS_DIR)/$stem.odb
set ::env(VIEW_NO_DRIVER) 1
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The scan ports leave the model. Its arcs would hold in every mode,
# where scan_in reaches the flops only with scan_en high, and the top
# would then time shift paths at the functional period. The chains
# through the partitions are checked by the scan shift simulation
# and the partitions' own shift mode.
set_false_path -from [get_ports {scan_in* scan_en}]
set_false_path -to [get_ports scan_out*]

# The model carries the partition's own latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
puts "View $::env(DESIGN_NAME)_$corner.lib written from $stem"
