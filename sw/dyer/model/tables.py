# ---------------------------------------------------------------------------
# tables.py : table memories, descriptor banks and register block
# ---------------------------------------------------------------------------

from dataclasses import dataclass

from dyer.host import registers as reg

LANES = 8
PAIRS = 4


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Descriptor:
    group: int
    slot: int
    idle: int
    start: int
    resume: int
    tail_map: int
    longest: int
    depth: int
    noskip: int
    lanes: int

    @property
    def lane(self):
        """Lane that the single-lane model walks the group on: the lowest one holding it."""
        for lane in range(LANES):
            if self.lanes >> lane & 1:
                return lane
        raise ModelError(f"group {self.group} is held by no lane")


class Bank:
    def __init__(self):
        self.descriptors = [None] * 64
        self.port_classes = [None] * 32
        self.group_select = [[[None, None], [None, None]] for _ in range(16)]

    def copy(self):
        other = Bank()
        other.descriptors = list(self.descriptors)
        other.port_classes = list(self.port_classes)
        other.group_select = [[list(pair) for pair in klass] for klass in self.group_select]
        return other


class Tables:
    """Everything the register bus writes, as seen by one lane's jobs."""

    def __init__(self):
        self.trans = [[0] * reg.MEMORY_WORDS[reg.MEM_TRANS] for _ in range(LANES)]
        self.pair_memories = {
            memory: [[0] * reg.MEMORY_WORDS[memory] for _ in range(PAIRS)]
            for memory in (reg.MEM_ROOT, reg.MEM_CMAP, reg.MEM_MAPSEL, reg.MEM_ACTION,
                           reg.MEM_AUX)
        }
        self.rule_drop = [0] * reg.MEMORY_WORDS[reg.MEM_RULEACT]
        self.prefilter = [0] * reg.PREFILTER_WORDS

        self.active = Bank()
        self.shadow = Bank()
        self.epoch = 0
        self.swaps = 0
        self.table_writes = 0

        self.control = reg.CONTROL_RESET
        self.deadline = reg.DEADLINE_RESET
        self.flow_age = reg.FLOW_AGE_RESET
        self.other_registers = {}
        self.tbl_sel = 0
        self.tbl_addr = 0
        self.pf_addr = 0
        self.desc_sel = 0
        self.desc_words = [0, 0]

    # -----------------------------------------------------------------------
    # Register writes
    # -----------------------------------------------------------------------

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == reg.CONTROL:
            self.control = value & 0x3F
        elif address == reg.DEADLINE:
            self.deadline = value
        elif address == reg.FLOW_AGE:
            self.flow_age = value & 0x7F1F
        elif address == reg.TBL_SEL:
            self.tbl_sel = value & 0xFF07
        elif address == reg.TBL_ADDR:
            self.tbl_addr = value & 0x3FFF
        elif address == reg.TBL_DATA:
            self._table_write(self.tbl_sel & 7, self.tbl_sel >> 8, self.tbl_addr,
                              value & 0xFFFFF)
            self.tbl_addr = (self.tbl_addr + 1) & 0x3FFF
            self.table_writes += 1
        elif address == reg.PF_ADDR:
            self.pf_addr = value & 0xFFF
        elif address == reg.PF_DATA:
            self.prefilter[self.pf_addr] = value & 0x3FFFF
            self.pf_addr = (self.pf_addr + 1) & 0xFFF
            self.table_writes += 1
        elif address == reg.DESC_SEL:
            self.desc_sel = value & 0x3F
        elif address == reg.DESC_0:
            self.desc_words[0] = value
        elif address == reg.DESC_1:
            self.desc_words[1] = value
        elif address == reg.DESC_2:
            fields = reg.unpack_desc(self.desc_words[0], self.desc_words[1], value)
            self.shadow.descriptors[self.desc_sel] = (
                None if fields is None else Descriptor(
                    group=self.desc_sel, slot=fields["slot"], idle=fields["idle"],
                    start=fields["start"], resume=fields["resume"],
                    tail_map=fields["tail_map"], longest=fields["longest"],
                    depth=fields["depth"], noskip=fields["noskip"], lanes=fields["lanes"]))
        elif address == reg.PORTCLS:
            entry, item = reg.unpack_portcls(value)
            self.shadow.port_classes[entry] = item
        elif address == reg.GROUPSEL:
            klass, direction, groups = reg.unpack_groupsel(value)
            self.shadow.group_select[klass][direction] = groups
        elif address == reg.SWAP:
            if value & 1:
                self.swap()
        else:
            self.other_registers[address] = value

    def _table_write(self, memory, lane_mask, address, data):
        if memory not in reg.MEMORY_WORDS:
            raise ModelError(f"table write to unknown memory {memory}")
        if address >= reg.MEMORY_WORDS[memory]:
            raise ModelError(f"table write to memory {memory} at 0x{address:x}, "
                             "beyond its size")
        data &= (1 << reg.MEMORY_BITS[memory]) - 1
        if memory == reg.MEM_TRANS:
            for lane in range(LANES):
                if lane_mask >> lane & 1:
                    self.trans[lane][address] = data
        elif memory == reg.MEM_RULEACT:
            self.rule_drop[address] = data
        else:
            for pair in range(PAIRS):
                if lane_mask >> (2 * pair) & 1:
                    self.pair_memories[memory][pair][address] = data

    def reset(self):
        """Core reset: registers, both banks and the write counters return to their reset
        values, and the table memories and the prefilter keep their contents."""
        self.active = Bank()
        self.shadow = Bank()
        self.epoch = 0
        self.swaps = 0
        self.table_writes = 0
        self.control = reg.CONTROL_RESET
        self.deadline = reg.DEADLINE_RESET
        self.tbl_sel = 0
        self.tbl_addr = 0
        self.pf_addr = 0
        self.desc_sel = 0
        self.desc_words = [0, 0]

    def swap(self):
        """Make the shadow bank active. The shadow keeps its contents."""
        self.active = self.shadow.copy()
        self.epoch = (self.epoch + 1) & 0xF
        self.swaps += 1

    # -----------------------------------------------------------------------
    # Control bits
    # -----------------------------------------------------------------------

    def segment_inline(self, port):
        return bool(self.control >> (port >> 1) & 1)

    def fail_closed(self, port):
        return bool(self.control >> (2 + (port >> 1)) & 1)

    # -----------------------------------------------------------------------
    # Lookups of one group version
    # -----------------------------------------------------------------------

    def view(self, descriptor):
        lane = descriptor.lane
        pair = lane >> 1
        return GroupView(descriptor, self.trans[lane],
                         {memory: copies[pair] for memory, copies in self.pair_memories.items()})


