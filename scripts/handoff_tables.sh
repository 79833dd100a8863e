#!/usr/bin/env bash
# Hand-off timing tables

set -uo pipefail
export LC_ALL=C

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/handoff_tables.sh [--database ODB] [--spef-dir DIR | --no-spef] [--out DIR] [--threads N]" >&2
  exit 2
}

database=build/flow/final.odb
spef_dir=build/views/handoff
out=build/views
threads=4

while [ $# -gt 0 ]; do
  case "$1" in
    --database) database="$2"; shift 2 ;;
    --spef-dir) spef_dir="$2"; shift 2 ;;
    --no-spef) spef_dir=""; shift ;;
    --out) out="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "handoff_tables: $*"
  echo "HANDOFF-TABLES FAIL"
  exit 1
}

[ -f "$database" ] || fail "database $database is missing"
rows=$out/tables
rm -rf "$rows"
mkdir -p "$rows"
declare -A corner_name=([slow]=ss_100C_1v60 [fast]=ff_n40C_1v95)

for corner in slow fast; do
  spef=""
  if [ -n "$spef_dir" ]; then
    spef=$spef_dir/tdi_${corner_name[$corner]}.spef
    [ -f "$spef" ] || fail "$spef is missing"
  fi

  # measure slack and list exceptions, one mode and corner per session
  for mode in func shift; do
    log=$rows/${mode}_$corner.log
    TDI_TABLES_DB=$database TDI_MODE=$mode TDI_CORNER=$corner TDI_SPEF=$spef \
      TDI_TABLES_ROWS=$rows/${mode}_$corner.txt \
      openroad -exit -no_init -threads "$threads" scripts/handoff_tables.tcl > "$log" 2>&1 \
      || { tail -20 "$log"; fail "the $mode mode could not be timed at the $corner corner (log in $log)"; }
    grep -h "^handoff_tables:" "$log"
  done

  # measure the tree with the project's clock report
  # It exits non-zero on a missed target. The table still shows the figures.
  log=$rows/clock_$corner.log
  TDI_CLOCK_DB=$database TDI_CORNER=$corner TDI_KIT=build/flow/kit TDI_CLOCK_REPORT=$rows/clock_$corner.txt \
    TDI_CLOCK_SPEF=$spef openroad -exit -no_init -threads "$threads" scripts/clock_report.tcl > "$log" 2>&1
  grep -h "^clock_report:" "$log"
  grep -q "^clk_core " "$rows/clock_$corner.txt" 2>/dev/null \
    || { tail -20 "$log"; fail "the clock tree could not be measured at the $corner corner (log in $log)"; }
done

# name the commit
commit=$(git rev-parse --short=12 HEAD)
if ! git diff --quiet HEAD -- rtl constraints flow scripts; then
  commit="$commit with uncommitted changes"
fi
parasitics_slow=$(awk -F'\t' '$1 == "parasitics" { print $2 }' "$rows/func_slow.txt")
parasitics_fast=$(awk -F'\t' '$1 == "parasitics" { print $2 }' "$rows/func_fast.txt")
clock_parasitics=$(sed -n '1s/.*, parasitics \(.*\)$/\1/p' "$rows/clock_slow.txt")

# write the tables
tables=$out/tables.rst
{
  cat <<EOF
Hand-off timing tables
======================

These tables were written by scripts/handoff_tables.sh at commit $commit,
from $database. Parasitics are $parasitics_slow at ss_100C_1v60 and
$parasitics_fast at ff_n40C_1v95. Each mode and corner was timed in its own
session with propagated clocks, 5% OCV and the uncertainty of the constraints.
The SRAM macros have only a typical Liberty view, so every figure on a path
through an SRAM is an estimate.

Worst slack by clock pair
-------------------------

Slack is in ns. A dash marks a pair of clocks with no path between them.

EOF
  for mode in func shift; do
    printf '.. list-table:: %s mode\n   :header-rows: 1\n\n' "$mode"
    printf '   * - Launch\n     - Capture\n'
    printf '     - Setup at ss_100C_1v60\n     - Hold at ss_100C_1v60\n'
    printf '     - Setup at ff_n40C_1v95\n     - Hold at ff_n40C_1v95\n'
    join -t $'\t' \
      <(awk -F'\t' '$1 == "pair" { print $2 " to " $3 "\t" $4 "\t" $6 }' "$rows/${mode}_slow.txt" | sort) \
      <(awk -F'\t' '$1 == "pair" { print $2 " to " $3 "\t" $4 "\t" $6 }' "$rows/${mode}_fast.txt" | sort) \
      | awk -F'\t' '{ split($1, pair, " to "); printf "   * - %s\n     - %s\n     - %s\n     - %s\n     - %s\n     - %s\n", pair[1], pair[2], $2, $3, $4, $5 }'
    printf '\n'
  done

  cat <<EOF
Timing exceptions
-----------------

The list holds every false path, multicycle path, delay override, clock group,
disabled arc and case analysis in the constraints of both modes, with the
reason given beside it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraint
     - Reason
EOF
  for mode in func shift; do
    awk -F'\t' -v mode="$mode" '$1 == "exception" { printf "   * - %s\n     - ``%s``\n     - %s\n", mode, $2, $3 }' \
      "$rows/${mode}_slow.txt"
  done
  printf '\n'

  cat <<EOF
Clock insertion delay and skew
------------------------------

Insertion delay is counted from the clk_core pin to the clock pin of every
register, through the divider gates for clk_eq and clk_dm, at the edge that
opens the register: rising at flip-flops and SRAMs, falling at lockup latches. The cap is 3.0 ns
and the skew limit 0.6 ns in each clock. The figures were measured by
scripts/clock_report.tcl in the func mode, with parasitics ${clock_parasitics:-unknown}.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Minimum (ns)
     - Maximum (ns)
     - Skew (ns)
     - Result
EOF
  for clock in clk_core clk_eq clk_dm; do
    for corner in slow fast; do
      awk -v clock="$clock" -v corner="${corner_name[$corner]}" '
        $1 == clock && $2 ~ /^[0-9]+$/ {
          result = $6
          for (i = 7; i <= NF; i++) result = result " " $i
          printf "   * - %s\n     - %s\n     - %s\n     - %s\n     - %s\n     - %s\n     - %s\n", clock, corner, $2, $3, $4, $5, result
          found = 1
        }
        END { if (!found) printf "   * - %s\n     - %s\n     - 0\n     - \n     - \n     - \n     - no sinks\n", clock, corner }
      ' "$rows/clock_$corner.txt"
    done
  done

  cat <<EOF

Each divided clock must stay within 0.4 ns of clk_core at the registers
where the two exchange data. The worst difference of capture latency less
launch latency over those register pairs is given below.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Corner
     - Register pairs
     - Worst difference (ns)
     - Result
EOF
  for corner in slow fast; do
    awk -v corner="${corner_name[$corner]}" '
      $2 == "to" && $1 ~ /^clk_/ && $3 ~ /^clk_/ {
        result = $6
        for (i = 7; i <= NF; i++) result = result " " $i
        printf "   * - %s\n     - %s\n     - %s\n     - %s\n     - %s\n     - %s\n", $1, $3, corner, $4, $5, result
      }
    ' "$rows/clock_$corner.txt"
  done
} > "$tables"

echo "handoff_tables: wrote $tables"
