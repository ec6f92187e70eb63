// ----------------------------------------------------------------------------
// reset_tile_tb.sv  Reset from X of the top netlist
// ----------------------------------------------------------------------------

module reset_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "tile_ports.svh"

  localparam real CORE_PERIOD = 1.176;
  localparam real AHB_PERIOD  = 2.0;
  localparam real AHB_PHASE   = 0.37;
  localparam real CORE_SKEW   = 0.1;
  localparam real AHB_SKEW    = 0.2;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES  = 8;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int AHB_WAIT_LIMIT    = 16;
  localparam int MAX_REPORTS       = 20;

  localparam logic [7:0]  STATUS        = 8'h04;
  localparam logic [7:0]  A_ROWS        = 8'h08;
  localparam logic [7:0]  VERSION       = 8'h4C;
  localparam logic [31:0] VERSION_VALUE = 32'h5347_0100;
  localparam logic [31:0] ROWS_VALUE    = 32'h0012_3456;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int errors = 0;

  task automatic fail(string message);
    if (errors < MAX_REPORTS)
      $display("reset: %9.3f ns %s", $realtime, message);
    errors++;
  endtask

  // ---- Clocks ----
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(AHB_PHASE);
    forever #(AHB_PERIOD / 2.0) hclk = ~hclk;
  end

  // ---- Inputs ----
  // One subordinate, so the bus's ready is the tile's own. The memory ports
  // accept at once and never answer, since no job is started.
  always_comb ahb_hready = ahb_hreadyout;

  initial begin
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = '0;
    for (int c = 0; c < 4; c++) begin
      awready[c] = 1'b1;
      wready[c]  = 1'b1;
      arready[c] = 1'b1;
    end
  end

  // ---- Resets ----
  // Each reset is held well past the two-register pipeline behind its pin
  // and the register in the PE, and released just after an edge of its
  // own clock.
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CORE_SKEW) rst_n = 1'b1;
  end

  initial begin
    hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #(AHB_SKEW) hresetn = 1'b1;
  end

  int core_reset_edges = 0;
  int core_run_edges   = 0;
  int ahb_reset_edges  = 0;
  int ahb_run_edges    = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      core_reset_edges++;
    else if (core_reset_edges > 0)
      core_run_edges++;
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0)
      ahb_reset_edges++;
    else if (ahb_reset_edges > 0)
      ahb_run_edges++;
  end

  // ---- AXI outputs ----
  // Sampled mid-cycle, where each holds the value that the next rising edge
  // takes. Valids and readies are low from the first edge in reset through
  // the first cycle after it; from the release on, every control output is
  // known, and the request fields whenever their valid is high.
  int core_checks = 0;

  always @(negedge clk) begin
    if (core_reset_edges > 0 && core_run_edges <= 1) begin
      for (int c = 0; c < 4; c++) begin
        if (awvalid[c] !== 1'b0) fail($sformatf("mem%0d_awvalid is %b in reset", c, awvalid[c]));
        if (wvalid[c]  !== 1'b0) fail($sformatf("mem%0d_wvalid is %b in reset", c, wvalid[c]));
        if (bready[c]  !== 1'b0) fail($sformatf("mem%0d_bready is %b in reset", c, bready[c]));
        if (arvalid[c] !== 1'b0) fail($sformatf("mem%0d_arvalid is %b in reset", c, arvalid[c]));
        if (rready[c]  !== 1'b0) fail($sformatf("mem%0d_rready is %b in reset", c, rready[c]));
      end
    end
    if (core_run_edges >= 1 && core_run_edges <= CORE_CHECK_CYCLES) begin
      core_checks++;
      for (int c = 0; c < 4; c++) begin
        if ($isunknown(awvalid[c])) fail($sformatf("mem%0d_awvalid unknown", c));
        if ($isunknown(wvalid[c]))  fail($sformatf("mem%0d_wvalid unknown", c));
        if ($isunknown(wlast[c]))   fail($sformatf("mem%0d_wlast unknown", c));
        if ($isunknown(bready[c]))  fail($sformatf("mem%0d_bready unknown", c));
        if ($isunknown(arvalid[c])) fail($sformatf("mem%0d_arvalid unknown", c));
        if ($isunknown(rready[c]))  fail($sformatf("mem%0d_rready unknown", c));
        if (awvalid[c] === 1'b1 && $isunknown({awid[c], awaddr[c], awlen[c]}))
          fail($sformatf("mem%0d AW request unknown: id %h addr %h len %h", c, awid[c], awaddr[c], awlen[c]));
        if (wvalid[c] === 1'b1 && $isunknown(wstrb[c]))
          fail($sformatf("mem%0d_wstrb unknown: %h", c, wstrb[c]));
        if (arvalid[c] === 1'b1 && $isunknown({arid[c], araddr[c], arlen[c]}))
          fail($sformatf("mem%0d AR request unknown: id %h addr %h len %h", c, arid[c], araddr[c], arlen[c]));
      end
    end
  end

  // ---- AHB outputs ----
  int ahb_checks = 0;

  always @(negedge hclk) begin
    if (ahb_run_edges >= 1 && core_run_edges <= CORE_CHECK_CYCLES) begin
      ahb_checks++;
      if ($isunknown(ahb_hreadyout)) fail("ahb_hreadyout unknown");
      if ($isunknown(ahb_hresp))     fail("ahb_hresp unknown");
      if ($isunknown(irq))           fail("irq unknown");
    end
  end

  // ---- Register access ----
  // Address phase driven at a falling edge, data phase from the next one;
  // the transfer ends at the rising edge that sees ahb_hreadyout high.
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    int waits = 0;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = write ? data : 32'h0;
    while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    if (waits == AHB_WAIT_LIMIT)
      fail($sformatf("transfer at %h never completes", address));
    read_data = ahb_hrdata;
    response  = ahb_hresp;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        response;
    transfer(1'b1, address, data, read_data, response);
    if (response !== 1'b0)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    logic        response;
    transfer(1'b0, address, 32'h0, read_data, response);
    if (response !== 1'b0)
      fail($sformatf("read of %h answered %b", address, response));
    if (read_data !== expected)
      fail($sformatf("read of %h returned %h, expected %h", address, read_data, expected));
  endtask

  bit accesses_done = 1'b0;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
    wait (core_run_edges >= 4 && ahb_run_edges >= 4);
    write_register(A_ROWS, ROWS_VALUE);
    read_register(A_ROWS, ROWS_VALUE & 32'h00FF_FFFF);
    read_register(VERSION, VERSION_VALUE);
    repeat (64) @(posedge hclk);
    read_register(STATUS, 32'h0);
    accesses_done = 1'b1;
  end

  // ---- Verdict ----
  initial begin
    wait (core_run_edges > CORE_CHECK_CYCLES && accesses_done);
    if (core_checks < CORE_CHECK_CYCLES || ahb_checks == 0)
      fail($sformatf("only %0d core and %0d AHB cycles checked", core_checks, ahb_checks));
    if (errors) begin
      $display("RESET FAIL: %0d findings", errors);
      $error("control outputs after reset failed");
    end else begin
      $display("RESET PASS: %0d core and %0d AHB cycles checked, 4 register accesses", core_checks, ahb_checks);
    end
    $finish;
  end

endmodule
