#!/usr/bin/env bash
# Tools that no package provides
set -u
missing=0
for command in signoff gatesyn laypnr eqcheck poppy openroad verilator klayout; do
  if command -v "$command" > /dev/null; then
    echo "require: found $command"
  else
    echo "require: FAIL missing tool $command"
    missing=1
  fi
done
exit $missing
