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
  grep -E "^(PASS|FAIL|ERROR|OPEN|MISS) |^SIGNOFF|^FIGURE|^figures:|^ *CHECK FAIL" "$log" | tail -n 40 | sed 's/^/    /' || true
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

# Make the check targets with the stages held as they are: -o keeps make from rewriting
# the content stamps, which the layout lane's make is reading at the same time.
check_make() {
  make --no-print-directory CHECK_THREADS=$check_threads FLOW_THREADS=$check_threads \
    -o $chain/final.odb -o $top/final.odb "$@"
}

# checks that the layout names: no unconstrained endpoint or unmatched constraint,
# legal macros, connected supplies, routed nets without router violations, slack
layout_checks="lock,placement,macros,grid,routing,parasitics,slack,sdc,constrained,exceptions,electrical"

# bench, coverage and mutants of one level, which need the sources alone
function_lane() {
  local level="$1"
  step "function-$level" "function-$level" signoff run "signoff/$level.toml" --only lock,design,bench --out "$out/$level.function"
  step "function-$level" "coverage-$level" signoff run "signoff/$level.toml" --only coverage --out "$out/$level.coverage"
  step "function-$level" "mutants-$level" signoff run "signoff/$level.toml" --only mutants --out "$out/$level.mutants"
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
}

# sign-off checks of one level's routed layout
layout_signoff_lane() {
  local level="$1"
  step "signoff-$level" "signoff-layout-$level" signoff run "signoff/$level.toml" --only "$layout_checks" --out "$out/$level.layout"
}

# The partition's equivalence, then its own checks and their bad inputs, one at a time,
# since the checks share exported netlists and the table of check rows. They run beside
# the top's layout, and so at 2 threads.
chain_checks_lane() {
  local target
  local check_threads=2
  step checks-ksme_chain equiv-ksme_chain check_make equiv-ksme_chain
  for target in check-utilization-ksme_chain check-hold-buffers-ksme_chain check-slvt-ksme_chain check-scan-ksme_chain \
      check-utilization-bad check-hold-buffers-bad check-slvt-bad check-scan-bad; do
    step checks-ksme_chain "$target" check_make "$target"
  done
}

equiv_lane() {
  local level="$1"
  step "equiv-$level" "equiv-$level" check_make "equiv-$level"
}

# the top's own checks and their bad inputs, one at a time
top_checks_lane() {
  local target
  for target in check-utilization-kithara_sme check-hold-buffers-kithara_sme check-slvt-kithara_sme check-channels \
      check-clock check-scan-kithara_sme check-flat-timing check-channels-bad check-clock-bad check-flat-timing-bad \
      check-flat-timing-bad-cover; do
    step checks-kithara_sme "$target" check_make "$target"
  done
}

# Place and route the partition, check it while the top is laid out, then check the
# top in three lanes side by side. Each level's early sign-off starts once it is placed.
# The top's own checks wait for the partition's, because they export the same netlists
# and build the same cell models.
layout_lane() {
  local pids=() lanes=()
  step layout place-ksme_chain make FLOW_THREADS=$layout_threads $chain/placed.odb
  start_lane early-ksme_chain early_lane ksme_chain
  step layout layout-ksme_chain make FLOW_THREADS=$layout_threads layout-ksme_chain
  start_lane signoff-ksme_chain layout_signoff_lane ksme_chain
  start_lane checks-ksme_chain chain_checks_lane
  local chain_checks=$!
  step layout place-kithara_sme make FLOW_THREADS=$layout_threads $top/placed.odb
  start_lane early-kithara_sme early_lane kithara_sme
  step layout layout-kithara_sme make FLOW_THREADS=$layout_threads gds-kithara_sme
  start_lane signoff-kithara_sme layout_signoff_lane kithara_sme
  start_lane equiv-kithara_sme equiv_lane kithara_sme
  wait "$chain_checks"
  start_lane checks-kithara_sme top_checks_lane
  wait "${pids[@]}"
  printf '%s\n' "${lanes[@]}" >"$out/layout.lanes"
}

rm -f "$out"/*.verdicts "$out"/*.out "$out"/layout.lanes
start_lane sources sources_lane
start_lane function-ksme_chain function_lane ksme_chain
start_lane function-kithara_sme function_lane kithara_sme
start_lane layout layout_lane
wait "${pids[@]}"

# Every target of the project's own checks must have run as a step.
listed=$(make --no-print-directory -pq checks 2>/dev/null | sed -n 's/^CHECK\(_BAD\)\?_TARGETS := //p' | tr ' ' '\n' | sort -u)
for target in $listed; do
  case "$target" in
    check-reset) name=reset-check ;;
    check-reset-bad) name=reset-check-bad ;;
    *) name=$target ;;
  esac
  if ! grep -qh "^[A-Z]* $name " "$out"/*.verdicts; then
    echo "FAIL own-check-$target 0" >>"$out/sources.verdicts"
    echo "ci: $target is one of the project's own checks, but no lane ran it"
  fi
done
[ -n "$listed" ] || { echo "FAIL own-check-list 0" >>"$out/sources.verdicts"; echo "ci: make gave no list of own checks"; }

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
