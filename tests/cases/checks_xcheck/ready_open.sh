#!/usr/bin/env bash
# Deliberate test bug: the partition's rx_tready port left undriven
set -u
cd "$(dirname "$0")/../../.."
out=build/checks/cases/xcheck
mkdir -p $out
netlist=$(ls build/checks/ctx_engine.*.v 2> /dev/null | head -1)
[ -n "$netlist" ] || { echo "ready_open: FAIL run make checks-xcheck first"; exit 1; }

# Cut the driver of rx_tready
sed 's/\.Y(rx_tready)/.Y(rx_tready_open)/' "$netlist" > $out/ctx_engine.v
grep -q "rx_tready_open" $out/ctx_engine.v || { echo "ready_open: FAIL no rx_tready driver found"; exit 1; }

# Expect the four-state check to fail
if make --no-print-directory checks-xcheck CTX_NETLIST=$out/ctx_engine.v > $out/run.log 2>&1; then
  echo "ready_open: FAIL the check passed"
  exit 1
fi
grep -o "rx[0-9]_tready" $out/run.log | sort -u | tr '\n' ' '
echo
echo "ready_open: PASS the check failed as it must"
