--- a/tb/canceller_tb.sv
+++ b/tb/canceller_tb.sv
@@ -56,6 +56,7 @@
   localparam int CHECK_ENABLE = 3;
   localparam int CHECK_SWITCH = 4;
   localparam int CHECK_ALIGNED = 5;
+  localparam int CHECK_BURST = 6;
 
   typedef struct packed {
     longint      tick;
@@ -166,7 +167,7 @@
     int stored;
     int base;
     string folder;
-    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
+    if (!$value$plusargs("cases=%s", folder)) folder = "build/eco2/tests/cases";
     path = {folder, "/", name, ".hex"};
     for (int i = 0; i < HEADER_WORDS; i++) vectors[i] = 32'd0;
     $readmemh(path, vectors);
@@ -715,6 +716,70 @@
     end
   endfunction
 
+  // FIRST BURST STREAM
+  // After a compute reset a probe strobe goes out on every edge until the block accepts one. That strobe is
+  // sample 0 and marks the load, whose zeros fall 18, 36 and 54 cycles after it. The strobes of samples 1 on come
+  // burst_shift cycles later than the grid of sample 0, and transmit sample g burst_lead cycles before strobe g,
+  // from sample burst_zeros on.
+  bit     probe_on = 1'b0;
+  longint probe_first = -1;
+  bit     burst_on = 1'b0;
+  longint burst_load = 0;
+  int     burst_offset = 0;
+  int     burst_zeros = 0;
+  int     burst_lead = 0;
+  int     burst_shift = 0;
+  int     burst_tx_next = 0;
+  int     burst_array = 0;
+  int     burst_timing_array = -1;
+  int     burst_jitter_start = 1 << 30;
+
+  // Sample burst_jitter_start + k takes the timing of word k, with no early sample at phase 0
+  function automatic int burst_jitter(int g);
+    int k;
+    logic [1:0] timing;
+    k = g - burst_jitter_start;
+    if (burst_timing_array < 0 || k < 0 || k >= array_length[burst_timing_array]) return 0;
+    timing = vectors[array_base[burst_timing_array] + k][1:0];
+    if (timing == 2'(TIMING_LATE)) return 1;
+    if (timing == 2'(TIMING_EARLY) && burst_lead > 0) return -1;
+    return 0;
+  endfunction
+
+  function automatic longint burst_tx_tick(int g);
+    int due;
+    due = burst_shift + SAMPLE_CYCLES * g - burst_lead + burst_jitter(g);
+    return burst_load + longint'(due);
+  endfunction
+
+  // A probe that is not accepted leaves no trace, and those after the accepted one count as drops.
+  function automatic void send_probe();
+    strobe_t entry;
+    if (probe_first < 0) probe_first = tick;
+    entry.tick = tick;
+    entry.dl = dl_word(0);
+    entry.g = 0;
+    entry.cls = CLASS_MAYBE;
+    entry.check = 3'(CHECK_PASS);
+    dl_valid = 1'b1;
+    dl_data = entry.dl;
+    strobes.push_back(entry);
+  endfunction
+
+  function automatic void burst_step();
+    longint relative;
+    if (burst_tx_next < case_count && tick == burst_tx_tick(burst_tx_next)) begin
+      tx_valid = 1'b1;
+      tx_data = tx_word(burst_tx_next);
+      burst_tx_next++;
+    end
+    relative = tick - burst_load - longint'(burst_shift);
+    if (relative > 0 && relative % longint'(SAMPLE_CYCLES) == 0 && dl_next < case_count) begin
+      send_strobe(dl_word(dl_next), dl_next);
+      dl_next++;
+    end
+  endfunction
+
   function automatic void stream_step();
     longint relative;
     longint dl_relative;
@@ -723,6 +788,8 @@
     tx_data = $urandom;
     dl_valid = 1'b0;
     dl_data = $urandom;
+    if (probe_on && rst_n) send_probe();
+    if (burst_on) burst_step();
     if (stream_on) begin
       relative = tick - stream_start;
       if (schedule_array >= 0) begin
@@ -977,6 +1044,27 @@
              expected, fit);
   endfunction
 
+  // FIRST BURST CHECK
+  // As the aligned read check, against the expectation array of the case's DELAY and transmit phase, with the
+  // misaligned reads counted by the offset of the first sample.
+  function automatic void check_burst(int g, logic [31:0] got, logic [31:0] dl);
+    logic [31:0] expected;
+    if (g != aligned_last + 1) close_aligned_run();
+    aligned_last = g;
+    aligned_checked[burst_offset]++;
+    expected = expected_word(burst_array, g, dl);
+    if (got == expected) begin
+      close_aligned_run();
+      return;
+    end
+    if (aligned_run == 0) aligned_run_phase = burst_offset;
+    aligned_run++;
+    mismatches++;
+    if (mismatches > MISMATCHES_SHOWN) return;
+    $display("mismatch at sample %0d, offset %0d, lead %0d: clean 0x%08x, aligned 0x%08x", g, burst_offset,
+             burst_lead, got, expected);
+  endfunction
+
   // CLEANED OUTPUT MONITOR
   bit     clean_checks = 1'b0;
   longint last_clean_tick = -1;
@@ -1020,6 +1108,7 @@
         if (any_switch < 0 && got != entry.dl) any_switch = entry.g;
       end
       CHECK_ALIGNED: check_aligned(entry.g, got, entry.dl);
+      CHECK_BURST: check_burst(entry.g, got, entry.dl);
       default: begin
       end
     endcase
@@ -1876,6 +1965,129 @@
       fail($sformatf("%0d misaligned reads in %0d mismatching cleaned samples", misaligned_reads, mismatches));
   endtask
 
+  // RUN: FIRST BURST
+  // Each case reloads the configuration through a compute reset and starts its burst at an offset of its own from
+  // the load's zero grid. The burst is on time up to the swap. The first block's rows start at transmit sample 3,
+  // or 2 at phase 0, so after three zeros they hold the first sample's read, and at phase 0 the last zero's too.
+  // Then ADAPT is off and the samples come early and late, and every cleaned sample shows the reads of its taps
+  // against fixed coefficients.
+  localparam int BURST_DELAYS = 3;
+  localparam int TABLE_FLAG = 16;
+
+  task automatic run_first_burst();
+    int delays [BURST_DELAYS];
+    int cases;
+    int table_array;
+    int delay_index;
+    int misaligned_before;
+    int checked_before;
+    int errors_before;
+    int limit;
+    int last;
+    logic [31:0] word;
+    load_case("first_burst");
+    burst_timing_array = 2 * BURST_DELAYS;
+    table_array = burst_timing_array + 1;
+    if (case_arrays != table_array + 1 || (array_flags[burst_timing_array] & TABLE_FLAG) == 0
+        || (array_flags[table_array] & TABLE_FLAG) == 0 || array_length[table_array] < 1 || case_taps < 1) begin
+      fail("the first burst case carries no timing or case table in its last two arrays");
+      finish_run();
+    end
+    cases = array_length[table_array];
+    for (int i = 0; i < BURST_DELAYS; i++) delays[i] = case_parameter[i];
+    for (int p = 0; p < PHASES; p++) begin
+      aligned_checked[p] = 0;
+      aligned_misaligned[p] = 0;
+    end
+
+    // Ring out of reset and the registers written, compute side held
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    #(RESET_MIN_NS);
+    ring_rst_n = 1'b1;
+    repeat (8) @(negedge ring_clk);
+    settle_ring();
+    clean_checks = 1'b1;
+    configure_case();
+
+    for (int c = 0; c < cases; c++) begin
+      word = vectors[array_base[table_array] + c];
+      burst_offset = int'(word[7:0]);
+      burst_zeros = int'(word[15:8]);
+      burst_lead = int'(word[23:16]);
+      delay_index = int'(word[31:24]);
+      if (burst_offset >= SAMPLE_CYCLES || burst_zeros < 1 || burst_lead >= SAMPLE_CYCLES
+          || delay_index >= BURST_DELAYS) begin
+        fail($sformatf("case %0d of the first burst table is out of range (0x%08x)", c, word));
+        finish_run();
+      end
+      burst_array = 2 * delay_index + (burst_lead == 0 ? 1 : 0);
+      burst_shift = (burst_offset == 0 ? SAMPLE_CYCLES : burst_offset) + burst_lead;
+      burst_jitter_start = 1 << 30;
+
+      // Reload with ADAPT on and the case's DELAY
+      rst_n = 1'b0;
+      ring_write(ADDR_CONTROL, 32'd3);
+      ring_write(ADDR_DELAY, 32'(delays[delay_index]));
+      #(RESET_MIN_NS);
+      expect_fresh(burst_array);
+      check_mode = CHECK_CANDIDATES;
+      aligned_last = -1;
+      misaligned_before = misaligned_reads;
+      checked_before = aligned_checked[burst_offset];
+      errors_before = errors;
+      probe_first = -1;
+      @(negedge clk);
+      probe_on = 1'b1;
+      rst_n = 1'b1;
+
+      // The load is the edge of the first accepted probe
+      for (int i = 0; i < 200 && !(probe_first >= 0 && last_clean_tick > probe_first); i++) @(negedge clk);
+      probe_on = 1'b0;
+      if (!(probe_first >= 0 && last_clean_tick > probe_first)) begin
+        fail("no probe strobe accepted within 200 cycles of the release of rst_n");
+        finish_run();
+      end
+      burst_load = last_clean_tick - 3;
+      if (burst_load <= probe_first) fail("the first probe strobe was accepted, so the load may have come earlier");
+      last_accept_tick = burst_load;
+      dl_next = 1;
+      burst_tx_next = burst_zeros;
+      burst_on = 1'b1;
+      wait_ready();
+
+      // A cleaned sample that fits neither side of the swap ends the wait, and the reads are then counted
+      single_block(burst_array);
+      limit = swap_by(burst_array);
+      need_room("the first swap", limit, case_count - 1);
+      while (first_switch < 0 && dl_next < limit && errors == errors_before) @(negedge clk);
+      if (first_switch < 0)
+        fail($sformatf("offset %0d: no swap seen in the cleaned samples by sample %0d", burst_offset, dl_next));
+
+      // Jitter from the sample after the next strobe on
+      check_mode = CHECK_BURST;
+      burst_jitter_start = dl_next + 1;
+      last = burst_jitter_start + array_length[burst_timing_array] + delays[delay_index] + case_taps + 2;
+      need_room("the jitter after the swap", last, case_count - 1);
+      wait_sample(last);
+      @(negedge clk);
+      burst_on = 1'b0;
+      repeat (6) @(negedge clk);
+      close_aligned_run();
+
+      $display("offset %0d, %0d zeros, lead %0d, DELAY %0d: load at cycle %0d, swap at sample %0d, %0d samples checked, %0d misaligned reads",
+               burst_offset, burst_zeros, burst_lead, delays[delay_index], burst_load, first_switch,
+               aligned_checked[burst_offset] - checked_before, misaligned_reads - misaligned_before);
+      if (aligned_checked[burst_offset] == checked_before)
+        fail($sformatf("offset %0d: no cleaned sample checked after the swap", burst_offset));
+      if (misaligned_reads > misaligned_before)
+        fail($sformatf("offset %0d, %0d zeros, lead %0d, DELAY %0d: %0d misaligned reads", burst_offset, burst_zeros,
+                       burst_lead, delays[delay_index], misaligned_reads - misaligned_before));
+    end
+
+    $display("FIGURE misaligned_reads %0d", misaligned_reads);
+  endtask
+
   // RUN: RESTART
   task automatic restart_at(input int at, input logic [11:0] address, input logic [31:0] value, input int first_array);
     int survivor;
@@ -2267,6 +2479,7 @@
       "jitter": run_jitter();
       "ring_reset_mid_packet": run_ring_reset_mid_packet();
       "drops": run_drops();
+      "first_burst": run_first_burst();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     repeat (40) @(negedge clk);
@@ -2388,6 +2601,19 @@
     for (int gap = 0; gap <= 20; gap++) scheduled_gaps[gap] = 0;
     scheduled_last = -1;
 
+    probe_on = 1'b0;
+    probe_first = -1;
+    burst_on = 1'b0;
+    burst_load = 0;
+    burst_offset = 0;
+    burst_zeros = 0;
+    burst_lead = 0;
+    burst_shift = 0;
+    burst_tx_next = 0;
+    burst_array = 0;
+    burst_timing_array = -1;
+    burst_jitter_start = 1 << 30;
+
     candidates = 0;
     for (int k = 0; k < 16; k++) begin
       candidate_array[k] = 0;
@@ -2461,6 +2687,7 @@
       "jitter": begin node_id = 2'd3; ring_offset = 6.67; watchdog_us = 300.0; end
       "ring_reset_mid_packet": begin node_id = 2'd1; ring_offset = 9.41; watchdog_us = 100.0; end
       "drops": begin node_id = 2'd3; ring_offset = 2.99; watchdog_us = 300.0; end
+      "first_burst": begin node_id = 2'd0; ring_offset = 4.71; watchdog_us = 900.0; end
       default: begin end
     endcase
     ring_offset = ring_offset + 0.13 * (seed % 70);
