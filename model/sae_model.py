#!/usr/bin/env python3
# Scatter-add engine reference model

import argparse
import itertools
import random
import re
import struct
import sys
from fractions import Fraction
from pathlib import Path

import numpy

LANES = 16
KEYS = 8192
KEY_HIGHS = KEYS // LANES
MAX_COUNT = 256

# scratchpad size, taken from the package by configure()
SCRATCH_ENTRIES = 32
RANGES = (KEY_HIGHS + SCRATCH_ENTRIES - 1) // SCRATCH_ENTRIES

QNAN = 0x7FC00000
POS_INF = 0x7F800000

# values are held as integers in units of 2^-149, the smallest subnormal step
SCALE_SHIFT = 149
NORMAL_MIN = 1 << 23
OVERFLOW_EDGE = (1 << 277) - (1 << 252)

# check kinds as the bench reads them
EXACT = 0
BOUND = 1
UNCHECKED = 2

# zero sums of up to this many records are tried in every order
ORDER_LIMIT = 4

# case file layout in 64-bit words; the expected region holds R x 16 x E sums for any E from 16 to 48
COUNT_BASE = 0x0000
ENTRIES_WORD = 0x0010
UPDATE_BASE = 0x0100
EXPECT_BASE = 0x1100
EXPECT_WORDS = 0x2400
BOUND_BASE = 0x3500
BOUND_PAIRS = 2048


def configure(entries):
    global SCRATCH_ENTRIES, RANGES
    assert 16 <= entries <= 48
    SCRATCH_ENTRIES = entries
    RANGES = (KEY_HIGHS + entries - 1) // entries
    assert RANGES * LANES * entries <= EXPECT_WORDS


