# ---------------------------------------------------------------------------
# automaton.py : group DFA over position-aware byte classes
# ---------------------------------------------------------------------------

from collections import deque

from .normal import UNROLL, PosContent
from .parse import CompileError

SEG, EXP0, EXP1, BT_TRUE, BT_FALSE = range(5)
FIRST_CLASS = 5
CLASSES = 32
BYTE_CLASSES = CLASSES - FIRST_CLASS
BUCKETS = 32
MAP_SLACK = 1
ROW_ROUNDS = 12
TAIL = 32
EXACT_DEPTH = 64
EMPTY = frozenset()
NO_ACTIONS = (EMPTY, (), None)


class GroupError(CompileError):
    """A limit of one group, which the grouping step may cure by a split."""


def bucket_of(position):
    return position if position < BUCKETS else TAIL


# Classes
class ClassPlan:
    def __init__(self, models, depth, strict=True):
        self.depth = depth
        self.literal_bytes = set()
        for model in models:
            for step in model.steps:
                if step.kind == "c":
                    self.literal_bytes.update(step.data)
            for item in model.pos:
                if isinstance(item, PosContent) and item.wide():
                    self.literal_bytes.update(item.data)

        predicates = {}
        for model in models:
            for item in model.pos:
                if isinstance(item, PosContent):
                    if item.wide():
                        continue
                    for start in range(item.low, item.high + 1):
                        for k, value in enumerate(item.data):
                            predicates.setdefault(bucket_of(start + k), set()).add(("eq", value))
                else:
                    test = item.test
                    for m, value in enumerate(operand_bytes(test)):
                        kind = {0: "cmp", 1: "cmp", 2: "cmp", 3: "and", 4: "eq"}[test.operator]
                        predicates.setdefault(bucket_of(test.offset + m), set()).add((kind, value))
        self.predicates = {b: sorted(p) for b, p in predicates.items()}

        self.unanchored = [-1] + sorted(self.literal_bytes)
        if len(self.literal_bytes) == 256:
            self.unanchored = sorted(self.literal_bytes)

        # Positions share a class map while the merged partition stays within the class budget.
        sets = []
        for b in sorted(self.predicates, key=lambda b: (-len(self.predicates[b]), b)):
            own = set(self.predicates[b])
            chosen = None
            if strict:
                own_size = self._size(self._partition(own))
                for entry in sets:
                    merged = entry[1] | own
                    groups = self._partition(merged)
                    grown = self._size(groups) - max(own_size, self._size(entry[2]))
                    if grown > MAP_SLACK:
                        continue
                    total = self._total([e[2] for e in sets if e is not entry] + [groups])
                    if total <= BYTE_CLASSES and (chosen is None or (grown, total) < chosen[0]):
                        chosen = ((grown, total), entry, merged, groups)
            if chosen is None:
                sets.append([[b], own, self._partition(own)])
            else:
                _, entry, merged, groups = chosen
                entry[0].append(b)
                entry[1] = merged
                entry[2] = groups
        self.bucket_key = {}
        self.bucket_groups = {None: self._partition(set())}
        for number, (buckets, _, groups) in enumerate(sets):
            for b in buckets:
                self.bucket_key[b] = number
            self.bucket_groups[number] = groups
        variants = {}
        for per_u in self.bucket_groups.values():
            for u, lists in per_u.items():
                variants[u] = max(variants.get(u, 1), len(lists))

        number = FIRST_CLASS
        self.base = {}
        for u in self.unanchored:
            self.base[u] = number
            number += 1
        self.extra = {}
        for u in self.unanchored:
            self.extra[u] = list(range(number, number + variants.get(u, 1) - 1))
            number += variants.get(u, 1) - 1
        self.count = number - FIRST_CLASS
        if not strict:
            return
        if self.count > BYTE_CLASSES:
            raise GroupError(f"group needs {self.count} byte classes, more than {BYTE_CLASSES}")

        self.maps = {}
        self.explored_maps = None
        self.representative = {}
        self.owner = {}
        for b, per_u in self.bucket_groups.items():
            table = [0] * 256
            reps = {}
            for u, lists in per_u.items():
                numbers = [self.base[u]] + self.extra[u]
                for members, cls in zip(lists, numbers):
                    for value in members:
                        table[value] = cls
                    reps[cls] = members[0]
                    self.owner[cls] = u
            self.maps[b] = tuple(table)
            self.representative[b] = reps
        self.free_map = self.maps[None]
        self.free_symbols = sorted(self.representative[None].items())
        self.aliases = sorted((cls, self.base[u]) for cls, u in self.owner.items()
                              if cls != self.base[u])

    def _partition(self, predicates):
        columns = [_column(kind, operand) for kind, operand in sorted(predicates)]
        unanchored = tuple(value if value in self.literal_bytes else -1 for value in range(256))
        groups = {}
        for value, signature in enumerate(zip(unanchored, *columns)):
            groups.setdefault(signature, []).append(value)
        per_u = {}
        for signature, members in groups.items():
            per_u.setdefault(signature[0], []).append(members)
        return per_u

    @staticmethod
    def _size(per_u):
        return sum(len(lists) for lists in per_u.values())

    def _total(self, partitions):
        variants = {u: 1 for u in self.unanchored}
        for per_u in partitions:
            for u, lists in per_u.items():
                variants[u] = max(variants.get(u, 1), len(lists))
        return sum(variants.values())

    def renumber(self, renumber):
        if self.explored_maps is None:
            self.explored_maps = dict(self.maps)
        for b, table in list(self.maps.items()):
            self.maps[b] = tuple(renumber.get(x, x) for x in table)
        self.free_map = self.maps[None]
        self.count = len(set(renumber.values()))

    def bucket_map(self, position):
        if position >= self.depth:
            return None
        return self.bucket_key.get(bucket_of(position))

    def symbols_at(self, position):
        b = self.bucket_map(position)
        if b is None:
            return self.free_symbols
        return sorted(self.representative[b].items())

    def class_of(self, position, value):
        b = self.bucket_map(position)
        return (self.maps[b] if b is not None else self.free_map)[value]

    def explored_class_of(self, position, value):
        """Class numbers of the exploration, before equal classes were merged."""
        maps = self.explored_maps or self.maps
        b = self.bucket_map(position)
        return maps[b][value]


