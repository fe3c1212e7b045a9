"""Cycle model of Firebrick-CCR at its pins.

    from model.ccr_model import CcrModel, Config
    m = CcrModel(neighbor_pairs=8)
    m.commit(Config(enable=1, zone_w=[20] * 16))
    m.step(ev_valid, ev_time, code_start, run)

step() is one clk_core cycle. ev_valid and ev_time hold the 128 channels, code_start is
ev_code_start, and run holds for each quadrant whether it is in RUN in that cycle. The
optional dump_done tells whether the last frame's dump has completed, and a False at the
end of a readout gap is an overrun. commit() stands for a COMMIT write. Config holds
register field values, so zone_k and rate_k are k - 2 codes and a W of 0 means 1.

A quadrant whose run goes from False to True has been restarted, so its histograms,
queues and counters are cleared in that cycle.

m.frames lists the finished frames (Frame), from the frame end on. Frame.out_of_run holds
the quadrants outside RUN in any cycle from the frame start until its dump is complete,
whose beats and status flag the caller must not compare. The beats take a quadrant
outside RUN in the frame end cycle as not read. Frame.kept holds the quadrants whose zones
kept W and k. m.zone_act gives the (W, k) in use per zone, and m.accepted the accepted
channels of the last cycle. zone_accept() and neighbor_counts() evaluate one zone for one
cycle in plain Python, and split_dump() unpacks a frame's beats.

Interrupts holds IRQ_STATUS, IRQ_ENABLE and irq on the hclk side, and clock() is one hclk
cycle. Its states are the quadrant states (RUN, STOP, RESET, CLEAR) of a status snapshot
that arrives in that cycle, and bus_reset holds the registers' synchronized hresetn.
power_on() stands for por_n.
"""

import dataclasses
import functools

import numpy as np

# SIZES
CHANNELS = 128
ZONES = 16
QUADRANTS = 4
SPADS = 8
BINS = 512
WORDS = 256
QUEUE_DEPTH = 4
BIN_MAX = 0xFFFF
COUNTER_MASK = 0xFFFFFFFF
DATA_BEATS = 2048
OVERRUN_BIT = 20

# SPAD PAIRS
PAIRS = (
    (0, 1), (1, 2), (2, 3), (4, 5), (5, 6), (6, 7),
    (0, 4), (3, 7), (1, 5), (2, 6),
    (0, 5), (1, 4), (1, 6), (2, 5), (2, 7), (3, 6),
)


def window(code):
    return max(code, 1)


def threshold(code):
    return min(code + 2, 4)


@functools.lru_cache(maxsize=None)
def neighbors(neighbor_pairs=8):
    if not 6 <= neighbor_pairs <= len(PAIRS):
        raise ValueError(f"NEIGHBOR_PAIRS {neighbor_pairs} outside 6 to 16")
    table = [[] for _ in range(SPADS)]
    for first, second in PAIRS[:neighbor_pairs]:
        table[first].append(second)
        table[second].append(first)
    return tuple(tuple(row) for row in table)


def neighbor_counts(valid, time, prev_valid, prev_time, code_start, w, neighbor_pairs=8):
    """Neighbour count of each SPAD of one zone, with W as used (1 to 63)."""
    table = neighbors(neighbor_pairs)
    counts = []
    for spad in range(SPADS):
        count = 0
        for other in table[spad]:
            if valid[other] and abs(time[spad] - time[other]) <= w:
                count += 1
            if not code_start and prev_valid[other] and abs(time[spad] - prev_time[other]) <= w:
                count += 1
        counts.append(count)
    return counts


def zone_accept(valid, time, prev_valid, prev_time, code_start, w, k, neighbor_pairs=8):
    """Coincidence result of one zone for one cycle, with W and k as used."""
    counts = neighbor_counts(valid, time, prev_valid, prev_time, code_start, w, neighbor_pairs)
    return [bool(valid[spad]) and counts[spad] >= k for spad in range(SPADS)]


def split_dump(beats):
    """Return the 16 histograms (512 bins each) and the status fields of a dump."""
    hist = [[0] * BINS for _ in range(ZONES)]
    for index in range(DATA_BEATS):
        beat = beats[index]
        pair = index // WORDS
        word = index % WORDS
        for half in range(4):
            zone = 2 * pair + half // 2
            hist[zone][2 * word + half % 2] = (beat >> (16 * half)) & BIN_MAX
    status = beats[DATA_BEATS]
    fields = {
        "number": status & 0xFFFF,
        "flags": (status >> 16) & 0xF,
        "overrun": (status >> OVERRUN_BIT) & 1,
        "upper": status >> (OVERRUN_BIT + 1),
    }
    return hist, fields


