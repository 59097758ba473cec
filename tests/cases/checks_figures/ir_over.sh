#!/usr/bin/env bash
# Deliberate test bug: drops of 1.2% and 1.6% on VDD, which add to 2.8%
set -u
cd "$(dirname "$0")/../../.."
if python3 checks/figures/ir_sum.py --report tests/cases/checks_figures/ir_partition.json tests/cases/checks_figures/ir_top.json; then
  echo "ir_over: FAIL the check passed"
  exit 1
fi
echo "ir_over: PASS the check failed as it must"
