--- a/model/canceller.py
+++ b/model/canceller.py
@@ -373,6 +373,103 @@
         return result
 
 
+
+# DELAY LINE WRITE SIDE
+# The sample model pairs each downlink sample with the transmit sample of its own index. This part follows the
+# delay line cycle by cycle, with the write buffer and the port registers of the RTL, to give the slot that each
+# read takes. Edges are clock edges at the pins; a read serves the estimate of the sample LEAD strobes later.
+
+ZERO = "zero"
+SLOT_CYCLES = 18
+AFTER_ZERO_1 = 25
+AFTER_ZERO_2 = 26
+REPLACED_2 = 29
+REPLACED_3 = 30
+
+
+def _next_idle(idle, ready, write_event, tx_valid, replaces, release):
+    if not ready:
+        return 1
+    if release == "1.0":
+        return 1 if write_event else (idle + 1) % 32
+    if replaces:
+        return REPLACED_2 if idle == AFTER_ZERO_1 else REPLACED_3
+    if write_event:
+        return 1 if tx_valid else AFTER_ZERO_1
+    if idle == AFTER_ZERO_1:
+        return AFTER_ZERO_2
+    if idle in (AFTER_ZERO_2, REPLACED_2):
+        return 3
+    if idle == REPLACED_3:
+        return 4
+    return (idle + 1) % 32
+
+
+def delay_line_reads(tx_edges, dl_edges, delay, release="1.1", ready_edge=0):
+    """What each read takes: {dl edge: transmit index, ZERO, or None for a slot never written}.
+
+    tx_edges maps the edge of each tx_valid to its transmit index; dl_edges are accepted strobes, 18 or more
+    cycles apart. The configuration counts as loaded from ready_edge on. release "1.0" writes every tx_valid as
+    a new sample; "1.1" lets one that comes one or two cycles after a zero replace it.
+    """
+    if release not in ("1.0", "1.1"):
+        raise ValueError(f"release {release}")
+    strobes = set(dl_edges)
+    last = max(list(tx_edges) + list(dl_edges)) + 8
+    idle = 1
+    head = 0
+    head_at_strobe = 0
+    write_address = 0
+    buffer_valid = False
+    buffer_data = None
+    ready = False
+    ram = {}
+    request = None
+    reads = {}
+    for cycle in range(last):
+        if request is not None:
+            write, address, data = request
+            if write:
+                ram[address] = data
+            else:
+                reads[data] = ram.get(address)
+        request = None
+
+        tx_valid = cycle in tx_edges
+        read_start = (cycle - 1) in strobes
+        write_event = ready and (tx_valid or idle == SLOT_CYCLES)
+        replaces = release == "1.1" and ready and tx_valid and idle in (AFTER_ZERO_1, AFTER_ZERO_2)
+        buffer_replaces = release == "1.1" and idle in (REPLACED_2, REPLACED_3)
+        write_data = tx_edges[cycle] if tx_valid else ZERO
+
+        next_buffer_valid = buffer_valid
+        next_buffer_data = buffer_data
+        next_write_address = write_address
+        if read_start:
+            request = (False, (head_at_strobe - (delay - LEAD)) % 256, cycle - 1)
+            next_buffer_valid = buffer_valid or write_event
+            if write_event:
+                next_buffer_data = write_data
+        elif buffer_valid or write_event:
+            in_place = buffer_replaces if buffer_valid else replaces
+            address = (write_address - 1) % 256 if in_place else write_address
+            request = (True, address, buffer_data if buffer_valid else write_data)
+            if not in_place:
+                next_write_address = (write_address + 1) % 256
+            next_buffer_valid = buffer_valid and write_event
+            if buffer_valid and write_event:
+                next_buffer_data = write_data
+
+        head_at_strobe = head
+        head = (head + (1 if write_event and not replaces else 0)) % 256
+        idle = _next_idle(idle, ready, write_event, tx_valid, replaces, release)
+        write_address = next_write_address
+        buffer_valid = next_buffer_valid
+        buffer_data = next_buffer_data
+        ready = cycle + 1 > ready_edge
+    return reads
+
+
 # SELF-TEST
 
 def synthetic_case(M, block_len, seed=1, count=None):
--- a/model/test_canceller.py
+++ b/model/test_canceller.py
@@ -328,3 +328,108 @@
     before = model.power_db(result.clean_with(None)[settled:])
     residual = model.power_db(result.clean_with(block.coeffs)[settled:])
     assert before - residual > 30
