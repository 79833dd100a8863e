#!/usr/bin/env bash
# SRAM timing margin

set -uo pipefail
export LC_ALL=C

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/sram_margin.sh [--build DIR] [--database ODB] [--spef-dir DIR] [--out DIR] [--threads N]" >&2
  exit 2
}

build=build
database=""
spef_dir=""
out=build/sram_margin
threads=4

while [ $# -gt 0 ]; do
  case "$1" in
    --build) build="$2"; shift 2 ;;
    --database) database="$2"; shift 2 ;;
    --spef-dir) spef_dir="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "sram_margin: $*"
  echo "SRAM-MARGIN FAIL"
  exit 1
}

database=${database:-$build/flow/final.odb}
[ -f "$database" ] || fail "database $database is missing"
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log "$out"/tables.rst

# pick the parasitics
# Sign-off's extraction comes first, the newest run that holds both corners; then the views' own.
declare -A spef
if [ -n "$spef_dir" ]; then
  spef[slow]=$spef_dir/ss_100C_1v60.spef
  spef[fast]=$spef_dir/ff_n40C_1v95.spef
  source_name="the given folder $spef_dir"
else
  for dir in $(ls -dt "$build"/signoff/*/parasitics 2>/dev/null); do
    if [ -f "$dir/ss_100C_1v60.spef" ] && [ -f "$dir/ff_n40C_1v95.spef" ]; then
      spef[slow]=$dir/ss_100C_1v60.spef
      spef[fast]=$dir/ff_n40C_1v95.spef
      source_name="sign-off's extraction in $dir"
      break
    fi
  done
  if [ -z "${spef[slow]:-}" ]; then
    spef[slow]=$build/views/handoff/tdi_ss_100C_1v60.spef
    spef[fast]=$build/views/handoff/tdi_ff_n40C_1v95.spef
    source_name="the views' extraction in $build/views/handoff"
  fi
fi
for corner in slow fast; do
  [ -f "${spef[$corner]}" ] || fail "no parasitics: ${spef[$corner]} is missing"
done
echo "sram_margin: database $database"
echo "sram_margin: parasitics from $source_name"
echo "$source_name" > "$out/parasitics.txt"

# read the kit's tables
python3 scripts/sram_margin.py ratios --out "$out/ratios.txt" || fail "the Liberty figures could not be read"

# time each corner in its own session
for corner in slow fast; do
  log=$out/$corner.log
  echo "sram_margin: timing the $corner corner (log in $log)"
  TDI_MARGIN_DB=$database TDI_MARGIN_SPEF=${spef[$corner]} TDI_CORNER=$corner \
    TDI_MARGIN_ROWS=$out/$corner.txt TDI_MARGIN_REPORT=$out/${corner}_paths.txt \
    openroad -exit -no_init -threads "$threads" scripts/sram_margin.tcl > "$log" 2>&1
  status=$?
  grep -h "^sram_margin:" "$log"
  if [ $status -ne 0 ] || grep -q "^Error" "$log" || ! grep -q "^sram_margin: done" "$log"; then
    grep -h "^Error" "$log"
    fail "the $corner corner could not be timed"
  fi

  # each timed class must have its path report
  for class in $(awk -F'\t' '$1 == "class" && $5 != "none" { print $3 }' "$out/$corner.txt"); do
    awk -v head="==== $class " 'index($0, head) == 1 { found = 1; next } found && /^====/ { exit }
      found && /slack \((MET|VIOLATED)\)/ { reported = 1 } END { exit !reported }' "$out/${corner}_paths.txt" \
      || fail "the $class path report at the $corner corner is missing"
  done
done

# write the tables
python3 scripts/sram_margin.py tables --slow "$out/slow.txt" --fast "$out/fast.txt" --ratios "$out/ratios.txt" \
  --out "$out/tables.rst" || exit 1
echo "SRAM-MARGIN PASS"
