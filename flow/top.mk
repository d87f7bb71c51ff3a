# Top flow of vlsu_top, from RTL to a placed database, with the eight tiles as
# hardened macros. Included by the top Makefile and run from the repository's root:
#
#   make top-place
#
# As in the tile flow, a stage is redone when the content of its inputs changes.
# Its stamp in build/vlsu_top/stamps/ holds the hash of its files and settings.

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/top

# SETTINGS
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
TOP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TOP_BUILD ?= build/vlsu_top
TOP_DESIGN ?= designs/vlsu_top.json
TOP_SDC ?= constraints/vlsu_top.sdc
TOP_SDC_FUNC ?= constraints/vlsu_top_func.sdc
TOP_SDC_SHIFT ?= constraints/vlsu_top_shift.sdc
TOP_TIMEOUT ?= 3h

# Eight threads in every tool run, so that runs repeat.
TOP_THREADS := 8

# Files of the top: the design description's list once it exists, else rtl/.
# The tile's own files stay in the list; synthesis keeps vlsu_tile a black box.
TOP_RTL ?= $(if $(wildcard $(TOP_DESIGN)),$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)),$(sort $(wildcard rtl/*.sv)))

# Threshold-voltage flavours. The first gives the flops and the tie cells.
TOP_VT ?= LVT RVT
TOP_SLVT_MAX_PCT ?= 32

# Synthesis
TOP_CLOCK_PS ?= 943
TOP_ABC_SCRIPT ?= flow/abc_delay.script
TOP_CLAMP_CELLS ?= *.u_clamp*.u_cell

# Tile abstract, from the routed tile and its SPEF
TOP_TILE_ODB ?= build/vlsu_tile/8_final.odb
TOP_TILE_SDC ?= constraints/vlsu_tile.sdc
TOP_TILE_CORNERS ?= SS TT FF

# Floorplan
TOP_CHANNEL_MIN ?= 4.0
TOP_SIDE_MARGIN ?= 4.0
TOP_BUMP_SIZE ?= 40.0
TOP_BUMP_MARGIN ?= 3.0
TOP_LANE_ROWS ?= 8
TOP_HALO_X ?= 0.5
TOP_HALO_ROWS ?= 1
TOP_CLAMP_ROWS ?= 4
TOP_TAP_DISTANCE ?= 25
TOP_CENTRE_MODULES ?= u_seq_front u_ring_station u_ring_sync u_pwr_ctrl u_ring_clk_mux \
  u_core_rst_sync u_ring_rst_sync u_iso_req_sync u_vec_rst_sync
TOP_FENCE_GAP_ROWS ?= 4
TOP_SLICE_ROWS ?= 60
TOP_SLICE_INSET ?= 8.0
TOP_CENTRE_WIDTH ?= 120.0
TOP_CENTRE_ROWS ?= 60

# Scan: chain index and clock port of each of the top's chains
TOP_SYNC_PATTERN ?= *sync.meta*
TOP_SCAN_CHAINS ?= 32:clk 33:ring_clk
TOP_SCAN_BIN ?= 10.0

# Pins
TOP_PIN_LAYER ?= M5
TOP_PIN_LAYER_CENTRE ?= M7
TOP_PIN_LENGTH ?= 0.4
TOP_PIN_SPACING_TRACKS ?= 2

# Power grid
TOP_M7_WIDTH ?= 0.288
TOP_M7_TILE_WIDTH ?= 0.544
TOP_M7_TILE_PITCH ?= 5.4
TOP_M8_WIDTH ?= 0.48
TOP_M8_SPACING ?= 0.04
TOP_M9_WIDTH ?= 1.6
TOP_M9_SPACING ?= 1.0
TOP_BUMP_PITCH_MAX ?= 80.0

# Placement
TOP_PLACE_DENSITY ?= 0.50
TOP_SIGNAL_LAYERS ?= M2-M7
# The trunk and the trees' upper nets run on M5 to M7. On M4 the router laid
# one trunk half in 4 um pieces on neighbouring tracks joined by M3 and M5 hops
# (run r23: 2,814 ohm against 1,492 for the same span in the other half).
TOP_CLOCK_LAYERS ?= M5-M7
TOP_LAYER_ADJUST ?= 0.25
# M2 and M3 keep a sixth of their tracks for global routing, so that the long
# strip crossings go up to M4 to M7 (a third to a quarter of M2's resistance).
TOP_LOW_LAYERS ?= M2 M3
TOP_LOW_LAYER_ADJUST ?= 0.85
TOP_HOLD_MARGIN ?= 10
TOP_TREE_MIN_LOADS ?= 1000
TOP_TREE_LEAF_LOADS ?= 24
TOP_TREE_REPEATER_UM ?= 80

# Clock tree. The tile's clk pin leads the top's registers by the tile's own
# insertion delay at SS (its views' figure), through pad stages ahead of each
# column's tap that the tile's clock gate does not pass.
TOP_CLOCK_BUFFER ?= BUFx12f_ASAP7_75t_L
TOP_CLOCK_REPEATER_UM ?= 80
TOP_CLOCK_CLUSTER_SIZE ?= 20
TOP_CLOCK_CLUSTER_DIAMETER ?= 40
# With the port-skew buffers of the tree step, 13 stages led by 258 to 262 ps at
# SS against the views' 248.4 ps (run r14), and lane_ld_ready missed setup into
# the tiles by 35.7 ps after the tree. 12 stages led by 242 to 246 ps (run r17).
# The views with the clk slew and the derates give 272.9 ps, but a stage more
# (about 16 ps at SS) would take lane_ld_ready's 6.4 ps of setup into the tiles
# (run r18), so the tiles stay that much late at SS.
TOP_TILE_INSERTION_PS ?= 273
TOP_CLOCK_PAD_STAGES ?= 12
# The data buses from the lane and memory ports take their hold buffers at the
# top, one or two for each of about 4,000 tile pins.
TOP_HOLD_BUFFER_PCT ?= 40

# Routing and repair on routed parasitics
TOP_ROUTE_ITERATIONS ?= 15
TOP_DETAIL_ROUTE_ITERATIONS ?= 64
TOP_SLEW_MARGIN ?= 30
TOP_SETUP_MARGIN ?= 10

# ECO on the routed database
TOP_ECO_HOLD_MARGIN ?= 3
TOP_ECO_SETUP_GUARD ?= 40
TOP_ECO_PASSES ?= 4
TOP_HOLD_TOUCH_MARGIN ?= 4

# Fill and GDS. The tile brings SLVT cells, so the GDS reads that flavour too.
TOP_TILE_GDS ?= build/vlsu_tile/8_final.gds
TOP_FINAL_TAGS ?= L R SL

# KIT FILES
TOP_VT_TAGS := $(patsubst %VT,%,$(TOP_VT))
top_libs = $(foreach vt,$(TOP_VT),\
  $(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
    $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
TOP_LIBS_SS := $(call top_libs,SS)
TOP_LIBS_TT := $(call top_libs,TT)
TOP_LIBS_FF := $(call top_libs,FF)
TOP_TECH_LEF := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS := $(foreach tag,$(TOP_VT_TAGS),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
TOP_PRIMARY_TAG := $(firstword $(TOP_VT_TAGS))
TOP_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_FILL_CELLS ?= $(foreach tag,$(TOP_VT_TAGS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(tag)))

TB := $(TOP_BUILD)

# Environment of every tool run
TOP_ENV = TOP_BUILD='$(TOP_BUILD)' TOP_SDC='$(TOP_SDC)' TOP_SDC_FUNC='$(TOP_SDC_FUNC)' TOP_SDC_SHIFT='$(TOP_SDC_SHIFT)' TOP_RTL='$(TOP_RTL)' \
  TOP_PLATFORM='$(TOP_PLATFORM)' TOP_VT='$(TOP_VT)' TOP_PRIMARY_TAG='$(TOP_PRIMARY_TAG)' \
  TOP_LIBS_SS='$(TOP_LIBS_SS)' TOP_LIBS_TT='$(TOP_LIBS_TT)' TOP_LIBS_FF='$(TOP_LIBS_FF)' \
  TOP_TECH_LEF='$(TOP_TECH_LEF)' TOP_CELL_LEFS='$(TOP_CELL_LEFS)' TOP_DONT_USE='$(TOP_DONT_USE)' \
  TOP_SLVT_MAX_PCT='$(TOP_SLVT_MAX_PCT)' TOP_CLAMP_CELLS='$(TOP_CLAMP_CELLS)' TOP_CLOCK_PS='$(TOP_CLOCK_PS)' TOP_ABC_SCRIPT='$(TOP_ABC_SCRIPT)' \
  TOP_TILE_ODB='$(TOP_TILE_ODB)' TOP_TILE_SDC='$(TOP_TILE_SDC)' \
  TOP_TILE_LEF='$(TB)/tile/vlsu_tile.lef' TOP_TILE_LIB_SS='$(TB)/tile/vlsu_tile_SS.lib' \
  TOP_TILE_LIB_TT='$(TB)/tile/vlsu_tile_TT.lib' TOP_TILE_LIB_FF='$(TB)/tile/vlsu_tile_FF.lib' \
  TOP_TILE_STRAPS='$(TB)/tile/vlsu_tile_straps.txt' TOP_CHANNEL_MIN='$(TOP_CHANNEL_MIN)' TOP_SIDE_MARGIN='$(TOP_SIDE_MARGIN)' TOP_BUMP_SIZE='$(TOP_BUMP_SIZE)' \
  TOP_BUMP_MARGIN='$(TOP_BUMP_MARGIN)' TOP_LANE_ROWS='$(TOP_LANE_ROWS)' TOP_HALO_X='$(TOP_HALO_X)' \
  TOP_HALO_ROWS='$(TOP_HALO_ROWS)' TOP_CLAMP_ROWS='$(TOP_CLAMP_ROWS)' \
  TOP_TAP_DISTANCE='$(TOP_TAP_DISTANCE)' TOP_CENTRE_MODULES='$(TOP_CENTRE_MODULES)' \
  TOP_FENCE_GAP_ROWS='$(TOP_FENCE_GAP_ROWS)' TOP_SLICE_ROWS='$(TOP_SLICE_ROWS)' TOP_SLICE_INSET='$(TOP_SLICE_INSET)' \
  TOP_CENTRE_WIDTH='$(TOP_CENTRE_WIDTH)' TOP_CENTRE_ROWS='$(TOP_CENTRE_ROWS)' \
  TOP_SYNC_PATTERN='$(TOP_SYNC_PATTERN)' TOP_SCAN_CHAINS='$(TOP_SCAN_CHAINS)' TOP_SCAN_BIN='$(TOP_SCAN_BIN)' \
  TOP_PIN_LAYER='$(TOP_PIN_LAYER)' TOP_PIN_LAYER_CENTRE='$(TOP_PIN_LAYER_CENTRE)' \
  TOP_PIN_LENGTH='$(TOP_PIN_LENGTH)' TOP_PIN_SPACING_TRACKS='$(TOP_PIN_SPACING_TRACKS)' \
  TOP_M7_WIDTH='$(TOP_M7_WIDTH)' \
  TOP_M7_TILE_WIDTH='$(TOP_M7_TILE_WIDTH)' TOP_M7_TILE_PITCH='$(TOP_M7_TILE_PITCH)' TOP_M8_WIDTH='$(TOP_M8_WIDTH)' \
  TOP_M8_SPACING='$(TOP_M8_SPACING)' TOP_M9_WIDTH='$(TOP_M9_WIDTH)' TOP_M9_SPACING='$(TOP_M9_SPACING)' \
  TOP_BUMP_PITCH_MAX='$(TOP_BUMP_PITCH_MAX)' \
  TOP_PLACE_DENSITY='$(TOP_PLACE_DENSITY)' TOP_SIGNAL_LAYERS='$(TOP_SIGNAL_LAYERS)' \
  TOP_CLOCK_LAYERS='$(TOP_CLOCK_LAYERS)' TOP_LAYER_ADJUST='$(TOP_LAYER_ADJUST)' TOP_LOW_LAYERS='$(TOP_LOW_LAYERS)' TOP_LOW_LAYER_ADJUST='$(TOP_LOW_LAYER_ADJUST)' TOP_HOLD_MARGIN='$(TOP_HOLD_MARGIN)' TOP_HOLD_BUFFER_PCT='$(TOP_HOLD_BUFFER_PCT)' \
  TOP_TREE_MIN_LOADS='$(TOP_TREE_MIN_LOADS)' TOP_TREE_LEAF_LOADS='$(TOP_TREE_LEAF_LOADS)' TOP_TREE_REPEATER_UM='$(TOP_TREE_REPEATER_UM)' \
  TOP_CLOCK_BUFFER='$(TOP_CLOCK_BUFFER)' TOP_CLOCK_REPEATER_UM='$(TOP_CLOCK_REPEATER_UM)' TOP_CLOCK_CLUSTER_SIZE='$(TOP_CLOCK_CLUSTER_SIZE)' \
  TOP_CLOCK_CLUSTER_DIAMETER='$(TOP_CLOCK_CLUSTER_DIAMETER)' TOP_TILE_INSERTION_PS='$(TOP_TILE_INSERTION_PS)' TOP_CLOCK_PAD_STAGES='$(TOP_CLOCK_PAD_STAGES)' \
  TOP_ROUTE_ITERATIONS='$(TOP_ROUTE_ITERATIONS)' TOP_DETAIL_ROUTE_ITERATIONS='$(TOP_DETAIL_ROUTE_ITERATIONS)' \
  TOP_SLEW_MARGIN='$(TOP_SLEW_MARGIN)' TOP_SETUP_MARGIN='$(TOP_SETUP_MARGIN)' TOP_ECO_HOLD_MARGIN='$(TOP_ECO_HOLD_MARGIN)' \
  TOP_ECO_SETUP_GUARD='$(TOP_ECO_SETUP_GUARD)' TOP_ECO_PASSES='$(TOP_ECO_PASSES)' TOP_HOLD_TOUCH_MARGIN='$(TOP_HOLD_TOUCH_MARGIN)' TOP_FILL_CELLS='$(TOP_FILL_CELLS)' \
  TOP_FINAL_TAGS='$(TOP_FINAL_TAGS)' \
  TOP_THREADS='$(TOP_THREADS)' OMP_NUM_THREADS=$(TOP_THREADS)

TOP_RUN = $(TOP_ENV) timeout $(TOP_TIMEOUT)
TOP_OPENROAD = $(TOP_RUN) openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
TOP_ODB_PYTHON = $(TOP_RUN) openroad -no_splash -exit -threads $(TOP_THREADS) -python
TOP_COMMON = $(TOP_FLOW_DIR)/../top.mk $(TOP_FLOW_DIR)/setup.tcl

# The stamp's date only moves when the hash of its stage's files and settings changes.
define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.files
	@{ sed 's/ .*//' $@.files; printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# Run one tool, keep its log, and show the log's end if it fails.
# $(1): log name, $(2): command
define top_run
	@$(2) > $(TB)/logs/$(1).log 2>&1 || { tail -30 $(TB)/logs/$(1).log; echo "$(1) failed"; exit 1; }
endef

# A stage whose incremental route notes a net for pin access runs again.
define top_run_noted
	@rm -f $(TB)/reports/$(3)_free_nets.txt
	@for try in 1 2 3 4 5 6; do \
	  if $(2) > $(TB)/logs/$(1).log 2>&1; then exit 0; fi; \
	  grep -q '^$(3): pin access, the stage runs again' $(TB)/logs/$(1).log \
	    || { tail -30 $(TB)/logs/$(1).log; echo "$(1) failed"; exit 1; }; \
	  grep '^$(3): pin access' $(TB)/logs/$(1).log; cp $(TB)/logs/$(1).log $(TB)/logs/$(1)_try$$try.log; \
	done; echo "$(1) failed: the route stopped for pin access in 6 tries"; exit 1
endef

TOP_SYNTH_SETTINGS = '$(TOP_VT)' '$(TOP_CLOCK_PS)' '$(TOP_DONT_USE)' '$(TOP_PLATFORM)' '$(TOP_SLVT_MAX_PCT)' \
  '$(TOP_CLAMP_CELLS)'
TOP_FLOORPLAN_SETTINGS = '$(TOP_CHANNEL_MIN)' '$(TOP_SIDE_MARGIN)' '$(TOP_BUMP_SIZE)' '$(TOP_BUMP_MARGIN)' \
  '$(TOP_LANE_ROWS)' '$(TOP_HALO_X)' '$(TOP_HALO_ROWS)' '$(TOP_CLAMP_ROWS)' '$(TOP_TAP_DISTANCE)' \
  '$(TOP_CENTRE_MODULES)' '$(TOP_FENCE_GAP_ROWS)' '$(TOP_SLICE_ROWS)' '$(TOP_SLICE_INSET)' '$(TOP_CENTRE_WIDTH)' \
  '$(TOP_CENTRE_ROWS)' '$(TOP_SYNC_PATTERN)' '$(TOP_PIN_LENGTH)'
TOP_PIN_SETTINGS = '$(TOP_M7_WIDTH)' '$(TOP_PIN_LAYER)' '$(TOP_PIN_LAYER_CENTRE)' '$(TOP_PIN_LENGTH)' '$(TOP_PIN_SPACING_TRACKS)'
TOP_PDN_SETTINGS = '$(TOP_M7_WIDTH)' '$(TOP_M7_TILE_WIDTH)' '$(TOP_M7_TILE_PITCH)' '$(TOP_M8_WIDTH)' '$(TOP_M8_SPACING)' \
  '$(TOP_M9_WIDTH)' '$(TOP_M9_SPACING)' '$(TOP_BUMP_SIZE)' '$(TOP_BUMP_PITCH_MAX)'
TOP_PLACE_SETTINGS = '$(TOP_SCAN_CHAINS)' '$(TOP_SCAN_BIN)' '$(TOP_TREE_MIN_LOADS)' '$(TOP_TREE_LEAF_LOADS)' '$(TOP_TREE_REPEATER_UM)' '$(TOP_CLAMP_CELLS)' '$(TOP_PLACE_DENSITY)' '$(TOP_SIGNAL_LAYERS)' '$(TOP_CLOCK_LAYERS)' '$(TOP_LAYER_ADJUST)' \
  '$(TOP_HOLD_MARGIN)' '$(TOP_LOW_LAYERS)' '$(TOP_LOW_LAYER_ADJUST)'

.SECONDARY: $(foreach corner,$(TOP_TILE_CORNERS),$(TB)/stamps/tile_lib_$(corner).sha)

TOP_CTS_SETTINGS = '$(TOP_CLOCK_BUFFER)' '$(TOP_CLOCK_REPEATER_UM)' '$(TOP_CLOCK_CLUSTER_SIZE)' '$(TOP_CLOCK_CLUSTER_DIAMETER)' \
  '$(TOP_TILE_INSERTION_PS)' '$(TOP_CLOCK_PAD_STAGES)' '$(TOP_HOLD_MARGIN)' '$(TOP_HOLD_BUFFER_PCT)'

.PHONY: top-synth top-abstract top-floorplan top-pins top-pdn top-place top-cts top-route top-eco top-hold top-final top-clean FORCE
FORCE:

# 1 SYNTH: Yosys (read_slang), vlsu_tile a black box, clamps and clock gates kept
top-synth: $(TB)/1_synth.v

$(TB)/stamps/1_synth.sha: FORCE
	$(call top_stamp,$(TOP_RTL) $(TOP_FLOW_DIR)/synth.tcl $(TOP_ABC_SCRIPT) $(TOP_FLOW_DIR)/synth_report.py,$(TOP_SYNTH_SETTINGS))

$(TB)/1_synth.v: $(TB)/stamps/1_synth.sha
	@mkdir -p $(TB)/logs $(TB)/reports $(TB)/lib
	@echo "top synth"
	$(call top_run,1_synth,$(TOP_RUN) yosys -q -c $(TOP_FLOW_DIR)/synth.tcl)
	@$(TOP_ENV) $(PYTHON_EXE) $(TOP_FLOW_DIR)/synth_report.py $(TB)/reports/synth_stat.json \
	  $(TB)/reports/synth_clamps.json $(TB)/reports/synth_summary.txt
	@mv $(TB)/1_synth.tmp.v $@

# 2 ABSTRACT: the tile's LEF and one Liberty view a corner, each in its own session
top-abstract: $(TB)/tile/vlsu_tile.lef $(foreach corner,$(TOP_TILE_CORNERS),$(TB)/tile/vlsu_tile_$(corner).lib)

$(TB)/stamps/tile_lef.sha: FORCE
	$(call top_stamp,$(TOP_TILE_ODB) $(TOP_FLOW_DIR)/abstract_lef.tcl,'$(TOP_TILE_ODB)')

$(TB)/tile/vlsu_tile.lef: $(TB)/stamps/tile_lef.sha
	@mkdir -p $(TB)/logs $(TB)/tile
	@echo "tile abstract: LEF from $(TOP_TILE_ODB)"
	$(call top_run,2_tile_lef,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/abstract_lef.tcl)
	@grep -E '^abstract' $(TB)/logs/2_tile_lef.log
	@mv $(TB)/tile/vlsu_tile_straps.txt.tmp $(TB)/tile/vlsu_tile_straps.txt
	@mv $@.tmp $@

$(TB)/stamps/tile_lib_%.sha: FORCE
	$(call top_stamp,$(TOP_TILE_ODB) $(TOP_TILE_SDC) $(TOP_FLOW_DIR)/abstract_lib.tcl $(TOP_FLOW_DIR)/setup.tcl,'$(TOP_TILE_ODB)' '$(TOP_PLATFORM)' '$*' '$(TILE_VT)' '$(TILE_ECO_VT)')

# The tile's ECO swaps in SLVT cells, which the top's own libraries leave out,
# and write_timing_model drops every arc through a cell that has no Liberty.
# The views therefore read the tile's libraries, as tile-views does.
$(TB)/tile/vlsu_tile_%.lib: TOP_LIBS_SS = $(TILE_LIBS_SS) $(TILE_ECO_LIBS_SS)
$(TB)/tile/vlsu_tile_%.lib: TOP_LIBS_TT = $(TILE_LIBS_TT) $(TILE_ECO_LIBS_TT)
$(TB)/tile/vlsu_tile_%.lib: TOP_LIBS_FF = $(TILE_LIBS_FF) $(TILE_ECO_LIBS_FF)

$(TB)/tile/vlsu_tile_%.lib: $(TB)/stamps/tile_lib_%.sha
	@mkdir -p $(TB)/logs $(TB)/tile
	@echo "tile abstract: $* Liberty"
	$(call top_run,2_tile_lib_$*,TOP_CORNER=$* $(TOP_OPENROAD) $(TOP_FLOW_DIR)/abstract_lib.tcl)
	@mv $@.tmp $@

# 3 FLOORPLAN: die from the tile's outline, tile row, rows, fences, taps, scan flops
top-floorplan: $(TB)/3_floorplan.odb

$(TB)/stamps/3_floorplan.sha: $(TB)/1_synth.v $(TB)/tile/vlsu_tile.lef FORCE
	$(call top_stamp,$(TB)/tile/vlsu_tile_straps.txt $(TOP_COMMON) $(TOP_FLOW_DIR)/floorplan.py $(TOP_FLOW_DIR)/scan.py,$(TOP_FLOORPLAN_SETTINGS))

$(TB)/3_floorplan.odb: $(TB)/stamps/3_floorplan.sha
	@echo "top floorplan"
	$(call top_run,3_1_floorplan,$(TOP_ODB_PYTHON) $(TOP_FLOW_DIR)/floorplan.py $(TB)/1_synth.v $(TB)/3_1_floorplan.odb)
	@grep -E '^(die|tile|strip|region|rows)' $(TB)/logs/3_1_floorplan.log
	@echo "top floorplan: scan flops"
	$(call top_run,3_2_scan_swap,$(TOP_ODB_PYTHON) $(TOP_FLOW_DIR)/scan.py swap $(TB)/3_1_floorplan.odb $@.tmp)
	@grep -E '^swap' $(TB)/logs/3_2_scan_swap.log
	@mv $@.tmp $@

# 4 PINS: memory and lane pins in line with the tiles' pins, control at the north centre
top-pins: $(TB)/4_pins.odb

$(TB)/stamps/4_pins.sha: $(TB)/3_floorplan.odb FORCE
	$(call top_stamp,$(TOP_COMMON) $(TOP_FLOW_DIR)/pins.py,$(TOP_PIN_SETTINGS))

$(TB)/4_pins.odb: $(TB)/stamps/4_pins.sha
	@echo "top pins"
	$(call top_run,4_pins,$(TOP_ODB_PYTHON) $(TOP_FLOW_DIR)/pins.py $(TB)/3_floorplan.odb $@.tmp)
	@grep -E '^pins' $(TB)/logs/4_pins.log
	@mv $@.tmp $@

# 5 PDN: VDD over the strip and channels, VDD_VEC over the tile row, bump map
top-pdn: $(TB)/5_pdn.odb

$(TB)/stamps/5_pdn.sha: $(TB)/4_pins.odb FORCE
	$(call top_stamp,$(TOP_COMMON) $(TOP_FLOW_DIR)/pdn.tcl $(TOP_FLOW_DIR)/bumps.py,$(TOP_PDN_SETTINGS))

$(TB)/5_pdn.odb: $(TB)/stamps/5_pdn.sha
	@echo "top pdn"
	$(call top_run,5_1_bumps,$(TOP_ODB_PYTHON) $(TOP_FLOW_DIR)/bumps.py map $(TB)/4_pins.odb $(TB)/bumps.csv)
	@grep -E '^bumps' $(TB)/logs/5_1_bumps.log
	$(call top_run,5_2_pdn,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/pdn.tcl)
	@grep -E '^pdn' $(TB)/logs/5_2_pdn.log
	$(call top_run,5_3_sources,$(TOP_ODB_PYTHON) $(TOP_FLOW_DIR)/bumps.py sources $@.tmp $(TB)/power_sources.toml)
	@grep -E '^bumps' $(TB)/logs/5_3_sources.log
	@mv $@.tmp $@

# 6 PLACE: port buffers, global placement, scan chains, fan-out trees, repair, detailed placement, global route
top-place: $(TB)/6_place.odb

$(TB)/stamps/6_place.sha: $(TB)/5_pdn.odb $(TB)/tile/vlsu_tile_SS.lib $(TB)/tile/vlsu_tile_FF.lib FORCE
	$(call top_stamp,$(TOP_SDC) $(wildcard constraints/vlsu_top_*.sdc) $(TOP_COMMON) $(TOP_FLOW_DIR)/global_place.tcl \
	  $(TOP_FLOW_DIR)/scan.py $(TOP_FLOW_DIR)/trees.py $(TOP_FLOW_DIR)/place.tcl $(TOP_FLOW_DIR)/place_check.tcl $(TOP_FLOW_DIR)/layout_image.tcl,$(TOP_PLACE_SETTINGS))

$(TB)/6_place.odb: $(TB)/stamps/6_place.sha
	@echo "top place: port buffers, global placement"
	$(call top_run,6_1_global_place,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/global_place.tcl)
	@grep -E '^band' $(TB)/logs/6_1_global_place.log
	@echo "top place: scan chains"
	$(call top_run,6_2_scan_stitch,$(TOP_ODB_PYTHON) $(TOP_FLOW_DIR)/scan.py stitch $(TB)/6_1_global_place.odb $(TB)/6_2_scan.odb)
	@grep -E '^chain' $(TB)/logs/6_2_scan_stitch.log
	@echo "top place: scan enable and reset trees"
	$(call top_run,6_3_trees,$(TOP_ODB_PYTHON) $(TOP_FLOW_DIR)/trees.py $(TB)/6_2_scan.odb $(TB)/6_3_trees.odb)
	@grep -E '^trees' $(TB)/logs/6_3_trees.log
	@echo "top place: repair, detailed placement, global route, timing"
	$(call top_run,6_4_place,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/place.tcl)
	$(call top_run,6_5_check,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/place_check.tcl)
	@grep -E '^check: (every|placement)' $(TB)/logs/6_5_check.log
	@cat $(TB)/reports/place_summary.txt
	$(call top_run,6_6_image,QT_QPA_PLATFORM=offscreen $(TOP_RUN) openroad -no_init -no_splash -exit \
	  -threads $(TOP_THREADS) -gui $(TOP_FLOW_DIR)/layout_image.tcl)
	@mv $(TB)/6_place.tmp.odb $@

# 7 CTS: clock trunk along the strip, trees under its taps, repair on the tree
top-cts: $(TB)/7_cts.odb

$(TB)/stamps/7_cts.sha: $(TB)/6_place.odb FORCE
	$(call top_stamp,$(TOP_SDC) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) constraints/vlsu_top_common.sdc $(TOP_COMMON) \
	  $(TOP_FLOW_DIR)/clock_trunk.py $(TOP_FLOW_DIR)/cts.tcl $(TOP_FLOW_DIR)/centre_tap.tcl $(TOP_FLOW_DIR)/shift_hold.tcl,$(TOP_CTS_SETTINGS))

$(TB)/7_cts.odb: $(TB)/stamps/7_cts.sha
	@echo "top cts: clock trunk"
	$(call top_run,7_1_trunk,$(TOP_ODB_PYTHON) $(TOP_FLOW_DIR)/clock_trunk.py $(TB)/6_place.odb $(TB)/7_1_trunk.odb \
	  $(TB)/clock_nets.txt)
	@grep -E '^trunk' $(TB)/logs/7_1_trunk.log
	@echo "top cts: trees, repair"
	$(call top_run,7_2_cts,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/cts.tcl)
	@grep -E '^cts' $(TB)/logs/7_2_cts.log
	@cat $(TB)/reports/cts_summary.txt $(TB)/reports/cts_tile_clock.txt
	@echo "top cts: hold in shift"
	$(call top_run,7_3_shift_hold,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/shift_hold.tcl)
	@grep -E '^shift' $(TB)/logs/7_3_shift_hold.log
	@mv $(TB)/7_cts.tmp.odb $@

# 8 ROUTE: global route, repair on its parasitics, antennas, detailed route
TOP_ROUTE_SETTINGS = '$(TOP_ROUTE_ITERATIONS)' '$(TOP_DETAIL_ROUTE_ITERATIONS)' '$(TOP_SLEW_MARGIN)' '$(TOP_SETUP_MARGIN)' \
  '$(TOP_HOLD_MARGIN)' '$(TOP_SIGNAL_LAYERS)' '$(TOP_CLOCK_LAYERS)' '$(TOP_LAYER_ADJUST)' '$(TOP_LOW_LAYERS)' \
  '$(TOP_LOW_LAYER_ADJUST)'

top-route: $(TB)/8_route.odb

$(TB)/stamps/8_1_global_route.sha: $(TB)/7_cts.odb FORCE
	$(call top_stamp,$(TOP_SDC) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) constraints/vlsu_top_common.sdc $(TOP_COMMON) \
	  $(TOP_FLOW_DIR)/route_repair.tcl $(TOP_FLOW_DIR)/centre_tap.tcl $(TOP_FLOW_DIR)/global_route.tcl,$(TOP_ROUTE_SETTINGS))

