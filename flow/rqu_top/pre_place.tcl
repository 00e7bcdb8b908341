# =============================================================================
# pre_place.tcl : Top settings before the first placement
# =============================================================================

# scan_clk becomes a clock only once the tree exists, so buffer_ports would
# put a BUFx2 between its pin and the clock muxes. That cell added 63 ps at
# SS to every shift path and widened the derate spread on the drain inputs.
[[ord::get_db_block] findNet scan_clk] setDoNotTouch 1

source [file join [file dirname [info script]] drain_region.tcl]
