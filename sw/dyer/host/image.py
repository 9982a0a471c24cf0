# ---------------------------------------------------------------------------
# image.py : table image loading and register write sequence
# ---------------------------------------------------------------------------

import json

from . import registers as reg

FORMAT = "dyer-ips-table/1"

DESC_FIELDS = ("slot", "idle", "start", "resume", "tail_map", "longest", "depth",
               "noskip", "lanes")


class ImageError(Exception):
    pass


class Image:
    """Table image with its members put in one canonical form.

    groups      64 entries, each None or a descriptor dictionary
    classes     16 x 2 entries, each a list [g0, g1] with None for an unused group
    ports       32 entries, each None or (proto, port, class)
    rules       rule index -> dictionary (index, sid, msg, action, group)
    writes      list of (memory, lane_mask, address, data)
    prefilter   list of (address, data)
    """

    def __init__(self, data, path=None):
        self.path = path
        if data.get("format") != FORMAT:
            raise ImageError(f"{path}: format is {data.get('format')!r}, not {FORMAT!r}")
        self.raw = data
        self.rules = _rules(data.get("rules", []))
        self.ports = _ports(data.get("ports", []))
        self.classes = _classes(data.get("classes", []))
        self.groups = _groups(data.get("groups", []))
        self.writes = [_write(item) for item in data.get("writes", [])]
        self.prefilter = [(int(a), int(d)) for a, d in data.get("prefilter", [])]

    @classmethod
    def load(cls, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise ImageError(f"{path}: {error}") from error
        return cls(data, path=str(path))

    def rule_action_writes(self):
        """Rule action table words (memory 6), unless the image carries them itself."""
        if any(write[0] == reg.MEM_RULEACT for write in self.writes):
            return []
        return [(reg.MEM_RULEACT, 0xFF, index, 1 if rule["action"] == "drop" else 0)
                for index, rule in sorted(self.rules.items())]


def _write(item):
    if len(item) != 4:
        raise ImageError(f"table write {item!r} does not have four fields")
    memory, mask, address, data = (int(value) for value in item)
    if memory not in reg.MEMORY_WORDS:
        raise ImageError(f"table write {item!r}: unknown memory {memory}")
    if not 0 <= address < reg.MEMORY_WORDS[memory]:
        raise ImageError(f"table write {item!r}: address out of range")
    if data >> reg.MEMORY_BITS[memory]:
        raise ImageError(f"table write {item!r}: data wider than the memory")
    return memory, mask, address, data


def _rules(items):
    rules = {}
    for position, rule in enumerate(items):
        index = int(rule.get("index", position))
        if rule.get("action") not in ("alert", "drop"):
            raise ImageError(f"rule {index}: action {rule.get('action')!r}")
        rules[index] = dict(rule, index=index)
    return rules


def _ports(items):
    ports = [None] * 32
    for position, item in enumerate(items):
        entry = int(item.get("entry", position))
        if not 0 <= entry < 32:
            raise ImageError(f"port class entry {entry} out of range")
        proto = int(item["proto"])
        if proto not in (6, 17):
            raise ImageError(f"port class entry {entry}: protocol {proto}")
        ports[entry] = (proto, int(item["port"]), int(item["class"]))
    return ports


def _group_list(value):
    groups = [None, None]
    if value is None:
        return groups
    if isinstance(value, dict):
        value = [value.get("g0"), value.get("g1")]
    for index, group in enumerate(list(value)[:2]):
        groups[index] = None if group is None or int(group) < 0 else int(group)
    return groups


def _classes(items):
    classes = [[[None, None], [None, None]] for _ in range(16)]
    if isinstance(items, dict):
        for key, value in items.items():
            klass = int(key)
            if isinstance(value, dict):
                value = [value.get("0", value.get(0)), value.get("1", value.get(1))]
            for direction in range(2):
                classes[klass][direction] = _group_list(value[direction])
        return classes
    for position, item in enumerate(items):
        if isinstance(item, dict):
            klass = int(item["class"])
            direction = int(item.get("direction", item.get("dir", 0)))
            classes[klass][direction] = _group_list(item.get("groups"))
        else:
            for direction in range(2):
                classes[position][direction] = _group_list(item[direction])
    return classes


def _groups(items):
    groups = [None] * 64
    if isinstance(items, dict):
        items = [dict(value, group=int(key)) if value else None for key, value in items.items()]
    for position, item in enumerate(items):
        if item is None:
            continue
        number = int(item.get("group", item.get("number", position)))
        if not item.get("valid", True):
            continue
        missing = [field for field in DESC_FIELDS if field not in item]
        if missing:
            raise ImageError(f"group {number}: missing {', '.join(missing)}")
        groups[number] = {field: int(item[field]) for field in DESC_FIELDS}
        groups[number]["valid"] = 1
    return groups


# ---------------------------------------------------------------------------
# Words in use by a running image
# ---------------------------------------------------------------------------

PAIR_MEMORIES = (reg.MEM_ROOT, reg.MEM_CMAP, reg.MEM_MAPSEL, reg.MEM_ACTION, reg.MEM_AUX)


def _contents(image):
    """Memory words as the image leaves them, by (memory, copy, address).

    The copy is the lane for TRANS and the lane pair for the other memories.
    """
    words = {}
    for memory, mask, address, data in image.writes:
        if memory == reg.MEM_TRANS:
            copies = [lane for lane in range(8) if mask >> lane & 1]
        elif memory in PAIR_MEMORIES:
            copies = [pair for pair in range(4) if mask >> (2 * pair) & 1]
        else:
            continue
        for copy in copies:
            words[(memory, copy, address)] = data
    return words


def _list_words(words, pair, address):
    out = []
    while 0 < address < reg.MEMORY_WORDS[reg.MEM_AUX]:
        word = words.get((reg.MEM_AUX, pair, address), 0)
        length = 4 if word >> 15 & 3 == 2 else 1
        out += [address + k for k in range(length)]
        if word >> 17 & 1:
            break
        address += length
    return out


def live_words(image, words=None):
    """Table words that the valid groups of an image read, as a set of (memory, copy, address).

    A state, class map or action list is live while any valid group reaches it, whichever
    version wrote it, so a word shared between versions is freed only when neither remains.
    """
    return _reach(image, _contents(image) if words is None else words)[0]


def _reach(image, words):
    # A state without actions reads the ACTION word of its id bits 9:0 too, but only a word
    # that carries its own tag would change it, so those tags are returned beside the words.
    live = set()
    tags = {}
    for descriptor in image.groups:
        if descriptor is None:
            continue
        slot = descriptor["slot"]
        for lane in range(8):
            if not descriptor["lanes"] >> lane & 1:
                continue
            pair = lane >> 1
            for position in range(32):
                live.add((reg.MEM_MAPSEL, pair, (slot << 5) | position))
            maps = {words.get((reg.MEM_MAPSEL, pair, (slot << 5) | p), 0) for p in range(32)}
            for number in maps | {descriptor["tail_map"]}:
                live.update((reg.MEM_CMAP, pair, (number << 8) | value) for value in range(256))
            states = {descriptor["idle"], descriptor["start"], descriptor["resume"]}
            work = list(states)
            while work:
                state = work.pop()
                for x in range(32):
                    address = (state & ~31) | ((state & 31) ^ x)
                    entry = words.get((reg.MEM_TRANS, lane, address), 0)
                    if entry >> 18 & 1 and (entry >> 13 & 31) == x:
                        live.add((reg.MEM_TRANS, lane, address))
                        target = entry & 0x1FFF
                    else:
                        index = (slot << 6) | ((state & 1) << 5) | x
                        live.add((reg.MEM_ROOT, pair, index))
                        target = words.get((reg.MEM_ROOT, pair, index), 0)
                    if target not in states:
                        states.add(target)
                        work.append(target)
                index = state % reg.MEMORY_WORDS[reg.MEM_ACTION]
                action = words.get((reg.MEM_ACTION, pair, index), 0)
                if action >> 10 == state >> 10 and action & 0x3FF:
                    live.add((reg.MEM_ACTION, pair, index))
                    live.update((reg.MEM_AUX, pair, address)
                                for address in _list_words(words, pair, action & 0x3FF))
                else:
                    tags.setdefault((pair, index), set()).add(state >> 10)
    return live, tags


def overwrites(running, image):
    """Writes of image that would change a word that the running image reads."""
    words = _contents(running)
    live, tags = _reach(running, words)
    out = []
    for write in image.writes:
        memory, mask, address, data = write
        if memory == reg.MEM_TRANS:
            copies = [lane for lane in range(8) if mask >> lane & 1]
        elif memory in PAIR_MEMORIES:
            copies = [pair for pair in range(4) if mask >> (2 * pair) & 1]
        else:
            continue
        for copy in copies:
            key = (memory, copy, address)
            if key in live and words.get(key, 0) != data:
                out.append(write)
                break
            if (memory == reg.MEM_ACTION and data & 0x3FF
                    and data >> 10 in tags.get((copy, address), ())):
                out.append(write)
                break
    return out


# ---------------------------------------------------------------------------
# Register write sequence
# ---------------------------------------------------------------------------

def register_writes(image, swap=True, running=None):
    """Register writes (address, value) that load an image and swap to it.

    Every descriptor, port class entry and group selection is written, valid or not, so the
    result never depends on what the shadow bank held before. With running, the image that
    traffic uses while this one loads, a write that would change a word it reads is refused.
    """
    if running is not None:
        changed = overwrites(running, image)
        if changed:
            memory, mask, address, data = changed[0]
            raise ImageError(f"{image.path}: {len(changed)} writes change words that the running "
                             f"image {running.path} reads, the first to memory {memory} "
                             f"address {address} (lanes {mask:#04x})")
    writes = []

    # Table memories, one TBL_SEL and TBL_ADDR per run of consecutive addresses
    selected = None
    next_address = None
    for memory, mask, address, data in image.writes + image.rule_action_writes():
        if (memory, mask) != selected:
            writes.append((reg.TBL_SEL, reg.pack_tbl_sel(memory, mask)))
            selected = (memory, mask)
            next_address = None
        if address != next_address:
            writes.append((reg.TBL_ADDR, address))
        writes.append((reg.TBL_DATA, data))
        next_address = address + 1

    # Prefilter
    next_address = None
    for address, data in image.prefilter:
        if address != next_address:
            writes.append((reg.PF_ADDR, address))
        writes.append((reg.PF_DATA, data))
        next_address = address + 1

    # Descriptors
    for number in range(64):
        words = reg.pack_desc(image.groups[number])
        writes.append((reg.DESC_SEL, number))
        writes.append((reg.DESC_0, words[0]))
        writes.append((reg.DESC_1, words[1]))
        writes.append((reg.DESC_2, words[2]))

    # Connection classes
    for entry in range(32):
        item = image.ports[entry]
        if item is None:
            writes.append((reg.PORTCLS, reg.pack_portcls(entry)))
        else:
            writes.append((reg.PORTCLS, reg.pack_portcls(entry, *item)))
    for klass in range(16):
        for direction in range(2):
            writes.append((reg.GROUPSEL,
                           reg.pack_groupsel(klass, direction, image.classes[klass][direction])))

    if swap:
        writes.append((reg.SWAP, 1))
    return writes


THROTTLED = (reg.TBL_DATA, reg.PF_DATA)
THROTTLE_NS = 1000

# seven message bytes at 60 MHz, 116.7 ns as the specification states it
OTHER_WRITE_TENTHS_NS = 1167


def load_time_ns(writes):
    """Nominal time from the first message byte to the SWAP write.

    A throttled write takes 1 us (90 core cycles). Every other write takes its 7 message
    bytes at 60 MHz on the bridge. Burst framing and bridge stalls are neglected, so
    traffic keeps a guard band around the nominal swap time.
    """
    throttled = sum(1 for address, _ in writes if address in THROTTLED)
    others = len(writes) - throttled
    return (throttled * THROTTLE_NS * 10 + others * OTHER_WRITE_TENTHS_NS) // 10
