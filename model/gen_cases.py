#!/usr/bin/env python3
# Test case generator
#
# The workload run is what a geometry engine sustains under adaptive tessellation. Factors there follow the
# projected length of each patch edge, so a mesh at mid distance gives edge factors of 8 to 24 that differ from
# edge to edge, with neighbouring patches sharing the factor of their common edge. Inside factors follow the
# largest edge across them. The run is a 2 x 3 grid of bicubic patches on one control net, then a fan of cubic
# triangles, with the factors taken from a level-of-detail value at each mesh vertex.

import math
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from model.cache import VertexCache  # noqa: E402
from model.fp32 import CANONICAL_NAN, from_float  # noqa: E402
from model.pe_model import run  # noqa: E402
from model.walker import normalize, walk  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
LANES = 3
QUAD = 1
TRIANGLE = 2


# Beats
def header(kind, edges, inside, extra=0):
    e = list(edges) + [0] * (4 - len(edges))
    i = list(inside) + [0] * (2 - len(inside))
    value = (1 << 127) | (kind & 0xFF)
    for k in range(4):
        value |= (e[k] & 0xFF) << (8 + 8 * k)
    value |= (i[0] & 0xFF) << 40
    value |= (i[1] & 0xFF) << 48
    return value | ((extra & ((1 << 71) - 1)) << 56)


def point_beat(point, flags=0):
    x, y, z = point
    return ((flags & 0x7FFFFFFF) << 96) | (z << 64) | (y << 32) | x


def patch_beats(kind, edges, inside, points, rng=None):
    # Fill the ignored bits and the flags with noise when a generator is given
    extra = rng.getrandbits(71) if rng else 0
    beats = [header(kind, edges, inside, extra)]
    for point in points:
        beats.append(point_beat(point, rng.getrandbits(31) if rng else 0))
    return beats


def f32(value):
    return from_float(value)


# Control points
def quad_points(rng, origin=(0.0, 0.0), size=8.0):
    points = []
    for i in range(4):
        for j in range(4):
            x = origin[0] + size * j / 3 + rng.uniform(-0.4, 0.4)
            y = origin[1] + size * i / 3 + rng.uniform(-0.4, 0.4)
            z = rng.uniform(-6.0, 6.0)
            points.append([f32(x), f32(y), f32(z)])
    return points


TRIANGLE_WEIGHTS = [(3, 0, 0), (0, 3, 0), (0, 0, 3), (2, 1, 0), (1, 2, 0), (0, 2, 1), (0, 1, 2), (1, 0, 2),
                    (2, 0, 1), (1, 1, 1)]


def triangle_points(rng, corners=None):
    if corners is None:
        corners = [[rng.uniform(-50.0, 50.0) for _ in range(3)] for _ in range(3)]
    points = []
    for i, j, k in TRIANGLE_WEIGHTS:
        position = [(i * corners[0][c] + j * corners[1][c] + k * corners[2][c]) / 3 + rng.uniform(-2.0, 2.0)
                    for c in range(3)]
        points.append([f32(value) for value in position])
    for _ in range(6):
        normal = [rng.uniform(-1.0, 1.0) for _ in range(3)]
        points.append([f32(value) for value in normal])
    return points


def random_patch(rng, kind, low, high):
    if kind == QUAD:
        edges = [rng.randint(low, high) for _ in range(4)]
        inside = [rng.randint(low, high), rng.randint(low, high)]
        return patch_beats(QUAD, edges, inside, quad_points(rng), rng)
    edges = [rng.randint(low, high) for _ in range(3)]
    inside = [rng.randint(low, high)]
    return patch_beats(TRIANGLE, edges, inside, triangle_points(rng), rng)


# Directed cases
def case_uniform_quad(rng):
    beats = []
    for factor in (1, 2, 4, 16):
        beats += patch_beats(QUAD, [factor] * 4, [factor] * 2, quad_points(rng), rng)
    return beats, ["Quad patches at uniform factors 1, 2, 4 and 16."]


def case_uniform_triangle(rng):
    beats = []
    for factor in (1, 2, 4, 16):
        beats += patch_beats(TRIANGLE, [factor] * 3, [factor], triangle_points(rng), rng)
    return beats, ["Triangle patches at uniform factors 1, 2, 4 and 16 (inside 2 is raised to 3)."]


