# ------------------------------------------------------------------
# floating_supply.tcl
# Fault for the supply check: one macro loses its ground
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VSS] disconnect
    puts "Disconnected [$inst getName]/VSS"
    break
  }
}

source $::env(FLOW_DIR)/scripts/check_supplies.tcl
