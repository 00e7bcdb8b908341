# =============================================================================
# slvt_make_heavy.tcl : Database with half its cells swapped to SLVT
# =============================================================================

# Run in openroad with SLVT_CASE_IN and SLVT_CASE_OUT set

read_db $::env(SLVT_CASE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  incr count
  if { $count % 2 || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base] } {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if { $twin != "NULL" && [$inst swapMaster $twin] } {
    incr swapped
  }
}

puts "slvt_make_heavy: $swapped of $count cells swapped to SLVT"
write_db $::env(SLVT_CASE_OUT)
