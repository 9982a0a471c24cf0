# ---------------------------------------------------------------------------
# ref.py : walk reference for the lane unit testbench
# ---------------------------------------------------------------------------

SEG, EXP0, EXP1, BT_TRUE, BT_FALSE = 0, 1, 2, 3, 4

MEM_TRANS, MEM_ROOT, MEM_CMAP, MEM_MAPSEL, MEM_ACTION, MEM_AUX, MEM_RULE = range(7)
WORDS = {MEM_TRANS: 8192, MEM_ROOT: 4096, MEM_CMAP: 16384, MEM_MAPSEL: 2048,
         MEM_ACTION: 1024, MEM_AUX: 1024, MEM_RULE: 512}
BITS = {MEM_TRANS: 20, MEM_ROOT: 13, MEM_CMAP: 5, MEM_MAPSEL: 6, MEM_ACTION: 13,
        MEM_AUX: 18, MEM_RULE: 1}

HISTORY = 15
DISTINCT = 8
SKIP_MIN = 32
FAIL_DEPTH = 64


class WalkError(Exception):
    pass


class LaneTables:
    """The memories one lane sees: its TRANS and its pair's copies."""

    def __init__(self, lane):
        self.lane = lane
        self.mem = {m: [0] * WORDS[m] for m in WORDS}

    def write(self, memory, lanes, address, data):
        data &= (1 << BITS[memory]) - 1
        if memory == MEM_TRANS:
            hit = lanes >> self.lane & 1
        elif memory == MEM_RULE:
            hit = 1
        else:
            hit = lanes >> (self.lane & ~1) & 1
        if hit:
            self.mem[memory][address] = data

    # Interface 5.2, plain definition
    def delta(self, slot, state, symbol):
        entry = self.mem[MEM_TRANS][(state & 0x1FE0) | ((state ^ symbol) & 0x1F)]
        if entry >> 18 & 1 and (entry >> 13) & 0x1F == symbol:
            return entry & 0x1FFF
        return self.mem[MEM_ROOT][(slot << 6) | ((state & 1) << 5) | symbol]

    def byte_class(self, slot, tail_map, position, value):
        table = self.mem[MEM_MAPSEL][(slot << 5) | position] if position < 32 else tail_map
        return self.mem[MEM_CMAP][(table << 8) | value]

    def actions(self, state):
        word = self.mem[MEM_ACTION][state & 0x3FF]
        if word >> 10 != state >> 10 or word & 0x3FF == 0:
            return []
        aux = self.mem[MEM_AUX]
        address = word & 0x3FF
        result = []
        while True:
            word = aux[address % 1024]
            kind = word >> 15 & 3
            if kind == 2:
                offset = aux[(address + 1) % 1024] & 0xFFFF
                if offset & 0x8000:
                    offset -= 0x10000
                value = (aux[(address + 2) % 1024] & 0xFFFF) | \
                        (aux[(address + 3) % 1024] & 0xFFFF) << 16
                result.append(("test", word & 0xFF, offset, value))
                address += 4
            else:
                if kind == 0:
                    result.append(("report", word & 0x1FF))
                elif kind == 1:
                    result.append(("counter", word >> 14 & 1, word & 0x3FFF))
                address += 1
            if word >> 17 & 1:
                return result


def test_result(fields, value, operand):
    op = fields & 7
    size = (fields >> 3 & 3) + 1
    little = fields >> 5 & 1
    negate = fields >> 7 & 1
    number = int.from_bytes(bytes(operand[:size]), "little" if little else "big")
    if op == 0:
        result = number < value
    elif op == 1:
        result = number > value
    elif op == 2:
        result = number == value
    elif op == 3:
        result = (number & value) != 0
    elif op == 4:
        result = (number ^ value) != 0
    else:
        result = False
    return result != bool(negate)


