# ------------------------------------------------------------------
# clock_gates.tcl
# Clock gates and register groups of the top by region
# ------------------------------------------------------------------
#
# DATABASE=FILE OUTPUT=FILE openroad -no_splash -exit scripts/clock_gates.tcl

foreach name {DATABASE OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock_gates: $name is not set"
    exit 1
  }
}
if {![file readable $::env(DATABASE)]} {
  puts stderr "clock_gates: cannot read $::env(DATABASE)"
  exit 1
}
read_db $::env(DATABASE)
source [file dirname [info script]]/../flow/visibility_predictor/plan.tcl

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock root of a net through buffers, inverters and gates, the
# nearest gate on the way and the region tap that it passes
proc trace {net} {
  set gate ""
  set tap "-"
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate $tap]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {$tap eq "-" && [string match clock_tap_* [$driver getName]]} {
      set tap [string range [$driver getName] 10 end]
    }
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gate $tap]
}

proc place_of {inst} {
  global micron
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

set registers {}
set gate_sinks {}
set failures 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lassign [trace [$clock getNet]] root gate tap
  if {$root eq ""} {
    puts stderr "clock_gates: [$inst getName] has a clock that reaches no port"
    incr failures
    continue
  }
  lassign [place_of $inst] x y
  set region [region_of $x $y]
  if {$region eq ""} {
    puts stderr "clock_gates: [$inst getName] at ($x, $y) lies in no region"
    incr failures
    continue
  }
  set group [expr {$gate eq "" ? "free" : "gated"}]
  lappend registers [list [string map {\\ ""} [$inst getName]] $root $region $group [string map {\\ ""} $gate] $tap]
  if {$gate ne ""} {
    dict lappend gate_sinks $gate $region
  }
}

# ------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lassign [trace [[$inst findITerm CLK] getNet]] root outer tap
  lassign [place_of $inst] x y
  set region [region_of $x $y]
  if {$region eq ""} {
    set region "-"
  }
  set sinks {}
  if {[dict exists $gate_sinks [$inst getName]]} {
    set sinks [dict get $gate_sinks [$inst getName]]
  }
  set spread [lsort -unique $sinks]
  if {$spread eq ""} {
    set spread "-"
  }
  lappend gates [list [string map {\\ ""} [$inst getName]] $root $tap $region [llength $sinks] [join $spread ,] $x $y]
  if {[llength $sinks] == 0} {
    puts stderr "clock_gates: gate [$inst getName] has no registers"
    incr failures
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set handle [open $::env(OUTPUT) w]
puts $handle "# Clock gates and registers of $::env(DATABASE), written by scripts/clock_gates.tcl"
puts $handle "# gate NAME CLOCK TAP PLACED_REGION REGISTERS REGISTER_REGIONS X_UM Y_UM"
puts $handle "# register NAME CLOCK REGION GROUP GATE TAP"
foreach gate [lsort -index 0 $gates] {
  puts $handle [format "gate %s %s %s %s %d %s %.1f %.1f" {*}$gate]
}
foreach register [lsort -index 0 $registers] {
  lassign $register name root region group gate tap
  if {$gate eq ""} {
    set gate "-"
  }
  puts $handle "register $name $root $region $group $gate $tap"
}
close $handle
puts "clock_gates: [llength $gates] gates and [llength $registers] registers written to $::env(OUTPUT)"
if {$failures > 0} {
  puts stderr "clock_gates: $failures failures"
  exit 1
}
