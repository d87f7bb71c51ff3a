# SCAN, FOUR-STATE AND ISOLATION SIMULATIONS
# Included by the top Makefile, after flow/flow.mk and flow/top.mk.

SIM_BUILD := build/simchk
SIM_PYTHON ?= python3
SIM_RUN = timeout 3600 $(SIM_PYTHON)
SIM_MODELS := $(SIM_BUILD)/cells.v
SIM_VT := LVT RVT SLVT
SIM_LIBS := $(foreach vt,$(SIM_VT),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(TILE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))

# The latest stage database of each level from placement on, where the chains
# are stitched. Stage files sort in flow order by name.
sim_latest = $(lastword $(sort $(filter-out %.tmp.odb,$(wildcard $(addprefix $(1)/,$(2))))))
SCAN_TILE_DB ?= $(call sim_latest,$(TILE_BUILD),5_place.odb [6-9]_*.odb)
SCAN_TILE_REPORT ?= $(TILE_BUILD)/reports/scan_chains.txt
SCAN_TOP_DB ?= $(call sim_latest,$(TOP_BUILD),6_place.odb [7-9]_*.odb)
SCAN_TOP_REPORT ?= $(TOP_BUILD)/reports/scan_chains.txt

XPROP_TILE_NETLIST ?= $(TILE_BUILD)/1_synth.v
XPROP_TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v

# The final top netlist is written from ISOLATION_DB when that is set.
ISOLATION_NETLIST ?= $(TOP_BUILD)/1_synth.v
ISOLATION_DB ?=
ISOLATION_SOURCE = $(if $(ISOLATION_DB),--db $(ISOLATION_DB),--netlist $(ISOLATION_NETLIST))

.PHONY: check-scan check-scan-top check-xprop check-isolation check-sim-cases

$(SIM_MODELS): tests/sim/cell_models.py $(SIM_LIBS)
	@mkdir -p $(@D)
	$(SIM_RUN) tests/sim/cell_models.py $@.tmp $(SIM_LIBS)
	mv $@.tmp $@

check-scan: $(SIM_MODELS)
	$(SIM_RUN) tests/sim/check_scan.py --level tile --db $(SCAN_TILE_DB) --report $(SCAN_TILE_REPORT) \
	  --models $(SIM_MODELS) --work $(SIM_BUILD)/scan-tile

# The eight tiles' gates make this Icarus run about 50 minutes long on a quiet
# machine (run r15: 2,238 cycles in 2,983 s), and a quarter longer beside other runs.
check-scan-top: $(SIM_MODELS)
	timeout 6600 $(SIM_PYTHON) tests/sim/check_scan.py --level top --db $(SCAN_TOP_DB) --tile-db $(SCAN_TILE_DB) \
	  --report $(SCAN_TOP_REPORT) --tile-report $(SCAN_TILE_REPORT) --models $(SIM_MODELS) --work $(SIM_BUILD)/scan-top \
	  --timeout 6000

check-xprop: $(SIM_MODELS)
	$(SIM_RUN) tests/sim/check_xprop.py --level tile --netlist $(XPROP_TILE_NETLIST) \
	  --models $(SIM_MODELS) --work $(SIM_BUILD)/xprop-tile
	$(SIM_RUN) tests/sim/check_xprop.py --level top --netlist $(XPROP_TOP_NETLIST) --tile-netlist $(XPROP_TILE_NETLIST) \
	  --models $(SIM_MODELS) --work $(SIM_BUILD)/xprop-top

check-isolation: $(SIM_MODELS)
	$(SIM_RUN) tests/sim/check_isolation.py $(ISOLATION_SOURCE) --tile-ports $(XPROP_TILE_NETLIST) \
	  --models $(SIM_MODELS) --work $(SIM_BUILD)/isolation

# CASES
# Each bad input must fail its check with the message that names its fault.
SIM_CASES := $(SIM_BUILD)/cases

