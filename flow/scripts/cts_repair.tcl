# =============================================================================
# cts_repair.tcl : Port budgets after the tree, then timing repair
# =============================================================================

# The SDC's port delays follow the clock tree's mean arrival once the tree
# exists. The stage's own repair is skipped, so that setup and hold are
# repaired here against the budgets as they stand after the tree.
set ::clock_tree_built 1
read_sdc $::env(RQU_FLOW_SDC)
set_propagated_clock [all_clocks]

source [file join $::env(RQU_SCRIPTS) clock_wires.tcl]
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
if { [info exists ::env(RQU_CTS_PROBE)] } {
  source $::env(RQU_CTS_PROBE)
}
# The HB delay cells fall under the platform's bar on weak cells. Hold
# repair needs them, because the staged-to-active paths of capture need
# more than 100 ps each and a plain buffer gives about 12.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 30

detailed_placement
check_placement -verbose

# Clock tree figures
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
set ::env(PLACE_REPORT_STEM) 4_cts
source [file join $::env(RQU_SCRIPTS) place_reports.tcl]
