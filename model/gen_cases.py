# ----------------------------------------------------------------------------
# gen_cases.py  Generator of the testbench cases of the SpGEMM tile
# ----------------------------------------------------------------------------

import functools
import os
import random
import sys
from dataclasses import dataclass, field

# keep the checkout free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spgemm_model as model

GENERATOR   = "python3 model/gen_cases.py"
CASES_DIR   = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
PAGE_BEATS  = model.PAGE_BYTES // model.BEAT_BYTES
CONFIG_SIZE = 32

# Unwritten C table entries read as this pattern, so a row whose entry the
# tile never writes cannot pass as an empty row.
C_TABLE_FILL = 0xBAD0BAD0BAD0BAD0

# ---- BF16 values ----

ONE       = 0x3F80
NEG_ONE   = 0xBF80
TWO       = 0x4000
HALF      = 0x3F00
POS_ZERO  = 0x0000
NEG_ZERO  = 0x8000
INF       = 0x7F80
NEG_INF   = 0xFF80
QUIET_NAN = 0x7FC0
TWO_12    = 0x4580
TWO_24    = 0x4B80


def random_bf16(rng, low_exponent, high_exponent):
    sign = rng.getrandbits(1) << 15
    exponent = rng.randint(low_exponent, high_exponent)
    return sign | (exponent << 7) | rng.getrandbits(7)


def moderate(rng):
    return random_bf16(rng, 120, 134)


def random_row(rng, count, columns, value=moderate):
    return [(column, value(rng)) for column in sorted(rng.sample(range(columns), count))]


# ---- Case description ----

@dataclass
class Case:
    name:       str
    title:      str
    a_rows:     list = field(default_factory=list)
    b_rows:     dict = field(default_factory=dict)
    notes:      dict = field(default_factory=dict)
    a_phases:   dict = field(default_factory=dict)
    b_phases:   dict = field(default_factory=dict)
    origin:     int  = 0x1000
    remarks:    list = field(default_factory=list)
    cursor:     int  = 0
    drop_zeros: bool = False

    def add_b_row(self, channel, elements):
        """Place a B row on a channel above every B row placed so far."""
        k = self.cursor + (channel - self.cursor) % model.CHANNELS
        self.b_rows[k] = sorted(elements)
        self.cursor = k + 1
        return k

    def add_a_row(self, runs, note=""):
        columns = [k for k, _ in runs]
        if columns != sorted(set(columns)):
            raise ValueError(f"{self.name}: A row {len(self.a_rows)} not sorted")
        if note:
            self.notes[len(self.a_rows)] = note
        self.a_rows.append(list(runs))

    def b_matrix(self):
        count = max(self.b_rows, default=-1) + 1
        return [self.b_rows.get(k, []) for k in range(count)]


def add_runs(case, runs, note=""):
    """runs: [(channel, a value, B elements)] in run order; each run gets a new B row."""
    case.add_a_row([(case.add_b_row(channel, elements), a_value) for channel, a_value, elements in runs], note)


# ---- Order-sensitive sums ----

def fold_sum(values):
    return functools.reduce(model.fp32_add, values)


def flat_sum(values):
    level = list(values)
    while len(level) > 1:
        level = [model.fp32_add(*level[i:i + 2]) if i + 1 < len(level) else level[i]
                 for i in range(0, len(level), 2)]
    return level[0]


