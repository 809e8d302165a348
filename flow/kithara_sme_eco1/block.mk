# Counter-read ECO on the routed top

ECO1 := $(BUILD)/kithara_sme_eco1
ECO1_SRC := $(ECO1)/src

# The patches in the order they must apply: the RTL change, then the bench's.
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch)

# Copy rtl/ and tb/ and apply every patch to the copy; a patch that does not apply
# cleanly stops the build.
ECO1_COPIED := $(RTL_COMMON) $(RTL_CHAIN) $(RTL_TOP) $(wildcard tb/*.sv tb/*.svh tb/*.mk tb/models/*)
$(eval $(call content_stamp,eco1-src,$(ECO1_PATCHES) $(ECO1_COPIED)))
$(ECO1_SRC)/patched: $(STAMPS)/eco1-src.md5
	@echo "patching a copy of rtl/ and tb/ in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb $(ECO1_SRC)/
	@for file in $(ECO1_PATCHES); do \
	  echo "applying $$file"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < $$file || exit 1; \
	done
	@if find $(ECO1_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects"; exit 1; fi
	@printf '%s\n' $(ECO1_PATCHES) > $@

patch-kithara_sme_eco1: $(ECO1_SRC)/patched

# synthesis of the patched top with the frozen top's settings
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_COMMON) $(RTL_TOP))
synth-kithara_sme_eco1: $(ECO1)/synth.v
$(eval $(call content_stamp,eco1-synth,$(wildcard constraints/kithara_sme.*.sdc) tools/synth.tcl tools/flow_tools.mk))
$(ECO1)/synth.v: $(ECO1_SRC)/patched $(CHAIN_LIB_SS) $(STAMPS)/eco1-synth.md5
	$(call synthesize,kithara_sme,$(ECO1_RTL),$(TOP_SDC),,rst_n ring_rst_n,$(CHAIN_LIB_SS),$(ECO1))

# The read patch in front of resp_rdata, synthesized alone with the frozen settings
ECO1_READ := $(ECO1)/read_patch
$(eval $(call content_stamp,eco1-read,flow/kithara_sme_eco1/read_patch.sv constraints/ksme_regs_read_patch.sdc tools/synth.tcl tools/flow_tools.mk))
$(ECO1_READ)/synth.v: $(STAMPS)/eco1-read.md5
	@mkdir -p $(ECO1_READ)
	@echo "synthesis of the read patch"
	@SYNTH_TOP=ksme_regs_read_patch SYNTH_OUT_DIR=$(ECO1_READ) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RESETS="" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_FILES=flow/kithara_sme_eco1/read_patch.sv \
	SYNTH_SDC=constraints/ksme_regs_read_patch.sdc SYNTH_BLACKBOXES="" \
	$(SYNTH_RUN) > $(ECO1_READ)/synth.log 2>&1 || { tail -20 $(ECO1_READ)/synth.log; exit 1; }
	@grep -E "cells|slack" $(ECO1_READ)/synth_results.txt || true

# Compare the patched netlist with the frozen layout's, register by register, and write
# the cells that the new and changed registers need, as data for the layout script: the
# new registers' cones from the patched synthesis, and the read patch in front of the
# changed registers' frozen next state.
logic-kithara_sme_eco1: $(ECO1)/patch.tcl
$(eval $(call content_stamp,eco1-logic,flow/kithara_sme_eco1/logic_patch.py flow/kithara_sme_eco1/read_patch.json scripts/scan_chains.py))
$(ECO1)/patch.tcl: $(ECO1)/synth.v $(ECO1_READ)/synth.v $(TOP)/final.odb $(STAMPS)/eco1-logic.md5
	@mkdir -p $(ECO1)/reports $(ECO1)/logs
	@echo "logic patch of kithara_sme_eco1"
	@start=$$(date +%s); \
	python3 flow/kithara_sme_eco1/logic_patch.py --frozen $(TOP)/final.v --patched $(ECO1)/synth.v \
	  --front flow/kithara_sme_eco1/read_patch.json --front-netlist $(ECO1_READ)/synth.v \
	  --top kithara_sme --liberty $(LIBS_SS) $(CHAIN_LIB_SS) --prefix eco1 --out $@ \
	  --report $(ECO1)/reports/logic_patch.txt > $(ECO1)/logs/logic_patch.log 2>&1 \
	  || { tail -20 $(ECO1)/logs/logic_patch.log; exit 1; }; \
	echo "logic_patch $$(( $$(date +%s) - start )) s" >> $(ECO1)/logs/times.txt; \
	grep "^logic patch: " $(ECO1)/logs/logic_patch.log | tail -4

# The patch must stop on a patched netlist that has lost a register of the frozen one,
# here u_regs.dec_valid under another name.
logic-bad-kithara_sme_eco1: $(ECO1)/synth.v $(TOP)/final.odb
	sed 's/u_regs\.dec_valid\$$/u_regs.dec_valid_renamed$$/' $(ECO1)/synth.v > $(ECO1)/renamed_register.v
	@if python3 flow/kithara_sme_eco1/logic_patch.py --frozen $(TOP)/final.v --patched $(ECO1)/renamed_register.v \
	    --top kithara_sme --liberty $(LIBS_SS) $(CHAIN_LIB_SS) --prefix eco1 --out $(ECO1)/logs/patch_bad.tcl \
	    --report $(ECO1)/logs/patch_bad.txt > $(ECO1)/logs/logic_bad.log 2>&1; then \
	  echo "the logic patch took a netlist without u_regs.dec_valid"; exit 1; \
	elif grep -q "registers of the frozen netlist are gone" $(ECO1)/logs/logic_bad.log; then \
	  tail -1 $(ECO1)/logs/logic_bad.log; echo "the logic patch stopped on the lost register, as it must"; \
	else tail -5 $(ECO1)/logs/logic_bad.log; echo "the logic patch stopped for another reason"; exit 1; fi

# The patch must also stop on a read patch whose map swaps the low and high capture flags
# (tests/cases/eco1_read_patch_swapped.json), which gives the wrong next state.
logic-front-bad-kithara_sme_eco1: $(ECO1)/synth.v $(ECO1_READ)/synth.v $(TOP)/final.odb
	@if python3 flow/kithara_sme_eco1/logic_patch.py --frozen $(TOP)/final.v --patched $(ECO1)/synth.v \
	    --front tests/cases/eco1_read_patch_swapped.json --front-netlist $(ECO1_READ)/synth.v \
	    --top kithara_sme --liberty $(LIBS_SS) $(CHAIN_LIB_SS) --prefix eco1 --out $(ECO1)/logs/patch_front_bad.tcl \
	    --report $(ECO1)/logs/patch_front_bad.txt > $(ECO1)/logs/logic_front_bad.log 2>&1; then \
	  echo "the logic patch took a read patch with swapped capture flags"; exit 1; \
	elif grep -q "is not the patched next state" $(ECO1)/logs/logic_front_bad.log; then \
	  tail -1 $(ECO1)/logs/logic_front_bad.log; echo "the logic patch stopped on the wrong read patch, as it must"; \
	else tail -5 $(ECO1)/logs/logic_front_bad.log; echo "the logic patch stopped for another reason"; exit 1; fi

.PHONY: patch-kithara_sme_eco1 synth-kithara_sme_eco1 logic-kithara_sme_eco1 logic-bad-kithara_sme_eco1 \
  logic-front-bad-kithara_sme_eco1

# The ECO on the frozen top's routed database: the patch's cells, a clock leaf of their
# own, placement in windows of freed fillers, repair on the patch, scan, and routing of
# the touched nets with every other net's wires held.
# The ECO keeps the frozen top's port budgets: its timing reports, its flow check and
# its hand-off views count them from the registers that the frozen top's layout picked,
# which the constraints read from ECO1_REFERENCES (written by scripts/port_references.py).
# The ECO stage itself keeps the top's own pick on its placement estimate: its repair
# changes only the patch, whose paths run between registers.
ECO1_SCRIPTS := $(addprefix flow/kithara_sme_eco1/,setup.tcl eco.tcl logic.tcl clock.tcl place.tcl repair.tcl fill.tcl scan.tcl)
ECO1_REFERENCES := constraints/kithara_sme_eco1.references.tcl
ECO1_PORTS := PORT_REFERENCES=$(CURDIR)/$(ECO1_REFERENCES)
eco-kithara_sme_eco1: $(ECO1)/final.odb
$(eval $(call content_stamp,eco1-eco,$(ECO1_SCRIPTS) $(TOP_STAGE_DEPS)))
$(ECO1)/final.odb: $(ECO1)/patch.tcl $(TOP)/final.odb $(STAMPS)/eco1-eco.md5
	$(call pnr_stage,eco,kithara_sme_eco1,,$(TOP_CORNERS),,ECO_FROZEN_DIR=$(TOP))

# Compare the wires of every net with the frozen layout's. The H-tree's nets and the nets
# into the partitions must keep theirs.
ECO1_WIRES = python3 flow/kithara_sme_eco1/compare_wires.py --touched $(ECO1)/touched_nets.txt \
  --held-rule htree_rule --held-master ksme_chain
wires-kithara_sme_eco1: $(ECO1)/reports/wires.txt
$(eval $(call content_stamp,eco1-wires,flow/kithara_sme_eco1/compare_wires.py))
$(ECO1)/reports/wires.txt: $(ECO1)/final.odb $(STAMPS)/eco1-wires.md5
	@start=$$(date +%s); \
	$(ECO1_WIRES) --crossing $(ECO1)/crossing_nets.txt --before $(TOP)/final.def --after $(ECO1)/final.def --report $@.new > $(ECO1)/logs/wires.log 2>&1 \
	  || { tail -20 $(ECO1)/logs/wires.log; exit 1; }; \
	echo "wires $$(( $$(date +%s) - start )) s" >> $(ECO1)/logs/times.txt
	@mv $@.new $@
	@grep "^wires: " $(ECO1)/logs/wires.log

# The comparison must fail on a copy of the frozen DEF whose first H-tree net has lost
# the first segment of its wire.
wires-bad-kithara_sme_eco1: $(ECO1)/final.odb
	awk '/^ *- / { net = $$2 } /NONDEFAULTRULE htree_rule/ && !done { held = net } \
	  !done && held != "" && net == held && /NEW / { sub(/NEW [^(]*\([^)]*\)[^N]*/, ""); done = 1 } { print }' \
	  $(TOP)/final.def > $(ECO1)/cut_htree.def
	@if $(ECO1_WIRES) --before $(TOP)/final.def --after $(ECO1)/cut_htree.def --report $(ECO1)/logs/wires_bad.txt \
	    > $(ECO1)/logs/wires_bad.log 2>&1; then \
	  tail -12 $(ECO1)/logs/wires_bad.log; echo "the wire comparison passed a changed H-tree net"; exit 1; \
	else grep "held net changed" $(ECO1)/logs/wires_bad.log; echo "the wire comparison failed on the changed H-tree net, as it must"; fi

