"""Baryte-Concentrator reference model: pin stimulus in, frame groups and counters out"""

LANES = 16
GROUPS = 4
SLOTS = 16
CHAIN_BITS = 450

# time base, in crossings unless named otherwise
CORE_NS = 8.3167
CROSSING_NS = 3 * CORE_NS
PERIOD_NS = 8 * CROSSING_NS
RING_NS = 100.0
CLEAR_CROSSINGS = 256 / 3

# The bench starts the crossing clock 0.3 core cycles after a core_clk edge.
PHASE_DEFAULT_PS = 2495

# script operations, shared with the testbench
OP_SHIFT = 1
OP_LOAD = 2
OP_LOAD2 = 3
OP_READ = 4
OP_EXPECT = 5
OP_RSTN = 6
OP_BIST = 7
OP_PHASE = 8
OP_BALANCE = 9
OP_FIGURE_RATE = 10
OP_FIGURE_LATENCY = 11
OP_PHASES = 12
OP_TEST = 13
OP_DELTA = 14
OP_END = 15

# load placement kinds
PLACE_CORE = 1
PLACE_CROSSING = 2
PLACE_NOW = 3

TYPE_HIT = 1
TYPE_MARKER = 2

# A bad search word and a dropped lock both hold the bit counter for one
# crossing, so the next candidate is the next bit phase, one crossing later.
SLIP_STEP = 1
DROP_STEP = 1

# lane event status
GOOD = 0
PARITY_ERROR = 1
TAG_ERROR = 2

# status fields of the ring: name, lsb, width
def status_fields():
    fields = []
    for lane in range(LANES):
        fields.append(("parity_errors%d" % lane, 48 + 16 * lane, 8))
        fields.append(("tag_errors%d" % lane, 56 + 16 * lane, 8))
    for lane in range(LANES):
        fields.append(("lane_dead%d" % lane, 304 + lane, 1))
    for group in range(GROUPS):
        fields.append(("masked_hits%d" % group, 320 + 24 * group, 8))
        fields.append(("clear_drops%d" % group, 328 + 24 * group, 8))
        fields.append(("queue_drops%d" % group, 336 + 24 * group, 8))
    fields.append(("late_hits", 416, 8))
    fields.append(("excess_hits", 424, 8))
    fields.append(("window_errors", 432, 8))
    for group in range(GROUPS):
        fields.append(("bist_fail_rate%d" % group, 440 + group, 1))
    for group in range(GROUPS):
        fields.append(("bist_fail_queue%d" % group, 444 + group, 1))
    fields.append(("bist_done", 448, 1))
    fields.append(("schedule_set", 449, 1))
    return fields


FIELDS = {name: (lsb, width) for name, lsb, width in status_fields()}


# word format
def odd_parity(word15):
    ones = bin(word15 & 0xFFFE).count("1")
    return word15 | (0 if ones % 2 else 1)


def hit_word(channel, tag):
    return odd_parity((TYPE_HIT << 14) | ((channel & 63) << 8) | ((tag & 127) << 1))


def marker_word(period):
    return odd_parity((TYPE_MARKER << 14) | ((period * 8) & 127) << 1)


def word_type(word):
    return (word >> 14) & 3


def word_tag(word):
    return (word >> 1) & 127


def word_channel(word):
    return (word >> 8) & 63


def parity_ok(word):
    return bin(word & 0xFFFF).count("1") % 2 == 1


def word_good(word):
    if not parity_ok(word):
        return False
    kind = word_type(word)
    if kind == TYPE_HIT:
        return True
    if kind == TYPE_MARKER:
        return word_tag(word) & 7 == 0
    return False


def word_period(word):
    period = word_tag(word) >> 3
    if word_type(word) == TYPE_HIT:
        period += 1
    return period % 16


def slot_value(valid, lane, channel, start):
    value = (valid << 12) | (lane << 8) | (channel << 2) | (start << 1)
    parity = bin(value).count("1") % 2
    return value | parity


def older(a, b):
    """Tag a is older than tag b"""
    return ((a - b) % 128) >> 6 & 1 == 1


# The core copy of watchdog_reload is held to this range, while the ring reads
# back the value written.
RELOAD_MIN = 26
RELOAD_MAX = 190


# configuration
class Config:
    def __init__(self, **fields):
        self.core_soft_reset = 0
        self.xing_soft_reset = 0
        self.watchdog_reload = 27
        self.group_offset = 13
        self.rate_window = 1024
        self.rate_threshold = 255
        self.align_drop = 4
        for name, value in fields.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    def copy(self, **fields):
        result = Config(**vars(self))
        for name, value in fields.items():
            if not hasattr(result, name):
                raise KeyError(name)
            setattr(result, name, value)
        return result

    def pack(self):
        return (self.core_soft_reset
                | self.xing_soft_reset << 1
                | (self.watchdog_reload & 0xFF) << 2
                | (self.group_offset & 0x1F) << 10
                | (self.rate_window & 0xFFFF) << 15
                | (self.rate_threshold & 0x3FFF) << 31
                | (self.align_drop & 7) << 45)

    def window_crossings(self):
        return max(128, self.rate_window)

    def drop_count(self):
        return max(1, self.align_drop)

    def reload_cycles(self):
        return min(RELOAD_MAX, max(RELOAD_MIN, self.watchdog_reload))


