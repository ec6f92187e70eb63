# ----------------------------------------------------------------------------
# gen_lane_vectors.py  Stimulus and expected results for the lane bench
# ----------------------------------------------------------------------------
"""Run from the checkout root; --workload DIR writes a throughput set to DIR."""

import os
import random
import sys

import numpy as np

SEED = 20240611
QUIET_NAN = 0x7FC00000
OUT_DIR = os.path.join("tests", "cases", "unit_lane")
COMMAND = "python3 tb/unit/gen_lane_vectors.py"


# ---- Reference arithmetic ----

def f32_from_bits(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def bits_from_f32(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def fp32_add(a, b):
    # Zero-exponent inputs read as zero; subnormal sums flush to signed zero.
    if (a >> 23) & 0xFF == 0:
        a &= 0x80000000
    if (b >> 23) & 0xFF == 0:
        b &= 0x80000000
    with np.errstate(all="ignore"):
        result = np.float32(f32_from_bits(a)) + np.float32(f32_from_bits(b))
    if np.isnan(result):
        return QUIET_NAN
    bits = bits_from_f32(result)
    if (bits >> 23) & 0xFF == 0:
        bits &= 0x80000000
    return bits


def bf16_mul(a, b):
    sign = ((a >> 15) ^ (b >> 15)) & 1
    exp_a, man_a = (a >> 7) & 0xFF, a & 0x7F
    exp_b, man_b = (b >> 7) & 0xFF, b & 0x7F
    nan_a = exp_a == 0xFF and man_a != 0
    nan_b = exp_b == 0xFF and man_b != 0
    inf_a = exp_a == 0xFF and man_a == 0
    inf_b = exp_b == 0xFF and man_b == 0
    zero_a = exp_a == 0
    zero_b = exp_b == 0
    if nan_a or nan_b or (inf_a and zero_b) or (zero_a and inf_b):
        return QUIET_NAN
    if inf_a or inf_b:
        return (sign << 31) | 0x7F800000
    if zero_a or zero_b:
        return sign << 31
    value = float(f32_from_bits(a << 16)) * float(f32_from_bits(b << 16))
    if abs(value) >= 2.0 ** 128:
        return (sign << 31) | 0x7F800000
    if abs(value) < 2.0 ** -126:
        return sign << 31
    return bits_from_f32(np.float32(value))


# ---- Reference merge ----

def combine(values):
    for _ in range(3):
        paired = []
        for i in range(0, len(values), 2):
            if i + 1 < len(values):
                paired.append(fp32_add(values[i], values[i + 1]))
            else:
                paired.append(values[i])
        values = paired
    assert len(values) == 1
    return values[0]


def merge_runs(runs):
    columns = {}
    for run in runs:
        for column, value in run:
            columns.setdefault(column, []).append(value)
    return [(column, combine(columns[column])) for column in sorted(columns)]


def row_result(a_values, b_rows):
    n = len(a_values)
    if n > 32:
        return True, 0, []
    size = sum(len(row) for row in b_rows)
    need = size if n <= 8 else 2 * size
    if need > 1024:
        return True, 0, []
    runs = [[(column, bf16_mul(a, value)) for column, value in row]
            for a, row in zip(a_values, b_rows)]
    if n <= 8:
        return False, size, merge_runs(runs)
    intermediate = [merge_runs(runs[8 * g:8 * g + 8]) for g in range((n + 7) // 8)]
    return False, size, merge_runs(intermediate)


# ---- Value generators ----

def random_bf16(rng, low=-8, high=8):
    exponent = rng.randint(127 + low, 127 + high)
    return (rng.randint(0, 1) << 15) | (exponent << 7) | rng.randint(0, 127)


def special_bf16(rng):
    choice = rng.randint(0, 7)
    sign = rng.randint(0, 1) << 15
    if choice == 0:
        return sign
    if choice == 1:
        return sign | rng.randint(1, 127)
    if choice == 2:
        return sign | 0x7F80
    if choice == 3:
        return sign | 0x7F80 | rng.randint(1, 127)
    if choice == 4:
        return sign | (rng.randint(240, 254) << 7) | rng.randint(0, 127)
    if choice == 5:
        return sign | (rng.randint(1, 14) << 7) | rng.randint(0, 127)
    return random_bf16(rng)


def b_row(rng, length, column_space, special=False):
    columns = sorted(rng.sample(range(column_space), length))
    maker = special_bf16 if special else random_bf16
    return [(column, maker(rng)) for column in columns]


# ---- Row set ----

def build_rows(rng):
    rows = []

    def add(a_values, b_rows, declared=None):
        rows.append((a_values, b_rows, declared))

    # single pass with duplicates
    add([random_bf16(rng) for _ in range(5)], [b_row(rng, rng.randint(3, 20), 40) for _ in range(5)])
    # order of additions: 1 + 1 + 2^24 in runs 0, 1 and 4
    one = 0x3F80
    add([one] * 6, [[(7, one)], [(7, one)], [(9, one)], [], [(7, 0x4B80)], [(3, one)]])
    # two passes, 12 runs
    add([random_bf16(rng) for _ in range(12)], [b_row(rng, rng.randint(1, 25), 60) for _ in range(12)])
    # empty rows
    add([], [])
    add([random_bf16(rng) for _ in range(3)], [[], [], []])
    # one empty run among others
    add([random_bf16(rng) for _ in range(4)], [b_row(rng, 6, 20), [], b_row(rng, 9, 20), b_row(rng, 2, 20)])
    # overflow: more than 32 runs, and 2S above 1,024
    add([random_bf16(rng) for _ in range(33)], [[] for _ in range(33)], declared=33)
    add([random_bf16(rng) for _ in range(9)], [b_row(rng, 64, 2000) for _ in range(9)])
    # sum that cancels to zero on the last column
    add([0x3F80, 0xBF80], [[(4, 0x4000), (11, 0x4040)], [(4, 0x3F80), (11, 0x4040)]])
    # special values
    for _ in range(3):
        n = rng.randint(2, 8)
        add([special_bf16(rng) for _ in range(n)], [b_row(rng, rng.randint(1, 12), 16, True) for _ in range(n)])
    # random rows of one pass
    for _ in range(8):
        n = rng.randint(1, 8)
        add([random_bf16(rng) for _ in range(n)], [b_row(rng, rng.randint(0, 30), 50) for _ in range(n)])
    # 32 runs, four groups
    add([random_bf16(rng) for _ in range(32)], [b_row(rng, rng.randint(0, 12), 64) for _ in range(32)])
    # limits: S = 1,024 with 8 runs, 2S = 1,024 with 9 runs
    add([random_bf16(rng) for _ in range(8)], [b_row(rng, 128, 3000) for _ in range(8)])
    add([random_bf16(rng) for _ in range(9)], [b_row(rng, 56, 3000) for _ in range(8)] + [b_row(rng, 64, 3000)])
    # long run, one over the length limit
    add([random_bf16(rng)], [b_row(rng, 700, 5000)])
    add([random_bf16(rng), random_bf16(rng)], [b_row(rng, 1025, 5000), b_row(rng, 3, 10)])
    # more random traffic with two-pass rows between
    for _ in range(6):
        n = rng.choice([2, 4, 8, 10, 17])
        add([random_bf16(rng) for _ in range(n)], [b_row(rng, rng.randint(0, 20), 48) for _ in range(n)])
    return rows


# ---- Files ----

def workload_rows(rng, count):
    return [([random_bf16(rng, -4, 4) for _ in range(8)], [b_row(rng, 8, 512) for _ in range(8)], None)
            for _ in range(count)]


def write_hex(name, digits, words):
    path = os.path.join(OUT_DIR, name)
    with open(path, "w") as handle:
        handle.write("// generated by %s\n" % COMMAND)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def main():
    global OUT_DIR
    rng = random.Random(SEED)
    workload = len(sys.argv) == 3 and sys.argv[1] == "--workload"
    if workload:
        OUT_DIR = sys.argv[2]
    os.makedirs(OUT_DIR, exist_ok=True)

    rows = workload_rows(rng, 48) if workload else build_rows(rng)
    row_words = []
    run_words = []
    beat_words = []
    expect_words = []
    products = 0
    overflows = 0
    for row_number, (a_values, b_rows, declared) in enumerate(rows):
        index = 4 * row_number + 1
        runs = declared if declared is not None else len(a_values)
        row_words.append((index << 32) | (runs << 16) | len(run_words))
        if declared is None:
            for j, (a, row) in enumerate(zip(a_values, b_rows)):
                offset = 0x100 * (len(run_words) + 1)
                channel = (row_number + j) % 4
                run_words.append((a << 96) | (channel << 88) | (len(beat_words) << 64) | (len(row) << 32) | offset)
                for start in range(0, len(row), 3):
                    beat = 0
                    for i, (column, value) in enumerate(row[start:start + 3]):
                        beat |= ((column << 16) | value) << (40 * i)
                    beat_words.append(beat)
        overflow, size, elements = row_result(a_values if declared is None else [0] * declared, b_rows)
        if overflow:
            overflows += 1
        else:
            products += size
        expect_words.append((0 << 90) | (index << 68) | (size << 57) | (int(overflow) << 56))
        for column, value in elements:
            expect_words.append((1 << 90) | (column << 32) | value)
        expect_words.append(2 << 90)

    write_hex("rows.hex", 16, row_words)
    write_hex("runs.hex", 28, run_words)
    write_hex("beats.hex", 32, beat_words)
    write_hex("expect.hex", 24, expect_words)

    # arithmetic vectors
    add_words = []
    edge = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0x00800000,
            0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x4B800000, 0x33800000,
            0x00800001, 0x80FFFFFF, 0x00000001]
    for a in edge:
        for b in edge:
            add_words.append((a << 64) | (b << 32) | fp32_add(a, b))
    for _ in range(6000):
        kind = rng.randint(0, 5)
        a = rng.getrandbits(32)
        if kind == 0:
            b = rng.getrandbits(32)
        elif kind == 1:
            b = (a ^ 0x80000000) + rng.randint(-4, 4)
        elif kind == 2:
            a = (a & 0x807FFFFF) | (rng.randint(1, 4) << 23)
            b = ((a ^ 0x80000000) & 0xFF800000) | rng.getrandbits(23)
        elif kind == 3:
            b = (rng.getrandbits(1) << 31) | ((((a >> 23) & 0xFF) + rng.randint(-30, 30)) % 256 << 23) | rng.getrandbits(23)
        elif kind == 4:
            a = (a & 0x807FFFFF) | (rng.randint(250, 254) << 23)
            b = (rng.getrandbits(1) << 31) | (rng.randint(250, 254) << 23) | rng.getrandbits(23)
        else:
            b = 0x80000000
        a &= 0xFFFFFFFF
        b &= 0xFFFFFFFF
        add_words.append((a << 64) | (b << 32) | fp32_add(a, b))
    write_hex("add.hex", 24, add_words)

    mul_words = []
    edge16 = [0x0000, 0x8000, 0x0001, 0x7F80, 0xFF80, 0x7FC0, 0x7F81, 0x3F80, 0xBF80, 0x0080, 0x7F7F,
              0x4000, 0x1F80, 0x6000, 0x2000]
    for a in edge16:
        for b in edge16:
            mul_words.append((a << 48) | (b << 32) | bf16_mul(a, b))
    for _ in range(6000):
        a = rng.getrandbits(16)
        b = rng.getrandbits(16)
        if rng.randint(0, 1):
            b = (b & 0x807F) | ((254 - ((a >> 7) & 0xFF) + rng.randint(-3, 130)) % 256 << 7)
        mul_words.append((a << 48) | (b << 32) | bf16_mul(a, b))
    write_hex("mul.hex", 16, mul_words)

    write_hex("counts.hex", 8, [len(row_words), len(run_words), len(beat_words), len(expect_words),
                                len(add_words), len(mul_words), products, overflows])
    print("rows %d runs %d beats %d expect %d products %d overflows %d"
          % (len(row_words), len(run_words), len(beat_words), len(expect_words), products, overflows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
