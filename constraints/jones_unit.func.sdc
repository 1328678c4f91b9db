# ------------------------------------------------------------------
# jones_unit.func.sdc
# Jones unit constraints, functional mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10%
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# The flow sets SCAN_EN_FREE to leave scan_en untied, so that shift
# paths get hold repair along with the functional ones.
if {![info exists ::env(SCAN_EN_FREE)]} {
    # Functional mode holds scan off
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# A hand-off view is written without the driver (VIEW_NO_DRIVER): the
# model would count its delay into every arc
if {![info exists ::env(VIEW_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $outputs

# Every port is registered on both sides, and the outside owns 40%
# of the period. Input -min lets the top launch 70 ps early.
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 355 $inputs
set_input_delay  {*}$outside -min -70 $inputs
set_output_delay {*}$outside -max 355 $outputs
set_output_delay {*}$outside -min 0   $outputs
