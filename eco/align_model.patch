diff --git a/model/gen_cases.py b/model/gen_cases.py
index 4edf576..ce4c2d2 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -126,6 +126,36 @@ def build_lookup(parts, frame_pairs):
     return lkp
 
 
+def stored_frames(acc):
+    """Pair indices of the frames that the frame buffer stores: from acc_first to acc_last, or to
+    the pair before the next acc_first when acc_last never came. Pairs outside a frame are stored
+    as a frame only when an acc_last ends them, and a frame still open at the end of the stream is
+    not stored yet."""
+    frames = []
+    current = []
+    opened = False
+    for index in range(len(acc)):
+        if acc.first[index]:
+            if opened:
+                frames.append(current)
+            current = []
+            opened = True
+        current.append(index)
+        if acc.last[index]:
+            frames.append(current)
+            current = []
+            opened = False
+    return frames
+
+
+def replay_stored(acc, frame_pairs, begin=0, end=None):
+    """The lookup stream of a frame buffer that replays its stored frames begin to end - 1, each
+    with lkp_first on its first beat and lkp_last on its last."""
+    frames = stored_frames(acc)[begin:end]
+    return build_lookup([(remark(acc.select(np.asarray(pairs))), False) for pairs in frames],
+                        frame_pairs)
+
+
 # CONFIGURATIONS
 
 def centred_breakpoints(centre_value, width, centre_index):
@@ -187,6 +217,11 @@ def pixel_on_bin(source, segment, z, y, x):
 
 # CASES
 
+# These cases continue the stream of the case before them, whose last pair closed a frame at
+# acc_first, so their first pair opens a frame by first pending
+PENDING_AT_START = ("reconfig_next",)
+
+
 class Case:
     def __init__(self, name, purpose, config, acc, lkp):
         self.name = name
@@ -194,6 +229,7 @@ class Case:
         self.config = config
         self.acc = acc
         self.lkp = lkp
+        self.first_pending = name in PENDING_AT_START
 
 
 def replayed_once(frames, config):
@@ -202,8 +238,7 @@ def replayed_once(frames, config):
     return acc, lkp
 
 
-def case_workload():
-    source = Source(1001)
+def workload_config(source):
     config = model.Config(frame_pairs=16384)
     config.gain = [0x3A0, 0x400, 0x470]
     config.fraction = [655, 983, 1311, 1638, 1966, 2621, 2949, 3277]
@@ -216,28 +251,35 @@ def case_workload():
             index = source.between(3, 4)
             config.breakpoints[segment, axis] = centred_breakpoints(
                 int(centre[segment, axis]), int(width[segment, axis]), index)
+    return config, centre, width
 
-    # Spread of 0.75 bin widths (sum of four uniforms), and 1 pixel in 128 off the cluster
-    frames = []
-    for _ in range(4):
-        pairs = []
-        for _ in range(16384):
-            pair = []
-            for _ in range(model.PIXELS):
-                segment = source.below(model.SEGMENTS)
-                outlier = source.chance(1, 128)
-                differences = []
-                for axis in range(model.DETECTORS):
-                    if outlier:
-                        value = source.between(-512, 511)
-                    else:
-                        half = (int(width[segment, axis]) * 65 + 50) // 100
-                        value = int(centre[segment, axis]) + source.bell(half)
-                    differences.append(raw_difference(value, config.gain[axis]))
-                test, ref = make_pixel(source, differences, 256, 3839)
-                pair.append((test, ref, segment))
-            pairs.append(pair)
-        frames.append(source_frame(pairs))
+
+def workload_frame(source, config, centre, width):
+    """Spread of 0.75 bin widths (sum of four uniforms), and 1 pixel in 128 off the cluster."""
+    pairs = []
+    for _ in range(16384):
+        pair = []
+        for _ in range(model.PIXELS):
+            segment = source.below(model.SEGMENTS)
+            outlier = source.chance(1, 128)
+            differences = []
+            for axis in range(model.DETECTORS):
+                if outlier:
+                    value = source.between(-512, 511)
+                else:
+                    half = (int(width[segment, axis]) * 65 + 50) // 100
+                    value = int(centre[segment, axis]) + source.bell(half)
+                differences.append(raw_difference(value, config.gain[axis]))
+            test, ref = make_pixel(source, differences, 256, 3839)
+            pair.append((test, ref, segment))
+        pairs.append(pair)
+    return source_frame(pairs)
+
+
+def case_workload():
+    source = Source(1001)
+    config, centre, width = workload_config(source)
+    frames = [workload_frame(source, config, centre, width) for _ in range(4)]
     acc, lkp = replayed_once(frames, config)
     return Case("workload", "sustained workload, frame rate and activity", config, acc, lkp)
 
