"""Reference of the vertex-reuse cache for the unit testbench.

Sequence numbers are unbounded here. The block keeps their low 8 bits.
"""

SETS = 64
AGE_LIMIT = 124


def set_of(index):
    return (index & 0x3F) ^ ((index >> 6) & 0x3F) ^ ((index >> 12) & 0x3)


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
