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
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < $$file || exit 1; \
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
$(ECO1_READ)/synth.v: flow/kithara_sme_eco1/read_patch.sv constraints/ksme_regs_read_patch.sdc tools/synth.tcl tools/flow_tools.mk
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
$(ECO1)/patch.tcl: $(ECO1)/synth.v $(ECO1_READ)/synth.v $(TOP)/final.odb flow/kithara_sme_eco1/logic_patch.py \
    flow/kithara_sme_eco1/read_patch.json scripts/scan_chains.py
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

.PHONY: patch-kithara_sme_eco1 synth-kithara_sme_eco1 logic-kithara_sme_eco1 logic-bad-kithara_sme_eco1

# The ECO on the frozen top's routed database: the patch's cells, a clock leaf of their
# own, placement in windows of freed fillers, repair on the patch, scan, and routing of
# the touched nets with every other net's wires held.
ECO1_SCRIPTS := $(addprefix flow/kithara_sme_eco1/,setup.tcl eco.tcl logic.tcl clock.tcl place.tcl repair.tcl fill.tcl scan.tcl)
eco-kithara_sme_eco1: $(ECO1)/final.odb
$(eval $(call content_stamp,eco1-eco,$(ECO1_SCRIPTS) $(TOP_STAGE_DEPS)))
$(ECO1)/final.odb: $(ECO1)/patch.tcl $(TOP)/final.odb $(STAMPS)/eco1-eco.md5
	$(call pnr_stage,eco,kithara_sme_eco1,,$(TOP_CORNERS),,ECO_FROZEN_DIR=$(TOP))

# Compare the wires of every net with the frozen layout's. The H-tree's nets and the nets
# into the partitions must keep theirs.
ECO1_WIRES = python3 flow/kithara_sme_eco1/compare_wires.py --touched $(ECO1)/touched_nets.txt \
  --held-rule htree_rule --held-master ksme_chain
wires-kithara_sme_eco1: $(ECO1)/reports/wires.txt
$(ECO1)/reports/wires.txt: $(ECO1)/final.odb flow/kithara_sme_eco1/compare_wires.py
	$(ECO1_WIRES) --crossing $(ECO1)/crossing_nets.txt --before $(TOP)/final.def --after $(ECO1)/final.def --report $@.new > $(ECO1)/logs/wires.log 2>&1 \
	  || { tail -20 $(ECO1)/logs/wires.log; exit 1; }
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

.PHONY: eco-kithara_sme_eco1 wires-kithara_sme_eco1 wires-bad-kithara_sme_eco1
