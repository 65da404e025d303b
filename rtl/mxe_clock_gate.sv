// Clock gate around the kit ICG cell, held open in reset.
module mxe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,     // opens the gate
  input  logic scan_en,
  output logic gated_clk
);

  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (open),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
