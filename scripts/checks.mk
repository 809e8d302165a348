# The project's own checks of the targets that sign-off does not measure

include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks
CHECK_BAD := $(CHECKS_DIR)/bad
export CHECK_PNR_RUN

# stages that the layout checks measure, and those that a check on the latest layout
# looks for, newest first
CHECK_STAGES ?= placed final
export CHECK_LATEST_STAGES ?= final routed global_routed repaired clock placed

# Hold repair names its buffers hold<number>.
CHECK_HOLD_PATTERN ?= ^hold[0-9]+$$
export CHECK_HOLD_PATTERN

$(CHECK_BAD):
	mkdir -p $@

# Pass only when a check failed on its bad input, with the expected line:
# $(call expect_failure,name,log,line)
define expect_failure
	status=$$?; grep -v -e '^\[' -e '^generated-by' -e '^$$' $(2) | sed 's/^/  /'; \
	if [ $$status -ne 0 ] && grep -q "^$(3)" $(2); then \
	  echo "the $(1) check failed on its bad input, as it must"; \
	else echo "the $(1) check did not fail on its bad input"; exit 1; fi
endef

# utilization of each level, at placement and after routing
check-utilization-ksme_chain:
	scripts/layout_check.sh utilization scripts/check_utilization.tcl ksme_chain utilization_pct 58..70 $(CHECK_STAGES)

check-utilization-kithara_sme:
	scripts/layout_check.sh utilization scripts/check_utilization.tcl kithara_sme utilization_pct none $(CHECK_STAGES)

# The check must fail on a copy of the placed partition with 12,000 large buffers more.
check-utilization-bad: | $(CHECK_BAD)
	awk -f scripts/add_def_cells.awk -v count=12000 -v master=BUFx16f_ASAP7_75t_R -v prefix=crowd \
	  $(CHAIN)/placed.def > $(CHECK_BAD)/crowded.def
	CHECK_LEVEL=ksme_chain CHECK_STAGE=bad CHECK_DEF=$(CHECK_BAD)/crowded.def \
	  $(CHECK_PNR_RUN) scripts/check_utilization.tcl > $(CHECK_BAD)/utilization.log 2>&1; \
	$(call expect_failure,utilization,$(CHECK_BAD)/utilization.log,CHECK FAIL utilization ksme_chain bad utilization_pct)

# hold buffer share of each level
check-hold-buffers-ksme_chain:
	scripts/layout_check.sh hold_buffers scripts/check_hold_buffers.tcl ksme_chain share_pct '<7' $(CHECK_STAGES)

check-hold-buffers-kithara_sme:
	scripts/layout_check.sh hold_buffers scripts/check_hold_buffers.tcl kithara_sme share_pct '<7' $(CHECK_STAGES)

# The check must fail on a copy of the placed partition with 12,000 hold buffers more.
check-hold-buffers-bad: | $(CHECK_BAD)
	awk -f scripts/add_def_cells.awk -v count=12000 -v master=HB1xp67_ASAP7_75t_R -v prefix=hold9 \
	  $(CHAIN)/placed.def > $(CHECK_BAD)/padded.def
	CHECK_LEVEL=ksme_chain CHECK_STAGE=bad CHECK_DEF=$(CHECK_BAD)/padded.def \
	  $(CHECK_PNR_RUN) scripts/check_hold_buffers.tcl > $(CHECK_BAD)/hold_buffers.log 2>&1; \
	$(call expect_failure,hold buffer,$(CHECK_BAD)/hold_buffers.log,CHECK FAIL hold_buffers ksme_chain bad share_pct)

# SLVT share of each level
check-slvt-ksme_chain:
	scripts/layout_check.sh slvt scripts/check_slvt.tcl ksme_chain share_pct '<=28' $(CHECK_STAGES)

check-slvt-kithara_sme:
	scripts/layout_check.sh slvt scripts/check_slvt.tcl kithara_sme share_pct '<=28' $(CHECK_STAGES)

