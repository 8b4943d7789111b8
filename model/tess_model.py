#!/usr/bin/env python3
# ============================================================================
# tess_model.py
# Reference model of patch tessellation and step records
# ============================================================================

import argparse
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

QUAD            = 0
TRIANGLE        = 1
INTEGER         = 0
FRACTIONAL_EVEN = 1

ONE             = 32768
HALF            = 16384
FACTOR_MAX      = 16384
INTEGER_MIN     = 256
FRACTIONAL_MIN  = 512
TWO_THIRDS      = 43691

KIND_EMPTY      = 0b00
KIND_POINT      = 0b01
KIND_TRIANGLE   = 0b10
KIND_HEADER     = 0b11

INDEX_MASK      = (1 << 13) - 1
PAYLOAD_MASK    = (1 << 45) - 1
TAG_LSB         = 58
KIND_LSB        = 62

STEP_SLOT1_LSB  = 47
STEP_INDEX_LSB  = 94
STEP_LAST_BIT   = 107
STEP_TAG_LSB    = 108
STEP_LEFT_LSB   = 112

# T[m] for m = 1 to 64, entry 0 unused
RECIPROCAL = [0] + [((1 << 21) + m) // (2 * m) for m in range(1, 65)]

# ----------------------------------------------------------------------------
# Patch setup
# ----------------------------------------------------------------------------


def field(patch_word, lsb, width=16):
    return (patch_word >> lsb) & ((1 << width) - 1)


def domain_of(patch_word):
    return field(patch_word, 96, 1)


def spacing_of(patch_word):
    return field(patch_word, 97, 1)


def used_edges(patch_word):
    count = 4 if domain_of(patch_word) == QUAD else 3
    return [field(patch_word, 16 * index) for index in range(count)]


def used_inners(patch_word):
    count = 2 if domain_of(patch_word) == QUAD else 1
    return [field(patch_word, 64 + 16 * index) for index in range(count)]


def is_culled(patch_word):
    return any(factor == 0 for factor in used_edges(patch_word))


def clamp(factor, spacing):
    low = INTEGER_MIN if spacing == INTEGER else FRACTIONAL_MIN
    return min(max(factor, low), FACTOR_MAX)


def segment_count(factor, spacing):
    if spacing == INTEGER:
        return (factor + 255) >> 8
    return ((factor + 511) >> 9) << 1


def reciprocal(factor, spacing, count):
    if spacing == INTEGER:
        return RECIPROCAL[count]
    whole = factor >> 8
    fraction = factor & 255
    if fraction == 0:
        return RECIPROCAL[whole]
    step = RECIPROCAL[whole] - RECIPROCAL[whole + 1]
    return RECIPROCAL[whole] - ((step * fraction + 255) >> 8)


class Subdivision:
    """Segment count and reciprocal of one clamped factor."""

    def __init__(self, raw, spacing, inner):
        self.factor = clamp(raw, spacing)
        self.count = segment_count(self.factor, spacing)
        # Inner counts are made even before the table look-up, so an odd
        # integer inner factor takes the reciprocal of the next even count.
        if inner:
            self.count += self.count & 1
        self.reciprocal = reciprocal(self.factor, spacing, self.count)

    def position(self, k):
        n = self.count
        if 2 * k < n:
            return (k * self.reciprocal + 16) >> 5
        if 2 * k == n:
            return HALF
        return ONE - (((n - k) * self.reciprocal + 16) >> 5)


def setup(patch_word):
    spacing = spacing_of(patch_word)
    edges = [Subdivision(raw, spacing, False) for raw in used_edges(patch_word)]
    inners = [Subdivision(raw, spacing, True) for raw in used_inners(patch_word)]
    return edges, inners

# ----------------------------------------------------------------------------
# Rings
# ----------------------------------------------------------------------------


class Ring:
    """Points of one ring in index order and the stitching view of its sides."""

    def __init__(self, points, lengths, starts=None, directions=None, closed=True):
        self.points = points
        self.lengths = lengths
        if starts is None:
            starts = [sum(lengths[:side]) for side in range(len(lengths))]
        if directions is None:
            directions = [1] * len(lengths)
        self.starts = starts
        self.directions = directions
        self.closed = closed
        self.base = 0

    @property
    def size(self):
        return len(self.points)

    def index(self, side, steps):
        position = self.starts[side] + self.directions[side] * steps
        if self.closed:
            position %= self.size
        assert 0 <= position < self.size
        return self.base + position


def quad_rings(edges, inners):
    rings = []

    # Ring 0 on the edge factors
    points = []
    for side, edge in enumerate(edges):
        for t in range(edge.count):
            p = edge.position(t)
            points.append([(p, 0), (ONE, p), (ONE - p, ONE), (0, ONE - p)][side])
    rings.append(Ring(points, [edge.count for edge in edges]))

    # Inner rings down to the last one
    along_u, along_v = inners
    nu = along_u.count
    nv = along_v.count
    pu = along_u.position
    pv = along_v.position
    for r in range(1, min(nu, nv) // 2 + 1):
        au = nu - 2 * r
        av = nv - 2 * r
        if au > 0 and av > 0:
            points = [(pu(r + t), pv(r)) for t in range(au)]
            points += [(pu(nu - r), pv(r + t)) for t in range(av)]
            points += [(pu(nu - r - t), pv(nv - r)) for t in range(au)]
            points += [(pu(r), pv(nv - r - t)) for t in range(av)]
            rings.append(Ring(points, [au, av, au, av]))
        elif au > 0:
            points = [(pu(r + k), pv(r)) for k in range(au + 1)]
            rings.append(Ring(points, [au, 0, au, 0], [0, au, au, 0],
                              [1, 1, -1, 1], closed=False))
        elif av > 0:
            points = [(pu(r), pv(r + k)) for k in range(av + 1)]
            rings.append(Ring(points, [0, av, 0, av], [0, 0, av, av],
                              [1, 1, 1, -1], closed=False))
        else:
            rings.append(Ring([(pu(r), pv(r))], [0, 0, 0, 0], [0, 0, 0, 0],
                              closed=False))
    return rings


def triangle_rings(edges, inners):
    rings = []

    # Ring 0 on the edge factors
    points = []
    for side, edge in enumerate(edges):
        for t in range(edge.count):
            p = edge.position(t)
            points.append([(p, 0), (ONE - p, p), (0, ONE - p)][side])
    rings.append(Ring(points, [edge.count for edge in edges]))

    # Inner rings scaled towards the centroid
    inner = inners[0]
    n = inner.count
    for r in range(1, n // 2 + 1):
        a = n - 2 * r
        c = inner.position(r)
        q = (c * TWO_THIRDS + 32768) >> 16
        if a == 0:
            rings.append(Ring([(q, q)], [0, 0, 0], closed=False))
            continue
        offsets = [inner.position(r + t) - c for t in range(a)]
        points = [(q + d, q) for d in offsets]
        points += [(ONE - 2 * q - d, q + d) for d in offsets]
        points += [(q, ONE - 2 * q - d) for d in offsets]
        rings.append(Ring(points, [a, a, a]))
    return rings


def rings_of(patch_word):
    edges, inners = setup(patch_word)
    if domain_of(patch_word) == QUAD:
        rings = quad_rings(edges, inners)
    else:
        rings = triangle_rings(edges, inners)
    base = 0
    for ring in rings:
        ring.base = base
        base += ring.size
    return rings

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------


def stitch(rings):
    triangles = []
    for outer, inner in zip(rings, rings[1:]):
        for side in range(len(outer.lengths)):
            a = outer.lengths[side]
            b = inner.lengths[side]
            i = 0
            j = 0
            while i < a or j < b:
                if j == b or (i < a and (2 * i + 1) * b <= (2 * j + 1) * a):
                    triangles.append((outer.index(side, i),
                                      outer.index(side, i + 1),
                                      inner.index(side, j)))
                    i += 1
                else:
                    triangles.append((outer.index(side, i),
                                      inner.index(side, j + 1),
                                      inner.index(side, j)))
                    j += 1
    return triangles

# ----------------------------------------------------------------------------
# Records and steps
# ----------------------------------------------------------------------------


def point_record(u, v, index, tag=0):
    return (KIND_POINT << KIND_LSB) | (tag << TAG_LSB) | (index << 32) | (v << 16) | u


def triangle_record(vertices, tag=0):
    v0, v1, v2 = vertices
    return (KIND_TRIANGLE << KIND_LSB) | (tag << TAG_LSB) | (v2 << 32) | (v1 << 16) | v0


def records(patch_word, tag=0):
    """Records of one patch in API order, empty for a culled patch."""
    if is_culled(patch_word):
        return []
    rings = rings_of(patch_word)
    points = [point for ring in rings for point in ring.points]
    result = []
    emitted = [False] * len(points)
    for triangle in stitch(rings):
        for index in triangle:
            if not emitted[index]:
                emitted[index] = True
                u, v = points[index]
                result.append(point_record(u, v, index, tag))
        result.append(triangle_record(triangle, tag))
    return result


def kind_of(record):
    return record >> KIND_LSB


def slot_of(record):
    if record is None:
        return 0
    return (kind_of(record) << 45) | (record & PAYLOAD_MASK)


def steps(patch_word, tag=0):
    """Step words of one patch, two records a step, empty for a culled patch."""
    stream = records(patch_word, tag)
    count = (len(stream) + 1) // 2
    left = sum(1 for record in stream if kind_of(record) == KIND_POINT)
    result = []
    for j in range(count):
        pair = stream[2 * j:2 * j + 2] + [None]
        first, second = pair[0], pair[1]
        left -= sum(1 for record in (first, second)
                    if record is not None and kind_of(record) == KIND_POINT)
        step = {
            "slot0": slot_of(first),
            "slot1": slot_of(second),
            "step": j,
            "last": int(j == count - 1),
            "tag": tag,
            "left": left,
        }
        step["word"] = (step["slot0"]
                        | (step["slot1"] << STEP_SLOT1_LSB)
                        | (j << STEP_INDEX_LSB)
                        | (step["last"] << STEP_LAST_BIT)
                        | (tag << STEP_TAG_LSB)
                        | (left << STEP_LEFT_LSB))
        result.append(step)
    return result


def header_record(position, count):
    return (KIND_HEADER << KIND_LSB) | ((position & 0xFFFF) << 32) | (count & 0xFFFF)


def make_patch(edges, inners, domain=QUAD, spacing=INTEGER, reserved=0):
    word = 0
    for index, factor in enumerate(list(edges) + [0] * (4 - len(edges))):
        word |= (factor & 0xFFFF) << (16 * index)
    for index, factor in enumerate(list(inners) + [0] * (2 - len(inners))):
        word |= (factor & 0xFFFF) << (64 + 16 * index)
    word |= domain << 96
    word |= spacing << 97
    word |= (reserved & ((1 << 30) - 1)) << 98
    return word

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the records of a patch word.")
    parser.add_argument("--patch", required=True, type=lambda text: int(text, 0))
    parser.add_argument("--tag", default=0, type=int)
    parser.add_argument("--steps", action="store_true", help="print step words")
    arguments = parser.parse_args(argv)

    if arguments.steps:
        for step in steps(arguments.patch, arguments.tag):
            print(f"{step['word']:032x}  step {step['step']:4d}  last {step['last']}"
                  f"  left {step['left']:4d}")
    else:
        for record in records(arguments.patch, arguments.tag):
            print(f"{record:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
