import os
import random
import struct
import tempfile
import unittest

import ewu_model as model

ONE = 0x3F800000
TWO = 0x40000000
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
NEGATIVE_ZERO = 0x80000000
INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
QUIET_NAN = 0x7FC00001
SIGNALING_NAN = 0xFF800001


def host_round(value):
    """FP32 bits of a host double, rounded to nearest even, or None past the normal range."""
    if value != 0 and abs(value) < 2.0 ** -126:
        return None
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return INFINITY | (NEGATIVE_ZERO if value < 0 else 0)


def host_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def random_normal(generator, low=1, high=254):
    return (generator.getrandbits(1) << 31) | (generator.randint(low, high) << 23) | generator.getrandbits(23)


class KnownValues(unittest.TestCase):

    def test_multiply(self):
        self.assertEqual(model.fp_mul(0x3FC00000, TWO), 0x40400000)         # 1.5 * 2 = 3
        self.assertEqual(model.fp_mul(0xBFC00000, TWO), 0xC0400000)
        self.assertEqual(model.fp_mul(INFINITY, 0), model.CANONICAL_NAN)
        self.assertEqual(model.fp_mul(NEGATIVE_ZERO, INFINITY), model.CANONICAL_NAN)
        self.assertEqual(model.fp_mul(NEGATIVE_INFINITY, TWO), NEGATIVE_INFINITY)
        self.assertEqual(model.fp_mul(MAX_NORMAL, TWO), INFINITY)
        self.assertEqual(model.fp_mul(NEGATIVE_ZERO, ONE), NEGATIVE_ZERO)
        self.assertEqual(model.fp_mul(SIGNALING_NAN, ONE), model.CANONICAL_NAN)

    def test_add(self):
        self.assertEqual(model.fp_add(0x3DCCCCCD, 0x3E4CCCCD), 0x3E99999A)   # 0.1 + 0.2
        self.assertEqual(model.fp_add(ONE, 0x33800000), ONE)                 # tie to even
        self.assertEqual(model.fp_add(0x3F800001, 0x33800000), 0x3F800002)   # tie to even, upward
        self.assertEqual(model.fp_add(ONE, 0xBF800000), 0)
        self.assertEqual(model.fp_add(NEGATIVE_ZERO, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(model.fp_add(NEGATIVE_ZERO, 0), 0)
        self.assertEqual(model.fp_add(INFINITY, NEGATIVE_INFINITY), model.CANONICAL_NAN)
        self.assertEqual(model.fp_add(MAX_NORMAL, 0x73000000), INFINITY)     # overflow on a tie
        self.assertEqual(model.fp_add(MAX_NORMAL, 0x72FFFFFF), MAX_NORMAL)

    def test_subnormal_flush(self):
        self.assertEqual(model.fp_mul(0x00000001, ONE), 0)
        self.assertEqual(model.fp_mul(0x80400000, ONE), NEGATIVE_ZERO)
        self.assertEqual(model.fp_add(0x007FFFFF, 0x007FFFFF), 0)
        self.assertEqual(model.fp_mul(MIN_NORMAL, 0x3F000000), 0)            # 2^-127 is flushed
        self.assertEqual(model.fp_mul(0x80800000, 0x3F000000), NEGATIVE_ZERO)
        self.assertEqual(model.fp_add(0x00C00000, 0x80800000), 0)            # 2^-127 difference
        # (1 - 2^-24) * 2^-126 is exact at 24 bits and below 2^-126
        self.assertEqual(model.fp_mul(0x3F7FFFFF, MIN_NORMAL), 0)
        # (1 - 2^-46) * 2^-126 rounds up to 2^-126 and is kept
        self.assertEqual(model.fp_mul(0x3F7FFFFE, 0x00800001), MIN_NORMAL)

    def test_min_max(self):
        self.assertEqual(model.fp_min(NEGATIVE_ZERO, 0), NEGATIVE_ZERO)
        self.assertEqual(model.fp_min(0, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(model.fp_max(NEGATIVE_ZERO, 0), 0)
        self.assertEqual(model.fp_min(0x80000001, 0x00000001), NEGATIVE_ZERO)
        self.assertEqual(model.fp_max(0x007FFFFF, ONE), ONE)
        self.assertEqual(model.fp_min(0x007FFFFF, ONE), 0)
        self.assertEqual(model.fp_min(NEGATIVE_INFINITY, 0xFF7FFFFF), NEGATIVE_INFINITY)
        self.assertEqual(model.fp_min(QUIET_NAN, ONE), model.CANONICAL_NAN)
        self.assertEqual(model.fp_max(ONE, SIGNALING_NAN), model.CANONICAL_NAN)
        self.assertEqual(model.fp_min(QUIET_NAN, ONE, True), ONE)
        self.assertEqual(model.fp_max(0x80000001, QUIET_NAN, True), NEGATIVE_ZERO)
        self.assertEqual(model.fp_max(QUIET_NAN, SIGNALING_NAN, True), model.CANONICAL_NAN)

    def test_integer_and_other_codes(self):
        self.assertEqual(model.apply_op(model.OP_INT_ADD, 0xFFFFFFFF, 1), 0)
        self.assertEqual(model.apply_op(model.OP_INT_ADD, 0x7FFFFFFF, 1), 0x80000000)
        self.assertEqual(model.apply_op(model.OP_INT_MIN, 0x80000000, 0x7FFFFFFF), 0x80000000)
        self.assertEqual(model.apply_op(model.OP_INT_MAX, 0xFFFFFFFF, 0), 0)
        self.assertEqual(model.apply_op(model.OP_LAND, NEGATIVE_ZERO, 2), 1)
        self.assertEqual(model.apply_op(model.OP_LAND, 0, 2), 0)
        self.assertEqual(model.apply_op(model.OP_FIRST, 5, 6), 5)
        self.assertEqual(model.apply_op(model.OP_SECOND, 5, 6), 6)
        for op in range(10, 16):
            self.assertEqual(model.apply_op(op, 0xFFFFFFFF, 0xFFFFFFFF), 0)


class HostCrossCheck(unittest.TestCase):
    """Normal-range results against host arithmetic.

    A product of two FP32 values is exact in a double, and a double sum of two
    FP32 values rounded again to FP32 is correctly rounded because 53 >= 2 * 24 + 2,
    so the host gives the right answer wherever the result is normal or infinite.
    """

    def test_multiply(self):
        generator = random.Random(7)
        checked = 0
        for _ in range(20000):
            a = random_normal(generator)
            b = random_normal(generator)
            expected = host_round(host_value(a) * host_value(b))
            if expected is None:
                continue
            checked += 1
            self.assertEqual(model.fp_mul(a, b), expected, "%08x * %08x" % (a, b))
        self.assertGreater(checked, 10000)

    def test_add(self):
        generator = random.Random(8)
        checked = 0
        for _ in range(20000):
            a = random_normal(generator, 100, 160)
            b = random_normal(generator, 100, 160)
            if generator.random() < 0.3:
                b = (b & 0x807FFFFF) | (a & 0x7F800000)
            expected = host_round(host_value(a) + host_value(b))
            if expected is None:
                continue
            checked += 1
            self.assertEqual(model.fp_add(a, b), expected, "%08x + %08x" % (a, b))
        self.assertGreater(checked, 10000)


class Rows(unittest.TestCase):

    def test_lone_survivor(self):
        survivors = model.row_survivors([(5, ONE), (9, ONE)], [(5, TWO), (6, TWO)], [5],
                                        model.OP_FP_MUL, model.STRUCTURAL)
        self.assertEqual(survivors, [(5, TWO)])

    def test_limit_marking(self):
        step = model.merge_step([1, 2, 3, 10], [10, 11, 12, 13], [4, 5, 6, 7],
                                False, False, False, model.COMPLEMENT)
        self.assertEqual(step, (7, (3, 0, 4), []))
        u = [(index, ONE) for index in (1, 2, 3, 10)]
        v = [(index, ONE) for index in (10, 11, 12, 13)]
        for mask in ([4, 5, 6, 7, 10], [4, 5, 6, 7]):
            indices, _, _ = model.merge_row(u, v, mask, model.COMPLEMENT)
            expected = [index for index, _ in model.row_survivors(u, v, mask, model.OP_FIRST,
                                                                  model.COMPLEMENT)]
            self.assertEqual(indices, expected)

    def test_window_merge_matches_row_rule(self):
        generator = random.Random(3)
        for _ in range(400):
            row = model.reference_row(generator, model.OP_FIRST, generator.randrange(2),
                                      generator.randint(0, 40), generator.randint(0, 40),
                                      generator.randint(0, 40), generator.random())
            expected = [index for index, _ in row.survivors()]
            for window in (2, 3, 4):
                indices, _, _ = model.merge_row(row.u, row.v, row.m, row.mask_mode, window)
                self.assertEqual(indices, expected)

    def test_workload_shape(self):
        rows = model.reference_workload(1)
        self.assertEqual(len(rows), 200)
        self.assertTrue(all(16 <= len(row.u) <= 1024 and 16 <= len(row.v) <= 1024 for row in rows))
        self.assertEqual({row.mask_mode for row in rows}, {0, 1})
        matched = sum(len({index for index, _ in row.u} & {index for index, _ in row.v}) for row in rows)
        self.assertAlmostEqual(matched / sum(len(row.u) for row in rows), 1 / 3, delta=0.02)


class Beats(unittest.TestCase):

    def test_east_rules(self):
        rows = [[(1, 10), (2, 20)], [], [(index, index) for index in range(9)]]
        good = [(2, True, rows[0]), (0, True, []), (8, False, rows[2][:8]), (1, False, rows[2][8:]),
                (0, True, [])]
        self.assertEqual(model.check_east_beats(good, rows), [])
        bad = [(2, True, rows[0]), (0, False, []), (0, True, []), (9, True, rows[2])]
        self.assertEqual(len(model.check_east_beats(bad, rows)), 2)
        self.assertEqual(len(model.check_east_beats(good[:2], rows)), 1)

    def test_west_rules(self):
        self.assertEqual(model.check_west_beats([(8, False), (3, True), (0, True)]), [])
        self.assertEqual(len(model.check_west_beats([(0, False), (9, True)])), 2)
        self.assertEqual(model.west_beats(17), [8, 8, 1])
        self.assertEqual(model.gearbox_writes(13), [4, 4, 4, 1])

    def test_case_file_round_trip(self):
        generator = random.Random(4)
        rows = [model.reference_row(generator, op, op & 1, 20, 30, 10) for op in range(16)]
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "rows.mem")
            model.write_mem(path, rows, ["test rows"])
            self.assertEqual(model.check_mem(path), [])
            with open(path) as handle:
                lines = handle.readlines()
            survivor_line = next(number for number, line in enumerate(lines)
                                 if line.strip() == "%08x" % rows[0].survivors()[0][1])
            lines[survivor_line] = "%08x\n" % (rows[0].survivors()[0][1] ^ 1)
            with open(path, "w") as handle:
                handle.writelines(lines)
            self.assertEqual(len(model.check_mem(path)), 1)


if __name__ == "__main__":
    unittest.main()
