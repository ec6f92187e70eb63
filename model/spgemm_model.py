# ----------------------------------------------------------------------------
# spgemm_model.py  Bit-exact reference model of the SpGEMM tile
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ---- Constants ----

CHANNELS            = 4
BEAT_BYTES          = 16
PAGE_BYTES          = 4096
WINDOW_BYTES        = 1 << 20
AB_PER_BEAT         = 3
C_PER_BEAT          = 2
TREE_LEAVES         = 8
MAX_RUNS            = 32
QUEUE_ENTRIES       = 1024

FP32_SIGN           = 0x80000000
FP32_INFINITY       = 0x7F800000
FP32_QUIET_NAN      = 0x7FC00000
FP32_FRACTION       = 0x007FFFFF
FP32_HIDDEN         = 0x00800000


# ---- BF16 x BF16 product ----

def bf16_product(a, b):
    sign = ((a ^ b) & 0x8000) << 16
    a_exponent = (a >> 7) & 0xFF
    b_exponent = (b >> 7) & 0xFF
    a_fraction = a & 0x7F
    b_fraction = b & 0x7F

    if (a_exponent == 0xFF and a_fraction) or (b_exponent == 0xFF and b_fraction):
        return FP32_QUIET_NAN
    if (a_exponent == 0xFF and b_exponent == 0) or (a_exponent == 0 and b_exponent == 0xFF):
        return FP32_QUIET_NAN
    if a_exponent == 0xFF or b_exponent == 0xFF:
        return sign | FP32_INFINITY
    if a_exponent == 0 or b_exponent == 0:
        return sign

    # 8-bit significands give a 15- or 16-bit product, exact in FP32
    significand = (0x80 | a_fraction) * (0x80 | b_fraction)
    width = significand.bit_length()
    exponent = width + a_exponent + b_exponent - 142
    if exponent > 254:
        return sign | FP32_INFINITY
    if exponent < 1:
        return sign
    return sign | (exponent << 23) | ((significand << (24 - width)) & FP32_FRACTION)


# ---- FP32 sum ----

def fp32_is_nan(x):
    return (x & 0x7F800000) == FP32_INFINITY and (x & FP32_FRACTION) != 0


def fp32_add(x, y):
    x_exponent = (x >> 23) & 0xFF
    y_exponent = (y >> 23) & 0xFF

    # special operands
    if fp32_is_nan(x) or fp32_is_nan(y):
        return FP32_QUIET_NAN
    if x_exponent == 0xFF:
        if y_exponent == 0xFF and (x ^ y) & FP32_SIGN:
            return FP32_QUIET_NAN
        return x
    if y_exponent == 0xFF:
        return y

    # An exponent-0 operand is read as zero of its sign. Products and sums are
    # never subnormal, so this only matters for values given directly.
    if x_exponent == 0 and y_exponent == 0:
        return x & y & FP32_SIGN
    if x_exponent == 0:
        return y
    if y_exponent == 0:
        return x

    # exact sum on the grid of the smaller exponent
    low = min(x_exponent, y_exponent)
    x_value = (FP32_HIDDEN | (x & FP32_FRACTION)) << (x_exponent - low)
    y_value = (FP32_HIDDEN | (y & FP32_FRACTION)) << (y_exponent - low)
    total = (-x_value if x & FP32_SIGN else x_value) + (-y_value if y & FP32_SIGN else y_value)
    if total == 0:
        return 0
    sign = FP32_SIGN if total < 0 else 0
    magnitude = abs(total)

    # round to 24 bits, nearest even
    width = magnitude.bit_length()
    exponent = width + low - 24
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                exponent += 1
    else:
        kept = magnitude << (24 - width)

    # Results below 2^-126 are exact multiples of 2^-149 when both operands
    # are normal, so flushing after rounding equals flushing the exact sum.
    if exponent > 254:
        return sign | FP32_INFINITY
    if exponent < 1:
        return sign
    return sign | (exponent << 23) | (kept & FP32_FRACTION)


# ---- Order of additions ----

def tree_sum(values):
    if not 1 <= len(values) <= TREE_LEAVES:
        raise ValueError(f"tree sum of {len(values)} values")
    level = list(values)
    while len(level) > 1:
        level = [fp32_add(level[i], level[i + 1]) if i + 1 < len(level) else level[i]
                 for i in range(0, len(level), 2)]
    return level[0]


def merge_pass(runs):
    if len(runs) > TREE_LEAVES:
        raise ValueError(f"merge pass of {len(runs)} runs")
    by_column = {}
    for run in runs:
        for column, value in run:
            by_column.setdefault(column, []).append(value)
    return [(column, tree_sum(by_column[column])) for column in sorted(by_column)]


# ---- Row ----

@dataclass
class RowResult:
    runs:       int
    size:       int
    overflow:   bool
    products:   int
    elements:   list = field(default_factory=list)


def queue_need(runs, size):
    return size if runs <= TREE_LEAVES else 2 * size


def is_zero(value):
    return value & ~FP32_SIGN == 0


