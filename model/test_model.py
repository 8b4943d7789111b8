#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Invariant checks of the reference model
# ============================================================================

import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tess_model as model  # noqa: E402

ONE = 32768
RANDOM_PATCHES = 300

# ----------------------------------------------------------------------------
# Patch words
# ----------------------------------------------------------------------------


def patch(edges, inners, domain=0, spacing=0, reserved=0):
    word = 0
    for index, factor in enumerate(edges):
        word |= factor << (16 * index)
    for index, factor in enumerate(inners):
        word |= factor << (64 + 16 * index)
    return word | (domain << 96) | (spacing << 97) | (reserved << 98)


def random_patch(rng, largest=2048):
    domain = rng.randint(0, 1)
    spacing = rng.randint(0, 1)
    edges = [rng.randint(1, largest) for _ in range(4)]
    inners = [rng.randint(1, largest) for _ in range(2)]
    if rng.random() < 0.1:
        edges[rng.randrange(4)] = rng.choice([0x4000, 0xFFFF, 0x0080])
    return patch(edges, inners, domain, spacing, rng.getrandbits(30))


def random_patches(seed, count=RANDOM_PATCHES, largest=2048):
    rng = random.Random(seed)
    return [random_patch(rng, largest) for _ in range(count)]

# ----------------------------------------------------------------------------
# Expected sizes, derived without the model
# ----------------------------------------------------------------------------


