# =============================================================================
# sdc_case_no_reference.sed : Count one output budget from the clock port
# =============================================================================

/\[get_ports {scan_out}\]$/s/ -reference_pin \[get_pins {[^}]*}\]//
