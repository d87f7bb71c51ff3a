# HAND-OFF VIEWS
# Included by the top Makefile, after flow/flow.mk and flow/top.mk. The views
# are built from each level's final files, which the flows make first:
#
#   make tile-final top-final handoff
#
# Another routed copy of a level can stand in through the HANDOFF_* names.

HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 2h
HANDOFF_CORNERS := SS TT FF

# FINAL FILES
HANDOFF_TILE_ODB ?= $(TILE_BUILD)/8_final.odb
HANDOFF_TILE_SPEF ?= $(TILE_BUILD)/8_final.spef
HANDOFF_TILE_GDS ?= $(TILE_BUILD)/8_final.gds
HANDOFF_TOP_ODB ?= $(TOP_BUILD)/9_final.odb
HANDOFF_TOP_SPEF ?= $(TOP_BUILD)/9_final.spef
HANDOFF_TOP_GDS ?= $(TOP_BUILD)/9_final.gds
HANDOFF_TOP_BUMPS ?= $(TOP_BUILD)/bumps.csv
# 0 for a top without its clock tree, whose clocks are then ideal
HANDOFF_TOP_PROPAGATED ?= 1

TILE_HANDOFF := $(HANDOFF)/vlsu_tile
TOP_HANDOFF := $(HANDOFF)/vlsu_top
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TILE_RUN := $(HANDOFF_WORK)/vlsu_tile

HANDOFF_TILE_SDCS := $(sort $(wildcard constraints/vlsu_tile*.sdc))
HANDOFF_TOP_SDCS := $(sort $(wildcard constraints/vlsu_top*.sdc))
HANDOFF_LEFS = $(TILE_TECH_LEF) $(sort $(TILE_CELL_LEFS) $(TILE_ECO_LEFS) $(TOP_CELL_LEFS))

HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON = timeout $(HANDOFF_TIMEOUT) openroad -no_splash -exit -threads $(HANDOFF_THREADS) -python
HANDOFF_UPF_CHECK = timeout 900 openroad -python -no_splash -exit -threads $(HANDOFF_THREADS) tests/upf/check_upf.py

