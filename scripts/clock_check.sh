#!/usr/bin/env bash
# Clock tree check at the latest stage of each level
set -uo pipefail

build=${BUILD:-build}
stages=${CHECK_LATEST_STAGES:-final placed}
work=${CLOCK_WORK:-$build/checks/clock}
# The top's level: kithara_sme, or an ECO level of it.
export TOP_LEVEL=${TOP_LEVEL:-kithara_sme}
mkdir -p "$work"

fail() {
  echo "CHECK FAIL clock_tree $TOP_LEVEL ${stage:-none} insertion_ps_ss missing <=650" | tee "$work/clock.log"
  [ "${CHECK_RECORD:-1}" = 1 ] && python3 scripts/record_checks.py "$work/clock.log"
  echo "clock_tree: FAIL, $1"
  exit 1
}

# the latest stage of a level
latest_stage() {
  local stage
  for stage in $stages; do
    if [ -f "$build/$1/$stage.def" ]; then
      echo "$stage"
      return 0
    fi
  done
  return 1
}

# each level's netlist and parasitics at its latest stage, unless given
top_stage=$(latest_stage "$TOP_LEVEL") || fail "no stage of $TOP_LEVEL among: $stages"
chain_stage=$(latest_stage ksme_chain) || fail "no stage of ksme_chain among: $stages"
stage=$top_stage
[ "$chain_stage" = "$top_stage" ] || stage=$top_stage+chain_$chain_stage
top=$(scripts/export_stage.sh "$TOP_LEVEL" "$top_stage") || fail "$TOP_LEVEL at $top_stage could not be read"
chain=$(scripts/export_stage.sh ksme_chain "$chain_stage") || fail "ksme_chain at $chain_stage could not be read"
export CLOCK_STAGE=$stage
export CLOCK_TOP_NETLIST=${CLOCK_TOP_NETLIST:-$top.v} CLOCK_TOP_SPEF=${CLOCK_TOP_SPEF:-$top.spef}
export CLOCK_CHAIN_NETLIST=${CLOCK_CHAIN_NETLIST:-$chain.v} CLOCK_CHAIN_SPEF=${CLOCK_CHAIN_SPEF:-$chain.spef}
echo "clock_tree: top at $top_stage, partition at $chain_stage"
echo "clock_tree: $CLOCK_TOP_NETLIST and $CLOCK_CHAIN_NETLIST, logs in $work"

# Measure each corner in a session of its own, in the layout tool whose command line
# comes from make.
status=0
logs=()
for corner in ss ff; do
  log=$work/$corner.log
  logs+=("$log")
  CLOCK_CORNER=$corner $CHECK_PNR_RUN scripts/check_clock.tcl >"$log" 2>&1 || status=1
  if ! grep -q '^CHECK ' "$log"; then
    tail -n 20 "$log"
    echo "CHECK FAIL clock_tree $TOP_LEVEL $stage insertion_ps_$corner error <=650" | tee -a "$log"
    status=1
  fi
  grep -E '^(CHECK|clock tree|tap of|[0-9]+ (registers|macro))' "$log" | sed 's/^/  /'
done
if [ "${CHECK_RECORD:-1}" = 1 ]; then
  python3 scripts/record_checks.py "${logs[@]}" || status=1
fi
echo "clock_tree: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
