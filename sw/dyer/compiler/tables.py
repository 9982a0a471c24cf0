# ---------------------------------------------------------------------------
# tables.py : lane placement and table memory packing
# ---------------------------------------------------------------------------

from .automaton import NO_ACTIONS
from .parse import OPERAND_CODES

TRANS, ROOT, CMAP, MAPSEL, ACTION, AUX = range(6)
MEMORY_WORDS = {TRANS: 8192, ROOT: 4096, CMAP: 16384, MAPSEL: 2048, ACTION: 1024, AUX: 1024}
BLOCKS = 256
OFFSETS = 32
PARITY = (0x55555555, 0xAAAAAAAA)
ACTION_BLOCKS = MEMORY_WORDS[ACTION] // OFFSETS
SLOTS = 64
MAPS = 64
PAIRS = 4
POSITIONS = 32

LAYOUTS = [
    [(0, 1, 2, 3)],
    [(0, 1), (2, 3)],
    [(0, 1), (2,), (3,)],
    [(0,), (1,), (2,), (3,)],
]


class PlacementError(Exception):
    pass


def lane_mask(pairs):
    mask = 0
    for pair in pairs:
        mask |= 3 << (2 * pair)
    return mask


def _xor_masks(mask):
    bits = [x for x in range(OFFSETS) if mask >> x & 1]
    out = []
    for offset in range(OFFSETS):
        value = 0
        for x in bits:
            value |= 1 << (offset ^ x)
        out.append(value)
    return out


def action_words(actions, tests):
    reports, loads, test_key = actions
    words = []
    firsts = []
    for rule in sorted(reports):
        firsts.append(len(words))
        words.append(rule)
    for counter, value in loads:
        firsts.append(len(words))
        words.append((1 << 15) | (counter << 14) | value)
    if test_key is not None:
        test = tests[test_key]
        firsts.append(len(words))
        words.append((2 << 15) | test.operator | (OPERAND_CODES[test.size] << 3)
                     | (int(test.little) << 5) | (1 << 6) | (int(test.negate) << 7))
        words += [(-test.size) & 0xFFFF, test.value & 0xFFFF, test.value >> 16]
    words[firsts[-1]] |= 1 << 17
    return tuple(words)


class Bin:
    """One set of lane pairs that hold the same groups."""

    def __init__(self, pairs):
        self.pairs = tuple(pairs)
        self.lanes = lane_mask(pairs)
        self.trans = [0] * BLOCKS
        self.ids = [0] * BLOCKS
        self.maps = {}
        self.map_ids = set()
        self.shared_maps = {}
        self.aux = {}
        self.aux_used = set()
        self.lists = {}
        self.shared_lists = {}
        self.next_aux = 1
        self.groups = []
        self.entries = {}
        self.reserved = set()
        self.action = {}

    def reserve(self, used):
        """Block what a running image uses, and offer its maps and lists for sharing."""
        for address in used.trans:
            self.trans[address >> 5] |= 1 << (address & 31)
            self.reserved.add(address)
        for state in used.ids:
            self.ids[state >> 5] |= 1 << (state & 31)
        self.map_ids |= set(used.maps.values())
        self.shared_maps.update(used.maps)
        self.aux_used |= set(used.aux)
        self.shared_lists.update(used.lists)

    # Resources
    def map_id(self, table):
        number = self.maps.get(table)
        if number is None and table in self.shared_maps:
            number = self.maps[table] = self.shared_maps[table]
        if number is None:
            free = [m for m in range(MAPS) if m not in self.map_ids]
            if not free:
                raise PlacementError(f"more than {MAPS} class maps on pairs {self.pairs}")
            number = free[0]
            self.maps[table] = number
            self.map_ids.add(number)
        return number

    def list_address(self, words):
        address = self.lists.get(words)
        if address is None and words in self.shared_lists:
            address = self.lists[words] = self.shared_lists[words]
            for k, word in enumerate(words):
                self.aux[address + k] = word
        if address is None:
            # AUX word 0 stays unused, because ACTION 0 means no list.
            address = self.next_aux
            while any(address + k in self.aux_used for k in range(len(words))):
                address += 1
            if address + len(words) > MEMORY_WORDS[AUX]:
                raise PlacementError(f"more than {MEMORY_WORDS[AUX]} AUX words on pairs "
                                     f"{self.pairs}")
            for k, word in enumerate(words):
                self.aux[address + k] = word
                self.aux_used.add(address + k)
            self.lists[words] = address
            self.next_aux = address + len(words)
        return address

    def place_state(self, mask, low, row):
        count = bin(mask).count("1")
        masks = self._masks.get(mask)
        if masks is None:
            masks = self._masks[mask] = _xor_masks(mask)
        blocks = range(ACTION_BLOCKS) if low else range(BLOCKS - 1, -1, -1)
        for block in blocks:
            free_ids = ~self.ids[block] & PARITY[row]
            if not free_ids:
                continue
            used = self.trans[block]
            if count and OFFSETS - bin(used).count("1") < count:
                continue
            while free_ids:
                offset = (free_ids & -free_ids).bit_length() - 1
                free_ids &= free_ids - 1
                if masks[offset] & used == 0:
                    self.ids[block] |= 1 << offset
                    self.trans[block] |= masks[offset]
                    return block * OFFSETS + offset
        return None

    _masks = {}


