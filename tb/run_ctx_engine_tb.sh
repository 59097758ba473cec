#!/usr/bin/env bash
# Build and run the context engine partition testbench in Verilator

set -u
cd "$(dirname "$0")/.."

build=build/ctx_engine_tb
mkdir -p "$build"

# List the sources, shared definitions first
files=(rtl/common/sem_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_256x128.sv)
for file in rtl/ctx_engine/*.sv; do
  files+=("$file")
done
files+=(tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/ctx_engine_tb.sv)

# Take each source that the overlay holds from there
source tb/source_overlay.sh
if ! overlay_sources; then
  exit 1
fi

echo "building the context engine testbench"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ctx_engine_tb \
     -Mdir "$build" -o ctx_engine_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
fi

# Run, printing its progress
log="$build/run.log"
start=$(date +%s.%N)
"$build/ctx_engine_tb" 2>&1 | tee "$log" | sed 's/^/  /'
seconds=$(echo "$(date +%s.%N) - $start" | bc)
if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|ERROR" "$log"; then
  printf 'PASS ctx_engine_tb %.2f s\n' "$seconds"
else
  printf 'FAIL ctx_engine_tb %.2f s  %s\n' "$seconds" "$(grep -m1 'ERROR\|BENCH FAIL' "$log")"
  exit 1
fi
