--- a/model/ccr_model.py
+++ b/model/ccr_model.py
@@ -22,6 +22,13 @@
 channels of the last cycle. zone_accept() and neighbor_counts() evaluate one zone for one
 cycle in plain Python, and split_dump() unpacks a frame's beats.
 
+Frame.partial holds PARTIAL, status bits [24:21]: quadrant q was outside RUN in some cycle
+from the frame's first accumulating step until the cycle before its dump slot opens. Slot 0
+opens SLOT0_OPEN cycles after the frame end. The later slots open when the stream lets the
+dump engine reach beat 512q, which the model does not follow, so the caller names the cycle
+with step(slots=...). Slots still unopened when the next frame starts close there.
+PartialFlags is the same rule on its own, stepped with run, the start and the openings.
+
 Interrupts holds IRQ_STATUS, IRQ_ENABLE and irq on the hclk side, and clock() is one hclk
 cycle. Its states are the quadrant states (RUN, STOP, RESET, CLEAR) of a status snapshot
 that arrives in that cycle, and bus_reset holds the registers' synchronized hresetn.
@@ -44,7 +51,10 @@
 BIN_MAX = 0xFFFF
 COUNTER_MASK = 0xFFFFFFFF
 DATA_BEATS = 2048
+SLOT_BEATS = 512
 OVERRUN_BIT = 20
+PARTIAL_BIT = 21
+SLOT0_OPEN = 15  # first cycle of the dump's slot 0, counted from the frame end
 
 # SPAD PAIRS
 PAIRS = (
@@ -109,11 +119,40 @@
         "number": status & 0xFFFF,
         "flags": (status >> 16) & 0xF,
         "overrun": (status >> OVERRUN_BIT) & 1,
-        "upper": status >> (OVERRUN_BIT + 1),
+        "partial": (status >> PARTIAL_BIT) & 0xF,
+        "upper": status >> (PARTIAL_BIT + 4),
     }
     return hist, fields
 
 
+class PartialFlags:
+    """PARTIAL of one frame at a time, one step() a cycle.
+
+    start marks the frame's first accumulating step, whose state gates the quadrants' first
+    accumulating cycle, and opening lists the quadrants whose slot opens in this cycle. The
+    state in the opening cycle itself is not counted.
+    """
+
+    def __init__(self):
+        self.flags = 0
+        self.watching = 0
+
+    def step(self, run, start=False, opening=()):
+        if start:
+            self.flags = 0
+            self.watching = (1 << QUADRANTS) - 1
+        for quadrant in opening:
+            self.watching &= ~(1 << quadrant)
+        for quadrant in range(QUADRANTS):
+            if self.watching >> quadrant & 1 and not run[quadrant]:
+                self.flags |= 1 << quadrant
+        return self.flags
+
+    @property
+    def settled(self):
+        return self.watching == 0
+
+
 @dataclasses.dataclass
 class Config:
     enable: int = 0
@@ -163,6 +202,10 @@
     drops: list = None
     levels: list = None
     overrun: bool = False
+    start: int = None
+    end: int = None
+    partial: int = 0
+    slots: list = dataclasses.field(default_factory=lambda: [None] * QUADRANTS)
 
 
 class CcrModel:
@@ -211,6 +254,10 @@
         self._gap_over = False
         self._apply(self._active)
 
+        # PARTIAL
+        self._partial = PartialFlags()
+        self._partial_frame = None
+
         self.frames = []
         self.overrun = False
         self.accepted = np.zeros(CHANNELS, dtype=bool)
@@ -265,7 +312,7 @@
         return (self._drops & COUNTER_MASK).tolist()
 
     # CYCLE
-    def step(self, ev_valid, ev_time, code_start, run, dump_done=True):
+    def step(self, ev_valid, ev_time, code_start, run, dump_done=True, slots=()):
         code_start = bool(code_start)
         run = tuple(bool(state) for state in run)
         if len(run) != QUADRANTS:
@@ -284,8 +331,10 @@
         self._run = run
         missing = {quadrant for quadrant in range(QUADRANTS) if not run[quadrant]}
 
+        idle_before = self._state != "acc"
         accumulate = self._sequence(code_start, dump_done, run)
         self._track(accumulate, missing, dump_done)
+        self._track_partial(run, idle_before and accumulate, slots)
 
         # queue pop
         occupancy = self._occupancy
@@ -347,6 +396,31 @@
         self._singles[zones] = 0
         self._drops[zones] = 0
 
