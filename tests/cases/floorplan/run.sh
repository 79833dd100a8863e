#!/bin/bash
# Floorplan rules against a good and a broken floorplan

set -u
good=${TDI_GOOD_DB:-build/flow/floorplan.odb}
bad=build/flow/tests/bad_floorplan.odb
log=build/flow/tests/check_floorplan
mkdir -p build/flow/tests
passed=0
failed=0

if [ ! -f "$good" ]; then
  echo "floorplan test: $good is missing, run make flow-floorplan first"
  echo "0 passed, 1 failed"
  exit 1
fi

# expect a pass on the flow's own floorplan
echo "floorplan test: checking $good"
if TDI_CHECK_DB=$good openroad -exit -no_init scripts/check_floorplan.tcl > $log.good.log 2>&1; then
  echo "floorplan test: good floorplan passes"
  passed=$((passed + 1))
else
  echo "floorplan test: good floorplan fails"
  grep "FAIL" $log.good.log
  failed=$((failed + 1))
fi

# break it and expect each break to be named
echo "floorplan test: breaking a copy"
rm -f $bad
if ! TDI_GOOD_DB=$good TDI_BAD_DB=$bad openroad -exit -no_init tests/cases/floorplan/make_bad.tcl > $log.make.log 2>&1 || [ ! -f $bad ]; then
  echo "floorplan test: could not write the broken copy"
  tail -5 $log.make.log
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
if TDI_CHECK_DB=$bad openroad -exit -no_init scripts/check_floorplan.tcl > $log.bad.log 2>&1; then
  echo "floorplan test: broken floorplan passes"
  failed=$((failed + 1))
else
  echo "floorplan test: broken floorplan fails"
  passed=$((passed + 1))
fi
for expected in "does not face its pins toward the centre" "above the 6.9 um grid" "port in_valid is on the north edge" \
    "is not the frozen outline"; do
  if grep -q "FAIL.*$expected" $log.bad.log; then
    echo "floorplan test: reported '$expected'"
    passed=$((passed + 1))
  else
    echo "floorplan test: missed '$expected'"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
