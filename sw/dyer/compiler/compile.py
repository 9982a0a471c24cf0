# ---------------------------------------------------------------------------
# compile.py : rule file to table image
# ---------------------------------------------------------------------------

import hashlib
import json
import os
import re
import time

from .automaton import FIRST_CLASS, NO_ACTIONS
from .classmaps import apply_maps, share
from .grouping import ConnectionClasses, make_groups
from .normal import normalize
from .parity import balance, spread_actions
from .parse import CompileError, parse_file
from .prefilter import Prefilter
from .reuse import Predecessor, follow_labels, new_entries, place_beside, shared_states
from . import tables
from .tables import (Bin, LAYOUTS, PlacedGroup, PlacementError, TRANS, action_words,
                     place_kept)

FORMAT = "dyer-ips-table/1"
MAX_RULES = 512
MAX_GROUPS = 64

# Class maps that a compile without a base leaves free for the new versions of live updates
MAP_RESERVE = 3


def _where(classes, klass, direction):
    if klass == 0:
        return f"class 0 direction {direction}"
    ports = ", ".join(f"{'tcp' if proto == 6 else 'udp'}/{port}"
                      for proto, port in classes.class_ports(klass))
    return f"class {klass} ({ports}) direction {direction}"


def _without_class(where):
    # Class numbers move when ports are added, so a class is known by its ports.
    return re.sub(r"^class \d+ ", "", where)


