// ----------------------------------------------------------------------------
// scan_tile_tb.sv  Scan shift bench of the top netlist
// ----------------------------------------------------------------------------

module scan_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"
  `include "tile_ports.svh"

  localparam real SHIFT_PERIOD = 10.0;

  // ---- Shift mode ----
  // Both clocks run in phase at the shift period; functional inputs rest
  // at 0 and both resets stay asserted.
  initial begin
    clk        = 1'b0;
    hclk       = 1'b0;
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    scan_en    = 1'b1;
    scan_mode  = 1'b1;
    ahb_hready = 1'b1;
    forever begin
      #(SHIFT_PERIOD / 2.0);
      clk  = ~clk;
      hclk = ~hclk;
    end
  end

  // ---- Check ----
  scan_check #(
    .CHAINS    (SCAN_CHAINS),
    .LONGEST   (SCAN_LONGEST),
    .LENGTH    (SCAN_LENGTH),
    .INVERTING (SCAN_INVERTING)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