@@ -330,9 +372,16 @@ def case_markers():
                first_inside, single, closing]
     acc = model.Stream.concatenate(sources)
 
-    # The missing-first frame opens no engine frame, so its replay is left out
-    replayed = [frame for frame in sources if frame is not missing_first]
-    lkp = build_lookup([(frame, False) for frame in replayed], config.frame_pairs)
+    # The missing-first frame opens no engine frame, so its replay is left out. The frame buffer
+    # ends the frame with the second acc_first at pair 50 and stores the rest as a frame of its own.
+    parts = []
+    for frame in sources:
+        if frame is first_inside:
+            parts.append((remark(frame.select(np.arange(50)), first_at=(0,)), False))
+            parts.append((remark(frame.select(np.arange(50, 256))), False))
+        elif frame is not missing_first:
+            parts.append((frame, False))
+    lkp = build_lookup(parts, config.frame_pairs)
     return Case("markers", "missing, early and extra markers, mirrored on both streams",
                 config, acc, lkp)
 
@@ -496,8 +545,148 @@ def case_evict():
                 config, acc, lkp)
 
 
+# FRAME ALIGNMENT (RELEASE 1.5)
+
+LOST_PAIRS = 56
+
+
+def short_frames():
+    short = case_short()
+    size = short.config.frame_pairs
+    return short.config, [short.acc.select(np.arange(n * size, (n + 1) * size)) for n in range(6)]
+
+
+def case_merged():
+    """Source frame 1 of the short case loses its last 56 pairs together with acc_last. The
+    acc_first of frame 2 closes it, and the frame buffer replays the 200 pairs that it stored."""
+    config, frames = short_frames()
+    frames[1] = remark(frames[1].select(np.arange(256 - LOST_PAIRS)), last_at=())
+    acc = model.Stream.concatenate(frames)
+    lkp = replay_stored(acc, config.frame_pairs)
+    return Case("merged", "a frame that lost its last pairs and acc_last, closed by the next acc_first",
+                config, acc, lkp)
+
+
+def case_restart():
+    """The streams after a core reset that came while first pending was set: pairs 1 to 16 of the
+    merged case's source frame 2 without markers, then its frames 3 to 5."""
+    config, frames = short_frames()
+    stray = remark(frames[2].select(np.arange(1, 17)), first_at=(), last_at=())
+    acc = model.Stream.concatenate([stray] + frames[3:])
+    lkp = replay_stored(acc, config.frame_pairs)
+    return Case("restart", "pairs without acc_first after a core reset, discarded, then whole frames",
+                config, acc, lkp)
+
+
+def case_merged_workload():
+    """The workload's traffic with source frame 1 cut 4,000 pairs short without acc_last."""
+    source = Source(11011)
+    config, centre, width = workload_config(source)
+    frames = [workload_frame(source, config, centre, width) for _ in range(4)]
+    frames[1] = remark(frames[1].select(np.arange(16384 - 4000)), last_at=())
+    acc = model.Stream.concatenate(frames)
+    lkp = replay_stored(acc, config.frame_pairs)
+    return Case("merged_workload", "a frame that lost its last pairs and acc_last, at the workload's rate",
+                config, acc, lkp)
+
+
+def marker_frames(source, config, layout):
+    """Source frames of clustered pairs: layout holds (pairs, markers) for each frame."""
+    segments = list(range(model.SEGMENTS))
+    config.fraction = [source.between(1000, 8000) for _ in range(model.SEGMENTS)]
+    return [source_frame(clustered_pairs(source, count, segments), **markers) for count, markers in layout]
+
+
+def case_inside_256():
+    """acc_first inside an open frame at its second pair (source frame 2 keeps one pair), at pair
+    129 (source frame 4) and at its 256th pair (source frame 5 keeps 255 pairs). Source frame 0 is
+    short, so that its replay ends while frame 1 is still being smoothed."""
+    source = Source(12012)
+    config = model.Config(frame_pairs=256)
+    layout = [(16, {}), (256, {}), (1, {"last_at": ()}), (256, {}), (256, {"first_at": (0, 128)}),
+              (255, {"last_at": ()}), (256, {}), (256, {})]
+    acc = model.Stream.concatenate(marker_frames(source, config, layout))
+    lkp = replay_stored(acc, config.frame_pairs)
+    return Case("inside_256", "acc_first at the second, a middle and the last pair of an open frame",
+                config, acc, lkp)
+
+
+def case_inside_2():
+    """acc_first at the second and last pair of an open frame, as the next source frame's first
+    pair (source frame 1 keeps one pair) and inside a source frame of three pairs."""
+    source = Source(13013)
+    config = model.Config(frame_pairs=2)
+    layout = [(2, {}), (1, {"last_at": ()}), (2, {}), (2, {}), (3, {"first_at": (0, 1)}), (2, {}),
+              (2, {})]
+    acc = model.Stream.concatenate(marker_frames(source, config, layout))
+    lkp = replay_stored(acc, config.frame_pairs)
+    return Case("inside_2", "acc_first at the last pair of an open frame at FRAME_PAIRS = 2",
+                config, acc, lkp)
+
+
+def case_inside_1():
+    """A frame of one pair is closed before the next pair arrives, so acc_first is never inside an
+    open frame: a second acc_first opens a frame as before, and pairs without it are discarded."""
+    source = Source(14014)
+    config = model.Config(frame_pairs=1)
+    layout = [(1, {}), (3, {"first_at": (0, 1)}), (2, {"last_at": ()}), (1, {}), (1, {})]
+    acc = model.Stream.concatenate(marker_frames(source, config, layout))
+    lkp = replay_stored(acc, config.frame_pairs)
+    return Case("inside_1", "extra and missing markers at FRAME_PAIRS = 1, where first pending never sets",
+                config, acc, lkp)
+
+
+def case_twice():
+    """acc_first on pairs 100 and 101 of source frame 1. The frame buffer stores pair 100 as a frame
+    of its own that the engine does not close, so it replays one frame more than the engine
+    grants, and its last stored frame is left out of the lookup stream."""
+    source = Source(16016)
+    config = model.Config(frame_pairs=256)
+    layout = [(256, {}), (256, {"first_at": (0, 100, 101)}), (256, {}), (256, {})]
+    acc = model.Stream.concatenate(marker_frames(source, config, layout))
+    lkp = replay_stored(acc, config.frame_pairs, end=-1)
+    return Case("twice", "acc_first on two pairs in a row inside an open frame, one frame lost",
+                config, acc, lkp)
+
+
+RECONFIG_SPLIT = 256 + 256 + 150 + 1
+
+
+def reconfig_stream():
+    """Source frame 2 keeps 150 pairs and loses acc_last. The stream is split after the first pair
+    of source frame 3, which closes frame 2, and the second part runs under a new configuration."""
+    source = Source(15015)
+    config = model.Config(frame_pairs=256)
+    config.gain = [0x400, 0x300, 0x500]
+    layout = [(256, {}), (256, {}), (150, {"last_at": ()}), (256, {}), (256, {}), (256, {})]
+    acc = model.Stream.concatenate(marker_frames(source, config, layout))
+    second = model.Config(frame_pairs=256)
+    second.gain = [source.between(0x300, 0x500) for _ in range(model.DETECTORS)]
+    second.fraction = [source.between(1000, 8000) for _ in range(model.SEGMENTS)]
+    random_breakpoints(source, second)
+    return config, second, acc
+
+
+def case_reconfig():
+    config, _, acc = reconfig_stream()
+    head = acc.select(np.arange(RECONFIG_SPLIT))
+    lkp = replay_stored(head, config.frame_pairs)
+    return Case("reconfig", "a frame closed at acc_first, then CTRL.enable cleared with first pending set",
+                config, head, lkp)
+
+
+def case_reconfig_next():
+    _, second, acc = reconfig_stream()
+    tail = acc.select(np.arange(RECONFIG_SPLIT, len(acc)))
+    lkp = replay_stored(acc, second.frame_pairs, begin=3)
+    return Case("reconfig_next", "the reconfig stream after a new configuration, opened by first pending",
+                second, tail, lkp)
+
+
 CASES = [case_workload, case_uniform, case_hot, case_short, case_markers, case_replay,
-         case_single, case_corners, case_sparse, case_evict]
+         case_single, case_corners, case_sparse, case_evict, case_merged, case_restart,
+         case_merged_workload, case_inside_256, case_inside_2, case_inside_1, case_twice,
+         case_reconfig, case_reconfig_next]
 
 
 # VECTOR FILES
