# =============================================================================
# rqu_tile_flow.sdc : Tile constraints for the flow, both modes at once
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period 943  [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# scan_clk is added on both clock ports once the tree is built, so that
# repair sees the shift paths with their hold checks, those from the ring
# domain's staged registers to the active registers included. It waits for the tree because
# the tree builder stops (CTS-0114) on a net that carries two clocks.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  create_clock -name scan_clk -period 10000 -add [get_ports {clk ring_clk}]

  # The top's clock mux passes either scan_clk or the functional clocks,
  # never both, so no path runs between the two groups.
  set_clock_groups -physically_exclusive -group {clk ring_clk} -group {scan_clk}

  # In test the top's two trees bring scan_clk to clk and ring_clk up to 60 ps
  # apart. The window makes hold repair of the staged-to-active paths allow
  # for that skew, and paths within one port lose it again as reconvergence
  # pessimism.
  set_clock_latency -source -clock scan_clk -early -60 [get_ports ring_clk]
  set_clock_latency -source -clock scan_clk -late   60 [get_ports ring_clk]
}

# -----------------------------------------------------------------------------
# Margins, environment and ports
# -----------------------------------------------------------------------------

# scan_en is left free. The functional budgets also cover shift, because both
# clocks reach the port registers through the same tree.
set core_clock clk
set ring_clock ring_clk
source [file join [file dirname [info script]] rqu_tile_common.sdc]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# Timed with 40% of the period outside, against scan_clk once it exists and
# against clk before the tree, so that its tree to every scan flip-flop and
# clock gate is built and buffered
if {$tree_built} {
  set scan_clock scan_clk
} else {
  set scan_clock clk
}
set scan_arrival [at_mean_arrival $scan_clock]
set scan_budget  [expr {0.4 * [get_property [get_clocks $scan_clock] period]}]
set_input_delay {*}$scan_arrival -max $scan_budget [get_ports scan_en]
set_input_delay {*}$scan_arrival -min 0            [get_ports scan_en]

# Before the tree scan_en also feeds the ring-domain flip-flops and gates.
# Time it there against ring_clk, and cut the clk launch into ring_clk,
# which no mode has.
if {!$tree_built} {
  set ring_scan_arrival [at_mean_arrival ring_clk]
  set_input_delay {*}$ring_scan_arrival -max $scan_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_scan_arrival -min 0 -add_delay            [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
}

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
# In shift the same paths run on scan_clk and keep their hold checks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
