# TILE VIEWS AGAINST THE ROUTED TILE
# Included by the top Makefile, after flow/flow.mk and flow/top.mk.

VIEWS_WORK := build/viewchk
VIEWS_DIR ?= $(TB)/tile
VIEWS_ODB ?= $(TILE_BUILD)/8_final.odb
VIEWS_CORNERS ?= $(TOP_TILE_CORNERS)
VIEWS_SLEWS ?= 0 25 60 120
VIEWS_PYTHON ?= $(PYTHON_EXE)
# The view's tables miss the measured checks by at most 0.6 ps between their
# slews, and its derates add at least 6.7 ps, so 2.5 ps lies between the two.
VIEWS_TOLERANCE ?= 2.5

VIEWS_ENV = VIEWS_ODB='$(VIEWS_ODB)' VIEWS_SDC='$(TOP_TILE_SDC)' VIEWS_PLATFORM='$(TOP_PLATFORM)' VIEWS_SLEWS='$(VIEWS_SLEWS)'
VIEWS_MEASURE = timeout 900 openroad -no_init -no_splash -exit -threads 4 tests/views/measure_inputs.tcl
VIEWS_COMPARE = $(VIEWS_PYTHON) tests/views/compare_views.py --tolerance $(VIEWS_TOLERANCE)

# The tile's kit libraries with the SLVT cells of its ECO, as the views read them.
# $(1): corner, $(2): view, $(3): folder of the measurement and its log, $(4): other settings
views_check = mkdir -p $(3) && { $(VIEWS_ENV) $(4) VIEWS_CORNER=$(1) VIEWS_LIB='$(2)' \
  VIEWS_LIBS='$(TILE_LIBS_$(1)) $(TILE_ECO_LIBS_$(1))' VIEWS_OUT=$(3)/$(1).tsv $(VIEWS_MEASURE) > $(3)/$(1).log 2>&1 \
  || { grep -E '^ERROR' $(3)/$(1).log || tail -5 $(3)/$(1).log; echo "ERROR views $(1): no measurement, see $(3)/$(1).log"; false; }; } \
  && $(VIEWS_COMPARE) --corner $(1) --view '$(2)' --measured $(3)/$(1).tsv

.PHONY: check-views check-views-cases

# Every corner runs, so that each prints its lines, and any failure fails the target.
check-views:
	@failed=0; $(foreach corner,$(VIEWS_CORNERS),$(call views_check,$(corner),$(VIEWS_DIR)/vlsu_tile_$(corner).lib,$(VIEWS_WORK)/design) || failed=1;) exit $$failed

# CASES
# Each bad input must fail with the message that names its fault.
VIEWS_CASES := $(VIEWS_WORK)/cases

define views_fails
	@mkdir -p $(VIEWS_CASES)
	@if { $(2); } > $(VIEWS_CASES)/$(1).out 2>&1; then echo "views case $(1): passed, but it must fail"; exit 1; fi
	@grep -Eq '$(strip $(3))' $(VIEWS_CASES)/$(1).out \
	  || { echo "views case $(1): failed without '$(strip $(3))'"; tail -5 $(VIEWS_CASES)/$(1).out; exit 1; }
	@echo "views case $(1): failed, $$(grep -Em1 '$(strip $(3))' $(VIEWS_CASES)/$(1).out)"
endef

