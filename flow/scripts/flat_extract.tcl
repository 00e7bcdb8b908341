# =============================================================================
# flat_extract.tcl : Netlist and parasitics of one level
# =============================================================================

# Run through ORFS 'make run' with FLAT_ODB, FLAT_NETLIST and FLAT_SPEF set.
# FLAT_ESTIMATE=1 estimates placement parasitics instead of extracting, for a
# database that is not routed yet. Such a SPEF is a trial figure only.

foreach library $::env(WC_NLDM_LIB_FILES) {
  read_liberty $library
}
read_db $::env(FLAT_ODB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if { [info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) == 1 } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
} else {
  if { ![$block designIsRouted 0] } {
    error "flat_extract: [$block getName] in $::env(FLAT_ODB) is not routed"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FLAT_SPEF)
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Taps, fill and decap carry no timing arc, and the other level would have to
# know their masters, so they stay out of the netlist
set physical_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match TAPCELL* $master] || [string match FILLER* $master] \
         || [string match DECAP* $master] } {
    if { $master ni $physical_masters } {
      lappend physical_masters $master
    }
  }
}
puts "flat_extract: left out of the netlist: [expr { [llength $physical_masters] ? $physical_masters : "none" }]"

write_verilog -remove_cells $physical_masters $::env(FLAT_NETLIST)