class PlacedGroup:
    def __init__(self, group, number, slot, home):
        self.group = group
        self.number = number
        self.slot = slot
        self.bin = home
        self.ids = []
        self.mapsel = []
        self.tail_map = 0
        self.root = []


def place_group(placed, tests):
    group = placed.group
    home = placed.bin
    automaton = group.automaton
    entries = automaton.entries()
    actions = automaton.actions
    order = sorted(range(automaton.state_count),
                   key=lambda s: (actions[s] == NO_ACTIONS, -len(entries[s]), s))
    ids = [None] * automaton.state_count
    for state in order:
        mask = 0
        for x in entries[state]:
            mask |= 1 << x
        low = actions[state] != NO_ACTIONS
        number = home.place_state(mask, low, automaton.row_of[state])
        if number is None:
            what = (f"action states (ids below {MEMORY_WORDS[ACTION]:,})" if low
                    else "TRANS entries")
            raise PlacementError(f"out of {what} on pairs {home.pairs}")
        ids[state] = number
    placed.ids = ids
    placed.root = [ids[target] for row in automaton.default_rows for target in row]

    for state in range(automaton.state_count):
        row = automaton.rows[state]
        base = ids[state] & ~(OFFSETS - 1)
        offset = ids[state] & (OFFSETS - 1)
        for x in entries[state]:
            home.entries[base | (offset ^ x)] = ids[row[x]] | (x << 13) | (1 << 18)
        if ids[state] < MEMORY_WORDS[ACTION]:
            address = 0
            if actions[state] != NO_ACTIONS:
                address = home.list_address(action_words(actions[state], tests))
            home.action[ids[state]] = address

    maps = group_maps(group)
    placed.mapsel = [home.map_id(table) for table in maps[:POSITIONS]]
    placed.tail_map = home.map_id(maps[POSITIONS])
    home.groups.append(placed)


def group_maps(group):
    """Class maps of positions 0 to 31, then the tail map."""
    plan = group.automaton.plan
    out = []
    for position in range(POSITIONS):
        bucket = plan.bucket_map(position)
        out.append(plan.maps[bucket] if bucket is not None else plan.free_map)
    tail = plan.bucket_map(POSITIONS) if group.depth > POSITIONS else None
    out.append(plan.maps[tail] if tail is not None else plan.free_map)
    return out


def place_kept(placed, kept):
    """A group that the running image already holds keeps its tables."""
    home = placed.bin
    placed.ids = kept.ids
    placed.mapsel = list(kept.mapsel)
    placed.tail_map = kept.tail_map
    placed.root = list(kept.root)
    home.entries.update(kept.entries)
    home.action.update(kept.action)
    for table, number in kept.maps.items():
        home.maps[table] = number
    for words, address in kept.lists.items():
        home.lists[words] = address
        for k, word in enumerate(words):
            home.aux[address + k] = word
    home.groups.append(placed)


def descriptor(placed):
    group = placed.group
    automaton = group.automaton
    return {
        "group": placed.number,
        "slot": placed.slot,
        "idle": placed.ids[automaton.idle],
        "start": placed.ids[automaton.start],
        "resume": placed.ids[automaton.resume],
        "tail_map": placed.tail_map,
        "longest": min(group.longest, 63),
        "depth": group.depth,
        "noskip": int(group.noskip),
        "lanes": placed.bin.lanes,
        "valid": 1,
    }


def memory_writes(bins, placed_groups, clear_trans=True):
    writes = []
    for home in bins:
        for table, number in sorted(home.maps.items(), key=lambda item: item[1]):
            for value in range(256):
                writes.append([CMAP, home.lanes, (number << 8) | value, table[value]])
    for placed in placed_groups:
        for position, number in enumerate(placed.mapsel):
            writes.append([MAPSEL, placed.bin.lanes, (placed.slot << 5) | position, number])
    for placed in placed_groups:
        for index, state in enumerate(placed.root):
            writes.append([ROOT, placed.bin.lanes, (placed.slot << 6) | index, state])
    for home in bins:
        for address in sorted(home.aux):
            writes.append([AUX, home.lanes, address, home.aux[address]])
        for state in sorted(home.action):
            writes.append([ACTION, home.lanes, state, home.action[state]])
        for address in range(MEMORY_WORDS[TRANS]):
            data = home.entries.get(address)
            if data is not None or (clear_trans and address not in home.reserved):
                writes.append([TRANS, home.lanes, address, data or 0])
    return writes
