--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -35,6 +35,9 @@
 TIMING_CODES = {0: 0, -1: 1, 1: 2}
 TIMING_IDLE = 3
 
+# Tables of words that the bench reads as they are, one array each
+TABLE_FLAG = 16
+
 
 # STIMULUS
 
@@ -136,13 +139,14 @@
     return round(100 * value)
 
 
-def write_case(path, M, name, config, tx, dl, tx_before_dl, expectations, gap=None, parameters=(), schedule=None):
+def write_case(path, M, name, config, tx, dl, tx_before_dl, expectations, gap=None, parameters=(), schedule=None,
+               tables=()):
     count = len(tx)
     gap_start, gap_end = gap if gap else (count, count)
     for n in range(gap_start, gap_end):
         if tx[n] != (0, 0) or dl[n] != (0, 0):
             raise ValueError(f"{name}: sample {n} in the gap is not zero")
-    arrays = len(expectations) + (1 if schedule else 0)
+    arrays = len(expectations) + (1 if schedule else 0) + len(tables)
     if arrays > ARRAY_SLOTS:
         raise ValueError(f"{name}: {arrays} arrays")
     if schedule and len(schedule) != count:
@@ -177,6 +181,9 @@
     if schedule:
         base = 32 + 8 * len(expectations)
         header[base:base + 8] = [0, count, 0, 0, 0, 0, SCHEDULE_FLAG, 0]
+    for index, table in enumerate(tables):
+        base = 32 + 8 * (len(expectations) + (1 if schedule else 0) + index)
+        header[base:base + 8] = [0, len(table), 0, 0, 0, 0, TABLE_FLAG, 0]
 
     kept = list(range(0, gap_start)) + list(range(gap_end, count))
     body = header + [model.to_word(tx[n]) for n in kept] + [model.to_word(dl[n]) for n in kept]
@@ -184,6 +191,8 @@
         body += expectation.words
     if schedule:
         body += schedule
+    for table in tables:
+        body += table
     if len(body) > BENCH_WORDS:
         raise ValueError(f"{name}: {len(body)} words, the bench holds {BENCH_WORDS}")
 
@@ -330,6 +339,87 @@
                parameters=[first_phase, SAMPLE_CYCLES], schedule=schedule)
 
 
+# FIRST BURST AFTER THE LOAD
+# Each case of the bench starts from a load of its own. The bench takes the load's edge from the first strobe that
+# the block accepts, which is sample 0, and delays the strobes of samples 1 on so that the first transmit sample,
+# whose index is the number of zeros before it, lands offset cycles after the last of them, or in place of the
+# next zero at offset 0.
+FIRST_BURST_DELAYS = (5, 9, 12)
+
+# An on-time burst writes the same way every sample period, so the model starts the jitter at this sample where the
+# bench starts it after the swap
+FIRST_BURST_MODEL_START = 40
+
+
+def first_burst_cases():
+    """(offset, zeros, lead, delay) of each case: every offset, with DELAY and the transmit phase turning."""
+    cases = []
+    for offset in range(SAMPLE_CYCLES):
+        zeros = 3 if offset % 4 in (1, 2) else 1
+        lead = (7 * offset + 11) % SAMPLE_CYCLES
+        cases.append((offset, zeros, lead, FIRST_BURST_DELAYS[offset % len(FIRST_BURST_DELAYS)]))
+    return cases
+
+
+def first_burst_jitter(generator):
+    """Timing of the samples after the swap: late, early then late, late then early, two late, random, late."""
+    settle = [0] * 4
+    jitter = [1] + settle + [-1, 1] + settle + [1, -1] + settle + [1, 1] + settle
+    return jitter + [generator.choice((-1, 0, 1)) for _ in range(16)] + [1] + settle
+
+
+def first_burst_misreads(case, jitter, release):
+    """Strobes after sample 0 whose reads take neither the transmit sample of their index nor, before the first
+    sample, a zero."""
+    offset, zeros, lead, delay = case
+    count = FIRST_BURST_MODEL_START + len(jitter) + 20
+    shift = (offset or SAMPLE_CYCLES) + lead
+    tx_edges = {}
+    for k in range(zeros, count + 1):
+        step = jitter[k - FIRST_BURST_MODEL_START] if 0 <= k - FIRST_BURST_MODEL_START < len(jitter) else 0
+        tx_edges[shift + SAMPLE_CYCLES * k - lead + (max(step, 0) if lead == 0 else step)] = k
+    dl_edges = [0] + [shift + SAMPLE_CYCLES * n for n in range(1, count)]
+    reads = model.delay_line_reads(tx_edges, dl_edges, delay, release, ready_edge=0)
+    wrong = []
+    for n, edge in enumerate(dl_edges[1:], start=1):
+        index = n + model.LEAD - (delay - 1 if lead else delay)
+        if index >= 0 and reads[edge] != (index if index >= zeros else model.ZERO):
+            wrong.append(n)
+    return wrong
+
+
+def case_first_burst(M, out):
+    # Samples 0 to 2 are zero, so bursts from sample 1 and from sample 3 share the expectations: the first block's
+    # rows start at sample 3, or 2 at phase 0. Arrays 2k and 2k + 1 pair the reads with transmit phases 1 to 17 and
+    # with phase 0 at the k-th DELAY; the last two arrays hold the jitter and the cases.
+    generator = random.Random(1010)
+    configs = [config_of(3, delay, 0x1A2B3C, 0x2F0F0F, 32, 0xFF00) for delay in FIRST_BURST_DELAYS]
+    jitter = first_burst_jitter(generator)
+    cases = first_burst_cases()
+    count = max(swap_by(M, config) for config in configs) + len(jitter) + 32
+    tx = transmit_stream(generator, count)
+    tx[0:3] = [(0, 0)] * 3
+    dl = downlink_stream(M, configs[1], tx, True, generator, 24)
+    expectations = [Expectation(M, config, tx, dl, tx_before_dl, 0, 0, count)
+                    for config in configs for tx_before_dl in (True, False)]
+
+    # Model of every case
+    for case in cases:
+        wrong = first_burst_misreads(case, jitter, "2.2")
+        if wrong:
+            raise ValueError(f"first_burst: release 2.2 misreads at strobes {wrong} of case {case}")
+        wrong = first_burst_misreads(case, jitter, "1.1")
+        if wrong:
+            print(f"first_burst: offset {case[0]}, {case[1]} zeros, lead {case[2]}, DELAY {case[3]}: release 1.1 "
+                  f"misreads {len(wrong)} reads from strobe {wrong[0]}")
+
+    timing = [TIMING_CODES[step] for step in jitter]
+    table = [offset | (zeros << 8) | (lead << 16) | (FIRST_BURST_DELAYS.index(delay) << 24)
+             for offset, zeros, lead, delay in cases]
+    write_case(os.path.join(out, "first_burst.hex"), M, "first_burst", configs[0], tx, dl, True, expectations,
+               parameters=list(FIRST_BURST_DELAYS), tables=[timing, table])
+
+
 def case_restart(M, out):
     # First epoch, then a DELAY change on the strobe of first_change and an NCO step change on
     # the strobe of second_change; each lands on one of CANDIDATES samples.
@@ -410,6 +500,7 @@
     "forget_ends": case_forget_ends,
     "tx_gap": case_tx_gap,
     "jitter": case_jitter,
+    "first_burst": case_first_burst,
     "restart": case_restart,
     "saturation": case_saturation,
 }
