# =============================================================================
# picture.tcl : Layout picture of the placed top
# =============================================================================

# The GUI waits for input after an error, so every command runs under catch
# and the session always ends.
set failed [catch {
  read_db $::env(IMAGE_ODB)

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Misc/Instances/names" visible false

  # Stage 1 of the drain port and the drain sequencer in highlight colours
  select -type Inst -name u_drain_port/* -highlight 0
  select -type Inst -name u_drain_sequencer/* -highlight 1

  # Without an area the offscreen window has no size and nothing is written
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
                 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
  save_image -area $area -width 600 $::env(IMAGE_FILE)
} message]

if { $failed } {
  puts "picture: $message"
  exit 1
}
exit
