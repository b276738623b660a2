--- a/model/canceller.py
+++ b/model/canceller.py
@@ -410,9 +410,10 @@
 
     tx_edges maps the edge of each tx_valid to its transmit index; dl_edges are accepted strobes, 18 or more
     cycles apart. The configuration counts as loaded from ready_edge on. release "1.0" writes every tx_valid as
-    a new sample; "1.1" lets one that comes one or two cycles after a zero replace it.
+    a new sample; "1.1" lets one that comes one or two cycles after a zero replace it; "2.2" does so only once a
+    transmit sample has been written since the load.
     """
-    if release not in ("1.0", "1.1"):
+    if release not in ("1.0", "1.1", "2.2"):
         raise ValueError(f"release {release}")
     strobes = set(dl_edges)
     last = max(list(tx_edges) + list(dl_edges)) + 8
@@ -423,6 +424,7 @@
     buffer_valid = False
     buffer_data = None
     ready = False
+    tx_started = False
     ram = {}
     request = None
     reads = {}
@@ -438,8 +440,9 @@
         tx_valid = cycle in tx_edges
         read_start = (cycle - 1) in strobes
         write_event = ready and (tx_valid or idle == SLOT_CYCLES)
-        replaces = release == "1.1" and ready and tx_valid and idle in (AFTER_ZERO_1, AFTER_ZERO_2)
-        buffer_replaces = release == "1.1" and idle in (REPLACED_2, REPLACED_3)
+        replaces = (release != "1.0" and ready and tx_valid and idle in (AFTER_ZERO_1, AFTER_ZERO_2)
+                    and (tx_started or release == "1.1"))
+        buffer_replaces = release != "1.0" and idle in (REPLACED_2, REPLACED_3)
         write_data = tx_edges[cycle] if tx_valid else ZERO
 
         next_buffer_valid = buffer_valid
@@ -466,6 +469,7 @@
         write_address = next_write_address
         buffer_valid = next_buffer_valid
         buffer_data = next_buffer_data
+        tx_started = ready and (tx_started or tx_valid)
         ready = cycle + 1 > ready_edge
     return reads
 
--- a/model/test_canceller.py
+++ b/model/test_canceller.py
@@ -364,37 +364,40 @@
     return wrong
 
 
-@pytest.mark.parametrize("release", ["1.0", "1.1"])
+@pytest.mark.parametrize("release", ["1.0", "1.1", "2.2"])
 @pytest.mark.parametrize("delay", [5, 9])
 def test_steady_stream_aligned_at_every_phase(release, delay):
     for lead in range(model.SLOT_CYCLES):
         assert misaligned(lead, 40, delay, release) == []
 
 
+@pytest.mark.parametrize("release", ["1.1", "2.2"])
 @pytest.mark.parametrize("delay", [5, 6, 9, 12])
-def test_jitter_aligned_after_eco(delay):
+def test_jitter_aligned_after_eco(release, delay):
     generator = random.Random(delay)
     release_1_0_misses = 0
     for lead in range(1, model.SLOT_CYCLES):
         for _ in range(20):
             jitter = {k: generator.choice((-1, 0, 1)) for k in range(1, 50)}
-            assert misaligned(lead, 50, delay, "1.1", jitter) == [], (lead, jitter)
+            assert misaligned(lead, 50, delay, release, jitter) == [], (lead, jitter)
             release_1_0_misses += bool(misaligned(lead, 50, delay, "1.0", jitter))
     assert release_1_0_misses > 0
 
 
+@pytest.mark.parametrize("release", ["1.1", "2.2"])
 @pytest.mark.parametrize("delay", [5, 9])
-def test_late_samples_aligned_at_phase_zero(delay):
+def test_late_samples_aligned_at_phase_zero(release, delay):
     generator = random.Random(delay)
     for _ in range(40):
         jitter = {k: generator.choice((0, 1)) for k in range(1, 50)}
-        assert misaligned(0, 50, delay, "1.1", jitter) == [], jitter
+        assert misaligned(0, 50, delay, release, jitter) == [], jitter
 
 
-def test_early_then_late():
+@pytest.mark.parametrize("release", ["1.1", "2.2"])
+def test_early_then_late(release):
     # Gaps of 17 and 20 cycles: the zero timed from the early sample comes two cycles before the late one
     jitter = {10: -1, 11: 1}
-    assert misaligned(5, 40, 9, "1.1", jitter) == []
+    assert misaligned(5, 40, 9, release, jitter) == []
     assert misaligned(5, 40, 9, "1.0", jitter) != []
 
 
@@ -407,23 +410,26 @@
     assert misaligned(5, 60, delay, "1.1", {20: 1}) == []
 
 
+@pytest.mark.parametrize("release", ["1.1", "2.2"])
 @pytest.mark.parametrize("lead", range(1, 18))
-def test_late_at_burst_end_and_resumption(lead):
+def test_late_at_burst_end_and_resumption(release, lead):
     silent = range(20, 32)
     jitter = {19: 1, 32: 1, 33: -1}
-    assert misaligned(lead, 50, 9, "1.1", jitter, silent) == []
+    assert misaligned(lead, 50, 9, release, jitter, silent) == []
     assert misaligned(lead, 50, 9, "1.0", jitter, silent) != []
 
 
-def test_late_sample_behind_a_buffered_zero():
+@pytest.mark.parametrize("release", ["1.1", "2.2"])
+def test_late_sample_behind_a_buffered_zero(release):
     # At a lead of 17 cycles every write meets the read of the strobe before, so the zero waits in the buffer
     for k in (10, 20, 21):
-        assert misaligned(17, 40, 9, "1.1", {k: 1}) == []
+        assert misaligned(17, 40, 9, release, {k: 1}) == []
 
 
-def test_phase_zero_takes_no_early_sample():
-    assert misaligned(0, 40, 9, "1.1", {12: -1}) != []
-    assert misaligned(0, 40, 9, "1.1", {12: 1, 20: 1, 21: 1}) == []
+@pytest.mark.parametrize("release", ["1.1", "2.2"])
+def test_phase_zero_takes_no_early_sample(release):
+    assert misaligned(0, 40, 9, release, {12: -1}) != []
+    assert misaligned(0, 40, 9, release, {12: 1, 20: 1, 21: 1}) == []
 
 
 def test_burst_absorbed_by_an_idle_zero():
@@ -433,3 +439,94 @@
     first = min(tx_edges)
     assert misaligned(8, 40, 9, "1.1", {12: 1}, ready_edge=first - 2 - model.SLOT_CYCLES) != []
     assert misaligned(8, 40, 9, "1.1", {12: 1}, ready_edge=first - 5) == []
+    assert misaligned(8, 40, 9, "2.2", {12: 1}, ready_edge=first - 2 - model.SLOT_CYCLES) == []
+
+
+# FIRST BURST AFTER THE LOAD
+
+BURST_EDGE = 100
+BURST_STROBES = 24
+BURST_DELAYS = [5, 6, 9, 12]
+
+
+def first_burst_cases(delay):
+    """Offset of the first sample from the load's zero grid, zeros before it, transmit phase and jitter of each
+    case at this DELAY: every sample after the first one cycle either way, none early at phase 0."""
+    generator = random.Random(delay)
+    for offset in range(model.SLOT_CYCLES):
+        for zeros in (1, 3):
+            for lead in range(model.SLOT_CYCLES):
+                choices = (-1, 0, 1) if lead else (0, 1)
+                for _ in range(8):
+                    jitter = {k: generator.choice(choices) for k in range(1, BURST_STROBES + 2)}
+                    yield offset, zeros, lead, jitter
+
+
+def first_burst_misreads(offset, zeros, lead, delay, jitter, release):
+    """Every read that does not take what its slot should hold: the transmit sample of its index, a zero for the
+    slots of the zeros before the first sample, and nothing before those."""
+    tx_edges = {BURST_EDGE + model.SLOT_CYCLES * k - lead + jitter.get(k, 0): k for k in range(BURST_STROBES + 2)}
+    dl_edges = [BURST_EDGE + model.SLOT_CYCLES * n for n in range(BURST_STROBES)]
+    # At offset 0 the first sample takes the place of a zero
+    ready_edge = BURST_EDGE - lead - model.SLOT_CYCLES * zeros - (offset or model.SLOT_CYCLES)
+    reads = model.delay_line_reads(tx_edges, dl_edges, delay, release, ready_edge)
+    shift = delay - 1 if lead >= 1 else delay
+    wrong = []
+    for n, edge in enumerate(dl_edges):
+        index = n + model.LEAD - shift
+        if index >= 0:
+            expected = index
+        elif index >= -zeros:
+            expected = model.ZERO
+        else:
+            expected = None
+        if reads[edge] != expected:
+            wrong.append((n, expected, reads[edge]))
+    return wrong
+
+
+@pytest.mark.parametrize("delay", BURST_DELAYS)
+def test_first_burst_aligned_at_every_offset(delay):
+    for offset, zeros, lead, jitter in first_burst_cases(delay):
+        assert first_burst_misreads(offset, zeros, lead, delay, jitter, "2.2") == [], (offset, zeros, lead, jitter)
+
+
+def test_first_burst_misaligned_in_release_1_1():
+    # A case counts when a read of a transmit sample misses; the zeros' slots are left out
+    cases = {}
+    for delay in BURST_DELAYS:
+        for offset, zeros, lead, jitter in first_burst_cases(delay):
+            wrong = first_burst_misreads(offset, zeros, lead, delay, jitter, "1.1")
+            if any(expected not in (model.ZERO, None) for _, expected, _ in wrong):
+                cases[offset] = cases.get(offset, 0) + 1
+    assert cases == {1: 64, 2: 898}
+
+
+def test_known_limit_resumption_on_a_new_grid_is_absorbed():
+    """Known limit, as in release 1.1: a burst that resumes on a new grid two cycles after a zero of the old one
+    replaces that zero and keeps the old grid, so its first late sample lands three cycles after a zero and goes
+    in as an extra write."""
+    silent = range(20, 32)
+    dl_edges = [BASE_EDGE + model.SLOT_CYCLES * n for n in range(49)]
+
+    def reads(release, late):
+        tx_edges = {}
+        for k in range(50):
+            if k not in silent:
+                lead = 8 if k < silent.start else 6
+                tx_edges[BASE_EDGE + model.SLOT_CYCLES * k - lead + (1 if k == late else 0)] = k
+        return model.delay_line_reads(tx_edges, dl_edges, 9, release, min(tx_edges) - 5)
+
+    def misread(found):
+        wrong = []
+        for n, edge in enumerate(dl_edges):
+            index = n + model.LEAD - 8
+            expected = None if index < 0 else model.ZERO if index in silent else index
+            if found[edge] != expected:
+                wrong.append((index, found[edge]))
+        return wrong
+
+    assert misread(reads("2.2", None)) == []
+    wrong = misread(reads("2.2", 40))
+    assert wrong == [(36, 37), (37, 38), (38, 39), (39, model.ZERO)]
+    assert reads("2.2", 40) == reads("1.1", 40)
