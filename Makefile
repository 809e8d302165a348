# Kithara-SME build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include tools/tools.mk
-include tb/tb.mk
-include flow/flow.mk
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
# the partition's own run; the own checks run beside them. Each sign-off run keeps its
# report in build/signoff/LEVEL; the target fails on SIGNOFF FAIL or on a failed check,
# and prints every verdict first. SIGNOFF_ARGS passes options to each run (for a
# release: --release --record).
SIGNOFF_LEVELS := ksme_chain kithara_sme
SIGNOFF_ARGS ?=
OWN_CHECKS := equiv-ksme_chain equiv-kithara_sme checks
signoff: layout-ksme_chain gds-kithara_sme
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

.PHONY: signoff
