"""Self-tests of the reference model"""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import baryte_cases as cases  # noqa: E402
from baryte_model import (  # noqa: E402
    Case, Config, Model, Stream, Timeline, LANES, align_lane, absolute_group, hit_word, marker_word,
    parity_ok, slot_value, unpack_config, word_good, word_period, OP_PHASE, OP_RSTN, OP_TEST, OP_END, PLACE_CORE,
)


def traffic(periods, seed=1):
    case = Case("test", periods, "self-test")
    cases.full_rate(case, random.Random(seed), 0, periods)
    case.op(1, OP_RSTN, 2, PLACE_CORE << 8)
    case.op(periods - 4, OP_END)
    return case


class WordFormat(unittest.TestCase):
    def test_parity_and_periods(self):
        word = hit_word(37, 5 * 8 + 3)
        self.assertTrue(parity_ok(word))
        self.assertTrue(word_good(word))
        self.assertEqual(word_period(word), 6)
        marker = marker_word(9)
        self.assertTrue(word_good(marker))
        self.assertEqual(word_period(marker), 9)
        self.assertFalse(word_good(marker | 2 if parity_ok(marker | 2) else marker ^ 3))

    def test_slot_parity(self):
        value = slot_value(1, 11, 42, 1)
        self.assertEqual(bin(value).count("1") % 2, 0)
        self.assertEqual(slot_value(0, 0, 0, 1), 0b11)

    def test_lead_lane_group(self):
        self.assertEqual(absolute_group(100, (100 + 7) % 16), 106)
        self.assertEqual(absolute_group(100, 100 % 16), 99)


class Configuration(unittest.TestCase):
    def test_reload_bound(self):
        for written, taken in ((0, 26), (25, 26), (26, 26), (27, 27), (189, 189), (190, 190), (191, 190), (255, 190)):
            config = Config(watchdog_reload=written)
            self.assertEqual(config.reload_cycles(), taken)
            self.assertEqual(unpack_config(config.pack()).watchdog_reload, written)
            self.assertEqual(config.pack() >> 2 & 0xFF, written)


