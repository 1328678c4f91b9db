# ------------------------------------------------------------------
# clock_trunk.tcl
# Core clock trunk from the pin to taps and partitions
# ------------------------------------------------------------------
#
# Sourced after the tree (post_cts.tcl). A root buffer stands at the
# mid-south pin, and a buffered line of its own runs from it to each
# region tap (clock_taps.tcl) and to each partition's core_clk pin,
# along the south strip, up the west strip or a channel and along the
# spine. Each line is then delayed at its end so that the sinks behind
# it (the local tree's, or the partition's from its view) are centered
# on one latency at SS.

source $::env(FLOW_DIR)/visibility_predictor/plan.tcl

set block    [ord::get_db_block]
set micron   [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm core_clk] getNet]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set pad_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Buffer pitch along a line (um)
set trunk_step 45.0

# ------------------------------------------------------------------
# Corridors (um)
# ------------------------------------------------------------------

set south_y    [expr {($margin + $south_row_y) / 2.0}]
set west_x     [expr {($margin + $jones_x) / 2.0}]
set channel_c  [expr {($jones_x + $jones_width + $column0_x) / 2.0}]
set channel2_c [expr {($column0_x + $engine_width + $column1_x) / 2.0}]
set spine_c    [expr {($spine_y + $north_row_y) / 2.0}]
set root_x     [expr {$die_width / 2.0}]

# ------------------------------------------------------------------
# Loads of the pin's net
# ------------------------------------------------------------------

# The tree builder's wire repair puts buffers on the pin's long net,
# which the trunk replaces: their loads go back on the pin's net
set removed 1
while {$removed} {
  set removed 0
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match clock_tap_* [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $port_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}

set loads {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match clock_tap_* [$inst getName]]} {
    lappend loads $iterm
  } else {
    utl::error FLW 942 "[$inst getName] is on the core_clk pin's net, which should reach taps and partitions only"
  }
}

# ------------------------------------------------------------------
# Lines
# ------------------------------------------------------------------

# Corner points from the root to a load at (x, y), in row area only
set lines {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] ok px py
  set x [expr {double($px) / $micron}]
  set y [expr {double($py) / $micron}]
  set path [list [list $root_x $south_y]]
  if {$y <= $south_row_y + 0.5} {
    lappend path [list $x $south_y]
  } elseif {$x < $jones_x} {
    lappend path [list $west_x $south_y] [list $west_x $y]
  } elseif {$y >= $spine_y - 0.5 && $y <= $north_row_y + 0.5 || $x >= $column1_x + $engine_width} {
    set channel $channel_c
    if {abs($root_x - $channel2_c) + abs($channel2_c - $x) < abs($root_x - $channel_c) + abs($channel_c - $x)} {
      set channel $channel2_c
    }
    lappend path [list $channel $south_y] [list $channel $spine_c] [list $x $spine_c]
  } elseif {$x < $column0_x} {
    lappend path [list $channel_c $south_y] [list $channel_c $y]
  } else {
    lappend path [list $channel2_c $south_y] [list $channel2_c $y]
  }
  lappend path [list $x $y]
  lappend lines [list $iterm $path]
}

proc path_points {path step} {
  set points [list [lindex $path 0]]
  set carried 0.0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set along [expr {$step - $carried}]
    while {$along < $length} {
      set fraction [expr {$along / $length}]
      lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set along [expr {$along + $step}]
    }
    set carried [expr {$length - ($along - $step)}]
  }
  return $points
}

proc place_buffer {master name x y input} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
  $buffer setPlacementStatus PLACED
  return $output
}

set root_net [place_buffer $trunk_master clock_trunk_root $root_x $south_y $port_net]
foreach iterm $loads {
  $iterm disconnect
}

set number 0
set line_names {}
foreach line $lines {
  lassign $line iterm path
  set name clock_trunk_$number
  set net $root_net
  set index 0
  foreach point [path_points $path $trunk_step] {
    lassign $point x y
    set net [place_buffer $trunk_master ${name}_$index $x $y $net]
    incr index
  }
  $iterm connect $net
  set inst [$iterm getInst]
  dict set line_names [$inst getName] [list $name $index [$inst getName]/[[$iterm getMTerm] getName]]
  incr number
}
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Latency behind each load
# ------------------------------------------------------------------

proc center_latency {pins} {
  set low  ""
  set high ""
  foreach pin $pins {
    set time [pin_latency $pin]
    if {$low eq "" || $time < $low} { set low $time }
    if {$high eq "" || $time > $high} { set high $time }
  }
  return [list $low $high]
}