+
+
+# DELAY LINE WRITE SIDE
+
+BASE_EDGE = 400
+
+
+def stream(lead, count, jitter=None, silent=()):
+    """Transmit sample k nominally lead edges before downlink strobe k; jitter[k] > 0 is late."""
+    jitter = jitter or {}
+    tx_edges = {}
+    for k in range(count):
+        if k not in silent:
+            tx_edges[BASE_EDGE + model.SLOT_CYCLES * k - lead + jitter.get(k, 0)] = k
+    dl_edges = [BASE_EDGE + model.SLOT_CYCLES * n for n in range(count)]
+    return tx_edges, dl_edges
+
+
+def misaligned(lead, count, delay, release, jitter=None, silent=(), ready_edge=None):
+    """Reads that do not take the transmit sample of their own index (a silent index reads as a zero)."""
+    tx_edges, dl_edges = stream(lead, count, jitter, silent)
+    if ready_edge is None:
+        ready_edge = min(tx_edges) - 5
+    reads = model.delay_line_reads(tx_edges, dl_edges, delay, release, ready_edge)
+    shift = delay - 1 if lead >= 1 else delay
+    wrong = []
+    for n, edge in enumerate(dl_edges):
+        index = n + model.LEAD - shift
+        if index < 1 or index >= count - 1:
+            continue
+        expected = model.ZERO if index in silent else index
+        if reads[edge] != expected:
+            wrong.append((n, expected, reads[edge]))
+    return wrong
+
+
+@pytest.mark.parametrize("release", ["1.0", "1.1"])
+@pytest.mark.parametrize("delay", [5, 9])
+def test_steady_stream_aligned_at_every_phase(release, delay):
+    for lead in range(model.SLOT_CYCLES):
+        assert misaligned(lead, 40, delay, release) == []
+
+
+@pytest.mark.parametrize("delay", [5, 6, 9, 12])
+def test_jitter_aligned_after_eco(delay):
+    generator = random.Random(delay)
+    release_1_0_misses = 0
+    for lead in range(1, model.SLOT_CYCLES):
+        for _ in range(20):
+            jitter = {k: generator.choice((-1, 0, 1)) for k in range(1, 50)}
+            assert misaligned(lead, 50, delay, "1.1", jitter) == [], (lead, jitter)
+            release_1_0_misses += bool(misaligned(lead, 50, delay, "1.0", jitter))
+    assert release_1_0_misses > 0
+
+
+@pytest.mark.parametrize("delay", [5, 9])
+def test_late_samples_aligned_at_phase_zero(delay):
+    generator = random.Random(delay)
+    for _ in range(40):
+        jitter = {k: generator.choice((0, 1)) for k in range(1, 50)}
+        assert misaligned(0, 50, delay, "1.1", jitter) == [], jitter
+
+
+def test_early_then_late():
+    # Gaps of 17 and 20 cycles: the zero timed from the early sample comes two cycles before the late one
+    jitter = {10: -1, 11: 1}
+    assert misaligned(5, 40, 9, "1.1", jitter) == []
+    assert misaligned(5, 40, 9, "1.0", jitter) != []
+
+
+@pytest.mark.parametrize("delay", [6, 9, 12])
+def test_late_sample_heals_by_itself_in_release_1_0(delay):
+    wrong = misaligned(5, 60, delay, "1.0", {20: 1})
+    assert len(wrong) == delay - 5
+    assert [read for _, _, read in wrong[:-1]] == [expected + 1 for _, expected, _ in wrong[:-1]]
+    assert wrong[-1][2] == model.ZERO
+    assert misaligned(5, 60, delay, "1.1", {20: 1}) == []
+
+
+@pytest.mark.parametrize("lead", range(1, 18))
+def test_late_at_burst_end_and_resumption(lead):
+    silent = range(20, 32)
+    jitter = {19: 1, 32: 1, 33: -1}
+    assert misaligned(lead, 50, 9, "1.1", jitter, silent) == []
+    assert misaligned(lead, 50, 9, "1.0", jitter, silent) != []
+
+
+def test_late_sample_behind_a_buffered_zero():
+    # At a lead of 17 cycles every write meets the read of the strobe before, so the zero waits in the buffer
+    for k in (10, 20, 21):
+        assert misaligned(17, 40, 9, "1.1", {k: 1}) == []
+
+
+def test_phase_zero_takes_no_early_sample():
+    assert misaligned(0, 40, 9, "1.1", {12: -1}) != []
+    assert misaligned(0, 40, 9, "1.1", {12: 1, 20: 1, 21: 1}) == []
+
+
+def test_burst_absorbed_by_an_idle_zero():
+    # A first sample two cycles after an idle zero off its grid replaces that zero, so the stream counts two
+    # cycles early and a later late sample lands three cycles after a zero
+    tx_edges, _ = stream(8, 40)
+    first = min(tx_edges)
+    assert misaligned(8, 40, 9, "1.1", {12: 1}, ready_edge=first - 2 - model.SLOT_CYCLES) != []
+    assert misaligned(8, 40, 9, "1.1", {12: 1}, ready_edge=first - 5) == []
