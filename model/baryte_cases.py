"""Writes the testbench cases in tests/cases from the reference model"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from baryte_model import (  # noqa: E402
    Case, Config, Model, Stream, Timeline, FIELDS, LANES, DROP_STEP, align_lane, hit_word,
    lane_events, load_time, marker_word, word_good, word_period, word_type, write_case, TYPE_HIT,
    OP_SHIFT, OP_LOAD, OP_LOAD2, OP_READ, OP_EXPECT, OP_RSTN, OP_BIST, OP_PHASE,
    OP_BALANCE, OP_FIGURE_RATE, OP_FIGURE_LATENCY, OP_PHASES, OP_TEST, OP_DELTA, OP_END,
    PLACE_CORE, PLACE_CROSSING, PLACE_NOW, RING_SHIFT_PERIODS,
)

GENERATOR = "model/baryte_cases.py"
SIZE = 4000


def hit(period, channel, low):
    return hit_word(channel, ((period - 1) % 16) * 8 + low)


def full_rate(case, rng, first, last, lanes=range(LANES)):
    for period in range(first, last):
        for lane in lanes:
            case.words[period][lane] = hit(period, rng.randrange(64), rng.randrange(8))


def markers(case, first, last, lanes=range(LANES)):
    for period in range(first, last):
        for lane in lanes:
            case.words[period][lane] = marker_word(period)


# script steps
def write_config(case, period, config, place=0):
    """Shift a configuration in and load it; returns the first free period

    The bench writes the whole chain just before the load, because every idle ring
    edge shifts it.
    """
    case.op(period, OP_SHIFT, config.pack())
    load = period + RING_SHIFT_PERIODS + 1
    case.op(load, OP_LOAD, 0, place)
    return load + 2


def read(case, period):
    """A write and two loads with a readout after each; returns the first free period"""
    return read_at(case, period + RING_SHIFT_PERIODS + 1)


def read_at(case, first):
    """A read whose first load falls after period first"""
    second = first + RING_SHIFT_PERIODS + 1
    case.op(first, OP_READ, 0, second)
    return second + RING_SHIFT_PERIODS + 2


def balance(case, period, first_load, last_load, from_reset=False):
    """Hits lost at the pins against the drop counters of two snapshots

    The snapshot of a load placed after period L is taken before group L - 1 is
    popped, so it holds the drops of groups up to L - 2. Every lane counts, since
    the counters count the drops of every lane.
    """
    case.op(period, OP_BALANCE, int(from_reset) << 16, (first_load - 1) << 16 | (last_load - 1))


def reset_pin(case, period, hold=2, residue=0):
    case.op(period, OP_RSTN, hold, PLACE_CORE << 8 | residue)
    return period + hold + 1


# expectations from the model
def finish(case, directory):
    end = [op.period for op in case.ops if op.code == OP_END][0]
    case.periods = end + 6
    del case.words[case.periods:]
    del case.delays[case.periods:]
    final = final_snapshot(case)
    model = Model(case)
    if model.false_locks():
        event = model.false_locks()[0]
        raise SystemExit("%s: lane %d locks at crossing %d off its word boundary"
                         % (case.name, event.lane, event.completion))
    expected = model.run()
    for check in case.checks:
        check(model)
    readouts = model.readouts()
    ops = []
    index = 0
    for op in case.ops:
        ops.append(op)
        if op.code != OP_READ:
            continue
        first, second = readouts[index]
        index += 1
        for which, time in ((0, first), (1, second)):
            if time is None:
                continue
            ranges = model.counters_at(time)
            for name in sorted(FIELDS):
                low, high = ranges[name]
                lsb, width = FIELDS[name]
                if high >= (1 << width) - 1 and low == 0:
                    continue
                ops.append(type(op)(op.period, OP_EXPECT, which << 32 | lsb << 8 | width,
                                    (low & 0xFFFF) << 16 | (high & 0xFFFF)))
    case.ops = ops
    if model.holds:
        queue_drop_deltas(case, final, model, readouts[-1])
    check_queue_drops(case, final, model)
    for op in case.ops:
        if op.code == OP_BALANCE:
            first, last = op.b >> 16, op.b & 0xFFFF
            check_balance_edges(case, expected, first, last)
            absent = [hit for hit in model.hits if hit.absent() and first <= hit.group < last]
            op.a |= len(absent) << 32
    write_case(case, expected, directory, GENERATOR)
    return model, expected


def final_snapshot(case):
    """Markers only from just before the last read, whose second readout then holds every drop

    Lanes that hold every head keep their own markers, so the hold lasts to the end.
    """
    reads = [op for op in case.ops if op.code == OP_READ]
    if not reads:
        raise SystemExit("%s: no read of the counters" % case.name)
    final = reads[-1]
    held = getattr(case, "hold_lanes", ())
    markers(case, final.period - 3, case.periods, [lane for lane in range(LANES) if lane not in held])
    return final


def queue_drop_deltas(case, final, model, readout):
    """Drops of each group between the two snapshots of the last read, all of them sure"""
    before, after = readout
    for hit in model.hits:
        near = abs(hit.arrival - before) < 16 or abs(hit.arrival - after) < 16
        inside = before < hit.arrival < after
        if (near or inside and not hit.queue_drop) and (hit.held or hit.queue_drop or hit.queue_drop_maybe):
            raise SystemExit("%s: lane %d's hit in group %d is not surely dropped between the snapshots"
                             % (case.name, hit.lane, hit.group))
    index = case.ops.index(final)
    for group in range(4):
        lsb, width = FIELDS["queue_drops%d" % group]
        count = sum(1 for hit in model.hits if hit.queue_drop and hit.lane // 4 == group
                    and before < hit.arrival < after)
        case.ops.insert(index + 1, type(final)(final.period, OP_DELTA, lsb << 8 | width, count))
        print("%-9s queue_drops%d rises by %d between the snapshots" % (case.name, group, count))


def check_queue_drops(case, final, model):
    """The last readout expects exactly the drops of a full-queue hold, and none without one"""
    for group in range(4):
        lsb, width = FIELDS["queue_drops%d" % group]
        found = [op for op in case.ops if op.code == OP_EXPECT and op.a == (1 << 32 | lsb << 8 | width)
                 and op.period == final.period]
        dropped = sum(1 for hit in model.hits if hit.queue_drop and hit.lane // 4 == group)
        maybe = sum(1 for hit in model.hits if hit.queue_drop_maybe and hit.lane // 4 == group)
        wanted = min(dropped, 255) << 16 | min(dropped + maybe, 255)
        if len(found) != 1 or found[0].b != wanted:
            raise SystemExit("%s: the last readout does not expect queue_drops%d of %d to %d"
                             % (case.name, group, dropped, dropped + maybe))
        if model.holds:
            print("%-9s queue_drops%d %d to %d" % (case.name, group, dropped, dropped + maybe))


def check_balance_edges(case, expected, first, last):
    """Drops must not straddle the snapshot that closes a balance"""
    for edge in (first, last):
        for group in range(edge - 3, edge + 3):
            for hit in expected.entries[group]:
                if not hit.mandatory() and (hit.stall or hit.masked or hit.mask_maybe or hit.cleared):
                    raise SystemExit("%s: balance edge %d has a drop in group %d" % (case.name, edge, group))


# runs
def case_workload(rng):
    case = Case("workload", SIZE, "full-rate workload at three frame phases")
    full_rate(case, rng, 0, case.periods)
    reset_pin(case, 1)
    case.op(2, OP_FIGURE_RATE, 40, 260)
    config = Config()
    period = 40
    for residue in range(3):
        period = write_config(case, period, config.copy(core_soft_reset=1))
        period = write_config(case, period, config, PLACE_CORE << 8 | residue)
    period = read(case, period + 40)
    case.op(period, OP_PHASES, 3)
    case.op(period + 2, OP_END)
    return case


def case_latency(rng):
    case = Case("latency", SIZE, "uncontended single hits at three frame phases")
    markers(case, 0, case.periods)
    for period in range(0, case.periods):
        lane = rng.randrange(LANES)
        case.words[period][lane] = hit(period, rng.randrange(64), rng.randrange(8))
    reset_pin(case, 1, 2, 0)
    case.op(4, OP_FIGURE_LATENCY, 40, 250)
    reset_pin(case, 80, 2, 1)
    reset_pin(case, 160, 2, 2)
    period = read_at(case, 163 + RING_SHIFT_PERIODS + 1)
    case.op(period, OP_PHASES, 3)
    case.op(period + 2, OP_END)
    return case


HOT_LANE = 6
HOT_CHANNEL = 9


def case_resets(rng):
    case = Case("resets", SIZE, "each reset alone in mid-traffic")
    full_rate(case, rng, 0, case.periods)
    for period in range(500, SIZE):
        case.words[period][HOT_LANE] = hit(period, HOT_CHANNEL, rng.randrange(8))

    # Every lane sends the same words until it has locked, so all lanes lock on one
    # word and their toggles agree. Dead words come first, so that the lock word does
    # not depend on where the search starts.
    for period in range(0, 10):
        for lane in range(LANES):
            case.words[period][lane] = 0
    markers(case, 10, 30)
    reset_pin(case, 1)
    rated = Config(rate_window=256, rate_threshold=20)
    period = write_config(case, 30, rated.copy(core_soft_reset=1))

    # core soft reset released with every toggle at 1
    if toggle_after(case, period + RING_SHIFT_PERIODS + 1) != 1:
        period += 1
    release = period + RING_SHIFT_PERIODS + 1
    period = write_config(case, period, rated, PLACE_CORE << 8 | 1)
    case.checks.append(lambda model: check_toggles(model, case.name, release, 1))

    # core soft reset with a snapshot inside it, whose first readout covers the above
    period = write_config(case, period + 40, rated.copy(core_soft_reset=1))
    period = read(case, period)
    period = write_config(case, period, rated, PLACE_CORE << 8 | 2)

    # crossing soft resets at two crossing phases
    for phase in (1, 6):
        period = write_config(case, period, rated.copy(xing_soft_reset=1))
        period = write_config(case, period, rated, PLACE_CROSSING << 8 | phase)

    # pin reset, then a ring access in the first cycle after it
    period = reset_pin(case, period + 30, 3, 1)
    period = write_config(case, period, Config(watchdog_reload=30), PLACE_NOW << 8)
    period = read(case, period + 4)
    case.op(period, OP_END)
    return case


def toggle_after(case, period):
    """Lane 0's toggle at a load placed after period, as far as the case is written"""
    timeline = Timeline(case)
    stream = Stream(case.words, case.delays)
    events = lane_events(case, timeline, stream, 0)
    time = load_time(period)
    certain = [event for event in events.certain if event.completion + 1 < time]
    possible = [event for event in events.possible if event.completion + 1 < time]
    if len(certain) != len(possible):
        raise SystemExit("%s: lane 0 has no certain toggle at period %d" % (case.name, period))
    return len(certain) % 2


