# ---------------------------------------------------------------------------
# update.py : running image read back for a live update
# ---------------------------------------------------------------------------

import json
import re
from collections import deque

from .automaton import CLASSES, NO_ACTIONS
from .parse import CompileError
from .selfcheck import decode_list
from .tables import (ACTION, ACTION_WORDS, AUX, CMAP, MAPS, MAPSEL, ROOT, TRANS, action_word,
                     lane_mask, list_address)

FORMAT = "dyer-ips-table/1"


class Used:
    """Resources of one lane-pair set that the running image occupies."""

    def __init__(self):
        self.trans = set()
        self.ids = set()
        self.action = set()
        self.maps = {}
        self.map_numbers = set()
        self.aux = {}
        self.lists = {}


class KeptGroup:
    def __init__(self):
        self.ids = None
        self.mapsel = []
        self.tail_map = 0
        self.root = []
        self.entries = {}
        self.action = {}
        self.maps = {}
        self.lists = {}


class BaseImage:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CompileError(f"base image: {error}", path=path)
        if data.get("format") != FORMAT:
            raise CompileError("base image is not a dyer-ips table image", path=path)
        self.path = path
        self.data = data
        self.prefilter = data.get("prefilter", [])
        self.rule_index = {rule["sid"]: rule["index"] for rule in data.get("rules", [])}
        self.members = {}
        for rule in data.get("rules", []):
            numbers = rule.get("group")
            for number in numbers if isinstance(numbers, list) else [numbers]:
                self.members.setdefault(number, set()).add(rule["index"])
        self.descriptors = {g["group"]: g for g in data.get("groups", []) if g.get("valid", 1)}
        self.slots = {g["slot"] for g in self.descriptors.values()}
        keys = data.get("fill", {}).get("group_detail", [])
        self.keys = {detail.get("key"): detail["group"] for detail in keys if detail.get("key")}
        self.where = {}
        for detail in keys:
            for where in detail.get("where", []):
                where = re.sub(r"^class \d+ ", "", where)
                self.where.setdefault(where, []).append(detail["group"])

        masks = sorted({g["lanes"] for g in self.descriptors.values()})
        self.layout = []
        for mask in masks:
            pairs = tuple(pair for pair in range(4) if mask >> (2 * pair) & 3)
            if lane_mask(pairs) != mask:
                raise CompileError(f"base image: lane mask {mask:#04x} does not cover whole pairs",
                                   path=path)
            self.layout.append(pairs)
        for first in range(len(self.layout)):
            for second in range(first + 1, len(self.layout)):
                if set(self.layout[first]) & set(self.layout[second]):
                    raise CompileError("base image: groups share part of a lane pair",
                                       path=path)

        self.memory = {}
        for pairs in self.layout:
            lane = 2 * pairs[0]
            memories = {m: {} for m in range(6)}
            for memory, mask, address, value in data.get("writes", []):
                bit = (1 << lane) if memory == TRANS else (1 << (2 * pairs[0]))
                if mask & bit:
                    memories[memory][address] = value
            self.memory[pairs] = memories
        self.used = {pairs: Used() for pairs in self.layout}
        self.states = {}
        for number, descriptor in self.descriptors.items():
            self._walk(number, descriptor)

    def pairs_of(self, number):
        mask = self.descriptors[number]["lanes"]
        return tuple(pair for pair in range(4) if mask >> (2 * pair) & 3)

    # Group walk
    def _walk(self, number, descriptor):
        pairs = self.pairs_of(number)
        memory = self.memory[pairs]
        used = self.used[pairs]
        trans, root, action, aux = (memory[TRANS], memory[ROOT], memory[ACTION], memory[AUX])
        slot = descriptor["slot"]
        seen = {}
        queue = deque()
        for state in (descriptor["idle"], descriptor["start"], descriptor["resume"]):
            if state not in seen:
                seen[state] = None
                queue.append(state)
        while queue:
            state = queue.popleft()
            row = []
            for x in range(CLASSES):
                address = (state & ~31) | ((state & 31) ^ x)
                entry = trans.get(address, 0)
                if entry >> 18 & 1 and (entry >> 13 & 31) == x:
                    target = entry & 0x1FFF
                    used.trans.add(address)
                else:
                    target = root.get((slot << 6) | ((state & 1) << 5) | x, 0)
                row.append(target)
                if target not in seen:
                    seen[target] = None
                    queue.append(target)
            address = list_address(action, state)
            words = ()
            if address:
                used.action.add(state % ACTION_WORDS)
                length = 0
                for kind in decode_list(aux, address):
                    length += 4 if kind[0] == "test" else 1
                words = tuple(aux[address + k] for k in range(length))
                used.lists[words] = address
                for k, word in enumerate(words):
                    used.aux[address + k] = word
            seen[state] = (row, address, words)
        used.ids.update(seen)
        maps = [memory[MAPSEL].get((slot << 5) | p, 0) for p in range(32)]
        maps.append(descriptor["tail_map"])
        tables = {}
        # A map stays reserved while any group of the image names it, so a map that a new
        # version shares with a running one is freed only when neither remains.
        for number_of_map in set(maps):
            table = tuple(memory[CMAP].get((number_of_map << 8) | v, 0) for v in range(256))
            used.maps.setdefault(table, number_of_map)
            used.map_numbers.add(number_of_map)
            tables[number_of_map] = table
        self.states[number] = (seen, maps, tables)

    def room(self):
        """Class maps and (even, odd) ACTION words left free, in the fullest pair set."""
        maps = []
        action = []
        for pairs in self.layout:
            used = self.used[pairs]
            maps.append(MAPS - len(used.map_numbers))
            even = sum(1 for index in used.action if index % 2 == 0)
            action.append((ACTION_WORDS // 2 - even, ACTION_WORDS // 2 - len(used.action) + even))
        return {"class_maps": min(maps, default=MAPS),
                "action_words": min(action, key=sum, default=(ACTION_WORDS // 2,) * 2)}

    def loaded_maps(self):
        """Class maps that every pair set of the running image holds."""
        tables = None
        for pairs in self.layout:
            held = set(self.used[pairs].maps)
            tables = held if tables is None else tables & held
        return tables or set()

    def position_tables(self, number):
        """Class maps of positions 0 to 31 and the tail map of a running group."""
        _, maps, tables = self.states[number]
        return [tables[m] for m in maps]

    # Matching a rebuilt group against the running one
    def match(self, number, group, tests, action_words):
        """Return the running tables of group number if they equal group's, else None."""
        seen, maps, tables = self.states[number]
        descriptor = self.descriptors[number]
        automaton = group.automaton
        for position, table in enumerate(automaton.position_maps):
            if tables[maps[position]] != table:
                return None
        if (descriptor["depth"] != group.depth or descriptor["noskip"] != int(group.noskip)
                or descriptor["longest"] != min(group.longest, 63)):
            return None

        ids = [None] * automaton.state_count
        ids[automaton.idle] = descriptor["idle"]
        queue = deque([automaton.idle])
        while queue:
            state = queue.popleft()
            old = ids[state]
            if old not in seen:
                return None
            row, address, words = seen[old]
            expected = automaton.actions[state]
            if (expected == NO_ACTIONS) != (address == 0):
                return None
            if address and action_words(expected, tests) != words:
                return None
            # Symbols that cannot occur in a state never reach it, and their targets follow the
            # default rows, which the row moves of Specification 5.5 may have changed.
            occurs = automaton.occurs[state]
            for x, target in enumerate(automaton.rows[state]):
                if not occurs >> x & 1:
                    continue
                if ids[target] is None:
                    ids[target] = row[x]
                    queue.append(target)
                elif ids[target] != row[x]:
                    return None
        if None in ids or len(set(ids)) != len(ids):
            return None

        kept = KeptGroup()
        kept.ids = ids
        kept.mapsel = maps[:32]
        kept.tail_map = maps[32]
        memory = self.memory[self.pairs_of(number)]
        slot = descriptor["slot"]
        kept.root = [memory[ROOT].get((slot << 6) | index, 0) for index in range(2 * CLASSES)]
        for old in ids:
            for x in range(CLASSES):
                address = (old & ~31) | ((old & 31) ^ x)
                entry = memory[TRANS].get(address, 0)
                if entry >> 18 & 1 and (entry >> 13 & 31) == x:
                    kept.entries[address] = entry
            if seen[old][1]:
                kept.action[old % ACTION_WORDS] = action_word(old, seen[old][1])
                kept.lists[seen[old][2]] = seen[old][1]
        kept.maps = {tables[m]: m for m in set(maps)}
        return kept
