# Second domain walk, for cross-checking the walker model
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

ONE = 0x8000


def f(a, n):
    return a * ONE // n


def corner(k):
    return (2 << 12) | k


def zipper(m, n, d):
    a = b = 0
    while (a, b) != (m, n):
        if a == m:
            yield "inner", a, b
            b += 1
        elif b == n:
            yield "outer", a, b
            a += 1
        elif (a + 1) * d < (b + 2) * m:
            yield "outer", a, b
            a += 1
        else:
            yield "inner", a, b
            b += 1


ORDERS = {
    "bottom": (lambda o, i, a, b: (o(a), o(a + 1), i(b)), lambda o, i, a, b: (o(a), i(b + 1), i(b))),
    "top": (lambda o, i, a, b: (i(b), o(a + 1), o(a)), lambda o, i, a, b: (i(b), i(b + 1), o(a))),
    "left": (lambda o, i, a, b: (o(a), i(b), o(a + 1)), lambda o, i, a, b: (i(b), i(b + 1), o(a))),
    "right": (lambda o, i, a, b: (o(a), o(a + 1), i(b)), lambda o, i, a, b: (i(b), o(a), i(b + 1))),
}


def strip(side, outer, inner, m, n, d):
    # Return the strip as pieces; piece k holds the triangles emitted at inner index k
    pieces = [[] for _ in range(n + 1)]
    outer_order, inner_order = ORDERS[side]
    for kind, a, b in zipper(m, n, d):
        if kind == "outer":
            pieces[b].append(outer_order(outer, inner, a, b))
        else:
            pieces[b + 1].append(inner_order(outer, inner, a, b))
    return pieces


def quad_edge(k, e):
    corners = [(0, 1), (1, 2), (3, 2), (0, 3)]

    def point(a):
        if a == 0:
            return CORNER_QUAD[corners[k][0]]
        if a == e[k]:
            return CORNER_QUAD[corners[k][1]]
        t = f(a, e[k])
        uv = [(t, 0), (ONE, t), (t, ONE), (0, t)][k]
        return ((1 << 12) | (k << 6) | a, uv[0], uv[1])
    return point


CORNER_QUAD = [(corner(0), 0, 0), (corner(1), ONE, 0), (corner(2), ONE, ONE), (corner(3), 0, ONE)]
CORNER_TRI = [(corner(0), 0, 0), (corner(1), ONE, 0), (corner(2), 0, ONE)]


def walk_quad(e, i):
    iu, iv = i
    if e == [1, 1, 1, 1] and i == [1, 1]:
        c = CORNER_QUAD
        return [("tri", [c[0], c[1], c[2]]), ("tri", [c[0], c[2], c[3]])]

    def inner(r, c):
        return ((r << 6) | c, f(c + 1, iu), f(r + 1, iv))

    edge = [quad_edge(k, e) for k in range(4)]
    bottom = strip("bottom", edge[0], lambda b: inner(0, b), e[0], iu - 2, iu)
    top = strip("top", edge[2], lambda b: inner(iv - 2, b), e[2], iu - 2, iu)
    left = strip("left", edge[3], lambda b: inner(b, 0), e[3], iv - 2, iv)
    right = strip("right", edge[1], lambda b: inner(b, iu - 2), e[1], iv - 2, iv)

    steps = [("pre", edge[0](a)) for a in range(e[0] + 1)]
    triangles = left[0] + sum(bottom, []) + right[0]
    for j in range(iv - 2):
        triangles += left[j + 1]
        for c in range(iu - 2):
            a, b, cc, d = inner(j, c), inner(j, c + 1), inner(j + 1, c + 1), inner(j + 1, c)
            triangles += [(a, b, cc), (a, cc, d)]
        triangles += right[j + 1]
    triangles += sum(top, [])
    return steps + [("tri", list(t)) for t in triangles]


def tri_edge(k, e):
    corners = [(0, 1), (1, 2), (0, 2)]

    def point(a):
        if a == 0:
            return CORNER_TRI[corners[k][0]]
        if a == e[k]:
            return CORNER_TRI[corners[k][1]]
        t = f(a, e[k])
        uv = [(t, 0), (ONE - t, t), (0, t)][k]
        return ((1 << 12) | (k << 6) | a, uv[0], uv[1])
    return point


def walk_tri(e, i):
    size = i[0]
    if e[:3] == [1, 1, 1] and size == 1:
        c = CORNER_TRI
        return [("tri", [c[0], c[1], c[2]])]
    n = size - 3

    def inner(r, c):
        return ((r << 6) | c, f(c + 1, size), f(r + 1, size))

    edge = [tri_edge(k, e) for k in range(3)]
    bottom = strip("bottom", edge[0], lambda b: inner(0, b), e[0], n, size)
    left = strip("left", edge[2], lambda b: inner(b, 0), e[2], n, size)
    right = strip("right", edge[1], lambda b: inner(b, n - b), e[1], n, size)

    steps = [("pre", edge[0](a)) for a in range(e[0] + 1)]
    triangles = left[0] + sum(bottom, []) + right[0]
    for j in range(n):
        triangles += left[j + 1]
        for c in range(n - j):
            triangles.append((inner(j, c), inner(j, c + 1), inner(j + 1, c)))
            if c < n - j - 1:
                triangles.append((inner(j, c + 1), inner(j + 1, c + 1), inner(j + 1, c)))
        triangles += right[j + 1]
    return steps + [("tri", list(t)) for t in triangles]


def walk(patch_type, e, i):
    return walk_quad(list(e), list(i)) if patch_type == "quad" else walk_tri(list(e[:3]), list(i))


def compare(other, cases):
    mismatches = 0
    for patch_type, e, i in cases:
        mine = [(kind, tuple(map(tuple, body)) if kind == "tri" else tuple(body))
                for kind, body in walk(patch_type, e, i)]
        theirs = [(kind, tuple(map(tuple, body)) if kind == "tri" else tuple(body))
                  for kind, body in other(patch_type, e, i)]
        if mine != theirs:
            mismatches += 1
            if mismatches <= 5:
                first = next((n for n, (x, y) in enumerate(zip(mine, theirs)) if x != y), min(len(mine), len(theirs)))
                print(f"MISMATCH {patch_type} e={e} i={i}: step {first} of {len(mine)}/{len(theirs)}: "
                      f"{mine[first] if first < len(mine) else None} vs "
                      f"{theirs[first] if first < len(theirs) else None}")
    return mismatches


def main():
    import random
    from model.walker import walk as model_walk
    rng = random.Random(5)
    cases = [("quad", [1, 1, 1, 1], [1, 1]), ("tri", [1, 1, 1, 0], [1, 0])]
    for factor in range(2, 65):
        cases.append(("quad", [factor] * 4, [factor] * 2))
        cases.append(("tri", [factor] * 3 + [0], [max(factor, 3), 0]))
    for _ in range(400):
        cases.append(("quad", [rng.randint(1, 64) for _ in range(4)], [rng.randint(2, 64), rng.randint(2, 64)]))
        cases.append(("tri", [rng.randint(1, 64) for _ in range(3)] + [0], [rng.randint(3, 64), 0]))
    print(f"comparing {len(cases)} factor sets with model/walker.py")
    mismatches = compare(model_walk, cases)
    if mismatches:
        print(f"FAILED: {mismatches} factor sets differ")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