def check_toggles(model, name, period, value):
    """Every lane's toggle at a load placed after period, counted from the last pin reset"""
    time = load_time(period)
    since = max(start for start, end, kind in model.timeline.core_resets if kind == "rstn" and start < time)
    for lane, result in enumerate(model.lanes):
        certain = [event for event in result.certain if since < event.completion + 1 < time]
        possible = [event for event in result.possible if since < event.completion + 1 < time]
        if len(certain) != len(possible) or len(certain) % 2 != value:
            raise SystemExit("%s: lane %d toggle at period %d is not %d" % (name, lane, period, value))


def case_bist(rng):
    case = Case("bist", SIZE, "BIST entry and exit in mid-traffic, then test mode")
    full_rate(case, rng, 0, case.periods)
    reset_pin(case, 1)
    case.op(40, OP_BIST, 1)
    case.op(80, OP_BIST, 0)
    period = read(case, 130)
    case.op(period, OP_BIST, 1)
    case.op(period + 200, OP_BIST, 0)
    period = read(case, period + 260)

    # soft resets loaded in test mode leave the lanes locked and the frames going
    case.op(period + 1, OP_TEST, 1)
    period = write_config(case, period + 2, Config(core_soft_reset=1, xing_soft_reset=1))
    period = read(case, period)

    # rst_n in test mode releases every domain at once and clears the BIST result,
    # and function returns before any lane locks again
    period = reset_pin(case, period + 4, 2, 5)
    case.op(period + 1, OP_TEST, 0)
    period = read(case, period + 4)
    case.op(period, OP_END)
    return case


