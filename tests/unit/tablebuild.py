# ---------------------------------------------------------------------------
# tablebuild.py : hand-built table images for model tests
# ---------------------------------------------------------------------------

SEG, EXP0, EXP1, BT_TRUE, BT_FALSE = range(5)
OTHER = 5


class Dfa:
    """A group's automaton given state by state.

    Every state has a dictionary class -> next state. Classes missing there follow the
    state's default row: row 0 is the idle state's row, row 1 is second_row, which falls
    back to row 0 for classes it does not name.
    """

    def __init__(self):
        self.rows = []
        self.actions = []
        self.second = set()
        self.second_row = {}
        self.idle = 0
        self.start = 0
        self.resume = 0

    def state(self, actions=(), row=0):
        self.rows.append({})
        self.actions.append(list(actions))
        if row:
            self.second.add(len(self.rows) - 1)
        return len(self.rows) - 1

    def edge(self, source, symbol, target):
        self.rows[source][symbol] = target


def literal_dfa(literals, byte_classes):
    """Unanchored search automaton (Aho-Corasick) for [(bytes, rule)].

    byte_classes maps a byte value to its class. The idle state is state 0. SEG and every
    event class keep the current state.
    """
    dfa = Dfa()
    root = dfa.state()
    goto = [{}]
    output = [[]]
    for literal, rule in literals:
        node = 0
        for value in literal:
            symbol = byte_classes[value]
            if symbol not in goto[node]:
                goto.append({})
                output.append([])
                goto[node][symbol] = dfa.state()
            node = goto[node][symbol]
        output[node].append(rule)

    fail = [0] * len(goto)
    order = []
    queue = list(goto[0].values())
    order += queue
    while queue:
        node = queue.pop(0)
        for symbol, child in goto[node].items():
            target = fail[node]
            while target and symbol not in goto[target]:
                target = fail[target]
            candidate = goto[target].get(symbol, 0)
            fail[child] = 0 if candidate == child else candidate
            output[child] = output[child] + output[fail[child]]
            queue.append(child)
            order.append(child)

    symbols = set(byte_classes.values()) | {OTHER}
    full = [dict() for _ in goto]
    for node in [0] + order:
        for symbol in symbols:
            if symbol in goto[node]:
                full[node][symbol] = goto[node][symbol]
            elif node == 0:
                full[node][symbol] = 0
            else:
                full[node][symbol] = full[fail[node]][symbol]
        for event in range(5):
            full[node][event] = node
    for node in range(len(goto)):
        dfa.rows[node] = full[node]
        dfa.actions[node] = [("report", rule) for rule in output[node]]

    # An event would enter a reporting state again and repeat its reports, so events lead
    # to a silent copy of it.
    for node in range(len(goto)):
        if output[node]:
            copy = dfa.state()
            dfa.rows[copy] = dict(full[node])
            for event in range(5):
                dfa.rows[node][event] = copy
                dfa.rows[copy][event] = copy
    dfa.idle = dfa.start = dfa.resume = root
    return dfa


