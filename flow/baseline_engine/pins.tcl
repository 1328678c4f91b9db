# ------------------------------------------------------------------
# pins.tcl
# Baseline engine pin sides
# ------------------------------------------------------------------

# Every pin is on the south edge, which faces the spine at the top.
# The broadcast side is west, the drain side east, and the clock and
# test pins lie between them.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width  [expr {double([[$block getDieArea] dx]) / $micron}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc span {width from to} {
  return "bottom:[format %.2f [expr {$width * $from}]]-[format %.2f [expr {$width * $to}]]"
}

set_io_pin_constraint -region [span $width 0.02 0.45] \
  -pin_names [port_names {bcast_* table_release}]
set_io_pin_constraint -region [span $width 0.45 0.55] \
  -pin_names [port_names {core_clk core_reset engine_index* scan_* saturation*}]
set_io_pin_constraint -region [span $width 0.55 0.98] \
  -pin_names [port_names {drain_* result_ready}]