# lane bit stream, as the bench drives it
class Stream:
    def __init__(self, words, delays):
        self.words = words
        self.delays = delays
        self.candidates = {}

    def bits(self, lane, crossing):
        if crossing < 0:
            return 0, 0
        period = min(crossing // 8, len(self.words) - 1)
        shifted = crossing - self.delays[period][lane]
        if shifted < 0:
            return 0, 0
        word = self.words[min(shifted // 8, len(self.words) - 1)][lane]
        position = shifted % 8
        return (word >> (15 - position)) & 1, (word >> (7 - position)) & 1

    def candidate(self, lane, completion):
        table = self.candidates.get(lane)
        if table is None:
            table = []
            high = 0
            low = 0
            for crossing in range(8 * len(self.words) + 16):
                pin1, pin0 = self.bits(lane, crossing)
                high = (high << 1 | pin1) & 0xFF
                low = (low << 1 | pin0) & 0xFF
                table.append(high << 8 | low)
            self.candidates[lane] = table
        if completion < 0:
            return 0
        return table[min(completion, len(table) - 1)]


# alignment state machine of one lane, from one restart
class LaneEvent:
    def __init__(self, lane, completion, word, status, period, lock=False):
        self.lane = lane
        self.completion = completion
        self.word = word
        self.status = status
        self.period = period
        self.lock = lock

    def key(self):
        return (self.lane, self.completion, self.word, self.status, self.period)


def align_lane(stream, lane, first, stop, drop_at, lock_words=8, reference=None):
    """Events of one lane whose first candidate completes at crossing first

    With a reference run, stops as soon as its state matches the reference at the same
    crossing and takes the reference's later events, since from there the two agree.
    Returns the events and a trace of states by crossing.
    """
    events = []
    trace = {}
    locked = False
    run = 0
    last_period = 0
    count = 0
    bad_run = 0
    completion = first
    while completion < stop:
        if reference is not None:
            state = (True, 0, 0, count, bad_run) if locked else (False, run, last_period, 0, 0)
            known = reference[1].get(completion)
            if known is not None and known[0] == state:
                return events + reference[0][known[1]:], trace
        state = (True, 0, 0, count, bad_run) if locked else (False, run, last_period, 0, 0)
        trace[completion] = (state, len(events))
        word = stream.candidate(lane, completion)
        step = 8
        if not locked:
            good = word_good(word)
            period = word_period(word)
            if good and (run == 0 or period == (last_period + 1) % 16):
                run += 1
                last_period = period
                if run >= lock_words:
                    locked = True
                    count = period
                    bad_run = 0
                    events.append(LaneEvent(lane, completion, word, GOOD, period, True))
            else:
                run = 0
                step = SLIP_STEP
        else:
            count = (count + 1) % 16
            if not parity_ok(word) or word_type(word) in (0, 3):
                status = PARITY_ERROR
            elif word_type(word) == TYPE_MARKER and word_tag(word) & 7:
                status = TAG_ERROR
            elif word_period(word) != count:
                status = TAG_ERROR
            else:
                status = GOOD
            events.append(LaneEvent(lane, completion, word, status, count))
            if status == GOOD:
                bad_run = 0
            else:
                bad_run += 1
                if bad_run >= drop_at(completion):
                    locked = False
                    run = 0
                    step = DROP_STEP
        completion += step
    return events, trace


# stimulus and script
class Op:
    def __init__(self, period, code, a=0, b=0):
        self.period = period
        self.code = code
        self.a = a
        self.b = b


class Case:
    """One bench run: pin words per period and lane, lane delays, and the script"""

    def __init__(self, name, periods, title):
        self.name = name
        self.title = title
        self.periods = periods
        self.words = [[0] * LANES for _ in range(periods)]
        self.delays = [[0] * LANES for _ in range(periods)]
        self.ops = []
        self.checks = []

    def op(self, period, code, a=0, b=0):
        self.ops.append(Op(period, code, a, b))

    def expect(self, readout, name, low, high=None):
        lsb, width = FIELDS[name]
        if high is None:
            high = low
        self.op(self.ops[-1].period, OP_EXPECT, readout << 32 | lsb << 8 | width,
                (low & 0xFFFF) << 16 | (high & 0xFFFF))


# timing of the script in crossings, as the bench places its ring actions
RING_SHIFT_PERIODS = 227


def load_time(period, place_kind=0, residue=0):
    """Crossing time of a load edge placed in the word after period"""
    if place_kind == PLACE_CROSSING:
        return 8 * period + 8 + (3 * residue + 1.5) / 3
    return 8 * period + 8 + (12.5 + residue) / 3


class Timeline:
    """Resets, configuration and loads in crossing time"""

    def __init__(self, case):
        self.core_resets = []
        self.xing_resets = []
        self.loads = []
        self.configs = []
        self.bist_runs = []
        self.figures = []
        self.phases = [(0.0, 0, PHASE_DEFAULT_PS)]
        self.placed = set()
        config = Config()
        chain = Config()
        core_start = None
        xing_start = None
        bist_start = None
        test_mode = False
        for op in case.ops:
            if op.code == OP_RSTN:
                fall = load_time(op.period)
                hold = op.a
                rise = load_time(op.period + hold, PLACE_CORE, op.b & 0xFF)
                config = Config()
                chain = Config()
                self.configs.append((fall, config))
                self.core_resets.append((fall, rise + 0.7, "rstn"))
                self.xing_resets.append((fall, rise + 0.7))
                self.loads.append(("rstn", rise))
            elif op.code == OP_SHIFT:
                chain = unpack_config(op.a)
            elif op.code in (OP_LOAD, OP_LOAD2):
                time = load_time(op.period, op.b >> 8, op.b & 0xFF)
                self.loads.append(("load", time))
                if op.b >> 8 != PLACE_NOW:
                    self.placed.add(time)
                if op.code == OP_LOAD2:
                    self.loads.append(("load", time + RING_NS / CROSSING_NS))
                edge = time + 1.0

                # In test mode every domain reset comes from rst_n, so the soft resets do nothing
                if test_mode:
                    config = chain.copy()
                    self.configs.append((edge, config))
                    continue
                if chain.core_soft_reset and not config.core_soft_reset:
                    core_start = edge
                if not chain.core_soft_reset and config.core_soft_reset:
                    self.core_resets.append((core_start, edge, "soft"))
                if chain.xing_soft_reset and not config.xing_soft_reset:
                    xing_start = edge
                if not chain.xing_soft_reset and config.xing_soft_reset:
                    self.xing_resets.append((xing_start, edge))
                config = chain.copy()
                self.configs.append((edge, config))
            elif op.code == OP_READ:
                first = load_time(op.period)
                second = load_time(op.b)
                self.loads.append(("read", first))
                self.loads.append(("read", second))
                self.placed.update((first, second))

                # a read writes the chain's configuration and loads it too
                if vars(chain) != vars(config):
                    if chain.core_soft_reset != config.core_soft_reset or chain.xing_soft_reset != config.xing_soft_reset:
                        raise ValueError("a read that changes a soft reset")
                    config = chain.copy()
                    self.configs.append((first + 1.0, config))
            elif op.code == OP_PHASE:
                self.phases.append((8.0 * op.period, op.a, op.b))
            elif op.code == OP_TEST:
                test_mode = bool(op.a)
                if not test_mode and (config.core_soft_reset or config.xing_soft_reset):
                    raise ValueError("a soft reset is still set when test mode ends")
            elif op.code == OP_BIST:
                time = load_time(op.period)
                if op.a:
                    bist_start = time
                else:
                    self.core_resets.append((bist_start + 0.3, time + 2.0, "bist"))
                    self.bist_runs.append((bist_start, time))
        if core_start is not None and config.core_soft_reset:
            self.core_resets.append((core_start, 1e9, "soft"))
        self.core_resets.sort()
        self.xing_resets.sort()

    def config_at(self, time):
        result = Config()
        for start, config in self.configs:
            if start <= time:
                result = config
        return result

    def fixed_phase(self, start, end):
        """The crossing clock keeps one fixed phase inside the core cycle from start to end"""
        current = None
        for time, mode, phase in self.phases:
            if time <= start:
                current = (mode, phase)
            elif time <= end:
                return False
        mode, phase = current
        return mode == 0 and 0 < phase < CORE_NS * 1000

    def in_core_reset(self, time, margin=0.0):
        for start, end, _ in self.core_resets:
            if start - margin <= time <= end + margin:
                return True
        return False


def unpack_config(value):
    return Config(core_soft_reset=value & 1,
                  xing_soft_reset=value >> 1 & 1,
                  watchdog_reload=value >> 2 & 0xFF,
                  group_offset=value >> 10 & 0x1F,
                  rate_window=value >> 15 & 0xFFFF,
                  rate_threshold=value >> 31 & 0x3FFF,
                  align_drop=value >> 45 & 7)


# lane events over every possible restart of the crossing domain
class LaneResult:
    def __init__(self):
        self.certain = []
        self.possible = []
        self.false_lock = []


def lane_events(case, timeline, stream, lane, lock_words=8):
    stop_all = 8 * case.periods
    restarts = []
    for start, end in timeline.xing_resets:
        restarts.append((start, end))
    result = LaneResult()

    def drop_at(completion):
        return timeline.config_at(completion).drop_count()

    for index, (start, end) in enumerate(restarts):
        stop = restarts[index + 1][0] if index + 1 < len(restarts) else stop_all
        counts = {}
        examples = {}
        firsts = range(int(end) + 1, int(end) + 17)
        reference = None
        for first in firsts:
            found, trace = align_lane(stream, lane, first, int(stop) + 5, drop_at, lock_words, reference)
            if reference is None:
                reference = (found, trace)
            for event in found:
                key = event.key()
                counts[key] = counts.get(key, 0) + 1
                examples[key] = event
        for key, count in counts.items():
            event = examples[key]
            delay = stream.delays[min(event.completion // 8, case.periods - 1)][lane]
            if event.lock and (event.completion - delay) % 8 != 7:
                result.false_lock.append(event)
            arrival = event.completion + 3
            near_stop = event.completion > stop - 3
            if count == len(firsts) and not near_stop:
                result.certain.append(event)
            result.possible.append(event)
    result.certain.sort(key=lambda event: event.completion)
    result.possible.sort(key=lambda event: event.completion)
    return result


# core side
class Hit:
    def __init__(self, lane, channel, tag, group, arrival, sure):
        self.lane = lane
        self.channel = channel
        self.tag = tag
        self.group = group
        self.arrival = arrival
        self.sure = sure
        self.edge = False
        self.cleared = False
        self.clear_maybe = False
        self.masked = False
        self.mask_maybe = False
        self.stall = False
        self.late = False
        self.late_from = 0.0
        self.late_to = 0.0
        self.held = False
        self.queue_drop = False
        self.queue_drop_maybe = False

    def address(self):
        return self.lane << 6 | self.channel

    def absent(self):
        return self.cleared or self.masked or self.late or self.queue_drop

    def sent(self):
        return not self.absent() and not self.held and not self.queue_drop_maybe

    def mandatory(self):
        return (self.sure and not self.absent() and not self.edge
                and not self.clear_maybe and not self.mask_maybe and not self.stall)


class Counted:
    """One countable occurrence: an error word or a window error"""

    def __init__(self, name, arrival, sure):
        self.name = name
        self.arrival = arrival
        self.sure = sure


class Expected:
    def __init__(self, periods):
        self.entries = [[] for _ in range(periods)]
        self.appear = [False] * periods
        self.packed = [False] * periods
        self.unordered = [False] * periods


def absolute_group(period, word_period_value):
    """Absolute period of a hit's tag period, nearest the word's own period"""
    tag_period = (word_period_value - 1) % 16
    base = period - 1
    offset = (tag_period - base) % 16
    if offset >= 8:
        offset -= 16
    return base + offset


def horizon_period(event):
    """Absolute period of the horizon that a lane event sets"""
    word = event.completion // 8
    offset = (event.period - word) % 16
    if offset >= 8:
        offset -= 16
    return word + offset


EDGE = 2.5


class Model:
    def __init__(self, case, lock_words=8):
        self.case = case
        self.timeline = Timeline(case)
        self.stream = Stream(case.words, case.delays)
        self.lanes = [lane_events(case, self.timeline, self.stream, lane, lock_words)
                      for lane in range(LANES)]

    def false_locks(self):
        return [event for lane in self.lanes for event in lane.false_lock]

    def epochs(self):
        """Intervals between core resets, each with the reset that opened it"""
        result = []
        resets = self.timeline.core_resets
        for index, (start, end, kind) in enumerate(resets):
            following = resets[index + 1][0] if index + 1 < len(resets) else 1e9
            result.append((end, following, kind))
        return result

    def run(self):
        case = self.case
        periods = case.periods
        expected = Expected(periods)
        certain = set()
        for lane in self.lanes:
            for event in lane.certain:
                certain.add(event.key())
        events = []
        for lane in self.lanes:
            for event in lane.possible:
                events.append((event.completion + 3, event, event.key() in certain))
        events.sort(key=lambda item: (item[0], item[1].lane))
        self.events = events
        self.hits = []
        self.counted = []
        self.schedules = []
        for epoch_start, epoch_end, kind in self.epochs():
            self.run_epoch(epoch_start, epoch_end, expected)
        self.rate_monitor()
        self.stalls()
        self.full_queue_holds()
        for hit in self.hits:
            if 0 <= hit.group < periods and hit.sent():
                expected.entries[hit.group].append(hit)
        for group in range(periods):
            entries = expected.entries[group]
            entries.sort(key=lambda hit: (hit.tag, hit.lane))
            lanes = [hit.lane for hit in entries]
            if len(set(lanes)) != len(lanes):
                raise ValueError("a lane twice in group %d" % group)
            expected.packed[group] = expected.appear[group] and all(hit.mandatory() for hit in entries)
            expected.unordered[group] = group in self.unordered
        self.expected = expected
        return expected

    def run_epoch(self, epoch_start, epoch_end, expected):
        clear_end = epoch_start + CLEAR_CROSSINGS
        schedule = None
        first_sure = None
        for arrival, event, sure in self.events:
            if arrival < epoch_start - EDGE or arrival > epoch_end + EDGE:
                continue
            edge = arrival <= epoch_start + EDGE or arrival >= epoch_end - EDGE
            if schedule is None:
                schedule = (arrival, event.period)
                self.schedules.append((epoch_start, arrival, event.completion // 8))
            if first_sure is None and sure and not edge:
                first_sure = event.completion // 8
            offset = (arrival - schedule[0]) / 8.0
            nearest = round(offset)
            doubtful = abs(abs(offset - nearest) - 0.5) < 0.1
            if event.period != (schedule[1] + nearest) % 16 or doubtful:
                self.counted.append(Counted("window_errors", arrival,
                                            sure and not edge and not doubtful))
            if event.status != GOOD:
                name = "parity_errors%d" if event.status == PARITY_ERROR else "tag_errors%d"
                self.counted.append(Counted(name % event.lane, arrival, sure and not edge))
                continue
            if word_type(event.word) != TYPE_HIT:
                continue
            group = absolute_group(event.completion // 8, event.period)
            hit = Hit(event.lane, word_channel(event.word), word_tag(event.word), group, arrival, sure)
            hit.edge = edge
            hit.epoch = epoch_start
            if epoch_start + EDGE < arrival < clear_end - 2.0:
                hit.cleared = True
            elif arrival <= clear_end + 2.0:
                hit.clear_maybe = True
            self.hits.append(hit)
        if first_sure is not None:
            offset = self.timeline.config_at(epoch_start + 0.5).group_offset
            for group in range(first_sure, self.case.periods):
                group_end = 8 * group + 16 + (offset + 7) / 3.0 + 8
                if group_end < epoch_end - 3:
                    expected.appear[group] = True

    # rate monitor, every window phase tried for every busy strip
    def rate_monitor(self):
        strips = {}
        for hit in self.hits:
            if hit.cleared:
                continue
            strips.setdefault((hit.epoch, hit.lane, hit.channel), []).append(hit)
        self.mask_log = []
        for (epoch, lane, channel), strip_hits in strips.items():
            config = self.timeline.config_at(epoch + 0.5)
            window = config.window_crossings()
            threshold = config.rate_threshold
            if len(strip_hits) <= threshold:
                continue
            strip_hits.sort(key=lambda hit: hit.arrival)
            phases = [epoch + 2.0 * step for step in range(int(window / 2))]
            delivered = [0] * len(strip_hits)
            for phase in phases:
                boundary = phase
                count = 0
                masked = False
                for index, hit in enumerate(strip_hits):
                    while hit.arrival >= boundary:
                        masked = count > threshold
                        count = 0
                        boundary += window
                    if not masked:
                        delivered[index] += 1
                    count += 1
            dropped = 0
            for index, hit in enumerate(strip_hits):
                if hit.clear_maybe or hit.edge:
                    if delivered[index] < len(phases):
                        hit.mask_maybe = True
                    continue
                if delivered[index] == 0:
                    hit.masked = True
                    dropped += 1
                elif delivered[index] < len(phases):
                    hit.mask_maybe = True
            self.mask_log.append((lane, channel, dropped))

    # merge stalls from late or lingering lanes
    def stalls(self):
        stalled = set()
        unordered = set()
        for period in range(self.case.periods):
            if any(self.case.delays[period]):
                stalled.update(range(period - 2, period + 8))
        for lane_result in self.lanes:
            completions = sorted(set(event.completion for event in lane_result.possible))
            for event in lane_result.possible:
                period = min(event.completion // 8, self.case.periods - 1)
                if self.case.delays[period][event.lane]:
                    base = (event.completion - self.case.delays[period][event.lane]) // 8
                    stalled.update((base - 1, base))
            for index, completion in enumerate(completions):
                following = completions[index + 1] if index + 1 < len(completions) else None
                if following is not None and following - completion <= 9:
                    continue
                if following is None and completion > 8 * self.case.periods - 40:
                    continue

                # A lane whose count runs ahead can relock before the others reach its
                # horizon. If it stays live meanwhile, it holds nothing back.
                reload = self.timeline.config_at(completion).reload_cycles()
                if following is not None and 3 * (following - completion) + 3 < reload and all(
                        horizon_period(event) >= following // 8 - 1
                        for event in lane_result.possible if event.completion == completion):
                    continue

                exact = self.held_past_groups(lane_result, completion, reload)
                if exact is not None:
                    held, first, last = exact
                    for hit in held:
                        hit.late = True
                        hit.late_from = first
                        hit.late_to = last
                    continue

                # the backlog drains at eight hits a period once the lane is dead
                period = completion // 8
                stall_periods = (max(0, reload - 24) + 23) // 24
                last = period + 3 * stall_periods + 2
                stalled.update(range(period - 1, last + 1))

                # A stall this long lets the heads spread over half the tag range. The
                # merge then forces its pops by tag period alone, so these groups lose
                # their order.
                if reload / 3.0 + 16 > 64:
                    unordered.update(range(period - 1, last + 1))

            # A lane that locks again was dead, so its horizon is invalid and it holds
            # the merge back until its event reaches the head. The pops still pending
            # from the period before are delayed by up to ten cycles.
            for event in lane_result.possible:
                if event.lock:
                    period = event.completion // 8
                    stalled.update(range(period - 2, period + 1))
        self.stalled = stalled
        self.unordered = unordered
        for hit in self.hits:
            if hit.group in stalled:
                hit.stall = True

    # Two live lanes without heads whose horizons lie 64 crossings apart hold every
    # tag, since for any tag one of the two horizons is not past it. Two lanes that
    # send only markers with counts eight periods apart do that for as long as they
    # stay so. Every other lane then keeps its first HEAD_DEPTH hits in its head and
    # the next 128 in its queue, and drops the rest. The depth may be 1 to 4, so the
    # 129th to 132nd held hits of a lane may be held or dropped. We model a hold only
    # when it lasts to the end of the run and no hit is waiting when it begins.
    def full_queue_holds(self):
        self.holds = []
        periods = self.case.periods
        marker_periods = []
        for lane_result in self.lanes:
            found = {}
            for event in lane_result.certain:
                if event.status == GOOD and word_type(event.word) == TYPE_MARKER:
                    found[event.completion // 8] = event.period
            marker_periods.append(found)
        held_periods = []
        for period in range(periods):
            values = [found[period] for found in marker_periods if period in found]
            if any((first - second) % 16 == 8 for first in values for second in values):
                held_periods.append(period)
        if not held_periods:
            return
        start = held_periods[-1]
        while start - 1 in held_periods:
            start -= 1
        if held_periods[0] < start or held_periods[-1] < periods - 8:
            raise SystemExit("%s: a hold of every head that ends is not modelled" % self.case.name)
        if any(end > 8 * start - 16 for begin, end, kind in self.timeline.core_resets):
            raise SystemExit("%s: a core reset inside a hold of every head" % self.case.name)
        candidates = [hit for hit in self.hits if hit.arrival >= 8 * start - 16 and not hit.cleared and not hit.masked]
        for hit in candidates:
            if hit.arrival < 8 * start + 1 or not hit.sure or hit.edge or hit.clear_maybe or hit.mask_maybe:
                raise SystemExit("%s: lane %d's hit in group %d is not surely held" % (self.case.name, hit.lane, hit.group))
        for lane in range(LANES):
            queued = sorted((hit for hit in candidates if hit.lane == lane), key=lambda hit: hit.arrival)
            for index, hit in enumerate(queued):
                hit.stall = False
                hit.late = False
                if index < 1 + 128:
                    hit.held = True
                elif index < 4 + 128:
                    hit.queue_drop_maybe = True
                else:
                    hit.queue_drop = True
        self.holds.append(start)

    # A stopped lane blocks every tag from its last period on until its watchdog
    # expires, one reload after its last event. When every hit held back by then
    # belongs to a group that has already ended, the merge pops them all as late
    # hits, oldest first, and the stall is exact. A lane refills one head entry a
    # cycle, and an entry reaches the head three cycles after the pop that freed
    # it, so a lane of three entries pops at least three hits in four cycles. The
    # next hits are untouched when they reach their heads after that drain.
    def held_past_groups(self, lane_result, completion, reload):
        last_events = [event for event in lane_result.possible if event.completion == completion]
        if len(last_events) != 1:
            return None
        stop = last_events[0]
        period = completion // 8
        if stop.period != period % 16 or stop.key() not in set(event.key() for event in lane_result.certain):
            return None
        arrival = completion + 3
        first = arrival + reload / 3.0
        dead = arrival + (reload + 2) / 3.0
        if self.timeline.in_core_reset(arrival, 16.0) or self.timeline.in_core_reset(dead, 16.0):
            return None
        held = [hit for hit in self.hits if hit.group >= period and hit.arrival <= dead + 1 and not hit.absent()]
        offset = self.timeline.config_at(arrival).group_offset
        for hit in held:
            group_end = 8 * hit.group + 16 + (offset + 7) / 3.0 + 8
            if hit.arrival < arrival - 1 or hit.group > period + 7 or not hit.sure or hit.edge:
                return None
            if group_end + 1 > first:
                return None
        # The drain is exact only while the live lanes' horizons pass every held tag,
        # within 63 crossings. Further behind, the merge pops the held heads as behind
        # the schedule in its own order, and the stall stays loose.
        latest = [event.completion // 8 for other in self.lanes if other is not lane_result
                  for event in other.possible if event.completion + 3 <= dead + 1]
        settled = [event.completion // 8 for other in self.lanes if other is not lane_result
                   for event in other.certain if event.completion + 3 <= first - 1]
        if not latest or not settled:
            return None
        for hit in held:
            tag = 8 * hit.group + hit.tag % 8
            if 8 * max(latest) - tag > 63 or 8 * max(settled) - tag < 1:
                return None
        last = dead + ((4 * len(held) + 2) // 3 + 1) / 3.0
        for hit in self.hits:
            if hit in held or hit.absent():
                continue
            if arrival + 0.5 < hit.arrival and hit.arrival + 7 / 3.0 < last:
                return None
        window = range(period - 1, int(last) // 8 + 2)
        if any(any(self.case.delays[min(index, self.case.periods - 1)]) for index in window):
            return None
        for other in self.lanes:
            if other is lane_result:
                continue
            periods = set(event.completion // 8 for event in other.possible)
            if any(event.lock and event.completion // 8 in window for event in other.possible):
                return None
            inside = [index in periods for index in window]
            if any(inside) and not all(inside):
                return None
        return held, first, last

    # counters behind a snapshot taken at a load
    def counters_at(self, time):
        result = {name: [0, 0] for name in FIELDS}

        def add(name, low, high):
            result[name][0] += low
            result[name][1] += high

        timeline = self.timeline
        self.bist_fields(add, time)
        if timeline.in_core_reset(time, 0.0):
            for lane in range(LANES):
                add("lane_dead%d" % lane, 0, 1)
            return clip(result)
        epoch = None
        for start, end, kind in self.epochs():
            if start <= time:
                epoch = start
        early = time - 1.0
        late = time + 17.0
        for item in self.counted:
            if item.arrival < epoch - EDGE:
                continue
            low = 1 if item.sure and item.arrival < early and item.arrival > epoch + EDGE else 0
            high = 1 if item.arrival < late else 0
            add(item.name, low, max(low, high))
        for hit in self.hits:
            if hit.arrival < epoch - EDGE or hit.arrival >= late:
                continue
            group = hit.lane // 4
            sure = hit.sure and hit.arrival < early and not hit.edge
            if hit.held:
                continue
            if hit.queue_drop or hit.queue_drop_maybe:
                add("queue_drops%d" % group, 1 if sure and hit.queue_drop else 0, 1)
                continue
            if hit.late:
                add("late_hits", 1 if hit.late_to < early else 0, 1 if hit.late_from < late else 0)
            elif hit.cleared:
                add("clear_drops%d" % group, 1 if sure else 0, 1)
            elif hit.clear_maybe or hit.edge:
                add("clear_drops%d" % group, 0, 1)
                add("masked_hits%d" % group, 0, 1)
                add("late_hits", 0, 1)
                add("excess_hits", 0, 1)
            elif hit.masked:
                add("masked_hits%d" % group, 1 if sure else 0, 1)
            elif hit.mask_maybe:
                add("masked_hits%d" % group, 0, 1)
            if hit.stall and not hit.absent():
                add("late_hits", 0, 1)
                add("excess_hits", 0, 1)
            if not hit.sure and not hit.absent():
                add("late_hits", 0, 1)
                add("excess_hits", 0, 1)
        reload = timeline.config_at(time).reload_cycles() / 3.0
        for lane, lane_result in enumerate(self.lanes):
            exact = self.dead_at_expiry(lane_result, time, epoch)
            if exact is not None:
                add("lane_dead%d" % lane, exact, exact)
                continue
            certain_keys = set(event.key() for event in lane_result.certain)
            sure_points = []
            possible = False
            for event in lane_result.possible:
                arrival = event.completion + 3
                if arrival < epoch + EDGE:
                    continue
                if time - 2 - reload <= arrival <= late:
                    possible = True
                    if event.key() in certain_keys and arrival > time - 1 - reload:
                        sure_points.append(arrival)
            sure_points.sort()
            alive = (bool(sure_points) and sure_points[0] <= early
                     and all(later - sooner < reload - 0.5 for sooner, later in zip(sure_points, sure_points[1:]))
                     and late - sure_points[-1] < reload - 0.5)
            name = "lane_dead%d" % lane
            if alive:
                add(name, 0, 0)
            elif possible:
                add(name, 0, 1)
            else:
                add(name, 1, 1)
        sure_event = any(sure and epoch + EDGE < arrival < early for arrival, event, sure in self.events)
        any_event = any(epoch - EDGE < arrival < late for arrival, event, sure in self.events)
        add("schedule_set", 1 if sure_event else 0, 1 if any_event else 0)
        return clip(result)

    # A stopped lane whose watchdog expires close to a snapshot. With the crossing
    # clock at a fixed phase inside the core cycle, the synchronizer's outcome is
    # known: an event whose last bit completes at crossing c is captured so that
    # the watchdog takes the reload R in core cycle 3c + 9, the lane is live in
    # cycles 3c + 10 to 3c + 9 + R and dead from 3c + 10 + R. A load placed at
    # crossing time t takes its snapshot of the lane in cycle 3t + 1.5, so the
    # state read is exact to the cycle. Returns 1 for dead, 0 for live, or None
    # where this does not apply.
    def dead_at_expiry(self, lane_result, time, epoch):
        timeline = self.timeline
        if time not in timeline.placed:
            return None
        snapshot = 3 * time + 1.5
        if abs(snapshot - round(snapshot)) > 1e-6:
            return None
        snapshot = round(snapshot)
        before = [event for event in lane_result.possible if 3 * event.completion + 9 < snapshot]
        if not before:
            return None
        last = max(before, key=lambda event: event.completion)
        captured = 3 * last.completion + 9
        if last.key() not in set(event.key() for event in lane_result.certain):
            return None
        if len([event for event in lane_result.possible if event.completion == last.completion]) != 1:
            return None
        reload = timeline.config_at(last.completion + 3).reload_cycles()
        if snapshot - captured < reload - 8 or snapshot - captured > reload + 8:
            return None
        if any(captured < 3 * event.completion + 9 <= captured + reload + 12 for event in lane_result.possible):
            return None
        arrival = last.completion + 3
        if arrival < epoch + 16 or timeline.in_core_reset(arrival, 16.0) or timeline.in_core_reset(time, 16.0):
            return None
        if timeline.config_at(arrival - 3).reload_cycles() != reload or timeline.config_at(arrival + 3).reload_cycles() != reload:
            return None
        if not timeline.fixed_phase(arrival - 16, time + 1):
            return None
        window = range(last.completion // 8 - 2, int(time) // 8 + 2)
        if any(self.case.delays[min(index, self.case.periods - 1)][last.lane] for index in window):
            return None
        return 1 if snapshot - captured > reload else 0

    def bist_fields(self, add, time):
        last_rstn = -1e9
        for start, end, kind in self.timeline.core_resets:
            if kind == "rstn" and start <= time:
                last_rstn = start
        done = 0
        for start, end in self.timeline.bist_runs:
            if start > last_rstn and end < time and (end - start) * 3 > 3400:
                done = 1
        add("bist_done", done, done)

    def readouts(self):
        """Snapshot times behind each READ's two readouts, None where unknown"""
        loads = self.timeline.loads
        result = []
        index = 0
        while index < len(loads):
            kind, time = loads[index]
            if kind == "read":
                previous = loads[index - 1] if index > 0 else None
                first = previous[1] if previous and previous[0] != "rstn" else None
                result.append((first, time))
                index += 2
            else:
                index += 1
        return result


def clip(result):
    return {name: (min(low, 255), min(high, 255)) for name, (low, high) in result.items()}


# case files for the bench
def write_case(case, expected, directory, generator):
    header = "// generated by %s from the reference model: %s\n" % (generator, case.title)
    with open("%s/%s.stim" % (directory, case.name), "w") as out:
        out.write(header)
        out.write("// per word period: lane delays (4 bits, lane 15 first), then words (lane 15 first)\n")
        for period in range(case.periods):
            delays = "".join("%x" % case.delays[period][lane] for lane in reversed(range(LANES)))
            words = "".join("%04x" % case.words[period][lane] for lane in reversed(range(LANES)))
            out.write(delays + words + "\n")
    with open("%s/%s.expect" % (directory, case.name), "w") as out:
        out.write(header)
        out.write("// per tag period: flags (appear, packed, unordered, count), then slots 15 to 0 "
                  "(present, mandatory, lane, channel)\n")
        for period in range(case.periods):
            entries = expected.entries[period]
            if len(entries) > SLOTS:
                entries = entries[:SLOTS]
            flags = (expected.appear[period] | expected.packed[period] << 1
                     | expected.unordered[period] << 2 | len(entries) << 4)
            slots = []
            for index in range(SLOTS):
                if index < len(entries):
                    hit = entries[index]
                    slots.append(1 << 11 | int(hit.mandatory()) << 10 | hit.address())
                else:
                    slots.append(0)
            out.write("%04x" % flags + "".join("%03x" % value for value in reversed(slots)) + "\n")
    with open("%s/%s.script" % (directory, case.name), "w") as out:
        out.write(header)
        out.write("// period, operation, a, b\n")
        for op in case.ops:
            out.write("%04x%02x%016x%08x\n" % (op.period, op.code, op.a & (2**64 - 1), op.b & 0xFFFFFFFF))