# The check must fail on a copy of the placed partition whose LVT cells are all SLVT.
check-slvt-bad: | $(CHECK_BAD)
	awk '$$1 == "-" && $$3 ~ /_ASAP7_75t_L$$/ && $$3 !~ /^TAPCELL/ { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' \
	  $(CHAIN)/placed.def > $(CHECK_BAD)/slvt.def
	CHECK_LEVEL=ksme_chain CHECK_STAGE=bad CHECK_DEF=$(CHECK_BAD)/slvt.def \
	  $(CHECK_PNR_RUN) scripts/check_slvt.tcl > $(CHECK_BAD)/slvt.log 2>&1; \
	$(call expect_failure,SLVT,$(CHECK_BAD)/slvt.log,CHECK FAIL slvt ksme_chain bad share_pct)

# vertical channels between the top's partitions
check-channels:
	scripts/layout_check.sh channels scripts/check_channels.tcl kithara_sme lower_width_um '<=12' $(CHECK_STAGES)

# The check must fail on a copy of the placed top whose east partitions sit 5 um further east.
check-channels-bad: | $(CHECK_BAD)
	awk '$$1 == "-" && $$2 ~ /^u_chain[23]$$/ && $$3 == "ksme_chain" { match($$0, /\( [0-9]+ /); \
	  x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( [0-9]+ /, "( " x + 5000 " ") } { print }' \
	  $(TOP)/placed.def > $(CHECK_BAD)/wide_channel.def
	CHECK_LEVEL=kithara_sme CHECK_STAGE=bad CHECK_DEF=$(CHECK_BAD)/wide_channel.def \
	  $(CHECK_PNR_RUN) scripts/check_channels.tcl > $(CHECK_BAD)/channels.log 2>&1; \
	$(call expect_failure,channel,$(CHECK_BAD)/channels.log,CHECK FAIL channels kithara_sme bad lower_width_um)

.PHONY: check-utilization-ksme_chain check-utilization-kithara_sme check-utilization-bad \
  check-hold-buffers-ksme_chain check-hold-buffers-kithara_sme check-hold-buffers-bad \
  check-slvt-ksme_chain check-slvt-kithara_sme check-slvt-bad check-channels check-channels-bad

# insertion delay, skew and tap spread of clk over both levels, at the latest stages
check-clock:
	scripts/clock_check.sh

# The check must fail on its tap spread when the top's latest netlist feeds u_chain3's
# clk pin through 20 more buffers.
check-clock-bad: | $(CHECK_BAD)
	@mkdir -p $(CHECK_BAD)/clock
	top=$$(scripts/export_stage.sh kithara_sme $$(for stage in $(CHECK_LATEST_STAGES); do \
	  test -f $(TOP)/$$stage.def && echo $$stage && break; done)) && \
	awk -v partition=u_chain3 -v count=20 -f scripts/clock_detour.awk $$top.v > $(CHECK_BAD)/clock/detour.v && \
	grep -q clock_detour_buffer_20 $(CHECK_BAD)/clock/detour.v
	CLOCK_TOP_NETLIST=$(CHECK_BAD)/clock/detour.v CLOCK_WORK=$(CHECK_BAD)/clock CHECK_RECORD=0 \
	  scripts/clock_check.sh > $(CHECK_BAD)/clock.log 2>&1; \
	$(call expect_failure,clock tree,$(CHECK_BAD)/clock.log,  CHECK FAIL clock_tree kithara_sme .* tap_spread_ps_ss)

.PHONY: check-clock check-clock-bad

# flat timing of both levels at the final stage, or at FLAT_STAGE (latest: each level's newest)
FLAT_STAGE ?= final
export FLAT_STAGE

check-flat-timing:
	scripts/flat_check.sh

