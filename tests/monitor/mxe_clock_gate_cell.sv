// Latch model of the kit's clock gate cell for the monitor runs.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  always_latch begin
    if (!CLK) open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
