# =============================================================================
# targets.tcl : Floorplan and scan targets of the tile
# =============================================================================

# Utilization counts every placed cell but fill and decap, over the core
set targets(utilization_pct)      62.0
set targets(utilization_low_pct)  55.0
set targets(utilization_high_pct) 64.0

set targets(outline)              square
set targets(keep_out_edge_um)     1.08

set targets(pin_edges)            {{* east edge {M4 M6}}}
set targets(supply_pin_layers)    {M6}
set targets(power_only_layers)    {}

set targets(macro_orient)         {}

set targets(scan_in_port)         scan_in
set targets(scan_out_port)        scan_out
set targets(scan_chain_count)     4
set targets(scan_chain_bits)      {0 1 2 3}
set targets(scan_chain_clocks)    {clk clk clk ring_clk}

set targets(routing_layers)       {M1 M6}
