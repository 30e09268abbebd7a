--- a/model/qiu_model.py
+++ b/model/qiu_model.py
@@ -195,9 +195,31 @@
         self.exact = True
 
 
+# CW_MASK of the metal revisions
+class PortMask:
+    def __init__(self, num_queues=NUM_QUEUES):
+        self.bits = (1 << num_queues) - 1
+        self.value = 0
+
+    def read(self):
+        return self.value
+
+    def write(self, value):
+        self.value = value & self.bits
+
+    def core_reset(self):
+        self.value = 0
+
+    # The register is in the core domain, so a fabric reset alone leaves it as it is
+    def fabric_reset(self):
+        pass
+
+
 class Outcome:
     def __init__(self):
         self.played = []
+        self.muted = []
+        self.port_mask = 0
         self.dmem = []
         self.dmem_written = set()
         self.registers = []
@@ -234,7 +256,7 @@
 class Model:
     def __init__(self, words, dmem=None, delay=1, results=None, profile="nominal", start_pc=0,
                  registers=None, result_bits=0, num_queues=NUM_QUEUES, depth=QUEUE_DEPTH,
-                 snapshots=()):
+                 snapshots=(), port_mask=0, mask_writes=()):
         if delay < 1:
             raise ModelError("readout delay must be at least 1")
         if depth not in QUEUE_DEPTHS:
@@ -284,6 +306,11 @@
         self.stamp_taken = set()
         self.feedback_reads = []
 
+        # CW_MASK as START finds it, and writes that the core does at the end of a cycle
+        self.port_mask = PortMask(num_queues)
+        self.port_mask.write(port_mask)
+        self.mask_writes = deque(sorted(mask_writes))
+
         self.outcome = Outcome()
 
     # Event list, applied at the end of a cycle
@@ -579,6 +606,12 @@
                 self.leave_execute(payload, cycle)
         return applied
 
+    # A write done at the end of cycle w applies to the triggers of cycle w+1 on
+    def mask_at(self, cycle):
+        while self.mask_writes and self.mask_writes[0][0] < cycle:
+            self.port_mask.write(self.mask_writes.popleft()[1])
+        return self.port_mask.read()
+
     # Queue heads, judged against the feedback file of the previous cycle
     def judge(self, queue_index, cycle):
         queue = self.queues[queue_index]
@@ -629,6 +662,11 @@
         if not play:
             entry.outcome = "dropped"
             return True
+        # A muted port loads the codeword, but neither the DAC nor the discriminator sees a trigger
+        if self.mask_at(cycle) >> queue_index & 1:
+            entry.outcome = "muted"
+            outcome.muted.append((queue_index + 1, cycle, entry.codeword))
+            return True
         entry.outcome = "played"
         outcome.played.append((queue_index + 1, cycle, entry.codeword))
         if queue_index + 1 == READOUT_QUEUE and entry.codeword & 0x80:
@@ -723,6 +761,12 @@
         outcome.result_bits = self.result_bits
         outcome.measured = dict(self.result_consumed)
         outcome.played.sort(key=lambda item: (item[1], item[0]))
+        outcome.muted.sort(key=lambda item: (item[1], item[0]))
+
+        # Neither the end of the program nor the end of draining changes CW_MASK
+        while self.mask_writes:
+            self.port_mask.write(self.mask_writes.popleft()[1])
+        outcome.port_mask = self.port_mask.read()
         self.check_feedback_reads()
         return outcome
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -298,6 +298,162 @@
         run("qwait 40\nqmeas 0x01, 0, 0\nebreak\n")
 
 
