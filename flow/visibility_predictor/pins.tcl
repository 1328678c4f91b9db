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

set_io_pin_constraint -region [format "top:%.2f-%.2f" $margin [expr {$jones_x + 0.5 * $jones_width}]] \
  -pin_names [port_names {ring_* scan_* core_rst_n ring_rst_n}]

set middle [expr {$die_width / 2}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 5}] [expr {$middle + 5}]] \
  -pin_names [port_names {core_clk}]
