# =============================================================================
# eco_ring_clock.tcl : Later ring clock at tiles 4 to 6
# =============================================================================

# In capture the ring shadows of each tile launch on ring_clk and the active
# registers capture on clk, both from scan_clk. The top's two trees reach
# the clk pins of tiles 4 to 6 up to 69 ps before their ring_clk pins at SS,
# over the 60 ps that the tile's hold repair allowed, and the shadow paths
# of tiles 4 and 5 missed hold by 5 ps at FF in the flat check. Two buffers
# on each of these ring_clk pins bring the pins closer. The ring port budgets
# follow the tree, so functional timing keeps its margins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach tile {u_tile4 u_tile5 u_tile6} {
  set iterm [[$block findInst $tile] findITerm ring_clk]
  set box [$iterm getBBox]
  set x [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]
  set y [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]
  foreach stage {0 1} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $tile/ring_clk] \
      -location [list $x $y] -buffer_name ${tile}_ring_delay_$stage -net_name ${tile}_ring_clk_$stage
  }
}