+    def _track_partial(self, run, start, slots):
+        frame = self._partial_frame
+        if start:
+            if frame is not None:
+                self._settle_partial(frame)
+            frame = self._partial_frame = self._frame
+            frame.start = self.cycle
+        if frame is None:
+            return
+        opening = set(slots)
+        if frame.end is not None and self.cycle == frame.end + SLOT0_OPEN:
+            opening.add(0)
+        opening = {q for q in opening if frame.end is not None and frame.slots[q] is None}
+        for quadrant in opening:
+            frame.slots[quadrant] = self.cycle
+        frame.partial = self._partial.step(run, start, opening)
+        if self._partial.settled:
+            self._settle_partial(frame)
+
+    def _settle_partial(self, frame):
+        frame.partial = self._partial.flags
+        if frame.beats is not None:
+            frame.beats[DATA_BEATS] |= frame.partial << PARTIAL_BIT
+        self._partial_frame = None
+
     def _track(self, accumulate, missing, dump_done):
         if accumulate:
             self._frame.out_of_run |= missing
@@ -474,6 +548,7 @@
             self._choice = [(config.rate_w[level], config.rate_k[level]) for level in frame.levels]
 
         self._hist[:] = 0
+        frame.end = self.cycle
         self.frames.append(frame)
         self._frame = None
         self._keep_frame = frame
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,13 +1,15 @@
 #!/usr/bin/env python3
+import os
 import random
 import sys
 from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
 
+import model.ccr_model as ccr_model  # noqa: E402
 from model.ccr_model import (  # noqa: E402
     CLEAR, FRAME_DONE, OVERRUN, PAIRS, RESET, RESTART_DONE, RUN, STOP, CcrModel, Config,
-    Interrupts, neighbor_counts, neighbors, split_dump, zone_accept,
+    Interrupts, PartialFlags, neighbor_counts, neighbors, split_dump, zone_accept,
 )
 
 ALL_RUN = (True, True, True, True)
@@ -36,9 +38,9 @@
     return {8 * zone + spad: value for spad, value in times.items()}
 
 
-def cycle(model, times=None, code_start=0, run=ALL_RUN, dump_done=True):
+def cycle(model, times=None, code_start=0, run=ALL_RUN, dump_done=True, slots=()):
     valid, time = events(times or {})
-    model.step(valid, time, code_start, run, dump_done)
+    model.step(valid, time, code_start, run, dump_done, slots)
     return {int(channel) for channel in model.accepted.nonzero()[0]}
 
 
@@ -265,7 +267,7 @@
     check("frame starts", len(cycle(model, zone_events(0, all_spads(0)), code_start=1)) == 8)
     cycle(model, code_start=1)
     check("next frame number", split_dump(model.frames[1].beats)[1] == {
-        "number": 1, "flags": 0, "overrun": 0, "upper": 0})
+        "number": 1, "flags": 0, "overrun": 0, "partial": 0, "upper": 0})
 
 
 def test_enable_cleared():
@@ -408,6 +410,202 @@
         check("k field range", True)
 
 
