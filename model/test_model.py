# ----------------------------------------------------------------------------
# test_model.py  Self-test of the SpGEMM reference model
# ----------------------------------------------------------------------------

import os
import sys
import unittest

# keep the checkout free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from spgemm_model import (ChannelMemory, JobConfig, bf16_product, fp32_add, load_row,
                          multiply_row, pack_ab_row, read_table_entry, run_job,
                          store_matrix, tree_sum)

# ---- Values ----

ONE         = 0x3F800000
TWO         = 0x40000000
TWO_24      = 0x4B800000
BF16_ONE    = 0x3F80
BF16_TWO_24 = 0x4B80
NAN         = 0x7FC00000
INFINITY    = 0x7F800000
CASES_DIR   = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
TILE_CASES  = ("workload", "order", "long", "empty", "special", "cancel", "fill", "small", "small2", "stall",
               "ids", "lane_full", "wrap", "late", "pressure")
ECO_CASES   = ("eco_empty", "eco_special", "eco_stall", "eco_cancel", "eco_two_pass", "eco_workload")


def hex_values(elements):
    return [(column, f"{value:08x}") for column, value in elements]


class FP32AddTest(unittest.TestCase):

    def check(self, x, y, expected):
        self.assertEqual(fp32_add(x, y), expected, f"{x:08x} + {y:08x}")
        self.assertEqual(fp32_add(y, x), expected, f"{y:08x} + {x:08x}")

    def test_rounding(self):
        self.check(ONE, ONE, TWO)
        self.check(ONE, 0x33800000, ONE)
        self.check(0x3F800001, 0x33800000, 0x3F800002)
        self.check(ONE, 0x33C00000, 0x3F800001)
        self.check(ONE, 0xB3000000, ONE)
        self.check(ONE, 0xBF7FFFFF, 0x33800000)
        self.check(0x3F800001, 0xBF800000, 0x34000000)
        self.check(0x40400000, 0xBF800000, TWO)
        self.check(0x71800000, 0x0D800000, 0x71800000)

    def test_zeros(self):
        self.check(0x40490FDB, 0xC0490FDB, 0x00000000)
        self.check(0x80000000, 0x80000000, 0x80000000)
        self.check(0x00000000, 0x80000000, 0x00000000)
        self.check(0x00000000, 0x00000000, 0x00000000)
        self.check(0x80000000, ONE, ONE)
        self.check(0x80000000, 0xC0490FDB, 0xC0490FDB)
        self.check(0x00000001, ONE, ONE)
        self.check(0x80000001, 0x80000005, 0x80000000)

    def test_flush(self):
        self.check(0x00C00000, 0x80800000, 0x00000000)
        self.check(0x80C00000, 0x00800000, 0x80000000)
        self.check(0x00A00000, 0x80800000, 0x00000000)
        self.check(0x00800000, 0x00800000, 0x01000000)
        self.check(0x01000000, 0x80800000, 0x00800000)

    def test_overflow(self):
        self.check(0x7F7FFFFF, 0x7F7FFFFF, INFINITY)
        self.check(0x7F7FFFFF, 0x73000000, INFINITY)
        self.check(0x7F7FFFFF, 0x72800000, 0x7F7FFFFF)
        self.check(0xFF7FFFFF, 0xF3000000, 0xFF800000)
        self.check(0x7F000000, 0x7F000000, INFINITY)

    def test_special(self):
        self.check(INFINITY, 0xFF800000, NAN)
        self.check(INFINITY, INFINITY, INFINITY)
        self.check(0xFF800000, ONE, 0xFF800000)
        self.check(0xFF800000, 0x80000000, 0xFF800000)
        self.check(0x7FA00000, ONE, NAN)
        self.check(0xFFC00001, INFINITY, NAN)
        self.check(0xFFFFFFFF, 0x00000000, NAN)