def case_quad_64(rng):
    beats = patch_beats(QUAD, [64] * 4, [64, 64], quad_points(rng), rng)
    return beats, ["One quad at factor 64 on every edge and inside."]


def case_triangle_64(rng):
    beats = patch_beats(TRIANGLE, [64] * 3, [64], triangle_points(rng), rng)
    return beats, ["One triangle at factor 64 on every edge and inside."]


def case_mixed(rng):
    beats = patch_beats(QUAD, [3, 7, 1, 12], [5, 9], quad_points(rng), rng)
    beats += patch_beats(TRIANGLE, [64, 1, 17], [9], triangle_points(rng), rng)
    beats += patch_beats(QUAD, [2, 5, 9, 4], [3, 2], quad_points(rng), rng)
    beats += patch_beats(TRIANGLE, [5, 2, 8], [4], triangle_points(rng), rng)
    return beats, ["Quad 3/7/1/12 inside 5 x 9, triangle 64/1/17 inside 9, quad 2/5/9/4 inside 3 x 2,",
                   "triangle 5/2/8 inside 4."]


def crack_quad_points(rng):
    # Make x run 1000, 1000, 1000, 0.1 along every row and y the same along every column
    points = quad_points(rng)
    for i in range(4):
        for j in range(4):
            points[4 * i + j][0] = f32(0.1 if j == 3 else 1000.0)
            points[4 * i + j][1] = f32(0.1 if i == 3 else 1000.0)
    return points


def crack_triangle_points(rng):
    points = triangle_points(rng)
    for p in range(10):
        points[p][0] = f32(1000.0)
    points[1][0] = f32(0.1)
    points[2][1] = f32(0.1)
    return points


def case_crack(rng):
    beats = patch_beats(QUAD, [5, 6, 7, 8], [4, 5], crack_quad_points(rng), rng)
    beats += patch_beats(TRIANGLE, [6, 7, 5], [5], crack_triangle_points(rng), rng)
    x = f32(0.1)
    return beats, [
        "Quad: every vertex with u = 0x8000 has position x = %08x, and every vertex with v = 0x8000 has" % x,
        "position y = %08x. The four corner vertices equal points 0, 3, 15 and 12 exactly." % x,
        "Triangle: the corner vertices equal b300, b030 and b003 exactly, so the vertex at (u, v) = (0x8000, 0)",
        "has x = %08x." % x,
    ]


def case_edge64_inside2(rng):
    beats = patch_beats(QUAD, [64] * 4, [2, 2], quad_points(rng), rng)
    return beats, ["Quad with edges 64 and inside 2 x 2: the single inner point joins 256 outer points, so kept",
                   "vertices age out and are sent again under new slots (see meta.hex, misses against points)."]


def case_walker_stall(rng):
    beats = patch_beats(QUAD, [64, 1, 1, 1], [64, 2], quad_points(rng), rng)
    beats += patch_beats(QUAD, [64, 1, 1, 1], [64, 2], quad_points(rng), rng)
    return beats, ["Two quads with inside 64 x 2 and edges 64, 1, 1, 1: long triangle runs that fill the triangle",
                   "queue while a partial group of misses waits."]