# The check must fail, naming the file, when the partition's parasitics are missing.
check-flat-timing-bad: | $(CHECK_BAD)
	FLAT_STAGE=placed FLAT_CHAIN_SPEF=$(CHECK_BAD)/flat/no_such.spef FLAT_WORK=$(CHECK_BAD)/flat CHECK_RECORD=0 \
	  scripts/flat_check.sh > $(CHECK_BAD)/flat.log 2>&1; \
	$(call expect_failure,flat timing,$(CHECK_BAD)/flat.log,  flat timing: missing $(CHECK_BAD)/flat/no_such.spef)

# The check must fail on its classes' cover when an extra path group takes the paths into
# clk's registers that no class claims.
check-flat-timing-bad-cover: | $(CHECK_BAD)
	FLAT_STAGE=latest FLAT_MODES=func FLAT_SDC_EXTRA=tests/cases/flat_stray_group.sdc FLAT_WORK=$(CHECK_BAD)/flat_cover \
	  CHECK_RECORD=0 scripts/flat_check.sh > $(CHECK_BAD)/flat_cover.log 2>&1; \
	$(call expect_failure,flat timing,$(CHECK_BAD)/flat_cover.log,  CHECK FAIL flat_timing kithara_sme .* classes_worst_)

# flat timing with the class table, its worst paths and their excerpt for the run records
flat-timing: check-flat-timing
	python3 scripts/flat_excerpt.py --work $(CHECKS_DIR)/flat/$(FLAT_STAGE) --out runs/flat-timing.rst

.PHONY: check-flat-timing check-flat-timing-bad check-flat-timing-bad-cover flat-timing

# The kit's cell models for the netlist simulations, copied into the build for each
# threshold flavour, because the kit has RVT models alone.
CHECK_CELLS := $(CHECKS_DIR)/cells
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) \
  $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
export CHECK_CELL_LIST := $(CHECK_CELLS)/cells.f

$(CHECK_CELL_LIST): scripts/cell_models.awk
	@test -n "$(filter %empty.v,$(KIT_CELL_MODELS))" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(CHECK_CELLS)
	awk -v flavour= -f scripts/cell_models.awk $(KIT_CELL_MODELS) > $(CHECK_CELLS)/primitives.v
	@for flavour in L R SL; do \
	  for model in $(KIT_CELL_MODELS); do \
	    awk -v flavour=$$flavour -f scripts/cell_models.awk $$model > $(CHECK_CELLS)/$${flavour}_$$(basename $$model); \
	  done; \
	done
	{ echo $(abspath $(CHECK_CELLS))/primitives.v; ls $(abspath $(CHECK_CELLS))/*_*.v; } > $@

# scan shift through every chain of each level's latest netlist
check-scan-ksme_chain check-scan-kithara_sme check-scan-kithara_sme_eco1: check-scan-%: $(CHECK_CELL_LIST)
	SCAN_SIM_COMMAND='$(call CHECK_NETLIST_SIM_RUN,scan_shift_tb,$(CHECKS_DIR)/scan/$*/files.f,,1)' \
	  scripts/scan_check.sh $*

# The check must fail on a copy of the placed partition in which the first scan flop's
# scan enable is tied low, so that it takes its functional input while the chain shifts.
check-scan-bad: $(CHECK_CELL_LIST) | $(CHECK_BAD)
	scripts/export_stage.sh ksme_chain placed netlist
	awk '/^ SDFH/ && !done { flop = 1 } flop && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1\047b0)"); flop = 0; done = 1 } { print }' \
	  $(CHECKS_DIR)/export/ksme_chain-placed.v > $(CHECK_BAD)/scan_enable_tied.v
	grep -q "SE(1'b0)" $(CHECK_BAD)/scan_enable_tied.v
	SCAN_NETLIST=$(CHECK_BAD)/scan_enable_tied.v SCAN_STAGE=bad SCAN_WORK=$(CHECK_BAD)/scan CHECK_RECORD=0 \
	  SCAN_SIM_COMMAND='$(call CHECK_NETLIST_SIM_RUN,scan_shift_tb,$(CHECK_BAD)/scan/files.f,,1)' \
	  scripts/scan_check.sh ksme_chain > $(CHECK_BAD)/scan.log 2>&1; \
	$(call expect_failure,scan shift,$(CHECK_BAD)/scan.log,CHECK FAIL scan_shift ksme_chain bad chains_shifted 15 =16)

