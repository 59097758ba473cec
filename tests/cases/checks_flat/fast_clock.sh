#!/usr/bin/env bash
# Deliberate test bug: the functional constraints with clk_core at 300 ps
set -u
cd "$(dirname "$0")/../../.."
out=build/checks/cases/flat
mkdir -p $out
sed 's/create_clock -name clk_core -period 1205/create_clock -name clk_core -period 300/' \
  constraints/amesbury_sem.func.sdc > $out/amesbury_sem.func.sdc
grep -q "period 300" $out/amesbury_sem.func.sdc || { echo "fast_clock: FAIL clock not found"; exit 1; }

# Expect the flat timing session to fail on setup
if make --no-print-directory checks-flat-session JUDGE=slack MODE=func CORNER=slow \
     FLAT_SDC_OVERRIDE=$out/amesbury_sem.func.sdc > $out/run.log 2>&1; then
  echo "fast_clock: FAIL the check passed"
  exit 1
fi
grep -E "FIGURE flat_setup|FAIL" $out/run.log | head -3
echo "fast_clock: PASS the check failed as it must"
