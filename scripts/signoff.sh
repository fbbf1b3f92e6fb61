#!/bin/bash
# Every level from a clean checkout to GDS, the sign-off command at each
# level, then the project's own checks. Every step runs before the script
# fails, and only SIGNOFF PASS counts as a pass. The slice's sign-off runs
# beside the top's layout, which needs only the slice's views. Both sign-off
# runs are recorded in runs/signoff.csv.
set -uo pipefail
cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
JOBS=${SIGNOFF_JOBS:-8}
# The top's sign-off audits the constraints of each of its three modes in a
# one-thread session of about two hours. At 8 jobs the third audit waited
# for a free job until LVS ended (12:19 in the clean run of 51192f5, almost
# three hours after that sign-off began); 11 jobs and the four threads of
# the checks beside it fill the machine's 15 cores.
TOP_JOBS=${SIGNOFF_TOP_JOBS:-11}
failed=build/signoff_failed.txt
mkdir -p build
rm -f "$failed"
stamp() { echo "== $(date -u +%H:%M:%S) $*"; }

stamp slice layout
if ! $MAKE slice-gds slice-abstract slice-picture; then
  echo "the slice's layout failed"; echo slice-layout >> "$failed"; cat "$failed"; exit 1
fi

stamp slice sign-off, beside the top layout
signoff run signoff/voq_slice.toml -j "$JOBS" --record > build/signoff_voq_slice.log 2>&1 &
slice_pid=$!

stamp top layout
$MAKE top-gds top-picture || echo top-layout >> "$failed"

wait $slice_pid
cat build/signoff_voq_slice.log
grep -q '^SIGNOFF PASS' build/signoff_voq_slice.log || echo voq_slice >> "$failed"

stamp slice checks
for check in slice-scan-shift slice-scan-shift-bad slice-xcheck slice-xcheck-bad slice-slvt slice-power; do
  $MAKE $check SLICE_CHECK_NETLIST=build/slice/final.v || echo $check >> "$failed"
done

# The top's sign-off runs beside the power and drop checks and the top's own
# checks, which read only the final netlists, parasitics and DEF. Each of
# those sessions pins four threads, so with the sign-off's jobs the run stays
# within the machine.
if ! grep -q '^top-layout$' "$failed" 2>/dev/null; then
  stamp top sign-off, beside the power, drop and top checks
  signoff run signoff/voq_top.toml -j "$TOP_JOBS" --record > build/signoff_voq_top.log 2>&1 &
  top_pid=$!

  stamp power and drop
  for check in buffer-power buffer-power-bad slice-ir-125 slice-ir-125-bad top-ir-125 top-ir-125-bad; do
    $MAKE $check || echo $check >> "$failed"
  done

  stamp top checks
  for check in top-scan-shift top-scan-shift-bad top-xcheck top-xcheck-bad top-clamp top-clamp-bad \
    top-slvt top-ir-sw-off top-ir-sw-off-bad top-flat-timing top-flat-timing-bad \
    top-clock-arrivals top-clock-arrivals-bad top-reset-order top-bist top-bist-bad top-upf-check top-upf-check-bad top-isolation-check top-isolation-check-bad; do
    $MAKE $check CLOCK_STAGE=final || echo $check >> "$failed"
  done

  stamp waiting for the top sign-off
  wait $top_pid
  cat build/signoff_voq_top.log
  grep -q '^SIGNOFF PASS' build/signoff_voq_top.log || echo voq_top >> "$failed"
fi

stamp hand-off views
$MAKE handoff handoff-bad POWER_RUN="make signoff of commit $(git rev-parse --short HEAD)" || echo handoff >> "$failed"

stamp end
if [ -s "$failed" ]; then echo "failed:"; cat "$failed"; exit 1; fi
echo "every level and check passed"
