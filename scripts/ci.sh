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
  echo "=== ci step $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci step $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci step $name FAILED in $((SECONDS - started)) s"
  fi
}

# The CI steps run in three lanes side by side: the function checks of each
# level (bench, mutants and coverage) on half the cores each, and the flow
# lane on a third. The function checks share no files and spend much of
# their time in single-threaded compiles of the bench: with CI_CORES=6 and
# the two levels side by side the machine was busy on 2.8 cores on average.
HALF=$(( CORES / 2 > 0 ? CORES / 2 : 1 ))
SHARE=$(( CORES / 3 > 0 ? CORES / 3 : 1 ))
mkdir -p $OUT

flow_lane() {
  # The partition through global placement and timing repair
  step part-flow make ci-flow NUM_CORES="$SHARE"

  # Constraints before routing, on the placed partition and the synthesized top
  step part-early signoff run signoff/rxbf_part.toml --early "$PART_PLACED" \
    --out $OUT/ci-part-early -j "$SHARE"
  step top-synth make top-synth PART_VIEWS_FROM=placed NUM_CORES="$SHARE"
  step own-sims make ci-sim
  step top-early signoff run signoff/rxbf_top.toml --early "$TOP_SYNTH" \
    --out $OUT/ci-top-early -j "$SHARE"
}

step top-function signoff run signoff/rxbf_top.toml --only lock,design,bench,mutants,coverage \
  --out $OUT/ci-top -j "$HALF" > $OUT/ci-top.log 2>&1 &
top_job=$!
step part-function signoff run signoff/rxbf_part.toml --only lock,design,bench,mutants,coverage \
  --out $OUT/ci-part -j "$HALF" > $OUT/ci-part.log 2>&1 &
part_job=$!
flow_lane > $OUT/ci-flow.log 2>&1 &
flow_job=$!
wait $top_job $part_job $flow_job

# Each lane's log in turn, and the verdict of every step in it
for lane in top part flow; do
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

# Seven steps in all; a lane that stopped early is a failure too.
if [ $((passed + failed)) -ne 7 ]; then
  failed=$((failed + 1))
  failures+=("only $((passed + failed - 1)) of 7 steps reported")
fi
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
