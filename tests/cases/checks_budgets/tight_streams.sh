#!/usr/bin/env bash
# Deliberate test bug: run the budget check against tight_streams.toml
set -u
cd "$(dirname "$0")/../../.."
out=build/checks/cases/budgets
mkdir -p $out
python3 checks/timing/budgets.py --config tests/cases/checks_budgets/tight_streams.toml --out $out/budgets.tcl || exit 1

# Expect the budget session to fail
if make --no-print-directory checks-flat-session JUDGE=budgets MODE=func CORNER=slow \
     FLAT_BUDGETS_OVERRIDE=$out/budgets.tcl > $out/run.log 2>&1; then
  echo "tight_streams: FAIL the check passed"
  exit 1
fi
grep -E "FIGURE flat_budget_misses|flat: FAIL" $out/run.log | head -3
echo "tight_streams: PASS the check failed as it must"
