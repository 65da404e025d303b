#!/bin/bash
set -euo pipefail
work=${MONITOR_DIR:-build/monitor}
mkdir -p "$work"
read_design() { python3 -c "import json; d = json.load(open('design.json')); print($1)"; }
rtl_files=$(read_design '" ".join(d["files"])')
bench_files=$(read_design '" ".join(d["bench"]["files"])')
runs=$(read_design '" ".join(d["bench"]["plusargs"])')
period=$(read_design 'd["clocks"][0]["period_ns"]')

# BUILD
# The bench of design.json with the anchor rule monitor bound into the design top.
verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --Mdir "$work/obj" --top-module tawny_mxe_tb -o bench \
  rtl/macros/*.v tests/monitor/mxe_clock_gate_cell.sv $rtl_files tests/monitor/mxe_anchor_rule.sv $bench_files \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# RUNS
# A run passes when the bench passes and the monitor reports no failure.
status=0
for run in $runs; do
  log="$work/${run#+}.log"
  "$work/obj/bench" "$run" "+period_ns=$period" > "$log" 2>&1 || true
  summary=$(grep -h "^ANCHOR RULE:" "$log" || echo "ANCHOR RULE: no report")
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && [[ "$summary" == *" 0 failures" ]]; then
    echo "PASS $run: ${summary#ANCHOR RULE: }"
  else
    echo "FAIL $run: ${summary#ANCHOR RULE: }"
    grep -m 3 "ANCHOR RULE FAIL\|BENCH FAIL" "$log" || true
    status=1
  fi
done
exit $status
