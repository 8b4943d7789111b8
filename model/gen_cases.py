#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the patch and record vectors of every case
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tess_model import (FRACTIONAL_EVEN, INTEGER, QUAD, TRIANGLE,  # noqa: E402
                        header_record, make_patch, records)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases")

ONE_FACTOR = 0x0100
STEP_LIMIT = 64
MIX_RECORD_LIMIT = 1500

# ----------------------------------------------------------------------------
# Patch helpers
# ----------------------------------------------------------------------------


def raw(factor):
    return int(round(factor * 256))


def uniform(factor, domain=QUAD, spacing=INTEGER):
    edges = [raw(factor)] * (4 if domain == QUAD else 3)
    inners = [raw(factor)] * (2 if domain == QUAD else 1)
    return make_patch(edges, inners, domain, spacing)


def step_count(word):
    return (len(records(word)) + 1) // 2


def random_patch(rng, largest, spacing=None, smallest=1):
    domain = rng.randint(QUAD, TRIANGLE)
    if spacing is None:
        spacing = rng.randint(INTEGER, FRACTIONAL_EVEN)
    edges = [rng.randint(smallest, largest) for _ in range(4 if domain == QUAD else 3)]
    inners = [rng.randint(smallest, largest) for _ in range(2 if domain == QUAD else 1)]
    return make_patch(edges, inners, domain, spacing)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def quad4_stream():
    return [uniform(4.0)] * 96


def fractional_factor(rng):
    while True:
        factor = rng.randint(513, 2047)
        if factor & 255:
            return factor


def fitting_patch(rng):
    while True:
        domain = rng.randint(QUAD, TRIANGLE)
        edges = [fractional_factor(rng) for _ in range(4 if domain == QUAD else 3)]
        inners = [fractional_factor(rng) for _ in range(2 if domain == QUAD else 1)]
        word = make_patch(edges, inners, domain, FRACTIONAL_EVEN)
        if step_count(word) <= STEP_LIMIT:
            return word


def power_virus():
    rng = random.Random(1101)
    patches = [fitting_patch(rng) for _ in range(512)]
    patches.append(uniform(63.5, QUAD, FRACTIONAL_EVEN))
    patches += [fitting_patch(rng) for _ in range(256)]
    return patches


MIX_EDGE_CASES = [
    make_patch([0x400, 0, 0x400, 0x400], [0x400, 0x400], QUAD, INTEGER),
    make_patch([0x300, 0x300, 0], [0x300], TRIANGLE, FRACTIONAL_EVEN),
    make_patch([0x200, 0x200, 0x200, 0], [0x200, 0x200], QUAD, FRACTIONAL_EVEN),
    make_patch([0x300, 0x200, 0x400, 0], [0x300, 0], TRIANGLE, INTEGER),
    make_patch([0x400] * 4, [0, 0x300], QUAD, INTEGER),
    make_patch([0x0080] * 4, [0x0080] * 2, QUAD, INTEGER),
    make_patch([0x0080] * 3, [0x0080], TRIANGLE, FRACTIONAL_EVEN),
    make_patch([0x0100] * 4, [0x0100] * 2, QUAD, INTEGER),
    make_patch([0x0100] * 4, [0x0100] * 2, QUAD, FRACTIONAL_EVEN),
    make_patch([0x0100] * 3, [0x0100], TRIANGLE, INTEGER),
    make_patch([0x0200] * 3, [0x0200], TRIANGLE, INTEGER),
    make_patch([0x0200] * 4, [0x0200] * 2, QUAD, FRACTIONAL_EVEN),
    make_patch([0x4000, 0x100, 0x200, 0x300], [0x200, 0x200], QUAD, INTEGER),
    make_patch([0x4000] * 3, [0x200], TRIANGLE, FRACTIONAL_EVEN),
    make_patch([0xFFFF, 0x200, 0xFFFF, 0x200], [0xFFFF, 0x200], QUAD, INTEGER),
    make_patch([0x200, 0xFFFF, 0x200, 0xFFFF], [0x200, 0xFFFF], QUAD, FRACTIONAL_EVEN),
    make_patch([0xFFFF, 0x180, 0x280], [0x300], TRIANGLE, INTEGER),
    make_patch([0x300, 0x300, 0x300, 0x300], [0x300, 0x500], QUAD, INTEGER),
    make_patch([0x200, 0x300, 0x400], [0x300], TRIANGLE, INTEGER),
    make_patch([0x500] * 3, [0x700], TRIANGLE, INTEGER),
    make_patch([0x200] * 4, [0x700, 0x100], QUAD, INTEGER),
    make_patch([0x400] * 4, [0x400] * 2, QUAD, INTEGER, reserved=0x3FFFFFFF),
    make_patch([0x280, 0x300, 0x380], [0x2C0], TRIANGLE, FRACTIONAL_EVEN, reserved=0x2AAAAAAA),
    make_patch([0x300] * 4, [0x300] * 2, QUAD, FRACTIONAL_EVEN, reserved=1),
    make_patch([0x3801] * 4, [0x3801, 0x200], QUAD, FRACTIONAL_EVEN),
    make_patch([0x200] * 3, [0x3E01], TRIANGLE, FRACTIONAL_EVEN),
]


