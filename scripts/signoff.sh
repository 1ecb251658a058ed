#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : Sign-off of both levels and the own checks
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

CORES=${SIGNOFF_CORES:-8}
OUT=build/signoff
# SIGNOFF_RELEASE=1 runs the sign-off command with its release bars at both
# levels (make release), in place of the plain sign-off run.
RELEASE=()
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  RELEASE=(--release)
  echo "signoff: release run, signoff run --release at both levels"
fi
# SIGNOFF_RECORD=1 also writes the run's figures to runs/signoff.csv, for a
# run whose flow has changed them. The sign-off command refuses to record in
# a release run, which compares its figures with the committed record, so
# the record is written by a plain sign-off run (make signoff) and committed
# before the release run; the second release run of 1.1 lost both sign-off
# runs to that refusal.
if [ "${SIGNOFF_RECORD:-0}" = 1 ] && [ ${#RELEASE[@]} -gt 0 ]; then
  echo "signoff: SIGNOFF_RECORD=1 with make release is refused; record with make signoff first"
  exit 1
fi
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  RELEASE+=(--record)
  echo "signoff: the figures of this run are recorded in runs/signoff.csv"
fi
PART_DB=build/rxbf_part/results/ihp-sg13g2/rxbf_part/base
TOP_DB=build/rxbf_top/results/ihp-sg13g2/rxbf_top/base
FINAL_NETLISTS="$PWD/$TOP_DB/6_final.v $PWD/$PART_DB/6_final.v"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== signoff step $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== signoff step $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== signoff step $name FAILED in $((SECONDS - started)) s"
  fi
}

# The stricter antenna deck on the top's GDS takes about 20 minutes on one
# thread, so it runs beside the sign-off runs and is waited for at the end.
mkdir -p $OUT
make --no-print-directory antenna-strict > $OUT/antenna_strict.log 2>&1 &
antenna_job=$!
make --no-print-directory part-antenna-strict > $OUT/part_antenna_strict.log 2>&1 &
part_antenna_job=$!
# The bench at TAPS 2 on a damaged coefficient must fail; its build takes
# about 10 minutes, mostly on one core, and CI runs taps-bench itself.
make --no-print-directory taps-bench-bad > $OUT/taps_bench_bad.log 2>&1 &
taps_bad_job=$!

# The flow's clock-pin slew at each corner
step part-clock-slew make part-clock-slew
step top-clock-slew  make top-clock-slew

# The partition's whole sign-off runs to its end before the top's starts,
# because the top's levels check reads the partition's verdict when it starts.
echo "signoff: rxbf_part first, rxbf_top once it has finished"
step rxbf_part signoff run signoff/rxbf_part.toml "${RELEASE[@]}" --out $OUT/rxbf_part -j "$CORES"
step rxbf_top signoff run signoff/rxbf_top.toml "${RELEASE[@]}" --out $OUT/rxbf_top -j "$CORES"

# Own checks on the final netlists
step part-scan    make part-scan-shift
step top-scan     make top-scan-shift
step reset        make reset-xcheck RESET_NETLISTS="$FINAL_NETLISTS"
step latency      make latency-count LATENCY_NETLISTS="$FINAL_NETLISTS"
# Flat timing reads sign-off's extraction of each level at each corner.
SPEF=build/stachecks/signoff_spef
mkdir -p $SPEF
for level in rxbf_part rxbf_top; do
  ln -sfn "$PWD/$OUT/$level/parasitics/slow_1p08V_125C.spef" $SPEF/${level}_slow.spef
  ln -sfn "$PWD/$OUT/$level/parasitics/fast_1p32V_m40C.spef" $SPEF/${level}_fast.spef
done
step flat-timing  make flat-timing TOP_SPEF=$SPEF/rxbf_top_CORNER.spef PART_SPEF=$SPEF/rxbf_part_CORNER.spef
step flat-timing-140 make flat-timing-140 TOP_SPEF=$SPEF/rxbf_top_CORNER.spef PART_SPEF=$SPEF/rxbf_part_CORNER.spef
step bus-plan     make bus-plan TOP_SPEF=$SPEF/rxbf_top_CORNER.spef PART_SPEF=$SPEF/rxbf_part_CORNER.spef
step budget-table make budget-table TOP_SPEF=$SPEF/rxbf_top_CORNER.spef PART_SPEF=$SPEF/rxbf_part_CORNER.spef
step part-measure make part-measure
step top-measure  make top-measure
step fill-overlap make fill-overlap
# The floorplan and scan plan of each placed level, the spares included
step part-floorplan make check-floorplan
step top-floorplan  make top-check-floorplan

echo "=== signoff step top-antenna: make antenna-strict (started first)"
started=$SECONDS
if wait $antenna_job; then
  passed=$((passed + 1))
  echo "=== signoff step top-antenna passed, waited $((SECONDS - started)) s"
else
  failed=$((failed + 1))
  failures+=("top-antenna")
  echo "=== signoff step top-antenna FAILED, waited $((SECONDS - started)) s"
fi
cat $OUT/antenna_strict.log
echo "=== signoff step part-antenna: make part-antenna-strict (started first)"
started=$SECONDS
if wait $part_antenna_job; then
  passed=$((passed + 1))
  echo "=== signoff step part-antenna passed, waited $((SECONDS - started)) s"
else
  failed=$((failed + 1))
  failures+=("part-antenna")
  echo "=== signoff step part-antenna FAILED, waited $((SECONDS - started)) s"
fi
cat $OUT/part_antenna_strict.log
echo "=== signoff step taps-bench-bad: make taps-bench-bad (started first)"
started=$SECONDS
if wait $taps_bad_job; then
  passed=$((passed + 1))
  echo "=== signoff step taps-bench-bad passed, waited $((SECONDS - started)) s"
else
  failed=$((failed + 1))
  failures+=("taps-bench-bad")
  echo "=== signoff step taps-bench-bad FAILED, waited $((SECONDS - started)) s"
fi
cat $OUT/taps_bench_bad.log

if [ "$failed" -ne 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
test "$failed" -eq 0
