#!/usr/bin/env bash
# ==============================================================================
# eco_rounds.sh : Rounds of the ECO on the routed top
# ==============================================================================
# Usage: eco_rounds.sh ROUTED_DB ROUTED_SDC OUT_DB LOG_PREFIX
# The ECO settings other than its databases and SDC come from the
# environment (see eco.tcl). A round reroutes the nets that it touched, and
# a rerouted net can slow a path that the round found met: in run T21 the
# first round read the focusing-bit path at +0.066 ns and, once rerouted,
# at -0.108 ns. The second round starts from the first round's routed and
# extracted database and repairs what the reroute left. So a first round
# that routed clean but left a slack worse than at its start (status 3)
# hands its database on, and the second round is judged against the routed
# database that the first started from: in run T26 the first round's hold
# repair read a scan path at +0.061 ns on nets that it had just changed,
# and the extraction after the reroute read -0.113 ns.
set -uo pipefail
routed_db=$1
routed_sdc=$2
out_db=$3
log=$4
first_db=${out_db%.odb}_round1.odb

round() {
  local number=$1 db_in=$2 db_out=$3 reference=$4
  ECO_DB_IN=$db_in ECO_DB_OUT=$db_out ECO_SDC=$routed_sdc ECO_REFERENCE=$reference \
    $OPENROAD -exit -no_init flow/scripts/eco.tcl > $log.$number 2>&1
  local status=$?
  grep "^eco:" $log.$number | sed "s/^eco:/eco round $number:/"
  [ $status -eq 0 ] || echo "eco round $number: failed with exit $status, see $log.$number"
  return $status
}

round 1 "$routed_db" "$first_db" none
status=$?
if [ $status -eq 3 ]; then
  echo "eco round 1: routed clean with a slack worse than at its start; round 2 repairs it"
elif [ $status -ne 0 ]; then
  exit $status
fi
round 2 "$first_db" "$out_db" "${first_db%.odb}_eco/before_times.txt"
status=$?
[ $status -eq 3 ] || exit $status

# In run T37 the first round's buffer behind a slow driver left a buf_1
# repeater driving 0.35 pF (setup -0.229 to -1.484 ns), the second buffered
# that and left the next repeater at 1.25 ns of slew (-0.189 ns). A third
# round starts from the second's database, judged like the second.
second_db=${out_db%.odb}_round2.odb
mv "$out_db" "$second_db"
rm -rf "${second_db%.odb}_eco"
mv "${out_db%.odb}_eco" "${second_db%.odb}_eco"
echo "eco round 2: routed clean with a slack worse than at the start; round 3 repairs it"
round 3 "$second_db" "$out_db" "${first_db%.odb}_eco/before_times.txt"