# Run one tool with its log, show the log's end if it fails, else its result lines.
# A failed run leaves no part-written file in the hand-off.
# $(1): log name, $(2): command, $(3): pattern of the lines to show
define handoff_run
	@mkdir -p $(HANDOFF_WORK)/logs $(@D)
	@$(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/$(1).log; \
	  rm -f $(@D)/*.tmp $(@D)/*.body; echo "handoff: $(1) failed"; exit 1; }
	@grep -E '$(3)' $(HANDOFF_WORK)/logs/$(1).log
endef

define handoff_inputs
	@for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
endef

# FILES AND WHERE EACH COMES FROM
TILE_HANDOFF_ENTRIES = \
  $(TILE_HANDOFF)/vlsu_tile.gds=copy:$(HANDOFF_TILE_GDS) \
  $(TILE_HANDOFF)/vlsu_tile.spef=copy:$(HANDOFF_TILE_SPEF) \
  $(TILE_HANDOFF)/vlsu_tile.lef=flow/top/abstract_lef.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(TILE_HANDOFF)/vlsu_tile_$(corner).lib=flow/views.tcl) \
  $(TILE_HANDOFF)/vlsu_tile.v=flow/handoff/netlist.tcl \
  $(TILE_HANDOFF)/vlsu_tile_pwr.v=flow/handoff/netlist.tcl \
  $(TILE_HANDOFF)/vlsu_tile.upf=copy:upf/vlsu_tile.upf \
  $(TILE_HANDOFF)/vlsu_tile_pins.csv=flow/handoff/pin_order.py \
  $(TILE_HANDOFF)/vlsu_tile_scan.csv=flow/handoff/scan_order.py \
  $(foreach sdc,$(HANDOFF_TILE_SDCS),$(TILE_HANDOFF)/$(sdc)=copy:$(sdc))

TOP_HANDOFF_ENTRIES = \
  $(TOP_HANDOFF)/vlsu_top.gds=copy:$(HANDOFF_TOP_GDS) \
  $(TOP_HANDOFF)/vlsu_top.spef=copy:$(HANDOFF_TOP_SPEF) \
  $(TOP_HANDOFF)/vlsu_top.lef=flow/handoff/top_lef.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/vlsu_top_$(corner).lib=flow/handoff/top_lib.tcl) \
  $(TOP_HANDOFF)/vlsu_top.v=flow/handoff/netlist.tcl \
  $(TOP_HANDOFF)/vlsu_top_pwr.v=flow/handoff/netlist.tcl \
  $(TOP_HANDOFF)/vlsu_top.upf=flow/handoff/upf_band.py \
  $(TOP_HANDOFF)/vlsu_top_bumps.csv=flow/top/bumps.py \
  $(TOP_HANDOFF)/vlsu_top_pins.csv=flow/handoff/pin_order.py \
  $(TOP_HANDOFF)/vlsu_top_scan.csv=flow/handoff/scan_order.py \
  $(foreach sdc,$(HANDOFF_TOP_SDCS),$(TOP_HANDOFF)/$(sdc)=copy:$(sdc))

TILE_HANDOFF_FILES = $(foreach entry,$(TILE_HANDOFF_ENTRIES),$(firstword $(subst =, ,$(entry))))
TOP_HANDOFF_FILES = $(foreach entry,$(TOP_HANDOFF_ENTRIES),$(firstword $(subst =, ,$(entry))))

.PHONY: handoff handoff-tile handoff-top handoff-tile-views FORCE

# Each level's files are checked against its power intent, then listed with
# their sizes and hashes.
handoff: handoff-tile handoff-top
	$(HANDOFF_UPF_CHECK) --level tile --upf $(TILE_HANDOFF)/vlsu_tile.upf --netlist $(TILE_HANDOFF)/vlsu_tile.v \
	  --lef $(HANDOFF_LEFS) --abstract $(TILE_HANDOFF)/vlsu_tile.lef
	$(HANDOFF_UPF_CHECK) --level top --upf $(TOP_HANDOFF)/vlsu_top.upf --netlist $(TOP_HANDOFF)/vlsu_top.v \
	  --lef $(HANDOFF_LEFS) $(TILE_HANDOFF)/vlsu_tile.lef --abstract $(TOP_HANDOFF)/vlsu_top.lef --clamps '$(TOP_CLAMP_CELLS)'
	@$(PYTHON_EXE) flow/handoff/manifest.py $(HANDOFF)/manifest.txt $(TILE_HANDOFF),$(TOP_HANDOFF) $(TILE_HANDOFF_ENTRIES) $(TOP_HANDOFF_ENTRIES)

handoff-tile: $(TILE_HANDOFF_FILES)
handoff-top: $(TOP_HANDOFF_FILES)

# INPUTS
# A stamp holds the hash of a level's final files, so a level's views are
# redone when the files change, or when another copy stands in.
$(HANDOFF_WORK)/stamps/tile.sha: FORCE
	$(call handoff_inputs,$(HANDOFF_TILE_ODB) $(HANDOFF_TILE_SPEF) $(HANDOFF_TILE_GDS))
	$(call tile_stamp,$(HANDOFF_TILE_ODB) $(HANDOFF_TILE_SPEF) $(HANDOFF_TILE_GDS),'$(abspath $(HANDOFF_TILE_ODB))')

$(HANDOFF_WORK)/stamps/top.sha: FORCE
	$(call handoff_inputs,$(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_BUMPS))
	$(call tile_stamp,$(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_GDS),\
	  '$(abspath $(HANDOFF_TOP_ODB))' '$(HANDOFF_TOP_PROPAGATED)')

# TILE
# The tile flow's own view targets run on links to the final files, in a
# folder laid out as the flow's. -o keeps make from rebuilding the GDS there.
handoff-tile-views: $(HANDOFF_WORK)/stamps/tile.sha
	@mkdir -p $(HANDOFF_TILE_RUN)/logs
	@ln -sfn $(abspath $(HANDOFF_TILE_ODB)) $(HANDOFF_TILE_RUN)/8_final.odb
	@ln -sfn $(abspath $(HANDOFF_TILE_SPEF)) $(HANDOFF_TILE_RUN)/8_final.spef
	@ln -sfn $(abspath $(HANDOFF_TILE_GDS)) $(HANDOFF_TILE_RUN)/8_final.gds
	@$(MAKE) --no-print-directory -f flow/flow.mk tile-views TILE_BUILD=$(HANDOFF_TILE_RUN) \
	  TILE_VIEWS=$(HANDOFF_TILE_RUN)/views TILE_THREADS=$(HANDOFF_THREADS) -o $(HANDOFF_TILE_RUN)/8_final.gds

# Each copy takes a line that names its script, and keeps the view's date, so
# that the top's Liberty is redone only when the tile's changes.
$(TILE_HANDOFF)/vlsu_tile.lef: handoff-tile-views
	@mkdir -p $(@D)
	@{ echo "# Written by flow/top/abstract_lef.tcl (tile-views) from $(HANDOFF_TILE_ODB)."; \
	  cat $(HANDOFF_TILE_RUN)/views/tile/vlsu_tile.lef; } > $@.tmp
	@touch -r $(HANDOFF_TILE_RUN)/views/tile/vlsu_tile.lef $@.tmp
	@mv $@.tmp $@

$(TILE_HANDOFF)/vlsu_tile_%.lib: handoff-tile-views
	@mkdir -p $(@D)
	@{ echo "/* Written by flow/views.tcl (tile-views) from $(HANDOFF_TILE_ODB) at $*. */"; \
	  cat $(HANDOFF_TILE_RUN)/views/tile/vlsu_tile_$*.lib; } > $@.tmp
	@touch -r $(HANDOFF_TILE_RUN)/views/tile/vlsu_tile_$*.lib $@.tmp
	@mv $@.tmp $@

$(TILE_HANDOFF)/vlsu_tile.gds: $(HANDOFF_WORK)/stamps/tile.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_TILE_GDS) $@

