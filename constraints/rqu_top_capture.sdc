# =============================================================================
# rqu_top_capture.sdc : Top constraints, scan capture mode
# =============================================================================

# Read only by the project's flat timing check, which times the capture
# cycle across both levels. Sign-off and the flow do not use this file.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Test mode: both clock muxes pass scan_clk onto the core and ring trees.
set_case_analysis 1 [get_ports test_mode]

# Capture: every clock gate follows its enable and every scan flip-flop
# takes D, so the paths from the ring-domain staged registers to the
# core-domain active registers are timed with scan_clk at both ends.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Margins, environment, ports and resets
# -----------------------------------------------------------------------------

set core_clock scan_clk
set ring_clock scan_clk
source [file join [file dirname [info script]] rqu_top_common.sdc]
