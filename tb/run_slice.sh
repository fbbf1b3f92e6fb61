#!/usr/bin/env bash
# Builds the slice testbench with Verilator and runs the runs listed in designs/voq_slice.json.
# Test names as arguments pick the runs that hold them (for example: tb/run_slice.sh wrap random).
# BENCH_EDIT names a sed script that is applied to copies of the RTL first, and
# BENCH_BUILD another build folder.
set -euo pipefail
cd "$(dirname "$0")/.."

design=designs/voq_slice.json
build=${BENCH_BUILD:-build/slice_tb/verilator}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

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
    exit 1
  fi
  diff <(cat "${rtl[@]}") <(cat "${edited[@]}") | grep '^[<>]' || true
  rtl=("${edited[@]}")
fi

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module voq_slice_tb -Mdir "$build" \
  -o voq_slice_tb "${rtl[@]}" tb/models/*.sv "$cells" "${bench[@]}" > "$build/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$build/build.log"; exit 1; }

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ +/,/g')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qxF -f <(tr , '\n' <<< "$name"); then
    continue
  fi
  log="$build/$name.log"
  start=$(date +%s.%N)
  result=0
  "$build/voq_slice_tb" $run +period_ns=1.111 > "$log" 2>&1 || result=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-16s %6.2f s  %s\n' "$name" "$seconds" "$last"
  grep -h '^FIGURE' "$log" | sed 's/^/    /' || true
  if [ "$result" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|ERROR:' "$log"; then
    grep -m 10 -E 'BENCH FAIL|%Error|ERROR:' "$log" | sed 's/^/    /' || true
    status=1
  fi
done
exit $status
