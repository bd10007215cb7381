#!/bin/bash
# The project's own sign-off checks, beside the signoff command

set -uo pipefail
cd "$(dirname "$0")/.."

# With --plant every check runs on its planted fault, and each one must fail.
# With --eco the checks run on the released design, the RTL with the patches of eco/,
# in build/eco/flow. Without it they run on release 1.2 in build/flow.
plant=""
results=build/flow/results
OUT=build/own/own_checks
export CHECK_PREFIX="" DESIGN_JSON=design.json SIGNOFF_PARASITICS=""
while [ $# -gt 0 ]; do
  case $1 in
    --plant) plant=--plant ;;
    --eco)
      results=build/eco/flow/results
      OUT=build/own/eco_checks
      CHECK_PREFIX=eco_
      DESIGN_JSON=eco/design.json
      SIGNOFF_PARASITICS=build/signoff/bhc_eco/parasitics
      export FLOORPLAN_DB=$results/2_4_pdn.odb
      ;;
    *) break ;;
  esac
  shift
done
rm -rf $OUT
mkdir -p $OUT

database=${1:-}
netlist=$database
if [ -z "$database" ]; then
  database=$results/6_final.odb
  netlist=$database
  [ -f $results/6_final.v ] && netlist=$results/6_final.v
fi

openroad_check() {
  local script=$1
  DATABASE=$database PLANT=$([ -n "$plant" ] && echo 1 || echo 0) \
    openroad -no_init -no_splash -exit -threads 1 scripts/$script.tcl
}

# Final netlist, macro models in tb/models and the kit's Verilog cells. The scan
# shift is the longest check, so it runs beside the others.
scripts/scan_shift.sh $plant $netlist > $OUT/scan_shift.log 2>&1 &
scan_pid=$!

# RTL of design.json, tb/models, final netlist and the kit's Verilog cells
scripts/reset_x.sh $plant $netlist > $OUT/reset_x.log 2>&1
echo $? > $OUT/reset_x.status

# Final database
openroad_check vt_mix > $OUT/vt_mix.log 2>&1
echo $? > $OUT/vt_mix.status

# Last floorplan stage (2_*.odb) and final database
openroad_check outline > $OUT/outline.log 2>&1
echo $? > $OUT/outline.status

# Final database, both modes' SDC, the kit's SS and FF Liberty, and extracted parasitics
scripts/clock_tree.sh $plant $database > $OUT/clock_tree.log 2>&1
echo $? > $OUT/clock_tree.status

# Final database and its parasitics, the shift SDC with scan_en released, the kit's SS and FF Liberty
scripts/scan_enable.sh $plant $database > $OUT/scan_enable.log 2>&1
echo $? > $OUT/scan_enable.status

wait $scan_pid
echo $? > $OUT/scan_shift.status

passed=0
failed=0
listed=0
for check in scan_shift reset_x vt_mix outline clock_tree scan_enable; do
  log=$OUT/$check.log
  grep -E "^(PASS|FAIL|planted)" $log
  if [ "$(cat $OUT/$check.status)" = 0 ] && grep -q "^PASS" $log && ! grep -q "^FAIL" $log; then
    result=pass
  else
    result=fail
  fi
  if [ -n "$plant" ]; then
    # A planted run counts only when the check has planted its fault and then failed.
    if [ $result = fail ] && grep -q "^planted" $log; then
      echo "$check failed on its planted fault"
      passed=$((passed + 1))
    else
      echo "$check did not fail on its planted fault"
      failed=$((failed + 1))
    fi
  elif [ $result = pass ]; then
    passed=$((passed + 1))
  elif grep -qE "^$CHECK_PREFIX$check[[:space:]]" signoff/pending 2>/dev/null; then
    # A miss that signoff/pending lists stays open and does not stop make signoff.
    echo "$check failed and is listed in signoff/pending, see $log"
    failed=$((failed + 1))
    listed=$((listed + 1))
  else
    echo "$check failed, see $log"
    failed=$((failed + 1))
  fi
done
if [ -n "$plant" ]; then
  echo "$passed failed on their planted faults, $failed did not"
else
  echo "$passed passed, $failed failed"
  [ $listed = 0 ] || echo "$listed of the failures listed in signoff/pending"
fi
[ $((failed - listed)) = 0 ]