def case_masked(rng):
    case = Case("masked", SIZE, "strip masking at the shortest rate window under full rate")
    full_rate(case, rng, 0, case.periods)
    for period in range(500, 640):
        case.words[period][5] = hit(period, 17, rng.randrange(8))
    for period in range(500, 760, 2):
        case.words[period][9] = hit(period, 33, rng.randrange(8))
    for period in range(500, 760):
        case.words[period][13] = hit(period, 40 + period % 2, rng.randrange(8))
    reset_pin(case, 1)
    rated = Config(rate_window=128, rate_threshold=10)
    period = write_config(case, 30, rated.copy(core_soft_reset=1))
    period = write_config(case, period, rated, PLACE_CORE << 8)

    # a revived lane holds the merge until its own hit is in its head
    revival_episode(case, REVIVAL_START, keep=(9, 13))
    case.checks.append(lambda model: check_revival(model, case.name, REVIVAL_START))
    case.op(700, OP_SHIFT, rated.copy(watchdog_reload=TIE_RELOAD).pack())
    period = read_at(case, 720)
    balance(case, 720, 301, 720, True)

    # Lane 1's refill horizon holds lane 2's tie until lane 1's own hit is back in its
    # head, and lane 1 revived after ten silent periods holds the merge without the
    # horizon it had before its death
    refill_tie_episode(case, TIE_STOP)
    case.checks.append(lambda model: check_tie(model, case.name, TIE_STOP))
    revival_episode(case, SECOND_REVIVAL_START, lane=1, dead=SECOND_REVIVAL_DEAD, silent=10)
    case.checks.append(lambda model: check_revival(model, case.name, SECOND_REVIVAL_START, 1, 10))

    # Two marker lanes eight periods apart hold every head until the end of the run.
    # A load with the same configuration takes a snapshot once every queue is full, so
    # the last read gives the drops between two snapshots, which no head depth changes.
    full_queue_episode(case, HOLD_START, HOLD_LANES)
    period = write_config(case, period, rated)
    full_queue_trickle(case, period + 3, period + RING_SHIFT_PERIODS - 6, HOLD_LANES)
    period = read(case, period)
    case.op(period, OP_END)
    return case


TIE_RELOAD = 136
TIE_STOP = 779
TIE_LANES = (1, 2)
TIE_STOP_LANE = 3
SECOND_REVIVAL_START = 830
SECOND_REVIVAL_DEAD = (2, 3, 5, 6, 7, 9, 10, 11, 13, 14, 15)
HOLD_START = 1000
HOLD_LANES = (0, 4)
HOLD_FILL = 140
HOLD_STEP = 12


def refill_tie_episode(case, stop):
    """Lane 1 drains three held hits and then ties with lane 2 in the group being sent

    The stop lane's fourth bad word, its last event, falls in period stop (11 modulo
    16), so it holds lane 1's hits of tag periods 11 to 13 until its watchdog expires,
    which TIE_RELOAD places after both lanes' hits tagged 8 * 15 have arrived. Lane 1
    pops its three late hits on consecutive cycles and refills the tie while the head
    is empty, so its refill horizon of period 14 must hold lane 2's tie. The other
    lanes send markers meanwhile.
    """
    first, second = TIE_LANES
    quiet = [lane for lane in range(LANES) if lane not in (first, second, TIE_STOP_LANE)]
    for period in range(stop - 3, stop + 37):
        case.words[period][TIE_STOP_LANE] = 0
    markers(case, stop - 2, stop + 7, quiet + [first, second])
    for period in range(stop + 1, stop + 4):
        case.words[period][first] = hit(period, 3 * period % 64, period % 8)
    for lane in TIE_LANES:
        case.words[stop + 5][lane] = hit(stop + 5, 10 + lane, 0)


def check_tie(model, name, stop):
    group = stop + 4
    lanes = [hit.lane for hit in model.expected.entries[group]]
    if lanes != list(TIE_LANES) or model.expected.unordered[group]:
        raise SystemExit("%s: group %d holds lanes %s, not the ordered tie" % (name, group, lanes))


def full_queue_episode(case, start, lanes):
    """Lane B's count jumps eight periods ahead of lane A's, both sending markers

    B loses its lock on the jump and locks again about twelve periods later. From
    then on the two horizons are 64 crossings apart, every head is held and every
    other lane's queue fills at one entry a word period. The other lanes send markers
    until B is back, so no hit waits when the hold begins.
    """
    steady, ahead = lanes
    others = [lane for lane in range(LANES) if lane not in lanes]
    markers(case, start - 20, case.periods, [steady])
    markers(case, start - 20, start, [ahead])
    for period in range(start, case.periods):
        case.words[period][ahead] = marker_word(period + 8)
    markers(case, start - 2, start + 17, others)
    markers(case, start + 17 + HOLD_FILL, case.periods, others)
    case.hold_lanes = lanes


def full_queue_trickle(case, first, last, lanes):
    """One hit every HOLD_STEP periods on the lanes whose queues are full"""
    for period in range(first, last, HOLD_STEP):
        for lane in range(LANES):
            if lane not in lanes:
                case.words[period][lane] = hit(period, (7 * lane + period) % 64, lane % 8)


