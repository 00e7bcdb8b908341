# =============================================================================
# sdc_case_common.sdc : Case margins, environment and port budgets
# =============================================================================

source /opt/signoff/sdc.tcl

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in data_in load}]
set_load 10 [all_outputs]

set arrival [at_mean_arrival $core_clock]

set_input_delay  {*}$arrival -max 600 [get_ports {scan_in data_in load}]
set_input_delay  {*}$arrival -min 0   [get_ports {scan_in data_in load}]
set_output_delay {*}$arrival -max 600 [get_ports {data_out scan_out}]
set_output_delay {*}$arrival -min 0   [get_ports {data_out scan_out}]