class Compilation:
    def __init__(self, rules_path, base=None, command=""):
        self.started = time.time()
        self.reserve_refused = None
        self.rules_path = rules_path
        self.command = command
        self.base = base
        self.rules = parse_file(rules_path)
        if len(self.rules) > MAX_RULES:
            raise CompileError(f"{len(self.rules)} rules, more than {MAX_RULES}",
                               self.rules[MAX_RULES])
        if base is not None:
            self._keep_indexes()
        self.models = [normalize(rule) for rule in self.rules]
        self.model_of = {model.index: model for model in self.models}
        self.classes = ConnectionClasses(self.models)
        self.reserve = MAP_RESERVE if base is None else 0
        self._group()
        self._place()
        if self.reserve and list(self.layout) != LAYOUTS[0]:
            # Full replication comes before the reserve, so the groups are built again
            # without it.
            refused = self.layout_failures
            self.reserve = 0
            self._group()
            self._place()
            self.reserve_refused = refused
        self.seconds = time.time() - self.started

    def _keep_indexes(self):
        # Reports of the running version carry its rule indexes, so a sid keeps its index and
        # a new sid takes one that the running version does not use.
        taken = set(self.base.rule_index.values())
        free = (index for index in range(MAX_RULES) if index not in taken)
        for rule in self.rules:
            if rule.sid in self.base.rule_index:
                rule.index = self.base.rule_index[rule.sid]
            else:
                rule.index = next(free, None)
                if rule.index is None:
                    raise CompileError("no rule index is free next to the running image", rule)
        self.rules.sort(key=lambda rule: rule.index)

    # Groups
    def _group(self):
        self.group_sets = {}
        self.selection = {}
        self.groups = []
        for (klass, direction), rule_list in sorted(self.classes.rule_lists.items()):
            if not rule_list:
                self.selection[(klass, direction)] = []
                continue
            if rule_list not in self.group_sets:
                where = _where(self.classes, klass, direction)
                made = make_groups([self.model_of[i] for i in rule_list], where)
                for group in made:
                    group.number = len(self.groups)
                    group.where = [where]
                    group.digest = hashlib.sha1(repr(sorted(
                        (m.index, m.rule.signature()) for m in group.models)).encode()).hexdigest()
                    self.groups.append(group)
                self.group_sets[rule_list] = made
            else:
                for group in self.group_sets[rule_list]:
                    group.where.append(_where(self.classes, klass, direction))
            self.selection[(klass, direction)] = [g.number for g in self.group_sets[rule_list]]
        self.by_number = {group.number: group for group in self.groups}
        self._share_maps()
        if len(self.groups) > MAX_GROUPS:
            raise CompileError(f"{len(self.groups)} groups, more than {MAX_GROUPS} slots",
                               path=self.rules_path)
        self._number()
        self.tests = {}
        for group in self.groups:
            self.tests.update(group.automaton.tests_by_key)

    def _share_maps(self):
        for group in self.groups:
            group.pinned = False
            group.predecessor = None
            group.shared_states = 0
            group.new_entries = None
        if self.base is None:
            automata = [group.automaton for group in self.groups]
            self.sharing = share(automata, tables.MAPS - self.reserve)
            self.sharing["reserve"] = self.reserve
            self.action_rows = spread_actions(automata, tables.ACTION_WORDS)
            self.parity = balance(automata)
        else:
            self._share_beside_base()
        for group in self.groups:
            group.entry_count = sum(len(row) for row in group.automaton.entries())

    def _share_beside_base(self):
        # Unchanged groups take their running maps, so joins only touch the new versions, which
        # fit into what the running image leaves free.
        for group in self.groups:
            self._pin(group)
        fresh = [group for group in self.groups if not group.pinned]
        kept = {self.base.keys[group.digest] for group in self.groups if group.pinned}
        labels = 0
        prefer = {}
        for number, group in enumerate(fresh):
            group.predecessor = self._predecessor(group, kept)
            if group.predecessor is not None:
                kept.add(group.predecessor.number)
                labels += follow_labels(group.automaton, group.predecessor.tables)
                for bucket, table in enumerate(group.predecessor.tables):
                    prefer[(number, bucket)] = table
        automata = [group.automaton for group in fresh]
        room = self.base.room()
        loaded = self.base.loaded_maps()
        self.sharing = share(automata, room["class_maps"], loaded, prefer)
        self.action_rows = spread_actions(automata, tables.ACTION_WORDS,
                                          free=room["action_words"])
        # Class swaps would renumber the labels that new versions share with running ones, so
        # the parity figures are only reported.
        self.parity = balance(automata, slack=tables.MEMORY_WORDS[TRANS])
        self.sharing["pinned_groups"] = len(self.groups) - len(fresh)
        self.sharing["labels_followed"] = labels

    def _predecessor(self, group, taken):
        """The running group of the same class and direction with the most rules in common."""
        best = None
        for where in group.where:
            for number in self.base.where.get(_without_class(where), []):
                if number in taken or number not in self.base.descriptors:
                    continue
                common = len(self.base.members.get(number, set()) & set(group.rules))
                if best is None or (common, -number) > best[0]:
                    best = ((common, -number), number)
        return None if best is None else Predecessor(self.base, best[1])

    def _pin(self, group):
        old = self.base.keys.get(group.digest)
        if old is None or old not in self.base.descriptors:
            return
        automaton = group.automaton
        running = self.base.position_tables(old)
        narrowing = automaton.narrowing
        if narrowing is None:
            if list(automaton.position_maps) != running:
                return
        else:
            for bucket, table in enumerate(running):
                block = narrowing.block_of(bucket)
                labels = {}
                for value in range(256):
                    if labels.setdefault(table[value], block[value]) != block[value]:
                        return
            apply_maps(automaton, narrowing, running)
            automaton._choose_rows()
        group.pinned = True

    def _number(self):
        self.slots = {}
        for group in self.groups:
            group.kept = None
        if self.base is None:
            for group in self.groups:
                self.slots[group.number] = group.number
            return
        numbers = {}
        for group in self.groups:
            old = self.base.keys.get(group.digest)
            if old is not None and old not in numbers.values():
                numbers[group] = old
                group.kept = old
        for group in self.groups:
            if group in numbers or group.predecessor is None:
                continue
            if group.predecessor.number not in numbers.values():
                numbers[group] = group.predecessor.number
        for group in self.groups:
            if group in numbers:
                continue
            wanted = [n for where in group.where
                      for n in self.base.where.get(_without_class(where), [])]
            wanted = [n for n in wanted if n not in numbers.values()]
            if not wanted:
                wanted = [n for n in range(MAX_GROUPS) if n not in numbers.values()
                          and n not in self.base.descriptors]
                wanted += [n for n in range(MAX_GROUPS) if n not in numbers.values()]
            numbers[group] = wanted[0]
        free_slots = [s for s in range(MAX_GROUPS) if s not in self.base.slots]
        for group in self.groups:
            if group.kept is not None:
                self.slots[numbers[group]] = self.base.descriptors[group.kept]["slot"]
            else:
                if not free_slots:
                    raise CompileError("no slot is free next to the running image for the "
                                       f"new version of the group of {group.where[0]}, "
                                       "which holds this rule", group.models[0].rule)
                self.slots[numbers[group]] = free_slots.pop(0)
        renumber = {group.number: numbers[group] for group in self.groups}
        for group in self.groups:
            group.number = renumber[group.number]
        self.selection = {key: [renumber[n] for n in value]
                          for key, value in self.selection.items()}
        self.groups.sort(key=lambda group: group.number)
        self.by_number = {group.number: group for group in self.groups}

    def _units(self):
        parent = {}

        def find(x):
            while parent.setdefault(x, x) != x:
                x = parent[x]
            return x

        owner = {}
        for (klass, direction), numbers in self.selection.items():
            find(("c", klass))
            for number in numbers:
                if number in owner:
                    parent[find(("c", klass))] = find(owner[number])
                else:
                    owner[number] = ("c", klass)
        units = {}
        for number, klass in owner.items():
            units.setdefault(find(klass), []).append(number)
        members = {}
        for (klass, _), numbers in self.selection.items():
            if numbers:
                members.setdefault(find(("c", klass)), set()).add(klass)
        out = []
        for root, numbers in units.items():
            out.append((sorted(members.get(root, ())), sorted(numbers)))
        out.sort(key=lambda unit: -sum(self.by_number[n].entry_count for n in unit[1]))
        return out

    # Placement
    def _place(self):
        units = self._units()
        failures = []
        layouts = [self.base.layout] if self.base is not None else LAYOUTS
        for layout in layouts:
            try:
                self._try_layout(layout, units)
                self.layout = layout
                break
            except PlacementError as error:
                failures.append(f"{'+'.join(''.join(str(p) for p in pairs) for pairs in layout)}"
                                f": {error}")
        else:
            if self.base is not None:
                raise CompileError("no room next to the running image (" + "; ".join(failures)
                                   + ")", path=self.rules_path)
            largest = max(self.groups, key=lambda group: group.entry_count)
            rule = max(largest.models, key=lambda model: len(model.steps) + len(model.pos)).rule
            raise CompileError("the rule set does not fit the tables even without replication ("
                               + "; ".join(failures) + f"); the largest group ({largest.where[0]}"
                               f", {largest.entry_count} entries) holds this rule", rule)
        self.layout_failures = failures

    def _home_of(self, numbers, bins):
        if self.base is None:
            return None
        for number in numbers:
            group = self.by_number[number]
            old = group.kept if group.kept is not None else (
                number if number in self.base.descriptors else None)
            if old is not None:
                pairs = self.base.pairs_of(old)
                return next(home for home in bins if home.pairs == pairs)
        return None

    def _try_layout(self, layout, units):
        bins = [Bin(pairs) for pairs in layout]
        if self.base is not None:
            for home in bins:
                home.reserve(self.base.used[home.pairs])
        self.placed = {}
        self.kept_numbers = set()
        for classes, numbers in units:
            fixed = self._home_of(numbers, bins)
            candidates = [fixed] if fixed is not None else sorted(
                bins, key=lambda home: (sum(map(bool, home.trans)), home.pairs))
            last = None
            for home in candidates:
                saved = _snapshot(home)
                try:
                    for number in numbers:
                        self._place_one(self.by_number[number], home)
                    break
                except PlacementError as error:
                    _restore(home, saved)
                    last = error
            else:
                raise last
        self.placed = [self.placed[group.number] for group in self.groups]
        self.bins = bins

    def _place_one(self, group, home):
        placed = PlacedGroup(group, group.number, self.slots[group.number], home)
        if group.kept is not None and self.base.pairs_of(group.kept) == home.pairs:
            kept = self.base.match(group.kept, group, self.tests, action_words)
            if kept is not None:
                place_kept(placed, kept)
                self.placed[group.number] = placed
                self.kept_numbers.add(group.number)
                return
        predecessor = group.predecessor
        refused = None
        if predecessor is not None and predecessor.pairs == home.pairs:
            chosen = shared_states(group.automaton, predecessor, self.tests)
            if chosen:
                saved = _snapshot(home)
                try:
                    group.new_entries = place_beside(placed, self.tests, predecessor, chosen,
                                                     new_entries(group.automaton, chosen))
                    group.shared_states = len(chosen)
                    self.placed[group.number] = placed
                    return
                except PlacementError as error:
                    _restore(home, saved)
                    refused = error
        try:
            tables.place_group(placed, self.tests)
        except PlacementError:
            if refused is not None:
                raise refused
            raise
        self.placed[group.number] = placed

    # Image
    def image(self):
        prefilter = Prefilter(self.base.prefilter if self.base else None)
        for group in self.groups:
            if not group.noskip:
                for literal in group.literals:
                    prefilter.add_literal(group.number, literal)
        self.prefilter = prefilter

        rules = []
        for model in sorted(self.models, key=lambda model: model.index):
            numbers = [g.number for g in self.groups if model.index in g.rules]
            rules.append({"index": model.index, "sid": model.rule.sid, "msg": model.rule.msg,
                          "action": model.rule.action,
                          "group": numbers[0] if len(numbers) == 1 else numbers})
        ports = [{"entry": entry, "proto": proto, "port": port, "class": klass}
                 for entry, (proto, port, klass) in enumerate(self.classes.ports)]
        classes = []
        for (klass, direction), numbers in sorted(self.selection.items()):
            if numbers:
                classes.append({"class": klass, "direction": direction, "groups": numbers})
        groups = [tables.descriptor(placed) for placed in self.placed]
        writes = tables.memory_writes(self.bins, self.placed)
        return {
            "format": FORMAT,
            "rules": rules,
            "ports": ports,
            "classes": classes,
            "groups": groups,
            "writes": writes,
            "prefilter": prefilter.full_words(),
            "fill": self.fill(len(writes)),
        }

    def fill(self, write_count):
        bins = []
        for home in self.bins:
            ids = sum(bin(word).count("1") for word in home.ids)
            actions = sum(1 for placed in home.groups for a in placed.group.automaton.actions
                          if a != NO_ACTIONS)
            bins.append({
                "pairs": list(home.pairs),
                "lanes": home.lanes,
                "trans_entries": len(home.entries),
                "state_ids": ids,
                "action_words": tables.ACTION_WORDS - home.action_words_free(),
                "action_states": actions,
                "root_rows": len(home.groups),
                "class_maps": len(home.maps),
                "aux_words": len(home.aux),
                "action_lists": len(home.lists),
                "groups": [placed.number for placed in home.groups],
            })
        groups = []
        dense = 0
        for placed in self.placed:
            group = placed.group
            automaton = group.automaton
            width = 1
            while width < FIRST_CLASS + automaton.plan.count:
                width *= 2
            dense += automaton.state_count * width
            groups.append({
                "group": placed.number,
                "key": group.digest,
                "kept": placed.number in self.kept_numbers,
                "shared_states": group.shared_states,
                "new_entries": group.new_entries,
                "where": group.where,
                "rules": len(group.rules),
                "states": automaton.state_count,
                "explored": len(automaton.raw_states),
                "merged": automaton.merged_states,
                "entries": group.entry_count,
                "entries_one_row": automaton.entries_one_row(),
                "row1_states": sum(automaton.row_of),
                "byte_classes": len(set().union(*map(set, automaton.position_maps))),
                "maps": len(set(placed.mapsel) | {placed.tail_map}),
                "action_states": sum(1 for a in automaton.actions if a != NO_ACTIONS),
                "depth": group.depth,
                "zones": automaton.timeline.zones,
                "longest": group.longest,
                "noskip": int(group.noskip),
                "literals": len(group.literals),
                "lanes": placed.bin.lanes,
            })
        replication = {}
        placed_by_number = {placed.number: placed for placed in self.placed}
        for (klass, _), numbers in self.selection.items():
            for number in numbers:
                replication[str(klass)] = bin(placed_by_number[number].bin.lanes).count("1")
        lanes = []
        for lane in range(2 * tables.PAIRS):
            home = next(home for home in bins if home["lanes"] >> lane & 1)
            lanes.append({"lane": lane, "trans_entries": home["trans_entries"],
                          "state_ids": home["state_ids"], "groups": len(home["groups"])})
        return {
            "generator": "dyer.compiler",
            "command": self.command,
            "rules": len(self.rules),
            "groups": len(self.groups),
            "connection_classes": self.classes.count,
            "layout": [list(pairs) for pairs in self.layout],
            "layouts_refused": self.layout_failures,
            "reserve_refused": self.reserve_refused,
            "replication_lanes": replication,
            "bins": bins,
            "lanes": lanes,
            "full_replication": self._full_replication(),
            "group_detail": groups,
            "trans_entries_total": sum(g.entry_count for g in self.groups),
            "map_sharing": self.sharing,
            "action_rows": self.action_rows,
            "address_parity": self.parity,
            "dense_entries_total": dense,
            "prefilter": self.prefilter.figures(),
            "base": None if self.base is None else {
                # relative, so an image does not depend on where the checkout lies
                "image": os.path.relpath(self.base.path),
                "groups_kept": sorted(self.kept_numbers),
                "groups_new": sorted(p.number for p in self.placed
                                     if p.number not in self.kept_numbers),
                "slots_new": sorted(p.slot for p in self.placed
                                    if p.number not in self.kept_numbers),
            },
            "writes": write_count,
        }

    def _full_replication(self):
        """What every group needs in one pair set, against the limits of one pair."""
        maps = set()
        lists = set()
        for group in self.groups:
            maps.update(tables.group_maps(group))
            for actions in group.automaton.actions:
                if actions != NO_ACTIONS:
                    lists.add(action_words(actions, self.tests))
        needs = {
            "trans_entries": sum(group.entry_count for group in self.groups),
            "state_ids": sum(group.automaton.state_count for group in self.groups),
            "action_ids": sum(1 for group in self.groups for actions in group.automaton.actions
                              if actions != NO_ACTIONS),
            "root_rows": len(self.groups),
            "class_maps": len(maps),
            "aux_words": 1 + sum(len(words) for words in lists),
            "action_lists": len(lists),
        }
        full = [failure for failure in self.layout_failures if failure.startswith("0123:")]
        return {
            "fits": list(self.layout[0]) == [0, 1, 2, 3],
            "needs": needs,
            "limits": dict(FULL_LIMITS),
            "refused": full[0][len("0123: "):] if full else None,
        }


