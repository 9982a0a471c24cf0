# ---------------------------------------------------------------------------
# reuse.py : new group version built on its running predecessor
# ---------------------------------------------------------------------------

from .automaton import CLASSES, FIRST_CLASS, NO_ACTIONS
from .tables import (ACTION, ACTION_WORDS, OFFSETS, PlacementError, TRANS, action_word,
                     action_words, group_maps)


class Predecessor:
    """The running version of a group that a new version replaces."""

    def __init__(self, base, number):
        seen, maps, tables = base.states[number]
        self.number = number
        self.seen = seen
        self.tables = [tables[m] for m in maps]
        self.pairs = base.pairs_of(number)
        self.memory = base.memory[self.pairs]


# Labels
def fixed_buckets(automaton):
    narrowing = automaton.narrowing
    idle = automaton.rows[automaton.idle]
    agnostic = len({idle[x] for x in range(FIRST_CLASS, CLASSES)}) == 1
    return [bucket for bucket in range(len(automaton.position_maps))
            if narrowing is None or not narrowing.free[bucket] or not agnostic]


def _label_sets(tables, buckets):
    sets = {}
    for bucket in buckets:
        for value, label in enumerate(tables[bucket]):
            sets.setdefault(label, set()).add((bucket, value))
    return {label: frozenset(members) for label, members in sets.items()}


def permute_labels(automaton, mapping):
    """Renumber byte labels by mapping, a permutation of FIRST_CLASS to CLASSES - 1."""
    full = list(range(CLASSES))
    for old, new in mapping.items():
        full[old] = new

    def moved(row):
        out = list(row)
        for x in range(FIRST_CLASS, CLASSES):
            out[full[x]] = row[x]
        return out

    automaton.rows = [moved(row) for row in automaton.rows]
    automaton.default_rows = tuple(moved(row) for row in automaton.default_rows)
    occurs = []
    for mask in automaton.occurs:
        new = mask & ((1 << FIRST_CLASS) - 1)
        for x in range(FIRST_CLASS, CLASSES):
            if mask >> x & 1:
                new |= 1 << full[x]
        occurs.append(new)
    automaton.occurs = occurs
    automaton.position_maps = [tuple(full[x] for x in table) for table in automaton.position_maps]
    automaton.plan.count = max(max(table) for table in automaton.position_maps) + 1 - FIRST_CLASS


def follow_labels(automaton, tables):
    """Give the labels of the group's own maps the numbers that the predecessor uses for the
    same bytes, so that unchanged states keep their rows. Returns the labels matched."""
    buckets = fixed_buckets(automaton)
    new = _label_sets(automaton.position_maps, buckets)
    old = _label_sets(tables, buckets)
    by_set = {members: label for label, members in old.items()}
    mapping = {}
    for label, members in new.items():
        target = by_set.get(members)
        if target is not None and label >= FIRST_CLASS and target >= FIRST_CLASS:
            mapping[label] = target
    matched = len(mapping)
    if any(old != new for old, new in mapping.items()):
        rest = [x for x in range(FIRST_CLASS, CLASSES) if x not in mapping]
        free = [x for x in range(FIRST_CLASS, CLASSES) if x not in mapping.values()]
        mapping.update(zip(rest, free))
        permute_labels(automaton, mapping)
    return matched


# States
def _symbols(mask):
    return [x for x in range(CLASSES) if mask >> x & 1]


