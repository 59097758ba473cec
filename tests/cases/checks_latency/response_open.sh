#!/usr/bin/env bash
# Deliberate test bug: the top netlist with the response valid of u_ctx2 tied low
set -u
cd "$(dirname "$0")/../../.."
out=build/checks/cases/latency
mkdir -p $out
netlist=$(ls build/checks/amesbury_sem.*.v 2> /dev/null | head -1)
[ -n "$netlist" ] || { echo "response_open: FAIL run make checks-latency first"; exit 1; }

# Tie the response valid of the third partition low
python3 - "$netlist" $out/amesbury_sem.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("ctx_engine u_ctx2 (")
match = re.compile(r"\.rsp_valid\(([^)]*)\)").search(text, start)
text = text[:match.start(1)] + "1'b0" + text[match.end(1):]
open(sys.argv[2], "w").write(text)
print("response_open: rsp_valid of u_ctx2 tied low")
PY

# Expect the latency check to fail
if make --no-print-directory checks-latency TOP_NETLIST=$out/amesbury_sem.v > $out/run.log 2>&1; then
  echo "response_open: FAIL the check passed"
  exit 1
fi
grep -E "FIGURE lookup|no lookup result" $out/run.log | head -3
echo "response_open: PASS the check failed as it must"
