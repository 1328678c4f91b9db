# ------------------------------------------------------------------
# pins.tcl
# Top-level pin sides
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/visibility_predictor/plan.tcl

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Load pins face the Jones unit's load port, the visibility pins
# the spine, and the slow pins the west strip's north end
set load_from [expr {$south_row_y + 0.10 * $jones_height}]
set load_to   [expr {$south_row_y + 0.80 * $jones_height}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $load_from $load_to] \
  -pin_names [port_names {load_*}]

set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$spine_y - 10}] [expr {$north_row_y + 10}]] \
  -pin_names [port_names {vis_*}]

# The core reset and the scan pins of the Jones unit and of the top's
# core chains stand above the west strip. The ring pins, the ring
# chain and the engines' chains stand above the channel east of the
# Jones unit, whose rows lead down to the ring node and the spine:
# there are no rows above the partitions for the buffers of a longer
# wire.
set_io_pin_constraint -region [format "top:%.2f-%.2f" $margin [expr {$jones_x - 0.5}]] \
  -pin_names [port_names {scan_in[0] scan_in[1] scan_out[0] scan_out[1] scan_in[10] scan_in[11]
                          scan_out[10] scan_out[11] scan_en core_rst_n}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$jones_x + $jones_width + 0.1}] [expr {$column0_x - 0.1}]] \
  -pin_names [port_names {ring_* scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                          scan_in[8] scan_in[9] scan_in[12] scan_out[2] scan_out[3] scan_out[4]
                          scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[12]}]

set middle [expr {$die_width / 2}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 5}] [expr {$middle + 5}]] \
  -pin_names [port_names {core_clk}]