# Error cases
def case_errors_header(rng):
    beats = []

    # Invalid types are culled
    for kind in (0, 3, 0xFF):
        beats += patch_beats(kind, [4, 4, 4, 4], [4, 4], quad_points(rng), rng)
    beats += patch_beats(QUAD, [2, 2, 2, 2], [2, 2], quad_points(rng), rng)

    # Zero used edges are culled, an unused one is not
    beats += patch_beats(QUAD, [3, 3, 0, 3], [3, 3], quad_points(rng), rng)
    beats += patch_beats(TRIANGLE, [3, 0, 3], [3], triangle_points(rng), rng)
    beats += patch_beats(TRIANGLE, [2, 3, 4, 0], [3, 0], triangle_points(rng), rng)

    # Factors above 64 are clamped
    beats += patch_beats(QUAD, [2, 0xFF, 2, 3], [3, 3], quad_points(rng), rng)
    beats += patch_beats(QUAD, [1, 1, 1, 1], [200, 2], quad_points(rng), rng)

    # Inside factors 0 and 1
    beats += patch_beats(QUAD, [3, 3, 3, 3], [0, 1], quad_points(rng), rng)
    beats += patch_beats(TRIANGLE, [2, 2, 2], [0], triangle_points(rng), rng)
    beats += patch_beats(TRIANGLE, [1, 1, 1], [0], triangle_points(rng), rng)
    beats += patch_beats(QUAD, [1, 1, 1, 1], [1, 0], quad_points(rng), rng)
    beats += patch_beats(QUAD, [1, 1, 1, 1], [0, 3], quad_points(rng), rng)
    beats += patch_beats(TRIANGLE, [1, 1, 1, 9], [2, 7], triangle_points(rng), rng)
    return beats, [
        "Types 0, 3 and 0xFF are culled (type error), then a quad at factor 2.",
        "Quad with edge 2 = 0 and triangle with edge 1 = 0 are culled (cull error). A triangle with edge 3 = 0",
        "is kept because edge 3 is not used.",
        "Quad with edge 1 = 0xFF runs as 64 and quad with inside 200 x 2 runs as 64 x 2 (clamp error).",
        "Inside rules: quad 3/3/3/3 inside 0 x 1 runs as 2 x 2, triangle 2/2/2 inside 0 runs as 3, triangle",
        "1/1/1 inside 0 and quad 1/1/1/1 inside 1 x 0 are single cells, quad 1/1/1/1 inside 0 x 3 runs as 2 x 3,",
        "triangle 1/1/1 inside 2 (edge 3 = 9 and inside 1 = 7 ignored) runs as 3.",
        "Expected error bits: type, cull and clamp (0xe). CULLED = 5.",
    ]


def case_errors_framing(rng):
    beats = [point_beat([f32(1.0)] * 3)]
    beats += patch_beats(QUAD, [2, 3, 2, 3], [2, 3], quad_points(rng), rng)
    beats += [point_beat([f32(2.0)] * 3), point_beat([f32(3.0)] * 3)]

    # Cut a patch off after nine points, then resynchronize on the next header
    beats += patch_beats(TRIANGLE, [4, 4, 4], [4], triangle_points(rng), rng)[:10]
    beats += patch_beats(TRIANGLE, [3, 2, 4], [3], triangle_points(rng), rng)
    beats += patch_beats(QUAD, [5, 5, 5, 5], [5, 5], quad_points(rng), rng)[:4]
    beats += patch_beats(QUAD, [2, 2, 2, 2], [2, 2], quad_points(rng), rng)
    return beats, [
        "A point before the first header and two points between patches are dropped (framing error).",
        "A triangle header followed by 9 points, then a new header: the partial patch is dropped (framing).",
        "A quad header followed by 3 points, then a new header: dropped (framing).",
        "Output: quad 2/3/2/3 inside 2 x 3, triangle 3/2/4 inside 3, quad at factor 2. PATCHES = 5 (the two",
        "cut-off headers count), error bits = framing (0x1).",
    ]


def case_culled_70(rng):
    beats = []
    for n in range(70):
        if n % 2:
            beats += patch_beats(rng.choice([0, 3, 4, 0x80]), [2, 2, 2, 2], [2, 2], quad_points(rng), rng)
        else:
            beats += patch_beats(QUAD, [2, 0, 2, 2], [2, 2], quad_points(rng), rng)
    beats += patch_beats(QUAD, [3, 3, 3, 3], [3, 3], quad_points(rng), rng)
    return beats, ["70 culled patches (more than the 64 slots) then a quad at factor 3, which must run normally.",
                   "CULLED = 70, error bits = type and cull (0x6)."]


# Random and workload
def case_random(rng):
    beats = []
    for _ in range(40):
        beats += random_patch(rng, rng.choice([QUAD, TRIANGLE]), 1, 8)
    return beats, ["40 patches of both types with every factor drawn from 1 to 8."]


def level_of_detail(x, y):
    # Smooth factor field: finer toward one corner of the screen
    return 7.0 + 18.0 * math.exp(-((x - 0.15) ** 2 + (y - 0.2) ** 2) / 0.25)