def package_entries(path):
    match = re.search(r"SCRATCH_ENTRIES\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not match:
        raise SystemExit(f"{path}: no SCRATCH_ENTRIES")
    return int(match[1])


# FP32 arithmetic with the engine's rules

def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_inf(bits):
    return bits & 0x7FFFFFFF == POS_INF


def sign_of(bits):
    return bits >> 31


def scaled(bits):
    """Finite FP32 value in units of 2^-149, with subnormals taken as zero."""
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return 0
    magnitude = ((bits & 0x7FFFFF) | 0x800000) << (exponent - 1)
    return -magnitude if sign_of(bits) else magnitude


def round_scaled(value, negative_zero=False):
    """FP32 bits of a scaled exact value, rounded to nearest even."""
    sign = 1 if value < 0 or (value == 0 and negative_zero) else 0
    magnitude = abs(value)

    # flush tiny results to zero of their sign
    if magnitude < NORMAL_MIN:
        return sign << 31

    shift = magnitude.bit_length() - 24
    kept = magnitude >> shift
    rest = magnitude - (kept << shift)
    if shift > 0:
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
    if kept == 1 << 24:
        kept >>= 1
        shift += 1
    biased = shift + 1
    if biased >= 255:
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (kept - (1 << 23))


def fp32_add(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) and is_inf(b):
        return a if a == b else QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    total = scaled(a) + scaled(b)
    if total != 0:
        return round_scaled(total)

    # zeros: only (-0) + (-0) keeps its sign
    a_negative_zero = sign_of(a) and scaled(a) == 0
    b_negative_zero = sign_of(b) and scaled(b) == 0
    return round_scaled(0, bool(a_negative_zero and b_negative_zero))


def fp32_bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def double_bits(number):
    return struct.unpack("<Q", struct.pack("<d", number))[0]


def to_double(value):
    return float(Fraction(value, 1 << SCALE_SHIFT))


# expected sum of one entry

def sum_in_order(records):
    """Entry value after the records in this order, from +0."""
    total = 0
    for value in records:
        total = fp32_add(total, value)
    return total


def entry_check(records):
    """(kind, value bits or (exact, bound) doubles) for the records of one entry."""
    sequential = sum_in_order(records)

    # one or two records have a single possible result
    if len(records) <= 2:
        return EXACT, sequential

    if any(is_nan(value) for value in records):
        return EXACT, QNAN

    finite = [scaled(value) for value in records if not is_inf(value)]
    magnitude_sum = sum(abs(value) for value in finite)
    may_overflow = magnitude_sum * (1 + Fraction(len(records), 1 << 23)) >= OVERFLOW_EDGE
    infinities = {value for value in records if is_inf(value)}
    if len(infinities) == 2 or may_overflow:
        return UNCHECKED, None
    if infinities:
        return EXACT, infinities.pop()

    # partial sums are all exact when every record is a multiple of 2^g that fits in 24 bits
    nonzero = [value for value in finite if value]
    if not nonzero:
        return EXACT, 0
    grain = min((value & -value).bit_length() - 1 for value in (abs(v) for v in nonzero))
    if grain >= 23 and magnitude_sum < (1 << (grain + 24)) and magnitude_sum < (1 << 277):
        exact = round_scaled(sum(finite))
        assert exact == sequential, (records, exact, sequential)
        return EXACT, exact

    # The bound compares values, so it cannot tell -0 from +0. Check a zero sum bit for bit when every
    # order of the records gives that same zero.
    if len(records) <= ORDER_LIMIT and sequential & 0x7FFFFFFF == 0:
        results = {sum_in_order(order) for order in set(itertools.permutations(records))}
        if results == {sequential}:
            return EXACT, sequential

    count = len(records)
    exact_sum = Fraction(sum(finite), 1 << SCALE_SHIFT)
    bound = (count - 1) * Fraction(magnitude_sum, 1 << (SCALE_SHIFT + 24)) + count * Fraction(1, 1 << 126)
    assert abs(Fraction(scaled(sequential), 1 << SCALE_SHIFT) - exact_sum) <= bound

    # widen by 2^-40 of itself, so that rounding the exact sum to a double never decides the check
    bound_double = float(bound * (1 + Fraction(1, 1 << 40)))
    return BOUND, (float(exact_sum), bound_double)


def drain_index(key):
    lane = key % LANES
    high = key // LANES
    range_number = high // SCRATCH_ENTRIES
    entry = high % SCRATCH_ENTRIES
    return (range_number * LANES + lane) * SCRATCH_ENTRIES + entry


# test cases

class Case:
    def __init__(self, name, note):
        self.name = name
        self.note = note
        self.updates = [[] for _ in range(LANES)]

    def add(self, lane, key, value):
        assert 0 <= key < KEYS
        assert len(self.updates[lane]) < MAX_COUNT
        self.updates[lane].append((key, value & 0xFFFFFFFF))

    def expected(self):
        """Drain-ordered list of (kind, value) for every key."""
        records = [[] for _ in range(RANGES * LANES * SCRATCH_ENTRIES)]
        for lane_updates in self.updates:
            for key, value in lane_updates:
                records[drain_index(key)].append(value)
        return [entry_check(entry) for entry in records], records

    def write(self, folder):
        expected, records = self.expected()
        words = {ENTRIES_WORD: SCRATCH_ENTRIES}
        for lane in range(LANES):
            words[COUNT_BASE + lane] = len(self.updates[lane])
            for index, (key, value) in enumerate(self.updates[lane]):
                words[UPDATE_BASE + lane * MAX_COUNT + index] = (key << 32) | value

        pairs = 0
        tally = {EXACT: 0, BOUND: 0, UNCHECKED: 0}
        for index, (kind, value) in enumerate(expected):
            tally[kind] += 1
            if kind == EXACT and value == 0:
                continue
            if kind == BOUND:
                assert pairs < BOUND_PAIRS
                words[BOUND_BASE + 2 * pairs] = double_bits(value[0])
                words[BOUND_BASE + 2 * pairs + 1] = double_bits(value[1])
                value = pairs
                pairs += 1
            elif kind == UNCHECKED:
                value = 0
            words[EXPECT_BASE + index] = (kind << 32) | value

        # mark a jump with @, unless writing the zeros of the gap is shorter
        lines = [f"// Generated by model/sae_model.py: {self.note}"]
        previous = None
        for address in sorted(words):
            gap = 0 if previous is None else address - previous - 1
            if previous is None or gap > 2:
                lines.append(f"@{address:x}")
            else:
                lines.extend(["0"] * gap)
            lines.append(f"{words[address]:x}")
            previous = address
        path = folder / f"{self.name}.hex"
        path.write_text("\n".join(lines) + "\n")

        updates = sum(len(lane) for lane in self.updates)
        busiest = max(len(entry) for entry in records)
        print(f"{path}: {updates} updates, {tally[EXACT]} exact, {tally[BOUND]} bound, "
              f"{tally[UNCHECKED]} unchecked, up to {busiest} records an entry, {path.stat().st_size} bytes")


def key_of(range_number, entry, owner):
    key = (range_number * SCRATCH_ENTRIES + entry) * LANES + owner
    assert key < KEYS
    return key


def small_integer(rng, limit=64):
    return fp32_bits(rng.randint(-limit, limit))


def random_normal(rng, low, high):
    exponent = rng.randint(low, high) + 127
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def workload():
    case = Case("workload", "uniform batch, 256 updates a lane, one record a key, small integers")

    # Take half the keys, checkered by blocks of 16 high parts, and give key (h, o) to lane o - h. In every
    # range each lane then has its share of records, spread over the owners, and each owner hears from
    # every bank. Each lane sends in order of h mod 16, so that the n-th read of every bank in a range
    # goes to a different owner.
    keys = [[] for _ in range(LANES)]
    for high in range(KEY_HIGHS):
        for owner in range(LANES):
            if (high // LANES + owner) % 2 == 0:
                keys[(owner - high) % LANES].append(high * LANES + owner)
    for lane in range(LANES):
        assert len(keys[lane]) == MAX_COUNT
        keys[lane].sort(key=lambda key: (key // LANES % LANES, key))
        for index, key in enumerate(keys[lane]):
            case.add(lane, key, fp32_bits((lane * 7 + index * 3) % 31 - 15))
    return case


def random_counts(rng):
    counts = [rng.randint(0, MAX_COUNT) for _ in range(LANES)]
    counts[rng.randrange(LANES)] = 0
    counts[rng.randrange(LANES)] = MAX_COUNT
    return counts


def random_spread(rng):
    case = Case("random_a", "random counts, keys over the whole key space, random normal values")
    for lane, count in enumerate(random_counts(rng)):
        for _ in range(count):
            case.add(lane, rng.randrange(KEYS), random_normal(rng, -20, 20))
    return case


def random_hot(rng):
    case = Case("random_b", "random counts, most keys from a hot set, random normal values")
    hot = rng.sample(range(KEYS), 40)
    for lane, count in enumerate(random_counts(rng)):
        for _ in range(count):
            key = rng.choice(hot) if rng.random() < 0.75 else rng.randrange(KEYS)
            case.add(lane, key, random_normal(rng, -8, 8))
    return case


def skew_range(rng):
    case = Case("skew_range", "every update in range 9, lanes of 0 to 256 updates")
    for lane in range(LANES):
        count = (MAX_COUNT, 0, 24, 100)[lane % 4]
        for _ in range(count):
            key = key_of(9, rng.randrange(SCRATCH_ENTRIES), rng.randrange(LANES))
            case.add(lane, key, small_integer(rng, 500))
    return case


def skew_key(rng):
    case = Case("skew_key", "every update to key 0x1235, lanes of 0 and 256 updates")
    for lane in range(LANES):
        count = MAX_COUNT if lane % 2 == 0 else 0
        for _ in range(count):
            case.add(lane, 0x1235, small_integer(rng, 100))
    return case


SPECIALS = [
    0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF, 0xFFFFFFFF, 0x7FC12345,
    0x00000001, 0x807FFFFF, 0x00400000, 0x80000010, 0x00800000, 0x80800000,
    0x00C00000, 0x80C00000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0xFF000000,
    0x4B800000, 0x33800000, 0x33C00000, 0xB3800000, 0x34000000, 0x4B7FFFFF,
    0x73800000, 0x7F7FFFFE, 0x01000000, 0x81000001, 0x00FFFFFF, 0x80FFFFFE,
]

SPECIAL_PAIRS = [
    (0x7F7FFFFF, 0x7F7FFFFF), (0xFF7FFFFF, 0xFF7FFFFF), (0x7F7FFFFF, 0x73800000),
    (0x7F7FFFFF, 0x737FFFFF), (0x7F7FFFFE, 0x73000000), (0x7F7FFFFF, 0x72FFFFFF),
    (0x7F7FFFFF, 0x73000000), (0x7F7FFFFD, 0x73000000), (0x3F800000, 0x33800000),
    (0x3F800001, 0x33800000), (0x3F800000, 0x33800001), (0x3F800000, 0xB3800000),
    (0x3F800000, 0xBF800000), (0xBF800000, 0x3F800000), (0x80000000, 0x80000000),
    (0x00000000, 0x80000000), (0x80000001, 0x80000002), (0x00C00000, 0x80800000),
    (0x80C00000, 0x00800000), (0x00800001, 0x80800000), (0x01000000, 0x80FFFFFF),
    (0x7F800000, 0xFF800000), (0x7F800000, 0x7F800000), (0xFF800000, 0x3F800000),
    (0x7FC00001, 0x7F800000), (0xFF800001, 0x3F800000), (0x00000001, 0x3F800000),
    (0x807FFFFF, 0x80000000), (0x4B7FFFFF, 0x3F000000), (0x4B7FFFFE, 0x3F000000),
    (0x4B800000, 0x3F800000), (0x4B800001, 0x3F800000), (0x00FFFFFF, 0x80FFFFFE),
]

SPECIAL_GROUPS = [
    [0x7F800000, 0x3F800000, 0xC0000000, 0x40400000],
    [0xFF800000, 0x3F800000, 0x7F000000, 0x80000001],
    [0x7F800000, 0xFF800000, 0x3F800000],
    [0x7FC00000, 0x7F800000, 0xFF800000, 0x3F800000],
    [0x3F800000, 0x7F7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF],
    [0x00000001, 0x80000001, 0x00400000, 0x3F800000, 0xBF800000],
    [0x3F800000, 0x33800000, 0x33800000, 0x33800000],
    [0x80000000, 0x80000000, 0x80000000],
    [0x00C00000, 0x80800000, 0x80000000, 0x00000000],
    [0x7F000000, 0x7F000000, 0x7F000000, 0xFF000000],
    [0x7FFFFFFF, 0x3F800000, 0x3F800000],
]


# Differences whose leading one lies two or more places below a run of -1 digits (1.1000 - 1.0111), so
# the leading-zero anticipation must mark no place of the run. Between them the runs reach every place
# where a false mark would change the sum: the top place, a short run inside the fraction, the whole
# fraction with either sign, exponents one apart, and a remainder below 2^-126 that flushes to zero.
CANCEL_PAIRS = [
    (0x3FC00000, 0xBFB00000), (0x3F800800, 0xBF800600), (0x3FC00000, 0xBFBFFFFF),
    (0xBFC00000, 0x3FBFFFFF), (0x40000000, 0xBFFFFFFF), (0x01000000, 0x80FFFFFF),
]

# A negative sum that flushes to -0, then -0 or a negative subnormal. Every order gives -0, but only an
# order that ends on the zero adds (-0) + (-0), so each group is sent from one lane in this order.
NEGATIVE_ZERO_GROUPS = [
    [0x80C00000, 0x00800000, 0x80000000],
    [0x00800000, 0x80C00000, 0x80000001],
    [0x80C00000, 0x00800000, 0x80000000, 0x80000000],
]


def special(rng):
    case = Case("special", "NaN, infinities, subnormals, signed zeros, overflow, rounding ties and cancellation")
    entries = [[value] for value in SPECIALS] + [list(pair) for pair in SPECIAL_PAIRS] + SPECIAL_GROUPS
    keys = rng.sample(range(KEYS), len(entries))
    placed = []
    for key, values in zip(keys, entries):
        for value in values:
            placed.append((key, value))
    rng.shuffle(placed)
    for index, (key, value) in enumerate(placed):
        case.add(index % LANES, key, value)

    # Give the cancellations and the -0 groups to every owner lane on free keys. They draw nothing
    # from rng, so that the later cases stay as they are.
    used = set(keys)
    for owner in range(LANES):
        spare = (key for key in range(owner, KEYS, LANES) if key not in used)
        for number, (first, second) in enumerate(CANCEL_PAIRS):
            key = next(spare)
            case.add(owner, key, first)
            case.add((owner + 1 + number) % LANES, key, second)
        for number, group in enumerate(NEGATIVE_ZERO_GROUPS):
            key = next(spare)
            lane = (owner + 7 + number) % LANES
            for value in group:
                case.add(lane, key, value)
    return case


def drain_gap(rng):
    case = Case("drain_gap", "ranges 4 and 6 full with two records a key, range 5 empty, value k+1 at key k")
    keys = [key_of(range_number, entry, owner) for range_number in (4, 6)
            for entry in range(SCRATCH_ENTRIES) for owner in range(LANES)]
    placed = [(key, fp32_bits(key + 1)) for key in keys for _ in range(2)]
    rng.shuffle(placed)
    for index, (key, value) in enumerate(placed):
        case.add(index % LANES, key, value)
    return case


def light(rng, name, low, high):
    case = Case(name, f"short batch of {low} to {high} updates a lane, value k+1 at key k")
    for lane in range(LANES):
        for _ in range(rng.randint(low, high)):
            key = rng.randrange(KEYS)
            case.add(lane, key, fp32_bits(key + 1))
    return case


def zero():
    return Case("zero", "every count 0, so every sum is +0")


# adder checks

ADDER_CASES = [
    (0x3F800000, 0x3F800000, 0x40000000),
    (0x3F800000, 0xBF800000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x00000001, 0x80000000, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000),
    (0x00C00000, 0x80800000, 0x00000000),
    (0x80C00000, 0x00800000, 0x80000000),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0x7F7FFFFF, 0x73800000, 0x7F800000),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0x7F7FFFFE, 0x73000000, 0x7F7FFFFE),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFD, 0x73000000, 0x7F7FFFFE),
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0x33800001, 0x3F800001),
    (0x7F800000, 0xFF800000, QNAN),
    (0xFF800001, 0x3F800000, QNAN),
    (0x00000000, 0x00400000, 0x00000000),
    (0x00000000, 0x3F800000, 0x3F800000),
]


