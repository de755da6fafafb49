#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

root=$(pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl_dir=${RTL_DIR:-$root/rtl}
work=${XSIM_WORK:-$root/build/xsim}
run_seconds=${XSIM_SECONDS:-600}
levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
  levels=(fec_tile fec_decoder)
fi

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "reset_xsim: FAIL, $tool is not installed"
    exit 1
  fi
done
if [ ! -f "$cell_model" ]; then
  echo "reset_xsim: FAIL, no clock gate model at $cell_model"
  exit 1
fi

failed=0
for level in "${levels[@]}"; do
  bench=tests/xsim/${level}_xsim.sv
  level_work=$work/$level
  rm -rf "$level_work"
  mkdir -p "$level_work"

  # RTL files in the order the design lists them
  if ! files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "designs/$level.json"); then
    echo "reset_xsim $level: FAIL, cannot read designs/$level.json"
    failed=1
    continue
  fi
  sources=()
  for file in $files; do
    sources+=("$rtl_dir/${file#rtl/}")
  done

  if ! iverilog -g2012 -o "$level_work/bench.vvp" -s "${level}_xsim" "${sources[@]}" "$cell_model" "$bench" \
      >"$level_work/compile.log" 2>&1 || [ ! -f "$level_work/bench.vvp" ]; then
    cat "$level_work/compile.log"
    echo "reset_xsim $level: FAIL, the bench does not compile"
    failed=1
    continue
  fi

  # Icarus before version 13 leaves the delayed signals of the timing checks undriven, and the clock
  # gate model then never passes a clock.
  if grep -q "delayed signal .* will not be driven" "$level_work/compile.log"; then
    echo "reset_xsim $level: FAIL, $(iverilog -V 2>&1 | head -n 1) cannot run the cell models"
    failed=1
    continue
  fi

  # both runs at once, one thread each
  runs=(known unknown)
  declare -A pids=()
  timeout "$run_seconds" vvp -n "$level_work/bench.vvp" >"$level_work/known.log" 2>&1 &
  pids[known]=$!
  timeout "$run_seconds" vvp -n "$level_work/bench.vvp" +unknown_valid >"$level_work/unknown.log" 2>&1 &
  pids[unknown]=$!

  level_failed=0
  for run in "${runs[@]}"; do
    wait "${pids[$run]}"
    status=$?
    log=$level_work/$run.log
    grep -E "^(XSIM|xsim)" "$log"
    if [ $status -ne 0 ]; then
      echo "reset_xsim $level, valid $run in reset: FAIL, simulation ended with status $status (log $log)"
      level_failed=1
    elif grep -q "XSIM FAIL" "$log" || ! grep -qx "XSIM PASS" "$log"; then
      echo "reset_xsim $level, valid $run in reset: FAIL (log $log)"
      level_failed=1
    fi
  done

  if [ $level_failed -eq 0 ]; then
    echo "reset_xsim $level: PASS"
  else
    echo "reset_xsim $level: FAIL"
    failed=1
  fi
done

exit $failed
