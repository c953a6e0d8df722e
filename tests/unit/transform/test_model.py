import math
import pathlib
import random
import re
import sys
import unittest

import numpy

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import bank_map, transform  # noqa: E402

REVERSE = [transform.rev6(i) for i in range(64)]


def as_array(tile):
    return numpy.array([complex(re, im) for re, im in tile]).reshape(64, 64)


def random_tile(seed, amplitude):
    generator = random.Random(seed)
    return [(generator.randint(-amplitude, amplitude - 1),
             generator.randint(-amplitude, amplitude - 1)) for _ in range(4096)]


class BankMap(unittest.TestCase):

    def test_every_pass_conflict_free(self):
        groups = bank_map.check()
        # 12 passes, two directions, 2,048 groups with B = 1 and 1,024 with B = 2
        self.assertEqual(groups, 2 * 12 * (2048 + 1024))

    def test_map_without_high_bits_fails(self):
        def broken(x, y):
            return (x & 7) ^ (y & 7)
        with self.assertRaises(AssertionError):
            bank_map.check(bank_function=broken)

    def test_map_that_is_not_a_bijection_fails(self):
        def broken(x, y):
            return (y << 3) | (x >> 4)
        with self.assertRaises(AssertionError):
            bank_map.check(address_function=broken)

    def test_partner_bit_must_change_bank(self):
        # Pairing stage bit j with bit j + 3 would put the four operands of
        # a B = 2 group in two banks.
        def broken(x, y):
            return ((x & 7) ^ (x >> 3) ^ (y & 7) ^ (y >> 3)) & 3
        with self.assertRaises(AssertionError):
            bank_map.check(bank_function=broken)


class Transform(unittest.TestCase):

    def test_forward_against_fft(self):
        tile = random_tile(1, 32768)
        result, exponent = transform.forward(tile)
        reference = numpy.fft.fft2(as_array(tile))[numpy.ix_(REVERSE, REVERSE)] / 2 ** exponent
        error = as_array(result) - reference
        self.assertLess(numpy.sqrt(numpy.mean(numpy.abs(error) ** 2)), 4.0)
        self.assertLess(numpy.max(numpy.abs(error)), 64.0)
        self.assertGreater(numpy.max(numpy.abs(reference)), 4096.0)

    def test_inverse_against_fft(self):
        tile = random_tile(2, 4096)
        result, exponent = transform.inverse(tile)
        natural = numpy.zeros((64, 64), complex)
        natural[numpy.ix_(REVERSE, REVERSE)] = as_array(tile)
        reference = numpy.fft.ifft2(natural) * 4096 / 2 ** exponent
        error = as_array(result) - reference
        self.assertLess(numpy.sqrt(numpy.mean(numpy.abs(error) ** 2)), 4.0)
        self.assertGreater(numpy.max(numpy.abs(reference)), 4096.0)

    def test_round_trip(self):
        tile = random_tile(3, 20000)
        spectrum, forward_exponent = transform.forward(tile)
        result, inverse_exponent = transform.inverse(spectrum)
        scale = 4096 / 2 ** (forward_exponent + inverse_exponent)
        error = as_array(result) - as_array(tile) * scale
        self.assertLess(numpy.sqrt(numpy.mean(numpy.abs(error) ** 2)), 6.0)

    def test_impulse_is_flat(self):
        tile = [(0, 0)] * 4096
        tile[0] = (32767, -32768)
        result, exponent = transform.forward(tile)
        self.assertEqual(exponent, 3)
        self.assertEqual(set(result), {(4096, -4096)})

    def test_shift_rule(self):
        self.assertEqual(transform.next_shift([(16384, 0)]), 2)
        self.assertEqual(transform.next_shift([(0, -16384)]), 2)
        self.assertEqual(transform.next_shift([(16383, -16383)]), 1)
        self.assertEqual(transform.next_shift([(-8192, 0)]), 1)
        self.assertEqual(transform.next_shift([(8191, -8191)]), 0)

    def test_range_check_fails_without_first_shift(self):
        tile = [(32767, 32767)] * 4096
        with self.assertRaises(OverflowError):
            transform.run(tile, inverse=False, first_shift=0)

    def test_twiddle_table_in_rtl(self):
        text = (ROOT / "rtl" / "cbs_twiddle.sv").read_text()
        entries = re.findall(r"5'd(\d+): begin\s+cos_neg = 16'h([0-9A-F]{4});\s+"
                             r"sin_neg = 16'h([0-9A-F]{4});", text)
        self.assertEqual(len(entries), 32)
        for index, cos_neg, sin_neg in entries:
            expected = transform.TWIDDLES[int(index)]
            self.assertEqual((int(cos_neg, 16), int(sin_neg, 16)),
                             (expected[0] & 0xFFFF, expected[1] & 0xFFFF))
        self.assertEqual(transform.TWIDDLES[8][0], -round(32768 / math.sqrt(2)))


class Schedule(unittest.TestCase):

    def test_stage_major_order_never_stalls(self):
        for butterflies in (1, 2):
            for inverse in (False, True):
                cycles, stalls = transform.schedule(butterflies, inverse)
                self.assertEqual(stalls, 0)
                budget = 12 * 2048 // butterflies + 12 * (transform.PIPELINE_DEPTH + 5)
                self.assertLessEqual(cycles, budget)

    def test_reversed_pass_stalls_for_the_depth(self):
        # A pass issued backwards starts on the points that the previous pass
        # wrote last, so its first group waits until that write has landed.
        first = list(transform.issue_groups(0, 5, 1))
        second = list(transform.issue_groups(0, 4, 1))[::-1]
        cycles, stalls = transform.issue_cycles([first, second], gap=0)
        self.assertEqual(stalls, transform.PIPELINE_DEPTH)


if __name__ == "__main__":
    unittest.main()
