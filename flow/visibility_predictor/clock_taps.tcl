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

proc pin_region {iterm} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  set region [region_of [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  if {$region eq ""} {
    utl::error FLW 941 "[[$iterm getInst] getName] at ($x, $y) lies in no region of the top"
  }
  return $region
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------
# Sinks by region
# ------------------------------------------------------------------

# Spine first in region_of, since the channels run through it. Free
# registers count by their own place, a clock gate by its registers.
set free_sinks {}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [scan_stitch::clock_root $net] ne "core_clk"} continue
    if {$net eq $clock_root_net} {
      if {[is_gate $inst]} {
        lappend gates $inst
      } else {
        dict lappend free_sinks [pin_region $iterm] $iterm
      }
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_gate $driver] && [[$driver findITerm CLK] getNet] eq $clock_root_net} continue
    utl::error FLW 940 "[$inst getName] is clocked from [$net getName], not from the core_clk pin's net or a gate on it"
  }
}

# ------------------------------------------------------------------
# Clock gates by region
# ------------------------------------------------------------------

# Flat synthesis gives one gate to each enable, wherever its registers
# lie. A gate whose registers fall in several regions is cloned, one
# copy for each region, so that no gate's branch crosses from one
# region's tree into another. Each gate then stands at the centroid of
# its registers.
set gate_sinks {}
foreach gate $gates {
  set by_region {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [is_gate [$iterm getInst]]} {
      utl::error FLW 944 "Gate [$gate getName] drives [[$iterm getInst] getName], which is not a register"
    }
    dict lappend by_region [pin_region $iterm] $iterm
  }
  set counts {}
  dict for {region sinks} $by_region {
    lappend counts [list [llength $sinks] $region]
  }
  set copy $gate
  foreach entry [lsort -integer -decreasing -index 0 $counts] {
    set region [lindex $entry 1]
    set sinks [dict get $by_region $region]
    if {$copy eq ""} {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
      set gclk [odb::dbNet_create $block [$gate getName]_${region}_gclk]
      $gclk setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $gclk
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $gclk
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {int($sum_x / [llength $sinks])}] [expr {int($sum_y / [llength $sinks])}]
    $copy setPlacementStatus PLACED
    dict lappend gate_sinks $region [list [$copy findITerm CLK] [llength $sinks]]
    puts [format "Clock gate %-34s %-10s %4d registers" [$copy getName] $region [llength $sinks]]
    set copy ""
  }
}
global_connect
detailed_placement

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

# Each region's free registers hang on a buffer of their own below the
# tap, so that the branch balance (balance_branches.tcl) can delay
# them against the gated branches as one group
set tap_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set free_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tap_nets {}
foreach region [lsort -unique [concat [dict keys $free_sinks] [dict keys $gate_sinks]]] {
  set weighted {}
  if {[dict exists $gate_sinks $region]} {
    set weighted [dict get $gate_sinks $region]
  }
  set free {}
  if {[dict exists $free_sinks $region]} {
    set free [dict get $free_sinks $region]
    foreach iterm $free {
      lappend weighted [list $iterm 1]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach entry $weighted {
    lassign $entry iterm weight
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    incr count $weight
  }
  lassign [dict get $::region_boxes $region] x0 y0 x1 y1
  set x [expr {min(max($sum_x / $count, ($x0 + 1.0) * $micron), ($x1 - 2.0) * $micron)}]
  set y [expr {min(max($sum_y / $count, ($y0 + 0.3) * $micron), ($y1 - 0.6) * $micron)}]

  set tap [odb::dbInst_create $block $tap_master clock_tap_$region]
  set net [odb::dbNet_create $block clock_tap_${region}_net]
  $net setSigType CLOCK
  [$tap findITerm A] connect $clock_root_net
  [$tap findITerm Y] connect $net
  $tap setLocation [expr {int($x)}] [expr {int($y)}]
  $tap setPlacementStatus PLACED
  lappend tap_nets [$net getName]

  if {[dict exists $gate_sinks $region]} {
    foreach entry [dict get $gate_sinks $region] {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
      lappend tap_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }

  if {[llength $free] > 0} {
    set free_x 0.0
    set free_y 0.0
    foreach iterm $free {
      lassign [$iterm getAvgXY] ok fx fy
      set free_x [expr {$free_x + $fx}]
      set free_y [expr {$free_y + $fy}]
    }
    set buffer [odb::dbInst_create $block $free_master clock_free_$region]
    set free_net [odb::dbNet_create $block clock_free_${region}_net]
    $free_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $free_net
    foreach iterm $free {
      $iterm disconnect
      $iterm connect $free_net
    }
    $buffer setLocation [expr {int($free_x / [llength $free])}] [expr {int($free_y / [llength $free])}]
    $buffer setPlacementStatus PLACED
    lappend tap_nets [$free_net getName]
  }
  set gate_count 0
  if {[dict exists $gate_sinks $region]} {
    set gate_count [llength [dict get $gate_sinks $region]]
  }
  puts [format "Clock tap %-10s %5d free registers, %3d gates, %5d sinks at (%.1f, %.1f) um" $region \
    [llength $free] $gate_count $count [expr {$x / $micron}] [expr {$y / $micron}]]
}
global_connect
detailed_placement

# The ring clock's port net gets a tree of its own, and so does each
# of its gates
foreach port {ring_clk} {
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    lappend tap_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {![is_gate $inst] || [scan_stitch::clock_root [[$inst findITerm CLK] getNet]] ne "ring_clk"} continue
  lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
}

# The tree builder builds below the listed nets only
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $tap_nets]
puts "Clock nets for the tree builder: $tap_nets"
