// Two-flop synchroniser for levels and Gray-coded pointers.
module mxe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // No reset, so that each first stage sees only its foreign signal.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