.PHONY: check-scan-ksme_chain check-scan-kithara_sme check-scan-kithara_sme_eco1 check-scan-bad

# four-state reset of the top's RTL, with the macros' and the clock gate's models
CHECK_RTL := $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/chain/*.sv) $(wildcard rtl/top/*.sv))
RESET_MODELS := $(sort $(wildcard models/*.sv)) tb/models/icg_asap7.sv
RESET_BENCH := tests/reset/kithara_sme_reset_tb.sv

check-reset:
	@mkdir -p $(CHECKS_DIR)/reset
	printf '%s\n' $(abspath $(CHECK_RTL) $(RESET_MODELS) $(RESET_BENCH)) > $(CHECKS_DIR)/reset/files.f
	RESET_SIM_COMMAND='$(call CHECK_SIM_RUN,kithara_sme_reset_tb,$(CHECKS_DIR)/reset/files.f,,1)' \
	  scripts/reset_check.sh $(CHECKS_DIR)/reset

# The check must fail, naming desc_valid, on a copy of the RTL whose schedule keeps
# desc_valid through the core reset.
check-reset-bad: | $(CHECK_BAD)
	rm -rf $(CHECK_BAD)/rtl && cp -r rtl $(CHECK_BAD)/rtl
	sed -i 's/^      desc_valid  <= 1.b0;$$/      desc_valid  <= desc_valid;/' $(CHECK_BAD)/rtl/top/ksme_schedule.sv
	grep -q 'desc_valid  <= desc_valid;' $(CHECK_BAD)/rtl/top/ksme_schedule.sv
	@mkdir -p $(CHECK_BAD)/reset
	{ ls $(abspath $(CHECK_BAD))/rtl/*/*.sv; printf '%s\n' $(abspath $(RESET_MODELS) $(RESET_BENCH)); } > $(CHECK_BAD)/reset/files.f
	RESET_SIM_COMMAND='$(call CHECK_SIM_RUN,kithara_sme_reset_tb,$(CHECK_BAD)/reset/files.f,,1)' RESET_STAGE=bad \
	  CHECK_RECORD=0 scripts/reset_check.sh $(CHECK_BAD)/reset > $(CHECK_BAD)/reset.log 2>&1; \
	$(call expect_failure,reset,$(CHECK_BAD)/reset.log,reset: desc_valid UNKNOWN)

.PHONY: check-reset check-reset-bad

# The ECO level's own checks: its final layout alone, the clock tree and flat timing
# over it and the partition, and the reset of its patched RTL.
check-utilization-kithara_sme_eco1:
	scripts/layout_check.sh utilization scripts/check_utilization.tcl kithara_sme_eco1 utilization_pct none final
check-hold-buffers-kithara_sme_eco1:
	scripts/layout_check.sh hold_buffers scripts/check_hold_buffers.tcl kithara_sme_eco1 share_pct '<7' final
check-slvt-kithara_sme_eco1:
	scripts/layout_check.sh slvt scripts/check_slvt.tcl kithara_sme_eco1 share_pct '<=28' final
check-clock-kithara_sme_eco1:
	TOP_LEVEL=kithara_sme_eco1 CHECK_LATEST_STAGES=final CLOCK_WORK=$(CHECKS_DIR)/clock_eco1 scripts/clock_check.sh