+# PARTIAL
+# Frame 0 starts at step 0 and ends at step 16 with code starts every 8 steps, so slot 0 opens
+# at step 31. Slots 1 to 3 open at steps 116, 216 and 316 unless a test gives others, and
+# frame 1 starts at step 336.
+FRAME1 = 336
+SLOTS = {116: (1,), 216: (2,), 316: (3,)}
+
+
+def outside(spans):
+    """run at each step, from a list of (quadrant, first, last) steps outside RUN"""
+    def run(step):
+        return tuple(not any(q == quadrant and first <= step <= last for q, first, last in spans)
+                     for quadrant in range(4))
+    return run
+
+
+def partial_frames(spans=(), slots=None, steps=FRAME1 + 40, est_en=0, done=None):
+    model = CcrModel()
+    model.commit(Config(enable=1, est_en=est_en, frame_codes=2, gap_codes=40,
+                        rate_thr=[0, 0, 0]))
+    run = outside(spans)
+    slots = SLOTS if slots is None else slots
+    for step in range(steps):
+        dump_done = True if done is None else done(step)
+        cycle(model, code_start=step % 8 == 0, run=run(step), dump_done=dump_done,
+              slots=slots.get(step, ()))
+    return model
+
+
+def partial_of(spans=(), frame=0, **options):
+    return partial_frames(spans, **options).frames[frame].partial
+
+
+def test_partial_frame_edges():
+    check("all in RUN", partial_of() == 0)
+    check("outside RUN in the first accumulating step", partial_of([(2, 0, 0)]) == 0b0100)
+    check("back in RUN at the next frame start", partial_of([(2, 200, FRAME1 - 1)], frame=1) == 0)
+    check("restart across the next frame start", partial_of([(2, 200, FRAME1)], frame=1) == 0b0100)
+    check("STOP in the last accumulating step", partial_of([(1, 15, 1000)]) == 0b0010)
+    check("STOP in the first gap step", partial_of([(0, 16, 1000)]) & 1 == 1)
+    frame = partial_frames([(0, 2, 3)]).frames[0]
+    check("frame steps", (frame.start, frame.end) == (0, 16), (frame.start, frame.end))
+
+
+def test_partial_slot_edges():
+    check("slot 0, a cycle before it opens", partial_of([(0, 30, 169)]) == 0b0001)
+    check("slot 0, in the cycle it opens", partial_of([(0, 31, 170)]) == 0)
+    check("slot 1, a cycle before it opens", partial_of([(1, 115, 254)]) == 0b0010)
+    check("slot 1, in the cycle it opens", partial_of([(1, 116, 255)]) == 0)
+    check("slot 3, after it opens", partial_of([(3, 316, 330)]) == 0)
+    frame = partial_frames().frames[0]
+    check("slots opened", frame.slots == [31, 116, 216, 316], frame.slots)
+
+
+def test_partial_restart_in_gap():
+    # CLEAR done before the slot opens: zeros in the slot, and PARTIAL now says why
+    spans = [(2, 60, 198), (3, 150, 288)]
+    model = partial_frames(spans)
+    check("restart in the gap before its slot", model.frames[0].partial == 0b1100)
+    check("and the next frame clear again", model.frames[1].partial == 0)
+    check("restart between its slot and the next frame", partial_of([(3, 317, FRAME1 - 1)]) == 0)
+    check("never the next frame's", partial_of([(1, FRAME1, FRAME1 + 20)]) == 0)
+    check("two quadrants at once", partial_of([(1, 20, 158), (2, 20, 158)]) == 0b0110)
+
+
+def test_partial_status_beat():
+    model = partial_frames([(0, 5, 144), (3, 250, 300)])
+    _, status = split_dump(model.frames[0].beats)
+    check("PARTIAL in status bits 24:21", status["partial"] == 0b1001 and status["upper"] == 0,
+          status)
+    check("status beat", model.frames[0].beats[2048] == 0b1001 << 21 | 0b0001 << 16)
+    check("estimator on", partial_frames([(0, 5, 144), (3, 250, 300)], est_en=1).frames[0].partial
+          == 0b1001)
+
+
+def test_partial_overrun_wait():
+    # The dump of frame 0 is done only at step 400, so frame 1 waits for the code start at 400.
+    # A restart of u_quad0 in the wait, after its slot, is in neither frame.
+    model = partial_frames([(0, 340, 390)], steps=460, done=lambda step: step >= 400)
+    check("overrun", model.frames[0].overrun and model.frames[1].start == 400,
+          (model.frames[0].overrun, model.frames[1].start))
+    check("restart in the wait after the slot", [f.partial for f in model.frames[:2]] == [0, 0])
+    model = partial_frames([(0, 340, 400)], steps=460, done=lambda step: step >= 400)
+    check("restart across the late frame start", model.frames[1].partial == 0b0001)
+
+
+def test_partial_unopened_slots():
+    # without the later openings the watch runs to the next frame start
+    model = partial_frames([(1, 320, 330)], slots={})
+    check("unopened slot closes at the next start", model.frames[0].partial == 0b0010)
+    check("slot 0 opens by itself", model.frames[0].slots == [31, None, None, None])
+
+
+def reference_partial(run, start, slots):
+    return sum(1 << q for q in range(4)
+               if any(not run[step][q] for step in range(start, slots[q])))
+
+
+def test_partial_random():
+    generator = random.Random(23)
+    good = True
+    for _ in range(300):
+        length = 80
+        run = [tuple(generator.random() > 0.03 for _ in range(4)) for _ in range(length)]
+        start = generator.randrange(length // 2)
+        slots = [generator.randrange(start, length) for _ in range(4)]
+        flags = PartialFlags()
+        for step in range(length):
+            opening = [q for q in range(4) if slots[q] == step]
+            flags.step(run[step], start=step == start, opening=opening)
+        good &= flags.flags == reference_partial(run, start, slots)
+    check("PARTIAL against the rule, random", good)
+
+
+PARTIAL_TESTS = (test_partial_frame_edges, test_partial_slot_edges, test_partial_restart_in_gap,
+                 test_partial_status_beat, test_partial_overrun_wait,
+                 test_partial_unopened_slots, test_partial_random)
+
+
+# WRONG MODELS
+# Each fault below must make the PARTIAL tests fail, or they could not tell it from the rule.
+def slot_open_counted(self, run, start=False, opening=()):
+    if start:
+        self.flags = 0
+        self.watching = 0xF
+    for quadrant in range(4):
+        if self.watching >> quadrant & 1 and not run[quadrant]:
+            self.flags |= 1 << quadrant
+    for quadrant in opening:
+        self.watching &= ~(1 << quadrant)
+    return self.flags
+
+
+def start_step_missed(self, run, start=False, opening=()):
+    flags = PARTIAL_STEP(self, run, False, opening)
+    if start:
+        self.flags = 0
+        self.watching = 0xF
+    return flags if not start else 0
+
+
+def cleared_at_opening(self, run, start=False, opening=()):
+    flags = PARTIAL_STEP(self, run, start, opening)
+    for quadrant in opening:
+        self.flags &= ~(1 << quadrant)
+    return self.flags
+
+
+def one_flag(self, run, start=False, opening=()):
+    flags = PARTIAL_STEP(self, run, start, opening)
+    self.flags = 0xF if flags else 0
+    return self.flags
+
+
+PARTIAL_STEP = PartialFlags.step
+WRONG_MODELS = {
+    "state in the opening cycle counted": ("step", slot_open_counted),
+    "first accumulating step missed": ("step", start_step_missed),
+    "flag cleared when its slot opens": ("step", cleared_at_opening),
+    "one flag for all quadrants": ("step", one_flag),
+    "slot 0 a cycle late": ("SLOT0_OPEN", ccr_model.SLOT0_OPEN + 1),
+    "slot 0 a cycle early": ("SLOT0_OPEN", ccr_model.SLOT0_OPEN - 1),
+}
+
+
+def test_partial_wrong_models():
+    saved = dict(results)
+    for name, (attribute, value) in WRONG_MODELS.items():
+        owner = PartialFlags if attribute == "step" else ccr_model
+        original = getattr(owner, attribute)
+        setattr(owner, attribute, value)
+        before = results["failed"]
+        try:
+            for test in PARTIAL_TESTS:
+                try:
+                    with quiet():
+                        test()
+                except Exception:
+                    results["failed"] += 1
+        finally:
+            setattr(owner, attribute, original)
+        caught = results["failed"] > before
+        results.update(saved)
+        check(f"wrong model caught: {name}", caught)
+
+
+class quiet:
+    def __enter__(self):
+        self.stdout = sys.stdout
+        sys.stdout = open(os.devnull, "w")
+
+    def __exit__(self, *args):
+        sys.stdout.close()
+        sys.stdout = self.stdout
+
+
 # RESTART_DONE
 ALL_IN_RUN = (RUN,) * 4
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -11,7 +11,8 @@
 sys.path.insert(0, str(ROOT))
 
 from model.ccr_model import (  # noqa: E402
-    CLEAR, RESET, RESTART_DONE, RUN, STOP, CcrModel, Config, Interrupts,
+    CLEAR, RESET, RESTART_DONE, RUN, SLOT0_OPEN, SLOT_BEATS, STOP, CcrModel, Config, Interrupts,
+    PartialFlags,
 )
 
 MASK32 = 0xFFFFFFFF
@@ -63,6 +64,7 @@
 OP_HEADER = 0x0F
 OP_STOP_CLEAR = 0x10
 OP_RESTART_DONE = 0x11
+OP_EDGE = 0x12         # PARTIAL of a frame's quadrant as its next QCMD write decides it
 
 # RESTART_DONE OPERATIONS
 RD_COMMAND = 1        # QCMD with RESTART_DONE watched until the quadrants are through it
@@ -90,11 +92,25 @@
 PREFIX = 6       # flag set, beats equal the model up to a cut and zero after it
 PROBE = 7        # flag clear, the probe zone counts from its first cycle in RUN, the rest zero
 
+# FRAME WORD: [15:0] number, [16] overrun, [17] aborted by por_n, [18] figure frame, 3 bits of
+# class a quadrant from [20], [47:32] accumulating cycles, [49:48] probe zone, [53:50] PARTIAL,
+# [57:54] the quadrants whose PARTIAL the bounds leave open and [61:58] those of them that an
+# edge operation decides
+PARTIAL_SHIFT = 50
+OPEN_SHIFT = 54
+EDGE_SHIFT = 58
+
 # BENCH TIMING, in clk_core cycles
 COMMIT_DEADLINE = 30      # a commit write must have ended by then
 COMMIT_SETTLE = 56        # deadline, three hclk cycles of staging and the crossing
 RESTART_WINDOW = 300      # a restarted quadrant may be outside RUN this long after the request
 RESTART_CERTAIN = (40, 130)  # and is certainly outside RUN over this span
+# A QCMD operation on a free bus takes its quadrants out of RUN 22 to 24 cycles after its step,
+# by the phase of hclk, and a restart has them back in RUN 139 cycles later (STOP 2, RESET 7,
+# CLEAR 130). PARTIAL is judged on these bounds, the classes on the wider ones above.
+COMMAND_LEAVE = (22, 24)
+RESTART_OUT = 139
+SLOT_MARGIN = 4           # on the later slots' openings drawn from the stream
 STATUS_CYCLES = 64        # status read after frame end, for the keep rule
 DUMP_DONE = 2900          # a dump with ready held high has ended by then
 FIFO_AHEAD = (250, 262)   # beats the dump engine can be ahead of the stream
@@ -186,6 +202,27 @@
     end: int = None           # None while a stop is open
     certain_start: int = 0
     certain_end: int = None
+    leave: tuple = None       # first cycle outside RUN, earliest and latest, where known closer
+    back: tuple = None        # first cycle back in RUN, likewise
+    command: int = None       # step of the one timed QCMD that gives both
+
+    @property
+    def leave_bounds(self):
+        return self.leave or (self.start, self.certain_start)
+
+    @property
+    def back_bounds(self):
+        # None for a quadrant that stays stopped
+        if self.end is None:
+            return None
+        if self.back is not None:
+            return self.back
+        return (self.certain_end + 1, self.end + 1)
+
+    def outside(self, step, surely):
+        leave = self.leave_bounds[1 if surely else 0]
+        back = self.back_bounds
+        return leave <= step and (back is None or step < back[0 if surely else 1])
 
 
 @dataclasses.dataclass
@@ -361,6 +398,11 @@
         accumulating = False
         dump_done = DumpTracker(self, number, [(op.step, op.arg, op.data)
                                                for op in ops if op.code == OP_READY])
+        # PARTIAL with the quadrants out of RUN only where they surely are and the slots
+        # opening as early as they can, and out wherever they may be with the slots as late
+        surely, maybe = PartialFlags(), PartialFlags()
+        openings = {}
+        partial = []
 
         records = [Op(0, OP_EPOCH, number, epoch.seed)]
         by_step = {}
@@ -401,22 +443,37 @@
                 code_steps.append(step)
             valid, time = source.step(step)
             run = [self._running(windows[quadrant], step) for quadrant in range(4)]
+            run_surely = [self._running(windows[q], step, surely=True) for q in range(4)]
+            run_maybe = [self._running(windows[q], step, surely=False) for q in range(4)]
             before = len(model.frames)
             deciding = code_start and (model.state == "wait" or (
                 model.state == "gap" and model._codes + 1 >= max(model._active.gap_codes, 1)))
             done = dump_done.done(step, frame_ends, deciding)
             model.step(valid, time, code_start, run, done)
-            if model.accumulating and not accumulating:
+            started = model.accumulating and not accumulating
+            if started:
                 frame_starts.append(step)
+                if len(frame_starts) > 1:
+                    partial.append((surely.flags, maybe.flags))
             accumulating = model.accumulating
+            early, late = openings.get(step, ((), ()))
+            surely.step(run_surely, started, early)
+            maybe.step(run_maybe, started, late)
             if len(model.frames) > before:
                 frame_ends.append(step)
                 frames.append(model.frames[-1])
+                for quadrant in range(4):
+                    for index, at in enumerate(dump_done.slot_bounds(step, quadrant)):
+                        pair = openings.setdefault(at, ((), ()))
+                        pair = list(pair)
+                        pair[index] = pair[index] + (quadrant,)
+                        openings[at] = tuple(pair)
                 records.append(Op(step, OP_FRAME_END, len(self.frames) + len(frames) - 1))
 
+        if len(partial) < len(frame_starts):
+            partial.append((surely.flags, maybe.flags))
         self._check_commits(number, idle_commits, running_commits, code_steps, frame_starts)
         self._check_windows(number, windows, frame_starts, frame_ends, model, frames)
-        records.sort(key=lambda op: op.step)
 
         por_step = last.step if last.code == OP_POR else None
         for index, frame in enumerate(frames):
@@ -437,12 +494,25 @@
             for quadrant, kind in enumerate(classes):
                 word |= kind << (20 + 3 * quadrant)
             word |= min(accumulation, 0xFFFF) << 32
+            sure_flags, maybe_flags = partial[index]
+            for quadrant in range(4):
+                if (sure_flags ^ maybe_flags) >> quadrant & 1:
+                    edge = self._edge(windows[quadrant], start, dump_done.slot_bounds(end, quadrant))
+                    if edge is not None:
+                        command, outcomes = edge
+                        records.append(Op(command, OP_EDGE, len(self.frames),
+                                          quadrant | outcomes << 8))
+                        word |= 1 << (EDGE_SHIFT + quadrant)
+            word |= sure_flags << PARTIAL_SHIFT | (sure_flags ^ maybe_flags) << OPEN_SHIFT
             global_index = len(self.frames)
             self.frames.append(word)
-            self.notes.append((number, index, start, end, classes, frame.overrun, aborted))
+            self.notes.append((number, index, start, end, classes, frame.overrun, aborted,
+                               sure_flags, sure_flags ^ maybe_flags))
             for beat, value in enumerate(frame.beats[:BEATS - 1]):
                 if value and classes[beat // 512] in (EXACT, PREFIX):
                     self.expected[global_index * BEATS + beat] = value
+        # an edge's operation goes ahead of the QCMD of its step
+        records.sort(key=lambda op: (op.step, op.code != OP_EDGE))
         self.records.extend(records)
         self.steps += last.step + 600
         epoch.model = model
@@ -491,7 +561,8 @@
                         idle_commits.append(step)
                     model.commit(config)
             elif addr == QCMD:
-                self._qcmd(windows, step, value, op.arg if op.code == OP_QCMD else 0)
+                self._qcmd(windows, step, value, op.arg if op.code == OP_QCMD else 0,
+                           timed=op.code in (OP_QCMD, OP_WRITE))
             elif addr in shadow:
                 shadow[addr] = value
 
@@ -512,7 +583,10 @@
         )
 
     @staticmethod
-    def _qcmd(windows, step, value, run_by, length=RESTART_WINDOW):
+    def _qcmd(windows, step, value, run_by, length=RESTART_WINDOW, timed=False):
+        # timed: a QCMD write from a free bus, whose cycles COMMAND_LEAVE and RESTART_OUT give
+        leave = (step + COMMAND_LEAVE[0], step + COMMAND_LEAVE[1]) if timed else None
+        back = (leave[0] + RESTART_OUT, leave[1] + RESTART_OUT) if timed else None
         for quadrant in range(4):
             bits = value >> (2 * quadrant) & 3
             if not bits:
@@ -522,22 +596,37 @@
                 end = run_by - 1 if run_by else step + length
                 if open_windows:
                     window = open_windows[-1]
+                    window.command = None
+                    if window.end is None:
+                        # a restart of a stopped quadrant starts afresh
+                        window.back = back
+                    else:
+                        # and one that meets a restart under way is merged with it
+                        earlier = window.back_bounds
+                        window.back = (earlier[0], max(earlier[1], end + 1))
                     window.end = max(window.end or 0, end)
                     if window.certain_end is None or window.certain_end < step + RESTART_CERTAIN[1]:
                         window.certain_end = step + RESTART_CERTAIN[1]
                 else:
                     windows[quadrant].append(Window(step, end, step + RESTART_CERTAIN[0],
-                                                    step + RESTART_CERTAIN[1]))
+                                                    step + RESTART_CERTAIN[1], leave, back,
+                                                    step if timed else None))
             elif open_windows:
                 open_windows[-1].end = None
                 open_windows[-1].certain_end = None
