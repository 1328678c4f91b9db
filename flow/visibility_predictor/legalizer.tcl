# ------------------------------------------------------------------
# legalizer.tcl
# Legalizer reach for repair buffers at the top
# ------------------------------------------------------------------

# Nets between the west strip and the rest of the top run over the
# Jones unit, and repair puts buffers on them up to 65 um from the
# nearest row. The legalizer's default reach of 500 sites and 100 rows
# then stopped global routing (DPL-0036), so every legalization at the
# top may reach across the whole die (the limits are in um).
if {[info commands ::flow_detailed_placement] eq ""} {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement {args} {
    ::flow_detailed_placement -max_displacement {1500 300} {*}$args
  }
}
