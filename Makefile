# Kithara-SME build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include tools/tools.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/check.mk
-include scripts/checks.mk
-include flow/handoff.mk

help:
	@echo "make sim TEST=NAME    run one bench test in the simulator"
	@echo "make check            the repository's own quick checks"
	@echo "make synth-BLOCK      synthesize ksme_chain or kithara_sme"
	@echo "make place-BLOCK      floorplan and place a block"

.PHONY: help

# checks run on every landing
ci:
	bash scripts/ci.sh

.PHONY: ci

# Sign off only what a commit holds: a layout built from sources that differ from the
# commit names no commit that could build it again.
SOURCE_PATHS := rtl tb constraints flow tools scripts signoff designs eco models Makefile
source-clean:
	@changed=$$(git status --porcelain -- $(SOURCE_PATHS)); \
	if [ -n "$$changed" ]; then echo "sources differ from commit $$(git rev-parse --short HEAD):"; echo "$$changed"; exit 1; fi; \
	echo "sources are those of commit $$(git rev-parse --short HEAD)"

.PHONY: source-clean

# Every level from synthesis to GDS, the ECO level included, then the whole sign-off of
# each level, the equivalence of each final netlist and the project's own checks. The
# partition's run starts once its layout is done and goes on while the top and the ECO
# are laid out, since the other levels' drop analysis takes the partition's power from
# it; the top's and the ECO level's runs then go side by side. The own checks, the
# flow's checks among them, run beside the sign-off runs once every layout is done, so
# that a miss of the flow's check does not stop sign-off. Each run keeps its report in
# build/signoff/LEVEL; the target fails on SIGNOFF FAIL or on a failed check, and prints
# every verdict first. SIGNOFF_ARGS passes options to each run.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
CHAIN_LAYOUTS := final-ksme_chain gds-ksme_chain views-ksme_chain
UPPER_LAYOUTS := gds-kithara_sme layout-kithara_sme_eco1
UPPER_LEVELS := kithara_sme kithara_sme_eco1
OWN_CHECKS := flow-check-ksme_chain flow-check-kithara_sme flow-check-kithara_sme_eco1 equiv-ksme_chain equiv-kithara_sme equiv-kithara_sme_eco1 checks

# the own checks in the background, their verdicts in own_checks.status
start_own_checks = for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target > $(BUILD)/$$target.log 2>&1; echo "$$target $$?"; \
	done > $(BUILD)/own_checks.status & own=$$!
end_own_checks = wait $$own; \
	for target in $(OWN_CHECKS); do \
	  grep -q "^$$target 0$$" $(BUILD)/own_checks.status || failed=1; \
	  echo "$$target: $$(tail -n 1 $(BUILD)/$$target.log)"; \
	done

signoff: source-clean $(CHAIN_LAYOUTS)
	@failed=0; \
	signoff run signoff/ksme_chain.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ksme_chain \
	  > $(BUILD)/signoff-ksme_chain.log 2>&1 & chain=$$!; \
	$(MAKE) --no-print-directory $(UPPER_LAYOUTS) || failed=1; \
	$(start_own_checks); \
	wait $$chain || failed=1; \
	echo "ksme_chain: $$(tail -n 1 $(BUILD)/signoff-ksme_chain.log)"; \
	pids=""; for level in $(UPPER_LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level > $(BUILD)/signoff-$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for level in $(UPPER_LEVELS); do echo "$$level: $$(tail -n 1 $(BUILD)/signoff-$$level.log)"; done; \
	$(MAKE) --no-print-directory check-port-references PORT_REFERENCE_RUN=$(BUILD)/signoff/kithara_sme || failed=1; \
	$(end_own_checks); \
	test $$failed -eq 0

# A release: record each level's figures, then run the release bars, under which nothing
# may stay open and the figures must match the record. The partition's whole run records
# its figures while the upper levels are laid out. Each upper level's figures are then
# recorded by a run of the checks that give them, one level after the other since both
# write the record, while the partition's release run goes beside them. The two upper
# release runs then go side by side, each on RELEASE_JOBS cores, which keeps two runs at
# the top's size on the machine at most. The recorded checks are those that give the
# figures that the release bars compare, the count of timed endpoints (constrained) among them.
RECORD_CHECKS := lock,design,bench,size,placement,routing,parasitics,power,slack,exceptions,constrained
RELEASE_JOBS ?= 6
release: source-clean $(CHAIN_LAYOUTS)
	@failed=0; \
	signoff run signoff/ksme_chain.toml --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ksme_chain \
	  > $(BUILD)/record-ksme_chain.log 2>&1 & chain=$$!; \
	$(MAKE) --no-print-directory $(UPPER_LAYOUTS) || failed=1; \
	$(start_own_checks); \
	wait $$chain || failed=1; \
	echo "ksme_chain, recorded: $$(tail -n 1 $(BUILD)/record-ksme_chain.log)"; \
	signoff run signoff/ksme_chain.toml --release -j 3 --out $(BUILD)/signoff/release/ksme_chain \
	  > $(BUILD)/release-ksme_chain.log 2>&1 & pids=$$!; \
	for level in $(UPPER_LEVELS); do \
	  signoff run signoff/$$level.toml --only $(RECORD_CHECKS) --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/record/$$level \
	    > $(BUILD)/record-$$level.log 2>&1 || failed=1; \
	  echo "$$level, recorded: $$(tail -n 1 $(BUILD)/record-$$level.log)"; \
	done; \
	$(MAKE) --no-print-directory check-port-references PORT_REFERENCE_RUN=$(BUILD)/signoff/record/kithara_sme || failed=1; \
	for level in $(UPPER_LEVELS); do \
	  signoff run signoff/$$level.toml --release -j $(RELEASE_JOBS) --out $(BUILD)/signoff/$$level > $(BUILD)/release-$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for level in ksme_chain $(UPPER_LEVELS); do echo "$$level, release: $$(tail -n 1 $(BUILD)/release-$$level.log)"; done; \
	$(end_own_checks); \
	test $$failed -eq 0

.PHONY: signoff release
