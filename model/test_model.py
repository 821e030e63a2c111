import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tie_model
from tie_model import (Detector, Lane, LaneConfig, Loop, ddj_break, interpolate, loop_time, pack_entry,
                       run_length, scale_tie, shift_history, stamp, unpack_entry)


def samples_time(value):
    return round(value * 65536) & tie_model.MASK32


class InterpolationTest(unittest.TestCase):
    def test_rising(self):
        self.assertEqual(interpolate(2500 - 2304, 2500 - 2000, 10), 401)

    def test_falling(self):
        self.assertEqual(interpolate(1792 - 1500, 2300 - 1500, 10), 373)

    def test_saturated(self):
        self.assertEqual(interpolate(500, 500, 10), 1023)
        self.assertEqual(interpolate(0, 0, 10), 1023)
        self.assertEqual(interpolate(3, -4, 10), 1023)

    def test_detector_quotients(self):
        detector = Detector(1792, 2304, 10)
        kept, dropped = detector.word(0, [1500, 1500, 2000, 2500, 2500, 2300, 1500, 1500])
        self.assertEqual(dropped, 0)
        self.assertEqual([(c.index, c.polarity, c.quotient) for c in kept], [(3, 1, 401), (6, 0, 373)])

    def test_timestamps(self):
        self.assertEqual(stamp(5, 3, 401, 10), 44032 - 401)
        self.assertEqual(loop_time(5, 3, 401, 10), (43 << 16) - (401 << 6))
        self.assertEqual(loop_time(0, 0, 1, 10), tie_model.MASK32 - 63)


class DetectorTest(unittest.TestCase):
    def test_unknown_until_settled(self):
        detector = Detector(1792, 2304)
        kept, _ = detector.word(0, [2048, 2048, 2400, 2048, 1700, 2048, 2400, 2400])
        self.assertEqual([(c.index, c.polarity) for c in kept], [(4, 0), (6, 1)])

    def test_fifth_crossing_dropped(self):
        detector = Detector(1792, 2304)
        detector.word(0, [1500] * 8)
        kept, dropped = detector.word(1, [2500, 1500] * 4)
        self.assertEqual(len(kept), 4)
        self.assertEqual(dropped, 4)
        self.assertEqual(detector.level, 0)

    def test_quiet_rule(self):
        for gap, quiet in ((1023, False), (1024, True)):
            detector = Detector(1792, 2304)
            detector.word(0, [1500] * 8)
            detector.word(1, [1500, 2500] + [2500] * 6)
            kept, _ = detector.word(2 + gap, [1500] * 8)
            self.assertEqual(kept[0].quiet, quiet)


class LoopTest(unittest.TestCase):
    def make_loop(self):
        loop = Loop(LaneConfig(unit_interval=0x040000, kp=4, ki=10))
        loop.step(samples_time(4.0), 1)
        loop.position = samples_time(16.0)
        loop.error = 0x2000
        return loop

    def test_one_step(self):
        loop = self.make_loop()
        step = loop.step(samples_time(24.2), 0)
        self.assertEqual(step["run"], 2)
        self.assertEqual(step["tie"], 13107)
        self.assertEqual(loop.position, 1572864 + 512)
        self.assertEqual(loop.unit, 0x040000 + 8)
        self.assertEqual(loop.error, 13107)
        self.assertEqual(step["tie"] >> 6, 204)
        self.assertEqual(-13107 >> 6, -205)

    def test_early_edge(self):
        loop = self.make_loop()
        step = loop.step(samples_time(19.5), 1)
        self.assertEqual(step["run"], 1)
        self.assertEqual(step["tie"], samples_time(19.5) - samples_time(20.0))

    def test_run_lengths(self):
        unit = 0x040000
        self.assertEqual(run_length(samples_time(5.99), unit), 1)
        self.assertEqual(run_length(samples_time(6.0), unit), 2)
        self.assertEqual(run_length(samples_time(124.0), unit), 31)
        self.assertIsNone(run_length(samples_time(126.0), unit))
        self.assertIsNone(run_length(samples_time(-0.5), unit))
        rng = random.Random(1)
        for _ in range(2000):
            unit = rng.randint(tie_model.U_MIN, 0x0A0000)
            distance = rng.randint(0, 40 * unit)
            half = unit >> 1
            if distance >= 31 * unit + half:
                expected = None
            else:
                expected = 1 + sum(1 for m in range(1, 31) if distance >= m * unit + half)
            self.assertEqual(run_length(distance, unit), expected)

    def test_long_run(self):
        loop = self.make_loop()
        loop.history = 0x2A
        step = loop.step(samples_time(16.0 + 130.0), 0)
        self.assertEqual(step["kind"], "long")
        self.assertEqual((loop.history, loop.history_count), (0x7F, 7))
        self.assertEqual((loop.position, loop.error, loop.unit), (samples_time(146.0), 0, 0x040000))

    def test_restart_keeps_history(self):
        loop = self.make_loop()
        loop.history = 0x33
        loop.history_count = 7
        step = loop.step(samples_time(30.0), 1, restart=True)
        self.assertEqual(step["kind"], "restart")
        self.assertEqual((loop.history, loop.history_count), (0x33, 0))

    def test_tracks_offset_and_drift(self):
        config = LaneConfig(unit_interval=0x040000)
        loop = Loop(config)
        rng = random.Random(7)
        unit = 3.975
        ties = []
        for k in range(6000):
            edge = k * unit + 0.6 * math.sin(2 * math.pi * k * unit / 14000.0) + rng.gauss(0.0, 2.0 / 320.0)
            ties.append(loop.step(samples_time(edge), k & 1)["tie"] / 65536.0)
        settled = ties[400:]
        rms = math.sqrt(sum(tie * tie for tie in settled) / len(settled))
        self.assertLess(max(abs(tie) for tie in settled), 0.05)
        self.assertLess(rms, 0.015)
        self.assertAlmostEqual(loop.unit / 65536.0, unit, delta=0.002)


