diff --git a/model/baryte_cases.py b/model/baryte_cases.py
index 90bc522..52224d9 100644
--- a/model/baryte_cases.py
+++ b/model/baryte_cases.py
@@ -452,17 +452,19 @@ def case_burst(rng):
     period = read_at(case, second_load)
     balance(case, second_load, first_load, second_load)
 
-    # One lane backed up alone behind a stall of 255 cycles, at lanes 5 and 14.
-    # The merge pops it on consecutive cycles until its head entries run out.
+    # One lane backed up alone behind the longest stall, at lanes 5 and 14. The
+    # reload is written as 255 and taken as 190. The merge pops the backlog on
+    # consecutive cycles until its head entries run out.
     period = write_config(case, period, Config(watchdog_reload=255))
     for index, (lane, stop_lane) in enumerate(BACKLOG_EPISODES):
         backlog_episode(case, period + 2 + 80 * index, lane, stop_lane)
 
     # Lane 5 stopped with its horizon in period 2 must hold a lone hit tagged 8 * 6,
-    # four periods past it, until its watchdog expires
+    # four periods past it, until its watchdog expires. It is lane 12's oldest hit,
+    # so it reaches the head first.
     start = period + 162 + (15 - (period + 162)) % 16
     backlog_episode(case, start, BOUNDARY_LANE, BOUNDARY_STOP_LANE)
-    case.words[start + 7][BOUNDARY_LANE] = marker_word(start + 7)
+    markers(case, start + 5, start + 8, [BOUNDARY_LANE])
     case.words[start + 8][BOUNDARY_LANE] = hit(start + 8, 21, 0)
     third_load = period + RING_SHIFT_PERIODS + 1
     period = read_at(case, third_load)
@@ -487,6 +489,7 @@ def case_burst(rng):
 
 BACKLOG_EPISODES = [(5, 3), (14, 9)]
 BACKLOG_HITS = 5
+BACKLOG_END = 10
 BOUNDARY_LANE = 12
 BOUNDARY_STOP_LANE = 5
 REVIVAL_LANE = 6
@@ -498,18 +501,20 @@ def backlog_episode(case, start, lane, stop_lane):
     """A stopped lane blocks the merge while lane alone sends hits
 
     The stopped lane's last event is its fourth bad word, in period start + 3, so
-    it blocks tags from that period on. The lane's hits of periods start + 7 to
-    start + 11 are late when the watchdog expires and still within 63 crossings
-    of the other horizons, so the merge pops them on consecutive cycles. Older
-    ones would wait for the tags to wrap. The other lanes send markers meanwhile
-    and their first hits after the stall reach their heads just after that drain.
+    it blocks tags from that period on. With the reload at its highest, 190
+    cycles, the lane's hits of periods start + 5 to start + 9 are late when the
+    watchdog expires and still within 63 crossings of the other horizons, so the
+    merge pops them on consecutive cycles. Older ones, or these after a stall of
+    255 cycles, would wait for the tags to wrap. The other lanes send markers
+    meanwhile and their first hits after the stall reach their heads just after
+    that drain.
     """
     quiet = [other for other in range(LANES) if other not in (lane, stop_lane)]
     for period in range(start, start + 40):
         case.words[period][stop_lane] = 0
     markers(case, start + 1, start + 14, quiet)
-    markers(case, start + 4, start + 12 - BACKLOG_HITS, [lane])
-    markers(case, start + 12, start + 15, [lane])
+    markers(case, start + 4, start + BACKLOG_END - BACKLOG_HITS, [lane])
+    markers(case, start + BACKLOG_END, start + 15, [lane])
 
 
 def revival_episode(case, start, keep=(), lane=REVIVAL_LANE, dead=REVIVAL_DEAD, silent=20):
@@ -815,8 +820,183 @@ def case_horizons(rng):
     return case
 
 
