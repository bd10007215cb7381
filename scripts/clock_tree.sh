#!/bin/bash
# Clock insertion delay and skew at SS and FF, and clock-path slew in every mode

set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=build/own/${CHECK_PREFIX:-}clock_tree

# With --plant scratch copies of the SDC limit clock-path slew to 1 ps, and the run must fail.
plant=0
if [ "${1:-}" = "--plant" ]; then
  plant=1
  shift
  OUT=${OUT}_plant
fi
export DATABASE=${1:-build/flow/results/6_final.odb}
rm -rf $OUT
mkdir -p $OUT

if [ ! -f "$DATABASE" ]; then
  echo "FAIL clock_tree: no $DATABASE"
  exit 1
fi

sdcs="constraints/bhc_func.sdc constraints/bhc_shift.sdc"
if [ $plant = 1 ]; then
  planted=""
  for sdc in $sdcs; do
    { cat $sdc; echo "set_max_transition -clock_path 1 [all_clocks]"; } > $OUT/$(basename $sdc)
    planted="$planted $OUT/$(basename $sdc)"
  done
  sdcs=$planted
  echo "planted: clock-path slew limit of 1 ps in$sdcs"
fi

failures=0
for corner in SS FF; do
  # Sign-off's parasitics, else the flow's own of the same stage, serve only when they
  # are newer than the database. ASAP7 has one set of extraction rules for every corner.
  # The ECO's sign-off folder holds another layout, so only an ECO run, which names
  # it in SIGNOFF_PARASITICS, reads it.
  export SPEF=""
  for spef in ${DATABASE%.odb}.spef ${SIGNOFF_PARASITICS:-build/signoff/*/parasitics}/$corner.spef; do
    if [ -z "${SIGNOFF_PARASITICS:-}" ] && [[ $spef == build/signoff/bhc_eco/* ]]; then
      continue
    fi
    if [ -f "$spef" ] && [ "$spef" -nt "$DATABASE" ]; then
      SPEF=$spef
    fi
  done
  for sdc in $sdcs; do
    mode=$(basename $sdc .sdc)
    export CORNER=$corner SDC=$sdc
    export MEASURE=$([[ $mode == *func ]] && echo both || echo slew)
    log=$OUT/${mode}_$corner.log
    timeout 3600 openroad -no_init -no_splash -exit -threads 2 scripts/clock_tree.tcl > $log 2>&1
    status=$?
    grep -E "^(PASS|FAIL) clock_tree|^clock_tree:" $log
    if [ $status != 0 ] || grep -q "^FAIL" $log || ! grep -q "^PASS" $log; then
      echo "FAIL clock_tree: $mode at $corner, see $log"
      failures=$((failures + 1))
    fi
  done
done
[ $failures = 0 ] || exit 1