# Extract the ECO layout as the top's is extracted, then time both modes at SS and FF.
$(eval $(call content_stamp,eco1-extract,flow/kithara_sme/extract.tcl))
$(ECO1)/final.spef: $(ECO1)/final.odb $(STAMPS)/eco1-extract.md5
	@echo "extraction of kithara_sme_eco1"
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO1) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/kithara_sme/extract.tcl \
	  > $(ECO1)/logs/extract.log 2>&1 || { tail -20 $(ECO1)/logs/extract.log; exit 1; }; \
	echo "extract $$(( $$(date +%s) - start )) s" >> $(ECO1)/logs/times.txt

ECO1_TIMING := $(foreach mode,func shift,$(ECO1)/reports/timing_eco1_$(mode).txt)
timing-kithara_sme_eco1: $(ECO1_TIMING)
$(eval $(call content_stamp,eco1-timing,flow/kithara_sme_eco1/timing.tcl $(ECO1_REFERENCES)))
$(ECO1_TIMING) &: $(ECO1)/final.spef $(STAMPS)/eco1-timing.md5
	$(call pnr_stage,timing,kithara_sme_eco1,,$(TOP_CORNERS),func,FLOW_MODE=func TIMING_DIR=$(ECO1) TIMING_TAG=eco1 $(ECO1_PORTS) ECO_FROZEN_DIR=$(TOP))
	$(call pnr_stage,timing,kithara_sme_eco1,,$(TOP_CORNERS),shift,FLOW_MODE=shift TIMING_DIR=$(ECO1) TIMING_TAG=eco1 $(ECO1_PORTS) ECO_FROZEN_DIR=$(TOP))

