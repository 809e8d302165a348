#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
chain=build/ksme_chain
top=build/kithara_sme

# Keep the layouts at 8 threads, at which alone their stages repeat exactly, and give each
# check lane beside them 4, so that the lanes together keep to 15 cores.
layout_threads=8
check_threads=4

# Keep a copy of the console for the progress lines, since each lane writes to a file.
exec 3>&1

# run one step of a lane, keep its log, and record its verdict
step() {
  local lane="$1"
  local name="$2"
  shift 2
  local log="$out/$name.log"
  local start=$SECONDS
  echo "$lane $name" >>"$out/started"
  echo "ci: $name: $*"
  echo "ci: $lane: $name started" >&3
  if "$@" >"$log" 2>&1; then
    echo "PASS $name $((SECONDS - start))" >>"$out/$lane.verdicts"
    echo "ci: $name passed in $((SECONDS - start)) s"
    echo "ci: $lane: $name passed in $((SECONDS - start)) s" >&3
  else
    echo "FAIL $name $((SECONDS - start))" >>"$out/$lane.verdicts"
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    echo "ci: $lane: $name FAILED in $((SECONDS - start)) s" >&3
    tail -n 30 "$log" | sed 's/^/    /'
  fi
  grep -E "^(PASS|FAIL|ERROR|OPEN|MISS) |^SIGNOFF|^FIGURE|^figures:|^ *CHECK FAIL|^flow check" "$log" | tail -n 40 \
    | sed 's/^/    /' || true
}

# run a lane in the background, its output in a file of its own
lanes=()
pids=()
start_lane() {
  local lane="$1"
  shift
  "$@" >"$out/$lane.out" 2>&1 &
  lanes+=("$lane")
  pids+=($!)
}

# Wait for a lane, and fail it when its shell ended badly.
waited=()
wait_lane() {
  local index="$1"
  if ! wait "${pids[$index]}"; then
    echo "FAIL lane-${lanes[$index]} 0" >>"$out/${lanes[$index]}.verdicts"
  fi
  waited+=("${pids[$index]}")
}

wait_lanes() {
  local index
  for index in "${!pids[@]}"; do
    if [[ " ${waited[*]} " != *" ${pids[$index]} "* ]]; then
      wait_lane "$index"
    fi
  done
}

# Make the check targets with the stages held as they are: -o keeps make from rewriting
# the content stamps, which the layout lane's make is reading at the same time.
check_make() {
  make --no-print-directory CHECK_THREADS=$check_threads FLOW_THREADS=$check_threads \
    -o $chain/final.odb -o $top/final.odb -o $top/final.spef \
    -o $top/reports/timing_func.txt -o $top/reports/timing_shift.txt "$@"
}

# Run the lock, design, bench, coverage and mutant checks of each level in one sign-off
# run. The levels go one after the other, since each run builds two benches side by side.
function_lane() {
  local level
  for level in ksme_chain kithara_sme; do
    step function "function-$level" signoff run "signoff/$level.toml" \
      --only lock,design,bench,coverage,mutants --out "$out/$level.function"
  done
}

# the lock, the reference model and the reset of the RTL
sources_lane() {
  step sources lock signoff lock
  step sources model-check make model-check
  step sources reset-check check_make check-reset
  step sources reset-check-bad check_make check-reset-bad
}

# early sign-off and the floorplan check of one level's placement, while it is routed
early_lane() {
  local level="$1"
  step "early-$level" "early-$level" signoff run "signoff/$level.toml" --early "build/$level/placed.def" --out "$out/$level.early"
  step "early-$level" "floorplan-$level" check_make "check-floorplan-$level"
  step "early-$level" "floorplan-bad-$level" check_make "check-floorplan-bad-$level"
}

# The partition's equivalence, the flow check's bad inputs and the partition's cheap own
# checks, one at a time, since the checks share exported netlists and the table of check
# rows. They run beside the top's layout, and so at 2 threads.
chain_checks_lane() {
  local target
  local check_threads=2
  step checks-ksme_chain equiv-ksme_chain check_make equiv-ksme_chain
  step checks-ksme_chain flow-check-bad-ksme_chain check_make flow-check-bad-ksme_chain
  for target in check-utilization-ksme_chain check-hold-buffers-ksme_chain check-slvt-ksme_chain check-scan-ksme_chain \
      check-utilization-bad check-hold-buffers-bad check-slvt-bad check-scan-bad; do
    step checks-ksme_chain "$target" check_make "$target"
  done
}

equiv_lane() {
  local level="$1"
  step "equiv-$level" "equiv-$level" check_make "equiv-$level"
}