# The damaged views are copies of the FF view. The last two cases are judged
# against the first case's measurement, which does not depend on the view.
check-views-cases:
	@mkdir -p $(VIEWS_CASES)
	@perl -pe '$$hold = 0 if /^\s*timing\(\)/; $$hold = 1 if /timing_type : hold_rising;/;' \
	  -e 's/(-?[0-9]+(\.[0-9]+)?)/sprintf("%.5f", $$1 - 10)/ge if $$hold && /^\s*values\(/' \
	  $(VIEWS_DIR)/vlsu_tile_FF.lib > $(VIEWS_CASES)/hold_lowered_FF.lib
	$(call views_fails,hold_lowered,$(call views_check,FF,$(VIEWS_CASES)/hold_lowered_FF.lib,$(VIEWS_CASES)/hold_lowered),\
	  ^views FF hold: FAIL. ([0-9]+) inputs at .*. \1 inputs failing$$)
	$(call views_fails,missing_view,$(call views_check,FF,$(VIEWS_CASES)/no_such_view.lib,$(VIEWS_CASES)/missing_view),\
	  ^ERROR .*no_such_view.lib is missing)
	$(call views_fails,missing_database,$(call views_check,FF,$(VIEWS_DIR)/vlsu_tile_FF.lib,$(VIEWS_CASES)/missing_database,\
	  VIEWS_ODB=$(VIEWS_CASES)/no_such.odb),^ERROR .*no_such.odb is missing)
	@perl -pe '$$pin = $$1 if /^\s*pin\("([^"]+)"\)/; s/hold_rising/non_seq_hold_rising/ if $$pin eq "mem_ld_valid"' \
	  $(VIEWS_DIR)/vlsu_tile_FF.lib > $(VIEWS_CASES)/no_hold_arc_FF.lib
	$(call views_fails,no_hold_arc,$(VIEWS_COMPARE) --corner FF --view $(VIEWS_CASES)/no_hold_arc_FF.lib \
	  --measured $(VIEWS_CASES)/hold_lowered/FF.tsv,^ +no arc against clk rise: mem_ld_valid$$)
	@perl -pe '$$_ .= "      capacitance 4.2;\n" if /^\s*pin\("mem_ld_valid"\)/' $(VIEWS_DIR)/vlsu_tile_FF.lib \
	  > $(VIEWS_CASES)/unparsed_FF.lib
	$(call views_fails,unparsed_line,$(VIEWS_COMPARE) --corner FF --view $(VIEWS_CASES)/unparsed_FF.lib \
	  --measured $(VIEWS_CASES)/hold_lowered/FF.tsv,^ERROR .*unparsed_FF.lib:[0-9]+: line not understood)

# TOP VIEWS AGAINST THE ROUTED TOP
# The hand-off's own files: its database, SPEF, SDC and the tile's views.
VIEWS_TOP_DIR ?= $(TOP_HANDOFF)
VIEWS_TOP_ODB ?= $(HANDOFF_TOP_ODB)
VIEWS_TOP_SPEF ?= $(HANDOFF_TOP_SPEF)
VIEWS_TOP_TILE_DIR ?= $(TILE_HANDOFF)
VIEWS_TOP_SLEWS ?= 0 25 60 120
# The view's tables miss the measured checks by at most 0.14 ps between their
# slews, and its derates add at least 7.1 ps (hold against ring_clk at FF), so
# 2.5 ps lies between the two.
VIEWS_TOP_TOLERANCE ?= 2.5

VIEWS_TOP_MEASURE = timeout 1800 openroad -no_init -no_splash -exit -threads 4 tests/views/measure_top_inputs.tcl
VIEWS_TOP_COMPARE = $(VIEWS_PYTHON) tests/views/compare_views.py --cell vlsu_top --tolerance $(VIEWS_TOP_TOLERANCE)

# $(1): corner, $(2): view, $(3): folder of the measurement and its log, $(4): other settings
views_top_check = mkdir -p $(3) && { VIEWS_CORNER=$(1) VIEWS_LIB='$(2)' VIEWS_ODB='$(VIEWS_TOP_ODB)' \
  VIEWS_SPEF='$(VIEWS_TOP_SPEF)' VIEWS_SDC='$(TOP_SDC)' VIEWS_PLATFORM='$(TOP_PLATFORM)' VIEWS_SLEWS='$(VIEWS_TOP_SLEWS)' \
  VIEWS_LIBS='$(TOP_LIBS_$(1)) $(TILE_ECO_LIBS_$(1)) $(VIEWS_TOP_TILE_DIR)/vlsu_tile_$(1).lib' \
  VIEWS_OUT=$(3)/$(1).tsv $(4) $(VIEWS_TOP_MEASURE) > $(3)/$(1).log 2>&1 \
  || { grep -E '^ERROR' $(3)/$(1).log || tail -5 $(3)/$(1).log; echo "ERROR views $(1): no measurement, see $(3)/$(1).log"; false; }; } \
  && $(VIEWS_TOP_COMPARE) --corner $(1) --view '$(2)' --measured $(3)/$(1).tsv

