# =============================================================================
# eco_scan_inputs.tcl : Delay cells ahead of the tiles' scan inputs
# =============================================================================

# The scan inputs of the tiles are the only tile pins that a top port drives
# through no register of the top. In release run R3 the top timed
# scan_in[20] to tile 5 at +13.8 ps of hold at FF through the tile's timing
# view, and the flat check found -10.1 ps on the same path against the same
# reference pin, 23.9 ps less. A tile scan input whose hold slack at FF lies
# under ECO_SCAN_INPUT_HOLD_PS therefore gets one delay cell in front of
# its pin, just outside the tile's edge.
set limit_ps $::env(ECO_SCAN_INPUT_HOLD_PS)
set master   HB4xp67_ASAP7_75t_L
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]

set added 0
foreach tile [lsort [lmap cell [get_cells -filter "ref_name == rqu_tile" *] { get_full_name $cell }]] {
  set inst [$block findInst $tile]
  set edge [$inst getBBox]
  foreach pin [get_pins $tile/scan_in*] {
    set path [find_timing_paths -to $pin -path_delay min -corner fast]
    if { $path eq "" } {
      utl::error FLW 976 "eco_scan_inputs: no hold path to [get_full_name $pin] at FF."
    }
    set slack [get_property $path slack]
    if { $slack >= $limit_ps } {
      continue
    }
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set y [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]
    if { [$box xMin] - [$edge xMin] < [$edge xMax] - [$box xMax] } {
      set x [expr { double([$edge xMin]) / $dbu - 1.0 }]
    } else {
      set x [expr { double([$edge xMax]) / $dbu + 1.0 }]
    }
    set name [string map {/ _ [ _ ] _} [get_full_name $pin]]
    insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] \
      -buffer_name ${name}_delay -net_name ${name}_delayed
    utl::info FLW 977 [format "eco_scan_inputs: %s at %.1f ps of hold at FF gets %s at (%.2f, %.2f) um" \
      [get_full_name $pin] $slack $master $x $y]
    incr added
  }
}
utl::info FLW 978 "eco_scan_inputs: $added delay cells ahead of tile scan inputs under $limit_ps ps."
