"""Reference of the vertex-reuse cache for the unit testbench.

Sequence numbers are unbounded here. The block keeps their low 8 bits.
"""

SETS = 64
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


class Entry:
    def __init__(self):
        self.key = None
        self.valid = False
        self.seq = 0


class CacheRef:
    def __init__(self, age_limit=AGE_LIMIT):
        self.age_limit = age_limit
        self.sets = [[Entry(), Entry()] for _ in range(SETS)]
        self.newest = -1

    def live(self, entry):
        return entry.valid and self.newest - entry.seq <= self.age_limit

    def lookup(self, start, slot, index):
        """Return (hit, seq, way) for one lookup and update the state."""
        if start:
            for ways in self.sets:
                for entry in ways:
                    entry.valid = False

        key = (slot << 14) | index
        ways = self.sets[set_of(index)]
        for way, entry in enumerate(ways):
            if self.live(entry) and entry.key == key:
                return True, entry.seq, way

        # Choose the way to replace
        if ways[0].key == key:
            way = 0
        elif ways[1].key == key:
            way = 1
        elif not self.live(ways[0]):
            way = 0
        elif not self.live(ways[1]):
            way = 1
        else:
            way = 0 if ways[0].seq < ways[1].seq else 1

        self.newest += 1
        ways[way].key = key
        ways[way].valid = True
        ways[way].seq = self.newest
        return False, self.newest, way
