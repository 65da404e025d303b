// Simulation model of the 64x256 single-port SRAM macro.
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // Write replaces the word, and a read in the same cycle returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
