# =============================================================================
# handoff_sdc.mk : Stand-alone hand-off SDC of each level, mode and corner
# =============================================================================

.PHONY: handoff-sdc handoff-sdc-rqu_tile handoff-sdc-rqu_top handoff-sdc-liberty

HANDOFF_SDC_DIR      ?= build/handoff_sdc
HANDOFF_SDC_LIB_DIR  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_SDC_MODES    := func shift
HANDOFF_SDC_CORNERS  := SS FF TT
HANDOFF_SDC_OPENROAD := openroad -exit -no_init -no_splash -threads 4

HANDOFF_SDC_RESULTS_rqu_tile := $(TILE_ECO_RESULTS)
HANDOFF_SDC_RESULTS_rqu_top  := $(TOP_ECO_RESULTS)
HANDOFF_SDC_SIGNOFF_rqu_tile := build/signoff/rqu_tile
HANDOFF_SDC_SIGNOFF_rqu_top  := build/signoff/rqu_top
HANDOFF_SDC_VIEW_SS          := slow
HANDOFF_SDC_VIEW_FF          := fast
HANDOFF_SDC_VIEW_TT          := typical

# -----------------------------------------------------------------------------
# Liberty of each corner
# -----------------------------------------------------------------------------

# With scan_en held at 1, the kit's clock gates have a falling-only arc whose
# condition is always true, and the timer then drops the gate's rising arc.
# Every register behind a gate would be unclocked in shift, and at_mean_arrival
# would find no register at all. The condition is removed in a copy of each
# SEQ file, as sign-off's timer reads them.
HANDOFF_SDC_KIT = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT, \
                    $(wildcard $(HANDOFF_SDC_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*)))
HANDOFF_SDC_SEQ = $(patsubst $(HANDOFF_SDC_LIB_DIR)/%,$(HANDOFF_SDC_DIR)/liberty/%,$(foreach vt,LVT SLVT, \
                    $(wildcard $(HANDOFF_SDC_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib)))

# Kit cells of a corner, and for the top the tile's view of that corner
HANDOFF_SDC_LIBS = $(call HANDOFF_SDC_KIT,$(2)) $(call HANDOFF_SDC_SEQ,$(2)) \
                   $(if $(filter rqu_top,$(1)),$(TILE_VIEWS)/rqu_tile_$(HANDOFF_SDC_VIEW_$(2)).lib)

HANDOFF_SDC_MENDED := $(foreach corner,$(HANDOFF_SDC_CORNERS),$(call HANDOFF_SDC_SEQ,$(corner)))

$(HANDOFF_SDC_DIR)/liberty/%.lib: $(HANDOFF_SDC_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< >$@
	@test $$(diff $< $@ | grep -c '^<') -eq $$(grep -c 'cell (ICG' $<) || \
	  { echo "handoff_sdc: $@ lost a line other than one per clock gate"; rm $@; exit 1; }

handoff-sdc-liberty: $(HANDOFF_SDC_MENDED)

# -----------------------------------------------------------------------------
# Constraints and comparison
# -----------------------------------------------------------------------------

# One SDC per corner, because sign-off reads each corner in a session of its
# own, and at_mean_arrival then picks the register nearest that corner's mean.
# The database read is sign-off's own copy of the final one. The flow's keeps
# escaped slashes in the tree's net names (clknet_0_u_ring\/format_clk), which
# sign-off's SPEF spells plainly, so those clock nets would lack parasitics.
define HANDOFF_SDC_WRITE
HANDOFF_ODB=$(HANDOFF_SDC_SIGNOFF_$(1))/layout/final.odb HANDOFF_LIBS="$(strip $(call HANDOFF_SDC_LIBS,$(1),$(3)))" \
  HANDOFF_SPEF=$(HANDOFF_SDC_SIGNOFF_$(1))/parasitics/$(3).spef HANDOFF_SDC=constraints/$(1)_$(2).sdc \
  HANDOFF_OUT=$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).sdc \
  $(HANDOFF_SDC_OPENROAD) scripts/handoff_sdc.tcl >$(HANDOFF_SDC_DIR)/work/$(1)_$(2)_$(3).log 2>&1 && \
  grep -E '^(PASS|FAIL)  reference_' $(HANDOFF_SDC_DIR)/work/$(1)_$(2)_$(3).log | sed 's/^/$(1) $(2) $(3): /' || \
  { tail -n 20 $(HANDOFF_SDC_DIR)/work/$(1)_$(2)_$(3).log; exit 1; }
endef

# Sign-off's parasitics count only when its report names this database
handoff-sdc-rqu_tile handoff-sdc-rqu_top: handoff-sdc-%: $(HANDOFF_SDC_MENDED)
	@mkdir -p $(HANDOFF_SDC_DIR)/work
	@sha=$$(sha256sum $(HANDOFF_SDC_RESULTS_$*)/6_final.odb | cut -d' ' -f1) && \
	  jq -e --arg sha "$$sha" '[.inputs | to_entries[] | select(.key | endswith(".odb")) | .value] | any(. == $$sha)' \
	    $(HANDOFF_SDC_SIGNOFF_$*)/report.json >/dev/null || \
	  { echo "handoff_sdc: $(HANDOFF_SDC_SIGNOFF_$*)/report.json is not of" \
	    "$(HANDOFF_SDC_RESULTS_$*)/6_final.odb; run signoff on it first"; exit 1; }
	rm -f $(HANDOFF_SDC_DIR)/$*_*.sdc
	@$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
	  $(call HANDOFF_SDC_WRITE,$*,$(mode),$(corner)) && )) true
	@python3 scripts/handoff_sdc_compare.py --design $* --netlist $(HANDOFF_SDC_RESULTS_$*)/6_final.v \
	  --handoff $(HANDOFF_SDC_DIR) --constraints constraints --modes $(HANDOFF_SDC_MODES) \
	  $(foreach corner,$(HANDOFF_SDC_CORNERS),--libs $(corner) $(call HANDOFF_SDC_LIBS,$*,$(corner)) \
	    --spef $(corner) $(HANDOFF_SDC_SIGNOFF_$*)/parasitics/$(corner).spef) \
	  --signoff-report $(HANDOFF_SDC_SIGNOFF_$*)/report.json --work $(HANDOFF_SDC_DIR)/work \
	  | tee $(HANDOFF_SDC_DIR)/$*_compare.txt; test $${PIPESTATUS[0]} -eq 0

handoff-sdc: handoff-sdc-rqu_tile handoff-sdc-rqu_top
