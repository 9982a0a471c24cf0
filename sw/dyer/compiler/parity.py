# ---------------------------------------------------------------------------
# parity.py : row and label choices that balance id parity
# ---------------------------------------------------------------------------

from .automaton import CLASSES, FIRST_CLASS, NO_ACTIONS, _distance

# Row 0 states take even ids and row 1 states odd ids, so the ACTION words split by parity,
# and the entry of class x of state s sits at a TRANS address of parity s[0] ^ x[0].
BALANCE_SLACK = 64
SPREAD_LIMIT = 0.875


def set_row(automaton, state, side):
    automaton.row_of[state] = side
    row = automaton.rows[state]
    default = automaton.default_rows[side]
    mask = automaton.occurs[state]
    for x in range(CLASSES):
        if not mask >> x & 1:
            row[x] = default[x]


def spread_actions(automata, words, free=None):
    """Move states with actions to the other row, cheapest first, while one row has too many.

    Each parity has half of the ACTION words, so a rule set whose states with actions sit
    mostly on row 0 runs out of even words while odd ones stay free. States move while one row
    holds more than SPREAD_LIMIT of a parity's words, those that cost no TRANS entry first.
    Next to a running image, free gives the even and odd words that it leaves, and a row may
    fill SPREAD_LIMIT of those.
    """
    count = [0, 0]
    moves = []
    for number, automaton in enumerate(automata):
        rows = automaton.default_rows
        for state in range(automaton.state_count):
            if automaton.actions[state] == NO_ACTIONS:
                continue
            side = automaton.row_of[state]
            count[side] += 1
            mask = automaton.occurs[state]
            row = automaton.rows[state]
            cost = _distance(row, rows[1 - side], mask) - _distance(row, rows[side], mask)
            moves.append((cost, number, state, side))
    moves.sort()
    if free is None:
        free = (words // 2, words // 2)
    limits = [int(words_free * SPREAD_LIMIT) for words_free in free]
    before = list(count)
    extra = 0
    for cost, number, state, side in moves:
        if count[side] <= limits[side] or count[1 - side] >= limits[1 - side]:
            continue
        set_row(automata[number], state, 1 - side)
        count[side] -= 1
        count[1 - side] += 1
        extra += cost
    return {"before": before, "after": count, "entries": extra}


def _demand(automaton, labels):
    """Per label, entries at even addresses less entries at odd addresses."""
    out = {x: 0 for x in labels}
    defaults = automaton.default_rows
    for row, mask, side in zip(automaton.rows, automaton.occurs, automaton.row_of):
        default = defaults[side]
        for x in labels:
            if mask >> x & 1 and row[x] != default[x]:
                out[x] += 1 if (x ^ side) & 1 == 0 else -1
    return out


def swap_labels(automaton, first, second):
    for row in automaton.rows:
        row[first], row[second] = row[second], row[first]
    for row in automaton.default_rows:
        row[first], row[second] = row[second], row[first]
    bits = (1 << first) | (1 << second)
    occurs = []
    for mask in automaton.occurs:
        if bool(mask >> first & 1) != bool(mask >> second & 1):
            mask ^= bits
        occurs.append(mask)
    automaton.occurs = occurs
    swap = {first: second, second: first}
    automaton.position_maps = [tuple(swap.get(x, x) for x in table)
                               for table in automaton.position_maps]
    automaton.plan.count = max(max(table) for table in automaton.position_maps) + 1 - FIRST_CLASS


def balance(automata, slack=BALANCE_SLACK):
    """Swap byte labels inside groups until even and odd TRANS addresses are used alike.

    Only labels that no class map shared with another group contains may move, and nothing
    moves while the excess of one parity is slack entries or less. Returns the even less odd
    entries before and after, and the swaps made.
    """
    owners = {}
    for number, automaton in enumerate(automata):
        for table in set(automaton.position_maps):
            owners.setdefault(table, set()).add(number)
    demand = {}
    excess = 0
    for number, automaton in enumerate(automata):
        shared = set()
        for table in set(automaton.position_maps):
            if len(owners[table]) > 1:
                shared |= set(table)
        fixed = [x for x in range(CLASSES) if x < FIRST_CLASS or x in shared]
        excess += sum(_demand(automaton, fixed).values())
        labels = [x for x in range(FIRST_CLASS, CLASSES) if x not in shared]
        demand[number] = _demand(automaton, labels)
    excess += sum(sum(d.values()) for d in demand.values())
    before = excess
    if abs(excess) <= slack:
        return {"before": before, "after": excess, "swaps": 0}
    swaps = 0

    while abs(excess) > 1:
        best = None
        for number, labels in demand.items():
            items = sorted(labels.items())
            for k, (first, one) in enumerate(items):
                for second, other in items[k + 1:]:
                    if (first ^ second) & 1:
                        after = excess - 2 * (one + other)
                        if best is None or abs(after) < abs(best[0]):
                            best = (after, number, first, second)
        if best is None or abs(best[0]) >= abs(excess):
            break
        excess, number, first, second = best
        labels = demand[number]
        labels[first], labels[second] = -labels[second], -labels[first]
        swap_labels(automata[number], first, second)
        swaps += 1
    return {"before": before, "after": excess, "swaps": swaps}