def mix_patch(rng):
    while True:
        draw = rng.random()
        if draw < 0.6:
            largest = 4 * ONE_FACTOR
        elif draw < 0.9:
            largest = 8 * ONE_FACTOR
        elif draw < 0.98:
            largest = 16 * ONE_FACTOR
        else:
            largest = 32 * ONE_FACTOR
        word = random_patch(rng, largest)
        for field in range(6):
            if rng.random() < 0.04:
                mask = 0xFFFF << (16 * field)
                special = rng.choice([0, 0x0080, 0x0100, 0x0200, 0x4000, 0xFFFF])
                word = word & ~mask | (special << (16 * field))
        if rng.random() < 0.25:
            word |= rng.getrandbits(30) << 98
        if len(records(word)) <= MIX_RECORD_LIMIT:
            return word


def random_mix():
    rng = random.Random(2202)
    patches = list(MIX_EDGE_CASES)
    patches += [mix_patch(rng) for _ in range(300 - len(patches))]
    rng.shuffle(patches)
    return patches


def large_behind():
    rng = random.Random(3303)
    patches = [uniform(12.0), uniform(24.0), uniform(3.0, TRIANGLE),
               uniform(31.25, QUAD, FRACTIONAL_EVEN)]
    patches += [random_patch(rng, 4 * ONE_FACTOR) for _ in range(12)]

    # One-beat patch between a large head and a large patch that has run
    # ahead, with and without a culled patch after it
    one_beat = uniform(1.0, TRIANGLE)
    culled = make_patch([0, 0x100, 0x100], [0x100], TRIANGLE, INTEGER)
    patches += [uniform(16.0), one_beat, uniform(24.0)]
    patches += [uniform(16.0), one_beat, culled, uniform(24.0)]
    return patches


def triangles_unused():
    edges = [0x300, 0x200, 0x400]
    return [
        make_patch([0, 0x300, 0x300, 0x1234], [0x300, 0x0567], TRIANGLE, INTEGER),
        make_patch(edges + [0], [0x300, 0], TRIANGLE, INTEGER),
        make_patch(edges + [0x1234], [0x300, 0x0567], TRIANGLE, INTEGER),
        make_patch(edges + [0xFFFF], [0x300, 0xFFFF], TRIANGLE, INTEGER),
        make_patch([0x300, 0, 0x300, 0xFFFF], [0x300, 0xFFFF], TRIANGLE, FRACTIONAL_EVEN),
        make_patch([0x300, 0x300, 0, 0], [0x300, 0], TRIANGLE, INTEGER),
        make_patch(edges + [0], [0x380, 0], TRIANGLE, FRACTIONAL_EVEN),
        make_patch(edges + [0x1234], [0x380, 0x0567], TRIANGLE, FRACTIONAL_EVEN),
        make_patch(edges + [0xFFFF], [0x380, 0xFFFF], TRIANGLE, FRACTIONAL_EVEN),
        make_patch([0, 0, 0, 0x400], [0x400, 0x400], TRIANGLE, INTEGER),
        make_patch(edges + [0x200], [0, 0x200], TRIANGLE, INTEGER),
        make_patch([0x300] * 4, [0, 0], QUAD, INTEGER),
        make_patch([0x300] * 4, [0, 0], QUAD, FRACTIONAL_EVEN),
        make_patch([0x300] * 4, [0, 0x400], QUAD, INTEGER),
        make_patch([0x300] * 4, [0x400, 0], QUAD, INTEGER),
        make_patch([0x300, 0x300, 0x300, 0], [0x300, 0x300], QUAD, INTEGER),
        make_patch([0x200, 0x200, 0x200, 0xFFFF], [0x200, 0xFFFF], TRIANGLE, INTEGER),
    ]


def reset_traffic():
    rng = random.Random(4404)
    return [random_patch(rng, 6 * ONE_FACTOR) for _ in range(64)]


def deep_patch(rng):
    domain = rng.randint(QUAD, TRIANGLE)
    spacing = rng.randint(INTEGER, FRACTIONAL_EVEN)
    edges = [rng.randint(ONE_FACTOR, 24 * ONE_FACTOR) for _ in range(4 if domain == QUAD else 3)]
    inners = [rng.randint(16 * ONE_FACTOR + 1, 24 * ONE_FACTOR) for _ in range(2 if domain == QUAD else 1)]
    return make_patch(edges, inners, domain, spacing)


