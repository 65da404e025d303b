// Reset synchroniser giving a synchronous active-high domain reset.
module mxe_reset_sync (
  input  logic clk,
  input  logic rst_n,   // raw pin
  output logic rst
);

  logic stage1;
  logic stage2;

  // The pin is sampled by two plain flops, because no ASAP7 scan flop has an
  // asynchronous reset. Assertion and release both take two edges, so the pin
  // must stay low for at least two periods of this clock.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
