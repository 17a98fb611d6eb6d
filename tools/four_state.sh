#!/bin/bash
# Four-state runs of the testbench with the simulator: every run must exit
# 0 and end on BENCH PASS. tb_control_check flags a control output that is
# X or Z once its domain has left reset.
#   tools/four_state.sh OUT_DIR [RTL_ROOT]
# RTL_ROOT holds rtl/files.f and the files it lists (default: the checkout).
# FOUR_STATE_EXTRA adds source files and plusargs to every run.
set -u

out=${1:?output folder}
rtl_root=${2:-.}
runs=${FOUR_STATE_RUNS:-"workload far miss swap swap_cancel ecc apb reset_core reset_apb reset_link round_trip far_burst"}
jobs=${FOUR_STATE_JOBS:-2}
seed=${FOUR_STATE_SEED:-1}
extra=${FOUR_STATE_EXTRA:-}
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") || exit 1

# the plusargs that every run of the design description shares (the expected release)
shared=$(python3 -c "
import json
runs = [set(entry.split()) for entry in json.load(open('design.json'))['bench']['plusargs']]
print(' '.join(sorted(arg for arg in set.intersection(*runs) if not arg.startswith('+test='))))
") || exit 1

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rc

# SRAM and cell models, then the RTL in its own order
files="$out/files.f"
{
  echo views/fakeram_256x64.v
  echo views/fakeregfile_128x64.v
  echo views/asap7_cells.v
  sed "s|^|$rtl_root/|" "$rtl_root/rtl/files.f"
} > "$files" || exit 1

# the bench's include folders and files, as the design description lists them
bench="$out/bench.f"
python3 -c "
import json
bench = json.load(open('design.json'))['bench']
print('\\n'.join(['-I' + folder for folder in bench['inc']] + bench['files']))
" > "$bench" || exit 1

# one thread a run, FOUR_STATE_JOBS runs at a time
export out files bench seed period extra shared
printf '%s\n' $runs | xargs -P "$jobs" -I{} sh -c '
  poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps -Irtl \
    -f "$files" -f "$bench" $extra --top tb_boaster_fmc --seed "$seed" \
    +test={} $shared +period_ns="$period" > "$out/{}.log" 2>&1
  echo $? > "$out/{}.rc"'

# verdict per run, with the first error
failed=0
for run in $runs; do
  log="$out/$run.log"
  status=$(cat "$out/$run.rc" 2>/dev/null || echo none)
  last=$(grep -v '^[[:space:]]*$' "$log" 2>/dev/null | tail -1)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ]; then
    printf 'PASS  %-12s\n' "$run"
  else
    failed=$((failed + 1))
    first=$(grep -m1 -E 'ERROR|Error|error' "$log" 2>/dev/null | cut -c1-160)
    printf 'FAIL  %-12s exit %s, %s\n' "$run" "$status" "${first:-${last:-no output}}"
  fi
done

count=$(printf '%s\n' $runs | wc -l)
if [ "$failed" -ne 0 ]; then
  echo "four-state: $failed of $count runs failed (logs in $out)"
  exit 1
fi
echo "four-state: all $count runs passed"