_COLUMNS = {}


def _column(kind, operand):
    column = _COLUMNS.get((kind, operand))
    if column is None:
        if kind == "eq":
            column = tuple(value == operand for value in range(256))
        elif kind == "cmp":
            column = tuple((value > operand) - (value < operand) for value in range(256))
        else:
            column = tuple((value & operand) != 0 for value in range(256))
        _COLUMNS[(kind, operand)] = column
    return column


# Positions
class Timeline:
    """Payload positions of a segment as units: single positions, counted zones, open end.

    A zone is a run of 16 or more positions in which no positional item changes, so a state
    need not know where in the run it is. The zone counter is loaded with the run's length
    when the walk enters it, and its EXP moves the walk to the next unit.
    """

    def __init__(self, models, counted=True):
        exact = set()
        marks = set()
        for model in models:
            for item in model.pos:
                if isinstance(item, PosContent):
                    if item.wide():
                        marks.add(item.low)
                        if item.high is not None:
                            marks.add(item.high + 1)
                    else:
                        exact.update(range(item.low, item.high + len(item.data)))
                else:
                    exact.update(range(item.test.offset, item.test.offset + item.test.size))
        self.end = max([position + 1 for position in exact] + list(marks) + [0])

        self.units = []
        position = 0
        while position < self.end:
            stop = position + 1
            if position not in exact:
                while stop < self.end and stop not in exact and stop not in marks:
                    stop += 1
            if counted and stop - position >= UNROLL:
                self.units.append((position, stop))
            else:
                self.units.extend((p, p + 1) for p in range(position, stop))
            position = stop
        self.units.append((self.end, None))
        self.last = len(self.units) - 1
        self.zones = sum(1 for unit in range(self.last) if self.counted(unit))

    def exact(self, unit):
        low, high = self.units[unit]
        return low if high == low + 1 else None

    def counted(self, unit):
        low, high = self.units[unit]
        return high is not None and high - low > 1

    def length(self, unit):
        low, high = self.units[unit]
        return high - low

    def after_byte(self, unit):
        return unit + 1 if self.exact(unit) is not None else unit

    # A window's ends are unit boundaries, so a unit lies wholly inside or outside it.
    def startable(self, item, unit):
        low, high = self.units[unit]
        return item.low <= low and (item.high is None
                                    or (high is not None and item.high >= high - 1))

    def later(self, item, unit):
        """The item can start after the current byte of the unit."""
        if item.high is None:
            return True
        low, high = self.units[unit]
        return item.high > low if high == low + 1 else item.high >= low

    def reaches(self, item, unit):
        """The item can start at the first position of the unit or after it."""
        return item.high is None or item.high >= self.units[unit][0]


def class_count(models):
    depth = max([model.depth() for model in models] + [0])
    return ClassPlan(models, depth, strict=False).count


def operand_bytes(test):
    size = test.size
    value = test.value & ((1 << (8 * size)) - 1)
    return value.to_bytes(size, "little" if test.little else "big")


