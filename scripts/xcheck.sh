#!/bin/bash
set -euo pipefail
flow=${FLOW_DIR:-build/flow}
work=${XCHECK_DIR:-$flow/xcheck}
mkdir -p "$work"
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")

# CLOCK GATE MODEL
# The kit's model with LVT names; the timing checks' delayed inputs are never driven in Icarus.
sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e 's/\bdelayed_([A-Za-z0-9]+)\b/\1/g' \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/cells.v"

# TESTBENCH
# All three resets are held for 200 ns with every input at a known idle value. From 100 ns on, every
# control output is sampled on each core_clk edge until 1 us, and none may be X or Z.
cat > "$work/xcheck_tb.sv" <<'EOF'
`timescale 1ns/1ps
module xcheck_tb;
  logic core_clk = 0;
  logic mem_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic mem_rst_n = 0;
  logic reg_rst_n = 0;
  logic cand_ready, strm_ready, match_valid, axi_arvalid, axi_rready, reg_ack;
  logic [5:0] axi_arid;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [95:0] match_data;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;
  integer unknown = 0;
  integer samples = 0;

  tawny_mxe dut (
    .core_clk(core_clk), .mem_clk(mem_clk), .reg_clk(reg_clk),
    .core_rst_n(core_rst_n), .mem_rst_n(mem_rst_n), .reg_rst_n(reg_rst_n),
    .cand_valid(1'b0), .cand_ready(cand_ready), .cand_data(128'd0),
    .strm_valid(1'b0), .strm_ready(strm_ready), .strm_data(128'd0),
    .match_valid(match_valid), .match_ready(1'b1), .match_data(match_data),
    .axi_arvalid(axi_arvalid), .axi_arready(1'b1), .axi_arid(axi_arid), .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst),
    .axi_rvalid(1'b0), .axi_rready(axi_rready), .axi_rid(6'd0), .axi_rdata(256'd0), .axi_rresp(2'd0), .axi_rlast(1'b0),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(12'd0), .reg_wdata(32'd0), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #0.4445 core_clk = ~core_clk;
  always #0.625 mem_clk = ~mem_clk;
  always #5 reg_clk = ~reg_clk;

  always @(posedge core_clk) begin
    if ($realtime >= 100.0) begin
      samples = samples + 1;
      if ($isunknown({cand_ready, strm_ready, match_valid, axi_arvalid, axi_rready, reg_ack, scan_out})) begin
        if (unknown < 10)
          $display("unknown at %0.1f ns: cand_ready %b strm_ready %b match_valid %b axi_arvalid %b axi_rready %b reg_ack %b scan_out %b",
            $realtime, cand_ready, strm_ready, match_valid, axi_arvalid, axi_rready, reg_ack, scan_out);
        unknown = unknown + 1;
      end
    end
  end

  initial begin
    #200;
    core_rst_n = 1;
    mem_rst_n = 1;
    reg_rst_n = 1;
    #800;
    if (unknown) $display("FAIL xcheck: %0d of %0d samples with an unknown control output", unknown, samples);
    else $display("PASS xcheck: no unknown control output in %0d samples", samples);
    $finish;
  end
endmodule
EOF

# ELABORATION
# Icarus reads only part of the RTL's SystemVerilog, so Yosys elaborates the RTL into plain Verilog
# processes first; flops keep their unknown start, and the kit cells and macros stay black boxes.
libs="$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"
for macro in fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64; do
  libs="$libs $FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"
done
read_libs=""
for lib in $libs; do
  read_libs="$read_libs read_liberty -lib $lib;"
done
TMPDIR=/tmp yosys -q -p "$read_libs read_slang --top tawny_mxe $rtl_files; hierarchy -top tawny_mxe; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/rtl.v" > "$work/yosys.log" 2>&1 \
  || { tail -5 "$work/yosys.log"; echo "FAIL xcheck: elaboration failed"; exit 1; }

# SIMULATION
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$work/xcheck_tb.sv" "$work/cells.v" rtl/macros/*.v "$work/rtl.v"
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log" | grep -E '^(PASS|FAIL|unknown)'
if ! grep -q '^PASS xcheck' "$work/xcheck.log"; then
  grep -q '^FAIL xcheck' "$work/xcheck.log" || echo "FAIL xcheck: the simulation gave no verdict"
  exit 1
fi
