# =============================================================================
# rules.mk : ECO 1 build rules, unsigned zero elements
# =============================================================================

.PHONY: eco1-tree eco1-synth eco1-patch eco1-tile eco1-top eco1 eco1-signoff-tile \
        eco1-signoff-top eco1-record eco1-own-checks eco1-fourstate eco1-handoff eco1-image

# The patched project tree, whose root the ECO's sign-off starts from. Its
# build folder links the release 1.1 builds of both levels, so that the
# frozen databases and the ECO's results have the same paths from either
# root.
ECO1_TREE    := build/eco1/tree
ECO1_WORK    := build/eco1
ECO1_STAMPS  := $(ECO1_WORK)/stamps
ECO1_THREADS := 4

ECO1_TILE_RESULTS  := $(TILE_WORK)/flow/results/asap7/rqu_tile/eco1
ECO1_TILE_REPORTS  := $(TILE_WORK)/flow/reports/asap7/rqu_tile/eco1
ECO1_SYNTH_RESULTS := $(TILE_WORK)/flow/results/asap7/rqu_tile/eco1_synth
ECO1_VIEWS         := $(TILE_WORK)/views_eco1
ECO1_TOP_RESULTS   := $(TOP_WORK)/flow/results/asap7/rqu_top/eco1
ECO1_SIGNOFF       := $(ECO1_TREE)/build/signoff

ECO1_ORFS = $(TILE_ORFS) NUM_CORES=$(ECO1_THREADS) DONT_USE_CELLS="$(TILE_DONT_USE)" FLOW_VARIANT=eco1

eco1-tree:
	bash eco/eco1/tree.sh $(ECO1_TREE)
	@mkdir -p $(ECO1_TREE)/build
	ln -sfn ../../../rqu_tile $(ECO1_TREE)/build/rqu_tile
	ln -sfn ../../../rqu_top $(ECO1_TREE)/build/rqu_top

# =============================================================================
# Stage inputs
# =============================================================================

# Each stage reruns when the content of its inputs or of the release 1.1
# stage that it starts from has changed
ECO1_INPUTS_synth := $(addprefix $(ECO1_TREE)/,$(TILE_RTL)) $(TILE_SDC) $(TILE_SDC_COMMON)
ECO1_INPUTS_patch := eco/eco1/tile_patch.tcl eco/eco1/eco_steps.tcl
ECO1_INPUTS_tile  := eco/eco1/tile_repair.tcl eco/eco1/eco_steps.tcl $(HANDOFF_SDC_MENDED) \
                     constraints/rqu_tile_func.sdc constraints/rqu_tile_shift.sdc $(TILE_SDC_COMMON) \
                     flow/scripts/write_views.tcl flow/scripts/parasitics_check.tcl
ECO1_INPUTS_top   := $(ECO1_STAMPS)/tile.key $(TOP_STAMPS)/eco.key

ECO1_UPSTREAM_synth := $(TILE_STAMPS)/synth.key
ECO1_UPSTREAM_patch := $(TILE_STAMPS)/eco.key
ECO1_UPSTREAM_tile  := $(ECO1_STAMPS)/patch.key

