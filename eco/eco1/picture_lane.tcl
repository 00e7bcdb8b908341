# =============================================================================
# picture_lane.tcl : Placement around one lane's patched sign registers
# =============================================================================

# The GUI waits for input after an error, so every command runs under catch
# and the session always ends.
set failed [catch {
  read_db $::env(IMAGE_ODB)
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set lane  $::env(IMAGE_LANE)

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  # The lane's eight el_data registers, the patch cells and the decoder
  select -type Inst -name "el_data*" -highlight 1
  select -type Inst -name "eco1_lane${lane}_*" -highlight 0
  select -type Inst -name eco1_fp4_decode -highlight 2

  # A window around the lane's patch cells and registers
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match "eco1_lane${lane}_*" $name] } {
      lappend boxes [$inst getBBox]
    }
  }
  for { set bit [expr { 8 * $lane }] } { $bit < 8 * $lane + 8 } { incr bit } {
    lappend boxes [[$block findInst "el_data\\\[$bit\\\]\$_DFF_P_"] getBBox]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set margin [expr { 2 * $dbu }]
  set area [list [expr { ($x0 - $margin) / double($dbu) }] [expr { ($y0 - $margin) / double($dbu) }] \
                 [expr { ($x1 + $margin) / double($dbu) }] [expr { ($y1 + $margin) / double($dbu) }]]
  puts "picture: lane $lane window $area um"
  save_image -area $area -width 600 $::env(IMAGE_FILE)
} message]

if { $failed } {
  puts "picture: $message"
  exit 1
}
exit
