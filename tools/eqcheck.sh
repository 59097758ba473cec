#!/usr/bin/env bash
# Equivalence of a level's netlist to its RTL
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: tools/eqcheck.sh LEVEL NETLIST OUTDIR" >&2
  echo "  NETLIST: a netlist (.v) or a layout database (.odb) of the level" >&2
  exit 2
fi
level=$1
netlist_arg=$2
out_arg=$3

# Settings
project=$(cd "$(dirname "$0")/.." && pwd -P)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${EQ_THREADS:-4}
budget=${EQ_BUDGET_S:-600}
synth_netlist=${EQ_SYNTH_NETLIST:-$project/build/$level/synth/$level.v}
scan_outputs=(scan_out)
started=$SECONDS

say() {
  printf 'eqcheck.sh: [%4ds] %s\n' $((SECONDS - started)) "$*"
}

fail() {
  say "FAIL: $*"
  exit 1
}

# Check tools and settings
for tool in gatesyn eqcheck perl realpath; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
case $threads in
  [1-8]) ;;
  *) fail "EQ_THREADS must be 1 to 8, not '$threads'" ;;
esac
[[ $budget =~ ^[0-9]+$ ]] || fail "EQ_BUDGET_S must be a number of seconds, not '$budget'"

# Level sources and boxes
library_dir=$(realpath "$flow_home/platforms/asap7/lib/NLDM")
common_sources=("$project/rtl/common/sem_pkg.sv")
for file in $(ls "$project"/rtl/common/*.sv | sort); do
  [ "$(basename "$file")" = sem_pkg.sv ] || common_sources+=("$file")
done
case $level in
  ctx_engine)
    sources=("${common_sources[@]}" $(ls "$project"/rtl/ctx_engine/*.sv | sort))
    boxes=(fakeram_256x128)
    box_libraries=("$library_dir/fakeram_256x128.lib")
    ;;
  amesbury_sem)
    # The top with the partitions and memories as boxes, from the file list of its synthesis
    file_list=$project/build/amesbury_sem/files.f
    [ -f "$file_list" ] || fail "missing $file_list"
    mapfile -t sources < "$file_list"
    boxes=(fakeram7_2048x39 fakeram_256x64 ctx_engine)
    box_libraries=("$library_dir/fakeram7_2048x39.lib" "$library_dir/fakeram_256x64.lib"
                   "$project/build/handoff/ctx_engine/ctx_engine_slow.lib")
    ;;
  *)
    fail "no equivalence set-up for level '$level'"
    ;;
esac
top=${top:-$level}
sdc=${sdc:-$project/constraints/$level.flow.sdc}
for file in "${sources[@]}" "${box_libraries[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Clocks from the flow constraints
[ -f "$sdc" ] || fail "missing $sdc"
clocks=($(sed -n 's/^create_clock.*\[get_ports  *\([A-Za-z_][A-Za-z0-9_]*\) *\].*/\1/p' "$sdc" | sort -u))
[ ${#clocks[@]} -gt 0 ] || fail "no clock port found in $sdc"
clock_list=$(printf "'%s', " "${clocks[@]}")
clock_list="[${clock_list%, }]"
say "level $level: ${#sources[@]} sources, boxes ${boxes[*]}, clocks ${clocks[*]}"

# Cell libraries of the netlist: slow corner, three thresholds
cell_libraries=()
for vt in L R SL; do
  cell_libraries+=("$library_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
  for group in AO OA SIMPLE; do
    cell_libraries+=("$library_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz")
  done
  cell_libraries+=("$library_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz")
done
for file in "${cell_libraries[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
liberty_list=$(printf "'%s', " "${cell_libraries[@]}" "${box_libraries[@]}")
liberty_list="[${liberty_list%, }]"

# Make the working folder
# The checker refuses paths through a symbolic link and inputs in its working folder, so the folder is
# resolved and the inputs go one level below it.
mkdir -p "$out_arg"
work=$(realpath "$out_arg")
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work"/*.yaml "$work"/*.log "$work"/*.json "$work"/*.out
netlist_path=$(realpath "$netlist_arg") || fail "missing $netlist_arg"
[ -f "$netlist_path" ] || fail "missing $netlist_arg"
say "working folder $work, $threads threads, $budget s per job"

# Write the reference without the scan outputs
say "reference: RTL of $level"
remove_ports=()
for port in "${scan_outputs[@]}"; do
  remove_ports+=(--remove-port "$port")
done
blackboxes=()
for box in "${boxes[@]}"; do
  blackboxes+=(--blackbox "$box")
done
library_options=(--lib "$library_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for file in "${box_libraries[@]}"; do
  library_options+=(--lib "$file")
done
(cd "$work" && gatesyn ref --top "$top" "${library_options[@]}" "${blackboxes[@]}" "${remove_ports[@]}" \
  --findings in/ref.findings -o in/ref.v "${sources[@]}") > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "reference not written"; }
[ -s "$work/in/ref.v" ] && [ -f "$work/in/ref.v.boxes" ] || fail "reference or its box file missing"
grep -q '^stop' "$work/in/ref.findings" && fail "reference stopped: $(grep '^stop' "$work/in/ref.findings")"

# Report findings that bear on the check
# An x in the reference is kept as golden_x: free, so the netlist must agree whatever value it holds.
findings=$(awk '$1 !~ /^(wire|memory|module|file|box)$/ {print $1}' "$work/in/ref.findings" | sort | uniq -c \
  | awk '{printf "%s%s %s", sep, $1, $2; sep = ", "}')
say "reference findings: ${findings:-none}"

# Copy a netlist and take the scan outputs off its ports
strip_scan_outputs() {
  local source=$1 target=$2
  local ports
  ports=$(IFS='|'; echo "${scan_outputs[*]}")

  # Drop them from the port list, then declare them as wires
  PORTS=$ports perl -0777 -pe '
    s{^(module\s+\S+\s*\()(.*?)(\);)}{
      my ($head, $list, $tail) = ($1, $2, $3);
      $list =~ s/\s*\b(?:$ENV{PORTS})\b\s*,//g;
      $list =~ s/,\s*\b(?:$ENV{PORTS})\b\s*$//;
      "$head$list$tail"
    }sme;
  ' "$source" | PORTS=$ports perl -pe '
    s{^([ \t]*)output([ \t]+(?:\[[^\]]*\][ \t]*)?(?:$ENV{PORTS})[ \t]*;)}{$1wire$2};
  ' > "$target" || fail "scan outputs not taken off $source"
  for port in "${scan_outputs[@]}"; do
    grep -Eq "^\s*wire\s+(\[[^]]*\]\s*)?$port\s*;" "$target" || fail "no output $port in $source"
    grep -Eq "^\s*output\s+(\[[^]]*\]\s*)?$port\s*;" "$target" && fail "output $port left in $target"
  done
  return 0
}

# Write a layout database as a netlist without physical cells
if [[ $netlist_path == *.odb ]]; then
  command -v laypnr > /dev/null || fail "laypnr not found"
  say "netlist: writing $netlist_path as Verilog"
  cat > "$work/write_netlist.tcl" <<'EOF'
read_db $::env(EQ_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQ_VERILOG)
EOF
  EQ_ODB=$netlist_path EQ_VERILOG=$work/netlist_from_db.v \
    laypnr -exit -no_init -threads "$threads" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail -20 "$work/write_netlist.log"; fail "netlist not written from $netlist_path"; }
  netlist_path=$work/netlist_from_db.v
fi

# Take the synthesized netlist as the middle step
# The relation search finds no register map from the RTL to a netlist with scan flops, so a layout netlist is
# proved against the synthesized netlist register by register, and that netlist against the RTL. The short
# register-by-register job runs first.
synth_path=$(realpath "$synth_netlist" 2> /dev/null) || fail "missing synthesized netlist $synth_netlist"
[ -f "$synth_path" ] || fail "missing synthesized netlist $synth_netlist"
strip_scan_outputs "$synth_path" "$work/in/synth.v"
if cmp -s "$synth_path" "$netlist_path"; then
  jobs=(rtl_synth)
  say "netlist: $netlist_arg is the synthesized netlist"
else
  strip_scan_outputs "$netlist_path" "$work/in/netlist.v"
  jobs=(synth_netlist rtl_synth)
  say "netlist: $netlist_arg, through the synthesized netlist $synth_netlist"
fi

# Write the job files
control_rule=""
if [ ${#clocks[@]} -gt 1 ]; then
  control_rule="control_rule: off"
fi
cat > "$work/rtl_synth.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $liberty_list
mode: replace
golden_x: free
coarse_cells: true
clock: $clock_list
constants: {scan_en: 0}
$control_rule
report_json: 'rtl_synth.json'
log_file: 'rtl_synth.log'
threads: $threads
budget_wall_s: $budget
EOF
# The scan multiplexer in front of the reset register reads as a pulse source to the control rule, although
# scan_en is held; both sides are netlists of the same registers, so the rule is left off.
cat > "$work/synth_netlist.yaml" <<EOF
input_paths:
  - ['in/synth.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $liberty_list
registers: paired
golden_x: free
clock: $clock_list
constants: {scan_en: 0}
control_rule: off
report_json: 'synth_netlist.json'
log_file: 'synth_netlist.log'
threads: $threads
budget_wall_s: $budget
EOF

# Run each job
for job in "${jobs[@]}"; do
  job_start=$SECONDS
  say "job $job: running"
  set +e
  (cd "$work" && eqcheck --config "$job.yaml") > "$work/$job.out" 2>&1 &
  checker=$!
  while kill -0 $checker 2> /dev/null; do
    sleep 1
    if [ $(((SECONDS - job_start) % 30)) -eq 0 ]; then
      say "job $job: $((SECONDS - job_start)) s"
    fi
  done
  wait $checker
  status=$?
  set -e
  verdict=$(grep -o 'Verdict: .*' "$work/$job.out" | tail -1)
  say "job $job: exit $status after $((SECONDS - job_start)) s"
  say "job $job: ${verdict:-no verdict line}"
  if [ $status -ne 0 ] || [[ $verdict != "Verdict: EQUIVALENT (exit 0)"* ]]; then
    grep -E 'diagnosis: (points|registers)' "$work/$job.out" | cut -c1-400 | head -4 || true
    fail "$level: $netlist_arg not proved equal to the RTL (job $job, log $work/$job.out)"
  fi
done

say "PASS: $level: $netlist_arg equal to the RTL (${jobs[*]})"
