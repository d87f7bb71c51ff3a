# FLAT TIMING AND MEASUREMENTS
# Included by the top Makefile, after flow/flow.mk and flow/top.mk.

FLAT_WORK := build/flat
FLAT_TOP_OUT ?= build/signoff/vlsu_top
FLAT_TILE_OUT ?= build/signoff/vlsu_tile
FLAT_PYTHON ?= $(PYTHON_EXE)
FLAT_JOBS ?= 2
FLAT_THREADS ?= 1

# The routed tile holds LVT, RVT and its ECO's SLVT cells, the top LVT and RVT.
FLAT_LIBS_SS := $(sort $(TILE_LIBS_SS) $(TILE_ECO_LIBS_SS) $(TOP_LIBS_SS))
FLAT_LIBS_FF := $(sort $(TILE_LIBS_FF) $(TILE_ECO_LIBS_FF) $(TOP_LIBS_FF))

FLAT_ARGS = --top-out $(FLAT_TOP_OUT) --tile-out $(FLAT_TILE_OUT) \
  --slow-libs '$(FLAT_LIBS_SS)' --fast-libs '$(FLAT_LIBS_FF)' --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)
FLAT_CHECK = $(FLAT_PYTHON) tests/flat/check_flat.py
FLAT_MEASURE = $(FLAT_PYTHON) tests/flat/check_measure.py

.PHONY: check-flat check-measure check-flat-cases

# Both checks share the sta sessions in build/flat/timing. A session is kept
# only while the hashes of all its inputs match, so the second check reuses it.
check-flat:
	$(FLAT_CHECK) $(FLAT_ARGS) --work $(FLAT_WORK)

check-measure:
	$(FLAT_MEASURE) $(FLAT_ARGS) --work $(FLAT_WORK)

# CASES
# Each bad input must fail its check with the message that names its fault.
# A case's top run is put together in build/flat/cases from the top netlist,
# damaged where the case needs it, and a SPEF that annotates one port net.
FLAT_CASES := $(FLAT_WORK)/cases
FLAT_CASE_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_CASE_ARGS = --tile-out $(FLAT_TILE_OUT) --slow-libs '$(FLAT_LIBS_SS)' --fast-libs '$(FLAT_LIBS_FF)' \
  --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)

define flat_fails
	@mkdir -p $(FLAT_CASES)
	@if $(2) > $(FLAT_CASES)/$(1).log 2>&1; then \
	  echo "flat case $(1): passed, but it must fail"; exit 1; fi
	@grep -Eq '$(strip $(3))' $(FLAT_CASES)/$(1).log \
	  || { echo "flat case $(1): failed without '$(strip $(3))'"; tail -5 $(FLAT_CASES)/$(1).log; exit 1; }
	@echo "flat case $(1): failed, $$(grep -Em1 '$(strip $(3))' $(FLAT_CASES)/$(1).log)"
endef

# top run $(1): the netlist $(2) and the one-net SPEF at both corners
define flat_case_top
	@rm -rf $(FLAT_CASES)/$(1) && mkdir -p $(FLAT_CASES)/$(1)/layout $(FLAT_CASES)/$(1)/parasitics
	@ln -s $(abspath $(2)) $(FLAT_CASES)/$(1)/layout/final.v
	@cp tests/cases/flat/top_one_net.spef $(FLAT_CASES)/$(1)/parasitics/SS.spef
	@cp tests/cases/flat/top_one_net.spef $(FLAT_CASES)/$(1)/parasitics/FF.spef
endef

