// ----------------------------------------------------------------------------
// axi_memory.sv  AXI4 subordinate memory model of one channel
// ----------------------------------------------------------------------------

module axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   channel,
  input  logic [63:0]  cycle,

  input  logic [5:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [5:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int POOL      = 256;
  localparam int WORDS     = 65536;
  localparam int B_LATENCY = 32;
  localparam int FIRST_ID  = 3;
  localparam int ID_RECENT = 8;
  localparam int ID_MARGIN = 16;
  localparam int ROB_BEATS = 128;

  localparam int ID_FREE   = 0;
  localparam int ID_OPEN   = 1;
  localparam int ID_MAYBE  = 2;

  logic [127:0] mem [0:WORDS-1];

  // ---- Knobs ----
  // data_delay is added to the latency of B data bursts (IDs 3 to 63) only, table_delay to that of B table
  // bursts (ID 2). write_stall holds awready and wready low in that percentage of cycles on top of
  // stall_percent. toggle_ready turns arready, awready and wready over every cycle and holds all three low
  // for 100 to 299 cycles at random starts, about one in 500 cycles.
  int unsigned latency_min    = 64;
  int unsigned latency_max    = 128;
  bit          younger_first  = 1'b0;
  bit          interleave     = 1'b1;
  int unsigned stall_percent  = 0;
  int unsigned bresp_error_at = 0;
  int unsigned rresp_error_at = 0;
  int unsigned random_state   = 32'h1234_5678;
  int unsigned data_delay     = 0;
  int unsigned write_stall    = 0;
  int unsigned table_delay    = 0;
  bit          toggle_ready   = 1'b0;
  bit          hold_ready     = 1'b0;

  // ---- Write window of the current job ----
  bit          window_valid  = 1'b0;
  int unsigned table_word    = 0;
  int unsigned table_entries = 0;
  int unsigned data_word     = 0;
  int unsigned data_beats    = 0;
  bit          data_written  [int unsigned];
  bit          entry_written [int unsigned];

  // ---- Statistics ----
  int unsigned     error_count     = 0;
  int unsigned     ar_count        = 0;
  int unsigned     r_beats         = 0;
  int unsigned     w_beats         = 0;
  int unsigned     table_writes    = 0;
  int unsigned     b_count         = 0;
  int unsigned     open_writes     = 0;
  int unsigned     outstanding     = 0;
  int unsigned     max_outstanding = 0;
  int unsigned     aw_count        = 0;
  int unsigned     rob_beats       = 0;
  int unsigned     max_rob_beats   = 0;
  int unsigned     w_streak        = 0;
  int unsigned     max_w_streak    = 0;
  bit              w_partial       = 1'b0;
  longint unsigned last_b_cycle    = 0;

  // ---- Read bursts in flight ----
  bit              burst_valid [POOL];
  logic [5:0]      burst_id    [POOL];
  int unsigned     burst_word  [POOL];
  int unsigned     burst_len   [POOL];
  int unsigned     burst_sent  [POOL];
  longint unsigned burst_ready [POOL];
  longint unsigned burst_age   [POOL];
  int unsigned     burst_order [POOL];
  int unsigned     id_issued   [64];
  int unsigned     id_served   [64];
  int unsigned     id_next_word [64];
  longint unsigned age_counter = 0;
  int              presented   = -1;
  int              streaming   = -1;

  // ---- B data ID use ----
  // A row's pieces share its ID. A piece shorter than 16 beats that does not
  // end on a 4 KB boundary is the last of its row; after a full piece the row
  // may or may not go on, so its ID is neither known free nor known busy.
  int              id_state      [64];
  bit              id_final      [64];
  longint unsigned id_free_cycle [64];
  longint unsigned recent_rows   [ID_RECENT];
  int unsigned     max_ids_open  = 0;

  // ---- Writes in flight ----
  logic [5:0]      aw_id_queue    [$];
  int unsigned     aw_word_queue  [$];
  int unsigned     aw_len_queue   [$];
  int unsigned     w_beat         = 0;
  logic [5:0]      b_id_queue     [$];
  logic [1:0]      b_resp_queue   [$];
  longint unsigned b_ready_queue  [$];

  bit reset_seen     = 1'b0;
  bit previous_rst_n = 1'b0;

  // ---- Ready pattern ----
  bit          ready_phase  = 1'b0;
  int unsigned stretch_left = 0;

  // ---- Requests shown without a handshake ----
  bit           ar_waiting = 1'b0;
  logic [5:0]   ar_id_held;
  logic [39:0]  ar_address_held;
  logic [7:0]   ar_length_held;
  bit           aw_waiting = 1'b0;
  logic [5:0]   aw_id_held;
  logic [39:0]  aw_address_held;
  logic [7:0]   aw_length_held;
  bit           w_waiting  = 1'b0;
  logic [127:0] w_data_held;
  logic [15:0]  w_strobe_held;
  logic         w_last_held;

  // ---- Outputs ----
  // Valids and readies are held low while rst_n is low, as AXI4 asks of a subordinate in reset.
  logic awready_register;
  logic wready_register;
  logic bvalid_register;
  logic arready_register;
  logic rvalid_register;

  assign awready = awready_register && rst_n;
  assign wready  = wready_register && rst_n;
  assign bvalid  = bvalid_register && rst_n;
  assign arready = arready_register && rst_n;
  assign rvalid  = rvalid_register && rst_n;

  // ---- Control from the bench ----
  task automatic configure(int unsigned minimum, int unsigned maximum, bit younger, bit interleaved,
                           int unsigned stall, int unsigned seed);
    latency_min   = minimum;
    latency_max   = maximum;
    younger_first = younger;
    interleave    = interleaved;
    stall_percent = stall;
    random_state  = (seed == 0) ? 32'h9E37_79B9 : seed;
    data_delay    = 0;
    write_stall   = 0;
    table_delay   = 0;
    toggle_ready  = 1'b0;
    hold_ready    = 1'b0;
    stretch_left  = 0;
  endtask

  task automatic set_window(int unsigned table_base, int unsigned entries, int unsigned data_base,
                            int unsigned beats);
    window_valid  = 1'b1;
    table_word    = table_base;
    table_entries = entries;
    data_word     = data_base;
    data_beats    = beats;
  endtask

  task automatic clear_counts();
    table_writes    = 0;
    b_count         = 0;
    w_beats         = 0;
    r_beats         = 0;
    ar_count        = 0;
    last_b_cycle    = 0;
    max_outstanding = 0;
    max_ids_open    = 0;
    aw_count        = 0;
    max_rob_beats   = 0;
    max_w_streak    = 0;
    bresp_error_at  = 0;
    rresp_error_at  = 0;
    w_partial       = 1'b0;
    data_written.delete();
    entry_written.delete();
  endtask

  task automatic clear_memory();
    for (int i = 0; i < WORDS; i++)
      mem[i] = '0;
  endtask

  task automatic load(string path);
    $readmemh(path, mem);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit stall();
    return (stall_percent != 0) && ((next_random() % 100) < stall_percent);
  endfunction

  function automatic bit write_stalled();
    bit stalled;
    stalled = stall();
    return ((write_stall != 0) && ((next_random() % 100) < write_stall)) || stalled;
  endfunction

  // Prints the first errors of the channel only, so that one stuck signal does not flood the log.
  task automatic report(string message);
    error_count++;
    if (error_count <= 8)
      $display("ERROR mem%0d at %0.3f ns (cycle %0d): %s", channel, $realtime, cycle, message);
    if (error_count == 8)
      $display("ERROR mem%0d: further errors of this channel are counted, not printed", channel);
  endtask

  // ---- Burst address checks ----
  task automatic check_address(string kind, logic [5:0] id, logic [39:0] address, logic [7:0] length,
                               int unsigned max_length);
    if (address[3:0] != 4'h0)
      report($sformatf("%s id %0d address 0x%010h not 16-byte aligned", kind, id, address));
    if (length > max_length)
      report($sformatf("%s id %0d length %0d beats, at most %0d allowed", kind, id, length + 1, max_length + 1));
    if ({28'h0, address[11:4]} + {24'h0, length} > 255)
      report($sformatf("%s id %0d address 0x%010h with %0d beats crosses a 4 KB boundary", kind, id, address,
                       length + 1));
    if (address[39:20] != 20'h0)
      report($sformatf("%s id %0d address 0x%010h outside the 1 MB window", kind, id, address));
  endtask

  // ---- W beat checks ----
  task automatic check_write(logic [5:0] id, int unsigned word, logic [15:0] strobe, bit last_beat);
    if (strobe != 16'hFFFF && strobe != 16'h00FF && strobe != 16'hFF00)
      report($sformatf("W strobe 0x%04h is not 0xFFFF, 0x00FF or 0xFF00", strobe));
    if (!window_valid)
      return;
    if (id == 6'd0) begin
      if (word < data_word || word >= data_word + data_beats)
        report($sformatf("C data beat at word 0x%05h outside the reserved C data beats 0x%05h..0x%05h", word,
                         data_word, data_word + data_beats));
      if (strobe == 16'hFF00)
        report("C data beat with strobe 0xFF00");
      if (strobe == 16'h00FF && !last_beat)
        report("C data beat with strobe 0x00FF that is not the last of its burst");
      if (data_written.exists(word))
        report($sformatf("C data beat at word 0x%05h written twice in one job", word));
      data_written[word] = 1'b1;
    end else begin
      int unsigned entry;
      entry = (word - table_word) * 2 + ((strobe == 16'hFF00) ? 1 : 0);
      if (word < table_word || entry >= table_entries)
        report($sformatf("C table write at word 0x%05h strobe 0x%04h outside the %0d C table entries at 0x%05h",
                         word, strobe, table_entries, table_word));
      if (strobe == 16'hFFFF)
        report("C table beat with strobe 0xFFFF");
      if (entry_written.exists(entry))
        report($sformatf("C table entry %0d written twice in one job", entry));
      entry_written[entry] = 1'b1;
    end
  endtask

  // ---- B data ID rule ----
  // A new row takes the lowest free ID of 3 to 63. The tile picks it up to a
  // few rows before the AR, so an ID below counts against the pick only if it
  // was free well before the AR of the row ID_RECENT rows back.
  task automatic check_data_id(logic [5:0] id, int unsigned word, logic [7:0] length);
    bit continues;
    int unsigned open_ids;
    continues = (id_state[id] != ID_FREE) && (word == id_next_word[id]);
    if (!continues) begin
      for (int y = FIRST_ID; y < id; y++) begin
        if (id_state[y] == ID_FREE && recent_rows[ID_RECENT - 1] != 0 &&
            id_free_cycle[y] + ID_MARGIN < recent_rows[ID_RECENT - 1]) begin
          report($sformatf("AR id %0d starts a row while id %0d has been free since cycle %0d", id, y,
                           id_free_cycle[y]));
          break;
        end
      end
      for (int i = ID_RECENT - 1; i > 0; i--)
        recent_rows[i] = recent_rows[i - 1];
      recent_rows[0] = cycle;
    end
    id_state[id] = ID_OPEN;
    id_final[id] = (length < 8'd15) && (((word + length + 1) % 256) != 0);
    open_ids = 0;
    for (int y = FIRST_ID; y < 64; y++)
      if (id_state[y] != ID_FREE)
        open_ids++;
    if (open_ids > max_ids_open)
      max_ids_open = open_ids;
  endtask

  // ---- Choice of the next R beat ----
  function automatic int choose_beat();
    int choice;
    int candidates;
    choice     = -1;
    candidates = 0;
    if (!interleave && streaming >= 0)
      return streaming;
    for (int i = 0; i < POOL; i++) begin
      if (burst_valid[i] && cycle >= burst_ready[i] && burst_order[i] == id_served[burst_id[i]]) begin
        candidates++;
        if (younger_first) begin
          if (choice < 0 || burst_age[i] > burst_age[choice])
            choice = i;
        end else if ((next_random() % candidates) == 0) begin
          choice = i;
        end
      end
    end
    return choice;
  endfunction

  task automatic drop_all();
    for (int i = 0; i < POOL; i++)
      burst_valid[i] = 1'b0;
    for (int i = 0; i < 64; i++) begin
      id_issued[i]     = 0;
      id_served[i]     = 0;
      id_state[i]      = ID_FREE;
      id_final[i]      = 1'b0;
      id_free_cycle[i] = cycle;
    end
    for (int i = 0; i < ID_RECENT; i++)
      recent_rows[i] = 0;
    presented   = -1;
    streaming   = -1;
    outstanding = 0;
    rob_beats   = 0;
    open_writes = 0;
    w_streak    = 0;
    ar_waiting  = 1'b0;
    aw_waiting  = 1'b0;
    w_waiting   = 1'b0;
    w_beat      = 0;
    aw_id_queue.delete();
    aw_word_queue.delete();
    aw_len_queue.delete();
    b_id_queue.delete();
    b_resp_queue.delete();
    b_ready_queue.delete();
  endtask

  initial begin
    awready_register = 1'b0;
    wready_register  = 1'b0;
    bvalid_register  = 1'b0;
    arready_register = 1'b0;
    rvalid_register  = 1'b0;
    bid              = '0;
    bresp            = '0;
    rid              = '0;
    rdata            = '0;
    rresp            = '0;
    rlast            = 1'b0;
    drop_all();
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      // The tile's outputs are registered, so they are judged from the second edge of each reset on, and not at
      // all before the first reset has acted.
      if (reset_seen && !previous_rst_n && (arvalid || awvalid || wvalid || rready || bready))
        report($sformatf("valid or ready high after the first edge of rst_n (arvalid %0b awvalid %0b wvalid %0b rready %0b bready %0b)",
                         arvalid, awvalid, wvalid, rready, bready));
      reset_seen = 1'b1;
      previous_rst_n = 1'b0;
      drop_all();
      awready_register <= 1'b0;
      wready_register  <= 1'b0;
      bvalid_register  <= 1'b0;
      arready_register <= 1'b0;
      rvalid_register  <= 1'b0;
      rlast            <= 1'b0;
    end else begin
      if (reset_seen && !previous_rst_n && (arvalid || awvalid || wvalid || rready || bready))
        report($sformatf("valid or ready high in the first cycle after rst_n (arvalid %0b awvalid %0b wvalid %0b rready %0b bready %0b)",
                         arvalid, awvalid, wvalid, rready, bready));
      previous_rst_n = 1'b1;

      // Valid held until its handshake
      if (ar_waiting && !(arvalid && arid == ar_id_held && araddr == ar_address_held && arlen == ar_length_held))
        report($sformatf("AR id %0d address 0x%010h length %0d shown without arready, then arvalid %0b id %0d address 0x%010h length %0d",
                         ar_id_held, ar_address_held, ar_length_held + 1, arvalid, arid, araddr, arlen + 1));
      if (aw_waiting && !(awvalid && awid == aw_id_held && awaddr == aw_address_held && awlen == aw_length_held))
        report($sformatf("AW id %0d address 0x%010h length %0d shown without awready, then awvalid %0b id %0d address 0x%010h length %0d",
                         aw_id_held, aw_address_held, aw_length_held + 1, awvalid, awid, awaddr, awlen + 1));
      if (w_waiting && !(wvalid && wdata == w_data_held && wstrb == w_strobe_held && wlast == w_last_held))
        report($sformatf("W beat strobe 0x%04h last %0b shown without wready, then wvalid %0b strobe 0x%04h last %0b%s",
                         w_strobe_held, w_last_held, wvalid, wstrb, wlast, (wdata != w_data_held) ? ", data changed" : ""));
      ar_waiting      = arvalid && !arready_register;
      ar_id_held      = arid;
      ar_address_held = araddr;
      ar_length_held  = arlen;
      aw_waiting      = awvalid && !awready_register;
      aw_id_held      = awid;
      aw_address_held = awaddr;
      aw_length_held  = awlen;
      w_waiting       = wvalid && !wready_register;
      w_data_held     = wdata;
      w_strobe_held   = wstrb;
      w_last_held     = wlast;

      // R handshake
      if (rvalid_register) begin
        if (!rready) begin
          report($sformatf("rready low while rvalid high (rid %0d)", rid));
        end else begin
          burst_sent[presented]++;
          r_beats++;
          outstanding--;
          if (burst_id[presented] >= 6'd2)
            rob_beats--;
          if (burst_sent[presented] > burst_len[presented]) begin
            burst_valid[presented] = 1'b0;
            id_served[burst_id[presented]]++;
            streaming = -1;
            if (burst_id[presented] >= 6'(FIRST_ID)) begin
              id_state[burst_id[presented]] = id_final[burst_id[presented]] ? ID_FREE : ID_MAYBE;
              id_free_cycle[burst_id[presented]] = cycle;
            end
          end else begin
            streaming = presented;
          end
        end
      end

      // AR handshake
      if (arvalid && arready_register) begin
        int slot;
        check_address("AR", arid, araddr, arlen, 15);
        slot = -1;
        for (int i = 0; i < POOL; i++) begin
          if (!burst_valid[i]) begin
            slot = i;
            break;
          end
        end
        if (arid >= 6'd3 && id_issued[arid] != id_served[arid] && {12'h0, araddr[19:4]} != id_next_word[arid])
          report($sformatf("AR id %0d at 0x%010h while an earlier burst of that id is open, and not its next piece",
                           arid, araddr));
        if (arid >= 6'(FIRST_ID))
          check_data_id(arid, {12'h0, araddr[19:4]}, arlen);
        id_next_word[arid] = {12'h0, araddr[19:4]} + arlen + 1;
        if (slot < 0) begin
          report("more than 256 read bursts outstanding");
        end else begin
          burst_valid[slot] = 1'b1;
          burst_id[slot]    = arid;
          burst_word[slot]  = {12'h0, araddr[19:4]};
          burst_len[slot]   = arlen;
          burst_sent[slot]  = 0;
          burst_ready[slot] = cycle + latency_min + (next_random() % (latency_max - latency_min + 1)) +
                              ((arid >= 6'(FIRST_ID)) ? data_delay : 0) + ((arid == 6'd2) ? table_delay : 0);
          burst_age[slot]   = age_counter++;
          burst_order[slot] = id_issued[arid]++;
          ar_count++;
          outstanding += arlen + 1;
          if (outstanding > max_outstanding)
            max_outstanding = outstanding;
          if (arid >= 6'd2) begin
            rob_beats += arlen + 1;
            if (rob_beats > max_rob_beats)
              max_rob_beats = rob_beats;
            if (rob_beats > ROB_BEATS)
              report($sformatf("%0d read beats of IDs 2 to 63 outstanding, more than the %0d of the reorder buffer",
                               rob_beats, ROB_BEATS));
          end
        end
      end

      // AW handshake
      if (awvalid && awready_register) begin
        check_address("AW", awid, awaddr, awlen, 3);
        if (awid > 6'd1)
          report($sformatf("AW id %0d, only 0 (C data) and 1 (C table) are used", awid));
        if (awid == 6'd1 && awlen != 8'd0)
          report($sformatf("C table write of %0d beats", awlen + 1));
        aw_id_queue.push_back(awid);
        aw_word_queue.push_back({12'h0, awaddr[19:4]});
        aw_len_queue.push_back(awlen);
        open_writes++;
        aw_count++;
      end

      // W handshake
      if (wvalid && wready_register) begin
        int unsigned word;
        bit          last_beat;
        w_streak++;
        if (w_streak > max_w_streak)
          max_w_streak = w_streak;
        word      = aw_word_queue[0] + w_beat;
        last_beat = (w_beat == aw_len_queue[0]);
        check_write(aw_id_queue[0], word, wstrb, last_beat);
        if (wlast != last_beat)
          report($sformatf("wlast %0b on beat %0d of a %0d-beat burst", wlast, w_beat, aw_len_queue[0] + 1));
        for (int b = 0; b < 16; b++)
          if (wstrb[b])
            mem[word[15:0]][8*b +: 8] = wdata[8*b +: 8];
        w_beats++;
        w_partial = !last_beat;
        if (last_beat) begin
          if (aw_id_queue[0] == 6'd1)
            table_writes++;
          b_id_queue.push_back(aw_id_queue[0]);
          b_ready_queue.push_back(cycle + B_LATENCY);
          if (bresp_error_at != 0 && b_count + b_id_queue.size() == bresp_error_at)
            b_resp_queue.push_back(2'b10);
          else
            b_resp_queue.push_back(2'b00);
          aw_id_queue.pop_front();
          aw_word_queue.pop_front();
          aw_len_queue.pop_front();
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end else begin
        w_streak = 0;
      end

      // B handshake
      if (bvalid_register) begin
        if (!bready) begin
          report("bready low while bvalid high");
        end else begin
          b_count++;
          open_writes--;
          last_b_cycle = cycle;
          b_id_queue.pop_front();
          b_resp_queue.pop_front();
          b_ready_queue.pop_front();
        end
      end

      // Next R beat
      if (!(rvalid_register && !rready)) begin
        int next;
        next = choose_beat();
        if (next >= 0) begin
          presented = next;
          rvalid_register <= 1'b1;
          rid             <= burst_id[next];
          rdata           <= mem[(burst_word[next] + burst_sent[next]) % WORDS];
          rresp           <= (rresp_error_at != 0 && r_beats + 1 == rresp_error_at) ? 2'b11 : 2'b00;
          rlast           <= (burst_sent[next] == burst_len[next]);
        end else begin
          rvalid_register <= 1'b0;
          rlast           <= 1'b0;
        end
      end

      // Next B response
      if (!(bvalid_register && !bready)) begin
        if (b_ready_queue.size() != 0 && cycle >= b_ready_queue[0]) begin
          bvalid_register <= 1'b1;
          bid             <= b_id_queue[0];
          bresp           <= b_resp_queue[0];
        end else begin
          bvalid_register <= 1'b0;
        end
      end

      // Address and data readies
      ready_phase = !ready_phase;
      if (stretch_left != 0)
        stretch_left--;
      else if (toggle_ready && (next_random() % 500) == 0)
        stretch_left = 100 + next_random() % 200;
      arready_register <= !stall() && !hold_ready && stretch_left == 0 && (!toggle_ready || ready_phase);
      awready_register <= !write_stalled() && !hold_ready && stretch_left == 0 && (!toggle_ready || ready_phase);
      wready_register  <= (aw_len_queue.size() != 0) && !write_stalled() && !hold_ready && stretch_left == 0 &&
                          (!toggle_ready || !ready_phase);
    end
  end

endmodule