def _final_test(test, state):
    over = test.value >> (8 * test.size) != 0
    if test.operator == 0:
        result = over or state < 0
    elif test.operator == 1:
        result = (not over) and state > 0
    elif test.operator == 2:
        result = (not over) and state == 0
    elif test.operator == 3:
        result = bool(state)
    else:
        result = over or bool(state)
    return result != test.negate


def _test_byte(test, state, m, value):
    operand = operand_bytes(test)[m]
    if test.operator in (0, 1, 2):
        if m == 0:
            state = 0
        sign = (value > operand) - (value < operand)
        if test.little:
            return sign if sign else state
        return state if state else sign
    if m == 0:
        state = False
    if test.operator == 3:
        return state or (value & operand) != 0
    return state or value != operand


# Per-step effects
class Effects:
    __slots__ = ("reports", "loads", "tests")

    def __init__(self):
        self.reports = set()
        self.loads = {}
        self.tests = {}

    def issue(self, model, test):
        key = test.key()
        for other_key, (other, _) in self.tests.items():
            if other_key != key:
                raise GroupError(f"byte_tests of sid {other.rule.sid} and sid {model.rule.sid} "
                                 f"complete on the same byte", model.rule)
        self.tests[key] = (model, test)

    def actions(self):
        if not self.reports and not self.loads and not self.tests:
            return NO_ACTIONS
        test = next(iter(self.tests)) if self.tests else None
        return (frozenset(self.reports), tuple(sorted(self.loads.items())), test)


