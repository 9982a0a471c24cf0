# ---------------------------------------------------------------------------
# selfcheck.py : image walk against the explored DFA
# ---------------------------------------------------------------------------

import random

from .automaton import BT_FALSE, BT_TRUE, EXP0, SEG
from .normal import PosContent
from .parse import ByteTest, CompileError
from .tables import ACTION, AUX, CMAP, MAPSEL, MEMORY_WORDS, ROOT, TRANS, list_address

HISTORY = 15
AUX_WORDS = MEMORY_WORDS[AUX]
SEGMENTS = 3


class RuledOut(Exception):
    """A symbol reached an explored state in which the construction said it cannot occur."""


class Walker:
    """Job steps of the symbol stream: SEG, bytes, counters, EXP and byte_test events."""

    def __init__(self, delta, class_of, actions):
        self.delta = delta
        self.class_of = class_of
        self.actions = actions
        self.symbols = 0

    def walk(self, payload, state, counters):
        self.payload = payload
        self.state = state
        self.counters = list(counters)
        self.position = -1
        self.pending = None
        self.reports = []
        self.loaded = [False, False]
        self.present(SEG)
        for position, value in enumerate(payload):
            self.position = position
            self.symbols += 1
            self.state = self.delta(self.state, self.class_of(position, value))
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
            if self.pending is not None and self.pending[1] <= position:
                start, last, test = self.pending
                self.pending = None
                self.present(BT_TRUE if test.holds(payload[start:last + 1]) else BT_FALSE)
        if self.pending is not None:
            self.pending = None
            self.present(BT_FALSE)
        return self.state, tuple(self.counters), self.reports

    def present(self, symbol):
        self.symbols += 1
        self.state = self.delta(self.state, symbol)
        self.apply()

    def apply(self):
        failed = False
        for action in self.actions(self.state):
            if action[0] == "report":
                self.reports.append((action[1], self.position))
            elif action[0] == "counter":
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
        if failed:
            self.present(BT_FALSE)


def decode_list(aux, address):
    actions = []
    while True:
        if address >= AUX_WORDS:
            raise CompileError(f"action list runs past AUX word {AUX_WORDS - 1}")
        word = aux.get(address, 0)
        kind = word >> 15 & 3
        if kind == 0:
            actions.append(("report", word & 0x1FF))
            address += 1
        elif kind == 1:
            actions.append(("counter", word >> 14 & 1, word & 0x3FFF))
            address += 1
        elif kind == 2:
            offset = aux.get(address + 1, 0)
            offset -= (offset & 0x8000) << 1
            value = aux.get(address + 2, 0) | aux.get(address + 3, 0) << 16
            size = {0: 1, 1: 2, 3: 4}[word >> 3 & 3]
            test = ByteTest(size, word & 7, bool(word >> 7 & 1), value, offset,
                            bool(word >> 6 & 1), bool(word >> 5 & 1))
            actions.append(("test", test))
            address += 4
        else:
            raise CompileError(f"reserved action type at AUX word {address}")
        if word >> 17 & 1:
            return actions


