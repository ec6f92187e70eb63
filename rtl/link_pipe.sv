// ----------------------------------------------------------------------------
// link_pipe.sv  Two-stage pass-through of the east-west link
// ----------------------------------------------------------------------------

module link_pipe (
  input  logic         clk,
  input  logic [287:0] link_w_in,
  output logic [287:0] link_e_out,
  input  logic [287:0] link_e_in,
  output logic [287:0] link_w_out
);

  logic [287:0] east_stage;
  logic [287:0] west_stage;

  // These stages carry the neighbouring tiles' traffic, so they have no reset
  // and no enable and keep passing data through either reset of the tile.
  always_ff @(posedge clk) begin
    east_stage <= link_w_in;
    link_e_out <= east_stage;
    west_stage <= link_e_in;
    link_w_out <= west_stage;
  end

endmodule
