diff --git a/design.json b/design.json
index c5fa153..b8fde89 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,9 @@
       "+test=regs",
       "+test=latency",
       "+test=random",
-      "+test=slots"
+      "+test=slots",
+      "+test=eco",
+      "+test=eco_rate"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/designs/spgemm_pe.json b/designs/spgemm_pe.json
index 4ccd7fa..8c66b64 100644
--- a/designs/spgemm_pe.json
+++ b/designs/spgemm_pe.json
@@ -65,7 +65,9 @@
       "+test=regs",
       "+test=latency",
       "+test=random",
-      "+test=slots"
+      "+test=slots",
+      "+test=eco",
+      "+test=eco_rate"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/rtl/lane.sv b/rtl/lane.sv
index f036c67..85f5ce6 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -914,6 +914,7 @@ module lane (
   logic        out_free;
   logic        send_start;
   logic        row_free;
+  logic        zero_sum;
 
   always_comb begin
     tail_pending = (pass_count != 3'd0);
@@ -930,6 +931,11 @@ module lane (
       tail_take = combined_entry[56] || !writeback_valid || writeback_granted;
     pass_pop     = tail_take && combined_entry[56];
     row_free     = pass_pop && tail_last;
+
+    // Products and sums are never subnormal, so an exponent of 0 marks +0
+    // or -0. A zero of the last pass is taken from the levels and never
+    // reaches c_write, which counts only the elements it packs.
+    zero_sum     = !combined_entry[56] && (combined_entry[30:23] == 8'd0);
   end
 
   always_ff @(posedge clk) begin
@@ -943,7 +949,7 @@ module lane (
       else if (row_free)
         start_sent <= 1'b0;
 
-      if (send_start || (tail_take && tail_last))
+      if (send_start || (tail_take && tail_last && !zero_sum))
         out_valid <= 1'b1;
       else if (out_ready)
         out_valid <= 1'b0;
@@ -969,6 +975,12 @@ module lane (
     end
   end
 
+  // zero test of the last pass: the exponent alone decides
+  always_ff @(posedge clk) begin
+    if (rst_n && checks_on && tail_take && tail_last && zero_sum)
+      assert (combined_entry[22:0] == 23'd0);
+  end
+
   // ---- Write-back of first-pass groups ----
 
   always_ff @(posedge clk) begin
diff --git a/tb/README.rst b/tb/README.rst
index d4f7559..5a7bbc0 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -181,6 +181,14 @@ Run             What it shows
                 of each job, the most B data IDs, the longest run of W
                 beats in consecutive cycles and the most outstanding B
                 read beats of each channel.
+``eco``         Case ``eco_cancel``, sums of exactly zero at each combine
+                level, zero products, flushed sums and zeros next to row
+                ends, then case ``eco_two_pass``, cancellation across the two
+                passes. Each job runs at the usual latency, then at 2 to 6
+                cycles with 20% stalls and writes stalled in a further 85%
+                of cycles.
+``eco_rate``    Case ``eco_workload``, the sustained run with columns that
+                cancel. Prints the two figures of ``workload``.
 ==============  ================================================================
 
 The cases of run ``slots`` come from the model's case generator, with a
@@ -192,7 +200,11 @@ and that two 32-run rows meet in one lane, is likely but not shown.
 
 The generated jobs use values of the form 2^e and 1.5 x 2^e, so every
 product and sum is exact in FP32 and the expected result does not depend
-on the order of additions. Their free element slots and bits 127 to 120 of
+on the order of additions. A sum of exactly zero is left out of their
+expected rows, as the output path drops it. Runs ``empty``, ``special`` and
+``fill`` load the cases ``eco_empty``, ``eco_special`` and ``eco_stall``,
+which hold the jobs of ``empty``, ``special`` and ``stall`` with their
+zero sums dropped. Their free element slots and bits 127 to 120 of
 every A and B data beat hold random bits, which the tile must ignore.
 
 3 Use
diff --git a/tb/spgemm_tile_tb.sv b/tb/spgemm_tile_tb.sv
index e78e0a2..ff9f2ad 100644
--- a/tb/spgemm_tile_tb.sv
+++ b/tb/spgemm_tile_tb.sv
@@ -819,6 +819,7 @@ module spgemm_tile_tb;
     int unsigned overflows;
     int unsigned elements;
     real         sum       [int unsigned];
+    int unsigned zeros     [$];
     logic [39:0] a_data_base;
     logic [39:0] c_table_base;
     a_data_base  = generated_wide ? WIDE_A_DATA : GENERATED_A_DATA;
@@ -889,6 +890,14 @@ module spgemm_tile_tb;
           end
         end
       end
+
+      // the tile drops sums of +0 and -0
+      zeros.delete();
+      foreach (sum[column])
+        if (sum[column] == 0.0)
+          zeros.push_back(column);
+      foreach (zeros[i])
+        sum.delete(zeros[i]);
       expect_word[expect_index] = {32'(sum.num()), r};
       expect_index++;
       foreach (sum[column]) begin
@@ -1455,7 +1464,7 @@ module spgemm_tile_tb;
   task automatic test_empty();
     int unsigned extra_bit [12];
     watchdog_ns = 60000.0;
-    load_case("empty");
+    load_case("eco_empty");
     memory_configure_all(64, 128, 1'b0, 1'b1, 0, 5);
     run_job(20000);
 
@@ -1531,7 +1540,7 @@ module spgemm_tile_tb;
 
   task automatic test_special();
     watchdog_ns = 40000.0;
-    load_case("special");
+    load_case("eco_special");
     memory_configure_all(64, 128, 1'b0, 1'b1, 0, 6);
     run_job(20000);
   endtask
@@ -1568,7 +1577,7 @@ module spgemm_tile_tb;
 
     // Queue write stalls on zero-exponent products and last rows on a slow channel, then the same job with
     // writes stalled in 85% of cycles, so that rows of row-end markers only pile up behind the output
-    load_case("stall");
+    load_case("eco_stall");
     memory_configure_all(64, 128, 1'b0, 1'b1, 0, 21);
     memory_configure(3, 400, 500, 1'b0, 1'b1, 0, 78);
     run_job(30000);
@@ -2144,6 +2153,39 @@ module spgemm_tile_tb;
                memory_max_rob_beats(c));
   endtask
 
+  // Zero sums dropped in one pass and across two, zeros at row ends, then with the output stalled
+  task automatic test_eco();
+    watchdog_ns = 120000.0;
+    load_case("eco_cancel");
+    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 51);
+    run_job(30000);
+    memory_configure_all(2, 6, 1'b1, 1'b1, 20, 52);
+    for (int c = 0; c < 4; c++)
+      memory_set_write_stall(c, 85);
+    run_job(30000);
+
+    load_case("eco_two_pass");
+    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 53);
+    run_job(30000);
+    memory_configure_all(2, 6, 1'b0, 1'b1, 20, 54);
+    for (int c = 0; c < 4; c++)
+      memory_set_write_stall(c, 85);
+    run_job(30000);
+  endtask
+
+  task automatic test_eco_rate();
+    longint unsigned cycles;
+    real             rate;
+    watchdog_ns = 200000.0;
+    load_case("eco_workload");
+    memory_configure_all(64, 128, 1'b0, 1'b1, 0, 55);
+    run_job(150000);
+    cycles = last_write_response() - start_cycle;
+    rate   = real'(config_word[13]) / real'(cycles);
+    $display("FIGURE products_per_cycle %0.2f", rate);
+    $display("FIGURE cycles %0d", cycles);
+  endtask
+
   // ---- Main ----
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -2163,6 +2205,8 @@ module spgemm_tile_tb;
       "latency":    test_latency();
       "random":     test_random();
       "slots":      test_slots();
+      "eco":        test_eco();
+      "eco_rate":   test_eco_rate();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     clk_wait(20);
