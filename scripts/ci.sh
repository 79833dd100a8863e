#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "ci: ${name} started $(date -u +%H:%M:%S)"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: ${name} passed $(date -u +%H:%M:%S)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "ci: ${name} FAILED $(date -u +%H:%M:%S)"
  fi
}

# check the verdict line of a signoff run
signoff_verdict() {
  local log=$1
  shift
  signoff run signoff/tdi.toml -j "${threads}" "$@" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "${log}"
}

mkdir -p build/ci

step lock signoff lock
step design-bench signoff_verdict build/ci/bench.log --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci-function
step model python3 -m pytest -q model
step four-state make -s four-state
step four-state-bad-input make -s four-state-broken
step handover make -s handover
step handover-bad-input make -s handover-broken
step flow make -s flow-ci THREADS="${threads}"
step early signoff_verdict build/ci/early.log --early build/flow/global_place.odb --out build/signoff/ci-early
step floorplan-bad-input make -s flow-test THREADS="${threads}"
step gds-compare-bad-input make -s gds-compare-test

echo "ci: ${passed} passed, ${failed} failed"
if [ "${failed}" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
