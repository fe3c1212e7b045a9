#!/usr/bin/env python3
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.ccr_model import (  # noqa: E402
    CLEAR, FRAME_DONE, OVERRUN, PAIRS, RESET, RESTART_DONE, RUN, STOP, CcrModel, Config,
    Interrupts, neighbor_counts, neighbors, split_dump, zone_accept,
)

ALL_RUN = (True, True, True, True)
LONG = 0xFFFF
results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}")


def events(times):
    valid = [0] * 128
    time = [0] * 128
    for channel, value in times.items():
        valid[channel] = 1
        time[channel] = value
    return valid, time


def zone_events(zone, times):
    return {8 * zone + spad: value for spad, value in times.items()}


def cycle(model, times=None, code_start=0, run=ALL_RUN, dump_done=True):
    valid, time = events(times or {})
    model.step(valid, time, code_start, run, dump_done)
    return {int(channel) for channel in model.accepted.nonzero()[0]}


def running(neighbor_pairs=10, **fields):
    fields.setdefault("frame_codes", LONG)
    model = CcrModel(neighbor_pairs)
    model.commit(Config(enable=1, **fields))
    cycle(model, code_start=1)
    return model


def all_spads(time):
    return {spad: time for spad in range(8)}


# COINCIDENCE
def test_coincidence():
    widths = [20, 19, 0] + [20] * 13
    model = running(zone_w=widths)
    check("pair alone rejected", cycle(model, {0: 100, 1: 110}) == set())
    cycle(model)
    check("third neighbour of SPAD 1", cycle(model, {0: 100, 1: 110, 2: 125}) == {1})
    cycle(model)
    check("third neighbour of SPAD 0", cycle(model, {0: 100, 1: 110, 4: 115}) == {0})
    cycle(model)

    edge = {0: 100, 1: 120, 4: 80}
    accepted = cycle(model, {**zone_events(0, edge), **zone_events(1, edge)})
    check("difference equal to W counts", 0 in accepted)
    check("difference above W fails", 8 not in accepted)
    cycle(model)
    check("W of 0 counts as 1", cycle(model, zone_events(2, {0: 100, 1: 101, 4: 99})) == {16})
    cycle(model)
    check("times compared unsigned", cycle(model, {0: 4095, 1: 0, 4: 4090}) == set())


def test_threshold():
    model = running(zone_w=[20] * 16, zone_k=[1, 3] + [0] * 14)
    check("k 3 with two neighbours", cycle(model, {0: 50, 1: 50, 2: 50}) == set())
    cycle(model)
    check("k 3 with three neighbours", cycle(model, {0: 50, 1: 50, 2: 50, 5: 50}) == {1})
    cycle(model)

    four = zone_events(1, {0: 50, 1: 50, 2: 50, 5: 50})
    check("k code 3 needs four", cycle(model, four) == set())
    cycle(model, zone_events(1, {2: 60}))
    check("k code 3 with previous event", cycle(model, four) == {9})


def test_previous_cycle():
    model = running(zone_w=[20] * 16)
    cycle(model, {0: 200, 2: 210})
    check("previous-cycle neighbours", cycle(model, {1: 205}) == {1})

    cycle(model, {0: 200, 2: 210})
    check("previous cycle off at code start", cycle(model, {1: 205}, code_start=1) == set())
    check("code start cycle accumulates", model.accumulating)

    cycle(model)
    cycle(model, {1: 300})
    check("own previous event ignored", cycle(model, {1: 300, 0: 305}) == {0})


# QUEUE
def test_queue():
    model = running(zone_w=[63] * 16)
    spread = {spad: 10 * spad for spad in range(8)}
    check("eight accepted", len(cycle(model, spread)) == 8)
    check("four queued", model.occupancy[0] == 4)
    check("four dropped", model.drops[0] == 4)
    check("first four SPADs queued", [model.hist(0)[10 * spad] for spad in range(5)] == [1, 1, 1, 1, 0])

    cycle(model, spread)
    check("pop then one push", model.occupancy[0] == 4 and model.drops[0] == 11)
    check("SPAD 0 takes the free entry", model.hist(0)[0] == 2 and model.hist(0)[40] == 0)

    drained = []
    for _ in range(5):
        cycle(model)
        drained.append(model.occupancy[0])
    check("queue drains one a cycle", drained == [3, 2, 1, 0, 0], drained)
    check("singles count every valid event", model.singles[0] == 16)


