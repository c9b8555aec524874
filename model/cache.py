# Vertex-reuse cache

SETS = 64
WAYS = 2
AGE_LIMIT = 124


EDGE_OFFSET = (32, 15, 62, 45)
CORNER_SET = (28, 43, 58, 9)


def set_of(index):
    """Inner rows are skewed by seven sets a row, so a band's two rows rarely share a set with a strip point."""
    region = index >> 12
    if region == 0:
        return ((index & 0x3F) - 7 * ((index >> 6) & 0x3F)) & 0x3F
    if region == 1:
        return ((index & 0x3F) + EDGE_OFFSET[(index >> 6) & 0x3]) & 0x3F
    return CORNER_SET[index & 0x3]


class VertexCache:
    """Sequence numbers are unbounded here; the block keeps their low 8 bits."""

    def __init__(self):
        self.key = [[None] * WAYS for _ in range(SETS)]
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.seq = [[0] * WAYS for _ in range(SETS)]
        self.newest = -1
        self.hits = 0
        self.misses = 0

    def start_patch(self):
        self.valid = [[False] * WAYS for _ in range(SETS)]

    def _live(self, s, w):
        return self.valid[s][w] and self.newest - self.seq[s][w] <= AGE_LIMIT

    def lookup(self, slot, index):
        """Return (hit, seq) and update the cache."""
        key = (slot << 14) | index
        s = set_of(index)
        for w in range(WAYS):
            if self._live(s, w) and self.key[s][w] == key:
                self.hits += 1
                return True, self.seq[s][w]

        # Pick the way to replace
        same = [w for w in range(WAYS) if self.key[s][w] == key]
        if same:
            way = same[0]
        elif not self._live(s, 0):
            way = 0
        elif not self._live(s, 1):
            way = 1
        else:
            way = 0 if self.seq[s][0] < self.seq[s][1] else 1

        self.newest += 1
        self.key[s][way] = key
        self.valid[s][way] = True
        self.seq[s][way] = self.newest
        self.misses += 1
        return False, self.newest