class Alignment(unittest.TestCase):
    def test_locks_from_every_phase(self):
        case = traffic(80)
        stream = Stream(case.words, case.delays)
        for first in range(40, 48):
            events, _ = align_lane(stream, 3, first, 600, lambda completion: 4)
            self.assertTrue(events)
            self.assertEqual(events[0].completion % 8, 7)
            self.assertLessEqual(events[0].completion // 8 - first // 8, 24)

    def test_search_tries_a_new_phase_every_crossing(self):
        case = traffic(80)
        for period in range(0, 80):
            case.words[period][4] = 0
        stream = Stream(case.words, case.delays)
        events, trace = align_lane(stream, 4, 8 * 10 + 2, 8 * 20, lambda completion: 4)
        self.assertEqual(events, [])
        self.assertEqual(sorted(trace), list(range(8 * 10 + 2, 8 * 20)))

    def test_search_reaches_the_boundary_within_eight_crossings(self):
        case = traffic(80)
        for period in range(0, 30):
            case.words[period][4] = 0
        cases.markers(case, 30, 80, [4])
        stream = Stream(case.words, case.delays)
        for first in range(8 * 20, 8 * 29):
            events, _ = align_lane(stream, 4, first, 8 * 60, lambda completion: 4)
            self.assertEqual(events[0].completion, 8 * 37 + 7)

    def test_drop_restarts_one_crossing_later(self):
        case = traffic(80)
        for period in range(40, 44):
            case.words[period][2] = 0
        stream = Stream(case.words, case.delays)
        events, trace = align_lane(stream, 2, 7, 8 * 80 - 8, lambda completion: 4)
        drop = [event for event in events if event.status != 0][-1].completion
        self.assertEqual(drop, 8 * 43 + 7)
        self.assertIn(drop + 1, trace)
        self.assertFalse(trace[drop + 1][0][0])

    def test_drop_after_align_drop_bad_words(self):
        case = traffic(80)
        for period in range(40, 44):
            case.words[period][2] = 0
        stream = Stream(case.words, case.delays)
        events, _ = align_lane(stream, 2, 7, 8 * 80 - 8, lambda completion: 4)
        bad = [event for event in events if event.status != 0]
        self.assertEqual(len(bad), 4)
        relock = [event for event in events if event.lock]
        self.assertEqual(len(relock), 2)

    def test_false_lock_needs_eight_words(self):
        case = traffic(120)
        cases.false_lock(case, random.Random(3), 11, 60)
        self.assertEqual(cases.lock_behaviour(case, 11, 63), (False, True))


class Groups(unittest.TestCase):
    def test_full_rate_groups_are_sorted_and_full(self):
        case = traffic(120)
        expected = Model(case).run()
        for group in range(60, 100):
            entries = expected.entries[group]
            self.assertEqual(len(entries), LANES)
            self.assertTrue(all(hit.mandatory() for hit in entries))
            order = [(hit.tag, hit.lane) for hit in entries]
            self.assertEqual(order, sorted(order))
            self.assertTrue(expected.appear[group] and expected.packed[group])

    def test_reversed_tags(self):
        case = traffic(120)
        for lane in range(LANES):
            case.words[70][lane] = hit_word(lane, (69 % 16) * 8 + 7 - lane // 2)
        expected = Model(case).run()
        lanes = [hit.lane for hit in expected.entries[69]]
        self.assertEqual(lanes, [14, 15, 12, 13, 10, 11, 8, 9, 6, 7, 4, 5, 2, 3, 0, 1])

    def test_error_words_carry_no_hit(self):
        case = traffic(120)
        case.words[70][4] ^= 1
        model = Model(case)
        expected = model.run()
        self.assertNotIn(4, [hit.lane for hit in expected.entries[69]])
        counters = model.counters_at(8 * 90)
        self.assertEqual(counters["parity_errors4"], (1, 1))


class Merge(unittest.TestCase):
    def test_relocked_lane_makes_its_groups_optional(self):
        case = traffic(120)
        for period in range(60, 64):
            case.words[period][6] = 0
        model = Model(case)
        expected = model.run()
        lock = [event for event in model.lanes[6].possible if event.lock and event.completion > 8 * 60][0]
        period = lock.completion // 8
        for group in range(period - 2, period + 1):
            self.assertFalse(expected.packed[group])
            self.assertFalse(any(hit.mandatory() for hit in expected.entries[group]))
            self.assertFalse(expected.unordered[group])
        self.assertTrue(expected.packed[period + 1])

    def test_long_stall_loses_the_order(self):
        case = traffic(120)
        for period in range(60, 90):
            case.words[period][6] = 0
        expected = Model(case).run()
        self.assertFalse(any(expected.unordered))
        case.ops = []
        case.op(1, OP_RSTN, 2, PLACE_CORE << 8)
        cases.write_config(case, 4, Config(watchdog_reload=255))
        case.op(116, OP_END)
        case.words = case.words + [[0] * LANES for _ in range(300)]
        case.delays = case.delays + [[0] * LANES for _ in range(300)]
        case.periods = len(case.words)
        cases.full_rate(case, random.Random(2), 120, case.periods)
        for period in range(300, 330):
            case.words[period][6] = 0
        expected = Model(case).run()
        self.assertTrue(all(expected.unordered[group] for group in range(304, 327)))
        self.assertFalse(any(expected.unordered[group] for group in range(327, 340)))
        self.assertFalse(any(expected.unordered[group] for group in range(250, 290)))

    def test_lone_backlog_behind_a_stall_is_late_and_exact(self):
        case = traffic(400)
        case.ops = []
        case.op(1, OP_RSTN, 2, PLACE_CORE << 8)
        period = cases.write_config(case, 4, Config(watchdog_reload=255))
        cases.backlog_episode(case, period + 10, 5, 3)
        case.op(396, OP_END)
        model = Model(case)
        expected = model.run()
        late = [hit for hit in model.hits if hit.late]
        self.assertEqual(sorted(hit.lane for hit in late), [5] * cases.BACKLOG_HITS)
        self.assertEqual([hit.group for hit in late], list(range(period + 14, period + 19)))
        after = expected.entries[period + 23]
        self.assertEqual(len(after), LANES - 2)
        self.assertTrue(all(hit.mandatory() for hit in after))
        self.assertEqual(model.counters_at(8 * (period + 40))["late_hits"][0], 5)

    def test_older_backlog_is_not_exact(self):
        case = traffic(400)
        case.ops = []
        case.op(1, OP_RSTN, 2, PLACE_CORE << 8)
        period = cases.write_config(case, 4, Config(watchdog_reload=255))
        cases.backlog_episode(case, period + 10, 5, 3)
        case.words[period + 14][5] = cases.hit(period + 14, 9, 0)
        case.op(396, OP_END)
        model = Model(case)
        model.run()
        self.assertFalse(any(hit.late for hit in model.hits))

    def test_revived_lane_leads_its_group(self):
        case = traffic(200)
        cases.revival_episode(case, 100)
        model = Model(case)
        model.run()
        cases.check_revival(model, "test", 100)

    def test_marker_lanes_eight_periods_apart_hold_every_head(self):
        case = traffic(260)
        cases.full_queue_episode(case, 40, (0, 4))
        model = Model(case)
        expected = model.run()
        self.assertEqual(len(model.holds), 1)
        start = model.holds[0]
        self.assertTrue(all(not expected.entries[group] for group in range(start, 250)))
        for lane in (1, 8, 15):
            queued = sorted((hit for hit in model.hits if hit.lane == lane and hit.group >= start - 1),
                            key=lambda hit: hit.arrival)
            self.assertEqual([hit.held for hit in queued[127:130]], [True, True, False])
            self.assertEqual([hit.queue_drop_maybe for hit in queued[128:133]], [False, True, True, True, False])
            self.assertTrue(all(hit.queue_drop for hit in queued[132:]))
        drops = model.counters_at(8 * 250)["queue_drops2"]
        dropped = sum(1 for hit in model.hits if hit.queue_drop and hit.lane // 4 == 2)
        self.assertEqual(drops, (dropped, dropped + 12))

    def test_hold_that_ends_is_refused(self):
        case = traffic(260)
        cases.full_queue_episode(case, 40, (0, 4))
        cases.markers(case, 200, 260, [4])
        with self.assertRaises(SystemExit):
            Model(case).run()


class Watchdog(unittest.TestCase):
    def dead_after(self, cycles, config=Config(), phase=None):
        case = traffic(300)
        if phase is not None:
            case.op(200, OP_PHASE, *phase)
        period, last, time = cases.expiry_snapshot(case, 4, config, cycles)
        cases.stop_at(case, last, 6)
        model = Model(case)
        model.run()
        return model.counters_at(time)["lane_dead6"]

    def test_stopped_lane_read_at_its_expiry(self):
        self.assertEqual(self.dead_after(27), (0, 0))
        self.assertEqual(self.dead_after(28), (1, 1))
        self.assertEqual(self.dead_after(24), (0, 0))

    def test_expiry_is_open_without_a_fixed_phase(self):
        self.assertEqual(self.dead_after(28, phase=(1, 0)), (0, 1))
        self.assertEqual(self.dead_after(28, phase=(0, 9000)), (0, 1))
        self.assertEqual(self.dead_after(28, phase=(0, 4158)), (1, 1))


class TestMode(unittest.TestCase):
    def test_soft_resets_do_nothing(self):
        case = traffic(600)
        case.op(10, OP_TEST, 1)
        cases.write_config(case, 12, Config(core_soft_reset=1, xing_soft_reset=1))
        timeline = Timeline(case)
        self.assertEqual([kind for _, _, kind in timeline.core_resets], ["rstn"])
        self.assertEqual(len(timeline.xing_resets), 1)
        expected = Model(case).run()
        for group in range(260, 290):
            self.assertEqual(len(expected.entries[group]), LANES)
            self.assertTrue(all(hit.mandatory() for hit in expected.entries[group]))

    def test_soft_reset_left_set(self):
        case = traffic(600)
        case.op(10, OP_TEST, 1)
        period = cases.write_config(case, 12, Config(core_soft_reset=1))
        case.op(period, OP_TEST, 0)
        with self.assertRaises(ValueError):
            Timeline(case)


class RateMonitor(unittest.TestCase):
    def test_hot_strip_masked_moderate_strip_kept(self):
        case = traffic(600)
        case.ops = []
        case.op(1, OP_RSTN, 2, PLACE_CORE << 8)
        period = cases.write_config(case, 4, Config(rate_window=128, rate_threshold=10, core_soft_reset=1))
        cases.write_config(case, period, Config(rate_window=128, rate_threshold=10))
        for period in range(470, 560):
            case.words[period][5] = cases.hit(period, 17, 3)
            if period % 2 == 0:
                case.words[period][9] = cases.hit(period, 33, 3)
            else:
                case.words[period][9] = cases.hit(period, 34, 3)
        case.op(596, OP_END)
        expected = Model(case).run()
        hot = [hit for group in range(470, 560) for hit in expected.entries[group] if hit.lane == 5]
        kept = [hit for group in range(480, 560) for hit in expected.entries[group] if hit.lane == 9]
        self.assertTrue(all(hit.mandatory() for hit in kept))
        self.assertLess(len(hot), 40)
        self.assertTrue(any(hit.mandatory() for hit in hot))


if __name__ == "__main__":
    unittest.main()
