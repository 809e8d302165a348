# Tool commands for the flow, the simulator and the equivalence checker
SYNTH_CMD  ?= gatesyn
PNR_CMD    ?= laypnr
SIM_CMD    ?= poppy
EQUIV_CMD  ?= eqcheck
THREADS    ?= 4

# Stop early when a tool that the checks run is not installed.
REQUIRED_TOOLS := signoff $(SYNTH_CMD) $(PNR_CMD) $(SIM_CMD) $(EQUIV_CMD) verilator openroad klayout python3
check-tools:
	@missing=0; for command in $(REQUIRED_TOOLS); do \
	  if ! command -v $$command >/dev/null 2>&1; then echo "required command '$$command' is not installed"; missing=1; fi; \
	done; [ $$missing -eq 0 ] && echo "every required tool is installed"

.PHONY: check-tools

# the equivalence checker's line for a point it found unequal
EQUIV_DIFFERENCE_LINE := Found difference
