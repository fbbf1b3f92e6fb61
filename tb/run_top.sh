#!/usr/bin/env bash
# Builds the top testbench with Verilator and runs the runs listed in designs/voq_top.json.
# Test names as arguments pick the runs that hold them (tb/run_top.sh workload power_up).
# BENCH_EDIT names a sed script that is applied to copies of the RTL first, and
# BENCH_BUILD another build folder. A build that fails gives exit 2.
set -euo pipefail
cd "$(dirname "$0")/.."

design=designs/voq_top.json
build=${BENCH_BUILD:-build/top_tb/verilator}
stdcell=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
cells=("$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

field() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(eval("d" + sys.argv[2])))' "$design" "$1"
}
mapfile -t rtl < <(field '["files"]')
mapfile -t bench < <(field '["bench"]["files"]')
mapfile -t runs < <(field '["bench"]["plusargs"]')

mkdir -p "$build"
if [ -n "${BENCH_EDIT:-}" ]; then
  mkdir -p "$build/edited"
  edited=()
  for file in "${rtl[@]}"; do
    edited+=("$build/edited/$(basename "$file")")
    sed -f "$BENCH_EDIT" "$file" > "${edited[-1]}"
  done
  if cmp -s <(cat "${rtl[@]}") <(cat "${edited[@]}"); then
    echo "$BENCH_EDIT changed nothing"
    exit 2
  fi
  diff <(cat "${rtl[@]}") <(cat "${edited[@]}") | grep '^[<>]' || true
  rtl=("${edited[@]}")
fi

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module voq_top_tb -Mdir "$build" \
  -o voq_top_tb "${rtl[@]}" tb/models/*.sv "${cells[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$build/build.log"; exit 2; }

status=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ +/,/g')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qxF -f <(tr , '\n' <<< "$name"); then
    continue
  fi
  log="$build/$name.log"
  start=$(date +%s.%N)
  result=0
  "$build/voq_top_tb" $run +period_ns=1.111 > "$log" 2>&1 || result=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-14s %6.2f s  %s\n' "$name" "$seconds" "$last"
  grep -h '^FIGURE' "$log" | sed 's/^/    /' || true
  if [ "$result" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$log"; then
    grep -m 10 -E '^ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/    /' || true
    status=1
  fi
done
printf 'all runs %.2f s\n' "$total"
exit $status
