# =============================================================================
# picture_routed.tcl : Layout picture of the routed top
# =============================================================================

# The GUI waits for input after an error, so every command runs under catch
# and the session always ends.
set failed [catch {
  read_db $::env(IMAGE_ODB)

  # Signal routing on M2 to M7, no supply shapes
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/names" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  # Stage 1 of the drain port, its distribution and the spine's modules
  select -type Inst -name u_drain_port/* -highlight 0
  select -type Net -name row_data* -highlight 1
  select -type Inst -name u_row_pipe/* -highlight 2
  select -type Inst -name u_block* -highlight 3
  select -type Inst -name u_row_packer/* -highlight 4

  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
                 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
  save_image -area $area -width 800 $::env(IMAGE_FILE)
} message]

if { $failed } {
  puts "picture: $message"
  exit 1
}
exit