class ProductTest(unittest.TestCase):

    def check(self, a, b, expected):
        self.assertEqual(bf16_product(a, b), expected, f"{a:04x} x {b:04x}")
        self.assertEqual(bf16_product(b, a), expected, f"{b:04x} x {a:04x}")

    def test_normal(self):
        self.check(BF16_ONE, BF16_ONE, ONE)
        self.check(0x3F81, 0x3F81, 0x3F820200)
        self.check(0x3FFF, 0x3FFF, 0x407E0100)
        self.check(0xC000, 0x4040, 0xC0C00000)
        self.check(0x4580, 0x4580, TWO_24)

    def test_zero_exponent(self):
        self.check(0x0001, BF16_ONE, 0x00000000)
        self.check(0x8001, BF16_ONE, 0x80000000)
        self.check(0x0040, 0xBF80, 0x80000000)
        self.check(0x8000, 0x8000, 0x00000000)

    def test_special(self):
        self.check(0x7F80, 0x0000, NAN)
        self.check(0x7F80, 0x0001, NAN)
        self.check(0xFF80, 0x8000, NAN)
        self.check(0xFF80, TWO >> 16, 0xFF800000)
        self.check(0x7F80, 0xFF80, 0xFF800000)
        self.check(0x7FC1, BF16_ONE, NAN)
        self.check(0xFF81, 0x0000, NAN)
        self.check(0x7F81, 0x7F80, NAN)

    def test_range(self):
        self.check(0x5F80, 0x5F80, INFINITY)
        self.check(0x5F00, 0x5F80, 0x7F000000)
        self.check(0x5F7F, 0x5F80, 0x7F7F0000)
        self.check(0x5F7F, 0x5FFF, INFINITY)
        self.check(0xDF80, 0x5F80, 0xFF800000)
        self.check(0x2000, 0x2000, 0x00800000)
        self.check(0x2000, 0x1F80, 0x00000000)
        self.check(0x1FFF, 0x2000, 0x00000000)
        self.check(0x9FFF, 0x2000, 0x80000000)
        self.check(0x1FC0, 0x2040, 0x00900000)


class OrderTest(unittest.TestCase):

    def check_sum(self, values, expected):
        self.assertEqual(f"{tree_sum(values):08x}", f"{expected:08x}")

    def check_row(self, result, expected):
        self.assertEqual(hex_values(result.elements), hex_values(expected))

    def test_tree(self):
        self.check_sum([ONE, ONE, TWO_24], 0x4B800001)
        self.check_sum([TWO_24, ONE, ONE], TWO_24)
        self.check_sum([TWO_24] + [ONE] * 4, 0x4B800002)
        self.check_sum([ONE] * 4 + [TWO_24], 0x4B800002)
        self.check_sum([TWO_24] + [ONE] * 7, 0x4B800003)
        self.check_sum([0xC0490FDB], 0xC0490FDB)

    def test_third_level_rounding(self):
        # (a + b) + (c + 0) = 2 - 2^-23, and adding 2^-17 x 1.0390625 carries with
        # the bits 1, 1, 0, 0 below an even last bit, so the sum rounds up
        products = [bf16_product(value, BF16_ONE) for value in (0x3FFF, 0x3BFF, 0x37FF, 0x0000, 0x3705)]
        self.assertEqual(fp32_add(fp32_add(products[0], products[1]), fp32_add(products[2], products[3])),
                         0x3FFFFFFF)
        self.check_sum(products, 0x40000021)
        self.check_sum([ONE] * 8, 0x41000000)

    def test_runs_0_1_4(self):
        a_row = [(k, BF16_ONE) for k in (0, 1, 2, 3, 4)]
        b_rows = {0: [(7, BF16_ONE)], 1: [(7, BF16_ONE)], 2: [(3, BF16_ONE)], 3: [],
                  4: [(7, BF16_TWO_24)]}
        result = multiply_row(a_row, b_rows)
        self.check_row(result, [(3, ONE), (7, 0x4B800001)])
        self.assertEqual(result.products, 4)

        b_rows[0], b_rows[4] = b_rows[4], b_rows[0]
        result = multiply_row(a_row, b_rows)
        self.check_row(result, [(3, ONE), (7, TWO_24)])

    def test_two_pass(self):
        # 2^24 in run 0 and 1.0 in runs 1 to 11 at column 5
        a_row = [(k, BF16_ONE) for k in range(12)]
        b_rows = {k: [(5, BF16_ONE)] for k in range(12)}
        b_rows[0] = [(5, BF16_TWO_24), (9, BF16_ONE)]
        b_rows[10] = [(5, BF16_ONE), (6, 0xC000)]
        result = multiply_row(a_row, b_rows)
        self.assertFalse(result.overflow)
        self.check_row(result, [(5, 0x4B800005), (6, 0xC0000000), (9, ONE)])

    def test_thirty_two_runs(self):
        a_row = [(k, BF16_ONE) for k in range(32)]
        b_rows = {k: [(5, BF16_ONE)] for k in range(32)}
        b_rows[0] = [(5, BF16_TWO_24)]
        result = multiply_row(a_row, b_rows)
        self.check_row(result, [(5, 0x4B80000F)])


