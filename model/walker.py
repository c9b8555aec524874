# Domain walker

ONE = 0x8000


def f(a, n):
    return a * ONE // n


def used_counts(patch_type):
    return (4, 2) if patch_type == "quad" else (3, 1)


def is_single(patch_type, e, i):
    used_edges, used_inside = used_counts(patch_type)
    return all(x == 1 for x in e[:used_edges]) and all(x == 1 for x in i[:used_inside])


def normalize(patch_type, e, i):
    """Return (e, i) with the inside-factor rules applied and unused fields set to 0.

    The factors must already be clamped to 64, and a patch with a zero edge factor is culled
    before this point, so it raises ValueError.
    """
    used_edges, used_inside = used_counts(patch_type)
    e = [e[k] if k < used_edges else 0 for k in range(4)]
    i = [max(i[k], 1) if k < used_inside else 0 for k in range(2)]
    if any(x == 0 for x in e[:used_edges]):
        raise ValueError("zero edge factor")
    if any(x > 64 for x in e + i):
        raise ValueError("factor above 64")
    if not is_single(patch_type, e, i):
        floor = 2 if patch_type == "quad" else 3
        i = [max(x, floor) if k < used_inside else 0 for k, x in enumerate(i)]
    return e, i


def check_normalized(patch_type, e, i):
    used_edges, used_inside = used_counts(patch_type)
    given = (list(e[:used_edges]), list(i[:used_inside]))
    wanted = normalize(patch_type, e, i)
    if given != (wanted[0][:used_edges], wanted[1][:used_inside]):
        raise ValueError("factors not normalized: %s %s %s" % (patch_type, list(e), list(i)))


# Domain indices
def inner_index(r, c):
    return (r << 6) | c


def edge_index(k, a):
    return (1 << 12) | (k << 6) | a


def corner_index(k):
    return (2 << 12) | k


QUAD_EDGE_CORNERS = [(0, 1), (1, 2), (3, 2), (0, 3)]
TRI_EDGE_CORNERS = [(0, 1), (1, 2), (0, 2)]


class Domain:
    """Points of one patch's domain as (index, u, v)."""

    def __init__(self, patch_type, e, i):
        self.quad = patch_type == "quad"
        self.e = list(e)
        if self.quad:
            self.iu, self.iv = i[0], i[1]
        else:
            self.iu = self.iv = i[0]
        self.corners = QUAD_EDGE_CORNERS if self.quad else TRI_EDGE_CORNERS

    def edge(self, k, a):
        n = self.e[k]
        if a == 0:
            index = corner_index(self.corners[k][0])
        elif a == n:
            index = corner_index(self.corners[k][1])
        else:
            index = edge_index(k, a)
        t = f(a, n)
        if self.quad:
            u, v = [(t, 0), (ONE, t), (t, ONE), (0, t)][k]
        else:
            u, v = [(t, 0), (ONE - t, t), (0, t)][k]
        return (index, u, v)

    def inner(self, r, c):
        return (inner_index(r, c), f(c + 1, self.iu), f(r + 1, self.iv))

    def points(self):
        """Every domain point once, keyed by index."""
        result = {}
        for k in range(4 if self.quad else 3):
            for a in range(self.e[k] + 1):
                point = self.edge(k, a)
                result[point[0]] = point
        if self.quad:
            inner = [(r, c) for r in range(self.iv - 1) for c in range(self.iu - 1)]
        else:
            n = self.iu - 3
            inner = [(r, c) for r in range(n + 1) for c in range(n - r + 1)]
        for r, c in inner:
            point = self.inner(r, c)
            result[point[0]] = point
        return result


def zipper(m, n, d):
    """Steps of one strip as (outer advance, a, b), taken in the state before the step."""
    steps = []
    a = b = 0
    while (a, b) != (m, n):
        if a == m:
            outer = False
        elif b == n:
            outer = True
        else:
            outer = (a + 1) * d < (b + 2) * m
        steps.append((outer, a, b))
        if outer:
            a += 1
        else:
            b += 1
    return steps


