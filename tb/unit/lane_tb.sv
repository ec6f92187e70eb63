// ----------------------------------------------------------------------------
// lane_tb.sv  Unit bench of the multiply-merge lane
// ----------------------------------------------------------------------------

// Beats of different runs are sent interleaved in random order, so a run's
// write pointer, not arrival order, must keep it sorted.
module lane_tb;

  string dir;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = ~clk;

  // ---- Vectors ----

  logic [31:0]  counts      [8];
  logic [63:0]  row_word    [64];
  logic [111:0] run_word    [512];
  logic [127:0] beat_word   [4096];
  logic [95:0]  expect_word [8192];
  logic [95:0]  add_word    [32768];
  logic [63:0]  mul_word    [32768];

  int rows;
  int runs;
  int expects;
  int add_count;
  int mul_count;
  int seed;
  int ready_percent;
  int errors;

  // ---- Lane ----

  logic         adm_valid;
  logic         adm_ready;
  logic [21:0]  adm_index;
  logic [5:0]   adm_runs;
  logic [5:0]   adm_slot;
  logic         run_valid;
  logic [5:0]   run_slot;
  logic [15:0]  run_value;
  logic [1:0]   run_channel;
  logic         lbeat_valid;
  logic         lbeat_ready;
  logic         lbeat_desc;
  logic [5:0]   lbeat_slot;
  logic [127:0] lbeat_data;
  logic         dreq_valid;
  logic         dreq_ready;
  logic [1:0]   dreq_channel;
  logic [31:0]  dreq_offset;
  logic [10:0]  dreq_length;
  logic [5:0]   dreq_slot;
  logic         out_valid;
  logic         out_ready;
  logic [1:0]   out_kind;
  logic [21:0]  out_index;
  logic [10:0]  out_size;
  logic         out_overflow;
  logic [23:0]  out_column;
  logic [31:0]  out_value;
  logic         product_pulse;
  logic         overflow_pulse;

  lane u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .adm_valid      (adm_valid),
    .adm_ready      (adm_ready),
    .adm_index      (adm_index),
    .adm_runs       (adm_runs),
    .adm_last       (1'b0),
    .adm_slot       (adm_slot),
    .run_valid      (run_valid),
    .run_slot       (run_slot),
    .run_value      (run_value),
    .run_channel    (run_channel),
    .lbeat_valid    (lbeat_valid),
    .lbeat_ready    (lbeat_ready),
    .lbeat_desc     (lbeat_desc),
    .lbeat_slot     (lbeat_slot),
    .lbeat_data     (lbeat_data),
    .dreq_valid     (dreq_valid),
    .dreq_ready     (dreq_ready),
    .dreq_channel   (dreq_channel),
    .dreq_offset    (dreq_offset),
    .dreq_length    (dreq_length),
    .dreq_slot      (dreq_slot),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_kind       (out_kind),
    .out_index      (out_index),
    .out_size       (out_size),
    .out_overflow   (out_overflow),
    .out_column     (out_column),
    .out_value      (out_value),
    .product_pulse  (product_pulse),
    .overflow_pulse (overflow_pulse)
  );

  // ---- Arithmetic units ----

  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_sum;
  logic [15:0] mul_a;
  logic [15:0] mul_b;
  logic [31:0] mul_product;

  fp32_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .sum (add_sum)
  );

  bf16_mul u_mul (
    .clk     (clk),
    .enable  (1'b1),
    .a       (mul_a),
    .b       (mul_b),
    .product (mul_product)
  );

  // ---- Handshakes seen at the clock edge ----

  logic        adm_fire;
  logic [5:0]  adm_fire_slot;
  logic        lbeat_fire;
  logic        dreq_fire;
  logic [1:0]  dreq_fire_channel;
  logic [31:0] dreq_fire_offset;
  logic [10:0] dreq_fire_length;
  logic [5:0]  dreq_fire_slot;
  logic        out_fire;
  logic [95:0] out_fire_word;
  int          products;
  int          overflows;

  always @(posedge clk) begin
    adm_fire          <= rst_n && adm_valid && adm_ready;
    adm_fire_slot     <= adm_slot;
    lbeat_fire        <= rst_n && lbeat_valid && lbeat_ready;
    dreq_fire         <= rst_n && dreq_valid && dreq_ready;
    dreq_fire_channel <= dreq_channel;
    dreq_fire_offset  <= dreq_offset;
    dreq_fire_length  <= dreq_length;
    dreq_fire_slot    <= dreq_slot;
    out_fire          <= rst_n && out_valid && out_ready;
    case (out_kind)
      2'd0:    out_fire_word <= {2'd0, out_index, out_size, out_overflow, 56'd0};
      2'd1:    out_fire_word <= {2'd1, 34'd0, out_column, out_value};
      default: out_fire_word <= {out_kind, 90'd0};
    endcase
    if (rst_n && product_pulse)
      products <= products + 1;
    if (rst_n && overflow_pulse)
      overflows <= overflows + 1;
  end

  // ---- Stimulus state ----

  int next_row;
  int slot_run       [64];
  int run_slot_table [512];
  int run_value_sent [512];
  int run_desc_sent  [512];
  int run_requested  [512];
  int run_next_beat  [512];
  int value_queue    [$];
  int expect_next;
  int held_run;
  int held_desc;
  int last_run;
  int burst_percent;
  int beat_percent;
  int cycle;

  function automatic int run_beats(int k);
    return (int'(run_word[k][63:32]) + 2) / 3;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic pick_beat();
    int candidates [$];
    int choice;
    for (int k = 0; k < runs; k++) begin
      if (run_value_sent[k] != 0 && run_desc_sent[k] == 0)
        candidates.push_back(2 * k + 1);
      else if (run_requested[k] != 0 && run_next_beat[k] < run_beats(k))
        candidates.push_back(2 * k);
    end
    if (candidates.size() == 0 || !chance(beat_percent)) begin
      lbeat_valid = 1'b0;
      return;
    end
    choice = candidates[$urandom % candidates.size()];
    // stay on the same run for a while to send its beats back to back
    if (run_requested[last_run] != 0 && run_next_beat[last_run] < run_beats(last_run) && chance(burst_percent))
      choice = 2 * last_run;
    held_run  = choice / 2;
    last_run  = held_run;
    held_desc = choice % 2;
    lbeat_valid = 1'b1;
    lbeat_desc  = held_desc[0];
    lbeat_slot  = 6'(run_slot_table[held_run]);
    if (held_desc != 0)
      lbeat_data = {64'd0, run_word[held_run][63:0]};
    else
      lbeat_data = beat_word[int'(run_word[held_run][87:64]) + run_next_beat[held_run]];
  endtask

  // ---- Stimulus and checks ----

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      if (adm_fire) begin
        int first_run;
        int count;
        first_run = int'(row_word[next_row][15:0]);
        count     = int'(row_word[next_row][21:16]);
        if (count <= 32) begin
          for (int j = 0; j < count; j++) begin
            slot_run[(int'(adm_fire_slot) + j) % 64] = first_run + j;
            run_slot_table[first_run + j]            = (int'(adm_fire_slot) + j) % 64;
            value_queue.push_back(first_run + j);
          end
        end
        next_row++;
        adm_valid = 1'b0;
      end

      if (lbeat_fire) begin
        if (held_desc != 0)
          run_desc_sent[held_run] = 1;
        else
          run_next_beat[held_run]++;
        lbeat_valid = 1'b0;
      end

      if (dreq_fire) begin
        int k;
        k = slot_run[dreq_fire_slot];
        if (run_requested[k] != 0 || run_desc_sent[k] == 0 ||
            dreq_fire_offset != run_word[k][31:0] || 32'(dreq_fire_length) != run_word[k][63:32] ||
            dreq_fire_channel != run_word[k][89:88]) begin
          $display("ERROR dreq slot %0d run %0d offset %h length %0d channel %0d", dreq_fire_slot, k,
                   dreq_fire_offset, dreq_fire_length, dreq_fire_channel);
          errors++;
        end
        run_requested[k] = 1;
      end

      if (out_fire) begin
        if (expect_next >= expects || out_fire_word != expect_word[expect_next]) begin
          $display("ERROR output %0d: got %h expected %h", expect_next, out_fire_word,
                   (expect_next < expects) ? expect_word[expect_next] : 96'd0);
          errors++;
        end
        expect_next++;
      end

      // admission
      if (!adm_valid && next_row < rows && chance(60)) begin
        adm_valid = 1'b1;
        adm_index = row_word[next_row][53:32];
        adm_runs  = row_word[next_row][21:16];
      end

      // run values, always accepted
      run_valid = 1'b0;
      if (value_queue.size() != 0 && chance(50)) begin
        int k;
        k = value_queue.pop_front();
        run_valid        = 1'b1;
        run_slot         = 6'(run_slot_table[k]);
        run_value        = run_word[k][111:96];
        run_channel      = run_word[k][89:88];
        run_value_sent[k] = 1;
      end

      // beats
      if (!lbeat_valid)
        pick_beat();

      dreq_ready = chance(ready_percent);
      out_ready  = chance(ready_percent);
    end
  end

  // ---- Arithmetic checks ----

  int add_next;
  int mul_next;

  always @(negedge clk) begin
    if (rst_n) begin
      if (add_next >= 3 && add_next - 3 < add_count) begin
        if (add_sum !== add_word[add_next - 3][31:0]) begin
          $display("ERROR add %h + %h: got %h expected %h", add_word[add_next - 3][95:64],
                   add_word[add_next - 3][63:32], add_sum, add_word[add_next - 3][31:0]);
          errors++;
        end
      end
      if (mul_next >= 1 && mul_next - 1 < mul_count) begin
        if (mul_product !== mul_word[mul_next - 1][31:0]) begin
          $display("ERROR mul %h * %h: got %h expected %h", mul_word[mul_next - 1][63:48],
                   mul_word[mul_next - 1][47:32], mul_product, mul_word[mul_next - 1][31:0]);
          errors++;
        end
      end
      if (add_next < add_count) begin
        add_a = add_word[add_next][95:64];
        add_b = add_word[add_next][63:32];
      end
      if (mul_next < mul_count) begin
        mul_a = mul_word[mul_next][63:48];
        mul_b = mul_word[mul_next][47:32];
      end
      add_next++;
      mul_next++;
    end
  end

  // ---- Run ----

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = "tests/cases/unit_lane/";
    $readmemh({dir, "counts.hex"}, counts);
    $readmemh({dir, "rows.hex"}, row_word);
    $readmemh({dir, "runs.hex"}, run_word);
    $readmemh({dir, "beats.hex"}, beat_word);
    $readmemh({dir, "expect.hex"}, expect_word);
    $readmemh({dir, "add.hex"}, add_word);
    $readmemh({dir, "mul.hex"}, mul_word);
    rows      = int'(counts[0]);
    runs      = int'(counts[1]);
    expects   = int'(counts[3]);
    add_count = int'(counts[4]);
    mul_count = int'(counts[5]);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 70;
    if (!$value$plusargs("burst=%d", burst_percent))
      burst_percent = 50;
    last_run = 0;
    if (!$value$plusargs("beats=%d", beat_percent))
      beat_percent = 80;
    void'($urandom(seed));

    errors      = 0;
    products    = 0;
    overflows   = 0;
    next_row    = 0;
    expect_next = 0;
    add_next    = 0;
    mul_next    = 0;
    cycle       = 0;
    for (int k = 0; k < 512; k++) begin
      run_value_sent[k] = 0;
      run_desc_sent[k]  = 0;
      run_requested[k]  = 0;
      run_next_beat[k]  = 0;
    end
    adm_valid   = 1'b0;
    run_valid   = 1'b0;
    lbeat_valid = 1'b0;
    lbeat_desc  = 1'b0;
    lbeat_slot  = 5'd0;
    lbeat_data  = 128'd0;
    dreq_ready  = 1'b0;
    out_ready   = 1'b0;
    adm_index   = 22'd0;
    adm_runs    = 6'd0;
    run_slot    = 5'd0;
    run_value   = 16'd0;
    run_channel = 2'd0;
    add_a       = 32'd0;
    add_b       = 32'd0;
    mul_a       = 16'd0;
    mul_b       = 16'd0;

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (expect_next < expects && cycle < 200000)
      @(negedge clk);
    repeat (20) @(negedge clk);

    if (expect_next != expects) begin
      $display("ERROR timeout: %0d of %0d output words after %0d cycles", expect_next, expects, cycle);
      errors++;
    end
    if (products != int'(counts[6])) begin
      $display("ERROR products %0d expected %0d", products, counts[6]);
      errors++;
    end
    if (overflows != int'(counts[7])) begin
      $display("ERROR overflows %0d expected %0d", overflows, counts[7]);
      errors++;
    end
    if (out_valid) begin
      $display("ERROR output after the last expected word");
      errors++;
    end
    $display("lane_tb seed %0d ready %0d beats %0d burst %0d: %0d cycles, %0d output words, %0d adds, %0d products checked, %0d errors",
             seed, ready_percent, beat_percent, burst_percent, cycle, expect_next, add_count, mul_count, errors);
    if (errors != 0)
      $fatal(1, "lane_tb FAILED");
    $display("lane_tb PASSED");
    $finish;
  end

endmodule
