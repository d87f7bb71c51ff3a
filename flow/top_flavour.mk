# Last stage of the top's ECO, between the hold stage and the final stage:
# SLVT twins on the setup paths under the margin, with each corner timed in a
# session of its own as sign-off times it. Included after flow/top.mk.

# SETTINGS
TOP_ECO_VT ?= SLVT
TOP_FLAVOUR_MARGIN ?= 5

# KIT FILES
TOP_ECO_TAG := $(patsubst %VT,%,$(TOP_ECO_VT))
top_eco_libs = $(foreach group,AO_$(TOP_ECO_VT)_$(1)_nldm_211120.lib.gz INVBUF_$(TOP_ECO_VT)_$(1)_nldm_220122.lib.gz \
  OA_$(TOP_ECO_VT)_$(1)_nldm_211120.lib.gz SIMPLE_$(TOP_ECO_VT)_$(1)_nldm_211120.lib.gz SEQ_$(TOP_ECO_VT)_$(1)_nldm_220123.lib,\
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))
TOP_ECO_LIBS_SS := $(call top_eco_libs,SS)
TOP_ECO_LIBS_FF := $(call top_eco_libs,FF)
TOP_ECO_LEFS := $(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(TOP_ECO_TAG)_1x_220121a.lef

# The fill beside an SLVT cell takes its flavour.
TOP_FILL_CELLS += $(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(TOP_ECO_TAG))

TOP_ENV += TOP_ECO_TAG='$(TOP_ECO_TAG)' TOP_ECO_LEFS='$(TOP_ECO_LEFS)' TOP_ECO_LIBS_SS='$(TOP_ECO_LIBS_SS)' \
  TOP_ECO_LIBS_FF='$(TOP_ECO_LIBS_FF)' TOP_FLAVOUR_MARGIN='$(TOP_FLAVOUR_MARGIN)'

# 8 FLAVOUR
top-flavour: $(TB)/8_5_flavour.odb

$(TB)/stamps/8_5_flavour.sha: $(TB)/8_hold.odb FORCE
	$(call top_stamp,$(TOP_SDC) $(TOP_SDC_FUNC) constraints/vlsu_top_common.sdc $(TOP_COMMON) flow/top_flavour.mk \
	  $(TOP_FLOW_DIR)/eco_flavour.tcl $(TOP_FLOW_DIR)/eco_flavour_hold.tcl $(TB)/tile/vlsu_tile_SS.lib \
	  $(TB)/tile/vlsu_tile_FF.lib,'$(TOP_ECO_VT)' '$(TOP_FLAVOUR_MARGIN)' '$(TOP_ECO_HOLD_MARGIN)' '$(TOP_ECO_PASSES)')

$(TB)/8_5_flavour.odb: $(TB)/stamps/8_5_flavour.sha
	@echo "top flavour: SLVT on the last setup misses"
	$(call top_run,8_5_flavour,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/eco_flavour.tcl)
	$(call top_run,8_6_flavour_hold,$(TOP_OPENROAD) $(TOP_FLOW_DIR)/eco_flavour_hold.tcl)
	@grep -hE '^flavour' $(TB)/logs/8_5_flavour.log $(TB)/logs/8_6_flavour_hold.log
	@mv $(TB)/8_5_flavour.tmp.odb $@

# The final stage starts from this stage's database.
$(TB)/stamps/9_final.sha: $(TB)/8_5_flavour.odb flow/top_flavour.mk