define sim_fails
	@mkdir -p $(SIM_CASES)
	@if $(SIM_RUN) $(2) > $(SIM_CASES)/$(1).log 2>&1; then \
	  echo "sim case $(1): passed, but it must fail"; exit 1; fi
	@grep -q '$(strip $(3))' $(SIM_CASES)/$(1).log \
	  || { echo "sim case $(1): failed without '$(strip $(3))'"; tail -5 $(SIM_CASES)/$(1).log; exit 1; }
	@echo "sim case $(1): failed, $(strip $(3))"
endef
comma := ,

SCAN_CASE = tests/sim/check_scan.py --level tile --models $(SIM_MODELS)
XPROP_CASE = tests/sim/check_xprop.py --level tile --models $(SIM_MODELS)
ISOLATION_CASE = tests/sim/check_isolation.py --tile-ports $(XPROP_TILE_NETLIST) --models $(SIM_MODELS)

# The damaged netlists are copies of ISOLATION_NETLIST made here, and never
# prerequisites, so that this target cannot start the flow.
check-sim-cases: $(SIM_MODELS)
	@mkdir -p $(SIM_CASES)
	sed '3s/^  /    /; 3s/$$/ QN/' tests/cases/scan_tile_broken_chains.txt > $(SIM_CASES)/scan_garbled.txt
	$(SIM_PYTHON) tests/sim/remove_clamp.py $(ISOLATION_NETLIST) $(SIM_CASES)/vlsu_top_open_idle.v \
	  'g_strip[5].u_clamp_sts_idle.'
	$(SIM_PYTHON) tests/sim/remove_clamp.py $(ISOLATION_NETLIST) $(SIM_CASES)/vlsu_top_open_data.v \
	  'g_strip[2].g_st_data[300].u_clamp.'
	$(call sim_fails,scan_broken_chains,$(SCAN_CASE) --netlist tests/cases/scan_tile_broken_chains.v \
	  --report tests/cases/scan_tile_broken_chains.txt --work $(SIM_CASES)/scan_broken_chains,\
	  FAIL chain 2: reported 3 flops$(comma) inverting; shifts as 2 flops not inverting)
	$(call sim_fails,scan_inverted_chain,$(SCAN_CASE) --netlist tests/cases/scan_tile_broken_chains.v \
	  --report tests/cases/scan_tile_broken_chains.txt --work $(SIM_CASES)/scan_inverted_chain,\
	  FAIL chain 3: reported 3 flops$(comma) inverting; shifts as 3 flops not inverting)
	$(call sim_fails,scan_garbled_report,$(SCAN_CASE) --netlist tests/cases/scan_tile_broken_chains.v \
	  --report $(SIM_CASES)/scan_garbled.txt --work $(SIM_CASES)/scan_garbled_report,ERROR .*:3: line not understood)
	$(call sim_fails,scan_missing_database,$(SCAN_CASE) --db $(SIM_CASES)/missing.odb \
	  --report $(SCAN_TILE_REPORT) --work $(SIM_CASES)/scan_missing_database,ERROR database .* is missing)
	$(call sim_fails,scan_time_out,$(SCAN_CASE) --db $(SCAN_TILE_DB) --report $(SCAN_TILE_REPORT) --timeout 1 \
	  --work $(SIM_CASES)/scan_time_out,ERROR .* timed out after 1 s)
	$(call sim_fails,xprop_unreset_idle,$(XPROP_CASE) --netlist tests/cases/xprop_tile_unreset_idle.v \
	  --work $(SIM_CASES)/xprop_unreset_idle,FAIL sts_idle unknown in 300 cycles)
	$(call sim_fails,xprop_missing_netlist,$(XPROP_CASE) --netlist $(SIM_CASES)/missing.v \
	  --work $(SIM_CASES)/xprop_missing_netlist,ERROR netlist .* is missing)
	$(call sim_fails,isolation_open_idle,$(ISOLATION_CASE) --netlist $(SIM_CASES)/vlsu_top_open_idle.v \
	  --work $(SIM_CASES)/isolation_open_idle,FAIL register .*pwr_vec_idle.* unknown)
	$(call sim_fails,isolation_open_data,$(ISOLATION_CASE) --netlist $(SIM_CASES)/vlsu_top_open_data.v \
	  --work $(SIM_CASES)/isolation_open_data,FAIL output mem_st_data unknown)
