#!/usr/bin/env python3
import argparse
import dataclasses
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.ccr_model import (  # noqa: E402
    CLEAR, RESET, RESTART_DONE, RUN, STOP, CcrModel, Config, Interrupts,
)

MASK32 = 0xFFFFFFFF
ZONES = 16
BEATS = 2049

# REGISTERS
CTRL = 0x004
FRAME = 0x008
HIST = 0x00C
COMMIT = 0x010
QCMD = 0x014
STATUS = 0x018
FRAME_NUM = 0x01C
IRQ_STATUS = 0x020
IRQ_ENABLE = 0x024
ZONE_CFG = 0x040
RATE_LVL = 0x080
RATE_THR = 0x090
DROP_THR = 0x09C
ZONE_ACT = 0x0C0

RESET_VALUES = {
    CTRL: 0,
    FRAME: (4 << 16) | 16,
    HIST: 0,
    **{ZONE_CFG + 4 * zone: 8 for zone in range(ZONES)},
    **{RATE_LVL + 4 * level: 8 for level in range(4)},
    **{RATE_THR + 4 * index: MASK32 for index in range(3)},
    DROP_THR: MASK32,
}

# SCHEDULE OPERATIONS (the same codes are in tb/ccr_tb_defs.svh)
OP_END = 0x00
OP_EPOCH = 0x01
OP_PROFILE = 0x02
OP_CODE = 0x03
OP_WRITE = 0x04
OP_READ = 0x05
OP_QCMD = 0x06
OP_FRAME_END = 0x07
OP_READY = 0x08
OP_POR = 0x09
OP_HRESET = 0x0A
OP_HRESET_AFTER = 0x0B
OP_AHBCHK = 0x0C
OP_WRITE2 = 0x0D
OP_RESTART2 = 0x0E
OP_HEADER = 0x0F
OP_STOP_CLEAR = 0x10
OP_RESTART_DONE = 0x11

# RESTART_DONE OPERATIONS
RD_COMMAND = 1        # QCMD with RESTART_DONE watched until the quadrants are through it
RD_HRESET = 2         # a restart across an hresetn pulse
RD_HRESET_ALONE = 3   # hresetn with every quadrant in RUN
RD_REGISTERS = 4      # clearing, IRQ_ENABLE and irq
RD_SAME_CYCLE = 5     # a write of 1 to clear swept over the cycle of the set

RETURNS_AFTER = 0     # the quadrant leaves RUN before hresetn falls and is back after its rise
RETURNS_DURING = 1    # leaves before hresetn falls and is back before its rise
RETURNS_WITHIN = 2    # hresetn falls before the quadrant leaves RUN and rises after its return

READY_HIGH = 0
READY_LOW = 1
READY_STUTTER = 2
READY_LOW_AT_BEAT = 3

# QUADRANT CLASSES OF A DUMP
EXACT = 0        # every beat equals the model, flag clear
ZERO_FLAG = 1    # every beat zero, flag set
ZERO_NOFLAG = 2  # every beat zero, flag clear
FLAG_TAIL = 3    # flag set, last beat of the slot zero
ANY = 4          # a set flag needs a zero last beat
NOFLAG = 5       # flag clear, data not compared
PREFIX = 6       # flag set, beats equal the model up to a cut and zero after it
PROBE = 7        # flag clear, the probe zone counts from its first cycle in RUN, the rest zero

# BENCH TIMING, in clk_core cycles
COMMIT_DEADLINE = 30      # a commit write must have ended by then
COMMIT_SETTLE = 56        # deadline, three hclk cycles of staging and the crossing
RESTART_WINDOW = 300      # a restarted quadrant may be outside RUN this long after the request
RESTART_CERTAIN = (40, 130)  # and is certainly outside RUN over this span
STATUS_CYCLES = 64        # status read after frame end, for the keep rule
DUMP_DONE = 2900          # a dump with ready held high has ended by then
FIFO_AHEAD = (250, 262)   # beats the dump engine can be ahead of the stream
CORE_PER_RD = 10.0 / 7.5

DURATION = {
    OP_WRITE: 14, OP_READ: 14, OP_QCMD: 300, OP_WRITE2: 60, OP_HRESET_AFTER: 80,
    OP_AHBCHK: 0, OP_RESTART2: 760, OP_STOP_CLEAR: 300, OP_RESTART_DONE: 0,
}
POLL_CYCLES = 6           # one STATUS read
AHBCHK_DURATION = {1: 500, 2: 200}
RESTART_DONE_DURATION = {RD_COMMAND: 420, RD_HRESET: 480, RD_HRESET_ALONE: 120,
                         RD_REGISTERS: 320, RD_SAME_CYCLE: 160}
RD_LEAD = 20              # a restart's QCMD write ends at least this long after its operation
RD_TRIAL = 330            # one trial of RD_SAME_CYCLE
HCLK_STEPS = 20 / 7.5
POR_RUN_NS = (600, 1500)  # por_n release to the quadrants' first RUN, with margin


def profile(density=16, mask=3, scale=0, mode=1, noise=0, spads=0xFF, base=0, gate=0):
    return (density | mask << 5 | scale << 9 | mode << 11 | noise << 13 | spads << 14
            | (base & 0xFFF) << 22 | gate << 34)


def zone_cfg(w, k):
    return (w & 0x3F) | ((k - 2) & 3) << 8


QUIET = profile(density=0)


class EventSource:
    """Per-zone xorshift stream, the same as the bench's event source."""

    SPADS = np.arange(8, dtype=np.uint32)

    def __init__(self):
        self.fields = np.zeros((8, ZONES), dtype=np.uint32)
        self.reseed(1)

    def reseed(self, seed):
        states = []
        for zone in range(ZONES):
            value = ((seed * 0x9E3779B1) & MASK32) ^ (((zone + 1) * 0x85EBCA6B) & MASK32)
            states.append(value or 1)
        self.state = np.array(states, dtype=np.uint32)
        self.base = np.zeros(ZONES, dtype=np.uint32)
        self.set_profile(0xFFFF, QUIET)

    def set_profile(self, zones, word):
        values = [word & 0x1F, word >> 5 & 0xF, word >> 9 & 3, word >> 11 & 3,
                  word >> 13 & 1, word >> 14 & 0xFF, word >> 22 & 0xFFF, word >> 34 & 0xF]
        for zone in range(ZONES):
            if zones >> zone & 1:
                self.fields[:, zone] = values

    def _draw(self):
        x = self.state
        x ^= x << np.uint32(13)
        x ^= x >> np.uint32(17)
        x ^= x << np.uint32(5)
        return x.copy()

    def step(self, step):
        density, mask, scale, mode, noise, spads, fixed, gate = self.fields
        a = self._draw()
        b = self._draw()
        c = self._draw()
        base = np.where(mode == 1, (self.base + (b & 3)) & 0xFFF,
                        np.where(mode == 2, fixed,
                                 np.where(mode == 3, (fixed + step) & 0xFFF, b & 0xFFF)))
        base = base.astype(np.uint32)
        self.base = base
        shift = 4 * self.SPADS
        nibble = (a[:, None] >> shift) & 15
        open_now = (gate == 0) | (step % (gate.astype(np.int64) + 1) == 0)
        valid = (nibble < density[:, None]) & (((spads[:, None] >> self.SPADS) & 1) == 1)
        valid &= open_now[:, None]
        offset = ((c[:, None] >> shift) & mask[:, None]) << scale[:, None]
        noisy = noise[:, None] & (b[:, None] >> (12 + self.SPADS)) & (b[:, None] >> (20 + self.SPADS)) & 1
        far = np.uint32(0x800) >> ((b >> np.uint32(28)) & np.uint32(7))
        time = (base[:, None] + offset + noisy * far[:, None]) & 0xFFF
        return valid.ravel(), time.ravel().astype(np.int64)


@dataclasses.dataclass
class Window:
    start: int
    end: int = None           # None while a stop is open
    certain_start: int = 0
    certain_end: int = None


@dataclasses.dataclass
class Op:
    step: int
    code: int
    arg: int = 0
    data: int = 0
    fill: object = None       # computes data from the model when the step is reached


class Epoch:
    def __init__(self, seed):
        self.seed = seed
        self.ops = []
        self.figure_frames = set()
        self.probes = {}
        self.late = False         # hresetn released after the quadrants reach RUN
        self.enable = 0           # IRQ_ENABLE written in the first cycle after the resets
        self.por_op = None


