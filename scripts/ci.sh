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

# Function: bench, mutants and coverage at both levels
# The two levels share no files and spend much of their time in
# single-threaded compiles of the bench, so they run side by side on half
# the cores each. Each writes its own log, printed once both have ended.
HALF=$(( CORES / 2 > 0 ? CORES / 2 : 1 ))
mkdir -p $OUT
step top-function signoff run signoff/rxbf_top.toml --only lock,design,bench,mutants,coverage \
  --out $OUT/ci-top -j "$HALF" > $OUT/ci-top.log 2>&1 &
top_job=$!
step part-function signoff run signoff/rxbf_part.toml --only lock,design,bench,mutants,coverage \
  --out $OUT/ci-part -j "$HALF" > $OUT/ci-part.log 2>&1 &
part_job=$!
wait $top_job
wait $part_job
for name in top part; do
  cat $OUT/ci-$name.log
  if grep -q "^=== ci step $name-function passed in" $OUT/ci-$name.log; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name-function")
  fi
done

# Flow: the partition through global placement and timing repair
step part-flow make ci-flow NUM_CORES="$CORES"

# Constraints before routing, on the placed partition and the synthesized top
step part-early signoff run signoff/rxbf_part.toml --early "$PART_PLACED" \
  --out $OUT/ci-part-early -j "$CORES"
step top-synth make top-synth PART_VIEWS_FROM=placed NUM_CORES="$CORES"
step own-sims make ci-sim
step top-early signoff run signoff/rxbf_top.toml --early "$TOP_SYNTH" \
  --out $OUT/ci-top-early -j "$CORES"

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
