--- a/tb/canceller_tb.sv
+++ b/tb/canceller_tb.sv
@@ -55,6 +55,7 @@
   localparam int CHECK_LOOSE = 2;
   localparam int CHECK_ENABLE = 3;
   localparam int CHECK_SWITCH = 4;
+  localparam int CHECK_ALIGNED = 5;
 
   typedef struct packed {
     longint      tick;
@@ -123,6 +124,7 @@
   localparam logic [31:0] VECTOR_MAGIC = 32'h43414E43;
 
   logic [31:0] vectors [VECTOR_WORDS];
+  int case_taps = 0;
   int case_count = 0;
   int case_gap_start = 0;
   int case_gap_end = 0;
@@ -154,7 +156,7 @@
     int stored;
     int base;
     string folder;
-    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
+    if (!$value$plusargs("cases=%s", folder)) folder = "build/eco1/tests/cases";
     path = {folder, "/", name, ".hex"};
     for (int i = 0; i < HEADER_WORDS; i++) vectors[i] = 32'd0;
     $readmemh(path, vectors);
@@ -162,6 +164,7 @@
       fail($sformatf("cannot read the vector file %s", path));
       finish_run();
     end
+    case_taps = int'(vectors[2]);
     case_count = int'(vectors[3]);
     case_gap_start = int'(vectors[4]);
     case_gap_end = int'(vectors[5]);
@@ -580,6 +583,7 @@
   int     tx_next = 0;
   int     tx_stop = -1;          // tx_valid low for stream samples tx_stop .. tx_resume - 1
   int     tx_resume = -1;
+  int     schedule_array = -1;   // transmit timing of each sample from this array, phase_lead unused
   bit     tx_zero = 1'b0;        // tx_valid high with zero data
   bit     dl_zero = 1'b0;
   int     dl_pause = 0;          // downlink strobes after sample dl_pause_after come this many cycles later
@@ -646,6 +650,61 @@
     strobes.push_back(entry);
   endfunction
 
+  // TRANSMIT SCHEDULE
+  // A schedule word per sample holds its timing in bits 1:0 (on time, early, late, idle), its lead in
+  // bits 12:8 and its phase in bits 20:16. Sample g is due lead cycles before the strobe of g, moved by one
+  // cycle when early or late; a lead of 18 is the edge of the previous strobe. The stream starts at sample 0.
+  localparam int TIMING_EARLY = 1;
+  localparam int TIMING_LATE = 2;
+  localparam int TIMING_IDLE = 3;
+
+  function automatic logic [31:0] schedule_word(int g);
+    if (schedule_array < 0 || g < 0 || g >= case_count) return 32'(TIMING_IDLE);
+    return vectors[array_base[schedule_array] + g];
+  endfunction
+
+  function automatic int schedule_lead(int g);
+    return int'(schedule_word(g)[12:8]);
+  endfunction
+
+  function automatic int schedule_phase(int g);
+    return int'(schedule_word(g)[20:16]);
+  endfunction
+
+  function automatic longint scheduled_tick(int g);
+    longint due;
+    logic [31:0] word;
+    word = schedule_word(g);
+    due = longint'(SAMPLE_CYCLES) * longint'(g) - longint'(word[12:8]);
+    if (word[1:0] == 2'(TIMING_EARLY)) due--;
+    if (word[1:0] == 2'(TIMING_LATE)) due++;
+    return due;
+  endfunction
+
+  // Gaps between transmit strobes sent to the schedule, 16 to 20 cycles and longer ones (index 0)
+  int     scheduled_gaps [21];
+  longint scheduled_last = -1;
+
+  function automatic void scheduled_step(longint relative);
+    int first;
+    int gap;
+    first = int'((relative - 1) / longint'(SAMPLE_CYCLES)) - 1;
+    for (int g = first; g <= first + 3; g++) begin
+      if (g < 0 || g >= case_count || schedule_word(g)[1:0] == 2'(TIMING_IDLE)) continue;
+      if (scheduled_tick(g) == relative) begin
+        tx_valid = 1'b1;
+        tx_data = tx_word(g);
+        tx_next = g + 1;
+        if (scheduled_last >= 0) begin
+          gap = (relative - scheduled_last > 20) ? 0 : int'(relative - scheduled_last);
+          if (gap > 0 && gap < 16) fail($sformatf("scheduled transmit strobes %0d cycles apart", gap));
+          else scheduled_gaps[gap]++;
+        end
+        scheduled_last = relative;
+      end
+    end
+  endfunction
+
   function automatic void stream_step();
     longint relative;
     longint dl_relative;
@@ -656,7 +715,10 @@
     dl_data = $urandom;
     if (stream_on) begin
       relative = tick - stream_start;
-      if (relative + longint'(phase_lead) >= 0 && (relative + longint'(phase_lead)) % longint'(SAMPLE_CYCLES) == 0) begin
+      if (schedule_array >= 0) begin
+        scheduled_step(relative);
+      end else if (relative + longint'(phase_lead) >= 0
+                   && (relative + longint'(phase_lead)) % longint'(SAMPLE_CYCLES) == 0) begin
         if (!(tx_next >= tx_stop && tx_next < tx_resume)) begin
           tx_valid = 1'b1;
           tx_data = tx_zero ? 32'd0 : tx_word(tx_next);
@@ -852,6 +914,59 @@
       fail($sformatf("sample %0d: ENABLE %0d not in effect", g, enable_final));
   endfunction
 
+  // ALIGNED READ CHECK
+  // Array 0 holds the cleaned samples when every read takes the transmit sample of its own index, and
+  // arrays 1 and 2 those one sample older and one newer. A misaligned read shows in M consecutive cleaned
+  // samples, so a run of k mismatches counts k - (M - 1) reads, at least one.
+  localparam int PHASES = 19;
+  localparam int MISMATCHES_SHOWN = 8;
+
+  int aligned_checked [PHASES];
+  int aligned_misaligned [PHASES];
+  int aligned_run = 0;
+  int aligned_run_phase = 0;
+  int aligned_last = -1;
+  int misaligned_reads = 0;
+  int mismatches = 0;
+
+  function automatic void close_aligned_run();
+    int reads;
+    if (aligned_run == 0) return;
+    reads = aligned_run - (case_taps - 1);
+    if (reads < 1) reads = 1;
+    misaligned_reads += reads;
+    aligned_misaligned[aligned_run_phase] += reads;
+    aligned_run = 0;
+  endfunction
+
+  function automatic void check_aligned(int g, logic [31:0] got, logic [31:0] dl);
+    logic [31:0] expected;
+    string fit;
+    int phase;
+    phase = schedule_phase(g);
+    if (g != aligned_last + 1) close_aligned_run();
+    aligned_last = g;
+    if (phase >= PHASES) begin
+      fail($sformatf("sample %0d: schedule phase %0d out of range", g, phase));
+      return;
+    end
+    aligned_checked[phase]++;
+    expected = expected_word(0, g, dl);
+    if (got == expected) begin
+      close_aligned_run();
+      return;
+    end
+    if (aligned_run == 0) aligned_run_phase = phase;
+    aligned_run++;
+    mismatches++;
+    if (mismatches > MISMATCHES_SHOWN) return;
+    fit = "fits neither stream one sample off";
+    if (got == expected_word(1, g, dl)) fit = "fits the transmit stream one sample older";
+    if (got == expected_word(2, g, dl)) fit = "fits the transmit stream one sample newer";
+    $display("mismatch at sample %0d, lead %0d: clean 0x%08x, aligned 0x%08x, %s", g, schedule_lead(g), got,
+             expected, fit);
+  endfunction
+
   // CLEANED OUTPUT MONITOR
   bit     clean_checks = 1'b0;
   longint last_clean_tick = -1;
@@ -894,6 +1009,7 @@
       CHECK_SWITCH: begin
         if (any_switch < 0 && got != entry.dl) any_switch = entry.g;
       end
+      CHECK_ALIGNED: check_aligned(entry.g, got, entry.dl);
       default: begin
       end
     endcase
@@ -1685,6 +1801,71 @@
     expect_status("after the gap", 1, 1, 0, 0, 1, 1, 0);
   endtask
 
+  // RUN: JITTER
+  // Each phase's transmit strobes come one cycle early or late against their lead, within bursts, at a
+  // burst's end and at a resumption on the same grid. After the first swap ADAPT is off, so every cleaned
+  // sample shows the reads of its taps against fixed coefficients.
+  task automatic run_jitter();
+    int first_phase;
+    int first_checked;
+    int phases;
+    int checked;
+    int lead_of [PHASES];
+    load_case("jitter");
+    first_phase = case_parameter[0];
+    phases = case_parameter[1];
+    if (case_arrays != 4 || (array_flags[3] & 8) == 0 || array_length[3] != case_count || case_taps < 1
+        || phases + 1 > PHASES) begin
+      fail("the jitter case carries no transmit schedule in array 3");
+      finish_run();
+    end
+    for (int p = 0; p < PHASES; p++) begin
+      aligned_checked[p] = 0;
+      aligned_misaligned[p] = 0;
+      lead_of[p] = -1;
+    end
+    schedule_array = 3;
+    for (int g = case_count - 1; g >= 0; g--) lead_of[schedule_phase(g)] = schedule_lead(g);
+    for (int gap = 0; gap <= 20; gap++) scheduled_gaps[gap] = 0;
+
+    bring_up();
+    expect_fresh(0);
+    check_mode = CHECK_CANDIDATES;
+    start_streams(schedule_lead(0), 0);
+    need_room("the first swap before the first phase", swap_by(0), first_phase - 8);
+    single_block(0);
+    wait_switch(swap_by(0));
+    if (first_switch < 0) finish_run();
+    check_mode = CHECK_ALIGNED;
+    first_checked = dl_next;
+    wait_sample(case_count - 1);
+    stop_streams();
+    close_aligned_run();
+    schedule_array = -1;
+    $display("transmit gaps: %0d of 16 cycles, %0d of 17, %0d of 18, %0d of 19, %0d of 20, %0d idle stretches",
+             scheduled_gaps[16], scheduled_gaps[17], scheduled_gaps[18], scheduled_gaps[19], scheduled_gaps[20],
+             scheduled_gaps[0]);
+    if (scheduled_gaps[16] == 0 || scheduled_gaps[20] == 0 || scheduled_gaps[0] == 0)
+      fail("the transmit schedule sent no gap of 16 or 20 cycles or no idle stretch");
+    expect_status("after the jitter phases", 1, 1, 0, 0, 1, 1, 0);
+
+    $display("steady lead %0d from sample %0d: %0d samples checked, %0d misaligned reads", lead_of[0],
+             first_checked, aligned_checked[0], aligned_misaligned[0]);
+    for (int p = 1; p <= phases; p++) begin
+      $display("jitter lead %0d: %0d samples checked, %0d misaligned reads", lead_of[p], aligned_checked[p],
+               aligned_misaligned[p]);
+      if (aligned_checked[p] == 0) fail($sformatf("no cleaned sample checked at lead %0d", lead_of[p]));
+    end
+    checked = 0;
+    for (int p = 0; p <= phases; p++) checked += aligned_checked[p];
+    if (checked != case_count - first_checked || aligned_last != case_count - 1)
+      fail($sformatf("%0d samples checked up to sample %0d, expected %0d from sample %0d to the last, %0d",
+                     checked, aligned_last, case_count - first_checked, first_checked, case_count - 1));
+    $display("FIGURE misaligned_reads %0d", misaligned_reads);
+    if (misaligned_reads > 0)
+      fail($sformatf("%0d misaligned reads in %0d mismatching cleaned samples", misaligned_reads, mismatches));
+  endtask
+
   // RUN: RESTART
   task automatic restart_at(input int at, input logic [11:0] address, input logic [31:0] value, input int first_array);
     int survivor;
@@ -1916,6 +2097,7 @@
       "forget_ends": run_forget_ends();
       "restart": run_restart();
       "tx_gap": run_tx_gap();
+      "jitter": run_jitter();
       "ring_reset_mid_packet": run_ring_reset_mid_packet();
       "drops": run_drops();
       default: fail($sformatf("unknown run %s", test_name));
@@ -1960,6 +2142,7 @@
       "forget_ends": begin node_id = 2'd3; ring_offset = 7.77; watchdog_us = 500.0; end
       "restart": begin node_id = 2'd2; ring_offset = 0.55; watchdog_us = 600.0; end
       "tx_gap": begin node_id = 2'd0; ring_offset = 5.05; watchdog_us = 300.0; end
+      "jitter": begin node_id = 2'd3; ring_offset = 6.67; watchdog_us = 300.0; end
       "ring_reset_mid_packet": begin node_id = 2'd1; ring_offset = 9.41; watchdog_us = 100.0; end
       "drops": begin node_id = 2'd3; ring_offset = 2.99; watchdog_us = 300.0; end
       default: begin end
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -29,6 +29,12 @@
 # The first sample cleaned with a new bank comes up to five samples after the swap, as the bench allows.
 SWAP_SLACK = 8
 
+# Transmit schedule words: bits 1:0 timing, bits 12:8 lead in cycles, bits 20:16 phase. An array with this
+# flag holds one word per sample.
+SCHEDULE_FLAG = 8
+TIMING_CODES = {0: 0, -1: 1, 1: 2}
+TIMING_IDLE = 3
+
 
 # STIMULUS
 
@@ -91,9 +97,10 @@
 # EXPECTATIONS
 
 class Expectation:
-    """Cleaned samples of one epoch from its first block, over global samples start .. start + length - 1."""
+    """Cleaned samples of one epoch from its first block, or from the coefficients given, over global samples
+    start .. start + length - 1."""
 
-    def __init__(self, M, config, tx, dl, tx_before_dl, epoch_start, start, length):
+    def __init__(self, M, config, tx, dl, tx_before_dl, epoch_start, start, length, coeffs=None):
         canceller = model.Canceller(M, config)
         result = canceller.run(tx[epoch_start:], dl[epoch_start:], tx_before_dl)
         block = result.blocks[0] if result.blocks else None
@@ -109,6 +116,8 @@
         self.tx_before_dl = tx_before_dl
         if block and not block.complete:
             raise ValueError(f"streams end before the first block of the epoch at {epoch_start} ends")
+        if coeffs is not None:
+            self.coeffs = coeffs
         clean = result.clean_with(self.coeffs)
         self.words = [model.to_word(clean[n - epoch_start]) for n in range(start, start + length)]
 
@@ -127,14 +136,17 @@
     return round(100 * value)
 
 
-def write_case(path, M, name, config, tx, dl, tx_before_dl, expectations, gap=None, parameters=()):
+def write_case(path, M, name, config, tx, dl, tx_before_dl, expectations, gap=None, parameters=(), schedule=None):
     count = len(tx)
     gap_start, gap_end = gap if gap else (count, count)
     for n in range(gap_start, gap_end):
         if tx[n] != (0, 0) or dl[n] != (0, 0):
             raise ValueError(f"{name}: sample {n} in the gap is not zero")
-    if len(expectations) > ARRAY_SLOTS:
-        raise ValueError(f"{name}: {len(expectations)} expectation arrays")
+    arrays = len(expectations) + (1 if schedule else 0)
+    if arrays > ARRAY_SLOTS:
+        raise ValueError(f"{name}: {arrays} arrays")
+    if schedule and len(schedule) != count:
+        raise ValueError(f"{name}: schedule of {len(schedule)} samples for {count}")
 
     header = [0] * HEADER_WORDS
     header[0] = MAGIC
@@ -143,7 +155,7 @@
     header[3] = count
     header[4] = gap_start
     header[5] = gap_end
-    header[6] = len(expectations)
+    header[6] = arrays
     header[7] = 1 if tx_before_dl else 0
     header[8] = config["control"]
     header[9] = config["delay"]
@@ -162,11 +174,16 @@
         header[base:base + 8] = [expectation.start, expectation.length, expectation.epoch_start,
                                  expectation.fill, expectation.block_start, expectation.block_len,
                                  expectation.flags(), expectation.rows]
+    if schedule:
+        base = 32 + 8 * len(expectations)
+        header[base:base + 8] = [0, count, 0, 0, 0, 0, SCHEDULE_FLAG, 0]
 
     kept = list(range(0, gap_start)) + list(range(gap_end, count))
     body = header + [model.to_word(tx[n]) for n in kept] + [model.to_word(dl[n]) for n in kept]
     for expectation in expectations:
         body += expectation.words
+    if schedule:
+        body += schedule
     if len(body) > BENCH_WORDS:
         raise ValueError(f"{name}: {len(body)} words, the bench holds {BENCH_WORDS}")
 
@@ -269,6 +286,50 @@
                parameters=[stop_at, resume_at])
 
 
+def jitter_phase(generator, lead, idle):
+    """Jitter of one phase's samples in cycles, None where the uplink is idle."""
+    # At lead 18 an early sample would count before the previous strobe's read, so on-time samples
+    # take the place of early ones there.
+    early = -1 if lead < SAMPLE_CYCLES else 0
+    choices = [early, 0, 1]
+    settle = [0] * 9
+
+    # Late, early then late, late then early, two late, random, late at the end
+    burst = [0] * 12 + [1] + settle + [early, 1] + settle + [1, early] + settle + [1, 1] + settle
+    burst += [generator.choice(choices) for _ in range(16)] + [1]
+    resumption = [1] + settle + [generator.choice(choices) for _ in range(8)] + [0]
+    return burst + [None] * idle + resumption + [None] * idle
+
+
+def case_jitter(M, out):
+    # After a steady first block at lead 5, every transmit lead from 1 to 18 cycles (18 is the edge of the
+    # previous strobe) gets a burst with jittered strobes, an idle stretch, a resumption on the same grid
+    # and another idle stretch. Leads grow from phase to phase. The first array pairs every read with the
+    # transmit sample of its own index, the second and third with the sample one older and one newer.
+    generator = random.Random(909)
+    config = config_of(3, 9, 0x1A2B3C, 0x2F0F0F, 32, 0xFF00)
+    # Longer than DELAY + M + 2 samples, so the reads after a burst's end take zeros
+    idle = config["delay"] + M + 5
+    steady = swap_by(M, config) + 24
+    timing = [(0, 5, 0)] * steady + [(None, 5, 0)] * idle
+    first_phase = len(timing)
+    for lead in range(1, SAMPLE_CYCLES + 1):
+        timing += [(jitter, lead, lead) for jitter in jitter_phase(generator, lead, idle)]
+    count = len(timing)
+    tx = transmit_stream(generator, count)
+    dl = downlink_stream(M, config, tx, True, generator, 24)
+    for n, (jitter, _, _) in enumerate(timing):
+        if jitter is None:
+            tx[n] = (0, 0)
+    aligned = Expectation(M, config, tx, dl, True, 0, 0, count)
+    older = Expectation(M, config, tx, dl, False, 0, 0, count, coeffs=aligned.coeffs)
+    newer = Expectation(M, config, tx[1:] + [(0, 0)], dl, True, 0, 0, count, coeffs=aligned.coeffs)
+    schedule = [(TIMING_IDLE if jitter is None else TIMING_CODES[jitter]) | (lead << 8) | (phase << 16)
+                for jitter, lead, phase in timing]
+    write_case(os.path.join(out, "jitter.hex"), M, "jitter", config, tx, dl, True, [aligned, older, newer],
+               parameters=[first_phase, SAMPLE_CYCLES], schedule=schedule)
+
+
 def case_restart(M, out):
     # First epoch, then a DELAY change on the strobe of first_change and an NCO step change on
     # the strobe of second_change; each lands on one of CANDIDATES samples.
@@ -332,6 +393,7 @@
     "long_block": case_long_block,
     "forget_ends": case_forget_ends,
     "tx_gap": case_tx_gap,
+    "jitter": case_jitter,
     "restart": case_restart,
     "saturation": case_saturation,
 }
