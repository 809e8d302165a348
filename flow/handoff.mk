# Hand-off views of both levels

include tools/handoff.mk

HANDOFF := $(BUILD)/handoff
HANDOFF_CHAIN := $(HANDOFF)/ksme_chain
HANDOFF_TOP := $(HANDOFF)/kithara_sme
HANDOFF_ECO1 := $(HANDOFF)/kithara_sme_eco1
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# one session on a level's final database, in the block's own build folder or in the
# one given last: $(call handoff_session,script,block,handoff folder,label,variables,build folder)
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff $(4) of $(notdir $(or $(6),$(BUILD)/$(2)))"
	@FLOW_BLOCK=$(2) FLOW_DIR=$(or $(6),$(BUILD)/$(2)) HANDOFF_DIR=$(3) $(5) \
	$(HANDOFF_RUN) flow/handoff/$(1).tcl > $(HANDOFF_LOGS)/$(notdir $(or $(6),$(2)))_$(4).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(notdir $(or $(6),$(2)))_$(4).log; exit 1; }
endef

# partition: the flow's GDS, LEF, Liberty and parasitics as they are, the netlists and
# the constraints of each mode written from the final database
HANDOFF_CHAIN_COPIES := $(HANDOFF_CHAIN)/ksme_chain.gds $(HANDOFF_CHAIN)/ksme_chain.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHAIN)/ksme_chain_$(corner).lib $(HANDOFF_CHAIN)/ksme_chain_$(corner).spef)
HANDOFF_CHAIN_WRITTEN := $(HANDOFF_CHAIN)/ksme_chain.v $(HANDOFF_CHAIN)/ksme_chain.pg.v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHAIN)/ksme_chain.$(mode).sdc)

$(HANDOFF_CHAIN_COPIES) &: $(CHAIN)/final.gds $(CHAIN_FINAL_VIEWS)
	@mkdir -p $(HANDOFF_CHAIN)
	cp $(CHAIN)/final.gds $(HANDOFF_CHAIN)/ksme_chain.gds
	cp $(CHAIN)/abstract/ksme_chain.lef $(HANDOFF_CHAIN)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(CHAIN)/abstract/ksme_chain_$(corner).lib $(CHAIN)/abstract/ksme_chain_$(corner).spef) $(HANDOFF_CHAIN)/

$(eval $(call content_stamp,handoff-chain,flow/handoff/views.tcl flow/handoff/sdc.tcl $(wildcard constraints/ksme_chain.*.sdc)))
$(HANDOFF_CHAIN_WRITTEN) &: $(CHAIN)/final.odb $(CHAIN)/final_ss.spef $(STAMPS)/handoff-chain.md5
	$(call handoff_session,views,ksme_chain,$(HANDOFF_CHAIN),netlists,FLOW_CORNER=ss)
	$(call handoff_session,sdc,ksme_chain,$(HANDOFF_CHAIN),func,FLOW_MODE=func FLOW_CORNER=ss FLOW_CORNERS="$(HANDOFF_CORNERS)")
	$(call handoff_session,sdc,ksme_chain,$(HANDOFF_CHAIN),shift,FLOW_MODE=shift FLOW_CORNER=ss FLOW_CORNERS="$(HANDOFF_CORNERS)")

# top: the merged GDS and the parasitics copied, one file a corner from the kit's one
# set of extraction rules, and the rest written from the final database
HANDOFF_TOP_COPIES := $(HANDOFF_TOP)/kithara_sme.gds $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/kithara_sme_$(corner).spef)
HANDOFF_TOP_WRITTEN := $(HANDOFF_TOP)/kithara_sme.v $(HANDOFF_TOP)/kithara_sme.pg.v $(HANDOFF_TOP)/kithara_sme.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/kithara_sme_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/kithara_sme.$(mode).sdc)

$(HANDOFF_TOP_COPIES) &: $(TOP)/final.gds $(TOP)/final.spef
	@mkdir -p $(HANDOFF_TOP)
	cp $(TOP)/final.gds $(HANDOFF_TOP)/kithara_sme.gds
	for corner in $(HANDOFF_CORNERS); do cp $(TOP)/final.spef $(HANDOFF_TOP)/kithara_sme_$$corner.spef; done

