#!/usr/bin/env bash
# Flow check of one level's final stage
set -uo pipefail

level=$1
inputs=${2:-final}
build=${BUILD:-build}
dir=$build/$level
reports=$dir/reports

# An ECO level runs the sessions of the block it changes and has timing tables of its own.
block=${FLOW_CHECK_BLOCK:-$level}
timing=${FLOW_CHECK_TIMING:-timing}
pending=${FLOW_CHECK_PENDING:-signoff/pending}
modes="func shift"

# The partition's newest router report is the ECO's where an ECO round rerouted it.
drc=("$reports/route_drc.rpt")
if [ -f "$reports/eco_drc.rpt" ]; then
  drc+=("$reports/eco_drc.rpt")
fi

# run one session of the flow's layout tool: session SCRIPT LOG VARIABLE=VALUE...
session() {
  local script=$1
  local log=$2
  shift 2
  if ! env FLOW_BLOCK="$block" FLOW_CORNER=ss "$@" $FLOW_CHECK_RUN "$script" >"$log" 2>&1; then
    tail -n 20 "$log" | sed 's/^/    /'
    echo "flow check: $script stopped on $level, see $log"
    return 1
  fi
  grep -E '^(layout|constraint) check: |^plant: |^timing: ' "$log" | sed 's/^/  /'
}

# layout and constraint sessions on a database: sessions DATABASE FOLDER SDC_FOLDER
sessions() {
  local status=0
  rm -f "$2"/flow_check_layout.txt "$2"/flow_check_func.txt "$2"/flow_check_shift.txt
  session flow/check/layout.tcl "$2/flow_check_layout.log" CHECK_DB="$1" CHECK_REPORT="$2/flow_check_layout.txt" \
    || status=1
  for mode in $modes; do
    session flow/check/constraints.tcl "$2/flow_check_$mode.log" FLOW_MODE=$mode CHECK_DB="$1" \
      CHECK_SDC="$3/$block.$mode.sdc" CHECK_REPORT="$2/flow_check_$mode.txt" || status=1
  done
  return $status
}

# the verdict on the final reports, where later arguments take the place of earlier ones
checked=$reports
verdict() {
  python3 flow/check/verdict.py --level "$level" --pending "$pending" --corners ss ff \
    --layout "$checked/flow_check_layout.txt" \
    --constraints func="$checked/flow_check_func.txt" shift="$checked/flow_check_shift.txt" \
    --timing func="$reports/${timing}_func.txt" shift="$reports/${timing}_shift.txt" \
    --drc "${drc[@]}" "$@"
}

if [ "$inputs" = final ]; then
  echo "flow check: sessions on $dir/final.odb"
  mkdir -p "$dir/logs"
  sessions "$dir/final.odb" "$reports" constraints
  session_status=$?
  verdict --out "$reports/flow_check.txt"
  verdict_status=$?
  [ $session_status -eq 0 ] && [ $verdict_status -eq 0 ]
  exit
fi

# Bad inputs: plant each fault in a copy, and pass only when the verdict fails its item
# where the final reports do not.
bad=$dir/flow_check_bad
rm -rf "$bad"
mkdir -p "$bad/final"
shown=0
missed=()
echo "flow check bad inputs: sessions on $dir/final.odb"
checked=$bad/final
sessions "$dir/final.odb" "$checked" constraints
verdict --out "$bad/final.txt" >"$bad/final.log" 2>&1
failing_before=$(grep -E '^FAIL ' "$bad/final.log" | awk '{print $2}')

# expect FAULT ITEM TEXT -- VERDICT ARGUMENTS: the item must fail on its own figures, naming TEXT
expect() {
  local fault=$1
  local item=flow/$level/$2
  local text=$3
  shift 4
  verdict "$@" --out "$bad/$fault.txt" >"$bad/$fault.log" 2>&1
  local status=$?
  grep -E "^(FAIL|OPEN) +$item " "$bad/$fault.log" | sed 's/^/    /'

  # Take a report that could not be read for the planted fault only where that is the fault.
  local failed
  failed=$(grep -E "^FAIL +$item " "$bad/$fault.log" | grep -F -- "$text")
  if [ "$text" != "not checked:" ]; then
    failed=$(echo "$failed" | grep -vF "not checked:")
  fi
  if echo "$failing_before" | grep -qx "$item"; then
    echo "  $fault: not shown, since $item fails on the final reports too"
    missed+=("$fault")
  elif [ $status -eq 1 ] && [ -n "$failed" ]; then
    echo "  $fault: the flow check failed on $item, as it must"
    shown=$((shown + 1))
  else
    tail -n 5 "$bad/$fault.log" | sed 's/^/    /'
    echo "  $fault: the flow check did not fail on $item"
    missed+=("$fault")
  fi
}

# expect_open FAULT ITEM PENDING -- VERDICT ARGUMENTS: a listed item stays open and the verdict passes
expect_open() {
  local fault=$1
  local item=flow/$level/$2
  local list=$3
  shift 4
  verdict --pending "$list" "$@" --out "$bad/$fault.txt" >"$bad/$fault.log" 2>&1
  local status=$?
  grep -E "^(FAIL|OPEN) +$item " "$bad/$fault.log" | sed 's/^/    /'
  if [ $status -eq 0 ] && grep -qE "^OPEN +$item " "$bad/$fault.log"; then
    echo "  $fault: $item passed as listed, as it must"
    shown=$((shown + 1))
  else
    tail -n 5 "$bad/$fault.log" | sed 's/^/    /'
    echo "  $fault: the listed $item did not pass as listed"
    missed+=("$fault")
  fi
}

