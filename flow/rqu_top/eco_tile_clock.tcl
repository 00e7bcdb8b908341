# =============================================================================
# eco_tile_clock.tcl : Tile clock pins moved up the tree where hold is short
# =============================================================================

# The tree builder drives the buffer ahead of each tile's clk pin
# (post_cts.tcl) from a leaf buffer in the spine, and one leaf can feed the
# pins of two tiles, up to 110 um away each. In release run R11 tile 1's
# clk pin was reached at 265 ps at FF, 71 ps after its leaf buffer, while
# the stage-1 registers that drive its drain inputs are clocked at 250 ps.
# Its inputs then had 6.0 ps of hold at FF on the view, where every other
# tile's clk-timed inputs had at least 36 ps, and the top's ECO needed
# about 200 hold cells in the drain port's crowded slice beside it; routed
# there, they took detours of up to 63 fF. The same late clock left tile 1's
# scan_out[2] 5.9 ps short of setup at SS on the path to scan_out[6].
#
# A tile whose clk-timed inputs miss ECO_TILE_CLOCK_HOLD_PS of hold at FF
# on the view, the flow's margin, before any repair (tile 1 of R11: -0.2 ps
# on the routed top, the other tiles' data inputs 18 ps or more), therefore
# has its clock pin buffer's input moved
# to the input net of the tree buffer that drives it, one stage up, as
# long as that driver is a buffer and the tile's outputs keep
# ECO_TILE_CLOCK_HOLD_PS of hold at FF and its inputs
# ECO_TILE_CLOCK_SETUP_PS of setup at SS. Both nets lose their wires and
# are routed again. The moved pin has no extracted wire until the next
# round's extraction, so the figures printed after a move leave its wire
# out, which puts the tile's clock early: its outputs' hold and its inputs'
# setup read low, on the safe side. The loop's later rounds time the move
# on sign-off's extraction. Moving the clk pin earlier also moves it
# towards or past the tile's ring_clk pin, which eco_ring_clock.tcl then
# aligns only where clk still lags; the flat check times capture, where
# both trees reach the tile, with the tile's own registers.
set hold_ps  $::env(ECO_TILE_CLOCK_HOLD_PS)
set setup_ps $::env(ECO_TILE_CLOCK_SETUP_PS)
set block    [ord::get_db_block]

# Worst slack at FF (min) or SS (max) of the paths to a tile's data inputs
# that its clk pin clocks inside the tile, or from any of its outputs. The
# scan inputs are left out: eco_scan_inputs.tcl gives them delay cells.
proc tile_slack { tile kind side } {
  set corner [expr { $kind eq "min" ? "fast" : "slow" }]
  set clock_pin [get_pins $tile/clk]
  set worst 1e9
  foreach pin [get_pins $tile/* -filter "direction == $side"] {
    set name [get_property $pin lib_pin_name]
    if { $name in {clk ring_clk} || [string match scan_in* $name] } {
      continue
    }
    if { $side eq "input" } {
      set ends [find_timing_paths -to $pin -path_delay $kind -corner $corner]
    } else {
      set ends [find_timing_paths -from $pin -path_delay $kind -corner $corner]
    }
    foreach end $ends {
      if { $side eq "input" && [get_full_name [get_property $end endpoint_clock_pin]] ne [get_full_name $clock_pin] } {
        continue
      }
      set worst [expr { min($worst, [get_property $end slack]) }]
    }
  }
  return $worst
}

# A tile's inputs (hold at FF, setup at SS) and outputs (hold at FF)
proc tile_figures { tile } {
  return [list [tile_slack $tile min input] [tile_slack $tile max input] [tile_slack $tile min output]]
}

proc move_input { buffer net } {
  set iterm [$buffer findITerm A]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  foreach changed [list $old $net] {
    set wire [$changed getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return $old
}

set moved 0
foreach tile [lsort [lmap cell [get_cells -filter "ref_name == rqu_tile" *] { get_full_name $cell }]] {
  lassign [tile_figures $tile] in_hold in_setup out_hold
  if { $in_hold >= $hold_ps } {
    continue
  }
  set pin_net [[[$block findInst $tile] findITerm clk] getNet]
  set feed    [$pin_net getFirstOutput]
  if { $feed == "NULL" || [[$feed getInst] findITerm A] == "NULL" } {
    utl::warn FLW 953 "eco_tile_clock: $tile/clk is not driven by a buffer."
    continue
  }
  set buffer   [$feed getInst]
  set feed_net [[$buffer findITerm A] getNet]
  set driver   [$feed_net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    utl::info FLW 954 "eco_tile_clock: $tile stays, $feed_net has no buffer as its driver."
    continue
  }
  set tree_buffer [$driver getInst]
  set up_net [[$tree_buffer findITerm A] getNet]
  set old [move_input $buffer $up_net]
  lassign [tile_figures $tile] new_in_hold new_in_setup new_out_hold
  if { $new_out_hold < $hold_ps || $new_in_setup < $setup_ps } {
    move_input $buffer $old
    utl::info FLW 955 [format "eco_tile_clock: %s stays after %s: its outputs would have %.1f ps of hold at FF and its inputs %.1f ps of setup at SS" \
      $tile [$tree_buffer getName] $new_out_hold $new_in_setup]
    continue
  }
  incr moved
  utl::info FLW 956 [format "eco_tile_clock: %s moved ahead of %s onto %s; inputs hold %.1f to %.1f ps at FF and setup %.1f to %.1f ps at SS, outputs hold %.1f to %.1f ps at FF, without the moved wire" \
    [$buffer getName] [$tree_buffer getName] [$up_net getName] $in_hold $new_in_hold $in_setup $new_in_setup $out_hold $new_out_hold]
}
utl::info FLW 957 "eco_tile_clock: $moved tile clock pin buffers moved up the tree."
