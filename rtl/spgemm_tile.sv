// ----------------------------------------------------------------------------
// spgemm_tile.sv  SpGEMM tile top level
// ----------------------------------------------------------------------------

module spgemm_tile (
  // ---- Clocks, resets and test ----
  input  logic          clk,
  input  logic          hclk,
  input  logic          rst_n,
  input  logic          hresetn,
  input  logic          scan_en,
  input  logic          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]   scan_out,

  // ---- Memory channel 0 ----
  output logic [5:0]   mem0_awid,
  output logic [39:0]  mem0_awaddr,
  output logic [7:0]   mem0_awlen,
  output logic         mem0_awvalid,
  input  logic         mem0_awready,
  output logic [127:0] mem0_wdata,
  output logic [15:0]  mem0_wstrb,
  output logic         mem0_wlast,
  output logic         mem0_wvalid,
  input  logic         mem0_wready,
  input  logic [5:0]   mem0_bid,
  input  logic [1:0]   mem0_bresp,
  input  logic         mem0_bvalid,
  output logic         mem0_bready,
  output logic [5:0]   mem0_arid,
  output logic [39:0]  mem0_araddr,
  output logic [7:0]   mem0_arlen,
  output logic         mem0_arvalid,
  input  logic         mem0_arready,
  input  logic [5:0]   mem0_rid,
  input  logic [127:0] mem0_rdata,
  input  logic [1:0]   mem0_rresp,
  input  logic         mem0_rlast,
  input  logic         mem0_rvalid,
  output logic         mem0_rready,
  // ---- Memory channel 1 ----
  output logic [5:0]   mem1_awid,
  output logic [39:0]  mem1_awaddr,
  output logic [7:0]   mem1_awlen,
  output logic         mem1_awvalid,
  input  logic         mem1_awready,
  output logic [127:0] mem1_wdata,
  output logic [15:0]  mem1_wstrb,
  output logic         mem1_wlast,
  output logic         mem1_wvalid,
  input  logic         mem1_wready,
  input  logic [5:0]   mem1_bid,
  input  logic [1:0]   mem1_bresp,
  input  logic         mem1_bvalid,
  output logic         mem1_bready,
  output logic [5:0]   mem1_arid,
  output logic [39:0]  mem1_araddr,
  output logic [7:0]   mem1_arlen,
  output logic         mem1_arvalid,
  input  logic         mem1_arready,
  input  logic [5:0]   mem1_rid,
  input  logic [127:0] mem1_rdata,
  input  logic [1:0]   mem1_rresp,
  input  logic         mem1_rlast,
  input  logic         mem1_rvalid,
  output logic         mem1_rready,
  // ---- Memory channel 2 ----
  output logic [5:0]   mem2_awid,
  output logic [39:0]  mem2_awaddr,
  output logic [7:0]   mem2_awlen,
  output logic         mem2_awvalid,
  input  logic         mem2_awready,
  output logic [127:0] mem2_wdata,
  output logic [15:0]  mem2_wstrb,
  output logic         mem2_wlast,
  output logic         mem2_wvalid,
  input  logic         mem2_wready,
  input  logic [5:0]   mem2_bid,
  input  logic [1:0]   mem2_bresp,
  input  logic         mem2_bvalid,
  output logic         mem2_bready,
  output logic [5:0]   mem2_arid,
  output logic [39:0]  mem2_araddr,
  output logic [7:0]   mem2_arlen,
  output logic         mem2_arvalid,
  input  logic         mem2_arready,
  input  logic [5:0]   mem2_rid,
  input  logic [127:0] mem2_rdata,
  input  logic [1:0]   mem2_rresp,
  input  logic         mem2_rlast,
  input  logic         mem2_rvalid,
  output logic         mem2_rready,
  // ---- Memory channel 3 ----
  output logic [5:0]   mem3_awid,
  output logic [39:0]  mem3_awaddr,
  output logic [7:0]   mem3_awlen,
  output logic         mem3_awvalid,
  input  logic         mem3_awready,
  output logic [127:0] mem3_wdata,
  output logic [15:0]  mem3_wstrb,
  output logic         mem3_wlast,
  output logic         mem3_wvalid,
  input  logic         mem3_wready,
  input  logic [5:0]   mem3_bid,
  input  logic [1:0]   mem3_bresp,
  input  logic         mem3_bvalid,
  output logic         mem3_bready,
  output logic [5:0]   mem3_arid,
  output logic [39:0]  mem3_araddr,
  output logic [7:0]   mem3_arlen,
  output logic         mem3_arvalid,
  input  logic         mem3_arready,
  input  logic [5:0]   mem3_rid,
  input  logic [127:0] mem3_rdata,
  input  logic [1:0]   mem3_rresp,
  input  logic         mem3_rlast,
  input  logic         mem3_rvalid,
  output logic         mem3_rready,

  // ---- Pass-through link ----
  input  logic [287:0]  link_w_in,
  output logic [287:0]  link_e_out,
  input  logic [287:0]  link_e_in,
  output logic [287:0]  link_w_out,

  // ---- AHB-Lite subordinate ----
  input  logic          ahb_hsel,
  input  logic [7:0]    ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  output logic          irq
);

  localparam logic [1:0] KIND_A_DATA    = 2'd0;
  localparam logic [3:0] SETTLE_CYCLES  = 4'd12;
  localparam int         RETURN_CYCLES  = 2;

  // ---- AXI ports by channel ----
  logic [5:0]   axi_awid [4];
  logic [39:0]  axi_awaddr [4];
  logic [7:0]   axi_awlen [4];
  logic         axi_awvalid [4];
  logic         axi_awready [4];
  logic [127:0] axi_wdata [4];
  logic [15:0]  axi_wstrb [4];
  logic         axi_wlast [4];
  logic         axi_wvalid [4];
  logic         axi_wready [4];
  logic [5:0]   axi_bid [4];
  logic [1:0]   axi_bresp [4];
  logic         axi_bvalid [4];
  logic         axi_bready [4];
  logic [5:0]   axi_arid [4];
  logic [39:0]  axi_araddr [4];
  logic [7:0]   axi_arlen [4];
  logic         axi_arvalid [4];
  logic         axi_arready [4];
  logic [5:0]   axi_rid [4];
  logic [127:0] axi_rdata [4];
  logic [1:0]   axi_rresp [4];
  logic         axi_rlast [4];
  logic         axi_rvalid [4];
  logic         axi_rready [4];

  assign mem0_awid        = axi_awid[0];
  assign mem0_awaddr      = axi_awaddr[0];
  assign mem0_awlen       = axi_awlen[0];
  assign mem0_awvalid     = axi_awvalid[0];
  assign axi_awready[0]   = mem0_awready;
  assign mem0_wdata       = axi_wdata[0];
  assign mem0_wstrb       = axi_wstrb[0];
  assign mem0_wlast       = axi_wlast[0];
  assign mem0_wvalid      = axi_wvalid[0];
  assign axi_wready[0]    = mem0_wready;
  assign axi_bid[0]       = mem0_bid;
  assign axi_bresp[0]     = mem0_bresp;
  assign axi_bvalid[0]    = mem0_bvalid;
  assign mem0_bready      = axi_bready[0];
  assign mem0_arid        = axi_arid[0];
  assign mem0_araddr      = axi_araddr[0];
  assign mem0_arlen       = axi_arlen[0];
  assign mem0_arvalid     = axi_arvalid[0];
  assign axi_arready[0]   = mem0_arready;
  assign axi_rid[0]       = mem0_rid;
  assign axi_rdata[0]     = mem0_rdata;
  assign axi_rresp[0]     = mem0_rresp;
  assign axi_rlast[0]     = mem0_rlast;
  assign axi_rvalid[0]    = mem0_rvalid;
  assign mem0_rready      = axi_rready[0];

  assign mem1_awid        = axi_awid[1];
  assign mem1_awaddr      = axi_awaddr[1];
  assign mem1_awlen       = axi_awlen[1];
  assign mem1_awvalid     = axi_awvalid[1];
  assign axi_awready[1]   = mem1_awready;
  assign mem1_wdata       = axi_wdata[1];
  assign mem1_wstrb       = axi_wstrb[1];
  assign mem1_wlast       = axi_wlast[1];
  assign mem1_wvalid      = axi_wvalid[1];
  assign axi_wready[1]    = mem1_wready;
  assign axi_bid[1]       = mem1_bid;
  assign axi_bresp[1]     = mem1_bresp;
  assign axi_bvalid[1]    = mem1_bvalid;
  assign mem1_bready      = axi_bready[1];
  assign mem1_arid        = axi_arid[1];
  assign mem1_araddr      = axi_araddr[1];
  assign mem1_arlen       = axi_arlen[1];
  assign mem1_arvalid     = axi_arvalid[1];
  assign axi_arready[1]   = mem1_arready;
  assign axi_rid[1]       = mem1_rid;
  assign axi_rdata[1]     = mem1_rdata;
  assign axi_rresp[1]     = mem1_rresp;
  assign axi_rlast[1]     = mem1_rlast;
  assign axi_rvalid[1]    = mem1_rvalid;
  assign mem1_rready      = axi_rready[1];

  assign mem2_awid        = axi_awid[2];
  assign mem2_awaddr      = axi_awaddr[2];
  assign mem2_awlen       = axi_awlen[2];
  assign mem2_awvalid     = axi_awvalid[2];
  assign axi_awready[2]   = mem2_awready;
  assign mem2_wdata       = axi_wdata[2];
  assign mem2_wstrb       = axi_wstrb[2];
  assign mem2_wlast       = axi_wlast[2];
  assign mem2_wvalid      = axi_wvalid[2];
  assign axi_wready[2]    = mem2_wready;
  assign axi_bid[2]       = mem2_bid;
  assign axi_bresp[2]     = mem2_bresp;
  assign axi_bvalid[2]    = mem2_bvalid;
  assign mem2_bready      = axi_bready[2];
  assign mem2_arid        = axi_arid[2];
  assign mem2_araddr      = axi_araddr[2];
  assign mem2_arlen       = axi_arlen[2];
  assign mem2_arvalid     = axi_arvalid[2];
  assign axi_arready[2]   = mem2_arready;
  assign axi_rid[2]       = mem2_rid;
  assign axi_rdata[2]     = mem2_rdata;
  assign axi_rresp[2]     = mem2_rresp;
  assign axi_rlast[2]     = mem2_rlast;
  assign axi_rvalid[2]    = mem2_rvalid;
  assign mem2_rready      = axi_rready[2];

  assign mem3_awid        = axi_awid[3];
  assign mem3_awaddr      = axi_awaddr[3];
  assign mem3_awlen       = axi_awlen[3];
  assign mem3_awvalid     = axi_awvalid[3];
  assign axi_awready[3]   = mem3_awready;
  assign mem3_wdata       = axi_wdata[3];
  assign mem3_wstrb       = axi_wstrb[3];
  assign mem3_wlast       = axi_wlast[3];
  assign mem3_wvalid      = axi_wvalid[3];
  assign axi_wready[3]    = mem3_wready;
  assign axi_bid[3]       = mem3_bid;
  assign axi_bresp[3]     = mem3_bresp;
  assign axi_bvalid[3]    = mem3_bvalid;
  assign mem3_bready      = axi_bready[3];
  assign mem3_arid        = axi_arid[3];
  assign mem3_araddr      = axi_araddr[3];
  assign mem3_arlen       = axi_arlen[3];
  assign mem3_arvalid     = axi_arvalid[3];
  assign axi_arready[3]   = mem3_arready;
  assign axi_rid[3]       = mem3_rid;
  assign axi_rdata[3]     = mem3_rdata;
  assign axi_rresp[3]     = mem3_rresp;
  assign axi_rlast[3]     = mem3_rlast;
  assign axi_rvalid[3]    = mem3_rvalid;
  assign mem3_rready      = axi_rready[3];

  // ---- Core reset distribution ----
  // rst_n is taken into a register beside its pin and copied into one
  // register per channel region and one for the shared logic, which then
  // drive the reset trees; core state therefore enters and leaves reset two
  // cycles after the pin. The AXI valid and ready registers in chan_if also
  // take the pin and the first register, so that they clear at the first
  // edge and stay clear until the core state has been reset: a one-cycle
  // pulse would otherwise let them rise again before the core state clears.
  localparam int SHARED = 4;

  logic       reset_pin_q;
  logic [4:0] core_rst_n;
  logic       port_rst_n;

  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
    for (int r = 0; r < 5; r++) begin
      core_rst_n[r] <= reset_pin_q;
    end
  end

  assign port_rst_n = rst_n && reset_pin_q;

  // The PEs register their reset once more, so in the first cycle after
  // the top's reset their outputs still carry the work of the cycle before
  // it. The valids and credits of that cycle are dropped.
  logic [3:0] pe_live;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pe_live[p] <= core_rst_n[p];
    end
  end

  // Checks start once the domain's reset has been low at three edges in a
  // row: after a random start one copy of the reset can be low at the first
  // edges alone, before the pin's reset has reached the other copies. The
  // flags are read only by the assertions, so synthesis leaves no register
  // for them.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_edges = 2'd0;
  logic       checks_on   = 1'b0;
  always_ff @(posedge clk) begin
    reset_edges <= {reset_edges[0], !core_rst_n[SHARED]};
    if (!core_rst_n[SHARED] && reset_edges == 2'b11) checks_on <= 1'b1;
  end
  /* verilator lint_on PROCASSINIT */

  // ---- Configuration and job control ----
  logic          start_request;
  logic          start_pending;
  logic          core_in_reset;
  logic          done_event;
  logic [31:0]   done_cycles;
  logic [31:0]   done_products;
  logic [23:0]   done_overflows;
  logic          done_bus_error;
  logic [23:0]   ahb_a_rows;
  logic [39:12]  ahb_a_table;
  logic [39:12]  ahb_a_data;
  logic [39:12]  ahb_b_table;
  logic [39:12]  ahb_b_data;
  logic [39:12]  ahb_c_table;
  logic [39:12]  ahb_c_data;

  logic          job_start;
  logic [23:0]   cfg_a_rows;
  logic [39:12]  cfg_a_table;
  logic [39:12]  cfg_a_data;
  logic [39:12]  cfg_b_table;
  logic [39:12]  cfg_b_data;
  logic [39:12]  cfg_c_table;
  logic [39:12]  cfg_c_data;
  logic          job_done;
  logic [31:0]   job_products;
  logic [23:0]   job_overflows;
  logic          job_bus_error;

  ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .start_request  (start_request),
    .start_pending  (start_pending),
    .core_in_reset  (core_in_reset),
    .done_event     (done_event),
    .done_cycles    (done_cycles),
    .done_products  (done_products),
    .done_overflows (done_overflows),
    .done_bus_error (done_bus_error),
    .cfg_a_rows     (ahb_a_rows),
    .cfg_a_table    (ahb_a_table),
    .cfg_a_data     (ahb_a_data),
    .cfg_b_table    (ahb_b_table),
    .cfg_b_data     (ahb_b_data),
    .cfg_c_table    (ahb_c_table),
    .cfg_c_data     (ahb_c_data)
  );

  cfg_sync u_cfg_sync (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .start_request  (start_request),
    .start_pending  (start_pending),
    .core_in_reset  (core_in_reset),
    .done_event     (done_event),
    .done_cycles    (done_cycles),
    .done_products  (done_products),
    .done_overflows (done_overflows),
    .done_bus_error (done_bus_error),
    .ahb_a_rows     (ahb_a_rows),
    .ahb_a_table    (ahb_a_table),
    .ahb_a_data     (ahb_a_data),
    .ahb_b_table    (ahb_b_table),
    .ahb_b_data     (ahb_b_data),
    .ahb_c_table    (ahb_c_table),
    .ahb_c_data     (ahb_c_data),
    .clk            (clk),
    .rst_n          (core_rst_n[SHARED]),
    .job_start      (job_start),
    .cfg_a_rows     (cfg_a_rows),
    .cfg_a_table    (cfg_a_table),
    .cfg_a_data     (cfg_a_data),
    .cfg_b_table    (cfg_b_table),
    .cfg_b_data     (cfg_b_data),
    .cfg_c_table    (cfg_c_table),
    .cfg_c_data     (cfg_c_data),
    .job_done       (job_done),
    .job_products   (job_products),
    .job_overflows  (job_overflows),
    .job_bus_error  (job_bus_error)
  );

  // ---- Pass-through link ----
  link_pipe u_link_pipe (
    .clk        (clk),
    .link_w_in  (link_w_in),
    .link_e_out (link_e_out),
    .link_e_in  (link_e_in),
    .link_w_out (link_w_out)
  );

  logic job_start_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n[SHARED]) begin
      job_start_q <= 1'b0;
    end else begin
      job_start_q <= job_start;
    end
  end

  // ---- PE port signals ----
  // The pe_ signals are the PE pins. Every one of them meets a top register
  // placed beside the pin: the _q registers and queue entries below for the
  // PE outputs, and for the PE inputs the registers that drive them (the
  // ret_ pins from the destination registers of xbar_ret).
  logic          pe_job_start        [4];
  logic          pe_done             [4];
  logic [31:0]   pe_product_count    [4];
  logic [23:0]   pe_overflow_count   [4];
  logic          pe_row_valid        [4];
  logic [21:0]   pe_row_index        [4];
  logic [31:0]   pe_row_length       [4];
  logic [31:0]   pe_row_offset       [4];
  logic          pe_row_last         [4];
  logic          pe_row_credit       [4];
  logic          pe_req_valid        [4];
  logic [1:0]    pe_req_kind         [4];
  logic [1:0]    pe_req_channel      [4];
  logic [1:0]    pe_req_lane         [4];
  logic [5:0]    pe_req_run          [4];
  logic [31:0]   pe_req_index        [4];
  logic [10:0]   pe_req_length       [4];
  logic          pe_req_credit       [4];
  logic [3:0]    pe_ret_valid;
  logic [1:0]    pe_ret_kind         [4];
  logic [1:0]    pe_ret_lane         [4];
  logic [5:0]    pe_ret_run          [4];
  logic [127:0]  pe_ret_data         [4];
  logic          pe_ret_credit_a     [4];
  logic [1:0]    pe_ret_credit_lane  [4];
  logic          pe_aw_valid         [4];
  logic          pe_aw_kind          [4];
  logic [31:0]   pe_aw_offset        [4];
  logic [1:0]    pe_aw_len           [4];
  logic          pe_aw_credit        [4];
  logic          pe_w_valid          [4];
  logic [127:0]  pe_w_data           [4];
  logic [1:0]    pe_w_half           [4];
  logic          pe_w_last           [4];
  logic          pe_w_credit         [4];

  // ---- PE partitions ----
  spgemm_pe u_pe0 (
    .clk             (clk),
    .rst_n           (core_rst_n[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .job_start       (pe_job_start[0]),
    .done            (pe_done[0]),
    .product_count   (pe_product_count[0]),
    .overflow_count  (pe_overflow_count[0]),
    .row_valid       (pe_row_valid[0]),
    .row_index       (pe_row_index[0]),
    .row_length      (pe_row_length[0]),
    .row_offset      (pe_row_offset[0]),
    .row_last        (pe_row_last[0]),
    .row_credit      (pe_row_credit[0]),
    .req_valid       (pe_req_valid[0]),
    .req_kind        (pe_req_kind[0]),
    .req_channel     (pe_req_channel[0]),
    .req_lane        (pe_req_lane[0]),
    .req_run         (pe_req_run[0]),
    .req_index       (pe_req_index[0]),
    .req_length      (pe_req_length[0]),
    .req_credit      (pe_req_credit[0]),
    .ret_valid       (pe_ret_valid[0]),
    .ret_kind        (pe_ret_kind[0]),
    .ret_lane        (pe_ret_lane[0]),
    .ret_run         (pe_ret_run[0]),
    .ret_data        (pe_ret_data[0]),
    .ret_credit_a    (pe_ret_credit_a[0]),
    .ret_credit_lane (pe_ret_credit_lane[0]),
    .aw_valid        (pe_aw_valid[0]),
    .aw_kind         (pe_aw_kind[0]),
    .aw_offset       (pe_aw_offset[0]),
    .aw_len          (pe_aw_len[0]),
    .aw_credit       (pe_aw_credit[0]),
    .w_valid         (pe_w_valid[0]),
    .w_data          (pe_w_data[0]),
    .w_half          (pe_w_half[0]),
    .w_last          (pe_w_last[0]),
    .w_credit        (pe_w_credit[0])
  );

  spgemm_pe u_pe1 (
    .clk             (clk),
    .rst_n           (core_rst_n[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .job_start       (pe_job_start[1]),
    .done            (pe_done[1]),
    .product_count   (pe_product_count[1]),
    .overflow_count  (pe_overflow_count[1]),
    .row_valid       (pe_row_valid[1]),
    .row_index       (pe_row_index[1]),
    .row_length      (pe_row_length[1]),
    .row_offset      (pe_row_offset[1]),
    .row_last        (pe_row_last[1]),
    .row_credit      (pe_row_credit[1]),
    .req_valid       (pe_req_valid[1]),
    .req_kind        (pe_req_kind[1]),
    .req_channel     (pe_req_channel[1]),
    .req_lane        (pe_req_lane[1]),
    .req_run         (pe_req_run[1]),
    .req_index       (pe_req_index[1]),
    .req_length      (pe_req_length[1]),
    .req_credit      (pe_req_credit[1]),
    .ret_valid       (pe_ret_valid[1]),
    .ret_kind        (pe_ret_kind[1]),
    .ret_lane        (pe_ret_lane[1]),
    .ret_run         (pe_ret_run[1]),
    .ret_data        (pe_ret_data[1]),
    .ret_credit_a    (pe_ret_credit_a[1]),
    .ret_credit_lane (pe_ret_credit_lane[1]),
    .aw_valid        (pe_aw_valid[1]),
    .aw_kind         (pe_aw_kind[1]),
    .aw_offset       (pe_aw_offset[1]),
    .aw_len          (pe_aw_len[1]),
    .aw_credit       (pe_aw_credit[1]),
    .w_valid         (pe_w_valid[1]),
    .w_data          (pe_w_data[1]),
    .w_half          (pe_w_half[1]),
    .w_last          (pe_w_last[1]),
    .w_credit        (pe_w_credit[1])
  );

  spgemm_pe u_pe2 (
    .clk             (clk),
    .rst_n           (core_rst_n[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .job_start       (pe_job_start[2]),
    .done            (pe_done[2]),
    .product_count   (pe_product_count[2]),
    .overflow_count  (pe_overflow_count[2]),
    .row_valid       (pe_row_valid[2]),
    .row_index       (pe_row_index[2]),
    .row_length      (pe_row_length[2]),
    .row_offset      (pe_row_offset[2]),
    .row_last        (pe_row_last[2]),
    .row_credit      (pe_row_credit[2]),
    .req_valid       (pe_req_valid[2]),
    .req_kind        (pe_req_kind[2]),
    .req_channel     (pe_req_channel[2]),
    .req_lane        (pe_req_lane[2]),
    .req_run         (pe_req_run[2]),
    .req_index       (pe_req_index[2]),
    .req_length      (pe_req_length[2]),
    .req_credit      (pe_req_credit[2]),
    .ret_valid       (pe_ret_valid[2]),
    .ret_kind        (pe_ret_kind[2]),
    .ret_lane        (pe_ret_lane[2]),
    .ret_run         (pe_ret_run[2]),
    .ret_data        (pe_ret_data[2]),
    .ret_credit_a    (pe_ret_credit_a[2]),
    .ret_credit_lane (pe_ret_credit_lane[2]),
    .aw_valid        (pe_aw_valid[2]),
    .aw_kind         (pe_aw_kind[2]),
    .aw_offset       (pe_aw_offset[2]),
    .aw_len          (pe_aw_len[2]),
    .aw_credit       (pe_aw_credit[2]),
    .w_valid         (pe_w_valid[2]),
    .w_data          (pe_w_data[2]),
    .w_half          (pe_w_half[2]),
    .w_last          (pe_w_last[2]),
    .w_credit        (pe_w_credit[2])
  );

  spgemm_pe u_pe3 (
    .clk             (clk),
    .rst_n           (core_rst_n[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .job_start       (pe_job_start[3]),
    .done            (pe_done[3]),
    .product_count   (pe_product_count[3]),
    .overflow_count  (pe_overflow_count[3]),
    .row_valid       (pe_row_valid[3]),
    .row_index       (pe_row_index[3]),
    .row_length      (pe_row_length[3]),
    .row_offset      (pe_row_offset[3]),
    .row_last        (pe_row_last[3]),
    .row_credit      (pe_row_credit[3]),
    .req_valid       (pe_req_valid[3]),
    .req_kind        (pe_req_kind[3]),
    .req_channel     (pe_req_channel[3]),
    .req_lane        (pe_req_lane[3]),
    .req_run         (pe_req_run[3]),
    .req_index       (pe_req_index[3]),
    .req_length      (pe_req_length[3]),
    .req_credit      (pe_req_credit[3]),
    .ret_valid       (pe_ret_valid[3]),
    .ret_kind        (pe_ret_kind[3]),
    .ret_lane        (pe_ret_lane[3]),
    .ret_run         (pe_ret_run[3]),
    .ret_data        (pe_ret_data[3]),
    .ret_credit_a    (pe_ret_credit_a[3]),
    .ret_credit_lane (pe_ret_credit_lane[3]),
    .aw_valid        (pe_aw_valid[3]),
    .aw_kind         (pe_aw_kind[3]),
    .aw_offset       (pe_aw_offset[3]),
    .aw_len          (pe_aw_len[3]),
    .aw_credit       (pe_aw_credit[3]),
    .w_valid         (pe_w_valid[3]),
    .w_data          (pe_w_data[3]),
    .w_half          (pe_w_half[3]),
    .w_last          (pe_w_last[3]),
    .w_credit        (pe_w_credit[3])
  );
  // ---- Registers beside the PE output pins ----
  // The req_, aw_ and w_ pins go straight into the queue entries of the
  // request crossbar and the channel interface, which are their registers.
  logic [3:0]    done_q;
  logic [31:0]   product_count_q     [4];
  logic [23:0]   overflow_count_q    [4];
  logic [3:0]    row_credit_q;
  logic [3:0]    ret_credit_a_q;
  logic [1:0]    ret_credit_lane_q   [4];

  always_ff @(posedge clk) begin
    if (!core_rst_n[SHARED]) begin
      done_q         <= 4'd0;
      row_credit_q   <= 4'd0;
      ret_credit_a_q <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        ret_credit_lane_q[p] <= 2'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        done_q[p]            <= pe_done[p] && pe_live[p];
        row_credit_q[p]      <= pe_row_credit[p] && pe_live[p];
        ret_credit_a_q[p]    <= pe_ret_credit_a[p] && pe_live[p];
        ret_credit_lane_q[p] <= pe_ret_credit_lane[p] & {2{pe_live[p]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      product_count_q[p]  <= pe_product_count[p];
      overflow_count_q[p] <= pe_overflow_count[p];
    end
  end

  // ---- Registers beside the PE input pins ----
  logic [3:0]    row_valid;
  logic [21:0]   row_index           [4];
  logic [31:0]   row_length          [4];
  logic [31:0]   row_offset          [4];
  logic [3:0]    row_last;
  logic [3:0]    req_credit;
  logic [3:0]    aw_credit;
  logic [3:0]    w_credit;

  always_ff @(posedge clk) begin
    if (!core_rst_n[SHARED]) begin
      for (int p = 0; p < 4; p++) begin
        pe_job_start[p]  <= 1'b0;
        pe_row_valid[p]  <= 1'b0;
        pe_req_credit[p] <= 1'b0;
        pe_aw_credit[p]  <= 1'b0;
        pe_w_credit[p]   <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        pe_job_start[p]  <= job_start_q;
        pe_row_valid[p]  <= row_valid[p];
        pe_req_credit[p] <= req_credit[p];
        pe_aw_credit[p]  <= aw_credit[p];
        pe_w_credit[p]   <= w_credit[p];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_row_port
    logic        row_clock;
    logic [21:0] index;
    logic [31:0] length;
    logic [31:0] offset;
    logic        last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      index  <= row_index[p];
      length <= row_length[p];
      offset <= row_offset[p];
      last   <= row_last[p];
    end

    assign pe_row_index[p]  = index;
    assign pe_row_length[p] = length;
    assign pe_row_offset[p] = offset;
    assign pe_row_last[p]   = last;
  end

  // ---- Row dispatch ----
  logic [3:0]    dispatch_read_valid;
  logic [35:0]   dispatch_read_address [4];
  logic [3:0]    dispatch_read_length  [4];
  logic [3:0]    dispatch_read_grant;
  logic [3:0]    table_valid;
  logic [127:0]  table_data            [4];
  logic [3:0]    no_rows;
  logic [3:0]    dispatch_idle;

  row_dispatch u_row_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n[SHARED]),
    .scan_en      (scan_en),
    .job_start    (job_start_q),
    .a_rows       (cfg_a_rows),
    .a_table_base (cfg_a_table),
    .read_valid   (dispatch_read_valid),
    .read_address (dispatch_read_address),
    .read_length  (dispatch_read_length),
    .read_grant   (dispatch_read_grant),
    .table_valid  (table_valid),
    .table_data   (table_data),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_length   (row_length),
    .row_offset   (row_offset),
    .row_last     (row_last),
    .row_credit   (row_credit_q),
    .no_rows      (no_rows),
    .idle         (dispatch_idle)
  );

  // ---- Request crossbar ----
  logic [3:0]    fetch_valid;
  logic [1:0]    fetch_pe     [4];
  logic [1:0]    fetch_kind   [4];
  logic [1:0]    fetch_lane   [4];
  logic [5:0]    fetch_run    [4];
  logic [31:0]   fetch_index  [4];
  logic [10:0]   fetch_length [4];
  logic [3:0]    fetch_ready  [4][4];

  logic [3:0]    req_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = pe_req_valid[p] && pe_live[p];
    end
  end

  xbar_req u_xbar_req (
    .clk            (clk),
    .rst_n          (core_rst_n[SHARED]),
    .scan_en        (scan_en),
    .pe_valid       (req_valid),
    .pe_kind        (pe_req_kind),
    .pe_channel     (pe_req_channel),
    .pe_lane        (pe_req_lane),
    .pe_run         (pe_req_run),
    .pe_index       (pe_req_index),
    .pe_length      (pe_req_length),
    .pe_credit      (req_credit),
    .channel_valid  (fetch_valid),
    .channel_pe     (fetch_pe),
    .channel_kind   (fetch_kind),
    .channel_lane   (fetch_lane),
    .channel_run    (fetch_run),
    .channel_index  (fetch_index),
    .channel_length (fetch_length),
    .channel_ready  (fetch_ready)
  );

  // ---- Channels ----
  logic [3:0]    a_valid;
  logic [127:0]  a_data          [4];
  logic [3:0]    head_valid      [4];
  logic [127:0]  head_beat       [4][4];
  logic [3:0]    head_pop        [4];
  logic [3:0]    partition_empty [4];
  logic [3:0]    rob_valid;
  logic [1:0]    rob_pe          [4];
  logic [127:0]  rob_beat        [4];
  logic [3:0]    channel_idle;
  logic [3:0]    fetch_idle;
  logic [3:0]    rob_idle;
  logic [3:0]    bus_error;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic          read_valid   [4];
    logic [3:0]    read_valid_bits;
    logic [5:0]    read_id      [4];
    logic [35:0]   read_address [4];
    logic [3:0]    read_length  [4];
    logic [3:0]    read_grant;
    logic          response_valid;
    logic [5:0]    response_id;
    logic          response_last;
    logic [1:0]    tag_pe;
    logic          tag_lane;
    logic [5:0]    tag_slot;
    logic          tag_half;
    logic [3:0]    release_beat;

    assign read_valid_bits = {read_valid[3], read_valid[2], read_valid[1], read_valid[0]};
    assign read_valid[0]   = dispatch_read_valid[c];
    assign read_id[0]      = 6'd0;
    assign read_address[0] = dispatch_read_address[c];
    assign read_length[0]  = dispatch_read_length[c];
    assign read_id[1]      = 6'd1;
    assign read_id[2]      = 6'd2;
    assign read_length[2]  = 4'd0;

    assign dispatch_read_grant[c] = read_grant[0];

    chan_if u_chan_if (
      .clk               (clk),
      .rst_n             (core_rst_n[c]),
      .port_rst_n        (port_rst_n),
      .scan_en           (scan_en),
      .awid              (axi_awid[c]),
      .awaddr            (axi_awaddr[c]),
      .awlen             (axi_awlen[c]),
      .awvalid           (axi_awvalid[c]),
      .awready           (axi_awready[c]),
      .wdata             (axi_wdata[c]),
      .wstrb             (axi_wstrb[c]),
      .wlast             (axi_wlast[c]),
      .wvalid            (axi_wvalid[c]),
      .wready            (axi_wready[c]),
      .bid               (axi_bid[c]),
      .bresp             (axi_bresp[c]),
      .bvalid            (axi_bvalid[c]),
      .bready            (axi_bready[c]),
      .arid              (axi_arid[c]),
      .araddr            (axi_araddr[c]),
      .arlen             (axi_arlen[c]),
      .arvalid           (axi_arvalid[c]),
      .arready           (axi_arready[c]),
      .rid               (axi_rid[c]),
      .rdata             (axi_rdata[c]),
      .rresp             (axi_rresp[c]),
      .rlast             (axi_rlast[c]),
      .rvalid            (axi_rvalid[c]),
      .rready            (axi_rready[c]),
      .job_start         (job_start_q),
      .c_table_base      (cfg_c_table),
      .c_data_base       (cfg_c_data),
      .read_valid        (read_valid_bits),
      .read_id           (read_id),
      .read_address      (read_address),
      .read_length       (read_length),
      .read_grant        (read_grant),
      .response_valid    (response_valid),
      .response_id       (response_id),
      .response_last     (response_last),
      .tag_pe            (tag_pe),
      .tag_lane          (tag_lane),
      .tag_slot          (tag_slot),
      .tag_half          (tag_half),
      .table_valid       (table_valid[c]),
      .table_data        (table_data[c]),
      .a_valid           (a_valid[c]),
      .a_data            (a_data[c]),
      .rob_valid         (rob_valid[c]),
      .rob_pe            (rob_pe[c]),
      .rob_beat          (rob_beat[c]),
      .pe_aw_valid       (pe_aw_valid[c] && pe_live[c]),
      .pe_aw_kind        (pe_aw_kind[c]),
      .pe_aw_offset      (pe_aw_offset[c]),
      .pe_aw_len         (pe_aw_len[c]),
      .pe_aw_credit      (aw_credit[c]),
      .pe_w_valid        (pe_w_valid[c] && pe_live[c]),
      .pe_w_data         (pe_w_data[c]),
      .pe_w_half         (pe_w_half[c]),
      .pe_w_last         (pe_w_last[c]),
      .pe_w_credit       (w_credit[c]),
      .idle              (channel_idle[c]),
      .bus_error         (bus_error[c])
    );

    b_fetch u_b_fetch (
      .clk                (clk),
      .rst_n              (core_rst_n[c]),
      .scan_en            (scan_en),
      .a_data_base        (cfg_a_data),
      .b_table_base       (cfg_b_table),
      .b_data_base        (cfg_b_data),
      .request_valid      (fetch_valid[c]),
      .request_pe         (fetch_pe[c]),
      .request_kind       (fetch_kind[c]),
      .request_lane       (fetch_lane[c]),
      .request_run        (fetch_run[c]),
      .request_index      (fetch_index[c]),
      .request_length     (fetch_length[c]),
      .request_ready      (fetch_ready[c]),
      .credit_a           (ret_credit_a_q[c]),
      .release_beat       (release_beat),
      .a_read_valid       (read_valid[1]),
      .a_read_address     (read_address[1]),
      .a_read_length      (read_length[1]),
      .a_read_grant       (read_grant[1]),
      .table_read_valid   (read_valid[2]),
      .table_read_address (read_address[2]),
      .table_read_grant   (read_grant[2]),
      .data_read_valid    (read_valid[3]),
      .data_read_id       (read_id[3]),
      .data_read_address  (read_address[3]),
      .data_read_length   (read_length[3]),
      .data_read_grant    (read_grant[3]),
      .response_valid     (response_valid),
      .response_id        (response_id),
      .response_last      (response_last),
      .tag_pe             (tag_pe),
      .tag_lane           (tag_lane),
      .tag_slot           (tag_slot),
      .tag_half           (tag_half),
      .idle               (fetch_idle[c])
    );

    rob u_rob (
      .clk             (clk),
      .rst_n           (core_rst_n[c]),
      .scan_en         (scan_en),
      .write_valid     (rob_valid[c]),
      .write_pe        (rob_pe[c]),
      .write_beat      (rob_beat[c]),
      .head_valid      (head_valid[c]),
      .head_beat       (head_beat[c]),
      .head_pop        (head_pop[c]),
      .release_beat    (release_beat),
      .partition_empty (partition_empty[c]),
      .idle            (rob_idle[c])
    );
  end

  // ---- Return crossbar ----
  logic [1:0]    lane_ready [4];

  xbar_ret u_xbar_ret (
    .clk         (clk),
    .rst_n       (core_rst_n[SHARED]),
    .scan_en     (scan_en),
    .a_valid     (a_valid),
    .a_data      (a_data),
    .head_valid  (head_valid),
    .head_beat   (head_beat),
    .head_pop    (head_pop),
    .lane_credit (ret_credit_lane_q),
    .ret_valid   (pe_ret_valid),
    .ret_kind    (pe_ret_kind),
    .ret_lane    (pe_ret_lane),
    .ret_run     (pe_ret_run),
    .ret_data    (pe_ret_data),
    .lane_ready  (lane_ready)
  );

  // ---- Job completion ----
  // PE done is taken two registers after the pin, so that a write the PE
  // sent with its done is already counted in its channel's idle flag. A PE
  // without rows in the job gets no descriptor and counts as done.
  logic [3:0]    done_d;
  logic [3:0]    settle;
  logic          finished;

  // The idle flags of each channel are taken into a register per channel
  // first, so that the wire across the die gets a cycle of its own. The extra
  // cycle keeps the rule above: chan_if's idle register drops in the cycle
  // after a write at its PE pins, so the copy drops in step with done_d.
  logic [3:0]    channel_quiet;

  always_ff @(posedge clk) begin
    if (!core_rst_n[SHARED]) begin
      channel_quiet <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        channel_quiet[c] <= channel_idle[c] && fetch_idle[c] && rob_idle[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n[SHARED]) begin
      done_d        <= 4'd0;
      settle        <= 4'd0;
      finished      <= 1'b0;
      job_done      <= 1'b0;
      job_bus_error <= 1'b0;
    end else begin
      done_d <= done_q;
      if (job_start_q) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end
      finished <= (settle == 4'd0) && !job_start_q && (&(done_d | no_rows)) && (&dispatch_idle) &&
                  (&channel_quiet);
      if (job_start_q) begin
        job_done <= 1'b0;
      end else if (finished) begin
        job_done <= 1'b1;
      end
      job_bus_error <= |bus_error;
    end
  end

  // A PE without rows may still show the counts of an earlier job. The
  // flags are set at the job start and read at its end, so a copy beside
  // the adders takes their wire off the adders' cycle.
  logic [3:0]    count_no_rows;
  logic [31:0]   products  [4];
  logic [23:0]   overflows [4];

  always_ff @(posedge clk) begin
    count_no_rows <= no_rows;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      products[p]  = count_no_rows[p] ? 32'd0 : product_count_q[p];
      overflows[p] = count_no_rows[p] ? 24'd0 : overflow_count_q[p];
    end
  end

  // The four counts are added in halves over three cycles, each cycle
  // adding two halves and a carry, so that no carry chain runs longer than
  // half a count: the low halves of each pair first, then the two low sums
  // and the high halves of each pair with their pair's carry, then the two
  // high sums with the low carry. The totals stand from the cycle in which
  // job_done rises, at whose end cfg_sync takes them.
  logic [16:0]   products_pair_low  [2];
  logic [15:0]   products_high      [4];
  logic [16:0]   products_low;
  logic [15:0]   products_pair_high [2];
  logic [12:0]   overflows_pair_low  [2];
  logic [11:0]   overflows_high      [4];
  logic [12:0]   overflows_low;
  logic [11:0]   overflows_pair_high [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      products_pair_low[k]  <= 17'(products[2*k][15:0]) + 17'(products[2*k+1][15:0]);
      overflows_pair_low[k] <= 13'(overflows[2*k][11:0]) + 13'(overflows[2*k+1][11:0]);
    end
    for (int p = 0; p < 4; p++) begin
      products_high[p]  <= products[p][31:16];
      overflows_high[p] <= overflows[p][23:12];
    end

    products_low  <= 17'(products_pair_low[0][15:0]) + 17'(products_pair_low[1][15:0]);
    overflows_low <= 13'(overflows_pair_low[0][11:0]) + 13'(overflows_pair_low[1][11:0]);
    for (int k = 0; k < 2; k++) begin
      products_pair_high[k]  <= products_high[2*k] + products_high[2*k+1] + 16'(products_pair_low[k][16]);
      overflows_pair_high[k] <= overflows_high[2*k] + overflows_high[2*k+1] + 12'(overflows_pair_low[k][12]);
    end

    job_products  <= {products_pair_high[0] + products_pair_high[1] + 16'(products_low[16]),
                      products_low[15:0]};
    job_overflows <= {overflows_pair_high[0] + overflows_pair_high[1] + 12'(overflows_low[12]),
                      overflows_low[11:0]};
  end

  // ---- Scan ----
  // Chains 0 to 15 end in the PE chains; the top segments and chain 16 are
  // stitched in layout.
  assign scan_out[16] = 1'b0;

  // ---- Return latency check ----
  // A B beat that enters an empty partition while no other beat for its PE
  // is anywhere in the return path, and whose lane has a credit, is in the
  // PE's return port register three cycles after the R port (two after the
  // R input register), well inside the six cycles allowed. An A beat to the
  // same PE in the cycle after may take the port first, which excuses it.
  // The registers here only feed the check.
  for (genvar c = 0; c < 4; c++) begin : g_latency
    logic [3:0] arrival;
    logic [3:0] arrival_seen [RETURN_CYCLES];
    logic [6:0] arrival_tag  [RETURN_CYCLES];

    for (genvar p = 0; p < 4; p++) begin : g_pe
      logic others;

      always_comb begin
        others = a_valid[p];
        for (int k = 0; k < 4; k++) begin
          others = others || !partition_empty[k][p];
          if (k != c) begin
            others = others || (rob_valid[k] && (rob_pe[k] == 2'(p)));
          end
        end
      end

      assign arrival[p] = rob_valid[c] && (rob_pe[c] == 2'(p)) && !others &&
                          lane_ready[p][rob_beat[c][126]];
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n[SHARED]) begin
        for (int k = 0; k < RETURN_CYCLES; k++) begin
          arrival_seen[k] <= 4'd0;
        end
      end else begin
        arrival_seen[0] <= arrival;
        for (int k = 1; k < RETURN_CYCLES; k++) begin
          arrival_seen[k] <= arrival_seen[k-1];
        end
      end
      arrival_tag[0] <= rob_beat[c][126:120];
      for (int k = 1; k < RETURN_CYCLES; k++) begin
        arrival_tag[k] <= arrival_tag[k-1];
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst_n[SHARED] && checks_on) begin
        for (int p = 0; p < 4; p++) begin
          if (arrival_seen[RETURN_CYCLES-1][p]) begin
            assert (pe_ret_valid[p] &&
                    ((pe_ret_kind[p] == KIND_A_DATA) ||
                     ({pe_ret_lane[p], pe_ret_run[p]} == {1'b0, arrival_tag[RETURN_CYCLES-1]})));
          end
        end
      end
    end
  end

endmodule