# the same figures on the frozen layout, for the record
timing-frozen-kithara_sme_eco1: $(ECO1)/patch.tcl $(TOP)/final.spef $(ECO1_REFERENCES)
	$(call pnr_stage,timing,kithara_sme_eco1,,$(TOP_CORNERS),frozen_func,FLOW_MODE=func TIMING_DIR=$(TOP) TIMING_TAG=frozen $(ECO1_PORTS) ECO_FROZEN_DIR=$(TOP))
	$(call pnr_stage,timing,kithara_sme_eco1,,$(TOP_CORNERS),frozen_shift,FLOW_MODE=shift TIMING_DIR=$(TOP) TIMING_TAG=frozen $(ECO1_PORTS) ECO_FROZEN_DIR=$(TOP))

# the new clock leaf against the counters' leaf, each corner in a session of its own
clock-report-kithara_sme_eco1: $(ECO1)/final.spef flow/kithara_sme_eco1/clock_report.tcl $(ECO1_REFERENCES)
	$(call pnr_stage,clock_report,kithara_sme_eco1,ss,,,$(ECO1_PORTS) ECO_FROZEN_DIR=$(TOP))
	$(call pnr_stage,clock_report,kithara_sme_eco1,ff,,,$(ECO1_PORTS) ECO_FROZEN_DIR=$(TOP))
	@cat $(ECO1)/reports/clock_leaf_ss.txt $(ECO1)/reports/clock_leaf_ff.txt

