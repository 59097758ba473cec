#!/usr/bin/env bash
# Deliberate test bug: a netlist copy with one AND gate made an OR
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tests/cases/eq_bad_netlist.sh OUTDIR [NETLIST]" >&2
  exit 2
fi
project=$(cd "$(dirname "$0")/../.." && pwd -P)
out_dir=$1
netlist=${2:-$project/build/ctx_engine/synth/ctx_engine.v}
[ -f "$netlist" ] || { echo "eq_bad_netlist: FAIL missing $netlist"; exit 1; }
mkdir -p "$out_dir"
target=$out_dir/$(basename "$netlist")

# Swap the first two-input AND of a unit for an OR of the same drive
awk '
  !done && match($0, /^ *AND2x2_ASAP7_75t_(L|R|SL) +\\?u_[^ ]+/) {
    sub(/AND2x2_/, "OR2x2_")
    name = $2
    done = 1
  }
  { print }
  END {
    if (!done) {
      exit 1
    }
    print "eq_bad_netlist: " name " is now an OR2" > "/dev/stderr"
  }
' "$netlist" > "$target" || { echo "eq_bad_netlist: FAIL no AND2x2 found in $netlist"; exit 1; }
echo "eq_bad_netlist: wrote $target"
