# ---------------------------------------------------------------------------
# classmaps.py : class maps narrowed per position and shared
# ---------------------------------------------------------------------------

from .automaton import BT_FALSE, BT_TRUE, CLASSES, EXP0, EXP1, FIRST_CLASS, SEG

POSITIONS = 32
TAIL = POSITIONS
BUCKETS = POSITIONS + 1
BYTE_LABELS = ((1 << CLASSES) - 1) & ~((1 << FIRST_CLASS) - 1)
EVENT_LABELS = (1 << FIRST_CLASS) - 1


class MapError(Exception):
    """A narrowed map would change what a state does, so the group keeps its planned maps."""


def planned_maps(plan):
    """Class maps of positions 0 to 31 and of the tail, as the class plan gives them."""
    out = []
    for position in range(BUCKETS):
        bucket = plan.bucket_map(position)
        out.append(plan.maps[bucket] if bucket is not None else plan.free_map)
    return out


def reach(rows, occurs, maps, idle):
    """Bit mask of the buckets at which each state can take its next byte.

    A job starts every segment with SEG, so SEG leads to bucket 0. The idle state is taken to
    be at every bucket, because a walk that skips bytes leaves it there at any position.
    """
    at = [0] * len(rows)
    work = []

    def add(state, bucket):
        if not at[state] >> bucket & 1:
            at[state] |= 1 << bucket
            work.append((state, bucket))

    labels = [sorted(set(table)) for table in maps]
    for bucket in range(BUCKETS):
        add(idle, bucket)
    while work:
        state, bucket = work.pop()
        mask = occurs[state]
        row = rows[state]
        if mask >> SEG & 1:
            add(row[SEG], 0)
        for event in (EXP0, EXP1, BT_TRUE, BT_FALSE):
            if mask >> event & 1:
                add(row[event], bucket)
        if mask & BYTE_LABELS:
            following = min(bucket + 1, TAIL)
            for x in labels[bucket]:
                add(row[x], following)
    return at


def _buckets(mask):
    return [bucket for bucket in range(BUCKETS) if mask >> bucket & 1]


class Narrowing:
    """Per bucket, the byte partition that the states there need, and the labels it may use."""

    def __init__(self, automaton, maps):
        rows = automaton.rows
        occurs = automaton.occurs
        self.at = reach(rows, occurs, maps, automaton.idle)
        self.walkers = [state for state in range(len(rows)) if occurs[state] & BYTE_LABELS]
        self.members = []
        self.index = []
        self.blocks = []
        self.allowed = []
        self.targets = []
        for bucket in range(BUCKETS):
            members = [s for s in self.walkers if self.at[s] >> bucket & 1]
            table = maps[bucket]
            for state in members:
                for x in set(table):
                    if not occurs[state] >> x & 1:
                        raise MapError(f"class {x} reaches state {state} at bucket {bucket}")
            keys = {}
            masks = []
            labels = []
            columns = {x: tuple(rows[s][x] for s in members) for x in set(table)}
            for value in range(256):
                x = table[value]
                number = keys.setdefault(columns[x], len(keys))
                if number == len(masks):
                    masks.append(0)
                    labels.append(set())
                masks[number] |= 1 << value
                labels[number].add(x)
            self.members.append(members)
            self.index.append({s: k for k, s in enumerate(members)})
            self.blocks.append(masks)
            self.allowed.append([frozenset(label) for label in labels])
            self.targets.append(list(keys))

        # A bucket is free when its states never meet another bucket's labels, or do the same
        # on every byte, so any labelling of its partition keeps the DFA.
        self.agnostic = [len({rows[s][x] for x in range(FIRST_CLASS, CLASSES)
                              if occurs[s] >> x & 1}) == 1 for s in range(len(rows))]
        self.free = [all(self.at[s] == 1 << bucket or self.agnostic[s]
                         for s in self.members[bucket]) for bucket in range(BUCKETS)]

    def block_of(self, bucket):
        out = [0] * 256
        for number, mask in enumerate(self.blocks[bucket]):
            value = mask
            while value:
                low = value & -value
                out[low.bit_length() - 1] = number
                value ^= low
        return out

    def grouped(self):
        """Maps that keep the group's labels, one per set of compatible buckets."""
        order = sorted(range(BUCKETS), key=lambda b: (-len(self.blocks[b]), b))
        sets = []
        for bucket in order:
            block = self.block_of(bucket)
            allowed = [self.allowed[bucket][block[value]] for value in range(256)]
            for entry in sets:
                common = [a & b for a, b in zip(entry[1], allowed)]
                if all(common):
                    entry[0].append(bucket)
                    entry[1] = common
                    break
            else:
                sets.append([[bucket], allowed])
        out = [None] * BUCKETS
        for buckets, allowed in sets:
            table = tuple(min(labels) for labels in allowed)
            for bucket in buckets:
                out[bucket] = table
        return out


