# =============================================================================
# scan_swap.tcl : Replace every flip-flop by its scan twin
# =============================================================================

# Synthesis maps every register to DFFHQN, whose scan twin SDFH has the same
# inverted output. The swap runs before placement, so the larger cells are
# placed from the start. SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_name $::env(SCAN_ENABLE_PORT)
set enable_port [$block findBTerm $enable_name]
if { $enable_port == "NULL" || [$enable_port getNet] == "NULL" } {
  utl::error FLW 921 "Scan enable port $enable_name is missing or open."
}
set enable_net [$enable_port getNet]

# =============================================================================
# Registers to swap
# =============================================================================

set swaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $name -> drive vt] } {
    lappend swaps [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif { [$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} $name] } {
    utl::error FLW 922 "Register [$inst getName] is a $name, which has no scan twin here."
  }
}

# =============================================================================
# Swap
# =============================================================================

foreach swap $swaps {
  lassign $swap inst scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 923 "Scan cell $scan_name is not in the library."
  }

  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if { $net != "NULL" && $type != "POWER" && $type != "GROUND" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
}

utl::info FLW 924 "Swapped [llength $swaps] flip-flops for scan flip-flops."
