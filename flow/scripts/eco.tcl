# ------------------------------------------------------------------
# eco.tcl
# Timing and electrical repair on the routed database
# ------------------------------------------------------------------
#
# Runs after detailed routing (POST_DETAIL_ROUTE_TCL), before fill.
# Each round extracts the routed wires, reads the extracted
# parasitics for every corner, repairs slew, capacitance and fanout,
# then setup and hold, legalizes only new and resized cells, drops the
# wires of every net whose pins changed, and routes those nets again
# incrementally. Rounds stop once setup is met and hold has its margin
# on the extracted wires, or after ECO_ROUNDS. A report of every round goes
# to REPORTS_DIR/5_2_eco.rpt.

namespace eval eco {
  variable block [ord::get_db_block]
  variable report [open $::env(REPORTS_DIR)/5_2_eco.rpt w]
}

proc eco::say {text} {
  variable report
  puts $text
  puts $report $text
  flush $report
}

# Extracted parasitics for every corner (ASAP7 has one rule set).
# Extraction drops the router's patches from the database, so it runs
# in a session of its own on a copy.
proc eco::extract {name} {
  set base $::env(RESULTS_DIR)/$name
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  exec openroad -no_init -no_splash -threads $threads -exit $base.tcl >& $base.log
  file delete $base.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base.spef
  }
}

proc eco::slack {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

proc eco::figures {label} {
  set setup [slack max]
  set hold  [slack min]
  set slew  [sta::max_slew_violation_count]
  set cap   [sta::max_capacitance_violation_count]
  say [format "%-28s setup %+8.1f ps  hold %+8.1f ps  tns %+10.1f ps  slew %d  cap %d" \
    $label $setup $hold [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    $slew $cap]
  return [list [format %.1f $setup] [format %.1f $hold] $slew $cap]
}

# Pins and placement of every net, to find the nets that changed
proc eco::net_keys {} {
  variable block
  set keys {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set keys [$net getName] [lsort $pins]
  }
  return $keys
}

proc eco::round {number} {
  variable block

  # Cells as they stand; only new and resized ones move below
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  set before [net_keys]

  global_route -start_incremental

  # Slew, capacitance and fanout first, then setup without new
  # buffers, then hold with the flow's margin
  repair_design -verbose
  repair_timing -setup -sequence sizeup,swap,vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr moved
      continue
    }
    lassign [dict get $masters $name] master status
    if {[[$inst getMaster] getName] ne $master} {
      incr moved
    } elseif {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 1] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Nets whose pins changed lose their wires and are routed again
  set after [net_keys]
  set rerouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  say "Round $number: $moved new or resized cells, $rerouted nets routed again"

  global_route -end_incremental
  detailed_route {*}$::all_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$::all_args
  }
}

proc eco::run {} {
  # The routing stage sets no dont-use list of its own. Without it the
  # top's repair put an HB1xp67 delay cell on a 106 um net (run S1).
  set_dont_use $::env(DONT_USE_CELLS)

  # Port budgets follow the built tree, as after the tree
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SCAN_EN_FREE)]} {
    set_false_path -from [get_ports scan_en]
  }

  extract 5_2_eco_0
  set state [figures "Routed, before the ECO"]
  for {set number 1} {$number <= $::env(ECO_ROUNDS)} {incr number} {
    lassign $state setup hold
    if {$setup >= 0 && $hold >= $::env(ECO_HOLD_MARGIN) && [sta::max_slew_violation_count] == 0 \
          && [sta::max_capacitance_violation_count] == 0} {
      say "Met on the extracted wires with the hold margin, no further round"
      break
    }
    round $number
    extract 5_2_eco_$number
    set previous $state
    set state [figures "After round $number"]

    # A round that changed no figure leaves misses that repair can't
    # mend (run S1: two slew pins at the top stayed through three rounds)
    if {$state eq $previous} {
      say "No figure changed in round $number, no further round"
      break
    }
  }
  report_checks -path_delay max -format full_clock_expanded -digits 1 >> $::env(REPORTS_DIR)/5_2_eco.rpt
  report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(REPORTS_DIR)/5_2_eco.rpt
}

eco::run
close $eco::report