def self_test():
    for a, b, want in ADDER_CASES:
        for x, y in ((a, b), (b, a)):
            got = fp32_add(x, y)
            assert got == want, f"{x:08x} + {y:08x} gave {got:08x}, not {want:08x}"

    # compare normal pairs with numpy's float32 addition, which rounds once
    rng = random.Random(7)
    pairs = numpy.array([random_normal(rng, -30, 30) for _ in range(40000)], dtype=numpy.uint32).reshape(-1, 2)
    with numpy.errstate(over="ignore"):
        sums = (pairs[:, 0].view(numpy.float32) + pairs[:, 1].view(numpy.float32)).view(numpy.uint32)
    for (a, b), reference in zip(pairs.tolist(), sums.tolist()):
        if reference & 0x7FFFFFFF == 0:
            reference = 0
        assert fp32_add(a, b) == reference, f"{a:08x} + {b:08x}"
    print(f"adder self-test passed: {len(ADDER_CASES)} listed cases, 20000 random pairs")


def main():
    parser = argparse.ArgumentParser(description="Generate the bench's test cases")
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("--package", default="rtl/sae_pkg.sv", help="package that sets SCRATCH_ENTRIES")
    parser.add_argument("--entries", type=int, help="SCRATCH_ENTRIES, in place of the package's")
    arguments = parser.parse_args()

    configure(arguments.entries or package_entries(arguments.package))
    print(f"SCRATCH_ENTRIES {SCRATCH_ENTRIES}, {RANGES} ranges")
    self_test()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(2024)
    cases = [
        workload(),
        random_spread(rng),
        random_hot(rng),
        skew_range(rng),
        skew_key(rng),
        special(rng),
        drain_gap(rng),
        light(rng, "light_a", 2, 12),
        light(rng, "light_b", 0, 20),
        zero(),
    ]
    for case in cases:
        case.write(folder)
    total = sum((folder / f"{case.name}.hex").stat().st_size for case in cases)
    print(f"{len(cases)} cases, {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
