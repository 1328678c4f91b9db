# ------------------------------------------------------------------
# plan.tcl
# Top-level regions derived from the partition outlines
# ------------------------------------------------------------------

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set block_db [ord::get_db]
set engine_master [$block_db findMaster baseline_engine]
set jones_master  [$block_db findMaster jones_unit]
set micron [[$block_db getTech] getDbUnitsPerMicron]
set engine_width  [expr {double([$engine_master getWidth])  / $micron}]
set engine_height [expr {double([$engine_master getHeight]) / $micron}]
set jones_width   [expr {double([$jones_master getWidth])   / $micron}]
set jones_height  [expr {double([$jones_master getHeight])  / $micron}]

# ------------------------------------------------------------------
# Strips and channels (um)
# ------------------------------------------------------------------

set margin      2.16
set west_strip  12.0
set channel     12.0
set east_end    3.0
set south_strip 8.1
set spine       18.9
set site_width  0.054

# Partitions start on a common multiple of the site and the M5 track
# pitch, so that their M5 pins stay on the top's tracks
set block_pitch 0.432
set row_height  0.27

# ------------------------------------------------------------------
# West to east
# ------------------------------------------------------------------

set jones_x   [snap [expr {$margin + $west_strip}] $block_pitch]
set column0_x [snap [expr {$jones_x + $jones_width + $channel}] $block_pitch]
set column1_x [snap [expr {$column0_x + $engine_width + $channel}] $block_pitch]

# ------------------------------------------------------------------
# South to north
# ------------------------------------------------------------------

set south_row_y [expr {$margin + [snap $south_strip $row_height]}]
set spine_y     [expr {$south_row_y + [snap $engine_height $row_height]}]
set north_row_y [expr {$spine_y + [snap $spine $row_height]}]
set die_height  [expr {max($north_row_y + $engine_height, $south_row_y + $jones_height) + $margin}]
set die_height  [expr {$margin + ceil(($die_height - $margin) / $row_height - 1e-6) * $row_height}]

# The east end takes what a 2:1 outline leaves
set die_width [snap [expr {max($column1_x + $engine_width + $east_end + $margin, 2.0 * $die_height)}] $site_width]

# ------------------------------------------------------------------
# Clock regions (um)
# ------------------------------------------------------------------

set channel_x  [expr {$jones_x + $jones_width}]
set channel2_x [expr {$column0_x + $engine_width}]
set east_x     [expr {$column1_x + $engine_width}]
set core_top   [expr {$die_height - $margin}]
set core_right [expr {$die_width - $margin}]

set ::region_boxes [dict create \
  west       [list $margin      $south_row_y $jones_x     $core_top] \
  south      [list $margin      $margin      $core_right  $south_row_y] \
  channel    [list $channel_x   $south_row_y $column0_x   $core_top] \
  channel2   [list $channel2_x  $south_row_y $column1_x   $core_top] \
  spine_west [list $channel_x   $spine_y     $column1_x   $north_row_y] \
  spine_east [list $column1_x   $spine_y     $core_right  $north_row_y] \
  east       [list $east_x      $south_row_y $core_right  $core_top]]

# Spine first, since the channels run through it
proc region_of {x y} {
  foreach name {spine_west spine_east west south channel channel2 east} {
    lassign [dict get $::region_boxes $name] x0 y0 x1 y1
    if {$x >= $x0 - 0.5 && $x <= $x1 + 0.5 && $y >= $y0 - 0.5 && $y <= $y1 + 0.5} {
      return $name
    }
  }
  return ""
}
