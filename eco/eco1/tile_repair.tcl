# =============================================================================
# tile_repair.tcl : Setup and hold repair of the patched tile, one mode
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_steps.tcl]
set ::clock_tree_built 1
load_design 6_1_fill.odb $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]

# Sign-off's extraction of the patched layout
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set mode $::env(ECO_MODE)
set block [ord::get_db_block]
lassign [sign_slack] sign_setup sign_hold
set setup [worst_slack -max -corner slow]
set hold  [worst_slack -min -corner fast]
utl::info FLW 990 "$mode: sign registers' worst setup $sign_setup ps at SS and hold $sign_hold ps at FF; block setup $setup ps at SS, hold $hold ps at FF."
if { $setup >= 0 && $hold >= 0 } {
  utl::info FLW 991 "$mode: setup and hold are met at both corners, so the layout stays as it is."
  exit
}

# =============================================================================
# Repair
# =============================================================================

set start [eco_snapshot $block]
global_route -start_incremental
if { $setup < 0 } {
  repair_timing -setup -verbose
}
# The HB delay cells are barred by the platform's list and freed for hold
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if { [worst_slack -min -corner fast] < 0 } {
  repair_timing -hold -verbose
}

set fresh {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] } {
    continue
  }
  lappend fresh $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 992 "$mode: repair added or resized [llength $fresh] cells."

eco_place $block $start $fresh
set victims [eco_route $block [dict values $touched] $::env(REPORTS_DIR)/eco1_repair_${mode}_drc.rpt]
utl::info FLW 993 "$mode: [llength $victims] more nets rerouted for pins without access."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
