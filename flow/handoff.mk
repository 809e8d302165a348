# Hand-off views of both levels

include tools/handoff.mk

HANDOFF := $(BUILD)/handoff
HANDOFF_CHAIN := $(HANDOFF)/ksme_chain
HANDOFF_TOP := $(HANDOFF)/kithara_sme
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# one session on a level's final database: $(call handoff_session,script,block,handoff folder,label,variables)
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff $(4) of $(2)"
	@FLOW_BLOCK=$(2) FLOW_DIR=$(BUILD)/$(2) HANDOFF_DIR=$(3) $(5) \
	$(HANDOFF_RUN) flow/handoff/$(1).tcl > $(HANDOFF_LOGS)/$(2)_$(4).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(2)_$(4).log; exit 1; }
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

$(HANDOFF_CHAIN_WRITTEN) &: $(CHAIN)/final.odb $(CHAIN)/final_ss.spef flow/handoff/views.tcl flow/handoff/sdc.tcl $(wildcard constraints/ksme_chain.*.sdc)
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

$(HANDOFF_TOP_WRITTEN) &: $(TOP)/final.odb $(TOP)/final.spef $(CHAIN_FINAL_VIEWS) flow/handoff/views.tcl flow/handoff/sdc.tcl \
    $(wildcard constraints/kithara_sme.*.sdc) tools/hooks/abstract_lef.tcl
	$(call handoff_session,views,kithara_sme,$(HANDOFF_TOP),views_ss,FLOW_CORNER=ss)
	$(call handoff_session,views,kithara_sme,$(HANDOFF_TOP),views_tt,FLOW_CORNER=tt)
	$(call handoff_session,views,kithara_sme,$(HANDOFF_TOP),views_ff,FLOW_CORNER=ff)
	$(call handoff_session,sdc,kithara_sme,$(HANDOFF_TOP),func,FLOW_MODE=func FLOW_CORNER=ss FLOW_CORNERS="$(HANDOFF_CORNERS)")
	$(call handoff_session,sdc,kithara_sme,$(HANDOFF_TOP),shift,FLOW_MODE=shift FLOW_CORNER=ss FLOW_CORNERS="$(HANDOFF_CORNERS)")

HANDOFF_CHAIN_FILES := $(HANDOFF_CHAIN_COPIES) $(HANDOFF_CHAIN_WRITTEN)
HANDOFF_TOP_FILES := $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP_WRITTEN)

# The manifest is written on every call, so that it names the commit of the call.
$(HANDOFF)/MANIFEST: $(HANDOFF_CHAIN_FILES) $(HANDOFF_TOP_FILES) flow/handoff/manifest.py FORCE
	python3 flow/handoff/manifest.py --folder $(HANDOFF) --levels ksme_chain kithara_sme --out $@

handoff: $(HANDOFF)/MANIFEST

.PHONY: handoff
