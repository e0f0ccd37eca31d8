diff --git a/model/kde_model.py b/model/kde_model.py
index 3f2c979..5ca6ac4 100644
--- a/model/kde_model.py
+++ b/model/kde_model.py
@@ -28,7 +28,9 @@ REG_STATUS = 0x008
 REG_ERROR = 0x00C
 REG_FRAME_PAIRS = 0x010
 REG_DROPPED = 0x014
+REG_FRAMES = 0x018      # release 1.1
 ID_MAGIC = 0x4B44
+FRAMES_WRAP = 1 << 16
 
 
 def gain_address(detector):
@@ -331,6 +333,11 @@ class AccumulateResult:
     open_frame: list        # pairs of a frame still open at the end of the stream
     errors: int
 
+    @property
+    def closes(self):
+        """Pairs that closed a frame, by acc_last or by count."""
+        return [pairs[-1] for pairs in self.frames]
+
 
 def accumulate_protocol(first, last, frame_pairs):
     frames = []
@@ -378,6 +385,11 @@ class LookupResult:
     def dropped(self):
         return min(sum(1 for r in self.replays if not r.accepted), 0xFFFF)
 
+    @property
+    def ends(self):
+        """Beats that ended an accepted replay, by lkp_last or by count."""
+        return [r.beats[-1] for r in self.accepted if r.closed]
+
 
 def lookup_protocol(first, last, gate, frame_pairs):
     """Replays of a lookup stream. A replay is taken as accepted exactly when
@@ -441,6 +453,11 @@ class CaseResult:
     def dropped(self):
         return self.lookup.dropped
 
+    @property
+    def frames_register(self):
+        """FRAMES after the case has run in full from a core reset."""
+        return frames_value(len(self.accumulate.closes), len(self.lookup.ends))
+
 
 def run_case(config, acc, lkp):
     config.check()
@@ -485,3 +502,51 @@ def expected_error(config, acc, lkp):
     acc_result = accumulate_protocol(acc.first, acc.last, config.frame_pairs)
     lkp_result = lookup_protocol(lkp.first, lkp.last, lkp.gate, config.frame_pairs)
     return acc_result.errors | lkp_result.errors
+
+
+# FRAMES (RELEASE 1.1)
+
+def frames_value(closed, ended):
+    """FRAMES from the frames closed and the accepted replays ended since the core reset."""
+    return (ended % FRAMES_WRAP) << 16 | closed % FRAMES_WRAP
+
+
+class FramesRegister:
+    """FRAMES cycle by cycle on clk_core. Dropped replays never reach it, since they end no
+    accepted replay. A write and every access during a core reset are answered ERROR."""
+
+    def __init__(self):
+        self.closed = 0
+        self.ended = 0
+        self.close_pending = False
+        self.end_pending = False
+
+    @property
+    def value(self):
+        return frames_value(self.closed, self.ended)
+
+    def clock(self, close=False, end=False, reset=False):
+        """The edge that ends a cycle in which a pair closed a frame (close), a beat ended an
+        accepted replay (end) or the core reset was at the logic (reset).
+
+        A count moves at the edge after the one that ends the cycle of its close or end, so a
+        read executed at that later edge still returns the count before the move. The reset
+        clears both counts and loses every move still pending."""
+        if reset:
+            self.closed = 0
+            self.ended = 0
+            self.close_pending = False
+            self.end_pending = False
+            return
+        self.closed = (self.closed + int(self.close_pending)) % FRAMES_WRAP
+        self.ended = (self.ended + int(self.end_pending)) % FRAMES_WRAP
+        self.close_pending = bool(close)
+        self.end_pending = bool(end)
+
+    def access(self, address, write, reset=False):
+        """(error, read data) of an access that the core executes at the next edge."""
+        if address != REG_FRAMES:
+            raise ValueError(f"0x{address:03x} is not FRAMES")
+        if write or reset:
+            return True, 0
+        return False, self.value
diff --git a/model/test_kde_model.py b/model/test_kde_model.py
index d342bd1..39fc16b 100644
--- a/model/test_kde_model.py
+++ b/model/test_kde_model.py
@@ -365,6 +365,170 @@ class CaseTest(unittest.TestCase):
             model.run_case(config, acc, lkp)
 
 
+def source_frames(sizes, cut=None, keep=0):
+    """Markers of back-to-back source frames of the given sizes. Source frame cut keeps only its
+    first keep pairs and loses its acc_last. Returns first, last and the index of the last pair
+    offered from each source frame, where the frame buffer counts it."""
+    first = []
+    last = []
+    ends = []
+    for number, size in enumerate(sizes):
+        if number == cut:
+            size = keep
+        first += [1] + [0] * (size - 1)
+        last += [0] * (size - 1) + [0 if number == cut else 1]
+        ends.append(len(first) - 1)
+    return first, last, ends
+
+
+def alignment_difference(buffer_frames, frames):
+    return (buffer_frames - (frames & 0xFFFF)) % 65536
+
+
+class FramesTest(unittest.TestCase):
+    def test_address_and_fields(self):
+        self.assertEqual(model.REG_FRAMES, 0x018)
+        self.assertLess(model.REG_DROPPED, model.REG_FRAMES)
+        self.assertLess(model.REG_FRAMES, model.gain_address(0))
+        self.assertEqual(model.frames_value(3, 2), 0x00020003)
+        self.assertEqual(model.frames_value(0xFFFF, 0), 0x0000FFFF)
+        self.assertEqual(model.frames_value(0, 0xFFFF), 0xFFFF0000)
+
+    def test_count_moves_one_edge_after_the_close(self):
+        frames = model.FramesRegister()
+
+        # close in cycle 0, read at the edges ending cycles 0, 1 and 2
+        self.assertEqual(frames.access(0x018, write=False), (False, 0))
+        frames.clock(close=True)
+        self.assertEqual(frames.access(0x018, write=False), (False, 0))
+        frames.clock()
+        self.assertEqual(frames.access(0x018, write=False), (False, 0x00000001))
+
+        frames.clock(end=True)
+        self.assertEqual(frames.value, 0x00000001)
+        frames.clock()
+        self.assertEqual(frames.value, 0x00010001)
+
+        frames.clock(close=True, end=True)
+        frames.clock(close=True)
+        self.assertEqual(frames.value, 0x00020002)
+        frames.clock()
+        self.assertEqual(frames.value, 0x00020003)
+
+    def test_wrap(self):
+        frames = model.FramesRegister()
+        for _ in range(0xFFFF):
+            frames.clock(close=True, end=True)
+        frames.clock()
+        self.assertEqual(frames.value, 0xFFFFFFFF)
+        frames.clock(close=True)
+        frames.clock()
+        self.assertEqual(frames.value, 0xFFFF0000)
+        frames.clock(end=True)
+        frames.clock(close=True)
+        frames.clock()
+        self.assertEqual(frames.value, 0x00000001)
+        self.assertEqual(model.frames_value(65537, 65536), 0x00000001)
+        self.assertEqual(alignment_difference(65537, model.frames_value(65537, 0)), 0)
+
+    def test_core_reset(self):
+        frames = model.FramesRegister()
+        for _ in range(5):
+            frames.clock(close=True, end=True)
+        frames.clock(close=True)
+        self.assertEqual(frames.value, 0x00050005)
+
+        # the pending close, and a close and an end in the cycle of the reset, are lost
+        frames.clock(close=True, end=True, reset=True)
+        self.assertEqual(frames.value, 0)
+        self.assertEqual(frames.access(0x018, write=False, reset=True), (True, 0))
+        frames.clock(reset=True)
+        frames.clock()
+        frames.clock()
+        self.assertEqual(frames.access(0x018, write=False), (False, 0))
+
+        frames.clock(close=True)
+        frames.clock()
+        self.assertEqual(frames.value, 0x00000001)
+
+    def test_write_is_refused(self):
+        frames = model.FramesRegister()
+        frames.clock(close=True)
+        self.assertEqual(frames.access(0x018, write=True), (True, 0))
+        frames.clock()
+        self.assertEqual(frames.value, 0x00000001)
+        self.assertEqual(frames.access(0x018, write=True), (True, 0))
+        self.assertEqual(frames.value, 0x00000001)
+        with self.assertRaises(ValueError):
+            frames.access(0x014, write=False)
+        with self.assertRaises(ValueError):
+            frames.access(0x01C, write=False)
+
+    def test_closes(self):
+        self.assertEqual(model.accumulate_protocol([1, 0, 0, 0, 0, 0, 1, 0], [0] * 7 + [1], 4).closes,
+                         [3, 7])
+        self.assertEqual(model.accumulate_protocol([1, 0, 0, 0], [0, 1, 0, 1], 4).closes, [1])
+        self.assertEqual(model.accumulate_protocol([0, 1, 1, 0], [1, 0, 0, 0], 4).closes, [])
+        self.assertEqual(model.accumulate_protocol([1, 1], [0, 0], 1).closes, [0, 1])
+
+    def test_dropped_replay_not_counted(self):
+        first = [1, 0, 1, 0, 0, 1, 0, 1, 0]
+        last = [0, 1, 0, 1, 0, 0, 1, 0, 0]
+        gate = [0, 0, 1, 0, 0, 1, 0, 1, 0]
+        result = model.lookup_protocol(first, last, gate, 4)
+        self.assertEqual(result.dropped, 1)
+        self.assertEqual(result.ends, [3, 6])
+
+        config = model.Config(frame_pairs=2)
+        acc = stream([1, 0, 1, 0], [0, 1, 0, 1])
+        lkp = stream([1, 0, 1, 0, 1, 0], [0, 1, 0, 1, 0, 1], gate=[1, 0, 0, 0, 1, 0])
+        self.assertEqual(model.run_case(config, acc, lkp).frames_register, 0x00020002)
+        lkp = stream([1, 0, 1, 0, 1], [0, 1, 0, 1, 0], gate=[1, 0, 0, 0, 1])
+        self.assertEqual(model.run_case(config, acc, lkp).frames_register, 0x00010002)
+
+    def test_cases(self):
+        self.assertEqual(model.run_case(*self.parts(gen_cases.case_markers())).frames_register,
+                         0x00070007)
+        self.assertEqual(model.run_case(*self.parts(gen_cases.case_replay())).frames_register,
+                         0x00050005)
+        self.assertEqual(model.run_case(*self.parts(gen_cases.case_single())).frames_register,
+                         0x00080008)
+
+    @staticmethod
+    def parts(case):
+        return case.config, case.acc, case.lkp
+
+    def test_aligned_frames_show_no_difference(self):
+        first, last, ends = source_frames([16] * 6)
+        closes = model.accumulate_protocol(first, last, 16).closes
+        for buffer_frames, end in enumerate(ends, 1):
+            closed = sum(1 for c in closes if c <= end)
+            self.assertEqual(alignment_difference(buffer_frames, model.frames_value(closed, 0)), 0)
+
+    def test_merged_frame_leaves_one_behind(self):
+        first, last, ends = source_frames([16] * 8, cut=2, keep=12)
+        result = model.accumulate_protocol(first, last, 16)
+        self.assertEqual(result.errors, model.ERROR_ACC_LENGTH | model.ERROR_ACC_DISCARD)
+        self.assertEqual(len(result.frames), 7)
+        differences = []
+        for buffer_frames, end in enumerate(ends, 1):
+            closed = sum(1 for c in result.closes if c <= end)
+            differences.append(alignment_difference(buffer_frames, model.frames_value(closed, 0)))
+        self.assertEqual(differences, [0, 0, 1, 1, 1, 1, 1, 1])
+
+    def test_core_reset_alone_leaves_a_difference(self):
+        first, last, ends = source_frames([16] * 8)
+
+        # reset in the middle of source frame 5, the rest of it then arrives without acc_first
+        cut = ends[4] + 9
+        result = model.accumulate_protocol(first[cut:], last[cut:], 16)
+        differences = []
+        for buffer_frames, end in enumerate(ends[5:], 6):
+            closed = sum(1 for c in result.closes if c + cut <= end)
+            differences.append(alignment_difference(buffer_frames, model.frames_value(closed, 0)))
+        self.assertEqual(differences, [6, 6, 6])
+
+
 class VectorTest(unittest.TestCase):
     def test_word_layout(self):
         lkp = stream([1], [0], gate=[1], seg=5)