def spec_sum(present):
    """present: [(run, value)] in run order, summed as the tile does."""
    groups = {}
    for run, value in present:
        groups.setdefault(run // model.TREE_LEAVES, []).append(value)
    return model.tree_sum([model.tree_sum(values) for _, values in sorted(groups.items())])


def other_orders(present):
    values = [value for _, value in present]
    yield fold_sum(values)
    yield fold_sum(values[::-1])
    if present[-1][0] >= model.TREE_LEAVES:
        yield flat_sum(values)
    runs = [run for run, _ in present]
    if 0 in runs and 4 in runs:
        swapped = dict(present)
        swapped[0], swapped[4] = swapped[4], swapped[0]
        yield spec_sum(sorted(swapped.items()))


def sensitive_column(rng, a_values, runs):
    """B values at one column, in the given runs, whose products sum differently in any other order."""
    for _ in range(10000):
        b_values = {run: random_bf16(rng, 112, 140) for run in runs}
        present = [(run, model.bf16_product(a_values[run], b_values[run])) for run in runs]
        result = spec_sum(present)
        if result & 0x7FFFFFFF and all(other != result for other in other_orders(present)):
            return b_values
    raise RuntimeError("no order-sensitive values found")


# ---- Cases ----

def workload_case(seed=1):
    rng = random.Random(seed)
    case = Case("workload", "Sustained run: 512 x 512, 8 nonzeros in every A and B row")
    for k in range(512):
        case.b_rows[k] = random_row(rng, 8, 512)
    for _ in range(512):
        case.add_a_row(random_row(rng, 8, 512))
    case.remarks.append("Values have random signs and magnitudes from 2^-7 to 2^8, so no product or sum overflows.")
    case.remarks.append("Rows are packed back to back, so A and B rows cross 4 KB boundaries.")
    return case


def order_case():
    rng = random.Random(2)
    case = Case("order", "Order of additions fixed by run number")
    column = 21

    # 1, 1 and 2^24 at one column in runs 0, 1 and 4
    layouts = [(1, 2, 3, 0, 2), (1, 1, 0, 2, 3, 0, 1, 2), (3, 0, 1, 2, 0, 1), (0, 3, 2, 1, 3, 2, 1, 0)]
    for swapped in (False, True):
        for row, channels in enumerate(layouts):
            unit = (HALF, TWO) if row % 2 else (ONE, ONE)
            large = (TWO_12, TWO_12) if row % 2 else (ONE, TWO_24)
            order = [large, unit, unit] if swapped else [unit, unit, large]
            runs = []
            for run, channel in enumerate(channels):
                elements = random_row(rng, 3, 20)
                if run in (0, 1, 4):
                    a_value, b_value = order[(0, 1, 4).index(run)]
                    elements.append((column, b_value))
                else:
                    a_value = moderate(rng)
                runs.append((channel, a_value, elements))
            result = "16,777,216 (runs 0 and 4 swapped)" if swapped else "16,777,218"
            add_runs(case, runs, f"{len(channels)} runs, column {column} sums to {result}, "
                                 f"run 0 on channel {channels[0]}, run 4 on channel {channels[4]}")

    # every run shares every column
    for runs in (8, 8, 8, 8, 8, 8, 12, 20):
        a_values = [moderate(rng) for _ in range(runs)]
        shared = sorted(rng.sample(range(64), 6))
        b_columns = {}
        for c in shared:
            present = list(range(runs))
            if runs > model.TREE_LEAVES:
                for run in rng.sample(range(model.TREE_LEAVES), rng.choice((1, 3))):
                    present.remove(run)
            b_columns[c] = sensitive_column(rng, a_values, present)
        entries = []
        for run in range(runs):
            elements = [(c, b_columns[c][run]) for c in shared if run in b_columns[c]]
            elements.append((rng.randrange(64, 96), moderate(rng)))
            entries.append((rng.randrange(4), a_values[run], elements))
        if runs > model.TREE_LEAVES:
            note = f"{runs} runs, two passes, 6 columns each missing from 1 or 3 of runs 0 to 7"
        else:
            note = f"{runs} runs sharing 6 columns"
        add_runs(case, entries, note)
    case.remarks.append("Each shared column sums differently when added left to right, right to left "
                        "or with runs 0 and 4 swapped. In the two-pass rows it also differs from one "
                        "pairwise tree over all runs, which ignores the grouping of runs 0 to 7.")
    return case


def long_case():
    rng = random.Random(3)
    case = Case("long", "Long B rows, two-pass rows and the overflow limits")

    def short(channel, length):
        return case.add_b_row(channel, random_row(rng, length, 1024))

    def row(ks, note):
        case.add_a_row([(k, moderate(rng)) for k in sorted(ks)], note)

    long_400 = case.add_b_row(1, random_row(rng, 400, 1024))
    long_300 = case.add_b_row(2, random_row(rng, 300, 1024))
    other_300 = case.add_b_row(3, random_row(rng, 300, 1024))
    burst_48 = case.add_b_row(0, random_row(rng, 48, 1024))
    case.b_phases = {long_400: 250, long_300: 200, burst_48: 32}

    row([long_400, long_300], "B rows of 400 and 300 elements, S = 700")
    row([burst_48], "one B row of 48 elements, one 16-beat burst")
    row([short(c % 4, rng.randint(10, 30)) for c in range(12)], "12 runs, two passes")
    row([short(c % 4, rng.randint(6, 18)) for c in range(32)], "32 runs, two passes")
    row([short(c % 4, 2) for c in range(33)], "33 runs, overflow (more than 32 runs)")
    row([long_400] + [short(c % 4, 14) for c in range(7)] + [short(3, 15)],
        "9 runs, S = 513, overflow (2S = 1,026)")
    row([long_400, long_300, other_300, short(2, 24)], "4 runs, S = 1,024, at the limit")
    row([long_400, long_300, other_300, short(2, 24), short(3, 1)], "5 runs, S = 1,025, overflow")
    row([long_400] + [short(c % 4, 14) for c in range(8)], "9 runs, S = 512, 2S = 1,024 at the limit")
    row([long_400, other_300] + [short(c % 4, rng.randint(30, 50)) for c in range(6)], "8 runs, one pass")
    row([short(c % 4, rng.randint(10, 25)) for c in range(17)], "17 runs, three intermediate runs")
    row([short(c % 4, rng.randint(5, 15)) for c in range(25)], "25 runs, four intermediate runs")
    row([long_400], "one B row of 400 elements")
    row([burst_48, other_300, short(1, 20)], "3 runs, S = 368")
    row([long_400, long_300] + [short(c % 4, 54) for c in range(6)], "8 runs, S = 1,024, at the limit")
    row([short(c % 4, 16) for c in range(32)], "32 runs, S = 512, 2S = 1,024 at the limit")
    return case


def empty_case():
    rng = random.Random(4)
    case = Case("empty", "Empty rows, empty B rows and zero sums")

    def runs_of(lengths, a_value=None):
        return [(c % 4, a_value or moderate(rng), random_row(rng, length, 40))
                for c, length in enumerate(lengths)]

    def cancel(values):
        return [(c % 4, ONE, [(50, value)]) for c, value in enumerate(values)]

    case.add_a_row([], "empty A row")
    add_runs(case, runs_of([0, 0, 0]), "3 runs, every B row empty")
    add_runs(case, runs_of([5, 4, 0, 6, 3]), "5 runs, run 2 empty")
    case.add_a_row([], "empty A row")
    add_runs(case, runs_of([7]), "one nonzero")
    runs = runs_of([4, 3, 5, 2], ONE)
    runs[0][2].append((60, 0x4140))
    runs[3][2].append((60, 0xC140))
    add_runs(case, runs, "last column 60 sums to +0 (12 and -12 in runs 0 and 3)")
    runs = runs_of([3, 3, 3], ONE)
    for run, value in enumerate((ONE, TWO, 0xC040)):
        runs[run][2].append((60, value))
    add_runs(case, runs, "last column 60 sums to +0 ((1 + 2) + -3)")
    add_runs(case, runs_of([0, 0]), "2 runs, every B row empty")
    add_runs(case, runs_of([0] * 8 + [3, 4, 2, 5]), "12 runs, runs 0 to 7 empty, intermediate run 0 empty")
    add_runs(case, runs_of([3, 4, 2, 5, 1, 2, 6, 3, 0, 0, 0, 0]), "12 runs, runs 8 to 11 empty")
    add_runs(case, runs_of([0]), "one nonzero, its B row empty")
    case.add_a_row([], "empty A row")
    add_runs(case, runs_of([0, 3, 4, 2, 5, 1, 6, 0]), "8 runs, runs 0 and 7 empty")
    add_runs(case, runs_of([1]), "one nonzero, one product")
    add_runs(case, cancel((0xC2A0, 0x42A0)), "only column sums to +0 (-80 + 80)")
    add_runs(case, runs_of([0] * 9), "9 runs, every B row empty")
    case.remarks.append("PE 3 (rows 3, 7, 11 and 15) gets only rows with no output element, "
                        "and the last row of the job is one of them.")
    return case


def special_case():
    rng = random.Random(5)
    case = Case("special", "Special values in products and sums")

    def same(a_values, b_rows, note):
        add_runs(case, [(run % 4, a_value, elements) for run, (a_value, elements)
                        in enumerate(zip(a_values, b_rows))], note)

    same([0x0001, ONE],
         [[(0, ONE), (1, NEG_ONE), (2, INF), (5, TWO)], [(3, 0x8045), (4, 0x007F), (5, ONE)]],
         "exponent-0 inputs read as zero; subnormal x inf is NaN")
    same([NEG_ZERO, ONE, NEG_ONE],
         [[(0, ONE), (1, NEG_ONE), (2, ONE)], [(0, NEG_ZERO), (1, NEG_ZERO), (3, POS_ZERO)],
          [(0, POS_ZERO), (2, POS_ZERO), (3, POS_ZERO)]],
         "signed zero products; -0 + -0 = -0, +0 + -0 = +0")
    same([INF, ONE, NEG_INF],
         [[(0, TWO), (1, NEG_ONE), (2, ONE), (3, 0x0001)], [(0, ONE), (2, ONE)],
          [(1, NEG_ONE), (2, ONE), (4, TWO)]],
         "infinite products, inf + finite, inf + -inf")
    same([QUIET_NAN, ONE],
         [[(0, ONE), (1, NEG_ZERO), (5, INF)], [(0, ONE), (2, 0x7F81), (3, 0xFFC1), (4, 0x7FD5), (5, INF)]],
         "NaN inputs of any sign and payload give 0x7FC00000")
    same([INF, NEG_ZERO],
         [[(0, POS_ZERO), (1, NEG_ZERO), (2, 0x0050)], [(3, INF), (4, NEG_INF)]],
         "inf x 0 in both orders and signs")
    same([0x5F80, 0x5F7F],
         [[(0, 0x5F80), (1, 0xDF80), (2, 0x5F00), (3, 0x7180)], [(4, 0x5F80), (5, 0x5FFF), (6, 0xDFFF)]],
         "product overflow to infinity and the largest finite products")
    same([0x2000, 0x1FC0],
         [[(0, 0x2000), (1, 0x1F80), (2, 0x9FFF), (3, 0x0D80)], [(4, 0x2040), (5, 0xA040), (6, 0x1F80)]],
         "product underflow to signed zero and the smallest normal products")
    same([ONE] * 4,
         [[(0, 0x7F00), (1, 0xFF7F), (2, 0x7F7F), (3, 0x7F00), (4, 0x7F00)],
          [(0, 0x7F00), (1, 0xFF7F), (2, 0x7B00), (3, 0x7F00), (4, 0xFF00)],
          [(3, 0xFF00), (4, 0x7F00)], [(4, 0x7F00)]],
         "sum overflow to infinity; (2^127 + 2^127) + -2^127 = inf")
    same([ONE] * 4,
         [[(0, 0x3FC0), (1, 0xBFC0), (2, 0x4040), (3, NEG_ZERO), (4, 0x3FC0), (5, 0xBFC0)],
          [(0, 0xBFC0), (1, 0x3FC0), (2, 0xC040), (3, NEG_ZERO), (4, 0x4020), (5, 0xC020)],
          [(2, NEG_ZERO), (4, 0xC080), (5, 0x3FC0)], [(5, 0x4020)]],
         "exact cancellation to +0, -0 + -0 = -0")
    same([ONE, NEG_ONE],
         [[(0, INF), (1, NEG_INF), (2, INF)], [(0, INF), (1, INF), (2, NEG_ONE)]],
         "inf + -inf is NaN, -inf + -inf = -inf")
    same([ONE] * 3,
         [[(0, ONE), (1, ONE), (3, ONE), (4, NEG_ONE)], [(0, 0x3380), (1, 0x3400), (3, 0x33C0), (4, 0x3300)],
          [(1, 0x3380)]],
         "rounding ties to even in sums")
    same([ONE, ONE],
         [[(0, 0x00C0), (1, 0x80C0), (2, 0x0080), (3, 0x00A0)], [(0, 0x8080), (1, 0x0080), (2, 0x0080), (3, 0x8080)]],
         "sums below the normal range flush to signed zero")
    same([POS_ZERO, NEG_ZERO, ONE],
         [[(0, ONE), (1, NEG_ONE), (2, TWO)], [(0, ONE), (2, NEG_ONE)], [(1, ONE)]],
         "zero A values stored as elements")

    two_pass = [[(1, NEG_ZERO)] for _ in range(10)]
    two_pass[3].append((0, INF))
    two_pass[9].append((0, NEG_INF))
    two_pass[8].append((2, QUIET_NAN))
    for run in (0, 1, 2, 4, 5, 6, 7):
        two_pass[run].append((2, moderate(rng)))
    two_pass[0] += [(3, 0x7F00), (4, 0x4100)]
    two_pass[1] += [(3, 0x7F00), (4, 0xC100)]
    two_pass[8] += [(3, 0xFF00), (4, NEG_ZERO)]
    two_pass[9].append((5, NEG_ZERO))
    same([ONE] * 10, [sorted(elements) for elements in two_pass],
         "10 runs, two passes with inf, NaN, -0 and cancellation")

    palette = [ONE, NEG_ONE, POS_ZERO, NEG_ZERO, INF, NEG_INF, QUIET_NAN, 0x0001, 0x5F80, 0xDF80,
               0x2000, 0xA000, 0x7F7F, 0xFF7F, 0x00C0, 0x8080]

    def mixed(source):
        return source.choice(palette) if source.random() < 0.1 else random_bf16(source, 100, 154)

    for runs in (8, 14):
        same([moderate(rng) for _ in range(runs)], [random_row(rng, 6, 12, mixed) for _ in range(runs)],
             f"{runs} random runs of special and wide-range B values")
    return case


def exponent_of(value):
    return (value >> 23) & 0xFF


def cancel_depth(x, y):
    """Bits that cancel in x + y, the larger operand's exponent less the sum's, or 0 for a zero sum."""
    total = model.fp32_add(x, y)
    if not total & 0x7FFFFFFF:
        return 0
    return max(exponent_of(x), exponent_of(y)) - exponent_of(total)


def power_of_two(exponent):
    return (127 + exponent) << 7


def cancel_case():
    rng = random.Random(11)
    case = Case("cancel", "Sums that cancel 2 to 23 leading bits at each combine level")

    # First level: products of runs 0 and 1, whose 16-bit significands cancel 15 bits at most.
    # The A values are drawn until B values give every depth from 2 to 15.
    while True:
        a_pair = (0x3F80 | rng.getrandbits(7), 0xBF80 | rng.getrandbits(7))
        first_level = {}
        for b_even in range(0x3F00, 0x3F80):
            for b_odd in range(0x3F00, 0x4000):
                depth = cancel_depth(model.bf16_product(a_pair[0], b_even), model.bf16_product(a_pair[1], b_odd))
                if depth >= 2 and depth not in first_level:
                    first_level[depth] = (b_even, b_odd)
        if all(depth in first_level for depth in range(2, 16)):
            break

    # The second level adds 1 + 2^-d and -1 from runs 5 to 7, and the third adds
    # (1 + 2^-(d+1)) + (2^-(d+2) + 2^-(d+2)) and -1 from runs 2 to 6.
    later_level = {2: (range(2, 24), (5, 6, 7)), 3: (range(2, 23), (2, 3, 4, 5, 6))}

    def later_values(level, depth):
        if level == 2:
            return [ONE, power_of_two(-depth), NEG_ONE]
        return [ONE, power_of_two(-depth - 1), power_of_two(-depth - 2), power_of_two(-depth - 2), NEG_ONE]

    for level, (depths, _) in later_level.items():
        for depth in depths:
            products = [model.bf16_product(ONE, value) for value in later_values(level, depth)]
            if cancel_depth(model.tree_sum(products[:-1]), products[-1]) != depth:
                raise AssertionError(f"level {level}: depth {depth} not reached")

    def row(channels):
        elements = [[] for _ in range(8)]
        column = 0
        for depth in range(2, 16):
            sign = 0x8000 * rng.getrandbits(1)
            for run, value in enumerate(first_level[depth]):
                elements[run].append((column, value ^ sign))
            column += 1
        for level, (depths, runs) in later_level.items():
            for depth in depths:
                sign = 0x8000 * rng.getrandbits(1)
                for run, value in zip(runs, later_values(level, depth)):
                    elements[run].append((column, value ^ sign))
                column += 1
        a_values = list(a_pair) + [ONE] * 6
        add_runs(case, list(zip(channels, a_values, elements)),
                 "8 runs, sums cancelling 2 to 15 bits at the first level, 2 to 23 at the second "
                 "and 2 to 22 at the third")

    # six rows in every PE, so that both lanes of each take some
    for _ in range(6 * model.CHANNELS):
        row([rng.randrange(model.CHANNELS) for _ in range(8)])
    case.remarks.append("Every sum of a column is exact, and the last one cancels every bit of its "
                        "operands above 2^-d of the larger. No sum is zero, so the result is the same "
                        "with the zero drop of the ECO.")
    return case


def fill_case():
    rng = random.Random(6)
    case = Case("fill", "Rows 0 to 15 with 8 B rows of 100 elements each")
    for k in range(32):
        case.b_rows[k] = random_row(rng, 100, 512)
    for k in range(32, 64):
        case.b_rows[k] = random_row(rng, rng.randint(8, 24), 512)

    near = [k for k in range(32) if k % 4 != 3]
    for row in range(32):
        if row == 0:
            ks = list(range(3, 32, 4))
            note = "8 B rows of 100 elements, all on channel 3"
        elif row < 16:
            ks = rng.sample(near, 8)
            note = "8 B rows of 100 elements on channels 0 to 2"
        else:
            ks = rng.sample(range(32, 64), rng.randint(4, 8))
            note = "short B rows"
        case.add_a_row([(k, moderate(rng)) for k in sorted(ks)], note)
    case.remarks.append("Row 0 reads all its B rows from channel 3, and no other row of 0 to 15 reads "
                        "channel 3, so slowing channel 3 holds row 0 while rows 4, 8 and 12 fill PE 0.")
    return case


def small_case(name, seed, origin):
    rng = random.Random(seed)
    case = Case(name, f"32 x 64 random operands, seed {seed}", origin=origin)
    case.remarks.append("The areas of small start at 0x01000 and those of small2 at 0x40000, "
                        "so both images can be loaded at once.")
    for k in range(64):
        case.b_rows[k] = random_row(rng, rng.randint(1, 7), 64)
    for _ in range(32):
        case.add_a_row(random_row(rng, 4, 64))
    return case


def zero_or_moderate(rng):
    """A B value that reads as zero (exponent 0) about a third of the time."""
    if rng.random() < 0.35:
        return (rng.getrandbits(1) << 15) | rng.getrandbits(7)
    return moderate(rng)


def stall_case():
    rng = random.Random(9)
    case = Case("stall", "Insert and output stalls, runs of rows with no product, late last rows")
    carry = {61: ONE, 62: 0x3FC0, 63: 0x4120}
    # runs 0 to 4 at column 60: (a + b) + (c + 0) = 2 - 2^-23, plus e carries with
    # the rounding bits 1, 1, 0, 0 below an even last bit
    rounding = [0x3FFF, 0x3BFF, 0x37FF, POS_ZERO, 0x3705]

    def sometimes_zero(source):
        return (source.getrandbits(1) << 15) | source.getrandbits(7) if source.random() < 0.1 else moderate(source)

    # 8-run rows with carries, and rows of 8 to 16 runs with zero-exponent values
    for row in range(96):
        runs = []
        if (row // 4) % 3 == 1:
            for run in range(8):
                elements = random_row(rng, rng.randint(2, 5), 60) + list(carry.items())
                if run < len(rounding):
                    elements.append((60, rounding[run]))
                runs.append((rng.randrange(3), ONE, elements))
            note = "8 runs, columns 61 to 63 in every run: 8 equal products; column 60 rounds up at level 3"
        else:
            count = rng.choice((8, 12, 16))
            for _ in range(count):
                length = 0 if rng.random() < 0.15 else rng.randint(4, 10)
                runs.append((rng.randrange(3), sometimes_zero(rng), random_row(rng, length, 60, zero_or_moderate)))
            note = f"{count} runs, a third of the values with exponent 0, some B rows empty"
        add_runs(case, runs, note)

    # rows that only pass a row-end marker through the lane
    for row in range(48):
        add_runs(case, [(rng.randrange(3), moderate(rng), []) for _ in range(rng.randint(1, 3))],
                 "every B row empty")

    # last rows of every lane: their B rows lie on channel 3, which the bench slows
    for row in range(16):
        add_runs(case, [(3, moderate(rng), []) for _ in range(rng.randint(1, 2))],
                 "every B row empty, on channel 3")

    case.remarks.append("Rows 4 to 7, 16 to 19 and so on have columns 61 to 63 in all 8 runs with A values of 1, "
                        "so the sums of those columns carry out at each of the three combine levels. Their "
                        "column 60 adds 2 - 2^-23 and 0x3705 at the third level, a sum that carries with the "
                        "bits 1, 1, 0, 0 below an even last bit and so rounds up.")
    case.remarks.append("In the other rows of 0 to 95 a third of the B values and a tenth of the A values have "
                        "exponent 0, so products that read as zero mix with normal ones while inserts wait for "
                        "merge reads and the write-back of two-pass rows.")
    case.remarks.append("Rows 96 to 143 have no product, so row-end markers follow each other through the lanes.")
    case.remarks.append("Rows 144 to 159 have no product and read their B row table entries from channel 3 only; "
                        "with channel 3 slowed they reach the lanes late.")
    return case


def ids_case():
    rng = random.Random(11)
    case = Case("ids", "Short B rows from one channel at a time, to use up the B data IDs")
    for channel in range(model.CHANNELS):
        for row in range(64):
            runs = [(channel, moderate(rng), random_row(rng, rng.randint(1, 3), 64)) for _ in range(8)]
            add_runs(case, runs, f"8 runs of 1 to 3 elements on channel {channel}")
    case.remarks.append("Rows 64c to 64c + 63 read their B rows from channel c only, in one beat each, "
                        "so with a long read latency more rows are in flight on that channel than it has IDs.")
    return case


# ---- Run slot cases ----

def sensitive_runs(case, rng, channels, lengths, columns=96, shared=1, note=""):
    """One A row with a run on each given channel; the B rows share order-sensitive columns."""
    a_values = [moderate(rng) for _ in channels]
    shared_columns = sorted(rng.sample(range(columns, columns + 16), shared))
    values = {}
    for column in shared_columns:
        present = list(range(len(channels)))
        # a pairwise tree over whole groups of 8 equals the two-pass order, so drop runs of group 0
        if len(channels) > model.TREE_LEAVES:
            for run in rng.sample(range(model.TREE_LEAVES), rng.choice((1, 3))):
                present.remove(run)
        values[column] = sensitive_column(rng, a_values, present)
    runs = []
    for run, channel in enumerate(channels):
        elements = random_row(rng, rng.randint(*lengths), columns)
        elements += [(column, values[column][run]) for column in shared_columns if run in values[column]]
        runs.append((channel, a_values[run], elements))
    add_runs(case, runs, note)


def interleave_pes(case, sequences):
    """Rows of PE p follow sequences[p]; each item adds one A row."""
    for items in zip(*sequences):
        for item in items:
            item()


def lane_full_case():
    rng = random.Random(12)
    case = Case("lane_full", "Eight 8-run rows a lane, a ninth held, rows with no runs while slots are full")

    def eight(pe, index):
        return lambda: sensitive_runs(case, rng, [(run + index + pe) % 4 for run in range(8)], (3, 9),
                                      note="8 runs")

    def empty():
        return lambda: case.add_a_row([], "no runs")

    def single(pe):
        return lambda: sensitive_runs(case, rng, [pe], (4, 12), shared=0, note="1 run")

    sequences = []
    for pe in range(4):
        sequence = [eight(pe, i) for i in range(16)] + [empty(), empty()]
        sequence += [eight(pe, i) for i in range(4)] + [empty() for _ in range(4)]
        sequence += [eight(pe, i) for i in range(4)] + [single(pe), single(pe)]
        sequences.append(sequence)
    interleave_pes(case, sequences)
    case.remarks.append("Each PE gets 16 rows of 8 runs, enough for 64 run slots in both lanes, then 2 rows "
                        "with no runs, 4 rows of 8 runs, 4 rows with no runs, 4 rows of 8 runs and 2 rows of "
                        "one run. With B data slowed every lane is full and the ninth row of 8 runs waits.")
    case.remarks.append("Every row of 8 runs has one column in all its runs whose sum differs in any other "
                        "order of additions.")
    return case


def wrap_case():
    rng = random.Random(13)
    case = Case("wrap", "Rows of 7, 9 and 32 runs past slot 63, 33-run rows between 32-run rows, long rows")
    long_rows = [[case.add_b_row(channel, random_row(rng, length, 1024)) for length in (300, 400)]
                 for channel in range(4)]
    pattern = [7, 9, 32, 33, 32, 7, 9, 9, "long", 32, 7, 33, 32, 9, "long", 7, 9, 32, 32, 7, "long", 9, 33, 32]

    def item(pe, kind):
        if kind == "long":
            def add():
                channel = rng.randrange(4)
                runs = [(long_rows[channel][0], moderate(rng)), (long_rows[(channel + 1) % 4][1], moderate(rng))]
                runs.append((case.add_b_row((channel + 2) % 4, random_row(rng, 24, 1024)), moderate(rng)))
                case.add_a_row(sorted(runs), "3 runs, B rows of 300, 400 and 24 elements")
            return add
        if kind == 33:
            return lambda: add_runs(case, [(run % 4, moderate(rng), random_row(rng, 2, 96)) for run in range(33)],
                                    "33 runs, overflow")
        return lambda: sensitive_runs(case, rng, [(run + pe) % 4 for run in range(kind)],
                                      (2, 6) if kind == 32 else (3, 8), note=f"{kind} runs")

    sequences = [[item(pe, pattern[(i + 5 * pe) % len(pattern)]) for i in range(len(pattern))] for pe in range(4)]
    interleave_pes(case, sequences)
    case.remarks.append("Each PE gets the same 24 rows in a turned order, so the slot blocks of the lanes pass "
                        "slot 63 at different rows and two-pass rows of 9 and 32 runs straddle it. Rows of 32, "
                        "33 and 32 runs follow each other, so two 32-run rows can hold slots s and s + 32 of "
                        "one lane at once.")
    case.remarks.append("The rows of three runs read B rows of 300 and 400 elements in 16-beat pieces behind "
                        "rows that have taken the low slots.")
    return case


def late_case():
    rng = random.Random(14)
    case = Case("late", "First rows of every PE with their B rows on channel 3, later rows on channels 0 to 2")
    sequences = []
    for pe in range(4):
        sequence = [lambda: sensitive_runs(case, rng, [3] * 8, (3, 9), shared=2, note="8 runs on channel 3")]
        for i in range(19):
            runs = 8 if i % 3 else 5
            sequence.append(lambda runs=runs: sensitive_runs(case, rng, [rng.randrange(3) for _ in range(runs)],
                                                             (3, 9), note=f"{runs} runs on channels 0 to 2"))
        sequences.append(sequence)
    interleave_pes(case, sequences)
    case.remarks.append("Rows 0 to 3 read every B row table entry from channel 3, and no later row reads "
                        "channel 3, so a slow B table on channel 3 brings their entries in after later rows "
                        "have taken run slots and received their data.")
    return case


def pressure_case():
    rng = random.Random(15)
    case = Case("pressure", "PE 0 fed from four channels at once, 16-beat B rows")
    sequences = [[] for _ in range(4)]
    for i in range(16):
        sequences[0].append(lambda i=i: sensitive_runs(case, rng, [(run + i) % 4 for run in range(8)], (47, 47),
                                                       columns=960, note="8 runs of 48 elements"))
        for pe in range(1, 4):
            if i % 4 == pe:
                sequences[pe].append(lambda pe=pe: sensitive_runs(case, rng, [pe, (pe + 1) % 4], (1, 4),
                                                                  shared=0, note="2 short runs"))
            else:
                sequences[pe].append(lambda: case.add_a_row([], "no runs"))
    interleave_pes(case, sequences)
    case.remarks.append("PE 0 gets 16 rows of 8 runs of 48 elements (16 beats, 47 random columns and one "
                        "shared one), spread over the four channels, and the other PEs almost nothing, so at "
                        "a short read latency four channels feed one return port, which fills the reorder "
                        "buffer partitions of PE 0 and uses up the credits of its lanes.")
    return case


# ---- ECO cases ----
# Cases whose output elements of value +0 or -0 are dropped. The frozen
# design keeps them, so only a tree with the ECO applied runs these.

NEG_TWO   = 0xC000
THREE     = 0x4040
NEG_THREE = 0xC040
SIX       = 0x40C0
NEG_HALF  = 0xBF00


def negate(value):
    return value ^ 0x8000


def eco_twin(case):
    """The same job as a frozen case, with the ECO's expected result."""
    case.name = f"eco_{case.name}"
    case.title = f"{case.title}, zero sums dropped"
    case.drop_zeros = True
    return case


def ends_row(case, rng, kept, zeros, note, channels=(0, 1)):
    """Two runs: run 0 holds the kept columns and value v at each zero column, run 1 holds -v there."""
    values = {column: moderate(rng) for column in zeros}
    first = [(column, moderate(rng)) for column in kept] + list(values.items())
    second = [(column, negate(value)) for column, value in values.items()]
    add_runs(case, [(channels[0], ONE, first), (channels[1], ONE, second)], note)


def twin_runs(rng, count, length, columns, twins):
    """count runs; each run listed in twins repeats the B row of the run before with the A value negated."""
    runs = []
    for run in range(count):
        if run in twins:
            channel, a_value, elements = runs[-1]
            runs.append(((channel + 1) % 4, negate(a_value), list(elements)))
        else:
            runs.append((rng.randrange(4), moderate(rng), random_row(rng, length, columns)))
    return runs


def eco_cancel_case():
    rng = random.Random(31)
    case = Case("eco_cancel", "Exact cancellation in one pass, zero products and zeros at row ends")
    case.drop_zeros = True

    def filler(count):
        return random_row(rng, count, 40)

    def column_45(values, a_values=None):
        a_values = a_values or [ONE] * len(values)
        return [(run % 4, a_value, filler(rng.randint(2, 4)) + ([(45, value)] if value is not None else []))
                for run, (a_value, value) in enumerate(zip(a_values, values))]

    # cancellation at each combine level
    add_runs(case, column_45([THREE, NEG_THREE]), "column 45 sums to +0 at level 1 (3 - 3)")
    add_runs(case, column_45([THREE] + [None] * 6 + [SIX], [TWO] + [ONE] * 6 + [NEG_ONE]),
             "column 45 only in runs 0 and 7, 2 x 3 and -1 x 6")
    add_runs(case, column_45([ONE, TWO, NEG_ONE, NEG_TWO]), "column 45 sums to +0 at level 2 ((1 + 2) + (-1 + -2))")
    add_runs(case, column_45([ONE] * 4 + [NEG_ONE] * 4), "column 45 sums to +0 at level 3, 4 x 1 and 4 x -1")
    add_runs(case, column_45([ONE, TWO, ONE, HALF, 0xC090]),
             "column 45 sums to +0 at level 3, -4.5 passing two levels alone")
    add_runs(case, column_45([THREE, NEG_THREE, ONE]), "column 45 sums to 1 ((3 - 3) + 1), kept")

    # zero products and flushed sums
    add_runs(case, [(0, NEG_ONE, filler(3) + [(45, POS_ZERO), (46, POS_ZERO)]),
                    (1, ONE, filler(2) + [(45, NEG_ZERO), (47, NEG_ZERO)])],
             "column 45 is -0 + -0, columns 46 and 47 single products of -0")
    add_runs(case, [(0, 0x1F80, [(45, 0x1F80), (46, 0x0001), (47, 0x4000)]), (1, ONE, filler(4))],
             "products below the normal range and of an exponent-0 input read as zero")
    add_runs(case, [(0, ONE, filler(2) + [(45, 0x00C0), (46, 0x80C0)]),
                    (1, ONE, filler(3) + [(45, 0x8080), (46, 0x0080)])],
             "sums below the normal range flush to +0 and -0")
    add_runs(case, [(0, ONE, [(44, INF), (45, INF), (46, 0x0100), (47, 0x2000)]),
                    (1, ONE, [(44, NEG_INF), (46, 0x8080)]), (2, 0x2000, [(47, NEG_ZERO), (48, 0x2000)])],
             "NaN, infinity and the smallest normal sum and product, all kept")

    # rows that cancel to empty
    elements = random_row(rng, 6, 40)
    add_runs(case, [(0, THREE, elements), (1, NEG_THREE, list(elements))], "2 runs of equal B rows, A values 3 and -3")
    add_runs(case, twin_runs(rng, 8, 5, 40, {1, 3, 5, 7}), "8 runs, each odd run cancels the run before")
    add_runs(case, [(2, POS_ZERO, random_row(rng, 5, 40))], "one run with A value +0")
    case.add_a_row([], "empty A row")

    # zeros next to row ends
    ends_row(case, rng, range(10, 15), [2], "first column zero, 5 kept")
    ends_row(case, rng, range(10, 16), [50], "last column zero, 6 kept")
    ends_row(case, rng, range(10, 15), [50], "last column zero, 5 kept")
    ends_row(case, rng, [10, 12, 13], [11], "second column zero")
    ends_row(case, rng, range(10, 18), [18, 19], "8 kept, one whole burst, then two zeros")
    ends_row(case, rng, range(10, 19), [9, 19, 20], "9 kept between zeros")
    ends_row(case, rng, range(10, 42, 2), range(11, 41, 2), "16 kept, every other column zero")
    ends_row(case, rng, [20], [5, 30], "one kept between zeros")
    ends_row(case, rng, [60], list(range(0, 60, 3)), "20 zeros, then one kept")
    ends_row(case, rng, [], [7], "only column zero")

    # long rows across 4 KB boundaries
    first = random_row(rng, 300, 1024)
    second = [(column, negate(value)) if rng.random() < 0.8 else (column, moderate(rng))
              for column, value in random_row(rng, 150, 1024) + first[:150]]
    second = sorted(dict(second).items())
    add_runs(case, [(1, ONE, first), (2, ONE, second)], "B rows of 300 elements, most shared columns cancel")
    add_runs(case, [(3, ONE, first), (0, NEG_ONE, first[:-1] + [(first[-1][0], TWO)])],
             "B rows of 300 elements, all but the last column cancel")

    # random rows with twins
    for row in range(6):
        count = rng.choice((3, 5, 8))
        twins = set(rng.sample(range(1, count), rng.randint(1, count // 2)))
        add_runs(case, twin_runs(rng, count, rng.randint(4, 12), 48, twins),
                 f"{count} runs, runs {sorted(twins)} cancel the run before")

    case.remarks.append("Each kind of zero is tried where the row's kept elements pair into beats differently, "
                        "and the rows of 300 elements reserve about 300 beats, so their writes cross 4 KB "
                        "boundaries with elements dropped before them.")
    return case


def eco_two_pass_case():
    rng = random.Random(32)
    case = Case("eco_two_pass", "Cancellation across the two merge passes of rows of 9 to 32 runs")
    case.drop_zeros = True

    def runs_with(count, placed):
        """placed: {run: (a value, [(column, b value)])}; other runs get random columns below 40."""
        runs = []
        for run in range(count):
            a_value, extra = placed.get(run, (moderate(rng), []))
            runs.append((run % 4, a_value, random_row(rng, rng.randint(1, 4), 40) + extra))
        return runs

    add_runs(case, runs_with(10, {0: (ONE, [(45, ONE)]), 1: (ONE, [(45, TWO)]), 8: (ONE, [(45, NEG_THREE)])}),
             "10 runs, column 45 is 3 in intermediate run 0 and -3 in intermediate run 1")
    add_runs(case, runs_with(12, {2: (ONE, [(45, ONE), (46, HALF)]), 5: (ONE, [(45, NEG_ONE), (46, NEG_HALF)]),
                                  9: (ONE, [(45, TWO)])}),
             "12 runs, columns 45 and 46 cancel in pass 1; column 45 then adds 2 and is kept")
    add_runs(case, runs_with(17, {3: (ONE, [(45, ONE)]), 11: (ONE, [(45, ONE)]), 16: (ONE, [(45, NEG_TWO)])}),
             "17 runs, column 45 is (1 + 1) + -2 over three intermediate runs")
    add_runs(case, runs_with(32, {0: (ONE, [(45, THREE)]), 9: (NEG_ONE, [(45, THREE)]),
                                  20: (HALF, [(45, ONE)]), 31: (NEG_HALF, [(45, ONE)])}),
             "32 runs, column 45 in all four groups, 3, -3, 0.5 and -0.5")
    add_runs(case, runs_with(24, {run: (NEG_ONE, [(45, POS_ZERO)]) for run in (1, 9, 17)}),
             "24 runs, column 45 is -0 in three groups")
    add_runs(case, runs_with(9, {8: (POS_ZERO, [(45, ONE), (46, TWO)])}),
             "9 runs, run 8 has A value +0, so intermediate run 1 is all zero")

    rows = [random_row(rng, rng.randint(3, 9), 64) for _ in range(8)]
    add_runs(case, [(run % 4, ONE if run < 8 else NEG_ONE, list(rows[run % 8])) for run in range(16)],
             "16 runs, runs 8 to 15 repeat runs 0 to 7 negated, so the row cancels to empty")
    add_runs(case, [(run % 4, ONE if run < 16 else NEG_ONE, list(rows[run % 8])) for run in range(32)],
             "32 runs, groups 2 and 3 repeat groups 0 and 1 negated")
    add_runs(case, runs_with(12, {0: (ONE, [(0, ONE)]), 10: (NEG_ONE, [(0, ONE), (63, ONE)]),
                                  3: (ONE, [(63, ONE)])}),
             "12 runs, first and last columns cancel across the passes")
    add_runs(case, [(run % 4, ONE, [(column, NEG_ONE if run >= 8 and column % 2 else ONE) for column in range(16)])
                    for run in range(16)],
             "16 runs of 16 columns, S = 256, odd columns 8 - 8")
    add_runs(case, [(run % 4, moderate(rng), random_row(rng, 2, 64)) for run in range(33)], "33 runs, overflow")

    # random two-pass rows, run j + 8 cancelling run j
    for row in range(13):
        count = rng.choice((9, 12, 16, 20, 32))
        runs = [(rng.randrange(4), moderate(rng), random_row(rng, rng.randint(2, 8), 64)) for _ in range(count)]
        twins = rng.sample(range(count - 8), rng.randint(1, min(4, count - 8)))
        for run in twins:
            channel, a_value, elements = runs[run]
            runs[run + 8] = ((channel + 1) % 4, negate(a_value), list(elements))
        add_runs(case, runs, f"{count} runs, runs {sorted(run + 8 for run in twins)} cancel the run 8 before")

    case.remarks.append("A sum of zero in the first pass is written back and merged again, and only the "
                        "output of the last pass is dropped.")
    return case


def eco_workload_case():
    rng = random.Random(33)
    case = Case("eco_workload", "Sustained run with cancellations: 512 x 512, 8 nonzeros in every A and B row")
    case.drop_zeros = True
    for k in range(256):
        case.b_rows[k] = random_row(rng, 8, 512)
        case.b_rows[k + 256] = list(case.b_rows[k])
    for _ in range(512):
        if rng.random() < 0.5:
            row = random_row(rng, 8, 512)
        else:
            k = rng.randrange(256)
            others = rng.sample([j for j in range(512) if j % 256 != k], 6)
            a_value = moderate(rng)
            row = sorted([(k, a_value), (k + 256, negate(a_value))] + [(j, moderate(rng)) for j in others])
        case.add_a_row(row)
    case.remarks.append("B row k + 256 repeats B row k for k below 256. Half of the A rows hold such a pair with "
                        "A values of opposite sign, so their columns cancel unless another run adds to them.")
    case.remarks.append("Values have random signs and magnitudes from 2^-7 to 2^8, so no product or sum overflows.")
    return case


# ---- Layout ----

def page_round(size):
    return max(model.PAGE_BYTES, -(-size // model.PAGE_BYTES) * model.PAGE_BYTES)


def data_extent(rows, phases):
    scratch = [model.ChannelMemory() for _ in range(model.CHANNELS)]
    offsets = model.store_matrix(scratch, rows, 0, 0, phases)
    ends = [0] * model.CHANNELS
    for row, (offset, elements) in enumerate(zip(offsets, rows)):
        ends[row % model.CHANNELS] = max(ends[row % model.CHANNELS], offset + model.ab_row_beats(len(elements)))
    return max(ends) * model.BEAT_BYTES


def table_extent(rows):
    local_rows = -(-rows // model.CHANNELS)
    return -(-local_rows // 2) * model.BEAT_BYTES


def place(case, b_matrix, reserved):
    sizes = [("a_table", table_extent(len(case.a_rows))),
             ("a_data",  data_extent(case.a_rows, case.a_phases)),
             ("b_table", table_extent(len(b_matrix))),
             ("b_data",  data_extent(b_matrix, case.b_phases)),
             ("c_table", table_extent(len(case.a_rows))),
             ("c_data",  max(reserved) * model.BEAT_BYTES)]
    bases = {}
    address = case.origin
    for name, size in sizes:
        bases[name] = address
        address += page_round(size)
    if address > model.WINDOW_BYTES:
        raise ValueError(f"{case.name}: layout ends at {address:#x}, beyond the window")
    return model.JobConfig(len(case.a_rows), **bases)


def build(case):
    b_matrix = case.b_matrix()
    direct = [model.multiply_row(a_row, case.b_rows, case.drop_zeros) for a_row in case.a_rows]
    reserved = [0] * model.CHANNELS
    for row, result in enumerate(direct):
        reserved[row % model.CHANNELS] += model.c_reserved_beats(result)
    config = place(case, b_matrix, reserved)

    memories = [model.ChannelMemory() for _ in range(model.CHANNELS)]
    model.store_matrix(memories, case.a_rows, config.a_table, config.a_data, case.a_phases)
    model.store_matrix(memories, b_matrix, config.b_table, config.b_data, case.b_phases)
    for row in range(config.a_rows):
        memories[row % model.CHANNELS].write_half(config.c_table + 8 * (row // model.CHANNELS), C_TABLE_FILL)

    # check the images against the matrices
    job = model.run_job(memories, config, case.drop_zeros)
    if job.rows != direct or job.reserved != reserved:
        raise AssertionError(f"{case.name}: result from the images differs from the matrices")
    return memories, config, job


# ---- Output files ----

def header(comment):
    return f"{comment} Generated by {GENERATOR}; do not edit.\n"


def write_memory(path, memory):
    lines = [header("//")]
    previous = None
    for beat in sorted(memory.words):
        if beat != previous:
            lines.append(f"@{beat:04x}\n")
        lines.append(f"{memory.words[beat]:032x}\n")
        previous = beat + 1
    with open(path, "w") as stream:
        stream.writelines(lines)


def expect_words(job):
    words = []
    for row, result in enumerate(job.rows):
        words.append((len(result.elements) << 32) | row)
        words += [model.c_element(column, value) for column, value in result.elements]
    return words


def config_words(config, job, expect_count):
    elements = sum(len(result.elements) for result in job.rows)
    words = [config.a_rows,
             config.a_table, 0, config.a_data, 0,
             config.b_table, 0, config.b_data, 0,
             config.c_table, 0, config.c_data, 0,
             job.products, job.overflows,
             *job.reserved,
             expect_count, elements]
    return words + [0] * (CONFIG_SIZE - len(words))


def crossings(b_matrix, config, memories):
    """B rows whose data crosses a 4 KB boundary, with their beat spans."""
    spans = []
    for k, elements in enumerate(b_matrix):
        if not elements:
            continue
        _, offset = model.read_table_entry(memories[k % model.CHANNELS], config.b_table, k // model.CHANNELS)
        first = config.b_data // model.BEAT_BYTES + offset
        last = first + model.ab_row_beats(len(elements)) - 1
        if first // PAGE_BEATS != last // PAGE_BEATS:
            spans.append((k, len(elements), first, last))
    return spans


def describe(case, config, job, memories):
    elements = sum(len(result.elements) for result in job.rows)
    b_matrix = case.b_matrix()
    lines = [header("#"),
             f"{case.name}: {case.title}\n",
             f"A rows {config.a_rows}, B rows {len(b_matrix)}, products {job.products}, "
             f"overflowing rows {job.overflows}, C elements {elements}\n",
             f"C data beats reserved per channel {job.reserved[0]}, {job.reserved[1]}, "
             f"{job.reserved[2]}, {job.reserved[3]}\n",
             "Bases " + ", ".join(f"{name.upper()} {getattr(config, name):#07x}" for name in
                                  ("a_table", "a_data", "b_table", "b_data", "c_table", "c_data")) + "\n",
             f"C row table entries are preset to {C_TABLE_FILL:#018x}.\n"]
    if case.drop_zeros:
        kept = [model.multiply_row(a_row, case.b_rows) for a_row in case.a_rows]
        dropped = sum(len(result.elements) for result in kept) - elements
        lines.append(f"Output elements of value +0 or -0 are dropped (ECO): {dropped} dropped, "
                     f"{elements} kept.\n")
    lines += [remark + "\n" for remark in case.remarks]

    spans = crossings(b_matrix, config, memories)
    if spans and len(spans) <= 8:
        for k, length, first, last in spans:
            lines.append(f"B row {k} ({length} elements) spans beats {first:#06x} to {last:#06x} "
                         f"of channel {k % 4}, across a 4 KB boundary\n")
    elif spans:
        lines.append(f"{len(spans)} B rows cross a 4 KB boundary\n")

    if case.notes and len(case.a_rows) <= 32:
        lines.append("\n")
        lines.append(f"{'row':>4}  {'runs':>4}  {'S':>5}  {'length':>6}  note\n")
        for row, result in enumerate(job.rows):
            length = "ovf" if result.overflow else str(len(result.elements))
            lines.append(f"{row:>4}  {result.runs:>4}  {result.size:>5}  {length:>6}  "
                         f"{case.notes.get(row, '')}\n")
    return lines


def write_case(case, root=CASES_DIR):
    memories, config, job = build(case)
    directory = os.path.join(root, case.name)
    os.makedirs(directory, exist_ok=True)

    for channel, memory in enumerate(memories):
        write_memory(os.path.join(directory, f"mem{channel}.hex"), memory)

    words = expect_words(job)
    with open(os.path.join(directory, "expect.hex"), "w") as stream:
        stream.write(header("//"))
        stream.writelines(f"{word:016x}\n" for word in words)

    with open(os.path.join(directory, "config.hex"), "w") as stream:
        stream.write(header("//"))
        stream.writelines(f"{word:08x}\n" for word in config_words(config, job, len(words)))

    with open(os.path.join(directory, "case.txt"), "w") as stream:
        stream.writelines(describe(case, config, job, memories))
    return config, job


# ---- Main ----

def main():
    # A workload case of another seed, written outside the committed cases
    if len(sys.argv) == 4 and sys.argv[1] == "--workload":
        job = write_case(workload_case(int(sys.argv[2])), sys.argv[3])[1]
        if job.products != 512 * 8 * 8:
            raise AssertionError("the workload does not give 32,768 products")
        return
    if len(sys.argv) != 1:
        raise SystemExit("usage: gen_cases.py [--workload SEED DIRECTORY]")

    cases = [workload_case(), order_case(), long_case(), empty_case(), special_case(), cancel_case(),
             fill_case(), small_case("small", 7, 0x01000), small_case("small2", 8, 0x40000),
             stall_case(), ids_case(), lane_full_case(), wrap_case(), late_case(),
             pressure_case(), eco_twin(empty_case()), eco_twin(special_case()), eco_twin(stall_case()),
             eco_cancel_case(), eco_two_pass_case(), eco_workload_case()]
    jobs = {}
    configs = {}
    for case in cases:
        configs[case.name], jobs[case.name] = write_case(case)
        job = jobs[case.name]
        elements = sum(len(result.elements) for result in job.rows)
        print(f"{case.name:12s} rows {len(job.rows):4d}  products {job.products:6d}  "
              f"overflows {job.overflows:2d}  C elements {elements:6d}")

    for name in ("workload", "eco_workload"):
        if jobs[name].products != 512 * 8 * 8:
            raise AssertionError(f"{name} does not give 32,768 products")
    if [r.elements for r in jobs["small"].rows] == [r.elements for r in jobs["small2"].rows]:
        raise AssertionError("small and small2 give the same result")
    if configs["small"].c_data + 16 * max(jobs["small"].reserved) > configs["small2"].a_table:
        raise AssertionError("small and small2 overlap")


if __name__ == "__main__":
    main()