$(ECO1_STAMPS)/%.key: ECO1_FORCE
	@mkdir -p $(@D)
	@set -o pipefail; { sha256sum $(ECO1_INPUTS_$*) && echo '$(TILE_SETTINGS) | $(ECO1_THREADS)' \
	   $(if $(ECO1_UPSTREAM_$*),&& cat $(ECO1_UPSTREAM_$*)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: $* inputs changed"; fi

$(ECO1_STAMPS)/synth.key: $(TILE_STAMPS)/synth.key
$(ECO1_STAMPS)/patch.key: $(TILE_STAMPS)/eco.key
$(ECO1_STAMPS)/tile.key:  $(ECO1_STAMPS)/patch.key
$(ECO1_STAMPS)/top.key:   $(ECO1_STAMPS)/tile.key $(TOP_STAMPS)/eco.key

.PHONY: ECO1_FORCE
ECO1_FORCE:

# =============================================================================
# Tile
# =============================================================================

# The patched RTL through the tile's own synthesis settings, the netlist
# that equiv compares the patched layout with
$(ECO1_STAMPS)/synth.done: $(ECO1_STAMPS)/synth.key
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" FLOW_VARIANT=eco1_synth \
	  RTL_DIR=$(CURDIR)/$(ECO1_TREE)/rtl do-yosys-canonicalize do-yosys
	touch $@

# The patch on the release 1.1 tile after its hold ECO, timed with
# sign-off's extraction of that database
ECO1_START_PARASITICS := $(ECO1_WORK)/start_parasitics/parasitics
ECO1_ROUND            := $(ECO1_WORK)/tile_round

$(ECO1_STAMPS)/patch.done: $(ECO1_STAMPS)/patch.key $(TILE_STAMPS)/eco.done
	signoff run signoff/rqu_tile.toml --only parasitics --out $(ECO1_WORK)/start_parasitics
	@mkdir -p $(ECO1_TILE_RESULTS)
	rm -f $(ECO1_TILE_RESULTS)/6_*
	cp $(TILE_ECO_RESULTS)/6_final.odb $(ECO1_TILE_RESULTS)/6_eco1_in.odb
	cp $(TILE_ECO_RESULTS)/6_1_fill.sdc $(ECO1_TILE_RESULTS)/6_eco1_in.sdc
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1/tile_patch.tcl RUN_LOG_NAME_STEM=6_eco1_patch \
	  ECO_SPEF_SLOW=$(CURDIR)/$(ECO1_START_PARASITICS)/SS.spef \
	  ECO_SPEF_FAST=$(CURDIR)/$(ECO1_START_PARASITICS)/FF.spef
	cp $(ECO1_TILE_RESULTS)/6_1_fill.odb $(ECO1_TILE_RESULTS)/6_eco1_patched.odb
	touch $@

# Each mode's repair round reads sign-off's extraction of the patched
# layout, with the clock gates' Liberty mended as sign-off's timer reads it.
# With the kit's own files, every register behind a gate loses its clock in
# shift, and the round read -74.4 ps of hold at FF where sign-off found none
# (runs/eco1_x1.rst). The final report, GDS and views follow, one corner a
# session.
ECO1_REPAIR_LIBS = $(addprefix $(CURDIR)/,$(call HANDOFF_SDC_SEQ,$(1))) $(call HANDOFF_SDC_KIT,$(1))

$(ECO1_STAMPS)/tile.done: $(ECO1_STAMPS)/tile.key $(ECO1_STAMPS)/patch.done $(HANDOFF_SDC_MENDED)
	cp $(ECO1_TILE_RESULTS)/6_eco1_patched.odb $(ECO1_TILE_RESULTS)/6_1_fill.odb
	rm -rf $(ECO1_ROUND); mkdir -p $(ECO1_ROUND)
	cp $(ECO1_TILE_RESULTS)/6_1_fill.odb $(ECO1_ROUND)/6_final.odb
	signoff run signoff/rqu_tile_eco1.toml --only parasitics -D tile_result=$(ECO1_ROUND) \
	  --out $(ECO1_ROUND)/parasitics_run
	cp $(TILE_SDC_COMMON) $(ECO1_TILE_RESULTS)/
	for mode in func shift; do \
	  cp constraints/rqu_tile_$$mode.sdc $(ECO1_TILE_RESULTS)/6_eco1_$$mode.sdc && \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1/tile_repair.tcl RUN_LOG_NAME_STEM=6_eco1_repair_$$mode \
	    ECO_MODE=$$mode ECO_MODE_SDC=6_eco1_$$mode.sdc \
	    SLOW_LIB_FILES="$(call ECO1_REPAIR_LIBS,SS)" FAST_LIB_FILES="$(call ECO1_REPAIR_LIBS,FF)" \
	    ECO_SPEF_SLOW=$(CURDIR)/$(ECO1_ROUND)/parasitics_run/parasitics/SS.spef \
	    ECO_SPEF_FAST=$(CURDIR)/$(ECO1_ROUND)/parasitics_run/parasitics/FF.spef || exit 1; \
	done
	$(ECO1_ORFS) do-6_report do-gds
	@mkdir -p $(ECO1_VIEWS)
	for corner in slow fast typical; do \
	  $(ECO1_ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SDC=$(CURDIR)/$(TILE_SDC) TIMING_MODEL_VIEW=1 \
	    VIEW_ODB=$(CURDIR)/$(ECO1_TILE_RESULTS)/6_final.odb VIEW_DIR=$(CURDIR)/$(ECO1_VIEWS) || exit 1; \
	done
	touch $@

# =============================================================================
# Top
# =============================================================================

# The release 1.1 top database stays as it is. Only its GDS is merged again,
# with the patched tile's layout and abstract. The folder holds links to
# the rest of that database's results, so that it is a whole hand-off set.
$(ECO1_STAMPS)/top.done: $(ECO1_STAMPS)/top.key $(ECO1_STAMPS)/tile.done $(TOP_STAMPS)/eco.done
	rm -rf $(ECO1_TOP_RESULTS); mkdir -p $(ECO1_TOP_RESULTS) $(TOP_WORK)/flow/logs/asap7/rqu_top/eco1
	for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_fill.sdc; do \
	  ln $(TOP_ECO_RESULTS)/$$file $(ECO1_TOP_RESULTS)/$$file || exit 1; \
	done
	$(TOP_ORFS) FLOW_VARIANT=eco1 TOP_VIEWS=$(ECO1_VIEWS) RQU_TILE_VIEWS=$(CURDIR)/$(ECO1_VIEWS) \
	  RQU_TILE_GDS=$(CURDIR)/$(ECO1_TILE_RESULTS)/6_final.gds do-gds
	cmp $(TOP_ECO_RESULTS)/6_final.odb $(ECO1_TOP_RESULTS)/6_final.odb
	touch $@

# The patched tree is made once by eco1-tree. It is not made again by the
# targets below, because a copy would reset the records that sign-off's
# --record writes into the tree.
eco1-synth: $(ECO1_STAMPS)/synth.done
eco1-patch: $(ECO1_STAMPS)/patch.done
eco1-tile:  $(ECO1_STAMPS)/synth.done $(ECO1_STAMPS)/tile.done
eco1-top:   $(ECO1_STAMPS)/top.done
eco1:       eco1-tile eco1-top

# =============================================================================
# Sign-off and own checks
# =============================================================================

# Both from the patched tree's root, because the bench reads its vectors
# from the folder that sign-off starts in
ECO1_SIGNOFF_ARGS ?= --record

eco1-signoff-tile: eco1-tile
	cd $(ECO1_TREE) && signoff run signoff/rqu_tile_eco1.toml $(ECO1_SIGNOFF_ARGS) -j 4 \
	  --out build/signoff/rqu_tile_eco1

eco1-signoff-top: eco1-top
	cd $(ECO1_TREE) && signoff run signoff/rqu_top_eco1.toml $(ECO1_SIGNOFF_ARGS) -j 8 \
	  --out build/signoff/rqu_top_eco1

# The records of both ECO configurations, from the tree back into the
# project's table
ECO1_RECORD_ROWS := ^rqu_(tile|top)_eco1,

eco1-record:
	{ grep -v -E '$(ECO1_RECORD_ROWS)' runs/signoff.csv; grep -E '$(ECO1_RECORD_ROWS)' $(ECO1_TREE)/runs/signoff.csv; } \
	  > runs/signoff.csv.new
	mv runs/signoff.csv.new runs/signoff.csv

# Every own check on the patched tile and the release 1.1 top, with the
# ECO's views, sign-off reports and power
ECO1_CHECK_VARS = TILE_ECO_RESULTS=$(ECO1_TILE_RESULTS) TILE_VIEWS=$(ECO1_VIEWS) \
  IR_REPORTS="$(ECO1_SIGNOFF)/rqu_tile_eco1/report.json $(ECO1_SIGNOFF)/rqu_top_eco1/report.json" \
  VIEW_CHECK=$(ECO1_WORK)/checks/views TOP_FLAT=$(ECO1_WORK)/flat \
  TOP_TILE_ODB=$(ECO1_TILE_RESULTS)/6_final.odb TOP_TILE_REPORT=$(ECO1_SIGNOFF)/rqu_tile_eco1/report.json \
  SCAN_WORK=$(ECO1_WORK)/checks

eco1-fourstate:
	cd $(ECO1_TREE) && bash tests/fourstate/run.sh

eco1-own-checks: eco1-fourstate
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) top-flat-check $(ECO1_CHECK_VARS)

# The hand-off folder from the ECO build
eco1-handoff:
	$(MAKE) --no-print-directory handoff-collect RUN="$(RUN)" HANDOFF=build/handoff_eco1 \
	  TILE_ECO_RESULTS=$(ECO1_TILE_RESULTS) TILE_VIEWS=$(ECO1_VIEWS) TOP_ECO_RESULTS=$(ECO1_TOP_RESULTS) \
	  HANDOFF_SDC_DIR=build/handoff_sdc_eco1 \
	  HANDOFF_SDC_SIGNOFF_rqu_tile=$(ECO1_SIGNOFF)/rqu_tile_eco1 \
	  HANDOFF_SDC_SIGNOFF_rqu_top=$(ECO1_SIGNOFF)/rqu_top_eco1

# Placement around one lane's sign registers
eco1-image: $(ECO1_STAMPS)/tile.done
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(ECO1_TILE_RESULTS)/6_final.odb IMAGE_LANE=0 \
	  IMAGE_FILE=$(ECO1_WORK)/rqu_tile_eco1_lane.png \
	  openroad -gui -no_splash -threads $(ECO1_THREADS) eco/eco1/picture_lane.tcl