def narrow(automaton):
    """Narrow the group's maps to what its states need, keeping its own labels."""
    maps = planned_maps(automaton.plan)
    try:
        narrowing = Narrowing(automaton, maps)
    except MapError:
        return maps, None
    tables = narrowing.grouped()
    apply_maps(automaton, narrowing, tables)
    return tables, narrowing


def apply_maps(automaton, narrowing, tables):
    """Give each state the labels of its buckets' maps, and only those."""
    rows = automaton.rows
    for bucket in range(BUCKETS):
        table = tables[bucket]
        block = narrowing.block_of(bucket)
        targets = narrowing.targets[bucket]
        for state in narrowing.members[bucket]:
            row = rows[state]
            if narrowing.agnostic[state]:
                target = next(row[x] for x in range(FIRST_CLASS, CLASSES)
                              if automaton.occurs[state] >> x & 1)
                for x in set(table):
                    row[x] = target
                continue
            k = narrowing.index[bucket][state]
            for value in range(256):
                row[table[value]] = targets[block[value]][k]
    occurs = []
    for state, mask in enumerate(automaton.occurs):
        new = mask & EVENT_LABELS
        if mask & BYTE_LABELS:
            for bucket in _buckets(narrowing.at[state]):
                for x in set(tables[bucket]):
                    new |= 1 << x
        occurs.append(new)
    automaton.occurs = occurs
    automaton.position_maps = list(tables)
    automaton.plan.count = max(max(table) for table in tables) + 1 - FIRST_CLASS


# Sharing between groups
class _Cluster:
    def __init__(self, blocks, items, weights):
        self.blocks = blocks
        self.items = items
        self.weights = weights
        self.cost = _cost(blocks, weights)
        self.loaded = None

    def table(self):
        if self.loaded is not None:
            return self.loaded.table
        order = sorted(self.blocks, key=lambda mask: mask & -mask)
        out = [0] * 256
        for number, mask in enumerate(order):
            while mask:
                low = mask & -mask
                out[low.bit_length() - 1] = FIRST_CLASS + number
                mask ^= low
        return tuple(out)


def _cost(blocks, weights):
    return sum(weight * sum(1 for block in blocks if block & mask)
               for mask, weight in weights.items())


def _join(first, second):
    return [a & b for a in first for b in second if a & b]


class _Loaded:
    """A class map of the running image, which new versions may read but never change."""

    def __init__(self, table):
        self.table = table
        masks = {}
        for value, label in enumerate(table):
            masks[label] = masks.get(label, 0) | 1 << value
        self.blocks = list(masks.values())

    def refines(self, blocks):
        for mask in self.blocks:
            low = mask & -mask
            if not any(block & low and mask & ~block == 0 for block in blocks):
                return False
        return True


def _cheapest_loaded(cluster, loaded, preferred):
    """The loaded map that refines the cluster's partition at the lowest cost, or None. Among
    equal costs the map that a bucket's running predecessor reads comes first."""
    best = None
    for candidate in loaded:
        if len(candidate.blocks) < len(cluster.blocks) or not candidate.refines(cluster.blocks):
            continue
        extra = _cost(candidate.blocks, cluster.weights) - cluster.cost
        key = (extra, candidate.table not in preferred, len(candidate.blocks), candidate.table)
        if best is None or key < best[0]:
            best = (key, candidate)
    return None if best is None else (best[0][0], best[1])


def _weights(narrowing, rows, idle, bucket):
    # A label costs a TRANS entry in every state whose target on it is not the idle row's.
    default = next(rows[idle][x] for x in range(FIRST_CLASS, CLASSES))
    weights = {}
    for k, state in enumerate(narrowing.members[bucket]):
        mask = 0
        for number, block in enumerate(narrowing.blocks[bucket]):
            if narrowing.targets[bucket][number][k] != default:
                mask |= block
        if mask:
            weights[mask] = weights.get(mask, 0) + 1
    return weights


