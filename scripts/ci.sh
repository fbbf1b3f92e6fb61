#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
if [ -z "${HOME:-}" ] || [ ! -d "$HOME" ] || [ ! -w "$HOME" ]; then
  export HOME=/tmp/ci-home
fi
mkdir -p "$HOME"

# a clean clone has no build folder, a working copy may have it as a link
[ -e build ] || mkdir build
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.log

step_limit=${CI_STEP_LIMIT_S:-3600}
passed=0
failed=0
declare -A outcome
summary=()

# step NAME "NEEDED STEPS" COMMAND..
step() {
  local name=$1
  local needs=$2
  shift 2
  local log=$logs/$name.log
  local start=$SECONDS
  local status=0
  local missing=""
  for need in $needs; do
    if [ "${outcome[$need]:-}" != pass ]; then
      missing="$missing $need"
    fi
  done
  echo "== $name"
  if [ -n "$missing" ]; then
    echo "not run, since it needs:$missing" > "$log"
    status=1
  else
    timeout --kill-after=60 "$step_limit" bash -c '"$@"' step "$@" > "$log" 2>&1 || status=$?
    [ "$status" -eq 124 ] && echo "timed out after $step_limit s" >> "$log"
  fi
  local seconds=$((SECONDS - start))
  if [ "$status" -eq 0 ]; then
    outcome[$name]=pass
    passed=$((passed + 1))
  else
    outcome[$name]=FAIL
    failed=$((failed + 1))
    tail -n 15 "$log" | sed 's/^/    /'
  fi
  local line
  line=$(printf '%-4s  %-22s %6d s' "${outcome[$name]}" "$name" "$seconds")
  echo "$line"
  summary+=("$line")
}

# a run that ends without a verdict fails, whatever its exit status
signoff_run() {
  local log
  log=$(mktemp)
  local status=0
  signoff run "$@" 2>&1 | tee "$log" || status=$?
  if ! grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"; then
    [ "$status" -eq 0 ] && status=1
  fi
  rm -f "$log"
  return "$status"
}

top_synthesis() {
  if ! make -n top-synth > /dev/null 2>&1; then
    echo "the top's synthesis target (top-synth in flow/top.mk) does not exist yet, so the top's early check can't run"
    return 1
  fi
  # the top's netlist needs only the slice's timing view, so the views come
  # from the placed slice here and CI routes nothing
  make SLICE_VIEW_STAGE=place slice-abstract && make SLICE_VIEW_STAGE=place top-synth
}

export -f signoff_run top_synthesis

step lock "" signoff lock

step slice-function "" signoff_run signoff/voq_slice.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci_slice_function
step top-function "" signoff_run signoff/voq_top.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci_top_function

step slice-place "" make slice-place
step slice-check "slice-place" make slice-check
step slice-check-bad "slice-place" make slice-check-bad

step slice-equiv "slice-place" make slice-equiv
step slice-equiv-bad "slice-place" make slice-equiv-bad

step slice-early "slice-place" signoff_run signoff/voq_slice.toml --early build/slice/place.def
step slice-scan-shift "slice-place" make slice-scan-shift
step slice-scan-shift-bad "slice-place" make slice-scan-shift-bad
step slice-xcheck "slice-place" make slice-xcheck
step slice-xcheck-bad "slice-place" make slice-xcheck-bad
step top-synth "slice-place" top_synthesis
step top-early "top-synth" signoff_run signoff/voq_top.toml --early build/top/synth.v

step bist "" tests/run_bist.sh
step top-clamp-rtl "" make top-clamp-rtl
step top-clamp-rtl-bad "" make top-clamp-rtl-bad

echo
echo "step times"
printf '%s\n' "${summary[@]}"
echo "logs in $logs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
