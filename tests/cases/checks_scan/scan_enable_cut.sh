#!/usr/bin/env bash
# Deliberate test bug: one scan flop of the partition with its scan enable tied low
set -u
cd "$(dirname "$0")/../../.."
out=build/checks/cases/scan
mkdir -p $out
netlist=$(ls build/checks/ctx_engine.*.v 2> /dev/null | head -1)
[ -n "$netlist" ] || { echo "scan_enable_cut: FAIL run make checks-scan first"; exit 1; }

# Tie the enable of the chain's 100th flop low
python3 - "$netlist" $out/ctx_engine.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
flops = list(re.finditer(r"SDFH\w+ +\S+ +\(.*?\.SE\(([^)]*)\)", text, re.S))
flop = flops[100]
text = text[:flop.start(1)] + "1'b0" + text[flop.end(1):]
open(sys.argv[2], "w").write(text)
print("scan_enable_cut: scan enable of flop 100 tied low")
PY

# Expect the shift check to fail
if make --no-print-directory checks-scan CTX_NETLIST=$out/ctx_engine.v > $out/run.log 2>&1; then
  echo "scan_enable_cut: FAIL the check passed"
  exit 1
fi
grep -E "FIGURE scan_chains_failing|chain .* FAIL" $out/run.log | head -3
echo "scan_enable_cut: PASS the check failed as it must"
