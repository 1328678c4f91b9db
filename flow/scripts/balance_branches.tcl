# ------------------------------------------------------------------
# balance_branches.tcl
# Clock gate branches moved onto the register mean
# ------------------------------------------------------------------

namespace eval branches {
  variable block [ord::get_db_block]
  variable below {}
  variable registers {}
  variable roots {}
  variable moves 0
}

# Groups and registers below a net. A register's group is the name of
# the clock gate above it, or the group of the net's own branch. Memory pins count as a group of their own, so that
# no branch that holds a memory ever moves.
proc branches::walk {net group} {
  variable below
  variable registers
  variable roots
  set found {}
  set names {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    set keys   {}
    set regs   {}
    if {[$master isBlock]} {
      set keys [list macro]
    } elseif {[string match ICG* $name]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lassign [walk $output [$inst getName]] keys regs
      }
    } elseif {[string match BUF* $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [walk $output $group] keys regs
      }
    } elseif {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set keys [list $group]
      set regs [list [$inst getName]]
    }
    dict set below     [$inst getName] $keys
    dict set registers [$inst getName] $regs
    lappend loads $iterm $keys
    lappend found {*}$keys
    lappend names {*}$regs
  }
  set found [lsort -unique $found]

  # A load whose sinks are all of one group, on a net that also serves
  # others, is the root of that group's branch
  if {[llength $found] > 1} {
    foreach {iterm keys} $loads {
      if {[llength $keys] != 1 || $keys eq "macro"} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} continue
      lappend roots [list $iterm [lindex $keys 0]]
    }
  }
  return [list $found $names]
}

proc branches::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# One pass: every branch off the mean by more than half a buffer moves
# by one stage. Returns the number of branches moved.
proc branches::pass {number} {
  variable block
  variable below
  variable registers
  variable roots
  set latency {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set latency [[sta::sta_to_db_pin $pin] getInst] [expr {[dict get $corners slow] * 1e12}]
  }

  # A partition balances against the mean of all its clock sinks
  if {![info exists ::env(CLOCK_BRANCH_ROOTS)]} {
    set below {}
    set registers {}
    set roots {}
    set port_net [[$block findBTerm core_clk] getNet]
    walk $port_net free
    set times [dict values $latency]
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [move_roots $number [$port_net getName] $target $latency 1]
  }

  # The top balances below each tap, against the mean of its registers
  set moved 0
  foreach root_net [$block getNets] {
    if {![string match $::env(CLOCK_BRANCH_ROOTS) [$root_net getName]]} continue
    set below {}
    set registers {}
    set roots {}
    lassign [walk $root_net free] groups names
    set times {}
    foreach register_name $names {
      set register [$block findInst $register_name]
      if {[dict exists $latency $register]} {
        lappend times [dict get $latency $register]
      }
    }
    if {[llength $times] == 0} continue
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    incr moved [move_roots $number [$root_net getName] $target $latency 6]
  }
  return $moved
}

# Branches off the target by more than half a buffer move: a late one
# up by one stage, an early one behind as many buffers as its delay
# calls for, up to most
proc branches::move_roots {number root_name target latency most} {
  variable block
  variable registers
  variable roots
  variable moves
  set moved 0
  set means {}
  foreach root $roots {
    lassign $root iterm group
    set inst [$iterm getInst]
    set name [$inst getName]
    set sum 0.0
    set count 0
    foreach register_name [dict get $registers $name] {
      set register [$block findInst $register_name]
      if {![dict exists $latency $register]} continue
      set sum [expr {$sum + [dict get $latency $register]}]
      incr count
    }
    if {$count == 0} continue
    set mean  [expr {$sum / $count}]
    set delta [expr {$mean - $target}]
    lappend means $mean
    set action ""
    set net   [$iterm getNet]
    set upper [driver $net]

    if {$delta > 14.0} {
      set output [$inst findITerm Y]
      set chain  {}
      if {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend chain $load
          }
        }
      }
      if {[llength $chain] == 1} {
        # A chain buffer at the root goes
        set loose [$output getNet]
        set load  [lindex $chain 0]
        $load disconnect
        $iterm disconnect
        $output disconnect
        $load connect $net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $loose
        set action "chain buffer removed"
      } elseif {$upper ne "NULL" && [string match clock_tap_* [$upper getName]]} {
        set action "late, at the tap"
      } elseif {$upper ne "NULL" && [string match BUF* [[$upper getMaster] getName]]} {
        # The root moves up past its driver
        $iterm disconnect
        $iterm connect [[$upper findITerm A] getNet]
        set action "root moved above [$upper getName]"
      } else {
        set action "late, no stage to take out"
      }
    } elseif {$delta < -14.0} {
      set buffers [expr {max(1, min($most, int(round(-$delta / 25.0))))}]
      delay_pins [list $iterm] $buffers clock_branch_[incr moves]
      set action "$buffers BUFx4 added"
    }
    if {$action ne ""} {
      if {![string match late* $action]} {
        incr moved
      }
      puts [format "Pass %d: branch %-28s %-24s %4d registers  %6.1f ps  %+6.1f ps  %s" $number \
        $name $group $count $mean $delta $action]
    }
  }
  if {[llength $means] > 0} {
    puts [format "Pass %d: %s register mean %.1f ps, %d branches from %.1f to %.1f ps, %d moved" $number \
      $root_name $target [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $moved]
  }
  return $moved
}

set passes 4
if {[info exists ::env(CLOCK_BRANCH_PASSES)]} {
  set passes $::env(CLOCK_BRANCH_PASSES)
}
for {set number 1} {$number <= $passes} {incr number} {
  if {[branches::pass $number] == 0} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