class OverflowTest(unittest.TestCase):

    def row(self, lengths):
        a_row = [(k, BF16_ONE) for k in range(len(lengths))]
        b_rows = {k: [(column, BF16_ONE) for column in range(length)]
                  for k, length in enumerate(lengths)}
        return multiply_row(a_row, b_rows)

    def test_limits(self):
        self.assertFalse(self.row([400, 400, 224]).overflow)
        self.assertTrue(self.row([400, 400, 225]).overflow)
        self.assertFalse(self.row([128] * 8).overflow)
        self.assertTrue(self.row([128] * 7 + [129]).overflow)
        self.assertFalse(self.row([400] + [14] * 8).overflow)
        self.assertTrue(self.row([400] + [14] * 7 + [15]).overflow)
        self.assertFalse(self.row([16] * 32).overflow)
        self.assertTrue(self.row([1] * 33).overflow)

    def test_counts(self):
        good = self.row([128] * 8)
        self.assertEqual((good.products, len(good.elements)), (1024, 128))
        bad = self.row([1] * 33)
        self.assertEqual((bad.products, bad.elements, bad.size), (0, [], 33))
        empty = self.row([])
        self.assertEqual((empty.overflow, empty.products, empty.elements), (False, 0, []))


class FormatTest(unittest.TestCase):

    def test_packing(self):
        beats = pack_ab_row([(0x123456, 0xABCD), (0x000001, 0x3F80), (0xFFFFFF, 0x0001),
                             (0x000002, 0x4000)])
        self.assertEqual(beats, [0x00FFFFFF00010000013F80123456ABCD, 0x0000000000000000000000024000])

    def test_round_trip(self):
        memories = [ChannelMemory() for _ in range(4)]
        rows = [[(c, 0x3F80 + c) for c in range(r + 1)] for r in range(10)]
        offsets = store_matrix(memories, rows, 0x1000, 0x2000, phases={5: 255})
        self.assertEqual(offsets[1], 0)
        self.assertEqual(offsets[5], 255)
        self.assertEqual(offsets[9], 257)
        self.assertEqual(read_table_entry(memories[1], 0x1000, 1), (6, 255))
        self.assertEqual(memories[1].read(0x100) >> 64, (6 << 32) | 255)
        for r in range(10):
            self.assertEqual(load_row(memories, 0x1000, 0x2000, r), rows[r])

    def test_job(self):
        memories = [ChannelMemory() for _ in range(4)]
        a_rows = [[(0, BF16_ONE), (1, BF16_ONE), (2, BF16_ONE), (3, BF16_ONE), (5, BF16_ONE)],
                  [], [(4, 0x4000)]]
        b_rows = [[(7, BF16_ONE)], [(7, BF16_ONE)], [(3, BF16_ONE)], [], [(1, 0xBF80)],
                  [(7, BF16_TWO_24)]]
        store_matrix(memories, a_rows, 0x1000, 0x2000)
        store_matrix(memories, b_rows, 0x3000, 0x4000)
        job = run_job(memories, JobConfig(3, 0x1000, 0x2000, 0x3000, 0x4000, 0x5000, 0x6000))
        self.assertEqual([row.elements for row in job.rows],
                         [[(3, ONE), (7, 0x4B800001)], [], [(1, 0xC0000000)]])
        self.assertEqual((job.products, job.overflows, job.reserved), (5, 0, [2, 0, 1, 0]))