$(eval $(call content_stamp,handoff-top,flow/handoff/views.tcl flow/handoff/sdc.tcl $(wildcard constraints/kithara_sme.*.sdc) tools/hooks/abstract_lef.tcl))
$(HANDOFF_TOP_WRITTEN) &: $(TOP)/final.odb $(TOP)/final.spef $(CHAIN_FINAL_VIEWS) $(STAMPS)/handoff-top.md5
	$(call handoff_session,views,kithara_sme,$(HANDOFF_TOP),views_ss,FLOW_CORNER=ss)
	$(call handoff_session,views,kithara_sme,$(HANDOFF_TOP),views_tt,FLOW_CORNER=tt)
	$(call handoff_session,views,kithara_sme,$(HANDOFF_TOP),views_ff,FLOW_CORNER=ff)
	$(call handoff_session,sdc,kithara_sme,$(HANDOFF_TOP),func,FLOW_MODE=func FLOW_CORNER=ss FLOW_CORNERS="$(HANDOFF_CORNERS)")
	$(call handoff_session,sdc,kithara_sme,$(HANDOFF_TOP),shift,FLOW_MODE=shift FLOW_CORNER=ss FLOW_CORNERS="$(HANDOFF_CORNERS)")

# the ECO level: the top's views of the ECO's database, under the top's module name
HANDOFF_ECO1_COPIES := $(HANDOFF_ECO1)/kithara_sme.gds $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO1)/kithara_sme_$(corner).spef)
HANDOFF_ECO1_WRITTEN := $(HANDOFF_ECO1)/kithara_sme.v $(HANDOFF_ECO1)/kithara_sme.pg.v $(HANDOFF_ECO1)/kithara_sme.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO1)/kithara_sme_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ECO1)/kithara_sme.$(mode).sdc)

$(HANDOFF_ECO1_COPIES) &: $(ECO1)/final.gds $(ECO1)/final.spef
	@mkdir -p $(HANDOFF_ECO1)
	cp $(ECO1)/final.gds $(HANDOFF_ECO1)/kithara_sme.gds
	for corner in $(HANDOFF_CORNERS); do cp $(ECO1)/final.spef $(HANDOFF_ECO1)/kithara_sme_$$corner.spef; done

$(eval $(call content_stamp,handoff-eco1,flow/handoff/views.tcl flow/handoff/sdc.tcl $(wildcard constraints/kithara_sme.*.sdc) tools/hooks/abstract_lef.tcl $(ECO1_REFERENCES)))
$(HANDOFF_ECO1_WRITTEN) &: $(ECO1)/final.odb $(ECO1)/final.spef $(CHAIN_FINAL_VIEWS) $(STAMPS)/handoff-eco1.md5
	$(call handoff_session,views,kithara_sme,$(HANDOFF_ECO1),views_ss,FLOW_CORNER=ss $(ECO1_PORTS),$(ECO1))
	$(call handoff_session,views,kithara_sme,$(HANDOFF_ECO1),views_tt,FLOW_CORNER=tt $(ECO1_PORTS),$(ECO1))
	$(call handoff_session,views,kithara_sme,$(HANDOFF_ECO1),views_ff,FLOW_CORNER=ff $(ECO1_PORTS),$(ECO1))
	$(call handoff_session,sdc,kithara_sme,$(HANDOFF_ECO1),func,FLOW_MODE=func FLOW_CORNER=ss FLOW_CORNERS="$(HANDOFF_CORNERS)" $(ECO1_PORTS),$(ECO1))
	$(call handoff_session,sdc,kithara_sme,$(HANDOFF_ECO1),shift,FLOW_MODE=shift FLOW_CORNER=ss FLOW_CORNERS="$(HANDOFF_CORNERS)" $(ECO1_PORTS),$(ECO1))

HANDOFF_CHAIN_FILES := $(HANDOFF_CHAIN_COPIES) $(HANDOFF_CHAIN_WRITTEN)
HANDOFF_ECO1_FILES := $(HANDOFF_ECO1_COPIES) $(HANDOFF_ECO1_WRITTEN)
HANDOFF_TOP_FILES := $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP_WRITTEN)

# Read each level's views back in a layout session, which fails on a view that does not
# read, a GDS whose top cell differs from the abstract, a driven net without parasitics
# or a constraint file that names a file outside the folder.
handoff_readback = $(call handoff_session,readback,$(1),$(2),readback,HANDOFF_PARTITION_DIR=$(3))

