#!/usr/bin/env bash
# tools/clamp_sim.sh WORK_DIR TOP_NETLIST SLICE_NETLIST..
# tools/clamp_sim.sh WORK_DIR --rtl DESIGN_JSON
# Four-state simulation in Poppy of a power cycle of slices 4 to 7 with their
# outputs forced unknown while off. CLAMP_EDIT names a sed script that is
# applied to the netlist copy first, CLAMP_ARGS adds plusargs.
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
shift
seed=${CLAMP_SEED:-1}
threads=${CLAMP_THREADS:-4}
limit=${CLAMP_TIMEOUT:-1800}

# exit 1 is a failed check, exit 2 a run that could not be made
fail() {
  echo "CLAMP FAIL: $*"
  exit 2
}

mkdir -p "$work"
rm -f "$work"/netlist.v "$work"/unedited.v "$work"/sources.f "$work"/clamp_probes.svh "$work"/probes.rpt \
  "$work"/files.f "$work"/sim.log

# Flop outputs get 20 ps in copies of the sequential models, so that a flop
# behind a longer branch of the clock tree does not take the value that a
# flop on a shorter branch has just stored.
tools/cell_models.sh "$work/cells" > "$work/cells.f" || fail "no cell models"
while read -r option model; do
  case $model in
    *_SEQ_*)
      copy=$work/cells/delayed_$(basename "$model")
      sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' "$model" > "$copy"
      grep -q 'buf #0.02' "$copy" || fail "no flop output found in $model"
      echo "$option $copy"
      ;;
    *)
      echo "$option $model"
      ;;
  esac
done < "$work/cells.f" > "$work/files.f"

if [ "${1:-}" = "--rtl" ]; then
  design=${2:?the design description is missing}
  [ -s "$design" ] || fail "$design is missing"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$work/sources.f"
  mapfile -t sources < "$work/sources.f"
  [ ${#sources[@]} -gt 0 ] || fail "$design lists no sources"
  probe_options=(--rtl)

  # an edit goes to a copy of the sources
  if [ -n "${CLAMP_EDIT:-}" ]; then
    [ -s "$CLAMP_EDIT" ] || fail "$CLAMP_EDIT is missing"
    rm -rf "$work/rtl"
    changed=0
    for index in "${!sources[@]}"; do
      source=${sources[$index]}
      copy=$work/rtl/$source
      mkdir -p "$(dirname "$copy")"
      sed -f "$CLAMP_EDIT" "$source" > "$copy"
      if ! cmp -s "$source" "$copy"; then
        diff "$source" "$copy" | grep '^[<>]' || true
        changed=1
      fi
      sources[index]=$copy
    done
    [ "$changed" -eq 1 ] || fail "$CLAMP_EDIT changed nothing"
  fi
else
  [ $# -gt 0 ] || fail "no netlist given"
  for netlist in "$@"; do
    [ -s "$netlist" ] || fail "$netlist is missing or empty"
  done
  cat "$@" > "$work/netlist.v"
  if [ -n "${CLAMP_EDIT:-}" ]; then
    [ -s "$CLAMP_EDIT" ] || fail "$CLAMP_EDIT is missing"
    cp "$work/netlist.v" "$work/unedited.v"
    sed -i -f "$CLAMP_EDIT" "$work/netlist.v"
    if cmp -s "$work/unedited.v" "$work/netlist.v"; then
      fail "$CLAMP_EDIT changed nothing"
    fi
    diff "$work/unedited.v" "$work/netlist.v" | grep '^[<>]' || true
  fi
  sources=("$work/netlist.v")
  probe_options=()
fi

python3 scripts/clamp_probes.py --top voq_top --upf doc/power.upf --report "$work/probes.rpt" \
  --include "$work/clamp_probes.svh" "${probe_options[@]}" "${sources[@]}" || fail "no clamp probes"
cat "$work/probes.rpt"
printf '%s\n' tb/models/*.sv "${sources[@]}" tests/clamp_tb.sv >> "$work/files.f"

status=0
start=$SECONDS
timeout "$limit" poppy sim --timescale 1ns/1ps -nospecify --seed "$seed" --threads "$threads" --build-threads "$threads" \
  --cache "$work/cache" -I "$work" --top clamp_tb -f "$work/files.f" ${CLAMP_ARGS:-} > "$work/sim.log" 2>&1 || status=$?
echo "simulation: $((SECONDS - start)) s, exit $status"
grep -E 'unknown|^ERROR|^cells|forced|CLAMP' "$work/sim.log" | head -n 40 || true

if [ "$status" -eq 0 ] && [ "$(grep -c '^CLAMP ' "$work/sim.log")" -eq 1 ] && grep -q '^CLAMP PASS' "$work/sim.log"; then
  exit 0
fi
grep -m 5 -E 'ERROR|error' "$work/sim.log" || true
if grep -q -E '^(CLAMP FAIL|ERROR )' "$work/sim.log"; then
  grep -q '^CLAMP FAIL' "$work/sim.log" || echo "CLAMP FAIL: the simulation reported errors"
  exit 1
fi
fail "no verdict, see $work/sim.log"
