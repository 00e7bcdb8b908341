# =============================================================================
# floorplan_top_case.tcl : Top database of eight tile outlines only
# =============================================================================

# Run in openroad with FLOORPLAN_CASE_OUT and FLOORPLAN_CASE_GAP (the channel
# between the middle rows, in um) set. The tiles are empty blocks of the
# size given below, two columns of four beside the spine, at the sizes of
# the current floorplan.

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set db   [ord::get_db]
set tech [$db getTech]
set dbu  [$tech getDbUnitsPerMicron]

set side       69.12
set edge_gap   1.08
set row_gap    2.112
set middle_gap $::env(FLOORPLAN_CASE_GAP)
set spine      141.48

proc ::dbu { value } {
  global dbu
  return [expr { round($value * $dbu) }]
}

# Tile abstract
set library [odb::dbLib_create $db floorplan_case $tech]
set master [odb::dbMaster_create $library rqu_tile]
$master setType BLOCK
$master setWidth [dbu $side]
$master setHeight [dbu $side]
$master setFrozen

# Die and tiles
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip rqu_top]
set width  [expr { 2 * $edge_gap + 2 * $side + $spine }]
set height [expr { 2 * $edge_gap + 4 * $side + 2 * $row_gap + $middle_gap }]
$block setDieArea [odb::new_Rect 0 0 [dbu $width] [dbu $height]]

set y $edge_gap
foreach row {0 1 2 3} gap [list $row_gap $middle_gap $row_gap 0] {
  foreach column {0 1} x [list $edge_gap [expr { $edge_gap + $side + $spine }]] orient {R0 MY} {
    set inst [odb::dbInst_create $block $master u_tile[expr { 2 * $row + $column }]]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
  }
  set y [expr { $y + $side + $gap }]
}

write_db $::env(FLOORPLAN_CASE_OUT)