# Every state with actions owns the ACTION word at its id bits 9:0.
FULL_LIMITS = {"trans_entries": tables.MEMORY_WORDS[tables.TRANS],
               "state_ids": tables.MEMORY_WORDS[tables.TRANS],
               "action_ids": tables.ACTION_WORDS,
               "root_rows": tables.SLOTS, "class_maps": tables.MAPS,
               "aux_words": tables.MEMORY_WORDS[tables.AUX],
               "action_lists": tables.MEMORY_WORDS[tables.AUX] - 1}


def _snapshot(home):
    return (list(home.trans), list(home.ids), dict(home.maps), set(home.map_ids), dict(home.aux),
            set(home.aux_used), dict(home.lists), home.next_aux, list(home.groups),
            dict(home.entries), dict(home.action), list(home.action_taken))


def _restore(home, saved):
    (home.trans, home.ids, home.maps, home.map_ids, home.aux, home.aux_used, home.lists,
     home.next_aux, home.groups, home.entries, home.action, home.action_taken) = saved


def write_atomic(path, text):
    folder = os.path.dirname(os.path.abspath(path))
    temporary = os.path.join(folder, f".{os.path.basename(path)}.{os.getpid()}.tmp")
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def image_text(image):
    lines = ["{"]
    keys = list(image)
    for number, key in enumerate(keys):
        value = image[key]
        tail = "," if number < len(keys) - 1 else ""
        if isinstance(value, list):
            lines.append(f"  {json.dumps(key)}: [")
            for k, item in enumerate(value):
                comma = "," if k < len(value) - 1 else ""
                lines.append(f"    {json.dumps(item, separators=(', ', ': '))}{comma}")
            lines.append(f"  ]{tail}")
        else:
            lines.append(f"  {json.dumps(key)}: {json.dumps(value, indent=None)}{tail}")
    lines.append("}")
    return "\n".join(lines) + "\n"