@dataclasses.dataclass
class Config:
    enable: int = 0
    est_en: int = 0
    frame_codes: int = 16
    gap_codes: int = 4
    bin_shift: int = 0
    zone_w: list = dataclasses.field(default_factory=lambda: [8] * ZONES)
    zone_k: list = dataclasses.field(default_factory=lambda: [0] * ZONES)  # k - 2
    rate_w: list = dataclasses.field(default_factory=lambda: [8] * 4)
    rate_k: list = dataclasses.field(default_factory=lambda: [0] * 4)  # k - 2
    rate_thr: list = dataclasses.field(default_factory=lambda: [COUNTER_MASK] * 3)
    drop_thr: int = COUNTER_MASK

    def checked(self):
        """Return a copy after checking every field against its register width."""
        limits = {
            "enable": 1, "est_en": 1, "frame_codes": 0xFFFF, "gap_codes": 0xFF,
            "bin_shift": 3, "drop_thr": COUNTER_MASK,
        }
        for name, top in limits.items():
            value = getattr(self, name)
            if not 0 <= int(value) <= top:
                raise ValueError(f"{name} = {value} outside 0 to {top}")
        lists = {
            "zone_w": (ZONES, 63), "zone_k": (ZONES, 3), "rate_w": (4, 63),
            "rate_k": (4, 3), "rate_thr": (3, COUNTER_MASK),
        }
        for name, (length, top) in lists.items():
            values = getattr(self, name)
            if len(values) != length or not all(0 <= int(v) <= top for v in values):
                raise ValueError(f"{name} needs {length} values from 0 to {top}")
        return dataclasses.replace(
            self, **{name: [int(v) for v in getattr(self, name)] for name in lists})


@dataclasses.dataclass
class Frame:
    number: int
    zone_w: list  # W used in each zone
    zone_k: list  # k used in each zone
    beats: list = None
    out_of_run: set = dataclasses.field(default_factory=set)
    kept: set = dataclasses.field(default_factory=set)
    updates: int = 0
    singles: list = None
    drops: list = None
    levels: list = None
    overrun: bool = False