+                open_windows[-1].command = None
             else:
-                windows[quadrant].append(Window(step, None, step + RESTART_CERTAIN[0], None))
+                windows[quadrant].append(Window(step, None, step + RESTART_CERTAIN[0], None,
+                                                leave, None, step if timed else None))
 
     @staticmethod
-    def _running(windows, step):
+    def _running(windows, step, surely=None):
+        # surely=None gives the classes' wide windows
         for window in windows:
-            if window.start <= step and (window.end is None or step <= window.end):
+            if surely is not None:
+                if window.outside(step, surely):
+                    return False
+            elif window.start <= step and (window.end is None or step <= window.end):
                 return False
         return True
 
@@ -602,6 +691,34 @@
                              f"one restart 300 to 450 cycles before its end")
 
     @staticmethod
+    def _edge(windows, start, slot):
+        """For a quadrant whose PARTIAL the pins leave open, the one timed QCMD that decides it
+        and PARTIAL for each cycle in COMMAND_LEAVE at which it may leave RUN, or None where
+        more than that is open. The bench learns the cycle from the end of the QCMD write."""
+        sure = [w for w in windows if any(w.outside(step, True) for step in range(start, slot[0]))]
+        maybe = [w for w in windows if any(w.outside(step, False) for step in range(start, slot[1]))]
+        deciding = [w for w in maybe if w not in sure]
+        if sure or len(deciding) != 1 or deciding[0].command is None:
+            return None
+        window = deciding[0]
+        outcomes = 0
+        for index, delay in enumerate(range(COMMAND_LEAVE[0], COMMAND_LEAVE[1] + 1)):
+            leave = window.command + delay
+            back = leave + RESTART_OUT if window.end is not None else None
+            found = set()
+            for opening in slot:
+                flags = PartialFlags()
+                for step in range(start, opening + 1):
+                    out = leave <= step and (back is None or step < back)
+                    flags.step((not out,) * 4, start=step == start,
+                               opening=[0] if step == opening else [])
+                found.add(flags.flags & 1)
+            if len(found) != 1:
+                return None
+            outcomes |= found.pop() << index
+        return window.command, outcomes
+
+    @staticmethod
     def _slot(end, quadrant):
         early = end + 16 + max(0, 512 * quadrant - 300) * CORE_PER_RD
         late = end + 100 + 512 * quadrant * CORE_PER_RD