class GroupAutomaton:
    """Builds one group's DFA by exploring the joint match state of its rules."""

    LIMIT = 20000

    def __init__(self, models, zones=True):
        self.models = models
        self.depth = max([model.depth() for model in models] + [0])
        counter = 0
        for model in models:
            model.counter = None
            if model.counter_step() is not None:
                if counter == 2:
                    raise GroupError("group has more than two rules with a gap of 16 bytes or "
                                     "more", model.rule)
                model.counter = counter
                counter += 1
        self.timeline = Timeline(models, zones)
        self.zone_counter = None
        if self.timeline.zones:
            if counter == 2:
                if self.timeline.end <= EXACT_DEPTH:
                    self.timeline = Timeline(models, False)
                else:
                    rule = max(models, key=lambda model: model.depth()).rule
                    raise GroupError("group has two rules with a gap of 16 bytes or more, and "
                                     "its positions need a third counter", rule)
            else:
                self.zone_counter = counter
        self.plan = ClassPlan(models, self.timeline.end)
        self.pos_rules = [number for number, model in enumerate(models) if model.pos]
        self.first_byte = {}
        for number, model in enumerate(models):
            if model.stream:
                self.first_byte.setdefault(model.steps[0].data[0], []).append(number)
        self.tests_by_key = {}
        self._memo = {}

    # Configuration stepping
    def seg(self, config):
        unit, states = config
        out = {}
        # A relative byte_test reads its operand in the segment of its content.
        for number, (phase, k0, threads, counter_thread) in states:
            threads = frozenset(thread for thread in threads if thread[0] != "t")
            if counter_thread == ("T",):
                counter_thread = ("Z",)
            out[number] = (phase, k0, threads, counter_thread)
        for number in self.pos_rules:
            model = self.models[number]
            phase = (tuple((False, EMPTY) if isinstance(item, PosContent) else (False, None)
                           for item in model.pos), EMPTY, False)
            old = out.get(number, (None, EMPTY, EMPTY, None))
            out[number] = (phase,) + old[1:]
        effects = Effects()
        return self._pack(0, out, effects, True, self.timeline.counted(unit)), effects

    def byte(self, config, value):
        unit, states = config
        effects = Effects()
        out = {}
        present = set()
        for number, state in states:
            present.add(number)
            new = self._rule_byte(number, state, unit, value, effects)
            if new is not None:
                out[number] = new
        for number in self.first_byte.get(value, ()):
            if number not in present:
                new = self._rule_byte(number, (None, EMPTY, EMPTY, None), unit, value, effects)
                if new is not None:
                    out[number] = new
        following = self.timeline.after_byte(unit)
        return self._pack(following, out, effects, following != unit,
                          self.timeline.counted(unit)), effects

    def event(self, config, symbol):
        unit, states = config
        pending = {}
        for number, state in states:
            model = self.models[number]
            for thread in state[2]:
                if thread[0] == "p":
                    pending[model.steps[thread[1]].test.key()] = model
            if state[3] is not None and state[3][0] == "P":
                pending[model.steps[model.counter_step()].test.key()] = model
        effects = Effects()
        out = {}
        zone = self.zone_counter is not None and symbol == EXP0 + self.zone_counter
        for number, state in states:
            new = self._rule_event(number, state, symbol, effects)
            if zone and new[0] is not None:
                new = (self._phase_enter(self.models[number], new[0], unit + 1),) + new[1:]
            out[number] = new
        for key, (model, _) in effects.tests.items():
            for other_key, other in pending.items():
                if other_key != key:
                    raise GroupError(f"byte_tests of sid {other.rule.sid} and sid "
                                     f"{model.rule.sid} are pending together", model.rule)
        if zone:
            return self._pack(unit + 1, out, effects, True, False), effects
        return self._pack(unit, out, effects, False, self.timeline.counted(unit)), effects

    def _pack(self, unit, out, effects, entered, running):
        # running: the zone counter still holds the count of the unit left behind
        items = []
        positional = False
        for number in sorted(out):
            state = out[number]
            if state[0] is None and not state[1] and not state[2] and state[3] is None:
                continue
            positional |= state[0] is not None
            items.append((number, state))
        if not positional:
            unit = self.timeline.last

        # A count that no state waits for is cleared, or its EXP would reach a state without it.
        if self.timeline.counted(unit):
            if entered:
                effects.loads[self.zone_counter] = self.timeline.length(unit)
        elif running:
            effects.loads[self.zone_counter] = 0
        return (unit, tuple(items))

    def possible(self, config):
        pending = False
        counters = set()
        for number, state in config[1]:
            for thread in state[2]:
                if thread[0] == "p":
                    pending = True
            counter_thread = state[3]
            if counter_thread is not None:
                if counter_thread[0] == "P":
                    pending = True
                if counter_thread[0] in ("x", "d", "w", "T", "Z"):
                    counters.add(self.models[number].counter)
        if self.timeline.counted(config[0]):
            counters.add(self.zone_counter)
        return pending, counters

    # One rule, one byte
    def _rule_byte(self, number, state, unit, value, effects):
        key = (number, state, unit if state[0] is not None else -1, value)
        done = self._memo.get(key)
        if done is None:
            local = Effects()
            new = self._rule_step(number, state, unit, value, local)
            done = (new, tuple(local.reports), tuple(local.loads.items()),
                    tuple(test for _, test in local.tests.values()))
            self._memo[key] = done
        new, reports, loads, tests = done
        effects.reports.update(reports)
        effects.loads.update(loads)
        for test in tests:
            effects.issue(self.models[number], test)
        return new

    def _rule_step(self, number, state, unit, value, effects):
        model = self.models[number]
        phase, k0, threads, counter_thread = state
        spawned = []

        if phase is not None:
            phase = self._phase_byte(model, phase, unit, value, spawned, effects)

        if model.stream:
            k0, done = self._search(model.steps[0].data, k0, value)
            if done:
                spawned.append((1, 0))

        new_threads = set()
        for thread in threads:
            kind = thread[0]
            if kind == "c":
                self._content_thread(model, thread, value, new_threads, spawned)
            elif kind == "t":
                _, j, t = thread
                t += 1
                if t == model.steps[j].gap:
                    effects.issue(model, model.steps[j].test)
                    new_threads.add(("p", j))
                else:
                    new_threads.add(("t", j, t))

        if counter_thread is not None:
            counter_thread = self._counter_byte(model, counter_thread, value, spawned)

        threads, counter_thread = self._spawn(model, new_threads, counter_thread, spawned,
                                              effects)
        return (phase, k0, threads, counter_thread)

    def _phase_byte(self, model, phase, unit, value, spawned, effects):
        # ends holds the age in bytes of each completion of the anchor before the set was whole
        statuses, ends, complete = phase
        if ends:
            ends = self._age(model, ends)
        position = self.timeline.exact(unit)
        alive = True
        again = False
        tracking = False
        new = []
        for i, item in enumerate(model.pos):
            done, part = statuses[i]
            if isinstance(item, PosContent):
                anchor = i == model.anchor
                if done and not anchor:
                    new.append((True, EMPTY))
                    continue
                startable = self.timeline.startable(item, unit)
                progress, finished = self._search(item.data, part, value, startable)
                if finished:
                    done = True
                    if anchor:
                        if complete:
                            again = True
                        else:
                            ends = self._latest(model, ends | {0})
                can_start = self.timeline.later(item, unit)
                if not done and not progress and not can_start:
                    alive = False
                if anchor and (progress or can_start):
                    tracking = True
                new.append((done, progress))
            else:
                test = item.test
                m = -1 if position is None else position - test.offset
                if not done and 0 <= m < test.size:
                    part = _test_byte(test, part, m, value)
                    if m == test.size - 1:
                        if _final_test(test, part):
                            done = True
                            part = None
                        else:
                            alive = False
                new.append((done, part))
        if not alive:
            return None
        statuses = tuple(new)
        if all(done for done, _ in statuses):
            # Chain items match after the byte that completes the set, so a byte_test whose
            # operand ends on that byte is not issued.
            first = model.steps[0] if model.steps else None
            late = first is not None and first.kind == "t"
            if not complete:
                if model.steps:
                    for age in sorted(ends, reverse=True):
                        if not (late and age == first.gap):
                            spawned.append((0, age))
                else:
                    effects.reports.add(model.index)
                    return None
                complete = True
                ends = EMPTY
            elif again and not (late and first.gap == 0):
                spawned.append((0, 0))
            if not tracking:
                return None
        return (statuses, ends, complete)

    def _phase_enter(self, model, phase, unit):
        """Positional progress on the zone counter's EXP, which starts the next unit."""
        statuses, ends, complete = phase
        tracking = False
        for i, item in enumerate(model.pos):
            done, part = statuses[i]
            if isinstance(item, PosContent) and (not done or i == model.anchor):
                reaches = self.timeline.reaches(item, unit)
                if not done and not part and not reaches:
                    return None
                if i == model.anchor and (part or reaches):
                    tracking = True
        if complete and not tracking:
            return None
        return phase

    @staticmethod
    def _age(model, ends):
        """Ends one byte older. Ages that no window can use are dropped, and ages at which the
        first chain step behaves alike are clamped, so a zone keeps the set finite."""
        step = model.steps[0]
        clamp = True
        if step.counter:
            if step.kind == "t":
                bound = step.gap
            elif step.within is None or step.distance >= UNROLL:
                bound = step.distance
            else:
                bound = step.distance + step.within
            # any of these ages fails the counter load with a gap under 16
            bound -= UNROLL - 1
        elif step.kind == "t":
            bound, clamp = step.gap, False
        elif step.within is None:
            bound = step.distance + 1
        else:
            bound, clamp = step.distance + step.within, False
        out = set()
        for age in ends:
            age += 1
            if age > bound:
                if not clamp:
                    continue
                age = bound
            out.add(age)
        return frozenset(out)

    @staticmethod
    def _latest(model, ends):
        # A counted step keeps one anchor (5.2), the first one when it has no within.
        step = model.steps[0]
        if not step.counter or len(ends) < 2:
            return ends
        if step.kind == "c" and step.within is None:
            return frozenset({max(ends)})
        return frozenset({min(ends)})

    def _content_thread(self, model, thread, value, new_threads, spawned):
        _, j, t, part = thread
        step = model.steps[j]
        data = step.data
        length = len(data)
        t += 1
        if step.within is None:
            t = min(t, step.distance + 1)
        startable = t >= step.distance + 1 and (step.within is None
                                                or t + length - 1 <= step.distance + step.within)
        progress, finished = self._search(data, part, value, startable)
        if finished:
            spawned.append((j + 1, 0))
        if step.within is not None and not progress and t + length > step.distance + step.within:
            return
        new_threads.add(("c", j, t, progress))

    def _search(self, data, part, value, startable=True):
        progress = set()
        finished = False
        for k in part:
            if value == data[k]:
                if k + 1 == len(data):
                    finished = True
                else:
                    progress.add(k + 1)
        if startable and value == data[0]:
            if len(data) == 1:
                finished = True
            else:
                progress.add(1)
        return frozenset(progress), finished

    def _counter_byte(self, model, counter_thread, value, spawned):
        j = model.counter_step()
        step = model.steps[j]
        phase = counter_thread[0]
        if phase == "x":
            _, t, part = counter_thread
            t = min(t + 1, step.distance + 1)
            part, finished = self._search(step.data, part, value, t >= step.distance + 1)
            if finished:
                spawned.append((j + 1, 0))
            return ("x", t, part)
        if phase in ("s", "w"):
            part, finished = self._search(step.data, counter_thread[1], value)
            if finished:
                spawned.append((j + 1, 0))
            return (phase, part)
        if phase == "v":
            _, t, part = counter_thread
            t += 1
            length = len(step.data)
            part, finished = self._search(step.data, part, value, t + length - 1 <= step.within)
            if finished:
                spawned.append((j + 1, 0))
            if not part and t + length > step.within:
                return None
            return ("v", t, part)
        if phase == "P":
            return None
        return counter_thread

    def _spawn(self, model, threads, counter_thread, spawned, effects):
        index = 0
        while index < len(spawned):
            j, elapsed = spawned[index]
            index += 1
            if j == len(model.steps):
                effects.reports.add(model.index)
                continue
            step = model.steps[j]
            if step.counter:
                counter_thread = self._counter_anchor(model, step, counter_thread, elapsed,
                                                      effects)
                continue
            if step.kind == "t":
                if elapsed == step.gap:
                    effects.issue(model, step.test)
                    threads.add(("p", j))
                elif elapsed < step.gap:
                    threads.add(("t", j, elapsed))
                continue
            threads.add(("c", j, elapsed, EMPTY))
        return self._prune(model, threads), counter_thread

    def _counter_anchor(self, model, step, counter_thread, elapsed, effects):
        def load(value):
            value -= elapsed
            if value < 16:
                raise GroupError("a counted gap ends less than 16 bytes after the positional "
                                 "items complete", model.rule)
            effects.loads[model.counter] = value

        if step.kind == "t":
            load(step.gap)
            return ("T",)
        if step.within is None:
            if counter_thread is not None:
                return counter_thread
            load(step.distance)
            return ("d",)
        if step.distance < 16:
            load(step.distance + step.within)
            return ("x", min(elapsed, step.distance + 1), EMPTY)
        load(step.distance)
        return ("d",)

    def _prune(self, model, threads):
        if not threads:
            return EMPTY
        merged = {}
        out = set()
        for thread in threads:
            if thread[0] != "c":
                out.add(thread)
                continue
            _, j, t, part = thread
            step = model.steps[j]
            if step.within is None and t >= step.distance + 1:
                merged[j] = merged.get(j, EMPTY) | part
            else:
                out.add(thread)
        for j, part in merged.items():
            out.add(("c", j, model.steps[j].distance + 1, part))

        # A thread past its delay with nothing in progress is covered by a later anchor.
        latest = {}
        for thread in out:
            if thread[0] == "c":
                _, j, t, part = thread
                if t >= model.steps[j].distance + 1:
                    latest[j] = min(latest.get(j, t), t)
        final = set()
        for thread in out:
            if thread[0] == "c":
                _, j, t, part = thread
                if (not part and t >= model.steps[j].distance + 1 and latest[j] < t):
                    continue
            final.add(thread)
        return frozenset(final)

    # One rule, one event
    def _rule_event(self, number, state, symbol, effects):
        model = self.models[number]
        phase, k0, threads, counter_thread = state
        spawned = []
        new_threads = set()
        if symbol in (BT_TRUE, BT_FALSE):
            for thread in threads:
                if thread[0] == "p":
                    if symbol == BT_TRUE:
                        spawned.append((thread[1] + 1, model.steps[thread[1]].gap))
                else:
                    new_threads.add(thread)
            if counter_thread is not None and counter_thread[0] == "P":
                if symbol == BT_TRUE:
                    j = model.counter_step()
                    spawned.append((j + 1, model.steps[j].gap))
                counter_thread = None
        else:
            new_threads = set(threads)
            k = symbol - EXP0
            if model.counter == k and counter_thread is not None:
                counter_thread = self._counter_expiry(model, counter_thread, effects)
        threads, counter_thread = self._spawn(model, new_threads, counter_thread, spawned,
                                              effects)
        return (phase, k0, threads, counter_thread)

    def _counter_expiry(self, model, counter_thread, effects):
        step = model.steps[model.counter_step()]
        phase = counter_thread[0]
        if phase in ("x", "w", "Z"):
            return None
        if phase == "T":
            effects.issue(model, step.test)
            return ("P",)
        if phase == "d":
            if step.within is None:
                return ("s", EMPTY)
            if step.within >= 16:
                effects.loads[model.counter] = step.within
                return ("w", EMPTY)
            return ("v", 0, EMPTY)
        return counter_thread

    # Exploration
    def build(self):
        idle_config = (self.timeline.last, ())
        index = {}
        states = []
        rows = []
        queue = deque()
        cache = {}

        def state_of(config, actions):
            key = (config, actions)
            number = index.get(key)
            if number is None:
                number = len(states)
                if number >= self.LIMIT:
                    raise GroupError(f"group DFA exceeds {self.LIMIT} states")
                index[key] = number
                states.append(key)
                rows.append(None)
                queue.append(number)
            return number

        def record(effects):
            for key, (_, test) in effects.tests.items():
                self.tests_by_key[key] = test
            return effects.actions()

        self.idle = state_of(idle_config, NO_ACTIONS)
        self.explored_start = self.idle
        while queue:
            number = queue.popleft()
            config = states[number][0]
            row = cache.get(config)
            if row is None:
                row = {}
                pending, counters = self.possible(config)
                if not pending:
                    target, effects = self.seg(config)
                    row[SEG] = (target, record(effects))
                    position = self.timeline.exact(config[0])
                    symbols = (self.plan.free_symbols if position is None
                               else self.plan.symbols_at(position))
                    for cls, value in symbols:
                        target, effects = self.byte(config, value)
                        row[cls] = (target, record(effects))
                    if position is None:
                        for cls, base in self.plan.aliases:
                            row[cls] = row[base]
                for k in sorted(counters):
                    target, effects = self.event(config, EXP0 + k)
                    row[EXP0 + k] = (target, record(effects))
                if pending:
                    for symbol in (BT_TRUE, BT_FALSE):
                        target, effects = self.event(config, symbol)
                        row[symbol] = (target, record(effects))
                cache[config] = row
            rows[number] = {symbol: state_of(*target) for symbol, target in row.items()}

        self.raw_states = states
        self.raw_rows = rows
        return self._minimize(states, rows)

    def _minimize(self, states, rows):
        root = rows[self.idle]
        full_root = [root.get(symbol, self.idle) for symbol in range(CLASSES)]
        table = [[row.get(symbol, full_root[symbol]) for symbol in range(CLASSES)]
                 for row in rows]
        actions = [key[1] for key in states]

        labels = {}
        block = [labels.setdefault(action, len(labels)) for action in actions]
        count = len(labels)
        while True:
            signatures = {}
            new_block = []
            for number in range(len(states)):
                signature = (block[number],) + tuple(block[target] for target in table[number])
                new_block.append(signatures.setdefault(signature, len(signatures)))
            if len(signatures) == count:
                break
            count = len(signatures)
            block = new_block

        # Renumber with the idle state first
        order = {}
        order[block[self.idle]] = 0
        for number in range(len(states)):
            order.setdefault(block[number], len(order))
        self.state_count = len(order)
        self.rows = [None] * len(order)
        self.actions = [None] * len(order)
        self.origin = [None] * len(order)
        self.occurs = [0] * len(order)
        for number in range(len(states)):
            new = order[block[number]]
            for symbol in rows[number]:
                self.occurs[new] |= 1 << symbol
            if self.rows[new] is None:
                self.rows[new] = [order[block[target]] for target in table[number]]
                self.actions[new] = actions[number]
                self.origin[new] = number
        self.final_of = [order[block[number]] for number in range(len(states))]
        self.idle = 0
        self.start = 0
        self.resume = 0
        self._merge_states()
        self._merge_classes()
        self._narrow_maps()
        self._choose_rows()
        return self

    def _narrow_maps(self):
        from .classmaps import narrow
        self.position_maps, self.narrowing = narrow(self)

    def _merge_states(self):
        # A symbol that cannot occur in a state never reaches it, so states with the same
        # actions may share an id when they agree on every symbol that can occur in both. The
        # lower id survives, so idle stays 0.
        self.merged_states = 0
        count = self.state_count
        rows = [list(row) for row in self.rows]
        occurs = list(self.occurs)
        actions = self.actions
        parent = list(range(count))

        def find(state):
            while parent[state] != state:
                state = parent[state]
            return state

        # Trial merge, undone when it would join different actions
        def merge(first, second):
            trail = []
            work = [(first, second)]
            while work:
                one, other = work.pop()
                one, other = find(one), find(other)
                if one == other:
                    continue
                if actions[one] != actions[other]:
                    for kept, gone, row, mask in reversed(trail):
                        parent[gone] = gone
                        rows[kept] = row
                        occurs[kept] = mask
                    return False
                if other < one:
                    one, other = other, one
                trail.append((one, other, list(rows[one]), occurs[one]))
                parent[other] = one
                common = occurs[one] & occurs[other]
                extra = occurs[other] & ~occurs[one]
                for x in range(CLASSES):
                    if common >> x & 1:
                        work.append((rows[one][x], rows[other][x]))
                    elif extra >> x & 1:
                        rows[one][x] = rows[other][x]
                occurs[one] |= occurs[other]
            return True

        # Trying every pair took minutes on large groups, so trials start only between states
        # that have the same actions and symbols apart from EXP and lead to such states.
        events = (1 << EXP0) | (1 << EXP1)
        labels = {}
        block = [labels.setdefault((actions[state], occurs[state] & ~events), len(labels))
                 for state in range(count)]
        while True:
            labels = {}
            refined = []
            for state in range(count):
                mask = occurs[state] & ~events
                signature = (block[state],) + tuple(block[rows[state][x]] for x in range(CLASSES)
                                                    if mask >> x & 1)
                refined.append(labels.setdefault(signature, len(labels)))
            if len(labels) == len(set(block)):
                break
            block = refined
        families = {}
        for state in range(count):
            families.setdefault(block[state], []).append(state)
        for members in families.values():
            for k, first in enumerate(members):
                for second in members[k + 1:]:
                    if find(first) != find(second):
                        merge(first, second)

        roots = [state for state in range(count) if parent[state] == state]
        if len(roots) == count:
            return
        number = {root: k for k, root in enumerate(roots)}
        self.rows = [[number[find(target)] for target in rows[root]] for root in roots]
        self.occurs = [occurs[root] for root in roots]
        self.actions = [actions[root] for root in roots]
        self.origin = [self.origin[root] for root in roots]
        self.final_of = [number[find(state)] for state in self.final_of]
        self.merged_states = count - len(roots)
        self.state_count = len(roots)

    def _merge_classes(self):
        # Byte classes that lead every state to the same place share one number.
        rows = self.rows
        columns = {}
        renumber = {}
        for x in range(FIRST_CLASS, FIRST_CLASS + self.plan.count):
            column = tuple(row[x] for row in rows)
            renumber[x] = columns.setdefault(column, FIRST_CLASS + len(columns))
        self.class_renumber = renumber
        if len(columns) == self.plan.count:
            return
        merged = []
        for row in rows:
            new = list(row[:FIRST_CLASS]) + [self.idle] * (CLASSES - FIRST_CLASS)
            for x, target in renumber.items():
                new[target] = row[x]
            merged.append(new)
        root = merged[self.idle]
        for new in merged:
            for x in range(FIRST_CLASS + len(columns), CLASSES):
                new[x] = root[x]
        self.rows = merged
        self.plan.renumber(renumber)
        occurs = []
        for mask in self.occurs:
            new = mask & ((1 << FIRST_CLASS) - 1)
            for x, target in renumber.items():
                if mask >> x & 1:
                    new |= 1 << target
            occurs.append(new)
        self.occurs = occurs

    # Default rows
    def _choose_rows(self):
        # Symbols that never occur in a state (events of an idle counter, classes of other
        # positions) are free, so a state of row 1 takes row 1 there at no cost.
        rows = self.rows
        occurs = self.occurs
        zero = rows[self.idle]
        width = FIRST_CLASS + self.plan.count
        first = [_distance(row, zero, mask) for row, mask in zip(rows, occurs)]
        best = (sum(first), list(zero), [0] * len(rows))

        seeds = []
        wide = [s for s, d in enumerate(first) if 2 * d > width]
        if wide:
            seeds.append(_column_modes(rows, occurs, wide, zero))
        seeds += [rows[s] for s in sorted(range(len(rows)), key=lambda s: -first[s])[:2]]
        for seed in seeds:
            one = list(seed)
            cost = None
            for _ in range(ROW_ROUNDS):
                side = [int(_distance(row, one, mask) < d)
                        for row, mask, d in zip(rows, occurs, first)]
                side[self.idle] = 0
                members = [s for s, chosen in enumerate(side) if chosen]
                if not members:
                    break
                one = _column_modes(rows, occurs, members, zero)
                total = sum(_distance(row, one, mask) if chosen else d
                            for row, mask, chosen, d in zip(rows, occurs, side, first))
                if cost is not None and total >= cost:
                    break
                cost = total
                if cost < best[0]:
                    best = (cost, list(one), side)
        self.default_rows = (list(zero), best[1])
        self.row_of = best[2]

        # The free symbols of each state follow its default row, as the tables will.
        for row, mask, side in zip(rows, occurs, self.row_of):
            default = self.default_rows[side]
            for x in range(CLASSES):
                if not mask >> x & 1:
                    row[x] = default[x]

    # Summary figures
    def entries(self):
        return [[x for x in range(CLASSES) if row[x] != self.default_rows[side][x]]
                for row, side in zip(self.rows, self.row_of)]

    def entries_one_row(self):
        zero = self.rows[self.idle]
        return sum(_distance(row, zero, mask) for row, mask in zip(self.rows, self.occurs))


def _distance(row, other, mask):
    return sum(1 for x in range(CLASSES) if mask >> x & 1 and row[x] != other[x])


def _column_modes(rows, occurs, members, zero):
    # Ties keep the value of row 0, so a class that no member needs copies row 0.
    out = []
    for x in range(CLASSES):
        counts = {}
        for s in members:
            if occurs[s] >> x & 1:
                counts[rows[s][x]] = counts.get(rows[s][x], 0) + 1
        top = max(counts.values(), default=0)
        out.append(zero[x] if counts.get(zero[x], 0) == top
                   else min(t for t, c in counts.items() if c == top))
    return out
