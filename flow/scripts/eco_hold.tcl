# =============================================================================
# eco_hold.tcl : Hold ECO on a routed block from sign-off parasitics
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]

# Sign-off's own extraction, one file a corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
utl::info FLW 960 "Before the ECO: hold [worst_slack -min -corner fast] ps at FF, setup [worst_slack -max -corner slow] ps at SS."

# =============================================================================
# Repair
# =============================================================================

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# Edits of the level's own, ahead of repair
if { [info exists ::env(ECO_EDITS)] } {
  source $::env(ECO_EDITS)
}

# The HB delay cells are barred by the platform's list and freed for hold
# alone. The margin covers the gap between the estimate of new wires and
# sign-off's extraction.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if { [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) } {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
}
if { [info exists ::env(ECO_REPAIR_SETUP)] && $::env(ECO_REPAIR_SETUP) } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# =============================================================================
# Reroute the touched nets
# =============================================================================

# Every net of a new or moved cell loses its wires and is routed again
set touched [dict create]
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [$inst getLocation] } {
    continue
  }
  if { [dict exists $before $name] } {
    incr moved
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 961 "ECO added $added cells and moved $moved, rerouting [dict size $touched] nets."
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
# The routing layers were set in the floorplan and stay in the database
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

utl::info FLW 962 "After the ECO: hold [worst_slack -min -corner fast] ps at FF, setup [worst_slack -max -corner slow] ps at SS."

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
