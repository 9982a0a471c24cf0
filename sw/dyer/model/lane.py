# ---------------------------------------------------------------------------
# lane.py : job walk over one segment, with skipping
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

from .tables import ModelError

SEG = 0
EXP0 = 1
EXP1 = 2
BT_TRUE = 3
BT_FALSE = 4
FIRST_BYTE_CLASS = 5

HISTORY = 15
REPORTED_RULES = 8
EVENT_DEPTH = 64
PREFILTER_ALL = 63
HIT_RECORDS = 16
SKIP_MIN = 32


@dataclass
class SavedState:
    slot: int
    state: int
    counters: tuple = (0, 0)


@dataclass
class JobResult:
    state: int
    counters: tuple
    reports: list = field(default_factory=list)
    symbols: int = 0
    walked: int = 0


class _Walk:
    def __init__(self, view, payload, state, counters):
        self.view = view
        self.payload = payload
        self.state = state
        self.counters = list(counters)
        self.position = -1
        self.pending = None
        self.loaded = [False, False]
        self.reports = []
        self.symbols = 0
        self.depth = 0

    # Transition and its actions
    def present(self, symbol):
        self.symbols += 1
        self.state = self.view.delta(self.state, symbol)
        self.apply(self.state)

    def apply(self, state):
        failed = False
        for action in self.view.actions(state):
            kind = action[0]
            if kind == "report":
                self.reports.append((action[1], max(self.position, 0)))
            elif kind == "counter":
                self.counters[action[1]] = action[2]
                self.loaded[action[1]] = True
            else:
                test = action[1]
                start = self.position + 1 + test.offset if test.relative else test.offset
                if start < 0 or self.position + 1 - start > HISTORY:
                    self.pending = None
                    failed = True
                else:
                    self.pending = (start, start + test.size - 1, test)
                    failed = False

        # An operand out of the history fails at once, after the whole list.
        if failed:
            self.depth += 1
            if self.depth > EVENT_DEPTH:
                raise ModelError(f"byte_test failures loop at state {state}")
            self.present(BT_FALSE)
            self.depth -= 1

    def byte(self, position, value):
        self.position = position
        symbol = self.view.byte_class(position, value)
        if symbol < FIRST_BYTE_CLASS:
            raise ModelError(f"class map of slot {self.view.slot} gives event class {symbol} "
                             f"for byte 0x{value:02x} at position {position}")
        self.symbols += 1
        self.state = self.view.delta(self.state, symbol)

        expired = [False, False]
        for k in range(2):
            if self.counters[k]:
                self.counters[k] -= 1
                expired[k] = self.counters[k] == 0
        self.loaded = [False, False]
        self.apply(self.state)

        for k in range(2):
            if expired[k] and not self.loaded[k]:
                self.present(EXP0 + k)

        if self.pending is not None and self.pending[1] <= position:
            start, last, test = self.pending
            self.pending = None
            result = test.evaluate(self.payload[start:last + 1])
            self.present(BT_TRUE if result else BT_FALSE)

    def idle(self):
        return (self.state == self.view.descriptor.idle and self.counters == [0, 0]
                and self.pending is None)


def walk(view, payload, saved, must_walk=None, skip_hits=None):
    """Walk one group over one segment's payload from a saved (state, counters).

    must_walk, when given, marks the positions that the lane walks whatever its state (a
    bytearray of the payload's length, see must_walk_map). The walk then skips, as the lanes do,
    from a position at or beyond the group's depth where the group is idle to the next marked
    position, when that is at least SKIP_MIN bytes ahead, and otherwise walks on to it. skip_hits
    is the older form: a set of hit positions of the group.
    """
    run = _Walk(view, payload, saved[0], saved[1])
    run.present(SEG)

    descriptor = view.descriptor
    length = len(payload)
    if descriptor.noskip:
        must_walk = None
    elif must_walk is None and skip_hits is not None:
        must_walk = must_walk_map([("hit", PREFILTER_ALL, hit) for hit in skip_hits],
                                  descriptor.group, descriptor.longest, length)

    marked = [length] * (length + 1)
    if must_walk is not None:
        for position in range(length - 1, -1, -1):
            marked[position] = position if must_walk[position] else marked[position + 1]

    walked = 0
    position = 0
    walk_to = 0
    while position < length:
        if (must_walk is not None and position >= walk_to and not must_walk[position]
                and position >= descriptor.depth and run.idle()):
            if marked[position] - position >= SKIP_MIN:
                position = marked[position]
                continue
            walk_to = marked[position]
        run.byte(position, payload[position])
        walked += 1
        position += 1

    if run.pending is not None:
        run.pending = None
        run.present(BT_FALSE)

    return JobResult(state=run.state, counters=tuple(run.counters), reports=run.reports,
                     symbols=run.symbols, walked=walked)


