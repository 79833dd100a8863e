#!/usr/bin/env bash
# Lockstep comparison with a reference release

set -euo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/lockstep.sh [--reference COMMIT] [--broken] [--threads N] [--out DIR]" >&2
  exit 2
}

reference=a1aee8f
broken=0
threads=${THREADS:-4}
out=build/lockstep

while [ $# -gt 0 ]; do
  case "$1" in
    --reference) reference="$2"; shift 2 ;;
    --broken) broken=1; shift ;;
    --threads) threads="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    *) usage ;;
  esac
done

# End every early exit with the verdict
finished=0
trap '[ "$finished" = 1 ] || echo "LOCKSTEP FAIL"' EXIT

fail() {
  echo "lockstep: $*"
  exit 1
}

# Check the tools
: "${PDK_ROOT:?PDK_ROOT is not set}"
for tool in git python3 verilator iverilog vvp signoff perl timeout prlimit make; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

wrapper=tests/cases/lockstep/tdi_lockstep.sv
[ -f "$wrapper" ] || fail "$wrapper is missing"

rm -rf "$out"
mkdir -p "$out/current" "$out/reference" "$out/icarus_rtl" "$out/runs"

# Print a value or list of a design file
design_value() {
  python3 - "$@" << 'EOF'
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[key]
print("\n".join(value) if isinstance(value, list) else value)
EOF
}

# Copy the current RTL and rename its top
top=$(design_value design.json top)
current=()
top_copy=""
for file in $(design_value design.json files); do
  [ -f "$file" ] || fail "$file of design.json is missing"
  copy="$out/current/$(basename "$file")"
  cp "$file" "$copy"
  if grep -Eq "^\s*module\s+$top\b" "$copy"; then
    perl -pi -e "s/^(\s*module\s+)$top\b/\${1}${top}_current/" "$copy"
    top_copy=$copy
  fi
  current+=("$copy")
done
[ -n "$top_copy" ] || fail "no file of design.json declares module $top"
echo "lockstep: current RTL, ${#current[@]} files, top $top renamed ${top}_current"

# Check that the wrapper compares every output of the top
outputs=$(perl -0ne 'print $1 if /^(.*?\n\);)/s' "$top_copy" |
          perl -ne 'print "$1\n" if /^\s*output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*(\w+)/')
[ -n "$outputs" ] || fail "no output port found in $(basename "$top_copy")"
for port in $outputs; do
  grep -q "compare(\"$port\"" "$wrapper" || fail "the wrapper does not compare output $port"
done
echo "lockstep: $(echo "$outputs" | wc -l) output ports compared:" $outputs

# Invert bit 0 of mem_req_wdata on writes to bank 3 in the broken run
if [ "$broken" = 1 ]; then
  cp "$top_copy" "$out/top.sv.orig"
  perl -0pi -e 's/^\);\n/);\n\n  logic [31:0] faulty_wdata;\n/m' "$top_copy"
  perl -0pi -e 's/(\.mem_req_wdata\s*\(\s*)mem_req_wdata(\s*\))/${1}faulty_wdata$2/' "$top_copy"
  perl -0pi -e 's/\n(endmodule)/\n  assign mem_req_wdata = faulty_wdata ^ {31'"'"'d0, mem_req_valid & mem_req_write & (mem_req_bank == 2'"'"'d3)};\n\n$1/' "$top_copy"
  if [ "$(grep -c faulty_wdata "$top_copy")" != 3 ]; then
    fail "the fault could not be placed in $(basename "$top_copy")"
  fi
  echo "lockstep: broken run, mem_req_wdata bit 0 inverted on writes to bank 3"
  diff -u "$out/top.sv.orig" "$top_copy" || true
fi

# Take the reference RTL from git and prefix its modules and package
git rev-parse --verify -q "$reference^{commit}" > /dev/null || fail "commit $reference is not in the repository"
reference_commit=$(git rev-parse --short "$reference^{commit}")
git show "$reference_commit:design.json" > "$out/reference/design.json"
reference_files=()
for file in $(design_value "$out/reference/design.json" files); do
  copy="$out/reference/reference_$(basename "$file")"
  git show "$reference_commit:$file" > "$copy" || fail "$file is missing at $reference_commit"
  reference_files+=("$copy")
