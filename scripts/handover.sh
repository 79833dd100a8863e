#!/usr/bin/env bash
# Settings handover check

set -euo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/handover.sh [--rtl DIR] [--test cti|hti|all] [--broken] [--broken-hti] [--broken-hti-check] [--probe] [--out DIR]" >&2
  exit 2
}

override=""
faults=()
tests="cti hti"
out=build/xcheck/handover
roots=(-s handover_tb)
probes=()

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) override="$2"; shift 2 ;;
    --test)
      case "$2" in
        cti|hti) tests="$2" ;;
        all) tests="cti hti" ;;
        *) usage ;;
      esac
      shift 2 ;;
    --broken) faults+=(cti); shift ;;
    --broken-hti) faults+=(hti); shift ;;
    --broken-hti-check) faults+=(hti-check); shift ;;
    --probe) roots+=(-s hti_wait_probe); probes=(tests/cases/handover/hti_wait_probe.sv); shift ;;
    --out) out="$2"; shift 2 ;;
    *) usage ;;
  esac
done

: "${PDK_ROOT:?PDK_ROOT is not set}"

rm -rf "$out"
mkdir -p "$out/rtl" "$out/models" "$out/cells"

source scripts/icarus_rtl.sh
icarus_collect_rtl "$out" "$override"

# Place the faults in the copy of tdi_input.sv
# The hti test passes on the hti fault. The marker takes no further word until
# the PLP leaving CTI has drained, so the early HTI PLP has no cells before then.
input="$out/rtl/tdi_input.sv"
cp "$input" "$out/tdi_input.sv.orig"
for fault in "${faults[@]}"; do
  cp "$input" "$out/tdi_input.sv.before"
  case "$fault" in
    cti)
      echo "handover: broken run, a PLP entering CTI does not wait for the PLP leaving it"
      perl -0pi -e 's/(PHASE_START_ROW: begin\s+phase\s+<= )PHASE_HANDOVER;/$1PHASE_LOAD;/' "$input"
      ;;
    hti)
      echo "handover: broken run, a PLP entering HTI does not wait for a PLP leaving CTI"
      perl -0pi -e 's/(\? \(settings\[plp\]\.mode != MODE_OFF\)\s+): \(settings\[plp\]\.mode == MODE_CTI\)\);/$1: 1\x27b0);/' "$input"
      ;;
    hti-check)
      echo "handover: broken run, a PLP entering HTI counts a PLP leaving CTI at the same marker as CTI"
      perl -0pi -e 's/(other_cti = other_cti \| \()view_mode\[plp\]( == MODE_CTI\);)/$1settings[plp].mode$2/' "$input"
      ;;
  esac
  if cmp -s "$input" "$out/tdi_input.sv.before"; then
    echo "handover: the $fault fault could not be placed in tdi_input.sv" >&2
    exit 2
  fi
done
if [ ${#faults[@]} -gt 0 ]; then
  diff -u "$out/tdi_input.sv.orig" "$input" || true
fi

icarus_sram_model "$out"

# Write the HTI cells and their release order with the reference model
if ! python3 tests/cases/handover/hti_cells.py --out "$out/cells"; then
  echo "HANDOVER FAIL: the reference model could not write the HTI cells"
  exit 1
fi

# Compile
echo "handover: compiling ${#sources[@]} RTL files with Icarus"
echo "+timescale+1ns/1ps" > "$out/timescale.cmd"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -c "$out/timescale.cmd" \
    "${roots[@]}" -o "$out/handover.vvp" \
    tests/cases/handover/handover_tb.sv "${probes[@]}" \
    "${sources[@]}" \
    "$out/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    -l "$cells_dir/primitives.v" \
    -l "$cells_dir/sky130_fd_sc_hd.v" \
    > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -40
  echo "HANDOVER FAIL: Icarus could not compile the design (log in $out/compile.log)"
  exit 1
fi

# Simulate each test
failed=""
for test in $tests; do
  echo "handover: simulating test $test"
  status=0
  vvp -n "$out/handover.vvp" "+test=$test" "+cells=$out/cells" 2>&1 | tee "$out/run_$test.log" || status=$?
  if [ "$status" != 0 ] || ! grep -q "^HANDOVER PASS" "$out/run_$test.log"; then
    failed="$failed $test"
  fi
done

# Summarize
for test in $tests; do
  case " $failed " in
    *" $test "*) echo "handover: test $test FAIL" ;;
    *) echo "handover: test $test PASS" ;;
  esac
done
[ -z "$failed" ]
