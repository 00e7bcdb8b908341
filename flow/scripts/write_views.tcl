# =============================================================================
# write_views.tcl : Abstract and one corner's timing model of a block
# =============================================================================

# One corner is loaded a session. With several loaded, every view takes the
# slow corner's clock-to-output, which hides hold misses at the top.

set corner $::env(VIEW_CORNER)
switch $corner {
  slow    { set libraries $::env(WC_NLDM_LIB_FILES) }
  fast    { set libraries $::env(BC_NLDM_LIB_FILES) }
  typical { set libraries $::env(TC_NLDM_LIB_FILES) }
  default { utl::error FLW 951 "Unknown view corner $corner." }
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set design $::env(DESIGN_NAME)

# A routed block is extracted, and from the tree on the arcs carry the
# clock's insertion delay. extract_parasitics leaves the timer without the
# wires: its result reaches the timer only through a SPEF that is read back,
# as in the flow's final report. A view written without it lacks every
# wire's delay and load: on the tile of release run R3 its hold constraint
# at scan_in[0] at FF was 59.5 ps, and 74.7 ps with the wires.
set routed [string match *6_final.odb $::env(VIEW_ODB)]
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(VIEW_DIR) ${design}_$corner.spef]
  write_spef $spef
  read_spef $spef

  # Every driver of a net with a load must be annotated
  source [file join [file dirname [info script]] parasitics_check.tcl]
  lassign [unannotated_drivers] missing partial first
  if { $missing > 0 || $partial > 0 } {
    utl::error FLW 952 "$missing drivers of loaded nets and $partial partly annotated drivers have no parasitics, first $first."
  }
  puts "write_views: parasitics read back from $spef"
} else {
  estimate_parasitics -placement
}
if { [regexp {/[456]_[^/]*\.odb$} $::env(VIEW_ODB)] } {
  set_propagated_clock [all_clocks]
}

# The model's arcs start at the clock ports, so no source latency is added
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $::env(VIEW_DIR) ${design}_$corner.lib]

# Abstract, netlist and parasitics once
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $design.lef]
  write_verilog [file join $::env(VIEW_DIR) $design.v]
  if { $routed } {
    file copy -force $spef [file join $::env(VIEW_DIR) $design.spef]
  }
}
