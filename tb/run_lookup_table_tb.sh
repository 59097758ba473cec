#!/usr/bin/env bash
# Build and run the lookup table unit testbench in Verilator

set -u
cd "$(dirname "$0")/.."

build=build/lookup_table_tb
mkdir -p "$build"
seeds=(1 2 3)
if [ $# -gt 0 ]; then
  seeds=("$@")
fi

files=(rtl/common/sem_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_2048x39.sv rtl/top/lookup_counter.sv
       rtl/top/lookup_table.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_2048x39.sv
       model/sem_model_pkg.sv tb/lookup_table_tb.sv)

# Take each source that the overlay holds from there
source tb/source_overlay.sh
if ! overlay_sources; then
  exit 1
fi

echo "building the lookup table testbench"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module lookup_table_tb \
     -Mdir "$build" -o lookup_table_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
fi

# Run each seed, printing its progress
failed=0
for seed in "${seeds[@]}"; do
  log="$build/seed_$seed.log"
  echo "seed $seed"
  "$build/lookup_table_tb" +seed="$seed" 2>&1 | tee "$log" | sed 's/^/  /'
  if ! grep -q '^LOOKUP TABLE TB PASS$' "$log" || grep -q 'ERROR\|FAIL' "$log"; then
    failed=$((failed + 1))
  fi
done
echo "$(( ${#seeds[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
