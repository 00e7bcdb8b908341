# =============================================================================
# sdc_case_func.sdc : Case constraints, functional mode
# =============================================================================

create_clock -name clk -period 943 [get_ports clk]

# Both gates follow load, and every flip-flop takes D
set_case_analysis 0 [get_ports scan_en]

set core_clock clk
source [file join [file dirname [info script]] sdc_case_common.sdc]
