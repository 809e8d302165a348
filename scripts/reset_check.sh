#!/usr/bin/env bash
# Four-state reset check of the top's RTL
set -uo pipefail

work=$1
stage=${RESET_STAGE:-rtl}
level=${RESET_LEVEL:-kithara_sme}
mkdir -p "$work"

# Run the testbench in the simulator, whose command line comes from make.
echo "reset: simulating $level from unknown state, log in $work/sim.log"
eval "$RESET_SIM_COMMAND" >"$work/sim.log" 2>&1
sim_status=$?
grep -E '^reset:|RESET CHECK' "$work/sim.log" || tail -n 30 "$work/sim.log"

# Count the unknown outputs, and fail a run that did not reach its verdict.
summary=$(grep -oE 'RESET CHECK (PASS: [0-9]+ outputs known|FAIL: [0-9]+ of [0-9]+ outputs unknown)' "$work/sim.log")
if [[ $summary =~ PASS ]]; then
  unknown=0
elif [[ $summary =~ FAIL:\ ([0-9]+) ]]; then
  unknown=${BASH_REMATCH[1]}
else
  unknown=error
fi

# Count the errors that the design's own assertions raised during the run.
errors=$(grep -E '^ERROR:' "$work/sim.log" | grep -vc 'RESET CHECK')
grep -E '^ERROR:' "$work/sim.log" | grep -v 'RESET CHECK' | sort | uniq -c | head -n 5
if [ "$sim_status" -ne 0 ] && [ "$errors" -eq 0 ] && [ "$unknown" = 0 ]; then
  errors=error
fi

verdict() {
  [ "$1" = 0 ] && echo PASS || echo FAIL
}
{
  echo "CHECK $(verdict "$unknown") reset_unknown $level $stage unknown_outputs $unknown =0"
  echo "CHECK $(verdict "$errors") reset_unknown $level $stage assertion_errors $errors =0"
} | tee "$work/report.log"
status=0
grep -q '^CHECK FAIL' "$work/report.log" && status=1
if [ "${CHECK_RECORD:-1}" = 1 ]; then
  python3 scripts/record_checks.py "$work/report.log" || status=1
fi
echo "reset_unknown: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
