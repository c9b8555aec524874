# Domain walker tests

import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.walker import Domain, counts, normalize, walk  # noqa: E402


def exact_points(patch_type, e, i, scale):
    """Domain points as integer coordinates on a grid of `scale` per unit, keyed by index."""
    domain = Domain(patch_type, e, i)
    if domain.quad:
        corners = [(0, 0), (scale, 0), (scale, scale), (0, scale)]
    else:
        corners = [(0, 0), (scale, 0), (0, scale)]
    points = {}
    for index in domain.points():
        kind, k, a = index >> 12, (index >> 6) & 3, index & 63
        if kind == 2:
            points[index] = corners[a]
        elif kind == 1:
            t = a * scale // e[k]
            if domain.quad:
                points[index] = [(t, 0), (scale, t), (t, scale), (0, t)][k]
            else:
                points[index] = [(t, 0), (scale - t, t), (0, t)][k]
        else:
            r, c = index >> 6, index & 63
            points[index] = ((c + 1) * scale // domain.iu, (r + 1) * scale // domain.iv)
    return points


def boundary(patch_type, e):
    """Directed boundary segments, counter-clockwise, as pairs of indices."""
    domain = Domain(patch_type, e, [3, 3])
    segments = set()
    for k in range(4 if domain.quad else 3):
        forward = k < 2
        for a in range(e[k]):
            p, q = domain.edge(k, a)[0], domain.edge(k, a + 1)[0]
            segments.add((p, q) if forward else (q, p))
    return segments


def expected_triangles(patch_type, e, i):
    if patch_type == "quad":
        if i[0] == 1:
            return 2
        iu, iv = i
        return sum(e) + 2 * (iu - 2) + 2 * (iv - 2) + 2 * (iu - 2) * (iv - 2)
    if i[0] == 1:
        return 1
    n = i[0] - 3
    return sum(e[:3]) + 3 * n + n * n


def check_walk(patch_type, e, i, steps):
    """Raise AssertionError on the first rule the walk breaks."""
    domain = Domain(patch_type, e, i)
    points = domain.points()
    quad = patch_type == "quad"
    used_edges = 4 if quad else 3
    if quad:
        inner_count = (domain.iu - 1) * (domain.iv - 1) if i[0] > 1 else 0
    else:
        n = domain.iu - 3
        inner_count = (n + 1) * (n + 2) // 2 if i[0] > 1 else 0
    assert len(points) == sum(e[:used_edges]) + inner_count, "domain indices collide"

    # Pre-lookups first, edge 0 in order
    pre = [step[1] for step in steps if step[0] == "pre"]
    triangles = [step[1] for step in steps if step[0] == "tri"]
    assert all(step[0] == "pre" for step in steps[:len(pre)]), "pre-lookup after a triangle"
    single = i[0] == 1
    wanted_pre = [] if single else [domain.edge(0, a) for a in range(e[0] + 1)]
    assert pre == wanted_pre, "pre-lookups are not edge 0 in order"
    assert len(triangles) == expected_triangles(patch_type, e, i), \
        "%d triangles, expected %d" % (len(triangles), expected_triangles(patch_type, e, i))

    # Every vertex is a domain point with its own coordinates
    seen = set()
    for corners in triangles:
        assert len(corners) == 3, "triangle without three corners"
        for point in corners:
            assert points.get(point[0]) == point, "vertex %s is not a domain point" % (point,)
            assert 0 <= point[0] < 1 << 14 and 0 <= point[1] <= 0x8000 and 0 <= point[2] <= 0x8000
            seen.add(point[0])
    assert seen == set(points), "%d domain points never used" % len(set(points) - seen)

    # Exact geometry on a common grid
    scale = math.lcm(*e[:used_edges], *i[:2 if quad else 1])
    exact = exact_points(patch_type, e, i, scale)
    total = 0
    directed = {}
    for number, corners in enumerate(triangles):
        (x0, y0), (x1, y1), (x2, y2) = [exact[point[0]] for point in corners]
        area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
        assert area > 0, "triangle %d is not counter-clockwise: %s" % (number, corners)
        total += area
        for k in range(3):
            edge = (corners[k][0], corners[(k + 1) % 3][0])
            directed[edge] = directed.get(edge, 0) + 1
    assert total == scale * scale * (2 if quad else 1), "triangles do not add up to the domain"

    # Interior edges twice in opposite directions, boundary edges once
    outline = boundary(patch_type, e)
    for (p, q), times in directed.items():
        assert times == 1, "edge %x-%x used %d times in one direction" % (p, q, times)
        if (q, p) not in directed:
            assert (p, q) in outline, "open edge %x-%x inside the domain" % (p, q)
        else:
            assert (p, q) not in outline, "boundary edge %x-%x used twice" % (p, q)
    for segment in outline:
        assert segment in directed, "boundary segment %x-%x missing" % segment


def factor_sets():
    """Uniform factors 1..64, then mixed ones, both domains."""
    sets = []
    for k in range(1, 65):
        sets.append(("quad", [k] * 4, [k, k]))
        sets.append(("tri", [k, k, k, 0], [k, 0]))
    generator = random.Random(7)
    for _ in range(400):
        patch_type = generator.choice(["quad", "tri"])
        pick = lambda: generator.choice([1, 2, 3, 63, 64, generator.randint(1, 64)])
        sets.append((patch_type, [pick() for _ in range(4)], [generator.randint(0, 64) for _ in range(2)]))
    for patch_type in ("quad", "tri"):
        sets.append((patch_type, [64, 1, 1, 1], [64, 2]))
        sets.append((patch_type, [1, 64, 1, 64], [1, 64]))
        sets.append((patch_type, [1, 1, 1, 1], [2, 1]))
        sets.append((patch_type, [1, 1, 1, 1], [0, 0]))
        sets.append((patch_type, [2, 1, 1, 1], [1, 1]))
        sets.append((patch_type, [64, 64, 64, 64], [2, 2]))
        sets.append((patch_type, [33, 64, 64, 64], [2, 2]))
    return [(t, *normalize(t, e, i)) for t, e, i in sets]


class WalkerTest(unittest.TestCase):
    def test_factor_sets(self):
        sets = factor_sets()
        lookups = 0
        for number, (patch_type, e, i) in enumerate(sets):
            steps = walk(patch_type, e, i)
            with self.subTest(patch_type=patch_type, e=e, i=i):
                check_walk(patch_type, e, i, steps)
            lookups += counts(steps)[0]
            if number % 100 == 99:
                print("  %d of %d factor sets checked" % (number + 1, len(sets)), flush=True)
        print("  %d factor sets, %d lookups" % (len(sets), lookups), flush=True)

    def test_counts(self):
        wanted = {("quad", 1): (6, 2), ("quad", 8): (393, 128), ("quad", 64): (24641, 8192),
                  ("tri", 1): (3, 1), ("tri", 8): (201, 64), ("tri", 64): (12353, 4096)}
        for (patch_type, k), result in wanted.items():
            e, i = normalize(patch_type, [k] * 4, [k, k])
            self.assertEqual(counts(walk(patch_type, e, i)), result)

    def test_normalize(self):
        self.assertEqual(normalize("quad", [1, 1, 1, 1], [0, 0]), ([1, 1, 1, 1], [1, 1]))
        self.assertEqual(normalize("quad", [1, 1, 1, 1], [0, 2]), ([1, 1, 1, 1], [2, 2]))
        self.assertEqual(normalize("quad", [5, 1, 1, 1], [1, 1]), ([5, 1, 1, 1], [2, 2]))
        self.assertEqual(normalize("tri", [1, 1, 1, 9], [1, 9]), ([1, 1, 1, 0], [1, 0]))
        self.assertEqual(normalize("tri", [1, 2, 1, 0], [0, 0]), ([1, 2, 1, 0], [3, 0]))
        self.assertEqual(normalize("tri", [4, 4, 4, 0], [4, 0]), ([4, 4, 4, 0], [4, 0]))
        with self.assertRaises(ValueError):
            normalize("quad", [1, 0, 1, 1], [1, 1])
        with self.assertRaises(ValueError):
            walk("quad", [4, 4, 4, 4], [1, 4])

    def test_zipper_tie(self):
        # Left piece 0 takes two triangles, then the bottom strip (e0 = 2, iu = 4) starts
        # at (a, b) = (0, 0) the compare is 1 * 4 < 2 * 2, a tie
        steps = [step for step in walk("quad", [2, 2, 2, 2], [4, 2]) if step[0] == "tri"]
        bottom = steps[2]
        self.assertEqual([point[0] for point in bottom[1]], [0x2000, 0x0001, 0x0000])

    def test_checker_rejects_broken_walks(self):
        e, i = normalize("quad", [5, 7, 3, 9], [6, 4])
        steps = walk("quad", e, i)
        first = next(n for n, step in enumerate(steps) if step[0] == "tri")
        broken = {
            "flipped": steps[:first] + [("tri", steps[first][1][::-1])] + steps[first + 1:],
            "dropped": steps[:first] + steps[first + 1:],
            "doubled": steps[:first] + [steps[first]] + steps[first:],
            "replaced": steps[:first] + [steps[first + 1]] + steps[first + 1:],
            "pre out of order": [steps[1], steps[0]] + steps[2:],
        }
        for name, walked in broken.items():
            with self.assertRaises(AssertionError, msg=name) as caught:
                check_walk("quad", e, i, walked)
            print("  %s walk rejected: %s" % (name, caught.exception), flush=True)


if __name__ == "__main__":
    unittest.main(verbosity=2)
