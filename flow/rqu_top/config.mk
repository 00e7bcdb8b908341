# =============================================================================
# config.mk : ORFS settings of the top level
# =============================================================================

RQU_ROOT        := $(abspath $(dir $(DESIGN_CONFIG))../..)
RQU_TOP_FLOW    := $(RQU_ROOT)/flow/rqu_top
export RQU_SCRIPTS := $(RQU_ROOT)/flow/scripts
RQU_TILE_VIEWS  ?= $(RQU_ROOT)/build/rqu_tile/views

export PLATFORM        = asap7
export DESIGN_NAME     = rqu_top
export DESIGN_NICKNAME = rqu_top

# =============================================================================
# Synthesis
# =============================================================================

export RTL_DIR ?= $(RQU_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/rqu_pkg.sv \
                       $(filter-out $(RTL_DIR)/rqu_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE ?= $(RQU_ROOT)/constraints/rqu_top_flow.sdc

export SYNTH_HDL_FRONTEND = slang

# The tile is a hard block. Synthesis keeps only its ports, so the top's
# netlist does not depend on the tile's views.
export SYNTH_BLACKBOXES      = rqu_tile
export SYNTH_CANONICALIZE_TCL = $(RQU_TOP_FLOW)/synth_blackbox.tcl

# Same mapping as the tile: setup at SS, LVT first, ABC for the adders
export CORNER         = WC
export ASAP7_USE_VT   = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# =============================================================================
# Floorplan
# =============================================================================

export ADDITIONAL_LEFS = $(RQU_TILE_VIEWS)/rqu_tile.lef

# The die follows the tile's size, so it is derived in a hook once the
# netlist and the tile abstract are loaded.
export PRE_FLOORPLAN_TCL   = $(RQU_TOP_FLOW)/die.tcl
export TILE_EDGE_GAP       = 1.08
export TILE_ROW_GAP        = 2.0

# The drain port and clk pins take every second free track of M3, M5 and
# M7, which sets the spine's least width. Every free track of M5 and M7
# alone gave a 4 um shorter span, but the slices at its ends then reached
# past their pins and one register lay 30.2 um from its pin after placement.
# The stage-1 band can widen the spine by column steps until its farthest
# register, with the shift that legalization gave it before, is inside the
# stage-1 bound.
export SOUTH_PIN_LAYERS     = M3 M5 M7
export SOUTH_PIN_STEP       = 2
export DRAIN_BAND_LIMIT     = 30.0
export DRAIN_BAND_MARGIN    = 1.2
export DRAIN_REGION_DENSITY = 0.5

export POST_FLOORPLAN_TCL  = $(RQU_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RQU_TOP_FLOW)/tiles.tcl
export PDN_TCL             = $(RQU_TOP_FLOW)/grid.tcl

# Pins go in after the grid, on tracks that no strap blocks
export POST_PDN_TCL        = $(RQU_TOP_FLOW)/pins.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# =============================================================================
# Scan
# =============================================================================

export SCAN_ENABLE_PORT  = scan_en
export SCAN_IN_PORT      = scan_in
export SCAN_OUT_PORT     = scan_out
export SCAN_CHAIN_BITS   = 32 33 34 35
export SCAN_CHAIN_CLOCKS = clk clk clk ring_clk

# =============================================================================
# Placement
# =============================================================================

# Repair sees every corner that sign-off times, since hold on the drain
# inputs binds at SS and TT as well as at FF
export CORNERS           = slow typical fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(RQU_TILE_VIEWS)/rqu_tile_slow.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RQU_TILE_VIEWS)/rqu_tile_typical.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(RQU_TILE_VIEWS)/rqu_tile_fast.lib

# Stage 1 of the drain port is held under its pins through global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RQU_TOP_FLOW)/pre_place.tcl
export DRAIN_REGION_TYPE            = INCLUSIVE
export DRAIN_PORT_BUFFER            = HB4xp67_ASAP7_75t_L

# Sign-off's extraction of the routed T3 top read up to 1.5 times the slew
# that repair had estimated at global route on the long drain and spine
# wires (0.376 ns against a target of 0.256), and up to 1.5 times their
# capacitance. Repair therefore buffers them to 65% of the 320 ps limit
# and its capacitance limits to 70%.
export SLEW_MARGIN = 35
export CAP_MARGIN  = 30

# scan_clk gets a port buffer of its own at the pin (pre_place.tcl)
export SCAN_CLK_PORT_BUFFER = BUFx12f_ASAP7_75t_L

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(RQU_TOP_FLOW)/post_place.tcl
export POST_DETAIL_PLACE_TCL = $(RQU_SCRIPTS)/place_repair.tcl

# =============================================================================
# Clocks
# =============================================================================

# Each tile clock pin gets a buffer of its own beside it before repair
# (post_cts.tcl), since the view of the tile assumes an ideal clock slew
export TILE_CLOCK_PIN_BUFFER = BUFx12f_ASAP7_75t_L

# Leaves of flip-flops that reach farther than this from their buffer are
# split by location (clock_leaves.tcl), for the 60 ps clock slew limit
export CLOCK_LEAF_REACH  = 45
export CLOCK_LEAF_BUFFER = BUFx12f_ASAP7_75t_L

# Port budgets follow the tree, so the stage's own repair is skipped and the
# hook repairs setup and hold after the SDC is read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RQU_TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 5

# The clock muxes select the clock ahead of its reference pin, and the stock
# metrics report then never ends
export SKIP_REPORT_METRICS = 1

# =============================================================================
# Routing
# =============================================================================

export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# =============================================================================
# Finishing
# =============================================================================

# Filler cells go in after detailed routing. The platform has no metal fill
# rules (FILL_CONFIG), so no metal fill is drawn.
export USE_FILL = 0

export PRE_FINAL_REPORT_TCL = $(RQU_TOP_FLOW)/final_rc.tcl

# The tile's layout after its hold ECO is merged into the top's GDS
RQU_TILE_GDS ?= $(RQU_ROOT)/build/rqu_tile/flow/results/asap7/rqu_tile/eco/6_final.gds
export ADDITIONAL_GDS = $(RQU_TILE_GDS)
