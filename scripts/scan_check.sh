#!/usr/bin/env bash
# Scan shift check of one level
set -uo pipefail

level=$1
build=${BUILD:-build}
work=${SCAN_WORK:-$build/checks/scan/$level}
stages=${CHECK_LATEST_STAGES:-final placed}
mkdir -p "$work"

# Take the latest stage of a level that exists, and its netlist: the flow's own for
# the final stage, else one written from the stage's DEF.
latest_netlist() {
  local name=$1
  local stage
  local out
  for stage in $stages; do
    if [ "$stage" = final ] && [ -f "$build/$name/final.v" ]; then
      echo "final $build/$name/final.v"
      return 0
    fi
    if [ -f "$build/$name/$stage.def" ]; then
      out=$(scripts/export_stage.sh "$name" "$stage" netlist) || return 1
      echo "$stage $out.v"
      return 0
    fi
  done
  return 1
}

# Record the figures unless the run is one on a bad input.
record() {
  if [ "${CHECK_RECORD:-1}" = 1 ]; then
    python3 scripts/record_checks.py "$1"
  fi
}

fail() {
  echo "CHECK FAIL scan_shift $level ${stage:-none} chains_shifted error all" | tee "$work/report.log"
  record "$work/report.log"
  echo "scan_shift: FAIL, $1"
  exit 1
}

# netlists of the level, and of the partition below the top
echo "scan_shift: $level"
if [ -n "${SCAN_NETLIST:-}" ]; then
  stage=${SCAN_STAGE:-given}
  netlist=$SCAN_NETLIST
else
  read -r stage netlist < <(latest_netlist "$level") || fail "no stage of $level among: $stages"
fi
netlists=(--netlist "$netlist")
clocks=clk
# An ECO level (LEVEL_ecoN) keeps its level's top module.
top=${level%_eco[0-9]*}
if [ "$top" = kithara_sme ]; then
  read -r chain_stage chain_netlist < <(latest_netlist ksme_chain) || fail "no stage of ksme_chain among: $stages"
  netlists+=(--netlist "$chain_netlist")
  clocks=clk,ring_clk
  [ "$chain_stage" = "$stage" ] || stage=$stage+chain_$chain_stage
fi
echo "scan_shift: $level at $stage from ${netlists[*]}"

# Trace the chains, compare them with the flow's order and write the bench.
python3 scripts/scan_chains.py trace --top "$top" "${netlists[@]}" --clocks "$clocks" \
  --chain-file "$build/$level/scan_chains.txt" --bench "$work/scan_shift_tb.sv" --summary "$work/chains.json" \
  | tee "$work/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains could not be read"

# Simulate the shift on the kit's cell models, with the macros' own models.
{
  cat "$CHECK_CELL_LIST"
  ls models/*.sv
  printf '%s\n' "${netlists[@]}" | grep -v -- '--netlist'
  echo tests/scan/scan_shift_check.sv
  echo "$work/scan_shift_tb.sv"
} >"$work/files.f"
echo "scan_shift: simulating, log in $work/sim.log"
eval "$SCAN_SIM_COMMAND" >"$work/sim.log" 2>&1
sim_status=$?
grep -E '^scan:|SCAN SHIFT' "$work/sim.log" || tail -n 20 "$work/sim.log"

# figures into the run table
python3 scripts/scan_chains.py report --summary "$work/chains.json" --log "$work/sim.log" \
  --sim-status "$sim_status" --level "$level" --stage "$stage" | tee "$work/report.log"
status=${PIPESTATUS[0]}
record "$work/report.log" || status=1
exit "$status"
