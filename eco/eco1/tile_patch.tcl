# =============================================================================
# tile_patch.tcl : Unsigned zero patch at the tile's sign registers
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_steps.tcl]
load_design 6_eco1_in.odb 6_eco1_in.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set block [ord::get_db_block]
set db    [ord::get_db]
set start [eco_snapshot $block]
set lanes 8

proc register { bit } {
  set inst [$::block findInst "el_data\\\[$bit\\\]\$_DFF_P_"]
  if { $inst == "NULL" } {
    utl::error FLW 980 "No register el_data\[$bit\] in the tile."
  }
  return $inst
}

proc data_net { bit } {
  set net [[[register $bit] findITerm D] getNet]
  if { $net == "NULL" } {
    utl::error FLW 981 "The D pin of el_data\[$bit\] is not connected."
  }
  return $net
}

proc new_cell { master name wished } {
  set cell [$::db findMaster $master]
  if { $cell == "NULL" } {
    utl::error FLW 982 "No cell $master in the libraries."
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lassign $wished x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::fresh $inst
  dict set ::wished $name $wished
  return $inst
}

# Net names differ from every cell name, because a SPEF name map that gives
# a net and a cell one name leaves the net without parasitics
proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

proc connect { inst pin net } {
  [$inst findITerm $pin] connect $net
  if { $net ni $::touched } {
    lappend ::touched $net
  }
}

# Centre of the registers of the given bits, in database units
proc centre { bits } {
  set x 0
  set y 0
  foreach bit $bits {
    lassign [[register $bit] getLocation] rx ry
    incr x $rx
    incr y $ry
  }
  list [expr { $x / [llength $bits] }] [expr { $y / [llength $bits] }]
}

# =============================================================================
# Patch
# =============================================================================

lassign [sign_slack] setup hold
utl::info FLW 983 "Before the patch: sign registers' worst setup $setup ps and hold $hold ps; block setup [worst_slack -max -corner slow] ps at SS, hold [worst_slack -min -corner fast] ps at FF."

global_route -start_incremental

set fresh {}
set touched {}
set wished [dict create]

# FP4 is format 3, decoded once for the tile
set format0 [$block findNet {stage8_format\[0\]}]
set format1 [$block findNet {stage8_format\[1\]}]
if { $format0 == "NULL" || $format1 == "NULL" } {
  utl::error FLW 984 "No stage8_format net in the tile."
}
set sign3_bits {}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  lappend sign3_bits [expr { 8 * $lane + 3 }]
}
set decoder [new_cell NAND2x1_ASAP7_75t_L eco1_fp4_decode [centre $sign3_bits]]
set not_fp4 [new_net eco1_not_fp4]
connect $decoder A $format0
connect $decoder B $format1
connect $decoder Y $not_fp4

# D7' = D7 AND OR(D6..D0), D3' = D3 AND (NOT fp4 OR OR(D2..D0))
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set base [expr { 8 * $lane }]
  set prefix eco1_lane$lane

  set high [new_cell OR4x1_ASAP7_75t_L ${prefix}_or_high \
    [centre [list [expr { $base + 6 }] [expr { $base + 5 }] [expr { $base + 4 }] [expr { $base + 3 }]]]]
  set high_net [new_net ${prefix}_code_high]
  foreach pin {A B C D} bit [list 6 5 4 3] {
    connect $high $pin [data_net [expr { $base + $bit }]]
  }
  connect $high Y $high_net

  set low [new_cell OR3x1_ASAP7_75t_L ${prefix}_or_low \
    [centre [list [expr { $base + 2 }] [expr { $base + 1 }] [expr { $base + 0 }]]]]
  set low_net [new_net ${prefix}_code_low]
  foreach pin {A B C} bit [list 2 1 0] {
    connect $low $pin [data_net [expr { $base + $bit }]]
  }
  connect $low Y $low_net

  foreach bit {7 3} either [list $high_net $not_fp4] {
    set sign_register [register [expr { $base + $bit }]]
    set d_pin [$sign_register findITerm D]
    set old [$d_pin getNet]
    set gate [new_cell OA21x2_ASAP7_75t_L ${prefix}_and_sign$bit [centre [expr { $base + $bit }]]]
    set out [new_net ${prefix}_element$bit]
    $d_pin disconnect
    connect $gate B $old
    connect $gate A1 $either
    connect $gate A2 $low_net
    connect $gate Y $out
    connect $sign_register D $out
  }
}
global_connect
utl::info FLW 985 "Patch: [llength $fresh] cells and [llength $touched] nets with changed pins."

# =============================================================================
# Placement and routing
# =============================================================================

eco_place $block $start $fresh
utl::info FLW 986 "Largest distance of a new cell from its wished place: [format %.2f [eco_displacement $block $wished]] um."

set victims [eco_route $block $touched $::env(REPORTS_DIR)/eco1_route_drc.rpt]
utl::info FLW 987 "[llength $victims] more nets rerouted for pins without access: $victims"

lassign [sign_slack] setup hold
utl::info FLW 988 "After the patch, new wires unextracted: sign registers' worst setup $setup ps and hold $hold ps; block setup [worst_slack -max -corner slow] ps at SS, hold [worst_slack -min -corner fast] ps at FF."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
