# ------------------------------------------------------------------
# pdn_top.tcl
# Top-level grid, M7 straps and M8/M9 mesh
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Top regions and mesh
# ------------------------------------------------------------------

# M8 and M9 carry no signals, so each is filled to the widest strap
# (2.0 um) at the least spacing for it (1.0 um). The supply is fed at
# bump points on the M9 straps (signoff/visibility_predictor.toml).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the via spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

# The drop analysis draws each partition's current from the middle of
# every M6 supply pin, so a VDD and a VSS strap straddle that point,
# 0.1 um apart. The offset puts the pair there for any outline.
proc straddle_offset {master_name width spacing pitch} {
  set master [[ord::get_db] findMaster $master_name]
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set left  {}
  set right {}
  foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend left  [$box xMin]
      lappend right [$box xMax]
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2.0 / $micron}]
  set offset [expr {fmod($middle - ($width + $spacing) / 2.0, $pitch)}]
  return [format %.3f [expr {$offset < $width ? $offset + $pitch : $offset}]]
}

# The core straps stop 0.5 um from each partition. At 1.0 um the rail
# of the spine's first row lost its vias to M5 (PDN-0195), and the
# row's cells saw 7.8% of drop.
foreach {grid master} {engines baseline_engine jones jones_unit} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $master \
    -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.1 -pitch 10.8 \
    -offset [straddle_offset $master 0.544 0.1 10.8]
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
}