LEAD_LANE = 10
LEAD = 7
STOP_LANE = 3
QUEUE_EPISODES = [((9,), [11]), ((8, 9), [10, 11]), ((8,), [10]), ((9,), [11])]


def case_burst(rng):
    case = Case("burst", 4096, "reversed tag order, lanes ahead in time, and stalled merges")
    full_rate(case, rng, 0, case.periods)
    for period in range(0, case.periods):
        pattern = period % 4
        for lane in range(LANES):
            if pattern == 0:
                low = 7 - lane // 2
            elif pattern == 1:
                low = 7 - (lane % 4) * 2
            elif pattern == 2:
                low = (lane * 5) % 8
            else:
                continue
            case.words[period][lane] = hit(period, rng.randrange(64), low)

    # lane ahead by LEAD periods
    for period in range(60, 160):
        case.words[period][LEAD_LANE] = hit(period + LEAD, rng.randrange(64), rng.randrange(8))
    reset_pin(case, 1)
    period = write_config(case, 200, Config(watchdog_reload=100))
    first_load = period + RING_SHIFT_PERIODS + 1
    first = read_at(case, first_load)

    # stopped lane with a long watchdog
    for stop in range(first + 14, first + 44):
        case.words[stop][STOP_LANE] = 0
    second_load = first + RING_SHIFT_PERIODS + 3
    period = read_at(case, second_load)
    balance(case, second_load, first_load, second_load)

    # One lane backed up alone behind the longest stall, at lanes 5 and 14. The
    # reload is written as 255 and taken as 190. The merge pops the backlog on
    # consecutive cycles until its head entries run out.
    period = write_config(case, period, Config(watchdog_reload=255))
    for index, (lane, stop_lane) in enumerate(BACKLOG_EPISODES):
        backlog_episode(case, period + 2 + 80 * index, lane, stop_lane)

    # Lane 5 stopped with its horizon in period 2 must hold a lone hit tagged 8 * 6,
    # four periods past it, until its watchdog expires. It is lane 12's oldest hit,
    # so it reaches the head first.
    start = period + 162 + (15 - (period + 162)) % 16
    backlog_episode(case, start, BOUNDARY_LANE, BOUNDARY_STOP_LANE)
    markers(case, start + 5, start + 8, [BOUNDARY_LANE])
    case.words[start + 8][BOUNDARY_LANE] = hit(start + 8, 21, 0)
    third_load = period + RING_SHIFT_PERIODS + 1
    period = read_at(case, third_load)
    balance(case, third_load, second_load, third_load)

    # Group 2 lanes ahead in time keep their queues filled while a stall drains,
    # and a new hit must wait behind them even when another lane's queue is empty
    period = write_config(case, period, Config(watchdog_reload=80))
    start = period + 5
    for ahead, quiet in QUEUE_EPISODES:
        for index in range(start, start + 120):
            for lane in ahead:
                case.words[index][lane] = hit(index + LEAD, rng.randrange(64), rng.randrange(8))
        markers(case, start - 10, start + 70, quiet)
        for index in range(start + 40, start + 70):
            case.words[index][STOP_LANE] = 0
        start += 150
    period = read_at(case, start)
    case.op(period, OP_END)
    return case


BACKLOG_EPISODES = [(5, 3), (14, 9)]
BACKLOG_HITS = 5
BACKLOG_END = 10
BOUNDARY_LANE = 12
BOUNDARY_STOP_LANE = 5
REVIVAL_LANE = 6
REVIVAL_START = 640
REVIVAL_DEAD = (2, 3, 7, 10, 11, 14, 15)


def backlog_episode(case, start, lane, stop_lane):
    """A stopped lane blocks the merge while lane alone sends hits

    The stopped lane's last event is its fourth bad word, in period start + 3, so
    it blocks tags from that period on. With the reload at its highest, 190
    cycles, the lane's hits of periods start + 5 to start + 9 are late when the
    watchdog expires and still within 63 crossings of the other horizons, so the
    merge pops them on consecutive cycles, all counted late. The other lanes send
    markers meanwhile and their first hits after the stall reach their heads just
    after that drain.
    """
    quiet = [other for other in range(LANES) if other not in (lane, stop_lane)]
    for period in range(start, start + 40):
        case.words[period][stop_lane] = 0
    markers(case, start + 1, start + 14, quiet)
    markers(case, start + 4, start + BACKLOG_END - BACKLOG_HITS, [lane])
    markers(case, start + BACKLOG_END, start + 15, [lane])


def revival_episode(case, start, keep=(), lane=REVIVAL_LANE, dead=REVIVAL_DEAD, silent=20):
    """Every lane after the revived one in its rate group's read order is dead

    So when the revived lane's word event is read, no live lane but the revived one
    can still block the merge, and its hit with the oldest tag of the period must
    still be popped first. The lanes in keep go on with their own hits.
    """
    for period in range(start, start + 46):
        for other in dead:
            case.words[period][other] = 0
    for period in range(start, start + silent):
        case.words[period][lane] = 0
    for period in range(start + silent - 2, start + 46):
        for other in range(LANES):
            if other not in dead and other not in keep:
                low = 0 if other == lane else 7
                case.words[period][other] = hit(period, (5 * other + period) % 64, low)


