#!/usr/bin/env bash
# Hand-off view checks

set -uo pipefail
export LC_ALL=C

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/views_check.sh [--views DIR] [--out DIR] [--only abstract|models|sdc]... [--corner CORNER] [--mode MODE]" >&2
  exit 2
}

views=build/views/handoff
out=build/views/check
only=""
corners="ss_100C_1v60 ff_n40C_1v95"
modes="func shift"

while [ $# -gt 0 ]; do
  case "$1" in
    --views) views="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --only) only="$only $2"; shift 2 ;;
    --corner) corners="$2"; shift 2 ;;
    --mode) modes="$2"; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$only" ] || only="abstract models sdc"

mkdir -p "$out"
failed=""

# Run one session: its name, the line that a pass prints, then the command.
session() {
  local name=$1 verdict=$2
  shift 2
  local log=$out/$name.log
  echo "views_check: $name started $(date -u +%H:%M:%S)"
  "$@" > "$log" 2>&1
  local status=$?
  grep -h "^views_[a-z]*:" "$log"
  if [ $status -eq 0 ] && grep -q "^$verdict PASS$" "$log"; then
    echo "views_check: $name passed"
  else
    grep -E "^(\[ERROR|\[WARNING|Error)" "$log" | tail -5 | sed 's/^/views_check:   /'
    echo "views_check: $name FAILED (log in $log)"
    failed="$failed $name"
  fi
}

for check in $only; do
  case "$check" in
    abstract)
      session abstract VIEWS-ABSTRACT \
        env TDI_CHECK_LEF="$views/tdi.lef" TDI_CHECK_NETLIST="$views/tdi.v" \
        openroad -exit -no_init -threads 1 scripts/views_abstract.tcl
      ;;
    models)
      # run one corner per session, so that no corner's delays reach the other's model
      for corner in $corners; do
        session "models_$corner" VIEWS-MODELS \
          env TDI_CHECK_CORNER=$corner TDI_CHECK_VIEWS="$views" TDI_CHECK_WORK="$out" \
          sta -no_init -no_splash -exit scripts/views_models.tcl
      done
      ;;
    sdc)
      for mode in $modes; do
        session "sdc_$mode" VIEWS-SDC \
          env TDI_CHECK_SDC="$views/tdi_$mode.sdc" TDI_CHECK_NETLIST="$views/tdi.v" TDI_CHECK_MODE=$mode \
          sta -no_init -no_splash -exit scripts/views_sdc.tcl
      done
      ;;
    *)
      usage
      ;;
  esac
done

if [ -n "$failed" ]; then
  echo "views_check: failed in$failed"
  echo "VIEWS-CHECK FAIL"
  exit 1
fi
echo "VIEWS-CHECK PASS"
