#!/bin/bash
# Change of scan_en between shift and capture, timed at SS and at FF

set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# With --plant one SE pin is tied high in memory, and the run must fail.
export PLANT=0
if [ "${1:-}" = "--plant" ]; then
  PLANT=1
  shift
fi
export DATABASE=${1:-build/flow/results/6_final.odb}
OUT=${2:-build/own/${CHECK_PREFIX:-}scan_enable$([ $PLANT = 1 ] && echo _plant)}
mkdir -p $OUT

if [ ! -f "$DATABASE" ]; then
  echo "FAIL scan_enable: no $DATABASE"
  exit 1
fi

# One corner for each session
failures=0
for corner in SS FF; do
  log=$OUT/$corner.log
  CORNER=$corner timeout 3600 openroad -no_init -no_splash -exit -threads 2 scripts/scan_enable.tcl > $log 2>&1
  status=$?
  grep -E "^(PASS|FAIL|planted)" $log
  if [ $status != 0 ] || grep -q "^FAIL" $log || ! grep -q "^PASS" $log; then
    echo "FAIL scan_enable: $corner, see $log"
    failures=$((failures + 1))
  fi
done
[ $failures = 0 ] || exit 1
