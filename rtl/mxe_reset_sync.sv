// Reset synchroniser giving a synchronous active-high domain reset.
module mxe_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,   // raw pin
  output logic [COPIES-1:0] rst
);

  logic              stage1;
  logic [COPIES-1:0] stage2;

  // The pin is sampled by two plain flops, because no ASAP7 scan flop has an
  // asynchronous reset. Assertion and release both take two edges, so the pin
  // must stay low for at least two periods of this clock.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
  end

  // SECOND STAGE COPIES
  // A copy holds only while both it and the first stage are high, which is the
  // same as a plain copy. The enable on its own output stops synthesis from
  // merging the copies, and a low first stage still clears an unknown copy.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (!stage1 || !stage2[c]) begin
        stage2[c] <= stage1;
      end
    end
  end

  assign rst = ~stage2;

endmodule
