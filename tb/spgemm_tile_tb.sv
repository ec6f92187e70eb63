// ----------------------------------------------------------------------------
// spgemm_tile_tb.sv  Self-checking testbench of the SpGEMM tile
// ----------------------------------------------------------------------------

module spgemm_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  EXPECT_WORDS = 131072;
  localparam int  MAX_ERRORS   = 200;
  localparam real HCLK_PERIOD  = 2.0;
  localparam real HCLK_PHASE   = 0.37;
  localparam real CORE_SKEW    = 0.1;
  localparam real AHB_SKEW     = 0.2;

  // ---- Register map ----
  localparam logic [7:0] CTRL          = 8'h00;
  localparam logic [7:0] STATUS        = 8'h04;
  localparam logic [7:0] A_ROWS        = 8'h08;
  localparam logic [7:0] A_TABLE_LO    = 8'h10;
  localparam logic [7:0] A_TABLE_HI    = 8'h14;
  localparam logic [7:0] A_DATA_LO     = 8'h18;
  localparam logic [7:0] A_DATA_HI     = 8'h1C;
  localparam logic [7:0] B_TABLE_LO    = 8'h20;
  localparam logic [7:0] B_TABLE_HI    = 8'h24;
  localparam logic [7:0] B_DATA_LO     = 8'h28;
  localparam logic [7:0] B_DATA_HI     = 8'h2C;
  localparam logic [7:0] C_TABLE_LO    = 8'h30;
  localparam logic [7:0] C_TABLE_HI    = 8'h34;
  localparam logic [7:0] C_DATA_LO     = 8'h38;
  localparam logic [7:0] C_DATA_HI     = 8'h3C;
  localparam logic [7:0] JOB_CYCLES    = 8'h40;
  localparam logic [7:0] JOB_PRODUCTS  = 8'h44;
  localparam logic [7:0] JOB_OVERFLOWS = 8'h48;
  localparam logic [7:0] VERSION       = 8'h4C;

  localparam logic [31:0] STATUS_BUSY       = 32'h01;
  localparam logic [31:0] STATUS_DONE       = 32'h02;
  localparam logic [31:0] STATUS_OVERFLOW   = 32'h04;
  localparam logic [31:0] STATUS_BUS_ERROR  = 32'h08;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h10;

  localparam logic [31:0] VERSION_VALUE = 32'h5347_0100;

  localparam int OKAY   = 0;
  localparam int ERROR  = 1;
  localparam int EITHER = 2;

  localparam int NO_WAIT     = 0;
  localparam int ONE_WAIT    = 1;
  localparam int AT_MOST_ONE = 2;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam logic [127:0] POISON = {4{32'hDEAD_BEEF}};

  // ---- Clocks and resets ----
  real         core_period = 1.176;
  logic        clk         = 1'b0;
  logic        hclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        hresetn     = 1'b0;
  logic [63:0] core_cycle  = '0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    forever #(core_period / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  // ---- Tile ports ----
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

  logic [287:0] link_w_in  = '0;
  logic [287:0] link_e_in  = '0;
  logic [287:0] link_e_out;
  logic [287:0] link_w_out;

  logic         ahb_hsel    = 1'b0;
  logic [7:0]   ahb_haddr   = '0;
  logic [1:0]   ahb_htrans  = IDLE;
  logic         ahb_hwrite  = 1'b0;
  logic [2:0]   ahb_hsize   = 3'd2;
  logic [31:0]  ahb_hwdata  = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;

  logic [16:0]  scan_out;

  // The tile is the only subordinate on the bus.
  assign ahb_hready = ahb_hreadyout;

  spgemm_tile dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (17'h0),
    .scan_out      (scan_out),

    .mem0_awid     (awid[0]),
    .mem0_awaddr   (awaddr[0]),
    .mem0_awlen    (awlen[0]),
    .mem0_awvalid  (awvalid[0]),
    .mem0_awready  (awready[0]),
    .mem0_wdata    (wdata[0]),
    .mem0_wstrb    (wstrb[0]),
    .mem0_wlast    (wlast[0]),
    .mem0_wvalid   (wvalid[0]),
    .mem0_wready   (wready[0]),
    .mem0_bid      (bid[0]),
    .mem0_bresp    (bresp[0]),
    .mem0_bvalid   (bvalid[0]),
    .mem0_bready   (bready[0]),
    .mem0_arid     (arid[0]),
    .mem0_araddr   (araddr[0]),
    .mem0_arlen    (arlen[0]),
    .mem0_arvalid  (arvalid[0]),
    .mem0_arready  (arready[0]),
    .mem0_rid      (rid[0]),
    .mem0_rdata    (rdata[0]),
    .mem0_rresp    (rresp[0]),
    .mem0_rlast    (rlast[0]),
    .mem0_rvalid   (rvalid[0]),
    .mem0_rready   (rready[0]),

    .mem1_awid     (awid[1]),
    .mem1_awaddr   (awaddr[1]),
    .mem1_awlen    (awlen[1]),
    .mem1_awvalid  (awvalid[1]),
    .mem1_awready  (awready[1]),
    .mem1_wdata    (wdata[1]),
    .mem1_wstrb    (wstrb[1]),
    .mem1_wlast    (wlast[1]),
    .mem1_wvalid   (wvalid[1]),
    .mem1_wready   (wready[1]),
    .mem1_bid      (bid[1]),
    .mem1_bresp    (bresp[1]),
    .mem1_bvalid   (bvalid[1]),
    .mem1_bready   (bready[1]),
    .mem1_arid     (arid[1]),
    .mem1_araddr   (araddr[1]),
    .mem1_arlen    (arlen[1]),
    .mem1_arvalid  (arvalid[1]),
    .mem1_arready  (arready[1]),
    .mem1_rid      (rid[1]),
    .mem1_rdata    (rdata[1]),
    .mem1_rresp    (rresp[1]),
    .mem1_rlast    (rlast[1]),
    .mem1_rvalid   (rvalid[1]),
    .mem1_rready   (rready[1]),

    .mem2_awid     (awid[2]),
    .mem2_awaddr   (awaddr[2]),
    .mem2_awlen    (awlen[2]),
    .mem2_awvalid  (awvalid[2]),
    .mem2_awready  (awready[2]),
    .mem2_wdata    (wdata[2]),
    .mem2_wstrb    (wstrb[2]),
    .mem2_wlast    (wlast[2]),
    .mem2_wvalid   (wvalid[2]),
    .mem2_wready   (wready[2]),
    .mem2_bid      (bid[2]),
    .mem2_bresp    (bresp[2]),
    .mem2_bvalid   (bvalid[2]),
    .mem2_bready   (bready[2]),
    .mem2_arid     (arid[2]),
    .mem2_araddr   (araddr[2]),
    .mem2_arlen    (arlen[2]),
    .mem2_arvalid  (arvalid[2]),
    .mem2_arready  (arready[2]),
    .mem2_rid      (rid[2]),
    .mem2_rdata    (rdata[2]),
    .mem2_rresp    (rresp[2]),
    .mem2_rlast    (rlast[2]),
    .mem2_rvalid   (rvalid[2]),
    .mem2_rready   (rready[2]),

    .mem3_awid     (awid[3]),
    .mem3_awaddr   (awaddr[3]),
    .mem3_awlen    (awlen[3]),
    .mem3_awvalid  (awvalid[3]),
    .mem3_awready  (awready[3]),
    .mem3_wdata    (wdata[3]),
    .mem3_wstrb    (wstrb[3]),
    .mem3_wlast    (wlast[3]),
    .mem3_wvalid   (wvalid[3]),
    .mem3_wready   (wready[3]),
    .mem3_bid      (bid[3]),
    .mem3_bresp    (bresp[3]),
    .mem3_bvalid   (bvalid[3]),
    .mem3_bready   (bready[3]),
    .mem3_arid     (arid[3]),
    .mem3_araddr   (araddr[3]),
    .mem3_arlen    (arlen[3]),
    .mem3_arvalid  (arvalid[3]),
    .mem3_arready  (arready[3]),
    .mem3_rid      (rid[3]),
    .mem3_rdata    (rdata[3]),
    .mem3_rresp    (rresp[3]),
    .mem3_rlast    (rlast[3]),
    .mem3_rvalid   (rvalid[3]),
    .mem3_rready   (rready[3]),

    .link_w_in     (link_w_in),
    .link_e_out    (link_e_out),
    .link_e_in     (link_e_in),
    .link_w_out    (link_w_out),

    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  // ---- Memory channels ----
  for (genvar c = 0; c < 4; c++) begin : g_memory
    axi_memory u_memory (
      .clk     (clk),
      .rst_n   (rst_n),
      .channel (2'(c)),
      .cycle   (core_cycle),
      .awid    (awid[c]),
      .awaddr  (awaddr[c]),
      .awlen   (awlen[c]),
      .awvalid (awvalid[c]),
      .awready (awready[c]),
      .wdata   (wdata[c]),
      .wstrb   (wstrb[c]),
      .wlast   (wlast[c]),
      .wvalid  (wvalid[c]),
      .wready  (wready[c]),
      .bid     (bid[c]),
      .bresp   (bresp[c]),
      .bvalid  (bvalid[c]),
      .bready  (bready[c]),
      .arid    (arid[c]),
      .araddr  (araddr[c]),
      .arlen   (arlen[c]),
      .arvalid (arvalid[c]),
      .arready (arready[c]),
      .rid     (rid[c]),
      .rdata   (rdata[c]),
      .rresp   (rresp[c]),
      .rlast   (rlast[c]),
      .rvalid  (rvalid[c]),
      .rready  (rready[c])
    );
  end

  // ---- Error reporting ----
  string test_name  = "workload";
  string cases_dir  = "tests/cases";
  string case_name  = "";
  int    errors     = 0;

  function automatic int memory_errors();
    return g_memory[0].u_memory.error_count + g_memory[1].u_memory.error_count +
           g_memory[2].u_memory.error_count + g_memory[3].u_memory.error_count;
  endfunction

  task automatic finish_bench();
    int total;
    total = errors + memory_errors();
    $display("%s: %0d errors at %0.3f ns, %0d core cycles", test_name, total, $realtime, core_cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR %s at %0.3f ns (core cycle %0d): %s", test_name, $realtime, core_cycle, message);
    if (errors + memory_errors() >= MAX_ERRORS)
      finish_bench();
  endtask

  always @(posedge clk)
    if (memory_errors() >= MAX_ERRORS)
      finish_bench();

  // ---- Watchdog ----
  real watchdog_ns = 20000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        finish_bench();
      end
    end
  end

  // ---- Pass-through link ----
  logic [287:0] west_history [2];
  logic [287:0] east_history [2];
  int           link_cycles = 0;
  int           link_errors = 0;

  function automatic logic [287:0] random_link();
    logic [287:0] value;
    for (int i = 0; i < 9; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge clk) begin
    if (link_cycles >= 3) begin
      if (link_e_out !== west_history[1] && link_errors < 5) begin
        link_errors++;
        fail($sformatf("link_e_out 0x%072h, expected link_w_in of two cycles before 0x%072h", link_e_out,
                       west_history[1]));
      end
      if (link_w_out !== east_history[1] && link_errors < 5) begin
        link_errors++;
        fail($sformatf("link_w_out 0x%072h, expected link_e_in of two cycles before 0x%072h", link_w_out,
                       east_history[1]));
      end
    end
    west_history[1] = west_history[0];
    west_history[0] = link_w_in;
    east_history[1] = east_history[0];
    east_history[0] = link_e_in;
    link_cycles++;
    link_w_in <= random_link();
    link_e_in <= random_link();
  end

  // ---- Memory access ----
  function automatic logic [127:0] memory_read(int c, int unsigned word);
    case (c)
      0:       return g_memory[0].u_memory.mem[word[15:0]];
      1:       return g_memory[1].u_memory.mem[word[15:0]];
      2:       return g_memory[2].u_memory.mem[word[15:0]];
      default: return g_memory[3].u_memory.mem[word[15:0]];
    endcase
  endfunction

  task automatic memory_write(int c, int unsigned word, logic [127:0] value);
    case (c)
      0:       g_memory[0].u_memory.mem[word[15:0]] = value;
      1:       g_memory[1].u_memory.mem[word[15:0]] = value;
      2:       g_memory[2].u_memory.mem[word[15:0]] = value;
      default: g_memory[3].u_memory.mem[word[15:0]] = value;
    endcase
  endtask

  task automatic memory_configure(int c, int unsigned minimum, int unsigned maximum, bit younger,
                                  bit interleaved, int unsigned stall, int unsigned seed);
    case (c)
      0:       g_memory[0].u_memory.configure(minimum, maximum, younger, interleaved, stall, seed);
      1:       g_memory[1].u_memory.configure(minimum, maximum, younger, interleaved, stall, seed);
      2:       g_memory[2].u_memory.configure(minimum, maximum, younger, interleaved, stall, seed);
      default: g_memory[3].u_memory.configure(minimum, maximum, younger, interleaved, stall, seed);
    endcase
  endtask

  task automatic memory_configure_all(int unsigned minimum, int unsigned maximum, bit younger, bit interleaved,
                                      int unsigned stall, int unsigned seed);
    for (int c = 0; c < 4; c++)
      memory_configure(c, minimum, maximum, younger, interleaved, stall, seed * 4 + c + 1);
  endtask

  task automatic memory_clear_all();
    g_memory[0].u_memory.clear_memory();
    g_memory[1].u_memory.clear_memory();
    g_memory[2].u_memory.clear_memory();
    g_memory[3].u_memory.clear_memory();
  endtask

  task automatic memory_clear_counts();
    g_memory[0].u_memory.clear_counts();
    g_memory[1].u_memory.clear_counts();
    g_memory[2].u_memory.clear_counts();
    g_memory[3].u_memory.clear_counts();
  endtask

  task automatic memory_set_window(int c, int unsigned table_base, int unsigned entries, int unsigned data_base,
                                   int unsigned beats);
    case (c)
      0:       g_memory[0].u_memory.set_window(table_base, entries, data_base, beats);
      1:       g_memory[1].u_memory.set_window(table_base, entries, data_base, beats);
      2:       g_memory[2].u_memory.set_window(table_base, entries, data_base, beats);
      default: g_memory[3].u_memory.set_window(table_base, entries, data_base, beats);
    endcase
  endtask

  function automatic int unsigned memory_table_writes(int c);
    case (c)
      0:       return g_memory[0].u_memory.table_writes;
      1:       return g_memory[1].u_memory.table_writes;
      2:       return g_memory[2].u_memory.table_writes;
      default: return g_memory[3].u_memory.table_writes;
    endcase
  endfunction

  function automatic int unsigned memory_open_writes(int c);
    case (c)
      0:       return g_memory[0].u_memory.open_writes;
      1:       return g_memory[1].u_memory.open_writes;
      2:       return g_memory[2].u_memory.open_writes;
      default: return g_memory[3].u_memory.open_writes;
    endcase
  endfunction

  function automatic int unsigned memory_max_outstanding(int c);
    case (c)
      0:       return g_memory[0].u_memory.max_outstanding;
      1:       return g_memory[1].u_memory.max_outstanding;
      2:       return g_memory[2].u_memory.max_outstanding;
      default: return g_memory[3].u_memory.max_outstanding;
    endcase
  endfunction

  task automatic memory_set_data_delay(int c, int unsigned delay);
    case (c)
      0:       g_memory[0].u_memory.data_delay = delay;
      1:       g_memory[1].u_memory.data_delay = delay;
      2:       g_memory[2].u_memory.data_delay = delay;
      default: g_memory[3].u_memory.data_delay = delay;
    endcase
  endtask

  task automatic memory_set_write_stall(int c, int unsigned percent);
    case (c)
      0:       g_memory[0].u_memory.write_stall = percent;
      1:       g_memory[1].u_memory.write_stall = percent;
      2:       g_memory[2].u_memory.write_stall = percent;
      default: g_memory[3].u_memory.write_stall = percent;
    endcase
  endtask

  task automatic memory_set_table_delay(int c, int unsigned delay);
    case (c)
      0:       g_memory[0].u_memory.table_delay = delay;
      1:       g_memory[1].u_memory.table_delay = delay;
      2:       g_memory[2].u_memory.table_delay = delay;
      default: g_memory[3].u_memory.table_delay = delay;
    endcase
  endtask

  task automatic memory_set_toggle(int c, bit toggle);
    case (c)
      0:       g_memory[0].u_memory.toggle_ready = toggle;
      1:       g_memory[1].u_memory.toggle_ready = toggle;
      2:       g_memory[2].u_memory.toggle_ready = toggle;
      default: g_memory[3].u_memory.toggle_ready = toggle;
    endcase
  endtask

  task automatic memory_hold_all(bit hold);
    g_memory[0].u_memory.hold_ready = hold;
    g_memory[1].u_memory.hold_ready = hold;
    g_memory[2].u_memory.hold_ready = hold;
    g_memory[3].u_memory.hold_ready = hold;
  endtask

  function automatic int unsigned memory_max_rob_beats(int c);
    case (c)
      0:       return g_memory[0].u_memory.max_rob_beats;
      1:       return g_memory[1].u_memory.max_rob_beats;
      2:       return g_memory[2].u_memory.max_rob_beats;
      default: return g_memory[3].u_memory.max_rob_beats;
    endcase
  endfunction

  function automatic int unsigned memory_max_w_streak(int c);
    case (c)
      0:       return g_memory[0].u_memory.max_w_streak;
      1:       return g_memory[1].u_memory.max_w_streak;
      2:       return g_memory[2].u_memory.max_w_streak;
      default: return g_memory[3].u_memory.max_w_streak;
    endcase
  endfunction

  function automatic int unsigned total_aw_count();
    return g_memory[0].u_memory.aw_count + g_memory[1].u_memory.aw_count +
           g_memory[2].u_memory.aw_count + g_memory[3].u_memory.aw_count;
  endfunction

  // Valids shown at the ports, to tell that requests wait behind held readies
  function automatic int unsigned valids_shown();
    int unsigned shown;
    shown = 0;
    for (int c = 0; c < 4; c++)
      shown += int'(arvalid[c]) + int'(awvalid[c]) + int'(wvalid[c]);
    return shown;
  endfunction

  function automatic int unsigned memory_max_ids(int c);
    case (c)
      0:       return g_memory[0].u_memory.max_ids_open;
      1:       return g_memory[1].u_memory.max_ids_open;
      2:       return g_memory[2].u_memory.max_ids_open;
      default: return g_memory[3].u_memory.max_ids_open;
    endcase
  endfunction

  function automatic int unsigned total_ar_count();
    return g_memory[0].u_memory.ar_count + g_memory[1].u_memory.ar_count +
           g_memory[2].u_memory.ar_count + g_memory[3].u_memory.ar_count;
  endfunction

  longint unsigned last_w_cycle [4] = '{0, 0, 0, 0};

  always @(posedge clk)
    for (int c = 0; c < 4; c++)
      if (wvalid[c] && wready[c])
        last_w_cycle[c] <= core_cycle;

  // every channel took a W beat in the last two cycles
  function automatic bit w_streaming();
    for (int c = 0; c < 4; c++)
      if (last_w_cycle[c] + 2 < core_cycle)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int unsigned total_w_beats();
    return g_memory[0].u_memory.w_beats + g_memory[1].u_memory.w_beats +
           g_memory[2].u_memory.w_beats + g_memory[3].u_memory.w_beats;
  endfunction

  function automatic bit any_partial_write();
    return g_memory[0].u_memory.w_partial || g_memory[1].u_memory.w_partial ||
           g_memory[2].u_memory.w_partial || g_memory[3].u_memory.w_partial;
  endfunction

  function automatic longint unsigned last_write_response();
    longint unsigned last;
    last = g_memory[0].u_memory.last_b_cycle;
    if (g_memory[1].u_memory.last_b_cycle > last) last = g_memory[1].u_memory.last_b_cycle;
    if (g_memory[2].u_memory.last_b_cycle > last) last = g_memory[2].u_memory.last_b_cycle;
    if (g_memory[3].u_memory.last_b_cycle > last) last = g_memory[3].u_memory.last_b_cycle;
    return last;
  endfunction

  // ---- Job description ----
  logic [31:0] config_word [0:31];
  logic [63:0] expect_word [0:EXPECT_WORDS-1];

  function automatic int unsigned base_word(int index);
    logic [39:0] address;
    address = {config_word[index + 1][7:0], config_word[index][31:12], 12'h0};
    return {12'h0, address[19:4]};
  endfunction

  function automatic int unsigned rows_on_channel(int c);
    int unsigned rows;
    rows = config_word[0][23:0];
    return (rows > c) ? (rows - c + 3) / 4 : 0;
  endfunction

  task automatic set_windows();
    for (int c = 0; c < 4; c++)
      memory_set_window(c, base_word(9), rows_on_channel(c), base_word(11), config_word[15 + c]);
  endtask

  // Products of the first rows, counted from the A and B tables in memory
  function automatic int unsigned count_products(int unsigned rows);
    int unsigned products;
    products = 0;
    for (int unsigned r = 0; r < rows; r++) begin
      logic [127:0] beat;
      logic [63:0]  entry;
      int unsigned  total;
      beat  = memory_read(r % 4, base_word(1) + r / 8);
      entry = ((r / 4) % 2) ? beat[127:64] : beat[63:0];
      total = 0;
      if (entry[63:32] > 32)
        continue;
      for (int unsigned i = 0; i < entry[63:32]; i++) begin
        logic [39:0]  element;
        logic [63:0]  b_entry;
        int unsigned  k;
        beat    = memory_read(r % 4, base_word(3) + entry[31:0] + i / 3);
        element = beat[40 * (i % 3) +: 40];
        k       = element[39:16];
        beat    = memory_read(k % 4, base_word(5) + k / 8);
        b_entry = ((k / 4) % 2) ? beat[127:64] : beat[63:0];
        total  += b_entry[63:32];
      end
      if (entry[63:32] <= 32 && ((entry[63:32] <= 8) ? total : 2 * total) <= 1024)
        products += total;
    end
    return products;
  endfunction

  task automatic serve_load_case(string name);
    string directory;
    int    file;
    directory = {cases_dir, "/", name};
    file = $fopen({directory, "/config.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s not found in %s", name, cases_dir));
      finish_bench();
    end
    $fclose(file);
    memory_clear_all();
    g_memory[0].u_memory.load({directory, "/mem0.hex"});
    g_memory[1].u_memory.load({directory, "/mem1.hex"});
    g_memory[2].u_memory.load({directory, "/mem2.hex"});
    g_memory[3].u_memory.load({directory, "/mem3.hex"});
    for (int i = 0; i < 32; i++)
      config_word[i] = '0;
    $readmemh({directory, "/config.hex"}, config_word);
    $readmemh({directory, "/expect.hex"}, expect_word);
    case_name = name;
    set_windows();
    if (count_products(config_word[0]) != config_word[13])
      fail($sformatf("case %s: %0d products counted from the tables, config says %0d", name,
                     count_products(config_word[0]), config_word[13]));
    $display("%s: case %s, %0d rows, %0d products, %0d overflowing rows", test_name, name, config_word[0],
             config_word[13], config_word[14]);
  endtask

  // Poisons the C table and the reserved C data of each channel, so that stale results never pass.
  task automatic serve_poison_results();
    for (int c = 0; c < 4; c++) begin
      for (int unsigned w = 0; w < (rows_on_channel(c) + 1) / 2; w++)
        memory_write(c, base_word(9) + w, POISON);
      for (int unsigned w = 0; w < config_word[15 + c]; w++)
        memory_write(c, base_word(11) + w, POISON);
    end
    memory_clear_counts();
  endtask

  // ---- In-bench jobs with exact sums ----
  // Values are small powers of two and their multiples by 1.5, so every product and sum is exact in FP32 and
  // the result does not depend on the order of additions.
  int unsigned    generated_rows;
  int unsigned    generated_b_rows;
  int unsigned    a_start [$];
  int unsigned    a_length [$];
  int unsigned    a_column [$];
  logic [15:0]    a_value [$];
  int unsigned    b_start [$];
  int unsigned    b_length [$];
  int unsigned    b_column [$];
  logic [15:0]    b_value [$];
  int unsigned    a_extra [$];
  int unsigned    generator_state;

  localparam logic [39:0] GENERATED_A_TABLE = 40'h00000;
  localparam logic [39:0] GENERATED_A_DATA  = 40'h10000;
  localparam logic [39:0] GENERATED_B_TABLE = 40'h30000;
  localparam logic [39:0] GENERATED_B_DATA  = 40'h40000;
  localparam logic [39:0] GENERATED_C_TABLE = 40'h70000;
  localparam logic [39:0] GENERATED_C_DATA  = 40'h80000;

  // Jobs of more than 8,192 rows a channel move A data and the C table up, so that the A and C tables hold
  // 16,384 entries a channel
  localparam logic [39:0] WIDE_A_DATA  = 40'h20000;
  localparam logic [39:0] WIDE_C_TABLE = 40'h50000;
  bit                     generated_wide = 1'b0;

  function automatic int unsigned generator_random();
    generator_state ^= generator_state << 13;
    generator_state ^= generator_state >> 17;
    generator_state ^= generator_state << 5;
    return generator_state;
  endfunction

  function automatic logic [15:0] random_bf16();
    logic [15:0] magnitude [8];
    magnitude = '{16'h3F80, 16'h4000, 16'h3F00, 16'h3FC0, 16'h4040, 16'h3E80, 16'h3F40, 16'h4080};
    return magnitude[generator_random() % 8] | ((generator_random() % 2) ? 16'h8000 : 16'h0000);
  endfunction

  function automatic real bf16_to_real(logic [15:0] value);
    logic [10:0] exponent;
    if (value[14:7] == 8'd0)
      return 0.0;
    exponent = {3'b000, value[14:7]} + 11'd896;
    return $bitstoreal({value[15], exponent, value[6:0], 45'h0});
  endfunction

  function automatic logic [31:0] real_to_fp32(real value);
    logic [63:0] bits;
    if (value == 0.0)
      return 32'h0000_0000;
    bits = $realtobits(value);
    if (bits[28:0] != 0 || bits[62:52] < 11'd897 || bits[62:52] > 11'd1150)
      $display("ERROR %s: in-bench value %f is not exact in FP32", test_name, value);
    return {bits[63], 8'(bits[62:52] - 11'd896), bits[51:29]};
  endfunction

  function automatic int unsigned row_extra(int unsigned r);
    return (r < a_extra.size()) ? a_extra[r] : 0;
  endfunction

  task automatic clear_generated();
    a_start.delete();
    a_length.delete();
    a_column.delete();
    a_value.delete();
    b_start.delete();
    b_length.delete();
    b_column.delete();
    b_value.delete();
    a_extra.delete();
  endtask

  // Appends one sorted row of length n with columns below the limit.
  task automatic add_random_row(bit to_a, int unsigned n, int unsigned column_limit);
    int unsigned needed;
    needed = n;
    if (to_a) begin
      a_start.push_back(a_column.size());
      a_length.push_back(n);
    end else begin
      b_start.push_back(b_column.size());
      b_length.push_back(n);
    end
    for (int unsigned column = 0; column < column_limit && needed > 0; column++) begin
      if (generator_random() % (column_limit - column) < needed) begin
        needed--;
        if (to_a) begin
          a_column.push_back(column);
          a_value.push_back(random_bf16());
        end else begin
          b_column.push_back(column);
          b_value.push_back(random_bf16());
        end
      end
    end
  endtask

  task automatic serve_generate_random(int unsigned seed, int unsigned rows, int unsigned b_rows, int unsigned columns,
                                       int unsigned max_nonzeros, int unsigned max_b_length);
    generator_state  = seed * 32'h2545_F491 + 32'h1;
    generated_rows   = rows;
    generated_b_rows = b_rows;
    clear_generated();
    for (int unsigned r = 0; r < rows; r++)
      add_random_row(1'b1, generator_random() % (max_nonzeros + 1), b_rows);
    for (int unsigned k = 0; k < b_rows; k++)
      add_random_row(1'b0, generator_random() % (max_b_length + 1), columns);
  endtask

  function automatic logic [39:0] element_bits(int unsigned column, logic [15:0] value);
    return {column[23:0], value};
  endfunction

  task automatic put_entry(int c, int unsigned table_base, int unsigned local_row, logic [63:0] entry);
    logic [127:0] beat;
    beat = memory_read(c, table_base + local_row / 2);
    if (local_row % 2)
      beat[127:64] = entry;
    else
      beat[63:0] = entry;
    memory_write(c, table_base + local_row / 2, beat);
  endtask

  task automatic put_element(int c, int unsigned data_base, int unsigned offset, int unsigned index,
                             logic [39:0] element);
    logic [127:0] beat;
    beat = memory_read(c, data_base + offset + index / 3);
    beat[40 * (index % 3) +: 40] = element;
    memory_write(c, data_base + offset + index / 3, beat);
  endtask

  // Fills the free element slots of a row's last beat and bits 127:120 of its beats with random bits, which the
  // tile must ignore.
  task automatic put_filler(int c, int unsigned data_base, int unsigned offset, int unsigned length);
    logic [127:0] beat;
    for (int unsigned w = 0; w < (length + 2) / 3; w++) begin
      beat = memory_read(c, data_base + offset + w);
      beat[127:120] = 8'(generator_random());
      for (int unsigned slot = 0; slot < 3; slot++)
        if (3 * w + slot >= length)
          beat[40 * slot +: 40] = {8'(generator_random()), generator_random()};
      memory_write(c, data_base + offset + w, beat);
    end
  endtask

  // Writes the generated matrices into the memories and derives the job description and expected result.
  task automatic serve_layout_generated();
    int unsigned a_pointer [4];
    int unsigned b_pointer [4];
    int unsigned reserved  [4];
    int unsigned expect_index;
    int unsigned products;
    int unsigned overflows;
    int unsigned elements;
    real         sum       [int unsigned];
    logic [39:0] a_data_base;
    logic [39:0] c_table_base;
    a_data_base  = generated_wide ? WIDE_A_DATA : GENERATED_A_DATA;
    c_table_base = generated_wide ? WIDE_C_TABLE : GENERATED_C_TABLE;
    memory_clear_all();
    for (int c = 0; c < 4; c++) begin
      a_pointer[c] = 0;
      b_pointer[c] = 0;
      reserved[c]  = 0;
    end

    // A rows; a row with length bits set above its elements lists more than 32 runs in its table entry
    for (int unsigned r = 0; r < generated_rows; r++) begin
      int c;
      c = r % 4;
      put_entry(c, GENERATED_A_TABLE[19:4], r / 4, {a_length[r] | row_extra(r), a_pointer[c]});
      for (int unsigned i = 0; i < a_length[r]; i++)
        put_element(c, a_data_base[19:4], a_pointer[c], i, element_bits(a_column[a_start[r] + i],
                                                                         a_value[a_start[r] + i]));
      put_filler(c, a_data_base[19:4], a_pointer[c], a_length[r]);
      a_pointer[c] += (a_length[r] + 2) / 3;
    end

    // B rows
    for (int unsigned k = 0; k < generated_b_rows; k++) begin
      int c;
      c = k % 4;
      put_entry(c, GENERATED_B_TABLE[19:4], k / 4, {b_length[k], b_pointer[c]});
      for (int unsigned i = 0; i < b_length[k]; i++)
        put_element(c, GENERATED_B_DATA[19:4], b_pointer[c], i, element_bits(b_column[b_start[k] + i],
                                                                         b_value[b_start[k] + i]));
      put_filler(c, GENERATED_B_DATA[19:4], b_pointer[c], b_length[k]);
      b_pointer[c] += (b_length[k] + 2) / 3;
    end

    // Expected C rows
    expect_index = 0;
    products     = 0;
    overflows    = 0;
    elements     = 0;
    for (int unsigned r = 0; r < generated_rows; r++) begin
      int unsigned runs;
      int unsigned total;
      int unsigned needed;
      runs  = a_length[r];
      total = 0;
      for (int unsigned i = 0; i < runs; i++)
        total += b_length[a_column[a_start[r] + i]];
      needed = (runs <= 8) ? total : 2 * total;
      sum.delete();
      if (runs > 32 || needed > 1024 || row_extra(r) != 0) begin
        overflows++;
      end else begin
        products += total;
        reserved[r % 4] += (total + 1) / 2;
        for (int unsigned i = 0; i < runs; i++) begin
          int unsigned k;
          real         a;
          k = a_column[a_start[r] + i];
          a = bf16_to_real(a_value[a_start[r] + i]);
          for (int unsigned e = 0; e < b_length[k]; e++) begin
            int unsigned column;
            column = b_column[b_start[k] + e];
            if (sum.exists(column))
              sum[column] = sum[column] + a * bf16_to_real(b_value[b_start[k] + e]);
            else
              sum[column] = a * bf16_to_real(b_value[b_start[k] + e]);
          end
        end
      end
      expect_word[expect_index] = {32'(sum.num()), r};
      expect_index++;
      foreach (sum[column]) begin
        expect_word[expect_index] = {8'h00, column[23:0], real_to_fp32(sum[column])};
        expect_index++;
      end
      elements += sum.num();
    end

    for (int i = 0; i < 32; i++)
      config_word[i] = '0;
    config_word[0]  = generated_rows;
    config_word[1]  = {GENERATED_A_TABLE[31:12], 12'h0};
    config_word[3]  = {a_data_base[31:12], 12'h0};
    config_word[5]  = {GENERATED_B_TABLE[31:12], 12'h0};
    config_word[7]  = {GENERATED_B_DATA[31:12], 12'h0};
    config_word[9]  = {c_table_base[31:12], 12'h0};
    config_word[11] = {GENERATED_C_DATA[31:12], 12'h0};
    config_word[13] = products;
    config_word[14] = overflows;
    for (int c = 0; c < 4; c++)
      config_word[15 + c] = reserved[c];
    config_word[19] = expect_index;
    config_word[20] = elements;
    case_name = "generated";
    set_windows();
  endtask

  // ---- AHB-Lite master ----
  typedef struct packed {
    logic        write;
    logic        select;
    logic [7:0]  address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [1:0]  response;
    logic [1:0]  waits;
    logic [31:0] read_data;
    logic        error;
  } ahb_op_t;

  ahb_op_t         ahb_ops [$];
  longint unsigned start_cycle = 0;

  task automatic ahb_drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_haddr  = '0;
  endtask

  task automatic ahb_drive_address(ahb_op_t op);
    ahb_hsel   = op.select;
    ahb_htrans = op.trans;
    ahb_hwrite = op.write;
    ahb_hsize  = op.size;
    ahb_haddr  = op.address;
  endtask

  function automatic string ahb_describe(ahb_op_t op);
    if (op.write)
      return $sformatf("AHB write 0x%02h data 0x%08h (size %0d, trans %0d, select %0b)", op.address, op.data,
                       op.size, op.trans, op.select);
    return $sformatf("AHB read 0x%02h (size %0d, trans %0d, select %0b)", op.address, op.size, op.trans, op.select);
  endfunction

  // Runs the queued transfers back to back, from and to a point just after an ahb_clk edge.
  task automatic ahb_serve();
    int  count;
    int  presented;
    int  in_data;
    int  next;
    int  cycles;
    int  waits;
    bit  error_first;
    longint unsigned accept_cycle;
    bit  ready;
    bit  response;
    logic [31:0] read_data;
    count       = ahb_ops.size();
    presented   = -1;
    in_data     = -1;
    next        = 0;
    error_first  = 1'b0;
    cycles       = 0;
    waits        = 0;
    accept_cycle = 0;
    if (count == 0)
      return;
    ahb_drive_address(ahb_ops[0]);
    presented = 0;
    next      = 1;
    while (presented >= 0 || in_data >= 0) begin
      int accepted;
      @(posedge hclk);
      ready     = ahb_hreadyout;
      response  = ahb_hresp;
      read_data = ahb_hrdata;
      accepted  = -1;

      // Data phase
      if (in_data >= 0) begin
        if (ready) begin
          ahb_ops[in_data].error     = response;
          ahb_ops[in_data].read_data = read_data;
          if (response && !error_first)
            fail($sformatf("%s: ERROR response without its first cycle (hreadyout low)",
                           ahb_describe(ahb_ops[in_data])));
          if (!response && error_first)
            fail($sformatf("%s: OKAY after a first ERROR cycle", ahb_describe(ahb_ops[in_data])));
          if (ahb_ops[in_data].response == OKAY && response)
            fail($sformatf("%s: ERROR response, expected OKAY", ahb_describe(ahb_ops[in_data])));
          if (ahb_ops[in_data].response == ERROR && !response)
            fail($sformatf("%s: OKAY response, expected ERROR", ahb_describe(ahb_ops[in_data])));
          if (ahb_ops[in_data].waits == NO_WAIT && waits != 0)
            fail($sformatf("%s: %0d wait states, none expected", ahb_describe(ahb_ops[in_data]), waits));
          if (ahb_ops[in_data].waits == ONE_WAIT && waits != 1)
            fail($sformatf("%s: %0d wait states, one expected", ahb_describe(ahb_ops[in_data]), waits));
          if (ahb_ops[in_data].waits == AT_MOST_ONE && waits > 1)
            fail($sformatf("%s: %0d wait states, at most one expected", ahb_describe(ahb_ops[in_data]), waits));
          if (!response && ahb_ops[in_data].write && ahb_ops[in_data].select && ahb_ops[in_data].trans[1] &&
              ahb_ops[in_data].address == CTRL && ahb_ops[in_data].data[0])
            start_cycle = accept_cycle;
          in_data     = -1;
          error_first = 1'b0;
          cycles      = 0;
          waits       = 0;
        end else begin
          if (!response && error_first)
            fail($sformatf("%s: wait state after a first ERROR cycle", ahb_describe(ahb_ops[in_data])));
          else if (!response)
            waits++;
          else if (error_first)
            fail($sformatf("%s: ERROR response longer than two cycles", ahb_describe(ahb_ops[in_data])));
          else
            error_first = 1'b1;
          cycles++;
          if (cycles > 8) begin
            fail($sformatf("%s: hreadyout stuck low", ahb_describe(ahb_ops[in_data])));
            finish_bench();
          end
        end
      end

      // Address phase
      if (ready && presented >= 0) begin
        accepted     = presented;
        presented    = -1;
        accept_cycle = core_cycle;
      end

      #(AHB_SKEW);
      if (accepted >= 0) begin
        in_data = accepted;
        if (ahb_ops[accepted].write)
          ahb_hwdata = ahb_ops[accepted].data;
      end
      if (ready) begin
        if (next < count) begin
          ahb_drive_address(ahb_ops[next]);
          presented = next;
          next++;
        end else begin
          ahb_drive_idle();
        end
      end
    end
  endtask

  // Transfers are run by one server process, because the simulator copies a waiting task into every caller.
  bit ahb_pending = 1'b0;

  initial begin
    forever begin
      wait (ahb_pending);
      ahb_serve();
      ahb_pending = 1'b0;
    end
  end

  task automatic ahb_run();
    ahb_pending = 1'b1;
    wait (!ahb_pending);
  endtask

  function automatic ahb_op_t ahb_op(bit write, logic [7:0] address, logic [31:0] data, int response,
                                     int waits = NO_WAIT);
    ahb_op_t op;
    op           = '0;
    op.write     = write;
    op.select    = 1'b1;
    op.address   = address;
    op.data      = data;
    op.size      = 3'd2;
    op.trans     = NONSEQ;
    op.response  = 2'(response);
    op.waits     = 2'(waits);
    return op;
  endfunction

  task automatic ahb_write(logic [7:0] address, logic [31:0] data, int response = OKAY, int waits = NO_WAIT);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, address, data, response, waits));
    ahb_run();
  endtask

  task automatic ahb_read(logic [7:0] address, output logic [31:0] data, input int response = OKAY);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, address, 32'h0, response));
    ahb_run();
    data = ahb_ops[0].read_data;
  endtask

  task automatic ahb_check(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                           string what = "");
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%02h %s read 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, data,
                     expected, mask));
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(posedge hclk);
    #(AHB_SKEW);
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
    #(CORE_SKEW);
  endtask

  // ---- Resets ----
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(CORE_SKEW);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(CORE_SKEW);
    rst_n = 1'b1;
  endtask

  // Holds hresetn low, then runs the queued transfers with the first address phase in the first cycle after it.
  task automatic ahb_reset_pulse(int cycles);
    hresetn = 1'b0;
    ahb_drive_idle();
    repeat (cycles) @(posedge hclk);
    #(AHB_SKEW);
    hresetn = 1'b1;
    ahb_run();
  endtask

  task automatic wait_core_reset_seen(bit level, int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      ahb_read(STATUS, status);
      if (status[4] == level)
        return;
    end
    fail($sformatf("STATUS.CORE_RESET did not become %0b within %0d reads", level, limit));
  endtask

  task automatic reset_both();
    ahb_drive_idle();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (12) @(posedge clk);
    fork
      begin
        @(posedge clk);
        #(CORE_SKEW);
        rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        #(AHB_SKEW);
        hresetn = 1'b1;
      end
    join
    hclk_wait(20);
    wait_core_reset_seen(1'b0, 40);
  endtask

  // ---- Job control ----
  task automatic serve_program_job();
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, A_ROWS, config_word[0], OKAY));
    for (int i = 0; i < 12; i++)
      ahb_ops.push_back(ahb_op(1'b1, 8'(8'h10 + 4 * i), config_word[1 + i], OKAY));
    ahb_run();
  endtask

  // A START is refused only while the tile is busy or seen in reset, which adds one wait state.
  task automatic start_job(bit irq_enable = 1'b1, int response = OKAY);
    ahb_write(CTRL, {30'h0, irq_enable, 1'b1}, response, (response == ERROR) ? ONE_WAIT : NO_WAIT);
  endtask

  task automatic wait_done(int timeout_cycles);
    logic [31:0]     status;
    longint unsigned deadline;
    deadline = core_cycle + timeout_cycles;
    forever begin
      ahb_read(STATUS, status);
      if (status[1])
        return;
      if (core_cycle > deadline) begin
        fail($sformatf("job %s not done after %0d core cycles (STATUS 0x%08h)", case_name, timeout_cycles,
                       status));
        finish_bench();
      end
      hclk_wait(8);
    end
  endtask

  task automatic wait_irq(int timeout_cycles);
    longint unsigned deadline;
    deadline = core_cycle + timeout_cycles;
    while (!irq) begin
      @(posedge hclk);
      if (core_cycle > deadline) begin
        fail($sformatf("irq of job %s not seen after %0d core cycles", case_name, timeout_cycles));
        finish_bench();
      end
    end
    #(AHB_SKEW);
  endtask

  // Walks the C row table of every channel and compares each row with the expected words.
  task automatic serve_check_results();
    int unsigned index;
    int unsigned mismatches;
    int unsigned elements;
    index      = 0;
    mismatches = 0;
    elements   = 0;
    for (int unsigned r = 0; r < config_word[0][23:0]; r++) begin
      int            c;
      int unsigned   local_row;
      int unsigned   length;
      logic [127:0]  beat;
      logic [63:0]   entry;
      c         = r % 4;
      local_row = r / 4;
      if (expect_word[index][31:0] != r) begin
        fail($sformatf("expected words of case %s out of step at row %0d (word %0d)", case_name, r, index));
        return;
      end
      length = expect_word[index][63:32];
      beat   = memory_read(c, base_word(9) + local_row / 2);
      entry  = (local_row % 2) ? beat[127:64] : beat[63:0];
      if (entry == POISON[63:0]) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("row %0d: C table entry never written", r));
      end else if (entry[63:32] != length) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("row %0d: length %0d, expected %0d", r, entry[63:32], length));
      end else if (length == 0 && entry[31:0] != 0) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("row %0d: empty row with offset %0d, expected 0", r, entry[31:0]));
      end else begin
        for (int unsigned e = 0; e < length; e++) begin
          logic [63:0] element;
          beat    = memory_read(c, base_word(11) + entry[31:0] + e / 2);
          element = (e % 2) ? beat[127:64] : beat[63:0];
          if (element !== expect_word[index + 1 + e]) begin
            mismatches++;
            if (mismatches <= 10)
              fail($sformatf("row %0d element %0d: column 0x%06h value 0x%08h (bits 63:56 0x%02h), expected column 0x%06h value 0x%08h",
                             r, e, element[55:32], element[31:0], element[63:56], expect_word[index + 1 + e][55:32],
                             expect_word[index + 1 + e][31:0]));
          end
        end
      end
      elements += length;
      index += 1 + length;
    end
    if (mismatches > 10)
      fail($sformatf("%0d mismatching rows or elements in all", mismatches));
    if (index != config_word[19] || elements != config_word[20])
      fail($sformatf("case %s: %0d expected words and %0d elements walked, config says %0d and %0d", case_name,
                     index, elements, config_word[19], config_word[20]));
    for (int c = 0; c < 4; c++)
      if (memory_table_writes(c) != rows_on_channel(c))
        fail($sformatf("channel %0d: %0d C table writes, expected one for each of its %0d rows", c,
                       memory_table_writes(c), rows_on_channel(c)));
  endtask

  // Checks status, counters and results of a finished job.
  task automatic serve_check_job(bit irq_enable, bit bus_error);
    logic [31:0]     expected;
    logic [31:0]     status;
    logic [31:0]     value;
    longint unsigned measured;
    for (int c = 0; c < 4; c++)
      if (memory_open_writes(c) != 0)
        fail($sformatf("done reported with %0d writes of channel %0d still unanswered", memory_open_writes(c), c));
    measured = last_write_response() - start_cycle;
    expected = STATUS_DONE;
    if (config_word[14] != 0)
      expected |= STATUS_OVERFLOW;
    if (bus_error)
      expected |= STATUS_BUS_ERROR;
    ahb_read(STATUS, status);
    if (status !== expected)
      fail($sformatf("STATUS 0x%08h after job %s, expected 0x%08h", status, case_name, expected));
    if (irq !== irq_enable)
      fail($sformatf("irq %0b with DONE set and IRQ_EN %0b", irq, irq_enable));
    ahb_check(JOB_PRODUCTS, config_word[13], 32'hFFFF_FFFF, "JOB_PRODUCTS");
    ahb_check(JOB_OVERFLOWS, config_word[14], 32'hFFFF_FFFF, "JOB_OVERFLOWS");
    ahb_read(JOB_CYCLES, value);
    if (longint'(value) > measured + 2 || longint'(value) + 24 < measured)
      fail($sformatf("JOB_CYCLES %0d, bench measured %0d from the START data phase to the last write response",
                     value, measured));
    check_results();
  endtask

  task automatic clear_status();
    ahb_write(STATUS, STATUS_DONE | STATUS_OVERFLOW | STATUS_BUS_ERROR);
    ahb_check(STATUS, 32'h0, STATUS_DONE | STATUS_OVERFLOW | STATUS_BUS_ERROR, "after clearing");
    hclk_wait(2);
    if (irq !== 1'b0)
      fail("irq still high after DONE was cleared");
  endtask

  task automatic serve_run_job(int timeout_cycles, bit bus_error);
    poison_results();
    serve_program_job();
    start_job(1'b1);
    wait_irq(timeout_cycles);
    serve_check_job(1'b1, bus_error);
    clear_status();
  endtask

  // ---- Bench services ----
  // Long routines run in two server processes, because the simulator copies a task into every caller that can
  // wait, which made the bench too large to compile. Data services take no time, job services use the bus.
  localparam int SERVE_LOAD     = 1;
  localparam int SERVE_POISON   = 2;
  localparam int SERVE_CHECK    = 3;
  localparam int SERVE_LAYOUT   = 4;
  localparam int SERVE_GENERATE = 5;
  localparam int SERVE_PROGRAM  = 6;
  localparam int SERVE_RUN      = 7;
  localparam int SERVE_JOB      = 8;

  int          data_code;
  bit          data_pending = 1'b0;
  int          job_code;
  bit          job_pending  = 1'b0;
  string       serve_name;
  int unsigned serve_argument [6];

  initial begin
    forever begin
      wait (data_pending);
      case (data_code)
        SERVE_LOAD:     serve_load_case(serve_name);
        SERVE_POISON:   serve_poison_results();
        SERVE_CHECK:    serve_check_results();
        SERVE_LAYOUT:   serve_layout_generated();
        default:        serve_generate_random(serve_argument[0], serve_argument[1], serve_argument[2],
                                              serve_argument[3], serve_argument[4], serve_argument[5]);
      endcase
      data_pending = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (job_pending);
      case (job_code)
        SERVE_PROGRAM: serve_program_job();
        SERVE_RUN:     serve_run_job(serve_argument[0], serve_argument[1][0]);
        default:       serve_check_job(serve_argument[0][0], serve_argument[1][0]);
      endcase
      job_pending = 1'b0;
    end
  end

  task automatic data_service(int code);
    data_code    = code;
    data_pending = 1'b1;
    wait (!data_pending);
  endtask

  task automatic job_service(int code, int unsigned first = 0, int unsigned second = 0);
    serve_argument[0] = first;
    serve_argument[1] = second;
    job_code          = code;
    job_pending       = 1'b1;
    wait (!job_pending);
  endtask

  task automatic load_case(string name);
    serve_name = name;
    data_service(SERVE_LOAD);
  endtask

  task automatic poison_results();
    data_service(SERVE_POISON);
  endtask

  task automatic check_results();
    data_service(SERVE_CHECK);
  endtask

  task automatic layout_generated();
    data_service(SERVE_LAYOUT);
  endtask

  task automatic generate_random(int unsigned seed, int unsigned rows, int unsigned b_rows, int unsigned columns,
                                 int unsigned max_nonzeros, int unsigned max_b_length);
    serve_argument = '{seed, rows, b_rows, columns, max_nonzeros, max_b_length};
    data_service(SERVE_GENERATE);
  endtask

  task automatic program_job();
    job_service(SERVE_PROGRAM);
  endtask

  task automatic run_job(int timeout_cycles, bit bus_error = 1'b0);
    job_service(SERVE_RUN, timeout_cycles, bus_error);
  endtask

  task automatic check_job(bit irq_enable, bit bus_error = 1'b0);
    job_service(SERVE_JOB, irq_enable, bus_error);
  endtask

  // ---- Runs ----
  task automatic test_workload();
    longint unsigned cycles;
    real             rate;
    int unsigned     seed;
    watchdog_ns = 200000.0;
    load_case("workload");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, seed);
    run_job(150000);
    cycles = last_write_response() - start_cycle;
    rate   = real'(config_word[13]) / real'(cycles);
    $display("FIGURE products_per_cycle %0.2f", rate);
    $display("FIGURE cycles %0d", cycles);
  endtask

  task automatic test_order();
    watchdog_ns = 60000.0;
    load_case("order");
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 2);
    run_job(20000);
    memory_configure_all(64, 128, 1'b1, 1'b1, 0, 3);
    run_job(20000);

    // Sums that cancel 2 to 23 leading bits at each combine level
    load_case("cancel");
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 28);
    run_job(20000);
  endtask

  task automatic test_long();
    watchdog_ns = 80000.0;
    load_case("long");
    memory_configure_all(64, 128, 1'b0, 1'b1, 20, 4);
    run_job(40000);
  endtask

  task automatic test_empty();
    int unsigned extra_bit [12];
    watchdog_ns = 60000.0;
    load_case("empty");
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 5);
    run_job(20000);

    // A table lengths with a bit from 6 to 31 set over 2 to 6 real elements: more than 32 runs, so each row
    // overflows, while a length cut to its low bits would give a normal row
    extra_bit = '{28, 28, 28, 28, 6, 12, 18, 24, 31, 9, 15, 21};
    generate_random(19, 20, 32, 48, 6, 8);
    foreach (extra_bit[r]) begin
      if (a_length[r] < 2) begin
        a_start[r]  = a_column.size();
        a_length[r] = 3;
        for (int unsigned k = 4; k < 32; k += 11) begin
          a_column.push_back(k + r % 4);
          a_value.push_back(random_bf16());
        end
      end
      a_extra.push_back(32'h1 << extra_bit[r]);
    end
    layout_generated();
    if (config_word[14] != 12)
      fail($sformatf("%0d overflowing rows generated, 12 expected", config_word[14]));
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 20);
    run_job(20000);

    // 8,194 rows a channel, so that each A table takes 4,097 beats. The first two and the last two rows of
    // each channel have products and all others are empty, except 600 rows each on channels 0 and 1 whose
    // lengths are above 32, so that the overflow count of PEs 0 and 1 together reaches 1,200.
    generator_state  = 23;
    generated_rows   = 32776;
    generated_b_rows = 16;
    clear_generated();
    for (int unsigned r = 0; r < generated_rows; r++) begin
      if (r < 8 || r >= generated_rows - 8) begin
        add_random_row(1'b1, 1 + generator_random() % 3, generated_b_rows);
      end else begin
        a_start.push_back(a_column.size());
        a_length.push_back(0);
      end
      a_extra.push_back((r % 4 < 2 && r / 4 >= 2 && r / 4 < 602) ? 32'd33 << ((r / 4) % 8) : 0);
    end
    for (int unsigned k = 0; k < generated_b_rows; k++)
      add_random_row(1'b0, 1 + generator_random() % 8, 64);
    generated_wide = 1'b1;
    layout_generated();
    generated_wide = 1'b0;
    if (config_word[14] != 1200)
      fail($sformatf("%0d overflowing rows generated, 1200 expected", config_word[14]));
    memory_configure_all(2, 6, 1'b0, 1'b1, 0, 25);
    run_job(30000);

    // Empty rows read faster than their table entries can be written, so that every lane fills with rows
    // that wait for the output
    generator_state  = 29;
    generated_rows   = 256;
    generated_b_rows = 8;
    clear_generated();
    for (int unsigned r = 0; r < generated_rows; r++) begin
      if (r % 61 == 7) begin
        add_random_row(1'b1, 1 + generator_random() % 3, generated_b_rows);
      end else begin
        a_start.push_back(a_column.size());
        a_length.push_back(0);
      end
    end
    for (int unsigned k = 0; k < generated_b_rows; k++)
      add_random_row(1'b0, 1 + generator_random() % 8, 64);
    layout_generated();
    memory_configure_all(2, 6, 1'b0, 1'b1, 0, 26);
    for (int c = 0; c < 4; c++)
      memory_set_write_stall(c, 85);
    run_job(20000);

    // Two empty rows a channel, both in one A table beat at a fixed latency, so that each lane gets one and it
    // passes the merge tree and combine levels alone, with no other entry to keep the merge clock running
    generated_rows   = 8;
    generated_b_rows = 0;
    clear_generated();
    for (int unsigned r = 0; r < generated_rows; r++) begin
      a_start.push_back(0);
      a_length.push_back(0);
    end
    layout_generated();
    memory_configure_all(64, 64, 1'b0, 1'b1, 0, 27);
    run_job(5000);
  endtask

  task automatic test_special();
    watchdog_ns = 40000.0;
    load_case("special");
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 6);
    run_job(20000);
  endtask

  // Slows the channel that holds the B rows of row 0 and returns the youngest bursts first.
  task automatic test_fill();
    logic [127:0] beat;
    logic [63:0]  entry;
    int           slow;
    watchdog_ns = 100000.0;
    load_case("fill");
    beat  = memory_read(0, base_word(1));
    entry = beat[63:0];
    slow  = -1;
    for (int unsigned i = 0; i < entry[63:32]; i++) begin
      logic [39:0] element;
      beat    = memory_read(0, base_word(3) + entry[31:0] + i / 3);
      element = beat[40 * (i % 3) +: 40];
      if (slow < 0)
        slow = element[17:16];
      else if (slow != element[17:16])
        fail("fill case: the B rows of row 0 are not on one channel");
    end
    if (slow < 0) begin
      fail("fill case: row 0 is empty");
      slow = 1;
    end
    memory_configure_all(64, 128, 1'b1, 1'b1, 0, 7);
    memory_configure(slow, 400, 500, 1'b1, 1'b1, 0, 77);
    $display("%s: channel %0d slowed to 400..500 cycles", test_name, slow);
    run_job(60000);
    for (int c = 0; c < 4; c++)
      $display("%s: channel %0d, at most %0d read beats outstanding", test_name, c, memory_max_outstanding(c));

    // Queue write stalls on zero-exponent products and last rows on a slow channel, then the same job with
    // writes stalled in 85% of cycles, so that rows of row-end markers only pile up behind the output
    load_case("stall");
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 21);
    memory_configure(3, 400, 500, 1'b0, 1'b1, 0, 78);
    run_job(30000);
    memory_configure_all(64, 128, 1'b0, 1'b1, 20, 24);
    memory_configure(3, 400, 500, 1'b0, 1'b1, 20, 79);
    for (int c = 0; c < 4; c++)
      memory_set_write_stall(c, 85);
    run_job(30000);
  endtask

  task automatic test_core_reset();
    logic [31:0]     status;
    longint unsigned deadline;
    int              attempts;
    int unsigned     reads_before;
    int              offsets [6];
    watchdog_ns = 120000.0;
    offsets = '{0, 1, 3, 6, 10, 40};

    // Reset in mid-traffic
    load_case("small");
    memory_configure_all(64, 128, 1'b0, 1'b1, 30, 8);
    poison_results();
    program_job();
    start_job(1'b1);
    deadline = core_cycle + 20000;
    while (!any_partial_write() && core_cycle < deadline)
      @(posedge clk);
    if (!any_partial_write())
      fail("no write burst seen in progress within 20000 cycles");
    $display("%s: rst_n asserted at %0.3f ns with %0d AR and %0d W beats seen", test_name, $realtime,
             total_ar_count(), total_w_beats());
    fork
      core_reset_pulse(150);
      begin
        hclk_wait(1);
        wait_core_reset_seen(1'b1, 20);
        ahb_check(STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET | STATUS_BUSY, "during rst_n");
        start_job(1'b1, ERROR);
        load_case("small2");
        poison_results();
        program_job();
        ahb_write(CTRL, 32'h2, OKAY, ONE_WAIT);
        ahb_check(C_DATA_LO, config_word[11], 32'hFFFF_F000, "written during rst_n");
        ahb_check(CTRL, 32'h2, 32'hFFFF_FFFF, "written during rst_n");
        if (rst_n !== 1'b0)
          fail("register writes of the core reset run did not fall inside rst_n");
      end
    join
    memory_configure_all(64, 128, 1'b0, 1'b1, 10, 9);

    // START retried from the first cycle after rst_n until the AHB side sees the core out of reset
    attempts     = 0;
    reads_before = total_ar_count();
    forever begin
      if (total_ar_count() != reads_before)
        fail("reads issued after rst_n before a new START was accepted");
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b1, CTRL, 32'h3, EITHER, AT_MOST_ONE));
      ahb_run();
      if (!ahb_ops[0].error)
        break;
      attempts++;
      if (attempts > 200) begin
        fail("START still refused 200 transfers after rst_n ended");
        finish_bench();
      end
    end
    $display("%s: START accepted after %0d refusals", test_name, attempts);
    wait_irq(20000);
    check_job(1'b1);
    clear_status();

    // One-cycle rst_n pulses at several points after START
    foreach (offsets[i]) begin
      poison_results();
      start_job(1'b1);
      clk_wait(offsets[i]);
      core_reset_pulse(1);
      reads_before = total_ar_count();
      deadline = core_cycle + 2000;
      forever begin
        ahb_read(STATUS, status);
        if ((status & (STATUS_BUSY | STATUS_CORE_RESET)) == 0)
          break;
        if (core_cycle > deadline) begin
          fail($sformatf("STATUS 0x%08h still busy or in reset 2000 cycles after a one-cycle rst_n pulse", status));
          break;
        end
      end
      clk_wait(400);
      ahb_read(STATUS, status);
      if (status != 0)
        fail($sformatf("STATUS 0x%08h after a one-cycle rst_n pulse %0d cycles after START, expected 0", status,
                       offsets[i]));
      if (total_ar_count() != reads_before)
        fail($sformatf("%0d reads issued after a one-cycle rst_n pulse %0d cycles after START",
                       total_ar_count() - reads_before, offsets[i]));
    end

    // One-cycle rst_n pulses while every channel takes W beats. A W beat that c_write sends in the cycle before
    // the PE's own reset must not reach a W slot, where it would shift the bursts of the next job.
    load_case("fill");
    program_job();
    for (int pulse = 0; pulse < 2; pulse++) begin
      int unsigned writes_before;
      int unsigned beats_before;
      memory_configure_all(64, 128, 1'b0, 1'b1, 0, 70 + pulse);
      poison_results();
      start_job(1'b1);
      deadline = core_cycle + 20000;
      while (!w_streaming() && core_cycle < deadline)
        @(posedge clk);
      if (!w_streaming())
        fail("W beats never taken on all four channels at once");
      clk_wait(pulse);
      core_reset_pulse(1);
      reads_before  = total_ar_count();
      writes_before = total_aw_count();
      beats_before  = total_w_beats();
      hclk_wait(20);
      wait_core_reset_seen(1'b0, 40);
      clk_wait(400);
      ahb_read(STATUS, status);
      if (status != 0)
        fail($sformatf("STATUS 0x%08h after a one-cycle rst_n pulse among W beats, expected 0", status));
      if (total_ar_count() != reads_before || total_aw_count() != writes_before || total_w_beats() != beats_before)
        fail($sformatf("%0d reads, %0d writes and %0d W beats after a one-cycle rst_n pulse among W beats",
                       total_ar_count() - reads_before, total_aw_count() - writes_before,
                       total_w_beats() - beats_before));
    end
    load_case("small2");
    memory_configure_all(64, 128, 1'b0, 1'b1, 10, 72);
    run_job(20000);

    // Both resets together in mid-job
    poison_results();
    start_job(1'b1);
    deadline = core_cycle + 20000;
    while (total_w_beats() == 0 && core_cycle < deadline)
      hclk_wait(1);
    fork
      core_reset_pulse(20);
      begin
        hresetn = 1'b0;
        ahb_drive_idle();
        hclk_wait(6);
        hresetn = 1'b1;
      end
    join
    reads_before = total_ar_count();
    hclk_wait(20);
    wait_core_reset_seen(1'b0, 40);
    ahb_check(STATUS, 32'h0, 32'hFFFF_FFFF, "after both resets");
    ahb_check(CTRL, 32'h0, 32'hFFFF_FFFF, "after both resets");
    ahb_check(C_DATA_LO, 32'h0, 32'hFFFF_FFFF, "after both resets");
    clk_wait(400);
    if (total_ar_count() != reads_before)
      fail("reads issued after both resets without a new START");

    // Both resets, then rst_n alone, while requests wait behind held readies
    load_case("lane_full");
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 31);
    for (int pass = 0; pass < 2; pass++) begin
      int unsigned writes_before;
      poison_results();
      program_job();
      start_job(1'b1);
      deadline = core_cycle + 20000;
      while (total_w_beats() == 0 && core_cycle < deadline)
        hclk_wait(1);
      memory_hold_all(1'b1);
      clk_wait(60);
      if (valids_shown() == 0)
        fail("no AR, AW or W shown after 60 cycles of held readies in mid-job");
      if (pass == 1)
        $display("%s: %0d valids shown behind held readies before a one-cycle rst_n pulse", test_name,
                 valids_shown());
      else
        $display("%s: %0d valids shown behind held readies before both resets", test_name, valids_shown());
      reads_before  = total_ar_count();
      writes_before = total_aw_count();
      if (pass == 1) begin
        core_reset_pulse(1);
      end else begin
        fork
          core_reset_pulse(3);
          begin
            hresetn = 1'b0;
            ahb_drive_idle();
            hclk_wait(3);
            hresetn = 1'b1;
          end
        join
      end
      clk_wait(20);
      memory_hold_all(1'b0);
      hclk_wait(20);
      wait_core_reset_seen(1'b0, 40);
      clk_wait(400);
      ahb_read(STATUS, status);
      if (status != 0)
        fail($sformatf("STATUS 0x%08h after a reset behind held readies, expected 0", status));
      if (total_ar_count() != reads_before || total_aw_count() != writes_before)
        fail($sformatf("%0d reads and %0d writes issued after a reset behind held readies, with no START",
                       total_ar_count() - reads_before, total_aw_count() - writes_before));
    end

    // A new job after the resets
    run_job(20000);
  endtask

  task automatic test_ahb_reset();
    longint unsigned deadline;
    bit              finished;
    watchdog_ns = 120000.0;
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 10);

    // AHB reset in mid-job, write in the first cycle after it
    load_case("small");
    poison_results();
    program_job();
    start_job(1'b1);
    deadline = core_cycle + 20000;
    while (total_w_beats() == 0 && core_cycle < deadline)
      hclk_wait(1);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, CTRL, 32'h2, OKAY));
    ahb_reset_pulse(5);
    ahb_check(CTRL, 32'h2, 32'hFFFF_FFFF, "written in the first cycle after hresetn");
    ahb_check(STATUS, 32'h0, STATUS_BUSY | STATUS_CORE_RESET | STATUS_OVERFLOW | STATUS_BUS_ERROR,
              "after hresetn");
    for (int i = 0; i < 13; i++)
      ahb_check(8'(i == 0 ? A_ROWS : 8'h10 + 4 * (i - 1)), 32'h0, 32'hFFFF_FFFF, "reset value after hresetn");
    wait_irq(20000);
    check_job(1'b1);
    clear_status();

    // Job that finishes while hresetn is low
    load_case("small2");
    poison_results();
    program_job();
    start_job(1'b1);
    clk_wait(50);
    @(posedge hclk);
    #(AHB_SKEW);
    hresetn = 1'b0;
    ahb_drive_idle();
    deadline = core_cycle + 20000;
    finished = 1'b0;
    while (!finished && core_cycle < deadline) begin
      hclk_wait(1);
      finished = 1'b1;
      for (int c = 0; c < 4; c++)
        if (memory_table_writes(c) != rows_on_channel(c) || memory_open_writes(c) != 0)
          finished = 1'b0;
    end
    if (!finished)
      fail("job did not finish while hresetn was low");
    clk_wait(100);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, CTRL, 32'h2, OKAY));
    ahb_reset_pulse(1);
    wait_irq(2000);
    check_job(1'b1);
    clear_status();

    // One-cycle hresetn pulse in mid-job, base written in the first cycle after it
    load_case("small");
    poison_results();
    program_job();
    start_job(1'b1);
    deadline = core_cycle + 20000;
    while (total_w_beats() == 0 && core_cycle < deadline)
      hclk_wait(1);
    @(posedge hclk);
    #(AHB_SKEW);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, A_TABLE_LO, 32'h0001_2000, OKAY));
    ahb_ops.push_back(ahb_op(1'b1, CTRL, 32'h2, OKAY));
    ahb_reset_pulse(1);
    ahb_check(A_TABLE_LO, 32'h0001_2000, 32'hFFFF_FFFF, "written in the first cycle after hresetn");
    wait_irq(20000);
    check_job(1'b1);
    clear_status();

    // hresetn in mid-traffic while requests wait behind held readies
    load_case("lane_full");
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 32);
    poison_results();
    program_job();
    start_job(1'b1);
    deadline = core_cycle + 20000;
    while (total_w_beats() == 0 && core_cycle < deadline)
      hclk_wait(1);
    memory_hold_all(1'b1);
    clk_wait(60);
    if (valids_shown() == 0)
      fail("no AR, AW or W shown after 60 cycles of held readies in mid-job");
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, CTRL, 32'h2, OKAY));
    ahb_reset_pulse(3);
    clk_wait(200);
    memory_hold_all(1'b0);
    wait_irq(30000);
    check_job(1'b1);
    clear_status();
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [7:0]  missing [8];
    logic [7:0]  read_write [13];
    logic [31:0] write_mask [13];
    int unsigned reads_before;
    watchdog_ns = 80000.0;
    missing    = '{8'h0C, 8'h50, 8'h54, 8'h7C, 8'h80, 8'hFC, 8'h01, 8'h42};
    read_write = '{A_ROWS, A_TABLE_LO, A_TABLE_HI, A_DATA_LO, A_DATA_HI, B_TABLE_LO, B_TABLE_HI, B_DATA_LO,
                   B_DATA_HI, C_TABLE_LO, C_TABLE_HI, C_DATA_LO, C_DATA_HI};
    write_mask = '{32'h00FF_FFFF, 32'hFFFF_F000, 32'h0000_00FF, 32'hFFFF_F000, 32'h0000_00FF, 32'hFFFF_F000,
                   32'h0000_00FF, 32'hFFFF_F000, 32'h0000_00FF, 32'hFFFF_F000, 32'h0000_00FF, 32'hFFFF_F000,
                   32'h0000_00FF};

    // Reset values
    ahb_check(CTRL, 32'h0, 32'hFFFF_FFFF, "reset value");
    ahb_check(STATUS, 32'h0, 32'hFFFF_FFFF, "reset value");
    foreach (read_write[i])
      ahb_check(read_write[i], 32'h0, 32'hFFFF_FFFF, "reset value");
    ahb_check(JOB_CYCLES, 32'h0, 32'hFFFF_FFFF, "reset value");
    ahb_check(JOB_PRODUCTS, 32'h0, 32'hFFFF_FFFF, "reset value");
    ahb_check(JOB_OVERFLOWS, 32'h0, 32'hFFFF_FFFF, "reset value");
    ahb_check(VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "reset value");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // Addresses outside the map
    foreach (missing[i]) begin
      ahb_read(missing[i], value, ERROR);
      ahb_write(missing[i], 32'hFFFF_FFFF, ERROR);
    end

    // Read-write registers, back-to-back write and read of each
    foreach (read_write[i]) begin
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b1, read_write[i], 32'hFFFF_FFFF, OKAY));
      ahb_ops.push_back(ahb_op(1'b0, read_write[i], 32'h0, OKAY));
      ahb_ops.push_back(ahb_op(1'b1, read_write[i], 32'h0, OKAY));
      ahb_ops.push_back(ahb_op(1'b0, read_write[i], 32'h0, OKAY));
      ahb_run();
      if (ahb_ops[1].read_data !== write_mask[i])
        fail($sformatf("register 0x%02h read 0x%08h right after writing all ones, expected 0x%08h",
                       read_write[i], ahb_ops[1].read_data, write_mask[i]));
      if (ahb_ops[3].read_data !== 32'h0)
        fail($sformatf("register 0x%02h read 0x%08h right after writing zero", read_write[i],
                       ahb_ops[3].read_data));
    end
    foreach (read_write[i])
      ahb_write(read_write[i], 32'h1111_1111 * (i + 1));
    foreach (read_write[i])
      ahb_check(read_write[i], 32'h1111_1111 * (i + 1), write_mask[i], "distinct pattern");

    // Control, status and read-only registers
    ahb_write(CTRL, 32'hFFFF_FFFE);
    ahb_check(CTRL, 32'h2, 32'hFFFF_FFFF, "after writing all but START");
    ahb_write(CTRL, 32'h0);
    ahb_check(CTRL, 32'h0, 32'hFFFF_FFFF, "after writing zero");
    ahb_write(STATUS, 32'hFFFF_FFFF);
    ahb_check(STATUS, 32'h0, 32'hFFFF_FFFF, "after writing all ones while idle");
    for (int i = 0; i < 4; i++) begin
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b1, 8'(JOB_CYCLES + 4 * i), 32'hFFFF_FFFF, OKAY));
      ahb_run();
    end
    ahb_check(JOB_CYCLES, 32'h0, 32'hFFFF_FFFF, "after a write");
    ahb_check(JOB_PRODUCTS, 32'h0, 32'hFFFF_FFFF, "after a write");
    ahb_check(JOB_OVERFLOWS, 32'h0, 32'hFFFF_FFFF, "after a write");
    ahb_check(VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "after a write");

    // Transfer size other than a word, IDLE, BUSY and unselected transfers
    for (int size = 0; size < 8; size++) begin
      ahb_op_t op;
      if (size == 2)
        continue;
      op      = ahb_op(1'b1, A_ROWS, 32'h00AB_CDEF, ERROR);
      op.size = 3'(size);
      ahb_ops.delete();
      ahb_ops.push_back(op);
      op.write = 1'b0;
      ahb_ops.push_back(op);
      ahb_run();
    end
    ahb_check(A_ROWS, 32'h1111_1111, write_mask[0], "after transfers of other sizes");
    begin
      ahb_op_t op;
      ahb_ops.delete();
      op       = ahb_op(1'b1, A_ROWS, 32'h0055_5555, OKAY);
      op.trans = IDLE;
      ahb_ops.push_back(op);
      op.trans = BUSY;
      ahb_ops.push_back(op);
      op.trans  = NONSEQ;
      op.select = 1'b0;
      ahb_ops.push_back(op);
      op       = ahb_op(1'b1, CTRL, 32'h1, OKAY);
      op.trans = IDLE;
      ahb_ops.push_back(op);
      ahb_run();
    end
    ahb_check(A_ROWS, 32'h1111_1111, write_mask[0], "after IDLE, BUSY and unselected transfers");
    ahb_check(STATUS, 32'h0, 32'hFFFF_FFFF, "after an IDLE transfer to CTRL");

    // Job with a configuration write in the cycle after START
    load_case("small");
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 11);
    poison_results();
    program_job();
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, CTRL, 32'h1, OKAY));
    ahb_ops.push_back(ahb_op(1'b1, A_TABLE_LO, 32'h000F_F000, ERROR));
    ahb_ops.push_back(ahb_op(1'b1, A_ROWS, 32'h0000_0001, ERROR));
    ahb_run();
    ahb_check(A_TABLE_LO, config_word[1], 32'hFFFF_FFFF, "after a refused write in the cycle after START");
    ahb_check(STATUS, STATUS_BUSY, 32'hFFFF_FFFF, "while the job runs");
    start_job(1'b0, ERROR);
    ahb_write(CTRL, 32'h0, OKAY, ONE_WAIT);
    clk_wait(300);
    ahb_write(A_ROWS, 32'h8);
    ahb_check(A_ROWS, 32'h8, 32'hFFFF_FFFF, "written during the job");
    if (irq !== 1'b0)
      fail("irq high before the job is done");
    wait_done(20000);
    hclk_wait(2);
    check_job(1'b0);
    ahb_write(CTRL, 32'h2);
    hclk_wait(2);
    if (irq !== 1'b1)
      fail("irq low with DONE and IRQ_EN set");
    reads_before = total_ar_count();
    clear_status();
    clk_wait(300);
    if (total_ar_count() != reads_before)
      fail("reads issued after the job, the refused START ran a job");

    // Next job takes the A_ROWS written during the last one
    poison_results();
    start_job(1'b1);
    wait_irq(20000);
    begin
      logic [31:0] status;
      ahb_read(STATUS, status);
      if (status !== STATUS_DONE)
        fail($sformatf("STATUS 0x%08h after the eight-row job, expected DONE only", status));
    end
    ahb_check(JOB_PRODUCTS, count_products(8), 32'hFFFF_FFFF, "of the eight-row job");
    for (int unsigned r = 8; r < config_word[0]; r++) begin
      logic [127:0] beat;
      beat = memory_read(r % 4, base_word(9) + r / 8);
      if (((r / 4) % 2 ? beat[127:64] : beat[63:0]) !== POISON[63:0])
        fail($sformatf("eight-row job wrote the C table entry of row %0d", r));
    end
    config_word[0] = 8;
    begin
      int unsigned index;
      index = 0;
      for (int unsigned r = 0; r < 8; r++)
        index += 1 + expect_word[index][63:32];
      config_word[19] = index;
      config_word[20] = index - 8;
    end
    check_results();
    clear_status();
  endtask

  // Lone 16-beat B bursts from each channel to PE 0, with no other traffic
  task automatic test_latency();
    watchdog_ns = 80000.0;
    memory_configure_all(64, 64, 1'b0, 1'b1, 0, 12);
    for (int unsigned k = 1; k <= 4; k++) begin
      generator_state  = k;
      generated_rows   = 1;
      generated_b_rows = 8;
      clear_generated();
      a_start.push_back(0);
      a_length.push_back(1);
      a_column.push_back(k);
      a_value.push_back(16'h3F80);
      for (int unsigned j = 0; j < 8; j++) begin
        if (j == k)
          add_random_row(1'b0, 48, 200);
        else
          add_random_row(1'b0, 0, 200);
      end
      layout_generated();
      run_job(5000);
    end

    // One-beat B rows from one channel at a time, with a latency that keeps more rows in flight than there
    // are B data IDs
    load_case("ids");
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 22);
    for (int c = 0; c < 4; c++)
      memory_set_data_delay(c, 300);
    run_job(60000);
    for (int c = 0; c < 4; c++) begin
      $display("%s: channel %0d, at most %0d B data IDs in use", test_name, c, memory_max_ids(c));
      if (memory_max_ids(c) != 61)
        fail($sformatf("channel %0d: at most %0d B data IDs in use, all 61 expected with rows waiting", c,
                       memory_max_ids(c)));
    end
  endtask

  task automatic test_random();
    watchdog_ns = 150000.0;

    generate_random(1, 24, 64, 96, 10, 16);
    layout_generated();
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 13);
    run_job(20000);

    generate_random(2, 20, 48, 128, 12, 20);
    layout_generated();
    memory_configure_all(64, 128, 1'b0, 1'b1, 40, 14);
    run_job(20000);

    generate_random(3, 16, 40, 64, 9, 24);
    layout_generated();
    memory_configure_all(64, 128, 1'b1, 1'b0, 0, 15);
    run_job(20000);

    load_case("small");
    memory_configure_all(64, 128, 1'b0, 1'b1, 10, 16);
    run_job(20000);

    load_case("small2");
    memory_configure_all(64, 128, 1'b1, 1'b1, 0, 17);
    memory_configure(2, 200, 260, 1'b0, 1'b1, 0, 99);
    run_job(20000);

    // Error responses: SLVERR on a write response, DECERR on a read beat
    generate_random(4, 12, 32, 64, 6, 12);
    layout_generated();
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 18);
    poison_results();
    g_memory[1].u_memory.bresp_error_at = 2;
    program_job();
    start_job(1'b1);
    wait_irq(20000);
    check_job(1'b1, 1'b1);
    ahb_write(STATUS, STATUS_BUS_ERROR);
    ahb_check(STATUS, STATUS_DONE, 32'hFFFF_FFFF, "after clearing BUS_ERROR alone");
    clear_status();

    poison_results();
    g_memory[2].u_memory.rresp_error_at = 12;
    start_job(1'b1);
    wait_irq(20000);
    check_job(1'b1, 1'b1);
    clear_status();
  endtask

  // Run slots, port stages and buffers at their limits
  task automatic test_slots();
    watchdog_ns = 250000.0;

    // Eight rows a lane held by slow B data, then a slow channel
    load_case("lane_full");
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 41);
    for (int c = 0; c < 4; c++)
      memory_set_data_delay(c, 300);
    run_job(40000);
    $display("%s: job of case %s took %0d cycles", test_name, case_name, last_write_response() - start_cycle);
    for (int c = 0; c < 4; c++)
      $display("%s: channel %0d, at most %0d B data IDs in use", test_name, c, memory_max_ids(c));
    memory_configure_all(64, 128, 1'b1, 1'b1, 0, 42);
    memory_configure(2, 400, 500, 1'b1, 1'b1, 0, 43);
    run_job(40000);
    $display("%s: job of case %s took %0d cycles", test_name, case_name, last_write_response() - start_cycle);

    // Slot blocks past slot 63
    load_case("wrap");
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 44);
    run_job(40000);
    $display("%s: job of case %s took %0d cycles", test_name, case_name, last_write_response() - start_cycle);
    for (int c = 0; c < 4; c++)
      $display("%s: channel %0d, at most %0d W beats in consecutive cycles", test_name, c,
               memory_max_w_streak(c));

    // B table entries of the first rows late on channel 3, then readies turned over every cycle and held for
    // long stretches
    load_case("late");
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 46);
    memory_set_table_delay(3, 600);
    run_job(40000);
    $display("%s: job of case %s took %0d cycles", test_name, case_name, last_write_response() - start_cycle);
    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 45);
    for (int c = 0; c < 4; c++)
      memory_set_toggle(c, 1'b1);
    run_job(60000);
    $display("%s: job of case %s took %0d cycles", test_name, case_name, last_write_response() - start_cycle);

    // Four channels feeding PE 0 at a short latency
    load_case("pressure");
    memory_configure_all(2, 6, 1'b0, 1'b1, 0, 47);
    run_job(40000);
    $display("%s: job of case %s took %0d cycles", test_name, case_name, last_write_response() - start_cycle);
    for (int c = 0; c < 4; c++)
      $display("%s: channel %0d, at most %0d read beats of B tables and data outstanding", test_name, c,
               memory_max_rob_beats(c));
  endtask

  // ---- Main ----
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cases=%s", cases_dir));
    reset_both();
    case (test_name)
      "workload":   test_workload();
      "order":      test_order();
      "long":       test_long();
      "empty":      test_empty();
      "special":    test_special();
      "fill":       test_fill();
      "core_reset": test_core_reset();
      "ahb_reset":  test_ahb_reset();
      "regs":       test_regs();
      "latency":    test_latency();
      "random":     test_random();
      "slots":      test_slots();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    clk_wait(20);
    finish_bench();
  end

endmodule
