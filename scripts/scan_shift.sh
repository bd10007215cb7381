#!/bin/bash
# Scan shift through every chain of the final netlist

set -uo pipefail
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell
MACRO_MODELS=${MACRO_MODELS:-$(ls tb/models/fake*.v)}
OUT=build/own/${CHECK_PREFIX:-}scan_shift

# With --plant one scan input is cut in a scratch copy of the netlist, and the run must fail.
plant=0
if [ "${1:-}" = "--plant" ]; then
  plant=1
  shift
  OUT=${OUT}_plant
fi
input=${1:-}
if [ -z "$input" ]; then
  if [ -f build/flow/results/6_final.v ]; then
    input=build/flow/results/6_final.v
  else
    input=build/flow/results/6_final.odb
  fi
fi

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

[ -f "$input" ] || fail "no $input"
for tool in openroad iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
rm -rf $OUT
mkdir -p $OUT

# Netlist of the database
netlist=$input
if [[ $input == *.odb ]]; then
  netlist=$OUT/netlist.v
  echo "read_db $input; write_verilog $netlist" > $OUT/write_netlist.tcl
  openroad -no_init -no_splash -exit -threads 1 $OUT/write_netlist.tcl > $OUT/write_netlist.log 2>&1 \
    || fail "write_verilog failed, see $OUT/write_netlist.log"
fi

python3 scripts/scan_chains.py $netlist --out $OUT | tee $OUT/chains.log
[ "${PIPESTATUS[0]}" = 0 ] || exit 1
python3 scripts/cell_models.py $netlist --kit $KIT --models $MACRO_MODELS --out $OUT/cells.v || fail "no cell models"

# The cut goes into the middle of chain 3 after its order has been read, so the
# simulation and not the chain trace has to find it.
if [ $plant = 1 ]; then
  flop=$(awk '/^chain 3 / {count = $3} /^chain 3 /,/^chain 4 / {if ($1 !~ /^chain/ && ++seen == int(count / 2)) print $1}' $OUT/chains.txt)
  [ -n "$flop" ] || fail "no flop to cut in chain 3"
  python3 - "$netlist" "$flop" $OUT/netlist_cut.v <<'PYTHON' || fail "could not cut the scan input of $flop"
import re, sys
text = open(sys.argv[1]).read()
name = sys.argv[2]
start = re.search(r"[\s\\]" + re.escape(name) + r"\s+\(", text).start()
end = text.index(";", start)
statement = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end], count=1)
open(sys.argv[3], "w").write(text[:start] + statement + text[end:])
PYTHON
  echo "planted: scan input of $flop tied low"
  netlist=$OUT/netlist_cut.v
fi

iverilog -g2012 -o $OUT/scan_shift.vvp -I $OUT -s scan_shift_tb scripts/scan_shift_tb.v $netlist \
  $OUT/cells.v $MACRO_MODELS $OUT/kit_models.v > $OUT/compile.log 2>&1 || fail "iverilog failed, see $OUT/compile.log"
timeout 1800 vvp -n $OUT/scan_shift.vvp > $OUT/simulation.log 2>&1
status=$?
grep -E "^chain|SCAN" $OUT/simulation.log
[ $status = 0 ] || fail "simulation stopped with status $status, see $OUT/simulation.log"
grep -q "^SCAN PASS$" $OUT/simulation.log || fail "see $OUT/simulation.log"
echo "PASS scan_shift: $(grep -c '^chain [0-9]*: .* 0 mismatches' $OUT/simulation.log) chains shifted at 10 ns from $input"
