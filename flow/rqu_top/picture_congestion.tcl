# =============================================================================
# picture_congestion.tcl : Global-route congestion map of the top
# =============================================================================

# The map needs the router's own grid, so the database is routed again with
# the flow's layer settings before the picture is taken.
set failed [catch {
  read_db $::env(IMAGE_ODB)
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -allow_congestion

  # Vertical wires across the spine just above the stage-1 band, from the
  # route guides, against the tracks that the router's derating leaves
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cut 0
  foreach inst [$block getInsts] {
    if { [string match u_drain_port/g_slice* [$inst getName]] && [[$inst getMaster] isSequential] } {
      set cut [expr { max($cut, [[$inst getBBox] yMax]) }]
    }
  }
  set cut [expr { $cut + $dbu }]
  foreach name {M3 M5 M7} {
    dict set crossings $name 0
  }
  set middle [expr { [[$block getDieArea] xMax] / 2 }]
  set west 0
  set east [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      if { [$box xMax] < $middle } {
        set west [expr { max($west, [$box xMax]) }]
      } else {
        set east [expr { min($east, [$box xMin]) }]
      }
    }
  }
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set name [[$guide getLayer] getName]
      if { [dict exists $crossings $name] && [$box yMin] < $cut && [$box yMax] > $cut
           && [$box xMax] > $west && [$box xMin] < $east } {
        dict incr crossings $name
      }
    }
  }
  set total 0
  set tracks 0
  foreach name {M3 M5 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set count [expr { int(($east - $west) / [$layer getPitch]) }]
    set usable [expr { int($count * 0.75) }]
    puts [format "congestion: %s %d guides across y = %.2f um between x = %.2f and %.2f um, %d of %d tracks usable" \
      $name [dict get $crossings $name] [expr { double($cut) / $dbu }] [expr { double($west) / $dbu }] \
      [expr { double($east) / $dbu }] $usable $count]
    incr total [dict get $crossings $name]
    incr tracks $usable
  }
  puts [format "congestion: %d vertical guides across the cut, %.0f%% of %d usable tracks" $total \
    [expr { 100.0 * $total / $tracks }] $tracks]

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1

  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
                 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
  save_image -area $area -width 600 $::env(IMAGE_FILE)
} message]

if { $failed } {
  puts "picture_congestion: $message"
  exit 1
}
exit
