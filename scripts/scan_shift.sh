#!/bin/bash
set -euo pipefail
flow=${FLOW_DIR:-build/flow}
netlist=${NETLIST:-$flow/eco/tawny_mxe.v}
chains=${CHAINS:-$flow/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-$flow/scan_shift}
mkdir -p "$work"
stdcells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# CELL MODELS
# The kit models RVT only, so LVT and SLVT get renamed copies. The timing checks' delayed copies of the inputs
# are never driven in Icarus, so the models use the inputs themselves. Each flop output gets 20 ps, or a
# flop behind a deeper branch of the zero-delay clock tree would take its neighbour's new value.
for vt in R L SL; do
  cat "$stdcells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcells"/asap7sc7p5t_SEQ_RVT_TT_220101.v |
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/\bdelayed_([A-Za-z0-9]+)\b/\1/g' \
      -e 's/^(\s*)buf \((QN?), /\1buf #0.02 (\2, /' -e '/^\s*specify/,/^\s*endspecify/d' |
    if [ "$vt" = R ]; then cat; else sed -E '/^primitive/,/^endprimitive/d'; fi
done > "$work/cells.v"

# EXCEPTION ENDPOINTS
# The shift-mode hold exceptions end at D pins whose data must never reach a chain. The testbench holds each of
# them unknown for the whole shift. The force sits on the inverted D inside the flop model, so that other loads
# of the same net keep their value.
endpoints=$work/exception_endpoints.txt
rm -f "$endpoints"
NETLIST=$netlist CHAINS=$chains SYNC=$flow/1_synth.sync.txt ENDPOINTS=$endpoints \
  ${OPENROAD:-openroad} -no_init -no_splash -exit scripts/check_shift_exceptions.tcl > "$work/exception_endpoints.log" 2>&1 || true
if [ ! -s "$endpoints" ]; then
  echo "FAIL scan_shift: no endpoint list of the shift-mode hold exceptions (see $work/exception_endpoints.log)"
  exit 1
fi
forces=$(awk '
  $2 != "D" { print "bad " $0; next }
  $3 ~ /^SDFH/ { printf "    force dut.\\%s .delayed_D__bar = 1'"'"'bx;\n", $1; next }
  $3 ~ /^DFFHQN/ { printf "    force dut.\\%s .int_fwire_d = 1'"'"'bx;\n", $1; next }
  { print "bad " $0 }' "$endpoints")
if grep -q '^bad ' <<< "$forces"; then
  echo "FAIL scan_shift: exception endpoints that the testbench cannot hold:"
  grep '^bad ' <<< "$forces"
  exit 1
fi
held=$(wc -l < "$endpoints")

# TESTBENCH
# Every chain shifts a random pattern, which must come out after exactly its length in cycles. Each SDFH stage
# drives the next from QN, so a chain of odd length gives the pattern inverted.
count=$(grep -c '^chain ' "$chains")
cycles=$(awk '/^chain /{if ($NF > m) m = $NF} END {print m + 200}' "$chains")
{
  echo '`timescale 1ns/1ps'
  echo 'module scan_shift_tb;'
  echo "  localparam CHAINS = $count;"
  echo "  localparam CYCLES = $cycles;"
  echo '  reg clock = 0;'
  echo '  reg [CHAINS-1:0] scan_in = 0;'
  echo '  wire [CHAINS-1:0] scan_out;'
  echo '  reg [CHAINS-1:0] pattern [0:CYCLES-1];'
  echo '  reg [CHAINS-1:0] seen [0:CYCLES-1];'
  echo '  integer length [0:CHAINS-1];'
  echo '  integer cycle, chain, same, inverted, unknown, failures;'
  echo '  tawny_mxe dut (.core_clk(clock), .mem_clk(clock), .reg_clk(clock), .core_rst_n(1'"'"'b1), .mem_rst_n(1'"'"'b1),'
  echo '    .reg_rst_n(1'"'"'b1), .scan_en(1'"'"'b1), .scan_in(scan_in), .scan_out(scan_out));'
  echo '  always #5 clock = ~clock;'
  echo '  initial begin'
  echo "$forces"
  awk '/^chain /{printf "    length[%d] = %d;\n", $2, $NF}' "$chains"
  echo '    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) pattern[cycle] = $random;'
  echo '    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin'
  echo '      @(negedge clock);'
  echo '      seen[cycle] = scan_out;'
  echo '      scan_in = pattern[cycle];'
  echo '    end'
  echo '    failures = 0;'
  echo '    for (chain = 0; chain < CHAINS; chain = chain + 1) begin'
  echo '      same = 0; inverted = 0; unknown = 0;'
  echo '      for (cycle = length[chain]; cycle < length[chain] + 192; cycle = cycle + 1) begin'
  echo '        if (seen[cycle][chain] === pattern[cycle - length[chain]][chain]) same = same + 1;'
  echo '        else if (seen[cycle][chain] === ~pattern[cycle - length[chain]][chain]) inverted = inverted + 1;'
  echo '        else unknown = unknown + 1;'
  echo '      end'
  echo '      if (length[chain] % 2 == 0 && same == 192)'
  echo '        $display("PASS chain %0d: %0d flops, pattern out after %0d cycles", chain, length[chain], length[chain]);'
  echo '      else if (length[chain] % 2 == 1 && inverted == 192)'
  echo '        $display("PASS chain %0d: %0d flops, pattern out inverted after %0d cycles", chain, length[chain], length[chain]);'
  echo '      else begin'
  echo '        $display("FAIL chain %0d: %0d flops, %0d bits equal, %0d inverted, %0d unknown of 192", chain, length[chain], same, inverted, unknown);'
  echo '        failures = failures + 1;'
  echo '      end'
  echo '    end'
  echo "    if (failures) \$display(\"FAIL scan_shift: %0d of %0d chains, $held exception endpoints held unknown\", failures, CHAINS);"
  echo "    else \$display(\"PASS scan_shift: %0d chains, $held exception endpoints held unknown\", CHAINS);"
  echo '    $finish;'
  echo '  end'
  echo 'endmodule'
} > "$work/scan_shift_tb.v"

# SIMULATION
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "$work/scan_shift_tb.v" "$work/cells.v" \
  rtl/macros/*.v "$netlist"
vvp -n "$work/scan_shift.vvp" | tee "$work/scan_shift.log" | grep -E '^(PASS|FAIL)'
if ! grep -q '^PASS scan_shift' "$work/scan_shift.log"; then
  grep -q '^FAIL scan_shift' "$work/scan_shift.log" || echo "FAIL scan_shift: the simulation gave no verdict"
  exit 1
fi