+def reload_read(case, first, reload):
+    """A read whose first load also writes the reload; returns the first free period"""
+    case.op(first - RING_SHIFT_PERIODS - 1, OP_SHIFT, Config(watchdog_reload=reload).pack())
+    return read_at(case, first)
+
+
+def check_backlog(model, name, lane, start):
+    """Every hit of a lone backlog is late in the model"""
+    late = [hit for hit in model.hits if hit.late and hit.lane == lane and start <= hit.group < start + 16]
+    groups = [hit.group for hit in late]
+    wanted = list(range(start + BACKLOG_END - BACKLOG_HITS - 1, start + BACKLOG_END - 1))
+    if groups != wanted:
+        raise SystemExit("%s: lane %d's backlog from period %d is late in groups %s, not %s"
+                         % (name, lane, start, groups, wanted))
+
+
+HIGH_EPISODES = [(13, 2), (5, 3), (14, 9), (12, 5), (0, 15)]
+
+
+def expiry_snapshot(case, period, config, cycles):
+    """Write config with a load whose snapshot falls a number of cycles after an event
+
+    A load placed after period L with a residue takes its snapshot of the lanes in
+    core cycle 24 L + 38 + residue, and the event of a word of period w reloads the
+    watchdog in cycle 24 w + 30, so the two lie 24 (L - w) + 8 + residue cycles
+    apart. Returns the first free period, the period w and the load's time.
+    """
+    load = period + RING_SHIFT_PERIODS + 1
+    whole, residue = divmod(cycles - 8, 24)
+    write_config(case, period, config, PLACE_CORE << 8 | residue)
+    return load + 2, load - whole, load_time(load, PLACE_CORE, residue)
+
+
+def stop_at(case, last, lane, periods=12):
+    """A chip stops sending, so its fourth bad word, in period last, is its last event"""
+    for index in range(last - 3, last - 3 + periods):
+        case.words[index][lane] = 0
+
+
+EXPIRY_HIGH = [(7, 10), (11, 4)]
+
+
+def case_reload_high(rng):
+    case = Case("reload_high", SIZE, "watchdog reloads written at and above the highest taken, 190 cycles")
+    full_rate(case, rng, 0, case.periods)
+    reset_pin(case, 1)
+    episodes = iter(HIGH_EPISODES)
+
+    def backlog(start, pair=None):
+        lane, stop_lane = pair or next(episodes)
+        backlog_episode(case, start, lane, stop_lane)
+        case.checks.append(lambda model: check_backlog(model, case.name, lane, start))
+
+    # 255 written in traffic. Two lanes back up alone behind stopped lanes, and at
+    # 255 cycles their hits would fall more than 63 crossings behind the horizons.
+    first = 30 + RING_SHIFT_PERIODS + 1
+    period = reload_read(case, first, 255)
+    backlog(first + 40)
+    backlog(first + 120)
+
+    # The load that writes 191 takes its snapshot 191 cycles after a stopped lane's
+    # last event under 255, when the lane is dead at 190 and still live at 191.
+    period, last, time = expiry_snapshot(case, period, Config(watchdog_reload=191), 191)
+    backlog(last - 3, EXPIRY_HIGH[0])
+    case.checks.append(lambda model, time=time: check_expiry(model, case.name, EXPIRY_HIGH[0][1], time, 1))
+
+    # just above the bound
+    second = period + RING_SHIFT_PERIODS + 1
+    period = reload_read(case, second, 191)
+    balance(case, second, first, second)
+    backlog(second + 40)
+
+    # The load that writes 190 reads a lane stopped under 191 one cycle before its
+    # watchdog expires, live at 190 and dead at any lower bound.
+    period, last, time = expiry_snapshot(case, period, Config(watchdog_reload=190), 190)
+    backlog(last - 3, EXPIRY_HIGH[1])
+    case.checks.append(lambda model, time=time: check_expiry(model, case.name, EXPIRY_HIGH[1][1], time, 0))
+
+    # at the bound
+    third = period + RING_SHIFT_PERIODS + 1
+    period = reload_read(case, third, 190)
+    balance(case, third, second, third)
+    backlog(third + 40)
+
+    # A core soft reset whose load also writes 255, so the update reaches the core
+    # while it enters the reset. The release keeps 255 and traffic goes on.
+    period = write_config(case, period, Config(watchdog_reload=255, core_soft_reset=1))
+    hold = period
+    period = write_config(case, period, Config(watchdog_reload=255), PLACE_CORE << 8 | 1)
+    backlog(period + 30)
+
+    # back in range for the last read
+    last = period + RING_SHIFT_PERIODS + 1
+    period = reload_read(case, last, 150)
+    balance(case, last, hold, last, True)
+    case.op(period, OP_END)
+    return case
+
+
+def check_expiry(model, name, lane, time, dead):
+    """A readout holds the snapshot at time, and it reads the stopped lane exactly"""
+    if not any(first == time for first, second in model.readouts()):
+        raise SystemExit("%s: no readout of the snapshot after lane %d's last event" % (name, lane))
+    ranges = model.counters_at(time)
+    if ranges["lane_dead%d" % lane] != (dead, dead):
+        raise SystemExit("%s: lane %d reads dead %s at its expiry, not exactly %d"
+                         % (name, lane, ranges["lane_dead%d" % lane], dead))
+
+
+LOW_STOP_LANES = (6, 11)
+EXPIRY_LOW = (9, 14)
+
+
+def case_reload_low(rng):
+    case = Case("reload_low", 4096, "watchdog reloads written at and below the lowest taken, 26 cycles")
+    full_rate(case, rng, 0, case.periods)
+    reset_pin(case, 1)
+
+    # Two lanes stop for 20 periods at each reload, and the bounded reload holds
+    # the merge for them.
+    def stop_lanes(start):
+        for offset, lane in enumerate(LOW_STOP_LANES):
+            for index in range(start + 60 * offset, start + 60 * offset + 20):
+                case.words[index][lane] = 0
+
+    # 0, then 25 and 26 written in traffic
+    first = 30 + RING_SHIFT_PERIODS + 1
+    period = reload_read(case, first, 0)
+    stop_lanes(first + 40)
+
+    # The load that writes 25 takes its snapshot 27 cycles after a stopped lane's
+    # last event under 0, when the lane is dead at 26 and still live at 27.
+    period, last, time = expiry_snapshot(case, period, Config(watchdog_reload=25), 27)
+    stop_at(case, last, EXPIRY_LOW[0])
+    case.checks.append(lambda model, time=time: check_expiry(model, case.name, EXPIRY_LOW[0], time, 1))
+
+    # The crossing clock wanders at 25 and 26. Its edge moves within one core
+    # cycle, so the synchronizer takes it at the same core_clk edge and in
+    # simulation the word events still reach the core 24 cycles apart.
+    second = period + RING_SHIFT_PERIODS + 1
+    case.op(period + 2, OP_PHASE, 1, 0)
+    period = reload_read(case, second, 25)
+    balance(case, second, first, second)
+    stop_lanes(second + 40)
+    third = period + RING_SHIFT_PERIODS + 1
+    period = reload_read(case, third, 26)
+    balance(case, third, second, third)
+    stop_lanes(third + 40)
+    case.op(period, OP_PHASE, 0, 2495)
+
+    # a core soft reset whose load also writes 0, released with 0 kept
+    period = write_config(case, period, Config(watchdog_reload=0, core_soft_reset=1))
+    period = write_config(case, period, Config(watchdog_reload=0), PLACE_CORE << 8 | 2)
+    stop_lanes(period + 20)
+
+    # rst_n in mid-traffic, then 5 written in the first ring cycles after it
+    period = reset_pin(case, period + 150, 3, 1)
+    period = write_config(case, period, Config(watchdog_reload=5), PLACE_NOW << 8)
+    stop_lanes(period + 20)
+
+    # A load of the same value reads a lane stopped under 5 in the last cycle that
+    # it lives at 26, and dead at any lower bound.
+    period, last, time = expiry_snapshot(case, period, Config(watchdog_reload=5), 26)
+    stop_at(case, last, EXPIRY_LOW[1])
+    case.checks.append(lambda model, time=time: check_expiry(model, case.name, EXPIRY_LOW[1], time, 0))
+
+    # Back in range for the last read. It has no balance, because the lanes relock
+    # after rst_n at a time that the model does not know, and some of the hits
+    # cleared then may never have been made.
+    period = reload_read(case, period + RING_SHIFT_PERIODS + 1, 60)
+    case.op(period, OP_END)
+    return case
+
+
 CASES = [case_workload, case_latency, case_resets, case_bist, case_masked,
-         case_burst, case_errors, case_ring, case_phase, case_horizons]
+         case_burst, case_errors, case_ring, case_phase, case_horizons,
+         case_reload_high, case_reload_low]
 
 
 def main():