@@ -676,8 +865,11 @@ smoothing pass (4,096/W cycles) after that closing beat, so a few idle cycles be
 are harmless, and other beats may be spread out by idle cycles at will. Accepted replays
 follow each other in the order in which their frames were accumulated. A source frame without a
 first marker opens no engine frame, so its replay is left out of the lookup file to keep the
-later replays aligned. The expected flag beats do not depend on when beats are offered.
-Tags count the beats of the lookup stream from zero, modulo 2^16.
+later replays aligned. Where a pair with acc_first closes an open frame, the lookup file replays
+the source frames as the frame buffer stores them. reconfig_next continues the stream of reconfig
+with first pending set, so that its first pair opens a frame without acc_first. The expected flag
+beats do not depend on when beats are offered. Tags count the beats of the lookup stream from
+zero, modulo 2^16.
 """
 
 
@@ -723,7 +915,7 @@ def main(names):
     rows = []
     for build in builders:
         case = build()
-        result = model.run_case(case.config, case.acc, case.lkp)
+        result = model.run_case(case.config, case.acc, case.lkp, case.first_pending)
         write_case(case, result)
         print(summary(case, result))
         rows.append((case.name, len(result.frames), frame_sizes(result), case.config.frame_pairs,
diff --git a/model/kde_model.py b/model/kde_model.py
index 5ca6ac4..471db6b 100644
--- a/model/kde_model.py
+++ b/model/kde_model.py
@@ -332,36 +332,72 @@ class AccumulateResult:
     discarded: list         # pair indices dropped outside a frame
     open_frame: list        # pairs of a frame still open at the end of the stream
     errors: int
+    first_pending: bool = False     # state after the last pair (release 1.5)
 
     @property
     def closes(self):
-        """Pairs that closed a frame, by acc_last or by count."""
+        """Pairs that closed a frame, by acc_last, by acc_first inside the frame or by count."""
         return [pairs[-1] for pairs in self.frames]
 
 
-def accumulate_protocol(first, last, frame_pairs):
-    frames = []
-    discarded = []
-    errors = 0
-    current = None
-    for index in range(len(first)):
-        if current is None:
-            if not first[index]:
-                discarded.append(index)
-                errors |= ERROR_ACC_DISCARD
-                continue
-            current = [index]
+class FrameControl:
+    """Frame state of the accumulate stream, one transferred pair at a time.
+
+    From release 1.5 a pair with acc_first inside an open frame closes that frame as its last
+    pair and sets first pending, which makes the next transferred pair open a frame whether or
+    not it carries acc_first. CTRL.enable does not appear here: it only holds pairs back with
+    acc_ready, and first pending is kept while it is 0."""
+
+    def __init__(self, frame_pairs, first_pending=False):
+        self.frame_pairs = frame_pairs
+        self.first_pending = first_pending
+        self.current = None
+        self.frames = []
+        self.discarded = []
+        self.errors = 0
+
+    def transfer(self, index, first, last):
+        if self.current is None:
+            if not (first or self.first_pending):
+                self.discarded.append(index)
+                self.errors |= ERROR_ACC_DISCARD
+                return
+            self.current = [index]
+            self.first_pending = False
+        elif first:
+            self.errors |= ERROR_ACC_LENGTH
+            self.current.append(index)
+            self.close()
+            self.first_pending = True
+            return
         else:
-            if first[index]:
-                errors |= ERROR_ACC_LENGTH
-            current.append(index)
-        full = len(current) == frame_pairs
-        if last[index] or full:
-            if bool(last[index]) != full:
-                errors |= ERROR_ACC_LENGTH
-            frames.append(current)
-            current = None
-    return AccumulateResult(frames, discarded, current or [], errors)
+            self.current.append(index)
+        full = len(self.current) == self.frame_pairs
+        if last or full:
+            if bool(last) != full:
+                self.errors |= ERROR_ACC_LENGTH
+            self.close()
+
+    def close(self):
+        self.frames.append(self.current)
+        self.current = None
+
+    def core_reset(self):
+        """The frame that is open, first pending and the sticky errors are lost."""
+        self.current = None
+        self.first_pending = False
+        self.errors = 0
+
+    def result(self):
+        return AccumulateResult(self.frames, self.discarded, self.current or [], self.errors,
+                                self.first_pending)
+
+
+def accumulate_protocol(first, last, frame_pairs, first_pending=False):
+    control = FrameControl(frame_pairs, first_pending)
+    for index in range(len(first)):
+        control.transfer(index, first[index], last[index])
+    return control.result()
 
 
 @dataclasses.dataclass
@@ -459,9 +495,10 @@ class CaseResult:
         return frames_value(len(self.accumulate.closes), len(self.lookup.ends))
 
 
-def run_case(config, acc, lkp):
+def run_case(config, acc, lkp, first_pending=False):
+    """first_pending: the case continues a stream whose last pair closed a frame at acc_first."""
     config.check()
-    acc_result = accumulate_protocol(acc.first, acc.last, config.frame_pairs)
+    acc_result = accumulate_protocol(acc.first, acc.last, config.frame_pairs, first_pending)
     lkp_result = lookup_protocol(lkp.first, lkp.last, lkp.gate, config.frame_pairs)
 
     acc_bins = pixel_bins(acc.test, acc.ref, acc.seg, config)
@@ -497,9 +534,9 @@ def run_case(config, acc, lkp):
     return CaseResult(config, acc_result, lkp_result, frames, flag_beats)
 
 
-def expected_error(config, acc, lkp):
+def expected_error(config, acc, lkp, first_pending=False):
     """ERROR register value (sticky bits) after a case has run in full."""
-    acc_result = accumulate_protocol(acc.first, acc.last, config.frame_pairs)
+    acc_result = accumulate_protocol(acc.first, acc.last, config.frame_pairs, first_pending)
     lkp_result = lookup_protocol(lkp.first, lkp.last, lkp.gate, config.frame_pairs)
     return acc_result.errors | lkp_result.errors
 
diff --git a/model/test_kde_model.py b/model/test_kde_model.py
index 39fc16b..d273e5e 100644
--- a/model/test_kde_model.py
+++ b/model/test_kde_model.py
@@ -304,7 +304,7 @@ class AccumulateProtocolTest(unittest.TestCase):
 
     def test_first_inside_and_missing_first(self):
         result = model.accumulate_protocol([0, 0, 1, 0, 1, 0], [0, 1, 0, 0, 0, 1], 4)
-        self.assertEqual(result.frames, [[2, 3, 4, 5]])
+        self.assertEqual(result.frames, [[2, 3, 4], [5]])
         self.assertEqual(result.discarded, [0, 1])
         self.assertEqual(result.errors, model.ERROR_ACC_LENGTH | model.ERROR_ACC_DISCARD)
 
@@ -367,8 +367,9 @@ class CaseTest(unittest.TestCase):
 
 def source_frames(sizes, cut=None, keep=0):
     """Markers of back-to-back source frames of the given sizes. Source frame cut keeps only its
