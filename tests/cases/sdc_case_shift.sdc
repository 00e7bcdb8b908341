# =============================================================================
# sdc_case_shift.sdc : Case constraints, scan shift mode
# =============================================================================

create_clock -name scan_clk -period 10000 [get_ports clk]

# Both gates are held open, and every flip-flop takes SI
set_case_analysis 1 [get_ports scan_en]

set core_clock scan_clk
source [file join [file dirname [info script]] sdc_case_common.sdc]
