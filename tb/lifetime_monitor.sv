// ----------------------------------------------------------------------------
// lifetime_monitor.sv  Stage times of B table and data reads
// ----------------------------------------------------------------------------

module lifetime_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  // ---- Stage numbers ----
  localparam int R_CREATE   = 0;
  localparam int R_GRANT    = 1;
  localparam int R_PIN      = 2;
  localparam int R_TAKE     = 3;
  localparam int R_QUEUE    = 4;
  localparam int R_ISSUE    = 5;
  localparam int R_READ     = 6;
  localparam int R_PRESENT  = 7;
  localparam int R_AR       = 8;
  localparam int R_FIRST    = 9;
  localparam int R_LAST     = 10;
  localparam int R_STAGES   = 11;

  localparam int B_PORT     = 0;
  localparam int B_HEAD     = 1;
  localparam int B_GRANT    = 2;
  localparam int B_PIN      = 3;
  localparam int B_INPUT    = 4;
  localparam int B_LANE     = 5;
  localparam int B_STAGES   = 6;

  localparam int KEYS       = 1024;
  localparam int ROWS       = 4096;

  localparam int L_ADMIT    = 0;
  localparam int L_TREQ     = 1;
  localparam int L_TGRANT   = 2;
  localparam int L_ENTRY    = 3;
  localparam int L_RESERVE  = 4;
  localparam int L_DREQ     = 5;
  localparam int L_DGRANT   = 6;
  localparam int L_AR       = 7;
  localparam int L_DATA     = 8;
  localparam int L_MERGE    = 9;
  localparam int L_LEAVES   = 10;
  localparam int L_FREE     = 11;
  localparam int L_EVENTS   = 12;

  bit          enabled = 1'b0;
  string       dump_path;
  int          dump_file = 0;
  logic [63:0] cycle = '0;

  initial begin
    enabled = $test$plusargs("lifetimes");
    if ($value$plusargs("lifetime_dump=%s", dump_path)) begin
      enabled   = 1'b1;
      dump_file = $fopen(dump_path, "w");
    end
  end

  // ---- Statistics ----
  // A statistic is named by its text and keeps count, sum, minimum and maximum.
  string           stat_names [$];
  longint          stat_count [string];
  longint          stat_sum   [string];
  longint          stat_min   [string];
  longint          stat_max   [string];

  function automatic void add(string name, longint value);
    if (!stat_count.exists(name)) begin
      stat_names.push_back(name);
      stat_count[name] = 0;
      stat_sum[name]   = 0;
      stat_min[name]   = value;
      stat_max[name]   = value;
    end
    stat_count[name]++;
    stat_sum[name] += value;
    if (value < stat_min[name]) stat_min[name] = value;
    if (value > stat_max[name]) stat_max[name] = value;
  endfunction

  // ---- Request and beat records ----
  // A key is kind (0 table, 1 data), PE, lane and run slot. Only one request
  // of a kind can be open on a slot, and the beats of a key stay in order on
  // every stage, so a ring of times per key and stage suffices. Arrays of
  // queues are avoided here: the simulator mixed up their elements.
  longint request_time [2][KEYS][R_STAGES];
  localparam int RING = 32;
  longint beat_time    [KEYS][B_STAGES][RING];
  int     beat_write   [KEYS][B_STAGES];
  int     beat_read    [KEYS][B_STAGES];
  longint beat_port    [KEYS][RING];
  bit     beat_quiet   [KEYS][RING];
  int     port_write   [KEYS];
  int     port_read    [KEYS];
  int     inflight     [4];

  function automatic int key_of(int kind, int pe, int lane, int slot);
    return kind * 512 + pe * 128 + lane * 64 + slot;
  endfunction

  // Channel side: AR order and ID owners
  int     ar_order   [4][$];
  bit     ar_shown   [4];
  int     table_open [4][$];
  int     id_owner   [4][64];
  bit     first_seen [KEYS];

  // ---- Rows ----
  int     row_of     [4][2][64];
  int     row_pe     [ROWS];
  int     row_lane   [ROWS];
  int     row_runs   [ROWS];
  int     row_first  [ROWS];
  longint row_event  [ROWS][L_EVENTS];
  int     row_next   = 0;

  // ---- Lane occupancy ----
  longint lane_cycles  = 0;
  longint lane_refused [4][2];
  longint lane_slots   [4][2];
  longint lane_rows    [4][2];
  bit     counting     = 1'b0;
  int     unmatched    = 0;
  longint lane_out_stall [4][2];
  longint pe_w_wait      [4];
  longint pe_return_busy [4];
  longint port_r_beats   [4];
  longint port_w_beats   [4];
  int     ids_most       [4];
  longint ids_none       [4];
  longint ids_waited     [4];
  longint job_start_cycle = -1;
  longint first_admit     = -1;
  longint first_w_beat    = -1;
  longint last_w_beat     = -1;
  longint last_free       = -1;
  longint first_r_beat    = -1;
  longint last_r_beat     = -1;

  function automatic void row_mark(int row, int event_index, longint t);
    if (row < 0) return;
    if (row_event[row][event_index] < t) row_event[row][event_index] = t;
  endfunction

  // ---- Request stage steps ----
  function automatic void request_step(int kind, int key, int stage, longint t, string name);
    int previous;
    previous = stage - 1;
    if (kind == 0 && stage == R_READ) previous = R_QUEUE;
    request_time[kind][key][stage] = t;
    if (stage > 0 && request_time[kind][key][previous] >= 0)
      add($sformatf("%s %s", (kind == 0) ? "T" : "D", name), t - request_time[kind][key][previous]);
  endfunction

  // ---- Beat stage steps ----
  function automatic void beat_push(int key, int stage, longint t);
    beat_time[key][stage][beat_write[key][stage] % RING] = t;
    beat_write[key][stage]++;
  endfunction

  function automatic void beat_step(int key, int stage, longint t, string name);
    longint previous;
    if (beat_read[key][stage - 1] == beat_write[key][stage - 1]) begin
      unmatched++;
      return;
    end
    previous = beat_time[key][stage - 1][beat_read[key][stage - 1] % RING];
    beat_read[key][stage - 1]++;
    if (stage != B_LANE) beat_push(key, stage, t);
    add($sformatf("%s %s", (key >= 512) ? "D" : "T", name), t - previous);
    if (stage == B_INPUT && port_read[key] != port_write[key]) begin
      longint port;
      bit     quiet;
      port  = beat_port[key][port_read[key] % RING];
      quiet = beat_quiet[key][port_read[key] % RING];
      port_read[key]++;
      inflight[(key % 512) / 128]--;
      add($sformatf("%s R port to PE input register", (key >= 512) ? "D" : "T"), t - port);
      if (quiet)
        add($sformatf("%s R port to PE input register, uncontended", (key >= 512) ? "D" : "T"), t - port);
    end
  endfunction

  // ---- Taps ----
  // Each PE and lane is read by its own hierarchical names.
  typedef struct {
    bit        treq_valid, treq_ready;
    int        treq_lane, treq_slot;
    bit        req_pin;
    int        req_kind, req_lane, req_run;
    bit        ret_pin;
    int        ret_pin_kind, ret_pin_lane, ret_pin_run;
    bit        ret_in;
    int        ret_in_kind, ret_in_lane, ret_in_run;
    bit        xbar_grant;
    logic [7:0] xbar_tag;
    bit        w_wait;
    bit        return_busy;
  } pe_tap_t;

  typedef struct {
    bit        admit;
    int        admit_slot, admit_runs;
    bit        adm_valid, adm_ready;
    int        slot_used;
    int        row_count;
    bit        desc_take, beat_take, beat_last;
    int        lbeat_slot;
    bit        dreq_valid, dreq_ready, dreq_load;
    int        dreq_slot, reserve_slot;
    bit        leaf_table;
    int        leaf_slot;
    bit        slot_release;
    int        schedule_first;
    bit        schedule_begin;
    bit        reserve_start, reserve_done;
    int        reserve_first;
    bit        out_stall;
  } lane_tap_t;

  pe_tap_t   pe_tap   [4];
  lane_tap_t lane_tap [4][2];

  `define LIFETIME_LANE(P, L) \
    lane_tap[P][L].admit          = spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.admit; \
    lane_tap[P][L].admit_slot     = int'(spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.slot_head); \
    lane_tap[P][L].admit_runs     = int'(spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.admit_slots); \
    lane_tap[P][L].adm_valid      = spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.adm_valid; \
    lane_tap[P][L].adm_ready      = spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.adm_ready; \
    lane_tap[P][L].slot_used      = int'(spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.slot_used); \
    lane_tap[P][L].row_count      = int'(spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.row_count); \
    lane_tap[P][L].desc_take      = spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.desc_take; \
    lane_tap[P][L].beat_take      = spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.beat_take; \
    lane_tap[P][L].beat_last      = (spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.beat_word[20:10] <= 11'd3); \
    lane_tap[P][L].lbeat_slot     = int'(spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.lbeat_slot); \
    lane_tap[P][L].dreq_valid     = spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.dreq_valid; \
    lane_tap[P][L].dreq_ready     = spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.dreq_ready; \
    lane_tap[P][L].dreq_load      = spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.dreq_load; \
    lane_tap[P][L].dreq_slot      = int'(spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.dreq_slot); \
    lane_tap[P][L].reserve_slot   = int'(spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.reserve_slot); \
    lane_tap[P][L].leaf_table     = (spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.schedule_state == 2'd1) && \
                                    !spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.schedule_second && \
                                    (spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.schedule_leaf < \
                                     spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.schedule_runs) && \
                                    spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.schedule_leaf_ready; \
    lane_tap[P][L].leaf_slot      = int'(spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.schedule_slot); \
    lane_tap[P][L].slot_release   = spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.slot_release; \
    lane_tap[P][L].schedule_first = int'(spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.schedule_first); \
    lane_tap[P][L].schedule_begin = spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.schedule_begin; \
    lane_tap[P][L].reserve_start  = (spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.reserve_state == 3'd0) && \
                                    (spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.reserve_pending != 4'd0); \
    lane_tap[P][L].reserve_done   = spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.reserve_done; \
    lane_tap[P][L].reserve_first  = int'(spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.reserve_first); \
    lane_tap[P][L].out_stall      = spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.out_valid && \
                                    !spgemm_tile_tb.dut.u_pe``P.g_lane[L].u_lane.out_ready;

  `define LIFETIME_PE(P) \
    pe_tap[P].treq_valid   = spgemm_tile_tb.dut.u_pe``P.treq_valid; \
    pe_tap[P].treq_ready   = spgemm_tile_tb.dut.u_pe``P.treq_ready; \
    pe_tap[P].treq_lane    = int'(spgemm_tile_tb.dut.u_pe``P.treq_lane); \
    pe_tap[P].treq_slot    = int'(spgemm_tile_tb.dut.u_pe``P.treq_slot); \
    pe_tap[P].req_pin      = spgemm_tile_tb.dut.pe_req_valid[P]; \
    pe_tap[P].req_kind     = int'(spgemm_tile_tb.dut.pe_req_kind[P]); \
    pe_tap[P].req_lane     = int'(spgemm_tile_tb.dut.pe_req_lane[P]); \
    pe_tap[P].req_run      = int'(spgemm_tile_tb.dut.pe_req_run[P]); \
    pe_tap[P].ret_pin      = spgemm_tile_tb.dut.pe_ret_valid[P]; \
    pe_tap[P].ret_pin_kind = int'(spgemm_tile_tb.dut.pe_ret_kind[P]); \
    pe_tap[P].ret_pin_lane = int'(spgemm_tile_tb.dut.pe_ret_lane[P]); \
    pe_tap[P].ret_pin_run  = int'(spgemm_tile_tb.dut.pe_ret_run[P]); \
    pe_tap[P].ret_in       = spgemm_tile_tb.dut.u_pe``P.ret_valid_q; \
    pe_tap[P].ret_in_kind  = int'(spgemm_tile_tb.dut.u_pe``P.ret_kind_q); \
    pe_tap[P].ret_in_lane  = int'(spgemm_tile_tb.dut.u_pe``P.ret_lane_q); \
    pe_tap[P].ret_in_run   = int'(spgemm_tile_tb.dut.u_pe``P.ret_run_q); \
    pe_tap[P].xbar_grant   = spgemm_tile_tb.dut.u_xbar_ret.g_port[P].grant; \
    pe_tap[P].xbar_tag     = spgemm_tile_tb.dut.u_xbar_ret.g_port[P].beat[127:120]; \
    pe_tap[P].w_wait       = ((spgemm_tile_tb.dut.u_pe``P.u_c_write.order_count != '0) || \
                              spgemm_tile_tb.dut.u_pe``P.u_c_write.sequencer_busy) && \
                             !spgemm_tile_tb.dut.u_pe``P.u_c_write.w_valid; \
    pe_tap[P].return_busy  = spgemm_tile_tb.dut.pe_ret_valid[P]; \
    `LIFETIME_LANE(P, 0) \
    `LIFETIME_LANE(P, 1)

  typedef struct {
    bit         take;
    int         take_pe, take_kind, take_lane, take_run;
    bit         in_valid;
    int         in_kind, in_pe, in_lane, in_run, in_length;
    bit [3:0]   data_load;
    int         load_lane [4];
    int         load_run  [4];
    bit         table_grant, data_grant;
    int         table_pe;
    logic [7:0] table_tag;
    int         data_pe, data_lane, data_run;
    bit         data_first;
    bit [3:0]   read_grant;
    bit         arvalid, arready;
    int         arid;
    bit         rvalid, rready, rlast;
    int         rid;
    bit [3:0]   head_fill;
    logic [7:0] fill_tag;
    bit [3:0]   partition_empty;
    bit         w_beat;
    int         ids_busy;
    bit         id_none;
    bit         id_wait;
  } channel_tap_t;

  channel_tap_t channel_tap [4];

  `define LIFETIME_CHANNEL(C) \
    channel_tap[C].take        = spgemm_tile_tb.dut.fetch_valid[C]; \
    channel_tap[C].take_pe     = int'(spgemm_tile_tb.dut.fetch_pe[C]); \
    channel_tap[C].take_kind   = int'(spgemm_tile_tb.dut.fetch_kind[C]); \
    channel_tap[C].take_lane   = int'(spgemm_tile_tb.dut.fetch_lane[C]); \
    channel_tap[C].take_run    = int'(spgemm_tile_tb.dut.fetch_run[C]); \
    channel_tap[C].in_valid    = spgemm_tile_tb.dut.g_channel[C].u_b_fetch.in_valid; \
    channel_tap[C].in_kind     = int'(spgemm_tile_tb.dut.g_channel[C].u_b_fetch.in_kind); \
    channel_tap[C].in_pe       = int'(spgemm_tile_tb.dut.g_channel[C].u_b_fetch.in_pe); \
    channel_tap[C].in_lane     = int'(spgemm_tile_tb.dut.g_channel[C].u_b_fetch.in_lane); \
    channel_tap[C].in_run      = int'(spgemm_tile_tb.dut.g_channel[C].u_b_fetch.in_run); \
    channel_tap[C].in_length   = int'(spgemm_tile_tb.dut.g_channel[C].u_b_fetch.in_length); \
    channel_tap[C].data_load   = spgemm_tile_tb.dut.g_channel[C].u_b_fetch.data_load; \
    for (int q = 0; q < 4; q++) begin \
      channel_tap[C].load_lane[q] = int'(spgemm_tile_tb.dut.g_channel[C].u_b_fetch.data_head[q][59]); \
      channel_tap[C].load_run[q]  = int'(spgemm_tile_tb.dut.g_channel[C].u_b_fetch.data_head[q][58:53]); \
    end \
    channel_tap[C].table_grant = spgemm_tile_tb.dut.g_channel[C].u_b_fetch.table_read_grant; \
    channel_tap[C].data_grant  = spgemm_tile_tb.dut.g_channel[C].u_b_fetch.data_read_grant; \
    channel_tap[C].table_pe    = int'(spgemm_tile_tb.dut.g_channel[C].u_b_fetch.table_pe); \
    channel_tap[C].table_tag   = spgemm_tile_tb.dut.g_channel[C].u_b_fetch.table_tag; \
    channel_tap[C].data_pe     = int'(spgemm_tile_tb.dut.g_channel[C].u_b_fetch.data_pick); \
    channel_tap[C].data_lane   = int'(spgemm_tile_tb.dut.g_channel[C].u_b_fetch.stage_lane[ \
                                   spgemm_tile_tb.dut.g_channel[C].u_b_fetch.data_pick]); \
    channel_tap[C].data_run    = int'(spgemm_tile_tb.dut.g_channel[C].u_b_fetch.stage_run[ \
                                   spgemm_tile_tb.dut.g_channel[C].u_b_fetch.data_pick]); \
    channel_tap[C].data_first  = spgemm_tile_tb.dut.g_channel[C].u_b_fetch.stage_first[ \
                                   spgemm_tile_tb.dut.g_channel[C].u_b_fetch.data_pick]; \
    channel_tap[C].read_grant  = spgemm_tile_tb.dut.g_channel[C].read_grant; \
    channel_tap[C].arvalid     = spgemm_tile_tb.arvalid[C]; \
    channel_tap[C].arready     = spgemm_tile_tb.arready[C]; \
    channel_tap[C].arid        = int'(spgemm_tile_tb.arid[C]); \
    channel_tap[C].rvalid      = spgemm_tile_tb.rvalid[C]; \
    channel_tap[C].rready      = spgemm_tile_tb.rready[C]; \
    channel_tap[C].rlast       = spgemm_tile_tb.rlast[C]; \
    channel_tap[C].rid         = int'(spgemm_tile_tb.rid[C]); \
    channel_tap[C].head_fill   = spgemm_tile_tb.dut.g_channel[C].u_rob.load | \
                                 spgemm_tile_tb.dut.g_channel[C].u_rob.bypass; \
    channel_tap[C].fill_tag    = spgemm_tile_tb.dut.g_channel[C].u_rob.fill_beat[127:120]; \
    channel_tap[C].partition_empty = spgemm_tile_tb.dut.g_channel[C].u_rob.partition_empty; \
    channel_tap[C].w_beat      = spgemm_tile_tb.wvalid[C] && spgemm_tile_tb.wready[C]; \
    channel_tap[C].ids_busy    = $countones(spgemm_tile_tb.dut.g_channel[C].u_b_fetch.id_busy); \
    channel_tap[C].id_none     = (spgemm_tile_tb.dut.g_channel[C].u_b_fetch.free_onehot == '0); \
    channel_tap[C].id_wait     = 1'b0; \
    for (int q = 0; q < 4; q++) begin \
      channel_tap[C].id_wait  |= channel_tap[C].id_none && \
                                 spgemm_tile_tb.dut.g_channel[C].u_b_fetch.data_busy[q] && \
                                 !spgemm_tile_tb.dut.g_channel[C].u_b_fetch.data_open[q] && \
                                 spgemm_tile_tb.dut.g_channel[C].u_b_fetch.stage_first[q] && \
                                 (spgemm_tile_tb.dut.g_channel[C].u_b_fetch.space[q] >= \
                                  {1'b0, spgemm_tile_tb.dut.g_channel[C].u_b_fetch.stage_piece[q]}); \
    end

  function automatic void sample();
    `LIFETIME_PE(0)
    `LIFETIME_PE(1)
    `LIFETIME_PE(2)
    `LIFETIME_PE(3)
    `LIFETIME_CHANNEL(0)
    `LIFETIME_CHANNEL(1)
    `LIFETIME_CHANNEL(2)
    `LIFETIME_CHANNEL(3)
  endfunction

  // ---- Previous-cycle state ----
  bit treq_held [4];
  bit dreq_held [4][2];

  initial begin
    for (int k = 0; k < 2; k++)
      for (int n = 0; n < KEYS; n++)
        for (int s = 0; s < R_STAGES; s++)
          request_time[k][n][s] = -1;
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < 2; l++)
        for (int s = 0; s < 64; s++)
          row_of[p][l][s] = -1;
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 64; i++) begin
        id_owner[c][i] = -1;
      end
  end

  // ---- Per-cycle processing ----
  always @(posedge spgemm_tile_tb.clk) begin
    if (enabled && spgemm_tile_tb.rst_n) begin
      longint t;
      cycle <= cycle + 1;
      t = longint'(cycle);
      sample();
      if (spgemm_tile_tb.dut.job_start_q && job_start_cycle < 0) job_start_cycle = t;
      counting = spgemm_tile_tb.dut.job_start_q ? 1'b1 : counting;

      for (int p = 0; p < 4; p++) begin
        // Table request made and granted inside the PE
        if (pe_tap[p].treq_valid && !treq_held[p]) begin
          int key;
          key = key_of(0, p, pe_tap[p].treq_lane, pe_tap[p].treq_slot);
          for (int s = 0; s < R_STAGES; s++) request_time[0][key][s] = -1;
          request_step(0, key, R_CREATE, t, "");
          row_mark(row_of[p][pe_tap[p].treq_lane][pe_tap[p].treq_slot], L_TREQ, t);
        end
        if (pe_tap[p].treq_valid && pe_tap[p].treq_ready) begin
          int key;
          key = key_of(0, p, pe_tap[p].treq_lane, pe_tap[p].treq_slot);
          request_step(0, key, R_GRANT, t, "01 PE arbiter wait");
          row_mark(row_of[p][pe_tap[p].treq_lane][pe_tap[p].treq_slot], L_TGRANT, t);
        end
        treq_held[p] = pe_tap[p].treq_valid && !pe_tap[p].treq_ready;

        if (counting) begin
          pe_w_wait[p]      += pe_tap[p].w_wait ? 1 : 0;
          pe_return_busy[p] += pe_tap[p].return_busy ? 1 : 0;
          port_r_beats[p]   += (channel_tap[p].rvalid && channel_tap[p].rready) ? 1 : 0;
          port_w_beats[p]   += channel_tap[p].w_beat ? 1 : 0;
          if (channel_tap[p].rvalid && channel_tap[p].rready) begin
            if (first_r_beat < 0) first_r_beat = t;
            last_r_beat = t;
          end
          if (channel_tap[p].w_beat) begin
            if (first_w_beat < 0) first_w_beat = t;
            last_w_beat = t;
          end
        end

        // PE request pin
        if (pe_tap[p].req_pin && pe_tap[p].req_kind != 0) begin
          int kind;
          kind = (pe_tap[p].req_kind == 1) ? 0 : 1;
          request_step(kind, key_of(kind, p, pe_tap[p].req_lane, pe_tap[p].req_run), R_PIN, t,
                       "02 grant to PE request pin");
        end

        for (int l = 0; l < 2; l++) begin
          // Admission
          if (lane_tap[p][l].admit) begin
            int row;
            row = row_next % ROWS;
            row_next++;
            row_pe[row]    = p;
            row_lane[row]  = l;
            row_runs[row]  = lane_tap[p][l].admit_runs;
            row_first[row] = lane_tap[p][l].admit_slot;
            for (int e = 0; e < L_EVENTS; e++) row_event[row][e] = -1;
            row_event[row][L_ADMIT] = t;
            if (first_admit < 0) first_admit = t;
            for (int j = 0; j < lane_tap[p][l].admit_runs; j++)
              row_of[p][l][(lane_tap[p][l].admit_slot + j) % 64] = row;
          end

          if (counting) begin
            lane_refused[p][l] += (lane_tap[p][l].adm_valid && !lane_tap[p][l].adm_ready) ? 1 : 0;
            lane_slots[p][l]   += longint'(lane_tap[p][l].slot_used);
            lane_rows[p][l]    += longint'(lane_tap[p][l].row_count);
            lane_out_stall[p][l] += lane_tap[p][l].out_stall ? 1 : 0;
            if (p == 0 && l == 0) lane_cycles++;
          end

          // Reservation start and end
          if (lane_tap[p][l].reserve_start)
            row_mark(row_of[p][l][lane_tap[p][l].reserve_first], L_RESERVE, t);

          // Data request made and granted inside the PE
          if (lane_tap[p][l].dreq_valid && !dreq_held[p][l]) begin
            int key;
            key = key_of(1, p, l, lane_tap[p][l].dreq_slot);
            for (int s = 0; s < R_STAGES; s++) request_time[1][key][s] = -1;
            request_step(1, key, R_CREATE, t, "");
            row_mark(row_of[p][l][lane_tap[p][l].dreq_slot], L_DREQ, t);
          end
          if (lane_tap[p][l].dreq_valid && lane_tap[p][l].dreq_ready) begin
            request_step(1, key_of(1, p, l, lane_tap[p][l].dreq_slot), R_GRANT, t, "01 PE arbiter wait");
            row_mark(row_of[p][l][lane_tap[p][l].dreq_slot], L_DGRANT, t);
          end
          dreq_held[p][l] = lane_tap[p][l].dreq_valid && !lane_tap[p][l].dreq_ready;

          // Entries and beats taken by the lane
          if (lane_tap[p][l].desc_take) begin
            int key;
            key = key_of(0, p, l, lane_tap[p][l].lbeat_slot);
            beat_step(key, B_LANE, t, "16 PE input register to lane");
            row_mark(row_of[p][l][lane_tap[p][l].lbeat_slot], L_ENTRY, t);
          end
          if (lane_tap[p][l].beat_take) begin
            int key;
            key = key_of(1, p, l, lane_tap[p][l].lbeat_slot);
            beat_step(key, B_LANE, t, "16 PE input register to lane");
            if (lane_tap[p][l].beat_last) begin
              row_mark(row_of[p][l][lane_tap[p][l].lbeat_slot], L_DATA, t);
              if (request_time[1][key][R_AR] >= 0)
                add("D AR handshake to last beat in lane", t - request_time[1][key][R_AR]);
            end
          end

          // Merge start, leaf loads and freeing
          if (lane_tap[p][l].leaf_table)
            row_mark(row_of[p][l][lane_tap[p][l].leaf_slot], L_LEAVES, t);
          if (lane_tap[p][l].schedule_begin)
            row_mark(row_of[p][l][lane_tap[p][l].schedule_first], L_MERGE, t);
          if (lane_tap[p][l].slot_release)
            finish_row(row_of[p][l][lane_tap[p][l].schedule_first], t);
        end

        // Return crossbar grant, PE pin and PE input register
        if (pe_tap[p].xbar_grant)
          beat_step(key_of(pe_tap[p].xbar_tag[7] ? 0 : 1, p, int'(pe_tap[p].xbar_tag[6]),
                           int'(pe_tap[p].xbar_tag[5:0])), B_GRANT, t, "13 ROB head to return grant");
        if (pe_tap[p].ret_pin && pe_tap[p].ret_pin_kind != 0)
          beat_step(key_of(pe_tap[p].ret_pin_kind == 1 ? 0 : 1, p, pe_tap[p].ret_pin_lane, pe_tap[p].ret_pin_run),
                    B_PIN, t, "14 return grant to PE pin");
        if (pe_tap[p].ret_in && pe_tap[p].ret_in_kind != 0) begin
          int key;
          longint port;
          key = key_of(pe_tap[p].ret_in_kind == 1 ? 0 : 1, p, pe_tap[p].ret_in_lane, pe_tap[p].ret_in_run);
          beat_step(key, B_INPUT, t, "15 PE pin to PE input register");
        end
      end

      for (int c = 0; c < 4; c++) begin
        // B data IDs in use, over the whole run
        if (channel_tap[c].ids_busy > ids_most[c]) ids_most[c] = channel_tap[c].ids_busy;
        ids_none[c]   += channel_tap[c].id_none ? 1 : 0;
        ids_waited[c] += channel_tap[c].id_wait ? 1 : 0;

        // Crossbar take and b_fetch request register
        if (channel_tap[c].take && channel_tap[c].take_kind != 0) begin
          int kind;
          kind = (channel_tap[c].take_kind == 1) ? 0 : 1;
          request_step(kind, key_of(kind, channel_tap[c].take_pe, channel_tap[c].take_lane, channel_tap[c].take_run),
                       R_TAKE, t, "03 PE pin to crossbar take");
        end
        if (channel_tap[c].in_valid && channel_tap[c].in_kind != 0) begin
          int kind;
          int key;
          kind = (channel_tap[c].in_kind == 1) ? 0 : 1;
          key  = key_of(kind, channel_tap[c].in_pe, channel_tap[c].in_lane, channel_tap[c].in_run);
          request_step(kind, key, R_QUEUE, t, "04 take to b_fetch register");
        end

        // B data issue stage and read grants
        for (int q = 0; q < 4; q++) begin
          if (channel_tap[c].data_load[q])
            request_step(1, key_of(1, q, channel_tap[c].load_lane[q], channel_tap[c].load_run[q]), R_ISSUE, t,
                         "05 b_fetch queue to issue stage");
        end
        if (channel_tap[c].table_grant) begin
          int key;
          key = key_of(0, channel_tap[c].table_pe, int'(channel_tap[c].table_tag[7]),
                       int'(channel_tap[c].table_tag[6:1]));
          request_step(0, key, R_READ, t, "06 b_fetch queue to AR grant");
          ar_order[c].push_back(key);
        end
        if (channel_tap[c].data_grant) begin
          int key;
          key = key_of(1, channel_tap[c].data_pe, channel_tap[c].data_lane, channel_tap[c].data_run);
          if (channel_tap[c].data_first)
            request_step(1, key, R_READ, t, "06 issue stage to AR grant");
          else
            add("D pieces after the first", 1);
          ar_order[c].push_back(key);
        end
        if (channel_tap[c].read_grant[0] || channel_tap[c].read_grant[1])
          ar_order[c].push_back(-1);

        // AR at the port
        if (channel_tap[c].arvalid && !ar_shown[c] && ar_order[c].size() != 0) begin
          int key;
          key = ar_order[c][0];
          if (key >= 0) request_step(key / 512, key, R_PRESENT, t, "07 AR grant to AR valid");
          ar_shown[c] = 1'b1;
        end
        if (channel_tap[c].arvalid && channel_tap[c].arready && ar_order[c].size() != 0) begin
          int key;
          key = ar_order[c].pop_front();
          ar_shown[c] = 1'b0;
          if (key >= 0) begin
            request_step(key / 512, key, R_AR, t, "08 AR valid to handshake");
            first_seen[key] = 1'b0;
            if (key < 512)
              table_open[c].push_back(key);
            else
              id_owner[c][channel_tap[c].arid] = key;
          end
        end

        // R beats at the port
        if (channel_tap[c].rvalid && channel_tap[c].rready && channel_tap[c].rid >= 2) begin
          int key;
          key = -1;
          if (channel_tap[c].rid == 2) begin
            if (table_open[c].size() != 0) key = table_open[c].pop_front();
          end else begin
            key = id_owner[c][channel_tap[c].rid];
          end
          if (key >= 0) begin
            if (!first_seen[key]) begin
              first_seen[key] = 1'b1;
              request_step(key / 512, key, R_FIRST, t, "09 AR handshake to first R beat (memory)");
            end
            if (channel_tap[c].rlast || key < 512) begin
              request_time[key / 512][key][R_LAST] = t;
              if (key >= 512) begin
                add("D first to last R beat", t - request_time[1][key][R_FIRST]);
                row_mark(row_of[(key % 512) / 128][(key % 128) / 64][key % 64], L_AR,
                         request_time[1][key][R_AR]);
              end
            end
            beat_push(key, B_PORT, t);
            beat_port[key][port_write[key] % RING]  = t;
            beat_quiet[key][port_write[key] % RING] = (inflight[(key % 512) / 128] == 0);
            port_write[key]++;
            inflight[(key % 512) / 128]++;
          end
        end

        // Reorder buffer head, loaded from the macros or straight from the R
        // input register
        for (int q = 0; q < 4; q++) begin
          if (channel_tap[c].head_fill[q]) begin
            int key;
            key = key_of(channel_tap[c].fill_tag[7] ? 0 : 1, q, int'(channel_tap[c].fill_tag[6]),
                         int'(channel_tap[c].fill_tag[5:0]));
            beat_step(key, B_HEAD, t + 1, "11 R port to ROB head");
          end
        end
      end
    end
  end

  // ---- Row record ----
  function automatic void finish_row(int row, longint t);
    if (row < 0) return;
    row_event[row][L_FREE] = t;
    last_free = t;
    add("L01 admission to last table request", row_event[row][L_TREQ] - row_event[row][L_ADMIT]);
    add("L02 last table request to its PE grant", row_event[row][L_TGRANT] - row_event[row][L_TREQ]);
    add("L03 PE grant to last table entry in lane", row_event[row][L_ENTRY] - row_event[row][L_TGRANT]);
    add("L04 last table entry to data requests issued", row_event[row][L_DGRANT] - row_event[row][L_ENTRY]);
    add("L05 data requests issued to last data AR", row_event[row][L_AR] - row_event[row][L_DGRANT]);
    add("L06 last data AR to last data in lane", row_event[row][L_DATA] - row_event[row][L_AR]);
    add("L07 last data in lane to leaves loaded", row_event[row][L_LEAVES] - row_event[row][L_DATA]);
    add("L08 leaves loaded to slots freed", row_event[row][L_FREE] - row_event[row][L_LEAVES]);
    add("L09 admission to slots freed (run slot hold)", row_event[row][L_FREE] - row_event[row][L_ADMIT]);
    add("L10 admission to last table entry in lane", row_event[row][L_ENTRY] - row_event[row][L_ADMIT]);
    add("L11 last table entry to last data in lane", row_event[row][L_DATA] - row_event[row][L_ENTRY]);
    if (dump_file != 0)
      $fwrite(dump_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", row_pe[row], row_lane[row],
              row_runs[row], row_event[row][L_ADMIT], row_event[row][L_TREQ], row_event[row][L_TGRANT],
              row_event[row][L_ENTRY], row_event[row][L_RESERVE], row_event[row][L_DREQ], row_event[row][L_DGRANT],
              row_event[row][L_AR], row_event[row][L_DATA], row_event[row][L_MERGE], row_event[row][L_LEAVES],
              row_event[row][L_FREE]);
  endfunction

  // ---- Report ----
  final begin
    if (enabled) begin
      $display("LIFETIME %-52s %7s %8s %6s %6s", "stage", "count", "mean", "min", "max");
      stat_names.sort();
      foreach (stat_names[i]) begin
        string name;
        name = stat_names[i];
        $display("LIFETIME %-52s %7d %8.1f %6d %6d", name, stat_count[name],
                 real'(stat_sum[name]) / real'(stat_count[name]), stat_min[name], stat_max[name]);
      end
      $display("LIFETIME %0d cycles from the job start counted", lane_cycles);
      $display("LIFETIME job start to first admission %0d, to first W beat %0d; last slots freed to last W beat %0d",
               first_admit - job_start_cycle, first_w_beat - job_start_cycle, last_w_beat - last_free);
      $display("LIFETIME job start to first R beat %0d, last R beat to last W beat %0d",
               first_r_beat - job_start_cycle, last_w_beat - last_r_beat);
      for (int p = 0; p < 4; p++)
        for (int l = 0; l < 2; l++)
          $display("LIFETIME lane %0d.%0d refused %0d cycles, mean %0.1f slots and %0.2f rows held, output stalled %0d",
                   p, l, lane_refused[p][l], real'(lane_slots[p][l]) / real'(lane_cycles),
                   real'(lane_rows[p][l]) / real'(lane_cycles), lane_out_stall[p][l]);
      for (int p = 0; p < 4; p++)
        $display("LIFETIME channel %0d: R port busy %0.2f, W port busy %0.2f, PE return port busy %0.2f, W beat waiting for W credit %0.2f",
                 p, real'(port_r_beats[p]) / real'(lane_cycles), real'(port_w_beats[p]) / real'(lane_cycles),
                 real'(pe_return_busy[p]) / real'(lane_cycles), real'(pe_w_wait[p]) / real'(lane_cycles));
      for (int c = 0; c < 4; c++)
        $display("LIFETIME channel %0d: at most %0d B data IDs in use, none free in %0d cycles, a first piece ready but for its ID in %0d",
                 c, ids_most[c], ids_none[c], ids_waited[c]);
      // A beat seen at a stage that its key never reached before means that a
      // tap or a key is wrong, so the figures above are not to be used.
      if (unmatched != 0)
        $display("LIFETIME ERROR %0d beats without a record at the stage before", unmatched);
      if (dump_file != 0)
        $fclose(dump_file);
    end
  end

endmodule

bind spgemm_tile_tb lifetime_monitor u_lifetime_monitor ();