class ImageBuilder:
    def __init__(self):
        self.trans = {}
        self.writes = []
        self.prefilter = {}
        self.groups = {}
        self.ports = []
        self.classes = {}
        self.rules = []
        self.next_block = 0
        self.maps = 0
        self.aux = [0]
        self.action_owner = {}

    def rule(self, action, group, sid=None):
        index = len(self.rules)
        self.rules.append({"index": index, "sid": sid or 1000 + index, "msg": f"rule {index}",
                           "action": action, "group": group})
        return index

    def port_class(self, proto, port, klass):
        self.ports.append({"proto": proto, "port": port, "class": klass})

    def select(self, klass, direction, groups):
        self.classes[(klass, direction)] = groups

    def class_map(self, byte_classes, default=OTHER):
        number = self.maps
        self.maps += 1
        for value in range(256):
            symbol = byte_classes.get(value, default)
            self.writes.append([2, 0x55, (number << 8) | value, symbol])
        return number

    def group(self, number, slot, dfa, tail_map, position_maps=None, longest=1, depth=0,
              noskip=1, lanes=0xFF, fragments=()):
        """Place a group. Returns the global state ids of its states."""
        ids = self._place(dfa)
        idle_row = dfa.rows[dfa.idle]
        defaults = [[idle_row.get(symbol, dfa.idle) for symbol in range(32)]]
        defaults.append([dfa.second_row.get(symbol, defaults[0][symbol])
                         for symbol in range(32)])

        for row in range(2):
            for symbol in range(32):
                self.writes.append([1, 0x55, (slot << 6) | (row << 5) | symbol,
                                    ids[defaults[row][symbol]]])
        position_maps = position_maps or {}
        for position in range(32):
            self.writes.append([3, 0x55, (slot << 5) | position,
                                position_maps.get(position, tail_map)])

        for state, row in enumerate(dfa.rows):
            default = defaults[ids[state] & 1]
            for symbol in range(32):
                target = row.get(symbol, default[symbol])
                if target != default[symbol]:
                    sid = ids[state]
                    address = (sid & 0x1FE0) | ((sid ^ symbol) & 0x1F)
                    entry = ids[target] | (symbol << 13) | (1 << 18)
                    self.writes.append([0, lanes, address, entry])
            if dfa.actions[state]:
                address = self._action_list(dfa.actions[state])
                self._action_word(ids[state], address)

        for fragment in fragments:
            self._prefilter(fragment, number)

        self.groups[number] = {"group": number, "slot": slot, "idle": ids[dfa.idle],
                               "start": ids[dfa.start], "resume": ids[dfa.resume],
                               "tail_map": tail_map, "longest": longest, "depth": depth,
                               "noskip": noskip, "lanes": lanes, "valid": 1}
        return ids

    def _place(self, dfa):
        # One state per block, in blocks not used before, at offset 1 for row 1
        ids = []
        for state in range(len(dfa.rows)):
            ids.append((self.next_block << 5) | (state in dfa.second))
            self.next_block += 1
        return ids

    def skip_blocks(self, count):
        """Leave TRANS blocks unused, so that the next states get higher ids."""
        self.next_block += count

    def _action_word(self, state, address):
        # ACTION word state[9:0] holds {state[12:10], list}, so it has one owner.
        index = state & 0x3FF
        owner = self.action_owner.setdefault(index, state)
        if owner != state:
            raise ValueError(f"states {owner} and {state} share ACTION word {index}")
        self.writes.append([4, 0x55, index, (state >> 10) << 10 | address])

    def skip_aux(self, count):
        """Leave AUX words unused, so that the next action list starts further up."""
        self.aux += [0] * count

    def _action_list(self, actions):
        address = len(self.aux)
        words = []
        for position, action in enumerate(actions):
            last = (position == len(actions) - 1) << 17
            kind = action[0]
            if kind == "report":
                words.append(last | action[1])
            elif kind == "counter":
                words.append(last | (1 << 15) | (action[1] << 14) | action[2])
            elif kind == "byte_test":
                _, operator, size, offset, value, relative, little, negate = action
                size_code = {1: 0, 2: 1, 3: 2, 4: 3}[size]
                words.append(last | (2 << 15) | operator | (size_code << 3) | (little << 5)
                             | (relative << 6) | (negate << 7))
                words.append(offset & 0xFFFF)
                words.append(value & 0xFFFF)
                words.append((value >> 16) & 0xFFFF)
        for offset, word in enumerate(words):
            self.writes.append([5, 0x55, address + offset, word])
        self.aux += words
        return address

    def _prefilter(self, fragment, group):
        b0, b1, b2, b3 = fragment
        rotated = ((b3 << 4) | (b3 >> 4)) & 0xFF
        index = ((b0 << 4) ^ (b1 << 2) ^ b2 ^ (rotated << 3)) & 0xFFF
        word = self.prefilter.get(index, 0)
        if not word & 0x40:
            word |= group | 0x40
        elif not word & 0x2000 and (word & 0x3F) != group:
            word |= (group | 0x40) << 7
        elif (word & 0x3F) != group and ((word >> 7) & 0x3F) != group:
            word = 63 | 0x40
        self.prefilter[index] = word

    def image(self):
        classes = []
        for (klass, direction), groups in sorted(self.classes.items()):
            classes.append({"class": klass, "direction": direction, "groups": groups})
        return {
            "format": "dyer-ips-table/1",
            "rules": self.rules,
            "ports": self.ports,
            "classes": classes,
            "groups": [self.groups[number] for number in sorted(self.groups)],
            "writes": self.writes,
            "prefilter": sorted([address, word] for address, word in self.prefilter.items()),
            "fill": {"generator": "tests/unit/tablebuild.py"},
        }
