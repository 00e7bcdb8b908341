# =============================================================================
# grid_census.tcl : Supply shapes and vias of a database, by layer and net
# =============================================================================

# Prints one line for each kind of VDD and VSS shape in the database named by
# GRID_ODB: "wire LAYER SHAPE NET COUNT" or "via VIA NET COUNT". The counts
# of the specification's grid section are read with it.
#
#   GRID_ODB=build/rqu_tile/flow/results/asap7/rqu_tile/eco/6_final.odb \
#     openroad -exit -no_init -no_splash scripts/grid_census.tcl

if { ![info exists ::env(GRID_ODB)] || ![file exists $::env(GRID_ODB)] } {
  puts "grid_census: no database in GRID_ODB"
  exit 1
}
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set counts [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] || $name ni {VDD VSS} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via eq "NULL" } {
          set via [$box getTechVia]
        }
        dict incr counts "via [$via getName] $name"
      } else {
        dict incr counts "wire [[$box getTechLayer] getName] [$box getWireShapeType] $name"
      }
    }
  }
}
if { [dict size $counts] == 0 } {
  puts "grid_census: no VDD or VSS shapes in $::env(GRID_ODB)"
  exit 1
}
foreach k [lsort [dict keys $counts]] {
  puts "$k [dict get $counts $k]"
}
