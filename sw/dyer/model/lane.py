# ---------------------------------------------------------------------------
# lane.py : job walk over one segment, with optional skipping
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


def walk(view, payload, saved, skip_hits=None):
    """Walk one group over one segment's payload from a saved (state, counters).

    skip_hits, when given, is the set of positions of prefilter hits for the group, and the
    walk then skips every byte that Specification 4.4 allows it to skip.
    """
    run = _Walk(view, payload, saved[0], saved[1])
    run.present(SEG)

    descriptor = view.descriptor
    length = len(payload)
    must_walk = None
    if skip_hits is not None and not descriptor.noskip:
        reach = max(descriptor.longest, 1) - 1
        must_walk = bytearray(length)
        for hit in skip_hits:
            for position in range(max(hit - reach, 0), min(hit + 1, length)):
                must_walk[position] = 1
        for position in range(max(length - reach, 0), length):
            must_walk[position] = 1

    walked = 0
    for position in range(length):
        if (must_walk is not None and not must_walk[position]
                and position >= descriptor.depth and run.idle()):
            continue
        run.byte(position, payload[position])
        walked += 1

    if run.pending is not None:
        run.pending = None
        run.present(BT_FALSE)

    return JobResult(state=run.state, counters=tuple(run.counters), reports=run.reports,
                     symbols=run.symbols, walked=walked)


def prefilter_hits(table, payload):
    """(group, position) pairs that the prefilter reports for one payload."""
    hits = []
    for position in range(3, len(payload)):
        b0, b1, b2, b3 = payload[position - 3:position + 1]
        rotated = ((b3 << 4) | (b3 >> 4)) & 0xFF
        index = ((b0 << 4) ^ (b1 << 2) ^ b2 ^ (rotated << 3)) & 0xFFF
        word = table[index]
        for entry in range(2):
            fields = word >> (7 * entry)
            if fields & 0x40:
                hits.append((fields & 0x3F, position))
    return hits


def hits_for_group(hits, group):
    return {position for hit_group, position in hits
            if hit_group == group or hit_group == PREFILTER_ALL}
