#!/usr/bin/env bash
# SRAM clock gate check and its bad inputs
set -uo pipefail

work=${1:-build/checks/sram_gate}
cycles=${SRAM_GATE_CYCLES:-200000}
threads=${SRAM_GATE_THREADS:-2}
mkdir -p "$work"
status=0

wrappers="rtl/common/ksme_sram_256x128.sv rtl/top/ksme_sram_256x64.sv rtl/common/ksme_regfile_128x64.sv"
models="models/fakeram_256x128.sv models/fakeram_256x64.sv models/fakeregfile_128x64.sv"
gate="rtl/common/ksme_clock_gate.sv"
cell="tb/models/icg_asap7.sv"
bench="tests/cases/sram_gate_tb.sv"

# Build and run one variant from its folder of sources: run NAME
run() {
  local name=$1
  local dir=$work/$name
  echo "sram_gate: building $name"
  if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module sram_gate_tb \
      -Mdir "$dir/obj" -o sram_gate "$dir"/src/*.sv > "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    echo "sram_gate: $name did not build"
    return 2
  fi
  "$dir/obj/sram_gate" +cycles="$cycles" +seed=1 > "$dir/run.log" 2>&1
  grep -E '^sram_gate:|^SRAM GATE' "$dir/run.log" | head -n 30
  grep -v '^- ' "$dir/run.log" | tail -n 1 | grep -q '^SRAM GATE PASS$'
}

# Copy the sources of a variant: prepare NAME
prepare() {
  rm -rf "$work/$1/src"
  mkdir -p "$work/$1/src"
  cp $wrappers $models $gate $cell $bench "$work/$1/src/"
}

# The design as it stands must pass.
prepare design
if run design; then
  echo "sram_gate: design passed"
else
  echo "sram_gate: design FAILED"
  status=1
fi

# Each bad wrapper or cell must fail with its own line: bad NAME FILE EXPRESSION LINE
bad() {
  local name=$1 file=$2 expression=$3 line=$4
  prepare "$name"
  sed -i "$expression" "$work/$name/src/$file"
  if cmp -s "$work/$name/src/$file" "$(ls $wrappers $cell | grep "/$file\$")"; then
    echo "sram_gate: the edit for $name changed nothing in $file"
    status=1
    return
  fi
  if run "$name"; then
    echo "sram_gate: $name passed, but it must fail"
    status=1
  elif grep -q "$line" "$work/$name/run.log"; then
    echo "sram_gate: $name failed, as it must"
  else
    echo "sram_gate: $name failed without the line '$line'"
    status=1
  fi
}

bad write_enable_gate ksme_sram_256x128.sv 's/\.en      (ce)/.en      (we)/' \
  'FAIL at cycle [0-9]*: 256x128 read data'
bad read_gate_on_write ksme_regfile_128x64.sv '/u_read_gate/,/gclk/s/\.en      (ren)/.en      (wen)/' \
  'FAIL at cycle [0-9]*: 128x64 read data'
bad open_gate ksme_sram_256x64.sv 's/\.en      (ce)/.en      (1'"'"'b1)/' \
  'FAIL at cycle [0-9]*: 256x64 clock took'
bad gate_without_latch icg_asap7.sv 's/assign GCLK = CLK & enable_latched;/assign GCLK = CLK \& (ENA | SE);/' \
  'FAIL at cycle [0-9]*: .* clock \(rose\|fell\) at'

echo "sram_gate: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
