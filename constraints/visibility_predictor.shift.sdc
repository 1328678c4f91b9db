# ------------------------------------------------------------------
# visibility_predictor.shift.sdc
# Top-level constraints, shift mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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
# Ports
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Load stream, west edge
set core_side [at_mean_arrival core_clk]
set_input_delay  {*}$core_side -max 360 [get_ports {load_valid load_data*}]
set_input_delay  {*}$core_side -min 0   [get_ports {load_valid load_data*}]
set_output_delay {*}$core_side -max 360 [get_ports load_credit]
set_output_delay {*}$core_side -min 0   [get_ports load_credit]

# Visibility stream, east edge
set_input_delay  {*}$core_side -max 445 [get_ports vis_ready]
set_input_delay  {*}$core_side -min 0   [get_ports vis_ready]
set_output_delay {*}$core_side -max 445 [get_ports {vis_valid vis_data* vis_last}]
set_output_delay {*}$core_side -min 0   [get_ports {vis_valid vis_data* vis_last}]

# Scan chains, north edge. Chains 0 to 11 shift in core_clk and
# chain 12 in ring_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 12} {incr chain} {
    lappend core_scan_in  [get_ports scan_in\[$chain\]]
    lappend core_scan_out [get_ports scan_out\[$chain\]]
}
set_input_delay  {*}$core_side -max 2500 $core_scan_in
set_input_delay  {*}$core_side -min 0    $core_scan_in
set_output_delay {*}$core_side -max 2500 $core_scan_out
set_output_delay {*}$core_side -min 0    $core_scan_out

# Control ring, north edge
set ring_side [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_side -max 2500 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring_side -min 0    [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_side -max 2500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_side -min 0    [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_side -max 2500 [get_ports {scan_in[12]}]
set_input_delay  {*}$ring_side -min 0    [get_ports {scan_in[12]}]
set_output_delay {*}$ring_side -max 2500 [get_ports {scan_out[12]}]
set_output_delay {*}$ring_side -min 0    [get_ports {scan_out[12]}]

# scan_en is held high through the shift and reaches the clock gates of
# both clocks. Its delay counts against core_clk.
set_input_delay  {*}$core_side -max 2500 [get_ports scan_en]
set_input_delay  {*}$core_side -min 0    [get_ports scan_en]

# ------------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------------

# The resets are asynchronous and enter through two-flop
# synchronizers, so their paths are bounded rather than timed
set_max_delay 888.9 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on the asynchronous core reset
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset is bounded by one core period like the core reset
set_max_delay 888.9 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on the asynchronous ring reset
set_false_path -hold -from [get_ports ring_rst_n]

# Request and acknowledge cross through synchronizers while their
# data is held, so each crossing only needs its skew bounded to one
# core period
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same bound from the ring side into core_clk
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Crossings carry no hold requirement
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Crossings carry no hold requirement, ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# At the ring_clk gates scan_en crosses from core_clk. It holds its
# value through the shift and changes only between shift and capture,
# so one shift period bounds it in place of one core period.
if {[llength $scan_flops] > 0} {
    # scan_en into the ring_clk gates
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}