diff --git a/model/baryte_model.py b/model/baryte_model.py
index 6bcb909..952c0b9 100644
--- a/model/baryte_model.py
+++ b/model/baryte_model.py
@@ -12,6 +12,9 @@ PERIOD_NS = 8 * CROSSING_NS
 RING_NS = 100.0
 CLEAR_CROSSINGS = 256 / 3
 
+# The bench starts the crossing clock 0.3 core cycles after a core_clk edge.
+PHASE_DEFAULT_PS = 2495
+
 # script operations, shared with the testbench
 OP_SHIFT = 1
 OP_LOAD = 2
@@ -133,6 +136,12 @@ def older(a, b):
     return ((a - b) % 128) >> 6 & 1 == 1
 
 
+# The core copy of watchdog_reload is held to this range, while the ring reads
+# back the value written.
+RELOAD_MIN = 26
+RELOAD_MAX = 190
+
+
 # configuration
 class Config:
     def __init__(self, **fields):
@@ -171,6 +180,9 @@ class Config:
     def drop_count(self):
         return max(1, self.align_drop)
 
+    def reload_cycles(self):
+        return min(RELOAD_MAX, max(RELOAD_MIN, self.watchdog_reload))
+
 
 # lane bit stream, as the bench drives it
 class Stream:
@@ -336,6 +348,8 @@ class Timeline:
         self.configs = []
         self.bist_runs = []
         self.figures = []