def check_revival(model, name, start, lane=REVIVAL_LANE, silent=20):
    locks = [event for event in model.lanes[lane].certain
             if event.lock and start + silent <= event.completion // 8 < start + 46]
    if len(locks) != 1 or word_type(locks[0].word) != TYPE_HIT:
        raise SystemExit("%s: lane %d does not relock on a certain hit" % (name, lane))
    group = locks[0].completion // 8 - 1
    entries = model.expected.entries[group]
    if not entries or entries[0].lane != lane or len(entries) < 2 or model.expected.unordered[group]:
        raise SystemExit("%s: group %d does not start with the revived lane" % (name, group))
    return group


PARITY_LANE = 2
TAG_LANE = 7
DEAD_LANE = 12
SATURATE_LANES = (1, 15)
SCATTER_LANE = 6
DELAY_LANE = 14
FALSE_LOCK_LANE = 11
SPREAD_LANES = (5, 0, 8, 13)


def case_errors(rng):
    case = Case("errors", SIZE, "error words, a dead lane, late and excess hits, and a false-lock pattern")
    full_rate(case, rng, 0, case.periods)
    reset_pin(case, 1)

    # parity and type errors
    for period in (40, 45, 50):
        case.words[period][PARITY_LANE] ^= 1
    case.words[55][PARITY_LANE] = case.words[55][PARITY_LANE] | 0xC000
    if bin(case.words[55][PARITY_LANE]).count("1") % 2 == 0:
        case.words[55][PARITY_LANE] ^= 1

    # tag errors: wrong period twice, then a marker off its crossing
    for period in (42, 47):
        case.words[period][TAG_LANE] = hit(period + 3, 5, 2)
    case.words[52][TAG_LANE] = marker_bad(52)

    # Scattered parity and tag errors, more than align_drop in all but never two in a
    # row, so the lane keeps its lock
    for period in (60, 62, 65, 67, 70, 73):
        if period % 2:
            case.words[period][SCATTER_LANE] = hit(period + 5, 12, 4)
        else:
            case.words[period][SCATTER_LANE] ^= 1

    # dead lane and its revival
    for period in range(280, 320):
        case.words[period][DEAD_LANE] = 0
    period = read_at(case, 300)

    # saturating parity counters
    for period_index in range(130, 660, 2):
        for lane in SATURATE_LANES:
            case.words[period_index][lane] ^= 1

    # a lane late by five crossings, then by thirteen, carrying markers only
    markers(case, 540, 720, [DELAY_LANE])
    for period_index in range(560, 590):
        case.delays[period_index][DELAY_LANE] = 5
    for period_index in range(620, 640):
        case.delays[period_index][DELAY_LANE] = 13
    second = read_at(case, 990)
    balance(case, 990, 300, 990)

    # false-lock pattern after a forced drop
    false_lock(case, rng, FALSE_LOCK_LANE, second + 10)
    period = read(case, second + 60)

    # Three heads behind a long stall spread over more than half the tag range,
    # so that each is younger than another and the merge must force its pops.
    period = write_config(case, period, Config(watchdog_reload=255))
    first = period + RING_SHIFT_PERIODS + 1
    following = read_at(case, first)
    stop = first + 20
    markers(case, stop - 10, stop + 40)
    for index in range(stop, stop + 20):
        case.words[index][SPREAD_LANES[0]] = 0
    case.words[stop + 4][SPREAD_LANES[1]] = hit(stop + 4, 11, 0)
    case.words[stop + 9][SPREAD_LANES[2]] = hit(stop + 9, 22, 0)
    case.words[stop + 13][SPREAD_LANES[3]] = hit(stop + 13, 33, 7)
    second_load = following + RING_SHIFT_PERIODS + 1
    last = read_at(case, second_load)
    balance(case, second_load, first, second_load)
    case.op(last, OP_END)
    return case


def marker_bad(period):
    word = marker_word(period) | (3 << 1)
    if bin(word).count("1") % 2 == 0:
        word ^= 1
    return word


def shifted_candidate(first, second, shift):
    high = ((first >> 8) & 0xFF) << 8 | ((second >> 8) & 0xFF)
    low = (first & 0xFF) << 8 | (second & 0xFF)
    return ((high >> (8 - shift)) & 0xFF) << 8 | ((low >> (8 - shift)) & 0xFF)


def word_options(period):
    return [marker_word(period)] + [hit(period, channel, low) for channel in range(64) for low in range(8)]


def false_lock(case, rng, lane, start, run=7):
    """Four bad words drop the lock, then hits that look good four crossings off their boundary"""
    for period in range(start, start + 3):
        case.words[period][lane] = 0
    drop = start + 3
    for attempt in range(100):
        words = shift_four_run(drop, run, rng)
        if words is None:
            continue
        for period, word in words.items():
            case.words[period][lane] = word
        if lock_behaviour(case, lane, drop) == (False, True):
            return
    raise SystemExit("no false-lock pattern found")


def shift_four_run(first, run, rng):
    """Hits whose candidates four crossings late are hits with stepping periods

    Seen four crossings late, a hit's channel bits 3:2 become the type and its tag bits
    2:0 with the parity bit become the period, so we step those and use the remaining
    channel bits to fix both parities. The first word is the one that drops the lock,
    so its tag bit 3 is flipped for a parity error that the shifted candidate does not
    see, and the candidates one to three crossings late are made bad so that the search
    after the drop walks on to the fourth. The candidate after the run is made bad.
    """
    words = {}
    start_value = rng.randrange(16)
    for step in range(run + 2):
        period = first + step
        value = (start_value + step) % 16
        options = []
        for high in range(4):
            for bottom in range(4):
                word = hit(period, high << 4 | 1 << 2 | bottom, value >> 1)
                if word & 1 != value & 1:
                    continue
                if step == 0:
                    word ^= 1 << 4
                if step == 1:
                    if any(word_good(shifted_candidate(words[period - 1], word, shift)) for shift in (1, 2, 3)):
                        continue
                if step > 0:
                    candidate = shifted_candidate(words[period - 1], word, 4)
                    good = word_good(candidate)
                    if step <= run and not (good and word_period(candidate) == (start_value + step) % 16):
                        continue
                    if step > run and good:
                        continue
                options.append(word)
        if not options:
            return None
        words[period] = rng.choice(options)
    return words


def lock_behaviour(case, lane, drop):
    """Whether eight-word and three-word alignment lock off the boundary after the drop"""
    stream = Stream(case.words, case.delays)
    result = []
    for lock_words in (8, 3):
        events, trace = align_lane(stream, lane, 8 * drop + 7 + DROP_STEP, 8 * (drop + 40), lambda completion: 4, lock_words)
        wrong = any(event.lock and event.completion % 8 != 7 for event in events)
        result.append(wrong)
    return tuple(result)


def case_ring(rng):
    case = Case("ring", SIZE, "register ring: write, readback, snapshots and soft resets")
    full_rate(case, rng, 0, case.periods)
    period = reset_pin(case, 1)
    custom = Config(watchdog_reload=40, rate_window=2000, rate_threshold=3000, align_drop=5)
    period = write_config(case, period, custom, PLACE_NOW << 8)
    period = read(case, period + 6)

    # soft reset released by a double load
    period = write_config(case, period, custom.copy(core_soft_reset=1))
    case.op(period, OP_SHIFT, custom.pack())
    case.op(period + RING_SHIFT_PERIODS + 1, OP_LOAD2, 0, PLACE_CORE << 8 | 1)
    period += RING_SHIFT_PERIODS + 4

    # one load ends a soft reset and moves the schedule
    period = write_config(case, period, custom.copy(core_soft_reset=1))
    moved = custom.copy(group_offset=25)
    period = write_config(case, period, moved, PLACE_CORE << 8 | 2)

    # snapshot freshness
    first = period + 20 + RING_SHIFT_PERIODS + 1
    for error in (first + 70, first + 80):
        case.words[error][4] ^= 1
    after = read_at(case, first)
    case.words[after - 100][4] ^= 1
    period = read(case, after + 2)
    case.op(period, OP_END)
    return case


def case_phase(rng):
    case = Case("phase", SIZE, "crossing clock at a fixed phase, wandering and drifting")
    full_rate(case, rng, 0, case.periods)
    case.op(0, OP_PHASE, 0, 4158)
    reset_pin(case, 1)
    case.op(150, OP_PHASE, 1, 0)
    case.op(300, OP_PHASE, 2, 0)
    period = read(case, 450)
    case.op(period, OP_END)
    return case


HORIZON_RELOADS = (40, 50, 60)
HORIZON_STOPS = (3, 12, 6, 9, 0, 15, 5, 10, 2, 14)
HORIZON_SPACING = 40
BACKLOG_LANE = 4
AHEAD_LANES = ((0, 3), (1, 4), (2, 4), (8, 4), (9, 3), (10, 4), (11, 2))
RELOCK_LANE = 13


def case_horizons(rng):
    case = Case("horizons", SIZE, "refill horizons: backlogs that end in every cycle around a lane's next hit, "
                "dead lanes with busy queues, and a relock with the count moved back")
    full_rate(case, rng, 0, case.periods)
    markers(case, 0, 24)
    reset_pin(case, 1)

    # Each stopped chip sends five bad words, and its lane holds the merge until its
    # watchdog expires. At each reload the backlogs behind it end at other cycles.
    def stop_chips(first, last):
        for index, start in enumerate(range(first, last - 20, HORIZON_SPACING)):
            lane = HORIZON_STOPS[index % len(HORIZON_STOPS)]
            for period in range(start, start + 5):
                case.words[period][lane] = 0

    period = 30
    window = 30
    for reload in HORIZON_RELOADS:
        stop_chips(window + 10, period + RING_SHIFT_PERIODS + 1)
        period = write_config(case, period, Config(watchdog_reload=reload))
        window = period
    first = period + RING_SHIFT_PERIODS + 1
    period = read_at(case, first)
    stop_chips(window + 10, first + RING_SHIFT_PERIODS + 1)
    balance(case, first + RING_SHIFT_PERIODS + 1, 1, first, True)

    # Lanes ahead in time keep hits queued, and a stopped chip leaves a backlog. A
    # crossing soft reset in its tail stops every lane, so the lanes die with their
    # queues busy and drain while dead.
    period = write_config(case, period, Config(watchdog_reload=100))
    reset_load = period + RING_SHIFT_PERIODS + 1
    for index in range(reset_load - 30, reset_load + 10):
        for lane, lead in AHEAD_LANES:
            case.words[index][lane] = hit(index + lead, rng.randrange(64), rng.randrange(8))
    for index in range(reset_load - 10, reset_load - 5):
        case.words[index][BACKLOG_LANE] = 0
    period = write_config(case, period, Config(watchdog_reload=100, xing_soft_reset=1))

    # The relocking lane comes back seven periods ahead with its queue busy, then its
    # chip moves the count back by three periods. With the long reload it stays live.
    period = write_config(case, period, Config(watchdog_reload=230), PLACE_CROSSING << 8 | 3)
    moved = period + 40
    for index in range(reset_load, moved):
        case.words[index][RELOCK_LANE] = hit(index + 7, rng.randrange(64), rng.randrange(8))

    # The search must lock on the first eight words after the drop, so that the lane's
    # old horizon covers the others' tags until its new count arrives.
    for attempt in range(100):
        for index in range(moved, case.periods):
            case.words[index][RELOCK_LANE] = hit(index + 4, rng.randrange(64), rng.randrange(8))
        events = lane_events(case, Timeline(case), Stream(case.words, case.delays), RELOCK_LANE)
        relock = [event.completion // 8 for event in events.possible if event.lock and event.completion > 8 * moved]
        if relock and max(relock) == moved + 11:
            break
    else:
        raise SystemExit("%s: no early relock of lane %d" % (case.name, RELOCK_LANE))
    period = read(case, period)
    case.op(period, OP_END)
    return case


def reload_read(case, first, reload):
    """A read whose first load also writes the reload; returns the first free period"""
    case.op(first - RING_SHIFT_PERIODS - 1, OP_SHIFT, Config(watchdog_reload=reload).pack())
    return read_at(case, first)


def check_backlog(model, name, lane, start):
    """Every hit of a lone backlog is late in the model"""
    late = [hit for hit in model.hits if hit.late and hit.lane == lane and start <= hit.group < start + 16]
    groups = [hit.group for hit in late]
    wanted = list(range(start + BACKLOG_END - BACKLOG_HITS - 1, start + BACKLOG_END - 1))
    if groups != wanted:
        raise SystemExit("%s: lane %d's backlog from period %d is late in groups %s, not %s"
                         % (name, lane, start, groups, wanted))


HIGH_EPISODES = [(13, 2), (5, 3), (14, 9), (12, 5), (0, 15)]


def expiry_snapshot(case, period, config, cycles):
    """Write config with a load whose snapshot falls a number of cycles after an event

    A load placed after period L with a residue takes its snapshot of the lanes in
    core cycle 24 L + 38 + residue, and the event of a word of period w reloads the
    watchdog in cycle 24 w + 30, so the two lie 24 (L - w) + 8 + residue cycles
    apart. Returns the first free period, the period w and the load's time.
    """
    load = period + RING_SHIFT_PERIODS + 1
    whole, residue = divmod(cycles - 8, 24)
    write_config(case, period, config, PLACE_CORE << 8 | residue)
    return load + 2, load - whole, load_time(load, PLACE_CORE, residue)


def stop_at(case, last, lane, periods=12):
    """A chip stops sending, so its fourth bad word, in period last, is its last event"""
    for index in range(last - 3, last - 3 + periods):
        case.words[index][lane] = 0


EXPIRY_HIGH = [(7, 10), (11, 4)]


def case_reload_high(rng):
    case = Case("reload_high", SIZE, "watchdog reloads written at and above the highest taken, 190 cycles")
    full_rate(case, rng, 0, case.periods)
    reset_pin(case, 1)
    episodes = iter(HIGH_EPISODES)

    def backlog(start, pair=None):
        lane, stop_lane = pair or next(episodes)
        backlog_episode(case, start, lane, stop_lane)
        case.checks.append(lambda model: check_backlog(model, case.name, lane, start))

    # 255 written in traffic. Two lanes back up alone behind stopped lanes, and at
    # 255 cycles their hits would fall more than 63 crossings behind the horizons.
    first = 30 + RING_SHIFT_PERIODS + 1
    period = reload_read(case, first, 255)
    backlog(first + 40)
    backlog(first + 120)

    # The load that writes 191 takes its snapshot 191 cycles after a stopped lane's
    # last event under 255, when the lane is dead at 190 and still live at 191.
    period, last, time = expiry_snapshot(case, period, Config(watchdog_reload=191), 191)
    backlog(last - 3, EXPIRY_HIGH[0])
    case.checks.append(lambda model, time=time: check_expiry(model, case.name, EXPIRY_HIGH[0][1], time, 1))

    # just above the bound
    second = period + RING_SHIFT_PERIODS + 1
    period = reload_read(case, second, 191)
    balance(case, second, first, second)
    backlog(second + 40)

    # The load that writes 190 reads a lane stopped under 191 one cycle before its
    # watchdog expires, live at 190 and dead at any lower bound.
    period, last, time = expiry_snapshot(case, period, Config(watchdog_reload=190), 190)
    backlog(last - 3, EXPIRY_HIGH[1])
    case.checks.append(lambda model, time=time: check_expiry(model, case.name, EXPIRY_HIGH[1][1], time, 0))

    # At the bound, with the read's first load inside a stall. Its snapshot comes
    # after two held hits have fallen behind the group being sent and before the
    # stopped lane dies, so the balance ends at the first held group. The next
    # backlog waits until the stopped lane has locked again.
    third = period + RING_SHIFT_PERIODS + 1
    held = held_snapshot(case, third)
    period = reload_read(case, third, 190)
    case.op(third, OP_BALANCE, 0, (second - 1) << 16 | held)
    backlog(third + 60)

    # A core soft reset whose load also writes 255, so the update reaches the core
    # while it enters the reset. The release keeps 255 and traffic goes on. The
    # entry is a double load, so the update toggle falls at the align_drop load.
    case.op(period, OP_SHIFT, Config(watchdog_reload=255, core_soft_reset=1).pack())
    case.op(period + RING_SHIFT_PERIODS + 1, OP_LOAD2)
    period += RING_SHIFT_PERIODS + 4
    hold = period
    period = write_config(case, period, Config(watchdog_reload=255), PLACE_CORE << 8 | 1)
    backlog(period + 30)

    # align_drop of 1 written just before a lane's lone bad word
    period = drop_update(case, period, Config(watchdog_reload=255))

    # back in range for the last read
    last = period + RING_SHIFT_PERIODS + 1
    period = reload_read(case, last, 150)
    balance(case, last, hold, last, True)
    case.op(period, OP_END)
    return case


HELD_SNAPSHOT = (6, 0)


def held_snapshot(case, load):
    """A lane backs up behind a stopped lane across the snapshot of a load

    The stopped lane's last event falls in period load - 5, so at 190 cycles its
    watchdog expires 21 crossings after the snapshot. The groups of the lane's
    first two held hits have ended by the snapshot, and the merge must still hold
    them. Returns the first held group.
    """
    start = load - 8
    lane, stop_lane = HELD_SNAPSHOT
    backlog_episode(case, start, lane, stop_lane)
    case.checks.append(lambda model: check_backlog(model, case.name, lane, start))
    case.checks.append(lambda model: check_held(model, case.name, lane, load_time(load)))
    return start + BACKLOG_END - BACKLOG_HITS - 1


# The model takes a hit counted later than this many crossings after a snapshot
# to be surely outside it.
SNAPSHOT_MARGIN = 17.0


def check_held(model, name, lane, time):
    """The snapshot at time counts none of the lane's held hits"""
    held = [hit for hit in model.hits if hit.late and hit.lane == lane and abs(hit.arrival - time) < 64]
    if len(held) != BACKLOG_HITS or any(hit.late_from < time + SNAPSHOT_MARGIN for hit in held):
        raise SystemExit("%s: lane %d's held hits may count before the snapshot at %.1f" % (name, lane, time))


# The crossing copy of align_drop takes the shadow at the third xing_clk edge
# after the load. After a load in core cycle 24 L + 44 that is the edge that
# judges the lanes' words of period L + 1, so they still see the old value.
UPDATE_RESIDUE = 8
UPDATE_LANE = 8


def drop_update(case, period, config):
    """Write config with an align_drop of 1 and one bad word right after the load

    The bad word is the lane's first in a row and comes under the old value of
    4, so the lane keeps its lock. Returns the first free period.
    """
    load = period + RING_SHIFT_PERIODS + 1
    case.words[load + 1][UPDATE_LANE] ^= 1
    case.checks.append(lambda model: check_kept_lock(model, case.name, UPDATE_LANE, load + 1))
    return write_config(case, period, config.copy(align_drop=1), PLACE_CORE << 8 | UPDATE_RESIDUE)


def check_kept_lock(model, name, lane, period):
    """The lane's bad word in period is a certain event and the lane stays locked"""
    events = [event for event in model.lanes[lane].certain if period <= event.completion // 8 < period + 9]
    periods = [event.completion // 8 for event in events]
    if periods != list(range(period, period + 9)) or word_good(events[0].word) or any(event.lock for event in events):
        raise SystemExit("%s: lane %d does not keep its lock over its bad word in period %d" % (name, lane, period))


def check_expiry(model, name, lane, time, dead):
    """A readout holds the snapshot at time, and it reads the stopped lane exactly"""
    if not any(first == time for first, second in model.readouts()):
        raise SystemExit("%s: no readout of the snapshot after lane %d's last event" % (name, lane))
    ranges = model.counters_at(time)
    if ranges["lane_dead%d" % lane] != (dead, dead):
        raise SystemExit("%s: lane %d reads dead %s at its expiry, not exactly %d"
                         % (name, lane, ranges["lane_dead%d" % lane], dead))


LOW_STOP_LANES = (6, 11)
EXPIRY_LOW = (9, 14)


def case_reload_low(rng):
    case = Case("reload_low", 4096, "watchdog reloads written at and below the lowest taken, 26 cycles")
    full_rate(case, rng, 0, case.periods)
    reset_pin(case, 1)

    # Two lanes stop for 20 periods at each reload, and the bounded reload holds
    # the merge for them.
    def stop_lanes(start):
        for offset, lane in enumerate(LOW_STOP_LANES):
            for index in range(start + 60 * offset, start + 60 * offset + 20):
                case.words[index][lane] = 0

    # 0, then 25 and 26 written in traffic
    first = 30 + RING_SHIFT_PERIODS + 1
    period = reload_read(case, first, 0)
    stop_lanes(first + 40)

    # The load that writes 25 takes its snapshot 27 cycles after a stopped lane's
    # last event under 0, when the lane is dead at 26 and still live at 27.
    period, last, time = expiry_snapshot(case, period, Config(watchdog_reload=25), 27)
    stop_at(case, last, EXPIRY_LOW[0])
    case.checks.append(lambda model, time=time: check_expiry(model, case.name, EXPIRY_LOW[0], time, 1))

    # The crossing clock wanders at 25 and 26. Its edge moves within one core
    # cycle, so the synchronizer takes it at the same core_clk edge and in
    # simulation the word events still reach the core 24 cycles apart.
    second = period + RING_SHIFT_PERIODS + 1
    case.op(period + 2, OP_PHASE, 1, 0)
    period = reload_read(case, second, 25)
    balance(case, second, first, second)
    stop_lanes(second + 40)
    third = period + RING_SHIFT_PERIODS + 1
    period = reload_read(case, third, 26)
    balance(case, third, second, third)
    stop_lanes(third + 40)
    case.op(period, OP_PHASE, 0, 2495)

    # a core soft reset whose load also writes 0, released with 0 kept
    period = write_config(case, period, Config(watchdog_reload=0, core_soft_reset=1))
    period = write_config(case, period, Config(watchdog_reload=0), PLACE_CORE << 8 | 2)
    stop_lanes(period + 20)

    # rst_n in mid-traffic, then 5 written in the first ring cycles after it
    period = reset_pin(case, period + 150, 3, 1)
    period = write_config(case, period, Config(watchdog_reload=5), PLACE_NOW << 8)
    stop_lanes(period + 20)

    # A load of the same value reads a lane stopped under 5 in the last cycle that
    # it lives at 26, and dead at any lower bound.
    period, last, time = expiry_snapshot(case, period, Config(watchdog_reload=5), 26)
    stop_at(case, last, EXPIRY_LOW[1])
    case.checks.append(lambda model, time=time: check_expiry(model, case.name, EXPIRY_LOW[1], time, 0))

    # Back in range for the last read. It has no balance, because the lanes relock
    # after rst_n at a time that the model does not know, and some of the hits
    # cleared then may never have been made.
    period = reload_read(case, period + RING_SHIFT_PERIODS + 1, 60)
    case.op(period, OP_END)
    return case


CASES = [case_workload, case_latency, case_resets, case_bist, case_masked,
         case_burst, case_errors, case_ring, case_phase, case_horizons,
         case_reload_high, case_reload_low]


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    only = sys.argv[2:]
    os.makedirs(directory, exist_ok=True)
    for index, builder in enumerate(CASES):
        rng = random.Random(1000 + index)
        case = builder(rng)
        if only and case.name not in only:
            continue
        model, expected = finish(case, directory)
        mandatory = sum(hit.mandatory() for entries in expected.entries for hit in entries)
        optional = sum(not hit.mandatory() for entries in expected.entries for hit in entries)
        print("%-9s %5d periods %6d mandatory hits %5d optional" % (case.name, case.periods, mandatory, optional))


if __name__ == "__main__":
    main()
