# =============================================================================
# rules.mk : Top build rules
# =============================================================================

.PHONY: top top-synth top-floorplan top-gplace top-place top-cts top-grt top-route \
        top-final top-eco top-sources top-flat top-flat-check top-image top-image-routed top-image-congestion top-ci \
        top-check top-clean

TOP_THREADS  ?= 8
TOP_RTL      ?= rtl
TOP_SDC      ?= constraints/rqu_top_flow.sdc
TOP_WORK    := build/rqu_top
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/flow/results/asap7/rqu_top/base
TOP_ECO_RESULTS := $(TOP_WORK)/flow/results/asap7/rqu_top/eco
TOP_REPORTS := $(TOP_WORK)/flow/reports/asap7/rqu_top/base
TOP_LOGS    := $(TOP_WORK)/flow/logs/asap7/rqu_top/base
TOP_VIEWS   ?= build/rqu_tile/views
TOP_SOURCES := signoff/rqu_top_power.toml

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so
# the list goes on the command line. SLVT comes in only through repair.
TOP_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_L
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/rqu_top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK)/flow \
  NUM_CORES=$(TOP_THREADS) \
  SDC_FILE=$(CURDIR)/$(TOP_SDC) \
  RTL_DIR=$(CURDIR)/$(TOP_RTL) \
  RQU_TILE_VIEWS=$(CURDIR)/$(TOP_VIEWS)

# =============================================================================
# Stage inputs
# =============================================================================

