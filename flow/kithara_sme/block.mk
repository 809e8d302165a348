# Kithara-SME top layout stages

TOP_PROVISIONAL := $(TOP)/provisional
TOP_STAGE_DEPS := flow/kithara_sme/setup.tcl $(wildcard flow/lib/*.tcl)

# The partition's abstract and its view at each corner: those of the final layout, or,
# for a trial, those of another folder given as CHAIN_VIEWS (the placed views in
# $(CHAIN)/abstract_placed, a copy, or the provisional ones in $(TOP_PROVISIONAL)).
CHAIN_VIEWS ?= $(CHAIN)/abstract
ifeq ($(CHAIN_VIEWS),$(TOP_PROVISIONAL))
CHAIN_LEF := $(TOP_PROVISIONAL)/ksme_chain.lef
CHAIN_LIB_SS := $(TOP_PROVISIONAL)/ksme_chain.lib
CHAIN_LIB_TT := $(CHAIN_LIB_SS)
CHAIN_LIB_FF := $(CHAIN_LIB_SS)
else
CHAIN_LEF := $(CHAIN_VIEWS)/ksme_chain.lef
CHAIN_LIB_SS := $(CHAIN_VIEWS)/ksme_chain_ss.lib
CHAIN_LIB_TT := $(CHAIN_VIEWS)/ksme_chain_tt.lib
CHAIN_LIB_FF := $(CHAIN_VIEWS)/ksme_chain_ff.lib
endif
CHAIN_LIB := $(CHAIN_LIB_SS)
export CHAIN_LEF CHAIN_LIB CHAIN_LIB_SS CHAIN_LIB_TT CHAIN_LIB_FF

# the partition's final layout, netlist and parasitics, from the same folder as the views
# where that holds them
CHAIN_LAYOUT ?= $(if $(wildcard $(CHAIN_VIEWS)/final.gds),$(CHAIN_VIEWS),$(CHAIN))

$(TOP_PROVISIONAL)/ksme_chain.lef $(TOP_PROVISIONAL)/ksme_chain.lib &: \
    flow/kithara_sme/provisional_abstract.py $(RTL_DIR)/chain/ksme_chain.sv
	python3 flow/kithara_sme/provisional_abstract.py --out $(TOP_PROVISIONAL)

# synthesis of the top, timed against the partition's SS view
synth-kithara_sme: $(TOP)/synth.v
$(eval $(call content_stamp,top-synth,$(RTL_COMMON) $(RTL_TOP) $(wildcard constraints/kithara_sme.*.sdc) tools/synth.tcl tools/flow_tools.mk))
$(TOP)/synth.v: $(CHAIN_LIB_SS) $(STAMPS)/top-synth.md5
	$(call synthesize,kithara_sme,$(RTL_COMMON) $(RTL_TOP),$(TOP_SDC),,rst_n ring_rst_n,$(CHAIN_LIB_SS))

floorplan-kithara_sme: $(TOP)/floorplan.odb
$(eval $(call content_stamp,top-floorplan,$(wildcard constraints/kithara_sme.*.sdc) flow/kithara_sme/floorplan.tcl $(TOP_STAGE_DEPS)))
$(TOP)/floorplan.odb: $(TOP)/synth.v $(CHAIN_LEF) $(CHAIN_LIB) $(STAMPS)/top-floorplan.md5
	$(call pnr_stage,floorplan,kithara_sme)

power-kithara_sme: $(TOP)/power.odb
$(eval $(call content_stamp,top-power,flow/kithara_sme/power.tcl $(TOP_STAGE_DEPS)))
$(TOP)/power.odb: $(TOP)/floorplan.odb $(STAMPS)/top-power.md5
	$(call pnr_stage,power,kithara_sme)

# Copy the bump feed points that the power stage wrote into the sign-off configuration.
power-sources-kithara_sme: $(TOP)/power.odb
	python3 scripts/power_sources.py --sources $(TOP)/power_sources.toml --config signoff/kithara_sme.toml

.PHONY: power-sources-kithara_sme

place-kithara_sme: $(TOP)/placed.odb $(TOP)/floorplan.png
$(eval $(call content_stamp,top-place,flow/kithara_sme/place.tcl $(TOP_STAGE_DEPS)))
$(TOP)/placed.odb: $(TOP)/power.odb $(STAMPS)/top-place.md5
	$(call pnr_stage,place,kithara_sme)

# picture of the placed floorplan, drawn by OpenROAD from the DEF
$(eval $(call content_stamp,top-image,flow/kithara_sme/image.tcl))
$(TOP)/floorplan.png: $(TOP)/placed.odb $(STAMPS)/top-image.md5
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP)/placed.def IMAGE_FILE=$@ \
	  openroad -gui -no_init -no_splash -threads $(FLOW_THREADS) flow/kithara_sme/image.tcl > $(TOP)/logs/image.log 2>&1 \
	  || { tail -20 $(TOP)/logs/image.log; exit 1; }

# H-tree, register and ring trees, balanced at SS
clock-kithara_sme: $(TOP)/clock.odb
$(eval $(call content_stamp,top-clock,flow/kithara_sme/clock.tcl $(TOP_STAGE_DEPS)))
$(TOP)/clock.odb: $(TOP)/placed.odb $(STAMPS)/top-clock.md5
	$(call pnr_stage,clock,kithara_sme)

# setup and hold repair on the built tree, at SS and FF together
TOP_CORNERS := ss ff
repair-kithara_sme: $(TOP)/repaired.odb
$(eval $(call content_stamp,top-repair,flow/kithara_sme/repair.tcl $(TOP_STAGE_DEPS)))
$(TOP)/repaired.odb: $(TOP)/clock.odb $(STAMPS)/top-repair.md5
	$(call pnr_stage,repair,kithara_sme,,$(TOP_CORNERS))

# global and detailed routing, fill and the final database, DEF and netlist
route-kithara_sme: $(TOP)/final.odb
$(eval $(call content_stamp,top-route,flow/kithara_sme/route.tcl $(TOP_STAGE_DEPS)))
$(TOP)/final.odb: $(TOP)/repaired.odb $(STAMPS)/top-route.md5
	$(call pnr_stage,route,kithara_sme,,$(TOP_CORNERS))

# Extract the routed top in OpenROAD, whose extractor also takes a layout with shorts,
# then time it at SS and FF.
$(eval $(call content_stamp,top-extract,flow/kithara_sme/extract.tcl))
$(TOP)/final.spef: $(TOP)/final.odb $(STAMPS)/top-extract.md5
	@echo "extraction of kithara_sme"
	@start=$$(date +%s); \
	FLOW_DIR=$(TOP) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/kithara_sme/extract.tcl \
	  > $(TOP)/logs/extract.log 2>&1 || { tail -20 $(TOP)/logs/extract.log; exit 1; }; \
	echo "extract $$(( $$(date +%s) - start )) s" >> $(TOP)/logs/times.txt

TOP_TIMING_REPORTS := $(TOP)/reports/timing_func.txt $(TOP)/reports/timing_shift.txt
timing-kithara_sme: $(TOP_TIMING_REPORTS)
$(eval $(call content_stamp,top-timing,flow/kithara_sme/timing.tcl))
$(TOP_TIMING_REPORTS) &: $(TOP)/final.spef $(STAMPS)/top-timing.md5
	$(call pnr_stage,timing,kithara_sme,,$(TOP_CORNERS),func,FLOW_MODE=func)
	$(call pnr_stage,timing,kithara_sme,,$(TOP_CORNERS),shift,FLOW_MODE=shift)

.PHONY: timing-kithara_sme

# GDS of the routed top with the kit's cells and the partition's layout. The fake
# memories, the CSI banks and those inside the partition, have no layout of their own.
TOP_GDS_ALLOW_EMPTY := fake.*
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds-kithara_sme: $(TOP)/final.gds
$(eval $(call content_stamp,top-gds,flow/kithara_sme/gds.py))
$(TOP)/final.gds: $(TOP)/final.odb $(CHAIN_LAYOUT)/final.gds $(STAMPS)/top-gds.md5
	python3 flow/kithara_sme/gds.py --def $(TOP)/final.def --top kithara_sme \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CHAIN_LEF) \
	  --gds $(CELL_GDS) $(CHAIN_LAYOUT)/final.gds --allow-empty '$(TOP_GDS_ALLOW_EMPTY)' --out $@ \
	  > $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	@tail -1 $(TOP)/logs/gds.log

# pictures of the routed top and partition for the documents, drawn by OpenROAD from the DEF
layout_image = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_LEFS="$(2)" IMAGE_FILE=$(3) IMAGE_RESOLUTION=$(4) \
  openroad -gui -no_init -no_splash -threads $(FLOW_THREADS) flow/kithara_sme/layout_image.tcl \
  > $(TOP)/logs/$(notdir $(3)).log 2>&1 || { tail -20 $(TOP)/logs/$(notdir $(3)).log; exit 1; }

images-kithara_sme: doc/images/kithara_sme.png doc/images/ksme_chain.png doc/images/kithara_sme_gds.png
doc/images/kithara_sme.png: $(TOP)/final.odb flow/kithara_sme/layout_image.tcl
	@mkdir -p doc/images
	$(call layout_image,$(TOP)/final.def,$(CHAIN_LEF),$@,0.6)
doc/images/ksme_chain.png: $(CHAIN_LAYOUT)/final.def flow/kithara_sme/layout_image.tcl
	@mkdir -p doc/images
	$(call layout_image,$(CHAIN_LAYOUT)/final.def,,$@,0.45)

# the merged GDS with the SRAMs and CSI banks drawn from their LEF sizes
PYTHON_EXE ?= python3
doc/images/kithara_sme_gds.png: $(TOP)/final.gds scripts/gds_image.py
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/gds_image.py --gds $(TOP)/final.gds --lef $(CHAIN_LEF) $(MACRO_LEFS) --out $@ --width 600

# the top from placement to its GDS, stopped by its own check
layout-kithara_sme: gds-kithara_sme flow-check-kithara_sme

.PHONY: gds-kithara_sme layout-kithara_sme images-kithara_sme

# clock figures of a stage at SS and FF, each corner in a session of its own:
# make clock-report-kithara_sme CLOCK_STAGE=clock
CLOCK_STAGE ?= final
export CLOCK_STAGE
clock-report-kithara_sme: $(if $(filter final,$(CLOCK_STAGE)),$(TOP)/final.spef)
	$(call pnr_stage,clock_report,kithara_sme,ss)
	$(call pnr_stage,clock_report,kithara_sme,ff)
	@cat $(TOP)/reports/clock_ss.txt $(TOP)/reports/clock_ff.txt

# the same figures over the flat design: the routed top with the routed partitions'
# netlist and parasitics in place of their view
clock-flat-kithara_sme: export CHAIN_DIR = $(CHAIN_LAYOUT)
clock-flat-kithara_sme: $(TOP)/final.spef $(CHAIN_LAYOUT)/final.v
	$(call pnr_stage,clock_flat,kithara_sme,ss)
	$(call pnr_stage,clock_flat,kithara_sme,ff)
	@cat $(TOP)/reports/clock_flat_ss.txt $(TOP)/reports/clock_flat_ff.txt

.PHONY: clock-kithara_sme repair-kithara_sme route-kithara_sme clock-report-kithara_sme clock-flat-kithara_sme

# a script of your own on the top's stages: make script-kithara_sme SCRIPT=file.tcl, with
# SCRIPT_DIR=folder to keep a trial's stages apart
script-kithara_sme:
	FLOW_BLOCK=kithara_sme FLOW_DIR=$(or $(SCRIPT_DIR),$(TOP)) FLOW_CORNER=ss $(PNR_RUN) $(SCRIPT)

.PHONY: synth-kithara_sme floorplan-kithara_sme power-kithara_sme place-kithara_sme script-kithara_sme

# floorplan check on the placed top, run in OpenROAD on the DEF
check-floorplan-kithara_sme:
	CHECK_DEF=$(TOP)/placed.def openroad -no_init -no_splash -exit flow/kithara_sme/check_floorplan.tcl

# The check must fail, on its partitions item, on a copy of the placement whose u_chain1
# is not mirrored.
check-floorplan-bad-kithara_sme:
	awk '/^ *- u_chain1 ksme_chain/ { sub(/\) FS/, ") N") } { print }' $(TOP)/placed.def > $(TOP)/unmirrored.def
	CHECK_DEF=$(TOP)/unmirrored.def openroad -no_init -no_splash -exit flow/kithara_sme/check_floorplan.tcl \
	  > $(TOP)/logs/check_unmirrored.log 2>&1; \
	if grep -q "^FAIL  partitions" $(TOP)/logs/check_unmirrored.log && grep -q "^floorplan check: .* failed" $(TOP)/logs/check_unmirrored.log; then \
	  echo "the floorplan check failed on the unmirrored partition, as it must"; \
	else tail -20 $(TOP)/logs/check_unmirrored.log; echo "the floorplan check passed an unmirrored partition"; exit 1; fi

.PHONY: check-floorplan-kithara_sme check-floorplan-bad-kithara_sme

# equivalence of the top's final netlist to its RTL, with the partitions as the cells of
# their view, the scan enable held off and the scan outputs left out
TOP_EQUIV = EQUIV_TOP=kithara_sme EQUIV_RTL="$(RTL_COMMON) $(RTL_TOP)" EQUIV_LIBS="$(LIBS_SS) $(CHAIN_LIB_SS)" \
  EQUIV_STAGES=$(if $(wildcard $(TOP)/stages),$(TOP)/stages) EQUIV_CLOCKS="clk ring_clk" \
  EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVED_PORTS=scan_out
equiv-kithara_sme: $(TOP)/final.odb
	$(TOP_EQUIV) EQUIV_NETLIST=$(TOP)/final.v EQUIV_DIR=$(TOP)/equiv $(EQUIV_RUN)

# The check must fail, as not equivalent, on a copy of the netlist whose first OR2 gate
# is an AND2.
equiv-bad-kithara_sme: $(TOP)/final.odb
	awk '!done && /^ +OR2x2_ASAP7_75t_R / { sub(/OR2x2/, "AND2x2"); done = 1 } { print }' $(TOP)/final.v > $(TOP)/mutant.v
	@status=0; $(TOP_EQUIV) EQUIV_NETLIST=$(TOP)/mutant.v EQUIV_DIR=$(TOP)/equiv_bad $(EQUIV_RUN) \
	  > $(TOP)/logs/equiv_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "the equivalence check failed on the changed gate, as it must"; \
	else tail -5 $(TOP)/logs/equiv_bad.log; echo "the equivalence check ended with $$status on a changed gate"; exit 1; fi

.PHONY: equiv-kithara_sme equiv-bad-kithara_sme
