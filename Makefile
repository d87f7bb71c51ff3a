SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 4

include flow/flow.mk
include flow/top.mk
include flow/top_flavour.mk
include tb/tb.mk
include tests/floorplan.mk
include tests/sim.mk
include tests/clamps.mk
include tests/upf/upf.mk
include flow/handoff.mk
include tests/flat.mk
include tests/formal.mk
include tests/ir.mk
include tests/views.mk

.PHONY: help ci ci-function ci-flow ci-early ci-floorplan ci-sim signoff signoff-tile signoff-tile-run signoff-top \
  signoff-top-run signoff-scan signoff-checks

help:
	@echo "make ci        the checks of every landing: function, the tile flow to global placement, early sign-off, floorplan targets"
	@echo "make tb        every bench run on the RTL"
	@echo "make signoff   every level rebuilt to its last stage, then the sign-off command and the own checks (hours)"
	@echo "make tile-place / top-place   the flows through placement"

# CI
ci: ci-function ci-flow ci-early ci-floorplan ci-sim

ci-function:
	signoff run signoff/vlsu_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-top-function
	signoff run signoff/vlsu_tile.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-tile-function

# The tile through global placement and scan stitching, without the long repair and routing.
ci-flow:
	$(MAKE) -f flow/flow.mk tile-global-place
	$(TILE_ODB_PYTHON) flow/scan.py stitch $(TILE_BUILD)/5_1_global_place.odb $(TILE_BUILD)/5_2_scan.odb

ci-early: ci-flow
	signoff run signoff/vlsu_tile.toml -j $(JOBS) --early $(TILE_BUILD)/5_2_scan.odb --out build/signoff/ci-tile-early
	$(MAKE) top-synth top-abstract TOP_TILE_ODB=$(TILE_BUILD)/5_2_scan.odb TOP_TILE_CORNERS="SS TT FF"
	signoff run signoff/vlsu_top.toml -j $(JOBS) --early $(TOP_BUILD)/1_synth.v --out build/signoff/ci-top-early

ci-floorplan: ci-flow
	$(MAKE) check-floorplan FLOORPLAN_TILE_DB=$(TILE_BUILD)/5_2_scan.odb
	$(MAKE) check-floorplan-cases

# The project's own simulations: scan shift through the placed tile's chains, four-state reset at both levels,
# isolation of the synthesized top, the power intent against the synthesized netlists, and the bad inputs that each
# must refuse.
ci-sim: ci-early
	$(MAKE) check-scan SCAN_TILE_DB=$(TILE_BUILD)/5_2_scan.odb
	$(MAKE) check-xprop
	$(MAKE) check-isolation
	$(MAKE) check-sim-cases SCAN_TILE_DB=$(TILE_BUILD)/5_2_scan.odb
	$(MAKE) check-upf check-upf-cases
	$(MAKE) check-formal check-formal-cases
	$(MAKE) check-tb-cases

# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command on each, and the project's own checks on the final layouts.
# A failing check does not stop the others: each miss is listed in build/signoff/misses.txt and fails the target.
TILE_SIGNOFF := build/signoff/vlsu_tile
TOP_SIGNOFF := build/signoff/vlsu_top
SIGNOFF_MISSES := build/signoff/misses.txt
# --record renews runs/signoff.csv from these runs, for a commit after a change that moves the figures.
SIGNOFF_RECORD ?=

define signoff_step
	@$(1) || echo "$(2)" >> $(SIGNOFF_MISSES)
endef

# The tile's sign-off run goes on beside the top flow, and the scan simulations beside the top's sign-off run
# (make -j2 on the steps below).
signoff:
	@mkdir -p build/signoff && rm -f $(SIGNOFF_MISSES) && touch $(SIGNOFF_MISSES)
	$(MAKE) -j2 signoff-checks
	@echo "misses:"; cat $(SIGNOFF_MISSES)
	@test ! -s $(SIGNOFF_MISSES)

signoff-tile:
	$(MAKE) tile-final tile-views

signoff-tile-run: signoff-tile
	$(call signoff_step,signoff run signoff/vlsu_tile.toml -j $(JOBS) $(SIGNOFF_RECORD) --out $(TILE_SIGNOFF),signoff vlsu_tile)

signoff-top: signoff-tile
	$(MAKE) top-abstract top-final

signoff-top-run: signoff-top
	$(call signoff_step,signoff run signoff/vlsu_top.toml -j $(JOBS) $(SIGNOFF_RECORD) --out $(TOP_SIGNOFF),signoff vlsu_top)

signoff-scan: signoff-top
	$(call signoff_step,$(MAKE) check-scan SCAN_TILE_DB=$(TILE_BUILD)/8_final.odb,check-scan)
	$(call signoff_step,$(MAKE) check-scan-top SCAN_TILE_DB=$(TILE_BUILD)/8_final.odb SCAN_TOP_DB=$(TOP_BUILD)/9_final.odb,check-scan-top)

signoff-checks: signoff-tile-run signoff-top-run signoff-scan
	$(call signoff_step,$(MAKE) check-xprop XPROP_TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v XPROP_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v,check-xprop)
	$(call signoff_step,$(MAKE) check-isolation ISOLATION_DB=$(TOP_BUILD)/9_final.odb XPROP_TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v,check-isolation)
	$(call signoff_step,$(MAKE) check-clamps CLAMP_DB=$(TOP_BUILD)/9_final.odb,check-clamps)
	$(call signoff_step,$(MAKE) check-flat FLAT_TILE_OUT=$(TILE_SIGNOFF) FLAT_TOP_OUT=$(TOP_SIGNOFF),check-flat)
	$(call signoff_step,$(MAKE) check-measure FLAT_TILE_OUT=$(TILE_SIGNOFF) FLAT_TOP_OUT=$(TOP_SIGNOFF),check-measure)
	$(call signoff_step,$(MAKE) check-ir-spread IR_TILE_OUT=$(TILE_SIGNOFF) IR_TOP_OUT=$(TOP_SIGNOFF),check-ir-spread)
	$(call signoff_step,$(MAKE) check-views,check-views)
	$(call signoff_step,$(MAKE) check-upf,check-upf)
	$(call signoff_step,$(MAKE) handoff,handoff)
	$(call signoff_step,$(MAKE) check-views-top,check-views-top)
	$(call signoff_step,$(MAKE) check-clamps-cases check-sim-cases check-flat-cases,bad-input cases)
	$(call signoff_step,$(MAKE) check-ir-spread-cases IR_TILE_OUT=$(TILE_SIGNOFF) IR_TOP_OUT=$(TOP_SIGNOFF),ir bad-input cases)
	$(call signoff_step,$(MAKE) check-views-cases,views bad-input cases)
	$(call signoff_step,$(MAKE) check-views-top-cases,top views bad-input cases)