def multiply_row(a_row, b_rows, drop_zeros=False):
    """a_row: [(k, bf16)], b_rows: k -> [(column, bf16)] sorted by column.

    drop_zeros removes the output elements of value +0 or -0, as the ECO
    does after the last merge pass; first-pass sums are kept.
    """
    runs = len(a_row)
    size = sum(len(b_rows[k]) for k, _ in a_row)
    if runs > MAX_RUNS or queue_need(runs, size) > QUEUE_ENTRIES:
        return RowResult(runs, size, True, 0)

    scaled = [[(column, bf16_product(a_value, b_value)) for column, b_value in b_rows[k]]
              for k, a_value in a_row]
    if runs <= TREE_LEAVES:
        elements = merge_pass(scaled)
    else:
        intermediate = [merge_pass(scaled[g:g + TREE_LEAVES]) for g in range(0, runs, TREE_LEAVES)]
        elements = merge_pass(intermediate)
    if drop_zeros:
        elements = [(column, value) for column, value in elements if not is_zero(value)]
    return RowResult(runs, size, False, size, elements)


def c_reserved_beats(result):
    return (result.size + C_PER_BEAT - 1) // C_PER_BEAT


# ---- Channel memory ----

class ChannelMemory:
    """Sparse image of one channel's 1 MB window, 128-bit words by beat index."""

    def __init__(self):
        self.words = {}

    def read(self, beat):
        return self.words.get(beat, 0)

    def write(self, beat, value):
        if not 0 <= beat < WINDOW_BYTES // BEAT_BYTES:
            raise ValueError(f"beat {beat:#x} outside the window")
        self.words[beat] = value

    def read_half(self, byte_address):
        beat, half = divmod(byte_address // 8, 2)
        return (self.read(beat) >> (64 * half)) & ((1 << 64) - 1)

    def write_half(self, byte_address, value):
        beat, half = divmod(byte_address // 8, 2)
        mask = ((1 << 64) - 1) << (64 * half)
        self.write(beat, (self.read(beat) & ~mask) | ((value & ((1 << 64) - 1)) << (64 * half)))


# ---- C2SR formats ----

def ab_row_beats(length):
    return (length + AB_PER_BEAT - 1) // AB_PER_BEAT


def pack_ab_row(elements):
    beats = []
    for first in range(0, len(elements), AB_PER_BEAT):
        beat = 0
        for slot, (column, value) in enumerate(elements[first:first + AB_PER_BEAT]):
            beat |= ((column & 0xFFFFFF) << 16 | (value & 0xFFFF)) << (40 * slot)
        beats.append(beat)
    return beats


def unpack_ab_row(memory, data_base, offset, length):
    elements = []
    for index in range(length):
        beat = memory.read(data_base // BEAT_BYTES + offset + index // AB_PER_BEAT)
        element = (beat >> (40 * (index % AB_PER_BEAT))) & ((1 << 40) - 1)
        elements.append((element >> 16, element & 0xFFFF))
    return elements


def table_entry(length, offset):
    return (length << 32) | offset


def write_table_entry(memory, table_base, local_row, length, offset):
    memory.write_half(table_base + 8 * local_row, table_entry(length, offset))


def read_table_entry(memory, table_base, local_row):
    entry = memory.read_half(table_base + 8 * local_row)
    return entry >> 32, entry & 0xFFFFFFFF


def c_element(column, value):
    return ((column & 0xFFFFFF) << 32) | (value & 0xFFFFFFFF)


def store_matrix(memories, rows, table_base, data_base, phases=None):
    """Write rows in C2SR, packed back to back per channel.

    phases maps a row to the beat offset modulo 256 (4 KB) at which it must
    start; padding is inserted before it. Returns each row's start offset.
    """
    phases = phases or {}
    next_offset = [0] * CHANNELS
    offsets = []
    for row, elements in enumerate(rows):
        channel = row % CHANNELS
        columns = [column for column, _ in elements]
        if columns != sorted(set(columns)):
            raise ValueError(f"row {row} columns not strictly increasing")
        if row in phases:
            page_beats = PAGE_BYTES // BEAT_BYTES
            next_offset[channel] += (phases[row] - next_offset[channel]) % page_beats
        offset = next_offset[channel] if elements else 0
        for index, beat in enumerate(pack_ab_row(elements)):
            memories[channel].write(data_base // BEAT_BYTES + offset + index, beat)
        write_table_entry(memories[channel], table_base, row // CHANNELS, len(elements), offset)
        next_offset[channel] += ab_row_beats(len(elements))
        offsets.append(offset)
    return offsets


def load_row(memories, table_base, data_base, row):
    memory = memories[row % CHANNELS]
    length, offset = read_table_entry(memory, table_base, row // CHANNELS)
    return unpack_ab_row(memory, data_base, offset, length)


# ---- Job ----

@dataclass
class JobConfig:
    a_rows:     int
    a_table:    int
    a_data:     int
    b_table:    int
    b_data:     int
    c_table:    int
    c_data:     int


@dataclass
class JobResult:
    rows:       list
    products:   int
    overflows:  int
    reserved:   list


def run_job(memories, config, drop_zeros=False):
    """Compute every C row from the A and B images, as the tile reads them."""
    b_cache = {}
    rows = []
    for row in range(config.a_rows):
        a_row = load_row(memories, config.a_table, config.a_data, row)
        for k, _ in a_row:
            if k not in b_cache:
                b_cache[k] = load_row(memories, config.b_table, config.b_data, k)
        rows.append(multiply_row(a_row, b_cache, drop_zeros))

    # Software reserves ceil(S / 2) beats for every row, overflowing rows
    # included, because the tile learns of an overflow only after the B
    # table entries are in.
    reserved = [0] * CHANNELS
    for row, result in enumerate(rows):
        reserved[row % CHANNELS] += c_reserved_beats(result)

    return JobResult(rows,
                     sum(result.products for result in rows),
                     sum(result.overflow for result in rows),
                     reserved)
