# =============================================================================
# outline.tcl : Die, spine and tile origins from the tile size
# =============================================================================

namespace eval outline {}

# The plan sets a global array, and hooks are sourced inside a procedure
if { ![info exists ::grid_plan(m7_pitch)] } {
  uplevel #0 [list source [file join $::env(RQU_SCRIPTS) grid_plan.tcl]]
}

proc outline::snap_up { value grid } {
  return [format %.3f [expr { ceil($value / $grid - 1e-9) * $grid }]]
}

proc outline::gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

# Least common multiple of two lengths in um, on the 1 nm grid
proc outline::common_step { a b } {
  set a [expr { round($a * 1000) }]
  set b [expr { round($b * 1000) }]
  return [expr { $a / [outline::gcd $a $b] * $b / 1000.0 }]
}

proc outline::microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDefUnits] }]
}

proc outline::port_count { patterns } {
  return [llength [get_ports -quiet $patterns]]
}

# Pins take every step-th track left free by the supply straps. A strap
# pair per pitch blocks its two widths and one track beside each edge.
proc outline::pins_per_micron { layers step } {
  set density 0.0
  foreach name $layers {
    set pitch [outline::microns [[[ord::get_db_tech] findLayer $name] getPitch]]
    set blocked 0.0
    if { [dict exists $outline::straps $name] } {
      lassign [dict get $outline::straps $name] width strap_pitch
      set blocked [expr { 2.0 * ($width + 2.0 * $pitch) / $strap_pitch }]
    }
    set density [expr { $density + (1.0 - $blocked) / ($step * $pitch) }]
  }
  return $density
}

# -----------------------------------------------------------------------------
# Straps in the spine and channels
# -----------------------------------------------------------------------------

# The spine keeps the tile's strap widths, its rails and its M6 pitch. Its
# cells are a small fraction of the tile's density, so its M5 straps run at
# the M7 pitch instead of the tile's. At the tile's pitch they would block
# half of the M5 tracks, and the M3 tracks under their via stacks, in the
# spine that carries the drain bus.
set outline::spine_m5_pitch $::grid_plan(m7_pitch)
set outline::straps [dict create \
  M5 [list $::grid_plan(m5_width) $outline::spine_m5_pitch] \
  M6 [list $::grid_plan(m6_width) $::grid_plan(m6_pitch)] \
  M7 [list $::grid_plan(m7_width) $::grid_plan(m7_pitch)]]

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

set outline::tiles [lsort -dictionary [get_cells -quiet u_tile*]]
if { [llength $outline::tiles] != 8 } {
  error "outline: expected 8 tiles u_tile*, found [llength $outline::tiles]"
}
set tile_master [[sta::sta_to_db_inst [lindex $outline::tiles 0]] getMaster]
if { [$tile_master getType] ne "BLOCK" } {
  error "outline: [$tile_master getName] is not a hard block"
}
set outline::tile_width  [outline::microns [$tile_master getWidth]]
set outline::tile_height [outline::microns [$tile_master getHeight]]

# -----------------------------------------------------------------------------
# Grids
# -----------------------------------------------------------------------------

# Tile origins keep the tile's M4 and M6 pin tracks on the top's tracks
# (y, 0.192 um) and its edges on the placement site (x). The two columns
# stand a whole number of M7 strap pitches apart, so that one strap
# pattern lands on both.
set outline::x_grid 0.054
set outline::y_grid 0.192
set outline::column_step [outline::common_step $::grid_plan(m7_pitch) $outline::x_grid]
set outline::row_height 0.270
set outline::halo_x $::env(MACRO_ROWS_HALO_X)
set outline::halo_y $::env(MACRO_ROWS_HALO_Y)

# -----------------------------------------------------------------------------
# Spine width from the south-edge pins
# -----------------------------------------------------------------------------

set outline::south_layers $::env(SOUTH_PIN_LAYERS)
set outline::south_step   $::env(SOUTH_PIN_STEP)
set outline::vertical_pins_per_micron   [outline::pins_per_micron $outline::south_layers $outline::south_step]
set outline::horizontal_pins_per_micron [outline::pins_per_micron {M4 M6} 2]

set outline::south_ports [outline::port_count {drn_* clk}]
set outline::south_span  [expr { $outline::south_ports / $outline::vertical_pins_per_micron }]
set outline::spine_min   [expr { $outline::south_span + 2.0 * $outline::halo_x }]

# -----------------------------------------------------------------------------
# Middle channel from the west and east pins
# -----------------------------------------------------------------------------

set outline::west_ports [outline::port_count {ring_* rst_n}]
set outline::east_ports [outline::port_count {scan_* test_mode}]
set outline::side_span [expr {
  max($outline::west_ports, $outline::east_ports) / $outline::horizontal_pins_per_micron
}]
set outline::middle_channel_min [expr { $outline::side_span + 2.0 * $outline::halo_y }]

# -----------------------------------------------------------------------------
# Tile origins
# -----------------------------------------------------------------------------

set outline::edge_gap $::env(TILE_EDGE_GAP)
set outline::row_gap  $::env(TILE_ROW_GAP)

set outline::core_x0 [outline::snap_up $outline::edge_gap 0.108]
set outline::core_y0 [outline::snap_up $outline::edge_gap $outline::row_height]