class CcrModel:
    def __init__(self, neighbor_pairs=8, status_cycles=0):
        # A quadrant outside RUN from the frame start through its end cycle and
        # status_cycles more keeps its zones' W and k. The length of the status read is
        # set by the RTL, so the caller gives it.
        self.neighbor_pairs = neighbor_pairs
        self.status_cycles = status_cycles

        # NEIGHBOUR INDEX
        table = neighbors(neighbor_pairs)
        degree = max(len(row) for row in table)
        self._neighbor_index = np.full((CHANNELS, degree), CHANNELS, dtype=np.intp)
        for channel in range(CHANNELS):
            base = channel - channel % SPADS
            for slot, other in enumerate(table[channel % SPADS]):
                self._neighbor_index[channel, slot] = base + other

        # EVENT BUFFERS (last entry is a never-valid pad)
        self._valid = np.zeros(CHANNELS + 1, dtype=bool)
        self._time = np.zeros(CHANNELS + 1, dtype=np.int32)
        self._prev_valid = np.zeros(CHANNELS + 1, dtype=bool)
        self._prev_time = np.zeros(CHANNELS + 1, dtype=np.int32)

        # ZONE STATE
        self._hist = np.zeros(ZONES * BINS, dtype=np.int64)  # unsaturated counts
        self._occupancy = np.zeros(ZONES, dtype=np.int64)
        self._singles = np.zeros(ZONES, dtype=np.int64)
        self._drops = np.zeros(ZONES, dtype=np.int64)
        self._run = [False] * QUADRANTS
        self._run_mask = {}

        # SEQUENCER
        self._active = Config().checked()
        self._pending = None
        self._zone = []
        self._choice = None
        self._state = "idle"
        self._codes = 0
        self._frame = None
        self._frame_count = 0
        self._keep_frame = None
        self._keep_left = 0
        self._dump_frame = None
        self._gap_over = False
        self._apply(self._active)

        self.frames = []
        self.overrun = False
        self.accepted = np.zeros(CHANNELS, dtype=bool)
        self.accumulating = False
        self.cycle = 0

    # CONFIGURATION
    def commit(self, config):
        config = config.checked()
        if self._state == "idle":
            self._apply(config)
        else:
            self._pending = config

    def _apply(self, config):
        self._active = config
        self._pending = None
        self._choice = None
        self._zone = list(zip(config.zone_w, config.zone_k))
        self._load_zones()

    def _load_zones(self):
        self._channel_w = np.repeat([window(w) for w, _ in self._zone], SPADS).astype(np.int32)
        self._channel_k = np.repeat([threshold(k) for _, k in self._zone], SPADS)

    @property
    def zone_act(self):
        return [(window(w), threshold(k)) for w, k in self._zone]

    @property
    def zone_act_codes(self):
        return list(self._zone)

    @property
    def state(self):
        return self._state

    def hist(self, zone):
        counts = self._hist[zone * BINS:(zone + 1) * BINS]
        return np.minimum(counts, BIN_MAX).tolist()

    @property
    def occupancy(self):
        return self._occupancy.tolist()

    @property
    def singles(self):
        return (self._singles & COUNTER_MASK).tolist()

    @property
    def drops(self):
        return (self._drops & COUNTER_MASK).tolist()

    # CYCLE
    def step(self, ev_valid, ev_time, code_start, run, dump_done=True):
        code_start = bool(code_start)
        run = tuple(bool(state) for state in run)
        if len(run) != QUADRANTS:
            raise ValueError("run needs one entry per quadrant")
        valid = self._valid
        time = self._time
        valid[:CHANNELS] = ev_valid
        time[:CHANNELS] = ev_time
        if time.min() < 0 or time.max() > 0xFFF:
            raise ValueError("ev_time outside 12 bits")

        # restarted quadrants come back cleared
        for quadrant in range(QUADRANTS):
            if run[quadrant] and not self._run[quadrant]:
                self._clear_quadrant(quadrant)
        self._run = run
        missing = {quadrant for quadrant in range(QUADRANTS) if not run[quadrant]}

        accumulate = self._sequence(code_start, dump_done, run)
        self._track(accumulate, missing, dump_done)

        # queue pop
        occupancy = self._occupancy
        np.maximum(occupancy - 1, 0, out=occupancy)
        for quadrant in missing:
            occupancy[4 * quadrant:4 * quadrant + 4] = 0

        # coincidence
        accepted = np.zeros(CHANNELS, dtype=bool)
        if accumulate and len(missing) < QUADRANTS:
            live = valid[:CHANNELS] & self._channel_run(run)
            self._singles += live.reshape(ZONES, SPADS).sum(axis=1)
            if live.any():
                index = self._neighbor_index
                here = time[:CHANNELS, None]
                limit = self._channel_w[:, None]
                count = (valid[index] & (np.abs(time[index] - here) <= limit)).sum(axis=1)
                if not code_start:
                    prev = self._prev_valid[index]
                    prev &= np.abs(self._prev_time[index] - here) <= limit
                    count += prev.sum(axis=1)
                accepted = live & (count >= self._channel_k)
                if accepted.any():
                    self._push(accepted, time)

        self.accepted = accepted
        self.accumulating = accumulate
        self.cycle += 1
        self._valid, self._prev_valid = self._prev_valid, self._valid
        self._time, self._prev_time = self._prev_time, self._time

    def _channel_run(self, run):
        mask = self._run_mask.get(run)
        if mask is None:
            mask = np.repeat(np.array(run, dtype=bool), CHANNELS // QUADRANTS)
            self._run_mask[run] = mask
        return mask

    def _push(self, accepted, time):
        # Entries are counted into the bin when they enter the queue. Saturation is
        # applied on readout, which gives the same result in any update order.
        occupancy = self._occupancy
        per_zone = accepted.reshape(ZONES, SPADS)
        order = np.cumsum(per_zone, axis=1)
        pushed = per_zone & (order <= (QUEUE_DEPTH - occupancy)[:, None])
        count = pushed.sum(axis=1)
        self._drops += per_zone.sum(axis=1) - count
        occupancy += count

        channels = np.flatnonzero(pushed)
        bins = (time[channels] >> self._active.bin_shift) & (BINS - 1)
        np.add.at(self._hist, (channels // SPADS) * BINS + bins, 1)
        self._frame.updates += len(channels)

    def _clear_quadrant(self, quadrant):
        zones = slice(4 * quadrant, 4 * quadrant + 4)
        self._hist.reshape(ZONES, BINS)[zones] = 0
        self._occupancy[zones] = 0
        self._singles[zones] = 0
        self._drops[zones] = 0

    def _track(self, accumulate, missing, dump_done):
        if accumulate:
            self._frame.out_of_run |= missing
            self._frame.kept |= missing

        if self._keep_frame is not None:
            self._keep_frame.kept |= missing
            self._keep_left -= 1
            if self._keep_left <= 0:
                self._keep_frame = None

        if self._dump_frame is not None:
            self._dump_frame.out_of_run |= missing
            if self._gap_over and dump_done:
                self._dump_frame = None

    # FRAME SEQUENCER
    def _sequence(self, code_start, dump_done, run):
        if self._state == "idle":
            if code_start and self._active.enable:
                self._start_frame()
                return True
            return False

        if self._state == "acc":
            if code_start:
                self._codes += 1
                if self._codes >= max(self._active.frame_codes, 1):
                    self._end_frame(run)
                    return False
            return True

        if self._state == "gap":
            if code_start:
                self._codes += 1
                if self._codes >= max(self._active.gap_codes, 1):
                    return self._end_gap(dump_done)
            return False

        if code_start and dump_done:
            return self._open_frame()
        return False

    def _next_enable(self):
        config = self._pending if self._pending is not None else self._active
        return config.enable

    def _open_frame(self):
        if not self._next_enable():
            self._go_idle()
            return False
        self._start_frame()
        return True

    def _end_gap(self, dump_done):
        self._gap_over = True
        if dump_done or not self._next_enable():
            return self._open_frame()

        # next frame waits for the dump
        self.overrun = True
        last = self.frames[-1]
        last.overrun = True
        last.beats[DATA_BEATS] |= 1 << OVERRUN_BIT
        self._state = "wait"
        return False

    def _go_idle(self):
        if self._pending is not None:
            self._apply(self._pending)
        self._choice = None
        self._state = "idle"

    def _start_frame(self):
        # committed values beat the estimator
        if self._pending is not None:
            self._apply(self._pending)
        elif self._choice is not None:
            kept = self.frames[-1].kept
            for zone in range(ZONES):
                if zone // 4 not in kept:
                    self._zone[zone] = self._choice[zone]
            self._choice = None
            self._load_zones()

        self._singles[:] = 0
        self._drops[:] = 0
        self._frame = Frame(
            number=self._frame_count & 0xFFFF,
            zone_w=[w for w, _ in self.zone_act],
            zone_k=[k for _, k in self.zone_act],
        )
        self._frame_count += 1
        self._codes = 0
        self._state = "acc"

    def _end_frame(self, run):
        frame = self._frame
        config = self._active

        # DUMP BEATS
        counts = np.minimum(self._hist, BIN_MAX).astype(np.uint64).reshape(ZONES, WORDS, 2)
        words = counts[:, :, 0] | (counts[:, :, 1] << np.uint64(16))
        beats = words[0::2] | (words[1::2] << np.uint64(32))
        flags = 0
        for quadrant in range(QUADRANTS):
            if not run[quadrant]:
                beats[2 * quadrant:2 * quadrant + 2] = 0
                flags |= 1 << quadrant
        frame.beats = beats.ravel().tolist() + [frame.number | flags << 16]

        # RATE ESTIMATOR
        singles = (self._singles & COUNTER_MASK).tolist()
        drops = (self._drops & COUNTER_MASK).tolist()
        frame.singles = singles
        frame.drops = drops
        self._choice = None
        if config.est_en:
            frame.levels = []
            for zone in range(ZONES):
                level = sum(singles[zone] > limit for limit in config.rate_thr)
                if drops[zone] > config.drop_thr:
                    level = 3
                frame.levels.append(level)
            self._choice = [(config.rate_w[level], config.rate_k[level]) for level in frame.levels]

        self._hist[:] = 0
        self.frames.append(frame)
        self._frame = None
        self._keep_frame = frame
        self._keep_left = self.status_cycles + 1
        self._dump_frame = frame
        self._gap_over = False
        self._codes = 0
        self._state = "gap"


# INTERRUPTS
RUN, STOP, RESET, CLEAR = range(4)
FRAME_DONE = 1
OVERRUN = 2
RESTART_DONE = 4
IRQ_BITS = FRAME_DONE | OVERRUN | RESTART_DONE


class Interrupts:
    def __init__(self):
        self.power_on()

    def power_on(self):
        self.status = 0
        self.enable = 0
        self.irq = False
        self._last_run = (False,) * QUADRANTS

    def clock(self, states=None, frame_done=False, overrun=False, clear=0, enable=None,
              bus_reset=False):
        """One hclk cycle: the sets of a snapshot, a write of IRQ_STATUS or IRQ_ENABLE."""
        irq = bool(self.status & self.enable)
        sets = (FRAME_DONE if frame_done else 0) | (OVERRUN if overrun else 0)
        if states is not None:
            if len(states) != QUADRANTS:
                raise ValueError("a snapshot needs one state per quadrant")
            run = tuple(state == RUN for state in states)
            if any(now and not before for now, before in zip(run, self._last_run)):
                sets |= RESTART_DONE

            # the previous states stay as they were while the registers are in reset
            if not bus_reset:
                self._last_run = run

        if bus_reset:
            self.status = 0
            self.enable = 0
            self.irq = False
            return

        # a set wins over a clear in the same cycle
        self.status = (self.status & ~clear & IRQ_BITS) | sets
        if enable is not None:
            self.enable = enable & IRQ_BITS
        self.irq = irq

    @property
    def restart_done(self):
        return bool(self.status & RESTART_DONE)
