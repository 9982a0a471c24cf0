# ---------------------------------------------------------------------------
# grouping.py : connection classes and rule groups
# ---------------------------------------------------------------------------

import copy

from .automaton import EXACT_DEPTH, GroupAutomaton, GroupError, Timeline, class_count
from .parse import CompileError

MAX_CLASSES = 15
MAX_PORT_ENTRIES = 32
MIN_FRAGMENT = 4
SECOND_GROUP_COST = 64


class ConnectionClasses:
    def __init__(self, models):
        entries = {}
        wildcard = {6: [], 17: []}
        for model in models:
            rule = model.rule
            if rule.dst_ports:
                for port in rule.dst_ports:
                    entries.setdefault((rule.proto, port), ([], []))[0].append(rule.index)
            elif rule.src_ports:
                for port in rule.src_ports:
                    entries.setdefault((rule.proto, port), ([], []))[1].append(rule.index)
            else:
                wildcard[rule.proto].append(rule.index)

        rule_of = {model.rule.index: model.rule for model in models}
        if len(entries) > MAX_PORT_ENTRIES:
            toward, away = list(entries.values())[MAX_PORT_ENTRIES]
            raise CompileError(f"rules name {len(entries)} (protocol, port) pairs, more than "
                               f"{MAX_PORT_ENTRIES} connection-class entries",
                               rule_of[min(toward + away)])
        signatures = {}
        self.ports = []
        for (proto, port), (toward, away) in sorted(entries.items(), key=lambda e: (e[0][1],
                                                                                     e[0][0])):
            key = (proto, tuple(sorted(toward)), tuple(sorted(away)))
            if key not in signatures:
                signatures[key] = len(signatures) + 1
                if signatures[key] == MAX_CLASSES + 1:
                    first_over = rule_of[min(toward + away)]
            self.ports.append((proto, port, signatures[key]))
        if len(signatures) > MAX_CLASSES:
            raise CompileError(f"rules need {len(signatures)} connection classes, more than "
                               f"{MAX_CLASSES}", first_over)

        self.rule_lists = {}
        for (proto, toward, away), number in signatures.items():
            extra = wildcard[proto]
            self.rule_lists[(number, 0)] = tuple(sorted(set(toward) | set(extra)))
            self.rule_lists[(number, 1)] = tuple(sorted(set(away) | set(extra)))
        everything = tuple(sorted(wildcard[6] + wildcard[17]))
        self.rule_lists[(0, 0)] = everything
        self.rule_lists[(0, 1)] = everything
        self.count = len(signatures)

    def class_ports(self, number):
        return [(proto, port) for proto, port, klass in self.ports if klass == number]


class Group:
    def __init__(self, automaton, models):
        self.automaton = automaton
        self.models = models
        self.rules = [model.index for model in models]
        self.depth = automaton.depth
        literals = [model.entry_literal() for model in models if model.stream]
        self.literals = sorted(set(literals))
        self.noskip = any(len(literal) < MIN_FRAGMENT for literal in literals)
        self.longest = max([len(literal) for literal in literals] + [1])
        self.entry_count = sum(len(row) for row in automaton.entries())
        self.number = None
        self.key = tuple(sorted(model.rule.signature() for model in models))

    @property
    def states(self):
        return self.automaton.state_count


def build_group(models):
    # Below EXACT_DEPTH every position may also be tracked exactly, and the cheaper DFA is kept.
    local = [copy.copy(model) for model in models]
    try:
        group = Group(GroupAutomaton(local).build(), local)
    except GroupError:
        if Timeline(models).end > EXACT_DEPTH:
            raise
        group = None
    if group is None or (group.automaton.timeline.zones
                         and group.automaton.timeline.end <= EXACT_DEPTH):
        local = [copy.copy(model) for model in models]
        try:
            exact = Group(GroupAutomaton(local, zones=False).build(), local)
        except GroupError:
            if group is None:
                raise
        else:
            if group is None or exact.entry_count <= group.entry_count:
                group = exact
    return group


def _try(parts):
    groups = []
    for part in parts:
        groups.append(build_group(part))
    return groups


