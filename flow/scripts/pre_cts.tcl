# ------------------------------------------------------------------
# pre_cts.tcl
# Scan stitching and memory clock pins before the clock tree
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# The tree builder puts memories on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the clock net here
# and join a leaf net of the register tree after it is built
# (post_cts.tcl), so that they see the registers' latency.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Memory clock pins held off the tree: [llength $::memory_clock_pins]"