def test_queue_formula():
    generator = random.Random(7)
    model = running(zone_w=[63] * 16)
    occupancy = [0] * 16
    drops = [0] * 16
    good = True
    for _ in range(300):
        times = {}
        for channel in range(128):
            if generator.random() < 0.3:
                times[channel] = generator.randrange(100)
        accepted = cycle(model, times)
        for zone in range(16):
            count = sum(1 for channel in accepted if channel // 8 == zone)
            total = max(0, occupancy[zone] - 1) + count
            occupancy[zone] = min(4, total)
            drops[zone] += max(0, total - 4)
        good &= model.occupancy == occupancy and model.drops == drops
    check("occupancy and drops follow the formula", good)


def test_saturation():
    model = running(zone_w=[8] * 16)
    model._hist[5 * 512 + 7] = 0xFFFD
    cycle(model, zone_events(5, all_spads(7)))
    check("bin saturates", model.hist(5)[7] == 0xFFFF)
    cycle(model, code_start=1)
    check("counts after saturation", model.hist(5)[7] == 0xFFFF)

    model = running(zone_w=[8] * 16, frame_codes=1)
    model._hist[5 * 512 + 7] = 0xFFFE
    cycle(model, zone_events(5, all_spads(7)))
    cycle(model, code_start=1)
    hist, _ = split_dump(model.frames[0].beats)
    check("dump saturates", hist[5][7] == 0xFFFF)


def test_bin_shift():
    expected = {0: (511, 488, 0), 1: (511, 500, 256), 3: (511, 125, 64)}
    for shift, bins in expected.items():
        model = running(bin_shift=shift)
        for time in (4095, 1000, 512):
            cycle(model, zone_events(3, all_spads(time)))
            for _ in range(4):
                cycle(model)
        hist = model.hist(3)
        check(f"BIN_SHIFT {shift}", [hist[b] for b in bins] == [4, 4, 4] and sum(hist) == 12)


# DUMP
def test_dump_layout():
    model = running(frame_codes=1)
    cycle(model, {**zone_events(5, all_spads(6)), **zone_events(10, all_spads(3))})
    cycle(model, code_start=1)
    frame = model.frames[0]
    beats = frame.beats
    check("2049 beats", len(beats) == 2049)
    check("odd zone in bits 47:32", beats[2 * 256 + 3] == 4 << 32)
    check("bin 2w+1 of even zone in bits 31:16", beats[5 * 256 + 1] == 4 << 16)
    check("other beats zero", sum(1 for beat in beats[:2048] if beat) == 2)
    check("status beat", beats[2048] == 0)
    hist, status = split_dump(beats)
    check("split_dump", hist[5][6] == 4 and hist[10][3] == 4 and status["number"] == 0)
    check("updates", frame.updates == 8)
    check("histograms cleared by the dump", model.hist(5)[6] == 0)


def test_queue_at_frame_end():
    model = running(frame_codes=1, zone_w=[63] * 16)
    cycle(model, zone_events(0, {spad: 10 * spad for spad in range(8)}))
    cycle(model, code_start=1)
    hist, _ = split_dump(model.frames[0].beats)
    check("queued entries counted in the frame", [hist[0][10 * spad] for spad in range(5)] == [1, 1, 1, 1, 0])
    check("queue drains in the gap", model.occupancy[0] == 3)


def test_stopped_quadrant():
    model = running(frame_codes=1)
    stopped = (True, False, True, True)
    accepted = cycle(model, {**zone_events(4, all_spads(9)), **zone_events(0, all_spads(9))}, run=stopped)
    check("stopped quadrant ignores events", accepted == set(range(8)))
    check("stopped quadrant counts no singles", model.singles[4] == 0)
    cycle(model, zone_events(4, all_spads(9)), run=stopped)
    cycle(model, code_start=1, run=stopped)
    frame = model.frames[0]
    _, status = split_dump(frame.beats)
    check("stopped quadrant flagged", status["flags"] == 0b0010)
    check("stopped slot is zero", not any(frame.beats[512:1024]))
    check("stopped quadrant reported", frame.out_of_run == {1})

    model = running()
    cycle(model, zone_events(12, all_spads(9)))
    cycle(model, run=(True, True, True, False))
    check("restart clears the quadrant", model.hist(12)[9] == 4)
    cycle(model)
    check("restart clears the quadrant", model.hist(12)[9] == 0)
    cycle(model, zone_events(12, all_spads(9)))
    check("accepts in RUN after restart", model.hist(12)[9] == 4)


# FRAMES
def test_frame_timing():
    model = CcrModel()
    model.commit(Config(enable=1, frame_codes=2, gap_codes=1))
    check("waits for a code start", cycle(model, zone_events(0, all_spads(0))) == set() and model.state == "idle")

    check("first cycle accumulates", len(cycle(model, zone_events(0, all_spads(0)), code_start=1)) == 8)
    cycle(model)
    cycle(model, code_start=1)
    check("one code start in", model.state == "acc")
    cycle(model, zone_events(0, all_spads(1)))
    check("frame end not accumulated", cycle(model, zone_events(0, all_spads(2)), code_start=1) == set())
    check("gap", model.state == "gap" and len(model.frames) == 1)
    check("gap not accumulated", cycle(model, zone_events(0, all_spads(2))) == set())
    frame = model.frames[0]
    check("frame counts", frame.updates == 7 and frame.singles[0] == 16, (frame.updates, frame.singles[0]))

    check("next frame starts at the gap end", len(cycle(model, zone_events(0, all_spads(3)), code_start=1)) == 8)
    check("counters cleared at frame start", model.singles[0] == 8)

    model = CcrModel()
    model.commit(Config(enable=1, frame_codes=0, gap_codes=0))
    cycle(model, code_start=1)
    cycle(model, code_start=1)
    cycle(model, code_start=1)
    check("0 codes counts as 1", len(model.frames) == 1 and model.state == "acc")


def test_overrun():
    model = CcrModel()
    model.commit(Config(enable=1, frame_codes=1, gap_codes=1))
    cycle(model, code_start=1)
    cycle(model, code_start=1)
    cycle(model, code_start=1, dump_done=False)
    check("waits for the dump", model.state == "wait" and model.overrun)
    check("overrun in status beat", split_dump(model.frames[0].beats)[1]["overrun"] == 1)
    cycle(model, code_start=1, dump_done=False)
    cycle(model, dump_done=True)
    check("needs a code start after the dump", model.state == "wait")
    check("frame starts", len(cycle(model, zone_events(0, all_spads(0)), code_start=1)) == 8)
    cycle(model, code_start=1)
    check("next frame number", split_dump(model.frames[1].beats)[1] == {
        "number": 1, "flags": 0, "overrun": 0, "upper": 0})


def test_enable_cleared():
    model = CcrModel()
    model.commit(Config(enable=1, frame_codes=2, gap_codes=1))
    cycle(model, code_start=1)
    model.commit(Config(enable=0, frame_codes=2, gap_codes=1))
    for _ in range(8):
        cycle(model, code_start=1)
    check("frame in progress finishes, no new frame", len(model.frames) == 1 and model.state == "idle")
    model.commit(Config(enable=1, frame_codes=1, gap_codes=1))
    cycle(model, code_start=1)
    cycle(model, code_start=1)
    check("numbers continue", model.frames[1].number == 1)


def test_commit():
    model = CcrModel()
    model.commit(Config(zone_w=[30] * 16))
    check("commit at once when idle", model.zone_act[0] == (30, 2))

    model.commit(Config(enable=1, frame_codes=1, gap_codes=1, zone_w=[30] * 16))
    cycle(model, code_start=1)
    model.commit(Config(enable=1, frame_codes=1, gap_codes=1, zone_w=[40] * 16, zone_k=[2] * 16, bin_shift=2))
    check("commit waits for the frame start", model.zone_act[0] == (30, 2))
    cycle(model, zone_events(0, all_spads(100)))
    check("BIN_SHIFT waits too", model.hist(0)[100] == 4)
    cycle(model, code_start=1)
    check("not applied at frame end", model.zone_act[0] == (30, 2))
    cycle(model, code_start=1)
    check("applied at frame start", model.zone_act[0] == (40, 4) and model.frames[0].zone_w[0] == 30)
    cycle(model, zone_events(0, all_spads(100)))
    cycle(model, zone_events(0, all_spads(100)))
    check("new BIN_SHIFT", model.hist(0)[25] == 4)

    estimator = dict(enable=1, est_en=1, frame_codes=1, gap_codes=1, rate_thr=[0, 0, 0],
                     rate_w=[50, 51, 52, 53])
    model = CcrModel()
    model.commit(Config(**estimator))
    cycle(model, code_start=1)
    cycle(model, all_spads(0))
    model.commit(Config(**estimator, zone_w=[33] * 16))
    cycle(model, code_start=1)
    cycle(model, code_start=1)
    check("commit wins over the estimator", model.zone_act[0] == (33, 2))
    cycle(model, all_spads(0))
    cycle(model, code_start=1)
    cycle(model, code_start=1)
    check("estimator chooses after that frame", model.zone_act == [(53, 2)] + [(50, 2)] * 15)


# RATE ESTIMATOR
def estimator_frame(status_cycles=0, gap_stop=None):
    model = CcrModel(status_cycles=status_cycles)
    model.commit(Config(enable=1, est_en=1, frame_codes=1, gap_codes=1, zone_w=[25] * 16,
                        rate_thr=[10, 20, 30], drop_thr=5, rate_w=[11, 12, 13, 14],
                        rate_k=[0, 1, 2, 3]))
    cycle(model, code_start=1)
    singles = {0: 10, 1: 11, 2: 21, 3: 31, 8: 31, 12: 31}
    for zone, count in singles.items():
        for _ in range(count):
            cycle(model, zone_events(zone, {0: 5}))
    cycle(model, zone_events(4, all_spads(1)))
    cycle(model, zone_events(4, all_spads(1)))
    cycle(model, run=(True, True, False, True))
    cycle(model, code_start=1)
    for index in range(8):
        run = (True, True, True, index != gap_stop)
        cycle(model, run=run)
    cycle(model, code_start=1)
    return model


def test_estimator():
    model = estimator_frame()
    frame = model.frames[0]
    check("singles", frame.singles[:5] == [10, 11, 21, 31, 16], frame.singles)
    check("drops", frame.drops[4] == 11)
    check("levels", frame.levels[:5] == [0, 1, 2, 3, 3] and frame.levels[12] == 3, frame.levels)
    check("restart clears the counters", frame.singles[8] == 0)
    check("quadrant out of RUN kept", frame.kept == {2} and frame.out_of_run == {2})
    act = model.zone_act
    check("RATE_LVL applied", act[:5] == [(11, 2), (12, 3), (13, 4), (14, 4), (14, 4)], act[:5])
    check("kept zone", act[8] == (25, 2) and act[12] == (14, 4))

    model = estimator_frame(status_cycles=0, gap_stop=3)
    check("stop after the frame end", model.zone_act[12] == (14, 4) and 3 in model.frames[0].out_of_run)
    model = estimator_frame(status_cycles=5, gap_stop=3)
    check("stop in the status read", model.zone_act[12] == (25, 2) and model.frames[0].kept == {2, 3})


# NEIGHBOUR PAIRS
def test_neighbor_pairs():
    check("6 pairs, end SPADs one neighbour", [len(neighbors(6)[spad]) for spad in (0, 3, 4, 7)] == [1] * 4)
    check("8 pairs form a ring", all(len(row) == 2 for row in neighbors(8)))
    check("16 pairs", len(neighbors(16)[5]) == 5)

    reach = {}
    for pairs, kcode in ((6, 1), (7, 1), (7, 3), (8, 3)):
        model = running(neighbor_pairs=pairs, zone_k=[kcode] * 16)
        cycle(model, all_spads(0))
        reach[pairs, kcode] = cycle(model, all_spads(0))
    check("6 pairs, end SPAD below k 3", reach[6, 1] == {1, 2, 5, 6}, reach[6, 1])
    check("7 pairs, SPAD 0 reaches 4", reach[7, 3] == {0, 1, 2, 4, 5, 6}, reach[7, 3])
    check("7 pairs, SPAD 3 below k 3", 3 not in reach[7, 1])
    check("8 pairs, k 4 everywhere", reach[8, 3] == set(range(8)))

    for bad in (5, 17):
        try:
            CcrModel(bad)
            check(f"NEIGHBOR_PAIRS {bad} refused", False)
        except ValueError:
            check(f"NEIGHBOR_PAIRS {bad} refused", True)


def test_ring_counts():
    # RV-1: all eight SPADs within 1 LSB in one cycle, none in the cycle before, W = 4
    times = {spad: 100 + (spad in (1, 3, 4, 6)) for spad in range(8)}
    valid = [1] * 8
    time = [times[spad] for spad in range(8)]
    counts = neighbor_counts(valid, time, [0] * 8, [0] * 8, False, 4, 8)
    check("ring, every count 2", counts == [2] * 8, counts)

    for kcode, wanted in ((0, set(range(8))), (1, set()), (3, set())):
        model = running(neighbor_pairs=8, zone_w=[4] * 16, zone_k=[kcode] * 16)
        accepted = cycle(model, zone_events(6, times))
        k = min(kcode + 2, 4)
        check(f"ring, k {k}", accepted == {48 + spad for spad in wanted}, sorted(accepted))
        if wanted:
            check("ring, k 2 queues four and drops four",
                  model.occupancy[6] == 4 and model.drops[6] == 4,
                  (model.occupancy[6], model.drops[6]))


def test_config_checked():
    try:
        Config(zone_k=[4] * 16).checked()
        check("k field range", False)
    except ValueError:
        check("k field range", True)


# RESTART_DONE
ALL_IN_RUN = (RUN,) * 4


def snapshots(interrupts, *states, bus_reset=False):
    for state in states:
        interrupts.clock(states=state, bus_reset=bus_reset)


def quadrant(index, state):
    states = list(ALL_IN_RUN)
    states[index] = state
    return tuple(states)


def powered():
    interrupts = Interrupts()
    snapshots(interrupts, (RESET,) * 4, (CLEAR,) * 4, ALL_IN_RUN, ALL_IN_RUN)
    return interrupts


def test_restart_done_resets():
    interrupts = Interrupts()
    snapshots(interrupts, (RESET,) * 4, (CLEAR,) * 4)
    check("not set before RUN", not interrupts.restart_done)
    snapshots(interrupts, ALL_IN_RUN)
    check("both resets released together", interrupts.status == RESTART_DONE)

    interrupts = Interrupts()
    snapshots(interrupts, (RESET,) * 4, (CLEAR,) * 4, ALL_IN_RUN, ALL_IN_RUN, bus_reset=True)
    check("nothing while hresetn holds", interrupts.status == 0)
    snapshots(interrupts, ALL_IN_RUN)
    check("hresetn released after RUN", interrupts.status == RESTART_DONE)

    interrupts = powered()
    interrupts.clock(enable=RESTART_DONE)
    snapshots(interrupts, ALL_IN_RUN, bus_reset=True)
    check("hresetn clears the bit and the enable", interrupts.status == 0 and interrupts.enable == 0)
    snapshots(interrupts, ALL_IN_RUN, ALL_IN_RUN)
    check("hresetn alone sets nothing", interrupts.status == 0 and not interrupts.irq)

    interrupts = powered()
    interrupts.power_on()
    snapshots(interrupts, ALL_IN_RUN)
    check("por_n clears the previous states", interrupts.restart_done)


def test_restart_done_commands():
    for index in range(4):
        interrupts = powered()
        interrupts.clock(clear=RESTART_DONE)
        snapshots(interrupts, quadrant(index, STOP), quadrant(index, RESET), quadrant(index, CLEAR))
        check(f"u_quad{index} not set outside RUN", not interrupts.restart_done)
        snapshots(interrupts, ALL_IN_RUN)
        check(f"u_quad{index} restart", interrupts.restart_done)
        interrupts.clock(clear=RESTART_DONE)
        snapshots(interrupts, ALL_IN_RUN, ALL_IN_RUN)
        check(f"u_quad{index} set once", not interrupts.restart_done)

    interrupts = powered()
    interrupts.clock(clear=RESTART_DONE)
    snapshots(interrupts, quadrant(2, STOP), quadrant(2, STOP))
    check("STOP alone", not interrupts.restart_done)
    snapshots(interrupts, quadrant(2, RESET), quadrant(2, CLEAR), ALL_IN_RUN)
    check("restart from STOP", interrupts.restart_done)

    interrupts = powered()
    interrupts.clock(clear=RESTART_DONE)
    snapshots(interrupts, (STOP, RUN, RUN, STOP), (CLEAR, RUN, RUN, CLEAR), ALL_IN_RUN)
    interrupts.clock(clear=RESTART_DONE)
    snapshots(interrupts, ALL_IN_RUN)
    check("two returns in one snapshot set it once", not interrupts.restart_done)


def test_restart_done_hresetn():
    # a restart that leaves RUN before the pulse and returns after it
    interrupts = powered()
    interrupts.clock(clear=RESTART_DONE)
    snapshots(interrupts, quadrant(1, STOP))
    snapshots(interrupts, quadrant(1, RESET), bus_reset=True)
    snapshots(interrupts, quadrant(1, CLEAR))
    check("return after the pulse, not yet", not interrupts.restart_done)
    snapshots(interrupts, ALL_IN_RUN)
    check("return after the pulse", interrupts.restart_done)

    # and one that returns during it
    interrupts = powered()
    snapshots(interrupts, quadrant(1, STOP))
    snapshots(interrupts, quadrant(1, CLEAR), ALL_IN_RUN, bus_reset=True)
    check("return during the pulse, not in reset", not interrupts.restart_done)
    snapshots(interrupts, ALL_IN_RUN)
    check("return during the pulse, first snapshot after it", interrupts.restart_done)

    # a restart entirely inside the pulse is not reported
    interrupts = powered()
    interrupts.clock(clear=RESTART_DONE)
    snapshots(interrupts, quadrant(3, STOP), quadrant(3, CLEAR), ALL_IN_RUN, bus_reset=True)
    snapshots(interrupts, ALL_IN_RUN, ALL_IN_RUN)
    check("restart inside the pulse", not interrupts.restart_done)


def test_irq_register():
    interrupts = powered()
    check("RESTART_DONE alone, irq off", interrupts.status == RESTART_DONE and not interrupts.irq)
    interrupts.clock(enable=FRAME_DONE | OVERRUN)
    interrupts.clock()
    check("other enables, irq off", not interrupts.irq)
    interrupts.clock(enable=0xFFFF_FFFF)
    check("IRQ_ENABLE keeps three bits", interrupts.enable == 7)
    check("irq a cycle after the enable", not interrupts.irq)
    interrupts.clock()
    check("enable written while set", interrupts.irq)

    interrupts.clock(clear=0)
    interrupts.clock(clear=FRAME_DONE | OVERRUN)
    check("a write of 0 or of other bits leaves it", interrupts.restart_done)
    interrupts.clock(clear=RESTART_DONE)
    check("a write of 1 clears it, irq a cycle later", not interrupts.restart_done and interrupts.irq)
    interrupts.clock()
    check("irq falls", not interrupts.irq)

    interrupts.clock(states=quadrant(0, STOP))
    interrupts.clock(states=ALL_IN_RUN, clear=RESTART_DONE)
    check("a set wins over a clear in its cycle", interrupts.restart_done)
    interrupts.clock(clear=RESTART_DONE)
    check("and the next clear takes it", not interrupts.restart_done and interrupts.irq)

    interrupts.clock(frame_done=True, overrun=True, clear=RESTART_DONE)
    check("FRAME_DONE and OVERRUN", interrupts.status == FRAME_DONE | OVERRUN)


# RANDOM AGAINST THE RULE
def reference_accept(pairs, valid, time, prev_valid, prev_time, code_start, w, k):
    accepted = []
    for channel in range(128):
        spad = channel % 8
        base = channel - spad
        count = 0
        for first, second in PAIRS[:pairs]:
            if spad not in (first, second):
                continue
            other = base + (second if spad == first else first)
            if valid[other] and abs(time[channel] - time[other]) <= w[channel // 8]:
                count += 1
            if not code_start and prev_valid[other] and abs(time[channel] - prev_time[other]) <= w[channel // 8]:
                count += 1
        accepted.append(bool(valid[channel]) and count >= k[channel // 8])
    return accepted


def test_random():
    generator = random.Random(11)
    for pairs in (6, 7, 8, 10, 16):
        widths = [generator.randrange(64) for _ in range(16)]
        codes = [generator.randrange(4) for _ in range(16)]
        model = running(pairs, zone_w=widths, zone_k=codes)
        w = [max(1, value) for value in widths]
        k = [min(4, code + 2) for code in codes]
        previous = ([0] * 128, [0] * 128)
        model_good = True
        helper_good = True
        for _ in range(200):
            base = generator.randrange(4096 - 100)
            valid = [int(generator.random() < 0.5) for _ in range(128)]
            time = [base + generator.randrange(100) for _ in range(128)]
            code_start = int(generator.random() < 0.1)
            expected = reference_accept(pairs, valid, time, *previous, code_start, w, k)
            model.step(valid, time, code_start, ALL_RUN)
            model_good &= model.accepted.tolist() == expected
            for zone in range(16):
                part = slice(8 * zone, 8 * zone + 8)
                helper = zone_accept(valid[part], time[part], previous[0][part], previous[1][part],
                                     code_start, w[zone], k[zone], pairs)
                helper_good &= helper == expected[part]
            previous = (valid, time)
        check(f"random against the rule, {pairs} pairs", model_good)
        check(f"zone_accept, {pairs} pairs", helper_good)


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    for test in tests:
        try:
            test()
        except Exception as error:
            check(test.__name__, False, f"raised {error!r}")
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
