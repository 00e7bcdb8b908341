# =============================================================================
# floorplan_tile_stretch.tcl : Tile database with a taller die
# =============================================================================

# Run in openroad with FLOORPLAN_CASE_IN and FLOORPLAN_CASE_OUT set

read_db $::env(FLOORPLAN_CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# One row of 0.27 um more at the north edge
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMax] + round(0.27 * $dbu) }]]
write_db $::env(FLOORPLAN_CASE_OUT)