$(TILE_HANDOFF)/vlsu_tile.spef: $(HANDOFF_WORK)/stamps/tile.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_TILE_SPEF) $@

$(TILE_HANDOFF)/vlsu_tile.v $(TILE_HANDOFF)/vlsu_tile_pwr.v &: $(HANDOFF_WORK)/stamps/tile.sha flow/handoff/netlist.tcl
	$(call handoff_run,tile_netlist,HANDOFF_ODB=$(HANDOFF_TILE_ODB) HANDOFF_NETLIST=$(TILE_HANDOFF)/vlsu_tile.v \
	  HANDOFF_PWR_NETLIST=$(TILE_HANDOFF)/vlsu_tile_pwr.v $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl,^netlist)

$(TILE_HANDOFF)/vlsu_tile_pins.csv: $(HANDOFF_WORK)/stamps/tile.sha flow/handoff/pin_order.py
	$(call handoff_run,tile_pins,$(HANDOFF_PYTHON) flow/handoff/pin_order.py $(HANDOFF_TILE_ODB) $@,^pins)

$(TILE_HANDOFF)/vlsu_tile_scan.csv: $(HANDOFF_WORK)/stamps/tile.sha flow/handoff/scan_order.py
	$(call handoff_run,tile_scan,$(HANDOFF_PYTHON) flow/handoff/scan_order.py $(HANDOFF_TILE_ODB) $@,^scan)

$(TILE_HANDOFF)/vlsu_tile.upf: upf/vlsu_tile.upf
	@mkdir -p $(@D)
	cp $< $@

$(TILE_HANDOFF)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# TOP
$(TOP_HANDOFF)/vlsu_top.gds: $(HANDOFF_WORK)/stamps/top.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_GDS) $@

$(TOP_HANDOFF)/vlsu_top.spef: $(HANDOFF_WORK)/stamps/top.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_SPEF) $@

