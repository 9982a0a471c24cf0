# ---------------------------------------------------------------------------
# packets.py : Ethernet, IP, TCP and UDP frame builders
# ---------------------------------------------------------------------------

import ipaddress
import struct

ETH_MIN = 60


def mac(text):
    return bytes(int(part, 16) for part in text.split(":"))


def _checksum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ethernet(payload, ethertype, src="02:00:00:00:00:01", dst="02:00:00:00:00:02",
             vlans=(), pad=True):
    """Frame without FCS. vlans is a list of (tpid, vid), outer tag first."""
    header = mac(dst) + mac(src)
    for tpid, vid in vlans:
        header += struct.pack("!HH", tpid, vid & 0xFFF)
    frame = header + struct.pack("!H", ethertype) + payload
    if pad and len(frame) < ETH_MIN:
        frame += bytes(ETH_MIN - len(frame))
    return frame


def ipv4(src, dst, proto, payload, ident=0, ttl=64, options=b"", fragment=0):
    header_length = 20 + len(options)
    if header_length % 4:
        raise ValueError("IPv4 options must fill 32-bit words")
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | (header_length // 4), 0,
                         header_length + len(payload), ident & 0xFFFF, fragment, ttl, proto,
                         0, ipaddress.IPv4Address(src).packed,
                         ipaddress.IPv4Address(dst).packed) + options
    checksum = _checksum(header)
    return header[:10] + struct.pack("!H", checksum) + header[12:] + payload


def ipv6(src, dst, proto, payload, hop_limit=64):
    return struct.pack("!IHBB16s16s", 6 << 28, len(payload), proto, hop_limit,
                       ipaddress.IPv6Address(src).packed,
                       ipaddress.IPv6Address(dst).packed) + payload


def _pseudo(src, dst, proto, length):
    source = ipaddress.ip_address(src)
    target = ipaddress.ip_address(dst)
    if source.version == 4:
        return source.packed + target.packed + struct.pack("!BBH", 0, proto, length)
    return source.packed + target.packed + struct.pack("!IxxxB", length, proto)


TCP_FIN = 0x01
TCP_SYN = 0x02
TCP_RST = 0x04
TCP_PSH = 0x08
TCP_ACK = 0x10


def tcp(src, dst, sport, dport, payload=b"", seq=0, ack=0, flags=TCP_ACK | TCP_PSH,
        window=8192):
    header = struct.pack("!HHIIBBHHH", sport, dport, seq & 0xFFFFFFFF, ack & 0xFFFFFFFF,
                         5 << 4, flags, window, 0, 0)
    checksum = _checksum(_pseudo(src, dst, 6, len(header) + len(payload)) + header + payload)
    return header[:16] + struct.pack("!H", checksum) + header[18:] + payload


def udp(src, dst, sport, dport, payload=b""):
    header = struct.pack("!HHHH", sport, dport, 8 + len(payload), 0)
    checksum = _checksum(_pseudo(src, dst, 17, len(header) + len(payload)) + header + payload)
    return header[:6] + struct.pack("!H", checksum or 0xFFFF) + payload


def tcp4(src, dst, sport, dport, payload=b"", vlans=(), **options):
    segment = tcp(src, dst, sport, dport, payload, **options)
    return ethernet(ipv4(src, dst, 6, segment), 0x0800, vlans=vlans)


def udp4(src, dst, sport, dport, payload=b"", vlans=()):
    return ethernet(ipv4(src, dst, 17, udp(src, dst, sport, dport, payload)), 0x0800,
                    vlans=vlans)


def tcp6(src, dst, sport, dport, payload=b"", vlans=(), **options):
    segment = tcp(src, dst, sport, dport, payload, **options)
    return ethernet(ipv6(src, dst, 6, segment), 0x86DD, vlans=vlans)


def udp6(src, dst, sport, dport, payload=b"", vlans=()):
    return ethernet(ipv6(src, dst, 17, udp(src, dst, sport, dport, payload)), 0x86DD,
                    vlans=vlans)


class TcpConnection:
    """Both directions of one TCP connection with running sequence numbers."""

    def __init__(self, client, server, client_port, server_port, version=4, vlans=(),
                 client_seq=1000, server_seq=5000):
        self.client = client
        self.server = server
        self.client_port = client_port
        self.server_port = server_port
        self.build = tcp4 if version == 4 else tcp6
        self.vlans = vlans
        self.seq = {0: client_seq, 1: server_seq}

    def frame(self, direction, payload=b"", flags=TCP_ACK | TCP_PSH, advance=True):
        """direction 0: client to server."""
        if direction == 0:
            ends = (self.client, self.server, self.client_port, self.server_port)
        else:
            ends = (self.server, self.client, self.server_port, self.client_port)
        frame = self.build(*ends, payload, vlans=self.vlans, seq=self.seq[direction],
                           ack=self.seq[1 - direction], flags=flags)
        if advance:
            self.seq[direction] += len(payload) + (1 if flags & (TCP_SYN | TCP_FIN) else 0)
        return frame

    def handshake(self):
        return [self.frame(0, flags=TCP_SYN), self.frame(1, flags=TCP_SYN | TCP_ACK),
                self.frame(0, flags=TCP_ACK)]