check-flat-timing-kithara_sme_eco1:
	TOP_LEVEL=kithara_sme_eco1 FLAT_STAGE=final FLAT_WORK=$(CHECKS_DIR)/flat_eco1/final scripts/flat_check.sh
check-reset-kithara_sme_eco1: $(ECO1_SRC)/patched
	@mkdir -p $(CHECKS_DIR)/reset_eco1
	printf '%s\n' $(abspath $(addprefix $(ECO1_SRC)/,$(CHECK_RTL)) $(RESET_MODELS) $(RESET_BENCH)) > $(CHECKS_DIR)/reset_eco1/files.f
	RESET_SIM_COMMAND='$(call CHECK_SIM_RUN,kithara_sme_reset_tb,$(CHECKS_DIR)/reset_eco1/files.f,,1)' RESET_LEVEL=kithara_sme_eco1 \
	  scripts/reset_check.sh $(CHECKS_DIR)/reset_eco1

.PHONY: check-utilization-kithara_sme_eco1 check-hold-buffers-kithara_sme_eco1 check-slvt-kithara_sme_eco1 \
  check-clock-kithara_sme_eco1 check-flat-timing-kithara_sme_eco1 check-reset-kithara_sme_eco1

# The ECO's port budgets must count from the registers that the frozen top's layout
# picked: its file of reference registers against the frozen top's sign-off run
# (PORT_REFERENCE_RUN, one session a corner). make handoff checks the pick with every
# corner loaded against the frozen top's hand-off constraints.
PORT_REFERENCE_RUN ?= $(BUILD)/signoff/kithara_sme
check-port-references:
	python3 scripts/port_references.py --signoff $(PORT_REFERENCE_RUN) --check $(ECO1_REFERENCES)

# The check must fail on a file that names another register than the sessions in
# tests/cases/port_references count from, and pass on one that names theirs.
check-port-references-bad: | $(CHECK_BAD)
	python3 scripts/port_references.py --signoff tests/cases/port_references --check tests/cases/port_references_good.tcl
	python3 scripts/port_references.py --signoff tests/cases/port_references --check tests/cases/port_references_bad.tcl \
	  > $(CHECK_BAD)/port_references.log 2>&1; \
	$(call expect_failure,port reference,$(CHECK_BAD)/port_references.log,port_references: MISS)

.PHONY: check-port-references check-port-references-bad

# every check, and every check on its bad input, each with a summary line
CHECK_TARGETS := check-utilization-ksme_chain check-utilization-kithara_sme check-hold-buffers-ksme_chain \
  check-hold-buffers-kithara_sme check-slvt-ksme_chain check-slvt-kithara_sme check-channels check-clock \
  check-scan-ksme_chain check-scan-kithara_sme check-reset check-flat-timing \
  check-utilization-kithara_sme_eco1 check-hold-buffers-kithara_sme_eco1 check-slvt-kithara_sme_eco1 \
  check-clock-kithara_sme_eco1 check-scan-kithara_sme_eco1 check-reset-kithara_sme_eco1 check-flat-timing-kithara_sme_eco1
CHECK_BAD_TARGETS := check-utilization-bad check-hold-buffers-bad check-slvt-bad check-channels-bad \
  check-clock-bad check-scan-bad check-reset-bad check-flat-timing-bad check-flat-timing-bad-cover \
  check-port-references-bad

checks checks-bad: checks%:
	@mkdir -p $(CHECKS_DIR)/logs
	@passed=0; failed=0; \
	for target in $(if $*,$(CHECK_BAD_TARGETS),$(CHECK_TARGETS)); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target > $(CHECKS_DIR)/logs/$$target.log 2>&1; then \
	    passed=$$((passed + 1)); result=passed; else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "checks: $$target $$result in $$(( $$(date +%s) - start )) s"; \
	  grep -h '^ *CHECK FAIL' $(CHECKS_DIR)/logs/$$target.log | sed 's/^ */    /' | sort -u | head -n 8; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: checks checks-bad
