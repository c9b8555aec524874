# Stream model checks
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model.fp32 import from_float  # noqa: E402
from model.gen_cases import (QUAD, TRIANGLE, case_crack, case_workload, patch_beats,  # noqa: E402
                             quad_points, triangle_points)
from model.pe_model import ERROR_CLAMP, ERROR_CULL, ERROR_FRAMING, ERROR_TYPE, run  # noqa: E402
from model.walker import Domain  # noqa: E402

ONE = 0x8000
failures = []


def report(name, problems):
    if problems:
        failures.append(name)
        print(f"FAIL {name}: {len(problems)} problems, first: {problems[0]}")
    else:
        print(f"pass {name}")


def exactly_once(result):
    """Return the problems of a stream in which some domain point is not sent exactly once."""
    problems = []
    for patch in result.patches:
        expected = Domain(patch.patch_type, patch.edges, patch.inside).points()
        sent = {}
        for vertex in result.vertices:
            if vertex.patch is patch:
                sent.setdefault(vertex.index, []).append(vertex.seq)
        for index in expected:
            if len(sent.get(index, [])) != 1:
                problems.append(f"patch {patch.ordinal} index {index:04x} sent {len(sent.get(index, []))} times")
        for index in sent:
            if index not in expected:
                problems.append(f"patch {patch.ordinal} index {index:04x} is not a domain point")
    return problems


def triangle_window(result):
    problems = []
    for number, triangle in enumerate(result.triangles):
        if max(triangle.seqs) - min(triangle.seqs) > 126:
            problems.append(f"triangle {number} spans {triangle.seqs}")
    return problems


def corners_exact(result):
    # Corner vertices must equal the corner control points
    problems = []
    for vertex in result.vertices:
        points = vertex.patch.points
        if vertex.patch.patch_type == "quad":
            corner = {(0, 0): 0, (ONE, 0): 3, (ONE, ONE): 15, (0, ONE): 12}.get((vertex.u, vertex.v))
        else:
            corner = {(0, 0): 0, (ONE, 0): 1, (0, ONE): 2}.get((vertex.u, vertex.v))
        if corner is not None and vertex.position != points[corner]:
            problems.append(f"seq {vertex.seq} at ({vertex.u:04x}, {vertex.v:04x}) differs from point {corner}")
    return problems


# Exactly once at factor 64
for patch_type, beats in (
        ("quad", patch_beats(QUAD, [64] * 4, [64, 64], quad_points(random.Random(1)))),
        ("tri", patch_beats(TRIANGLE, [64] * 3, [64], triangle_points(random.Random(2))))):
    result = run(beats)
    report(f"exactly once, {patch_type} at factor 64 ({len(result.vertices)} vertices)", exactly_once(result))
    report(f"triangle window, {patch_type} at factor 64", triangle_window(result))
    report(f"corners exact, {patch_type} at factor 64", corners_exact(result))

# Check the checker on a stream with one vertex sent twice
result = run(patch_beats(QUAD, [2] * 4, [2, 2], quad_points(random.Random(3))))
clean = exactly_once(result)
result.vertices.append(result.vertices[4])
broken = exactly_once(result)
report("exactly-once checker on a clean factor-2 stream", clean)
if broken:
    print(f"pass exactly-once checker rejects a duplicate ({broken[0]})")
else:
    failures.append("exactly-once checker missed a duplicate")
    print("FAIL exactly-once checker missed a duplicate")

# Crack probe
beats, _ = case_crack(random.Random(4))
result = run(beats)
tenth = from_float(0.1)
problems = corners_exact(result)
for vertex in result.vertices:
    if vertex.patch.patch_type == "quad":
        if vertex.u == ONE and vertex.position[0] != tenth:
            problems.append(f"seq {vertex.seq} on u = 1 has x {vertex.position[0]:08x}")
        if vertex.v == ONE and vertex.position[1] != tenth:
            problems.append(f"seq {vertex.seq} on v = 1 has y {vertex.position[1]:08x}")
probed = sum(1 for vertex in result.vertices if vertex.patch.patch_type == "quad" and ONE in (vertex.u, vertex.v))
report(f"crack probe ({probed} edge vertices at u or v = 1)", problems)

# Shared edges of neighbouring workload patches
beats, _ = case_workload(random.Random(5))
result = run(beats)
quads = [patch for patch in result.patches if patch.patch_type == "quad"]
problems = []
checked = 0
for left, right in ((quads[0], quads[1]), (quads[1], quads[2]), (quads[3], quads[4]), (quads[4], quads[5])):
    left_edge = {v.v: v.position for v in result.vertices if v.patch is left and v.u == ONE}
    right_edge = {v.v: v.position for v in result.vertices if v.patch is right and v.u == 0}
    if set(left_edge) != set(right_edge):
        problems.append(f"patches {left.ordinal} and {right.ordinal} have different edge points")
    for v, position in left_edge.items():
        checked += 1
        if right_edge.get(v) != position:
            problems.append(f"patches {left.ordinal}/{right.ordinal} differ at v = {v:04x}")
report(f"shared edges bit-identical ({checked} vertices)", problems)
report("triangle window, workload", triangle_window(result))

# Header rules
beats = []
beats += patch_beats(3, [4] * 4, [4, 4], quad_points(random.Random(6)))
beats += patch_beats(QUAD, [3, 0, 3, 3], [3, 3], quad_points(random.Random(6)))
beats += patch_beats(TRIANGLE, [2, 3, 4, 0], [0, 9], triangle_points(random.Random(6)))
beats += patch_beats(QUAD, [1, 1, 1, 1], [0, 1], quad_points(random.Random(6)))
beats += patch_beats(QUAD, [1, 70, 1, 1], [1, 0], quad_points(random.Random(6)))
beats += patch_beats(TRIANGLE, [1, 1, 1], [1], triangle_points(random.Random(6)))[:5]
beats += patch_beats(TRIANGLE, [1, 1, 2], [2], triangle_points(random.Random(6)))
beats.insert(0, beats[5])
result = run(beats)
got = [(p.patch_type, p.edges, p.inside) for p in result.patches]
want = [("tri", [2, 3, 4, 0], [3, 0]), ("quad", [1, 1, 1, 1], [1, 1]), ("quad", [1, 64, 1, 1], [2, 2]),
        ("tri", [1, 1, 1, 0], [1, 0]), ("tri", [1, 1, 2, 0], [3, 0])]
problems = [] if got == want else [f"patches {got}"]
errors = ERROR_FRAMING | ERROR_TYPE | ERROR_CULL | ERROR_CLAMP
if (result.culled, result.errors, result.framing) != (2, errors, 2):
    problems.append(f"culled {result.culled} errors {result.errors:x} framing events {result.framing}")
if [t.word() >> 21 for t in result.triangles if t.patch is result.patches[1]] != [1, 2]:
    problems.append("single-cell quad first/last bits")
report("header decode and framing", problems)

if failures:
    print(f"FAILED: {len(failures)} checks: {', '.join(failures)}")
    sys.exit(1)
print("PASS")