def share(automata, limit, loaded=(), prefer=None):
    """Give the free buckets of all groups common maps, at most limit maps in all.

    Buckets whose partitions are equal always share, with labels numbered by their lowest byte,
    so a group's maps do not depend on the other groups. Only while more than limit maps remain
    are further pairs joined, the cheapest in TRANS entries first, as long as the join has no
    more labels than a group can use. Returns the joins made and the TRANS entries they cost.

    Next to a running image, loaded holds its maps. They do not count against limit, and a
    free bucket takes one of them, read-only, when its partition refines the bucket's: at once
    when that costs no entry, and otherwise as a step of the same cheapest-first search as the
    joins. prefer gives, by (group, bucket), the map that the bucket's predecessor reads.
    """
    prefer = prefer or {}
    fixed = set()
    clusters = {}
    for number, automaton in enumerate(automata):
        narrowing = automaton.narrowing
        for bucket in range(BUCKETS):
            if narrowing is None or not narrowing.free[bucket]:
                fixed.add(automaton.position_maps[bucket])
                continue
            idle = automaton.rows[automaton.idle]
            if len({idle[x] for x in range(FIRST_CLASS, CLASSES)}) != 1:
                fixed.add(automaton.position_maps[bucket])
                continue
            blocks = sorted(narrowing.blocks[bucket])
            key = tuple(blocks)
            weights = _weights(narrowing, automaton.rows, automaton.idle, bucket)
            cluster = clusters.get(key)
            if cluster is None:
                clusters[key] = _Cluster(blocks, [(number, bucket)], weights)
            else:
                cluster.items.append((number, bucket))
                for mask, weight in weights.items():
                    cluster.weights[mask] = cluster.weights.get(mask, 0) + weight
                cluster.cost = _cost(cluster.blocks, cluster.weights)
    live = list(clusters.values())
    running = set(loaded)
    loaded = [_Loaded(table) for table in sorted(running)]

    def count():
        return len((fixed | {cluster.table() for cluster in live}) - running)

    def joined(first, second):
        if first.loaded is not None or second.loaded is not None:
            return None
        blocks = _join(first.blocks, second.blocks)
        if len(blocks) > CLASSES - FIRST_CLASS:
            return None
        weights = dict(first.weights)
        for mask, weight in second.weights.items():
            weights[mask] = weights.get(mask, 0) + weight
        merged = _Cluster(blocks, first.items + second.items, weights)
        return merged.cost - first.cost - second.cost, merged

    # Loaded maps that cost nothing are taken whatever the count.
    options = {}

    def consider(cluster):
        preferred = {prefer[item] for item in cluster.items if item in prefer}
        option = _cheapest_loaded(cluster, loaded, preferred) if loaded else None
        if option is not None and option[0] <= 0:
            cluster.loaded = option[1]
        elif option is not None:
            options[id(cluster)] = (option[0], cluster, option[1])

    for cluster in live:
        consider(cluster)

    extra = 0
    joins = 0
    reads = 0
    total = count()
    pairs = {}
    if total > limit:
        for i, first in enumerate(live):
            for second in live[i + 1:]:
                result = joined(first, second)
                if result is not None:
                    pairs[(id(first), id(second))] = (result[0], first, second, result[1])
    while (pairs or options) and total > limit:
        best_join = min(pairs.values(), key=lambda entry: (entry[0], len(entry[3].blocks)),
                        default=None)
        best_read = min(options.values(), key=lambda entry: (entry[0], entry[2].table),
                        default=None)
        if best_read is not None and (best_join is None or best_read[0] <= best_join[0]):
            cost, cluster, chosen = best_read
            cluster.loaded = chosen
            del options[id(cluster)]
            pairs = {key: entry for key, entry in pairs.items()
                     if entry[1] is not cluster and entry[2] is not cluster}
            reads += 1
            extra += cost
            total = count()
            continue
        _, first, second, merged = best_join
        live = [cluster for cluster in live if cluster is not first and cluster is not second]
        pairs = {key: entry for key, entry in pairs.items()
                 if entry[1] is not first and entry[1] is not second
                 and entry[2] is not first and entry[2] is not second}
        options.pop(id(first), None)
        options.pop(id(second), None)
        for other in live:
            result = joined(other, merged)
            if result is not None:
                pairs[(id(other), id(merged))] = (result[0], other, merged, result[1])
        live.append(merged)
        consider(merged)
        joins += 1
        extra += best_join[0]
        total = count()

    tables = {}
    for cluster in live:
        table = cluster.table()
        for number, bucket in cluster.items:
            tables.setdefault(number, {})[bucket] = table
    for number, chosen in tables.items():
        automaton = automata[number]
        new = list(automaton.position_maps)
        for bucket, table in chosen.items():
            new[bucket] = table
        apply_maps(automaton, automaton.narrowing, new)
        automaton._choose_rows()
    used = sum(1 for cluster in live if cluster.loaded is not None)
    return {"maps": total, "joins": joins, "join_entries": extra, "loaded_maps": used,
            "loaded_reads": reads}
