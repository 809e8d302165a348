# Bench runs and the reference model check

include tools/sim.mk

BENCH_DIR := $(abspath $(BUILD))/bench
BENCH_TESTS := workload scale peaks stop flat drop backpressure core_reset ring_reset fill gap config \
	paced truncated late_start held_last window_edge
BENCH_SEED ?= 1
PERIOD_NS ?= 0.7407
VERILATOR ?= verilator

# Packages first, then the design, the macro models and the bench
RTL_SOURCES = $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/chain/*.sv) $(wildcard rtl/top/*.sv))
RTL_PACKAGES = $(filter %_pkg.sv,$(RTL_SOURCES))
BENCH_SOURCES = tb/ksme_ref_pkg.sv $(RTL_PACKAGES) $(filter-out %_pkg.sv,$(RTL_SOURCES)) \
	$(sort $(wildcard models/*.sv)) tb/models/icg_asap7.sv tb/ksme_tb.sv
BENCH_INCLUDES = $(wildcard tb/*.svh)
MODEL_SOURCES = tb/ksme_ref_pkg.sv tests/model/ksme_model_check.sv

$(BENCH_DIR):
	mkdir -p $@

$(BENCH_DIR)/bench.f: $(BENCH_SOURCES) | $(BENCH_DIR)
	printf '%s\n' +incdir+$(abspath tb) $(abspath $(BENCH_SOURCES)) > $@

$(BENCH_DIR)/model.f: $(MODEL_SOURCES) | $(BENCH_DIR)
	printf '%s\n' $(abspath $(MODEL_SOURCES)) > $@

# One run in the simulator: make sim TEST=NAME
sim: $(BENCH_DIR)/bench.f
	@test -n "$(TEST)" || { echo "make sim needs TEST=NAME"; exit 1; }
	@echo "bench: $(TEST)"
	@set -o pipefail; $(call SIM_RUN,ksme_tb,$(BENCH_DIR)/bench.f,+test=$(TEST) +period_ns=$(PERIOD_NS),$(BENCH_SEED)) \
		2>&1 | tee $(BENCH_DIR)/$(TEST).log; status=$$?; \
	last=$$(tail -n 1 $(BENCH_DIR)/$(TEST).log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$(TEST).log; then \
		echo "bench: $(TEST) passed"; else echo "bench: $(TEST) failed"; exit 1; fi

# Every run, with a summary line
bench: $(BENCH_DIR)/bench.f
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory sim TEST=$$test > $(BENCH_DIR)/$$test.make.log 2>&1; then \
			passed=$$((passed + 1)); result=passed; else failed=$$((failed + 1)); result=FAILED; fi; \
		echo "bench: $$test $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The same runs built once in Verilator, as the sign-off runs them
bench-verilator: $(BENCH_DIR)/bench.f
	$(VERILATOR) --binary --timing -Wno-fatal -j $(SIM_THREADS) --top-module ksme_tb \
		-f $(BENCH_DIR)/bench.f -Mdir $(BENCH_DIR)/verilator -o ksme_tb > $(BENCH_DIR)/verilator.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/verilator/ksme_tb +test=$$test +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$test.verilator.log 2>&1; \
		status=$$?; last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.verilator.log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); result=passed; \
		else failed=$$((failed + 1)); result=FAILED; fi; \
		echo "bench: $$test $$result in $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model against a double-precision inverse DFT
model-check: $(BENCH_DIR)/model.f
	@set -o pipefail; $(call SIM_RUN,ksme_model_check,$(BENCH_DIR)/model.f,,$(BENCH_SEED)) \
		2>&1 | tee $(BENCH_DIR)/model-check.log
	@tail -n 1 $(BENCH_DIR)/model-check.log | grep -q "MODEL CHECK PASS"

# The model check must reject a model whose shift rounding adds 2^sh instead of 2^(sh-1)
model-check-broken: $(MODEL_SOURCES) | $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)/broken
	sed 's/SHIFT_ROUND = 1;/SHIFT_ROUND = 2;/' tb/ksme_ref_pkg.sv > $(BENCH_DIR)/broken/ksme_ref_pkg.sv
	grep -q "SHIFT_ROUND = 2;" $(BENCH_DIR)/broken/ksme_ref_pkg.sv
	printf '%s\n' $(BENCH_DIR)/broken/ksme_ref_pkg.sv $(abspath tests/model/ksme_model_check.sv) > $(BENCH_DIR)/broken/model.f
	@if $(call SIM_RUN,ksme_model_check,$(BENCH_DIR)/broken/model.f,,$(BENCH_SEED)) \
		> $(BENCH_DIR)/broken/model-check.log 2>&1; then \
		echo "model check passed a broken model"; exit 1; fi
	@grep "MODEL CHECK FAIL" $(BENCH_DIR)/broken/model-check.log
	@echo "model check rejects the broken model"

.PHONY: sim bench bench-verilator model-check model-check-broken
