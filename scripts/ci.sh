#!/usr/bin/env bash
# ==========================================================================
# ci.sh : continuous integration steps and their summary
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

CORES=${CI_CORES:-12}
OUT=build/signoff
PART_PLACED=build/rxbf_part/results/ihp-sg13g2/rxbf_part/base/3_6_place_repair_timing.odb
TOP_SYNTH=build/rxbf_top/results/ihp-sg13g2/rxbf_top/base/1_2_yosys.v

passed=0
failed=0
failures=()

# A step passes only on exit status 0; signoff's PARTIAL verdict exits 0 and
# its FAIL and ERROR verdicts do not.
step() {
  local name=$1
  shift
  local started=$SECONDS
  local status=0
  echo "=== ci step $name: $*"
  "$@" || status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== ci step $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci step $name FAILED in $((SECONDS - started)) s"
  fi
  return "$status"
}

# A step whose input could not be made is not run, and fails.
not_run() {
  echo "not run: $*"
  return 1
}

# Lanes and their threads
# The CI steps run in three lanes side by side: the function checks of the
# partition and of the top, and the flow lane. Each function run builds the
# whole bench three times (bench, coverage and mutants). A build spends about
# five minutes in one single-threaded compile of the bench's main process,
# which grows to 5.3 GB, or 7.5 GB with coverage. signoff books min(4, -j)
# cores for a build and starts another while one core is free, so -j 5 to 8
# runs two of a run's three builds at once, and the two runs hold four
# builds at once, up to 26 GB.
FUNCTION_JOBS=$(( CORES / 2 > 8 ? 8 : CORES / 2 > 0 ? CORES / 2 : 1 ))

# Global placement's threads spin while they wait for a core. On a loaded
# machine it took 600 s and 1,010 CPU seconds on 4 threads, and 285 s and
# 325 CPU seconds on 2.
FLOW_THREADS=$(( CORES / 6 > 2 ? CORES / 6 : 2 ))
FUNCTION_CHECKS=lock,design,bench,mutants,coverage
mkdir -p $OUT

flow_lane() {
  # The partition through global placement and timing repair
  step part-flow make ci-flow NUM_CORES="$FLOW_THREADS"

  # Constraints before routing, on the placed partition and the synthesized top
  step part-early signoff run signoff/rxbf_part.toml --early "$PART_PLACED" \
    --out $OUT/ci-part-early -j "$FLOW_THREADS"
  step top-synth make top-synth PART_VIEWS_FROM=placed NUM_CORES="$FLOW_THREADS"
  step own-sims make ci-sim
  step top-early signoff run signoff/rxbf_top.toml --early "$TOP_SYNTH" \
    --out $OUT/ci-top-early -j "$FLOW_THREADS"

  # The bench at TAPS 2 and 3. Its two builds run side by side, each mostly
  # one single-threaded compile that grows to about 7.7 GB, and start once
  # the flow steps above have finished. The damaged design's check (make
  # taps-bench-bad) runs in make signoff, since with its build beside these
  # two the memory in use reached 42.6 of the machine's 47 GB (CI trial 21).
  step taps-bench make --no-print-directory taps-bench
}

lanes=(top part flow)
step top-function signoff run signoff/rxbf_top.toml --only $FUNCTION_CHECKS \
  --out $OUT/ci-top -j "$FUNCTION_JOBS" > $OUT/ci-top.log 2>&1 &
lane_pids=($!)
step part-function signoff run signoff/rxbf_part.toml --only $FUNCTION_CHECKS \
  --out $OUT/ci-part -j "$FUNCTION_JOBS" > $OUT/ci-part.log 2>&1 &
lane_pids+=($!)
flow_lane > $OUT/ci-flow.log 2>&1 &
lane_pids+=($!)
wait "${lane_pids[@]}"

# Each lane's log in turn, and the verdict of every step in it
for lane in "${lanes[@]}"; do
  cat $OUT/ci-$lane.log
  while read -r name verdict; do
    if [ "$verdict" = passed ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done < <(sed -n 's/^=== ci step \([a-z-]*\) \(passed\|FAILED\) in .*/\1 \2/p' $OUT/ci-$lane.log)
done

# Eight steps in all; a lane that stopped early is a failure too.
if [ $((passed + failed)) -ne 8 ]; then
  failed=$((failed + 1))
  failures+=("only $((passed + failed - 1)) of 8 steps reported")
fi
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
