#!/bin/bash

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=build/review
patches=${REVIEW_PATCHES:-tests/cases/review_faults}
jobs=${REVIEW_JOBS:-4}
seed=${REVIEW_SEED:-1}
period=7.2727
run_limit=900

# CASES AND THEIR RUNS
declare -A covering_run=(
  [s1]=zoom
  [s2]=overrun
  [s3]=resets
  [s4]=edges
  [s5]=swap
)
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(s1 s2 s3 s4 s5)
fi

if [ -z "${BENCH_FILES:-}" ]; then
  echo "BENCH_FILES is empty: give the bench sources, cells and SRAM models (mk/review.mk does)"
  exit 1
fi
for file in $BENCH_FILES; do
  if [ ! -f "$file" ]; then
    echo "bench file $file is missing"
    exit 1
  fi
done

mkdir -p "$work"
summary=$work/summary.txt
: > "$summary"
problems=0

note() {
  echo "$*" | tee -a "$summary"
}

# The C++ is compiled at -O0: the build takes about a minute instead of five, the runs
# take about four times longer, and what the model does is the same.
build_bench() {
  local folder=$1
  rm -rf "$folder/obj"
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique +define+FUNCTIONAL \
    -MAKEFLAGS "OPT_FAST=-O0" \
    --top-module warp_tb -Mdir "$folder/obj" -o Vwarp_tb \
    $BENCH_FILES "$folder"/rtl/*.v > "$folder/build.log" 2>&1
}

# Prints the run's last line after the simulator's own closing lines
run_bench() {
  local folder=$1
  local run=$2
  local status
  timeout "$run_limit" "$folder/obj/Vwarp_tb" +test="$run" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +period_ns="$period" > "$folder/$run.log" 2>&1
  status=$?
  echo "$status $(grep -v '^- ' "$folder/$run.log" | tail -1)"
}

# UNFAULTED DESIGN
folder=$work/design
rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl "$folder/rtl"
start=$(date +%s)
if ! build_bench "$folder"; then
  tail -20 "$folder/build.log"
  note "design: build FAILED, see $folder/build.log"
  exit 1
fi
note "design: built in $(( $(date +%s) - start )) s"

for case_name in "${cases[@]}"; do
  run=${covering_run[$case_name]:-}
  if [ -z "$run" ]; then
    note "design: unknown case $case_name"
    problems=$((problems + 1))
    continue
  fi
  start=$(date +%s)
  read -r status last < <(run_bench "$folder" "$run")
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    note "design: $run passes as it must ($seconds s)"
  else
    note "design: $run does not pass (exit $status, last line '$last', $seconds s)"
    grep -m 3 '^ERROR' "$folder/$run.log" | tee -a "$summary"
    problems=$((problems + 1))
  fi
done

# FAULTED COPIES
for case_name in "${cases[@]}"; do
  run=${covering_run[$case_name]:-}
  patch_file=$patches/$case_name.patch
  folder=$work/$case_name
  if [ -z "$run" ]; then
    continue
  fi
  if [ ! -f "$patch_file" ]; then
    note "$case_name: $patch_file is missing"
    problems=$((problems + 1))
    continue
  fi

  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if ! patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d "$folder" -i "$root/$patch_file" \
       > "$folder/patch.log" 2>&1; then
    cat "$folder/patch.log"
    note "$case_name: $patch_file does not apply"
    problems=$((problems + 1))
    continue
  fi
  if diff -rq rtl "$folder/rtl" > /dev/null; then
    note "$case_name: $patch_file changes nothing in rtl/"
    problems=$((problems + 1))
    continue
  fi

  start=$(date +%s)
  if ! build_bench "$folder"; then
    tail -20 "$folder/build.log"
    note "$case_name: build FAILED, see $folder/build.log"
    problems=$((problems + 1))
    continue
  fi
  built=$(( $(date +%s) - start ))

  start=$(date +%s)
  read -r status last < <(run_bench "$folder" "$run")
  seconds=$(( $(date +%s) - start ))
  if [ "$last" = "BENCH FAIL" ]; then
    note "$case_name: $run FAILS on the fault as it must (built in $built s, run $seconds s)"
    grep -m 1 '^ERROR' "$folder/$run.log" | tee -a "$summary"
  elif [ "$last" = "BENCH PASS" ]; then
    note "$case_name: $run PASSES on the fault, so the fault is not caught (run $seconds s)"
    problems=$((problems + 1))
  else
    note "$case_name: $run ended without a BENCH line (exit $status, last line '$last', $seconds s)"
    problems=$((problems + 1))
  fi
done

if [ "$problems" -eq 0 ]; then
  note "REVIEW FAULTS PASS: ${#cases[@]} faults caught, the unfaulted runs pass"
  exit 0
fi
note "REVIEW FAULTS FAIL: $problems problems"
exit 1
