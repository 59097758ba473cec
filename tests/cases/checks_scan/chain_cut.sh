#!/usr/bin/env bash
# Deliberate test bug: one scan input of the partition left open, so its chain breaks
set -u
cd "$(dirname "$0")/../../.."
out=build/checks/cases/scan
mkdir -p $out
netlist=$(ls build/checks/ctx_engine.*.v 2> /dev/null | head -1)
[ -n "$netlist" ] || { echo "chain_cut: FAIL run make checks-scan first"; exit 1; }

# Open the scan input of flop 200
python3 - "$netlist" $out/ctx_engine_cut.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
flops = list(re.finditer(r"SDFH\w+ +\S+ +\(.*?\.SI\(([^)]*)\)", text, re.S))
flop = flops[200]
text = text[:flop.start(1)] + "1'b0" + text[flop.end(1):]
open(sys.argv[2], "w").write(text)
print("chain_cut: scan input of flop 200 tied low")
PY

# Expect the chain trace to fail
if python3 checks/scan/chains.py --netlist $out/ctx_engine_cut.v --top ctx_engine --out $out/cut.args > $out/cut.log 2>&1; then
  echo "chain_cut: FAIL the trace passed"
  exit 1
fi
grep "FAIL" $out/cut.log | head -2
echo "chain_cut: PASS the check failed as it must"