def deep_rings():
    # The culled patch takes tag 0, so patch 16 reuses its tag after the
    # testbench lets the unit go idle.
    rng = random.Random(5505)
    patches = [make_patch([0x1800, 0, 0x1800, 0x1800], [0x1800, 0x1800], QUAD, INTEGER)]
    patches += [deep_patch(rng) for _ in range(39)]
    return patches


SINGLE = [
    # edges                          inners            domain    spacing
    ([0x0100] * 4,                   [0x0100] * 2,     QUAD,     INTEGER),
    ([0x0200] * 3,                   [0x0200],         TRIANGLE, FRACTIONAL_EVEN),
    ([0x0300, 0x0500, 0x0200, 0x0700], [0x0400, 0x0600], QUAD,   INTEGER),
    ([0x0400] * 4,                   [0x0600, 0x0200], QUAD,     INTEGER),
    ([0x0400] * 4,                   [0x0200, 0x0600], QUAD,     INTEGER),
    ([0x4000] * 3,                   [0x4000],         TRIANGLE, INTEGER),
]


def single():
    return [make_patch(edges, inners, domain, spacing)
            for edges, inners, domain, spacing in SINGLE]


# Offered back to back from idle with rec_ready high, so that every patch
# with records after the first becomes the head as a culled head leaves.
CULLED_HEAD = [
    # edges                              inners            domain    spacing          reserved
    ([0x0501, 0x1737, 0x0C7A, 0x1801],   [0x02FF, 0x0BBB], QUAD,     INTEGER,         0x14F178D8),
    ([0x0000, 0x0000, 0x06BE, 0x0102],   [0x0501, 0x045A], QUAD,     FRACTIONAL_EVEN, 0x3299E1F2),
    ([0x0602, 0x0FBA, 0x0000, 0x0B01],   [0x0928, 0x01E2], QUAD,     FRACTIONAL_EVEN, 0x1371A5B0),
    ([0x0000, 0x008A, 0x0043, 0x8DA5],   [0x0162, 0xDF2D], TRIANGLE, INTEGER,         0x184A4AFE),
    ([0x12F3, 0x0802, 0x1489, 0xB44F],   [0x0000, 0x0000], TRIANGLE, FRACTIONAL_EVEN, 0x00A7E290),
    ([0x17E5, 0x0101, 0x0000, 0x6B92],   [0x107F, 0xAD6B], TRIANGLE, INTEGER,         0x0F983E84),
    ([0x094D, 0x1600, 0x03FF, 0x03B0],   [0x175D, 0x0000], QUAD,     INTEGER,         0x2DACB981),
    ([0x0D47, 0x03BA, 0x038A, 0x0000],   [0x102B, 0x02F4], QUAD,     INTEGER,         0x3EF4D212),
    ([0x012A, 0x0EAD, 0x0100, 0x1367],   [0x14B2, 0x1423], QUAD,     INTEGER,         0x23A51800),
]


def culled_head():
    return [make_patch(edges, inners, domain, spacing, reserved)
            for edges, inners, domain, spacing, reserved in CULLED_HEAD]


CASES = [
    ("quad4_stream", quad4_stream),
    ("power_virus", power_virus),
    ("random_mix", random_mix),
    ("large_behind", large_behind),
    ("triangles_unused", triangles_unused),
    ("reset_traffic", reset_traffic),
    ("single", single),
    ("deep_rings", deep_rings),
    ("culled_head", culled_head),
]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


def write_case(directory, name, patches):
    record_total = 0
    step_total = 0
    largest = (0, 0)
    patch_lines = []
    record_lines = []
    for position, word in enumerate(patches):
        stream = records(word)
        patch_lines.append(f"{word:032x}\n")
        record_lines.append(f"{header_record(position, len(stream)):016x}\n")
        record_lines += [f"{record:016x}\n" for record in stream]
        record_total += len(stream)
        step_total += (len(stream) + 1) // 2
        largest = max(largest, (len(stream), word))

    with open(os.path.join(directory, f"{name}.patches.hex"), "w") as handle:
        handle.writelines(patch_lines)
    with open(os.path.join(directory, f"{name}.records.hex"), "w") as handle:
        handle.writelines(record_lines)
    return len(patches), record_total, step_total, largest


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test vectors.")
    parser.add_argument("--output", default=OUTPUT)
    arguments = parser.parse_args(argv)
    os.makedirs(arguments.output, exist_ok=True)

    print(f"{'case':18s} {'patches':>7s} {'records':>8s} {'steps':>7s}  largest patch")
    for name, build in CASES:
        patches, record_total, step_total, largest = write_case(arguments.output, name, build())
        print(f"{name:18s} {patches:7d} {record_total:8d} {step_total:7d}"
              f"  {largest[1]:032x} ({largest[0]} records)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
