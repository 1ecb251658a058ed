#!/usr/bin/env bash
# ==============================================================================
# eco_rounds.sh : Two rounds of the ECO on the routed top
# ==============================================================================
# Usage: eco_rounds.sh ROUTED_DB ROUTED_SDC OUT_DB LOG_PREFIX
# The ECO settings other than its databases and SDC come from the
# environment (see eco.tcl). A round reroutes the nets that it touched, and
# a rerouted net can slow a path that the round found met: in run T21 the
# first round read the focusing-bit path at +0.066 ns and, once rerouted,
# at -0.108 ns. The second round starts from the first round's routed and
# extracted database and repairs what the reroute left.
set -uo pipefail
routed_db=$1
routed_sdc=$2
out_db=$3
log=$4
first_db=${out_db%.odb}_round1.odb

round() {
  local number=$1 db_in=$2 db_out=$3
  ECO_DB_IN=$db_in ECO_DB_OUT=$db_out ECO_SDC=$routed_sdc \
    $OPENROAD -exit -no_init flow/scripts/eco.tcl > $log.$number 2>&1
  local status=$?
  grep "^eco:" $log.$number | sed "s/^eco:/eco round $number:/"
  [ $status -eq 0 ] || echo "eco round $number: failed with exit $status, see $log.$number"
  return $status
}

round 1 "$routed_db" "$first_db" && round 2 "$first_db" "$out_db"
