# Implementation flow of both levels

FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

include tools/flow_tools.mk

# libraries by corner, LVT first, macros last
vt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
    $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz))))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x64.lib
LIBS_SS := $(call vt_libs,SS) $(MACRO_LIBS)
LIBS_TT := $(call vt_libs,TT) $(MACRO_LIBS)
LIBS_FF := $(call vt_libs,FF) $(MACRO_LIBS)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeram_256x64.lef

# A stage is redone when the content of its sources changes, not their dates: each
# depends on a stamp that holds the checksums of its scripts, settings and RTL, and that
# is rewritten only when one of them changes. The databases of earlier stages are
# prerequisites as they are, since only a stage run writes them.
STAMPS = $(BUILD)/stamps
define content_stamp
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $(STAMPS)
	@md5sum $(2) > $$@.new && { cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@; }
endef
FORCE:
.PHONY: FORCE

# Keep out the flops without a scan twin (DFFHQx4, the set-reset and falling-edge ones),
# the scan flops and clock gates, which only the flow's scan swap and the RTL bring in,
# and the smallest cells, which crowd the pins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DH* DL*

# Layout may size the scan flops and clock gates, but never brings back a plain flop.
DONT_USE_LAYOUT := *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DH* DL*

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SS LIBS_TT LIBS_FF DONT_USE DONT_USE_LAYOUT PNR_HOOKS

