# ------------------------------------------------------------------
# eco_round.tcl
# One round of the routed-database ECO, in a session of its own
# ------------------------------------------------------------------
#
# Started by eco.tcl with these variables:
#   ECO_ROUND   round number; round 0 only extracts and reports
#   ECO_INPUT   database to start from (in RESULTS_DIR)
#   ECO_SPEF    its extracted parasitics, or empty to extract them here
#   ECO_STATE   file that receives the round's figures as a Tcl dict
#
# A round repairs slew, capacitance and fanout, then setup by sizing
# and threshold swaps, then hold, on the extracted wires of its input.
# Only new and resized cells move in legalization. The wires of every
# net whose pins changed are dropped and routed again. The round's
# database is 5_2_eco_ROUND.odb with its parasitics 5_2_eco_ROUND.spef.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
erase_non_stage_variables route

namespace eval eco {
  variable block  [ord::get_db_block]
  variable round  $::env(ECO_ROUND)
  variable report [open $::env(REPORTS_DIR)/5_2_eco_$::env(ECO_ROUND).rpt w]
}

proc eco::say {text} {
  variable report
  puts $text
  puts $report $text
  flush $report
}

# Extraction drops the router's patches from the database it runs on,
# so it runs in a session of its own on the written database.
proc eco::extract {base} {
  set script [open $base.extract.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $base.extract.tcl >& $base.extract.log
  file delete $base.extract.tcl
}

proc eco::read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst slack, failing endpoints and electrical misses
proc eco::figures {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  set figures [dict create \
    setup       [format %.1f $setup] \
    hold        [format %.1f $hold] \
    setup_fails [sta::endpoint_violation_count max] \
    hold_fails  [sta::endpoint_violation_count min] \
    slew        [sta::max_slew_violation_count] \
    cap         [sta::max_capacitance_violation_count]]
  say [format "%-24s setup %+7.1f ps (%d failing)  hold %+7.1f ps (%d failing)  slew %d  cap %d" \
    $label $setup [dict get $figures setup_fails] $hold [dict get $figures hold_fails] \
    [dict get $figures slew] [dict get $figures cap]]
  return $figures
}

# Violations left by a detailed route, from its report
proc eco::violations {report} {
  if {![file readable $report]} {
    error "No router report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  say "Router violations: $count ([file tail $report])"
  return $count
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

# The detailed router's arguments, as the flow's routing step sets them
proc eco::route_args {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return [concat [list -output_drc $::env(REPORTS_DIR)/5_2_eco_$::env(ECO_ROUND)_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1] $arguments]
}

# Repair, legalization and routing. Returns the number of new or
# resized cells and of nets routed again.
proc eco::repair {} {
  variable block

  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  set before [net_keys]

  global_route -start_incremental

  # Slew, capacitance and fanout first, then setup without new
  # buffers, then hold. Hold repair keeps the setup margin, so that it
  # can't undo the setup repair.
  repair_design -verbose
  repair_timing -setup -sequence sizeup,swap,vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr changed
      continue
    }
    lassign [dict get $masters $name] master status
    if {[[$inst getMaster] getName] ne $master} {
      incr changed
    } elseif {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  # Removed cells count as changes too
  set present {}
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  foreach name [dict keys $masters] {
    if {![dict exists $present $name]} {
      incr changed
    }
  }
  if {$changed == 0} {
    global_route -end_incremental
    return [list 0 0]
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
  global_route -end_incremental
  route_again
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}[route_args]
  }
  if {![design_is_routed]} {
    error "ECO round $::env(ECO_ROUND) left unrouted nets"
  }
  return [list $changed $rerouted]
}

# The detailed router can stop with DRT-1231 on a pin of a net that the
# round did not touch, when a new cell beside it takes its access point
# (top, run S7). That net loses its wires too, and the route runs again.
# The error carries only its number, so the pin is read from the line
# that the router wrote to this session's log. In run S8 a second pin
# followed the first, so from the third attempt every signal net loses
# its wires and is routed again along its guides.
proc eco::route_again {} {
  set block [ord::get_db_block]
  set log $::env(LOG_DIR)/5_2_eco_$::env(ECO_ROUND).log
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {$attempt >= 3} {
      say "Every signal net loses its wires before route attempt $attempt"
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    if {![catch {detailed_route {*}[route_args]} message]} {
      return
    }
    set pin_name ""
    if {[string match *DRT-1231* $message] && [file readable $log]} {
      set handle [open $log]
      foreach line [split [read $handle] "\n"] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
      }
      close $handle
    }
    if {$pin_name eq ""} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 on $pin_name, whose instance is not found"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    say "Detailed route stopped at $pin_name without an access point; net [$net getName] loses its wires"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  error "Detailed route stopped four times without an access point"
}

proc eco::run {} {
  variable round

  # The routing stage sets no dont-use list of its own. Without it the
  # top's repair put an HB1xp67 delay cell on a 106 um net (run S1).
  set_dont_use $::env(DONT_USE_CELLS)

  # Port budgets follow the built tree, as after the tree
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SCAN_EN_FREE)]} {
    set scan_flops   [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    set_false_path -from [get_ports scan_en] -to $scan_enables
  }

  set base $::env(RESULTS_DIR)/5_2_eco_$round
  if {$::env(ECO_SPEF) eq ""} {
    extract [file rootname $::env(RESULTS_DIR)/$::env(ECO_INPUT)]
    set spef [file rootname $::env(RESULTS_DIR)/$::env(ECO_INPUT)].spef
  } else {
    set spef $::env(ECO_SPEF)
  }
  read_parasitics $spef

  if {$round == 0} {
    set state [figures "Routed, before the ECO"]
    dict set state drc [violations $::env(REPORTS_DIR)/5_route_drc.rpt]
    dict set state changed 0
    dict set state rerouted 0
    dict set state odb $::env(ECO_INPUT)
    dict set state spef $spef
  } else {
    figures "Round $round, input"
    lassign [repair] changed rerouted
    say "Round $round: $changed new, resized or removed cells, $rerouted nets routed again"
    if {$changed == 0} {
      set state [dict create changed 0 rerouted 0]
    } else {
      write_db $base.odb
      extract $base
      read_parasitics $base.spef
      set state [figures "After round $round"]
      dict set state drc [violations $::env(REPORTS_DIR)/5_2_eco_${round}_drc.rpt]
      dict set state changed $changed
      dict set state rerouted $rerouted
      dict set state odb [file tail $base.odb]
      dict set state spef $base.spef
    }
  }
  dict set state round $round

  # The worst paths of this round's database
  if {[dict exists $state odb]} {
    set paths [open $base.paths w]
    close $paths
    report_checks -path_delay max -format full_clock_expanded -digits 1 >> $base.paths
    report_checks -path_delay min -format full_clock_expanded -digits 1 >> $base.paths
  }

  set file [open $::env(ECO_STATE) w]
  puts $file $state
  close $file
}

eco::run
close $eco::report