$(TB)/8_1_global_route.odb: $(TB)/stamps/8_1_global_route.sha
	@echo "top route: global route, repair"
	$(call top_run,8_1_route_repair,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/route_repair.tcl)
	@grep -E '^route' $(TB)/logs/8_1_route_repair.log
	$(call top_run,8_1_global_route,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/global_route.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(TB)/logs/8_1_global_route.log | tail -n 12 > $(TB)/reports/route_overflow.txt
	@grep -q '^Total' $(TB)/reports/route_overflow.txt || { echo "top route: no congestion table in the log"; rm -f $@; exit 1; }
	@cat $(TB)/reports/global_route_summary.txt $(TB)/reports/route_overflow.txt

$(TB)/stamps/8_route.sha: $(TB)/8_1_global_route.odb FORCE
	$(call top_stamp,$(TOP_COMMON) $(TOP_FLOW_DIR)/detail_route.tcl,$(TOP_ROUTE_SETTINGS))

$(TB)/8_route.odb: $(TB)/stamps/8_route.sha
	@echo "top route: detailed route"
	$(call top_run,8_2_detail_route,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/detail_route.tcl)
	@test -f $(TB)/reports/route_drc.rpt || { echo "top route: no DRC report"; rm -f $@; exit 1; }
	@markers=$$(grep -c '^violation type' $(TB)/reports/route_drc.rpt); \
	  echo "top route: $$markers DRC markers"; \
	  if [ "$$markers" -ne 0 ]; then echo "top route: the database is kept with its markers for sign-off's drc and routing checks"; fi

# 8 ECO: extraction of the routed database, hold by flavour swaps
TOP_ECO_SETTINGS = '$(TOP_ECO_HOLD_MARGIN)' '$(TOP_ECO_SETUP_GUARD)' '$(TOP_ECO_PASSES)'

top-eco: $(TB)/8_eco.odb

$(TB)/stamps/8_eco.sha: $(TB)/8_route.odb FORCE
	$(call top_stamp,$(TOP_SDC) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) constraints/vlsu_top_common.sdc $(TOP_COMMON) \
	  $(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/route_retry.tcl,$(TOP_ECO_SETTINGS))

$(TB)/8_eco.odb: $(TB)/stamps/8_eco.sha
	@echo "top eco: extraction, hold by flavour"
	$(call top_run_noted,8_3_eco,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/eco.tcl,eco)
	@grep -E '^eco' $(TB)/logs/8_3_eco.log

# 8 HOLD: buffers on the hold misses left after the ECO, on its extracted route
top-hold: $(TB)/8_hold.odb

$(TB)/stamps/8_hold.sha: $(TB)/8_eco.odb FORCE
	$(call top_stamp,$(TOP_SDC) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) constraints/vlsu_top_common.sdc $(TOP_COMMON) \
	  $(TOP_FLOW_DIR)/eco_hold.tcl $(TOP_FLOW_DIR)/route_retry.tcl,'$(TOP_HOLD_TOUCH_MARGIN)' '$(TOP_SETUP_MARGIN)')