set outline::west_x [outline::snap_up $outline::core_x0 $outline::x_grid]
set outline::east_x [expr { $outline::west_x + [outline::snap_up \
  [expr { $outline::tile_width + $outline::spine_min }] $outline::column_step] }]

# -----------------------------------------------------------------------------
# Spine width from the stage-1 band
# -----------------------------------------------------------------------------

# The band holds the drain port's slices at the region density across the
# spine's rows (drain_region.tcl). Its farthest register is taken at the
# band's top edge, half a slice width aside from its pin, plus the shift
# that legalization gave the band in earlier runs. The spine widens by
# column steps until that distance is inside the stage-1 bound.
source [file join [file dirname [info script]] drain_members.tcl]
set outline::band_area 0.0
dict for {slice members} [lindex [drain_members [ord::get_db_block]] 0] {
  set outline::band_area [expr { $outline::band_area + [drain_cell_area $members] }]
}
set outline::band_limit  $::env(DRAIN_BAND_LIMIT)
set outline::band_margin $::env(DRAIN_BAND_MARGIN)

proc outline::band { east_x } {
  set rows [expr { $east_x - $outline::west_x - $outline::tile_width - 2.0 * $outline::halo_x }]
  set height [expr { ceil($outline::band_area / $::env(DRAIN_REGION_DENSITY) / $rows / $outline::row_height) \
    * $outline::row_height }]
  set farthest [expr { $outline::core_y0 + $height + $rows / 16.0 + $outline::band_margin }]
  return [list $height $farthest]
}

set outline::pin_spine_width [expr { $outline::east_x - $outline::west_x - $outline::tile_width }]
lassign [outline::band $outline::east_x] outline::band_height outline::band_farthest
while { $outline::band_farthest > $outline::band_limit } {
  set outline::east_x [expr { $outline::east_x + $outline::column_step }]
  lassign [outline::band $outline::east_x] outline::band_height outline::band_farthest
}
set outline::spine_width [expr { $outline::east_x - $outline::west_x - $outline::tile_width }]

# -----------------------------------------------------------------------------
# Tile rows
# -----------------------------------------------------------------------------

set row_y [outline::snap_up $outline::core_y0 $outline::y_grid]
set outline::row_y [list $row_y]
foreach gap [list $outline::row_gap $outline::middle_channel_min $outline::row_gap] {
  set row_y [outline::snap_up [expr { $row_y + $outline::tile_height + $gap }] $outline::y_grid]
  lappend outline::row_y $row_y
}
set outline::channels {}
foreach lower [lrange $outline::row_y 0 2] upper [lrange $outline::row_y 1 3] {
  lappend outline::channels [expr { $upper - $lower - $outline::tile_height }]
}

# Row r holds tile 2r on the west (R0) and tile 2r+1 on the east (MY)
set outline::placement {}
foreach tile $outline::tiles {
  set name [get_full_name $tile]
  if { ![regexp {u_tile([0-9]+)$} $name -> index] } {
    error "outline: cannot read the tile index of $name"
  }
  set y [lindex $outline::row_y [expr { $index / 2 }]]
  if { $index % 2 == 0 } {
    dict set outline::placement $name [list $outline::west_x $y R0]
  } else {
    dict set outline::placement $name [list $outline::east_x $y MY]
  }
}

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------

# Whole sites and rows, so that the core reaches past the outer tile edges
set tiles_x1 [expr { $outline::east_x + $outline::tile_width }]
set tiles_y1 [expr { [lindex $outline::row_y 3] + $outline::tile_height }]
set core_x1 [format %.3f [expr { $outline::core_x0 + [outline::snap_up [expr { $tiles_x1 - $outline::core_x0 }] 0.054] }]]
set core_y1 [format %.3f [expr { $outline::core_y0 + [outline::snap_up [expr { $tiles_y1 - $outline::core_y0 }] $outline::row_height] }]]
set outline::die_width  [outline::snap_up [expr { $core_x1 + $outline::core_x0 }] 0.108]
set outline::die_height [outline::snap_up [expr { $core_y1 + $outline::core_y0 }] $outline::row_height]
set outline::core [list $outline::core_x0 $outline::core_y0 $core_x1 $core_y1]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

puts [format "outline: tile %.3f x %.3f um" $outline::tile_width $outline::tile_height]
puts [format "outline: %d south pins on %s at %.2f per um span %.2f um, spine %.3f um for the pins" \
  $outline::south_ports $outline::south_layers $outline::vertical_pins_per_micron \
  $outline::south_span $outline::pin_spine_width]
puts [format "outline: stage-1 band %.1f um2, %.2f um tall, farthest register %.2f um (bound %.1f um)" \
  $outline::band_area $outline::band_height $outline::band_farthest $outline::band_limit]
puts [format "outline: spine %.3f um" $outline::spine_width]
puts [format "outline: %d west and %d east pins span %.2f um, channels %s um" \
  $outline::west_ports $outline::east_ports $outline::side_span \
  [lmap gap $outline::channels { format %.3f $gap }]]
puts [format "outline: die %.3f x %.3f um, core %s" \
  $outline::die_width $outline::die_height $outline::core]
