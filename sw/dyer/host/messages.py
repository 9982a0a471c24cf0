# ---------------------------------------------------------------------------
# messages.py : host link messages in both directions
# ---------------------------------------------------------------------------

from dataclasses import dataclass

from . import registers as reg

MSG_WRITE = 0x57
MSG_READ = 0x52
MSG_BURST = 0x42
MSG_READ_DATA = 0x72
MSG_RECORD = 0x55
MSG_CAPTURE = 0x43

RECORD_ALERT = 0x41
RECORD_EVENT = 0x46

BURST_ADDRESSES = (reg.TBL_DATA, reg.PF_DATA)
BURST_MAX = 0xFFFF

EVENT_NAMES = {1: "abandoned", 2: "late", 3: "blocked", 4: "cut"}


class StreamError(Exception):
    pass


# ---------------------------------------------------------------------------
# Host to device
# ---------------------------------------------------------------------------

def write_message(address, value):
    return bytes([MSG_WRITE]) + address.to_bytes(2, "big") + (value & 0xFFFFFFFF).to_bytes(4, "big")


def read_message(address):
    return bytes([MSG_READ]) + address.to_bytes(2, "big")


def burst_message(address, values):
    if not 0 < len(values) <= BURST_MAX:
        raise ValueError("burst length out of range")
    body = b"".join((value & 0xFFFFFFFF).to_bytes(4, "big") for value in values)
    return bytes([MSG_BURST]) + address.to_bytes(2, "big") + len(values).to_bytes(2, "big") + body


def encode_writes(writes):
    """Messages for a list of register writes. Runs to TBL_DATA or PF_DATA become bursts."""
    out = bytearray()
    index = 0
    while index < len(writes):
        address, value = writes[index]
        if address in BURST_ADDRESSES:
            run = [value]
            index += 1
            while (index < len(writes) and writes[index][0] == address
                   and len(run) < BURST_MAX):
                run.append(writes[index][1])
                index += 1
            out += burst_message(address, run)
        else:
            out += write_message(address, value)
            index += 1
    return bytes(out)


def decode_host_stream(data):
    """Register accesses (kind, address, value) of a host-to-device byte stream."""
    accesses = []
    index = 0
    while index < len(data):
        kind = data[index]
        if kind == MSG_WRITE:
            _need(data, index, 7)
            address = int.from_bytes(data[index + 1:index + 3], "big")
            accesses.append(("W", address, int.from_bytes(data[index + 3:index + 7], "big")))
            index += 7
        elif kind == MSG_READ:
            _need(data, index, 3)
            accesses.append(("R", int.from_bytes(data[index + 1:index + 3], "big"), None))
            index += 3
        elif kind == MSG_BURST:
            _need(data, index, 5)
            address = int.from_bytes(data[index + 1:index + 3], "big")
            count = int.from_bytes(data[index + 3:index + 5], "big")
            _need(data, index, 5 + 4 * count)
            for word in range(count):
                start = index + 5 + 4 * word
                accesses.append(("W", address, int.from_bytes(data[start:start + 4], "big")))
            index += 5 + 4 * count
        else:
            raise StreamError(f"unknown message type 0x{kind:02x} at byte {index}")
    return accesses


def _need(data, index, length):
    if index + length > len(data):
        raise StreamError(f"message at byte {index} is cut short")


# ---------------------------------------------------------------------------
# Device to host
# ---------------------------------------------------------------------------

@dataclass
class ReadData:
    address: int
    value: int


@dataclass
class AlertRecord:
    port: int
    drop: bool
    late: bool
    rule: int
    frame: int
    position: int
    timestamp: int


@dataclass
class EventRecord:
    port: int
    event: int
    frame: int

    @property
    def name(self):
        return EVENT_NAMES.get(self.event, f"event{self.event}")


@dataclass
class CapturedFrame:
    port: int
    length: int
    frame: int
    timestamp: int
    data: bytes


