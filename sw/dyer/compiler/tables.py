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
ACTION_WORDS = MEMORY_WORDS[ACTION]
ACTION_BLOCKS = ACTION_WORDS // OFFSETS
TAG_SHIFT = 10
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
        self.action_taken = [0] * ACTION_BLOCKS
        self.reserved_action = set()

    def reserve(self, used):
        """Block what a running image uses, and offer its maps and lists for sharing."""
        for address in used.trans:
            self.trans[address >> 5] |= 1 << (address & 31)
            self.reserved.add(address)
        for state in used.ids:
            self.ids[state >> 5] |= 1 << (state & 31)
        for index in used.action:
            self.action_taken[index >> 5] |= 1 << (index & 31)
            self.reserved_action.add(index)
        self.map_ids |= used.map_numbers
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

    def place_state(self, mask, with_actions, row):
        count = bin(mask).count("1")
        masks = self._masks.get(mask)
        if masks is None:
            masks = self._masks[mask] = _xor_masks(mask)

        # States with actions fill from block 0 and the others from the top. A state with
        # actions also needs ACTION word id[9:0] to itself, and blocks 32 apart share these.
        blocks = range(BLOCKS) if with_actions else range(BLOCKS - 1, -1, -1)
        for block in blocks:
            free_ids = ~self.ids[block] & PARITY[row]
            if with_actions:
                free_ids &= ~self.action_taken[block % ACTION_BLOCKS]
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
                    if with_actions:
                        self.action_taken[block % ACTION_BLOCKS] |= 1 << offset
                    return block * OFFSETS + offset
        return None

    def action_words_free(self):
        return ACTION_WORDS - sum(bin(word).count("1") for word in self.action_taken)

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
        with_actions = actions[state] != NO_ACTIONS
        number = home.place_state(mask, with_actions, automaton.row_of[state])
        if number is None:
            what = "TRANS entries"
            if with_actions and not home.action_words_free():
                what = f"ACTION words ({ACTION_WORDS:,} states with actions)"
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
        if actions[state] != NO_ACTIONS:
            address = home.list_address(action_words(actions[state], tests))
            home.action[ids[state] % ACTION_WORDS] = action_word(ids[state], address)

    maps = group_maps(group)
    placed.mapsel = [home.map_id(table) for table in maps[:POSITIONS]]
    placed.tail_map = home.map_id(maps[POSITIONS])
    home.groups.append(placed)


def list_address(action, state):
    """AUX address of a state's action list from the ACTION memory {index: word}, or 0."""
    word = action.get(state % ACTION_WORDS, 0)
    if word >> TAG_SHIFT != state >> TAG_SHIFT:
        return 0
    return word & (ACTION_WORDS - 1)


def action_word(state, address):
    """ACTION word {tag, list} that gives state the list at AUX address."""
    return (state >> TAG_SHIFT) << TAG_SHIFT | address


def group_maps(group):
    """Class maps of positions 0 to 31, then the tail map."""
    return group.automaton.position_maps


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


def memory_writes(bins, placed_groups, clear=True):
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
        for index in range(ACTION_WORDS):
            data = home.action.get(index)
            if data is not None or (clear and index not in home.reserved_action):
                writes.append([ACTION, home.lanes, index, data or 0])
        for address in range(MEMORY_WORDS[TRANS]):
            data = home.entries.get(address)
            if data is not None or (clear and address not in home.reserved):
                writes.append([TRANS, home.lanes, address, data or 0])
    return writes
