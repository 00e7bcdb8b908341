# =============================================================================
# Makefile : RQU build of every level and its sign-off
# =============================================================================

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all tile top handoff handoff-collect signoff own-checks scan-check slvt-check ir-sum \
        floorplan-check strap-tracks view-check scripts-test bench ci clean

all: tile top handoff

include flow/rqu_tile/rules.mk
include flow/rqu_top/rules.mk
include scripts/handoff_sdc.mk

# Verification
bench:
	signoff run signoff/rqu_tile.toml --only lock,design,bench --out build/signoff/bench_tile
	signoff run signoff/rqu_top.toml --only lock,design,bench --out build/signoff/bench_top

# =============================================================================
# Hand-off
# =============================================================================

# Both levels' final views, the grid scripts and a manifest of checksums
HANDOFF := build/handoff
RUN     ?= build-$(shell git rev-parse --short HEAD)

handoff: tile top
	$(MAKE) --no-print-directory handoff-collect RUN="$(RUN)"

handoff-collect: handoff-sdc
	python3 scripts/handoff.py --run "$(RUN)" --out $(HANDOFF) \
	  --tile-results $(TILE_ECO_RESULTS) --tile-views $(TILE_VIEWS) \
	  --tile-spef $(wildcard $(HANDOFF_SDC_SIGNOFF_rqu_tile)/parasitics) $(TILE_ECO_RESULTS)/6_final.spef \
	  --top-results $(TOP_ECO_RESULTS) \
	  --top-spef $(wildcard $(HANDOFF_SDC_SIGNOFF_rqu_top)/parasitics) $(TOP_ECO_RESULTS)/6_final.spef \
	  --sdc $(HANDOFF_SDC_DIR) \
	  --grid flow/scripts/grid_plan.tcl flow/rqu_tile/grid.tcl flow/rqu_tile/grid_pins.tcl \
	    flow/rqu_top/outline.tcl flow/rqu_top/grid.tcl flow/rqu_top/bump_sources.tcl $(TOP_SOURCES)

# =============================================================================
# Sign-off
# =============================================================================

# Both levels are built to GDS with their ECO stages, then every level is
# signed off, the project's own checks run and the hand-off folder is
# collected with sign-off's parasitics. The tile is signed off beside the
# top's build, on four of its own jobs. Each step prints its start and end,
# and the target fails at the end if any of them failed.
STEP = echo "signoff: $(1) $(2) $$(date -u +%FT%TZ)"

signoff:
	@$(call STEP,build,start); $(MAKE) --no-print-directory tile || exit 1; \
	failed=0; mkdir -p build/signoff; \
	$(call STEP,rqu_tile,start); \
	( signoff run signoff/rqu_tile.toml --record -j 4 --out build/signoff/rqu_tile \
	    > build/signoff/rqu_tile.log 2>&1; status=$$?; $(call STEP,rqu_tile,end); exit $$status ) & \
	tile_job=$$!; \
	$(MAKE) --no-print-directory top || { wait $$tile_job; exit 1; }; $(call STEP,build,end); \
	wait $$tile_job || failed=1; cat build/signoff/rqu_tile.log; \
	$(call STEP,rqu_top,start); \
	signoff run signoff/rqu_top.toml --record -j 8 --out build/signoff/rqu_top || failed=1; \
	$(call STEP,rqu_top,end); $(call STEP,own-checks,start); \
	$(MAKE) --no-print-directory -k own-checks || failed=1; \
	$(call STEP,own-checks,end); \
	$(MAKE) --no-print-directory handoff RUN="$(RUN)" || failed=1; \
	$(call STEP,handoff,end); \
	exit $$failed

CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads 1

# The flat check reads the tile's own hold figure from its sign-off report
OWN_CHECKS := scan-check slvt-check ir-sum floorplan-check strap-tracks view-check

own-checks: $(OWN_CHECKS) top-flat

SCAN_WORK  ?= build/checks
IR_REPORTS ?= build/signoff/rqu_tile/report.json build/signoff/rqu_top/report.json

scan-check:
	python3 scripts/scan_shift.py --top rqu_tile --netlist $(TILE_ECO_RESULTS)/6_final.v \
	  --chains 0-2:clk 3:ring_clk --set scan_en=1 --work $(SCAN_WORK)/scan_tile
	python3 scripts/scan_shift.py --top rqu_top --netlist $(TOP_ECO_RESULTS)/6_final.v \
	  --netlist $(TILE_ECO_RESULTS)/6_final.v --chains 0-35:scan_clk --set scan_en=1 test_mode=1 \
	  --work $(SCAN_WORK)/scan_top

slvt-check:
	SLVT_DBS="$(TILE_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.odb" $(CHECK_OPENROAD) scripts/slvt_share.tcl

# The tile's routing tracks under and beside its straps, for the specification
strap-tracks:
	STRAP_TRACKS_ARGS="--odb $(TILE_ECO_RESULTS)/6_final.odb" \
	  openroad -python -no_splash -exit scripts/strap_tracks.py

ir-sum:
	python3 scripts/ir_sum.py $(IR_REPORTS)

floorplan-check:
	FLOORPLAN_ODB=$(TILE_ECO_RESULTS)/6_final.odb $(CHECK_OPENROAD) scripts/floorplan_check.tcl
	FLOORPLAN_ODB=$(TOP_ECO_RESULTS)/6_final.odb $(CHECK_OPENROAD) scripts/floorplan_check.tcl

# The tile's views against its own timing at every data input, one corner a
# session: each arc must give the tile's constraint at nominal delays within
# 0.5 ps. write_timing_model leaves the derates out, and the top derates the
# views' delay arcs but not their constraints. That gap may reach the
# allowance that the top's ECO adds to its hold and setup margins at every
# tile input (TOP_TILE_HOLD_GAP_PS, TOP_TILE_SETUP_GAP_PS); flat timing
# checks every tile input with the derates as well.
VIEW_CHECK     := build/checks/views

view-check:
	@mkdir -p $(VIEW_CHECK); failed=0; \
	for corner in slow:SS fast:FF typical:TT; do \
	  name=$${corner%%:*}; label=$${corner##*:}; \
	  if ! $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" run \
	      RUN_SCRIPT=$(CURDIR)/scripts/view_check.tcl RUN_LOG_NAME_STEM=view_check_$$name \
	      VIEW_CORNER=$$name VIEW_SDC=$(CURDIR)/$(TILE_SDC) TIMING_MODEL_VIEW=1 \
	      VIEW_ODB=$(CURDIR)/$(TILE_ECO_RESULTS)/6_final.odb \
	      VIEW_SPEF=$(CURDIR)/$(TILE_VIEWS)/rqu_tile_$$name.spef \
	      VIEW_CHECK_OUT=$(CURDIR)/$(VIEW_CHECK)/$$name.tsv >$(VIEW_CHECK)/$$name.log 2>&1; then \
	    echo "FAIL  $$label/run  no timing, see $(VIEW_CHECK)/$$name.log"; failed=1; continue; \
	  fi; \
	  python3 scripts/view_check.py --view $(TILE_VIEWS)/rqu_tile_$$name.lib \
	    --timing $(VIEW_CHECK)/$$name.tsv --corner $$label \
	    --hold-optimism-ps $(TOP_TILE_HOLD_GAP_PS) --setup-optimism-ps $(TOP_TILE_SETUP_GAP_PS) || failed=1; \
	done; exit $$failed

# The own checks on failing inputs
scripts-test:
	bash tests/scripts/run.sh

# Test command of every landing
ci:
	bash tests/ci.sh

clean:
	rm -rf build/*