# GDS of the ECO layout, merged as the top's
$(eval $(call content_stamp,eco1-gds,flow/kithara_sme/gds.py))
$(ECO1)/final.gds: $(ECO1)/final.odb $(CHAIN_LAYOUT)/final.gds $(STAMPS)/eco1-gds.md5
	@echo "gds of kithara_sme_eco1"
	@start=$$(date +%s); \
	python3 flow/kithara_sme/gds.py --def $(ECO1)/final.def --top kithara_sme \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CHAIN_LEF) \
	  --gds $(CELL_GDS) $(CHAIN_LAYOUT)/final.gds --allow-empty '$(TOP_GDS_ALLOW_EMPTY)' --out $@ \
	  > $(ECO1)/logs/gds.log 2>&1 || { tail -20 $(ECO1)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(ECO1)/logs/times.txt
	@tail -1 $(ECO1)/logs/gds.log
gds-kithara_sme_eco1: $(ECO1)/final.gds

# the ECO from the patched copy to its GDS, the timing reports and the wire comparison
layout-kithara_sme_eco1: $(ECO1)/final.gds $(ECO1_TIMING) $(ECO1)/reports/wires.txt

# equivalence of the ECO's final netlist to the patched RTL, as the top's
equiv-kithara_sme_eco1: $(ECO1)/final.odb
	$(TOP_EQUIV) EQUIV_RTL="$(ECO1_RTL)" EQUIV_STAGES=$(if $(wildcard $(ECO1)/stages),$(ECO1)/stages) \
	  EQUIV_NETLIST=$(ECO1)/final.v EQUIV_DIR=$(ECO1)/equiv $(EQUIV_RUN)

.PHONY: eco-kithara_sme_eco1 wires-kithara_sme_eco1 wires-bad-kithara_sme_eco1 \
  timing-kithara_sme_eco1 timing-frozen-kithara_sme_eco1 clock-report-kithara_sme_eco1 gds-kithara_sme_eco1 \
  layout-kithara_sme_eco1 equiv-kithara_sme_eco1

# The same check must fail on a copy of the ECO's netlist whose first OR2 gate of the
# patch is an AND2. The patch feeds only registers, and with the registers free the
# checker finds the difference without a trace to a port, so it ends with no answer (2)
# rather than not equivalent (1): either counts only where the log names a difference.
equiv-bad-kithara_sme_eco1: $(ECO1)/final.odb
	awk '!done && /^ +OR2x2_ASAP7_75t_[A-Z]+ eco1_gate_/ { sub(/OR2x2/, "AND2x2"); done = 1 } { print }' \
	  $(ECO1)/final.v > $(ECO1)/mutant.v
	@status=0; $(TOP_EQUIV) EQUIV_RTL="$(ECO1_RTL)" EQUIV_STAGES=$(if $(wildcard $(ECO1)/stages),$(ECO1)/stages) \
	  EQUIV_NETLIST=$(ECO1)/mutant.v EQUIV_DIR=$(ECO1)/equiv_bad $(EQUIV_RUN) > $(ECO1)/logs/equiv_bad.log 2>&1 \
	  || status=$$?; \
	if { [ $$status -eq 1 ] || [ $$status -eq 2 ]; } && grep -q "$(EQUIV_DIFFERENCE_LINE)" $(ECO1)/logs/equiv_bad.log; then \
	  echo "the equivalence check found the changed gate and ended with $$status, as it must"; \
	else tail -5 $(ECO1)/logs/equiv_bad.log; echo "the equivalence check ended with $$status on a changed gate"; exit 1; fi

.PHONY: equiv-bad-kithara_sme_eco1
