# ---------------------------------------------------------------------------
# flow.py : flow table, 256 sets of four ways
# ---------------------------------------------------------------------------

SETS = 256
WAYS = 4


class Direction:
    __slots__ = ("slots", "blocked")

    def __init__(self):
        self.slots = [None, None]
        self.blocked = False


class Entry:
    """One connection. Jobs hold a reference, so an evicted or freed entry stays usable by the
    jobs that were dispatched to it, as the victim buffer provides."""

    __slots__ = ("sig", "directions", "index")

    def __init__(self, sig, index):
        self.sig = sig
        self.index = index
        self.directions = (Direction(), Direction())


class FlowTable:
    def __init__(self):
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.used = [[0] * WAYS for _ in range(SETS)]
        self.clock = 0
        self.evictions = 0
        self.inserts = 0

    def access(self, flow_hash):
        """Entry of the connection, inserted when missing. Returns (entry, inserted)."""
        set_index = flow_hash.set_index
        ways = self.ways[set_index]
        self.clock += 1

        for way, entry in enumerate(ways):
            if entry is not None and entry.sig == flow_hash.sig64:
                self.used[set_index][way] = self.clock
                return entry, False

        # Replacement: the lowest invalid way, else the least recently used one
        free = [way for way in range(WAYS) if ways[way] is None]
        if free:
            way = free[0]
        else:
            way = min(range(WAYS), key=lambda k: self.used[set_index][k])
            self.evictions += 1
        entry = Entry(flow_hash.sig64, (set_index << 2) | way)
        ways[way] = entry
        self.used[set_index][way] = self.clock
        self.inserts += 1
        return entry, True

    def free(self, entry):
        set_index, way = entry.index >> 2, entry.index & 3
        if self.ways[set_index][way] is entry:
            self.ways[set_index][way] = None
            self.used[set_index][way] = 0

    def occupancy(self):
        return sum(1 for ways in self.ways for entry in ways if entry is not None)