$(TB)/8_hold.odb: $(TB)/stamps/8_hold.sha
	@echo "top hold: buffers on the extracted ECO route"
	$(call top_run_noted,8_4_hold,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/eco_hold.tcl,hold)
	@grep -E '^hold' $(TB)/logs/8_4_hold.log
	@mv $(TB)/8_hold.tmp.odb $@

# 9 FINAL: fill, database, netlist and DEF, extraction, timing, GDS with the tile's GDS merged
top-final: $(TB)/9_final.gds

$(TB)/stamps/9_final.sha: $(TB)/8_hold.odb FORCE
	$(call top_stamp,$(TOP_SDC_FUNC) $(TOP_COMMON) $(TOP_FLOW_DIR)/final.tcl $(TOP_FLOW_DIR)/stream.py $(TOP_TILE_GDS) \
	  $(TB)/tile/vlsu_tile.lef,'$(TOP_FILL_CELLS)' '$(TOP_FINAL_TAGS)' '$(TOP_PLATFORM)')

$(TB)/9_final.gds: $(TB)/stamps/9_final.sha
	@echo "top final: fill, extraction, timing"
	$(call top_run,9_1_final,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/final.tcl)
	@grep -E '^final' $(TB)/logs/9_1_final.log
	@echo "top final: GDS"
	$(call top_run,9_2_stream,$(TOP_ENV) $(PYTHON_EXE) $(TOP_FLOW_DIR)/stream.py $(TB)/9_final.def $(TOP_TILE_GDS) $@.tmp)
	@grep -E '^stream' $(TB)/logs/9_2_stream.log
	@mv $@.tmp $@
	@cat $(TB)/reports/final_summary.txt

top-clean:
	rm -rf $(TB)