def edge_factor(a, b):
    return max(8, min(24, round((level_of_detail(*a) + level_of_detail(*b)) / 2)))


def case_workload(rng):
    beats = []

    # Bicubic phase: 2 x 3 patches on one 7 x 10 control net
    net = [[[f32(j * 8.0 / 3 + rng.uniform(-0.3, 0.3)), f32(i * 8.0 / 3 + rng.uniform(-0.3, 0.3)),
             f32(rng.uniform(-5.0, 5.0))] for j in range(10)] for i in range(7)]
    for row in range(2):
        for column in range(3):
            corners = [(column / 3, row / 2), ((column + 1) / 3, row / 2), ((column + 1) / 3, (row + 1) / 2),
                       (column / 3, (row + 1) / 2)]
            edges = [edge_factor(corners[0], corners[1]), edge_factor(corners[1], corners[2]),
                     edge_factor(corners[3], corners[2]), edge_factor(corners[0], corners[3])]
            inside = [max(edges[0], edges[2]), max(edges[1], edges[3])]
            points = [net[3 * row + i][3 * column + j] for i in range(4) for j in range(4)]
            beats += patch_beats(QUAD, edges, inside, points, rng)

    # Triangle phase: a fan of 8 triangles around one centre
    centre = (0.5, 0.5)
    ring = [(0.5 + 0.45 * math.cos(2 * math.pi * k / 8), 0.5 + 0.45 * math.sin(2 * math.pi * k / 8))
            for k in range(8)]
    for k in range(8):
        a, b = ring[k], ring[(k + 1) % 8]
        edges = [edge_factor(centre, a), edge_factor(a, b), edge_factor(centre, b)]
        corners = [[40 * p[0], 40 * p[1], rng.uniform(-3.0, 3.0)] for p in (centre, a, b)]
        beats += patch_beats(TRIANGLE, edges, [max(edges)], triangle_points(rng, corners), rng)
    return beats, ["Sustained workload: 6 bicubic patches (a 2 x 3 grid on one control net, neighbours share edge",
                   "factors, so shared edge vertices are bit-identical), then 8 cubic triangles. Edge factors 8 to",
                   "24, inside factor = largest edge across it."]


def case_wide_factors(rng):
    # Every factor from 23 to 63 on some edge, against a single inner point so that the run stays short
    beats = []
    for first in range(23, 63, 4):
        beats += patch_beats(QUAD, [first, first + 1, first + 2, first + 3], [2, 2], quad_points(rng), rng)
    beats += patch_beats(TRIANGLE, [63, 41, 29], [3], triangle_points(rng), rng)
    return beats, ["Quads with edge factors 23 to 62, four to a patch, inside 2 x 2, then a triangle 63/41/29",
                   "inside 3: every step count the coordinate divider knows is used once."]


def special_quad_points(rng, values):
    points = quad_points(rng)
    for p, value in values.items():
        points[p] = [value, value, value]
    return points


def case_special_values(rng):
    infinity = 0x7F800000
    nan = 0x7FC00001
    huge = f32(3.0e38)
    tiny = 0x00000400
    beats = patch_beats(QUAD, [3, 3, 3, 3], [3, 3], special_quad_points(rng, {5: infinity}), rng)
    beats += patch_beats(QUAD, [2, 2, 2, 2], [2, 2], special_quad_points(rng, {0: 0xFF800000, 10: nan}), rng)
    beats += patch_beats(QUAD, [3, 2, 3, 2], [2, 2], special_quad_points(rng, {0: huge, 3: huge ^ 0x80000000,
                                                                                  6: tiny}), rng)
    points = triangle_points(rng)
    points[9] = [infinity, infinity ^ 0x80000000, nan]
    points[12] = [huge, huge, tiny]
    beats += patch_beats(TRIANGLE, [2, 3, 2], [3], points, rng)
    return beats, ["Infinite, NaN, huge (3e38) and subnormal control points in quads and a triangle: the lanes",
                   "give infinities, the one NaN 7fc00000, overflow to infinity and subnormals read as zero."]


# Shared edges under the exceptions of the shared-edge rule. A rule word names two patches of the case by
# their order among the patches with output, an edge of each, and what the specification says about the
# pair (Patch evaluator specification, Shared edges and Arithmetic).
RULE_CORNERS = 0
RULE_NAN = 1
RULE_COUNTED = 2

