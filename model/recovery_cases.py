"""Writes the merge recovery runs of tb/own/recovery_tb.sv"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from baryte_model import (  # noqa: E402
    Case, Config, Stream, Timeline, LANES, GOOD, OP_BALANCE, OP_FIGURE_LATENCY, OP_END, lane_events,
    marker_word, word_type, word_good, TYPE_HIT,
)
from baryte_cases import hit, markers, read_at, reset_pin, write_config  # noqa: E402

GENERATOR = "model/recovery_cases.py"
PERIODS = 940
SHARE = 0.5
CONFIG = Config(watchdog_reload=190, align_drop=1)

# The load of CONFIG lands in period 231, so every fault starts after it. The
# lanes send markers alone from QUIET on, so that every hit has left or been
# dropped when the counters are read.
FAULT = 240
FIRST_CHECKED = 40
TAIL = 30
QUIET = 450
SNAPSHOT = 462

# The recovery bench reads a balance line as the range of hits that the core
# takes from the lanes, from the certain and the possible word events.
OP_HITS = OP_BALANCE


def channel(period, lane):
    """Channels step with the period, so a hit is known by lane and channel for 64 periods"""
    return (period + 5 * lane) % 64


def traffic(case, rng, first, last, lanes=range(LANES), lead=0, share=SHARE):
    for period in range(first, last):
        for lane in lanes:
            if rng.random() < share:
                case.words[period][lane] = hit(period + lead, channel(period, lane), rng.randrange(8))
            else:
                case.words[period][lane] = marker_word(period + lead)


def silent(case, first, last, lanes):
    for period in range(first, last):
        for lane in lanes:
            case.words[period][lane] = 0


def lock_period(case, lane, after):
    """Word period of the lane's first lock after the given period, from the model's alignment"""
    events = lane_events(case, Timeline(case), Stream(case.words, case.delays), lane)
    locks = sorted({event.completion // 8 for event in events.possible if event.lock and event.completion > 8 * after})
    certain = sorted({event.completion // 8 for event in events.certain if event.lock and event.completion > 8 * after})
    if not locks or not certain or locks[0] != certain[0]:
        raise SystemExit("%s: lane %d has no certain lock after period %d" % (case.name, lane, after))
    return locks[0]


def all_events(case):
    timeline = Timeline(case)
    stream = Stream(case.words, case.delays)
    return [lane_events(case, timeline, stream, lane) for lane in range(LANES)]


def core_hits(events):
    """Good hit words that the locked lanes turn into word events, certain and possible"""
    low = 0
    high = 0
    for lane in range(LANES):
        low += sum(event.status == GOOD and word_type(event.word) == TYPE_HIT for event in events[lane].certain)
        high += sum(event.status == GOOD and word_type(event.word) == TYPE_HIT for event in events[lane].possible)
    return low, high


def taken_from(case, events, first, last):
    """First period from which every good hit sent up to last is a certain word event

    A lane that searches for its lock takes none of the words it sends, so a window
    starts once every lane that sends in it is locked.
    """
    start = first
    for lane in range(LANES):
        taken = {event.completion // 8 for event in events[lane].certain
                 if event.status == GOOD and word_type(event.word) == TYPE_HIT}
        for period in range(first, last):
            word = case.words[period][lane]
            if word_type(word) == TYPE_HIT and word_good(word) and period not in taken:
                start = max(start, period + 1)
    return start


def start(name, title, seed, share=SHARE, config=CONFIG):
    rng = random.Random(seed)
    case = Case(name, PERIODS, title)
    traffic(case, rng, 0, PERIODS, share=share)
    reset_pin(case, 1)
    write_config(case, 3, config)
    return case, rng


def finish(case, fault, clear, directory):
    """Check windows and drain allowance, then the stim and script files

    The backlog left when the fault clears is at most the hits sent from the fault's
    start to that point. The merge pops one head a cycle, 24 a word period, while the
    lanes send at most the busiest period's count after the clear, so the backlog
    shrinks by the difference every period. Two more periods cover the pipeline from
    the pins to the frame group. A lane takes none of the words it sends while it
    searches for its lock, so the check starts no earlier than every lane's lock.
    """
    markers(case, QUIET, case.periods)
    sent = [sum(word_type(word) == TYPE_HIT and word_good(word) for word in case.words[period])
            for period in range(case.periods)]
    end = QUIET
    backlog = sum(sent[fault:clear])
    busiest = max(sent[clear:end])
    drain = math.ceil(backlog / (24 - busiest)) + 2
    events = all_events(case)
    if taken_from(case, events, FIRST_CHECKED, fault) != FIRST_CHECKED:
        raise SystemExit("%s: a lane is not locked from period %d" % (case.name, FIRST_CHECKED))
    checked = taken_from(case, events, clear + drain, end - 2)
    if checked + TAIL > end - 2:
        raise SystemExit("%s: no room for %d checked periods after period %d" % (case.name, TAIL, checked))
    case.op(fault, OP_FIGURE_LATENCY, FIRST_CHECKED, fault)
    case.op(clear, OP_FIGURE_LATENCY, checked, end - 2)
    done = read_at(case, SNAPSHOT)
    low, high = core_hits(events)
    case.op(done, OP_HITS, low, high)
    case.op(done + 2, OP_END)
    if done + 6 > case.periods:
        raise SystemExit("%s: the readout ends after the stimulus" % case.name)
    note = ("fault from period %d, cleared in period %d, backlog of at most %d hits against %d a period, "
            "drain allowance %d periods, every lane locked from period %d, checked from period %d"
            % (fault, clear, backlog, busiest, drain, taken_from(case, events, clear, end - 2), checked))
    print("%-7s %s" % (case.name, note))
    header = "// generated by %s: %s\n// %s\n" % (GENERATOR, case.title, note)
    with open(os.path.join(directory, case.name + ".stim"), "w") as out:
        out.write(header)
        out.write("// per word period: lane delays (4 bits, lane 15 first), then words (lane 15 first)\n")
        for period in range(case.periods):
            delays = "".join("%x" % case.delays[period][lane] for lane in reversed(range(LANES)))
            words = "".join("%04x" % case.words[period][lane] for lane in reversed(range(LANES)))
            out.write(delays + words + "\n")
    with open(os.path.join(directory, case.name + ".script"), "w") as out:
        out.write(header)
        out.write("// period, operation, a, b\n")
        for op in case.ops:
            out.write("%04x%02x%016x%08x\n" % (op.period, op.code, op.a & (2**64 - 1), op.b & 0xFFFFFFFF))


# held heads 64 crossings behind a marker lane
STOP_LANE = 0
MARKER_LANE = 15
STOP_PERIODS = 14
HELD_LANES = [lane for lane in range(LANES) if lane not in (STOP_LANE, MARKER_LANE)]


def held_heads(directory, name, title, seed, crossing_lanes, share=None):
    """Chip S stops, and other chips send a hit at crossing 0 of the stop period

    The stopped lane's last event is its bad word of period P, so it holds every
    tag from 8P on until its watchdog expires 191 cycles later, in period P + 8.
    The held heads then pop one a cycle while the marker lane's horizon moves on
    to 8 (P + 8), 64 crossings past the held tag. With a share, every lane but S
    and the marker lane sends hits at that share from period P + 1 on.
    """
    case, rng = start(name, title, seed)
    stop = FAULT
    if share is not None:
        traffic(case, rng, stop + 1, QUIET, HELD_LANES, share=share)
    silent(case, stop, stop + STOP_PERIODS, [STOP_LANE])
    for period in range(stop - 4, stop + 24):
        case.words[period][MARKER_LANE] = marker_word(period)
    for lane in crossing_lanes:
        case.words[stop + 1][lane] = hit(stop + 1, channel(stop + 1, lane), 0)
    finish(case, stop, stop + 9, directory)


def case_a(directory):
    held_heads(directory, "case_a", "held heads of one crossing behind a stopped chip", 1, HELD_LANES)


# the held heads of case_a on the traffic of another seed, for the merge order of the drain
def case_order(directory):
    held_heads(directory, "case_order", "the drain of held heads behind a stopped chip, in merge order", 8, HELD_LANES)


# the held heads of case_a with the other lanes near full rate after the stop
CROWD_SHARE = 0.9
CROWD_FEW = (3, 6, 9, 12)


def case_crowd(directory):
    held_heads(directory, "case_crowd", "held heads behind a stopped chip, then hits in 90% of the periods", 11,
               HELD_LANES, CROWD_SHARE)


def case_crowd_few(directory):
    held_heads(directory, "case_crowd_few", "four held heads behind a stopped chip, then hits in 90% of the periods",
               12, CROWD_FEW, CROWD_SHARE)


# every lane at full rate, one chip stopped and relocked
FULL_STOP_LANE = 5


def full_rate_stop(directory, name, seed, stop_lane):
    """Every chip sends a hit each period, and chip S stops for 14 periods

    Sixteen hits a period are the rated two a crossing, so after the stop the
    backlog drains at eight a period. The fault has cleared once S is locked
    again.
    """
    case, rng = start(name, "a stopped chip at full rate on every lane", seed, share=1.0)
    stop = FAULT
    silent(case, stop, stop + STOP_PERIODS, [stop_lane])
    relock = lock_period(case, stop_lane, stop + STOP_PERIODS - 1)
    finish(case, stop, relock + 1, directory)


def case_full(directory):
    full_rate_stop(directory, "case_full", 22, FULL_STOP_LANE)


# a chip seven periods ahead, and a stop before it relocks
AHEAD_LANE = 6
AHEAD = 7
BREAKER_STOP_LANE = 11
AHEAD_SPAN = 24


def case_b(directory):
    """Chip A's count jumps seven periods ahead, and chip S stops just before A relocks

    A drops its lock on its first word ahead and relocks about nine periods later.
    Later A's count comes back in step, and the lane drops its lock and relocks once
    more. The fault has cleared once A is locked in step again.
    """
    case, rng = start("case_b", "breaker example: a chip seven periods ahead and a stop", 2)
    jump = FAULT
    back = jump + AHEAD_SPAN
    traffic(case, rng, jump, back, [AHEAD_LANE], AHEAD)
    relock = lock_period(case, AHEAD_LANE, jump)
    silent(case, relock - 1, relock + STOP_PERIODS - 1, [BREAKER_STOP_LANE])
    back_lock = lock_period(case, AHEAD_LANE, back)
    if not (relock < back and back_lock < back + 16):
        raise SystemExit("case_b: lane %d relocks in periods %d and %d" % (AHEAD_LANE, relock, back_lock))
    finish(case, jump, back_lock + 1, directory)


# two marker lanes 64 crossings apart (design review R9)
STEADY_LANE = 0
AHEAD_MARKER_LANE = 4
HOLD_AHEAD = 8
HOLD_SPAN = 20
HOLD_SHARE = 0.25


def case_hold(directory):
    """Lane B's count runs eight periods ahead of lane A's, both sending markers

    B drops its lock on the jump and relocks with its horizon 64 crossings past
    A's, which holds every head. Then B's count comes back in step, B drops its lock
    again and its watchdog expires, which ends the hold without a core reset. The
    fault has cleared once B is locked in step again. Traffic is lighter during the
    hold, so that the hits dropped late stay below the 255 at which late_hits
    saturates.
    """
    case, rng = start("case_hold", "the hold of two marker lanes 64 crossings apart, ended in traffic", 3)
    jump = FAULT
    back = jump + HOLD_SPAN
    others = [lane for lane in range(LANES) if lane not in (STEADY_LANE, AHEAD_MARKER_LANE)]
    traffic(case, rng, jump, back + 8, others, share=HOLD_SHARE)
    for period in range(jump - 20, PERIODS):
        case.words[period][STEADY_LANE] = marker_word(period)
    for period in range(jump, back):
        case.words[period][AHEAD_MARKER_LANE] = marker_word(period + HOLD_AHEAD)
    for period in range(back, back + 20):
        case.words[period][AHEAD_MARKER_LANE] = marker_word(period)
    relock = lock_period(case, AHEAD_MARKER_LANE, jump)
    back_lock = lock_period(case, AHEAD_MARKER_LANE, back)
    if not (relock < back - 8 and back_lock < back + 16):
        raise SystemExit("case_hold: lane %d relocks in periods %d and %d" % (AHEAD_MARKER_LANE, relock, back_lock))
    finish(case, jump, back_lock + 1, directory)


# a hold of about ten periods by two marker lanes 64 crossings apart
AGED_CONFIG = CONFIG.copy(watchdog_reload=27)
AGED_LEAD = 9
AGED_SHARE = 0.9


def case_aged(directory):
    """Lane B runs eight periods ahead of lane A for nine periods after its relock

    At the default reload B dies a few cycles after its jump, relocks with its
    horizon 64 crossings past A's and holds every head until its count comes back
    in step, when it drops its lock and dies again. That hold of about ten periods
    leaves heads of the lanes in step eight to nine periods behind the group being
    sent, held for fewer than eleven groups, so they leave as aged heads. At the
    reload of 190 that the other runs use, B would relock as its first watchdog
    expires, and the stop and the hold together would last about 17 periods, long
    enough for the oldest heads to turn stale. From the relock on, lanes 3, 6, 9
    and 12 send a hit in 90% of the periods, so a head that waited for horizons
    would keep the hits queued behind it waiting in turn. The other lanes send hits
    in a quarter of the periods, which keeps the late hits below the 255 at which
    late_hits saturates. The fault has cleared once B is locked in step again.
    """
    case, rng = start("case_aged", "a hold of about ten periods by two marker lanes, then hits in 90% of the periods",
                      31, config=AGED_CONFIG)
    jump = FAULT
    others = [lane for lane in range(LANES) if lane not in (STEADY_LANE, AHEAD_MARKER_LANE)]
    for period in range(jump - 20, PERIODS):
        case.words[period][STEADY_LANE] = marker_word(period)
    for period in range(jump, jump + HOLD_SPAN):
        case.words[period][AHEAD_MARKER_LANE] = marker_word(period + HOLD_AHEAD)
    relock = lock_period(case, AHEAD_MARKER_LANE, jump)
    back = relock + AGED_LEAD
    for period in range(back, back + 20):
        case.words[period][AHEAD_MARKER_LANE] = marker_word(period)
    back_lock = lock_period(case, AHEAD_MARKER_LANE, back)
    traffic(case, rng, jump, QUIET, others, share=HOLD_SHARE)
    traffic(case, rng, relock, QUIET, CROWD_FEW, share=AGED_SHARE)
    if (back > jump + HOLD_SPAN or lock_period(case, AHEAD_MARKER_LANE, jump) != relock
            or lock_period(case, AHEAD_MARKER_LANE, back) != back_lock or not back_lock < back + 16):
        raise SystemExit("case_aged: lane %d relocks in periods %d and %d" % (AHEAD_MARKER_LANE, relock, back_lock))
    finish(case, jump, back_lock + 1, directory)


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(directory, exist_ok=True)
    for builder in (case_a, case_b, case_hold, case_order, case_crowd, case_crowd_few, case_full, case_aged):
        builder(directory)


if __name__ == "__main__":
    main()