def parse_device_stream(data):
    """Messages of a device-to-host byte stream: ReadData, AlertRecord, EventRecord,
    CapturedFrame."""
    messages = []
    index = 0
    while index < len(data):
        kind = data[index]
        if kind == MSG_READ_DATA:
            _need(data, index, 7)
            messages.append(ReadData(int.from_bytes(data[index + 1:index + 3], "big"),
                                     int.from_bytes(data[index + 3:index + 7], "big")))
            index += 7
        elif kind == MSG_RECORD:
            _need(data, index, 5)
            first = int.from_bytes(data[index + 1:index + 5], "big")
            count = (first >> 16) & 0xFF
            if count == 0:
                raise StreamError(f"record at byte {index} has a word count of zero")
            _need(data, index, 1 + 4 * count)
            words = [int.from_bytes(data[index + 1 + 4 * k:index + 5 + 4 * k], "big")
                     for k in range(count)]
            messages.append(parse_record(words))
            index += 1 + 4 * count
        elif kind == MSG_CAPTURE:
            _need(data, index, 9)
            header = int.from_bytes(data[index + 1:index + 9], "big")
            length = (header >> 48) & 0x7FF
            size = 9 + 8 * ((length + 7) // 8)
            _need(data, index, size)
            messages.append(CapturedFrame(port=header >> 62, length=length,
                                          frame=(header >> 32) & 0xFFFF,
                                          timestamp=header & 0xFFFFFFFF,
                                          data=bytes(data[index + 9:index + 9 + length])))
            index += size
        else:
            raise StreamError(f"unknown message type 0x{kind:02x} at byte {index}")
    return messages


def parse_record(words):
    kind = words[0] >> 24
    count = (words[0] >> 16) & 0xFF
    if count != len(words):
        raise StreamError(f"record word count {count} but {len(words)} words")
    if kind == RECORD_ALERT:
        if count != 3:
            raise StreamError(f"alert record of {count} words")
        return AlertRecord(port=(words[0] >> 14) & 3, drop=bool(words[0] >> 13 & 1),
                           late=bool(words[0] >> 12 & 1), rule=words[0] & 0x1FF,
                           frame=words[1] >> 16, position=words[1] & 0xFFFF,
                           timestamp=words[2])
    if kind == RECORD_EVENT:
        if count != 2:
            raise StreamError(f"frame event record of {count} words")
        event = words[0] & 0xF
        if event not in EVENT_NAMES:
            raise StreamError(f"frame event {event} unknown")
        return EventRecord(port=(words[0] >> 14) & 3, event=event, frame=words[1] >> 16)
    raise StreamError(f"record type 0x{kind:02x} unknown")


def alert_words(record):
    word0 = ((RECORD_ALERT << 24) | (3 << 16) | ((record.port & 3) << 14)
             | (int(record.drop) << 13) | (int(record.late) << 12) | (record.rule & 0x1FF))
    word1 = ((record.frame & 0xFFFF) << 16) | (record.position & 0xFFFF)
    return [word0, word1, record.timestamp & 0xFFFFFFFF]


def event_words(record):
    word0 = (RECORD_EVENT << 24) | (2 << 16) | ((record.port & 3) << 14) | (record.event & 0xF)
    return [word0, (record.frame & 0xFFFF) << 16]


def capture_message(port, frame, timestamp, data):
    """0x43 message of one captured frame, as the device sends it."""
    header = (((port & 3) << 62) | ((len(data) & 0x7FF) << 48) | ((frame & 0xFFFF) << 32)
              | (timestamp & 0xFFFFFFFF))
    padding = bytes(-len(data) % 8)
    return bytes([MSG_CAPTURE]) + header.to_bytes(8, "big") + bytes(data) + padding


def capture_read_messages():
    """Reads of the capture counters, for a check of the frames a host has taken."""
    return b"".join(read_message(address) for address in reg.CAPTURE_REGISTERS.values())


def record_message(words):
    return bytes([MSG_RECORD]) + b"".join(word.to_bytes(4, "big") for word in words)


def hints_text(messages):
    """Hints file for the reference model from the frame event records of a run."""
    lines = ["# dyer-ips hints 1"]
    for message in messages:
        if isinstance(message, EventRecord):
            lines.append(f"H {message.port} {message.frame} {message.name}")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Counter readout
# ---------------------------------------------------------------------------

def counter_addresses():
    """{register address: result-file name} of every counter the model also writes."""
    names = {}
    for port in range(4):
        for name in reg.PORT_COUNTERS:
            names[reg.port_counter_address(port, name)] = f"port{port}.{name}"
    for name in ("evictions", "swaps", "table_writes"):
        names[reg.global_counter_address(name)] = f"global.{name}"
    return names


def counter_read_messages():
    return b"".join(read_message(address) for address in sorted(counter_addresses()))


def counters_from_replies(messages):
    """Counter values by result-file name from the 0x72 replies to counter_read_messages."""
    names = counter_addresses()
    values = {}
    for message in messages:
        if isinstance(message, ReadData) and message.address in names:
            values[names[message.address]] = message.value
    missing = sorted(set(names.values()) - set(values))
    if missing:
        raise StreamError(f"no read data for {', '.join(missing[:4])}"
                          + (" and more" if len(missing) > 4 else ""))
    return values
