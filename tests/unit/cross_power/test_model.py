import cmath
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import cross_power as cp  # noqa: E402


def angle_error(phase, vector):
    difference = math.atan2(phase[1], phase[0]) - math.atan2(vector[1], vector[0])
    return abs((difference + math.pi) % (2 * math.pi) - math.pi)


class SlotEnumeration(unittest.TestCase):

    def test_every_bin_once(self):
        seen = []
        for slot in range(cp.SLOTS):
            k, m = cp.slot_bins(slot)
            seen += [k, m]
        self.assertEqual(len(set(seen)), 4096)
        self.assertEqual(len(seen), 4096)

    def test_pairs_are_mirrors(self):
        for slot in range(cp.SLOTS):
            k, m = cp.slot_bins(slot)
            if cp.is_self_slot(slot):
                self.assertEqual((k[0], m[0]), (0, 32))
                self.assertEqual(k[1], m[1])
            else:
                self.assertEqual(m, ((-k[0]) % 64, (-k[1]) % 64))
                self.assertNotEqual(k, m)

    def test_shared_bank_rule(self):
        def trailing_zeros(value):
            return (value & -value).bit_length() - 1

        shared = 0
        for slot in range(cp.SLOTS):
            u, v = slot & 63, slot >> 6
            rule = v != 0 and u not in (0, 32) and trailing_zeros(u) == trailing_zeros(v)
            self.assertEqual(cp.shares_bank(slot), rule, slot)
            shared += rule
        self.assertEqual(shared, 682)


class UnitPhase(unittest.TestCase):

    def test_zero_vector(self):
        self.assertEqual(cp.unit_phase(0, 0), (0, 0))
        self.assertEqual(cp.unit_phase(1000, -5, force_zero=True), (0, 0))

    def test_angle_and_length(self):
        rng = random.Random(3)
        for _ in range(20000):
            radius = 10 ** rng.uniform(3, 4.95)
            theta = rng.uniform(-math.pi, math.pi)
            vector = (int(radius * math.cos(theta)), int(radius * math.sin(theta)))
            vector = tuple(max(-65536, min(65534, part)) for part in vector)
            phase = cp.unit_phase(*vector)
            self.assertLess(angle_error(phase, vector), 0.0035, vector)
            self.assertLess(abs(abs(complex(*phase)) - 1024), 3, vector)

    def test_full_scale_corners(self):
        for re in (-65536, 65534, 0, 1, -1):
            for im in (-65536, 65534, 0, 1, -1):
                phase = cp.unit_phase(re, im)
                self.assertLessEqual(max(abs(phase[0]), abs(phase[1])), 1025)
                if (re, im) != (0, 0) and max(abs(re), abs(im)) > 1000:
                    self.assertLess(angle_error(phase, (re, im)), 0.0035)


class WholePass(unittest.TestCase):

    def test_shift_gives_linear_phase(self):
        # A tile made from a shifted copy of the previous one must give a
        # cross-power whose phase ramps with the shift.
        rng = random.Random(5)
        spectrum = [complex(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(4096)]
        shift = (3, -2)

        def tile_of(values):
            tile = [(0, 0)] * 4096
            for v in range(64):
                for u in range(64):
                    x, y = cp.rev6(u), cp.rev6(v)
                    z = values[v * 64 + u]
                    tile[y * 64 + x] = (int(z.real), int(z.imag))
            return tile

        moved = []
        for v in range(64):
            for u in range(64):
                ramp = cmath.exp(-2j * math.pi * (u * shift[0] + v * shift[1]) / 64)
                moved.append(spectrum[v * 64 + u] * ramp)

        _, first = cp.cross_power(tile_of(spectrum), None)
        out, _ = cp.cross_power(tile_of(moved), first)
        worst = 0.0
        for slot in range(cp.SLOTS):
            if cp.is_self_slot(slot):
                continue
            (u, v), _ = cp.slot_bins(slot)
            (x, y), _ = cp.slot_positions(slot)
            # With the same shift on both surfaces, C1 = C2 and P(k) = C1 (1 + j).
            expected = cmath.exp(-2j * math.pi * (u * shift[0] + v * shift[1]) / 64) * (1 + 1j)
            measured = complex(*out[y * 64 + x])
            if abs(measured) > 0:
                difference = cmath.phase(measured / expected)
                worst = max(worst, abs(difference))
        self.assertLess(worst, 0.05)

    def test_first_frame_writes_zeros(self):
        rng = random.Random(7)
        tile = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(4096)]
        out, phases = cp.cross_power(tile, None)
        self.assertTrue(all(word == (0, 0) for word in out))
        self.assertEqual(len(phases), cp.SLOTS)
        self.assertEqual(phases[0], ((0, 0), (0, 0)))
        self.assertEqual(phases[32], ((0, 0), (0, 0)))

    def test_splice_zero(self):
        rng = random.Random(8)
        tile = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(4096)]
        _, first = cp.cross_power(tile, None)
        both, _ = cp.cross_power(tile, first)
        perforation_only, _ = cp.cross_power(tile, first, splice_zero=True)
        for slot in range(cp.SLOTS):
            (kx, ky), (mx, my) = cp.slot_positions(slot)
            pk = perforation_only[ky * 64 + kx]
            pm = perforation_only[my * 64 + mx]
            self.assertEqual(pk, (pm[0], -pm[1]))
        self.assertNotEqual(both, perforation_only)

    def test_phase_words_round_trip(self):
        rng = random.Random(9)
        phases = [((rng.randint(-2048, 2047), rng.randint(-2048, 2047)),
                   (rng.randint(-2048, 2047), rng.randint(-2048, 2047))) for _ in range(cp.SLOTS)]
        self.assertEqual(cp.phases_from_words(cp.phase_words(phases)), phases)


class WriteSchedule(unittest.TestCase):

    def test_hold_depth(self):
        largest, waiting, held_against_read, last = cp.write_schedule()
        self.assertEqual(largest, cp.HOLD_ENTRIES)
        self.assertEqual(waiting, 752)
        self.assertEqual(held_against_read, 0)
        self.assertEqual(last, cp.SLOTS + cp.WRITE_DELAY)

    def test_other_delays_need_more(self):
        # The hold register is sized for the delay in use, not for any delay.
        self.assertEqual(cp.write_schedule(25)[0], 2)


if __name__ == "__main__":
    unittest.main()
