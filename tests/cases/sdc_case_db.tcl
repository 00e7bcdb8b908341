# =============================================================================
# sdc_case_db.tcl : Unplaced database of the hand-off SDC case
# =============================================================================

# Run in openroad with SDC_CASE_OUT set

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog [file join [file dirname [info script]] sdc_case.v]
link_design sdc_case
write_db $::env(SDC_CASE_OUT)
