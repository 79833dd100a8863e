#!/usr/bin/env bash
# CTI handover check

set -euo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/handover.sh [--rtl DIR] [--broken] [--out DIR]" >&2
  exit 2
}

override=""
broken=0
out=build/xcheck/handover

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) override="$2"; shift 2 ;;
    --broken) broken=1; shift ;;
    --out) out="$2"; shift 2 ;;
    *) usage ;;
  esac
done

: "${PDK_ROOT:?PDK_ROOT is not set}"

rm -rf "$out"
mkdir -p "$out/rtl" "$out/models"

source scripts/icarus_rtl.sh
icarus_collect_rtl "$out" "$override"

# Let the new CTI PLP start without waiting for the old one in the broken run
if [ "$broken" = 1 ]; then
  input="$out/rtl/tdi_input.sv"
  cp "$input" "$out/tdi_input.sv.orig"
  perl -0pi -e 's/(work_cells <= \(operand == 20.d0\) \? 19.d0 : triangle;\s+phase\s+<= )PHASE_HANDOVER;/$1PHASE_LOAD;/' "$input"
  if cmp -s "$input" "$out/tdi_input.sv.orig"; then
    echo "handover: the fault could not be placed in tdi_input.sv" >&2
    exit 2
  fi
  echo "handover: broken run, a PLP entering CTI does not wait for the PLP leaving it"
  diff -u "$out/tdi_input.sv.orig" "$input" || true
fi

icarus_sram_model "$out"

# Compile
echo "handover: compiling ${#sources[@]} RTL files with Icarus"
echo "+timescale+1ns/1ps" > "$out/timescale.cmd"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -c "$out/timescale.cmd" \
    -s handover_tb -o "$out/handover.vvp" \
    tests/cases/handover/handover_tb.sv \
    "${sources[@]}" \
    "$out/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    -l "$cells_dir/primitives.v" \
    -l "$cells_dir/sky130_fd_sc_hd.v" \
    > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -40
  echo "HANDOVER FAIL: Icarus could not compile the design (log in $out/compile.log)"
  exit 1
fi

# Simulate
echo "handover: simulating"
status=0
vvp -n "$out/handover.vvp" 2>&1 | tee "$out/run.log" || status=$?
if [ "$status" != 0 ] || ! grep -q "^HANDOVER PASS" "$out/run.log"; then
  exit 1
fi
