#!/usr/bin/env bash
# HTI wait proof

set -euo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/handover_proof.sh [--copy original|nowait] [--fault drain|hti-alone] [--induction] [--depth STEPS] [--out DIR]" >&2
  exit 2
}

copy=original
fault=""
induction=no
depth=""
out=build/xcheck/handover_proof

while [ $# -gt 0 ]; do
  case "$1" in
    --copy)
      case "$2" in
        original|nowait) copy="$2" ;;
        *) usage ;;
      esac
      shift 2 ;;
    --fault)
      case "$2" in
        drain|hti-alone) fault="$2" ;;
        *) usage ;;
      esac
      shift 2 ;;
    --induction) induction=yes; shift ;;
    --depth) depth="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    *) usage ;;
  esac
done

rm -rf "$out"
mkdir -p "$out/rtl"
out=$(cd "$out" && pwd)

# Copy the unit and its neighbours
for name in tdi_pkg.sv tdi_sram_512x32.sv tdi_clock_gate.sv tdi_register_gate.sv tdi_clocking.sv tdi_input.sv; do
  cp "rtl/$name" "$out/rtl/$name"
done
input="$out/rtl/tdi_input.sv"

# Check the phase numbers that the harness uses
phases=$(sed -n '/typedef enum logic \[4:0\] {/,/} phase_t;/p' "$input" | grep -o 'PHASE_[A-Z_]*' | tr '\n' ' ')
expected="PHASE_IDLE PHASE_SCAN PHASE_DRAIN PHASE_CLASSIFY PHASE_REGION_START PHASE_BLOCK PHASE_SLOT PHASE_WHOLE \
PHASE_END PHASE_REGION PHASE_PRODUCT PHASE_DIVIDE PHASE_LANDING PHASE_OTHERS PHASE_WARMUP PHASE_CTI_END \
PHASE_FIRST_ROW PHASE_START_ROW PHASE_HANDOVER PHASE_LOAD "
if [ "$phases" != "$expected" ]; then
  echo "handover_proof: phase_t of tdi_input.sv is not the order that the harness numbers" >&2
  echo "handover_proof: found $phases" >&2
  exit 2
fi

# Apply an edit to the copy, and stop if it does not apply
edit() {
  local what=$1
  local expression=$2
  cp "$input" "$out/tdi_input.sv.before"
  echo "handover_proof: $what"
  perl -0pi -e "$expression" "$input"
  if cmp -s "$input" "$out/tdi_input.sv.before"; then
    echo "handover_proof: the edit could not be placed in tdi_input.sv" >&2
    exit 2
  fi
}

cp "$input" "$out/tdi_input.sv.orig"
if [ "$copy" = nowait ]; then
  edit "copy without the HTI wait, a PLP entering HTI does not wait for a PLP leaving CTI" \
    's/(\? \(settings\[plp\]\.mode != MODE_OFF\)\s+): \(settings\[plp\]\.mode == MODE_CTI\)\);/$1: 1\x27b0);/'
fi
case "$fault" in
  drain)
    edit "broken copy, the marker does not wait for a changed PLP to drain" \
      's/(PHASE_DRAIN: begin\s+if \()plp_idle\[plp_index\] & staging_empty\[plp_index\](\)\s+begin)/${1}1\x27b1$2/'
    ;;
  hti-alone)
    edit "broken copy, an HTI PLP is accepted beside a PLP that stays in CTI" \
      's/(\(proposed\.units <= 5\x27d16\))\s+& ~other_cti;/$1;/'
    ;;
esac
diff -u "$out/tdi_input.sv.orig" "$input" || true

# Write the SBY job
# A proof is k-induction over all claims and lemmas. A broken copy gets a
# bounded search from reset over the two claims only, so that its trace ends
# at a claim and not at a lemma on the way. The search follows the harness's
# sequence of words, because a free search takes hours to reach the second
# marker. The failing claim is taken from ABC's output and the AIGER map,
# without a replay: the SMT replay takes longer than the search, and Yosys's
# simulator does not follow the latch gates as the model does.
# --induction runs the proof itself on a broken copy.
case "$fault:$induction" in
  *:yes|:no)
    mode=prove
    engine="smtbmc yices"
    defines=""
    depth=${depth:-8}
    replay=""
    ;;
  *)
    mode=bmc
    engine="abc bmc3"
    defines="-D CLAIMS_ONLY -D WITNESS"
    if [ "$fault" = hti-alone ]; then
      defines="$defines -D KEEP_CTI"
    fi
    depth=${depth:-450}
    replay="vcd off"
    ;;
esac

cases=tests/cases/handover
cat > "$out/hti_wait.sby" <<EOF
[options]
mode $mode
depth $depth
multiclock on
$replay

[engines]
$engine

[script]
read_slang tdi_pkg.sv tdi_sram_512x32.sv tdi_clock_gate.sv tdi_register_gate.sv tdi_clocking.sv tdi_input.sv proof_cells.sv hti_wait_proof.sv --top hti_wait_proof $defines
read_verilog -formal hti_wait_proof_top.v
prep -top hti_wait_proof_top

[files]
$out/rtl/tdi_pkg.sv
$out/rtl/tdi_sram_512x32.sv
$out/rtl/tdi_clock_gate.sv
$out/rtl/tdi_register_gate.sv
$out/rtl/tdi_clocking.sv
$out/rtl/tdi_input.sv
$PWD/$cases/proof_cells.sv
$PWD/$cases/hti_wait_proof.sv
$PWD/$cases/hti_wait_proof_top.v
EOF

# Run SBY
echo "handover_proof: $copy copy${fault:+ with fault $fault}, mode $mode, engine $engine, depth $depth"
start=$(date +%s)
status=0
(cd "$out" && sby -f hti_wait.sby) > "$out/sby.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E "summary:|DONE" "$out/sby.log" | sed 's/^SBY [0-9:]* \[hti_wait\] /handover_proof: /'
echo "handover_proof: SBY returned $status after $seconds s (log in $out/sby.log)"

# Give the verdict
if [ "$mode" = prove ]; then
  if [ "$status" = 0 ] && grep -q "successful proof by k-induction" "$out/sby.log"; then
    echo "HANDOVER PROOF PASS"
    exit 0
  fi
  echo "HANDOVER PROOF FAIL"
  exit 1
fi
if grep -q "DONE (FAIL" "$out/sby.log"; then
  claim=$(python3 - "$out/sby.log" "$out/hti_wait/model/design_aiger.ywa" <<'PYTHON'
import json
import re
import sys

# name the property behind ABC's failing output
found = re.search(r"Output (\d+) of miter \S+ was asserted in frame (\d+)", open(sys.argv[1]).read())
asserts = json.load(open(sys.argv[2]))["asserts"]
if found:
    print(asserts[int(found.group(1))][-1].lstrip("\\"), "at step", found.group(2))
PYTHON
)
  echo "handover_proof: failed claim $claim"
  echo "HANDOVER PROOF FAIL"
  exit 1
fi
if grep -q "DONE (PASS" "$out/sby.log"; then
  echo "handover_proof: no failure found within $depth steps"
  echo "HANDOVER PROOF PASS"
  exit 0
fi
echo "handover_proof: SBY gave no verdict"
echo "HANDOVER PROOF FAIL"
exit 2
