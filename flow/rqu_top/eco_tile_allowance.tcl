# =============================================================================
# eco_tile_allowance.tcl : Hold allowance at the tile inputs, ECO only
# =============================================================================

# The top times each tile through its timing view, which write_timing_model
# writes at nominal delays. At the top the SDC's derates reach the view's
# delay arcs but not its constraint arcs, so each hold constraint at a tile
# input lacks the late derate of the tile's capture clock and the early
# derate of its data path inside the tile. In release run R11 the ECO left
# the path from the drain port into drn_data[90] of tile 1 at +6 ps of hold
# on the view, and flat timing read -1.9 ps at FF.
#
# For the ECO alone, the tiles' clock pins get the clock's hold and setup
# uncertainty plus ECO_TILE_HOLD_GAP_PS and ECO_TILE_SETUP_GAP_PS, the
# bounds on those gaps that the views check holds for every tile input,
# clock and corner. Repair and the settling test of a round then give every
# tile input the flow's margins on flat timing. A pin's uncertainty
# replaces its clock's, so the clock's own setup and hold uncertainty are
# read back first as the change in slack at the tile inputs with the pins'
# uncertainty at zero. Every tile input is then checked to lose exactly the
# allowances.
# eco_hold.tcl takes the allowance off (eco_allowance_remove) before it
# writes the SDC.

set gap_ps       [expr { double($::env(ECO_TILE_HOLD_GAP_PS)) }]
set setup_gap_ps [expr { double($::env(ECO_TILE_SETUP_GAP_PS)) }]

set tiles [get_cells -filter "ref_name == rqu_tile" *]
if { [llength $tiles] == 0 } {
  utl::error FLW 988 "eco_tile_allowance: no rqu_tile instance."
}
set ::eco_allowance_pins {}
set inputs {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] in {clk ring_clk} } {
      lappend ::eco_allowance_pins $pin
    } else {
      lappend inputs $pin
    }
  }
}

# Worst slack of each timed input, {pin slack}, min at FF or max at SS
proc tile_input_slacks { inputs kind } {
  set corner [expr { $kind eq "min" ? "fast" : "slow" }]
  set slacks {}
  foreach pin $inputs {
    set worst {}
    foreach end [find_timing_paths -to $pin -path_delay $kind -corner $corner] {
      set slack [get_property $end slack]
      if { $worst eq {} || $slack < $worst } {
        set worst $slack
      }
    }
    if { $worst ne {} } {
      dict set slacks [get_full_name $pin] $worst
    }
  }
  return $slacks
}

# The one change in slack that every timed input shows between two states
proc tile_input_shift { before after kind } {
  if { [dict size $before] == 0 || [dict keys $before] ne [dict keys $after] } {
    utl::error FLW 989 "eco_tile_allowance: the timed tile inputs at $kind differ between two states ([dict size $before] and [dict size $after])."
  }
  set shift {}
  dict for {pin slack} $before {
    set change [expr { [dict get $after $pin] - $slack }]
    if { $shift eq {} } {
      set shift $change
    } elseif { abs($change - $shift) > 0.01 } {
      utl::error FLW 990 [format "eco_tile_allowance: %s changed by %.3f ps at %s, other inputs by %.3f ps." \
        $pin $change $kind $shift]
    }
  }
  return $shift
}

set hold_before  [tile_input_slacks $inputs min]
set setup_before [tile_input_slacks $inputs max]

set_clock_uncertainty -setup 0 $::eco_allowance_pins
set_clock_uncertainty -hold  0 $::eco_allowance_pins
set hold_clock  [tile_input_shift $hold_before  [tile_input_slacks $inputs min] min]
set setup_clock [tile_input_shift $setup_before [tile_input_slacks $inputs max] max]

set_clock_uncertainty -setup [expr { $setup_clock + $setup_gap_ps }] $::eco_allowance_pins
set_clock_uncertainty -hold  [expr { $hold_clock + $gap_ps }] $::eco_allowance_pins
set hold_change  [tile_input_shift $hold_before  [tile_input_slacks $inputs min] min]
set setup_change [tile_input_shift $setup_before [tile_input_slacks $inputs max] max]
if { abs($hold_change + $gap_ps) > 0.01 || abs($setup_change + $setup_gap_ps) > 0.01 } {
  utl::error FLW 991 [format "eco_tile_allowance: the tile inputs changed by %.3f ps of hold and %.3f ps of setup, not by %.3f and %.3f." \
    $hold_change $setup_change [expr { -$gap_ps }] [expr { -$setup_gap_ps }]]
}
utl::info FLW 992 [format "eco_tile_allowance: %d tile clock pins take %.1f ps of hold uncertainty (%.1f ps of the clock's and %.1f ps of allowance) and %.1f ps of setup uncertainty (%.1f and %.1f); the worst hold of %d timed tile inputs at FF is %.1f ps on the view, %.1f ps with the allowance, and their worst setup at SS %.1f ps, %.1f ps with it." \
  [llength $::eco_allowance_pins] [expr { $hold_clock + $gap_ps }] $hold_clock $gap_ps \
  [expr { $setup_clock + $setup_gap_ps }] $setup_clock $setup_gap_ps \
  [dict size $hold_before] [set worst [tcl::mathfunc::min {*}[dict values $hold_before]]] [expr { $worst - $gap_ps }] \
  [set worst_setup [tcl::mathfunc::min {*}[dict values $setup_before]]] [expr { $worst_setup - $setup_gap_ps }]]

proc ::eco_allowance_remove { } {
  unset_clock_uncertainty -setup -hold $::eco_allowance_pins
}
