# ---------------------------------------------------------------------------
# frames.py : frame parsing, connection hash and direction
# ---------------------------------------------------------------------------

import zlib
from dataclasses import dataclass

ETH_VLAN = (0x8100, 0x88A8)
ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
PROTO_TCP = 6
PROTO_UDP = 17

MIN_FRAME = 64
MAX_FRAME = 1522

TCP_FIN = 0x01
TCP_RST = 0x04


@dataclass
class Headers:
    proto: int
    src_addr: bytes
    dst_addr: bytes
    src_port: int
    dst_port: int
    payload_offset: int
    payload_length: int
    tcp_flags: int = 0

    @property
    def fin_or_rst(self):
        return self.proto == PROTO_TCP and bool(self.tcp_flags & (TCP_FIN | TCP_RST))


def mapped_v4(address):
    return bytes(10) + b"\xff\xff" + bytes(address)


def _u16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


# ---------------------------------------------------------------------------
# Header parser
# ---------------------------------------------------------------------------

def parse(frame):
    """Headers of an inspected frame, or None when the frame is uninspected.

    frame holds the bytes from the destination address to the last byte before the FCS.
    """
    if len(frame) < 14:
        return None
    offset = 12
    ethertype = _u16(frame, offset)
    offset += 2
    for _ in range(2):
        if ethertype not in ETH_VLAN:
            break
        if len(frame) < offset + 4:
            return None
        ethertype = _u16(frame, offset + 2)
        offset += 4

    if ethertype == ETH_IPV4:
        return _parse_ipv4(frame, offset)
    if ethertype == ETH_IPV6:
        return _parse_ipv6(frame, offset)
    return None


def _parse_ipv4(frame, offset):
    if len(frame) < offset + 20:
        return None
    if frame[offset] >> 4 != 4:
        return None
    header_length = (frame[offset] & 0x0F) * 4
    if header_length < 20:
        return None
    total_length = _u16(frame, offset + 2)
    flags_fragment = _u16(frame, offset + 6)
    if flags_fragment & 0x3FFF:
        return None
    proto = frame[offset + 9]
    if total_length < header_length:
        return None
    src = mapped_v4(frame[offset + 12:offset + 16])
    dst = mapped_v4(frame[offset + 16:offset + 20])
    return _parse_l4(frame, proto, src, dst, offset + header_length,
                     offset + total_length)


def _parse_ipv6(frame, offset):
    if len(frame) < offset + 40:
        return None
    if frame[offset] >> 4 != 6:
        return None
    payload_length = _u16(frame, offset + 4)
    proto = frame[offset + 6]
    src = bytes(frame[offset + 8:offset + 24])
    dst = bytes(frame[offset + 24:offset + 40])
    return _parse_l4(frame, proto, src, dst, offset + 40,
                     offset + 40 + payload_length)


def _parse_l4(frame, proto, src, dst, l4_offset, ip_end):
    if proto == PROTO_TCP:
        if len(frame) < l4_offset + 20 or ip_end < l4_offset + 20:
            return None
        header_length = (frame[l4_offset + 12] >> 4) * 4
        if header_length < 20:
            return None
        flags = frame[l4_offset + 13]
    elif proto == PROTO_UDP:
        header_length = 8
        flags = 0
    else:
        return None
    payload_offset = l4_offset + header_length
    if ip_end < payload_offset or len(frame) < payload_offset:
        return None

    # IP length bounds the payload (Ethernet padding excluded), and a frame cut short
    # bounds it again.
    payload_end = min(ip_end, len(frame))
    return Headers(proto=proto, src_addr=src, dst_addr=dst,
                   src_port=_u16(frame, l4_offset), dst_port=_u16(frame, l4_offset + 2),
                   payload_offset=payload_offset,
                   payload_length=payload_end - payload_offset, tcp_flags=flags)


# ---------------------------------------------------------------------------
# Symmetric connection hash
# ---------------------------------------------------------------------------

@dataclass
class FlowHash:
    sig64: int
    hash16: int

    @property
    def set_index(self):
        return self.hash16 & 0xFF

    @property
    def bucket(self):
        return self.hash16 >> 8


def flow_hash(headers):
    crc_src = zlib.crc32(headers.src_addr + headers.src_port.to_bytes(2, "big"))
    crc_dst = zlib.crc32(headers.dst_addr + headers.dst_port.to_bytes(2, "big"))
    h32 = crc_src ^ crc_dst ^ headers.proto
    sig64 = (h32 << 32) | ((crc_src + crc_dst) & 0xFFFFFFFF)
    hash16 = (h32 & 0xFFFF) ^ (h32 >> 16)
    return FlowHash(sig64=sig64, hash16=hash16)


# ---------------------------------------------------------------------------
# Connection class and direction
# ---------------------------------------------------------------------------

def classify(headers, port_classes):
    """(class, direction) from the active PORTCLS entries.

    port_classes is a list of 32 entries, each None or (proto, port, class).
    """
    for port, direction in ((headers.dst_port, 0), (headers.src_port, 1)):
        for entry in port_classes:
            if entry is not None and entry[0] == headers.proto and entry[1] == port:
                return entry[2], direction

    if headers.src_port != headers.dst_port:
        return 0, 0 if headers.src_port > headers.dst_port else 1
    src = int.from_bytes(headers.src_addr, "big")
    dst = int.from_bytes(headers.dst_addr, "big")
    return 0, 0 if src > dst else 1


# ---------------------------------------------------------------------------
# Receive checks
# ---------------------------------------------------------------------------

def fcs(frame):
    return zlib.crc32(bytes(frame)).to_bytes(4, "little")


def receive(kind, data, bad_fcs=False):
    """(frame bytes without FCS, rx_err) as the MAC delivers an F or R line."""
    if kind == "F":
        length = len(data) + 4
        frame = bytes(data)
        error = bad_fcs
    else:
        length = len(data)
        frame = bytes(data[:-4]) if length >= 4 else b""
        error = length < 4 or fcs(frame) != bytes(data[-4:])
    if length < MIN_FRAME or length > MAX_FRAME:
        error = True
    return frame, error
