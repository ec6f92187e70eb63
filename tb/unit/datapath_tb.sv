// ----------------------------------------------------------------------------
// datapath_tb.sv  Bench of the tile's fetch and return data path
// ----------------------------------------------------------------------------

module datapath_tb;

  import datapath_pkg::*;

  // ---- Clocks and resets ----
  logic clk    = 1'b0;
  logic hclk   = 1'b0;
  logic rst_n  = 1'b0;
  logic hresetn = 1'b0;

  always #0.588 clk = !clk;
  always #1.0 hclk = !hclk;

  // ---- Knobs ----
  int latency_min;
  int latency_max;
  int error_beat;
  int jobs;
  int rows;

  // ---- Tile ----
  logic [16:0]  scan_out;
  logic [5:0]   awid    [4];
  logic [39:0]  awaddr  [4];
  logic [7:0]   awlen   [4];
  logic         awvalid [4];
  logic         awready [4];
  logic [127:0] wdata   [4];
  logic [15:0]  wstrb   [4];
  logic         wlast   [4];
  logic         wvalid  [4];
  logic         wready  [4];
  logic [5:0]   bid     [4];
  logic [1:0]   bresp   [4];
  logic         bvalid  [4];
  logic         bready  [4];
  logic [5:0]   arid    [4];
  logic [39:0]  araddr  [4];
  logic [7:0]   arlen   [4];
  logic         arvalid [4];
  logic         arready [4];
  logic [5:0]   rid     [4];
  logic [127:0] rdata   [4];
  logic [1:0]   rresp   [4];
  logic         rlast   [4];
  logic         rvalid  [4];
  logic         rready  [4];
  logic [287:0] link_e_out;
  logic [287:0] link_w_out;

  logic         hsel;
  logic [7:0]   haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  spgemm_tile u_tile (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out),
    .mem0_awid (awid[0]), .mem0_awaddr (awaddr[0]), .mem0_awlen (awlen[0]), .mem0_awvalid (awvalid[0]),
    .mem0_awready (awready[0]), .mem0_wdata (wdata[0]), .mem0_wstrb (wstrb[0]), .mem0_wlast (wlast[0]),
    .mem0_wvalid (wvalid[0]), .mem0_wready (wready[0]), .mem0_bid (bid[0]), .mem0_bresp (bresp[0]),
    .mem0_bvalid (bvalid[0]), .mem0_bready (bready[0]), .mem0_arid (arid[0]), .mem0_araddr (araddr[0]),
    .mem0_arlen (arlen[0]), .mem0_arvalid (arvalid[0]), .mem0_arready (arready[0]), .mem0_rid (rid[0]),
    .mem0_rdata (rdata[0]), .mem0_rresp (rresp[0]), .mem0_rlast (rlast[0]), .mem0_rvalid (rvalid[0]),
    .mem0_rready (rready[0]),
    .mem1_awid (awid[1]), .mem1_awaddr (awaddr[1]), .mem1_awlen (awlen[1]), .mem1_awvalid (awvalid[1]),
    .mem1_awready (awready[1]), .mem1_wdata (wdata[1]), .mem1_wstrb (wstrb[1]), .mem1_wlast (wlast[1]),
    .mem1_wvalid (wvalid[1]), .mem1_wready (wready[1]), .mem1_bid (bid[1]), .mem1_bresp (bresp[1]),
    .mem1_bvalid (bvalid[1]), .mem1_bready (bready[1]), .mem1_arid (arid[1]), .mem1_araddr (araddr[1]),
    .mem1_arlen (arlen[1]), .mem1_arvalid (arvalid[1]), .mem1_arready (arready[1]), .mem1_rid (rid[1]),
    .mem1_rdata (rdata[1]), .mem1_rresp (rresp[1]), .mem1_rlast (rlast[1]), .mem1_rvalid (rvalid[1]),
    .mem1_rready (rready[1]),
    .mem2_awid (awid[2]), .mem2_awaddr (awaddr[2]), .mem2_awlen (awlen[2]), .mem2_awvalid (awvalid[2]),
    .mem2_awready (awready[2]), .mem2_wdata (wdata[2]), .mem2_wstrb (wstrb[2]), .mem2_wlast (wlast[2]),
    .mem2_wvalid (wvalid[2]), .mem2_wready (wready[2]), .mem2_bid (bid[2]), .mem2_bresp (bresp[2]),
    .mem2_bvalid (bvalid[2]), .mem2_bready (bready[2]), .mem2_arid (arid[2]), .mem2_araddr (araddr[2]),
    .mem2_arlen (arlen[2]), .mem2_arvalid (arvalid[2]), .mem2_arready (arready[2]), .mem2_rid (rid[2]),
    .mem2_rdata (rdata[2]), .mem2_rresp (rresp[2]), .mem2_rlast (rlast[2]), .mem2_rvalid (rvalid[2]),
    .mem2_rready (rready[2]),
    .mem3_awid (awid[3]), .mem3_awaddr (awaddr[3]), .mem3_awlen (awlen[3]), .mem3_awvalid (awvalid[3]),
    .mem3_awready (awready[3]), .mem3_wdata (wdata[3]), .mem3_wstrb (wstrb[3]), .mem3_wlast (wlast[3]),
    .mem3_wvalid (wvalid[3]), .mem3_wready (wready[3]), .mem3_bid (bid[3]), .mem3_bresp (bresp[3]),
    .mem3_bvalid (bvalid[3]), .mem3_bready (bready[3]), .mem3_arid (arid[3]), .mem3_araddr (araddr[3]),
    .mem3_arlen (arlen[3]), .mem3_arvalid (arvalid[3]), .mem3_arready (arready[3]), .mem3_rid (rid[3]),
    .mem3_rdata (rdata[3]), .mem3_rresp (rresp[3]), .mem3_rlast (rlast[3]), .mem3_rvalid (rvalid[3]),
    .mem3_rready (rready[3]),
    .link_w_in     (288'd0),
    .link_e_out    (link_e_out),
    .link_e_in     (288'd0),
    .link_w_out    (link_w_out),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata),
    .irq           (irq)
  );

  // ---- Memories ----
  for (genvar c = 0; c < 4; c++) begin : g_memory
    datapath_memory u_memory (
      .clk         (clk),
      .rst_n       (rst_n),
      .channel     (c),
      .latency_min (latency_min),
      .latency_max (latency_max),
      .error_beat  ((c == 1) ? error_beat : -1),
      .awid        (awid[c]),
      .awaddr      (awaddr[c]),
      .awlen       (awlen[c]),
      .awvalid     (awvalid[c]),
      .awready     (awready[c]),
      .wdata       (wdata[c]),
      .wstrb       (wstrb[c]),
      .wlast       (wlast[c]),
      .wvalid      (wvalid[c]),
      .wready      (wready[c]),
      .bid         (bid[c]),
      .bresp       (bresp[c]),
      .bvalid      (bvalid[c]),
      .bready      (bready[c]),
      .arid        (arid[c]),
      .araddr      (araddr[c]),
      .arlen       (arlen[c]),
      .arvalid     (arvalid[c]),
      .arready     (arready[c]),
      .rid         (rid[c]),
      .rdata       (rdata[c]),
      .rresp       (rresp[c]),
      .rlast       (rlast[c]),
      .rvalid      (rvalid[c]),
      .rready      (rready[c])
    );
  end

  // ---- AHB-Lite transfers ----
  task automatic ahb_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    @(negedge hclk);
    while (!hreadyout) @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    error  = hresp;
    while (!hreadyout) @(negedge hclk);
    read_data = hrdata;
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    bit          error;
    ahb_transfer(1'b1, address, data, unused_data, error);
    if (error) fail($sformatf("AHB write %h got ERROR", address));
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'd0, data, error);
    if (error) fail($sformatf("AHB read %h got ERROR", address));
  endtask

  task automatic set_base(input logic [7:0] address, input logic [39:0] base);
    ahb_write(address, {base[31:12], 12'd0});
    ahb_write(address + 8'd4, {24'd0, base[39:32]});
  endtask

  // ---- Test ----
  initial begin
    logic [31:0] status;
    logic [31:0] value;
    longint      start_products;
    longint      start_rows;
    longint      cycles;

    if ($test$plusargs("dump")) begin
      $dumpfile("datapath_tb.vcd");
      $dumpvars(0, datapath_tb);
    end
    if (!$value$plusargs("latency_min=%d", latency_min)) latency_min = 64;
    if (!$value$plusargs("latency_max=%d", latency_max)) latency_max = 128;
    if (!$value$plusargs("error_beat=%d", error_beat)) error_beat = -1;
    if (!$value$plusargs("jobs=%d", jobs)) jobs = 2;
    if (!$value$plusargs("rows=%d", rows)) rows = 64;

    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr  = 8'd0;
    hwdata = 32'd0;

    repeat (8) @(posedge hclk);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge hclk);

    set_base(8'h10, A_TABLE);
    set_base(8'h18, A_DATA);
    set_base(8'h20, B_TABLE);
    set_base(8'h28, B_DATA);
    set_base(8'h30, C_TABLE);
    set_base(8'h38, C_DATA);

    for (int job = 0; job < jobs; job++) begin
      int job_rows;
      job_rows       = (job == 1) ? 2 : rows;
      start_products = longint'(products_total);
      start_rows     = longint'(overflows_total);
      ahb_write(8'h08, 32'(job_rows));
      ahb_write(8'h00, 32'h3);
      cycles = 0;
      while (!irq && cycles < 400000) begin
        @(posedge hclk);
        cycles++;
      end
      if (!irq) fail($sformatf("job %0d did not finish", job));
      ahb_read(8'h04, status);
      if (status[1] != 1'b1) fail($sformatf("STATUS %h without DONE", status));
      if (status[3] != (error_beat >= 0 && job == 0)) fail($sformatf("STATUS %h, BUS_ERROR wrong", status));
      ahb_read(8'h44, value);
      if (longint'(value) != longint'(products_total) - start_products)
        fail($sformatf("JOB_PRODUCTS %0d, expected %0d", value, longint'(products_total) - start_products));
      ahb_read(8'h48, value);
      if (longint'(value) != longint'(overflows_total) - start_rows)
        fail($sformatf("JOB_OVERFLOWS %0d, expected %0d", value, longint'(overflows_total) - start_rows));
      if (longint'(overflows_total) - start_rows != longint'(job_rows))
        fail($sformatf("%0d rows reached the PEs, expected %0d", overflows_total - start_rows, job_rows));
      ahb_read(8'h40, value);
      $display("job %0d: %0d rows, %0d products, %0d cycles", job, job_rows,
               longint'(products_total) - start_products, value);
      for (int c = 0; c < 4; c++) begin
        if (expected_writes[c].size() != 0) fail($sformatf("channel %0d: %0d writes missing", c, expected_writes[c].size()));
        if (stub_pending[c] != 0) fail($sformatf("PE %0d: %0d items open at done", c, stub_pending[c]));
      end
      ahb_write(8'h04, 32'he);
    end

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  final begin
    if (errors != 0) $error("datapath bench failed");
  end

endmodule
