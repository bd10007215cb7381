#!/bin/bash
# Control outputs after reset from an unknown state, on the RTL and the final netlist

set -uo pipefail
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell
MACRO_MODELS=${MACRO_MODELS:-$(ls tb/models/fake*.v)}
OUT=build/own/${CHECK_PREFIX:-}reset_x

# With --plant the reset of cfg_ack is removed in a scratch copy of the RTL, and the run must fail.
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

failures=0
fail() {
  echo "FAIL reset_x: $*"
  exit 1
}

for tool in openroad iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
rm -rf $OUT
mkdir -p $OUT

# One simulation: name, then the design's files
simulate() {
  local name=$1
  shift
  iverilog -g2012 -o $OUT/$name.vvp -s reset_x_tb scripts/reset_x_tb.v "$@" > $OUT/$name.compile.log 2>&1 \
    || { echo "FAIL reset_x: $name does not compile, see $OUT/$name.compile.log"; failures=$((failures + 1)); return; }
  timeout 1800 vvp -n $OUT/$name.vvp > $OUT/$name.log 2>&1
  local status=$?
  grep -v '\$finish' $OUT/$name.log | sed "s/^/$name: /"
  if [ $status = 0 ] && grep -q "^RESET PASS" $OUT/$name.log; then
    echo "PASS reset_x: $name"
  else
    echo "FAIL reset_x: $name, see $OUT/$name.log"
    failures=$((failures + 1))
  fi
}

# RTL, with the testbench's models of the macros and the clock gate
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' ${DESIGN_JSON:-design.json})
if [ $plant = 1 ]; then
  mkdir -p $OUT/rtl
  cp $rtl $OUT/rtl/
  python3 - $OUT/rtl/bhc_regs.sv <<'PYTHON' || fail "could not remove the reset of cfg_ack"
import sys
path = sys.argv[1]
text = open(path).read()
line = "      cfg_ack <= 1'b0;\n"
start = text.index(line)
open(path, "w").write(text[:start] + text[start + len(line):])
PYTHON
  echo "planted: reset of cfg_ack removed in $OUT/rtl/bhc_regs.sv"
  simulate rtl $(for file in $rtl; do echo $OUT/rtl/$(basename $file); done) tb/models/*.v
  [ $failures = 0 ] || exit 1
  exit 0
fi
simulate rtl $rtl tb/models/*.v

# Netlist, with the kit's cell models
if [ ! -f "$input" ]; then
  echo "FAIL reset_x: no $input"
  exit 1
fi
netlist=$input
if [[ $input == *.odb ]]; then
  netlist=$OUT/netlist.v
  echo "read_db $input; write_verilog $netlist" > $OUT/write_netlist.tcl
  openroad -no_init -no_splash -exit -threads 1 $OUT/write_netlist.tcl > $OUT/write_netlist.log 2>&1 \
    || fail "write_verilog failed, see $OUT/write_netlist.log"
fi
python3 scripts/cell_models.py $netlist --kit $KIT --models $MACRO_MODELS --out $OUT/cells.v || fail "no cell models"
simulate netlist $netlist $OUT/cells.v $MACRO_MODELS \
  $OUT/kit_models.v

[ $failures = 0 ] || exit 1
