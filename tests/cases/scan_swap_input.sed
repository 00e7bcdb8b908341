# =============================================================================
# scan_swap_input.sed : Feed chain 1 from the scan input of chain 2
# =============================================================================

# The first sink of scan_in[1] takes scan_in[2] instead
0,/(scan_in\[1\])/s//(scan_in[2])/