# Vertex orders: which of O_a, O_a+1, I_b, I_b+1 each corner takes
ORDERS = {
    ("bottom", True): (("O", 0), ("O", 1), ("I", 0)),
    ("bottom", False): (("O", 0), ("I", 1), ("I", 0)),
    ("top", True): (("I", 0), ("O", 1), ("O", 0)),
    ("top", False): (("I", 0), ("I", 1), ("O", 0)),
    ("left", True): (("O", 0), ("I", 0), ("O", 1)),
    ("left", False): (("I", 0), ("I", 1), ("O", 0)),
    ("right", True): (("O", 0), ("O", 1), ("I", 0)),
    ("right", False): (("I", 0), ("O", 0), ("I", 1)),
}


class Strip:
    def __init__(self, side, outer, inner, m, d, n):
        self.side = side
        self.outer = outer
        self.inner = inner
        self.steps = zipper(m, n, d)

    def triangle(self, step):
        outer, a, b = step
        corners = []
        for kind, offset in ORDERS[(self.side, outer)]:
            corners.append(self.outer(a + offset) if kind == "O" else self.inner(b + offset))
        return ("tri", corners)

    def whole(self):
        return [self.triangle(step) for step in self.steps]

    def piece(self, k):
        """Triangles emitted while the inner index is k (an inner advance ends at b + 1)."""
        return [self.triangle(step) for step in self.steps
                if (step[2] if step[0] else step[2] + 1) == k]


def walk(patch_type, e, i):
    check_normalized(patch_type, e, i)
    domain = Domain(patch_type, e, i)
    quad = domain.quad
    edge = domain.edge
    inner = domain.inner

    # Single cell
    if is_single(patch_type, e, i):
        c0, c1, c2 = edge(0, 0), edge(0, 1), edge(1, 1)
        if quad:
            c3 = edge(3, 1)
            return [("tri", [c0, c1, c2]), ("tri", [c0, c2, c3])]
        return [("tri", [c0, c1, c2])]

    steps = [("pre", edge(0, a)) for a in range(e[0] + 1)]
    iu, iv = domain.iu, domain.iv
    if quad:
        n_row = iu - 2
        n_side = iv - 2
        bottom = Strip("bottom", lambda a: edge(0, a), lambda b: inner(0, b), e[0], iu, n_row)
        top = Strip("top", lambda a: edge(2, a), lambda b: inner(iv - 2, b), e[2], iu, n_row)
        left = Strip("left", lambda a: edge(3, a), lambda b: inner(b, 0), e[3], iv, n_side)
        right = Strip("right", lambda a: edge(1, a), lambda b: inner(b, iu - 2), e[1], iv, n_side)
    else:
        n = iu - 3
        n_side = n
        bottom = Strip("bottom", lambda a: edge(0, a), lambda b: inner(0, b), e[0], iu, n)
        left = Strip("left", lambda a: edge(2, a), lambda b: inner(b, 0), e[2], iu, n)
        right = Strip("right", lambda a: edge(1, a), lambda b: inner(b, n - b), e[1], iu, n)

    steps += left.piece(0)
    steps += bottom.whole()
    steps += right.piece(0)

    # Bands of cells with the side pieces at their ends
    for j in range(n_side):
        steps += left.piece(j + 1)
        if quad:
            for c in range(iu - 2):
                a, b, c2, d = inner(j, c), inner(j, c + 1), inner(j + 1, c + 1), inner(j + 1, c)
                steps += [("tri", [a, b, c2]), ("tri", [a, c2, d])]
        else:
            width = n - j
            for c in range(width):
                steps.append(("tri", [inner(j, c), inner(j, c + 1), inner(j + 1, c)]))
                if c < width - 1:
                    steps.append(("tri", [inner(j, c + 1), inner(j + 1, c + 1), inner(j + 1, c)]))
        steps += right.piece(j + 1)

    if quad:
        steps += top.whole()
    return steps


def counts(steps):
    """(lookups, triangles) of a walk."""
    triangles = sum(1 for step in steps if step[0] == "tri")
    return len(steps) + 2 * triangles, triangles