.PHONY: check-views-top check-views-top-cases

check-views-top:
	@failed=0; $(foreach corner,$(HANDOFF_CORNERS),$(call views_top_check,$(corner),$(VIEWS_TOP_DIR)/vlsu_top_$(corner).lib,$(VIEWS_WORK)/top/design) || failed=1;) exit $$failed

# TOP CASES
# The old view is the model that write_timing_model left in the hand-off's work
# folder, without the derates. The cases after the missing files are judged
# against its measurement, which the view's checks do not change.
VIEWS_TOP_CASES := $(VIEWS_WORK)/top/cases

check-views-top-cases:
	@mkdir -p $(VIEWS_TOP_CASES)
	$(call views_fails,top_old_view,$(call views_top_check,FF,$(HANDOFF_WORK)/top/vlsu_top_FF_model.lib,$(VIEWS_TOP_CASES)/old_view),\
	  ^views FF (setup|hold): FAIL. ([0-9]+) inputs at .*. \2 inputs failing$$)
	$(call views_fails,top_missing_view,$(call views_top_check,FF,$(VIEWS_TOP_CASES)/no_such_view.lib,$(VIEWS_TOP_CASES)/missing_view),\
	  ^ERROR .*no_such_view.lib is missing)
	$(call views_fails,top_missing_spef,$(call views_top_check,FF,$(VIEWS_TOP_DIR)/vlsu_top_FF.lib,$(VIEWS_TOP_CASES)/missing_spef,\
	  VIEWS_SPEF=$(VIEWS_TOP_CASES)/no_such.spef),^ERROR .*no_such.spef is missing)
	$(call views_fails,top_missing_tile_view,$(call views_top_check,FF,$(VIEWS_TOP_DIR)/vlsu_top_FF.lib,$(VIEWS_TOP_CASES)/missing_tile_view,\
	  VIEWS_LIBS=$(VIEWS_TOP_CASES)/no_such_tile.lib),^ERROR .*no_such_tile.lib is missing)
	@perl -pe '$$pin = $$1 if /^\s*pin\("([^"]+)"\)/; $$clock = $$1 if /related_pin : "([^"]+)"/;' \
	  -e 's/hold_rising/non_seq_hold_rising/ if $$pin eq "ring_in_valid" && $$clock eq "ring_clk"' \
	  $(VIEWS_TOP_DIR)/vlsu_top_FF.lib > $(VIEWS_TOP_CASES)/no_ring_hold_arc_FF.lib
	$(call views_fails,top_no_ring_hold_arc,$(VIEWS_TOP_COMPARE) --corner FF --view $(VIEWS_TOP_CASES)/no_ring_hold_arc_FF.lib \
	  --measured $(VIEWS_TOP_CASES)/old_view/FF.tsv,^ +no arc against ring_clk rise: ring_in_valid$$)
	$(call views_fails,top_wrong_corner,$(VIEWS_TOP_COMPARE) --corner FF --view $(VIEWS_TOP_DIR)/vlsu_top_SS.lib \
	  --measured $(VIEWS_TOP_CASES)/old_view/FF.tsv,^ERROR .*library .*vlsu_top_SS.*vlsu_top_FF expected)
	@perl -pe '$$_ .= "      capacitance 4.2;\n" if /^\s*pin\("ring_in_valid"\)/' $(VIEWS_TOP_DIR)/vlsu_top_FF.lib \
	  > $(VIEWS_TOP_CASES)/unparsed_FF.lib
	$(call views_fails,top_unparsed_line,$(VIEWS_TOP_COMPARE) --corner FF --view $(VIEWS_TOP_CASES)/unparsed_FF.lib \
	  --measured $(VIEWS_TOP_CASES)/old_view/FF.tsv,^ERROR .*unparsed_FF.lib:[0-9]+: line not understood)