# a violation added to the router's newest report
newest=$(ls -t "${drc[@]}" | head -n 1)
cp "$newest" "$bad/route_drc.rpt"
printf 'violation type: Short\n\tsrcs: net:planted_a net:planted_b\n\tbbox = (10.0000, 10.0000) - (10.0720, 10.0180) on Layer M3\n' \
  >>"$bad/route_drc.rpt"
echo "flow check bad input: a router violation in a copy of $newest"
expect route_violation route_violations "Short" -- --drc "$bad/route_drc.rpt"

# the same violation, listed in a copy of the pending list
cat "$pending" tests/cases/flow_check_pending >"$bad/pending_listed"
echo "flow check bad input: the same violation, listed"
expect_open route_violation_listed route_violations "$bad/pending_listed" -- --drc "$bad/route_drc.rpt"

# a row that keeps nothing open
cat "$pending" tests/cases/flow_check_stale >"$bad/pending_stale"
echo "flow check bad input: a pending row under which nothing fails"
expect stale_row pending "unrouted_nets" -- --pending "$bad/pending_stale"

# faults planted in copies of the final database
for fault in unplaced:placement macro_overlap:macros open_supply:supply_pins unrouted:unrouted_nets; do
  item=${fault#*:}
  fault=${fault%:*}
  mkdir -p "$bad/$fault"
  echo "flow check bad input: $fault in a copy of $dir/final.odb"
  session flow/check/plant.tcl "$bad/$fault/plant.log" CHECK_FAULT=$fault CHECK_DB="$dir/final.odb" \
    CHECK_BAD_DB="$bad/$fault/final.odb" \
    && session flow/check/layout.tcl "$bad/$fault/layout.log" CHECK_DB="$bad/$fault/final.odb" \
      CHECK_REPORT="$bad/$fault/flow_check_layout.txt"
  rm -f "$bad/$fault/final.odb"
  expect "$fault" "$item" "" -- --layout "$bad/$fault/flow_check_layout.txt"
done

# a cut report
head -n -1 "$checked/flow_check_layout.txt" >"$bad/cut_layout.txt"
echo "flow check bad input: a layout report without its last line"
expect cut_report placement "not checked:" -- --layout "$bad/cut_layout.txt"

# constraints: a false path from a port that does not exist, and an input without a delay
mkdir -p "$bad/unmatched" "$bad/no_delay"
cp constraints/$level.*.sdc "$bad/unmatched/"
echo 'set_false_path -from [get_ports no_such_port]' >>"$bad/unmatched/$level.func.sdc"
cp constraints/$level.*.sdc "$bad/no_delay/"
echo "unset_input_delay -clock clk [get_ports $FLOW_CHECK_NO_DELAY_PORT]" >>"$bad/no_delay/$level.func.sdc"
echo "flow check bad input: a constraint on no_such_port"
session flow/check/constraints.tcl "$bad/unmatched/check.log" FLOW_MODE=func CHECK_DB="$dir/final.odb" \
  CHECK_SDC="$bad/unmatched/$level.func.sdc" CHECK_REPORT="$bad/unmatched/flow_check_func.txt"
expect unmatched unmatched/func "no_such_port" -- --constraints func="$bad/unmatched/flow_check_func.txt" \
  shift="$checked/flow_check_shift.txt"
echo "flow check bad input: the input delays of $FLOW_CHECK_NO_DELAY_PORT taken out"
session flow/check/constraints.tcl "$bad/no_delay/check.log" FLOW_MODE=func CHECK_DB="$dir/final.odb" \
  CHECK_SDC="$bad/no_delay/$level.func.sdc" CHECK_REPORT="$bad/no_delay/flow_check_func.txt"
expect no_delay unconstrained/func "$FLOW_CHECK_NO_DELAY_PORT" -- --constraints func="$bad/no_delay/flow_check_func.txt" \
  shift="$checked/flow_check_shift.txt"

# A tighter clk in copies of the constraints. The timing stage reads its SDC from the
# working folder, so it runs in a folder whose constraints/ holds the copies, on links
# to the final database and parasitics.
slack=$bad/slack
mkdir -p "$slack/constraints" "$slack/reports"
cp constraints/$level.*.sdc "$slack/constraints/"
sed -i 's/^set clk_period .*/set clk_period 600/' "$slack/constraints/$level.func.sdc"
grep -q '^set clk_period 600$' "$slack/constraints/$level.func.sdc" || echo "flow check: no clk_period in $level.func.sdc"
for file in "$dir"/final.odb "$dir"/final*.spef; do
  ln -s "$(realpath "$file")" "$slack/"
done
echo "flow check bad input: clk at 600 ps in a copy of $level.func.sdc"
root=$(pwd)
slack_dir=$(realpath "$slack")
(
  cd "$slack" || exit 1
  for variable in CHAIN_LEF CHAIN_LIB CHAIN_LIB_SS CHAIN_LIB_TT CHAIN_LIB_FF; do
    if [ -n "${!variable:-}" ] && [[ ${!variable} != /* ]]; then
      export "$variable=$root/${!variable}"
    fi
  done
  session "$root/flow/$level/timing.tcl" timing.log FLOW_DIR="$slack_dir" FLOW_CORNERS="$FLOW_CHECK_CORNERS" FLOW_MODE=func
)
expect slack setup/ss/func "" -- --timing func="$slack/reports/timing_func.txt" shift="$reports/timing_shift.txt"

echo "flow check bad inputs of $level: ${shown} shown, ${#missed[@]} missed ${missed[*]:-}"
[ ${#missed[@]} -eq 0 ]
