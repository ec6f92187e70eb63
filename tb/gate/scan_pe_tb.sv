// ----------------------------------------------------------------------------
// scan_pe_tb.sv  Scan shift bench of the PE netlist
// ----------------------------------------------------------------------------

module scan_pe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 10.0;

  logic                   clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // ---- Partition ----
  // Functional inputs rest at 0, since in shift every flop takes its scan input.
  spgemm_pe u_pe (
    .clk             (clk),
    .rst_n           (1'b0),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .job_start       (1'b0),
    .done            (),
    .product_count   (),
    .overflow_count  (),
    .row_valid       (1'b0),
    .row_index       (22'd0),
    .row_length      (32'd0),
    .row_offset      (32'd0),
    .row_last        (1'b0),
    .row_credit      (),
    .req_valid       (),
    .req_kind        (),
    .req_channel     (),
    .req_lane        (),
    .req_run         (),
    .req_index       (),
    .req_length      (),
    .req_credit      (1'b0),
    .ret_valid       (1'b0),
    .ret_kind        (2'd0),
    .ret_lane        (2'd0),
    .ret_run         (6'd0),
    .ret_data        (128'd0),
    .ret_credit_a    (),
    .ret_credit_lane (),
    .aw_valid        (),
    .aw_kind         (),
    .aw_offset       (),
    .aw_len          (),
    .aw_credit       (1'b0),
    .w_valid         (),
    .w_data          (),
    .w_half          (),
    .w_last          (),
    .w_credit        (1'b0)
  );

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
