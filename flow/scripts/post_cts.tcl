# ------------------------------------------------------------------
# post_cts.tcl
# Memory clock pins, constraints and repair after the clock tree
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Leaf buffers
# ------------------------------------------------------------------

# The tree builder moves a leaf buffer that falls on a macro to the
# nearest free rows, which can be far from its registers. In run S1 a
# Jones unit leaf stood 76 um from its ten registers, and its net broke
# the clock slew limit. A leaf buffer more than 10 um from the centroid
# of its registers moves there, with its dummy loads.
if {[info exists ::env(CLOCK_LEAF_RELOCATE)] && $::env(CLOCK_LEAF_RELOCATE)} {
  set micron [$block getDbUnitsPerMicron]
  set relocated 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set count  0
    set sum_x  0
    set sum_y  0
    set loads  {}
    set leaf   1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[string match clkload* [$sink getName]]} {
        lappend loads $sink
        continue
      }
      if {![string match SDFH* [[$sink getMaster] getName]]} {
        set leaf 0
        break
      }
      lassign [$sink getLocation] x y
      incr count
      incr sum_x $x
      incr sum_y $y
    }
    if {!$leaf || $count == 0} continue
    set center_x [expr {$sum_x / $count}]
    set center_y [expr {$sum_y / $count}]
    lassign [$inst getLocation] x y
    set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
    if {$distance < 10 * $micron} continue
    foreach moving [concat [list $inst] $loads] {
      $moving setLocation $center_x $center_y
    }
    incr relocated
    puts [format "Leaf %s moved %.1f um to its %d registers" [$inst getName] \
      [expr {double($distance) / $micron}] $count]
  }
  if {$relocated > 0} {
    detailed_placement
  }
  puts "Leaf buffers moved: $relocated"
}

# ------------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------------

# Each memory gets a buffer of its own, driven from the same net as
# the nearest leaf buffer of its own clock's register tree, so that
# its clock pins see the registers' latency without loading that
# leaf. The search follows tree buffers only: a leaf behind a clock
# gate would gate the memory's clock with a foreign enable.
proc leaf_drivers {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    if {$registers == 0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

set memories {}
foreach pin $::memory_clock_pins {
  lassign $pin inst_name mterm net_name
  dict lappend memories [list $inst_name $net_name] $mterm
}

set hung 0
set memory_buffers {}
dict for {key mterms} $memories {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  lassign [[$inst findITerm [lindex $mterms 0]] getAvgXY] ok px py

  # The buffer stands in the logic band just off the macro's inner edge,
  # not in the pin channel between macros, where the grid reaches only
  # over long M5 straps. In the channel a memory buffer saw 1.2% of
  # drop against 1% (run R3).
  set box   [$inst getBBox]
  set core  [$block getCoreArea]
  set clear [expr {3 * [$block getDbUnitsPerMicron]}]
  if {([$box yMin] + [$box yMax]) / 2 > ([$core yMin] + [$core yMax]) / 2} {
    set py [expr {[$box yMin] - $clear}]
  } else {
    set py [expr {[$box yMax] + $clear}]
  }
  set px [expr {min(max($px, [$core xMin] + $clear), [$core xMax] - $clear)}]

  # Nearest leaf buffer of this clock
  set best ""
  set best_distance 0
  foreach driver [leaf_drivers $root] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  # Without a register tree under the net, the pins go back on it
  if {$best eq ""} {
    foreach mterm $mterms {
      [$inst findITerm $mterm] connect $root
    }
    puts "Memory clock $inst_name back on $net_name, which has no register tree"
    continue
  }

  set name   memclk_[incr hung]
  dict set memory_buffers $inst_name ${name}_buf
  set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buf]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach mterm $mterms {
    [$inst findITerm $mterm] connect $net
  }
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts [format "Memory clock %s (%s) on %s beside %s, %.1f um from the pins" $inst_name $mterms \
    ${name}_buf [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect
detailed_placement

# ------------------------------------------------------------------
# Clock latency helpers
# ------------------------------------------------------------------

proc pin_latency {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $times core_clk slow] * 1e12}]
}

# A chain of count buffers between the pins' net and the pins
proc delay_pins {iterms count prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set net    [[lindex $iterms 0] getNet]
  lassign [[lindex $iterms 0] getAvgXY] ok x y
  foreach iterm $iterms {
    $iterm disconnect
  }
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$i]
    set output [odb::dbNet_create $block ${prefix}_${i}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# ------------------------------------------------------------------
# Top-level trunk
# ------------------------------------------------------------------

# The top's trunk to its region taps and partition pins is built ahead
# of the constraints, whose port budgets follow the finished tree
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  source /opt/signoff/sdc.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Each tap's gated and free branches are balanced before the trunk
  # aligns the lines, since the trunk centres a region on the mean of
  # its sinks and a region split by its gates would leave the port
  # registers outside their window
  if {[info exists ::env(CLOCK_BRANCH_BALANCE)] && $::env(CLOCK_BRANCH_BALANCE)} {
    if {[catch {source $::env(FLOW_DIR)/scripts/balance_branches.tcl} message]} { puts $::errorInfo; error $message }
  }
  if {[catch {source $::env(CLOCK_TRUNK_TCL)} message]} { puts $::errorInfo; error $message }
}

# ------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------

# Port budgets follow the built tree: the SDC measures the registers'
# mean arrival once ::clock_tree_built is set.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# scan_en is left free in the flow so that shift paths get hold
# repair. Both signed-off modes hold the scan flops' SE pins constant,
# so scan_en's paths to them need no repair buffers. Its paths to the
# clock gates' SE pins are timed in shift mode and are repaired.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set scan_flops   [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  set_false_path -from [get_ports scan_en] -to $scan_enables
}

