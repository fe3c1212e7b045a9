--- a/model/ccr_model.py
+++ b/model/ccr_model.py
@@ -21,6 +21,11 @@
 kept W and k. m.zone_act gives the (W, k) in use per zone, and m.accepted the accepted
 channels of the last cycle. zone_accept() and neighbor_counts() evaluate one zone for one
 cycle in plain Python, and split_dump() unpacks a frame's beats.
+
+Interrupts holds IRQ_STATUS, IRQ_ENABLE and irq on the hclk side, and clock() is one hclk
+cycle. Its states are the quadrant states (RUN, STOP, RESET, CLEAR) of a status snapshot
+that arrives in that cycle, and bus_reset holds the registers' synchronized hresetn.
+power_on() stands for por_n.
 """
 
 import dataclasses
@@ -477,3 +482,54 @@
         self._gap_over = False
         self._codes = 0
         self._state = "gap"
+
+
+# INTERRUPTS
+RUN, STOP, RESET, CLEAR = range(4)
+FRAME_DONE = 1
+OVERRUN = 2
+RESTART_DONE = 4
+IRQ_BITS = FRAME_DONE | OVERRUN | RESTART_DONE
+
+
+class Interrupts:
+    def __init__(self):
+        self.power_on()
+
+    def power_on(self):
+        self.status = 0
+        self.enable = 0
+        self.irq = False
+        self._last_run = (False,) * QUADRANTS
+
+    def clock(self, states=None, frame_done=False, overrun=False, clear=0, enable=None,
+              bus_reset=False):
+        """One hclk cycle: the sets of a snapshot, a write of IRQ_STATUS or IRQ_ENABLE."""
+        irq = bool(self.status & self.enable)
+        sets = (FRAME_DONE if frame_done else 0) | (OVERRUN if overrun else 0)
+        if states is not None:
+            if len(states) != QUADRANTS:
+                raise ValueError("a snapshot needs one state per quadrant")
+            run = tuple(state == RUN for state in states)
+            if any(now and not before for now, before in zip(run, self._last_run)):
+                sets |= RESTART_DONE
+
+            # the previous states stay as they were while the registers are in reset
+            if not bus_reset:
+                self._last_run = run
+
+        if bus_reset:
+            self.status = 0
+            self.enable = 0
+            self.irq = False
+            return
+
+        # a set wins over a clear in the same cycle
+        self.status = (self.status & ~clear & IRQ_BITS) | sets
+        if enable is not None:
+            self.enable = enable & IRQ_BITS
+        self.irq = irq
+
+    @property
+    def restart_done(self):
+        return bool(self.status & RESTART_DONE)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,7 +6,8 @@
 sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
 
 from model.ccr_model import (  # noqa: E402
-    PAIRS, CcrModel, Config, neighbor_counts, neighbors, split_dump, zone_accept,
+    CLEAR, FRAME_DONE, OVERRUN, PAIRS, RESET, RESTART_DONE, RUN, STOP, CcrModel, Config,
+    Interrupts, neighbor_counts, neighbors, split_dump, zone_accept,
 )
 
 ALL_RUN = (True, True, True, True)
@@ -407,6 +408,137 @@
         check("k field range", True)
 
 
+# RESTART_DONE
+ALL_IN_RUN = (RUN,) * 4
+
+
+def snapshots(interrupts, *states, bus_reset=False):
+    for state in states:
+        interrupts.clock(states=state, bus_reset=bus_reset)
+
+
+def quadrant(index, state):
+    states = list(ALL_IN_RUN)
+    states[index] = state
+    return tuple(states)
+
+
+def powered():
+    interrupts = Interrupts()
+    snapshots(interrupts, (RESET,) * 4, (CLEAR,) * 4, ALL_IN_RUN, ALL_IN_RUN)
+    return interrupts
+
+
+def test_restart_done_resets():
+    interrupts = Interrupts()
+    snapshots(interrupts, (RESET,) * 4, (CLEAR,) * 4)
+    check("not set before RUN", not interrupts.restart_done)
+    snapshots(interrupts, ALL_IN_RUN)
+    check("both resets released together", interrupts.status == RESTART_DONE)
+
+    interrupts = Interrupts()
+    snapshots(interrupts, (RESET,) * 4, (CLEAR,) * 4, ALL_IN_RUN, ALL_IN_RUN, bus_reset=True)
+    check("nothing while hresetn holds", interrupts.status == 0)
+    snapshots(interrupts, ALL_IN_RUN)
+    check("hresetn released after RUN", interrupts.status == RESTART_DONE)
+
+    interrupts = powered()
+    interrupts.clock(enable=RESTART_DONE)
+    snapshots(interrupts, ALL_IN_RUN, bus_reset=True)
+    check("hresetn clears the bit and the enable", interrupts.status == 0 and interrupts.enable == 0)
+    snapshots(interrupts, ALL_IN_RUN, ALL_IN_RUN)
+    check("hresetn alone sets nothing", interrupts.status == 0 and not interrupts.irq)
+
+    interrupts = powered()
+    interrupts.power_on()
+    snapshots(interrupts, ALL_IN_RUN)
+    check("por_n clears the previous states", interrupts.restart_done)
+
+
+def test_restart_done_commands():
+    for index in range(4):
+        interrupts = powered()
+        interrupts.clock(clear=RESTART_DONE)
+        snapshots(interrupts, quadrant(index, STOP), quadrant(index, RESET), quadrant(index, CLEAR))
+        check(f"u_quad{index} not set outside RUN", not interrupts.restart_done)
+        snapshots(interrupts, ALL_IN_RUN)
+        check(f"u_quad{index} restart", interrupts.restart_done)
+        interrupts.clock(clear=RESTART_DONE)
+        snapshots(interrupts, ALL_IN_RUN, ALL_IN_RUN)
+        check(f"u_quad{index} set once", not interrupts.restart_done)
+
+    interrupts = powered()
+    interrupts.clock(clear=RESTART_DONE)
+    snapshots(interrupts, quadrant(2, STOP), quadrant(2, STOP))
+    check("STOP alone", not interrupts.restart_done)
+    snapshots(interrupts, quadrant(2, RESET), quadrant(2, CLEAR), ALL_IN_RUN)
+    check("restart from STOP", interrupts.restart_done)
+
+    interrupts = powered()
+    interrupts.clock(clear=RESTART_DONE)
+    snapshots(interrupts, (STOP, RUN, RUN, STOP), (CLEAR, RUN, RUN, CLEAR), ALL_IN_RUN)
+    interrupts.clock(clear=RESTART_DONE)
+    snapshots(interrupts, ALL_IN_RUN)
+    check("two returns in one snapshot set it once", not interrupts.restart_done)
+
+
+def test_restart_done_hresetn():
+    # a restart that leaves RUN before the pulse and returns after it
+    interrupts = powered()
+    interrupts.clock(clear=RESTART_DONE)
+    snapshots(interrupts, quadrant(1, STOP))
+    snapshots(interrupts, quadrant(1, RESET), bus_reset=True)
+    snapshots(interrupts, quadrant(1, CLEAR))
+    check("return after the pulse, not yet", not interrupts.restart_done)
+    snapshots(interrupts, ALL_IN_RUN)
+    check("return after the pulse", interrupts.restart_done)
+
+    # and one that returns during it
+    interrupts = powered()
+    snapshots(interrupts, quadrant(1, STOP))
+    snapshots(interrupts, quadrant(1, CLEAR), ALL_IN_RUN, bus_reset=True)
+    check("return during the pulse, not in reset", not interrupts.restart_done)
+    snapshots(interrupts, ALL_IN_RUN)
+    check("return during the pulse, first snapshot after it", interrupts.restart_done)
+
+    # a restart entirely inside the pulse is not reported
+    interrupts = powered()
+    interrupts.clock(clear=RESTART_DONE)
+    snapshots(interrupts, quadrant(3, STOP), quadrant(3, CLEAR), ALL_IN_RUN, bus_reset=True)
+    snapshots(interrupts, ALL_IN_RUN, ALL_IN_RUN)
+    check("restart inside the pulse", not interrupts.restart_done)
+
+
+def test_irq_register():
+    interrupts = powered()
+    check("RESTART_DONE alone, irq off", interrupts.status == RESTART_DONE and not interrupts.irq)
+    interrupts.clock(enable=FRAME_DONE | OVERRUN)
+    interrupts.clock()
+    check("other enables, irq off", not interrupts.irq)
+    interrupts.clock(enable=0xFFFF_FFFF)
+    check("IRQ_ENABLE keeps three bits", interrupts.enable == 7)
+    check("irq a cycle after the enable", not interrupts.irq)
+    interrupts.clock()
+    check("enable written while set", interrupts.irq)
+
+    interrupts.clock(clear=0)
+    interrupts.clock(clear=FRAME_DONE | OVERRUN)
+    check("a write of 0 or of other bits leaves it", interrupts.restart_done)
+    interrupts.clock(clear=RESTART_DONE)
+    check("a write of 1 clears it, irq a cycle later", not interrupts.restart_done and interrupts.irq)
+    interrupts.clock()
+    check("irq falls", not interrupts.irq)
+
+    interrupts.clock(states=quadrant(0, STOP))
+    interrupts.clock(states=ALL_IN_RUN, clear=RESTART_DONE)
+    check("a set wins over a clear in its cycle", interrupts.restart_done)
+    interrupts.clock(clear=RESTART_DONE)
+    check("and the next clear takes it", not interrupts.restart_done and interrupts.irq)
+
+    interrupts.clock(frame_done=True, overrun=True, clear=RESTART_DONE)
+    check("FRAME_DONE and OVERRUN", interrupts.status == FRAME_DONE | OVERRUN)
+
+
 # RANDOM AGAINST THE RULE
 def reference_accept(pairs, valid, time, prev_valid, prev_time, code_start, w, k):
     accepted = []
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -10,7 +10,9 @@
 ROOT = Path(__file__).resolve().parents[1]
 sys.path.insert(0, str(ROOT))
 
-from model.ccr_model import CcrModel, Config  # noqa: E402
+from model.ccr_model import (  # noqa: E402
+    CLEAR, RESET, RESTART_DONE, RUN, STOP, CcrModel, Config, Interrupts,
+)
 
 MASK32 = 0xFFFFFFFF
 ZONES = 16
@@ -25,6 +27,7 @@
 STATUS = 0x018
 FRAME_NUM = 0x01C
 IRQ_STATUS = 0x020
+IRQ_ENABLE = 0x024
 ZONE_CFG = 0x040
 RATE_LVL = 0x080
 RATE_THR = 0x090
@@ -59,6 +62,18 @@
 OP_RESTART2 = 0x0E
 OP_HEADER = 0x0F
 OP_STOP_CLEAR = 0x10
+OP_RESTART_DONE = 0x11
+
+# RESTART_DONE OPERATIONS
+RD_COMMAND = 1        # QCMD with RESTART_DONE watched until the quadrants are through it
+RD_HRESET = 2         # a restart across an hresetn pulse
+RD_HRESET_ALONE = 3   # hresetn with every quadrant in RUN
+RD_REGISTERS = 4      # clearing, IRQ_ENABLE and irq
+RD_SAME_CYCLE = 5     # a write of 1 to clear swept over the cycle of the set
+
+RETURNS_AFTER = 0     # the quadrant leaves RUN before hresetn falls and is back after its rise
+RETURNS_DURING = 1    # leaves before hresetn falls and is back before its rise
+RETURNS_WITHIN = 2    # hresetn falls before the quadrant leaves RUN and rises after its return
 
 READY_HIGH = 0
 READY_LOW = 1
@@ -87,10 +102,16 @@
 
 DURATION = {
     OP_WRITE: 14, OP_READ: 14, OP_QCMD: 300, OP_WRITE2: 60, OP_HRESET_AFTER: 80,
-    OP_AHBCHK: 0, OP_RESTART2: 760, OP_STOP_CLEAR: 300,
+    OP_AHBCHK: 0, OP_RESTART2: 760, OP_STOP_CLEAR: 300, OP_RESTART_DONE: 0,
 }
 POLL_CYCLES = 6           # one STATUS read
 AHBCHK_DURATION = {1: 500, 2: 200}
+RESTART_DONE_DURATION = {RD_COMMAND: 420, RD_HRESET: 480, RD_HRESET_ALONE: 120,
+                         RD_REGISTERS: 320, RD_SAME_CYCLE: 160}
+RD_LEAD = 20              # a restart's QCMD write ends at least this long after its operation
+RD_TRIAL = 330            # one trial of RD_SAME_CYCLE
+HCLK_STEPS = 20 / 7.5
+POR_RUN_NS = (600, 1500)  # por_n release to the quadrants' first RUN, with margin
 
 
 def profile(density=16, mask=3, scale=0, mode=1, noise=0, spads=0xFF, base=0, gate=0):
@@ -182,6 +203,9 @@
         self.ops = []
         self.figure_frames = set()
         self.probes = {}
+        self.late = False         # hresetn released after the quadrants reach RUN
+        self.enable = 0           # IRQ_ENABLE written in the first cycle after the resets
+        self.por_op = None
 
 
 class Case:
@@ -254,11 +278,25 @@
         self.op(step, OP_AHBCHK, which)
 
     def por(self, step, low_ns=60.0, offset_ns=0.0, together=0, during=False, after=False,
-            waited=False):
+            waited=False, restart_done=False):
+        # With restart_done the bench watches RESTART_DONE through the reset, and the access
+        # after it is an IRQ_ENABLE write in the first hclk cycle after the later release,
+        # which ends OKAY only when that is hresetn's.
+        late = 20.0 * together - low_ns
+        if restart_done and POR_RUN_NS[0] < late < POR_RUN_NS[1]:
+            raise ValueError(f"{self.name}: hresetn released too near the quadrants' first RUN")
+        okay = restart_done and after and late > 60.0
+        if restart_done and after and 0 < together and -20.0 < late <= 60.0:
+            raise ValueError(f"{self.name}: the first cycle after the resets is in neither")
         data = (int(round(offset_ns * 10)) | during << 16 | after << 17 | waited << 18
-                | together << 24)
-        self.op(step, OP_POR, int(round(low_ns * 10)), data)
-        self.epochs.append(Epoch(self.seed + 0x100 * len(self.epochs)))
+                | restart_done << 19 | okay << 21 | together << 24)
+        op = Op(step, OP_POR, int(round(low_ns * 10)), data)
+        self.epoch.ops.append(op)
+        epoch = Epoch(self.seed + 0x100 * len(self.epochs))
+        epoch.late = late > POR_RUN_NS[1]
+        epoch.enable = 4 if okay else 0
+        epoch.por_op = op if restart_done else None
+        self.epochs.append(epoch)
 
     def end(self, step):
         # Code starts stop here, so a frame in progress never ends in the bench or the model.
@@ -277,6 +315,18 @@
     def probe(self, index, quadrants, zone):
         self.epoch.probes[index] = (tuple(quadrants), zone)
 
+    def restart_done(self, step, kind, value=0, cycles=0, polls=0, enable=False,
+                     returns=RETURNS_AFTER, frame_done=False):
+        """Adds one RESTART_DONE operation and returns the step after it."""
+        data = cycles | polls << 16 | enable << 24 | returns << 27 | frame_done << 29
+        op = Op(step, OP_RESTART_DONE, value | kind << 8, data)
+        self.epoch.ops.append(op)
+        return step + restart_done_duration(op)
+
+    def irq_read(self, step):
+        epoch = self.epoch
+        self.read(step, IRQ_STATUS, fill=lambda model: epoch.interrupts.status | MASK32 << 32)
+
     # SIMULATION
     def build(self):
         self.frames = []
@@ -317,22 +367,30 @@
         for op in ops:
             by_step.setdefault(op.step, []).append(op)
 
+        interrupts = InterruptTimeline(epoch.late, epoch.enable)
+        epoch.interrupts = interrupts
+        if epoch.por_op is not None:
+            epoch.por_op.data &= ~(1 << 20)
+            epoch.por_op.data |= interrupts.model.restart_done << 20
+
         for step in range(last.step + 1):
             for op in by_step.get(step, []):
+                interrupts.play(op)
                 if op.code == OP_PROFILE:
                     source.set_profile(op.arg, op.data)
                 elif op.code == OP_CODE:
                     code_period = op.arg
                     code_origin = step
                 elif op.code in (OP_WRITE, OP_WRITE2, OP_HRESET_AFTER, OP_QCMD, OP_RESTART2,
-                                 OP_STOP_CLEAR):
+                                 OP_STOP_CLEAR, OP_RESTART_DONE):
                     self._apply_write(op, step, shadow, model, windows, idle_commits,
                                       running_commits)
                 elif op.code == OP_HRESET:
                     shadow = dict(RESET_VALUES)
                 elif op.code == OP_READ and op.fill is not None:
                     op.data = op.fill(model)
-                if op.code == OP_HRESET_AFTER:
+                if op.code == OP_HRESET_AFTER or (op.code == OP_RESTART_DONE
+                                                  and op.arg >> 8 in (RD_HRESET, RD_HRESET_ALONE)):
                     shadow = dict(RESET_VALUES)
                 records.append(op)
             if step == last.step:
@@ -405,6 +463,18 @@
             self._qcmd(windows, step, 2 << 2 * op.arg, 0)
             self._qcmd(windows, step + 1, 1 << 2 * op.arg, 0)
             return
+        elif op.code == OP_RESTART_DONE:
+            kind = op.arg >> 8
+            cycles = op.data & 0xFFFF
+            length = RESTART_WINDOW
+            if kind == RD_COMMAND:
+                length += cycles
+            elif kind == RD_SAME_CYCLE:
+                length += (cycles + 1) * RD_TRIAL
+            elif kind != RD_HRESET:
+                return
+            self._qcmd(windows, step + RD_LEAD, op.arg & 0xFF, 0, length)
+            return
         else:
             offset = (op.data >> 32 & 0xFFFF) / 10.0
             sent = offset > 60.5 and not op.arg >> 13 & 1
@@ -487,6 +557,8 @@
                 length += 9 * (op.data >> 52 & 0xFF)
             if op.code in (OP_RESTART2, OP_STOP_CLEAR):
                 length += (op.data & 0xFFFF) + POLL_CYCLES * (op.data >> 16 & 0xFFFF)
+            if op.code == OP_RESTART_DONE:
+                length = restart_done_duration(op)
             busy_until = op.step + length
 
     def _check_commits(self, number, idle_commits, running_commits, code_steps, frame_starts):
@@ -605,6 +677,154 @@
     return value
 
 
+def restart_done_duration(op):
+    kind = op.arg >> 8
+    cycles = op.data & 0xFFFF
+    polls = op.data >> 16 & 0xFF
+    length = RESTART_DONE_DURATION[kind] + 2 * POLL_CYCLES * polls
+    if kind == RD_COMMAND:
+        length += cycles
+    elif kind in (RD_HRESET, RD_HRESET_ALONE):
+        length += int(cycles * HCLK_STEPS)
+    elif kind == RD_SAME_CYCLE:
+        length += (cycles + 1) * RD_TRIAL
+    return length
+
+
+class InterruptTimeline:
+    """Plays the operations of an epoch through the model's interrupt registers, each as the
+    status snapshots that it causes, in the order of the schedule."""
+
+    def __init__(self, late=False, enable=0):
+        self.model = Interrupts()
+        self.states = [RESET] * 4
+        self._snap(bus_reset=True)
+        self._set(range(4), CLEAR, bus_reset=late)
+        self._set(range(4), RUN, bus_reset=late)
+        self._snap()
+        if enable:
+            self.model.clock(enable=enable)
+            self.model.clock(enable=0)
+
+    @property
+    def status(self):
+        return self.model.status
+
+    def _snap(self, bus_reset=False):
+        self.model.clock(states=tuple(self.states), bus_reset=bus_reset)
+
+    def _set(self, quadrants, state, bus_reset=False):
+        for quadrant in quadrants:
+            self.states[quadrant] = state
+        self._snap(bus_reset)
+
+    def write(self, addr, value):
+        if addr == IRQ_STATUS:
+            self.model.clock(clear=value)
+        elif addr == IRQ_ENABLE:
+            self.model.clock(enable=value)
+        elif addr == QCMD:
+            self.command(value)
+
+    def command(self, value, through=True):
+        restarts = [q for q in range(4) if value >> 2 * q & 2]
+        stops = [q for q in range(4) if value >> 2 * q & 3 == 1]
+        self._set(restarts + stops, STOP)
+        if restarts and through:
+            self._set(restarts, RESET)
+            self._set(restarts, CLEAR)
+            self._set(restarts, RUN)
+
+    def bus_reset(self):
+        self._snap(bus_reset=True)
+        self._snap()
+
+    def play(self, op):
+        code = op.code
+        if code == OP_WRITE:
+            self.write(op.arg, op.data & MASK32)
+        elif code == OP_WRITE2:
+            # the second write waits for the first's acknowledge and then wins
+            if op.arg == QCMD:
+                self.command(op.data & 0xFF, through=False)
+                self.command(op.data >> 32 & 0xFF)
+            else:
+                self.write(op.arg, op.data & MASK32)
+                self.write(op.arg, op.data >> 32 & MASK32)
+        elif code == OP_QCMD:
+            self.command(op.data & 0xFF)
+        elif code == OP_RESTART2:
+            self.command(op.arg)
+            self.command(op.arg)
+        elif code == OP_STOP_CLEAR:
+            self.command(2 << 2 * op.arg, through=False)
+            self._set([op.arg], RESET)
+            self._set([op.arg], CLEAR)
+            self._set([op.arg], STOP)
+        elif code == OP_HRESET:
+            self.bus_reset()
+            if op.data >> 16 & 1:
+                self.write(IRQ_ENABLE, 3)
+                self.write(IRQ_ENABLE, 0)
+        elif code == OP_HRESET_AFTER:
+            self.bus_reset()
+            offset = (op.data >> 32 & 0xFFFF) / 10.0
+            if (op.arg & 0xFFF) == QCMD and offset > 60.5 and not op.arg >> 13 & 1:
+                self.command(op.data & 0xFF)
+        elif code == OP_AHBCHK and op.arg == 2:
+            self.write(IRQ_ENABLE, 1)
+            self.write(IRQ_STATUS, 1)
+            self.write(IRQ_ENABLE, 0)
+        elif code == OP_RESTART_DONE:
+            self._restart_done(op)
+
+    def _restart_done(self, op):
+        kind = op.arg >> 8
+        value = op.arg & 0xFF
+        quadrants = [q for q in range(4) if value >> 2 * q & 2]
+        op.data &= ~(3 << 25)
+        if kind == RD_COMMAND:
+            self.write(IRQ_ENABLE, (op.data >> 24 & 1) << 2)
+            self.write(IRQ_STATUS, RESTART_DONE)
+            self.command(value)
+            self._expect(op)
+            self.write(IRQ_STATUS, RESTART_DONE)
+        elif kind == RD_HRESET:
+            returns = op.data >> 27 & 3
+            self.write(IRQ_STATUS, RESTART_DONE)
+            if returns == RETURNS_WITHIN:
+                self._snap(bus_reset=True)
+                self._set(quadrants, STOP, bus_reset=True)
+            else:
+                self._set(quadrants, STOP)
+            self._set(quadrants, RESET, bus_reset=True)
+            self._set(quadrants, CLEAR, bus_reset=returns != RETURNS_AFTER)
+            self._set(quadrants, RUN, bus_reset=returns != RETURNS_AFTER)
+            self.write(IRQ_ENABLE, RESTART_DONE)
+            self._snap()
+            self._expect(op)
+            self.write(IRQ_STATUS, RESTART_DONE)
+        elif kind == RD_HRESET_ALONE:
+            op.data |= self.model.restart_done << 26
+            self.write(IRQ_ENABLE, RESTART_DONE)
+            self.bus_reset()
+            self._expect(op)
+            self.write(IRQ_ENABLE, RESTART_DONE)
+        elif kind == RD_REGISTERS:
+            op.data |= self.model.restart_done << 26
+            for clear in (0, 3, RESTART_DONE):
+                self.write(IRQ_STATUS, clear)
+        elif kind == RD_SAME_CYCLE:
+            self.write(IRQ_STATUS, RESTART_DONE)
+            for _ in range((op.data & 0xFFFF) + 1):
+                self.command(value)
+                self.write(IRQ_STATUS, RESTART_DONE)
+        self.write(IRQ_ENABLE, 0)
+
+    def _expect(self, op):
+        op.data |= self.model.restart_done << 25
+
+
 class DumpTracker:
     """Tells the model whether the last dump has ended, from the bench's ready pattern."""
 