class GroupView:
    """Transition function, class maps and action lists of one group on one lane."""

    def __init__(self, descriptor, trans, memories):
        self.descriptor = descriptor
        self.trans = trans
        self.root = memories[reg.MEM_ROOT]
        self.cmap = memories[reg.MEM_CMAP]
        self.mapsel = memories[reg.MEM_MAPSEL]
        self.action = memories[reg.MEM_ACTION]
        self.aux = memories[reg.MEM_AUX]
        self.slot = descriptor.slot
        self._actions = {}

    def delta(self, state, symbol):
        entry = self.trans[(state & 0x1FE0) | ((state ^ symbol) & 0x1F)]
        if entry >> 18 & 1 and (entry >> 13) & 0x1F == symbol:
            return entry & 0x1FFF
        return self.root[(self.slot << 6) | ((state & 1) << 5) | symbol]

    def byte_class(self, position, byte):
        if position < 32:
            table = self.mapsel[(self.slot << 5) | position]
        else:
            table = self.descriptor.tail_map
        return self.cmap[(table << 8) | byte]

    def actions(self, state):
        """Decoded action list of a state, or an empty list."""
        if state not in self._actions:
            self._actions[state] = self._decode(state)
        return self._actions[state]

    def _decode(self, state):
        # ACTION is indexed by state bits 9:0 and names its owner by the tag in bits 12:10.
        word = self.action[state & 0x3FF]
        if word >> 10 != state >> 10:
            return ()
        address = word & 0x3FF
        if address == 0:
            return ()
        result = []
        while True:
            if address >= len(self.aux):
                raise ModelError(f"action list of state {state} runs past the end of AUX")
            word = self.aux[address]
            kind = (word >> 15) & 3
            last = (word >> 17) & 1
            if kind == 0:
                result.append(("report", word & 0x1FF))
                address += 1
            elif kind == 1:
                result.append(("counter", (word >> 14) & 1, word & 0x3FFF))
                address += 1
            elif kind == 2:
                if address + 3 >= len(self.aux):
                    raise ModelError(f"byte_test of state {state} runs past the end of AUX")
                offset = self.aux[address + 1] & 0xFFFF
                if offset & 0x8000:
                    offset -= 0x10000
                value = (self.aux[address + 2] & 0xFFFF) | ((self.aux[address + 3] & 0xFFFF) << 16)
                result.append(("byte_test", ByteTest(
                    operator=word & 7, size=(1, 2, 3, 4)[(word >> 3) & 3],
                    little=(word >> 5) & 1, relative=(word >> 6) & 1,
                    negate=(word >> 7) & 1, offset=offset, value=value)))
                address += 4
            else:
                raise ModelError(f"reserved action type in the list of state {state}")
            if last:
                return tuple(result)


@dataclass(frozen=True)
class ByteTest:
    operator: int
    size: int
    little: int
    relative: int
    negate: int
    offset: int
    value: int

    def evaluate(self, operand_bytes):
        order = "little" if self.little else "big"
        operand = int.from_bytes(bytes(operand_bytes), order)
        if self.operator == 0:
            result = operand < self.value
        elif self.operator == 1:
            result = operand > self.value
        elif self.operator == 2:
            result = operand == self.value
        elif self.operator == 3:
            result = (operand & self.value) != 0
        elif self.operator == 4:
            result = (operand ^ self.value) != 0
        else:
            raise ModelError(f"byte_test operator {self.operator} is not defined")
        return result != bool(self.negate)