done
names=$(perl -ne 'print "$2\n" if /^\s*(module|package)\s+(\w+)/' "${reference_files[@]}" | sort -u)
[ -n "$names" ] || fail "no module found in the reference RTL"
pattern=$(echo "$names" | paste -sd '|')
perl -pi -e "s/\\b($pattern)\\b/reference_\$1/g" "${reference_files[@]}"
echo "lockstep: reference RTL of $reference_commit, ${#reference_files[@]} files, $(echo "$names" | wc -l) names prefixed reference_"

# Check that no module name is left twice
duplicates=$(perl -ne 'print "$2\n" if /^\s*(module|package)\s+(\w+)/' "${current[@]}" "${reference_files[@]}" "$wrapper" | sort | uniq -d)
[ -z "$duplicates" ] || fail "modules defined twice: $duplicates"

# Get the kit cell and SRAM models as sign-off builds them for Verilator
# The design group writes the same models.sv that the bench group compiles,
# from the kit's Liberty and SRAM Verilog, in about a second.
echo "lockstep: kit models from signoff (design group)"
signoff run signoff/tdi.toml -j 1 --only design --out "$out/signoff" > "$out/signoff.log" 2>&1 || true
grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' "$out/signoff.log" | sed 's/^/lockstep: signoff: /' || true
models="$out/signoff/design/models.sv"
[ -s "$models" ] || fail "signoff wrote no models.sv (log in $out/signoff.log)"
cp "$models" "$out/models.sv"

# Translate the Verilator bench
# Sign-off's flags, except that a module defined twice is an error and not a
# warning, because Verilator would quietly keep the first of two copies.
bench_top=$(design_value design.json bench top)
bench_files=$(design_value design.json bench files)
echo "lockstep: translating the $bench_top bench with Verilator"
build_start=$SECONDS
verilator_log="$out/verilator.log"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Werror-MODDUP \
       -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
       --prefix Vbench --top-module "$bench_top" -o bench --x-initial unique --x-assign unique \
       --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. \
       "$out/models.sv" "${current[@]}" "${reference_files[@]}" "$wrapper" $bench_files \
       > "$verilator_log" 2>&1; then
  grep -E '%Error' "$verilator_log" | head -20 || true
  fail "Verilator could not translate the bench (log in $verilator_log)"
fi

# Move the testbench's long processes into files of their own
# Verilator inlines the testbench's tasks into one coroutine of about 35 MB,
# which takes over seven minutes at -O1. Sign-off compiles each coroutine over
# 200,000 characters without optimization, and so does this build.
python3 - "$out/obj" << 'EOF'
import re, sys
from pathlib import Path
folder = Path(sys.argv[1])
function = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)
for file in sorted(folder.glob("Vbench___024root__*.cpp")):
    text = file.read_text(errors="surrogateescape")
    long = [match for match in function.finditer(text)
            if match[1].startswith("VlCoroutine ") and len(match[0]) > 200_000]
    declarations = function.sub(r"\1;\n", text) if long else ""
    for number, match in enumerate(long):
        text = text.replace(match[0], match[1] + ";\n")
        file.write_text(text, errors="surrogateescape")
        (folder / f"{file.stem}_long{number}.cpp").write_text(declarations + match[0], errors="surrogateescape")
        with open(folder / "Vbench_classes.mk", "a") as rules:
            rules.write(f"\nVM_PARALLEL_BUILDS = 1\nVM_CLASSES_SLOW += {file.stem}_long{number}\n")
        print(f"lockstep: {file.stem}_long{number}.cpp compiled without optimization")
EOF

# Compile the bench
echo "lockstep: compiling the bench, $threads jobs"
if ! MAKEFLAGS= make -s -C "$out/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
       > "$out/compile.log" 2>&1; then
  grep -E 'error' "$out/compile.log" | head -20 || true
  fail "the bench did not compile (log in $out/compile.log)"
