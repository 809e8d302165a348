#!/usr/bin/env bash
# Flat timing of both levels at one stage
set -uo pipefail

stage=${FLAT_STAGE:-final}
build=${BUILD:-build}
work=${FLAT_WORK:-$build/checks/flat/$stage}
# The top's level: kithara_sme, or an ECO level of it, whose top module keeps the name.
export TOP_LEVEL=${TOP_LEVEL:-kithara_sme}
export FLAT_TOP_SDC_DIR=${FLAT_TOP_SDC_DIR:-$build/handoff/$TOP_LEVEL}
mkdir -p "$work"
status=0
logs=()

fail() {
  echo "CHECK FAIL flat_timing $TOP_LEVEL $stage setup_wns_ss_func missing >=0" | tee "$work/missing.log"
  [ "${CHECK_RECORD:-1}" = 1 ] && python3 scripts/record_checks.py "$work/missing.log"
  echo "flat_timing: FAIL, $1"
  exit 1
}

# The stage latest takes the newest layout of each level.
level_stage() {
  local candidate
  if [ "$stage" != latest ]; then
    echo "$stage"
    return 0
  fi
  for candidate in ${CHECK_LATEST_STAGES:-final placed}; do
    if [ -f "$build/$1/$candidate.def" ]; then
      echo "$candidate"
      return 0
    fi
  done
  echo "$stage"
}
top_stage=$(level_stage "$TOP_LEVEL")
chain_stage=$(level_stage ksme_chain)
if [ "$stage" = latest ]; then
  stage=$top_stage
  [ "$chain_stage" = "$top_stage" ] || stage=$top_stage+chain_$chain_stage
  work=${FLAT_WORK:-$build/checks/flat/latest}
  mkdir -p "$work"
fi

# each level's netlist and parasitics, from the stage's DEF unless given
echo "flat_timing: top at $top_stage, partition at $chain_stage"
for level in ksme_chain "$TOP_LEVEL"; do
  level_at=$([ "$level" = ksme_chain ] && echo "$chain_stage" || echo "$top_stage")
  out=$(scripts/export_stage.sh "$level" "$level_at") || fail "no $level_at layout of $level at $build/$level/$level_at.def"
  if [ "$level" = ksme_chain ]; then
    export FLAT_CHAIN_NETLIST=${FLAT_CHAIN_NETLIST:-$out.v} FLAT_CHAIN_SPEF=${FLAT_CHAIN_SPEF:-$out.spef}
  else
    export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$out.v} FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$out.spef}
  fi
done
echo "flat_timing: $FLAT_TOP_NETLIST with $FLAT_TOP_SPEF"
echo "flat_timing: $FLAT_CHAIN_NETLIST with $FLAT_CHAIN_SPEF under u_chain0 to u_chain3"

# A placed stage has no clock tree, so its clocks stay ideal.
if [ "$top_stage" = placed ] || [ "$chain_stage" = placed ]; then
  export FLAT_CLOCK_TREE=${FLAT_CLOCK_TREE:-no}
else
  export FLAT_CLOCK_TREE=${FLAT_CLOCK_TREE:-yes}
fi

# Time each mode in a session of its own, in the layout tool whose command line comes
# from make.
modes=${FLAT_MODES:-func shift}
for mode in $modes; do
  log=$work/$mode.log
  logs+=("$log")
  echo "flat_timing: $mode, log in $log"
  rm -f "$work/$mode.classes.txt" "$work/$mode.worst_paths.txt"
  if ! FLAT_STAGE=$stage FLAT_MODE=$mode FLAT_PATHS=$work/$mode.paths.txt FLAT_CLASSES=$work/$mode.classes.txt \
      FLAT_WORST=$work/$mode.worst_paths.txt $CHECK_PNR_RUN scripts/flat_timing.tcl >"$log" 2>&1; then
    status=1
  fi
  if ! grep -q '^CHECK ' "$log"; then
    tail -n 20 "$log"
    echo "CHECK FAIL flat_timing $TOP_LEVEL $stage setup_wns_ss_$mode error >=0" | tee -a "$log"
    status=1
  fi
  grep -E '^(CHECK|flat timing|clocks)' "$log" | sed 's/^/  /'
done

# Join the modes' class tables and worst paths. A mode that wrote no table fails here.
{
  printf 'class\tmode\tcorner\tsetup_ps\thold_ps\tsetup_start\tsetup_end\thold_start\thold_end\n'
  for mode in $modes; do
    cat "$work/$mode.classes.txt" || status=1
  done
} > "$work/classes.txt"
for mode in $modes; do
  cat "$work/$mode.worst_paths.txt" || status=1
done > "$work/worst_paths.txt"
echo "flat_timing: classes in $work/classes.txt, worst paths in $work/worst_paths.txt"

if [ "${CHECK_RECORD:-1}" = 1 ]; then
  python3 scripts/record_checks.py "${logs[@]}" || status=1
fi
echo "flat_timing: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
