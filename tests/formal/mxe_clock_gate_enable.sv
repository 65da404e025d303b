// Clock gate taken as a clock enable for the formal runs.
module mxe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk  // carries the enable
);

  assign gated_clk = enable | reset | scan_en;

endmodule