# Release 1.0 matches a shared edge only where the neighbour runs it the same way (review case C3)
REVERSED_EDGES_MATCH = False

EDGE_POINTS = {QUAD: [(0, 1, 2, 3), (3, 7, 11, 15), (12, 13, 14, 15), (0, 4, 8, 12)],
               TRIANGLE: [(0, 3, 4, 1), (1, 5, 6, 2), (0, 8, 7, 2)]}
INFINITY = 0x7F800000
SIGN_BIT = 0x80000000

# Edge rules, by case, filled in by the builders that have them
EDGE_RULES = {}


def finite_value(rng):
    # Magnitudes of 2^-6 to 2^13 keep every difference of two points finite
    return f32(rng.choice((-1.0, 1.0)) * rng.uniform(1.0, 2.0) * 2.0 ** rng.randint(-6, 12))


def finite_points(rng):
    return [[finite_value(rng) for _ in range(3)] for _ in range(16)]


class EdgeRuleCase:
    """Patches of one case and the rules of the edges that they share."""

    def __init__(self, rng):
        self.rng = rng
        self.beats = []
        self.patches = 0
        self.rules = []

    def add(self, kind, edges, inside, points):
        self.beats += patch_beats(kind, edges, inside, points, self.rng)
        self.patches += 1
        return self.patches - 1

    def rule(self, first, first_edge, second, second_edge, reverse, rule):
        self.rules.append(first | (first_edge << 12) | (reverse << 14) | (second << 16) | (second_edge << 28)
                          | (rule << 30))

    def neighbour(self, first, first_kind, first_points, first_edge, kind, factor, reverse, rule, edge=None):
        """A patch that holds an edge of the first patch, with small factors elsewhere."""
        if edge is None:
            edge = self.rng.randrange(4 if kind == QUAD else 3)
        points = finite_points(self.rng)
        values = [first_points[number] for number in EDGE_POINTS[first_kind][first_edge]]
        if reverse:
            values.reverse()
        for number, value in zip(EDGE_POINTS[kind][edge], values):
            points[number] = list(value)
        edges = [self.rng.randint(1, 3) for _ in range(4 if kind == QUAD else 3)]
        edges[edge] = factor
        inside = [self.rng.randint(1, 3) for _ in range(2 if kind == QUAD else 1)]
        second = self.add(kind, edges, inside, points)
        self.rule(first, first_edge, second, edge, reverse, rule)


def edge_positions(patch, edge, vertices):
    """Positions of a patch's vertices on one of its edges, by step along the edge."""
    factor = patch.edges[edge]
    found = {}
    for vertex in vertices:
        u, v = vertex.u, vertex.v
        if patch.patch_type == "quad":
            on_edge = (v == 0, u == 0x8000, v == 0x8000, u == 0)[edge]
            t = v if edge in (1, 3) else u
        else:
            on_edge = (v == 0, u + v == 0x8000, u == 0)[edge]
            t = u if edge == 0 else v
        if on_edge:
            found[(t * factor + 0x4000) >> 15] = vertex.position
    return factor, found


def same_coordinate(first, second):
    # Zeros of either sign count as equal, another exception of the shared-edge rule
    return first == second or (first | second) & 0x7FFFFFFF == 0


def rule_outcome(result, rules):
    """For each rule: pairs, points compared, differing corners, differing inner points, coordinates that
    differ with 7fc00000 on neither side, and pairs with any difference."""
    by_patch = {}
    for vertex in result.vertices:
        by_patch.setdefault(vertex.patch.ordinal, []).append(vertex)
    counts = {}
    for word in rules:
        first, second, rule = word & 0xFFF, (word >> 16) & 0xFFF, word >> 30
        factor, first_found = edge_positions(result.patches[first], (word >> 12) & 3, by_patch[first])
        _, second_found = edge_positions(result.patches[second], (word >> 28) & 3, by_patch[second])
        count = counts.setdefault(rule, [0] * 6)
        count[0] += 1
        differs = False
        for step in range(factor + 1):
            a = first_found[step]
            b = second_found[factor - step if word >> 14 & 1 else step]
            count[1] += 1
            wrong = [(x, y) for x, y in zip(a, b) if not same_coordinate(x, y)]
            if not wrong:
                continue
            differs = True
            count[2 if step in (0, factor) else 3] += 1
            count[4] += sum(1 for x, y in wrong if CANONICAL_NAN not in (x, y))
        count[5] += differs
    return counts