$(eval $(call content_stamp,handoff-readback,flow/handoff/readback.tcl flow/handoff/gds_check.py))
$(HANDOFF_CHAIN)/readback.txt: $(HANDOFF_CHAIN_FILES) $(STAMPS)/handoff-readback.md5
	$(call handoff_readback,ksme_chain,$(HANDOFF_CHAIN),)
	@tail -n 1 $@

$(HANDOFF_TOP)/readback.txt: $(HANDOFF_TOP_FILES) $(HANDOFF_CHAIN_FILES) $(STAMPS)/handoff-readback.md5
	$(call handoff_readback,kithara_sme,$(HANDOFF_TOP),$(HANDOFF_CHAIN))
	@tail -n 1 $@

$(HANDOFF_ECO1)/readback.txt: $(HANDOFF_ECO1_FILES) $(HANDOFF_CHAIN_FILES) $(STAMPS)/handoff-readback.md5
	$(call handoff_session,readback,kithara_sme,$(HANDOFF_ECO1),readback,HANDOFF_PARTITION_DIR=$(HANDOFF_CHAIN) $(ECO1_PORTS),$(ECO1))
	@tail -n 1 $@

# The manifest is written on every call, so that it names the commit of the call.
$(HANDOFF)/MANIFEST: $(HANDOFF_CHAIN)/readback.txt $(HANDOFF_TOP)/readback.txt $(HANDOFF_ECO1)/readback.txt \
    flow/handoff/manifest.py FORCE
	python3 flow/handoff/manifest.py --folder $(HANDOFF) --levels ksme_chain kithara_sme kithara_sme_eco1 --out $@

# The ECO's hand-off constraints count the port budgets from the frozen top's picks
# with every corner loaded, as the frozen top's hand-off constraints name them.
handoff: $(HANDOFF)/MANIFEST
	@cat $(HANDOFF_CHAIN)/readback.txt $(HANDOFF_TOP)/readback.txt $(HANDOFF_ECO1)/readback.txt
	python3 scripts/port_references.py --handoff $(HANDOFF_TOP) --check $(ECO1_REFERENCES)

# The read-back must fail on a partition whose func constraints source a file and on one
# whose SS parasitics lack a driven net; each copy links the other views.
HANDOFF_BAD := $(BUILD)/handoff-bad
handoff-bad: $(HANDOFF_CHAIN_FILES)
	@for case in sdc spef; do \
	  rm -rf $(HANDOFF_BAD)/$$case; mkdir -p $(HANDOFF_BAD)/$$case; \
	  for file in $(HANDOFF_CHAIN_FILES); do ln -s $(abspath $$file) $(HANDOFF_BAD)/$$case/; done; \
	done
	rm $(HANDOFF_BAD)/sdc/ksme_chain.func.sdc
	{ cat $(HANDOFF_CHAIN)/ksme_chain.func.sdc; echo "source /nonexistent.tcl"; } > $(HANDOFF_BAD)/sdc/ksme_chain.func.sdc
	rm $(HANDOFF_BAD)/spef/ksme_chain_ss.spef
	awk '/^\*D_NET / { count++; skip = (count == 100) } skip && /^\*END/ { skip = 0; next } !skip { print }' \
	  $(HANDOFF_CHAIN)/ksme_chain_ss.spef > $(HANDOFF_BAD)/spef/ksme_chain_ss.spef
	@failed=0; for case in sdc_func spef_ss; do \
	  folder=$(HANDOFF_BAD)/$${case%_*}; \
	  if FLOW_BLOCK=ksme_chain HANDOFF_DIR=$$folder $(HANDOFF_RUN) flow/handoff/readback.tcl > $$folder.log 2>&1; then \
	    echo "the read-back passed the bad $$case"; failed=1; \
	  elif grep -q "^FAIL  $$case " $$folder/readback.txt && grep -q "^[1-9][0-9]* failed$$" $$folder/readback.txt; then \
	    grep "^FAIL" $$folder/readback.txt; echo "the read-back failed on the bad $$case, as it must"; \
	  else \
	    tail -5 $$folder.log; echo "the read-back stopped on the bad $$case without failing its item"; failed=1; \
	  fi; \
	done; test $$failed -eq 0

.PHONY: handoff handoff-bad

# The flat timing check reads the top's constraints as the top's session resolves them.
check-flat-timing check-flat-timing-bad-cover: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/kithara_sme.$(mode).sdc)
check-flat-timing-kithara_sme_eco1: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ECO1)/kithara_sme.$(mode).sdc)
