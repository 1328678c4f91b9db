# ------------------------------------------------------------------
# pins.tcl
# Jones unit pin sides
# ------------------------------------------------------------------

# The load port faces the west strip and the broadcast port the
# channel to the engines. The saturation pins face the ring port in
# that channel: from the west edge their 106 um net over the unit broke
# the slew limit at the top (run S1). The clock enters mid-south from
# the strip.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width  [expr {double([[$block getDieArea] dx]) / $micron}]
set height [expr {double([[$block getDieArea] dy]) / $micron}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc span {edge length from to} {
  return "$edge:[format %.2f [expr {$length * $from}]]-[format %.2f [expr {$length * $to}]]"
}

set_io_pin_constraint -region [span left $height 0.10 0.80] \
  -pin_names [port_names {table_write_* run_* snapshot_done}]
set_io_pin_constraint -region [span left $height 0.80 0.95] \
  -pin_names [port_names {core_reset scan_*}]
set_io_pin_constraint -region [span right $height 0.20 0.80] \
  -pin_names [port_names {bcast_* table_credit}]
set_io_pin_constraint -region [span right $height 0.80 0.95] \
  -pin_names [port_names {saturation*}]
set_io_pin_constraint -region [span bottom $width 0.45 0.55] \
  -pin_names [port_names {core_clk}]
