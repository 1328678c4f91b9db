# ------------------------------------------------------------------
# sink_latency.tcl
# Clock sink latencies and tree buffers of a routed level
# ------------------------------------------------------------------
#
# LEVEL=jones_unit RESULTS=DIR LIBERTY='LIB ...' SDC=FILE OUTPUT=FILE \
#   openroad -no_splash -threads 2 -exit scripts/sink_latency.tcl

foreach name {LEVEL RESULTS LIBERTY SDC OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "sink_latency: $name is not set"
    exit 1
  }
}
set clock_name core_clk
set database $::env(RESULTS)/6_final.odb
set spef     $::env(RESULTS)/6_final.spef
foreach path [list $database $spef $::env(SDC) {*}$::env(LIBERTY)] {
  if {![file readable $path]} {
    puts stderr "sink_latency: cannot read $path"
    exit 1
  }
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

foreach library $::env(LIBERTY) { read_liberty $library }
read_db $database
read_spef $spef

# The SDC budgets its ports against the measured tree, so the
# parasitics are read ahead of it
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::find_requireds

set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set clock [sta::find_clock $clock_name]
if {$clock eq "" || $clock eq "NULL"} {
  puts stderr "sink_latency: no clock $clock_name in $::env(SDC)"
  exit 1
}

# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------

# An instance that drives the clock on to a load is a tree buffer,
# inverter or gate. A clock load on any other instance is a sink when
# a register arc or a timing check starts there. The tree's dummy
# loads drive nothing, so they are neither.
proc loaded {driver} {
  set connected [$driver connected_pin_iterator]
  set count 0
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_load] && ![$pin is_hierarchical]} { incr count }
  }
  $connected finish
  return $count
}

proc clock_outputs {instance} {
  set found {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && [sta::is_clock $pin] && [loaded $pin]} { lappend found $pin }
  }
  $pins finish
  return $found
}

proc capture_edge {pin} {
  set found ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      if {[$edge role] ne "hold"} break
    }
  }
  $edges finish
  return $found
}

set drivers [list [sta::get_port_pin [get_ports $clock_name]]]
set buffers {}
set sinks {}
set seen [dict create]
for {set index 0} {$index < [llength $drivers]} {incr index} {
  set connected [[lindex $drivers $index] connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {![$pin is_load] || [$pin is_hierarchical] || [$pin is_top_level_port]} continue
    set instance [$pin instance]
    set outputs [clock_outputs $instance]
    if {[llength $outputs]} {
      set name [get_full_name $instance]
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend buffers $instance
        lappend drivers {*}$outputs
      }
    } elseif {[capture_edge $pin] ne ""} {
      lappend sinks $pin
    }
  }
  $connected finish
}
if {![llength $sinks]} {
  puts stderr "sink_latency: no $clock_name sinks found in $::env(LEVEL)"
  exit 1
}

# Every register of the clock must have been reached through the tree
set reached [dict create]
foreach pin $sinks { dict set reached [get_full_name $pin] 1 }
set lost {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} { lappend lost [get_full_name $pin] }
}
if {[llength $lost]} {
  puts stderr "sink_latency: [llength $lost] registers of $clock_name lie off the traced tree (first [lindex $lost 0])"
  exit 1
}

# ------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------

# Every driver in the tree must carry extracted parasitics
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
set listing 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name]} {
    set listing 1
  } elseif {$listing && $name ne ""} {
    dict set unannotated $name 1
  }
}
set bare {}
foreach driver $drivers {
  if {[dict exists $unannotated [get_full_name $driver]]} { lappend bare [get_full_name $driver] }
}
if {[llength $bare]} {
  puts stderr "sink_latency: [llength $bare] of [llength $drivers] clock drivers have no parasitics\
    from $spef (first [lindex $bare 0])"
  exit 1
}

# ------------------------------------------------------------------
# Latencies
# ------------------------------------------------------------------

# Early and late arrival in ps after the source edge. An inverted
# path counts only where the pin sees no upright one.
proc arrivals {pin clock_name} {
  set edge [capture_edge $pin]
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
      if {$name ne $clock_name} continue
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $name] time $source]) * 1e12}]
      dict lappend times $source,$side $time
    }
    $paths finish
  }
  set other [expr {$edge eq "rise" ? "fall" : "rise"}]
  foreach source [list $edge $other] {
    if {[dict exists $times $source,min] && [dict exists $times $source,max]} {
      return [list [tcl::mathfunc::min {*}[dict get $times $source,min]] \
                   [tcl::mathfunc::max {*}[dict get $times $source,max]]]
    }
  }
  return {}
}

proc location {pin micron} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / $micron}] [expr {$y / $micron}]]
}

set lines {}
set missing {}
foreach pin $sinks {
  set times [arrivals $pin $clock_name]
  if {![llength $times]} {
    lappend missing [get_full_name $pin]
    continue
  }
  lassign [location $pin $micron] x y
  lappend lines [format "sink %s %s %.3f %.3f %.2f %.2f" [get_full_name [$pin instance]] \
    [get_name [$pin port]] $x $y {*}$times]
}
if {[llength $missing]} {
  puts stderr "sink_latency: [llength $missing] sinks without a propagated $clock_name arrival\
    (first [lindex $missing 0])"
  exit 1
}

foreach instance $buffers {
  set box [[sta::sta_to_db_inst $instance] getBBox]
  lappend lines [format "buffer %s %s %.3f %.3f" [get_full_name $instance] [get_name [$instance cell]] \
    [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set die [$block getDieArea]
set handle [open $::env(OUTPUT) w]
puts $handle "# Clock sinks of $clock_name at SS, written by scripts/sink_latency.tcl"
puts $handle "# sink INSTANCE PIN X_UM Y_UM EARLY_PS LATE_PS"
puts $handle "# buffer INSTANCE CELL X_UM Y_UM"
puts $handle "level $::env(LEVEL)"
puts $handle "clock $clock_name"
puts $handle [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
puts $handle "sinks [llength $sinks]"
puts $handle "buffers [llength $buffers]"
foreach line $lines { puts $handle $line }
close $handle
puts "sink_latency: [llength $sinks] sinks and [llength $buffers] clock buffers of $::env(LEVEL) written to $::env(OUTPUT)"
