# ---------------------------------------------------------------------------
# registers.py : variant register map and field packing
# ---------------------------------------------------------------------------

# Variant registers
CONTROL     = 0x0100
STATUS      = 0x0104
DEADLINE    = 0x0108
TBL_SEL     = 0x0110
TBL_ADDR    = 0x0114
TBL_DATA    = 0x0118
PF_ADDR     = 0x0120
PF_DATA     = 0x0124
DESC_SEL    = 0x0130
DESC_0      = 0x0134
DESC_1      = 0x0138
DESC_2      = 0x013C
PORTCLS     = 0x0140
GROUPSEL    = 0x0144
SWAP        = 0x0160
MIG_HIGH    = 0x0180
MIG_HOLD    = 0x0184
MIG_COOL    = 0x0188
MIG_WINDOW  = 0x018C
FLOW_AGE    = 0x0190
COUNTERS    = 0x0200

CONTROL_RESET  = 0x23
DEADLINE_RESET = 2160
FLOW_AGE_RESET = (64 << 8) | 25

# Shell capture registers, answered in the host domain
CAP_FRAMES  = 0x0060
CAP_DROPPED = 0x0064
CAP_SENT    = 0x0068
CAP_FAULTS  = 0x006C

CAPTURE_REGISTERS = {
    "frames":  CAP_FRAMES,
    "dropped": CAP_DROPPED,
    "sent":    CAP_SENT,
    "faults":  CAP_FAULTS,
}

# Table memories
MEM_TRANS   = 0
MEM_ROOT    = 1
MEM_CMAP    = 2
MEM_MAPSEL  = 3
MEM_ACTION  = 4
MEM_AUX     = 5
MEM_RULEACT = 6

MEMORY_WORDS = {
    MEM_TRANS:   8192,
    MEM_ROOT:    4096,
    MEM_CMAP:    16384,
    MEM_MAPSEL:  2048,
    MEM_ACTION:  1024,
    MEM_AUX:     1024,
    MEM_RULEACT: 512,
}

MEMORY_BITS = {
    MEM_TRANS:   20,
    MEM_ROOT:    13,
    MEM_CMAP:    5,
    MEM_MAPSEL:  6,
    MEM_ACTION:  13,
    MEM_AUX:     18,
    MEM_RULEACT: 1,
}

PREFILTER_WORDS = 4096

# Counter block
PORT_COUNTERS = (
    "rx_frames", "rx_errors", "uninspected", "alerts", "drops",
    "blocked", "late", "abandoned", "cut", "tx_frames",
)

GLOBAL_COUNTERS = (
    "alerts_lost", "migrations", "victim_stalls", "table_writes", "swaps", "evictions",
)


def port_counter_address(port, name):
    return COUNTERS + 0x40 * port + 4 * PORT_COUNTERS.index(name)


def global_counter_address(name):
    return 0x0300 + 4 * GLOBAL_COUNTERS.index(name)


# ---------------------------------------------------------------------------
# Field packing
# ---------------------------------------------------------------------------

def pack_tbl_sel(memory, lane_mask):
    return (memory & 0x7) | ((lane_mask & 0xFF) << 8)


def pack_desc(desc):
    """DESC_0, DESC_1 and DESC_2 words of a descriptor dictionary (None: invalid)."""
    if desc is None or not desc.get("valid", True):
        return 0, 0, 0
    word0 = ((desc["idle"] & 0x1FFF) | ((desc["slot"] & 0x3F) << 13)
             | ((desc["tail_map"] & 0x3F) << 19) | ((desc["longest"] & 0x3F) << 25))
    word1 = (desc["start"] & 0x1FFF) | ((desc["resume"] & 0x1FFF) << 13)
    word2 = ((desc["depth"] & 0x7FF) | ((1 if desc["noskip"] else 0) << 11)
             | ((desc["lanes"] & 0xFF) << 12) | (1 << 31))
    return word0, word1, word2


def unpack_desc(word0, word1, word2):
    if not word2 >> 31:
        return None
    return {
        "idle":     word0 & 0x1FFF,
        "slot":     (word0 >> 13) & 0x3F,
        "tail_map": (word0 >> 19) & 0x3F,
        "longest":  (word0 >> 25) & 0x3F,
        "start":    word1 & 0x1FFF,
        "resume":   (word1 >> 13) & 0x1FFF,
        "depth":    word2 & 0x7FF,
        "noskip":   (word2 >> 11) & 1,
        "lanes":    (word2 >> 12) & 0xFF,
        "valid":    1,
    }


def pack_portcls(entry, proto=None, port=0, klass=0):
    if proto is None:
        return (entry & 0x1F) << 25
    return ((1 << 31) | ((1 if proto == 17 else 0) << 30) | ((entry & 0x1F) << 25)
            | ((klass & 0xF) << 16) | (port & 0xFFFF))


def unpack_portcls(word):
    entry = (word >> 25) & 0x1F
    if not word >> 31:
        return entry, None
    proto = 17 if (word >> 30) & 1 else 6
    return entry, (proto, word & 0xFFFF, (word >> 16) & 0xF)


def pack_groupsel(klass, direction, groups):
    word = ((direction & 1) << 14) | ((klass & 0xF) << 15)
    for index, group in enumerate(groups[:2]):
        if group is not None:
            word |= ((group & 0x3F) | 0x40) << (7 * index)
    return word


def unpack_groupsel(word):
    groups = []
    for index in range(2):
        field = (word >> (7 * index)) & 0x7F
        groups.append(field & 0x3F if field & 0x40 else None)
    return (word >> 15) & 0xF, (word >> 14) & 1, groups