def shared_states(automaton, predecessor, tests):
    """Map new states onto running ids that do the same on every symbol that can reach them.

    A running id keeps its TRANS entries and its action list, and takes the new version's
    default rows on every other symbol, because ROOT is read with the new slot. Returns
    {state: id}, under which every entry of a mapped id leads to the id of the new target
    exactly.
    """
    seen = predecessor.seen
    trans = predecessor.memory[TRANS]
    count = automaton.state_count
    rows = automaton.rows
    defaults = automaton.default_rows
    symbols = [_symbols(mask) for mask in automaton.occurs]
    wanted = [() if actions == NO_ACTIONS else action_words(actions, tests)
              for actions in automaton.actions]
    by_words = {}
    stored = {}
    for old, (_, address, words) in seen.items():
        by_words.setdefault(words if address else (), []).append(old)
        entries = {}
        for x in range(CLASSES):
            entry = trans.get((old & ~(OFFSETS - 1)) | ((old & (OFFSETS - 1)) ^ x), 0)
            if entry >> 18 & 1 and (entry >> 13 & 31) == x:
                entries[x] = entry & 0x1FFF
        stored[old] = entries

    def agrees(n, old, targets):
        entries = stored[old]
        default = defaults[old & 1]
        for x in symbols[n]:
            target = rows[n][x]
            if x in entries:
                if not targets(target, entries[x]):
                    return False
            elif target != default[x]:
                return False
        return True

    # Greatest relation, then one id per state
    related = [set(by_words.get(wanted[n], ())) for n in range(count)]
    changed = True
    while changed:
        changed = False
        for n in range(count):
            if not related[n]:
                continue
            keep = {old for old in related[n]
                    if agrees(n, old, lambda target, entry: entry in related[target])}
            if len(keep) != len(related[n]):
                related[n] = keep
                changed = True
    chosen = {}
    for first in [automaton.idle] + list(range(count)):
        if first in chosen or not related[first]:
            continue
        chosen[first] = min(related[first])
        work = [first]
        while work:
            n = work.pop()
            entries = stored[chosen[n]]
            for x in symbols[n]:
                target = rows[n][x]
                if x in entries and target not in chosen and entries[x] in related[target]:
                    chosen[target] = entries[x]
                    work.append(target)
    stable = False
    while not stable:
        stable = True
        for n in list(chosen):
            if not agrees(n, chosen[n], lambda target, entry: chosen.get(target) == entry):
                del chosen[n]
                stable = False
    return chosen


def new_entries(automaton, chosen):
    """Entries of the states that are not shared, against default row 0 and row 1."""
    out = {}
    for n in range(automaton.state_count):
        if n in chosen:
            continue
        row = automaton.rows[n]
        out[n] = tuple([x for x in _symbols(automaton.occurs[n]) if row[x] != default[x]]
                       for default in automaton.default_rows)
    return out


def place_beside(placed, tests, predecessor, chosen, entries):
    """Place a new version whose shared states keep their running ids and entries.

    Returns the TRANS entries written for the states that are not shared."""
    group = placed.group
    home = placed.bin
    automaton = group.automaton
    actions = automaton.actions
    rows = automaton.row_of
    order = sorted(entries, key=lambda s: (actions[s] == NO_ACTIONS,
                                           -len(entries[s][rows[s]]), s))
    ids = [chosen.get(state) for state in range(automaton.state_count)]
    stored = {}
    for state in order:
        # Between the fragments that the running image leaves, a state that finds no room on
        # its own row may still fit on the other one, at the cost of its entries there.
        with_actions = actions[state] != NO_ACTIONS
        number = None
        for side in (rows[state], 1 - rows[state]):
            mask = 0
            for x in entries[state][side]:
                mask |= 1 << x
            number = home.place_state(mask, with_actions, side)
            if number is not None:
                stored[state] = entries[state][side]
                break
        if number is None:
            what = "TRANS entries"
            if with_actions and not home.action_words_free():
                what = f"ACTION words ({ACTION_WORDS:,} states with actions)"
            raise PlacementError(f"out of {what} on pairs {home.pairs}")
        ids[state] = number
    placed.ids = ids
    placed.root = [ids[target] for row in automaton.default_rows for target in row]

    memory = predecessor.memory
    for state, old in chosen.items():
        block = old & ~(OFFSETS - 1)
        for x in range(CLASSES):
            address = block | ((old & (OFFSETS - 1)) ^ x)
            entry = memory[TRANS].get(address, 0)
            if entry >> 18 & 1 and (entry >> 13 & 31) == x:
                home.entries[address] = entry
        _, address, words = predecessor.seen[old]
        if address:
            home.action[old % ACTION_WORDS] = memory[ACTION][old % ACTION_WORDS]
            home.lists[words] = address
            for k, word in enumerate(words):
                home.aux[address + k] = word
    for state, labels in stored.items():
        row = automaton.rows[state]
        base = ids[state] & ~(OFFSETS - 1)
        offset = ids[state] & (OFFSETS - 1)
        for x in labels:
            home.entries[base | (offset ^ x)] = ids[row[x]] | (x << 13) | (1 << 18)
        if actions[state] != NO_ACTIONS:
            address = home.list_address(action_words(actions[state], tests))
            home.action[ids[state] % ACTION_WORDS] = action_word(ids[state], address)

    maps = group_maps(group)
    placed.mapsel = [home.map_id(table) for table in maps[:32]]
    placed.tail_map = home.map_id(maps[32])
    home.groups.append(placed)
    return sum(len(labels) for labels in stored.values())