# ---------------------------------------------------------------------------
# Prefilter hits and the records that the lanes read
# ---------------------------------------------------------------------------

def _window_entries(table, payload, position):
    b0, b1, b2, b3 = payload[position - 3:position + 1]
    rotated = ((b3 << 4) | (b3 >> 4)) & 0xFF
    index = ((b0 << 4) ^ (b1 << 2) ^ b2 ^ (rotated << 3)) & 0xFFF
    word = table[index]
    return [(word >> (7 * entry)) & 0x3F for entry in range(2) if (word >> (7 * entry)) & 0x40]


def prefilter_hits(table, payload):
    """(group, position) pairs of every valid prefilter entry of every window."""
    hits = []
    for position in range(3, len(payload)):
        for group in _window_entries(table, payload, position):
            hits.append((group, position))
    return hits


def hit_stream(table, payload):
    """(group, position) hits in the order and form of the front end's hit stream.

    A word carries payload positions 2k and 2k + 1. Equal groups of one window count once, a
    pair with group 63 becomes group 63, and a pair that does not fit the two slots of its
    cycle becomes group 63 (Specification 3.6)."""
    stream = []
    length = len(payload)
    for word in range((length + 1) // 2):
        first, second = 2 * word, 2 * word + 1
        a = _window_entries(table, payload, first) if 3 <= first < length else []
        b = _window_entries(table, payload, second) if 3 <= second < length else []
        a_fold = len(a) == 2 and (a[0] == a[1] or PREFILTER_ALL in a or len(b) > 0)
        b_fold = len(b) == 2 and (b[0] == b[1] or PREFILTER_ALL in b or len(a) > 0)
        if len(a) == 2 and not a_fold:
            stream += [(a[0], first), (a[1], first)]
        elif len(b) == 2 and not b_fold:
            stream += [(b[0], second), (b[1], second)]
        else:
            if a:
                stream.append((a[0] if len(a) == 1 or a[0] == a[1] else PREFILTER_ALL, first))
            if b:
                stream.append((b[0] if len(b) == 1 or b[0] == b[1] else PREFILTER_ALL, second))
    return stream


def hit_records(stream):
    """Records that a port keeps for one frame: the first HIT_RECORDS - 1 hits, then an
    overflow mark at the position of the next hit, if there is one."""
    records = [("hit", group, position) for group, position in stream[:HIT_RECORDS - 1]]
    if len(stream) >= HIT_RECORDS:
        records.append(("overflow", PREFILTER_ALL, stream[HIT_RECORDS - 1][1]))
    return records


def must_walk_map(records, group, longest, length):
    """Positions walked whatever the state: L - 1 bytes before and up to every hit of the
    group (or of group 63), everything from L - 1 bytes before an overflow mark, and the last
    L - 1 bytes of the payload."""
    reach = max(longest, 1) - 1
    marks = bytearray(length)
    for kind, hit_group, position in records:
        if kind == "overflow":
            last = length - 1
        elif hit_group == group or hit_group == PREFILTER_ALL:
            last = min(position, length - 1)
        else:
            continue
        for walked in range(max(position - reach, 0), last + 1):
            marks[walked] = 1
    for position in range(max(length - reach, 0), length):
        marks[position] = 1
    return marks


def hits_for_group(hits, group):
    return {position for hit_group, position in hits
            if hit_group == group or hit_group == PREFILTER_ALL}
