# Patch evaluator stream model

from model.cache import VertexCache
from model.evaluate import evaluate
from model.walker import walk

TYPE_QUAD = 1
TYPE_TRIANGLE = 2
MAX_FACTOR = 64

ERROR_FRAMING = 1
ERROR_TYPE = 2
ERROR_CULL = 4
ERROR_CLAMP = 8


class Patch:
    def __init__(self, ordinal, patch_type, edges, inside):
        self.ordinal = ordinal
        self.patch_type = patch_type
        self.edges = edges
        self.inside = inside
        self.points = []


class Vertex:
    def __init__(self, seq, patch, index, u, v, position, normal):
        self.seq = seq
        self.patch = patch
        self.index = index
        self.u = u
        self.v = v
        self.position = position
        self.normal = normal

    def word(self):
        fields = self.position + self.normal
        value = 0
        for number, field in enumerate(fields):
            value |= field << (32 * number)
        value |= self.u << 192
        value |= self.v << 208
        value |= (self.seq % 128) << 224
        return value


class Triangle:
    def __init__(self, seqs, first, last, domain, patch):
        self.seqs = seqs
        self.first = first
        self.last = last
        self.domain = domain
        self.patch = patch

    def word(self):
        value = (self.seqs[0] % 128) | ((self.seqs[1] % 128) << 7) | ((self.seqs[2] % 128) << 14)
        return value | (self.first << 21) | (self.last << 22) | (self.domain << 23)


def field(beat, low):
    return (beat >> low) & 0xFF


def decode_header(beat):
    """Return (patch type or None when culled, edges, inside, error bits)."""
    kind = field(beat, 0)
    edges = [field(beat, 8 * (k + 1)) for k in range(4)]
    inside = [field(beat, 40), field(beat, 48)]
    if kind not in (TYPE_QUAD, TYPE_TRIANGLE):
        return None, None, None, ERROR_TYPE

    # Keep only the used fields
    quad = kind == TYPE_QUAD
    if not quad:
        edges[3] = 0
        inside[1] = 0
    used_edges = 4 if quad else 3
    used_inside = 2 if quad else 1

    # Clamp
    errors = 0
    for k in range(used_edges):
        if edges[k] > MAX_FACTOR:
            edges[k] = MAX_FACTOR
            errors |= ERROR_CLAMP
    for k in range(used_inside):
        if inside[k] > MAX_FACTOR:
            inside[k] = MAX_FACTOR
            errors |= ERROR_CLAMP

    # Cull on a zero edge
    if any(edges[k] == 0 for k in range(used_edges)):
        return None, None, None, errors | ERROR_CULL

    # Normalize the inside factors
    for k in range(used_inside):
        inside[k] = max(inside[k], 1)
    single = all(e == 1 for e in edges[:used_edges]) and all(i == 1 for i in inside[:used_inside])
    if not single:
        for k in range(used_inside):
            inside[k] = max(inside[k], 2 if quad else 3)
    return ("quad" if quad else "tri"), edges, inside, errors


class Result:
    def __init__(self):
        self.vertices = []
        self.triangles = []
        self.patches = []
        self.accepted = 0
        self.culled = 0
        self.framing = 0
        self.errors = 0
        self.hits = 0
        self.misses = 0

    def vertex_count(self, patch_type):
        return sum(1 for vertex in self.vertices if vertex.patch.patch_type == patch_type)


def receive(beats, result):
    """Apply header decode and framing; return the complete patches in arrival order."""
    complete = []
    current = None
    points_left = 0
    culled = False
    for beat in beats:
        header = (beat >> 127) & 1

        # Expecting a header
        if points_left == 0:
            if not header:
                result.errors |= ERROR_FRAMING
                result.framing += 1
                continue
        elif header:
            result.errors |= ERROR_FRAMING
            result.framing += 1
            current = None
            points_left = 0

        # Decode a header
        if header:
            patch_type, edges, inside, errors = decode_header(beat)
            result.errors |= errors
            points_left = 16
            culled = patch_type is None
            if culled:
                result.culled += 1
                current = None
            else:
                result.accepted += 1
                current = Patch(len(result.patches), patch_type, edges, inside)
                result.patches.append(current)
            continue

        # Store a point
        points_left -= 1
        if not culled:
            current.points.append([(beat >> (32 * c)) & 0xFFFFFFFF for c in range(3)])
            if points_left == 0:
                complete.append(current)
    return complete


def run(beats):
    result = Result()
    cache = VertexCache()
    for patch in receive(beats, result):
        domain = 0 if patch.patch_type == "quad" else 1
        steps = walk(patch.patch_type, patch.edges, patch.inside)
        triangles = [step for step in steps if step[0] == "tri"]
        cache.start_patch()
        count = 0

        # Look up every point, evaluating each miss
        for step in steps:
            points = [step[1]] if step[0] == "pre" else step[1]
            seqs = []
            for index, u, v in points:
                # The cache is cleared per patch, so the slot number changes no outcome
                hit, seq = cache.lookup(patch.ordinal % 64, index)
                if not hit:
                    position, normal = evaluate(patch.patch_type, patch.points, u, v)
                    result.vertices.append(Vertex(seq, patch, index, u, v, position, normal))
                seqs.append(seq)
            if step[0] == "tri":
                result.triangles.append(Triangle(seqs, int(count == 0), int(count == len(triangles) - 1),
                                                 domain, patch))
                count += 1

    result.hits = cache.hits
    result.misses = cache.misses
    return result
