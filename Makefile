# =============================================================================
# Makefile : RQU build of every level and its sign-off
# =============================================================================

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all tile top handoff signoff own-checks scan-check slvt-check ir-sum \
        floorplan-check scripts-test bench ci clean

all: tile top handoff

include flow/rqu_tile/rules.mk
include flow/rqu_top/rules.mk

# Verification
bench:
	signoff run signoff/rqu_tile.toml --only lock,design,bench --out build/signoff/bench_tile
	signoff run signoff/rqu_top.toml --only lock,design,bench --out build/signoff/bench_top

# =============================================================================
# Hand-off
# =============================================================================

# The tile's views, netlist, parasitics and SDC, and both levels' GDS
HANDOFF := build/handoff

handoff: tile top
	@mkdir -p $(HANDOFF)
	cp $(TILE_VIEWS)/rqu_tile.lef $(TILE_VIEWS)/rqu_tile_slow.lib $(TILE_VIEWS)/rqu_tile_fast.lib \
	  $(TILE_VIEWS)/rqu_tile_typical.lib $(HANDOFF)/
	cp $(TILE_ECO_RESULTS)/6_final.gds $(HANDOFF)/rqu_tile.gds
	cp $(TILE_ECO_RESULTS)/6_final.v $(HANDOFF)/rqu_tile.v
	cp $(TILE_ECO_RESULTS)/6_final.spef $(HANDOFF)/rqu_tile.spef
	cp $(TILE_RESULTS)/6_final.sdc $(HANDOFF)/rqu_tile.sdc
	cp $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF)/rqu_top.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(HANDOFF)/rqu_top.v
	ls -l $(HANDOFF)

# =============================================================================
# Sign-off
# =============================================================================

# Every level and the project's own checks run, and the target fails at the
# end if any of them failed
signoff: all
	@failed=0; \
	signoff run signoff/rqu_tile.toml --record -j 8 --out build/signoff/rqu_tile || failed=1; \
	signoff run signoff/rqu_top.toml --record -j 8 --out build/signoff/rqu_top || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed

CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads 1

own-checks: scan-check slvt-check ir-sum floorplan-check

scan-check:
	python3 scripts/scan_shift.py --top rqu_tile --netlist $(TILE_ECO_RESULTS)/6_final.v \
	  --chains 0-2:clk 3:ring_clk --set scan_en=1 --work build/checks/scan_tile
	python3 scripts/scan_shift.py --top rqu_top --netlist $(TOP_ECO_RESULTS)/6_final.v \
	  --netlist $(TILE_ECO_RESULTS)/6_final.v --chains 0-35:scan_clk --set scan_en=1 test_mode=1 \
	  --work build/checks/scan_top

slvt-check:
	SLVT_DBS="$(TILE_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.odb" $(CHECK_OPENROAD) scripts/slvt_share.tcl

ir-sum:
	python3 scripts/ir_sum.py build/signoff/rqu_tile/report.json build/signoff/rqu_top/report.json

floorplan-check:
	FLOORPLAN_ODB=$(TILE_ECO_RESULTS)/6_final.odb $(CHECK_OPENROAD) scripts/floorplan_check.tcl
	FLOORPLAN_ODB=$(TOP_ECO_RESULTS)/6_final.odb $(CHECK_OPENROAD) scripts/floorplan_check.tcl

# The own checks on failing inputs
scripts-test:
	bash tests/scripts/run.sh

# Test command of every landing
ci:
	bash tests/ci.sh

clean:
	rm -rf build/*
