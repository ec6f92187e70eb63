// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  Simulation model of the kit's clock gate cell
// ----------------------------------------------------------------------------

// The enable latch is open while CLK is low, as in the cell's Liberty function.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