$(TOP_HANDOFF)/vlsu_top.lef: $(HANDOFF_WORK)/stamps/top.sha flow/handoff/top_lef.tcl
	$(call handoff_run,top_lef,HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) flow/handoff/top_lef.tcl,^abstract)

# One corner a session, on the tile's Liberty of the same corner. The model as
# write_timing_model gives it stays in the work folder.
$(TOP_HANDOFF)/vlsu_top_%.lib: $(HANDOFF_WORK)/stamps/top.sha $(TILE_HANDOFF)/vlsu_tile_%.lib flow/handoff/top_lib.tcl \
  $(TOP_SDC) constraints/vlsu_top_common.sdc
	@mkdir -p $(HANDOFF_WORK)/top
	$(call handoff_run,top_lib_$*,HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) \
	  HANDOFF_LIB=$@ HANDOFF_MODEL=$(HANDOFF_WORK)/top/vlsu_top_$*_model.lib \
	  HANDOFF_SDC=$(TOP_SDC) HANDOFF_PROPAGATED=$(HANDOFF_TOP_PROPAGATED) \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) TOP_PLATFORM=$(TOP_PLATFORM) \
	  HANDOFF_LIBS='$(TOP_LIBS_$*) $(TILE_ECO_LIBS_$*) $(TILE_HANDOFF)/vlsu_tile_$*.lib' \
	  $(HANDOFF_OPENROAD) flow/handoff/top_lib.tcl,^views)

$(TOP_HANDOFF)/vlsu_top.v $(TOP_HANDOFF)/vlsu_top_pwr.v &: $(HANDOFF_WORK)/stamps/top.sha flow/handoff/netlist.tcl
	$(call handoff_run,top_netlist,HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_NETLIST=$(TOP_HANDOFF)/vlsu_top.v \
	  HANDOFF_PWR_NETLIST=$(TOP_HANDOFF)/vlsu_top_pwr.v $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl,^netlist)

$(TOP_HANDOFF)/vlsu_top.upf: $(HANDOFF_WORK)/stamps/top.sha upf/vlsu_top.upf flow/handoff/upf_band.py
	$(call handoff_run,top_upf,$(HANDOFF_PYTHON) flow/handoff/upf_band.py upf/vlsu_top.upf $(HANDOFF_TOP_ODB) $@,^upf)

# The map is drawn again from the final tiles, every time, and must be the
# one that the grid and the IR sources were built for.
$(TOP_HANDOFF)/vlsu_top_bumps.csv: $(HANDOFF_WORK)/stamps/top.sha flow/top/bumps.py FORCE
	$(call handoff_run,top_bumps,TOP_BUMP_SIZE=$(TOP_BUMP_SIZE) TOP_BUMP_PITCH_MAX=$(TOP_BUMP_PITCH_MAX) \
	  $(HANDOFF_PYTHON) flow/top/bumps.py map $(HANDOFF_TOP_ODB) $@.tmp,^bumps)
	@cmp -s $@.tmp $(HANDOFF_TOP_BUMPS) || { rm -f $@.tmp; \
	  echo "handoff: the tiles of $(HANDOFF_TOP_ODB) give other bumps than $(HANDOFF_TOP_BUMPS)"; exit 1; }
	@mv $@.tmp $@

$(TOP_HANDOFF)/vlsu_top_pins.csv: $(HANDOFF_WORK)/stamps/top.sha flow/handoff/pin_order.py
	$(call handoff_run,top_pins,$(HANDOFF_PYTHON) flow/handoff/pin_order.py $(HANDOFF_TOP_ODB) $@,^pins)

$(TOP_HANDOFF)/vlsu_top_scan.csv: $(HANDOFF_WORK)/stamps/top.sha $(TILE_HANDOFF)/vlsu_tile_scan.csv flow/handoff/scan_order.py
	$(call handoff_run,top_scan,$(HANDOFF_PYTHON) flow/handoff/scan_order.py $(HANDOFF_TOP_ODB) $@ \
	  --tile-order $(TILE_HANDOFF)/vlsu_tile_scan.csv,^scan)

$(TOP_HANDOFF)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