def outcome_notes(result, rules):
    def non_finite(fields):
        return any(field & 0x7F800000 == 0x7F800000 for field in fields)

    positions = sum(1 for vertex in result.vertices if non_finite(vertex.position))
    normals = sum(1 for vertex in result.vertices if non_finite(vertex.normal))
    notes = ["The model gives %d of %d vertices a position, and %d a normal, with an infinite or NaN field."
             % (positions, len(result.vertices), normals), "By rule of edge_rules.hex:"]
    for rule, (pairs, points, corners, inner, plain, differing) in sorted(rule_outcome(result, rules).items()):
        notes.append("- rule %d: %d pairs, %d points, %d corners and %d inner points differ (%d pairs)," % (
            rule, pairs, points, corners, inner, differing))
        notes.append("  %d coordinates differ with 7fc00000 on neither side." % plain)
    return notes


def case_quad_triangle(rng):
    # One quad per factor with a triangle on each of its edges, on each triangle edge and in both directions
    case = EdgeRuleCase(rng)
    for factor in (1, 3, 8):
        points = finite_points(rng)
        first = case.add(QUAD, [factor] * 4, [rng.randint(1, 3), rng.randint(1, 3)], points)
        for quad_edge in range(4):
            for triangle_edge in range(3):
                for reverse in (0, 1):
                    case.neighbour(first, QUAD, points, quad_edge, TRIANGLE, factor, reverse, RULE_CORNERS,
                                   triangle_edge)

    # Factor 64 on two edges of a quad, against triangles
    points = finite_points(rng)
    first = case.add(QUAD, [64, 2, 64, 1], [2, 2], points)
    for quad_edge in (0, 2):
        for reverse in (0, 1):
            case.neighbour(first, QUAD, points, quad_edge, TRIANGLE, 64, reverse, RULE_CORNERS)
    EDGE_RULES["quad_triangle"] = case.rules
    return case.beats, [
        "Quads and cubic triangles that share an edge, which holds the same four control points in both patches",
        "in the same or the opposite order. At edge factors 1, 3 and 8 a quad has a triangle neighbour for every",
        "pairing of a quad edge with a triangle edge, in both directions, and at factor 64 a quad has four.",
        "The two patch types use different operations, so the shared-edge rule does not cover the inner points",
        "of such an edge (Patch evaluator specification, Shared edges). Its ends are corner control points of",
        "both patches (Interpolation: a lerp returns a exactly at t = 0 and b at t = 1; Cubic triangles: exact",
        "at the three corners), so the testbench requires equal corners (rule 0 of edge_rules.hex) and counts",
        "the inner points that differ.",
    ]


def put_value(points, number, field, value):
    # One field of a point, or all three
    if field is None:
        points[number] = [value, value, value]
    else:
        points[number][field] = value


def non_finite_pair(case, kind, edge, factor, values, note, notes):
    """A patch with special values and two neighbours that hold one of its edges, one in each direction."""
    points = finite_points(case.rng)
    for number, field, value in values:
        put_value(points, number, field, value)
    count = 4 if kind == QUAD else 3
    edges = [case.rng.randint(2, 4) for _ in range(count)]
    edges[edge] = factor
    inside = [case.rng.randint(2, 3) for _ in range(2 if kind == QUAD else 1)]
    first = case.add(kind, edges, inside, points)
    for reverse in (0, 1):
        rule = RULE_NAN if REVERSED_EDGES_MATCH or not reverse else RULE_COUNTED
        case.neighbour(first, kind, points, edge, kind, factor, reverse, rule)
    notes.append("Patches %d to %d: %s" % (first, first + 2, note))