class ImageLane:
    """One lane's view of an image, read back from its write list."""

    def __init__(self, image, lane):
        pair_bit = 1 << (2 * (lane // 2))
        memories = {m: {} for m in range(6)}
        for memory, mask, address, data in image["writes"]:
            bit = (1 << lane) if memory == TRANS else pair_bit
            if mask & bit:
                memories[memory][address] = data
        self.memory = memories

    def view(self, descriptor):
        trans = self.memory[TRANS]
        root = self.memory[ROOT]
        cmap = self.memory[CMAP]
        mapsel = self.memory[MAPSEL]
        action = self.memory[ACTION]
        aux = self.memory[AUX]
        slot = descriptor["slot"]

        def delta(state, x):
            entry = trans.get(((state >> 5) << 5) | ((state & 31) ^ x), 0)
            if entry >> 18 & 1 and (entry >> 13 & 31) == x:
                return entry & 0x1FFF
            return root.get((slot << 6) | ((state & 1) << 5) | x, 0)

        def class_of(position, value):
            number = mapsel.get((slot << 5) | position, 0) if position < 32 \
                else descriptor["tail_map"]
            return cmap.get((number << 8) | value, 0)

        def actions(state):
            address = list_address(action, state)
            return decode_list(aux, address) if address else []

        return delta, class_of, actions


def explored_view(automaton, tests):
    """The DFA as explored, before minimization and state merging, in its own class numbers."""
    rows = automaton.raw_rows
    states = automaton.raw_states

    def delta(state, x):
        target = rows[state].get(x)
        if target is None:
            raise RuledOut(state, x)
        return target

    def actions(state):
        reports, loads, test_key = states[state][1]
        out = [("report", rule) for rule in sorted(reports)]
        out += [("counter", k, value) for k, value in loads]
        if test_key is not None:
            test = tests[test_key]
            out.append(("test", ByteTest(test.size, test.operator, test.negate, test.value,
                                         -test.size, True, test.little)))
        return out

    return delta, automaton.plan.explored_class_of, actions


def sample_payloads(group, generator, count):
    literals = []
    placed = []
    for model in group.models:
        for item in model.pos:
            if isinstance(item, PosContent):
                if item.wide():
                    # both ends of a counted window, and a start just outside each
                    high = item.low + 20 if item.high is None else item.high
                    for low in {max(item.low - 1, 0), item.low, high, high + 1}:
                        placed.append((low, item.data))
                else:
                    placed.append((item.low, item.data))
            else:
                test = item.test
                placed.append((test.offset, generator.randbytes(test.size)))
        for step in model.steps:
            if step.kind == "c":
                literals.append(step.data)
    alphabet = bytes(sorted(set(b"".join(literals + [data for _, data in placed])))) or b"\0"
    sizes = (0, 3, 12, 40, 90)
    if group.depth > 80:
        sizes += (group.depth - 1, group.depth + 2, group.depth + 40)
    payloads = []
    for _ in range(count):
        segments = []
        for _ in range(SEGMENTS):
            size = generator.choice(sizes)
            body = bytearray(generator.choice(alphabet) for _ in range(size))
            for _ in range(generator.randint(0, 3)):
                if placed and generator.random() < 0.7:
                    low, data = generator.choice(placed)
                    if low + len(data) <= len(body):
                        body[low:low + len(data)] = data
                if literals:
                    data = generator.choice(literals)
                    if len(data) <= len(body):
                        start = generator.randint(0, len(body) - len(data))
                        body[start:start + len(data)] = data
            segments.append(bytes(body))
        payloads.append(segments)
    return payloads


def check_image(compilation, image, count=40, seed=1):
    generator = random.Random(seed)
    lanes = {}
    figures = {"payloads": 0, "symbols": 0, "reports": 0, "groups": 0}
    descriptors = {d["group"]: d for d in image["groups"]}
    for placed in compilation.placed:
        group = placed.group
        descriptor = descriptors[placed.number]
        lane = (descriptor["lanes"] & -descriptor["lanes"]).bit_length() - 1
        if lane not in lanes:
            lanes[lane] = ImageLane(image, lane)
        hardware = Walker(*lanes[lane].view(descriptor))
        reference = Walker(*explored_view(group.automaton, compilation.tests))
        ids = [placed.ids[state] for state in group.automaton.final_of]
        for segments in sample_payloads(group, generator, count):
            hw_state, hw_counters = descriptor["start"], (0, 0)
            ref_state, ref_counters = group.automaton.explored_start, (0, 0)
            for number, payload in enumerate(segments):
                hw_state, hw_counters, hw_reports = hardware.walk(payload, hw_state, hw_counters)
                try:
                    ref_state, ref_counters, ref_reports = reference.walk(payload, ref_state,
                                                                          ref_counters)
                except RuledOut as error:
                    raise CompileError(
                        f"self-check: group {placed.number} segment {number} of payload "
                        f"{payload.hex()}: class {error.args[1]} reaches explored state "
                        f"{error.args[0]}, in which the DFA construction ruled it out")
                if (hw_state != ids[ref_state] or hw_counters != ref_counters
                        or hw_reports != ref_reports):
                    raise CompileError(
                        f"self-check: group {placed.number} segment {number} of payload "
                        f"{payload.hex()}: image gives state {hw_state} counters {hw_counters} "
                        f"reports {hw_reports}, DFA gives state {ids[ref_state]} counters "
                        f"{ref_counters} reports {ref_reports}")
                figures["reports"] += len(ref_reports)
            figures["payloads"] += 1
        figures["symbols"] += hardware.symbols
        figures["groups"] += 1
    return figures