RTL_DIR ?= rtl
RTL_COMMON := $(wildcard $(RTL_DIR)/common/*.sv)
RTL_CHAIN := $(wildcard $(RTL_DIR)/chain/*.sv)
RTL_TOP := $(wildcard $(RTL_DIR)/top/*.sv)

# synthesis of one level, in $(BUILD)/top unless an output folder is given:
# $(call synthesize,top,files,sdc,black boxes,resets,block views,output folder)
define synthesize
	@mkdir -p $(or $(7),$(BUILD)/$(1))
	@echo "synthesis of $(1) in $(or $(7),$(BUILD)/$(1))"
	@SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(or $(7),$(BUILD)/$(1)) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(LIBS_SS) $(6)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RESETS="$(5)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" \
	$(SYNTH_RUN) > $(or $(7),$(BUILD)/$(1))/synth.log 2>&1 || { tail -20 $(or $(7),$(BUILD)/$(1))/synth.log; exit 1; }
	cp $(3) $(or $(7),$(BUILD)/$(1))/synth.sdc
	cp $(basename $(basename $(3))).ports.sdc $(or $(7),$(BUILD)/$(1))/
	@grep -E "cells|area|slack" $(or $(7),$(BUILD)/$(1))/synth_results.txt || true
endef

# partition
CHAIN := $(BUILD)/ksme_chain
CHAIN_SDC := constraints/ksme_chain.func.sdc
CHAIN_SDC_ALL := $(wildcard constraints/ksme_chain.*.sdc)

synth-ksme_chain: $(CHAIN)/synth.v
$(eval $(call content_stamp,chain-synth,$(RTL_COMMON) $(RTL_CHAIN) $(CHAIN_SDC_ALL) tools/synth.tcl tools/flow_tools.mk))
$(CHAIN)/synth.v:  $(STAMPS)/chain-synth.md5
	$(call synthesize,ksme_chain,$(RTL_COMMON) $(RTL_CHAIN),$(CHAIN_SDC),,rst_n)

# The commit that a stage was built from, marked dirty when the sources differ from it.
# Each stage writes it beside its time, so that a layout's record can name its sources.
SOURCE_STATE := $(shell git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)

# one layout stage from the saved database of the one before:
# $(call pnr_stage,stage,block,corner,corners,label,variables)
define pnr_stage
	@echo "$(1)$(5) of $(2)"
	@mkdir -p $(BUILD)/$(2)/logs $(BUILD)/$(2)/reports
	@start=$$(date +%s); \
	FLOW_BLOCK=$(2) FLOW_DIR=$(BUILD)/$(2) FLOW_CORNER=$(or $(3),ss) FLOW_CORNERS="$(4)" $(6) \
	$(PNR_RUN) flow/$(2)/$(1).tcl > $(BUILD)/$(2)/logs/$(1)$(3)$(5).log 2>&1 \
	  || { tail -30 $(BUILD)/$(2)/logs/$(1)$(3)$(5).log; exit 1; }; \
	echo "$(1)$(3)$(5) $$(( $$(date +%s) - start )) s $(SOURCE_STATE)" >> $(BUILD)/$(2)/logs/times.txt; \
	tail -1 $(BUILD)/$(2)/logs/times.txt
endef

# The GDS is KLayout's merge of the final DEF with the cells' layouts, by the same script
# as the top's, which writes no dates, so that one layout always gives the same file. The
# SRAM macros have no layout, so their cells stay empty.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
define merge_gds
	@echo "gds of $(1)"
	@start=$$(date +%s); \
	python3 flow/kithara_sme/gds.py --def $(BUILD)/$(1)/final.def --top $(1) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(BUILD)/$(1)/final.gds \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/times.txt; \
	tail -1 $(BUILD)/$(1)/logs/times.txt
endef

floorplan-ksme_chain: $(CHAIN)/floorplan.odb
$(eval $(call content_stamp,chain-floorplan,$(CHAIN_SDC_ALL) flow/ksme_chain/setup.tcl flow/ksme_chain/floorplan.tcl $(wildcard flow/lib/*.tcl)))
$(CHAIN)/floorplan.odb: $(CHAIN)/synth.v $(STAMPS)/chain-floorplan.md5
	$(call pnr_stage,floorplan,ksme_chain)

# The placement target also writes the placed views, for trials of the top.
place-ksme_chain: $(CHAIN)/placed.odb $(CHAIN)/abstract_placed/ksme_chain.lef
$(eval $(call content_stamp,chain-place,flow/ksme_chain/place.tcl $(wildcard tools/hooks/place*.tcl)))
$(CHAIN)/placed.odb: $(CHAIN)/floorplan.odb $(STAMPS)/chain-place.md5
	$(call pnr_stage,place,ksme_chain)

# clock tree, repaired at every corner
STAGE_CORNERS := ss tt ff

clock-ksme_chain: $(CHAIN)/clock.odb
$(eval $(call content_stamp,chain-clock,flow/ksme_chain/clock.tcl))
$(CHAIN)/clock.odb: $(CHAIN)/placed.odb $(STAMPS)/chain-clock.md5
	$(call pnr_stage,clock,ksme_chain,,$(STAGE_CORNERS))

# global and detailed routing, antenna check and fill
route-ksme_chain: $(CHAIN)/routed.odb
$(eval $(call content_stamp,chain-route,flow/ksme_chain/route.tcl))
$(CHAIN)/routed.odb: $(CHAIN)/clock.odb $(STAMPS)/chain-route.md5
	$(call pnr_stage,route,ksme_chain,,$(STAGE_CORNERS))

# ECO on the extracted routes, where timing still misses
eco-ksme_chain: $(CHAIN)/eco.odb
$(eval $(call content_stamp,chain-eco,flow/ksme_chain/eco.tcl tools/hooks/check_extract.tcl))
$(CHAIN)/eco.odb: $(CHAIN)/routed.odb $(STAMPS)/chain-eco.md5
	$(call pnr_stage,eco,ksme_chain,,$(STAGE_CORNERS))

# final database, DEF, netlist and parasitics, and the timing of both modes
final-ksme_chain: $(CHAIN)/final.odb
$(eval $(call content_stamp,chain-final,flow/ksme_chain/final.tcl flow/ksme_chain/timing.tcl))
$(CHAIN)/final.odb: $(CHAIN)/eco.odb $(STAMPS)/chain-final.md5
	$(call pnr_stage,final,ksme_chain,,$(STAGE_CORNERS))
	$(call pnr_stage,timing,ksme_chain,,$(STAGE_CORNERS),func,FLOW_MODE=func)
	$(call pnr_stage,timing,ksme_chain,,$(STAGE_CORNERS),shift,FLOW_MODE=shift)

gds-ksme_chain: $(CHAIN)/final.gds
$(eval $(call content_stamp,chain-gds,flow/kithara_sme/gds.py))
$(CHAIN)/final.gds: $(CHAIN)/final.odb $(STAMPS)/chain-gds.md5
	$(call merge_gds,ksme_chain)

# the views of the final layout, each corner in a session of its own, so that no view
# takes another corner's delays; the top reads these
CHAIN_FINAL_VIEWS := $(CHAIN)/abstract/ksme_chain.lef $(CHAIN)/abstract/ksme_chain.sdc \
  $(foreach corner,ss tt ff,$(CHAIN)/abstract/ksme_chain_$(corner).lib $(CHAIN)/abstract/ksme_chain_$(corner).spef)
views-ksme_chain: $(CHAIN_FINAL_VIEWS)
$(eval $(call content_stamp,chain-views,flow/ksme_chain/abstract.tcl flow/ksme_chain/lef_cuts.py flow/lib/pins.tcl tools/hooks/abstract_lef.tcl))
$(CHAIN_FINAL_VIEWS) &: $(CHAIN)/final.odb $(STAMPS)/chain-views.md5
	$(call pnr_stage,abstract,ksme_chain,ss,,final,VIEW_STAGE=final)
	$(call pnr_stage,abstract,ksme_chain,tt,,final,VIEW_STAGE=final)
	$(call pnr_stage,abstract,ksme_chain,ff,,final,VIEW_STAGE=final)
	@touch $(CHAIN_FINAL_VIEWS)

# the partition from placement to its GDS and views, stopped by its own check
layout-ksme_chain: final-ksme_chain gds-ksme_chain views-ksme_chain flow-check-ksme_chain

# equivalence of the final netlist to the RTL, with the scan enable held off and the
# scan outputs left out
equiv-ksme_chain: $(CHAIN)/final.odb
	EQUIV_TOP=ksme_chain EQUIV_RTL="$(RTL_COMMON) $(RTL_CHAIN)" EQUIV_LIBS="$(LIBS_SS)" \
	EQUIV_NETLIST=$(CHAIN)/final.v EQUIV_DIR=$(CHAIN)/equiv EQUIV_STAGES=$(CHAIN)/stages \
	EQUIV_CLOCKS=clk EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVED_PORTS=scan_out $(EQUIV_RUN)

# The check must fail, as not equivalent, on a copy of the netlist whose first OR2 gate
# is an AND2.
equiv-bad-ksme_chain: $(CHAIN)/final.odb
	awk '!done && /^ +OR2x2_ASAP7_75t_R / { sub(/OR2x2/, "AND2x2"); done = 1 } { print }' $(CHAIN)/final.v > $(CHAIN)/mutant.v
	@status=0; EQUIV_TOP=ksme_chain EQUIV_RTL="$(RTL_COMMON) $(RTL_CHAIN)" EQUIV_LIBS="$(LIBS_SS)" \
	EQUIV_NETLIST=$(CHAIN)/mutant.v EQUIV_DIR=$(CHAIN)/equiv_bad EQUIV_STAGES=$(CHAIN)/stages \
	EQUIV_CLOCKS=clk EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVED_PORTS=scan_out $(EQUIV_RUN) > $(CHAIN)/logs/equiv_bad.log 2>&1 \
	  || status=$$?; \
	if [ $$status -eq 1 ]; then echo "the equivalence check failed on the changed gate, as it must"; \
	else tail -5 $(CHAIN)/logs/equiv_bad.log; echo "the equivalence check ended with $$status on a changed gate"; exit 1; fi

# views of the placed partition, for a trial of the top before the partition is
# routed (CHAIN_VIEWS=$(CHAIN)/abstract_placed)
abstract-ksme_chain: $(CHAIN)/abstract_placed/ksme_chain.lef
$(eval $(call content_stamp,chain-abstract,flow/ksme_chain/abstract.tcl tools/hooks/abstract_lef.tcl))
$(CHAIN)/abstract_placed/ksme_chain.lef: $(CHAIN)/placed.odb $(STAMPS)/chain-abstract.md5
	$(call pnr_stage,abstract,ksme_chain,ss)
	$(call pnr_stage,abstract,ksme_chain,tt)
	$(call pnr_stage,abstract,ksme_chain,ff)

# a script of your own on the partition's stages: make script-ksme_chain SCRIPT=file.tcl
script-ksme_chain:
	FLOW_BLOCK=ksme_chain FLOW_DIR=$(CHAIN) FLOW_CORNER=ss $(PNR_RUN) $(SCRIPT)

# floorplan and scan check on the placed partition, run in OpenROAD on the DEF
check-floorplan-ksme_chain:
	CHECK_DEF=$(CHAIN)/placed.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a copy of the placement whose tone_valid pin is moved to the south edge.
check-floorplan-bad-ksme_chain:
	awk '/^ *- tone_valid / { pin = 1 } pin && /FIXED/ { sub(/[0-9]+ \) N/, "16 ) N"); pin = 0 } { print }' \
	  $(CHAIN)/placed.def > $(CHAIN)/moved_pin.def
	@if CHECK_DEF=$(CHAIN)/moved_pin.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; then \
	  echo "the floorplan check passed a moved pin"; exit 1; \
	else echo "the floorplan check failed on the moved pin, as it must"; fi

# top level
TOP := $(BUILD)/kithara_sme
TOP_SDC := constraints/kithara_sme.func.sdc

.PHONY: synth-ksme_chain floorplan-ksme_chain place-ksme_chain clock-ksme_chain route-ksme_chain eco-ksme_chain \
  final-ksme_chain gds-ksme_chain views-ksme_chain layout-ksme_chain equiv-ksme_chain equiv-bad-ksme_chain abstract-ksme_chain check-floorplan-ksme_chain \
  check-floorplan-bad-ksme_chain script-ksme_chain synth-kithara_sme

-include flow/kithara_sme/block.mk
-include flow/kithara_sme_eco1/block.mk