class Walk:
    """Specification 4.1: one group over one segment."""

    def __init__(self, tables, slot, tail_map, payload, state, counters):
        self.t = tables
        self.slot = slot
        self.tail_map = tail_map
        self.payload = payload
        self.state = state
        self.counters = list(counters)
        self.position = -1
        self.pending = None
        self.loaded = [False, False]
        self.reports = []
        self.symbols = 0
        self.depth = 0

    trace = None

    def present(self, symbol):
        self.symbols += 1
        self.state = self.t.delta(self.slot, self.state, symbol)
        if self.trace is not None:
            self.trace.append((symbol, self.position, self.state))
        self.apply()

    def apply(self):
        failed = False
        for action in self.t.actions(self.state):
            if action[0] == "report":
                self.reports.append((action[1], max(self.position, 0)))
            elif action[0] == "counter":
                self.counters[action[1]] = action[2]
                self.loaded[action[1]] = True
            else:
                _, fields, offset, value = action
                relative = fields >> 6 & 1
                size = (fields >> 3 & 3) + 1
                start = self.position + 1 + offset if relative else offset
                if start < 0 or self.position + 1 - start > HISTORY:
                    self.pending = None
                    failed = True
                else:
                    self.pending = (start, start + size - 1, fields, value)
                    failed = False
        if failed:
            self.depth += 1
            if self.depth > FAIL_DEPTH:
                raise WalkError("byte_test failures loop")
            self.present(BT_FALSE)
            self.depth -= 1

    def byte(self, position):
        self.position = position
        value = self.payload[position]
        self.present_byte(self.t.byte_class(self.slot, self.tail_map, position, value))

    def present_byte(self, symbol):
        self.symbols += 1
        self.state = self.t.delta(self.slot, self.state, symbol)
        if self.trace is not None:
            self.trace.append((symbol, self.position, self.state))
        expired = [False, False]
        for k in range(2):
            if self.counters[k]:
                self.counters[k] -= 1
                expired[k] = self.counters[k] == 0
        self.loaded = [False, False]
        self.apply()
        for k in range(2):
            if expired[k] and not self.loaded[k]:
                self.present(EXP0 + k)
        if self.pending is not None and self.pending[1] <= self.position:
            start, last, fields, value = self.pending
            self.pending = None
            result = test_result(fields, value, self.payload[start:last + 1])
            self.present(BT_TRUE if result else BT_FALSE)

    def run(self, skip=None):
        """Walk the payload. skip, when given, is (must_walk, depth, idle). At a position that
        is not marked and lies at or past depth, with the walk in idle, both counters clear and
        no byte_test pending, the walk jumps to the next marked position if that is at least
        SKIP_MIN bytes ahead and walks on to it otherwise (Specification 4.4)."""
        self.walked = 0
        self.present(SEG)
        length = len(self.payload)
        position = 0
        walk_to = 0
        while position < length:
            if skip is not None and position >= walk_to:
                must_walk, depth, idle = skip
                if (not must_walk[position] and position >= depth and self.state == idle
                        and self.counters == [0, 0] and self.pending is None):
                    target = position
                    while target < length and not must_walk[target]:
                        target += 1
                    if target - position >= SKIP_MIN:
                        position = target
                        continue
                    walk_to = target
            self.byte(position)
            self.walked += 1
            position += 1
        if self.pending is not None:
            self.pending = None
            self.present(BT_FALSE)
        return self


def must_walk(records, group, longest, length):
    """Positions that a skipping lane walks whatever its state, from a frame's records."""
    reach = max(longest, 1) - 1
    marks = [False] * length
    for record in records:
        marker, hit_group, position = record >> 17 & 1, record >> 11 & 0x3F, record & 0x7FF
        if marker and position == 0x7FF:
            break
        if marker:
            last = length - 1
        elif hit_group in (group, 63):
            last = min(position, length - 1)
        else:
            continue
        for walked in range(max(position - reach, 0), last + 1):
            marks[walked] = True
        if marker:
            break
    for position in range(max(length - reach, 0), length):
        marks[position] = True
    return marks


def job_result(tables, job, saved, payload, frame_len, frame_err, records=None):
    """Result of one job: (saved entry after, reports, write, result)."""
    if saved is None:
        state, counters = job["start_state"], (0, 0)
    elif saved[0] != job["slot"]:
        state, counters = job["resume"], (0, 0)
    else:
        state, counters = saved[1], saved[2]

    stored = max(0, min(job["payload_len"], frame_len - job["payload_off"]))
    skip = None
    if not job.get("noskip", 1):
        skip = (must_walk(records or [], job["group"], job["longest"], stored), job["depth"],
                job["idle"])
    walk = Walk(tables, job["slot"], job["tail_map"], payload[:stored], state,
                counters).run(skip)

    drop = any(tables.mem[MEM_RULE][rule] for rule, _ in walk.reports)
    # Every report of a rule outside the first eight distinct ones is a lost alert
    alerts = []
    unsent = 0
    seen = set()
    for rule, position in walk.reports:
        if rule in seen:
            continue
        if len(alerts) < DISTINCT:
            seen.add(rule)
            alerts.append((rule, position, tables.mem[MEM_RULE][rule]))
        else:
            unsent += 1
    if frame_err:
        alerts = []
    write = (job["slot"], walk.state, walk.counters[0], walk.counters[1], int(drop),
             int(frame_err))
    return walk, alerts, unsent, drop, write
