# =============================================================================
# slvt_top_case.tcl : Top database of tile blocks and buffers
# =============================================================================

# Run in openroad with SLVT_CASE_OUT, SLVT_CASE_CELLS and SLVT_CASE_SLVT
# set. The top holds eight empty rqu_tile blocks and that many buffers,
# the given number of them SLVT. Nothing is placed.

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db   [ord::get_db]
set tech [$db getTech]

set library [odb::dbLib_create $db slvt_case $tech]
set tile [odb::dbMaster_create $library rqu_tile]
$tile setType BLOCK
$tile setWidth 10000
$tile setHeight 10000
$tile setFrozen

set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip rqu_top]
for { set index 0 } { $index < 8 } { incr index } {
  odb::dbInst_create $block $tile u_tile$index
}

set lvt  [$db findMaster BUFx2_ASAP7_75t_L]
set slvt [$db findMaster BUFx2_ASAP7_75t_SL]
for { set index 0 } { $index < $::env(SLVT_CASE_CELLS) } { incr index } {
  set master [expr { $index < $::env(SLVT_CASE_SLVT) ? $slvt : $lvt }]
  odb::dbInst_create $block $master buffer_$index
}

write_db $::env(SLVT_CASE_OUT)
