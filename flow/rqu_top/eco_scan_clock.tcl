# =============================================================================
# eco_scan_clock.tcl : Port buffer of scan_clk after the tree
# =============================================================================

# The flow keeps buffer_ports off scan_clk, whose weak BUFx2 would sit in
# every shift path, and sign-off wants a buffer at each switching port. A
# strong buffer goes at the pin once the tree exists.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet scan_clk]
set core  [$block getCoreArea]

set box [[lindex [$net getBTerms] 0] getBBox]
set x [expr { min(double([$box xMin]), double([$core xMax]) - 2.0 * $dbu) / $dbu }]
set y [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]

$net setDoNotTouch 0
set loads {}
foreach iterm [$net getITerms] {
  lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
  -buffer_name scan_clk_port -net_name scan_clk_buffered
utl::info FLW 971 [format "eco_scan_clock: BUFx12f at %.2f %.2f um drives %d loads of scan_clk" $x $y [llength $loads]]