check-flat-cases:
	@mkdir -p $(FLAT_CASES)
	$(call flat_case_top,top_one_net,$(FLAT_CASE_NETLIST))
	$(call flat_fails,missing_tile_run,$(FLAT_CHECK) $(FLAT_CASE_ARGS) --tile-out $(FLAT_CASES)/no_such_run \
	  --top-out $(FLAT_CASES)/top_one_net --work $(FLAT_CASES)/missing_tile_run,^ERROR netlist .*no_such_run.* is missing)
	$(FLAT_PYTHON) tests/cases/flat/drop_tile.py $(FLAT_CASE_NETLIST) $(FLAT_CASES)/no_tile_5.v u_tile_5
	$(call flat_case_top,top_no_tile_5,$(FLAT_CASES)/no_tile_5.v)
	$(call flat_fails,tile_missing,$(FLAT_CHECK) $(FLAT_CASE_ARGS) --top-out $(FLAT_CASES)/top_no_tile_5 \
	  --work $(FLAT_CASES)/tile_missing,^FAIL tiles/func/SS: u_tile_5 is missing)
	@rm -rf $(FLAT_CASES)/cut_tile && mkdir -p $(FLAT_CASES)/cut_tile/layout $(FLAT_CASES)/cut_tile/parasitics
	@ln -s $(abspath $(FLAT_TILE_OUT))/layout/final.v $(FLAT_CASES)/cut_tile/layout/final.v
	$(foreach corner,SS FF,$(FLAT_PYTHON) tests/cases/flat/cut_spef.py $(FLAT_TILE_OUT)/parasitics/$(corner).spef \
	  $(FLAT_CASES)/cut_tile/parasitics/$(corner).spef u_ld_rotate. &&) true
	$(call flat_fails,spef_nets_missing,$(FLAT_CHECK) $(FLAT_CASE_ARGS) --top-out $(FLAT_CASES)/top_one_net \
	  --tile-out $(FLAT_CASES)/cut_tile --work $(FLAT_CASES)/spef_nets_missing,\
	  ^FAIL annotation/[a-z]+/(SS|FF): [0-9]+ loads unannotated .[1-9][0-9]* inside the tiles)
	$(call flat_fails,unparsed_line,$(FLAT_CHECK) --judge-report tests/cases/flat/report_unparsed.txt,\
	  ^FAIL report: .*report_unparsed.txt:[0-9]+: line not understood)
	$(call flat_fails,negative_slack,$(FLAT_CHECK) --judge-report tests/cases/flat/report_negative_slack.txt,\
	  ^FAIL setup/func/SS: WNS -12.5 ps)
	$(call flat_fails,stopped_session,$(FLAT_CHECK) --judge-report tests/cases/flat/report_stopped.txt,\
	  ^FAIL session/shift/FF: stopped after reading the parasitics)
	$(call flat_fails,tile_reference,$(FLAT_CHECK) --judge-report tests/cases/flat/report_tile_reference.txt,\
	  ^FAIL reference/func/SS: clk counts from u_tile_1/[^ ]+ at [0-9.]+ ps inside u_tile_1)
	$(call flat_fails,reference_moved,$(FLAT_CHECK) --judge-report tests/cases/flat/report_reference_moved.txt \
	  --signoff-facts tests/cases/flat/signoff_facts_func_SS.tsv,\
	  ^FAIL signoff_reference/func/SS: clk counts from [^ ]+ at [0-9.]+ ps where sign-off counts from)
	$(call flat_fails,slvt_over,$(FLAT_MEASURE) --judge-figures tests/cases/flat/measure_slvt_over.tsv,\
	  ^FAIL slvt_cells_pct/top: 35.200 %)
	$(call flat_fails,slew_over,$(FLAT_MEASURE) --judge-figures tests/cases/flat/measure_slew_over.tsv,\
	  ^FAIL clock_slew_ps_func_SS/tile: 341.500 ps)
	$(call flat_fails,figures_unparsed,$(FLAT_MEASURE) --judge-figures tests/cases/flat/measure_unparsed.tsv,\
	  ^ERROR .*measure_unparsed.tsv:[0-9]+: line not understood)
	$(call flat_fails,missing_database,$(FLAT_MEASURE) $(FLAT_CASE_ARGS) --top-out $(FLAT_CASES)/top_one_net \
	  --tile-db $(FLAT_CASES)/no_such.odb --work $(FLAT_CASES)/missing_database,^ERROR database .*no_such.odb is missing)
