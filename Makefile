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

# Every level from synthesis to GDS, then the whole sign-off of each level, the
# equivalence of each final netlist and the project's own checks. The sign-off runs go
# one after the other, because the top's drop analysis takes the partition's power from
# the partition's own run; the own checks, the flow's checks among them, run beside
# them, so that a miss of the flow's check does not stop sign-off. Each sign-off run
# keeps its report in build/signoff/LEVEL; the target fails on SIGNOFF FAIL or on a
# failed check, and prints every verdict first. SIGNOFF_ARGS passes options to each run
# (for a release: --release --record).
# Sign off only what a commit holds: a layout built from sources that differ from the
# commit names no commit that could build it again.
SOURCE_PATHS := rtl tb constraints flow tools scripts signoff designs eco models Makefile
source-clean:
	@changed=$$(git status --porcelain -- $(SOURCE_PATHS)); \
	if [ -n "$$changed" ]; then echo "sources differ from commit $$(git rev-parse --short HEAD):"; echo "$$changed"; exit 1; fi; \
	echo "sources are those of commit $$(git rev-parse --short HEAD)"

.PHONY: source-clean

SIGNOFF_LEVELS := ksme_chain kithara_sme
SIGNOFF_ARGS ?=
SIGNOFF_LAYOUTS := final-ksme_chain gds-ksme_chain views-ksme_chain gds-kithara_sme
OWN_CHECKS := flow-check-ksme_chain flow-check-kithara_sme equiv-ksme_chain equiv-kithara_sme checks
signoff: source-clean $(SIGNOFF_LAYOUTS)
	@failed=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target > $(BUILD)/$$target.log 2>&1; echo "$$target $$?"; \
	done > $(BUILD)/own_checks.status & own=$$!; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$level > $(BUILD)/signoff-$$level.log 2>&1 || failed=1; \
	  echo "$$level: $$(tail -n 1 $(BUILD)/signoff-$$level.log)"; \
	done; \
	wait $$own; \
	for target in $(OWN_CHECKS); do \
	  grep -q "^$$target 0$$" $(BUILD)/own_checks.status || failed=1; \
	  echo "$$target: $$(tail -n 1 $(BUILD)/$$target.log)"; \
	done; \
	test $$failed -eq 0

# A release: record each level's figures, then run the release bars, under which nothing
# may stay open and the figures must match the record. The top's runs take the
# partition's power and its rule-deck verdict from the partition's whole run, so that
# run comes first and records the partition's figures; the partition's release run then
# goes beside the top's, in a folder of its own. The top's figures are recorded by a run
# of the checks that give them, ahead of its release run.
RECORD_CHECKS := lock,design,bench,size,placement,routing,parasitics,power,slack,exceptions
release: source-clean $(SIGNOFF_LAYOUTS)
	@failed=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target > $(BUILD)/$$target.log 2>&1; echo "$$target $$?"; \
	done > $(BUILD)/own_checks.status & own=$$!; \
	signoff run signoff/ksme_chain.toml --record --out $(BUILD)/signoff/ksme_chain > $(BUILD)/record-ksme_chain.log 2>&1 || failed=1; \
	echo "ksme_chain, recorded: $$(tail -n 1 $(BUILD)/record-ksme_chain.log)"; \
	signoff run signoff/ksme_chain.toml --release --out $(BUILD)/signoff/release/ksme_chain > $(BUILD)/release-ksme_chain.log 2>&1 & chain=$$!; \
	signoff run signoff/kithara_sme.toml --only $(RECORD_CHECKS) --record --out $(BUILD)/signoff/record/kithara_sme \
	  > $(BUILD)/record-kithara_sme.log 2>&1 || failed=1; \
	echo "kithara_sme, recorded: $$(tail -n 1 $(BUILD)/record-kithara_sme.log)"; \
	signoff run signoff/kithara_sme.toml --release --out $(BUILD)/signoff/kithara_sme > $(BUILD)/release-kithara_sme.log 2>&1 || failed=1; \
	echo "kithara_sme, release: $$(tail -n 1 $(BUILD)/release-kithara_sme.log)"; \
	wait $$chain || failed=1; \
	echo "ksme_chain, release: $$(tail -n 1 $(BUILD)/release-ksme_chain.log)"; \
	wait $$own; \
	for target in $(OWN_CHECKS); do \
	  grep -q "^$$target 0$$" $(BUILD)/own_checks.status || failed=1; \
	  echo "$$target: $$(tail -n 1 $(BUILD)/$$target.log)"; \
	done; \
	test $$failed -eq 0

.PHONY: signoff release