-    first keep pairs and loses its acc_last. Returns first, last and the index of the last pair
-    offered from each source frame, where the frame buffer counts it."""
+    first keep pairs and loses its acc_last. Returns first, last and the index of the pair at which
+    the frame buffer counts each source frame: its last pair, or for the cut frame the first pair
+    of the next frame."""
     first = []
     last = []
     ends = []
@@ -377,7 +378,7 @@ def source_frames(sizes, cut=None, keep=0):
             size = keep
         first += [1] + [0] * (size - 1)
         last += [0] * (size - 1) + [0 if number == cut else 1]
-        ends.append(len(first) - 1)
+        ends.append(len(first) if number == cut else len(first) - 1)
     return first, last, ends
 
 
@@ -468,7 +469,7 @@ class FramesTest(unittest.TestCase):
         self.assertEqual(model.accumulate_protocol([1, 0, 0, 0, 0, 0, 1, 0], [0] * 7 + [1], 4).closes,
                          [3, 7])
         self.assertEqual(model.accumulate_protocol([1, 0, 0, 0], [0, 1, 0, 1], 4).closes, [1])
-        self.assertEqual(model.accumulate_protocol([0, 1, 1, 0], [1, 0, 0, 0], 4).closes, [])
+        self.assertEqual(model.accumulate_protocol([0, 1, 1, 0], [1, 0, 0, 0], 4).closes, [2])
         self.assertEqual(model.accumulate_protocol([1, 1], [0, 0], 1).closes, [0, 1])
 
     def test_dropped_replay_not_counted(self):
