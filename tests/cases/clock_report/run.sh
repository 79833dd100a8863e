#!/bin/bash
# Clock report against a tree and a tree with one late register

set -u
export TDI_KIT=${TDI_KIT:-build/flow/kit}
good=${TDI_GOOD_DB:-build/flow/cts.odb}
bad=build/flow/tests/bad_clock.odb
log=build/flow/tests/clock_report
mkdir -p build/flow/tests
passed=0
failed=0

if [ ! -f "$good" ]; then
  echo "clock report test: $good is missing, run make flow-cts first"
  echo "0 passed, 1 failed"
  exit 1
fi

# expect a pass on the flow's own tree at the slow corner
echo "clock report test: checking $good"
if TDI_CLOCK_DB=$good TDI_CORNER=slow openroad -exit -no_init scripts/clock_report.tcl > $log.good.log 2>&1; then
  echo "clock report test: the tree passes"
  passed=$((passed + 1))
else
  echo "clock report test: the tree fails"
  grep "FAIL\|over" $log.good.log
  failed=$((failed + 1))
fi

# delay one register's clock and expect the skew to be named
echo "clock report test: delaying one register's clock in a copy"
rm -f $bad
if ! TDI_GOOD_DB=$good TDI_BAD_DB=$bad openroad -exit -no_init tests/cases/clock_report/make_bad.tcl > $log.make.log 2>&1 || [ ! -f $bad ]; then
  echo "clock report test: could not write the broken copy"
  tail -5 $log.make.log
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
if TDI_CLOCK_DB=$bad TDI_CORNER=slow openroad -exit -no_init scripts/clock_report.tcl > $log.bad.log 2>&1; then
  echo "clock report test: the late register passes"
  failed=$((failed + 1))
elif grep -q "^clk_core .*skew over" $log.bad.log; then
  echo "clock report test: the late register fails on clk_core skew"
  passed=$((passed + 1))
else
  echo "clock report test: the late register fails, but not on clk_core skew"
  tail -5 $log.bad.log
  failed=$((failed + 1))
fi

# expect a database without a tree to be refused
echo "clock report test: checking a database without a tree"
if TDI_CLOCK_DB=${TDI_UNTREED_DB:-build/flow/place.odb} TDI_CORNER=slow openroad -exit -no_init scripts/clock_report.tcl > $log.untreed.log 2>&1; then
  echo "clock report test: the database without a tree passes"
  failed=$((failed + 1))
elif grep -q "has no tree" $log.untreed.log; then
  echo "clock report test: the database without a tree is refused"
  passed=$((passed + 1))
else
  echo "clock report test: the database without a tree fails for another reason"
  tail -5 $log.untreed.log
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