fi
echo "lockstep: Verilator build done in $((SECONDS - build_start)) s"

# Write the Icarus copy of the top file
# The handover and four-state scripts take a folder whose files replace those
# of rtl/. Their top file is replaced by the wrapper, the renamed top and the
# whole reference, with the package ahead of its users.
cat "${reference_files[@]}" "$top_copy" "$wrapper" > "$out/icarus_rtl/$(basename "$top_copy")"

# Run one job and judge it
# A run passes only with its testbench's pass line, no mismatch and at least
# one compared cycle.
run_job() {
  local name=$1 simulator=$2 pass=$3
  shift 3
  local file=${name//[^A-Za-z0-9_]/_}
  local log="$out/runs/$file.log"
  local start=$SECONDS
  local status=0
  timeout 900 "$@" > "$log" 2>&1 || status=$?
  local cycles
  cycles=$(sed -n 's/^lockstep: \([0-9]*\) cycles compared.*/\1/p' "$log" | tail -1)
  local result=PASS
  if grep -q '^lockstep: MISMATCH' "$log"; then
    result=MISMATCH
  elif [ "$status" = 124 ]; then
    result=TIMEOUT
  elif [ "$status" != 0 ] || ! grep -Eq "$pass" "$log"; then
    result=FAIL
  elif [ -z "$cycles" ] || [ "$cycles" = 0 ]; then
    result=NO-CYCLES
  fi
  echo "$name $simulator ${cycles:-0} $((SECONDS - start)) $result" > "$out/runs/$file.result"
  echo "lockstep: $name $result, ${cycles:-0} cycles compared, $((SECONDS - start)) s"
  if [ "$result" != PASS ]; then
    grep -m 5 -E '^lockstep: MISMATCH|BENCH FAIL|HANDOVER FAIL|FOUR-STATE FAIL|rror' "$log" | sed '/^lockstep: /!s/^/lockstep:   /' || true
  fi
}

# Start a job once fewer than $threads run
launch() {
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
  run_job "$@" &
}

# Run every stimulus, the longest first
echo "lockstep: running the benches, at most $threads at a time"
runs_start=$SECONDS
names_run=()
for test in hti cti; do
  names_run+=("handover:$test")
  launch "handover:$test" icarus "^handover: test $test PASS$" \
    scripts/handover.sh --test "$test" --rtl "$out/icarus_rtl" --out "$out/handover_$test"
done
names_run+=("four_state")
launch four_state icarus '^FOUR-STATE PASS' scripts/four_state.sh --rtl "$out/icarus_rtl" --out "$out/four_state"
while IFS= read -r plusargs; do
  name="tdi_tb:${plusargs#+test=}"
  names_run+=("$name")
  # shellcheck disable=SC2086
  launch "$name" verilator '^BENCH PASS$' prlimit --core=0 --stack=1000000000 \
    "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=12.5
done < <(design_value design.json bench plusargs)
wait
echo "lockstep: benches done in $((SECONDS - runs_start)) s"

# Summarize
failures=0
mismatches=0
echo
printf '%-24s %-10s %10s %8s  %s\n' run simulator cycles seconds result
for name in "${names_run[@]}"; do
  file=${name//[^A-Za-z0-9_]/_}
  if [ -f "$out/runs/$file.result" ]; then
    read -r _ simulator cycles seconds result < "$out/runs/$file.result"
  else
    simulator=-; cycles=0; seconds=-; result=LOST
  fi
  printf '%-24s %-10s %10s %8s  %s\n' "$name" "$simulator" "$cycles" "$seconds" "$result"
  [ "$result" = PASS ] || failures=$((failures + 1))
  [ "$result" != MISMATCH ] || mismatches=$((mismatches + 1))
done
echo
echo "lockstep: reference $reference_commit, ${#names_run[@]} runs, $failures failed ($mismatches with a mismatch), $SECONDS s in all"

finished=1
if [ "$failures" -ne 0 ]; then
  echo "LOCKSTEP FAIL"
  exit 1
fi
echo "LOCKSTEP PASS"