+        self.phases = [(0.0, 0, PHASE_DEFAULT_PS)]
+        self.placed = set()
         config = Config()
         chain = Config()
         core_start = None
@@ -358,6 +372,8 @@ class Timeline:
             elif op.code in (OP_LOAD, OP_LOAD2):
                 time = load_time(op.period, op.b >> 8, op.b & 0xFF)
                 self.loads.append(("load", time))
+                if op.b >> 8 != PLACE_NOW:
+                    self.placed.add(time)
                 if op.code == OP_LOAD2:
                     self.loads.append(("load", time + RING_NS / CROSSING_NS))
                 edge = time + 1.0
@@ -382,6 +398,7 @@ class Timeline:
                 second = load_time(op.b)
                 self.loads.append(("read", first))
                 self.loads.append(("read", second))
+                self.placed.update((first, second))
 
                 # a read writes the chain's configuration and loads it too
                 if vars(chain) != vars(config):
@@ -389,6 +406,8 @@ class Timeline:
                         raise ValueError("a read that changes a soft reset")
                     config = chain.copy()
                     self.configs.append((first + 1.0, config))
+            elif op.code == OP_PHASE:
+                self.phases.append((8.0 * op.period, op.a, op.b))
             elif op.code == OP_TEST:
                 test_mode = bool(op.a)
                 if not test_mode and (config.core_soft_reset or config.xing_soft_reset):
@@ -412,6 +431,17 @@ class Timeline:
                 result = config
         return result
 
+    def fixed_phase(self, start, end):
+        """The crossing clock keeps one fixed phase inside the core cycle from start to end"""
+        current = None
+        for time, mode, phase in self.phases:
+            if time <= start:
+                current = (mode, phase)
+            elif time <= end:
+                return False
+        mode, phase = current
+        return mode == 0 and 0 < phase < CORE_NS * 1000
+
     def in_core_reset(self, time, margin=0.0):
         for start, end, _ in self.core_resets:
             if start - margin <= time <= end + margin:
