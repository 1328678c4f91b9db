# ------------------------------------------------------------------
# synth.tcl
# Yosys synthesis with inferred clock gates
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ------------------------------------------------------------------
# Clock gates and flops
# ------------------------------------------------------------------

# Registers with an enable and no synchronous reset get an ICG.
# Its SE pin is tied low here and moved to scan_en at floorplan.
# Enables of fewer than four bits keep their feedback mux.
if {![env_var_equals SYNTH_CLOCK_GATES 0]} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
}
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:ICGx1_ASAP7_75t_R

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