# ORFS rebuilds on file dates. Each stage here reruns only when the content
# of its inputs, or of an earlier stage's inputs, has changed.
TOP_SDC_COMMON := $(dir $(TOP_SDC))rqu_top_common.sdc
TOP_INPUTS_synth     := $(sort $(wildcard $(TOP_RTL)/*.sv)) $(TOP_SDC) $(TOP_SDC_COMMON) \
                        flow/rqu_top/synth_blackbox.tcl
TOP_INPUTS_floorplan := flow/rqu_top/outline.tcl flow/rqu_top/die.tcl flow/rqu_top/tiles.tcl \
                        flow/rqu_top/drain_members.tcl \
                        flow/rqu_top/grid.tcl flow/rqu_top/pins.tcl flow/scripts/grid_plan.tcl \
                        flow/scripts/scan_swap.tcl $(TOP_VIEWS)/rqu_tile.lef \
                        $(TOP_VIEWS)/rqu_tile_slow.lib $(TOP_VIEWS)/rqu_tile_typical.lib \
                        $(TOP_VIEWS)/rqu_tile_fast.lib
TOP_INPUTS_gplace    := flow/rqu_top/pre_place.tcl flow/rqu_top/drain_region.tcl flow/rqu_top/drain_members.tcl \
                        flow/rqu_top/post_place.tcl \
                        flow/scripts/scan_stitch.tcl flow/scripts/scan_trace.tcl
TOP_INPUTS_place     := flow/scripts/place_repair.tcl flow/scripts/place_reports.tcl
TOP_INPUTS_cts       := flow/rqu_top/post_cts.tcl flow/rqu_top/clock_leaves.tcl flow/scripts/cts_repair.tcl $(TOP_SDC) $(TOP_SDC_COMMON)
TOP_INPUTS_grt       :=
TOP_INPUTS_route     :=
TOP_INPUTS_eco       := flow/scripts/eco_hold.tcl flow/rqu_top/eco_tile_clock.tcl flow/rqu_top/eco_ring_clock.tcl flow/rqu_top/eco_scan_inputs.tcl \
                        flow/rqu_top/eco_port_clock.tcl flow/rqu_top/eco_tile_allowance.tcl $(TOP_SDC) $(TOP_SDC_COMMON)
TOP_INPUTS_final     := flow/rqu_top/final_rc.tcl \
                        build/rqu_tile/flow/results/asap7/rqu_tile/eco/6_final.gds
TOP_INPUTS_sources   := flow/rqu_top/bump_sources.tcl
TOP_INPUTS_flat      := flow/rqu_top/flat_timing.tcl flow/scripts/flat_extract.tcl flow/scripts/parasitics_check.tcl \
                        constraints/rqu_top_func.sdc constraints/rqu_top_shift.sdc \
                        constraints/rqu_top_capture.sdc constraints/rqu_top_common.sdc \
                        build/rqu_tile/stamps/eco.key

# Sections of config.mk that each stage reads, besides its preamble
TOP_SECTIONS_synth     := Synthesis
TOP_SECTIONS_floorplan := Floorplan Scan
TOP_SECTIONS_gplace    := Scan Placement
TOP_SECTIONS_place     := Placement
TOP_SECTIONS_cts       := Clocks
TOP_SECTIONS_grt       := Routing
TOP_SECTIONS_route     := Routing
TOP_SECTIONS_final     := Finishing
TOP_SECTIONS_eco       := Finishing

TOP_UPSTREAM_floorplan := synth
TOP_UPSTREAM_gplace    := floorplan
TOP_UPSTREAM_place     := gplace
TOP_UPSTREAM_sources   := floorplan
TOP_UPSTREAM_cts       := place
TOP_UPSTREAM_grt       := cts
TOP_UPSTREAM_route     := grt
TOP_UPSTREAM_final     := route
TOP_UPSTREAM_eco       := final
TOP_UPSTREAM_flat      := eco

# Settings of the ECO round, which its key holds as well. A round repairs
# hold, resizes the drivers of the slew and capacitance misses that
# sign-off's extraction shows, and routes only the nets that it touches. In the release run's first build the round repaired slew on
# every net to 70% of the limit, on estimates of its new wires, and rerouted
# every net: 10 pins then broke the limit, up to 0.390 ns at SS, where none
# had before it (runs/release_r1.rst). The scan input limit covers the
# 23.9 ps by which the tile's view overstated hold at scan_in[20] in R3
# (eco_scan_inputs.tcl), with 16 ps more for the paths that the flat check
# does not report, since it gives each tile's worst path alone.
# The clock gates of the drain port are moved up the tree while a gated
# register lies more than 30 ps after the drain port's mean arrival at SS,
# inside the port bound of 47.2 ps (eco_port_clock.tcl, release run R5).
# Setup is repaired to 5 ps as well: in release run R11 detailed routing
# left the path from tile 1's scan_out[2] to scan_out[6] 3.8 ps short at SS,
# behind 183 ps of wire and buffers in the top. The round reads the flow's
# SDC after sign-off's parasitics, so that its port budgets take sign-off's
# reference registers.
# A tile whose data inputs miss the hold margin before any repair has the
# buffer at its clk pin moved one stage up the tree first, while its outputs
# keep the margin and its inputs 20 ps of setup (eco_tile_clock.tcl); in R11
# tile 1's pin was reached 71 ps after its leaf buffer, and hold cells for
# its inputs would have gone into the crowded drain port slice beside it.
# Hold and setup at the tile inputs get TOP_TILE_HOLD_GAP_PS and
# TOP_TILE_SETUP_GAP_PS on top of the margins (eco_tile_allowance.tcl), the
# bounds that the views check holds on what the views leave out of each
# constraint: in R11 and R14 the widest gaps were 18.2 ps of hold and
# 25.2 ps of setup, both at SS.
TOP_SCAN_INPUT_HOLD_PS := 40
TOP_TILE_HOLD_GAP_PS   := 20
TOP_TILE_SETUP_GAP_PS  := 30
TOP_ECO_ARGS := ECO_HOLD_MARGIN=6 ECO_KEEP_PLACED=1 ECO_RING_TARGET_PS=25 ECO_UPSIZE_MISSES=1 \
                ECO_SCAN_INPUT_HOLD_PS=$(TOP_SCAN_INPUT_HOLD_PS) ECO_TILE_HOLD_GAP_PS=$(TOP_TILE_HOLD_GAP_PS) \
                ECO_TILE_SETUP_GAP_PS=$(TOP_TILE_SETUP_GAP_PS) \
                ECO_PORT_CLOCK_TARGET_PS=30 ECO_PORT_CLOCK_SETUP_PS=10 \
                ECO_TILE_CLOCK_HOLD_PS=6 ECO_TILE_CLOCK_SETUP_PS=20 \
                ECO_REPAIR_SETUP=1 ECO_SETUP_MARGIN=5

# Rounds of the ECO loop, and the hold at every corner that ends it early,
# the flow's own hold margin
TOP_ECO_ROUNDS     := 1 2 3
TOP_ECO_SETTLED_PS := 5

# Settings that every stage's key holds, and those of one stage alone
TOP_SETTINGS     := $(TOP_DONT_USE) | $(TOP_SYNTH_DONT_USE) | $(TOP_SDC)
TOP_SETTINGS_eco := $(TOP_ECO_ARGS) $(TOP_ECO_ROUNDS) $(TOP_ECO_SETTLED_PS)

$(TOP_STAMPS)/%.key: TOP_FORCE
	@mkdir -p $(@D)
	@set -o pipefail; { sha256sum $(TOP_INPUTS_$*) && echo '$(TOP_SETTINGS) | $(TOP_SETTINGS_$*)' && \
	   awk 'BEGIN { on = 1 } /^# [A-Z][a-z]+$$/ { on = index(" $(TOP_SECTIONS_$*) ", " " $$2 " ") > 0 } on' \
	     flow/rqu_top/config.mk \
	   $(if $(TOP_UPSTREAM_$*),&& cat $(TOP_STAMPS)/$(TOP_UPSTREAM_$*).key); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "rqu_top: $* inputs changed"; fi

$(TOP_STAMPS)/floorplan.key: $(TOP_STAMPS)/synth.key
$(TOP_STAMPS)/gplace.key:    $(TOP_STAMPS)/floorplan.key
$(TOP_STAMPS)/place.key:     $(TOP_STAMPS)/gplace.key
$(TOP_STAMPS)/cts.key:       $(TOP_STAMPS)/place.key
$(TOP_STAMPS)/grt.key:       $(TOP_STAMPS)/cts.key
$(TOP_STAMPS)/route.key:     $(TOP_STAMPS)/grt.key
$(TOP_STAMPS)/final.key:     $(TOP_STAMPS)/route.key
$(TOP_STAMPS)/eco.key:       $(TOP_STAMPS)/final.key
$(TOP_STAMPS)/sources.key:   $(TOP_STAMPS)/floorplan.key
$(TOP_STAMPS)/flat.key:      $(TOP_STAMPS)/eco.key

.PHONY: TOP_FORCE
TOP_FORCE:

# =============================================================================
# Stages
# =============================================================================

# Synthesis keeps the tile as a black box, so it needs none of its views
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.key
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	@awk '/design hierarchy/ { tree = 1 } tree && $$NF == "rqu_top" { total = $$1 } \
	  $$NF == "rqu_tile" && $$2 == "-" { tiles = $$1 } \
	  END { print "rqu_top: " total - tiles " own cells and " tiles " tiles in the synthesized netlist" }' \
	  $(TOP_REPORTS)/synth_stat.txt | tee $(TOP_WORK)/synth_count.txt
	touch $@

# ORFS reads a copy of the SDC from its results folder, and the SDC sources
# its common part from the folder it is read from
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.key $(TOP_STAMPS)/synth.done
	cp $(TOP_SDC_COMMON) $(TOP_RESULTS)/
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-1_synth do-floorplan
	touch $@

$(TOP_STAMPS)/gplace.done: $(TOP_STAMPS)/gplace.key $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.key $(TOP_STAMPS)/gplace.done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.key $(TOP_STAMPS)/place.done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" RQU_FLOW_SDC=$(CURDIR)/$(TOP_SDC) do-cts
	touch $@

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.key $(TOP_STAMPS)/cts.done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-5_1_grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.key $(TOP_STAMPS)/grt.done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.key $(TOP_STAMPS)/route.done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-finish do-gds
	touch $@

# Hold ECO on the routed top, timed with sign-off's own parasitics of the
# routed database, with its own GDS. The ring clock pins of the tiles are
# brought to their clk pins first, in the first round only. The old cells
# stay where they are, and the touched nets are routed again with the nets
# around their pins (flow/scripts/eco_hold.tcl).
#
# A round sizes its new cells and wires by estimate, and in R2 the one round
# read +6.0 ps of hold where sign-off then found +1.0 ps. Each later round
# therefore starts from sign-off's extraction of the round before, and the
# first round that finds hold at the flow's margin ends the loop unchanged.
TOP_ECO_ROUND = $(TOP_WORK)/eco_round$(1)

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.key $(TOP_STAMPS)/final.done
	@mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_RESULTS)/6_eco_settled
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_eco_in.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_eco_in.sdc
	@set -e; for round in $(TOP_ECO_ROUNDS); do \
	  folder=$(call TOP_ECO_ROUND,$$round); rm -rf $$folder; mkdir -p $$folder; \
	  cp $(TOP_ECO_RESULTS)/6_eco_in.odb $$folder/6_final.odb; \
	  ln -s $(CURDIR)/$(TOP_RESULTS)/6_final.gds $$folder/6_final.gds; \
	  echo "rqu_top: ECO round $$round"; \
	  signoff run signoff/rqu_top.toml --only parasitics -D top_result=$$folder \
	    --out $$folder/parasitics_run; \
	  if [ $$round = 1 ]; then \
	    edits="ECO_EDITS=$(CURDIR)/flow/rqu_top/eco_tile_clock.tcl $(CURDIR)/flow/rqu_top/eco_ring_clock.tcl \
	      $(CURDIR)/flow/rqu_top/eco_port_clock.tcl \
	      $(CURDIR)/flow/rqu_top/eco_scan_inputs.tcl"; \
	  else edits=ECO_SETTLED_PS=$(TOP_ECO_SETTLED_PS); fi; \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=eco run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold_$$round \
	    ECO_SPEF_SLOW=$(CURDIR)/$$folder/parasitics_run/parasitics/SS.spef \
	    ECO_SPEF_FAST=$(CURDIR)/$$folder/parasitics_run/parasitics/FF.spef \
	    ECO_SPEF_TYPICAL=$(CURDIR)/$$folder/parasitics_run/parasitics/TT.spef \
	    ECO_SDC=$(CURDIR)/$(TOP_SDC) ECO_ALLOWANCE=$(CURDIR)/flow/rqu_top/eco_tile_allowance.tcl \
	    "$$edits" $(TOP_ECO_ARGS); \
	  if [ -f $(TOP_ECO_RESULTS)/6_eco_settled ]; then break; fi; \
	  cp $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_eco_in.odb; \
	done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=eco do-6_report do-gds
	touch $@

# The feed points are read back from the grid as built
$(TOP_STAMPS)/sources.done: $(TOP_STAMPS)/sources.key $(TOP_STAMPS)/floorplan.done
	set -o pipefail; BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_OUTPUT=$(TOP_WORK)/rqu_top_power.toml \
	  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) flow/rqu_top/bump_sources.tcl \
	  2>&1 | tee $(TOP_WORK)/bump_sources.log
	cp $(TOP_WORK)/rqu_top_power.toml $(TOP_SOURCES)
	touch $@

# Flat timing of both levels in every mode, from each level's routed
# netlist and extracted parasitics. The tile's own worst hold at FF comes
# from its sign-off report, and is printed beside the flat figure.
TOP_FLAT        ?= $(TOP_WORK)/flat
TOP_TILE_ODB    ?= build/rqu_tile/flow/results/asap7/rqu_tile/eco/6_final.odb
TOP_TILE_REPORT ?= build/signoff/rqu_tile/report.json
TOP_FLAT_MODES  := func shift capture
TOP_LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_LIBS         = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT, \
                     $(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*)))

$(TOP_STAMPS)/flat.done: $(TOP_STAMPS)/flat.key $(TOP_STAMPS)/eco.done
	$(MAKE) --no-print-directory top-flat-check
	touch $@

# The same check on other databases, without a stamp
top-flat-check:
	@mkdir -p $(TOP_FLAT)
	rm -f $(TOP_FLAT)/rqu_top.v $(TOP_FLAT)/rqu_top.spef $(TOP_FLAT)/rqu_tile.v $(TOP_FLAT)/rqu_tile.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flat_extract.tcl RUN_LOG_NAME_STEM=flat_top \
	  FLAT_ODB=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final.odb \
	  FLAT_NETLIST=$(CURDIR)/$(TOP_FLAT)/rqu_top.v FLAT_SPEF=$(CURDIR)/$(TOP_FLAT)/rqu_top.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flat_extract.tcl RUN_LOG_NAME_STEM=flat_tile \
	  FLAT_ODB=$(CURDIR)/$(TOP_TILE_ODB) \
	  FLAT_NETLIST=$(CURDIR)/$(TOP_FLAT)/rqu_tile.v FLAT_SPEF=$(CURDIR)/$(TOP_FLAT)/rqu_tile.spef
	@tile_hold=$$(jq -e '[.figures | to_entries[] | select(.key | test("^hold_slack_.*_FF_ns$$")) | .value] | min * 1000' \
	    $(TOP_TILE_REPORT)) || { echo "rqu_top: no FF hold figure in $(TOP_TILE_REPORT)"; exit 1; }; \
	  failed=0; \
	  for mode in $(TOP_FLAT_MODES); do \
	    FLAT_MODE=$$mode FLAT_SDC=constraints/rqu_top_$$mode.sdc FLAT_DIR=$(TOP_FLAT) \
	    FLAT_REPORT=$(TOP_FLAT)/$$mode.txt FLAT_TILE_HOLD_PS=$$tile_hold \
	    FLAT_SLOW_LIBS="$(call TOP_LIBS,SS)" FLAT_FAST_LIBS="$(call TOP_LIBS,FF)" \
	      sta -no_splash -threads $(TOP_THREADS) -exit flow/rqu_top/flat_timing.tcl >$(TOP_FLAT)/$$mode.log 2>&1 \
	      || failed=1; \
	    grep -E '^(PASS|FAIL)  |^flat_timing' $(TOP_FLAT)/$$mode.log | grep -v '^PASS  link_'; \
	  done; \
	  exit $$failed

top-synth:     $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-gplace:    $(TOP_STAMPS)/gplace.done
top-place:     $(TOP_STAMPS)/place.done
top-cts:       $(TOP_STAMPS)/cts.done
top-grt:       $(TOP_STAMPS)/grt.done
top-route:     $(TOP_STAMPS)/route.done
top-final:     $(TOP_STAMPS)/final.done
top-eco:       $(TOP_STAMPS)/eco.done
top-sources:   $(TOP_STAMPS)/sources.done
top-flat:      $(TOP_STAMPS)/flat.done

top: top-final top-eco top-sources

# =============================================================================
# Checks and picture
# =============================================================================

# CI stage: the top through global placement against the early tile views,
# the early sign-off checks and the floorplan and scan targets
top-ci:
	$(MAKE) --no-print-directory tile-views-early TILE_EARLY_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory top-gplace TOP_VIEWS=build/rqu_tile/views_early
	signoff run signoff/rqu_top.toml --early $(TOP_RESULTS)/3_3_place_gp.odb \
	  -D tile_views=build/rqu_tile/views_early --out build/signoff/ci_early_top
	$(MAKE) --no-print-directory top-check TOP_CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb \
	  TOP_VIEWS=build/rqu_tile/views_early

TOP_CHECK_ODB ?= $(TOP_RESULTS)/3_place.odb
top-check:
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CURDIR)/$(TOP_CHECK_ODB) CHECK_TARGETS=$(CURDIR)/flow/rqu_top/targets.tcl

# Small picture of the routed top: stage 1, its distribution to the tiles
# and the spine's modules, with the supply nets left out
top-image-routed: $(TOP_STAMPS)/eco.done
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_ECO_RESULTS)/6_final.odb \
	  IMAGE_FILE=$(TOP_WORK)/rqu_top_routed_full.png \
	  openroad -gui -no_splash -threads $(TOP_THREADS) flow/rqu_top/picture_routed.tcl
	convert $(TOP_WORK)/rqu_top_routed_full.png -resize 600x600 -colors 32 PNG8:$(TOP_WORK)/rqu_top_routed.png

# Congestion map of global route, with the vertical wires that cross the
# spine just above the stage-1 band. The layers are the config's.
TOP_CONGESTION_ODB ?= $(TOP_RESULTS)/5_1_grt.odb
top-image-congestion:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_CONGESTION_ODB) \
	  IMAGE_FILE=$(TOP_WORK)/rqu_top_congestion_full.png PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  openroad -gui -no_splash -threads $(TOP_THREADS) flow/rqu_top/picture_congestion.tcl \
	  | tee $(TOP_WORK)/congestion.txt
	convert $(TOP_WORK)/rqu_top_congestion_full.png -resize 600x600 -colors 32 PNG8:$(TOP_WORK)/rqu_top_congestion.png

top-image: $(TOP_STAMPS)/place.done
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_RESULTS)/3_place.odb \
	  IMAGE_FILE=$(TOP_WORK)/rqu_top_placed.png \
	  openroad -gui -no_splash -threads $(TOP_THREADS) flow/rqu_top/picture.tcl
	@ls -l $(TOP_WORK)/rqu_top_placed.png

top-clean:
	rm -rf $(TOP_WORK)/flow $(TOP_STAMPS)