# Partitions from their latency table at SS (flat_timing.py), taps
# from their own tree's sinks. Each center is the middle of the sinks'
# early and late arrivals, as pin_latency gives for the taps. The
# views' clock tree paths sat 40 to 50 ps below the routed
# partitions' sinks, so they are not used here.
set behind {}
set view_centers {}
set handle [open $::env(PARTITION_LATENCY)]
foreach row [split [read $handle] "\n"] {
  if {[string match "#*" $row] || [string trim $row] eq ""} continue
  lassign $row module corner kind sinks early_min early_max late_min late_max
  if {$corner ne "SS"} continue
  set low  [expr {($early_min + $late_min) / 2.0}]
  set high [expr {($early_max + $late_max) / 2.0}]
  if {[dict exists $view_centers $module]} {
    lassign [dict get $view_centers $module] old_low old_high
    set low  [expr {min($low, $old_low)}]
    set high [expr {max($high, $old_high)}]
  }
  dict set view_centers $module [list $low $high]
}
close $handle
dict for {module range} $view_centers {
  dict set view_centers $module [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
  puts [format "Partition %s: sinks %.0f to %.0f ps behind its pin at SS" $module {*}$range]
}
dict for {inst_name line} $line_names {
  set inst [$block findInst $inst_name]
  set load_pin [lindex $line 2]
  if {[[$inst getMaster] isBlock]} {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $view_centers $master_name]} {
      utl::error FLW 943 "No latency for partition $master_name in $::env(PARTITION_LATENCY)"
    }
    dict set behind $inst_name [dict get $view_centers $master_name]
  } else {
    # Sinks of the local tree are the clock pins of its flops. A gate
    # counts by the flops behind it, not by its own clock pin.
    set flops {}
    set queue [list [[$inst findITerm Y] getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match ICG* [[$load getMaster] getName]]} {
          set output [[$load findITerm GCLK] getNet]
          if {$output ne "NULL"} {
            lappend queue $output
          }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend flops [$load getName]/[[$iterm getMTerm] getName]
        } elseif {[string match BUF* [[$load getMaster] getName]] || [string match INV* [[$load getMaster] getName]]} {
          set output [[$load findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend queue $output
          }
        }
      }
    }
    lassign [center_latency $flops] low high
    set start [pin_latency $load_pin]
    dict set behind $inst_name [expr {($low + $high) / 2.0 - $start}]
    puts [format "Tap %s: %d flops, %.0f to %.0f ps from the tap's input at %.0f ps" \
      $inst_name [llength $flops] [expr {$low - $start}] [expr {$high - $start}] $start]
  }
}

# ------------------------------------------------------------------
# Delay at each line's end
# ------------------------------------------------------------------

proc line_totals {line_names behind} {
  set totals {}
  dict for {inst_name line} $line_names {
    dict set totals $inst_name [expr {[pin_latency [lindex $line 2]] + [dict get $behind $inst_name]}]
  }
  return $totals
}

set totals [line_totals $line_names $behind]

# Each line but the latest gets one buffer at a time at its end, while
# it is more than half a buffer's delay early
set target [tcl::mathfunc::max {*}[dict values $totals]]
dict for {inst_name total} $totals {
  set line  [dict get $line_names $inst_name]
  set pin   [lindex $line 2]
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm [lindex [split $pin /] end]]
  set step  27.0
  set count 0
  while {$target - $total > $step / 2.0 && $count < 20} {
    delay_pins [list $iterm] 1 [lindex $line 0]_pad_$count
    estimate_parasitics -placement
    set after [expr {[pin_latency $pin] + [dict get $behind $inst_name]}]
    set step  [expr {max($after - $total, 5.0)}]
    set total $after
    incr count
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# The buffer that drives each line's load is then sized to the drive
# strength that brings the line nearest the target, a trim of a few ps
# either way
set trim_masters {}
foreach size {2 3 4 5 6f 8 10 12} {
  lappend trim_masters [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
}
dict for {inst_name line} $line_names {
  set pin    [lindex $line 2]
  set load   [[$block findInst $inst_name] findITerm [lindex [split $pin /] end]]
  set driver ""
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set best_master [$driver getMaster]
  set best_error  [expr {abs($target - [pin_latency $pin] - [dict get $behind $inst_name])}]
  foreach master $trim_masters {
    $driver swapMaster $master
    estimate_parasitics -placement
    set error [expr {abs($target - [pin_latency $pin] - [dict get $behind $inst_name])}]
    if {$error < $best_error} {
      set best_error  $error
      set best_master $master
    }
  }
  $driver swapMaster $best_master
}
detailed_placement
estimate_parasitics -placement
set totals [line_totals $line_names $behind]

puts [format "Clock trunk at SS, target %.0f ps:" $target]
dict for {inst_name line} $line_names {
  set load_pin [lindex $line 2]
  puts [format "  %-18s %2d trunk buffers, pin %5.0f ps, behind %5.0f ps, total %5.0f ps" \
    $inst_name [lindex $line 1] [pin_latency $load_pin] [dict get $behind $inst_name] [dict get $totals $inst_name]]
}