@@ -713,7 +743,7 @@ class Model:
 
                 # A lane whose count runs ahead can relock before the others reach its
                 # horizon. If it stays live meanwhile, it holds nothing back.
-                reload = self.timeline.config_at(completion).watchdog_reload
+                reload = self.timeline.config_at(completion).reload_cycles()
                 if following is not None and 3 * (following - completion) + 3 < reload and all(
                         horizon_period(event) >= following // 8 - 1
                         for event in lane_result.possible if event.completion == completion):
@@ -916,8 +946,12 @@ class Model:
             if not hit.sure and not hit.absent():
                 add("late_hits", 0, 1)
                 add("excess_hits", 0, 1)
-        reload = timeline.config_at(time).watchdog_reload / 3.0
+        reload = timeline.config_at(time).reload_cycles() / 3.0
         for lane, lane_result in enumerate(self.lanes):
+            exact = self.dead_at_expiry(lane_result, time, epoch)
+            if exact is not None:
+                add("lane_dead%d" % lane, exact, exact)
+                continue
             certain_keys = set(event.key() for event in lane_result.certain)
             sure_points = []
             possible = False
@@ -945,6 +979,48 @@ class Model:
         add("schedule_set", 1 if sure_event else 0, 1 if any_event else 0)
         return clip(result)
 
