# The flow's check of each level's final stage

FLOW_CHECK_PENDING ?= signoff/pending
export FLOW_CHECK_PENDING

# the layout tool's sessions on saved databases, one at a time
flow_check = FLOW_CHECK_RUN="$(PNR_RUN)" FLOW_CHECK_CORNERS="$(2)" FLOW_CHECK_NO_DELAY_PORT=$(3) \
  bash flow/check/check.sh $(1) $(4)

# partition: its final database, the router's reports and the timing of both modes
flow-check-ksme_chain: $(CHAIN)/final.odb
	$(call flow_check,ksme_chain,$(STAGE_CORNERS),tap_ready)

flow-check-bad-ksme_chain: $(CHAIN)/final.odb
	$(call flow_check,ksme_chain,$(STAGE_CORNERS),tap_ready,bad)

# top: the same, with the timing of both modes on the extracted routes
flow-check-kithara_sme: $(TOP)/final.odb $(TOP_TIMING_REPORTS)
	$(call flow_check,kithara_sme,$(TOP_CORNERS),desc_ready)

flow-check-bad-kithara_sme: $(TOP)/final.odb $(TOP_TIMING_REPORTS)
	$(call flow_check,kithara_sme,$(TOP_CORNERS),desc_ready,bad)

# the ECO level: the top's sessions on the ECO's database, and its own timing tables
flow-check-kithara_sme_eco1: $(ECO1)/final.odb $(ECO1_TIMING) $(ECO1_REFERENCES)
	$(ECO1_PORTS) FLOW_CHECK_BLOCK=kithara_sme FLOW_CHECK_TIMING=timing_eco1 $(call flow_check,kithara_sme_eco1,$(TOP_CORNERS),desc_ready)

.PHONY: flow-check-kithara_sme_eco1
.PHONY: flow-check-ksme_chain flow-check-bad-ksme_chain flow-check-kithara_sme flow-check-bad-kithara_sme