# Boundary hold margin. The top's paths from a partition into its own
# registers read up to 11.5 ps less hold once routed than after global
# routing (run S7), as the partition's clock pin and the top's taps are
# wired apart. Their capturing clock pins get a larger hold uncertainty
# for the flow's repairs, which the stages after the tree inherit from
# the written SDC. The routing stage's ECO and sign-off read the
# committed SDC without it.
if {[info exists ::env(BOUNDARY_HOLD_UNCERTAINTY)]} {
  set boundary_pins {}
  foreach master $::env(BOUNDARY_MASTERS) {
    foreach partition [get_cells -quiet -filter "ref_name == $master" *] {
      foreach path [find_timing_paths -from $partition -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock_pin [get_property $path endpoint_clock_pin]
        if {$clock_pin ne "" && [get_property $clock_pin lib_pin_name] eq "CLK"} {
          lappend boundary_pins $clock_pin
        }
      }
    }
  }
  if {[llength $boundary_pins] == 0} {
    utl::error FLW 961 "No register captures a path from $::env(BOUNDARY_MASTERS)"
  }
  set_clock_uncertainty -hold $::env(BOUNDARY_HOLD_UNCERTAINTY) $boundary_pins
  puts "Boundary hold uncertainty $::env(BOUNDARY_HOLD_UNCERTAINTY) ps on [llength $boundary_pins] register clock pins"
}
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock gate branches
# ------------------------------------------------------------------

# The tree builder balances the branches behind clock gates against
# each other and against the free registers only coarsely. In run S1
# the Jones unit's branch means spread from 266 to 321 ps at SS around
# a register mean of 280 ps, and its free registers, which hold port
# registers, broke the port skew limit. Each branch off the mean by
# more than half a buffer moves by one stage a pass.
if {[info exists ::env(CLOCK_BRANCH_BALANCE)] && $::env(CLOCK_BRANCH_BALANCE) && ![info exists ::env(CLOCK_TRUNK_TCL)]} {
  source $::env(FLOW_DIR)/scripts/balance_branches.tcl
}

# ------------------------------------------------------------------
# Clock pin delays
# ------------------------------------------------------------------

# Each memory sits at the end of a clock branch of its own (the
# memory buffers above), which gets a buffer chain ahead of its pins
# so that the pins meet the mean latency of the registers at SS.
set target [mean_clock_arrival core_clk slow]
set delayed {}

# Memories. A memory later than the registers by more than half a
# buffer moves its buffer up the tree, a level at a time.
dict for {key mterms} $memories {
  set inst [$block findInst [lindex $key 0]]
  set pin  [$inst getName]/[lindex $mterms 0]
  set buffer NULL
  if {[dict exists $memory_buffers [lindex $key 0]]} {
    set buffer [$block findInst [dict get $memory_buffers [lindex $key 0]]]
  }
  set before [pin_latency $pin]
  while {$buffer ne "NULL" && $before - $target > 14.0} {
    set input  [$buffer findITerm A]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set after [pin_latency $pin]
    puts [format "Memory %s: buffer moved above %s, pin %.0f to %.0f ps" [$inst getName] [$driver getName] $before $after]
    set before $after
  }
  set count [expr {int(round(($target - $before) / 28.0))}]
  puts [format "Memory %s: pin %.0f ps, registers %.0f ps, %d buffers" [$inst getName] $before $target [expr {max($count, 0)}]]
  if {$count > 0} {
    set iterms {}
    foreach mterm $mterms {
      lappend iterms [$inst findITerm $mterm]
    }
    delay_pins $iterms $count [string map {[ _ ] _ . _} [$inst getName]]_clock_delay
    lappend delayed $pin
  }
}

if {[llength $delayed] > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  foreach pin $delayed {
    puts [format "Clock pin %s now at %.0f ps" $pin [pin_latency $pin]]
  }
}

puts "Before repair"
report_worst_slack -max
report_worst_slack -min
# Database before repair, for diagnosis
if {[info exists ::env(CTS_UNREPAIRED_DB)]} {
  write_db $::env(CTS_UNREPAIRED_DB)
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Setup first, then hold at every corner with the flow's margin.
# Rebuffering is left out: on the engine it strung 30 buffers in
# series on a multiplier path and left it 49 ps short.
repair_timing_helper -setup -sequence unbuffer,sizeup,swap,vt_swap,clone
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