@@ -663,10 +780,13 @@
                  ANY: "any", NOFLAG: "noflag", PREFIX: "prefix", PROBE: "probe"}
         rows = [f"{self.name}: {len(self.records)} ops, {len(self.frames)} frames, "
                 f"about {self.steps} clk_core cycles"]
-        for epoch, index, start, end, classes, overrun, aborted in self.notes:
+        for epoch, index, start, end, classes, overrun, aborted, partial, unfixed in self.notes:
             kinds = " ".join(names[kind] for kind in classes)
             extra = (" overrun" if overrun else "") + (" aborted" if aborted else "")
-            rows.append(f"  epoch {epoch} frame {index}: {start}..{end}  {kinds}{extra}")
+            flags = "".join("?" if unfixed >> q & 1 else "P" if partial >> q & 1 else "-"
+                            for q in range(4))
+            rows.append(f"  epoch {epoch} frame {index}: {start}..{end}  {kinds}  "
+                        f"partial {flags}{extra}")
         return "\n".join(rows)
 
 
@@ -848,6 +968,18 @@
         raise ValueError(f"{self.case.name}: epoch {self.epoch} the dump of the frame ending at "
                          f"{end} may end at {step}, too near a decision of the model")
 
+    def slot_bounds(self, end, quadrant):
+        """Earliest and latest cycle at which the dump of the frame ending at end opens a
+        quadrant's slot. The engine issues at most a beat a cycle, and no further than the
+        FIFO ahead of the stream."""
+        first = end + SLOT0_OPEN
+        if quadrant == 0:
+            return first, first
+        least = first + SLOT_BEATS * quadrant
+        reads = [self._simulate(end, delay, skew, SLOT_BEATS * quadrant - ahead)
+                 for delay in (5, 40) for skew in (-1, 0, 1) for ahead in FIFO_AHEAD]
+        return max(least, min(reads) - SLOT_MARGIN), max(least, max(reads) + SLOT_MARGIN)
+
     def _estimate(self, end):
         before = [change for change in self.changes if change[0] <= end]
         after = [change for change in self.changes if change[0] > end]
