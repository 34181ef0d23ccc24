diff --git a/model/baryte_cases.py b/model/baryte_cases.py
index 90bc522..88ddf46 100644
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
@@ -815,8 +820,122 @@ def case_horizons(rng):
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
+def case_reload_high(rng):
+    case = Case("reload_high", SIZE, "watchdog reloads written at and above the highest taken, 190 cycles")
+    full_rate(case, rng, 0, case.periods)
+    reset_pin(case, 1)
+    episodes = iter(HIGH_EPISODES)
+
+    def backlog(start):
+        lane, stop_lane = next(episodes)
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
+    # just above the bound, then at it
+    second = period + RING_SHIFT_PERIODS + 1
+    period = reload_read(case, second, 191)
+    balance(case, second, first, second)
+    backlog(second + 40)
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
+LOW_STOP_LANES = (6, 11)
+
+
+def case_reload_low(rng):
+    case = Case("reload_low", SIZE, "watchdog reloads written at and below the lowest taken, 26 cycles")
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
+    # The crossing clock wanders at 25 and 26, so the word events come 23 to 25
+    # cycles apart.
+    second = period + RING_SHIFT_PERIODS + 1
+    case.op(period, OP_PHASE, 1, 0)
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
+    # Back in range for the last read. It has no balance, because the lanes relock
+    # after rst_n at a time that the model does not know, and some of the hits
+    # cleared then may never have been made.
+    period = reload_read(case, period + 160 + RING_SHIFT_PERIODS + 1, 60)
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
index 6bcb909..e74a9c2 100644
--- a/model/baryte_model.py
+++ b/model/baryte_model.py
@@ -133,6 +133,12 @@ def older(a, b):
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
@@ -171,6 +177,9 @@ class Config:
     def drop_count(self):
         return max(1, self.align_drop)
 
+    def reload_cycles(self):
+        return min(RELOAD_MAX, max(RELOAD_MIN, self.watchdog_reload))
+
 
 # lane bit stream, as the bench drives it
 class Stream:
@@ -713,7 +722,7 @@ class Model:
 
                 # A lane whose count runs ahead can relock before the others reach its
                 # horizon. If it stays live meanwhile, it holds nothing back.
-                reload = self.timeline.config_at(completion).watchdog_reload
+                reload = self.timeline.config_at(completion).reload_cycles()
                 if following is not None and 3 * (following - completion) + 3 < reload and all(
                         horizon_period(event) >= following // 8 - 1
                         for event in lane_result.possible if event.completion == completion):
@@ -916,7 +925,7 @@ class Model:
             if not hit.sure and not hit.absent():
                 add("late_hits", 0, 1)
                 add("excess_hits", 0, 1)
-        reload = timeline.config_at(time).watchdog_reload / 3.0
+        reload = timeline.config_at(time).reload_cycles() / 3.0
         for lane, lane_result in enumerate(self.lanes):
             certain_keys = set(event.key() for event in lane_result.certain)
             sure_points = []
diff --git a/model/test_baryte_model.py b/model/test_baryte_model.py
index 9c07aff..a8fa8b2 100644
--- a/model/test_baryte_model.py
+++ b/model/test_baryte_model.py
@@ -10,7 +10,7 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import baryte_cases as cases  # noqa: E402
 from baryte_model import (  # noqa: E402
     Case, Config, Model, Stream, Timeline, LANES, align_lane, absolute_group, hit_word, marker_word,
-    parity_ok, slot_value, word_good, word_period, OP_RSTN, OP_TEST, OP_END, PLACE_CORE,
+    parity_ok, slot_value, unpack_config, word_good, word_period, OP_RSTN, OP_TEST, OP_END, PLACE_CORE,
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
