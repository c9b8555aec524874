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
from model.fp32 import from_float  # noqa: E402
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
