# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement
# ------------------------------------------------------------------
#
# Sourced before the clock tree, once the scan flops are placed.
# SCAN_CHAINS lists the chains of this level as triples of scan input
# port, scan output port and clock port. The scan flops of each clock
# domain are ordered in a serpentine over bands of rows and split in
# equal runs among the domain's chains. SDFH has only QN, so every
# stage inverts; the chain file gives each chain's length.
#
# Flops that match SCAN_EXCLUDE (the first stage of each
# synchronizer) stay off the chains, with SI tied low, so that no
# scan path leads into a synchronizer.
#
# The chain file, RESULTS_DIR/scan_chains.txt, has one line a flop:
# chain number, position, instance name.

namespace eval scan_stitch {
  variable band_rows 5
  variable max_length 2000
}

proc scan_stitch::clock_root {net} {
  # Follow a clock net back through clock gates and buffers to a port
  set seen {}
  while {$net ne "NULL"} {
    if {[lsearch -exact $seen [$net getName]] >= 0} break
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} break
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc scan_stitch::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "No port $name for a scan chain"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan_net"]
    $bterm connect $net
  }
  return $net
}

# A scan input port drives its chain through a buffer of its own,
# placed at the port, like every other input port. A buffer that the
# flow already put on the port is used as it is.
proc scan_stitch::input_buffer {block name} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        return $output
      }
    }
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  regsub -all {[][]} $name _ base
  set buffer [odb::dbInst_create $block $master ${base}buffer]
  set output [odb::dbNet_create $block ${base}net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box  [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# A scan output port leaves its tie cell and is driven from the last
# flop through a buffer of its own, like every other port
proc scan_stitch::drive_port {block name net last} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "No port $name for a scan chain"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
  }

  # The tie cell and any port buffer behind it go with the old net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    set next "NULL"
    foreach iterm [$old getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF)} $master]} {
        utl::error FLW 927 "Port $name was driven by $master, not a tie cell"
      }
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    set old $next
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  regsub -all {[][]} $name _ base
  set buffer [odb::dbInst_create $block $master ${base}buffer]
  set output [odb::dbNet_create $block ${base}net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $bterm connect $output
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc scan_stitch::serpentine {flops block} {
  variable band_rows
  set micron [$block getDbUnitsPerMicron]
  set row    [[[lindex [$block getRows] 0] getSite] getHeight]
  set band   [expr {$band_rows * $row}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set b [expr {$y / $band}]
    set key [expr {$b % 2 == 0 ? $x : -$x}]
    lappend keyed [list $b $key [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Chains of one clock with their flops grouped. A shift path between two
# branches of the tree sees the skew and the derate of both below the
# point where they part, and between two clock gates' branches it
# failed the hold margin in most cases. Each chain therefore takes the
# flops of one gate, or the free flops of one region, in a run, in the
# serpentine's order. The runs go to the chain with fewer flops so far,
# so that every chain crosses the die from south to north and ends in
# the north rows, near the scan ports, and every other run of a chain
# goes backwards, so that it starts near where the one before it ended.
proc scan_stitch::grouped_chains {ordered count block} {
  set micron [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst $ordered {
    set group free
    set driver [clock_driver [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      set group [$driver getName]
    }
    if {[info commands ::region_of] ne ""} {
      lassign [$inst getLocation] x y
      append group /[::region_of [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
    dict lappend groups $group $inst
  }
  set runs  [lrepeat $count {}]
  set sizes [lrepeat $count 0]
  foreach run [dict values $groups] {
    set target 0
    for {set i 1} {$i < $count} {incr i} {
      if {[lindex $sizes $i] < [lindex $sizes $target]} {
        set target $i
      }
    }
    lset runs $target [concat [lindex $runs $target] [list $run]]
    lset sizes $target [expr {[lindex $sizes $target] + [llength $run]}]
  }

  # The last run of a chain goes forwards, so that the chain ends on
  # its northmost flops
  set chains {}
  foreach chain_runs $runs {
    set chain {}
    set last [expr {[llength $chain_runs] - 1}]
    for {set i 0} {$i <= $last} {incr i} {
      set run [lindex $chain_runs $i]
      if {($last - $i) % 2 == 1} {
        set run [lreverse $run]
      }
      lappend chain {*}$run
    }
    lappend chains $chain
  }
  return $chains
}

proc scan_stitch::clock_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc scan_stitch::run {} {
  variable max_length
  set block [ord::get_db_block]
  if {![info exists ::env(SCAN_CHAINS)] || [llength $::env(SCAN_CHAINS)] % 3 != 0} {
    utl::error FLW 923 "SCAN_CHAINS must list triples of scan in, scan out and clock port"
  }
  set exclude {}
  if {[info exists ::env(SCAN_EXCLUDE)]} {
    set exclude $::env(SCAN_EXCLUDE)
  }

  # Scan flops of this level by clock domain
  set domains {}
  set excluded 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} { set skip 1 }
    }
    if {$skip} { incr excluded; continue }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      utl::error FLW 924 "Scan flop [$inst getName] has no clock port"
    }
    dict lappend domains $root $inst
  }

  # Chains of each domain
  set chains {}
  foreach {si so clock} $::env(SCAN_CHAINS) {
    dict lappend chains $clock [list $si $so]
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $chains $clock]} {
      utl::error FLW 925 "Clock $clock has [llength [dict get $domains $clock]] scan flops and no chain"
    }
  }

  set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $out "# Scan chains of [$block getName], written by flow/scripts/scan_stitch.tcl"
  puts $out "# chain scan_in scan_out clock position instance"
  set ties {}
  set number 0
  dict for {clock ports} $chains {
    set flops {}
    if {[dict exists $domains $clock]} {
      set flops [serpentine [dict get $domains $clock] $block]
    }
    set count  [llength $ports]
    set total  [llength $flops]
    set start  0
    set grouped {}
    if {[info exists ::env(SCAN_GROUP_BY_GATE)] && $::env(SCAN_GROUP_BY_GATE)} {
      set grouped [grouped_chains $flops $count $block]
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $ports $i] si so
      set end   [expr {($total * ($i + 1)) / $count}]
      set chain [lrange $flops $start [expr {$end - 1}]]
      set start $end
      if {[llength $grouped] > 0} {
        set chain [lindex $grouped $i]
      }
      if {[llength $chain] > $max_length} {
        utl::error FLW 926 "Chain $si has [llength $chain] flops, over $max_length"
      }
      set net [input_buffer $block $si]
      set position 0
      foreach inst $chain {
        set iterm [$inst findITerm SI]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          lappend ties $old
          $iterm disconnect
        }
        $iterm connect $net
        puts $out "$number $si $so $clock $position [$inst getName]"
        incr position
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
          $qn connect $net
        }
      }
      drive_port $block $so $net [lindex $chain end]
      puts "Scan chain $number: $si to $so on $clock, [llength $chain] flops"
      incr number
    }
  }
  close $out

  # A tie cell still serving a flop kept off the chains stands where
  # placement put it for sixteen flops. In run S2 the top's reset
  # synchronizer was left 230 um from its tie cell, and its SI pin broke
  # the slew limit. Such a tie cell moves to its remaining loads.
  # The nets go by name, not by database handle, whose order is that of
  # memory addresses and changes from run to run.
  set tie_names [lsort -unique [lmap net $ties {$net getName}]]
  set moved 0
  foreach name $tie_names {
    set net [$block findNet $name]
    set tie   ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        lappend loads [$iterm getInst]
      }
    }
    if {$tie eq "" || [llength $loads] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    incr moved
  }
  puts "Scan stitch: $moved tie cells moved to the flops kept off the chains"

  # Tie cells left without a load
  set removed 0
  foreach name $tie_names {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
    odb::dbNet_destroy $net
  }
  puts "Scan stitch: $number chains, $excluded flops kept off the chains, $removed tie cells removed"
}

scan_stitch::run
