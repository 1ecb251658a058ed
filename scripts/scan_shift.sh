#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh : Scan chain trace and shift simulation
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL $*"
  echo "scan_shift: FAIL"
  exit 1
}

LEVEL=${SCAN_LEVEL:-}
OUT=${SIM_DIR:-}
TIMEOUT=${SIM_TIMEOUT:-900}
[ -n "$OUT" ] || fail "SIM_DIR is not set"
case "$LEVEL" in
  part) TOP_NAME=rxbf_part; CHAINS="clk:0 clk:1 clk:2 clk:3"; DEFINES="" ;;
  top)  TOP_NAME=rxbf_top; CHAINS="$(printf 'clk:%d ' $(seq 0 15))pclk:16"; DEFINES="-DTOP_LEVEL" ;;
  *)    fail "SCAN_LEVEL must be part or top, not '$LEVEL'" ;;
esac
for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in ${PART_NETLIST:-} ${SIM_MODELS:-} ${SCAN_LEFS:-}; do
  [ -r "$file" ] || fail "cannot read $file"
done
[ -n "${PART_NETLIST:-}" ] || fail "PART_NETLIST is not set"
[ -n "${SIM_MODELS:-}" ] || fail "SIM_MODELS is not set"
NETLISTS=$PART_NETLIST
if [ "$LEVEL" = top ]; then
  [ -r "${TOP_NETLIST:-}" ] || fail "cannot read the top netlist '${TOP_NETLIST:-}'"
  NETLISTS="$TOP_NETLIST $PART_NETLIST"
fi
mkdir -p "$OUT"
rm -f "$OUT/chains.txt" "$OUT/part_chains.txt" "$OUT/scan_shift.vvp"
started=$SECONDS

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------
trace() {
  local log=$1
  shift
  env "$@" SCAN_LEFS="$SCAN_LEFS" timeout "$TIMEOUT" \
    openroad -exit -no_init -no_splash -threads 4 scripts/scan_shift.tcl > "$log" 2>&1
  local status=$?
  grep -E "^(FAIL|scan trace)" "$log"
  return $status
}

part_order=""
if [ "$LEVEL" = top ]; then
  trace "$OUT/trace_part.log" SCAN_NETLISTS="$PART_NETLIST" SCAN_TOP=rxbf_part \
    SCAN_CHAINS="clk:0 clk:1 clk:2 clk:3" SCAN_OUT="$OUT/part_chains.txt" \
    || fail "trace of the partition netlist (see $OUT/trace_part.log)"
  part_order=$OUT/part_chains.order
fi

# A damaged copy of the netlist is simulated against the trace of the
# undamaged one when SCAN_EDIT is given.
SIM_NETLISTS=$NETLISTS
if [ -n "${SCAN_EDIT:-}" ]; then
  [ -r "$SCAN_EDIT" ] || fail "cannot read $SCAN_EDIT"
  SIM_NETLISTS=$OUT/edited.v
  rm -f "$SIM_NETLISTS"
fi
trace "$OUT/trace.log" SCAN_NETLISTS="$NETLISTS" SCAN_TOP=$TOP_NAME SCAN_CHAINS="$CHAINS" \
  SCAN_OUT="$OUT/chains.txt" SCAN_PART_ORDER="$part_order" \
  SCAN_EDIT="${SCAN_EDIT:-}" SCAN_EDIT_OUT="$OUT/edited.v" \
  || fail "trace of $TOP_NAME (see $OUT/trace.log)"
[ -z "${SCAN_EDIT:-}" ] || [ -r "$SIM_NETLISTS" ] || fail "no damaged netlist was written"

# One plusarg pair per traced chain. The bench fails on a missing chain.
plusargs=()
while read -r _ index _ _ _ length _ inverted; do
  plusargs+=("+length$index=$length" "+inverted$index=$inverted")
done < "$OUT/chains.txt"
expected=$(echo $CHAINS | wc -w)
[ "${#plusargs[@]}" -eq $((2 * expected)) ] || fail "$OUT/chains.txt lists $(( ${#plusargs[@]} / 2 )) chains, not $expected"

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------
echo "scan_shift: compiling $SIM_NETLISTS"
iverilog -g2012 -DFUNCTIONAL $DEFINES -s shift_chains_tb -o "$OUT/scan_shift.vvp" \
  $SIM_MODELS $SIM_NETLISTS tests/shift_chains_tb.sv > "$OUT/compile.log" 2>&1 \
  || { tail -20 "$OUT/compile.log"; fail "compilation (see $OUT/compile.log)"; }

timeout "$TIMEOUT" vvp -n "$OUT/scan_shift.vvp" "${plusargs[@]}" > "$OUT/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|SCAN|chain)" "$OUT/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $TIMEOUT s"
[ $status -eq 0 ] || fail "simulation exit status $status (see $OUT/sim.log)"
grep -q "^SCAN PASS $expected chains" "$OUT/sim.log" || fail "shift simulation (see $OUT/sim.log)"
if grep -q "^FAIL" "$OUT/sim.log"; then
  fail "shift simulation (see $OUT/sim.log)"
fi

echo "scan_shift: PASS $TOP_NAME, $expected chains in $((SECONDS - started)) s"
