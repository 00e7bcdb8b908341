# =============================================================================
# scan_cut_chain.sed : Tie one flop's scan input to scan_en
# =============================================================================

# The first SI pin on a plain net is cut from the flop ahead of it
0,/\.SI([^])]*)/s//.SI(scan_en)/