+    # A stopped lane whose watchdog expires close to a snapshot. With the crossing
+    # clock at a fixed phase inside the core cycle, the synchronizer's outcome is
+    # known: an event whose last bit completes at crossing c is captured so that
+    # the watchdog takes the reload R in core cycle 3c + 9, the lane is live in
+    # cycles 3c + 10 to 3c + 9 + R and dead from 3c + 10 + R. A load placed at
+    # crossing time t takes its snapshot of the lane in cycle 3t + 1.5, so the
+    # state read is exact to the cycle. Returns 1 for dead, 0 for live, or None
+    # where this does not apply.
+    def dead_at_expiry(self, lane_result, time, epoch):
+        timeline = self.timeline
+        if time not in timeline.placed:
+            return None
+        snapshot = 3 * time + 1.5
+        if abs(snapshot - round(snapshot)) > 1e-6:
+            return None
+        snapshot = round(snapshot)
+        before = [event for event in lane_result.possible if 3 * event.completion + 9 < snapshot]
+        if not before:
+            return None
+        last = max(before, key=lambda event: event.completion)
+        captured = 3 * last.completion + 9
+        if last.key() not in set(event.key() for event in lane_result.certain):
+            return None
+        if len([event for event in lane_result.possible if event.completion == last.completion]) != 1:
+            return None
+        reload = timeline.config_at(last.completion + 3).reload_cycles()
+        if snapshot - captured < reload - 8 or snapshot - captured > reload + 8:
+            return None
+        if any(captured < 3 * event.completion + 9 <= captured + reload + 12 for event in lane_result.possible):
+            return None
+        arrival = last.completion + 3
+        if arrival < epoch + 16 or timeline.in_core_reset(arrival, 16.0) or timeline.in_core_reset(time, 16.0):
+            return None
+        if timeline.config_at(arrival - 3).reload_cycles() != reload or timeline.config_at(arrival + 3).reload_cycles() != reload:
+            return None
+        if not timeline.fixed_phase(arrival - 16, time + 1):
+            return None
+        window = range(last.completion // 8 - 2, int(time) // 8 + 2)
+        if any(self.case.delays[min(index, self.case.periods - 1)][last.lane] for index in window):
+            return None
+        return 1 if snapshot - captured > reload else 0
+
     def bist_fields(self, add, time):
         last_rstn = -1e9
         for start, end, kind in self.timeline.core_resets:
diff --git a/model/test_baryte_model.py b/model/test_baryte_model.py
index 9c07aff..0512e30 100644
--- a/model/test_baryte_model.py
+++ b/model/test_baryte_model.py
@@ -10,7 +10,7 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import baryte_cases as cases  # noqa: E402
 from baryte_model import (  # noqa: E402
     Case, Config, Model, Stream, Timeline, LANES, align_lane, absolute_group, hit_word, marker_word,
-    parity_ok, slot_value, word_good, word_period, OP_RSTN, OP_TEST, OP_END, PLACE_CORE,
+    parity_ok, slot_value, unpack_config, word_good, word_period, OP_PHASE, OP_RSTN, OP_TEST, OP_END, PLACE_CORE,
 )
 
 
@@ -43,6 +43,15 @@ class WordFormat(unittest.TestCase):
         self.assertEqual(absolute_group(100, 100 % 16), 99)
 
 
+class Configuration(unittest.TestCase):
+    def test_reload_bound(self):
+        for written, taken in ((0, 26), (25, 26), (26, 26), (27, 27), (189, 189), (190, 190), (191, 190), (255, 190)):
+            config = Config(watchdog_reload=written)
+            self.assertEqual(config.reload_cycles(), taken)
+            self.assertEqual(unpack_config(config.pack()).watchdog_reload, written)
+            self.assertEqual(config.pack() >> 2 & 0xFF, written)
+
+
 class Alignment(unittest.TestCase):
     def test_locks_from_every_phase(self):
         case = traffic(80)
@@ -162,7 +171,8 @@ class Merge(unittest.TestCase):
         for period in range(300, 330):
             case.words[period][6] = 0
         expected = Model(case).run()
-        self.assertTrue(all(expected.unordered[group] for group in range(304, 330)))
+        self.assertTrue(all(expected.unordered[group] for group in range(304, 327)))
+        self.assertFalse(any(expected.unordered[group] for group in range(327, 340)))
         self.assertFalse(any(expected.unordered[group] for group in range(250, 290)))
 
     def test_lone_backlog_behind_a_stall_is_late_and_exact(self):
@@ -176,7 +186,7 @@ class Merge(unittest.TestCase):
         expected = model.run()
         late = [hit for hit in model.hits if hit.late]
         self.assertEqual(sorted(hit.lane for hit in late), [5] * cases.BACKLOG_HITS)
-        self.assertEqual([hit.group for hit in late], list(range(period + 16, period + 21)))
+        self.assertEqual([hit.group for hit in late], list(range(period + 14, period + 19)))
         after = expected.entries[period + 23]
         self.assertEqual(len(after), LANES - 2)
         self.assertTrue(all(hit.mandatory() for hit in after))
@@ -188,7 +198,7 @@ class Merge(unittest.TestCase):
         case.op(1, OP_RSTN, 2, PLACE_CORE << 8)
         period = cases.write_config(case, 4, Config(watchdog_reload=255))
         cases.backlog_episode(case, period + 10, 5, 3)
-        case.words[period + 15][5] = cases.hit(period + 15, 9, 0)
+        case.words[period + 14][5] = cases.hit(period + 14, 9, 0)
         case.op(396, OP_END)
         model = Model(case)
         model.run()
@@ -227,6 +237,28 @@ class Merge(unittest.TestCase):
             Model(case).run()
 
 
+class Watchdog(unittest.TestCase):
+    def dead_after(self, cycles, config=Config(), phase=None):
+        case = traffic(300)
+        if phase is not None:
+            case.op(200, OP_PHASE, *phase)
+        period, last, time = cases.expiry_snapshot(case, 4, config, cycles)
+        cases.stop_at(case, last, 6)
+        model = Model(case)
+        model.run()
+        return model.counters_at(time)["lane_dead6"]
+
+    def test_stopped_lane_read_at_its_expiry(self):
+        self.assertEqual(self.dead_after(27), (0, 0))
+        self.assertEqual(self.dead_after(28), (1, 1))
+        self.assertEqual(self.dead_after(24), (0, 0))
+
+    def test_expiry_is_open_without_a_fixed_phase(self):
+        self.assertEqual(self.dead_after(28, phase=(1, 0)), (0, 1))
+        self.assertEqual(self.dead_after(28, phase=(0, 9000)), (0, 1))
+        self.assertEqual(self.dead_after(28, phase=(0, 4158)), (1, 1))
+
+
 class TestMode(unittest.TestCase):
     def test_soft_resets_do_nothing(self):
         case = traffic(600)
