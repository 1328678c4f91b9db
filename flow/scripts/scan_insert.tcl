# ------------------------------------------------------------------
# scan_insert.tcl
# Scan flop swap and scan enable wiring
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master  [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin     [lindex $::env(TIELO_CELL_AND_PORT) 1]

# ------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------

# Each DFFHQNxN becomes SDFHxN of the same threshold, under the same
# name. SI is tied low for now, one tie cell for every 16 flops taken
# in name order, until the chains are stitched after placement.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor]} {
    lappend flops [list [$inst getName] $size $flavor]
  }
}
set flops [lsort -index 0 $flops]

set swapped 0
set tie_net ""
foreach flop $flops {
  lassign $flop name size flavor
  set old   [$block findInst $name]
  set clock [[$old findITerm CLK] getNet]
  set data  [[$old findITerm D] getNet]
  set out   [[$old findITerm QN] getNet]
  odb::dbInst_destroy $old

  set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$master eq "NULL"} {
    utl::error FLW 901 "No scan twin SDFHx${size}_ASAP7_75t_$flavor for $name"
  }
  set new [odb::dbInst_create $block $master $name]
  [$new findITerm CLK] connect $clock
  [$new findITerm D]   connect $data
  if {$out ne "NULL"} {
    [$new findITerm QN] connect $out
  }
  [$new findITerm SE] connect $scan_enable

  if {$swapped % 16 == 0} {
    set tie_name scan_tie_[expr {$swapped / 16}]
    set tie_net  [odb::dbNet_create $block ${tie_name}_net]
    set tie      [odb::dbInst_create $block $tie_master $tie_name]
    [$tie findITerm $tie_pin] connect $tie_net
  }
  [$new findITerm SI] connect $tie_net
  incr swapped
}

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# Synthesis ties every ICG's SE low; test mode must open them all
set gates 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set old_net [$enable getNet]
  if {$old_net ne "NULL"} {
    lappend old_nets [$old_net getName]
    $enable disconnect
  }
  $enable connect $scan_enable
  incr gates
}

# Tie cells left without a load. The nets go by name: a list of
# database handles sorts by memory address, which changes from run to
# run, and the order of removal decides the ids of later objects.
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts "Not a scan flop: [$inst getName] ($master)"
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 902 "$plain registers have no scan twin"
}

puts "Scan insertion: $swapped flops swapped, $gates clock gates on scan_en, $removed tie cells removed"
