#!/usr/bin/env bash
# Bench checks on a spoiled view

set -u
cd "$(dirname "$0")/../../.."

usage() {
  echo "usage: tests/cases/bench_checks/run.sh [--out DIR]" >&2
  exit 2
}

out=build/bench_checks
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out="$2"; shift 2 ;;
    *) usage ;;
  esac
done

threads=${THREADS:-3}
passed=0
failed=0

: "${PDK_ROOT:?PDK_ROOT is not set}"
cells_dir="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram_model="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
for model in "$cells_dir/primitives.v" "$cells_dir/sky130_fd_sc_hd.v" "$sram_model"; do
  if [ ! -f "$model" ]; then
    echo "bench_checks: $model is missing"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"

# Collect the RTL and the bench named in design.json
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# Build the bench
# The kit files are read as libraries, so only the clock gate cell is taken.
# The generated C++ is compiled without optimization, because one function
# holds every test and takes minutes to optimize, longer than all the runs.
echo "bench_checks: building $bench_top from ${#sources[@]} files"
started=$(date +%s)
if ! verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module "$bench_top" --Mdir "$out/obj" -o bench \
    "$sram_model" -v "$cells_dir/primitives.v" -v "$cells_dir/sky130_fd_sc_hd.v" "${sources[@]}" \
    > "$out/build.log" 2>&1 \
  || ! make -s -C "$out/obj" -f "V$bench_top.mk" -j "$threads" OPT_FAST=-O0 OPT_GLOBAL=-O1 \
    >> "$out/build.log" 2>&1; then
  echo "bench_checks: the bench did not build"
  tail -20 "$out/build.log"
  exit 1
fi
echo "bench_checks: built in $(( $(date +%s) - started )) s"

# Run one case, which must end as expected and print the expected line
run_case() {
  local name=$1 verdict=$2 expected=$3
  shift 3
  local log="$out/$name.log"
  echo "bench_checks: $name ($*)"
  "$out/obj/bench" "$@" +period_ns=12.5 > "$log" 2>&1
  local last
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [[ "$last" == "BENCH $verdict"* ]] && grep -q "$expected" "$log"; then
    echo "bench_checks: $name ends with '$last'"
    passed=$((passed + 1))
  else
    echo "bench_checks: $name does not end with BENCH $verdict and '$expected'"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# Unspoiled runs that the spoiled ones start from
run_case workload PASS "FIGURE write_cycles_per_cell" +test=workload
run_case frames PASS "frames done" +test=frames

# Credit the wrong PLP with the last cell released
run_case turn FAIL "took the demapper port after PLP" +test=workload +bench_fault=turn

# Show the first write of PLP 0 only after a later marker has changed PLP 0
run_case marker_order FAIL "after a later marker that changed PLP 0 took effect" +test=frames +bench_fault=order

# Flip dm_last of the 100th cell taken
run_case fec_block_end FAIL "with dm_last" +test=workload +bench_fault=last

# Unspoiled in-place runs with the cell interleaver on and with several units
run_case hti_interleaved PASS "hti_interleaved done" +test=hti_interleaved
run_case hti_units PASS "hti_units done" +test=hti_units

# Expect one cell of the second use of an in-place slot one column off
run_case in_place_shear FAIL "written to bank" +test=hti_interleaved +bench_fault=shear
run_case in_place_shear_units FAIL "written to bank" +test=hti_units +bench_fault=shear

# Order in-place writes after the reads of the next FEC block instead of their own
run_case fec_block_reads FAIL "from the same FEC block" +test=hti_interleaved +bench_fault=fec_block

# Unspoiled resets at 24 offsets from the completion of a TI block
run_case reset_reads PASS "resets while PLPs are read settled" +test=reset_reads

# Move every reset 100 cycles later, so that no pass resets before the reads
run_case reset_span FAIL "do not span the start of the reads" +test=reset_reads +bench_fault=reset_span

echo "bench_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