@@ -1462,7 +1594,7 @@
     case = stream()
     case.build()
     epoch = case.epochs[0]
-    late = [index for index, (_, _, _, _, _, overrun, _) in enumerate(case.notes) if overrun]
+    late = [index for index, note in enumerate(case.notes) if note[5]]
     after = epoch.frame_starts[late[1] + 1]
     return stream(stutter_end=after + 20)
 
@@ -1592,6 +1724,120 @@
     return case
 
 
+def partial_flags():
+    """PARTIAL (status bits [24:21]) at the edges of its span, from the cycle before the frame's
+    first accumulating cycle to the cycle before the quadrant's slot opens. Each command is aimed
+    at the cycle in which its quadrant leaves RUN, or returns to it, by placing its QCMD write
+    that much earlier, and hclk moves the cycle by one either way. The frame period is 1 modulo 8
+    clk_core cycles, so that aims at a slot's opening fall on both sides of it over the frames."""
+    case = Case("partial", seed=23)
+    code, frame_codes, gap_codes = 61, 4, 49
+    period = (frame_codes + gap_codes) * code
+    aim = sum(COMMAND_LEAVE) // 2
+    slot_aim = (0, 512, 1036, 1718)  # openings after slot 0's with the stream at full rate
+    busy = RESTART_OUT + COMMAND_LEAVE[1] + 10
+    case.code(0, code)
+    mixed_traffic(case, 0)
+    first = start_frames(case, 10, {
+        **all_zone_cfg(8, 2),
+        FRAME: gap_codes << 16 | frame_codes,
+        CTRL: 1,
+    }, period=code)
+
+    def start(frame):
+        return first + frame * period
+
+    def end(frame):
+        return start(frame) + frame_codes * code
+
+    def slot(frame, quadrant):
+        return end(frame) + SLOT0_OPEN + slot_aim[quadrant]
+
+    # AIMED COMMANDS
+    # (quadrant, what the aim is taken from, offset in cycles)
+    items = []
+    for quadrant in range(4):
+        items += [(quadrant, "end", -2), (quadrant, "end", 2), (quadrant, "end", 13),
+                  (quadrant, "end", 300), (quadrant, "slot", -150)]
+    for quadrant in range(4):
+        items += [(quadrant, "slot", -1), (quadrant, "slot", 0)] * 3
+    for quadrant in range(4):
+        items += [(quadrant, "closed", 20)] + [(quadrant, "back", 0), (quadrant, "back", 1)] * 2
+    items += [(1, "back", 90), (3, "back", 90)]
+
+    def leave_at(frame, quadrant, anchor, offset):
+        if anchor == "end":
+            return end(frame) + offset
+        if anchor == "slot":
+            return slot(frame, quadrant) + offset
+        if anchor == "closed":
+            # after the slot has closed: the next slot's opening, or slot 3's status beat
+            return (slot(frame, quadrant + 1) if quadrant < 3 else end(frame) + 2530) + offset
+        return start(frame) + offset - RESTART_OUT
+
+    reserved = [first + 100]  # the ID read
+    used = set()
+    spans = {quadrant: [] for quadrant in range(4)}
+    placed = []
+    for quadrant, anchor, offset in items:
+        frame = 0
+        while True:
+            step = leave_at(frame, quadrant, anchor, offset) - aim
+            free = all(abs(step - other) >= DURATION[OP_QCMD] + 10 for other in reserved)
+            apart = all(step + busy < first_step or step > last_step
+                        for first_step, last_step in spans[quadrant])
+            if (frame, quadrant) not in used and free and apart:
+                break
+            frame += 1
+        used.add((frame, quadrant))
+        reserved.append(step)
+        spans[quadrant].append((step, step + busy))
+        placed.append((step, restart(quadrant)))
+    frames = 1 + max(frame for frame, _ in used)
+    for step, command in sorted(placed):
+        case.qcmd(step, command)
+    case.read(first + 100, 0x000, 0x0CC2_0002)
+
+    # STOPS AT THE FRAME'S EDGES
+    # u_quad1 stopped in a frame's first accumulating cycle and u_quad2 in the next frame's last,
+    # each restarted once its slot has closed, and u_quad3 stopped for the whole frame after
+    # that, in whose gap u_quad1 and u_quad2 are restarted in one write before their slots open
+    edge = frames
+    case.qcmd(start(edge) - aim, stop(1))
+    case.qcmd(slot(edge, 2) + 300, restart(1))
+    case.qcmd(end(edge + 1) - 1 - aim, stop(2))
+    case.qcmd(slot(edge + 1, 3) + 300, restart(2))
+    case.qcmd(end(edge + 1) + 2550, stop(3))
+    whole = edge + 2
+    case.qcmd(end(whole) + 300 - aim, restart(1) | restart(2))
+    case.qcmd(end(whole) + 2550, restart(3))
+
+    # ENABLE CLEARED MID-FRAME
+    cleared = whole + 1
+    case.qcmd(end(cleared) + 13 - aim, restart(2))
+    step = case.registers(start(cleared) + 20, {CTRL: 0})
+    case.commit(step)
+
+    # OVERRUN
+    # Enabled again while idle, with code periods long enough to place the end of a stalled
+    # dump between two code starts. The next frame's beat is clear again, and its dump stalls
+    # past the gap. u_quad0 is stopped and restarted in the wait, after its slot has closed.
+    long_code, long_gap = 256, 12
+    idle = (end(cleared) + 3100) // long_code * long_code + long_code
+    case.code(idle, long_code)
+    late = start_frames(case, idle + 10, {
+        FRAME: long_gap << 16 | frame_codes,
+        CTRL: 1,
+    }, period=long_code)
+    wait = late + (frame_codes + long_gap) * long_code
+    case.ready(late, READY_LOW_AT_BEAT, 1100)
+    case.qcmd(wait + 20, stop(0))
+    case.qcmd(wait + 340, restart(0))
+    case.ready(wait + 820, READY_HIGH)
+    case.end(wait + 2500 + (frame_codes + long_gap) * long_code + 3200)
+    return case
+
+
 CASES = {
     "workload": workload_case,
     "resets_s1": lambda: resets(1),
@@ -1604,6 +1850,7 @@
     "ahb": ahb,
     "restart_irq": restart_irq,
     "restart_resets": restart_resets,
+    "partial": partial_flags,
 }
 
 