def case_nonfinite_edges(rng):
    nan = 0x7FC00001
    negative_nan = 0xFFFFFFFF
    case = EdgeRuleCase(rng)
    notes = ["Control points that are infinite or NaN, or whose differences overflow, in patches that share an edge",
             "with a finite neighbour, which holds the edge once in the same and once in the opposite order. Such",
             "points are among the cases that the shared-edge rule does not cover, because infinity times a weight",
             "of zero gives NaN at one end (Patch evaluator specification, Shared edges), and every NaN result is",
             "7fc00000 (same, Arithmetic). Rule 1 of edge_rules.hex lets a position coordinate of the two patches",
             "differ only where one of them gives 7fc00000."]
    if not REVERSED_EDGES_MATCH:
        notes += ["Release 1.0 does not match an edge that the neighbour runs the other way (Design review, case C3),",
                  "so its reversed pairs are only counted (rule 2)."]

    # Quads
    non_finite_pair(case, QUAD, 0, 4, [(5, None, INFINITY)], "quad with +inf in P[1][1], edge 0 shared.", notes)
    non_finite_pair(case, QUAD, 1, 5, [(10, 0, nan), (9, 2, negative_nan)],
                    "quad with NaN x in P[2][2] and negative NaN z in P[2][1], edge 1 shared.", notes)
    non_finite_pair(case, QUAD, 1, 4, [(3, 0, INFINITY | SIGN_BIT)], "quad with -inf x in corner P[0][3] of the "
                    "shared edge 1.", notes)
    non_finite_pair(case, QUAD, 2, 3, [(13, 1, nan)], "quad with NaN y in P[3][1] on the shared edge 2.", notes)
    rows = [(j, 0, f32(-2.0e38)) for j in range(4)] + [(4 + j, 0, f32(2.0e38)) for j in range(4)]
    non_finite_pair(case, QUAD, 0, 4, rows, "quad whose rows 0 and 1 hold x = -2e38 and +2e38, edge 0 shared: the "
                    "column differences overflow (Design review, case 18).", notes)
    along = [(number, 0, f32(value)) for number, value in zip((0, 4, 8, 12), (-3.0e38, 3.0e38, -3.0e38, 3.0e38))]
    non_finite_pair(case, QUAD, 3, 6, along, "quad with x = -3e38, +3e38, -3e38, +3e38 along the shared edge 3, "
                    "whose differences overflow.", notes)
    huge = [(number, None, f32(3.0e38)) for number in (5, 6)] + [(number, None, f32(-3.0e38)) for number in (9, 10)]
    non_finite_pair(case, QUAD, 2, 4, huge, "quad with +3e38 in P[1][1] and P[1][2] and -3e38 in P[2][1] and "
                    "P[2][2], edge 2 shared: the tangents and normals overflow.", notes)

    # Triangles
    non_finite_pair(case, TRIANGLE, 0, 4, [(9, None, INFINITY)], "triangle with +inf in b111, edge 0 shared.", notes)
    non_finite_pair(case, TRIANGLE, 0, 5, [(2, 1, nan)], "triangle with NaN y in corner b003, off the shared "
                    "edge 0.", notes)
    non_finite_pair(case, TRIANGLE, 1, 4, [(5, 2, INFINITY | SIGN_BIT)], "triangle with -inf z in b021 on the "
                    "shared edge 1.", notes)
    non_finite_pair(case, TRIANGLE, 2, 3, [(0, 0, negative_nan)], "triangle with negative NaN x in corner b300 "
                    "of the shared edge 2.", notes)
    non_finite_pair(case, TRIANGLE, 0, 6, [(0, 0, f32(-3.0e38)), (3, 0, f32(3.0e38)), (4, 0, f32(-3.0e38)),
                                           (1, 0, f32(3.0e38))], "triangle with x = -3e38, +3e38, -3e38, +3e38 "
                    "along the shared edge 0.", notes)
    non_finite_pair(case, TRIANGLE, 1, 4, [(10, None, INFINITY), (13, 1, nan), (15, None, f32(3.0e38))],
                    "triangle with +inf in n200, NaN y in n110 and 3e38 in n101, edge 1 shared: normals only.",
                    notes)
    notes.append("edge_rules.hex lists %d pairs." % len(case.rules))
    EDGE_RULES["nonfinite_edges"] = case.rules
    return case.beats, notes