def _split_by_bytes(models):
    data = [set(b"".join(model.literals())) for model in models]
    side = [0] * len(models)
    order = sorted(range(len(models)), key=lambda k: -len(data[k]))
    used = [set(), set()]
    for k in order:
        grow = [len(data[k] - used[0]), len(data[k] - used[1])]
        pick = 0 if (grow[0], len(used[0])) <= (grow[1], len(used[1])) else 1
        side[k] = pick
        used[pick] |= data[k]

    def cost():
        sets = [set(), set()]
        for k, s in enumerate(side):
            sets[s] |= data[k]
        return (max(len(sets[0]), len(sets[1])), len(sets[0]) + len(sets[1]))

    best = cost()
    improved = True
    while improved:
        improved = False
        for k in order:
            side[k] ^= 1
            trial = cost()
            if trial < best and 0 < sum(side) < len(side):
                best = trial
                improved = True
            else:
                side[k] ^= 1
    halves = [[m for m, s in zip(models, side) if s == h] for h in (0, 1)]
    return [half for half in halves if half]


def _split_by_classes(models):
    order = sorted(range(len(models)), key=lambda k: -class_count([models[k]]))
    side = [None] * len(models)
    for k in order:
        trial = []
        for pick in (0, 1):
            members = [models[j] for j in range(len(models)) if side[j] == pick] + [models[k]]
            trial.append((class_count(members), len(members), pick))
        side[k] = min(trial)[2]

    def cost():
        counts = [class_count([m for m, s in zip(models, side) if s == h]) for h in (0, 1)]
        return (max(counts), sum(counts))

    best = cost()
    for _ in range(3):
        improved = False
        for k in order:
            side[k] ^= 1
            trial = cost() if 0 < sum(side) < len(side) else None
            if trial is not None and trial < best:
                best = trial
                improved = True
            else:
                side[k] ^= 1
        if not improved:
            break
    halves = [[m for m, s in zip(models, side) if s == h] for h in (0, 1)]
    return [half for half in halves if half]


def _split_by_counters(models):
    """Counted gaps and zoned positions spread so that each group needs two counters at most."""
    chains = [0, 0]
    zoned = [False, False]
    side = {}

    def needs(model):
        return (int(model.counter_step() is not None), bool(Timeline([model]).zones))

    order = sorted(models, key=lambda model: (-sum(needs(model)), model.index))
    for model in order:
        chain, zone = needs(model)
        best = None
        for pick in (0, 1):
            count = chains[pick] + chain + int(zoned[pick] or zone)
            members = sum(1 for other in side.values() if other == pick)
            if count <= 2 and (best is None or (count, members) < best[0]):
                best = ((count, members), pick)
        if best is None:
            return []
        pick = best[1]
        side[model.index] = pick
        chains[pick] += chain
        zoned[pick] = zoned[pick] or zone
    halves = [[m for m in models if side[m.index] == h] for h in (0, 1)]
    return [half for half in halves if half]


def _counters(models):
    chains = sum(1 for model in models if model.counter_step() is not None)
    return chains + int(any(Timeline([model]).zones for model in models))


def make_groups(models, where):
    """Split the rules of one class and direction into at most two groups."""
    if not models:
        return []
    positional = [model for model in models if not model.stream]
    streaming = [model for model in models if model.stream]
    chains = [model for model in streaming if len(model.steps) > 1]
    plain = [model for model in streaming if len(model.steps) == 1]
    candidates = [[models]]
    if positional and streaming:
        candidates.append([positional, streaming])
    if chains and plain:
        candidates.append([positional + plain, chains])
        candidates.append([positional + chains, plain])
    if len(models) > 1:
        candidates.append(_split_by_bytes(models))
        if class_count(models) > 27:
            candidates.append(_split_by_classes(models))
        if _counters(models) > 2:
            candidates.append(_split_by_counters(models))

    best = None
    errors = []
    for parts in candidates:
        parts = [part for part in parts if part]
        if not parts or len(parts) > 2:
            continue
        try:
            groups = _try(parts)
        except GroupError as error:
            errors.append(error)
            continue
        cost = sum(group.entry_count for group in groups) + SECOND_GROUP_COST * (len(groups) - 1)
        if best is None or cost < best[0]:
            best = (cost, groups)
    if best is None:
        error = errors[-1]
        rule = error.rule
        text = f"{where}: the rules do not fit in two groups ({error.message})"
        if rule is None:
            rule = max(models, key=lambda model: class_count([model])).rule
            text += "; this rule needs the most byte classes"
        raise CompileError(text, rule)
    return best[1]
