#!/usr/bin/env bash
# Build and run the testbench in Verilator

set -u
cd "$(dirname "$0")/.."

build=build/bench/verilator
mkdir -p "$build"
runs=(workload window_mix resets peers deadlines two_ports capacity stall one_tick lookup_race registers peer_write_race
      reloc_fill reloc_race reloc_rate timer_move timer_full timer_expiry_race insert_present
      apb_held_port apb_reset_access core_reset_access retry_after_hold renewal_saturated ipcp_nak_deadline stop_alias
      insert_present_other
      pado_tags pads_refused foreign_session config_ack_echo config_reject ipcp_nak_ident ack_ident echo_before_open
      ipcp_reack dhcp_ip_options ipcp_nak_other pado_long_tags config_reject_long dhcp_far_lease port_after_hold command_turn)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# List the sources, shared definitions first
files=(rtl/common/sem_pkg.sv)
for file in rtl/common/*.sv rtl/ctx_engine/*.sv rtl/top/*.sv; do
  [ "$file" = rtl/common/sem_pkg.sv ] || files+=("$file")
done
files+=(tb/models/*.sv model/sem_model_pkg.sv tb/sem_peer_pkg.sv tb/amesbury_sem_tb.sv)

# Take each source that the overlay holds from there
source tb/source_overlay.sh
if ! overlay_sources; then
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
printf '%s\n' "${files[@]}" > build/bench/files.f

# Build once
echo "building the testbench"
start=$(date +%s)
# Build with the probes of the design's inner buses, which sign-off's build of the bench leaves out
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+SEM_PROBES \
     --top-module amesbury_sem_tb -Mdir "$build" -o amesbury_sem_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each entry as sign-off does
passed=0
failed=0
for run in "${runs[@]}"; do
  log="build/bench/$run.log"
  start=$(date +%s.%N)
  "$build/amesbury_sem_tb" +test="$run" +period_ns=1.205 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -eq 0 ] && [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-18s %6.2f s  %s\n' "$run" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf 'FAIL %-18s %6.2f s  %s\n' "$run" "$seconds" "$(grep -m1 'BENCH FAIL\|Error' "$log")"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