CASE_BUILDERS = [
    ("uniform_quad", case_uniform_quad),
    ("uniform_triangle", case_uniform_triangle),
    ("quad_64", case_quad_64),
    ("triangle_64", case_triangle_64),
    ("mixed", case_mixed),
    ("crack", case_crack),
    ("edge64_inside2", case_edge64_inside2),
    ("walker_stall", case_walker_stall),
    ("errors_header", case_errors_header),
    ("errors_framing", case_errors_framing),
    ("culled_70", case_culled_70),
    ("random", case_random),
    ("workload", case_workload),
    ("wide_factors", case_wide_factors),
    ("special_values", case_special_values),
    ("quad_triangle", case_quad_triangle),
    ("nonfinite_edges", case_nonfinite_edges),
]

TOP_LINE = "// generated by model/gen_cases.py\n"


def write_lines(path, lines, comment=None):
    with open(path, "w") as out:
        out.write(TOP_LINE)
        if comment:
            out.write("// %s\n" % comment)
        for line in lines:
            out.write(line + "\n")


def write_case(name, beats, notes):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    result = run(beats)
    quad_vertices = result.vertex_count("quad")
    triangle_vertices = result.vertex_count("tri")
    write_lines(os.path.join(folder, "beats.hex"), ["%032x" % beat for beat in beats])
    write_lines(os.path.join(folder, "vertices.hex"), ["%058x" % vertex.word() for vertex in result.vertices])
    write_lines(os.path.join(folder, "triangles.hex"), ["%06x" % triangle.word() for triangle in result.triangles])
    meta = [len(beats), len(result.vertices), len(result.triangles), quad_vertices, triangle_vertices,
            result.hits, result.misses, result.culled, result.errors, result.accepted]
    write_lines(os.path.join(folder, "meta.hex"), ["%08x" % value for value in meta],
                "beats vertices triangles bicubic_vertices triangle_vertices hits misses culled errors patches")
    if name in EDGE_RULES:
        write_lines(os.path.join(folder, "edge_rules.hex"), ["%08x" % word for word in EDGE_RULES[name]],
                    "first patch 11:0, its edge 13:12, reversed 14, second patch 27:16, its edge 29:28, rule 31:30")
        notes = notes + outcome_notes(result, EDGE_RULES[name])
    with open(os.path.join(folder, "checks.txt"), "w") as out:
        out.write("\n".join(notes) + "\n")
    print("%-18s beats %5d  vertices %5d  triangles %5d  hits %5d  culled %3d  errors 0x%x"
          % (name, len(beats), len(result.vertices), len(result.triangles), result.hits, result.culled,
             result.errors))
    return result


# Per-factor table
def walk_counts(patch_type, e, i):
    e, i = normalize(patch_type, e, i)
    cache = VertexCache()
    cache.start_patch()
    points = set()
    triangles = 0
    for step in walk(patch_type, e, i):
        corners = [step[1]] if step[0] == "pre" else step[1]
        for index, _, _ in corners:
            points.add(index)
            cache.lookup(0, index)
        triangles += step[0] == "tri"
    return len(points), triangles, cache.misses, cache.hits


def write_factor_table():
    rows = ["type,factor,domain_points,vertices,triangles,misses,hits,repeats,groups"]
    for patch_type, edges in (("quad", 4), ("tri", 3)):
        for factor in range(1, 65):
            points, triangles, misses, hits = walk_counts(patch_type, [factor] * edges + [0] * (4 - edges),
                                                          [factor, factor if patch_type == "quad" else 0])
            groups = (misses + LANES - 1) // LANES
            rows.append("%s,%d,%d,%d,%d,%d,%d,%d,%d" % (patch_type, factor, points, misses, triangles, misses,
                                                        hits, misses - points, groups))
    with open(os.path.join(CASES, "factor_table.csv"), "w") as out:
        out.write("\n".join(rows) + "\n")
    print("wrote factor_table.csv (%d rows)" % (len(rows) - 1))


def main():
    selected = set(sys.argv[1:])
    for name, builder in CASE_BUILDERS:
        if selected and name not in selected:
            continue
        beats, notes = builder(random.Random(zlib.crc32(name.encode())))
        write_case(name, beats, notes)
    if not selected or "factor_table" in selected:
        write_factor_table()


if __name__ == "__main__":
    main()
