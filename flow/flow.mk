# Tile flow of vlsu_tile, from RTL to a routed database, its GDS and the views
# that the top reads. Included by the top Makefile and run from the
# repository's root:
#
#   make -f flow/flow.mk tile-final tile-views
#
# Every stage restarts from the database of the stage before. A stage is redone
# when the content of its inputs changes: scripts, settings, RTL, SDC and the
# previous stage's database are hashed into build/vlsu_tile/stamps/STAGE.sha,
# which is only rewritten when the hash differs.

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# SETTINGS
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
TILE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TILE_BUILD ?= build/vlsu_tile
TILE_DESIGN ?= designs/vlsu_tile.json
TILE_SDC ?= constraints/vlsu_tile.sdc
TILE_SDC_FUNC ?= constraints/vlsu_tile_func.sdc
TILE_THREADS ?= 8

# Files of the tile: the design description's list once it exists, else rtl/.
TILE_RTL ?= $(if $(wildcard $(TILE_DESIGN)),$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN)),$(sort $(wildcard rtl/*.sv)))

# Threshold-voltage flavours. The first gives the flops and the tie cells.
TILE_VT ?= LVT RVT
TILE_SLVT_MAX_PCT ?= 32

# Synthesis
TILE_CLOCK_PS ?= 943
TILE_ABC_SCRIPT ?= $(FLOW_DIR)/abc_delay.script

# Floorplan
TILE_UTILIZATION ?= 52
TILE_ASPECT ?= 2.0
TILE_CORE_MARGIN ?= 1.35

# Pins
TILE_PIN_LAYER ?= M5
TILE_PIN_LAYER_EXTRA ?= M3
TILE_PIN_SPACING_TRACKS ?= 2

# Power grid; the pin script keeps M5 pins off the strap tracks.
TILE_M5_STRAP_WIDTH ?= 0.12
TILE_M5_STRAP_SPACING ?= 0.072
TILE_M5_STRAP_PITCH ?= 5.4
TILE_M5_STRAP_OFFSET ?= 2.7
TILE_M6_STRAP_WIDTH ?= 0.16
TILE_M6_STRAP_SPACING ?= 0.096
TILE_M6_STRAP_PITCH ?= 5.4
TILE_M6_STRAP_OFFSET ?= 2.7

# Placement
TILE_PLACE_DENSITY ?= 0.62

# Slew margin of every repair_design: extraction reads long nets up to 36%
# slower than the global route's estimate (run r07).
TILE_SLEW_MARGIN ?= 30
TILE_SCAN_CHAINS ?= 4
TILE_SYNC_PATTERN ?= *u_*sync*.meta*

# Clock tree and repair; margins in ps
TILE_CLOCK_BUFFER ?= BUFx12_ASAP7_75t_$(TILE_PRIMARY_TAG)
TILE_CLOCK_CLUSTER_SIZE ?= 20
TILE_CLOCK_CLUSTER_DIAMETER ?= 40
TILE_SETUP_MARGIN ?= 10
TILE_HOLD_MARGIN ?= 15
TILE_HOLD_BUFFER_PCT ?= 30

# Routing layers
TILE_SIGNAL_LAYERS ?= M2-M6
TILE_CLOCK_LAYERS ?= M4-M6
TILE_LAYER_ADJUST ?= 0.25
TILE_ROUTE_ITERATIONS ?= 15
TILE_DETAIL_ROUTE_ITERATIONS ?= 64

# Timing ECO after routing: flavours that only swap cells in place
TILE_ECO_VT ?= SLVT
TILE_ECO_PASSES ?= 4
# Extraction after fill reads up to about 12 ps of setup and 15% of slew worse
# than the routed SPEF that the ECO times (run r08).
TILE_ECO_SETUP_MARGIN ?= 25
TILE_ECO_SLEW_PCT ?= 15

# Hold and setup of the flow-control inputs, between global and detailed
# routing. At the top the 5% derates on the long clock paths put a port's
# earliest data up to 60 ps ahead of the tile's mean at FF and take about 56 ps
# of lane_ld_ready's setup into the clock gates at SS (runs r18 and r19), more
# than the tile's own window leaves. Each input keeps its port buffer, which
# sign-off's electrical check asks for (run r19's tile failed it without), and
# each input's hold branches take delay chains where every path keeps the setup
# guard, away from the clock-gate enables. A routed tile can't take them: the
# router's incremental pass stops at a flop's SE pin without an access point.
# The hold target at FF is the tile's own: run r19's top lost 25 ps of
# lane_ld_ready's hold against it and about 35 ps of mem_ld_valid's.
# Cell delays are BUFx2_R's with 0.4 fF at 30 ps (FF) and 60 ps (SS).
TILE_EDGE_PORTS ?= lane_ld_ready[0] lane_ld_ready[1] lane_ld_ready[2] lane_ld_ready[3] mem_ld_valid
TILE_EDGE_HOLD_TARGET ?= 50
# The setup guard was 60 ps while the budgets left the top's derates out; with
# 450 and 550 ps carrying them (8801b1c) it is the ECO's 25 ps margin and 15 ps
# more for the step from global route to extraction.
TILE_EDGE_SETUP_GUARD ?= 40
TILE_EDGE_NET_GUARD ?= 90
TILE_EDGE_BUFFER ?= BUFx2_ASAP7_75t_R
TILE_EDGE_CELL_FF_PS ?= 13
TILE_EDGE_CELL_SS_PS ?= 32
TILE_EDGE_PASSES ?= 4

# Slew and clock-pin repair on the global route, before detailed routing. The
# rounds end when no pin is over the margin; clock pins are judged at SS on
# global-route estimates, where sign-off's 60 ps at TT read 59 ps (run r20).
TILE_FIX_SLEW_PCT ?= 25
TILE_FIX_ROUNDS ?= 3
TILE_FIX_CLOCK_SLEW_PS ?= 52

# Fill and views
TILE_FILL_CELLS ?= $(foreach tag,$(TILE_FINAL_TAGS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(tag)))
TILE_VIEW_CORNERS ?= SS TT FF
TILE_VIEWS ?= $(TILE_BUILD)/views

# KIT FILES
TILE_VT_TAGS := $(patsubst %VT,%,$(TILE_VT))
tile_libs = $(foreach vt,$(or $(2),$(TILE_VT)),\
  $(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
    $(TILE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
TILE_LIBS_SS := $(call tile_libs,SS)
TILE_LIBS_FF := $(call tile_libs,FF)
TILE_LIBS_TT := $(call tile_libs,TT)
TILE_ECO_VT_TAGS := $(patsubst %VT,%,$(TILE_ECO_VT))
TILE_ECO_LIBS_SS := $(call tile_libs,SS,$(TILE_ECO_VT))
TILE_ECO_LIBS_FF := $(call tile_libs,FF,$(TILE_ECO_VT))
TILE_ECO_LIBS_TT := $(call tile_libs,TT,$(TILE_ECO_VT))
TILE_ECO_LEFS := $(foreach tag,$(TILE_ECO_VT_TAGS),$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
TILE_FINAL_TAGS := $(TILE_VT_TAGS) $(TILE_ECO_VT_TAGS)
TILE_TECH_LEF := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef
TILE_CELL_LEFS := $(foreach tag,$(TILE_VT_TAGS),$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
TILE_PRIMARY_TAG := $(firstword $(TILE_VT_TAGS))
TILE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Environment of every tool run
TILE_ENV = TILE_BUILD='$(TILE_BUILD)' TILE_SDC='$(TILE_SDC)' TILE_RTL='$(TILE_RTL)' \
  TILE_PLATFORM='$(TILE_PLATFORM)' TILE_VT='$(TILE_VT)' TILE_PRIMARY_TAG='$(TILE_PRIMARY_TAG)' \
  TILE_LIBS_SS='$(TILE_LIBS_SS)' TILE_LIBS_FF='$(TILE_LIBS_FF)' \
  TILE_TECH_LEF='$(TILE_TECH_LEF)' TILE_CELL_LEFS='$(TILE_CELL_LEFS)' TILE_DONT_USE='$(TILE_DONT_USE)' \
  TILE_SLVT_MAX_PCT='$(TILE_SLVT_MAX_PCT)' TILE_CLOCK_PS='$(TILE_CLOCK_PS)' TILE_ABC_SCRIPT='$(TILE_ABC_SCRIPT)' \
  TILE_UTILIZATION='$(TILE_UTILIZATION)' TILE_ASPECT='$(TILE_ASPECT)' TILE_CORE_MARGIN='$(TILE_CORE_MARGIN)' \
  TILE_PIN_LAYER='$(TILE_PIN_LAYER)' TILE_PIN_LAYER_EXTRA='$(TILE_PIN_LAYER_EXTRA)' \
  TILE_PIN_SPACING_TRACKS='$(TILE_PIN_SPACING_TRACKS)' \
  TILE_M5_STRAP_WIDTH='$(TILE_M5_STRAP_WIDTH)' TILE_M5_STRAP_SPACING='$(TILE_M5_STRAP_SPACING)' \
  TILE_M5_STRAP_PITCH='$(TILE_M5_STRAP_PITCH)' TILE_M5_STRAP_OFFSET='$(TILE_M5_STRAP_OFFSET)' \
  TILE_M6_STRAP_WIDTH='$(TILE_M6_STRAP_WIDTH)' TILE_M6_STRAP_SPACING='$(TILE_M6_STRAP_SPACING)' \
  TILE_M6_STRAP_PITCH='$(TILE_M6_STRAP_PITCH)' TILE_M6_STRAP_OFFSET='$(TILE_M6_STRAP_OFFSET)' TILE_SLEW_MARGIN='$(TILE_SLEW_MARGIN)' \
  TILE_PLACE_DENSITY='$(TILE_PLACE_DENSITY)' TILE_SCAN_CHAINS='$(TILE_SCAN_CHAINS)' \
  TILE_SYNC_PATTERN='$(TILE_SYNC_PATTERN)' \
  TILE_SIGNAL_LAYERS='$(TILE_SIGNAL_LAYERS)' TILE_CLOCK_LAYERS='$(TILE_CLOCK_LAYERS)' \
  TILE_LAYER_ADJUST='$(TILE_LAYER_ADJUST)' TILE_ROUTE_ITERATIONS='$(TILE_ROUTE_ITERATIONS)' \
  TILE_SDC_FUNC='$(TILE_SDC_FUNC)' TILE_THREADS='$(TILE_THREADS)' \
  TILE_CLOCK_BUFFER='$(TILE_CLOCK_BUFFER)' TILE_CLOCK_CLUSTER_SIZE='$(TILE_CLOCK_CLUSTER_SIZE)' \
  TILE_CLOCK_CLUSTER_DIAMETER='$(TILE_CLOCK_CLUSTER_DIAMETER)' TILE_SETUP_MARGIN='$(TILE_SETUP_MARGIN)' \
  TILE_HOLD_MARGIN='$(TILE_HOLD_MARGIN)' TILE_HOLD_BUFFER_PCT='$(TILE_HOLD_BUFFER_PCT)' \
  TILE_DETAIL_ROUTE_ITERATIONS='$(TILE_DETAIL_ROUTE_ITERATIONS)' TILE_FILL_CELLS='$(TILE_FILL_CELLS)' \
  TILE_FINAL_TAGS='$(TILE_FINAL_TAGS)' TILE_ECO_LEFS='$(TILE_ECO_LEFS)' TILE_ECO_TAG='$(firstword $(TILE_ECO_VT_TAGS))' TILE_ECO_SETUP_MARGIN='$(TILE_ECO_SETUP_MARGIN)' TILE_ECO_SLEW_PCT='$(TILE_ECO_SLEW_PCT)' \
  TILE_ECO_PASSES='$(TILE_ECO_PASSES)' \
  TILE_EDGE_PORTS='$(TILE_EDGE_PORTS)' TILE_EDGE_HOLD_TARGET='$(TILE_EDGE_HOLD_TARGET)' \
  TILE_EDGE_SETUP_GUARD='$(TILE_EDGE_SETUP_GUARD)' TILE_EDGE_NET_GUARD='$(TILE_EDGE_NET_GUARD)' \
  TILE_EDGE_BUFFER='$(TILE_EDGE_BUFFER)' TILE_EDGE_CELL_FF_PS='$(TILE_EDGE_CELL_FF_PS)' \
  TILE_EDGE_CELL_SS_PS='$(TILE_EDGE_CELL_SS_PS)' TILE_EDGE_PASSES='$(TILE_EDGE_PASSES)' \
  TILE_ECO_LIBS_SS='$(TILE_ECO_LIBS_SS)' TILE_ECO_LIBS_FF='$(TILE_ECO_LIBS_FF)' \
  TILE_FIX_SLEW_PCT='$(TILE_FIX_SLEW_PCT)' TILE_FIX_ROUNDS='$(TILE_FIX_ROUNDS)' \
  TILE_FIX_CLOCK_SLEW_PS='$(TILE_FIX_CLOCK_SLEW_PS)' \
  OMP_NUM_THREADS=$(TILE_THREADS)

B := $(TILE_BUILD)
TILE_OPENROAD = $(TILE_ENV) openroad -no_init -no_splash -exit -threads $(TILE_THREADS)
TILE_ODB_PYTHON = $(TILE_ENV) openroad -no_splash -exit -threads $(TILE_THREADS) -python
TILE_COMMON = $(FLOW_DIR)/tile_setup.tcl
TILE_REPORT = $(FLOW_DIR)/tile_report.tcl
TILE_ECO = $(FLOW_DIR)/tile_eco.tcl

# A stamp holds the hash of its stage's files and settings. Its date only moves
# when that hash changes, so make compares contents, not dates.
define tile_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.files
	@{ sed 's/ .*//' $@.files; printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

TILE_SYNTH_SETTINGS = '$(TILE_VT)' '$(TILE_CLOCK_PS)' '$(TILE_DONT_USE)' '$(TILE_PLATFORM)'
TILE_FLOORPLAN_SETTINGS = '$(TILE_UTILIZATION)' '$(TILE_ASPECT)' '$(TILE_CORE_MARGIN)'
TILE_STRAP_SETTINGS = '$(TILE_M5_STRAP_WIDTH)' '$(TILE_M5_STRAP_SPACING)' '$(TILE_M5_STRAP_PITCH)' \
  '$(TILE_M5_STRAP_OFFSET)' '$(TILE_M6_STRAP_WIDTH)' '$(TILE_M6_STRAP_SPACING)' '$(TILE_M6_STRAP_PITCH)' \
  '$(TILE_M6_STRAP_OFFSET)'
TILE_PIN_SETTINGS = '$(TILE_PIN_LAYER)' '$(TILE_PIN_LAYER_EXTRA)' '$(TILE_PIN_SPACING_TRACKS)' $(TILE_STRAP_SETTINGS)
TILE_PLACE_SETTINGS = '$(TILE_PLACE_DENSITY)' '$(TILE_SLVT_MAX_PCT)' '$(TILE_SCAN_CHAINS)' '$(TILE_SYNC_PATTERN)' '$(TILE_SIGNAL_LAYERS)' \
  '$(TILE_CLOCK_LAYERS)' '$(TILE_LAYER_ADJUST)' '$(TILE_ROUTE_ITERATIONS)' '$(TILE_SDC)' '$(TILE_SDC_FUNC)' '$(TILE_SLEW_MARGIN)'
TILE_REPAIR_SETTINGS = '$(TILE_EDGE_PORTS)' '$(TILE_SLVT_MAX_PCT)' '$(TILE_SETUP_MARGIN)' '$(TILE_HOLD_MARGIN)' '$(TILE_HOLD_BUFFER_PCT)' \
  '$(TILE_SIGNAL_LAYERS)' '$(TILE_CLOCK_LAYERS)' '$(TILE_LAYER_ADJUST)' '$(TILE_SLEW_MARGIN)'
TILE_ROUTE_SETTINGS = $(TILE_REPAIR_SETTINGS) '$(TILE_ROUTE_ITERATIONS)' '$(TILE_DETAIL_ROUTE_ITERATIONS)'
TILE_ECO_SETTINGS = '$(TILE_ECO_VT)' '$(TILE_ECO_PASSES)' '$(TILE_ECO_SETUP_MARGIN)' '$(TILE_ECO_SLEW_PCT)' '$(TILE_SLVT_MAX_PCT)' '$(TILE_SDC_FUNC)' '$(TILE_PLATFORM)' \
  '$(TILE_EDGE_PORTS)' '$(TILE_EDGE_HOLD_TARGET)'
TILE_EDGE_SETTINGS = '$(TILE_EDGE_PORTS)' '$(TILE_EDGE_HOLD_TARGET)' '$(TILE_EDGE_SETUP_GUARD)' '$(TILE_EDGE_NET_GUARD)' \
  '$(TILE_EDGE_BUFFER)' '$(TILE_EDGE_CELL_FF_PS)' '$(TILE_EDGE_CELL_SS_PS)' '$(TILE_EDGE_PASSES)' \
  $(TILE_ROUTE_SETTINGS)
TILE_FIX_SETTINGS = '$(TILE_FIX_SLEW_PCT)' '$(TILE_FIX_ROUNDS)' '$(TILE_FIX_CLOCK_SLEW_PS)' $(TILE_ROUTE_SETTINGS)
TILE_FINAL_SETTINGS = '$(TILE_FILL_CELLS)' '$(TILE_VT)' '$(TILE_ECO_VT)' '$(TILE_PLATFORM)'
TILE_CTS_SETTINGS = '$(TILE_CLOCK_BUFFER)' '$(TILE_CLOCK_CLUSTER_SIZE)' '$(TILE_CLOCK_CLUSTER_DIAMETER)' $(TILE_REPAIR_SETTINGS)

.SECONDARY: $(foreach corner,$(TILE_VIEW_CORNERS),$(B)/stamps/views_lib_$(corner).sha)

.PHONY: tile-synth tile-floorplan tile-pins tile-pdn tile-global-place tile-place tile-cts tile-route tile-fix tile-eco tile-edge \
  tile-final tile-views tile-clean FORCE
FORCE:

# 1 SYNTH: Yosys (read_slang), SS libraries, DFFHQN flops, clock gates kept
tile-synth: $(B)/1_synth.v

$(B)/stamps/1_synth.sha: FORCE
	$(call tile_stamp,$(TILE_RTL) $(FLOW_DIR)/synth.tcl $(TILE_ABC_SCRIPT) $(FLOW_DIR)/synth_stats.py,$(TILE_SYNTH_SETTINGS))

$(B)/1_synth.v: $(B)/stamps/1_synth.sha
	@mkdir -p $(B)/logs $(B)/reports $(B)/lib
	@echo "synth: $(TILE_RTL)"
	@$(TILE_ENV) yosys -q -c $(FLOW_DIR)/synth.tcl -l $(B)/logs/1_synth.log
	@$(TILE_ENV) $(PYTHON_EXE) $(FLOW_DIR)/synth_stats.py $(B)/reports/synth_stat.json $(B)/synth.stats
	@mv $(B)/1_synth.tmp.v $@

# 2 FLOORPLAN: outline from the cell area, rows, tracks, taps, scan flops
tile-floorplan: $(B)/2_floorplan.odb

$(B)/stamps/2_floorplan.sha: $(B)/1_synth.v FORCE
	$(call tile_stamp,$(TILE_COMMON) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/outline.py $(FLOW_DIR)/scan.py,$(TILE_FLOORPLAN_SETTINGS))

$(B)/2_floorplan.odb: $(B)/stamps/2_floorplan.sha
	@echo "floorplan: outline, rows, tracks, taps"
	@$(TILE_ODB_PYTHON) $(FLOW_DIR)/outline.py $(B)/1_synth.v $(B)/outline.tcl > $(B)/logs/2_1_outline.log 2>&1 \
	  || { tail -20 $(B)/logs/2_1_outline.log; exit 1; }
	@grep -E '^outline' $(B)/logs/2_1_outline.log
	@$(TILE_OPENROAD) $(FLOW_DIR)/floorplan.tcl > $(B)/logs/2_2_floorplan.log 2>&1 \
	  || { tail -20 $(B)/logs/2_2_floorplan.log; exit 1; }
	@echo "floorplan: scan flops"
	@$(TILE_ODB_PYTHON) $(FLOW_DIR)/scan.py swap $(B)/2_2_floorplan.odb $@.tmp > $(B)/logs/2_3_scan_swap.log 2>&1 \
	  || { tail -20 $(B)/logs/2_3_scan_swap.log; exit 1; }
	@grep -E '^swap' $(B)/logs/2_3_scan_swap.log
	@mv $@.tmp $@

# 3 PINS: memory pins north in byte columns, lane pins south, control at north centre
tile-pins: $(B)/3_pins.odb

$(B)/stamps/3_pins.sha: $(B)/2_floorplan.odb FORCE
	$(call tile_stamp,$(TILE_COMMON) $(FLOW_DIR)/pins.py,$(TILE_PIN_SETTINGS))

$(B)/3_pins.odb: $(B)/stamps/3_pins.sha
	@echo "pins"
	@$(TILE_ODB_PYTHON) $(FLOW_DIR)/pins.py $(B)/2_floorplan.odb $@.tmp > $(B)/logs/3_pins.log 2>&1 \
	  || { tail -20 $(B)/logs/3_pins.log; exit 1; }
	@grep -E '^(edge|pins)' $(B)/logs/3_pins.log
	@mv $@.tmp $@

# 4 PDN: M1/M2 rails, M5 and narrow M6 straps, VDD and VSS pins on M6
tile-pdn: $(B)/4_pdn.odb

$(B)/stamps/4_pdn.sha: $(B)/3_pins.odb FORCE
	$(call tile_stamp,$(TILE_COMMON) $(FLOW_DIR)/pdn.tcl,$(TILE_STRAP_SETTINGS))

$(B)/4_pdn.odb: $(B)/stamps/4_pdn.sha
	@echo "pdn"
	@$(TILE_OPENROAD) $(FLOW_DIR)/pdn.tcl > $(B)/logs/4_pdn.log 2>&1 \
	  || { tail -20 $(B)/logs/4_pdn.log; exit 1; }

# 5 PLACE: global placement, scan stitch and scan enable tree, repair,
# detailed placement, global route for the congestion map and timing.
# tile-global-place stops after the placer and its checks (unconstrained
# endpoints, constraints that match nothing, open supply pins).
tile-global-place: $(B)/5_1_global_place.odb
tile-place: $(B)/5_place.odb

$(B)/stamps/5_1_global_place.sha: $(B)/4_pdn.odb FORCE
	$(call tile_stamp,$(TILE_SDC) $(TILE_COMMON) $(FLOW_DIR)/global_place.tcl,$(TILE_PLACE_SETTINGS))

$(B)/5_1_global_place.odb: $(B)/stamps/5_1_global_place.sha
	@echo "place: global placement"
	@$(TILE_OPENROAD) $(FLOW_DIR)/global_place.tcl > $(B)/logs/5_1_global_place.log 2>&1 \
	  || { tail -20 $(B)/logs/5_1_global_place.log; rm -f $@; exit 1; }
	@if grep -E "^\[WARNING STA-[0-9]+\] (port|pin|instance|net|clock|cell|lib cell) '.*' not found" \
	  $(B)/logs/5_1_global_place.log; then \
	  echo "place: a constraint matches nothing"; rm -f $@; exit 1; fi

$(B)/stamps/5_place.sha: $(B)/5_1_global_place.odb FORCE
	$(call tile_stamp,$(TILE_SDC) $(TILE_SDC_FUNC) $(TILE_COMMON) $(FLOW_DIR)/scan.py $(FLOW_DIR)/place.tcl \
	  $(FLOW_DIR)/layout_image.py,$(TILE_PLACE_SETTINGS))

$(B)/5_place.odb: $(B)/stamps/5_place.sha
	@echo "place: scan stitch"
	@$(TILE_ODB_PYTHON) $(FLOW_DIR)/scan.py stitch $(B)/5_1_global_place.odb $(B)/5_2_scan.odb \
	  > $(B)/logs/5_2_scan_stitch.log 2>&1 || { tail -20 $(B)/logs/5_2_scan_stitch.log; exit 1; }
	@grep -E '^(chain|scan enable)' $(B)/logs/5_2_scan_stitch.log
	@echo "place: repair, detailed placement, global route"
	@$(TILE_OPENROAD) $(FLOW_DIR)/place.tcl > $(B)/logs/5_3_place.log 2>&1 \
	  || { tail -20 $(B)/logs/5_3_place.log; rm -f $@; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(B)/logs/5_3_place.log > $(B)/reports/place_overflow.txt
	@grep -q '^Total' $(B)/reports/place_overflow.txt \
	  || { echo "place: no congestion table in the log"; rm -f $@; exit 1; }
	@$(TILE_ENV) $(PYTHON_EXE) $(FLOW_DIR)/layout_image.py $(B)/5_place.def $(B)/5_place.guide \
	  $(B)/reports/place_overflow.txt $(B)/reports/place_congestion.rpt \
	  $(B)/reports/place_layout.png $(B)/reports/place_congestion.png > $(B)/reports/place_hot_spot.txt \
	  || { rm -f $@; exit 1; }
	@cat $(B)/reports/place_summary.txt $(B)/reports/place_overflow.txt $(B)/reports/place_hot_spot.txt

# 6 CTS: BUFx12 tree from the north-centre clock pin, port budgets on the
# tree, setup and hold repair at SS and FF
tile-cts: $(B)/6_cts.odb

$(B)/stamps/6_cts.sha: $(B)/5_place.odb FORCE
	$(call tile_stamp,$(TILE_SDC) $(TILE_COMMON) $(TILE_REPORT) $(FLOW_DIR)/cts.tcl,$(TILE_CTS_SETTINGS))

$(B)/6_cts.odb: $(B)/stamps/6_cts.sha
	@echo "cts: clock tree, timing repair"
	@$(TILE_OPENROAD) $(FLOW_DIR)/cts.tcl > $(B)/logs/6_cts.log 2>&1 \
	  || { tail -20 $(B)/logs/6_cts.log; rm -f $@; exit 1; }
	@cat $(B)/reports/cts_summary.txt

# 7 ROUTE: global route, repair on its parasitics, antennas, then detailed
# route; markers are listed and the database is kept for sign-off to judge
tile-route: $(B)/7_route.odb

$(B)/stamps/7_1_global_route.sha: $(B)/6_cts.odb FORCE
	$(call tile_stamp,$(TILE_SDC) $(TILE_COMMON) $(TILE_REPORT) $(FLOW_DIR)/global_route.tcl,$(TILE_ROUTE_SETTINGS))

$(B)/7_1_global_route.odb: $(B)/stamps/7_1_global_route.sha
	@echo "route: global route, repair, antennas"
	@$(TILE_OPENROAD) $(FLOW_DIR)/global_route.tcl > $(B)/logs/7_1_global_route.log 2>&1 \
	  || { tail -20 $(B)/logs/7_1_global_route.log; rm -f $@; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(B)/logs/7_1_global_route.log | tail -n 10 \
	  > $(B)/reports/route_overflow.txt
	@grep -q '^Total' $(B)/reports/route_overflow.txt \
	  || { echo "route: no congestion table in the log"; rm -f $@; exit 1; }
	@cat $(B)/reports/global_route_summary.txt $(B)/reports/route_overflow.txt

# EDGE: the flow-control inputs' port buffers and delay chains on the globally
# routed tile, with an incremental global route
tile-edge: $(B)/7_edge.odb

$(B)/stamps/7_edge.sha: $(B)/7_1_global_route.odb FORCE
	$(call tile_stamp,$(TILE_SDC) $(TILE_COMMON) $(TILE_REPORT) $(FLOW_DIR)/edge_hold.tcl,$(TILE_EDGE_SETTINGS))

$(B)/7_edge.odb: $(B)/stamps/7_edge.sha
	@echo "edge: port buffers and delay chains on the flow-control inputs"
	@$(TILE_OPENROAD) $(FLOW_DIR)/edge_hold.tcl > $(B)/logs/7_1_edge.log 2>&1 \
	  || { tail -20 $(B)/logs/7_1_edge.log; rm -f $@; exit 1; }
	@grep -E '^edge' $(B)/logs/7_1_edge.log
	@cat $(B)/reports/edge_summary.txt

# FIX: slew repair rounds and clock-pin leaves on the global route, each with an
# incremental global route
tile-fix: $(B)/7_fix.odb

$(B)/stamps/7_fix.sha: $(B)/7_edge.odb FORCE
	$(call tile_stamp,$(TILE_SDC) $(TILE_COMMON) $(TILE_REPORT) $(FLOW_DIR)/route_fix.tcl,$(TILE_FIX_SETTINGS))

$(B)/7_fix.odb: $(B)/stamps/7_fix.sha
	@echo "fix: slew and clock pins on the global route"
	@$(TILE_OPENROAD) $(FLOW_DIR)/route_fix.tcl > $(B)/logs/7_1_fix.log 2>&1 \
	  || { tail -20 $(B)/logs/7_1_fix.log; rm -f $@; exit 1; }
	@grep -E '^fix' $(B)/logs/7_1_fix.log
	@cat $(B)/reports/fix_summary.txt

$(B)/stamps/7_route.sha: $(B)/7_fix.odb FORCE
	$(call tile_stamp,$(TILE_COMMON) $(FLOW_DIR)/detail_route.tcl,$(TILE_ROUTE_SETTINGS))

$(B)/7_route.odb: $(B)/stamps/7_route.sha
	@echo "route: detailed route"
	@$(TILE_OPENROAD) $(FLOW_DIR)/detail_route.tcl > $(B)/logs/7_2_detail_route.log 2>&1 \
	  || { tail -20 $(B)/logs/7_2_detail_route.log; rm -f $@; exit 1; }
	@test -f $(B)/reports/route_drc.rpt || { echo "route: no DRC report"; rm -f $@; exit 1; }
	@markers=$$(grep -c '^violation type' $(B)/reports/route_drc.rpt); \
	  echo "route: $$markers DRC markers"; \
	  if [ "$$markers" -ne 0 ]; then echo "route: the database is kept with its markers for sign-off's drc and routing checks"; fi

# LEAF: the fix stage's clock leaves below a buffer take their input from the
# net above, on the routed tile
tile-leaf: $(B)/7_leaf.odb

$(B)/stamps/7_leaf.sha: $(B)/7_route.odb FORCE
	$(call tile_stamp,$(TILE_COMMON) $(FLOW_DIR)/leaf_eco.tcl,$(TILE_ROUTE_SETTINGS))

$(B)/7_leaf.odb: $(B)/stamps/7_leaf.sha
	@echo "leaf: clock leaves from the net above, detailed route"
	@$(TILE_OPENROAD) $(FLOW_DIR)/leaf_eco.tcl > $(B)/logs/7_2_leaf.log 2>&1 \
	  || { tail -20 $(B)/logs/7_2_leaf.log; rm -f $@; exit 1; }
	@grep -E '^leaf' $(B)/logs/7_2_leaf.log
	@test -f $(B)/reports/leaf_drc.rpt || { echo "leaf: no DRC report"; rm -f $@; exit 1; }
	@markers=$$(grep -c '^violation type' $(B)/reports/leaf_drc.rpt); \
	  echo "leaf: $$markers DRC markers"; \
	  if [ "$$markers" -ne 0 ]; then echo "leaf: the database is kept with its markers for sign-off's drc and routing checks"; fi

# ECO: faster flavours swapped in place on the routed tile, by slack in the
# functional mode on extracted parasitics. Scan shift is timed at 10 ns in its
# own mode, so the flow SDC's scan_en paths at 943 ps are left out here.
tile-eco: $(B)/7_eco.odb

$(B)/stamps/7_eco.sha: $(B)/7_leaf.odb FORCE
	$(call tile_stamp,$(TILE_SDC) $(TILE_SDC_FUNC) $(TILE_COMMON) $(TILE_REPORT) $(TILE_ECO) $(FLOW_DIR)/extract.tcl \
	  $(FLOW_DIR)/eco.tcl,$(TILE_ECO_SETTINGS))

$(B)/7_eco.odb: $(B)/stamps/7_eco.sha
	@echo "eco: extraction, flavour swap"
	@TILE_EXTRACT_ODB=$(B)/7_leaf.odb TILE_EXTRACT_SPEF=$(B)/7_leaf.spef $(TILE_OPENROAD) $(FLOW_DIR)/extract.tcl \
	  > $(B)/logs/7_3_extract.log 2>&1 || { tail -20 $(B)/logs/7_3_extract.log; exit 1; }
	@$(TILE_ENV) TILE_SDC='$(TILE_SDC_FUNC)' openroad -no_init -no_splash -exit -threads $(TILE_THREADS) \
	  $(FLOW_DIR)/eco.tcl > $(B)/logs/7_4_eco.log 2>&1 || { tail -20 $(B)/logs/7_4_eco.log; rm -f $@; exit 1; }
	@grep -E '^eco' $(B)/logs/7_4_eco.log
	@cat $(B)/reports/eco_summary.txt

# 8 FINAL: fill, database and DEF, extraction, timing, GDS from the kit's cells
tile-final: $(B)/8_final.gds

$(B)/stamps/8_final.sha: $(B)/7_eco.odb FORCE
	$(call tile_stamp,$(TILE_SDC) $(TILE_COMMON) $(TILE_REPORT) $(TILE_ECO) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/stream.py,$(TILE_FINAL_SETTINGS))

$(B)/8_final.gds: $(B)/stamps/8_final.sha
	@echo "final: fill, extraction, timing"
	@$(TILE_OPENROAD) $(FLOW_DIR)/final.tcl > $(B)/logs/8_1_final.log 2>&1 \
	  || { tail -20 $(B)/logs/8_1_final.log; rm -f $(B)/8_final.odb; exit 1; }
	@grep -E '^final' $(B)/logs/8_1_final.log
	@echo "final: GDS"
	@$(TILE_ENV) $(PYTHON_EXE) $(FLOW_DIR)/stream.py $(B)/8_final.def $@.tmp > $(B)/logs/8_2_stream.log 2>&1 \
	  || { tail -20 $(B)/logs/8_2_stream.log; rm -f $@.tmp; exit 1; }
	@grep -E '^stream' $(B)/logs/8_2_stream.log
	@mv $@.tmp $@
	@cat $(B)/reports/final_summary.txt

# VIEWS: the top flow's abstract scripts on the routed tile, one corner a session
TILE_VIEW_ENV = TOP_BUILD='$(TILE_VIEWS)' TOP_THREADS='$(TILE_THREADS)' TOP_PLATFORM='$(TILE_PLATFORM)' \
  TOP_TILE_ODB='$(B)/8_final.odb' TOP_TILE_SDC='$(TILE_SDC)' \
  TOP_LIBS_SS='$(TILE_LIBS_SS) $(TILE_ECO_LIBS_SS)' TOP_LIBS_TT='$(TILE_LIBS_TT) $(TILE_ECO_LIBS_TT)' \
  TOP_LIBS_FF='$(TILE_LIBS_FF) $(TILE_ECO_LIBS_FF)'
TILE_VIEW_OPENROAD = $(TILE_VIEW_ENV) openroad -no_init -no_splash -exit -threads $(TILE_THREADS)

tile-views: $(TILE_VIEWS)/tile/vlsu_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/tile/vlsu_tile_$(corner).lib)

$(B)/stamps/views_lef.sha: $(B)/8_final.gds FORCE
	$(call tile_stamp,$(B)/8_final.odb $(FLOW_DIR)/top/abstract_lef.tcl $(FLOW_DIR)/top/setup.tcl,)

$(TILE_VIEWS)/tile/vlsu_tile.lef: $(B)/stamps/views_lef.sha
	@mkdir -p $(@D)
	@echo "views: abstract LEF"
	@$(TILE_VIEW_OPENROAD) $(FLOW_DIR)/top/abstract_lef.tcl > $(B)/logs/9_views_lef.log 2>&1 \
	  || { tail -20 $(B)/logs/9_views_lef.log; exit 1; }
	@grep -E '^abstract' $(B)/logs/9_views_lef.log
	@mv $(@D)/vlsu_tile_straps.txt.tmp $(@D)/vlsu_tile_straps.txt
	@mv $@.tmp $@

$(B)/stamps/views_lib_%.sha: $(B)/8_final.gds FORCE
	$(call tile_stamp,$(B)/8_final.odb $(B)/8_final.spef $(TILE_SDC) $(FLOW_DIR)/views.tcl \
	  $(FLOW_DIR)/top/abstract_lib.tcl $(FLOW_DIR)/top/setup.tcl,'$*')

$(TILE_VIEWS)/tile/vlsu_tile_%.lib: $(B)/stamps/views_lib_%.sha
	@mkdir -p $(@D)
	@echo "views: $* Liberty"
	@TOP_CORNER=$* $(TILE_VIEW_OPENROAD) $(FLOW_DIR)/views.tcl > $(B)/logs/9_views_lib_$*.log 2>&1 \
	  || { tail -20 $(B)/logs/9_views_lib_$*.log; exit 1; }
	@grep -E '^views' $(B)/logs/9_views_lib_$*.log
	@mv $@.tmp $@

tile-clean:
	rm -rf $(B)
