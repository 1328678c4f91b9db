# ------------------------------------------------------------------
# jones_unit.shift.sdc
# Jones unit constraints, shift mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Shift mode holds SE high at every scan flop. The clock gates' SE
# pins stay free, because OpenSTA passes no clock edge through an ICG
# whose SE is held high and every register behind it would go
# unclocked. Their paths from scan_en are timed instead. A netlist
# before scan insertion has no scan flop, and scan_en drives nothing.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
    set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    # Scan flops shift
    set_case_analysis 1 $scan_enables
}

# ------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $outputs

# Every port is registered on both sides, and the outside owns 40%
# of the period. Input -min lets the top launch 70 ps early.
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min -70 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0   $outputs
