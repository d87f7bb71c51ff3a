# STATIC DROP WITH THE TILES' POWER SPREAD OVER THEIR PINS
# Included by the top Makefile, after flow/top.mk.

IR_WORK := build/irchk
IR_TOP_OUT ?= build/signoff/vlsu_top
IR_TILE_OUT ?= build/signoff/vlsu_tile
IR_NETS ?= VDD VDD_VEC VSS
# The TT corner's supply, at which sign-off takes the drop.
IR_VOLTS ?= 0.7

IR_ENV = IR_ODB='$(IR_TOP_OUT)/layout/final.odb' IR_POWER='$(IR_TOP_OUT)/power/instances.tsv' \
  IR_TILE_REPORT='$(IR_TILE_OUT)/report.json' IR_LIMITS=signoff/vlsu_top.limits.toml \
  IR_PLATFORM='$(TOP_PLATFORM)' IR_TECH_LEF='$(TOP_TECH_LEF)' IR_SINK_LEF=tests/ir/ir_sink.lef \
  IR_SINK_LIB=tests/ir/ir_sink.lib IR_VOLTS='$(IR_VOLTS)'
IR_CHECK = timeout 3600 openroad -no_init -no_splash -exit -threads 4 tests/ir/check_ir_spread.tcl

.PHONY: check-ir-spread check-ir-spread-cases

check-ir-spread:
	$(IR_ENV) IR_SOURCES=signoff/vlsu_top_power.toml IR_NETS='$(IR_NETS)' IR_OUT=$(IR_WORK)/design $(IR_CHECK)

# CASES
# Each bad input must fail with the message that names its fault.
define ir_fails
	@mkdir -p $(IR_WORK)
	@if $(2) > $(IR_WORK)/$(1).log 2>&1; then echo "ir case $(1): passed, but it must fail"; exit 1; fi
	@grep -Eq '$(strip $(3))' $(IR_WORK)/$(1).log \
	  || { echo "ir case $(1): failed without '$(strip $(3))'"; tail -5 $(IR_WORK)/$(1).log; exit 1; }
	@echo "ir case $(1): failed, $$(grep -Em1 '$(strip $(3))' $(IR_WORK)/$(1).log)"
endef

# The first case feeds VSS at the west end's bump alone.
check-ir-spread-cases:
	@mkdir -p $(IR_WORK)
	@sed -E '/^VSS = /s/, \["M9", ([4-9][0-9]|[0-9]{3,})\.[0-9]+, [0-9.]+\]//g' signoff/vlsu_top_power.toml \
	  > $(IR_WORK)/west_vss_bump.toml
	$(call ir_fails,west_vss_bump,$(IR_ENV) IR_SOURCES=$(IR_WORK)/west_vss_bump.toml IR_NETS=VSS \
	  IR_OUT=$(IR_WORK)/west_vss_bump $(IR_CHECK),^ir VSS: FAIL)
	$(call ir_fails,missing_power,$(IR_ENV) IR_POWER=$(IR_WORK)/no_such_power.tsv \
	  IR_SOURCES=signoff/vlsu_top_power.toml IR_NETS=VSS IR_OUT=$(IR_WORK)/missing_power $(IR_CHECK),^ERROR .*no_such_power.tsv is missing)
