# ------------------------------------------------------------------
# eco.tcl
# Timing and electrical repair on the routed database
# ------------------------------------------------------------------
#
# Runs after detailed routing and before fill, on 5_2_eco_0.odb (the
# routed database), and writes the database that it keeps as
# 5_2_route.odb. Each round runs in a session of its own
# (eco_round.tcl) on the best database so far, with that database's
# extracted parasitics at every corner, and writes its own database.
#
# Order of the databases: fewer misses first (endpoints failing setup
# or hold, pins over the slew or capacitance limit, violations that the
# detailed route left), then the larger worst slack of setup and hold.
# In run S9 a top round's route ended with 348 spacing violations and
# was kept for its better hold. A later round is kept only where it is
# better by that order, so a round that loses slack is dropped.
#
# Rounds stop when the kept database meets the bars on the extracted
# wires (ECO_SETUP_BAR, ECO_HOLD_BAR, no slew or capacitance miss),
# when a round changes no cell, when a round is dropped, or after
# ECO_ROUNDS. A round after a dropped one would start from the same
# kept database with the same settings, and the flow repeats exactly,
# so it would only repeat the dropped round. The repair itself
# aims higher (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN), since the routing
# of a round moves the figures (specification, section 15.4).
#
# Report: REPORTS_DIR/5_2_eco.rpt, with each round's figures and the
# worst setup and hold paths of the kept database.

namespace eval eco {
  variable results $::env(RESULTS_DIR)
  variable report  [open $::env(REPORTS_DIR)/5_2_eco.rpt w]
}

proc eco::say {text} {
  variable report
  puts $text
  puts $report $text
  flush $report
}

proc eco::session {round input spef} {
  variable results
  set state_file $results/5_2_eco_$round.state
  file delete -force $state_file
  set ::env(ECO_ROUND) $round
  set ::env(ECO_INPUT) $input
  set ::env(ECO_SPEF)  $spef
  set ::env(ECO_STATE) $state_file
  set log $::env(LOG_DIR)/5_2_eco_$round.log
  set start [clock seconds]
  if {[catch {exec openroad -no_splash -threads $::env(NUM_CORES) -exit \
                $::env(FLOW_DIR)/scripts/eco_round.tcl >& $log} message]} {
    error "ECO round $round failed ($message), see $log"
  }
  if {![file exists $state_file]} {
    error "ECO round $round wrote no figures, see $log"
  }
  set file [open $state_file]
  set state [string trim [read $file]]
  close $file
  set file [open $::env(REPORTS_DIR)/5_2_eco_$round.rpt]
  say [string trimright [read $file]]
  close $file
  say [format "  (round %d took %.1f min)" $round [expr {([clock seconds] - $start) / 60.0}]]
  return $state
}

proc eco::misses {state} {
  return [expr {[dict get $state setup_fails] + [dict get $state hold_fails] \
    + [dict get $state slew] + [dict get $state cap] + [dict get $state drc]}]
}

proc eco::worst {state} {
  return [expr {min([dict get $state setup], [dict get $state hold])}]
}

# True where state a comes before state b in the stated order
proc eco::better {a b} {
  if {[misses $a] != [misses $b]} {
    return [expr {[misses $a] < [misses $b]}]
  }
  return [expr {[worst $a] > [worst $b]}]
}

proc eco::met {state} {
  return [expr {[dict get $state setup] >= $::env(ECO_SETUP_BAR) \
    && [dict get $state hold] >= $::env(ECO_HOLD_BAR) \
    && [dict get $state slew] == 0 && [dict get $state cap] == 0 && [dict get $state drc] == 0}]
}

proc eco::run {} {
  variable results
  say [format "Repair margins: setup %s ps, hold %s ps. Bars: setup %s ps, hold %s ps. Rounds: at most %s." \
    $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_BAR) \
    $::env(ECO_HOLD_BAR) $::env(ECO_ROUNDS)]
  set best [session 0 5_2_eco_0.odb ""]
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    if {[met $best]} {
      say "Round [dict get $best round] meets the bars, no further round"
      break
    }
    set state [session $round [dict get $best odb] [dict get $best spef]]
    if {[dict get $state changed] == 0} {
      say "Round $round changed no cell, no further round"
      break
    }
    if {[better $state $best]} {
      set best $state
    } else {
      say "Round $round is not better than round [dict get $best round] and is dropped, no further round"
      break
    }
  }
  set kept [dict get $best round]
  say [format "Kept: round %d, setup %+.1f ps, hold %+.1f ps, %d misses%s" $kept \
    [dict get $best setup] [dict get $best hold] [misses $best] \
    [expr {[met $best] ? "" : ", below the bars"}]]
  file copy -force $results/[dict get $best odb] $results/5_2_route.odb

  set file [open $results/5_2_eco_$kept.paths]
  say [read $file]
  close $file
}

eco::run
close $eco::report
