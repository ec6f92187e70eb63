// ----------------------------------------------------------------------------
// ctrl_tb.sv  Unit testbench of the register block, crossing and link
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module ctrl_tb;

  localparam int          CORE_HALF    = 588;
  localparam int          AHB_HALF     = 1000;
  localparam int          STALE_DONE   = 3;
  localparam int          FIRST_DONE   = 13;
  localparam logic [31:0] VERSION      = 32'h5347_0100;

  localparam logic [7:0]  CTRL          = 8'h00;
  localparam logic [7:0]  STATUS        = 8'h04;
  localparam logic [7:0]  A_ROWS        = 8'h08;
  localparam logic [7:0]  JOB_CYCLES    = 8'h40;
  localparam logic [7:0]  JOB_PRODUCTS  = 8'h44;
  localparam logic [7:0]  JOB_OVERFLOWS = 8'h48;
  localparam logic [7:0]  VERSION_WORD  = 8'h4C;

  localparam logic        OKAY  = 1'b0;
  localparam logic        ERROR = 1'b1;

  // ---- Clocks ----
  // The AHB clock edges move by up to 40 ps at random, so the phase between
  // the clocks drifts over the whole period during a run.
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  int   jitter_enable = 1;

  always #(CORE_HALF) clk = ~clk;

  always begin
    #(AHB_HALF + (jitter_enable != 0 ? $signed($urandom_range(80)) - 40 : 0));
    hclk = ~hclk;
  end

  // ---- DUT signals ----
  logic          rst_n;
  logic          hresetn;
  logic          ahb_hsel;
  logic [7:0]    ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          irq;
  logic          start_request;
  logic          start_pending;
  logic          core_in_reset;
  logic          done_event;
  logic [31:0]   done_cycles;
  logic [31:0]   done_products;
  logic [23:0]   done_overflows;
  logic          done_bus_error;
  logic [23:0]   ahb_a_rows;
  logic [39:12]  ahb_base [6];
  logic          job_start;
  logic [23:0]   cfg_a_rows;
  logic [39:12]  cfg_base [6];
  logic          job_done;
  logic [31:0]   job_products;
  logic [23:0]   job_overflows;
  logic          job_bus_error;
  logic [287:0]  link_w_in;
  logic [287:0]  link_e_out;
  logic [287:0]  link_e_in;
  logic [287:0]  link_w_out;

  // ---- DUT ----
  ahb_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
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
    .cfg_a_table    (ahb_base[0]),
    .cfg_a_data     (ahb_base[1]),
    .cfg_b_table    (ahb_base[2]),
    .cfg_b_data     (ahb_base[3]),
    .cfg_c_table    (ahb_base[4]),
    .cfg_c_data     (ahb_base[5])
  );

  cfg_sync u_sync (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .clk            (clk),
    .rst_n          (rst_n),
    .start_request  (start_request),
    .start_pending  (start_pending),
    .core_in_reset  (core_in_reset),
    .done_event     (done_event),
    .done_cycles    (done_cycles),
    .done_products  (done_products),
    .done_overflows (done_overflows),
    .done_bus_error (done_bus_error),
    .ahb_a_rows     (ahb_a_rows),
    .ahb_a_table    (ahb_base[0]),
    .ahb_a_data     (ahb_base[1]),
    .ahb_b_table    (ahb_base[2]),
    .ahb_b_data     (ahb_base[3]),
    .ahb_c_table    (ahb_base[4]),
    .ahb_c_data     (ahb_base[5]),
    .job_start      (job_start),
    .cfg_a_rows     (cfg_a_rows),
    .cfg_a_table    (cfg_base[0]),
    .cfg_a_data     (cfg_base[1]),
    .cfg_b_table    (cfg_base[2]),
    .cfg_b_data     (cfg_base[3]),
    .cfg_c_table    (cfg_base[4]),
    .cfg_c_data     (cfg_base[5]),
    .job_done       (job_done),
    .job_products   (job_products),
    .job_overflows  (job_overflows),
    .job_bus_error  (job_bus_error)
  );

  link_pipe u_link (
    .clk        (clk),
    .link_w_in  (link_w_in),
    .link_e_out (link_e_out),
    .link_e_in  (link_e_in),
    .link_w_out (link_w_out)
  );

  // ---- Error count ----
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // ---- Configuration words ----
  function automatic logic [191:0] pack_config(input logic [23:0] rows, input logic [39:12] bases [6]);
    return {rows, bases[0], bases[1], bases[2], bases[3], bases[4], bases[5]};
  endfunction

  logic [191:0] ahb_config;
  logic [191:0] core_config;

  assign ahb_config  = {ahb_a_rows, ahb_base[0], ahb_base[1], ahb_base[2], ahb_base[3], ahb_base[4], ahb_base[5]};
  assign core_config = {cfg_a_rows, cfg_base[0], cfg_base[1], cfg_base[2], cfg_base[3], cfg_base[4], cfg_base[5]};

  // ---- AHB master ----
  // Runs a list of transfers back to back. After the first cycle of an ERROR
  // response the master either cancels the next transfer and presents it
  // again later, or keeps it, as AHB-Lite allows both.
  localparam int MAX_TRANSFERS = 64;

  logic [7:0]    list_address  [MAX_TRANSFERS];
  logic          list_write    [MAX_TRANSFERS];
  logic [31:0]   list_wdata    [MAX_TRANSFERS];
  logic [2:0]    list_size     [MAX_TRANSFERS];
  logic          list_resp     [MAX_TRANSFERS];
  logic [31:0]   list_rdata    [MAX_TRANSFERS];
  int            list_waits    [MAX_TRANSFERS];
  int            cancel_after_error = 1;

  task automatic bus_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_haddr  <= 8'd0;
    ahb_hwrite <= 1'b0;
    ahb_hsize  <= 3'd2;
    ahb_hwdata <= 32'd0;
  endtask

  task automatic present(input int index, input int data_index);
    if (index >= 0) begin
      ahb_hsel   <= 1'b1;
      ahb_htrans <= ($urandom_range(1) != 0) ? 2'd2 : 2'd3;
      ahb_haddr  <= list_address[index];
      ahb_hwrite <= list_write[index];
      ahb_hsize  <= list_size[index];
    end else begin
      ahb_hsel   <= $urandom_range(1) != 0;
      ahb_htrans <= 2'd0;
      ahb_haddr  <= 8'($urandom);
      ahb_hwrite <= $urandom_range(1) != 0;
      ahb_hsize  <= 3'd2;
    end
    ahb_hwdata <= (data_index >= 0 && list_write[data_index]) ? list_wdata[data_index] : 32'($urandom);
  endtask

  // Called just after a rising edge of hclk.
  task automatic run_list(input int count);
    int   address_index;
    int   data_index;
    int   next_index;
    int   finished;
    logic ready;
    logic response;
    logic [31:0] read_data;

    address_index = 0;
    data_index    = -1;
    next_index    = 1;
    finished      = 0;
    for (int i = 0; i < count; i++) begin
      list_waits[i] = 0;
    end
    present(address_index, data_index);
    while (finished < count) begin
      @(negedge hclk);
      ready     = ahb_hreadyout;
      response  = ahb_hresp;
      read_data = ahb_hrdata;
      @(posedge hclk);
      #50;
      if (ready) begin
        if (data_index >= 0) begin
          list_resp[data_index]  = response;
          list_rdata[data_index] = read_data;
          finished++;
        end
        data_index = address_index;
        if (next_index < count) begin
          address_index = next_index;
          next_index++;
        end else begin
          address_index = -1;
        end
      end else begin
        if (data_index >= 0 && !response) begin
          list_waits[data_index]++;
        end
        if (response && cancel_after_error != 0 && address_index >= 0) begin
          next_index    = address_index;
          address_index = -1;
        end
      end
      present(address_index, data_index);
    end
    bus_idle();
  endtask

  task automatic align_ahb();
    @(posedge hclk);
    #50;
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data, input logic expect_resp,
                           input string label);
    align_ahb();
    list_address[0] = address;
    list_write[0]   = 1'b1;
    list_wdata[0]   = data;
    list_size[0]    = 3'd2;
    run_list(1);
    check(list_resp[0] == expect_resp,
          $sformatf("%s: write 0x%02h got %s", label, address, list_resp[0] ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data, input logic expect_resp,
                          input string label);
    align_ahb();
    list_address[0] = address;
    list_write[0]   = 1'b0;
    list_wdata[0]   = 32'd0;
    list_size[0]    = 3'd2;
    run_list(1);
    data = list_rdata[0];
    check(list_resp[0] == expect_resp,
          $sformatf("%s: read 0x%02h got %s", label, address, list_resp[0] ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_expect(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    ahb_read(address, data, OKAY, label);
    check(data == expected, $sformatf("%s: 0x%02h read 0x%08h, expected 0x%08h", label, address, data, expected));
  endtask

  // ---- Register model ----
  function automatic logic [31:0] written_value(input logic [7:0] address, input logic [31:0] data);
    if (address == CTRL) begin
      return {30'd0, data[1], 1'b0};
    end else if (address == A_ROWS) begin
      return {8'd0, data[23:0]};
    end else if (address >= 8'h10 && address <= 8'h3C && address[2] == 1'b0) begin
      return {data[31:12], 12'd0};
    end else if (address >= 8'h10 && address <= 8'h3C) begin
      return {24'd0, data[7:0]};
    end
    return 32'd0;
  endfunction

  function automatic logic [7:0] base_address(input int index, input bit high);
    return 8'(16 + 8 * index + (high ? 4 : 0));
  endfunction

  // Writes a random configuration and returns it.
  task automatic write_config(output logic [191:0] config_word);
    logic [23:0]  rows;
    logic [39:12] bases [6];
    rows = 24'($urandom);
    ahb_write(A_ROWS, {8'($urandom), rows}, OKAY, "config rows");
    for (int b = 0; b < 6; b++) begin
      logic [31:0] low;
      logic [31:0] high;
      low  = $urandom;
      high = $urandom;
      ahb_write(base_address(b, 1'b0), low, OKAY, "config base low");
      ahb_write(base_address(b, 1'b1), high, OKAY, "config base high");
      bases[b] = {high[7:0], low[31:12]};
    end
    config_word = pack_config(rows, bases);
  endtask

  // ---- Core model ----
  // A job ends job_length core cycles after job_start is seen. job_done stays
  // high from the previous job for STALE_DONE cycles after the next job_start,
  // as the done level of the PEs does.
  int          job_length    = 40;
  int          core_cycle    = 0;
  int          jobs_started  = 0;
  int          jobs_finished = 0;
  int          job_seen_at;
  int          job_remaining;
  int          stale_left;
  logic        core_running  = 1'b0;
  logic [31:0] expected_cycles;
  logic [31:0] expected_products;
  logic [23:0] expected_overflows;
  logic        expected_bus_error;
  int          force_overflow  = -1;
  int          force_bus_error = -1;

  always @(posedge clk) begin
    core_cycle++;
    if (!rst_n) begin
      job_done     <= 1'b0;
      core_running <= 1'b0;
      stale_left   = 0;
    end else begin
      if (stale_left > 0) begin
        stale_left--;
        if (stale_left == 0) begin
          job_done <= 1'b0;
        end
      end
      if (job_start) begin
        jobs_started++;
        job_seen_at   = core_cycle;
        job_remaining = job_length;
        core_running  <= 1'b1;
        stale_left    = STALE_DONE;
      end else if (core_running) begin
        job_remaining--;
        if (job_remaining <= 0) begin
          logic [31:0] products;
          logic [23:0] overflows;
          logic        bus_error;
          int          sampled_at;
          products  = $urandom;
          overflows = (force_overflow >= 0) ? 24'(force_overflow) : (($urandom_range(3) == 0) ? 24'($urandom) : 24'd0);
          bus_error = (force_bus_error >= 0) ? force_bus_error[0] : ($urandom_range(3) == 0);
          job_done      <= 1'b1;
          job_products  <= products;
          job_overflows <= overflows;
          job_bus_error <= bus_error;
          core_running  <= 1'b0;
          stale_left    = 0;
          // The capture was five edges before job_start is seen here, and
          // job_done is sampled on the next edge, or later if still blanked.
          sampled_at = core_cycle + 1 - (job_seen_at - 5);
          expected_cycles    = 32'((sampled_at < FIRST_DONE) ? FIRST_DONE : sampled_at);
          expected_products  = products;
          expected_overflows = overflows;
          expected_bus_error = bus_error;
          jobs_finished++;
        end
      end
    end
  end

  // ---- Start checks ----
  // A start token comes with each start request and withdrawn by an AHB
  // reset or when the AHB side sees the core in reset. A capture must hold a
  // live token, and the job it starts must run on that token's configuration.
  logic         token_valid      = 1'b0;
  logic [191:0] token_config;
  logic         captured_valid   = 1'b0;
  logic [191:0] captured_config;
  int           tokens_given    = 0;
  int           captures         = 0;
  int           confirms_dropped = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      token_valid <= 1'b0;
    end else if (start_request) begin
      token_valid  <= 1'b1;
      token_config <= ahb_config;
      tokens_given++;
    end else if (core_in_reset) begin
      token_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && u_sync.start_capture) begin
      captures++;
      captured_valid  <= token_valid;
      captured_config <= token_config;
      check(ahb_config == token_config || !token_valid, "configuration changed between start and capture");
    end
    if (rst_n && u_sync.state == 3'd1 && u_sync.ahb_reset_sync) begin
      confirms_dropped++;
    end
    if (rst_n && job_start) begin
      check(captured_valid, "job started without a live start request");
      check(core_config == captured_config, "job started on a configuration other than its start's");
      captured_valid <= 1'b0;
    end
  end

  // ---- Done checks ----
  int   done_events   = 0;
  int   delivered_job = -1;
  int   ahb_epoch     = 0;
  int   delivered_epoch = -1;
  logic done_collision = 1'b0;
  int   collisions     = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_epoch++;
    end else if (done_event) begin
      done_events++;
      check(jobs_finished > 0, "done report with no finished job");
      check(done_cycles == expected_cycles,
            $sformatf("done cycles %0d, expected %0d", done_cycles, expected_cycles));
      check(done_products == expected_products, "done products differ");
      check(done_overflows == expected_overflows, "done overflows differ");
      check(done_bus_error == expected_bus_error, "done bus error differs");
      check(!(delivered_job == jobs_finished && delivered_epoch == ahb_epoch),
            "done report delivered twice without an AHB reset");
      delivered_job   = jobs_finished;
      delivered_epoch = ahb_epoch;
      done_collision  <= u_regs.write_now && u_regs.data_word == 5'd1 && ahb_hwdata[1];
    end else begin
      done_collision <= 1'b0;
    end
    if (hresetn && done_collision) begin
      collisions++;
      check(u_regs.done, "DONE clear won over a done report in the same cycle");
    end
  end

  // ---- Delivery tracking ----
  int acked_job      = -1;
  int acked_at_reset = -1;

  always @(posedge hclk) begin
    if (hresetn && u_sync.done_capture) begin
      acked_job = jobs_finished;
    end
  end

  // ---- Bus response checks ----
  logic previous_error_first = 1'b0;

  always @(negedge hclk) begin
    if (hresetn) begin
      if (previous_error_first) begin
        check(ahb_hresp && ahb_hreadyout, "ERROR response not completed in its second cycle");
      end else if (ahb_hresp) begin
        check(!ahb_hreadyout, "ERROR response without its first cycle");
      end
      previous_error_first <= ahb_hresp && !ahb_hreadyout;
    end else begin
      previous_error_first <= 1'b0;
      check(ahb_hreadyout && !ahb_hresp, "bus not ready during reset");
    end
  end

  // ---- Link checks ----
  logic [287:0] east_history [2];
  logic [287:0] west_history [2];
  int           link_checks = 0;
  int           link_pattern = 0;

  always @(posedge clk) begin
    if (core_cycle > 4) begin
      check(link_e_out == east_history[1], "eastbound link not delayed by exactly two cycles");
      check(link_w_out == west_history[1], "westbound link not delayed by exactly two cycles");
      link_checks++;
    end
    east_history[1] <= east_history[0];
    east_history[0] <= link_w_in;
    west_history[1] <= west_history[0];
    west_history[0] <= link_e_in;
    if (link_pattern < 288) begin
      link_w_in <= 288'd1 << link_pattern;
      link_e_in <= ~(288'd1 << link_pattern);
    end else begin
      for (int w = 0; w < 9; w++) begin
        link_w_in[32 * w +: 32] <= $urandom;
        link_e_in[32 * w +: 32] <= $urandom;
      end
    end
    link_pattern++;
  end

  // ---- Resets ----
  task automatic pulse_core_reset(input int cycles);
    @(posedge clk);
    #20;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #20;
    rst_n = 1'b1;
  endtask

  // Leaves the AHB clock just after the first edge with hresetn high.
  task automatic pulse_ahb_reset(input int cycles);
    @(posedge hclk);
    #50;
    hresetn        = 1'b0;
    acked_at_reset = acked_job;
    bus_idle();
    repeat (cycles) @(posedge hclk);
    #50;
    hresetn = 1'b1;
  endtask

  // ---- Job steps ----
  task automatic wait_ahb(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_done(input int limit, input string label);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      ahb_read(STATUS, status, OKAY, label);
      polls++;
    end while (!status[1] && polls < limit);
    check(status[1], $sformatf("%s: DONE not set", label));
  endtask

  task automatic check_job_registers(input string label);
    ahb_expect(JOB_CYCLES, expected_cycles, label);
    ahb_expect(JOB_PRODUCTS, expected_products, label);
    ahb_expect(JOB_OVERFLOWS, {8'd0, expected_overflows}, label);
  endtask

  task automatic run_job(input string label);
    logic [191:0] config_word;
    logic [31:0]  status;
    int           started;
    started = jobs_started;
    write_config(config_word);
    ahb_write(CTRL, 32'h1, OKAY, label);
    ahb_read(STATUS, status, OKAY, label);
    check(status[0], $sformatf("%s: BUSY not set after START", label));
    wait_done(400, label);
    check(jobs_started == started + 1, $sformatf("%s: %0d jobs started", label, jobs_started - started));
    check(core_config == config_word, $sformatf("%s: captured configuration differs", label));
    ahb_read(STATUS, status, OKAY, label);
    check(!status[0], $sformatf("%s: BUSY still set after DONE", label));
    check(status[2] == (expected_overflows != 0), $sformatf("%s: OVERFLOW wrong", label));
    check(status[3] == expected_bus_error, $sformatf("%s: BUS_ERROR wrong", label));
    check_job_registers(label);
    ahb_write(STATUS, 32'hE, OKAY, label);
    ahb_expect(STATUS, 32'h0, label);
  endtask

  // ---- Tests ----
  task automatic test_reset_values();
    logic [31:0] data;
    ahb_expect(CTRL, 32'h0, "reset value");
    ahb_expect(STATUS, 32'h0, "reset value");
    ahb_expect(A_ROWS, 32'h0, "reset value");
    for (int b = 0; b < 6; b++) begin
      ahb_expect(base_address(b, 1'b0), 32'h0, "reset value");
      ahb_expect(base_address(b, 1'b1), 32'h0, "reset value");
    end
    ahb_expect(JOB_CYCLES, 32'h0, "reset value");
    ahb_expect(JOB_PRODUCTS, 32'h0, "reset value");
    ahb_expect(JOB_OVERFLOWS, 32'h0, "reset value");
    ahb_expect(VERSION_WORD, VERSION, "reset value");
    check(!irq, "irq set after reset");

    // unmapped, unaligned and not a word
    ahb_read(8'h0C, data, ERROR, "unmapped");
    ahb_write(8'h0C, 32'hFFFF_FFFF, ERROR, "unmapped");
    ahb_read(8'h50, data, ERROR, "unmapped");
    ahb_read(8'hFC, data, ERROR, "unmapped");
    ahb_write(8'h81, 32'h1, ERROR, "unmapped");
    ahb_read(8'h09, data, ERROR, "unaligned");
    ahb_write(8'h0A, 32'h1, ERROR, "unaligned");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        align_ahb();
        list_address[0] = A_ROWS;
        list_write[0]   = 1'b1;
        list_wdata[0]   = 32'h00AB_CDEF;
        list_size[0]    = 3'(size);
        list_address[1] = CTRL;
        list_write[1]   = 1'b0;
        list_size[1]    = 3'(size);
        run_list(2);
        check(list_resp[0] == ERROR && list_resp[1] == ERROR, $sformatf("hsize %0d not refused", size));
      end
    end
    ahb_expect(A_ROWS, 32'h0, "refused write had an effect");
  endtask

  task automatic test_access();
    logic [7:0] writable [14];
    writable[0] = CTRL;
    writable[1] = A_ROWS;
    for (int b = 0; b < 6; b++) begin
      writable[2 + 2 * b] = base_address(b, 1'b0);
      writable[3 + 2 * b] = base_address(b, 1'b1);
    end

    // every register, all ones then all zeros, each write read back at once
    foreach (writable[i]) begin
      for (int pattern = 0; pattern < 3; pattern++) begin
        logic [31:0] value;
        value = (pattern == 0) ? 32'hFFFF_FFFE : (pattern == 1) ? 32'h0 : ($urandom & 32'hFFFF_FFFE);
        align_ahb();
        list_address[0] = writable[i];
        list_write[0]   = 1'b1;
        list_wdata[0]   = value;
        list_size[0]    = 3'd2;
        list_address[1] = writable[i];
        list_write[1]   = 1'b0;
        list_size[1]    = 3'd2;
        list_address[2] = writable[i];
        list_write[2]   = 1'b0;
        list_size[2]    = 3'd2;
        run_list(3);
        check(list_resp[0] == OKAY && list_resp[1] == OKAY, "write then read refused");
        check(list_rdata[1] == written_value(writable[i], value),
              $sformatf("read after write of 0x%02h returned 0x%08h, expected 0x%08h",
                        writable[i], list_rdata[1], written_value(writable[i], value)));
        check(list_rdata[2] == list_rdata[1], "second read differs from first");
        check(list_waits[0] == 0 && list_waits[1] == 0, "wait state on an ordinary transfer");
      end
    end

    // read-only registers ignore writes
    ahb_write(STATUS, 32'hFFFF_FFFF, OKAY, "read-only");
    ahb_expect(STATUS, 32'h0, "read-only");
    ahb_write(JOB_CYCLES, 32'hFFFF_FFFF, OKAY, "read-only");
    ahb_write(JOB_PRODUCTS, 32'hFFFF_FFFF, OKAY, "read-only");
    ahb_write(JOB_OVERFLOWS, 32'hFFFF_FFFF, OKAY, "read-only");
    ahb_write(VERSION_WORD, 32'h0, OKAY, "read-only");
    ahb_expect(JOB_CYCLES, 32'h0, "read-only");
    ahb_expect(JOB_PRODUCTS, 32'h0, "read-only");
    ahb_expect(JOB_OVERFLOWS, 32'h0, "read-only");
    ahb_expect(VERSION_WORD, VERSION, "read-only");

    // writes to different registers back to back, then reads back to back
    align_ahb();
    for (int i = 0; i < 14; i++) begin
      list_address[i]      = writable[i];
      list_write[i]        = 1'b1;
      list_wdata[i]        = $urandom & 32'hFFFF_FFFE;
      list_size[i]         = 3'd2;
      list_address[14 + i] = writable[i];
      list_write[14 + i]   = 1'b0;
      list_size[14 + i]    = 3'd2;
    end
    run_list(28);
    for (int i = 0; i < 14; i++) begin
      check(list_rdata[14 + i] == written_value(writable[i], list_wdata[i]),
            $sformatf("back-to-back readback of 0x%02h", writable[i]));
    end
    ahb_write(CTRL, 32'h0, OKAY, "clear IRQ_EN");
  endtask

  task automatic test_jobs();
    job_length = 40;
    run_job("job");
    job_length = 2;
    run_job("short job");
    job_length = 150;
    force_overflow  = 5;
    force_bus_error = 1;
    run_job("job with overflow and bus error");
    force_overflow  = -1;
    force_bus_error = -1;

    // irq follows DONE and IRQ_EN
    begin
      logic [191:0] config_word;
      job_length = 30;
      ahb_write(CTRL, 32'h2, OKAY, "irq");
      write_config(config_word);
      ahb_write(CTRL, 32'h3, OKAY, "irq");
      check(!irq, "irq before DONE");
      wait_done(200, "irq");
      check(irq, "irq not set with DONE and IRQ_EN");
      ahb_write(CTRL, 32'h0, OKAY, "irq");
      wait_ahb(1);
      check(!irq, "irq still set without IRQ_EN");
      ahb_write(CTRL, 32'h2, OKAY, "irq");
      wait_ahb(1);
      check(irq, "irq not set again");
      ahb_write(STATUS, 32'h2, OKAY, "irq");
      wait_ahb(1);
      check(!irq, "irq still set after DONE cleared");
      ahb_write(CTRL, 32'h0, OKAY, "irq");
    end
  endtask

  task automatic test_start_collisions();
    logic [191:0] config_word;
    logic [191:0] next_config;
    logic [31:0]  status;
    int           finished;

    // a configuration write right after START, and during the pending start
    job_length = 400;
    write_config(config_word);
    align_ahb();
    list_address[0] = CTRL;
    list_write[0]   = 1'b1;
    list_wdata[0]   = 32'h1;
    list_size[0]    = 3'd2;
    list_address[1] = A_ROWS;
    list_write[1]   = 1'b1;
    list_wdata[1]   = 32'h0012_3456;
    list_size[1]    = 3'd2;
    list_address[2] = base_address(2, 1'b0);
    list_write[2]   = 1'b1;
    list_wdata[2]   = 32'hFFFF_F000;
    list_size[2]    = 3'd2;
    list_address[3] = CTRL;
    list_write[3]   = 1'b1;
    list_wdata[3]   = 32'h1;
    list_size[3]    = 3'd2;
    list_address[4] = CTRL;
    list_write[4]   = 1'b1;
    list_wdata[4]   = 32'h2;
    list_size[4]    = 3'd2;
    list_address[5] = A_ROWS;
    list_write[5]   = 1'b0;
    list_size[5]    = 3'd2;
    run_list(6);
    check(list_resp[0] == OKAY, "START refused");
    check(list_resp[1] == ERROR, "A_ROWS write after START not refused");
    check(list_resp[2] == ERROR, "base write after START not refused");
    check(list_resp[3] == ERROR, "START while BUSY not refused");
    check(list_waits[3] == 1, "refused START without its wait state");
    check(list_resp[4] == OKAY, "IRQ_EN write while BUSY refused");
    check(list_rdata[5] == {8'd0, config_word[191:168]}, "refused A_ROWS write had an effect");
    ahb_expect(CTRL, 32'h2, "IRQ_EN while BUSY");
    ahb_write(CTRL, 32'h0, OKAY, "IRQ_EN while BUSY");

    // after the capture the configuration may change for the next job
    wait_ahb(20);
    check(!start_pending, "start still pending");
    write_config(next_config);
    check(core_config == config_word, "running job's configuration changed");
    ahb_read(STATUS, status, OKAY, "busy");
    check(status[0], "BUSY not set during the job");
    wait_done(400, "collision job");
    check_job_registers("collision job");

    // DONE cleared by a write in the cycle in which the done report arrives
    job_length = 30;
    ahb_write(STATUS, 32'hE, OKAY, "collision");
    finished = jobs_finished;
    ahb_write(CTRL, 32'h1, OKAY, "collision");
    wait (jobs_finished == finished + 1);
    align_ahb();
    for (int i = 0; i < MAX_TRANSFERS; i++) begin
      list_address[i] = STATUS;
      list_write[i]   = 1'b1;
      list_wdata[i]   = 32'h2;
      list_size[i]    = 3'd2;
    end
    run_list(MAX_TRANSFERS);
    check(collisions > 0, "no write met the done report");
    ahb_write(STATUS, 32'hE, OKAY, "collision");
  endtask

  task automatic test_core_reset();
    logic [31:0]  status;
    logic [191:0] config_word;
    int           started;
    int           saw_core_reset;

    // held core reset: START refused, configuration and IRQ_EN written
    @(posedge clk);
    #20;
    rst_n = 1'b0;
    wait_ahb(8);
    ahb_read(STATUS, status, OKAY, "core reset");
    check(status[4] && !status[0], "STATUS not CORE_RESET alone during core reset");
    ahb_write(CTRL, 32'h1, ERROR, "START during core reset");
    ahb_write(CTRL, 32'h2, OKAY, "IRQ_EN during core reset");
    ahb_write(A_ROWS, 32'h77, OKAY, "A_ROWS during core reset");
    ahb_expect(A_ROWS, 32'h77, "A_ROWS during core reset");
    ahb_expect(CTRL, 32'h2, "IRQ_EN during core reset");
    ahb_write(CTRL, 32'h0, OKAY, "IRQ_EN during core reset");
    @(posedge clk);
    #20;
    rst_n = 1'b1;
    wait_ahb(10);
    ahb_expect(STATUS, 32'h0, "after core reset");
    job_length = 30;
    run_job("job after core reset");

    // core reset of one cycle during a job
    job_length = 300;
    write_config(config_word);
    ahb_write(CTRL, 32'h1, OKAY, "core reset in job");
    wait (job_start === 1'b1);
    repeat (50) @(posedge clk);
    started = jobs_started;
    fork
      pulse_core_reset(1);
      begin
        saw_core_reset = 0;
        for (int i = 0; i < 12; i++) begin
          ahb_read(STATUS, status, OKAY, "core reset in job");
          if (status[4]) begin
            saw_core_reset++;
            check(!status[0], "BUSY set while CORE_RESET reads 1");
          end
        end
      end
    join
    check(saw_core_reset > 0, "CORE_RESET never read 1 after a one-cycle core reset");
    wait_ahb(400);
    ahb_read(STATUS, status, OKAY, "core reset in job");
    check(status == 32'h0, $sformatf("STATUS 0x%08h after a core reset in a job", status));
    check(jobs_started == started, "job restarted after core reset");
    job_length = 30;
    run_job("job after core reset in job");

    // core reset of one cycle at each offset after START, pending or running
    for (int offset = 0; offset < 14; offset++) begin
      job_length = 60;
      write_config(config_word);
      ahb_write(CTRL, 32'h1, OKAY, "core reset near START");
      repeat (offset) @(posedge clk);
      pulse_core_reset(1);
      wait_ahb(100);
      ahb_read(STATUS, status, OKAY, "core reset near START");
      check(!status[0] && !status[1], $sformatf("offset %0d: STATUS 0x%08h", offset, status));
      ahb_write(STATUS, 32'hE, OKAY, "core reset near START");
      job_length = 20;
      run_job("job after core reset near START");
    end
  endtask

  // Two one-cycle core resets close together under a stream of START writes,
  // so that a start is accepted between them at every spacing.
  task automatic test_double_core_reset();
    for (int gap = 2; gap < 48; gap++) begin
      job_length = 200;
      fork
        begin
          pulse_core_reset(1);
          repeat (gap) @(posedge clk);
          pulse_core_reset(1);
        end
        begin
          align_ahb();
          for (int i = 0; i < 16; i++) begin
            list_address[i] = CTRL;
            list_write[i]   = 1'b1;
            list_wdata[i]   = 32'h1;
            list_size[i]    = 3'd2;
          end
          run_list(16);
        end
      join
      wait_ahb(300);
      ahb_write(STATUS, 32'hE, OKAY, "double core reset");
      pulse_core_reset(1);
      wait_ahb(20);
    end
    job_length = 30;
    run_job("job after double core resets");
  endtask

  task automatic test_ahb_reset();
    logic [191:0] config_word;
    logic [191:0] next_config;
    logic [31:0]  status;
    int           started;
    int           reports;

    // AHB reset of one cycle during a job, a write in the first cycle after it
    job_length = 200;
    write_config(config_word);
    ahb_write(CTRL, 32'h3, OKAY, "AHB reset in job");
    wait (job_start === 1'b1);
    repeat (40) @(posedge clk);
    @(posedge hclk);
    #50;
    hresetn = 1'b0;
    @(posedge hclk);
    #50;
    hresetn = 1'b1;
    list_address[0] = A_ROWS;
    list_write[0]   = 1'b1;
    list_wdata[0]   = 32'h00AB_CDEF;
    list_size[0]    = 3'd2;
    list_address[1] = A_ROWS;
    list_write[1]   = 1'b0;
    list_size[1]    = 3'd2;
    list_address[2] = CTRL;
    list_write[2]   = 1'b0;
    list_size[2]    = 3'd2;
    list_address[3] = STATUS;
    list_write[3]   = 1'b0;
    list_size[3]    = 3'd2;
    run_list(4);
    check(list_resp[0] == OKAY && list_rdata[1] == 32'h00AB_CDEF, "write in the first cycle after hresetn lost");
    check(list_rdata[2] == 32'h0, "CTRL not reset by hresetn");
    check(list_rdata[3][3:0] == 4'h0, "STATUS not reset by hresetn");
    ahb_expect(base_address(3, 1'b0), 32'h0, "base not reset by hresetn");
    ahb_expect(JOB_CYCLES, 32'h0, "JOB_CYCLES not reset by hresetn");
    check(core_config == config_word, "running job's configuration changed by hresetn");
    wait_done(400, "done after AHB reset");
    check_job_registers("done after AHB reset");
    ahb_write(STATUS, 32'hE, OKAY, "AHB reset in job");
    job_length = 30;
    run_job("job after AHB reset");

    // a start written in the first cycle after hresetn
    job_length = 30;
    pulse_ahb_reset(1);
    list_address[0] = CTRL;
    list_write[0]   = 1'b1;
    list_wdata[0]   = 32'h1;
    list_size[0]    = 3'd2;
    run_list(1);
    check(list_resp[0] == OKAY, "START in the first cycle after hresetn refused");
    wait_done(400, "START after hresetn");
    check(core_config == 192'd0, "START after hresetn did not use the reset configuration");
    ahb_write(STATUS, 32'hE, OKAY, "START after hresetn");

    // a new start waits for the running job, which an AHB reset orphaned
    job_length = 300;
    write_config(config_word);
    ahb_write(CTRL, 32'h1, OKAY, "start behind orphan");
    wait (job_start === 1'b1);
    pulse_ahb_reset(1);
    started = jobs_started;
    write_config(next_config);
    ahb_write(CTRL, 32'h1, OKAY, "start behind orphan");
    wait_ahb(20);
    check(start_pending, "start not pending behind the running job");
    ahb_write(A_ROWS, 32'h1, ERROR, "configuration while start pending");

    // core reset cancels the pending start
    pulse_core_reset(1);
    wait_ahb(30);
    ahb_read(STATUS, status, OKAY, "pending start cancelled");
    check(!status[0] && !start_pending, "pending start not cancelled by core reset");
    wait_ahb(400);
    check(jobs_started == started, "cancelled start ran");
    ahb_write(A_ROWS, 32'h1, OKAY, "configuration after cancel");
    ahb_write(STATUS, 32'hE, OKAY, "pending start cancelled");
    job_length = 30;
    run_job("job after cancelled start");

    // start pending behind an orphan, then delivered in order
    job_length = 200;
    write_config(config_word);
    ahb_write(CTRL, 32'h1, OKAY, "queued start");
    wait (job_start === 1'b1);
    pulse_ahb_reset(1);
    started = jobs_started;
    job_length = 40;
    write_config(next_config);
    ahb_write(CTRL, 32'h1, OKAY, "queued start");
    reports = done_events;
    wait (jobs_started == started + 1);
    check(core_config == next_config, "queued start used the wrong configuration");
    check(done_events == reports + 1, "orphan job not reported before the queued job");
    ahb_read(STATUS, status, OKAY, "queued start");
    check(status[0] && status[1], "BUSY and DONE not both set while the queued job runs");
    wait (done_events == reports + 2);
    wait_ahb(2);
    ahb_read(STATUS, status, OKAY, "queued start");
    check(!status[0] && status[1], "BUSY set or DONE clear after the queued job");
    check_job_registers("queued start");
    ahb_write(STATUS, 32'hE, OKAY, "queued start");

    // AHB reset of one cycle at each offset after START, around the capture
    for (int offset = 0; offset < 24; offset++) begin
      job_length = 30;
      write_config(config_word);
      ahb_write(CTRL, 32'h1, OKAY, "AHB reset near START");
      repeat (offset / 2) @(posedge clk);
      if (offset % 2 != 0) begin
        #(CORE_HALF);
      end
      @(posedge hclk);
      #(offset * 83 % 1000);
      hresetn        = 1'b0;
      acked_at_reset = acked_job;
      @(posedge hclk);
      #50;
      hresetn = 1'b1;
      wait_ahb(100);
      ahb_write(STATUS, 32'hE, OKAY, "AHB reset near START");
      run_job("job after AHB reset near START");
    end

    // AHB reset of one cycle at each offset around the done report
    for (int offset = 0; offset < 16; offset++) begin
      int finished;
      job_length = 40;
      write_config(config_word);
      finished = jobs_finished;
      ahb_write(CTRL, 32'h1, OKAY, "AHB reset near done");
      wait (jobs_finished == finished + 1);
      repeat (offset) @(posedge clk);
      pulse_ahb_reset(1);
      wait_ahb(60);
      ahb_read(STATUS, status, OKAY, "AHB reset near done");
      check(status[1] || acked_at_reset == jobs_finished,
            $sformatf("offset %0d: done report lost over AHB reset", offset));
      check(status[1] || offset > 0, "done report lost over an AHB reset as the job finished");
      ahb_write(STATUS, 32'hE, OKAY, "AHB reset near done");
    end
    job_length = 30;
    run_job("job after AHB reset near done");
  endtask

  // Resets of either domain at random times under random traffic, then a
  // check that clean jobs still run.
  task automatic test_random(input int rounds);
    logic [31:0]  status;
    bit           stop;
    stop = 0;
    fork
      begin
        while (!stop) begin
          repeat ($urandom_range(400, 40)) @(posedge clk);
          if (!stop) begin
            pulse_core_reset($urandom_range(3, 1));
          end
        end
      end
      begin
        for (int round = 0; round < rounds; round++) begin
          int action;
          action     = $urandom_range(9);
          job_length = $urandom_range(80, 1);
          case (action)
            0, 1, 2: begin
              align_ahb();
              for (int i = 0; i < 13; i++) begin
                list_address[i] = (i == 0) ? A_ROWS : base_address((i - 1) / 2, ((i - 1) % 2) != 0);
                list_write[i]   = 1'b1;
                list_wdata[i]   = $urandom;
                list_size[i]    = 3'd2;
              end
              list_address[13] = CTRL;
              list_write[13]   = 1'b1;
              list_wdata[13]   = {30'd0, 1'($urandom), 1'b1};
              list_size[13]    = 3'd2;
              run_list(14);
            end
            3, 4, 5: begin
              ahb_read(STATUS, status, OKAY, "random");
              if (status[1]) begin
                ahb_write(STATUS, 32'hE, OKAY, "random");
              end
            end
            6: begin
              pulse_ahb_reset($urandom_range(2, 1));
            end
            7: begin
              align_ahb();
              for (int i = 0; i < 8; i++) begin
                list_address[i] = 8'($urandom_range(20) * 4);
                list_write[i]   = $urandom_range(1) != 0;
                list_wdata[i]   = $urandom;
                list_size[i]    = ($urandom_range(7) == 0) ? 3'd1 : 3'd2;
              end
              run_list(8);
            end
            default: begin
              wait_ahb($urandom_range(150, 1));
            end
          endcase
        end
        stop = 1;
      end
    join
    wait_ahb(600);
    job_length = 30;
    ahb_write(STATUS, 32'hE, OKAY, "after random resets");
    run_job("job after random resets");
    run_job("second job after random resets");
  endtask

  // ---- Sequence ----
  initial begin
    int    seed;
    int    rounds;
    string name;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 300;
    end
    if ($test$plusargs("nojitter")) begin
      jitter_enable = 0;
    end
    if (!$value$plusargs("test=%s", name)) begin
      name = "all";
    end
    job_done      = 1'b0;
    job_products  = 32'd0;
    job_overflows = 24'd0;
    job_bus_error = 1'b0;
    link_w_in     = 288'd0;
    link_e_in     = 288'd0;
    rst_n         = 1'b0;
    hresetn       = 1'b0;
    bus_idle();
    repeat (6) @(posedge hclk);
    #50;
    hresetn = 1'b1;
    @(posedge clk);
    #20;
    rst_n = 1'b1;
    wait_ahb(10);

    if (name == "all" || name == "registers") begin
      test_reset_values();
      test_access();
    end
    if (name == "all" || name == "jobs") begin
      test_jobs();
      test_start_collisions();
    end
    if (name == "all" || name == "core_reset") begin
      test_core_reset();
      test_double_core_reset();
    end
    if (name == "all" || name == "ahb_reset") begin
      test_ahb_reset();
    end
    if (name == "all" || name == "random") begin
      test_random(rounds);
    end

    check(link_checks > 1000, "link checked too few cycles");
    $display("SUMMARY test=%s jobs=%0d done_reports=%0d tokens=%0d captures=%0d dropped=%0d collisions=%0d link_checks=%0d",
             name, jobs_started, done_events, tokens_given, captures, confirms_dropped, collisions, link_checks);
    if (errors == 0) begin
      $display("PASS ctrl_tb");
    end else begin
      $display("FAIL ctrl_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL ctrl_tb: timeout");
    $finish;
  end

endmodule
