# ---------------------------------------------------------------------------
# flow.py : flow table, 256 sets of four ways, ageing and spill words
# ---------------------------------------------------------------------------

from dyer.host import registers as reg

from .tables import ModelError

SETS = 256
WAYS = 4

# Core clock of the ageing stamps, 90 MHz
CYCLE_NS = 1000.0 / 90.0

# The hardware stamps an entry at the end of each good frame in units of 2^unit cycles and
# counts it stale at a lookup n units on, so an idle time between (n - 1) and n units,
# widened by the latency of the lookup and of the frame end, is not decided by the model.
AGE_GUARD_NS = 2000


def age_setting(value):
    """Unit exponent and limit of a FLOW_AGE word, clamped as the register clamps them."""
    unit = max(value & 0x1F, 10)
    limit = min(max((value >> 8) & 0x7F, 1), 64)
    return unit, limit


def spill_key(sig64):
    """Signature bits that a spill word holds: 31:0 and 41:40."""
    return (sig64 & 0xFFFFFFFF) | (((sig64 >> 40) & 3) << 32)


class Direction:
    __slots__ = ("slots", "blocked")

    def __init__(self):
        self.slots = [None, None]
        self.blocked = False


class Entry:
    """One connection. Jobs hold a reference, so an evicted or freed entry stays usable by the
    jobs that were dispatched to it, as the victim buffer provides."""

    __slots__ = ("sig", "directions", "index", "last_ns", "evicted")

    def __init__(self, sig, index, now_ns):
        self.sig = sig
        self.index = index
        self.last_ns = now_ns
        self.evicted = False
        self.directions = (Direction(), Direction())

    def marks(self):
        return tuple(direction.blocked for direction in self.directions)


class FlowTable:
    def __init__(self):
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.used = [[0] * WAYS for _ in range(SETS)]
        self.spill = [None] * SETS
        self.clock = 0
        self.evictions = 0
        self.inserts = 0
        self.aged = 0
        # entry pairs of a set whose LRU order depends on which of two accesses the device
        # makes first, and whether the last access evicted an entry
        self.undecided = [set() for _ in range(SETS)]
        self.evicted_last = False

    def _expire(self, set_index, now_ns, age_word):
        unit, limit = age_setting(age_word)
        unit_ns = (1 << unit) * CYCLE_NS
        for way, entry in enumerate(self.ways[set_index]):
            if entry is None:
                continue
            idle = now_ns - entry.last_ns
            if (limit - 1) * unit_ns - AGE_GUARD_NS <= idle < limit * unit_ns + AGE_GUARD_NS:
                raise ModelError(f"connection idle for {idle} ns, within the ageing step of "
                                 f"{limit - 1} to {limit} units of {unit_ns:.0f} ns")
            if idle >= limit * unit_ns:
                self.ways[set_index][way] = None
                self.used[set_index][way] = 0
                self.aged += 1

    def access(self, flow_hash, now_ns=0, end_ns=0, age_word=reg.FLOW_AGE_RESET, tied=()):
        """Entry of a good frame's connection, inserted when missing, and stamped with the
        frame's end. tied holds the entries of accesses that the device may make in either
        order with this one. Returns (entry, inserted)."""
        set_index = flow_hash.set_index
        self._expire(set_index, now_ns, age_word)
        ways = self.ways[set_index]
        self.clock += 1
        self.evicted_last = False

        for way, entry in enumerate(ways):
            if entry is not None and entry.sig == flow_hash.sig64:
                self.used[set_index][way] = self.clock
                entry.last_ns = max(entry.last_ns, end_ns)
                self._rank(set_index, entry, tied)
                return entry, False

        # Replacement: the lowest free way, else the least recently used way without a
        # blocked direction, else the least recently used way
        evicted = None
        free = [way for way in range(WAYS) if ways[way] is None]
        if free:
            way = free[0]
        else:
            open_ways = [k for k in range(WAYS) if not any(ways[k].marks())]
            candidates = open_ways or range(WAYS)
            way = min(candidates, key=lambda k: self.used[set_index][k])
            for other in candidates:
                if frozenset((ways[way], ways[other])) in self.undecided[set_index]:
                    raise ModelError(f"eviction in set {set_index} depends on the order of two "
                                     "frames whose descriptors complete within the margin")
            evicted = ways[way]
            evicted.evicted = True
            self.evictions += 1
            self.evicted_last = True

        entry = Entry(flow_hash.sig64, (set_index << 2) | way, end_ns)
        spilled = self.spill[set_index]
        if spilled is not None and spilled[0] == spill_key(flow_hash.sig64):
            for direction, mark in zip(entry.directions, spilled[1]):
                direction.blocked = mark
            self.spill[set_index] = None
        if evicted is not None and any(evicted.marks()):
            self.spill[set_index] = (spill_key(evicted.sig), evicted.marks())

        ways[way] = entry
        self.used[set_index][way] = self.clock
        self.inserts += 1
        self._rank(set_index, entry, tied)
        return entry, True

    def _rank(self, set_index, entry, tied):
        """An access makes its entry the most recent one. Against the entries of tied
        accesses its rank stays open, against all others it is now known."""
        pairs = self.undecided[set_index]
        pairs -= {pair for pair in pairs if entry in pair}
        pairs |= {frozenset((entry, other)) for other in tied if other is not entry}

    def block(self, entry, direction):
        """Drop verdict: mark the direction, and keep the key of an evicted entry."""
        if entry.directions[direction].blocked:
            return
        entry.directions[direction].blocked = True
        if entry.evicted:
            self.spill[entry.index >> 2] = (spill_key(entry.sig), entry.marks())

    def free(self, entry):
        set_index, way = entry.index >> 2, entry.index & 3
        if self.ways[set_index][way] is entry:
            self.ways[set_index][way] = None
            self.used[set_index][way] = 0

    def occupancy(self):
        return sum(1 for ways in self.ways for entry in ways if entry is not None)
