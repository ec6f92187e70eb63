// ----------------------------------------------------------------------------
// ahb_regs.sv  AHB-Lite configuration and status registers
// ----------------------------------------------------------------------------

module ahb_regs (
  input  logic          hclk,
  input  logic          hresetn,

  // ---- AHB-Lite subordinate ----
  input  logic          ahb_hsel,
  input  logic [7:0]    ahb_haddr,
  // NONSEQ and SEQ both start a transfer, so bit 0 is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  output logic          irq,

  // ---- Handshake side ----
  output logic          start_request,
  input  logic          start_pending,
  input  logic          core_in_reset,
  input  logic          done_event,
  input  logic [31:0]   done_cycles,
  input  logic [31:0]   done_products,
  input  logic [23:0]   done_overflows,
  input  logic          done_bus_error,

  // ---- Configuration ----
  output logic [23:0]   cfg_a_rows,
  output logic [39:12]  cfg_a_table,
  output logic [39:12]  cfg_a_data,
  output logic [39:12]  cfg_b_table,
  output logic [39:12]  cfg_b_data,
  output logic [39:12]  cfg_c_table,
  output logic [39:12]  cfg_c_data
);

  // Checks start once the domain's reset has been low at three edges in a
  // row: after a random start one copy of the reset can be low at the first
  // edges alone, before the pin's reset has reached the other copies. The
  // flags are read only by the assertions, so synthesis leaves no register
  // for them.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_edges = 2'd0;
  logic       checks_on   = 1'b0;
  always_ff @(posedge hclk) begin
    reset_edges <= {reset_edges[0], !hresetn};
    if (!hresetn && reset_edges == 2'b11) checks_on <= 1'b1;
  end
  /* verilator lint_on PROCASSINIT */

  localparam logic [4:0]  WORD_CTRL    = 5'd0;
  localparam logic [4:0]  WORD_STATUS  = 5'd1;
  localparam logic [4:0]  WORD_A_ROWS  = 5'd2;
  localparam logic [5:0]  WORD_LAST    = 6'd19;
  localparam logic [31:0] VERSION      = 32'h5347_0100;
  localparam int          BASES        = 6;

  // ---- Registers ----
  logic          irq_enable;
  logic          busy;
  logic          done;
  logic          overflow;
  logic          bus_error;
  logic [23:0]   rows;
  logic [39:12]  base [BASES];
  logic [31:0]   job_cycles;
  logic [31:0]   job_products;
  logic [23:0]   job_overflows;

  // ---- Data phase ----
  logic          data_valid;
  logic          data_write;
  logic [4:0]    data_word;
  logic          ctrl_wait;
  logic          error_first;

  // ---- Next register values ----
  // Everything below is what the registers hold after this edge. Reads and
  // the address phase checks use it, so that a read or a start right after a
  // write sees that write.
  logic          write_now;
  logic          ctrl_write;
  logic          ctrl_refuse;
  logic          start_now;
  logic [3:1]    status_clear;
  logic          irq_enable_next;
  logic          start_request_next;
  logic          busy_next;
  logic          done_next;
  logic          overflow_next;
  logic          bus_error_next;
  logic [23:0]   rows_next;
  logic [39:12]  base_next [BASES];

  assign write_now          = data_valid && data_write;
  assign ctrl_refuse        = ctrl_wait && ahb_hwdata[0];
  assign ctrl_write         = (write_now && data_word == WORD_CTRL) || (ctrl_wait && !ahb_hwdata[0]);
  assign start_now          = write_now && data_word == WORD_CTRL && ahb_hwdata[0];
  assign status_clear       = (write_now && data_word == WORD_STATUS) ? ahb_hwdata[3:1] : 3'd0;

  assign irq_enable_next    = ctrl_write ? ahb_hwdata[1] : irq_enable;
  assign start_request_next = start_now && !core_in_reset;
  assign busy_next          = !core_in_reset
                              && (start_now || (busy && !(done_event && !start_request && !start_pending)));
  assign done_next          = done_event || (done && !status_clear[1]);
  assign overflow_next      = (done_event && |done_overflows) || (overflow && !status_clear[2]);
  assign bus_error_next     = (done_event && done_bus_error) || (bus_error && !status_clear[3]);
  assign rows_next          = (write_now && data_word == WORD_A_ROWS) ? ahb_hwdata[23:0] : rows;

  always_comb begin
    for (int b = 0; b < BASES; b++) begin
      base_next[b] = base[b];
      if (write_now && data_word == 5'(4 + 2 * b)) begin
        base_next[b][31:12] = ahb_hwdata[31:12];
      end
      if (write_now && data_word == 5'(5 + 2 * b)) begin
        base_next[b][39:32] = ahb_hwdata[7:0];
      end
    end
  end

  // ---- Address phase ----
  // hwdata comes a cycle after the address, so a CTRL write that may carry a
  // refused START gets one wait state, in which its data decides between OKAY
  // and ERROR. A CTRL write that can start a job has no wait state.
  logic          transfer;
  logic [5:0]    address_word;
  logic          mapped;
  logic          config_target;
  logic          config_locked;
  logic          start_refused;
  logic          error;
  logic          ctrl_hold;

  assign transfer      = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_word  = ahb_haddr[7:2];
  assign mapped        = ahb_haddr[1:0] == 2'd0 && address_word <= WORD_LAST && address_word != 6'd3;
  assign config_target = address_word == 6'd2 || (address_word >= 6'd4 && address_word <= 6'd15);
  assign config_locked = start_request_next || start_request || start_pending;
  assign start_refused = busy_next || core_in_reset || start_request || start_pending;
  assign error         = transfer
                         && (!mapped || ahb_hsize != 3'b010 || (ahb_hwrite && config_target && config_locked));
  assign ctrl_hold     = transfer && !error && ahb_hwrite && address_word == 6'd0 && start_refused;

  // ---- Read data ----
  logic [31:0]   read_value;

  always_comb begin
    read_value = 32'd0;
    if (address_word[4]) begin
      case (address_word[1:0])
        2'd0:    read_value = job_cycles;
        2'd1:    read_value = job_products;
        2'd2:    read_value = {8'd0, job_overflows};
        default: read_value = VERSION;
      endcase
    end else if (address_word[3:2] != 2'd0) begin
      for (int b = 0; b < BASES; b++) begin
        if (address_word[3:1] == 3'(b + 2)) begin
          read_value = address_word[0] ? {24'd0, base_next[b][39:32]} : {base_next[b][31:12], 12'd0};
        end
      end
    end else begin
      case (address_word[1:0])
        2'd0:    read_value = {30'd0, irq_enable_next, 1'b0};
        2'd1:    read_value = {27'd0, core_in_reset, bus_error_next, overflow_next, done_next, busy_next};
        2'd2:    read_value = {8'd0, rows_next};
        default: read_value = 32'd0;
      endcase
    end
  end

  // ---- Bus response ----
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid    <= 1'b0;
      data_write    <= 1'b0;
      data_word     <= 5'd0;
      ctrl_wait     <= 1'b0;
      error_first   <= 1'b0;
      ahb_hresp     <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hrdata    <= 32'd0;
    end else begin
      data_valid    <= transfer && !error && !ctrl_hold;
      data_write    <= ahb_hwrite;
      data_word     <= address_word[4:0];
      ctrl_wait     <= ctrl_hold;
      error_first   <= error || ctrl_refuse;
      ahb_hresp     <= error || error_first || ctrl_refuse;
      ahb_hreadyout <= !(error || ctrl_hold || ctrl_refuse);
      ahb_hrdata    <= (transfer && !error && !ahb_hwrite) ? read_value : 32'd0;
    end
  end

  // ---- Register update ----
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable    <= 1'b0;
      busy          <= 1'b0;
      done          <= 1'b0;
      overflow      <= 1'b0;
      bus_error     <= 1'b0;
      rows          <= 24'd0;
      start_request <= 1'b0;
      irq           <= 1'b0;
      job_cycles    <= 32'd0;
      job_products  <= 32'd0;
      job_overflows <= 24'd0;
      for (int b = 0; b < BASES; b++) begin
        base[b] <= 28'd0;
      end
    end else begin
      irq_enable    <= irq_enable_next;
      busy          <= busy_next;
      done          <= done_next;
      overflow      <= overflow_next;
      bus_error     <= bus_error_next;
      rows          <= rows_next;
      start_request <= start_request_next;
      irq           <= done_next && irq_enable_next;
      for (int b = 0; b < BASES; b++) begin
        base[b] <= base_next[b];
      end
      if (done_event) begin
        job_cycles    <= done_cycles;
        job_products  <= done_products;
        job_overflows <= done_overflows;
      end
    end
  end

  // ---- Configuration outputs ----
  assign cfg_a_rows  = rows;
  assign cfg_a_table = base[0];
  assign cfg_a_data  = base[1];
  assign cfg_b_table = base[2];
  assign cfg_b_data  = base[3];
  assign cfg_c_table = base[4];
  assign cfg_c_data  = base[5];

  // ---- Protocol checks ----
  always_ff @(posedge hclk) begin
    if (hresetn && checks_on) begin
      assert (!(start_request && start_request_next));
      assert (!(ctrl_wait && transfer));
      assert (!(error_first && transfer));
    end
  end

endmodule
