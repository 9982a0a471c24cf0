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
# Register write sequence
# ---------------------------------------------------------------------------

def register_writes(image, swap=True):
    """Register writes (address, value) that load an image and swap to it.

    Every descriptor, port class entry and group selection is written, valid or not, so the
    result never depends on what the shadow bank held before.
    """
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
