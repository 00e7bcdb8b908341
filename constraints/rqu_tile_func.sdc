# =============================================================================
# rqu_tile_func.sdc : Tile constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period 943  [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Shift is off in functional mode, so every clock gate follows its enable and
# every scan flip-flop takes D.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Margins, environment and ports
# -----------------------------------------------------------------------------

set core_clock clk
set ring_clock ring_clk
source [file join [file dirname [info script]] rqu_tile_common.sdc]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# The staged scales and format are copied into the active registers without
# a synchronizer. Only a write to COMMIT passing the tile's ring node loads
# them, and none can pass between the return of the commit being applied and
# the copy, even when a ring reset has lost it. One core period bounds the
# path.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
