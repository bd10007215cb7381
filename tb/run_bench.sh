#!/usr/bin/env bash
# Builds the bhc testbench with Verilator and runs it once for each plusargs entry.
# With no arguments the entries come from design.json, otherwise each argument is one entry.
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench
period_ns=1.0666
jobs=4
mkdir -p "$build/logs"

# Runs
runs=()
if [ "$#" -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)
')
fi
if [ "${#runs[@]}" -eq 0 ]; then
  echo "run_bench: no runs given and none in design.json" >&2
  exit 1
fi

# Build
verilator --binary --timing -Wno-fatal --top-module bhc_tb \
  --x-initial unique --x-assign unique -j "$jobs" \
  -Mdir "$build/obj" -o bench \
  tb/bhc_tb.sv rtl/*.sv tb/models/*.v > "$build/logs/build.log" 2>&1 || {
  grep -E "^%Error" "$build/logs/build.log" | head -20 >&2
  echo "run_bench: the build failed, see $build/logs/build.log" >&2
  exit 1
}

# A run passes when its last line before Verilator's closing report is BENCH PASS
passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/run.$name.log"
  read -r -a arguments <<< "$entry"
  status=0
  timeout 300 "$build/obj/bench" +verilator+seed+1 "${arguments[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  verdict=$(sed '/^- .*: Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" \
    | grep -v '^FIGURE ' | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  $(grep '^FIGURE ' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$log" || echo "$verdict")
    echo "FAIL  $name  $reason"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