+# Codeword port mask
+def test_port_mask_register():
+    mask = qiu_model.PortMask()
+    assert mask.read() == 0
+    for bit in range(32):
+        mask.write(1 << bit)
+        assert mask.read() == (1 << bit if bit < qiu_model.NUM_QUEUES else 0), bit
+    mask.write(0xFFFFFFFF)
+    assert mask.read() == 0x7F
+    mask.fabric_reset()
+    assert mask.read() == 0x7F
+    mask.core_reset()
+    assert mask.read() == 0
+
+    six = qiu_model.PortMask(6)
+    six.write(0xFF)
+    assert six.read() == 0x3F
+
+
+def burst_program():
+    # Queues 1 to 3 play stamps 51 to 90
+    return "qwait 50\n" + "".join("qcw 0x%02x, 0x07, 1\n" % index for index in range(40)) + "ebreak\n"
+
+
+def test_port_mask_mutes_only_the_trigger():
+    plain = run(burst_program())
+    masked = run(burst_program(), port_mask=0x02)
+    assert masked.played == [item for item in plain.played if item[0] != 2]
+    assert masked.muted == [item for item in plain.played if item[0] == 2]
+    assert masked.idle_cycle == plain.idle_cycle
+
+
+def test_port_mask_mutes_every_port():
+    plain = run(burst_program())
+    masked = run(burst_program(), port_mask=0x7F)
+    assert masked.played == []
+    assert masked.muted == plain.played
+    assert (masked.late, masked.pended, masked.sticky) == (plain.late, plain.pended, plain.sticky)
+    assert masked.idle_cycle == plain.idle_cycle
+
+
+def test_port_mask_kept_to_idle():
+    assert run(burst_program(), port_mask=0x15).port_mask == 0x15
+    assert run(burst_program(), mask_writes=[(60, 0x02), (70, 0x2A)]).port_mask == 0x2A
+
+    # An illegal word ends the program as EBREAK does
+    assert run("qwait 40\nqcw 0x11, 0x01, 1\n.word 0x00000000\n", port_mask=0x01).port_mask == 0x01
+
+
+def test_port_mask_write_boundary():
+    # Writes done at the end of cycles 60 and 70 mute port 2 for the entries of 61 to 70
+    masked = run(burst_program(), mask_writes=[(60, 0x02), (70, 0)])
+    assert [cycle for _, cycle, _ in masked.muted] == list(range(61, 71))
+    assert [queue for queue, _, _ in masked.muted] == [2] * 10
+    played = {(queue, cycle) for queue, cycle, _ in masked.played}
+    assert (2, 60) in played and (2, 71) in played
+    assert (1, 65) in played and (3, 65) in played
+
+
+def test_port_mask_keeps_drops_and_counts():
+    source = """
+        qwait 60
+        qmeas 0x01, 0, 0
+        qcw 0x80, 0x20, 1
+        qcw 0x11, 0x01, 1
+        qcw 0x12, 0x01, 0
+        qpcw1 0x13, 0x01, 2, 0
+        qwait 40
+        qpcw1 0x14, 0x01, 1, 0
+        qpcw0 0x15, 0x01, 1, 0
+        ebreak
+    """
+    plain = run(source, delay=30, results={0: [1]})
+    masked = run(source, delay=30, results={0: [1]}, port_mask=0x01)
+    assert (plain.late, plain.pended, plain.sticky) == (1, 1, qiu_model.STICKY_LATE | qiu_model.STICKY_PRED_PENDING)
+    assert (masked.late, masked.pended, masked.sticky) == (plain.late, plain.pended, plain.sticky)
+    assert masked.muted == [(1, 62, 0x11), (1, 105, 0x14)]
+    assert masked.muted == [item for item in plain.played if item[0] == 1]
+    assert masked.played == [(6, 61, 0x80)]
+    assert masked.idle_cycle == plain.idle_cycle
+
+
+def test_muted_readout_measures_nothing():
+    outcome = run("qwait 40\nqcw 0x83, 0x20, 1\nebreak\n", results={3: [1]}, port_mask=0x20)
+    assert outcome.muted == [(6, 41, 0x83)] and outcome.measured.get(3, 0) == 0
+
+
+# A muted readout leaves its qubit pending
+MUTED_READOUT = "qwait 40\nqmeas 0x08, 0, 0\nqcw 0x83, 0x20, 1\n"
+
+
+def stuck(source):
+    model = qiu_model.Model(words(source), results={3: [1]}, port_mask=0x20)
+    with pytest.raises(qiu_model.ModelError, match="deadlock") as error:
+        model.run()
+    return model, str(error.value)
+
+
+def test_muted_readout_stalls_issue():
+    source = MUTED_READOUT + "qfbr x5, 0x08, 0\nebreak\n"
+    plain = run(source, results={3: [1]})
+    assert plain.played == [(6, 41, 0x83)]
+    assert (plain.idle_cycle, plain.registers[5], plain.halt_pc) == (52, 8, 0x10)
+
+    # Issue waits at the qfbr with the unit running
+    model, message = stuck(source)
+    assert message == "deadlock at cycle 42 (pending 0x000008, running True)"
+    assert model.outcome.muted == [(6, 41, 0x83)] and model.outcome.played == []
+    assert [pc for pc, _ in model.outcome.issued] == [0, 4, 8]
+    assert model.pc == 12 and model.registers[5] == 0
+
+
+@pytest.mark.parametrize("waiting", [
+    "qfbr x5, 0x08, 0",
+    "qmeas 0x08, 0, 0",
+    "qfbr x5, 0x0C, 0",
+    "qmeas 0x88, 0, 0",
+])
+def test_muted_readout_stalls_only_its_qubit(waiting):
+    # Everything ahead of the waiting instruction issues, and an entry predicated on qubit 3 pends
+    before = MUTED_READOUT + """
+        addi x6, x0, 1
+        qcw 0x11, 0x01, 1
+        qfbr x7, 0x10, 0
+        qfbr x8, 0x08, 1
+        qpcw1 0x12, 0x02, 1, 3
+    """
+    model, message = stuck(before + waiting + "\nebreak\n")
+    count = len(words(before))
+    assert message.endswith("(pending 0x000008, running True)")
+    assert [pc for pc, _ in model.outcome.issued] == [4 * index for index in range(count)]
+    assert model.pc == 4 * count
+    assert model.outcome.played == [(1, 42, 0x11)]
+    assert (model.outcome.pended, model.outcome.sticky) == (1, qiu_model.STICKY_PRED_PENDING)
+
+
+def test_muted_readout_at_the_end_never_drains():
+    model, message = stuck(MUTED_READOUT + "addi x6, x0, 1\nebreak\n")
+    assert message.endswith("(pending 0x000008, running False)")
+    assert model.halt_pc == 16 and model.registers[6] == 1
+
+
+def test_mask_burst_case_with_port_3_muted():
+    folder = os.path.join(CASES, "mask_burst")
+    words = qiu_model.read_hex(os.path.join(folder, "program.hex"))
+    dmem = qiu_model.read_hex(os.path.join(folder, "dmem.hex"))
+    expect = qiu_model.read_expect(os.path.join(folder, "expect.txt"))
+    outcome = qiu_model.simulate(words, dmem, expect["delay"], expect["results"], port_mask=0x04)
+    expected = sorted(expect["cw"], key=lambda item: (item[1], item[0]))
+    assert outcome.muted == [item for item in expected if item[0] == 3]
+    assert outcome.played == [item for item in expected if item[0] != 3]
+    assert (outcome.late, outcome.pended) == expect["count"] == (1, 3)
+    assert outcome.sticky == expect["sticky"]
+    assert outcome.idle_cycle == expect["timeline"]
+
+
 # Queue depth
 def stream_issue(depth, count=600):
     # One qcw a cycle into queue 1, stamped far ahead, then the cycles in which they issued
