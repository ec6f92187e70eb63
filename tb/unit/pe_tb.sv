// ----------------------------------------------------------------------------
// pe_tb.sv  Unit testbench of the PE partition
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pe_tb #(
  parameter int LANES = 2
);

  localparam int ROWS       = 48;
  localparam int B_ROWS     = 256;
  localparam int RESPONSES  = 192;
  localparam int TIMEOUT    = 400000;
  localparam int ERROR_STOP = 20;

  // ---- Burst jobs ----
  // One row of one nonzero whose B row has 49 elements: 25 C data beats,
  // the last a lower half, then the table entry. The jobs are repeated
  // until the row has been merged in every lane.
  localparam int BURST_B_ROW   = 5;
  localparam int BURST_LENGTH  = 49;
  localparam int BURST_JOBS    = 16 * LANES;
  localparam int BURST_TIMEOUT = 20000;

  // ---- Clock and reset ----
  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // ---- DUT ----
  logic              job_start;
  logic              done;
  logic [31:0]       product_count;
  logic [23:0]       overflow_count;
  logic              row_valid;
  logic [21:0]       row_index;
  logic [31:0]       row_length;
  logic [31:0]       row_offset;
  logic              row_last;
  logic              row_credit;
  logic              req_valid;
  logic [1:0]        req_kind;
  logic [1:0]        req_channel;
  logic [1:0]        req_lane;
  logic [5:0]        req_run;
  logic [31:0]       req_index;
  logic [10:0]       req_length;
  logic              req_credit;
  logic              ret_valid;
  logic [1:0]        ret_kind;
  logic [1:0]        ret_lane;
  logic [5:0]        ret_run;
  logic [127:0]      ret_data;
  logic              ret_credit_a;
  logic [LANES-1:0]  ret_credit_lane;
  logic              aw_valid;
  logic              aw_kind;
  logic [31:0]       aw_offset;
  logic [1:0]        aw_len;
  logic              aw_credit;
  logic              w_valid;
  logic [127:0]      w_data;
  logic [1:0]        w_half;
  logic              w_last;
  logic              w_credit;
  logic [3:0]        scan_out;

  spgemm_pe #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .job_start       (job_start),
    .done            (done),
    .product_count   (product_count),
    .overflow_count  (overflow_count),
    .row_valid       (row_valid),
    .row_index       (row_index),
    .row_length      (row_length),
    .row_offset      (row_offset),
    .row_last        (row_last),
    .row_credit      (row_credit),
    .req_valid       (req_valid),
    .req_kind        (req_kind),
    .req_channel     (req_channel),
    .req_lane        (req_lane),
    .req_run         (req_run),
    .req_index       (req_index),
    .req_length      (req_length),
    .req_credit      (req_credit),
    .ret_valid       (ret_valid),
    .ret_kind        (ret_kind),
    .ret_lane        (ret_lane),
    .ret_run         (ret_run),
    .ret_data        (ret_data),
    .ret_credit_a    (ret_credit_a),
    .ret_credit_lane (ret_credit_lane),
    .aw_valid        (aw_valid),
    .aw_kind         (aw_kind),
    .aw_offset       (aw_offset),
    .aw_len          (aw_len),
    .aw_credit       (aw_credit),
    .w_valid         (w_valid),
    .w_data          (w_data),
    .w_half          (w_half),
    .w_last          (w_last),
    .w_credit        (w_credit)
  );

  // ---- Random numbers ----
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ---- Number formats ----
  function automatic real bf16_to_real(logic [15:0] value);
    int  exponent;
    real magnitude;
    exponent = int'(value[14:7]);
    if (exponent == 0) return 0.0;
    magnitude = (1.0 + real'(int'(value[6:0])) / 128.0) * (2.0 ** (exponent - 127));
    return value[15] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] real_to_fp32(real value);
    logic [63:0] bits;
    bits = $realtobits(value);
    if (bits[62:52] == 11'd0) return {bits[63], 31'd0};
    return {bits[63], 8'(int'(bits[62:52]) - 1023 + 127), bits[51:29]};
  endfunction

  // Small exact values keep every product and sum exact in FP32.
  function automatic logic [15:0] random_value();
    logic [15:0] magnitude;
    case (random_range(0, 4))
      0:       magnitude = 16'h3f80;
      1:       magnitude = 16'h4000;
      2:       magnitude = 16'h4040;
      3:       magnitude = 16'h3f00;
      default: magnitude = 16'h4080;
    endcase
    return {random_range(0, 1) == 1, magnitude[14:0]};
  endfunction

  // ---- Test matrices ----
  int          b_length   [B_ROWS];
  int          b_offset   [B_ROWS];
  logic [127:0] b_memory  [int];
  logic [63:0] b_table    [int];
  int          a_length   [ROWS];
  int          a_offset   [ROWS];
  logic [127:0] a_memory  [int];
  int          expect_length [ROWS];
  int          expect_first  [ROWS];
  logic [63:0] expect_element [$];
  longint      expect_products;
  int          expect_overflows;
  int          reserve_total;
  int          job_rows;
  bit          burst_mode;
  logic [127:0] expect_beat  [int];
  logic [1:0]  expect_half  [int];
  logic [63:0] expect_entry [int];

  function automatic int memory_key(int channel, int offset);
    return channel * 32'h0100_0000 + offset;
  endfunction

  task automatic build_matrices(int job);
    int channel_fill [4];
    int a_fill;
    for (int c = 0; c < 4; c++) channel_fill[c] = 250 + 3 * c;
    job_rows = ROWS;
    b_memory.delete();
    b_table.delete();
    a_memory.delete();
    expect_element.delete();
    expect_beat.delete();
    expect_half.delete();
    expect_entry.delete();

    for (int k = 0; k < B_ROWS; k++) begin
      int          channel;
      int          length;
      int          column;
      logic [39:0] element [$];
      element.delete();
      channel = k % 4;
      case (random_range(0, 19))
        0:       length = 0;
        1:       length = random_range(30, 60);
        2:       length = random_range(120, 200);
        default: length = random_range(1, 12);
      endcase
      column = random_range(0, 7);
      for (int e = 0; e < length; e++) begin
        element.push_back({24'(column), random_value()});
        column += random_range(1, 4);
      end
      b_length[k] = length;
      b_offset[k] = channel_fill[channel];
      b_table[memory_key(channel, k / 4)] = {32'(length), 32'(channel_fill[channel])};
      for (int beat = 0; beat < (length + 2) / 3; beat++) begin
        logic [127:0] data;
        data = '0;
        for (int e = 0; e < 3; e++)
          if (3 * beat + e < length) data[40 * e +: 40] = element[3 * beat + e];
        b_memory[memory_key(channel, channel_fill[channel] + beat)] = data;
      end
      channel_fill[channel] += (length + 2) / 3;
    end

    a_fill           = 240;
    expect_products  = 0;
    expect_overflows = 0;
    reserve_total    = 0;
    for (int r = 0; r < ROWS; r++) begin
      int          runs;
      int          column;
      int          size;
      logic [39:0] element [$];
      real         sums [int];
      element.delete();
      sums.delete();
      case (random_range(0, 15))
        0:       runs = 0;
        1:       runs = 32;
        2:       runs = 33 + random_range(0, 6);
        3:       runs = random_range(9, 16);
        4:       runs = 1;
        default: runs = random_range(2, 8);
      endcase
      if (job == 1 && r == ROWS - 1) runs = 12;
      column = random_range(0, 3);
      for (int j = 0; j < runs; j++) begin
        element.push_back({24'(column), random_value()});
        column += random_range(1, (B_ROWS - column) / (runs - j + 1) + 1);
      end
      // Some rows start just below a 4 KB boundary, so that their reads split.
      if (random_range(0, 3) == 0) a_fill = (a_fill / 256 + 2) * 256 - random_range(1, 6);
      a_length[r] = runs;
      a_offset[r] = a_fill;
      for (int beat = 0; beat < (runs + 2) / 3; beat++) begin
        logic [127:0] data;
        data = '0;
        for (int e = 0; e < 3; e++)
          if (3 * beat + e < runs) data[40 * e +: 40] = element[3 * beat + e];
        a_memory[a_fill + beat] = data;
      end
      a_fill += (runs + 2) / 3;

      size = 0;
      if (runs <= 32) begin
        if (column > B_ROWS + 1) fail($sformatf("row %0d uses B rows beyond %0d", r, B_ROWS));
        for (int j = 0; j < runs; j++) size += b_length[element[j][39:16]];
      end
      expect_first[r] = expect_element.size();
      if (runs > 32 || (runs <= 8 && size > 1024) || (runs > 8 && 2 * size > 1024)) begin
        expect_length[r] = 0;
        expect_overflows++;
      end else begin
        expect_products += size;
        reserve_total   += (size + 1) / 2;
        for (int j = 0; j < runs; j++) begin
          int k;
          k = int'(element[j][39:16]);
          for (int beat = 0; beat < (b_length[k] + 2) / 3; beat++) begin
            for (int e = 0; e < 3; e++) begin
              if (3 * beat + e < b_length[k]) begin
                logic [39:0] b_element;
                int          b_column;
                b_element = b_memory[memory_key(k % 4, b_offset[k] + beat)][40 * e +: 40];
                b_column  = int'(b_element[39:16]);
                if (!sums.exists(b_column)) sums[b_column] = 0.0;
                sums[b_column] = sums[b_column] + bf16_to_real(element[j][15:0]) * bf16_to_real(b_element[15:0]);
              end
            end
          end
        end
        expect_length[r] = sums.num();
        foreach (sums[c]) expect_element.push_back({8'd0, 24'(c), real_to_fp32(sums[c])});
      end
    end
  endtask

  // The only row of a job starts at C data offset 0, so every W beat of a
  // burst job is known before it arrives.
  task automatic build_burst_job();
    int          channel;
    int          column;
    logic [15:0] a_value;
    logic [39:0] element [$];
    job_rows = 1;
    b_memory.delete();
    b_table.delete();
    a_memory.delete();
    expect_element.delete();
    expect_beat.delete();
    expect_half.delete();
    expect_entry.delete();

    channel = BURST_B_ROW % 4;
    column  = random_range(0, 7);
    element.delete();
    for (int e = 0; e < BURST_LENGTH; e++) begin
      element.push_back({24'(column), random_value()});
      column += random_range(1, 4);
    end
    b_length[BURST_B_ROW] = BURST_LENGTH;
    b_offset[BURST_B_ROW] = 250;
    b_table[memory_key(channel, BURST_B_ROW / 4)] = {32'(BURST_LENGTH), 32'd250};
    for (int beat = 0; beat < (BURST_LENGTH + 2) / 3; beat++) begin
      logic [127:0] data;
      data = '0;
      for (int e = 0; e < 3; e++)
        if (3 * beat + e < BURST_LENGTH) data[40 * e +: 40] = element[3 * beat + e];
      b_memory[memory_key(channel, 250 + beat)] = data;
    end

    a_value     = random_value();
    a_length[0] = 1;
    a_offset[0] = 240;
    a_memory[240] = {88'd0, 24'(BURST_B_ROW), a_value};

    expect_first[0]  = 0;
    expect_length[0] = BURST_LENGTH;
    expect_products  = longint'(BURST_LENGTH);
    expect_overflows = 0;
    reserve_total    = (BURST_LENGTH + 1) / 2;
    for (int e = 0; e < BURST_LENGTH; e++)
      expect_element.push_back({8'd0, element[e][39:16],
                                real_to_fp32(bf16_to_real(a_value) * bf16_to_real(element[e][15:0]))});
    for (int beat = 0; beat < reserve_total; beat++) begin
      if (2 * beat + 1 < BURST_LENGTH) begin
        expect_beat[beat] = {expect_element[2 * beat + 1], expect_element[2 * beat]};
        expect_half[beat] = 2'b11;
      end else begin
        expect_beat[beat] = {64'd0, expect_element[2 * beat]};
        expect_half[beat] = 2'b01;
      end
    end
    expect_entry[0] = {32'(BURST_LENGTH), 32'd0};
  endtask

  // ---- Top model state ----
  int          cycle;
  int          errors;
  int          rows_sent;
  int          row_slots;
  int          request_slots;
  int          request_release [$];
  int          credit_a_count;
  int          lane_credit [LANES];
  int          aw_slots;
  int          w_slots;
  int          aw_release [$];
  int          w_release [$];
  int          a_requests_open;

  bit          response_used  [RESPONSES];
  int          response_time  [RESPONSES];
  int          response_order [RESPONSES];
  logic [1:0]  response_kind  [RESPONSES];
  logic [1:0]  response_lane  [RESPONSES];
  logic [5:0]  response_run   [RESPONSES];
  int          response_beats [RESPONSES];
  int          response_next  [RESPONSES];
  logic [127:0] response_data [RESPONSES][16];
  int          response_serial;

  int          burst_kind   [$];
  int          burst_offset [$];
  int          burst_beats  [$];
  int          burst_sent;
  int          w_released [5];
  logic [127:0] c_memory  [int];
  logic [63:0]  c_table   [int];
  int           tables_written;
  int           aw_count;
  int           w_count;
  int           short_bursts;
  int           data_beats;
  logic [3:0]   job_lanes;

  // The first ERROR line names the check that fired first.
  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_STOP) finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("PASS pe_tb");
      $finish;
    end else begin
      $display("FAIL pe_tb: %0d errors", errors);
      $fatal(1, "pe_tb failed");
    end
  endtask

  // Slots usually free after a few cycles; now and then one is held long
  // enough that the PE runs out of credits behind it.
  function automatic int release_time();
    if (random_range(0, 31) == 0) return cycle + random_range(40, 160);
    return cycle + random_range(1, 6);
  endfunction

  function automatic int response_free();
    for (int i = 0; i < RESPONSES; i++) if (!response_used[i]) return i;
    return -1;
  endfunction

  task automatic accept_request();
    int slot;
    int beats;
    if ($isunknown({req_kind, req_channel, req_lane, req_run, req_index, req_length})) begin
      fail("request with unknown fields");
      return;
    end
    if (req_kind != 2'd0) begin
      if (int'(req_lane) >= LANES) begin
        fail($sformatf("request for lane %0d of %0d", req_lane, LANES));
        return;
      end
      job_lanes[req_lane] = 1'b1;
    end
    slot = response_free();
    if (slot < 0) begin
      fail("response table full");
      return;
    end
    response_used[slot]  = 1'b1;
    response_kind[slot]  = req_kind;
    response_lane[slot]  = req_lane;
    response_run[slot]   = req_run;
    response_next[slot]  = 0;
    response_order[slot] = response_serial++;
    response_time[slot]  = cycle + random_range(8, 48);
    case (req_kind)
      2'd0: begin
        beats = (int'(req_length) + 2) / 3;
        if (beats == 0 || beats > 16) fail($sformatf("A piece of %0d beats", beats));
        if ((int'(req_index) / 256) != ((int'(req_index) + beats - 1) / 256))
          fail($sformatf("A piece at %0d of %0d beats crosses 4 KB", req_index, beats));
        if (beats > credit_a_count) fail($sformatf("A piece of %0d beats with %0d credits", beats, credit_a_count));
        credit_a_count -= beats;
        for (int b = 0; b < beats; b++) response_data[slot][b] = a_memory[int'(req_index) + b];
        // A data returns in request order, so a later piece waits behind the one before.
        if (a_requests_open > 0) response_time[slot] = response_time[slot] + 48;
        // A fixed latency in burst jobs, so that the hold-back alone moves the lane
        if (burst_mode) response_time[slot] = cycle + 16;
        a_requests_open++;
      end
      2'd1: begin
        beats = 1;
        if (!b_table.exists(memory_key(int'(req_channel), int'(req_index))))
          fail($sformatf("B table read of channel %0d index %0d", req_channel, req_index));
        response_data[slot][0] = {64'd0, b_table[memory_key(int'(req_channel), int'(req_index))]};
      end
      2'd2: begin
        beats = (int'(req_length) + 2) / 3;
        if (beats == 0) fail("B data read of length 0");
        if (beats > 16) beats = 16;
        for (int b = 0; b < beats; b++)
          response_data[slot][b] = b_memory[memory_key(int'(req_channel), int'(req_index) + b)];
        // Longer rows come in pieces of 16 beats, taken as more responses.
        if ((int'(req_length) + 2) / 3 > 16) begin
          int rest;
          int offset;
          int piece;
          rest   = (int'(req_length) + 2) / 3 - 16;
          offset = int'(req_index) + 16;
          while (rest > 0) begin
            int extra;
            piece = (rest > 16) ? 16 : rest;
            extra = response_free_after(slot);
            if (extra < 0) begin
              fail("response table full");
              break;
            end
            response_used[extra]  = 1'b1;
            response_kind[extra]  = req_kind;
            response_lane[extra]  = req_lane;
            response_run[extra]   = req_run;
            response_next[extra]  = 0;
            response_order[extra] = response_serial++;
            response_time[extra]  = response_time[slot] + 16;
            response_beats[extra] = piece;
            for (int b = 0; b < piece; b++)
              response_data[extra][b] = b_memory[memory_key(int'(req_channel), offset + b)];
            rest   -= piece;
            offset += piece;
          end
        end
      end
      default: begin
        beats = 1;
        fail("request kind 3");
      end
    endcase
    response_beats[slot] = beats;
  endtask

  function automatic int response_free_after(int taken);
    for (int i = 0; i < RESPONSES; i++) if (!response_used[i] && i != taken) return i;
    return -1;
  endfunction

  // A beat of the same run must not overtake an older response of that run.
  function automatic bit response_blocked(int slot);
    for (int i = 0; i < RESPONSES; i++)
      if (response_used[i] && i != slot && response_kind[i] == response_kind[slot] &&
          response_lane[i] == response_lane[slot] && response_run[i] == response_run[slot] &&
          response_order[i] < response_order[slot])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic pick_return(output int chosen);
    int candidates [$];
    chosen = -1;
    for (int i = 0; i < RESPONSES; i++) begin
      if (response_used[i] && response_kind[i] == 2'd0) begin
        if (chosen < 0 || response_order[i] < response_order[chosen]) chosen = i;
      end
    end
    if (chosen >= 0 && response_time[chosen] <= cycle) return;
    chosen = -1;
    for (int i = 0; i < RESPONSES; i++) begin
      if (response_used[i] && response_kind[i] != 2'd0 && response_time[i] <= cycle &&
          lane_credit[response_lane[i]] > 0 && !response_blocked(i))
        candidates.push_back(i);
    end
    if (candidates.size() != 0) chosen = candidates[random_range(0, candidates.size() - 1)];
  endtask

  // ---- Write checks ----
  bit verbose;

  task automatic take_aw();
    if (verbose) $display("cycle %0d: AW kind %0d offset %0d len %0d", cycle, aw_kind, aw_offset, aw_len);
    aw_count++;
    if (aw_slots == 0) fail("AW without a slot");
    aw_slots--;
    aw_release.push_back(release_time());
    if ($isunknown({aw_kind, aw_offset, aw_len})) begin
      fail("AW with unknown fields");
      return;
    end
    if (aw_kind) begin
      if (aw_len != 2'd0) fail("table entry burst longer than one beat");
      if (int'(aw_offset) >= job_rows) fail($sformatf("table entry AW for row %0d of %0d", aw_offset, job_rows));
    end else begin
      if (int'(aw_offset) / 256 != (int'(aw_offset) + int'(aw_len)) / 256)
        fail($sformatf("C burst at %0d of %0d beats crosses 4 KB", aw_offset, aw_len + 1));
      if (int'(aw_offset) + int'(aw_len) >= reserve_total)
        fail($sformatf("C burst at %0d of %0d beats outside the reserved %0d", aw_offset, aw_len + 1, reserve_total));
      if (aw_len != 2'd3) short_bursts++;
    end
    burst_kind.push_back(int'(aw_kind));
    burst_offset.push_back(int'(aw_offset));
    burst_beats.push_back(int'(aw_len) + 1);
  endtask

  task automatic take_w();
    int index;
    w_count++;
    if (w_slots == 0) fail("W without a slot");
    w_slots--;
    w_release.push_back(release_time());
    if (burst_kind.size() == 0) begin
      fail("W beat without AW");
      return;
    end
    if ($isunknown({w_half, w_last})) fail($sformatf("W beat with half %b last %b", w_half, w_last));
    if ((w_half[0] && $isunknown(w_data[63:0])) || (w_half[1] && $isunknown(w_data[127:64])))
      fail($sformatf("W beat with unknown data in half %b", w_half));
    if (w_data[127:120] !== 8'd0) fail("W data bits 127 to 120 not zero");
    if (burst_kind[0] == 1) begin
      logic [63:0] entry;
      index = burst_offset[0];
      entry = index[0] ? w_data[127:64] : w_data[63:0];
      if (w_half !== (index[0] ? 2'b10 : 2'b01)) fail($sformatf("table entry of row %0d with half %b", index, w_half));
      if (c_table.exists(index)) fail($sformatf("table entry of row %0d written twice", index));
      if (expect_entry.exists(index) && entry !== expect_entry[index])
        fail($sformatf("table entry of row %0d is %h, expected %h", index, entry, expect_entry[index]));
      // The entry follows the last data beat of its row.
      if (!$isunknown(entry))
        for (int beat = 0; beat < (int'(entry[63:32]) + 1) / 2; beat++)
          if (!c_memory.exists(int'(entry[31:0]) + beat)) begin
            fail($sformatf("table entry of row %0d before its data beat %0d", index, beat));
            break;
          end
      c_table[index] = entry;
      if (verbose) $display("cycle %0d: row %0d entry length %0d offset %0d", cycle, index, c_table[index][63:32], c_table[index][31:0]);
      tables_written++;
    end else begin
      index = burst_offset[0] + burst_sent;
      if (w_half !== 2'b11 && w_half !== 2'b01) fail($sformatf("C data beat %0d with half %b", index, w_half));
      if (c_memory.exists(index)) fail($sformatf("C data beat %0d written twice", index));
      if (expect_beat.size() != 0) begin
        if (!expect_beat.exists(index)) fail($sformatf("C data beat %0d outside the row", index));
        else if (w_half !== expect_half[index] || w_data[63:0] !== expect_beat[index][63:0] ||
                 (w_half[1] === 1'b1 && w_data[127:64] !== expect_beat[index][127:64]))
          fail($sformatf("C data beat %0d is %h half %b, expected %h half %b",
                         index, w_data, w_half, expect_beat[index], expect_half[index]));
      end
      c_memory[index] = (w_half === 2'b01) ? {64'hdead_dead_dead_dead, w_data[63:0]} : w_data;
      data_beats++;
    end
    burst_sent++;
    if (w_last !== (burst_sent == burst_beats[0])) fail($sformatf("w_last %b on beat %0d of %0d", w_last, burst_sent, burst_beats[0]));
    if (burst_sent == burst_beats[0]) begin
      void'(burst_kind.pop_front());
      void'(burst_offset.pop_front());
      void'(burst_beats.pop_front());
      burst_sent = 0;
    end
  endtask

  task automatic check_result();
    int used_beats;
    used_beats = 0;
    for (int r = 0; r < job_rows; r++) begin
      logic [63:0] entry;
      int          length;
      int          offset;
      if (!c_table.exists(r)) begin
        fail($sformatf("row %0d has no table entry", r));
        continue;
      end
      entry  = c_table[r];
      if ($isunknown(entry)) begin
        fail($sformatf("row %0d table entry %h", r, entry));
        continue;
      end
      length = int'(entry[63:32]);
      offset = int'(entry[31:0]);
      if (length != expect_length[r]) begin
        fail($sformatf("row %0d length %0d, expected %0d", r, length, expect_length[r]));
        continue;
      end
      used_beats += (length + 1) / 2;
      if (length == 0 && offset != 0) fail($sformatf("empty row %0d with offset %0d", r, offset));
      if (offset + (length + 1) / 2 > reserve_total) fail($sformatf("row %0d outside the reserved space", r));
      for (int e = 0; e < length; e++) begin
        logic [63:0] got;
        if (!c_memory.exists(offset + e / 2)) begin
          fail($sformatf("row %0d beat %0d not written", r, e / 2));
          break;
        end
        got = c_memory[offset + e / 2][64 * (e % 2) +: 64];
        if (got !== expect_element[expect_first[r] + e]) begin
          fail($sformatf("row %0d element %0d is %h, expected %h", r, e, got, expect_element[expect_first[r] + e]));
          break;
        end
      end
      if (length % 2 == 1 && c_memory.exists(offset + length / 2) &&
          c_memory[offset + length / 2][127:64] !== 64'hdead_dead_dead_dead)
        fail($sformatf("row %0d odd last beat writes its upper half", r));
    end
    if (tables_written != job_rows) fail($sformatf("%0d table entries for %0d rows", tables_written, job_rows));
    // Each used beat is written once, so a larger count is a beat outside every row.
    if (data_beats != used_beats) fail($sformatf("%0d C data beats written for %0d used", data_beats, used_beats));
    if (product_count !== 32'(expect_products))
      fail($sformatf("product count %0d, expected %0d", product_count, expect_products));
    if (overflow_count !== 24'(expect_overflows))
      fail($sformatf("overflow count %0d, expected %0d", overflow_count, expect_overflows));
  endtask

  // ---- Top model ----
  bit job_running;
  int row_release;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      row_valid       <= 1'b0;
      req_credit      <= 1'b0;
      ret_valid       <= 1'b0;
      aw_credit       <= 1'b0;
      w_credit        <= 1'b0;
    end else begin
      if ($isunknown({done, row_credit, req_valid, ret_credit_a, ret_credit_lane, aw_valid, w_valid}))
        fail($sformatf("unknown output: done %b row_credit %b req_valid %b ret_credit_a %b ret_credit_lane %b aw_valid %b w_valid %b",
                       done, row_credit, req_valid, ret_credit_a, ret_credit_lane, aw_valid, w_valid));

      // Credits returned by the PE
      if (row_credit) begin
        row_slots++;
        if (row_slots > 4) fail("row credit above 4");
      end
      if (ret_credit_a) begin
        credit_a_count++;
        if (credit_a_count > 12) fail("A data credit above 12");
      end
      for (int l = 0; l < LANES; l++) begin
        if (ret_credit_lane[l]) begin
          lane_credit[l]++;
          if (lane_credit[l] > 9) fail($sformatf("lane %0d credit above 9", l));
        end
      end

      // Requests
      if (req_valid) begin
        if (request_slots == 0) fail("request without a slot");
        request_slots--;
        request_release.push_back(release_time());
        accept_request();
      end
      req_credit <= 1'b0;
      if (request_release.size() != 0 && request_release[0] <= cycle) begin
        void'(request_release.pop_front());
        request_slots++;
        req_credit <= 1'b1;
      end

      // Return port
      begin
        int chosen;
        pick_return(chosen);
        ret_valid <= 1'b0;
        if (chosen >= 0 && random_range(0, 7) != 0) begin
          ret_valid <= 1'b1;
          ret_kind  <= response_kind[chosen];
          ret_lane  <= response_lane[chosen];
          ret_run   <= response_run[chosen];
          ret_data  <= response_data[chosen][response_next[chosen]];
          if (response_kind[chosen] != 2'd0) lane_credit[response_lane[chosen]]--;
          response_next[chosen]++;
          if (response_next[chosen] == response_beats[chosen]) begin
            response_used[chosen] = 1'b0;
            if (response_kind[chosen] == 2'd0) a_requests_open--;
          end
        end
      end

      // Writes
      // A W credit takes three cycles to reach c_write and its beat one more
      // to come back, so a burst under way may pause only while every credit
      // returned four cycles ago is spent.
      if (aw_valid) take_aw();
      if (w_valid) take_w();
      else if (burst_sent != 0 && 8 + w_released[4] - w_count > 0) fail("gap inside a W burst with a W credit held");
      for (int k = 4; k > 0; k--) w_released[k] = w_released[k - 1];
      aw_credit <= 1'b0;
      if (aw_release.size() != 0 && aw_release[0] <= cycle) begin
        void'(aw_release.pop_front());
        aw_slots++;
        aw_credit <= 1'b1;
      end
      w_credit <= 1'b0;
      if (w_release.size() != 0 && w_release[0] <= cycle) begin
        void'(w_release.pop_front());
        w_slots++;
        w_released[0]++;
        w_credit <= 1'b1;
      end

      // Row descriptors
      row_valid <= 1'b0;
      if (job_running && rows_sent < job_rows && row_slots > 0 &&
          (burst_mode ? cycle >= row_release : random_range(0, 3) != 0)) begin
        row_valid  <= 1'b1;
        row_index  <= 22'(rows_sent);
        row_length <= 32'(a_length[rows_sent]);
        row_offset <= 32'(a_offset[rows_sent]);
        row_last   <= (rows_sent == job_rows - 1);
        row_slots--;
        rows_sent++;
      end
    end
  end

  // ---- Sequence ----
  task automatic start_job();
    c_memory.delete();
    c_table.delete();
    tables_written = 0;
    rows_sent      = 0;
    data_beats     = 0;
    job_lanes      = '0;
    @(posedge clk);
    job_start <= 1'b1;
    @(posedge clk);
    job_start <= 1'b0;
    repeat (4) @(posedge clk);
    if (done !== 1'b0) fail($sformatf("done %b after job_start", done));
  endtask

  task automatic finish_job(string name, int limit, output int cycles);
    int start;
    job_running = 1'b1;
    start = cycle;
    while (done !== 1'b1 && cycle - start < limit) @(posedge clk);
    job_running = 1'b0;
    cycles = cycle - start;
    if (done !== 1'b1) fail($sformatf("%s timed out: done %b after %0d cycles", name, done, limit));
    else if (tables_written != job_rows || burst_kind.size() != 0)
      fail($sformatf("%s done with %0d of %0d table entries written", name, tables_written, job_rows));
    repeat (20) @(posedge clk);
    if (burst_kind.size() != 0) fail($sformatf("%s has %0d bursts open after done", name, burst_kind.size()));
    check_result();
  endtask

  task automatic run_job(int job);
    int cycles;
    build_matrices(job);
    burst_mode = 1'b0;
    start_job();
    finish_job($sformatf("job %0d", job), TIMEOUT, cycles);
    $display("job %0d: %0d rows, %0d products, %0d overflows, %0d cycles, %0d AW (%0d short), %0d W",
             job, job_rows, product_count, overflow_count, cycles, aw_count, short_bursts, w_count);
  endtask

  // The descriptor is held back by one cycle more in each job, so that the
  // row meets the lanes in turn.
  task automatic run_burst_job(int job, inout logic [3:0] lanes_merged);
    int cycles;
    int aw_first;
    int w_first;
    build_burst_job();
    burst_mode  = 1'b1;
    aw_first    = aw_count;
    w_first     = w_count;
    start_job();
    row_release = cycle + job;
    finish_job($sformatf("burst job %0d", job), BURST_TIMEOUT, cycles);
    if ($countones(job_lanes) != 1) fail($sformatf("burst job %0d requests for lanes %b", job, job_lanes));
    lanes_merged |= job_lanes;
    $display("burst job %0d: lane %0d, %0d products, %0d cycles, %0d AW, %0d W",
             job, $clog2(job_lanes), product_count, cycles, aw_count - aw_first, w_count - w_first);
  endtask

  initial begin
    int         seed;
    logic [3:0] lanes_merged;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9e37_79b9 + 32'd1;
    errors          = 0;
    rst_n           = 1'b0;
    job_start       = 1'b0;
    row_slots       = 4;
    request_slots   = 8;
    credit_a_count  = 12;
    aw_slots        = 4;
    w_slots         = 8;
    burst_sent      = 0;
    w_released      = '{default: 0};
    a_requests_open = 0;
    response_serial = 0;
    job_running     = 1'b0;
    burst_mode      = 1'b0;
    job_rows        = 0;
    for (int l = 0; l < LANES; l++) lane_credit[l] = 9;
    for (int i = 0; i < RESPONSES; i++) response_used[i] = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (scan_out !== 4'd0) fail("scan_out not zero");

    // Burst jobs until the row has been merged in every lane, two at least
    lanes_merged = '0;
    for (int job = 0; job < BURST_JOBS; job++) begin
      if (job >= 2 && lanes_merged == 4'((1 << LANES) - 1)) break;
      run_burst_job(job, lanes_merged);
    end
    if (lanes_merged != 4'((1 << LANES) - 1))
      fail($sformatf("burst jobs merged in lanes %b only", lanes_merged));

    run_job(0);
    run_job(1);
    finish_run();
  end

endmodule