# the ECO level's bench, coverage and mutants on its patched copy of the sources
eco_function_lane() {
  step function-kithara_sme_eco1 patch-kithara_sme_eco1 check_make patch-kithara_sme_eco1
  step function-kithara_sme_eco1 function-kithara_sme_eco1 signoff run signoff/kithara_sme_eco1.toml \
    --only lock,design,bench,coverage,mutants --out "$out/kithara_sme_eco1.function"
}

# The ECO level's early sign-off on its routed DEF, its flow check, equivalence, scan and the bad
# inputs of its patch and wire comparison. They run beside the top's own checks, so they
# write no rows into the table of check figures.
eco_checks_lane() {
  local target
  step checks-kithara_sme_eco1 early-kithara_sme_eco1 signoff run signoff/kithara_sme_eco1.toml \
    --early build/kithara_sme_eco1/final.def --out "$out/kithara_sme_eco1.early"
  for target in flow-check-kithara_sme_eco1 equiv-kithara_sme_eco1 check-scan-kithara_sme_eco1 logic-bad-kithara_sme_eco1 \
      wires-bad-kithara_sme_eco1; do
    step checks-kithara_sme_eco1 "$target" env CHECK_RECORD=0 make --no-print-directory CHECK_THREADS=$check_threads \
      FLOW_THREADS=$check_threads -o $chain/final.odb -o $top/final.odb -o $top/final.spef -o build/kithara_sme_eco1/final.odb \
      "$target"
  done
}

# the flow check's bad inputs and the cheap own checks of the top
top_checks_lane() {
  local target
  step checks-kithara_sme flow-check-bad-kithara_sme check_make flow-check-bad-kithara_sme
  for target in check-utilization-kithara_sme check-hold-buffers-kithara_sme check-slvt-kithara_sme check-channels \
      check-scan-kithara_sme check-channels-bad; do
    step checks-kithara_sme "$target" check_make "$target"
  done
}

# Place and route the partition, check it while the top is laid out, then check the
# top. Each level's early sign-off starts once it is placed, and the top's equivalence
# once it is routed. The top's own checks wait for the partition's, because they export
# the same netlists and build the same cell models.
layout_lane() {
  local pids=() lanes=() waited=()
  step layout place-ksme_chain make FLOW_THREADS=$layout_threads $chain/placed.odb
  start_lane early-ksme_chain early_lane ksme_chain
  step layout layout-ksme_chain make FLOW_THREADS=$layout_threads layout-ksme_chain
  start_lane checks-ksme_chain chain_checks_lane
  local chain_checks=$((${#pids[@]} - 1))
  step layout place-kithara_sme make FLOW_THREADS=$layout_threads $top/placed.odb
  start_lane early-kithara_sme early_lane kithara_sme
  step layout route-kithara_sme make FLOW_THREADS=$layout_threads $top/final.odb
  start_lane equiv-kithara_sme equiv_lane kithara_sme
  step layout layout-kithara_sme make FLOW_THREADS=$layout_threads layout-kithara_sme
  wait_lane "$chain_checks"
  start_lane checks-kithara_sme top_checks_lane
  step layout layout-kithara_sme_eco1 make FLOW_THREADS=$layout_threads layout-kithara_sme_eco1
  start_lane checks-kithara_sme_eco1 eco_checks_lane
  wait_lanes
  printf '%s\n' "${lanes[@]}" >"$out/layout.lanes"
}

rm -f "$out"/*.verdicts "$out"/*.out "$out"/layout.lanes "$out"/started
start_lane sources sources_lane
start_lane function function_lane
start_lane function-kithara_sme_eco1 eco_function_lane
start_lane layout layout_lane
wait_lanes

# Fail every step that started and gave no verdict.
while read -r lane name; do
  if ! grep -qh "^[A-Z]* $name " "$out"/*.verdicts; then
    echo "FAIL $name 0" >>"$out/$lane.verdicts"
    echo "ci: $name started in the $lane lane but gave no verdict"
  fi
done <"$out/started"

# print every lane, then the summary
for lane in "${lanes[@]}" $(cat "$out/layout.lanes" 2>/dev/null); do
  echo "=== $lane lane"
  cat "$out/$lane.out"
done
passed=$(cat "$out"/*.verdicts | grep -c '^PASS' || true)
failed=$(cat "$out"/*.verdicts | grep -c '^FAIL' || true)
echo "ci: failed steps: $(grep -h '^FAIL' "$out"/*.verdicts | awk '{print $2}' | tr '\n' ' ')"
echo "ci: $SECONDS s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