class ZeroDropTest(unittest.TestCase):

    def both(self, a_row, b_rows):
        return multiply_row(a_row, b_rows), multiply_row(a_row, b_rows, drop_zeros=True)

    def test_cancel(self):
        kept, dropped = self.both([(0, BF16_ONE), (1, 0xBF80)], {0: [(3, 0x4040), (5, BF16_ONE)], 1: [(3, 0x4040)]})
        self.assertEqual(hex_values(kept.elements), hex_values([(3, 0), (5, ONE)]))
        self.assertEqual(hex_values(dropped.elements), hex_values([(5, ONE)]))
        self.assertEqual((kept.products, kept.size), (dropped.products, dropped.size))

    def test_zeros(self):
        # -0 + -0, a single -0 product, a flushed sum, a product below the normal range; NaN and inf stay
        a_row = [(0, BF16_ONE), (1, BF16_ONE)]
        b_rows = {0: [(1, 0x8000), (2, 0x8000), (3, 0x00C0), (4, 0x2000), (6, 0x7F80), (7, 0x7F80)],
                  1: [(1, 0x8000), (3, 0x8080), (6, 0xFF80)]}
        kept, dropped = self.both(a_row, b_rows)
        self.assertEqual([column for column, _ in kept.elements], [1, 2, 3, 4, 6, 7])
        self.assertEqual(hex_values(dropped.elements), hex_values([(4, 0x20000000), (6, NAN), (7, INFINITY)]))
        b_rows[1].append((9, 0x1F80))
        _, dropped = self.both([(0, BF16_ONE), (1, 0x1F80)], b_rows)
        self.assertNotIn(9, [column for column, _ in dropped.elements])

    def test_empty(self):
        kept, dropped = self.both([(0, 0x4040), (1, 0xC040)], {0: [(2, 0x3F80), (7, 0x4000)],
                                                               1: [(2, 0x3F80), (7, 0x4000)]})
        self.assertEqual(len(kept.elements), 2)
        self.assertEqual((dropped.elements, dropped.products, dropped.size), ([], 4, 4))

    def test_two_pass(self):
        # column 5: 1 - 1 in pass 1, then + 2; column 6: 3 in group 0, -3 in group 1
        a_row = [(k, BF16_ONE) for k in range(10)]
        b_rows = {k: [] for k in range(10)}
        b_rows[0] = [(5, BF16_ONE), (6, 0x4040)]
        b_rows[1] = [(5, 0xBF80)]
        b_rows[9] = [(5, 0x4000), (6, 0xC040)]
        kept, dropped = self.both(a_row, b_rows)
        self.assertEqual(hex_values(kept.elements), hex_values([(5, TWO), (6, 0)]))
        self.assertEqual(hex_values(dropped.elements), hex_values([(5, TWO)]))

    def test_job(self):
        memories = [ChannelMemory() for _ in range(4)]
        store_matrix(memories, [[(0, BF16_ONE), (1, 0xBF80)], [(0, BF16_ONE)]], 0x1000, 0x2000)
        store_matrix(memories, [[(4, BF16_ONE)], [(4, BF16_ONE)]], 0x3000, 0x4000)
        config = JobConfig(2, 0x1000, 0x2000, 0x3000, 0x4000, 0x5000, 0x6000)
        kept = run_job(memories, config)
        dropped = run_job(memories, config, drop_zeros=True)
        self.assertEqual([row.elements for row in kept.rows], [[(4, 0)], [(4, ONE)]])
        self.assertEqual([row.elements for row in dropped.rows], [[], [(4, ONE)]])
        self.assertEqual((dropped.products, dropped.reserved), (kept.products, kept.reserved))


# ---- Case files ----

def read_hex(path):
    words = {}
    address = 0
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if line.startswith("@"):
                address = int(line[1:], 16)
            elif line:
                words[address] = int(line, 16)
                address += 1
    return words


class CaseFileTest(unittest.TestCase):

    def test_cases(self):
        for name in TILE_CASES:
            with self.subTest(case=name):
                self.check_case(os.path.join(CASES_DIR, name), name)

    # Each ECO case must hold a zero sum, so that it fails against the frozen model.
    def test_eco_cases(self):
        for name in ECO_CASES:
            with self.subTest(case=name):
                self.check_case(os.path.join(CASES_DIR, name), name, drop_zeros=True)
                with self.assertRaises(AssertionError):
                    self.check_case(os.path.join(CASES_DIR, name), name)

    def test_eco_twins(self):
        for name in ("eco_empty", "eco_special", "eco_stall"):
            frozen = os.path.join(CASES_DIR, name[len("eco_"):])
            with self.subTest(case=name):
                for channel in range(4):
                    self.assertEqual(read_hex(os.path.join(CASES_DIR, name, f"mem{channel}.hex")),
                                     read_hex(os.path.join(frozen, f"mem{channel}.hex")))

    def check_case(self, directory, name, drop_zeros=False):
        memories = []
        for channel in range(4):
            memory = ChannelMemory()
            for beat, word in read_hex(os.path.join(directory, f"mem{channel}.hex")).items():
                memory.write(beat, word)
            memories.append(memory)
        config = read_hex(os.path.join(directory, "config.hex"))
        words = [config.get(index, 0) for index in range(32)]
        job = run_job(memories, JobConfig(words[0], *words[1:13:2]), drop_zeros)

        expected = []
        for row, result in enumerate(job.rows):
            expected.append((len(result.elements) << 32) | row)
            expected += [(column << 32) | value for column, value in result.elements]
        stored = read_hex(os.path.join(directory, "expect.hex"))
        self.assertEqual([stored[index] for index in range(len(stored))], expected)

        elements = sum(len(result.elements) for result in job.rows)
        self.assertEqual(words[13:21], [job.products, job.overflows, *job.reserved, len(expected), elements])
        self.assertEqual(words[2:13:2] + words[21:], [0] * 17)
        if name in ("workload", "eco_workload"):
            self.assertEqual(job.products, 512 * 8 * 8)


if __name__ == "__main__":
    unittest.main()
