# =============================================================================
# targets.tcl : Floorplan and scan targets of the top
# =============================================================================

# Utilization counts the top's own cells over the core less the tiles
set targets(utilization_pct)      5.0
set targets(utilization_low_pct)  2.0
set targets(utilization_high_pct) 15.0

# Die, tile origins and channels follow the tile abstract in the database
set targets(outline)              tiles
set targets(tile_count)           8
set targets(tile_master)          rqu_tile
set targets(channel_max_um)       10.0
set targets(keep_out_edge_um)     1.08

# Tile pins sit in the tile's own core margin, which its abstract leaves open
set targets(tile_open_edge_um)    1.08

# Signal pins by port name, the first rule that matches binds. The ring,
# reset and test pins are on M4 and M6, which cannot cross a tile, so they
# stand in the channel between rows 1 and 2.
set south_layers $::env(SOUTH_PIN_LAYERS)
set targets(pin_edges) [list \
  [list drn_*      south  spine   $south_layers] \
  [list clk        south  spine   $south_layers] \
  {wr_*       north  spine   {M5 M7}} \
  {ring_*     west   middle  {M4 M6}} \
  {rst_n      west   middle  {M4 M6}} \
  {scan_*     east   middle  {M4 M6}} \
  {test_mode  east   middle  {M4 M6}}]

# The top has no supply pins, it is fed from the bumps on M9
set targets(supply_pin_layers)    {}
set targets(power_only_layers)    {M8 M9}

set targets(macro_orient)         {u_tile[0246] R0 u_tile[1357] MY}

# Chains 32 to 35 are the top's own, tile t brings out chains 4t to 4t+3
set targets(scan_in_port)         scan_in
set targets(scan_out_port)        scan_out
set targets(scan_chain_count)     36
set targets(scan_chain_bits)      {32 33 34 35}
set targets(scan_chain_clocks)    {clk clk clk ring_clk}
set targets(tile_scan_clocks)     {clk clk clk ring_clk}

set targets(routing_layers)       {M1 M7}

set targets(stage_one_ports)      {drn_data* drn_valid}
set targets(stage_one_max_um)     30.0