def counts_of(word):
    domain = (word >> 96) & 1
    spacing = (word >> 97) & 1
    low = 512 if spacing else 256
    raw = [(word >> (16 * index)) & 0xFFFF for index in range(6)]
    edges = raw[:3] if domain else raw[:4]
    inners = raw[4:5] if domain else raw[4:6]
    unit = 512 if spacing else 256
    scale = 2 if spacing else 1

    def count(factor):
        factor = min(max(factor, low), 16384)
        return scale * -(-factor // unit)

    edge_counts = [count(factor) for factor in edges]
    inner_counts = [count(factor) + count(factor) % 2 for factor in inners]
    return domain, edge_counts, inner_counts


def ring_sizes(word):
    domain, edge_counts, inner_counts = counts_of(word)
    sizes = [sum(edge_counts)]
    if domain:
        n = inner_counts[0]
        sizes += [3 * (n - 2 * r) or 1 for r in range(1, n // 2 + 1)]
        return sizes
    nu, nv = inner_counts
    for r in range(1, min(nu, nv) // 2 + 1):
        au = nu - 2 * r
        av = nv - 2 * r
        sizes.append(2 * au + 2 * av if au and av else au + av + 1)
    return sizes

# ----------------------------------------------------------------------------
# Record decoding
# ----------------------------------------------------------------------------


def decode(records):
    events = []
    for record in records:
        kind = record >> 62
        if kind == 1:
            index = (record >> 32) & 0x1FFF
            events.append(("point", index, (record & 0xFFFF, (record >> 16) & 0xFFFF)))
        elif kind == 2:
            vertices = (record & 0x1FFF, (record >> 16) & 0x1FFF, (record >> 32) & 0x1FFF)
            events.append(("triangle", vertices, None))
        else:
            events.append(("bad", kind, None))
    return events


def points_and_triangles(records):
    points = {}
    triangles = []
    for kind, value, position in decode(records):
        if kind == "point":
            points.setdefault(value, position)
        elif kind == "triangle":
            triangles.append(value)
    return points, triangles


def doubled_area(a, b, c):
    return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])


def on_boundary(position, domain):
    u, v = position
    if domain:
        return u == 0 or v == 0 or u + v == ONE
    return u in (0, ONE) or v in (0, ONE)

# ----------------------------------------------------------------------------
# Checks, each returning a list of problems
# ----------------------------------------------------------------------------


def check_format(records):
    problems = []
    for number, record in enumerate(records):
        kind = record >> 62
        if kind == 1:
            unused = record & ~((3 << 62) | (0x1FFF << 32) | 0xFFFFFFFF)
        elif kind == 2:
            unused = record & ~((3 << 62) | (0x1FFF << 32) | (0x1FFF << 16) | 0x1FFF)
        else:
            problems.append(f"record {number} has kind {kind}")
            continue
        if unused:
            problems.append(f"record {number} has bits {unused:016x} set")
    return problems


def check_order(records):
    problems = []
    emitted = set()
    pending = []
    for kind, value, _ in decode(records):
        if kind == "point":
            if value in emitted or value in pending:
                problems.append(f"point {value} emitted twice")
            pending.append(value)
        elif kind == "triangle":
            fresh = []
            for index in value:
                if index not in emitted and index not in fresh:
                    fresh.append(index)
            if pending != fresh:
                problems.append(f"triangle {value} preceded by {pending}, expected {fresh}")
            emitted.update(pending)
            pending = []
    if pending:
        problems.append(f"points {pending} after the last triangle")
    if emitted != set(range(len(emitted))):
        problems.append("point indices are not contiguous from 0")
    return problems


def check_orientation(records, degenerate=None):
    problems = []
    points, triangles = points_and_triangles(records)
    for position in points.values():
        if not all(0 <= coordinate <= ONE for coordinate in position):
            problems.append(f"point {position} outside the domain")
    for triangle in triangles:
        if any(index not in points for index in triangle):
            problems.append(f"triangle {triangle} names a missing point")
            continue
        area = doubled_area(*(points[index] for index in triangle))
        if area < 0:
            problems.append(f"triangle {triangle} is clockwise")
        elif area == 0 and degenerate is not None:
            degenerate.append(triangle)
        elif area == 0:
            problems.append(f"triangle {triangle} is degenerate")
    return problems


def check_cover(records, domain):
    problems = []
    points, triangles = points_and_triangles(records)
    if any(index not in points for triangle in triangles for index in triangle):
        return ["triangle names a missing point"]
    total = sum(doubled_area(*(points[index] for index in triangle)) for triangle in triangles)
    expected = ONE * ONE if domain else 2 * ONE * ONE
    if total != expected:
        problems.append(f"doubled area {total}, expected {expected}")
    edges = Counter()
    for a, b, c in triangles:
        edges.update([(a, b), (b, c), (c, a)])
    for edge, uses in edges.items():
        if uses > 1:
            problems.append(f"edge {edge} used {uses} times in one direction")
    border = [edge for edge in edges if (edge[1], edge[0]) not in edges]
    for a, b in border:
        if not (on_boundary(points[a], domain) and on_boundary(points[b], domain)):
            problems.append(f"open edge {(a, b)} inside the domain")
    return problems


def check_counts(records, word):
    problems = []
    points, triangles = points_and_triangles(records)
    sizes = ring_sizes(word)
    if len(points) != sum(sizes):
        problems.append(f"{len(points)} points, ring sizes sum to {sum(sizes)}")
    expected = 2 * sum(sizes) - sizes[0] - 2
    if len(triangles) != expected:
        problems.append(f"{len(triangles)} triangles, expected {expected}")
    if len(records) != len(points) + len(triangles):
        problems.append("records other than points and triangles")
    return problems


def check_steps(word, tag):
    problems = []
    stream = model.records(word, tag)
    if any(((record >> 58) & 15) != tag for record in stream):
        problems.append("record tag differs from the patch tag")
    steps = model.steps(word, tag)
    if len(steps) != (len(stream) + 1) // 2:
        problems.append(f"{len(steps)} steps for {len(stream)} records")
    points_total = sum(1 for record in stream if record >> 62 == 1)
    seen = 0
    for j, step in enumerate(steps):
        word_value = step["word"]
        slots = [word_value & ((1 << 47) - 1), (word_value >> 47) & ((1 << 47) - 1)]
        for number, slot in enumerate(slots):
            position = 2 * j + number
            if position < len(stream):
                record = stream[position]
                expected = ((record >> 62) << 45) | (record & ((1 << 45) - 1))
                seen += record >> 62 == 1
            else:
                expected = 0
            if slot != expected:
                problems.append(f"step {j} slot {number} is {slot:012x}, expected {expected:012x}")
        fields = ((word_value >> 94) & 0x1FFF, (word_value >> 107) & 1,
                  (word_value >> 108) & 15, (word_value >> 112) & 0x1FFF)
        expected = (j, int(j == len(steps) - 1), tag, points_total - seen)
        if fields != expected or word_value >> 125:
            problems.append(f"step {j} fields {fields}, expected {expected}")
    return problems


def check_all(word, degenerate=None):
    records = model.records(word)
    domain = (word >> 96) & 1
    return (check_format(records) + check_order(records)
            + check_orientation(records, degenerate)
            + check_cover(records, domain) + check_counts(records, word))


def check_same(first, second):
    if model.records(first) != model.records(second):
        return [f"patches {first:032x} and {second:032x} differ"]
    return []

# ----------------------------------------------------------------------------
# Known counts
# ----------------------------------------------------------------------------


def totals(word):
    stream = model.records(word)
    points = sum(1 for record in stream if record >> 62 == 1)
    return points, len(stream) - points, len(stream), len(model.steps(word))


def test_factor4_quad():
    assert totals(patch([0x400] * 4, [0x400] * 2)) == (25, 32, 57, 29)


def test_factor6_quad():
    assert totals(patch([0x600] * 4, [0x600] * 2))[:2] == (49, 72)


def test_factor1_quad():
    stream = model.records(patch([0x100] * 4, [0x100] * 2))
    expected = [0x4000000000000000, 0x4000000100008000, 0x4000000440004000,
                0x8000000400010000, 0x4000000280008000, 0x8000000400020001,
                0x4000000380000000, 0x8000000400030002, 0x8000000400000003]
    assert stream == expected

# ----------------------------------------------------------------------------
# Invariants on random patches
# ----------------------------------------------------------------------------


DEGENERATE = {}


def test_random_invariants():
    for word in random_patches(1) + random_patches(2, 40, 16384):
        degenerate = []
        problems = check_all(word, degenerate)
        assert not problems, f"{word:032x}: {problems[:3]}"
        if degenerate:
            DEGENERATE[word] = len(degenerate)


def test_integer_never_degenerate():
    rng = random.Random(3)
    for _ in range(RANDOM_PATCHES):
        word = random_patch(rng) & ~(1 << 97)
        assert not check_all(word), f"{word:032x}"


def test_every_factor_value():
    for spacing in (0, 1):
        for domain in (0, 1):
            for factor in range(256, 4097, 16):
                word = patch([factor] * 4, [factor] * 2, domain, spacing)
                degenerate = []
                problems = check_all(word, degenerate)
                assert not problems, f"{word:032x}: {problems[:3]}"
                if degenerate:
                    DEGENERATE[word] = len(degenerate)


def test_steps():
    rng = random.Random(4)
    for word in random_patches(5, 100):
        tag = rng.randrange(16)
        assert not check_steps(word, tag), f"{word:032x}"

# ----------------------------------------------------------------------------
# Rounding exceptions of the specification
# ----------------------------------------------------------------------------

# Fractional-even triangle inner factors whose centre ring rounds flat
CENTRE_FACTORS = [0x3201, 0x3801, 0x3E01]


def test_position_rounding():
    for spacing in (0, 1):
        for factor in range(1, 16385):
            subdivision = model.Subdivision(factor, spacing, False)
            positions = [subdivision.position(k) for k in range(subdivision.count + 1)]
            steps = [b - a for a, b in zip(positions, positions[1:])]
            assert min(steps) > 0, f"factor {factor:#06x} spacing {spacing}"
            assert positions[0] == 0 and positions[-1] == ONE


def test_rounding_exceptions():
    for factor in CENTRE_FACTORS:
        word = patch([0x200] * 3, [factor], 1, 1)
        degenerate = []
        assert not check_all(word, degenerate)
        assert len(degenerate) == 2
        DEGENERATE[word] = len(degenerate)
    for factor in (0x3200, 0x3202, 0x3800, 0x3E00, 0x3E02):
        word = patch([0x200] * 3, [factor], 1, 1)
        degenerate = []
        assert not check_all(word, degenerate)
        assert not degenerate, f"{factor:#06x}"


# ----------------------------------------------------------------------------
# Culling and clamping
# ----------------------------------------------------------------------------


def test_culling():
    rng = random.Random(6)
    for _ in range(RANDOM_PATCHES):
        word = random_patch(rng, 1024)
        domain = (word >> 96) & 1
        used = 3 if domain else 4
        culled_word = word & ~(0xFFFF << (16 * rng.randrange(used)))
        assert model.records(culled_word) == []
        assert model.steps(culled_word) == []
        assert model.records(word & ~(0xFFFF << 64) & ~(0xFFFF << 80)) != []


def test_unused_fields_ignored():
    rng = random.Random(7)
    for _ in range(RANDOM_PATCHES):
        word = random_patch(rng, 1024)
        other = word ^ (rng.getrandbits(30) << 98)
        if (word >> 96) & 1:
            other ^= rng.getrandbits(16) << 48
            other ^= rng.getrandbits(16) << 80
            assert not check_same(word & ~(0xFFFF << 48), word | (0xFFFF << 48))
        assert not check_same(word, other)


def test_clamping():
    rng = random.Random(8)
    for _ in range(RANDOM_PATCHES):
        word = random_patch(rng, 1024)
        spacing = (word >> 97) & 1
        low = 512 if spacing else 256
        field = rng.randrange(6)
        mask = ~(0xFFFF << (16 * field))
        small = word & mask | (rng.randint(1, low - 1) << (16 * field))
        assert not check_same(small, word & mask | (low << (16 * field)))
        if field >= 4 or rng.random() < 0.2:
            large = word & mask | (rng.randint(16385, 0xFFFF) << (16 * field))
            assert not check_same(large, word & mask | (16384 << (16 * field)))


def test_clamp_high_edge():
    for factor in (0x4000, 0x4001, 0xFFFF):
        for spacing in (0, 1):
            stream = model.records(patch([factor, 0x200, 0x200, 0x200], [0x200] * 2, 0, spacing))
            points, _ = points_and_triangles(stream)
            bottom = sorted(u for u, v in points.values() if v == 0)
            assert bottom == [512 * k for k in range(65)]


def test_inner_zero_not_culled():
    assert model.records(patch([0x400] * 4, [0, 0]))
    assert model.records(patch([0x400] * 3, [0], domain=1, spacing=1))

# ----------------------------------------------------------------------------
# Every check seen failing on a broken input
# ----------------------------------------------------------------------------


def broken_stream():
    return model.records(patch([0x300, 0x500, 0x200, 0x400], [0x400, 0x600]))


def first_triangle(stream):
    return next(number for number, record in enumerate(stream) if record >> 62 == 2)


def swap_vertices(record):
    v0 = record & 0x1FFF
    v1 = (record >> 16) & 0x1FFF
    return record & ~(0x1FFF | (0x1FFF << 16)) | v1 | (v0 << 16)


def test_broken_counts():
    word = patch([0x500] * 4, [0x500] * 2)
    assert totals(word) != (25, 32, 57, 29)
    stream = broken_stream()
    number = first_triangle(stream)
    word = patch([0x300, 0x500, 0x200, 0x400], [0x400, 0x600])
    assert check_counts(stream[:number] + stream[number + 1:], word)


def test_broken_order():
    stream = broken_stream()
    number = first_triangle(stream)
    late = stream[:number - 1] + [stream[number], stream[number - 1]] + stream[number + 1:]
    assert check_order(late)
    assert check_order(stream + [stream[0]])
    assert check_order([stream[1]] + stream[:1] + stream[2:])


def test_broken_orientation():
    stream = broken_stream()
    number = first_triangle(stream)
    stream[number] = swap_vertices(stream[number])
    assert check_orientation(stream)
    assert check_cover(stream, 0)


def test_broken_cover():
    stream = broken_stream()
    number = first_triangle(stream)
    assert check_cover(stream[:number] + stream[number + 1:], 0)
    moved = list(stream)
    moved[0] += 1 << 16
    assert check_cover(moved, 0)


def test_broken_format():
    stream = broken_stream()
    stream[0] |= 1 << 58
    assert check_format(stream)


def test_broken_ring_sizes():
    word = patch([0x300, 0x500, 0x200, 0x400], [0x400, 0x600])
    stream = broken_stream()
    assert not check_counts(stream, word)
    assert check_counts(stream, word + 0x100)


def test_broken_same():
    word = patch([0x400] * 3, [0x400], domain=1)
    assert check_same(word, word + (1 << 32))
    assert check_same(patch([0x80] * 4, [0x400] * 2), patch([0x200] * 4, [0x400] * 2))


def test_broken_steps():
    word = patch([0x300] * 4, [0x300] * 2)
    original = model.steps
    try:
        model.steps = lambda word, tag=0: original(word, tag)[:-1]
        assert check_steps(word, 3)
        model.steps = lambda word, tag=0: [dict(step, word=step["word"] + (1 << 112))
                                           for step in original(word, tag)]
        assert check_steps(word, 3)
    finally:
        model.steps = original

# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CASE_NAMES = ["quad4_stream", "power_virus", "random_mix", "large_behind",
              "triangles_unused", "reset_traffic", "single"]


def read_words(path, digits):
    with open(path) as handle:
        lines = handle.read().split()
    if any(len(line) != digits for line in lines):
        raise ValueError(f"{path}: line not {digits} hex digits")
    return [int(line, 16) for line in lines]


def check_case(patches, lines):
    problems = []
    position = 0
    for number, word in enumerate(patches):
        if position >= len(lines):
            return problems + [f"records end before patch {number}"]
        header = lines[position]
        count = header & 0xFFFF
        if header >> 62 != 3 or (header >> 32) & 0xFFFF != number & 0xFFFF \
                or header & ~((3 << 62) | (0xFFFF << 32) | 0xFFFF):
            problems.append(f"patch {number} header {header:016x}")
        stream = lines[position + 1:position + 1 + count]
        position += 1 + count
        if stream != model.records(word):
            problems.append(f"patch {number} records differ from the model")
        if count == 0:
            if not model.is_culled(word):
                problems.append(f"patch {number} has no records but is not culled")
            continue
        domain = (word >> 96) & 1
        orientation = check_orientation(stream, [])
        problems += [f"patch {number}: {problem}" for problem in
                     check_format(stream) + check_order(stream) + orientation
                     + check_cover(stream, domain) + check_counts(stream, word)]
    if position != len(lines):
        problems.append(f"{len(lines) - position} records after the last patch")
    return problems


def test_case_files():
    total = 0
    for name in CASE_NAMES:
        patches = read_words(os.path.join(CASES, f"{name}.patches.hex"), 32)
        lines = read_words(os.path.join(CASES, f"{name}.records.hex"), 16)
        problems = check_case(patches, lines)
        assert not problems, f"{name}: {problems[:3]}"
        total += os.path.getsize(os.path.join(CASES, f"{name}.patches.hex"))
        total += os.path.getsize(os.path.join(CASES, f"{name}.records.hex"))
    assert total < 4 * 1024 * 1024


def used_factors(word):
    domain, _, _ = counts_of(word)
    fields = [0, 1, 2, 4] if domain else [0, 1, 2, 3, 4, 5]
    return [(word >> (16 * field)) & 0xFFFF for field in fields]


def test_case_contents():
    def load(name):
        return read_words(os.path.join(CASES, f"{name}.patches.hex"), 32)

    assert load("quad4_stream") == [patch([0x400] * 4, [0x400] * 2)] * 96

    virus = load("power_virus")
    assert len(virus) == 769
    assert virus[512] == patch([0x3F80] * 4, [0x3F80] * 2, 0, 1)
    for word in virus[:512] + virus[513:]:
        assert (word >> 97) & 1 and all(factor & 255 for factor in used_factors(word))
        assert len(model.steps(word)) <= 64

    mix = load("random_mix")
    assert len(mix) == 300
    assert sum(len(model.records(word)) for word in mix) < 40000
    values = {factor for word in mix for factor in used_factors(word)}
    assert {0, 0x80, 0x100, 0x200, 0x4000, 0xFFFF} <= values
    assert any(word >> 98 for word in mix)

    unused = load("triangles_unused")
    assert model.is_culled(unused[0])
    assert any(model.is_culled(first) and model.is_culled(second)
               for first, second in zip(unused, unused[1:]))


def test_broken_case_file():
    patches = read_words(os.path.join(CASES, "triangles_unused.patches.hex"), 32)
    lines = read_words(os.path.join(CASES, "triangles_unused.records.hex"), 16)
    assert not check_case(patches, lines)
    assert check_case(patches, lines[:-1])
    assert check_case(patches, [lines[0] + 1] + lines[1:])
    assert check_case(patches[1:], lines)


# ----------------------------------------------------------------------------
# Script entry
# ----------------------------------------------------------------------------


def main():
    failures = 0
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    for name, test in tests:
        try:
            test()
            print(f"PASS  {name}")
        except Exception as error:  # noqa: BLE001
            failures += 1
            print(f"FAIL  {name}: {type(error).__name__} {error}")
    for word, count in sorted(DEGENERATE.items()):
        print(f"zero-area triangles: {count:3d} in {word:032x}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
