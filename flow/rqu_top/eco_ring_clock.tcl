# =============================================================================
# eco_ring_clock.tcl : Ring clock pins of the tiles brought to their clk pins
# =============================================================================

# In capture scan_clk reaches each tile through both trees, and the tile's
# hold repair allowed at most 60 ps between its clk and ring_clk pins. The
# two trees are built apart, so a tile whose clk pin lags its ring_clk pin
# by more than the target gets delay buffers on ring_clk, one at a time,
# until the lag is within it. The ring port budgets follow the tree, and a
# lead of ring_clk is left as it is.
set target_ps  $::env(ECO_RING_TARGET_PS)
set max_stages 4

set_case_analysis 1 [get_ports test_mode]

proc ring_lag { tile } {
  set core [get_property [get_pins $tile/clk] arrival_max_rise]
  set ring [get_property [get_pins $tile/ring_clk] arrival_max_rise]
  return [expr { $core - $ring }]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach tile [lsort [lmap cell [get_cells u_tile*] { get_full_name $cell }]] {
  set lag [ring_lag $tile]
  set stage 0
  while { $lag > $target_ps && $stage < $max_stages } {
    set box [[[$block findInst $tile] findITerm ring_clk] getBBox]
    set x [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]
    set y [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $tile/ring_clk] \
      -location [list $x $y] -buffer_name ${tile}_ring_delay_$stage -net_name ${tile}_ring_clk_$stage
    incr stage
    set lag [ring_lag $tile]
  }
  utl::info FLW 970 [format "eco_ring_clock: %s clk lags ring_clk by %.1f ps at SS after %d buffers" \
    $tile $lag $stage]
}

unset_case_analysis [get_ports test_mode]
