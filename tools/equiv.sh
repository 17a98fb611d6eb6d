#!/bin/bash
# tools/equiv.sh TOP PLACED_DB STAGES RUN_DIR, from the project's root; RUN_DIR
# must be a real path, since eqcheck refuses one through a symbolic link
set -euo pipefail
top=$1
database=$2
stages=$3
run=$4
threads=${EQUIV_THREADS:-8}
case $run in
  /*) ;;
  *) echo "equiv: $run is not an absolute path"; exit 2 ;;
esac
if [ "$(realpath "$run")" != "$run" ]; then
  echo "equiv: $run passes a symbolic link"
  exit 2
fi

# eqcheck reads nothing from its own folder, so the inputs go one below
rm -rf "$run/in" "$run/report.json" "$run/eqcheck.log"
mkdir -p "$run/in"
start=$(date +%s)

# placed netlist and the libraries it uses
DB=$database EDIT=${EQUIV_EDIT:-} NETLIST=$run/in/netlist.v LIBS=$run/in/libs.txt \
  ${PNR:-laypnr} -exit -no_splash -threads "$threads" -log "$run/netlist.log" tools/equiv_netlist.tcl > /dev/null \
  || { tail -20 "$run/netlist.log"; exit 2; }
mapfile -t libs < "$run/in/libs.txt"

# reference from the RTL, scan outputs taken off as in the netlist
sources=()
while read -r line; do
  case $line in
    ''|'#'*|'//'*) ;;
    *) sources+=("$line") ;;
  esac
done < rtl/files.f
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
${SYNTH:-gatesyn} ref --top "$top" "${lib_args[@]}" --threads "$threads" --ignore-assertions --remove-port scan_out \
  -o "$run/in/ref.v" --findings "$run/in/findings.txt" "${sources[@]}" > "$run/ref.log" 2>&1 \
  || { tail -20 "$run/ref.log"; exit 2; }
if grep -q '^stop ' "$run/in/findings.txt"; then
  grep '^stop ' "$run/in/findings.txt"
  exit 2
fi

# An x in the reference (a case default, say) may take any value, which is
# how synthesis reads it.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$run/in/findings.txt"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$run/in/findings.txt" | sed 's/^/equiv: reference finding: /'
fi

cp -r "$stages" "$run/in/stages"

quoted() {
  local out="" item
  for item in "$@"; do
    out+="${out:+, }'$item'"
  done
  echo "[$out]"
}
clocks=$(python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

# Several clocks, so control_rule is off: glitches and crossings are left to
# the sign-off checks.
cat > "$run/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $clocks)
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: ${EQUIV_WALL_S:-900}
budget_rss_gb: ${EQUIV_RSS_GB:-12}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

status=0
(cd "$run" && ${EQUIV:-eqcheck} --config job.yaml > run.log 2>&1) || status=$?
grep -h 'Verdict:' "$run/run.log" || tail -20 "$run/run.log"
echo "equiv: exit $status after $(( $(date +%s) - start )) s, logs in $run"
exit $status