@@ -488,7 +489,7 @@ class FramesTest(unittest.TestCase):
 
     def test_cases(self):
         self.assertEqual(model.run_case(*self.parts(gen_cases.case_markers())).frames_register,
-                         0x00070007)
+                         0x00080008)
         self.assertEqual(model.run_case(*self.parts(gen_cases.case_replay())).frames_register,
                          0x00050005)
         self.assertEqual(model.run_case(*self.parts(gen_cases.case_single())).frames_register,
@@ -505,16 +506,16 @@ class FramesTest(unittest.TestCase):
             closed = sum(1 for c in closes if c <= end)
             self.assertEqual(alignment_difference(buffer_frames, model.frames_value(closed, 0)), 0)
 
-    def test_merged_frame_leaves_one_behind(self):
+    def test_merged_frame_stays_aligned(self):
         first, last, ends = source_frames([16] * 8, cut=2, keep=12)
         result = model.accumulate_protocol(first, last, 16)
-        self.assertEqual(result.errors, model.ERROR_ACC_LENGTH | model.ERROR_ACC_DISCARD)
-        self.assertEqual(len(result.frames), 7)
+        self.assertEqual(result.errors, model.ERROR_ACC_LENGTH)
+        self.assertEqual(len(result.frames), 8)
         differences = []
         for buffer_frames, end in enumerate(ends, 1):
             closed = sum(1 for c in result.closes if c <= end)
             differences.append(alignment_difference(buffer_frames, model.frames_value(closed, 0)))
-        self.assertEqual(differences, [0, 0, 1, 1, 1, 1, 1, 1])
+        self.assertEqual(differences, [0] * 8)
 
     def test_core_reset_alone_leaves_a_difference(self):
         first, last, ends = source_frames([16] * 8)
@@ -529,6 +530,189 @@ class FramesTest(unittest.TestCase):
         self.assertEqual(differences, [6, 6, 6])
 
 
+def joined(*layout):
+    """Markers of back-to-back source frames, each given as (pairs, markers) of frame_markers."""
+    first = []
+    last = []
+    for size, frame in layout:
+        frame_first, frame_last = gen_cases.frame_markers(size, **frame)
+        first += frame_first
+        last += frame_last
+    return first, last
+
+
+def buffer_counts(first, last):
+    """Pairs at which the frame buffer counts a stored frame: at acc_last, and at acc_first while
+    a frame that it opened has not seen acc_last."""
+    counts = []
+    opened = False
+    for index in range(len(first)):
+        if first[index] and opened:
+            counts.append(index)
+        if last[index]:
+            counts.append(index)
+        if first[index] or last[index]:
+            opened = not last[index]
+    return counts
+
+
+def differences(first, last, frame_pairs):
+    """D after every pair, frame buffer count less frames closed, as a signed number."""
+    buffered = buffer_counts(first, last)
+    closes = model.accumulate_protocol(first, last, frame_pairs).closes
+    return [sum(1 for c in buffered if c <= index) - sum(1 for c in closes if c <= index)
+            for index in range(len(first))]
+
+
+class FirstPendingTest(unittest.TestCase):
+    def test_first_at_second_pair(self):
+        first, last = joined((4, {}), (1, {"last_at": ()}), (4, {}))
+        result = model.accumulate_protocol(first, last, 4)
+        self.assertEqual(result.frames, [[0, 1, 2, 3], [4, 5], [6, 7, 8]])
+        self.assertEqual(result.discarded, [])
+        self.assertEqual(result.errors, model.ERROR_ACC_LENGTH)
+        self.assertFalse(result.first_pending)
+        self.assertEqual(set(differences(first, last, 4)), {0})
+
+    def test_first_in_the_middle(self):
+        first, last = joined((8, {"first_at": (0, 3)}), (8, {}))
+        result = model.accumulate_protocol(first, last, 8)
+        self.assertEqual(result.frames, [[0, 1, 2, 3], [4, 5, 6, 7], list(range(8, 16))])
+        self.assertEqual(result.errors, model.ERROR_ACC_LENGTH)
+        self.assertEqual(set(differences(first, last, 8)), {0})
+
+    def test_first_at_the_count(self):
+        first, last = joined((256, {}), (255, {"last_at": ()}), (256, {}), (256, {}))
+        result = model.accumulate_protocol(first, last, 256)
+        self.assertEqual([len(f) for f in result.frames], [256, 256, 255, 256])
+        self.assertEqual(result.frames[1][-1], 511)
+        self.assertEqual(result.discarded, [])
+        self.assertEqual(set(differences(first, last, 256)), {0})
+
+    def test_frame_pairs_two(self):
+        first, last = joined((2, {}), (1, {"last_at": ()}), (2, {}), (3, {"first_at": (0, 1)}),
+                             (2, {}))
+        result = model.accumulate_protocol(first, last, 2)
+        self.assertEqual(result.frames, [[0, 1], [2, 3], [4], [5, 6], [7], [8, 9]])
+        self.assertEqual(result.errors, model.ERROR_ACC_LENGTH)
+        self.assertEqual(set(differences(first, last, 2)), {0})
+
+    def test_frame_pairs_one(self):
+        # A frame of one pair is closed before the next pair comes, so no acc_first is ever
+        # inside an open frame and first pending never sets
+        first, last = joined((1, {}), (3, {"first_at": (0, 1)}), (2, {"last_at": ()}), (1, {}))
+        control = model.FrameControl(1)
+        for index in range(len(first)):
+            control.transfer(index, first[index], last[index])
+            self.assertFalse(control.first_pending)
+        result = control.result()
+        self.assertEqual(result.frames, [[0], [1], [2], [4], [6]])
+        self.assertEqual(result.discarded, [3, 5])
+        self.assertEqual(set(differences(first, last, 1)), {0, -1})
+        self.assertEqual(differences(first, last, 1)[-1], 0)
+
+    def test_pending_pair_is_not_discarded(self):
+        control = model.FrameControl(16)
+        for index, (first, last) in enumerate([(1, 0), (0, 0), (1, 0)]):
+            control.transfer(index, first, last)
+        self.assertTrue(control.first_pending)
+        self.assertIsNone(control.current)
+        control.transfer(3, 0, 0)
+        self.assertFalse(control.first_pending)
+        self.assertEqual(control.current, [3])
+        self.assertEqual(control.discarded, [])
+        self.assertEqual(control.errors, model.ERROR_ACC_LENGTH)
+
+    def test_first_and_last_on_one_pair(self):
+        # The pair closes the frame and sets first pending. The frame buffer counts a frame of one
+        # pair there as well, so D is left at 1.
+        first, last = joined((2, {"first_at": (0, 1), "last_at": (1,)}), (4, {}))
+        control = model.FrameControl(4)
+        control.transfer(0, first[0], last[0])
+        control.transfer(1, first[1], last[1])
+        self.assertTrue(control.first_pending)
+        result = model.accumulate_protocol(first, last, 4)
+        self.assertEqual(result.frames, [[0, 1], [2, 3, 4, 5]])
+        self.assertEqual(result.errors, model.ERROR_ACC_LENGTH)
+        self.assertEqual(buffer_counts(first, last), [1, 1, 5])
+        self.assertEqual(differences(first, last, 4)[-1], 1)
+
+    def test_two_in_a_row(self):
+        first, last = joined((8, {}), (8, {"first_at": (0, 3, 4)}), (8, {}))
+        result = model.accumulate_protocol(first, last, 8)
+        self.assertEqual(result.frames, [list(range(8)), [8, 9, 10, 11], [12, 13, 14, 15],
+                                         list(range(16, 24))])
+        self.assertEqual(differences(first, last, 8)[-1], 1)
+
+    def test_mid_traffic(self):
+        first, last, ends = source_frames([16384] * 4, cut=1, keep=12384)
+        result = model.accumulate_protocol(first, last, 16384)
+        self.assertEqual([len(f) for f in result.frames], [16384, 12385, 16383, 16384])
+        self.assertEqual([c for c in result.closes], ends)
+        self.assertEqual(set(differences(first, last, 16384)), {0})
+
+    def test_reconfiguration(self):
+        head = gen_cases.case_reconfig()
+        tail = gen_cases.case_reconfig_next()
+        first_part = model.run_case(head.config, head.acc, head.lkp)
+        self.assertTrue(first_part.accumulate.first_pending)
+        self.assertEqual([len(f) for f in first_part.accumulate.frames], [256, 256, 151])
+        self.assertTrue(tail.first_pending)
+        second_part = model.run_case(tail.config, tail.acc, tail.lkp, tail.first_pending)
+        self.assertEqual([len(f) for f in second_part.accumulate.frames], [255, 256, 256])
+        self.assertEqual(second_part.accumulate.discarded, [])
+        self.assertEqual(len(second_part.flags), 768)
+        self.assertEqual(sum(first_part.frames[2].seg_pixels), 302)
+        self.assertEqual(sum(second_part.frames[0].seg_pixels), 510)
+
+    def test_core_reset_clears_pending(self):
+        control = model.FrameControl(16)
+        for index, (first, last) in enumerate([(1, 0), (0, 0), (1, 0)]):
+            control.transfer(index, first, last)
+        self.assertTrue(control.first_pending)
+        control.core_reset()
+        control.transfer(3, 0, 0)
+        control.transfer(4, 1, 0)
+        result = control.result()
+        self.assertEqual(result.frames, [[0, 1, 2]])
+        self.assertEqual(result.discarded, [3])
+        self.assertEqual(result.open_frame, [4])
+        self.assertEqual(result.errors, model.ERROR_ACC_DISCARD)
+
+    def test_merged_case(self):
+        case = gen_cases.case_merged()
+        result = model.run_case(case.config, case.acc, case.lkp)
+        self.assertEqual([len(f) for f in result.accumulate.frames], [256, 201, 255, 256, 256, 256])
+        self.assertEqual([len(r.beats) for r in result.lookup.accepted], [256, 200, 256, 256, 256, 256])
+        self.assertEqual(sum(result.frames[1].seg_pixels), 402)
+        self.assertEqual(sum(result.frames[2].seg_pixels), 510)
+        self.assertEqual(result.frames_register, 0x00060006)
+        self.assertEqual(result.errors, model.ERROR_ACC_LENGTH | model.ERROR_LKP_LENGTH)
+
+    def test_markers_case(self):
+        case = gen_cases.case_markers()
+        result = model.run_case(case.config, case.acc, case.lkp)
+        sizes = [len(f) for f in result.accumulate.frames]
+        self.assertEqual(sizes, [256, 256, 256, 100, 51, 205, 1, 256])
+        replays = [len(r.beats) for r in result.lookup.accepted]
+        self.assertEqual(replays[4:6], [50, 206])
+
+    def test_inside_256_case(self):
+        case = gen_cases.case_inside_256()
+        result = model.run_case(case.config, case.acc, case.lkp)
+        self.assertEqual([len(f) for f in result.accumulate.frames],
+                         [16, 256, 2, 255, 129, 127, 256, 255, 256])
+        self.assertEqual(len(gen_cases.stored_frames(case.acc)), 9)
+        self.assertEqual(set(differences(case.acc.first, case.acc.last, 256)), {0})
+
+    def test_twice_case(self):
+        case = gen_cases.case_twice()
+        result = model.run_case(case.config, case.acc, case.lkp)
+        self.assertEqual(len(result.frames), 5)
+        self.assertEqual(len(gen_cases.stored_frames(case.acc)), 6)
+        self.assertEqual(differences(case.acc.first, case.acc.last, 256)[-1], 1)
+
+
 class VectorTest(unittest.TestCase):
     def test_word_layout(self):
         lkp = stream([1], [0], gate=[1], seg=5)
@@ -569,6 +753,7 @@ class ScalarReferenceTest(unittest.TestCase):
 
     def check(self, case):
         config = case.config
+        pending = case.first_pending
         frame_pairs = config.frame_pairs
         bins = [[self.pixel_bin(config, [int(v) for v in case.acc.test[i, p]],
                                 [int(v) for v in case.acc.ref[i, p]], int(case.acc.seg[i, p]))
@@ -578,9 +763,16 @@ class ScalarReferenceTest(unittest.TestCase):
         current = None
         for i in range(len(case.acc)):
             if current is None:
-                if not case.acc.first[i]:
+                if not (case.acc.first[i] or pending):
                     continue
                 current = []
+                pending = False
+            elif case.acc.first[i]:
+                current.append(i)
+                frames.append(current)
+                current = None
+                pending = True
+                continue
             current.append(i)
             if case.acc.last[i] or len(current) == frame_pairs:
                 frames.append(current)
@@ -634,7 +826,7 @@ class ScalarReferenceTest(unittest.TestCase):
             if closing:
                 active = None
 
-        result = model.run_case(config, case.acc, case.lkp)
+        result = model.run_case(config, case.acc, case.lkp, case.first_pending)
         self.assertEqual(len(result.flags), len(expected))
         for index, (beat, tag, first, last) in enumerate(expected):
             self.assertEqual([(int(result.flags.flag[index, p]), int(result.flags.code[index, p]))
@@ -654,6 +846,13 @@ class ScalarReferenceTest(unittest.TestCase):
     def test_corners(self):
         self.check(gen_cases.case_corners())
 
+    def test_alignment_cases(self):
+        for build in (gen_cases.case_merged, gen_cases.case_restart, gen_cases.case_inside_256,
+                      gen_cases.case_inside_2, gen_cases.case_inside_1, gen_cases.case_twice,
+                      gen_cases.case_reconfig, gen_cases.case_reconfig_next):
+            with self.subTest(case=build.__name__):
+                self.check(build())
+
 
 class CaseFileTest(unittest.TestCase):
     """Runs the model again on the stimulus read back from the committed vectors."""
@@ -673,14 +872,15 @@ class CaseFileTest(unittest.TestCase):
                 config = gen_cases.config_from_writes(gen_cases.read_hex(f"{base}.config.hex"))
                 acc = gen_cases.stream_from_words(gen_cases.read_hex(f"{base}.acc.hex"))
                 lkp = gen_cases.stream_from_words(gen_cases.read_hex(f"{base}.lkp.hex"))
-                result = model.run_case(config, acc, lkp)
+                first_pending = name in gen_cases.PENDING_AT_START
+                result = model.run_case(config, acc, lkp, first_pending)
                 flags = [gen_cases.flag_word(result.flags, i) for i in range(len(result.flags))]
                 self.assertSameLines(flags, gen_cases.read_hex(f"{base}.expect.hex"))
                 frames = [gen_cases.frame_word(frame) for frame in result.frames]
                 self.assertSameLines(frames, gen_cases.read_hex(f"{base}.frames.hex"))
                 status = (result.dropped << 16) | result.errors
                 self.assertEqual([status], gen_cases.read_hex(f"{base}.status.hex"))
-                self.assertEqual(status & 0x1F, model.expected_error(config, acc, lkp))
+                self.assertEqual(status & 0x1F, model.expected_error(config, acc, lkp, first_pending))
                 self.assertEqual(config.register_writes(),
                                  [(w >> 32, w & 0xFFFFFFFF)
                                   for w in gen_cases.read_hex(f"{base}.config.hex")])
