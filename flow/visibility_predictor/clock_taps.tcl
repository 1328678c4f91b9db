# ------------------------------------------------------------------
# clock_taps.tcl
# Region taps of the top's core clock
# ------------------------------------------------------------------
#
# Sourced before the tree, after plan.tcl. The top's own flops on
# core_clk are split by region (west strip, south strip, channels,
# spine halves), and each region's clock pins move onto the net of a
# tap buffer placed at their centroid. The tree builder then builds a
# local tree under each tap and the ring clock's tree, and nothing
# above them (CTS_ARGS with -clk_nets). The trunk from the core_clk
# pin to the taps and the partition pins follows after the tree
# (clock_trunk.tcl).

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_root_net [[$block findBTerm core_clk] getNet]

# ------------------------------------------------------------------
# Region boxes (um)
# ------------------------------------------------------------------

set channel_x  [expr {$jones_x + $jones_width}]
set channel2_x [expr {$column0_x + $engine_width}]
set east_x     [expr {$column1_x + $engine_width}]
set core_top   [expr {$die_height - $margin}]
set core_right [expr {$die_width - $margin}]

set region_boxes [dict create \
  west       [list $margin      $south_row_y $jones_x     $core_top] \
  south      [list $margin      $margin      $core_right  $south_row_y] \
  channel    [list $channel_x   $south_row_y $column0_x   $core_top] \
  channel2   [list $channel2_x  $south_row_y $column1_x   $core_top] \
  spine_west [list $channel_x   $spine_y     $column1_x   $north_row_y] \
  spine_east [list $column1_x   $spine_y     $core_right  $north_row_y] \
  east       [list $east_x      $south_row_y $core_right  $core_top]]

# ------------------------------------------------------------------
# Sinks by region
# ------------------------------------------------------------------

set region_sinks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [scan_stitch::clock_root $net] ne "core_clk"} continue
    if {$net ne $clock_root_net} {
      utl::error FLW 940 "[$inst getName] is clocked from [$net getName], not from the core_clk pin's net"
    }
    lassign [$iterm getAvgXY] ok x y
    set x [expr {double($x) / $micron}]
    set y [expr {double($y) / $micron}]

    # Spine first, since the channels run through it
    set region ""
    foreach name {spine_west spine_east west south channel channel2 east} {
      lassign [dict get $region_boxes $name] x0 y0 x1 y1
      if {$x >= $x0 - 0.5 && $x <= $x1 + 0.5 && $y >= $y0 - 0.5 && $y <= $y1 + 0.5} {
        set region $name
        break
      }
    }
    if {$region eq ""} {
      utl::error FLW 941 "[$inst getName] at ($x, $y) lies in no region of the top"
    }
    dict lappend region_sinks $region $iterm
  }
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_nets {}
dict for {region sinks} $region_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [dict get $region_boxes $region] x0 y0 x1 y1
  set x [expr {min(max($sum_x / [llength $sinks], ($x0 + 1.0) * $micron), ($x1 - 2.0) * $micron)}]
  set y [expr {min(max($sum_y / [llength $sinks], ($y0 + 0.3) * $micron), ($y1 - 0.6) * $micron)}]

  set tap [odb::dbInst_create $block $tap_master clock_tap_$region]
  set net [odb::dbNet_create $block clock_tap_${region}_net]
  $net setSigType CLOCK
  [$tap findITerm A] connect $clock_root_net
  [$tap findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  $tap setLocation [expr {int($x)}] [expr {int($y)}]
  $tap setPlacementStatus PLACED
  lappend tap_nets [$net getName]
  puts [format "Clock tap %-10s %5d sinks at (%.1f, %.1f) um" $region [llength $sinks] \
    [expr {$x / $micron}] [expr {$y / $micron}]]
}
detailed_placement

# The ring clock's port net gets a tree of its own
foreach port {ring_clk} {
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    lappend tap_nets [$net getName]
  }
}

# The tree builder builds below the listed nets only
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $tap_nets]
puts "Clock nets for the tree builder: $tap_nets"
