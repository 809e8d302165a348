#!/usr/bin/env bash
# Four-state check of the SRAM clock gates through core resets, and its bad input
set -uo pipefail

work=${1:-build/checks/sram_gate_reset}
threads=${SRAM_GATE_THREADS:-2}
simulator=${SIM_CMD:-poppy}
mkdir -p "$work"
status=0

rtl=$(ls rtl/common/*.sv rtl/chain/*.sv rtl/top/*.sv | sort)
models="$(ls models/*.sv | sort) tb/models/icg_asap7.sv"
bench=tests/cases/sram_gate_reset_tb.sv

# Simulate one variant from its file list: run NAME
run() {
  local name=$1
  local dir=$work/$name
  echo "sram_gate_reset: simulating $name, log in $dir/sim.log"
  $simulator sim -f "$dir/files.f" --top sram_gate_reset_tb --seed 1 --threads "$threads" \
    --build-threads "$threads" --cache "$work/cache" > "$dir/sim.log" 2>&1
  grep -E '^sram_gate_reset:|^SRAM GATE RESET' "$dir/sim.log" | head -n 40
  grep -q '^SRAM GATE RESET PASS$' "$dir/sim.log"
}

# The design as it stands must pass.
mkdir -p "$work/design"
printf '%s\n' $(realpath $rtl $models $bench) > "$work/design/files.f"
if run design; then
  echo "sram_gate_reset: design passed"
else
  echo "sram_gate_reset: design FAILED"
  status=1
fi

# A twiddle table whose write enable keeps no reset must fail on its unknown enable.
bad=$work/table_enable_without_reset
rm -rf "$bad/rtl"
mkdir -p "$bad/rtl"
cp $rtl "$bad/rtl/"
sed -i "s/      write_en <= 1'b0;/      write_en <= write_en;/" "$bad/rtl/ksme_twiddle.sv"
if cmp -s "$bad/rtl/ksme_twiddle.sv" rtl/chain/ksme_twiddle.sv; then
  echo "sram_gate_reset: the edit of the bad input changed nothing"
  status=1
else
  printf '%s\n' $(realpath "$bad"/rtl/*.sv $models $bench) > "$bad/files.f"
  if run table_enable_without_reset; then
    echo "sram_gate_reset: table_enable_without_reset passed, but it must fail"
    status=1
  elif grep -q 'FAIL at cycle [0-9]*: u_chain0 enables unknown' "$bad/sim.log"; then
    echo "sram_gate_reset: table_enable_without_reset failed, as it must"
  else
    echo "sram_gate_reset: table_enable_without_reset failed without naming the unknown enable"
    status=1
  fi
fi

echo "sram_gate_reset: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