class Case:
    def __init__(self, name, seed=1, pairs=8):
        self.name = name
        self.seed = seed
        self.pairs = pairs
        self.epochs = [Epoch(seed)]
        self.frames = []
        self.records = []
        self.expected = {}
        self.notes = []

    # BUILDING
    @property
    def epoch(self):
        return self.epochs[-1]

    def op(self, step, code, arg=0, data=0, fill=None):
        self.epoch.ops.append(Op(step, code, arg, data, fill))

    def profile(self, step, zones, word):
        self.op(step, OP_PROFILE, zones, word)

    def code(self, step, period):
        self.op(step, OP_CODE, period)

    def write(self, step, addr, value, deadline=0):
        self.op(step, OP_WRITE, addr, (value & MASK32) | deadline << 32)

    def registers(self, step, values):
        for addr, value in values.items():
            self.write(step, addr, value)
            step += DURATION[OP_WRITE]
        return step

    def commit(self, step):
        self.write(step, COMMIT, 1, COMMIT_DEADLINE)
        return step + DURATION[OP_WRITE]

    def read(self, step, addr, expect=0, mask=MASK32, fill=None):
        self.op(step, OP_READ, addr, (expect & MASK32) | (mask & MASK32) << 32, fill)

    def read_act(self, step, zone):
        # ZONE_ACT shows W = 0 as 1 and the k code as it is, 3 included
        def fill(model):
            w, code = model.zone_act_codes[zone]
            return max(w, 1) | code << 8 | 0x33F << 32
        self.read(step, ZONE_ACT + 4 * zone, fill=fill)

    def qcmd(self, step, value, run_by=None):
        self.op(step, OP_QCMD, run_by or 0, value)

    def write2(self, step, addr, first, second):
        self.op(step, OP_WRITE2, addr, (first & MASK32) | (second & MASK32) << 32)

    def ready(self, step, mode, param=0):
        self.op(step, OP_READY, mode, param)

    def hreset(self, step, cycles=2, offset_ns=0.0, access=False, watch=0):
        data = int(round(offset_ns * 10)) | access << 16 | watch << 24
        self.op(step, OP_HRESET, cycles, data)

    def hreset_after(self, step, addr, value, offset_ns, cycles=2, watch=0, timed=False,
                     during=False):
        data = (value & MASK32) | int(round(offset_ns * 10)) << 32 | cycles << 48 | watch << 52
        self.op(step, OP_HRESET_AFTER, addr | timed << 12 | during << 13, data)

    def ahbchk(self, step, which):
        self.op(step, OP_AHBCHK, which)

    def por(self, step, low_ns=60.0, offset_ns=0.0, together=0, during=False, after=False,
            waited=False, restart_done=False):
        # With restart_done the bench watches RESTART_DONE through the reset, and the access
        # after it is an IRQ_ENABLE write in the first hclk cycle after the later release,
        # which ends OKAY only when that is hresetn's.
        late = 20.0 * together - low_ns
        if restart_done and POR_RUN_NS[0] < late < POR_RUN_NS[1]:
            raise ValueError(f"{self.name}: hresetn released too near the quadrants' first RUN")
        okay = restart_done and after and late > 60.0
        if restart_done and after and 0 < together and -20.0 < late <= 60.0:
            raise ValueError(f"{self.name}: the first cycle after the resets is in neither")
        data = (int(round(offset_ns * 10)) | during << 16 | after << 17 | waited << 18
                | restart_done << 19 | okay << 21 | together << 24)
        op = Op(step, OP_POR, int(round(low_ns * 10)), data)
        self.epoch.ops.append(op)
        epoch = Epoch(self.seed + 0x100 * len(self.epochs))
        epoch.late = late > POR_RUN_NS[1]
        epoch.enable = 4 if okay else 0
        epoch.por_op = op if restart_done else None
        self.epochs.append(epoch)

    def end(self, step):
        # Code starts stop here, so a frame in progress never ends in the bench or the model.
        self.op(step, OP_CODE, 0)
        self.op(step, OP_END)

    def figure_frame(self, index):
        self.epoch.figure_frames.add(index)

    def restart_twice(self, step, value, delay):
        self.op(step, OP_RESTART2, value, delay)

    def stop_in_clear(self, step, quadrant, delay, polls):
        self.op(step, OP_STOP_CLEAR, quadrant, delay | polls << 16)

    def probe(self, index, quadrants, zone):
        self.epoch.probes[index] = (tuple(quadrants), zone)

    def restart_done(self, step, kind, value=0, cycles=0, polls=0, enable=False,
                     returns=RETURNS_AFTER, frame_done=False):
        """Adds one RESTART_DONE operation and returns the step after it."""
        data = cycles | polls << 16 | enable << 24 | returns << 27 | frame_done << 29
        op = Op(step, OP_RESTART_DONE, value | kind << 8, data)
        self.epoch.ops.append(op)
        return step + restart_done_duration(op)

    def irq_read(self, step):
        epoch = self.epoch
        self.read(step, IRQ_STATUS, fill=lambda model: epoch.interrupts.status | MASK32 << 32)

    # SIMULATION
    def build(self):
        self.frames = []
        self.records = []
        self.expected = {}
        self.notes = []
        source = EventSource()
        self.steps = 0
        for number, epoch in enumerate(self.epochs):
            self._run_epoch(number, epoch, source)
        self._header()

    def _run_epoch(self, number, epoch, source):
        ops = sorted(epoch.ops, key=lambda op: op.step)
        last = ops[-1]
        if last.code not in (OP_POR, OP_END):
            raise ValueError(f"{self.name}: epoch {number} has no end")
        self._check_ahb(number, ops)

        model = CcrModel(neighbor_pairs=self.pairs, status_cycles=STATUS_CYCLES)
        source.reseed(epoch.seed)
        shadow = dict(RESET_VALUES)
        windows = {quadrant: [] for quadrant in range(4)}
        idle_commits = []
        running_commits = []
        code_period = 0
        code_origin = 0
        code_steps = []
        frame_starts = []
        frame_ends = []
        frames = []
        accumulating = False
        dump_done = DumpTracker(self, number, [(op.step, op.arg, op.data)
                                               for op in ops if op.code == OP_READY])

        records = [Op(0, OP_EPOCH, number, epoch.seed)]
        by_step = {}
        for op in ops:
            by_step.setdefault(op.step, []).append(op)

        interrupts = InterruptTimeline(epoch.late, epoch.enable)
        epoch.interrupts = interrupts
        if epoch.por_op is not None:
            epoch.por_op.data &= ~(1 << 20)
            epoch.por_op.data |= interrupts.model.restart_done << 20

        for step in range(last.step + 1):
            for op in by_step.get(step, []):
                interrupts.play(op)
                if op.code == OP_PROFILE:
                    source.set_profile(op.arg, op.data)
                elif op.code == OP_CODE:
                    code_period = op.arg
                    code_origin = step
                elif op.code in (OP_WRITE, OP_WRITE2, OP_HRESET_AFTER, OP_QCMD, OP_RESTART2,
                                 OP_STOP_CLEAR, OP_RESTART_DONE):
                    self._apply_write(op, step, shadow, model, windows, idle_commits,
                                      running_commits)
                elif op.code == OP_HRESET:
                    shadow = dict(RESET_VALUES)
                elif op.code == OP_READ and op.fill is not None:
                    op.data = op.fill(model)
                if op.code == OP_HRESET_AFTER or (op.code == OP_RESTART_DONE
                                                  and op.arg >> 8 in (RD_HRESET, RD_HRESET_ALONE)):
                    shadow = dict(RESET_VALUES)
                records.append(op)
            if step == last.step:
                break

            code_start = bool(code_period) and (step - code_origin) % code_period == 0
            if code_start:
                code_steps.append(step)
            valid, time = source.step(step)
            run = [self._running(windows[quadrant], step) for quadrant in range(4)]
            before = len(model.frames)
            deciding = code_start and (model.state == "wait" or (
                model.state == "gap" and model._codes + 1 >= max(model._active.gap_codes, 1)))
            done = dump_done.done(step, frame_ends, deciding)
            model.step(valid, time, code_start, run, done)
            if model.accumulating and not accumulating:
                frame_starts.append(step)
            accumulating = model.accumulating
            if len(model.frames) > before:
                frame_ends.append(step)
                frames.append(model.frames[-1])
                records.append(Op(step, OP_FRAME_END, len(self.frames) + len(frames) - 1))

        self._check_commits(number, idle_commits, running_commits, code_steps, frame_starts)
        self._check_windows(number, windows, frame_starts, frame_ends, model, frames)
        records.sort(key=lambda op: op.step)

        por_step = last.step if last.code == OP_POR else None
        for index, frame in enumerate(frames):
            start = frame_starts[index]
            end = frame_ends[index]
            aborted = por_step is not None and por_step < end + DUMP_DONE
            classes = [self._classify(windows[quadrant], quadrant, start, end)
                       for quadrant in range(4)]
            flags = frame.overrun | aborted << 1 | (index in epoch.figure_frames) << 2
            accumulation = end - start
            word = frame.number | flags << 16
            if index in epoch.probes:
                quadrants, zone = epoch.probes[index]
                for quadrant in quadrants:
                    self._check_probe(number, windows[quadrant], start, end)
                    classes[quadrant] = PROBE
                word |= zone << 48
            for quadrant, kind in enumerate(classes):
                word |= kind << (20 + 3 * quadrant)
            word |= min(accumulation, 0xFFFF) << 32
            global_index = len(self.frames)
            self.frames.append(word)
            self.notes.append((number, index, start, end, classes, frame.overrun, aborted))
            for beat, value in enumerate(frame.beats[:BEATS - 1]):
                if value and classes[beat // 512] in (EXACT, PREFIX):
                    self.expected[global_index * BEATS + beat] = value
        self.records.extend(records)
        self.steps += last.step + 600
        epoch.model = model
        epoch.frame_starts = frame_starts

    def _apply_write(self, op, step, shadow, model, windows, idle_commits, running_commits):
        if op.code == OP_WRITE:
            writes = [(op.arg, op.data & MASK32)]
        elif op.code == OP_WRITE2:
            writes = [(op.arg, op.data & MASK32), (op.arg, op.data >> 32)]
        elif op.code == OP_QCMD:
            writes = [(QCMD, op.data & 0xFF)]
        elif op.code == OP_RESTART2:
            # two restarts, the second merged; one window covers both
            self._qcmd(windows, step, op.arg, 0, DURATION[OP_RESTART2] + (op.data & 0xFFFF))
            return
        elif op.code == OP_STOP_CLEAR:
            self._qcmd(windows, step, 2 << 2 * op.arg, 0)
            self._qcmd(windows, step + 1, 1 << 2 * op.arg, 0)
            return
        elif op.code == OP_RESTART_DONE:
            kind = op.arg >> 8
            cycles = op.data & 0xFFFF
            length = RESTART_WINDOW
            if kind == RD_COMMAND:
                length += cycles
            elif kind == RD_SAME_CYCLE:
                length += (cycles + 1) * RD_TRIAL
            elif kind != RD_HRESET:
                return
            self._qcmd(windows, step + RD_LEAD, op.arg & 0xFF, 0, length)
            return
        else:
            offset = (op.data >> 32 & 0xFFFF) / 10.0
            sent = offset > 60.5 and not op.arg >> 13 & 1
            writes = [(op.arg & 0xFFF, op.data & MASK32)] if sent else []
            if not sent and (op.arg & 0xFFF) not in (QCMD, COMMIT):
                writes = [(op.arg & 0xFFF, op.data & MASK32)]
        for addr, value in writes:
            if addr == COMMIT:
                if value & 1:
                    config = self._config(shadow)
                    if model.state != "idle":
                        running_commits.append(step)
                    elif config.enable:
                        idle_commits.append(step)
                    model.commit(config)
            elif addr == QCMD:
                self._qcmd(windows, step, value, op.arg if op.code == OP_QCMD else 0)
            elif addr in shadow:
                shadow[addr] = value

    @staticmethod
    def _config(shadow):
        return Config(
            enable=shadow[CTRL] & 1,
            est_en=shadow[CTRL] >> 1 & 1,
            frame_codes=shadow[FRAME] & 0xFFFF,
            gap_codes=shadow[FRAME] >> 16 & 0xFF,
            bin_shift=shadow[HIST] & 3,
            zone_w=[shadow[ZONE_CFG + 4 * z] & 0x3F for z in range(ZONES)],
            zone_k=[shadow[ZONE_CFG + 4 * z] >> 8 & 3 for z in range(ZONES)],
            rate_w=[shadow[RATE_LVL + 4 * l] & 0x3F for l in range(4)],
            rate_k=[shadow[RATE_LVL + 4 * l] >> 8 & 3 for l in range(4)],
            rate_thr=[shadow[RATE_THR + 4 * i] for i in range(3)],
            drop_thr=shadow[DROP_THR],
        )

    @staticmethod
    def _qcmd(windows, step, value, run_by, length=RESTART_WINDOW):
        for quadrant in range(4):
            bits = value >> (2 * quadrant) & 3
            if not bits:
                continue
            open_windows = [w for w in windows[quadrant] if w.end is None or w.end >= step]
            if bits & 2:
                end = run_by - 1 if run_by else step + length
                if open_windows:
                    window = open_windows[-1]
                    window.end = max(window.end or 0, end)
                    if window.certain_end is None or window.certain_end < step + RESTART_CERTAIN[1]:
                        window.certain_end = step + RESTART_CERTAIN[1]
                else:
                    windows[quadrant].append(Window(step, end, step + RESTART_CERTAIN[0],
                                                    step + RESTART_CERTAIN[1]))
            elif open_windows:
                open_windows[-1].end = None
                open_windows[-1].certain_end = None
            else:
                windows[quadrant].append(Window(step, None, step + RESTART_CERTAIN[0], None))

    @staticmethod
    def _running(windows, step):
        for window in windows:
            if window.start <= step and (window.end is None or step <= window.end):
                return False
        return True

    # CHECKS OF THE SCHEDULE ITSELF
    def _check_ahb(self, number, ops):
        busy_until = -1
        for op in ops:
            if op.code not in DURATION:
                continue
            if op.step < busy_until:
                raise ValueError(f"{self.name}: epoch {number} AHB op {op.code:#x} at step "
                                 f"{op.step} while the bus is busy until {busy_until}")
            length = DURATION[op.code]
            if op.code == OP_AHBCHK:
                length = AHBCHK_DURATION[op.arg]
            if op.code == OP_HRESET_AFTER:
                length += 9 * (op.data >> 52 & 0xFF)
            if op.code in (OP_RESTART2, OP_STOP_CLEAR):
                length += (op.data & 0xFFFF) + POLL_CYCLES * (op.data >> 16 & 0xFFFF)
            if op.code == OP_RESTART_DONE:
                length = restart_done_duration(op)
            busy_until = op.step + length

    def _check_commits(self, number, idle_commits, running_commits, code_steps, frame_starts):
        for step in idle_commits:
            near = [s for s in code_steps if step <= s <= step + COMMIT_SETTLE]
            if near:
                raise ValueError(f"{self.name}: epoch {number} commit at {step} while idle "
                                 f"lands near the code start at {near[0]}")
        for step in running_commits:
            near = [s for s in frame_starts if step <= s <= step + COMMIT_SETTLE]
            if near:
                raise ValueError(f"{self.name}: epoch {number} commit at {step} lands near "
                                 f"the frame start at {near[0]}")

    def _check_windows(self, number, windows, frame_starts, frame_ends, model, frames):
        # With the estimator on, a quadrant that may or may not have left RUN between a
        # frame's start and its status read makes the next frame's W and k unknown.
        never = 1 << 40
        for quadrant, items in windows.items():
            for window in items:
                end = window.end if window.end is not None else never
                certain_end = window.certain_end if window.certain_end is not None else never
                for index, frame in enumerate(frames):
                    if frame.levels is None:
                        continue
                    low = frame_starts[index]
                    high = frame_ends[index] + STATUS_CYCLES
                    maybe = window.start <= high and end >= low
                    surely = window.certain_start <= high and certain_end >= low
                    if maybe and not surely:
                        raise ValueError(f"{self.name}: epoch {number} u_quad{quadrant} may or "
                                         f"may not leave RUN in the frame {low}..{high}")

    def _check_probe(self, number, windows, start, end):
        # The probe needs one restart that is surely in RUN before the frame ends and whose
        # cycles in RUN fit the 512 bins.
        touching = [w for w in windows if w.start <= end and (w.end is None or w.end >= start)]
        if len(touching) != 1 or not start < touching[0].start <= end - RESTART_WINDOW \
                or touching[0].start < end - 450:
            raise ValueError(f"{self.name}: epoch {number} the probe frame {start}..{end} needs "
                             f"one restart 300 to 450 cycles before its end")

    @staticmethod
    def _slot(end, quadrant):
        early = end + 16 + max(0, 512 * quadrant - 300) * CORE_PER_RD
        late = end + 100 + 512 * quadrant * CORE_PER_RD
        return int(early), int(math.ceil(late))

    def _classify(self, windows, quadrant, start, end):
        slot_early, slot_late = self._slot(end, quadrant)
        last_early, _ = self._slot(end, quadrant + 1)
        last_early -= 4
        _, slot_end_late = self._slot(end, quadrant + 1)
        touching = []
        for window in windows:
            stop = window.end if window.end is not None else 1 << 40
            if window.start <= slot_end_late + 10 and stop >= start:
                touching.append(window)
        if not touching:
            return EXACT
        window = touching[-1]
        stop = window.end if window.end is not None else 1 << 40
        certain_end = window.certain_end if window.certain_end is not None else 1 << 40
        if window.certain_start <= slot_early and certain_end >= slot_late:
            return ZERO_FLAG
        if len(touching) == 1 and stop < slot_early - 10:
            # out of RUN over the whole frame, so only its restart's CLEAR wrote the SRAM
            whole = window.certain_start <= start and certain_end >= end
            return ZERO_NOFLAG if window.start >= end or whole else NOFLAG
        if len(touching) == 1 and window.start >= max(end, slot_late) \
                and window.certain_start <= last_early:
            return PREFIX
        if window.certain_start <= last_early and certain_end >= slot_late:
            return FLAG_TAIL
        return ANY

    def _header(self):
        watchdog_us = int(self.steps * 7.5e-3 * 1.5) + 200
        self.records.insert(0, Op(0, OP_HEADER, len(self.frames), watchdog_us))

    # OUTPUT
    def save(self, directory):
        head = f"// Generated by tests/gen_cases.py ({self.name}); do not edit."
        lines = [head]
        for op in self.records:
            lines.append(f"{op.step & MASK32:08x}{op.code:02x}{op.arg & 0xFFFFFF:06x}"
                         f"{op.data & (1 << 64) - 1:016x}")
        (directory / f"{self.name}_sched.hex").write_text("\n".join(lines) + "\n")
        lines = [head] + [f"{word:016x}" for word in self.frames]
        (directory / f"{self.name}_frames.hex").write_text("\n".join(lines) + "\n")
        lines = [head]
        last = -2
        for addr in sorted(self.expected):
            if addr != last + 1:
                lines.append(f"@{addr:x}")
            lines.append(f"{self.expected[addr]:016x}")
            last = addr
        (directory / f"{self.name}_exp.hex").write_text("\n".join(lines) + "\n")

    def summary(self):
        names = {EXACT: "exact", ZERO_FLAG: "zero+flag", ZERO_NOFLAG: "zero", FLAG_TAIL: "flag+tail",
                 ANY: "any", NOFLAG: "noflag", PREFIX: "prefix", PROBE: "probe"}
        rows = [f"{self.name}: {len(self.records)} ops, {len(self.frames)} frames, "
                f"about {self.steps} clk_core cycles"]
        for epoch, index, start, end, classes, overrun, aborted in self.notes:
            kinds = " ".join(names[kind] for kind in classes)
            extra = (" overrun" if overrun else "") + (" aborted" if aborted else "")
            rows.append(f"  epoch {epoch} frame {index}: {start}..{end}  {kinds}{extra}")
        return "\n".join(rows)


def xorshift(value):
    value ^= (value << 13) & MASK32
    value ^= value >> 17
    value ^= (value << 5) & MASK32
    return value


def restart_done_duration(op):
    kind = op.arg >> 8
    cycles = op.data & 0xFFFF
    polls = op.data >> 16 & 0xFF
    length = RESTART_DONE_DURATION[kind] + 2 * POLL_CYCLES * polls
    if kind == RD_COMMAND:
        length += cycles
    elif kind in (RD_HRESET, RD_HRESET_ALONE):
        length += int(cycles * HCLK_STEPS)
    elif kind == RD_SAME_CYCLE:
        length += (cycles + 1) * RD_TRIAL
    return length


class InterruptTimeline:
    """Plays the operations of an epoch through the model's interrupt registers, each as the
    status snapshots that it causes, in the order of the schedule."""

    def __init__(self, late=False, enable=0):
        self.model = Interrupts()
        self.states = [RESET] * 4
        self._snap(bus_reset=True)
        self._set(range(4), CLEAR, bus_reset=late)
        self._set(range(4), RUN, bus_reset=late)
        self._snap()
        if enable:
            self.model.clock(enable=enable)
            self.model.clock(enable=0)

    @property
    def status(self):
        return self.model.status

    def _snap(self, bus_reset=False):
        self.model.clock(states=tuple(self.states), bus_reset=bus_reset)

    def _set(self, quadrants, state, bus_reset=False):
        for quadrant in quadrants:
            self.states[quadrant] = state
        self._snap(bus_reset)

    def write(self, addr, value):
        if addr == IRQ_STATUS:
            self.model.clock(clear=value)
        elif addr == IRQ_ENABLE:
            self.model.clock(enable=value)
        elif addr == QCMD:
            self.command(value)

    def command(self, value, through=True):
        restarts = [q for q in range(4) if value >> 2 * q & 2]
        stops = [q for q in range(4) if value >> 2 * q & 3 == 1]
        self._set(restarts + stops, STOP)
        if restarts and through:
            self._set(restarts, RESET)
            self._set(restarts, CLEAR)
            self._set(restarts, RUN)

    def bus_reset(self):
        self._snap(bus_reset=True)
        self._snap()

    def play(self, op):
        code = op.code
        if code == OP_WRITE:
            self.write(op.arg, op.data & MASK32)
        elif code == OP_WRITE2:
            # the second write waits for the first's acknowledge and then wins
            if op.arg == QCMD:
                self.command(op.data & 0xFF, through=False)
                self.command(op.data >> 32 & 0xFF)
            else:
                self.write(op.arg, op.data & MASK32)
                self.write(op.arg, op.data >> 32 & MASK32)
        elif code == OP_QCMD:
            self.command(op.data & 0xFF)
        elif code == OP_RESTART2:
            self.command(op.arg)
            self.command(op.arg)
        elif code == OP_STOP_CLEAR:
            self.command(2 << 2 * op.arg, through=False)
            self._set([op.arg], RESET)
            self._set([op.arg], CLEAR)
            self._set([op.arg], STOP)
        elif code == OP_HRESET:
            self.bus_reset()
            if op.data >> 16 & 1:
                self.write(IRQ_ENABLE, 3)
                self.write(IRQ_ENABLE, 0)
        elif code == OP_HRESET_AFTER:
            self.bus_reset()
            offset = (op.data >> 32 & 0xFFFF) / 10.0
            if (op.arg & 0xFFF) == QCMD and offset > 60.5 and not op.arg >> 13 & 1:
                self.command(op.data & 0xFF)
        elif code == OP_AHBCHK and op.arg == 2:
            self.write(IRQ_ENABLE, 1)
            self.write(IRQ_STATUS, 1)
            self.write(IRQ_ENABLE, 0)
        elif code == OP_RESTART_DONE:
            self._restart_done(op)

    def _restart_done(self, op):
        kind = op.arg >> 8
        value = op.arg & 0xFF
        quadrants = [q for q in range(4) if value >> 2 * q & 2]
        op.data &= ~(3 << 25)
        if kind == RD_COMMAND:
            self.write(IRQ_ENABLE, (op.data >> 24 & 1) << 2)
            self.write(IRQ_STATUS, RESTART_DONE)
            self.command(value)
            self._expect(op)
            self.write(IRQ_STATUS, RESTART_DONE)
        elif kind == RD_HRESET:
            returns = op.data >> 27 & 3
            self.write(IRQ_STATUS, RESTART_DONE)
            if returns == RETURNS_WITHIN:
                self._snap(bus_reset=True)
                self._set(quadrants, STOP, bus_reset=True)
            else:
                self._set(quadrants, STOP)
            self._set(quadrants, RESET, bus_reset=True)
            self._set(quadrants, CLEAR, bus_reset=returns != RETURNS_AFTER)
            self._set(quadrants, RUN, bus_reset=returns != RETURNS_AFTER)
            self.write(IRQ_ENABLE, RESTART_DONE)
            self._snap()
            self._expect(op)
            self.write(IRQ_STATUS, RESTART_DONE)
        elif kind == RD_HRESET_ALONE:
            op.data |= self.model.restart_done << 26
            self.write(IRQ_ENABLE, RESTART_DONE)
            self.bus_reset()
            self._expect(op)
            self.write(IRQ_ENABLE, RESTART_DONE)
        elif kind == RD_REGISTERS:
            op.data |= self.model.restart_done << 26
            for clear in (0, 3, RESTART_DONE):
                self.write(IRQ_STATUS, clear)
        elif kind == RD_SAME_CYCLE:
            self.write(IRQ_STATUS, RESTART_DONE)
            for _ in range((op.data & 0xFFFF) + 1):
                self.command(value)
                self.write(IRQ_STATUS, RESTART_DONE)
        self.write(IRQ_ENABLE, 0)

    def _expect(self, op):
        op.data |= self.model.restart_done << 25


class DumpTracker:
    """Tells the model whether the last dump has ended, from the bench's ready pattern."""

    def __init__(self, case, epoch, ready_ops):
        self.case = case
        self.epoch = epoch
        self.changes = sorted(ready_ops)
        self.finish = {}

    def done(self, step, frame_ends, deciding):
        if not frame_ends:
            return True
        end = frame_ends[-1]
        if end not in self.finish:
            self.finish[end] = self._estimate(end)
        low, high = self.finish[end]
        if step >= high:
            return True
        if step < low or not deciding:
            return False
        raise ValueError(f"{self.case.name}: epoch {self.epoch} the dump of the frame ending at "
                         f"{end} may end at {step}, too near a decision of the model")

    def _estimate(self, end):
        before = [change for change in self.changes if change[0] <= end]
        after = [change for change in self.changes if change[0] > end]
        mode = before[-1][1] if before else READY_HIGH
        if mode == READY_HIGH and not after:
            return end + 1, end + DUMP_DONE
        # The dump has ended once the engine has written its status beat into the FIFO, which
        # it can hold ahead of the stream. The first beat comes 5 to 40 clk_rd cycles after
        # the end, and the stutter's draws may be one cycle either way.
        finishes = [self._simulate(end, first, skew, BEATS - ahead)
                    for first in (5, 40) for skew in (-1, 0, 1) for ahead in FIFO_AHEAD]
        low = max(min(finishes), end + 16 + BEATS)
        return low - 20, max(max(finishes), end + 16 + BEATS) + 20

    def _simulate(self, end, first, skew, target):
        mode, param, state, latched = READY_HIGH, 0, 1, False
        before = [change for change in self.changes if change[0] <= end]
        origin = before[-1][0] if before else end
        pending = [change for change in self.changes if change[0] >= origin]
        beats = 0
        cycle = -int((end - origin) / CORE_PER_RD) - 1
        while True:
            step = end + cycle * CORE_PER_RD
            fresh = False
            while pending and pending[0][0] <= step:
                _, mode, param = pending.pop(0)
                latched = False
                state = (param & MASK32) or 1
                fresh = True
                if skew > 0:
                    state = xorshift(state)
            if mode == READY_LOW:
                ready = False
            elif mode == READY_STUTTER:
                if not (fresh and skew < 0):
                    state = xorshift(state)
                ready = (state & 0xFF) < (param >> 32 & 0xFF)
            elif mode == READY_LOW_AT_BEAT:
                if cycle >= 0 and beats >= (param & 0xFFFF):
                    latched = True
                ready = not latched
            else:
                ready = True
            if cycle >= first and ready:
                beats += 1
                if beats == target:
                    return int(step)
            cycle += 1
            if cycle > 40000:
                raise ValueError(f"{self.case.name}: the dump after {end} never ends")


# SCENARIOS
P = 64


def restart(quadrant):
    return 2 << (2 * quadrant)


def stop(quadrant):
    return 1 << (2 * quadrant)


def zones_of(*quadrants):
    return sum(0xF << (4 * quadrant) for quadrant in quadrants)


def standard_rates():
    return {
        RATE_LVL + 0: zone_cfg(8, 2),
        RATE_LVL + 4: zone_cfg(6, 3),
        RATE_LVL + 8: zone_cfg(4, 3),
        RATE_LVL + 12: zone_cfg(2, 4),
    }


def all_zone_cfg(w, k):
    return {ZONE_CFG + 4 * zone: zone_cfg(w, k) for zone in range(ZONES)}


def start_frames(case, step, values, period=P):
    """Writes the registers, commits just after a code start and returns frame 0's start."""
    step = case.registers(step, values)
    commit = (step // period + 1) * period + 4
    case.commit(commit)
    return (commit // period + 1) * period


def mixed_traffic(case, step, quadrants=(0, 1, 2, 3)):
    # busy drifting zones beside sparse noisy ones
    for quadrant in quadrants:
        base = 4 * quadrant
        case.profile(step, 1 << base, profile(density=16, mask=3, mode=1))
        case.profile(step, 1 << (base + 1), profile(density=12, mask=7, mode=1, noise=1))
        case.profile(step, 1 << (base + 2), profile(density=9, mask=7, scale=1, mode=0, noise=1))
        case.profile(step, 1 << (base + 3), profile(density=14, mask=15, mode=1))


def workload(tuned=None):
    case = Case("workload", seed=1)
    frame_codes, gap_codes = 16, 46
    period = (frame_codes + gap_codes) * P
    thresholds = {
        RATE_THR + 0: 5000,
        RATE_THR + 4: 6500,
        RATE_THR + 8: 7800,
        DROP_THR: 7000,
    }
    case.code(0, P)
    case.profile(0, 0xFFFF, profile(density=16, mask=3, mode=1))
    first = start_frames(case, 10, {
        **all_zone_cfg(8, 2),
        **standard_rates(),
        **thresholds,
        HIST: 1,
        FRAME: gap_codes << 16 | frame_codes,
        CTRL: 3,
    })
    case.figure_frame(0)

    def start(frame):
        return first + frame * period

    def end(frame):
        return start(frame) + frame_codes * P

    # After frame 0 the zones differ in rate, so that the estimator picks different levels.
    for index, density in enumerate([16, 14, 12, 8]):
        zones = sum(1 << zone for zone in range(ZONES) if zone % 4 == index)
        case.profile(end(0) + 100, zones, profile(density=density, mask=3, mode=1, noise=1))

    # frame 1
    for index, zone in enumerate((0, 5, 10, 15)):
        case.read_act(start(1) + 60 + 16 * index, zone)
    case.qcmd(start(1) + 300, restart(1))
    case.qcmd(end(1) - 100, restart(2))
    case.qcmd(end(1) + 500, restart(3))
    # frame 2: u_quad0 is stopped across the frame end and restarted in the gap, and a commit
    # with the estimator on sets frame 3 from ZONE_CFG and frame 4's thresholds
    case.qcmd(start(2) + 200, stop(0))
    step = case.registers(start(2) + 520, tuned or thresholds)
    case.commit(step)
    case.qcmd(end(2) - 60, restart(3))
    case.qcmd(end(2) + 500, restart(2))
    case.qcmd(end(2) + 1800, restart(0))
    # frame 3
    for index, zone in enumerate((0, 4, 8, 12)):
        case.read_act(start(3) + 60 + 16 * index, zone)
    case.qcmd(start(3) + 250, restart(2))
    case.qcmd(end(3) - 150, restart(0))
    case.qcmd(end(3) + 2400, restart(1))
    # frame 4: zones 6 and 13 sit exactly on a threshold
    case.qcmd(start(4) + 300, restart(3))
    for index, zone in enumerate((4, 6, 13, 14)):
        case.read_act(start(4) + 620 + 16 * index, zone)
    case.qcmd(end(4) - 45, restart(1))
    case.qcmd(end(4) + 1200, restart(0))
    # frame 5: everything in RUN
    for index, zone in enumerate((1, 6, 11, 13)):
        case.read_act(start(5) + 60 + 16 * index, zone)
    case.end(end(5) + 3200)
    return case


def workload_case():
    # A first pass gives frame 3's counts, and the second puts a rate threshold on the
    # singles of zone 6 and the drop threshold on the drops of zone 13, so that a count
    # one off changes their W and k in frame 4.
    case = workload()
    case.build()
    frame = case.epochs[0].model.frames[3]
    tuned = {
        RATE_THR + 0: 5000,
        RATE_THR + 4: frame.singles[6],
        RATE_THR + 8: 7800,
        DROP_THR: frame.drops[13],
    }
    return workload(tuned)


def resets(seed):
    case = Case(f"resets_s{seed}", seed=seed)
    frame_codes, gap_codes = 8, 46
    period = (frame_codes + gap_codes) * P
    estimator = {
        **all_zone_cfg(8, 2),
        **standard_rates(),
        RATE_THR + 0: 1500,
        RATE_THR + 4: 2500,
        RATE_THR + 8: 3500,
        DROP_THR: 3000,
        HIST: 2,
        FRAME: gap_codes << 16 | frame_codes,
        CTRL: 3,
    }
    jitter = [0.0, 1.9, 3.8, 5.7, 2.6, 4.4][seed % 6]

    # EPOCH 0: each reset alone in mid-traffic
    case.code(0, P)
    mixed_traffic(case, 0)
    first = start_frames(case, 10, estimator)
    start = lambda frame: first + frame * period  # noqa: E731
    end = lambda frame: start(frame) + frame_codes * P  # noqa: E731
    case.hreset(start(0) + 100, cycles=2, offset_ns=jitter, access=True, watch=20)
    case.qcmd(start(0) + 300, restart(1))
    case.hreset(end(0) + 300 + 7 * seed, cycles=2, offset_ns=jitter, watch=30)  # after odd counts
    case.qcmd(start(1) + 100, restart(2))
    case.hreset(end(1) + 300, cycles=2, offset_ns=7.4 - jitter, watch=30)        # after even counts
    case.por(end(1) + 700 + 3 * seed, low_ns=60.0, offset_ns=jitter, after=True)

    # EPOCH 1: hresetn swept over a commit crossing while no frame runs, where ZONE_ACT
    # follows a commit at once
    case.code(0, P)
    mixed_traffic(case, 0)
    step = 20
    offsets = [5.3, 25.3, 45.3, 62.8, 70.3, 77.8, 85.3, 92.8, 100.3]
    for index, offset in enumerate(offsets):
        offset += (seed % 3) * 2.5
        case.write(step, ZONE_CFG, zone_cfg(10 + index, 2 + index % 3))
        case.hreset_after(step + 16, COMMIT, 1, offset, watch=2)
        case.read_act(step + 150, 0)
        step += 180
    # and into the write itself, from its address phase
    for index, offset in enumerate([3.0, 13.0, 23.0, 33.0]):
        case.write(step, ZONE_CFG, zone_cfg(30 + index, 3))
        case.hreset_after(step + 16, COMMIT, 1, offset + jitter, watch=2, during=True)
        case.read_act(step + 150, 0)
        step += 180

    # then over a QCMD crossing while frames run, into the write and after it
    first = start_frames(case, step + 20, estimator)
    point = first + 40
    for offset in [3.0, 13.0, 23.0, 33.0]:
        case.hreset_after(point, QCMD, restart(3), offset + jitter, watch=40, during=True)
        point += 500
    for offset in offsets:
        offset += (seed % 3) * 2.5
        if offset > 60.5:
            case.hreset_after(point, QCMD, restart(3), offset, timed=True)
        else:
            case.hreset_after(point, QCMD, restart(3), offset, watch=40)
        point += 500
    # a restart with hresetn in its middle, then power-on reset during a restart
    case.hreset_after(point, QCMD, restart(2), 400.0 + jitter, timed=True)
    case.write(point + 500, QCMD, restart(1))
    case.por(point + 560, low_ns=60.0, offset_ns=jitter)

    # EPOCHS: power-on reset swept over a commit and a QCMD crossing
    for kind in ("commit", "qcmd"):
        for index in range(6):
            case.code(0, P)
            mixed_traffic(case, 0)
            step = case.registers(10, {FRAME: gap_codes << 16 | frame_codes, CTRL: 1})
            request = (step // P + 1) * P + 4
            if kind == "commit":
                case.commit(request)
            else:
                case.write(request, QCMD, restart(index % 4))
            case.por(request + 5 + 4 * index + seed % 4, low_ns=60.0,
                     offset_ns=(jitter + 1.3 * index) % 7.5)

    # EPOCHS: power-on reset swept over the cycles of stream beats, alone and with hresetn
    for index in range(6):
        case.code(0, P)
        mixed_traffic(case, 0)
        first = start_frames(case, 10, estimator)
        beat = first + frame_codes * P + 900 + 37 * seed + index
        case.por(beat, low_ns=60.0, offset_ns=(jitter + 1.25 * index) % 7.5,
                 together=2 if index % 3 == 2 else 0)

    # EPOCH: clean frames after it all
    case.code(0, P)
    mixed_traffic(case, 0)
    first = start_frames(case, 10, estimator)
    case.end(first + 2 * period + 3200)
    return case


def review():
    case = Case("review", seed=7)
    frame_codes, gap_codes = 4, 46
    period = (frame_codes + gap_codes) * P
    case.code(0, P)
    mixed_traffic(case, 0)
    # one word hit every cycle in zone 9, across the frame end and the next start
    case.profile(0, 1 << 9, profile(density=16, mask=0, mode=2, base=0x081))
    first = start_frames(case, 10, {
        **all_zone_cfg(8, 2),
        **standard_rates(),
        RATE_THR + 0: 700,
        RATE_THR + 4: 1200,
        RATE_THR + 8: 1800,
        DROP_THR: 1500,
        FRAME: gap_codes << 16 | frame_codes,
        CTRL: 3,
    })
    start = lambda frame: first + frame * period  # noqa: E731
    end = lambda frame: start(frame) + frame_codes * P  # noqa: E731

    def acts(step, zones):
        for index, zone in enumerate(zones):
            case.read_act(step + 16 * index, zone)

    # stops with full queues, restarted in the gap
    case.write(start(0) + 100, QCMD, stop(0) | stop(3))
    case.qcmd(end(0) + 2300, restart(0) | restart(3))
    # u_quad1 busy in frame 0 and quiet later, so that kept and fresh W and k differ
    case.profile(end(0) + 100, zones_of(1), profile(density=3, mask=7, mode=0))
    acts(start(1) + 60, (4, 5, 6, 7))
    # R2-6: u_quad1 stopped in frame 1 and restarted in frame 2
    case.write(start(1) + 140, QCMD, stop(1))
    # DR-1: u_quad2 stopped mid-frame, restarted in the gap while its slot is read
    case.qcmd(start(1) + 160, stop(2))
    case.qcmd(end(1) + 1800, restart(2))
    acts(start(2) + 60, (4, 5, 6, 7))
    case.qcmd(start(2) + 140, restart(1))
    # DR-9: STOP and RESTART of u_quad3 in one write
    case.qcmd(end(2) + 600, stop(3) | restart(3))
    # restarts in the middle of a quadrant's own slot
    case.qcmd(end(2) + 1500, restart(2))
    case.qcmd(end(3) + 800, restart(1))
    acts(start(3) + 60, (4, 5, 6, 7, 12))
    # a restart 215 cycles before the gap ends must be in RUN for the first cycle of frame 4
    case.qcmd(start(4) - 215, restart(2), run_by=start(4))
    acts(start(4) + 100, (4, 5, 6, 7, 8))
    case.qcmd(end(4) + 2200, restart(3))
    case.ahbchk(start(5) + 60, 2)
    case.qcmd(end(5) + 150, restart(0))

    # both bits of two quadrants in one write, with the estimator off so that W and k do not
    # hang on the exact cycle of each stop
    step = case.registers(end(5) + 500, {**all_zone_cfg(6, 3), CTRL: 1})
    case.commit(step)
    case.write(start(6) + 40, QCMD, stop(1) | stop(2))
    case.qcmd(end(6) + 2300, restart(1) | restart(2))
    case.end(start(8) + 3200)
    return case


def sweep():
    # DR-2: a restart of u_quad0 in each of the last 150 cycles of a frame. The other
    # quadrants hit one bin a zone, to keep the expected data small.
    case = Case("sweep", seed=13)
    frame_codes, gap_codes = 3, 46
    period = (frame_codes + gap_codes) * P
    distances = range(150, 0, -1)
    case.code(0, P)
    case.profile(0, zones_of(0), profile(density=16, mask=3, mode=1))
    case.profile(0, zones_of(1, 2, 3), profile(density=8, mask=0, mode=2, base=0x2C4))
    first = start_frames(case, 10, {
        **all_zone_cfg(6, 3),
        FRAME: gap_codes << 16 | frame_codes,
        CTRL: 1,
    })
    for index, distance in enumerate(distances):
        case.qcmd(first + index * period + frame_codes * P - distance, restart(0))
    case.end(first + len(distances) * period + 3200)
    return case


def control(tuned=None):
    case = Case("control", seed=11)
    frame_codes, gap_codes = 8, 46
    period = (frame_codes + gap_codes) * P
    tuned = tuned or {
        0: {RATE_THR + 0: 1500, RATE_THR + 4: 2800, RATE_THR + 8: 3300, DROP_THR: 400},
        2: {RATE_THR + 0: 1500, RATE_THR + 4: 2800, RATE_THR + 8: 3300, DROP_THR: 400},
    }
    case.code(0, P)
    mixed_traffic(case, 0)
    # zone 2: few singles but every event coincident, so its drops alone set level 3
    case.profile(0, 1 << 2, profile(density=16, mask=0, mode=2, base=0x1A0, gate=3))
    first = start_frames(case, 10, {
        **all_zone_cfg(3, 4),
        ZONE_CFG + 8: zone_cfg(8, 2),
        **standard_rates(),
        **tuned[0],
        FRAME: gap_codes << 16 | frame_codes,
        CTRL: 3,
    })

    def start(frame):
        return first + frame * period

    def end(frame):
        return start(frame) + frame_codes * P

    # frame 1 runs with the estimator's choice, and frame 2 with ZONE_CFG, where zone 13
    # drops events
    for index, zone in enumerate((2, 3, 6)):
        case.read_act(start(1) + 60 + 16 * index, zone)
    step = case.registers(start(1) + 120, {
        **all_zone_cfg(3, 4),
        ZONE_CFG + 52: zone_cfg(8, 2),
        **tuned[2],
    })
    case.commit(step)
    # frame 3 with the estimator's choice again, then ZONE_CFG with the estimator off
    for index, zone in enumerate((13, 14, 15)):
        case.read_act(start(3) + 60 + 16 * index, zone)
    step = case.registers(start(3) + 120, {**all_zone_cfg(8, 2), CTRL: 1})
    case.commit(step)

    # frame 4: u_quad2 restarted 400 cycles before the end, with zone 9 as the probe
    case.profile(end(3) + 100, 1 << 8 | 1 << 10 | 1 << 11, QUIET)
    case.profile(end(3) + 100, 1 << 9, profile(density=16, mask=0, mode=3))
    case.qcmd(end(4) - 400, restart(2))
    case.probe(4, (2,), 1)
    # a second RESTART of u_quad0 early and late in the CLEAR of the first, after its slot
    case.restart_twice(end(4) + 900, restart(0), 0)
    case.restart_twice(end(4) + 1700, restart(0), 80)

    # frame 5: STOP of u_quad3 in the CLEAR of its restart; it stays stopped through frame 6
    # with frame 5's data in the words that CLEAR had not reached, and a restart before its
    # slot in the gap after frame 6 must clear them all
    case.stop_in_clear(start(5) + 300, 3, 40, 40)
    case.qcmd(end(6) + 200, restart(3))

    # frame 7: all four quadrants restarted in one write, with zone 1 of each as the probe, so
    # that the first cycle in RUN of every quadrant is seen
    probes = 1 << 1 | 1 << 5 | 1 << 9 | 1 << 13
    case.profile(end(6) + 100, 0xFFFF & ~probes, QUIET)
    case.profile(end(6) + 100, probes, profile(density=16, mask=0, mode=3))
    case.qcmd(end(7) - 400, restart(0) | restart(1) | restart(2) | restart(3))
    case.probe(7, (0, 1, 2, 3), 1)
    case.end(start(8) + 3200)
    return case


def control_case():
    # A first pass gives the counts. In frame 0 the singles of zone 2 then sit exactly on
    # RATE_THR0 (level 0) and its drops one above DROP_THR, which alone sets level 3. In
    # frame 2 the singles of zone 14 lie one above RATE_THR0 and on RATE_THR1 (level 1),
    # and the singles and drops of zone 13 on RATE_THR2 and DROP_THR (level 2), so that a
    # count one off in either zone changes its level.
    case = control()
    case.build()
    frames = case.epochs[0].model.frames
    singles, drops = frames[2].singles, frames[2].drops
    tuned = {
        0: {
            RATE_THR + 0: frames[0].singles[2],
            RATE_THR + 4: 2800,
            RATE_THR + 8: 3300,
            DROP_THR: frames[0].drops[2] - 1,
        },
        2: {
            RATE_THR + 0: singles[14] - 1,
            RATE_THR + 4: singles[14],
            RATE_THR + 8: singles[13],
            DROP_THR: drops[13],
        },
    }
    case = control(tuned)
    case.build()
    frames = case.epochs[0].model.frames
    if frames[0].levels[2] != 3 or frames[0].singles[2] > tuned[0][RATE_THR]:
        raise ValueError("control: zone 2 is not raised to level 3 by its drops alone")
    if frames[2].levels[14] != 1 or frames[2].levels[13] != 2:
        raise ValueError("control: zones 13 and 14 miss their levels in frame 2")
    return case


def limits():
    case = Case("limits", seed=5)
    long_codes, gap_codes = 1030, 46
    case.code(0, P)
    mixed_traffic(case, 0, quadrants=(3,))
    # zone 0: all eight SPADs on one bin, so the queue is full and the bin saturates
    case.profile(0, 1 << 0, profile(density=16, mask=0, mode=2, base=0x100))
    # zone 1: two bins of one word, back to back
    case.profile(0, 1 << 1, profile(density=16, mask=1, mode=2, base=0x200))
    # zone 2: one update every other cycle on one bin (SPAD 0 with its two neighbours)
    case.profile(0, 1 << 2, profile(density=16, mask=0, mode=2, spads=0x13, base=0x3FE, gate=1))
    # zone 3: k = 4 reached only by end SPAD 0, one update a cycle on one bin
    case.profile(0, 1 << 3, profile(density=16, mask=0, mode=2, spads=0x13, base=0x555))
    # zones 4 to 6: W = 1, W = 63 and W = 0 (used as 1) at their edges
    case.profile(0, 1 << 4, profile(density=16, mask=3, mode=0))
    case.profile(0, 1 << 5, profile(density=8, mask=15, scale=3, mode=0))
    case.profile(0, 1 << 6, profile(density=16, mask=3, mode=0))
    # zone 7: k code 3 (used as 4)
    case.profile(0, 1 << 7, profile(density=16, mask=7, mode=1))
    # zones 8 and 9: two lone events rejected at k = 2, accepted with a third in the window
    case.profile(0, 1 << 8, profile(density=16, mask=1, mode=0, spads=0x03, gate=1))
    case.profile(0, 1 << 9, profile(density=16, mask=1, mode=0, spads=0x07, gate=1))
    # zone 10: times that wrap past 0xFFF are far apart
    case.profile(0, 1 << 10, profile(density=16, mask=3, mode=2, base=0xFFE))
    # zone 11: noise at k = 3
    case.profile(0, 1 << 11, profile(density=12, mask=7, mode=0, noise=1))
    values = {
        ZONE_CFG + 0: zone_cfg(8, 2),
        ZONE_CFG + 4: zone_cfg(8, 2),
        ZONE_CFG + 8: zone_cfg(8, 2),
        ZONE_CFG + 12: zone_cfg(8, 4),
        ZONE_CFG + 16: zone_cfg(1, 2),
        ZONE_CFG + 20: zone_cfg(63, 2),
        ZONE_CFG + 24: zone_cfg(0, 2),
        ZONE_CFG + 28: 3 << 8 | 8,
        ZONE_CFG + 32: zone_cfg(3, 2),
        ZONE_CFG + 36: zone_cfg(3, 2),
        ZONE_CFG + 40: zone_cfg(4, 2),
        ZONE_CFG + 44: zone_cfg(6, 3),
        HIST: 0,
        FRAME: gap_codes << 16 | long_codes,
        CTRL: 1,
    }
    first = start_frames(case, 10, values)
    long_end = first + long_codes * P
    for index, zone in enumerate((3, 4, 5, 6, 7)):
        case.read_act(first + 200 + 16 * index, zone)
    # frame 1: BIN_SHIFT = 3 over drifting times, and k code 3 in every zone
    case.profile(long_end + 100, 0xFFFF, profile(density=12, mask=15, scale=1, mode=1))
    step = case.registers(long_end - 1800, {
        **{ZONE_CFG + 4 * zone: 3 << 8 | 40 for zone in range(ZONES)},
        HIST: 3,
        FRAME: gap_codes << 16 | 16,
    })
    case.commit(step + 20)
    second = long_end + gap_codes * P
    for index, zone in enumerate((0, 9, 15)):
        case.read_act(second + 100 + 16 * index, zone)

    # frame 2 (RV-1): all eight SPADs within 1 LSB every fourth cycle with W = 4, so that at 8
    # pairs every count is 2; k = 2 accepts all eight (four queued, four dropped) and k = 3
    # or 4 none
    step = case.registers(second + 200, {
        ZONE_CFG + 0: zone_cfg(4, 2),
        ZONE_CFG + 4: zone_cfg(4, 3),
        ZONE_CFG + 8: zone_cfg(4, 4),
        HIST: 0,
    })
    case.commit(step)
    ring = profile(density=16, mask=1, mode=2, base=0x2A0, gate=3)
    case.profile(second + 16 * P + 100, 0x7, ring)
    third = second + (16 + gap_codes) * P
    for index, zone in enumerate((0, 1, 2)):
        case.read_act(third + 100 + 16 * index, zone)
    case.end(third + 16 * P + 3200)
    return case


def stream(stutter_end=None, duty=136):
    case = Case("stream", seed=3)
    code_period = 256
    frame_codes, gap_codes = 2, 12
    gap = gap_codes * code_period
    period = (frame_codes + gap_codes) * code_period
    case.code(0, code_period)
    mixed_traffic(case, 0)
    first = start_frames(case, 10, {
        **all_zone_cfg(8, 2),
        HIST: 2,
        FRAME: gap_codes << 16 | frame_codes,
        CTRL: 1,
    }, period=code_period)
    start = [first + index * period for index in range(3)]
    end = [value + frame_codes * code_period for value in start]
    # frame 1: a stall in mid-dump that the gap absorbs
    case.ready(start[1], READY_LOW_AT_BEAT, 1000)
    case.ready(end[1] + 1500, READY_HIGH)
    # frame 2: a stall that outlasts the gap while the FIFO is full
    case.ready(start[2], READY_LOW_AT_BEAT, 1500)
    case.ready(end[2] + gap + 10, READY_HIGH)
    # frame 3 starts late, at the first code start after the dump
    late = end[2] + gap + code_period
    case.read(late + 100, STATUS, 1 << 17, 1 << 17)
    case.read(late + 120, IRQ_STATUS, 2, 2)
    case.write(late + 140, IRQ_STATUS, 2)
    case.read(late + 200, STATUS, 0, 1 << 17)
    case.read(late + 220, IRQ_STATUS, 0, 2)
    # frame 4 dumps into a stuttering stream, slower than the gap
    case.ready(late + period, READY_STUTTER, duty << 32 | 0x2545F491)
    if stutter_end is None:
        case.end(late + 3 * period)
        return case
    case.ready(stutter_end, READY_HIGH)
    case.read(stutter_end + 300, STATUS, 1 << 17, 1 << 17)
    case.por(stutter_end + 2 * period + 3200)

    # ENABLE cleared while the next frame waits for a stalled dump: no frame starts, and
    # frames go on once ENABLE is set again
    case.code(0, code_period)
    mixed_traffic(case, 0)
    first = start_frames(case, 10, {
        **all_zone_cfg(8, 2),
        HIST: 2,
        FRAME: gap_codes << 16 | frame_codes,
        CTRL: 1,
    }, period=code_period)
    due = first + period
    case.ready(first, READY_LOW_AT_BEAT, 1500)
    step = case.registers(due + 40, {CTRL: 0})
    case.commit(step)
    case.ready(due + 600, READY_HIGH)
    case.read(due + 1500, STATUS, 1 << 17, 3 << 16)
    case.read(due + 1520, FRAME_NUM, 1, 0xFFFF)
    # idle now, so a commit takes effect at once and not at the next code start
    step = case.registers(due + 1540, {ZONE_CFG + 4: zone_cfg(12, 3)})
    commit = (step // code_period + 1) * code_period + 4
    case.commit(commit)
    case.read_act(commit + 150, 1)
    step = case.registers(commit + 300, {CTRL: 1})
    case.commit(step)
    case.end(due + 3 * period + 3200)
    return case


def stream_case():
    # The stutter ends as the frame after its late dump starts, which only a first pass
    # can tell.
    case = stream()
    case.build()
    epoch = case.epochs[0]
    late = [index for index, (_, _, _, _, _, overrun, _) in enumerate(case.notes) if overrun]
    after = epoch.frame_starts[late[1] + 1]
    return stream(stutter_end=after + 20)


def ahb():
    case = Case("ahb", seed=9)
    frame_codes, gap_codes = 0, 46
    period = (1 + gap_codes) * P
    case.code(0, P)
    mixed_traffic(case, 0)
    case.ahbchk(20, 1)
    # second COMMIT and QCMD writes wait for the first's acknowledge, and the latest wins
    case.write2(600, COMMIT, 1, 1)
    case.write2(700, QCMD, stop(2), restart(2))
    case.write2(1100, QCMD, restart(1), stop(1))
    case.qcmd(1500, restart(1))
    first = start_frames(case, 1900, {
        **all_zone_cfg(12, 3),
        HIST: 1,
        FRAME: gap_codes << 16 | frame_codes,
        CTRL: 1,
    })
    case.hreset(first + 20, cycles=2, offset_ns=2.2, access=True, watch=10)
    case.hreset(first + period + 1000, cycles=5, offset_ns=5.9, access=True, watch=10)
    case.ahbchk(first + 2 * period - 100, 2)
    case.por(first + 2 * period + 200, low_ns=400.0, offset_ns=3.1, during=True, after=True,
             waited=True)

    # ENABLE cleared and set again, with the frame numbers going on
    case.code(0, P)
    mixed_traffic(case, 0)
    case.ahbchk(20, 1)
    settings = {**all_zone_cfg(12, 3), FRAME: gap_codes << 16 | frame_codes, CTRL: 1}
    first = start_frames(case, 600, settings)
    case.ahbchk(first + period - 100, 2)
    step = case.registers(first + period + 120, {CTRL: 0})
    case.commit(step)
    again = first + 4 * period
    case.write(again - 40, CTRL, 1)
    case.commit(again + 4)
    case.end(again + period + 3200)
    return case


def restart_irq():
    case = Case("restart_irq", seed=17)
    frame_codes, gap_codes = 4, 64
    case.code(0, P)
    mixed_traffic(case, 0)
    # power-on reset with hresetn released with por_n
    case.irq_read(20)

    # each quadrant alone, with irq enabled for every other one
    step = 40
    for quadrant in range(4):
        step = case.restart_done(step, RD_COMMAND, restart(quadrant), polls=8,
                                 enable=quadrant % 2 == 0)
    step = case.restart_done(step, RD_COMMAND, stop(1), polls=24, enable=True)
    step = case.restart_done(step, RD_COMMAND, restart(1), polls=8, enable=True)
    # a second RESTART 40 cycles into the first is merged with it, and two quadrants in one
    # write come back in one snapshot
    step = case.restart_done(step, RD_COMMAND, restart(2), cycles=40, polls=24, enable=True)
    step = case.restart_done(step, RD_COMMAND, restart(0) | restart(3), polls=24, enable=True)
    step = case.restart_done(step, RD_SAME_CYCLE, restart(1), cycles=9)

    first = start_frames(case, step + 20, {
        **all_zone_cfg(8, 2),
        FRAME: gap_codes << 16 | frame_codes,
        CTRL: 1,
    })
    end = first + frame_codes * P
    # in the readout gap: u_quad3 before its slot, whose data are then zero, and u_quad0 after
    # the dump, with FRAME_DONE set
    case.restart_done(end + 200, RD_COMMAND, restart(3), polls=8, enable=True)
    case.restart_done(end + 3000, RD_COMMAND, restart(0), polls=8)
    case.qcmd(end + 3540, restart(1))
    case.restart_done(end + 3850, RD_REGISTERS, frame_done=True)
    second = first + (frame_codes + gap_codes) * P
    case.end(second + frame_codes * P + 3200)
    return case


def restart_resets():
    case = Case("restart_resets", seed=19)
    frame_codes, gap_codes = 8, 46
    case.code(0, P)
    mixed_traffic(case, 0)
    case.irq_read(20)
    step = case.restart_done(40, RD_HRESET_ALONE, cycles=3, polls=24)
    step = case.restart_done(step, RD_HRESET, restart(1), cycles=2, polls=8,
                             returns=RETURNS_AFTER)
    step = case.restart_done(step, RD_HRESET, restart(2), cycles=80, polls=8,
                             returns=RETURNS_DURING)

    # u_quad3 leaves RUN and comes back under hresetn, 400 cycles before the end of frame 0;
    # its zone 13 is the probe that shows the restart in the data
    case.profile(step, zones_of(3), QUIET)
    case.profile(step, 1 << 13, profile(density=16, mask=0, mode=3))
    first = start_frames(case, step + 20, {
        **all_zone_cfg(8, 2),
        FRAME: gap_codes << 16 | frame_codes,
        CTRL: 1,
    })
    end = first + frame_codes * P
    case.restart_done(end - 400, RD_HRESET, restart(3), cycles=100, polls=16,
                      returns=RETURNS_WITHIN)
    case.probe(0, (3,), 1)
    case.por(end + 2920, restart_done=True, together=2)

    # por_n alone, with a write in its first hclk cycle
    case.code(0, P)
    mixed_traffic(case, 0)
    case.irq_read(20)
    case.por(200, restart_done=True, after=True)

    # hresetn released 2 us after por_n falls, when every quadrant is in RUN
    case.code(0, P)
    mixed_traffic(case, 0)
    case.irq_read(20)
    case.por(200, restart_done=True, together=100, after=True)

    case.code(0, P)
    mixed_traffic(case, 0)
    case.irq_read(20)
    case.restart_done(40, RD_COMMAND, restart(2), polls=8, enable=True)
    case.end(800)
    return case


CASES = {
    "workload": workload_case,
    "resets_s1": lambda: resets(1),
    "resets_s2": lambda: resets(2),
    "review": review,
    "sweep": sweep,
    "control": control_case,
    "limits": limits,
    "stream": stream_case,
    "ahb": ahb,
    "restart_irq": restart_irq,
    "restart_resets": restart_resets,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--summary", action="store_true")
    args = parser.parse_args()
    names = args.names or list(CASES)
    args.out.mkdir(parents=True, exist_ok=True)
    for name in names:
        case = CASES[name]()
        case.build()
        case.save(args.out)
        print(case.summary() if args.summary else case.summary().splitlines()[0])


if __name__ == "__main__":
    main()