@@ -1287,6 +1507,91 @@
     return case
 
 
+def restart_irq():
+    case = Case("restart_irq", seed=17)
+    frame_codes, gap_codes = 4, 64
+    case.code(0, P)
+    mixed_traffic(case, 0)
+    # power-on reset with hresetn released with por_n
+    case.irq_read(20)
+
+    # each quadrant alone, with irq enabled for every other one
+    step = 40
+    for quadrant in range(4):
+        step = case.restart_done(step, RD_COMMAND, restart(quadrant), polls=8,
+                                 enable=quadrant % 2 == 0)
+    step = case.restart_done(step, RD_COMMAND, stop(1), polls=24, enable=True)
+    step = case.restart_done(step, RD_COMMAND, restart(1), polls=8, enable=True)
+    # a second RESTART 40 cycles into the first is merged with it, and two quadrants in one
+    # write come back in one snapshot
+    step = case.restart_done(step, RD_COMMAND, restart(2), cycles=40, polls=24, enable=True)
+    step = case.restart_done(step, RD_COMMAND, restart(0) | restart(3), polls=24, enable=True)
+    step = case.restart_done(step, RD_SAME_CYCLE, restart(1), cycles=9)
+
+    first = start_frames(case, step + 20, {
+        **all_zone_cfg(8, 2),
+        FRAME: gap_codes << 16 | frame_codes,
+        CTRL: 1,
+    })
+    end = first + frame_codes * P
+    # in the readout gap: u_quad3 before its slot, whose data are then zero, and u_quad0 after
+    # the dump, with FRAME_DONE set
+    case.restart_done(end + 200, RD_COMMAND, restart(3), polls=8, enable=True)
+    case.restart_done(end + 3000, RD_COMMAND, restart(0), polls=8)
+    case.qcmd(end + 3540, restart(1))
+    case.restart_done(end + 3850, RD_REGISTERS, frame_done=True)
+    second = first + (frame_codes + gap_codes) * P
+    case.end(second + frame_codes * P + 3200)
+    return case
+
+
+def restart_resets():
+    case = Case("restart_resets", seed=19)
+    frame_codes, gap_codes = 8, 46
+    case.code(0, P)
+    mixed_traffic(case, 0)
+    case.irq_read(20)
+    step = case.restart_done(40, RD_HRESET_ALONE, cycles=3, polls=24)
+    step = case.restart_done(step, RD_HRESET, restart(1), cycles=2, polls=8,
+                             returns=RETURNS_AFTER)
+    step = case.restart_done(step, RD_HRESET, restart(2), cycles=80, polls=8,
+                             returns=RETURNS_DURING)
+
+    # u_quad3 leaves RUN and comes back under hresetn, 400 cycles before the end of frame 0;
+    # its zone 13 is the probe that shows the restart in the data
+    case.profile(step, zones_of(3), QUIET)
+    case.profile(step, 1 << 13, profile(density=16, mask=0, mode=3))
+    first = start_frames(case, step + 20, {
+        **all_zone_cfg(8, 2),
+        FRAME: gap_codes << 16 | frame_codes,
+        CTRL: 1,
+    })
+    end = first + frame_codes * P
+    case.restart_done(end - 400, RD_HRESET, restart(3), cycles=100, polls=16,
+                      returns=RETURNS_WITHIN)
+    case.probe(0, (3,), 1)
+    case.por(end + 2920, restart_done=True, together=2)
+
+    # por_n alone, with a write in its first hclk cycle
+    case.code(0, P)
+    mixed_traffic(case, 0)
+    case.irq_read(20)
+    case.por(200, restart_done=True, after=True)
+
+    # hresetn released 2 us after por_n falls, when every quadrant is in RUN
+    case.code(0, P)
+    mixed_traffic(case, 0)
+    case.irq_read(20)
+    case.por(200, restart_done=True, together=100, after=True)
+
+    case.code(0, P)
+    mixed_traffic(case, 0)
+    case.irq_read(20)
+    case.restart_done(40, RD_COMMAND, restart(2), polls=8, enable=True)
+    case.end(800)
+    return case
+
+
 CASES = {
     "workload": workload_case,
     "resets_s1": lambda: resets(1),
@@ -1297,6 +1602,8 @@
     "limits": limits,
     "stream": stream_case,
     "ahb": ahb,
+    "restart_irq": restart_irq,
+    "restart_resets": restart_resets,
 }
 
 
