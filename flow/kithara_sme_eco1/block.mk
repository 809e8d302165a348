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

.PHONY: patch-kithara_sme_eco1 synth-kithara_sme_eco1