class HistoryTest(unittest.TestCase):
    def test_shift(self):
        self.assertEqual(shift_history(0x55, 3, 2, 1), (0x54, 5))
        self.assertEqual(shift_history(0x55, 3, 3, 0), (0x2F, 6))
        self.assertEqual(shift_history(0x12, 0, 9, 0), (0x7F, 7))
        self.assertEqual(shift_history(0x12, 6, 1, 0), (0x25, 7))


class TableTest(unittest.TestCase):
    def test_scale_and_clip(self):
        self.assertEqual(scale_tie(300, 0), (300, False))
        self.assertEqual(scale_tie(600, 0), (511, True))
        self.assertEqual(scale_tie(2100, 2), (511, True))
        self.assertEqual(scale_tie(-2050, 2), (-512, False))
        self.assertEqual(scale_tie(-2051, 2), (-512, True))
        self.assertEqual(scale_tie(5, 1), (3, False))
        self.assertEqual(scale_tie(-5, 1), (-2, False))

    def test_entry_packing(self):
        entry = pack_entry(4094, -1000, 123456)
        self.assertEqual(entry, (4094 << 52) | (((1 << 22) - 1000) << 30) | 123456)
        self.assertEqual(unpack_entry(entry), (4094, -1000, 123456))

    def test_ddj(self):
        self.assertTrue(ddj_break(5, -51, 10, 4))
        self.assertFalse(ddj_break(5, -50, 10, 4))
        self.assertFalse(ddj_break(4, 400, 10, 4))

    def test_update_clip_and_freeze(self):
        lane = Lane(LaneConfig(tie_scale=0, ddj_limit=100, ddj_min_count=0), frac_bits=10)
        pattern = 0x2A
        lane.table[pattern] = pack_entry(4094, 400000, 1000)
        lane.loop.valid = True
        lane.loop.history = 0x55
        lane.loop.history_count = 7
        lane.loop.position = samples_time(0.0)
        lane.loop.error = 0
        crossing = tie_model.Crossing(word=0, index=4, polarity=1, quotient=0, quiet=False)
        lane.edge(crossing)
        self.assertEqual(unpack_entry(lane.table[pattern]), (4095, 400000 + 0, 1000))

        lane.loop.position = samples_time(4.0) - samples_time(0.7)
        lane.loop.error = 0
        lane.edge(tie_model.Crossing(word=1, index=0, polarity=0, quotient=0, quiet=False))
        edge = lane.edges[-1]
        self.assertEqual(edge["pattern"], 0x55)
        self.assertEqual(edge["tie18"], 716)
        self.assertTrue(edge["clipped"] and edge["updated"])
        self.assertEqual(unpack_entry(lane.table[0x55])[0], 1)
        self.assertEqual(lane.counters["clipped_count"], 1)

        lane.table[0x2A] = pack_entry(4095, 400000, 1000)
        lane.loop.position = samples_time(8.0) - samples_time(0.7)
        lane.loop.error = 0
        lane.edge(tie_model.Crossing(word=1, index=4, polarity=1, quotient=0, quiet=False))
        edge = lane.edges[-1]
        self.assertEqual(edge["pattern"], 0x2A)
        self.assertFalse(edge["updated"])
        self.assertFalse(edge["ddj_mark"])
        self.assertEqual(lane.table[0x2A], pack_entry(4095, 400000, 1000))
        self.assertEqual(lane.counters["clipped_count"], 1)


class RingAndMarkTest(unittest.TestCase):
    def test_freeze_and_beat(self):
        lane = Lane(LaneConfig(unit_interval=0x040000, tie_limit=100), lane=3, frac_bits=10)
        lane.run([[1500] * 8])
        times = [2.0, 6.0, 10.3, 14.0]
        for number, when in enumerate(times):
            word, index = divmod(math.ceil(when), 8)
            quotient = round((math.ceil(when) - when) * 1024)
            lane.edge(tie_model.Crossing(word + 1, index, (number + 1) & 1, quotient, False))
        self.assertEqual([edge["tie_mark"] for edge in lane.edges], [False, False, True, False])
        self.assertTrue(lane.ring_frozen)
        self.assertEqual(lane.ring_writes, 3)
        self.assertEqual(lane.ring_pointer, 3)
        self.assertEqual(lane.ring[2], lane.records[2])
        self.assertEqual(lane.ring[3], 0)
        beat = lane.marks[0]
        self.assertEqual(beat >> 61, 3)
        self.assertEqual((beat >> 60) & 1, 1)
        self.assertEqual((beat >> 57) & 1, 1)
        self.assertEqual(beat & ((1 << 50) - 1), lane.edges[2]["stamp"] >> 2)
        record = lane.records[2]
        self.assertEqual((record >> 34) & ((1 << 18) - 1), 307)
        self.assertEqual(record & ((1 << 34) - 1), lane.edges[2]["stamp"])


if __name__ == "__main__":
    unittest.main()
