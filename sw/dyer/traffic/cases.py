# ---------------------------------------------------------------------------
# cases.py : traffic cases for the testbench and the model
# ---------------------------------------------------------------------------

import os
import random

from dyer.host import image as host_image
from dyer.host import registers as reg
from dyer.model import resets
from dyer.model.files import TrafficEvent
from dyer.oracle import load_rules, run as oracle_run
from dyer.oracle.rules import ByteTest

from . import packets
from .packets import TCP_ACK, TCP_FIN, TCP_PSH, TCP_RST, TCP_SYN
from .writer import connection_hash, find_client_port, with_fcs

SERVER_NET = "10.20.0."
CLIENT_NET = "10.10.0."

# Guard around a nominal swap time in which no frame starts: before it for the bound's
# error, after it for host bridge stalls that delay the swap.
SWAP_GUARD_BEFORE_NS = 2000
SWAP_GUARD_AFTER_NS = 20000

# A frame's verdict, block mark and FIN or RST release can come as late as the 24 us
# deadline after its last byte, so frames that depend on them wait longer than that.
SETTLE_NS = 30000
SERIAL_GAP_NS = 2000


class Connection:
    """A TCP connection whose client sits on an even port and server on the odd one."""

    def __init__(self, traffic, segment, client, server, client_port, server_port,
                 version=4, vlans=()):
        self.traffic = traffic
        self.port = 2 * segment
        self.tcp = packets.TcpConnection(client, server, client_port, server_port,
                                         version=version, vlans=vlans)

    def send(self, direction, payload=b"", flags=TCP_ACK | TCP_PSH, at=None, advance=True,
             bad_fcs=False, settle=False):
        """Queue one segment. settle holds later frames until its verdict is certain."""
        frame = self.tcp.frame(direction, payload, flags=flags, advance=advance)
        sent = self.traffic.frame(self.port + direction, frame, at=at, bad_fcs=bad_fcs)
        if settle or flags & (TCP_FIN | TCP_RST):
            self.traffic.wait(SETTLE_NS)
        return sent

    def open(self, at=None):
        self.send(0, flags=TCP_SYN, at=at)
        self.send(1, flags=TCP_SYN | TCP_ACK)
        self.send(0, flags=TCP_ACK)

    def close(self, at=None):
        self.send(0, flags=TCP_FIN | TCP_ACK, at=at)
        self.send(1, flags=TCP_FIN | TCP_ACK)
        self.send(0, flags=TCP_ACK)


class Filler:
    """Deterministic payload bytes that no case rule matches (lower case and blanks)."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def __call__(self, length):
        return bytes(self.random.choice(b"abcdefghijklmnopqrstuvwxyz ") for _ in range(length))


class Case:
    name = ""
    title = ""
    seed = 0
    rules = {}
    initial = "base"
    external = None

    serial = True

    def __init__(self, context):
        self.context = context
        self.traffic = context.traffic(self.title,
                                       serial_gap=SERIAL_GAP_NS if self.serial else None)
        self.fill = Filler(self.seed)
        self.random = random.Random(self.seed)

    def connection(self, segment, index, server_port, version=4, vlans=(), predicate=None,
                   server_index=1):
        if version == 4:
            client = f"{CLIENT_NET}{index + 1}"
            server = f"{SERVER_NET}{server_index}"
        else:
            client = f"fd00:10::{index + 1:x}"
            server = f"fd00:20::{server_index:x}"
        client_port = 40000 + 17 * index
        if predicate is not None:
            client_port = find_client_port(client, server, server_port, predicate,
                                           start=client_port)
        return Connection(self.traffic, segment, client, server, client_port, server_port,
                          version=version, vlans=vlans)

    def build(self):
        raise NotImplementedError


# ---------------------------------------------------------------------------
# Matches across segment boundaries
# ---------------------------------------------------------------------------

class CrossSegment(Case):
    name = "cross_segment"
    title = "Literals and chains split across segment boundaries"
    seed = 101
    rules = {"base": """\
alert tcp any any -> any 502 (msg:"split literal"; content:"SPLITLITERAL42"; sid:1001;)
alert tcp any any -> any 502 (msg:"short chain across segments"; content:"BEGINX"; content:"FINISHX"; distance:0; within:40; sid:1002;)
alert tcp any any -> any 502 (msg:"long chain across segments"; content:"ALPHA7"; content:"OMEGA9"; distance:0; within:600; sid:1003;)
"""}

    def build(self):
        literal = b"SPLITLITERAL42"
        index = 0
        for split in (1, 4, 7, 13):
            connection = self.connection(index % 2, index, 502)
            connection.open()
            connection.send(0, self.fill(40) + literal[:split])
            connection.send(1, self.fill(8))
            connection.send(0, literal[split:] + self.fill(30))
            index += 1

        # Three segments, the middle one of four bytes
        connection = self.connection(0, index, 502)
        connection.open()
        connection.send(0, self.fill(20) + literal[:5])
        connection.send(0, literal[5:9])
        connection.send(0, literal[9:] + self.fill(10))
        index += 1

        # Short chain: inside and beyond the window of 40
        for gap in (10, 50):
            connection = self.connection(1, index, 502)
            connection.open()
            connection.send(0, self.fill(30) + b"BEGINX")
            connection.send(0, self.fill(gap) + b"FINISHX" + self.fill(5))
            index += 1

        # Long chain over three segments: 300 and 700 bytes after the anchor
        for gap in (300, 700):
            connection = self.connection(0, index, 502)
            connection.open()
            connection.send(0, self.fill(50) + b"ALPHA7" + self.fill(100))
            connection.send(0, self.fill(gap - 200))
            connection.send(0, self.fill(100) + b"OMEGA9" + self.fill(20))
            index += 1


# ---------------------------------------------------------------------------
# Overload of one lane, forcing migration in mid-connection
# ---------------------------------------------------------------------------

def _lane0_bucket(flow_hash):
    return flow_hash.bucket in (0, 8, 16, 24)


class Migration(Case):
    name = "migration"
    title = "Overload of one lane's buckets forcing migration in mid-connection"
    seed = 202
    serial = False
    rules = {"base": """\
alert tcp any any -> any 20000 (msg:"marker split in mid-connection"; content:"MIGRATEMARK"; sid:2001;)
alert tcp any any -> any 20000 (msg:"positional in every segment"; content:"|05 64|"; offset:0; depth:2; sid:2002;)
alert tcp any any -> any 20000 (msg:"short literal, every byte walked"; content:"|ff 00|"; sid:2003;)
"""}

    def build(self):
        traffic = self.traffic
        traffic.note("Connections use buckets 0, 8, 16 and 24 and distinct flow-table sets. These")
        traffic.note("share one lane under a reset bucket map of bucket mod 8 or of bucket / 32.")
        traffic.note("A two-byte literal keeps the group from skipping, so every byte is walked.")
        traffic.write(0, reg.MIG_HIGH, 1024)
        traffic.write(0, reg.MIG_HOLD, 90)
        traffic.write(0, reg.MIG_COOL, 4500)
        traffic.write(0, reg.MIG_WINDOW, 900)
        traffic.idle_all(2000)

        sets = set()
        connections = []
        for index in range(16):
            def chosen(flow_hash):
                return _lane0_bucket(flow_hash) and flow_hash.set_index not in sets
            connection = self.connection(index % 2, index, 20000, predicate=chosen)
            sets.add(connection_hash(connection.tcp.client, connection.tcp.server,
                                     connection.tcp.client_port, 20000).set_index)
            connection.open()
            connections.append(connection)

        marker = b"MIGRATEMARK"
        for step in range(6):
            for number, connection in enumerate(connections):
                body = self.fill(1000)
                if step == 2:
                    body = body[:-5] + marker[:5]
                elif step == 3:
                    body = marker[5:] + body[6:]
                if number % 4 == 0 and step != 3:
                    body = b"\x05\x64" + body[2:]
                if number == 5 and step == 4:
                    body = body[:500] + b"\xff\x00" + body[502:]
                connection.send(0, body)
            for connection in connections[::4]:
                connection.send(1, self.fill(20))


# ---------------------------------------------------------------------------
# Minimum-size frames at full rate on four ports
# ---------------------------------------------------------------------------

class MinSize(Case):
    name = "min_size_short"
    title = "Minimum-size frames back to back on all four ports"
    seed = 303
    serial = False
    frames_per_port = 40
    rules = {"base": """\
alert tcp any any -> any 44818 (msg:"literal over two minimum frames"; content:"MINFRAMEHIT"; sid:3001;)
alert tcp any any -> any 44818 (msg:"positional in a minimum frame"; content:"|7e 7e|"; offset:2; depth:2; sid:3002;)
alert udp any 2222 -> any any (msg:"literal over udp datagrams"; content:"UDPMARKER"; sid:3003;)
drop udp any 2222 -> any any (msg:"drop a udp direction"; content:"|ff ee|"; offset:0; depth:2; sid:3004;)
"""}

    def build(self):
        traffic = self.traffic
        count = self.frames_per_port
        tcp_connections = [[self.connection(segment, 8 * segment + k, 44818)
                            for k in range(8)] for segment in range(2)]
        udp_flows = [[(f"{SERVER_NET}{segment + 1}", f"{CLIENT_NET}{16 * segment + k + 1}",
                       50000 + 31 * k) for k in range(8)] for segment in range(2)]

        for step in range(count):
            for segment in range(2):
                # Client side: 6 payload bytes fill a 60-byte TCP frame
                connection = tcp_connections[segment][step % 8]
                payload = self.fill(6)
                if step % 16 == 3:
                    payload = b"MINFRA"
                elif step % 16 == 11:
                    payload = b"MEHIT" + self.fill(1)
                elif step % 10 == 7:
                    payload = payload[:2] + b"\x7e\x7e" + payload[4:]
                frame = connection.tcp.frame(0, payload)
                traffic.frame(2 * segment, frame)

                # Server side: 18 payload bytes fill a 60-byte UDP frame
                server, client, client_port = udp_flows[segment][step % 8]
                payload = self.fill(18)
                if step % 24 == 5:
                    payload = self.fill(12) + b"UDPMAR"
                elif step % 24 == 13:
                    payload = b"KER" + self.fill(15)
                elif step == count - 4:
                    payload = b"\xff\xee" + self.fill(16)
                frame = packets.udp4(server, client, 2222, client_port, payload)
                traffic.frame(2 * segment + 1, frame)


class MinSizeLong(MinSize):
    name = "min_size_long"
    title = "Minimum-size frames back to back on all four ports, long run"
    seed = 304
    frames_per_port = 1500


# ---------------------------------------------------------------------------
# Table swaps
# ---------------------------------------------------------------------------

class Swap(Case):
    name = "swap"
    title = "Table swap in mid-traffic with a frame straddling the swap"
    seed = 404
    rules = {
        "base": """\
alert tcp any any -> any 502 (msg:"old version rule"; content:"OLDPATTERN"; sid:4001;)
alert tcp any any -> any 502 (msg:"kept rule"; content:"KEEPPATTERN"; sid:4002;)
""",
        "swap": """\
alert tcp any any -> any 502 (msg:"new version rule"; content:"NEWPATTERN"; sid:4003;)
alert tcp any any -> any 502 (msg:"kept rule"; content:"KEEPPATTERN"; sid:4002;)
"""}
    swap_image = "swap"

    def frames_before(self, connections):
        for connection in connections:
            connection.send(0, self.fill(30) + b"OLDPATTERN" + self.fill(10))
            connection.send(0, self.fill(30) + b"NEWPATTERN" + self.fill(10))
            connection.send(1, self.fill(20))

    def frames_after(self, connections):
        for connection in connections:
            connection.send(0, self.fill(30) + b"OLDPATTERN" + self.fill(10))
            connection.send(0, self.fill(30) + b"NEWPATTERN" + self.fill(10))
            connection.send(0, self.fill(10) + b"KEEPPATTERN")

    def server_ports(self):
        return [502, 502, 502, 502]

    def build(self):
        traffic = self.traffic
        ports = self.server_ports()
        connections = [self.connection(index % 2, index, ports[index]) for index in range(4)]
        for connection in connections:
            connection.open()
        self.frames_before(connections)

        # Split literal whose first part lands before the swap
        connections[2].send(0, self.fill(40) + b"KEEPPA")

        # Load starts now, the swap follows the nominal load time
        load_start = traffic.now() + 2000
        load = host_image.load_time_ns(
            host_image.register_writes(self.context.image(self.swap_image)))
        swap_at = load_start + load
        traffic.swap(load_start, self.context.image_file(self.swap_image))
        traffic.note(f"Nominal swap at {swap_at} ns: load of {load} ns from {load_start} ns.")

        # Traffic during the load, old descriptors
        traffic.hold = load_start + 1000
        during = [self.connection(index % 2, 10 + index, ports[index]) for index in range(2)]
        for connection in during:
            connection.open()
            connection.send(0, self.fill(20) + b"OLDPATTERN")

        # Straddling frames of 1,400 payload bytes (11.7 us on the wire): first bytes 5.1 and
        # 3.0 us before the swap, last bytes after it
        earliest = swap_at - SWAP_GUARD_BEFORE_NS - 3100 - 64
        if traffic.now() > earliest:
            raise ValueError("ports still busy when the straddling frames are due")
        for number, connection in enumerate(connections[:2]):
            start = earliest + number * 2100
            connection.send(0, self.fill(1380) + b"OLDPATTERN" + self.fill(10), at=start)

        traffic.idle_all(swap_at + SWAP_GUARD_AFTER_NS + load // 10)
        connections[2].send(0, b"TTERN" + self.fill(20))
        self.frames_after(connections)
        for connection in during:
            connection.send(0, self.fill(20) + b"NEWPATTERN")
            connection.close()


class SwapRenumber(Swap):
    name = "swap_renumber"
    title = "Table swap that renumbers connection classes with jobs in flight"
    seed = 505
    rules = {
        "base": """\
alert tcp any any -> any 502 (msg:"modbus rule"; content:"MODBUSMARK"; sid:5001;)
alert tcp any any -> any 20000 (msg:"dnp3 rule"; content:"DNPMARK1"; sid:5002;)
""",
        "swap": """\
alert tcp any any -> any 102 (msg:"s7 rule"; content:"S7MARK12"; sid:5003;)
alert tcp any any -> any 2404 (msg:"iec104 rule"; content:"IEC104MARK"; sid:5004;)
alert tcp any any -> any 502 (msg:"modbus rule"; content:"MODBUSMARK"; sid:5001;)
"""}

    def server_ports(self):
        return [502, 20000, 102, 2404]

    def frames_before(self, connections):
        for connection in connections:
            for mark in (b"MODBUSMARK", b"DNPMARK1", b"S7MARK12", b"IEC104MARK"):
                connection.send(0, self.fill(16) + mark + self.fill(4))
            connection.send(1, self.fill(20))

    def frames_after(self, connections):
        self.frames_before(connections)


# ---------------------------------------------------------------------------
# Receive errors
# ---------------------------------------------------------------------------

class RxErrors(Case):
    name = "rx_errors"
    title = "Bad FCS, runt and oversize frames between good ones"
    seed = 606
    rules = {"base": """\
alert tcp any any -> any 502 (msg:"error check literal"; content:"ERRORCHECK1"; sid:6001;)
alert tcp any any -> any 502 (msg:"error positional"; content:"|ab cd|"; offset:0; depth:2; sid:6002;)
"""}

    def build(self):
        traffic = self.traffic
        connection = self.connection(0, 0, 502)
        connection.open()

        # A bad frame between the two halves changes no state
        connection.send(0, self.fill(20) + b"ERRORCH")
        connection.send(0, b"XXXX" + self.fill(20), advance=False, bad_fcs=True)
        connection.send(0, b"ECK1" + self.fill(20))

        # A matching frame with a bad FCS gives no alert
        connection.send(0, b"\xab\xcd" + self.fill(20), bad_fcs=True)
        connection.send(0, b"\xab\xcd" + self.fill(20))

        # Runts: short F line, short R line with a good FCS
        short = connection.tcp.frame(0, b"\xab\xcd", advance=False)[:40]
        traffic.frame(0, short)
        traffic.raw(0, with_fcs(connection.tcp.frame(0, b"\xab\xcd", advance=False)[:59]))

        # Boundaries: 64 bytes and 1522 bytes with FCS are good, 63 and 1523 are not
        frame = connection.tcp.frame(0, b"\xab\xcd" + self.fill(4), advance=False)
        traffic.raw(0, with_fcs(frame))
        traffic.raw(0, with_fcs(frame[:59]))
        big = connection.tcp.frame(0, b"\xab\xcd" + self.fill(1518 - 54 - 2), advance=False)
        traffic.frame(0, big)
        oversize = connection.tcp.frame(0, b"\xab\xcd" + self.fill(1519 - 54 - 2), advance=False)
        traffic.frame(0, oversize)

        # Cut frame: raw bytes with a wrong FCS
        traffic.raw(0, with_fcs(connection.tcp.frame(0, b"\xab\xcd" + self.fill(40)), good=False))

        connection.send(1, self.fill(10), bad_fcs=True)
        connection.send(1, self.fill(10))
        connection.send(0, b"\xab\xcd" + self.fill(20))
        connection.close()


# ---------------------------------------------------------------------------
# Header variants
# ---------------------------------------------------------------------------

class Vlan(Case):
    name = "vlan"
    title = "Frames with one, two and three VLAN tags"
    seed = 707
    rules = {"base": """\
alert tcp any any -> any 502 (msg:"vlan literal"; content:"VLANMATCH1"; sid:7001;)
"""}

    def build(self):
        tags = [
            ((0x8100, 10),),
            ((0x88A8, 100), (0x8100, 20)),
            ((0x8100, 30), (0x8100, 31)),
            ((0x88A8, 200), (0x8100, 40), (0x8100, 41)),
        ]
        for index, vlans in enumerate(tags):
            connection = self.connection(index % 2, index, 502, vlans=vlans)
            connection.open()
            connection.send(0, self.fill(10) + b"VLANMA")
            connection.send(0, b"TCH1" + self.fill(10))
            connection.send(1, self.fill(30))
            connection.send(0, self.fill(3) + b"VLANMATCH1")
            connection.close()


class Ipv6(Case):
    name = "ipv6"
    title = "TCP and UDP over IPv6, plain, tagged and with an extension header"
    seed = 808
    rules = {"base": """\
alert tcp any any -> any 502 (msg:"ipv6 tcp literal"; content:"IPV6MATCH"; sid:8001;)
alert udp any any -> any 47808 (msg:"ipv6 udp literal"; content:"BACNETMARK"; sid:8002;)
"""}

    def build(self):
        traffic = self.traffic
        plain = self.connection(0, 0, 502, version=6)
        tagged = self.connection(1, 1, 502, version=6, vlans=((0x8100, 12),))
        for connection in (plain, tagged):
            connection.open()
            connection.send(0, self.fill(20) + b"IPV6MA")
            connection.send(0, b"TCH" + self.fill(20))
            connection.send(1, self.fill(30))

        for step in range(3):
            payload = self.fill(10) + (b"BACNETMARK" if step == 1 else b"") + self.fill(5)
            traffic.frame(0, packets.udp6("fd00:10::99", "fd00:20::1", 47808, 47808, payload))

        # Hop-by-hop options header in front of TCP: not inspected
        segment = packets.tcp("fd00:10::7", "fd00:20::1", 40007, 502, b"IPV6MATCH")
        hop = bytes([6, 0]) + bytes(6)
        frame = packets.ethernet(packets.ipv6("fd00:10::7", "fd00:20::1", 0, hop + segment),
                                 0x86DD)
        traffic.frame(0, frame)
        plain.close()


class NonIp(Case):
    name = "non_ip"
    title = "Frames that are not inspected: ARP, LLDP, 802.3, ICMP, fragments"
    seed = 909
    rules = {"base": """\
alert tcp any any -> any 502 (msg:"inspected literal"; content:"NONIPMATCH"; sid:9001;)
"""}

    def build(self):
        traffic = self.traffic
        arp = bytes.fromhex("0001080006040001") + bytes(6) + bytes([10, 10, 0, 1]) + bytes(10)
        traffic.frame(0, packets.ethernet(arp, 0x0806, dst="ff:ff:ff:ff:ff:ff"))
        traffic.frame(1, packets.ethernet(b"\x02\x07\x04" + bytes(40), 0x88CC,
                                          dst="01:80:c2:00:00:0e"))
        traffic.frame(2, packets.ethernet(b"\x42\x42\x03" + bytes(43), 46))
        icmp = b"\x08\x00\x00\x00\x00\x01\x00\x01" + b"NONIPMATCH"
        traffic.frame(0, packets.ethernet(packets.ipv4("10.10.0.1", "10.20.0.1", 1, icmp),
                                          0x0800))

        # Fragment with the literal: MF set, not inspected
        segment = packets.tcp("10.10.0.2", "10.20.0.1", 40002, 502, b"NONIPMATCH")
        frame = packets.ethernet(packets.ipv4("10.10.0.2", "10.20.0.1", 6, segment,
                                              fragment=0x2000), 0x0800)
        traffic.frame(0, frame)

        # IPv4 options are inspected
        segment = packets.tcp("10.10.0.3", "10.20.0.1", 40003, 502, b"xxNONIPMATCH")
        frame = packets.ethernet(packets.ipv4("10.10.0.3", "10.20.0.1", 6, segment,
                                              options=b"\x01\x01\x01\x00"), 0x0800)
        traffic.frame(0, frame)

        # TCP data offset below 5: not inspected
        segment = bytearray(packets.tcp("10.10.0.4", "10.20.0.1", 40004, 502, b"NONIPMATCH"))
        segment[12] = 4 << 4
        frame = packets.ethernet(packets.ipv4("10.10.0.4", "10.20.0.1", 6, bytes(segment)),
                                 0x0800)
        traffic.frame(0, frame)

        # IP length shorter than the frame: the padding is not payload
        segment = packets.tcp("10.10.0.5", "10.20.0.1", 40005, 502, b"NONIPM")
        frame = packets.ethernet(packets.ipv4("10.10.0.5", "10.20.0.1", 6, segment),
                                 0x0800, pad=False) + b"ATCH" + bytes(10)
        traffic.frame(0, frame)
        traffic.frame(0, packets.tcp4("10.10.0.5", "10.20.0.1", 40005, 502, b"ATCHxx",
                                      seq=6))


# ---------------------------------------------------------------------------
# Blocking
# ---------------------------------------------------------------------------

class BlockedRetransmit(Case):
    name = "blocked_retransmit"
    title = "Blocked direction with a retransmission of the dropped segment"
    seed = 1010
    rules = {"base": """\
drop tcp any any -> any 23 (msg:"blocked command"; content:"DROPMENOW"; sid:10001;)
alert tcp any any -> any 23 (msg:"plain alert"; content:"LOGINMARK"; sid:10002;)
alert tcp any 23 -> any any (msg:"server alert"; content:"BANNERMARK"; sid:10003;)
"""}

    def build(self):
        connection = self.connection(0, 0, 23)
        connection.open()
        connection.send(1, b"BANNERMARK" + self.fill(10))
        connection.send(0, b"LOGINMARK" + self.fill(10))
        payload = self.fill(12) + b"DROPMENOW" + self.fill(12)
        connection.send(0, payload, advance=False, settle=True)
        connection.send(0, payload, advance=False)
        connection.send(0, payload)
        connection.send(0, b"LOGINMARK" + self.fill(10))
        connection.send(1, b"BANNERMARK" + self.fill(10))
        connection.send(0, self.fill(5), flags=TCP_RST | TCP_ACK)

        # Same four-tuple again: the RST freed the entry and its mark
        connection.tcp.seq = {0: 90000, 1: 70000}
        connection.open()
        connection.send(0, b"LOGINMARK" + self.fill(10))
        connection.close()

        other = self.connection(1, 1, 23)
        other.open()
        other.send(0, b"LOGINMARK" + self.fill(10))
        other.close()


# ---------------------------------------------------------------------------
# byte_test at the payload end
# ---------------------------------------------------------------------------

class ByteTestTail(Case):
    name = "byte_test_tail"
    title = "byte_test operands on the last payload bytes and past the end"
    seed = 1111
    rules = {"base": """\
alert tcp any any -> any 2404 (msg:"length field at the end"; content:"LENFIELD="; byte_test:2,>,1000,0,relative; sid:11001;)
alert tcp any any -> any 2404 (msg:"little endian at the end"; content:"LEFIELD="; byte_test:4,=,305419896,0,relative,little; sid:11002;)
alert tcp any any -> any 2404 (msg:"absolute start byte"; content:"|68|"; offset:0; depth:1; byte_test:1,<,10,1; sid:11003;)
"""}

    def build(self):
        connection = self.connection(0, 0, 2404)
        connection.open()
        connection.send(0, self.fill(20) + b"LENFIELD=\x10\x00")
        connection.send(0, self.fill(20) + b"LENFIELD=\x03\xe8")
        connection.send(0, self.fill(20) + b"LENFIELD=\x10")
        connection.send(0, b"\x00" + self.fill(20))
        connection.send(0, self.fill(20) + b"LEFIELD=\x78\x56\x34\x12")
        connection.send(0, self.fill(20) + b"LEFIELD=\x78\x56\x34")
        connection.send(0, b"\x12" + self.fill(10))
        connection.send(0, b"\x68\x04" + self.fill(4))
        connection.send(0, b"\x68\x0e" + self.fill(14))
        connection.send(0, b"\x68")
        connection.close()


# ---------------------------------------------------------------------------
# Positional rule in the second request of a long connection
# ---------------------------------------------------------------------------

def modbus(transaction, function, data):
    body = bytes([1, function]) + data
    return (transaction.to_bytes(2, "big") + b"\x00\x00" + len(body).to_bytes(2, "big") + body)


class PositionalSecond(Case):
    name = "positional_second"
    title = "Positional rule in the second request of a long connection"
    seed = 1212
    rules = {"base": """\
alert tcp any any -> any 502 (msg:"write single coil"; content:"|05|"; offset:7; depth:1; sid:12001;)
drop tcp any any -> any 502 (msg:"write to coil ffff"; content:"|05 ff ff|"; offset:7; depth:3; sid:12002;)
"""}

    def build(self):
        connection = self.connection(0, 0, 502)
        connection.open()
        connection.send(0, modbus(1, 3, b"\x00\x10\x00\x02"))
        connection.send(1, modbus(1, 3, b"\x04\x00\x01\x00\x02"))
        connection.send(0, modbus(2, 5, b"\x00\x01\xff\x00"))
        connection.send(1, modbus(2, 5, b"\x00\x01\xff\x00"))
        for transaction in range(3, 12):
            connection.send(0, modbus(transaction, 3, b"\x00\x10\x00\x02"))
            connection.send(1, modbus(transaction, 3, b"\x04\x00\x01\x00\x02"))

        # Two requests in one segment: the second one's code is at offset 19
        connection.send(0, modbus(12, 3, b"\x00\x10\x00\x02") + modbus(13, 5, b"\x00\x02\xff\x00"))
        connection.send(0, modbus(14, 5, b"\x00\x03\x00\x00"))
        connection.send(0, modbus(15, 5, b"\xff\xff\xff\x00"), settle=True)
        connection.send(0, modbus(16, 3, b"\x00\x10\x00\x02"))
        connection.close()


# ---------------------------------------------------------------------------
# Gap across segments with another connection's job in between
# ---------------------------------------------------------------------------

class WithinGap(Case):
    name = "within_gap"
    title = "Counter gap across segments with another connection's job in between"
    seed = 1313
    rules = {"base": """\
alert tcp any any -> any 21 (msg:"admin within 400 of auth"; content:"AUTHREQ"; content:"ADMINUSER"; distance:0; within:400; sid:13001;)
"""}

    def build(self):
        first = self.connection(0, 0, 21)
        bucket = connection_hash(first.tcp.client, first.tcp.server,
                                 first.tcp.client_port, 21).bucket
        same_bucket = lambda flow_hash: flow_hash.bucket == bucket
        second = self.connection(0, 1, 21, predicate=same_bucket)
        third = self.connection(0, 2, 21, predicate=same_bucket)
        self.traffic.note(f"All three connections use bucket {bucket}.")
        for connection in (first, second, third):
            connection.open()

        first.send(0, self.fill(100) + b"AUTHREQ" + self.fill(150))
        second.send(0, self.fill(10) + b"AUTHREQ" + self.fill(300))
        third.send(0, self.fill(50) + b"AUTHREQ" + self.fill(200))
        second.send(0, self.fill(200) + b"ADMINUSER")
        first.send(0, self.fill(100) + b"ADMINUSER" + self.fill(10))
        third.send(0, self.fill(250) + b"ADMINUSER" + self.fill(10))
        for connection in (first, second, third):
            connection.close()


# ---------------------------------------------------------------------------
# Receive clock stopped in mid-frame
# ---------------------------------------------------------------------------

class RxStop(Case):
    name = "rx_stop"
    title = "Receive clock stopped in mid-frame and restarted"
    seed = 1414
    rules = {"base": """\
alert tcp any any -> any 502 (msg:"stop literal"; content:"STOPMARK77"; sid:14001;)
"""}

    def build(self):
        traffic = self.traffic
        connection = self.connection(1, 0, 502)
        connection.open()
        connection.send(0, self.fill(20) + b"STOPMA")
        number, start, end = connection.send(0, b"RK77" + self.fill(600), advance=False)
        # longer than the clock monitor's 10 us detection limit, so the port is reset, and the
        # next frame 30 us after the clock returns, when the port is out of its reset sequence
        stop_at = (start + end) // 2
        traffic.stop(stop_at, 2, 20000)
        traffic.idle(2, stop_at + 50000)
        connection.send(0, b"RK77" + self.fill(20))
        connection.send(0, self.fill(10) + b"STOPMARK77")
        connection.close()


# ---------------------------------------------------------------------------
# Full flow-table set
# ---------------------------------------------------------------------------

class FlowSet(Case):
    name = "flow_set"
    title = "Six connections in one flow-table set, evictions and a bad frame"
    seed = 1515
    rules = {"base": """\
alert tcp any any -> any 502 (msg:"set literal"; content:"SETMARK99"; sid:15001;)
"""}

    def build(self):
        target = connection_hash(f"{CLIENT_NET}1", f"{SERVER_NET}1", 40000, 502).set_index
        in_set = lambda flow_hash: flow_hash.set_index == target
        connections = [self.connection(0, index, 502, predicate=in_set)
                       for index in range(7)]
        self.traffic.note(f"All connections use flow-table set {target}.")

        # Four fill the set, each with half a literal pending
        for connection in connections[:4]:
            connection.open()
            connection.send(0, self.fill(20) + b"SETMA")

        # A bad frame of a fifth connection must not evict anything
        connections[6].send(0, b"RK99" + self.fill(20), flags=TCP_SYN, bad_fcs=True)
        connections[0].send(0, b"RK99" + self.fill(20))

        # Two more connections evict the least recently used entries (1, then 2)
        for connection in connections[4:6]:
            connection.open()
            connection.send(0, self.fill(20) + b"SETMARK99")
        for connection in connections[1:4]:
            connection.send(0, b"RK99" + self.fill(20))


# ---------------------------------------------------------------------------
# Every rule of the committed tiny set
# ---------------------------------------------------------------------------

class TinyRules(Case):
    name = "tiny_rules"
    title = "Hits and near misses for every rule of the tiny rule set"
    seed = 1616
    external = "tiny"

    def build(self):
        traffic = self.traffic
        modbus_write = lambda count: (b"\x00\x01\x00\x00\x00\x0b\x01\x10\x00\x20"
                                      + count.to_bytes(2, "big") + b"\x04\x00\x01\x00\x02")
        modbus = self.connection(0, 0, 502)
        modbus.open()
        modbus.send(0, modbus_write(101))
        modbus.send(0, modbus_write(100))
        modbus.send(1, b"\x00\x01\x00\x00\x00\x06\x01\x10\x00\x20\x00\x65")
        modbus.send(0, b"\x00\x02\x00\x00\x00\x06\x01\x08\x00\x01\x00\x00")
        modbus.send(0, b"\x00\x03\x00\x00\x00\x06\x01\x08\x00\x04\x00\x00", settle=True)
        modbus.send(0, modbus_write(500))

        web = self.connection(1, 1, 80)
        web.open()
        web.send(0, b"GET /cgi-bin/s")
        web.send(0, b"h HTTP/1.0\r\n\r\n")
        web.send(0, b"POST /login HTTP/1.0\r\n\r\nuser=admin&x=1&pw=secret")
        web.send(0, b"POST /login HTTP/1.0\r\n\r\nuser=admin&lang=english&pw=secret")
        web.send(0, b"POST /login HTTP/1.0\r\nX-Len: 9\r\n")
        web.send(0, b"POST /login HTTP/1.0\r\nX-Len: 1\r\n")
        web.send(1, b"HTTP/1.0 200 OK\r\nX-Len: 9\r\n")
        web.close()

        telnet = self.connection(0, 2, 23)
        telnet.open()
        telnet.send(0, b"login: operator\r\n$ su root\r\n")
        telnet.send(0, b"password: ********\r\n# passwd\r\n", settle=True)
        telnet.send(0, b"# ls\r\n")
        telnet.close()

        telnet = self.connection(0, 3, 23)
        telnet.open()
        telnet.send(0, b"$ su root\r\n# passwd\r\n")
        telnet.close()

        traffic.frame(2, packets.udp4("10.10.0.9", "10.10.0.255", 47808, 47808,
                                      b"\x81\x0b\x00\x0c\x10\x08\x00\x00\x00\x00"))
        traffic.frame(2, packets.udp4("10.10.0.9", "10.10.0.255", 47808, 47808,
                                      b"\x81\x0a\x00\x0c\x10\x08\x00\x00\x00\x00"))

        outstation = Connection(traffic, 1, "10.10.0.20", "10.20.0.7", 20000, 40020)
        outstation.send(0, b"\x05\x64\x0a\x44\x03\x00\x04\x00\x00\x00\x80\x00")
        outstation.send(0, b"\x05\x64\x0a\x44\x03\x00\x04\x00\x00\x00\x40\x00")


# ---------------------------------------------------------------------------
# Reset of one clock domain in mid-traffic, and the relay causes
# ---------------------------------------------------------------------------

class DomainReset(Case):
    """One domain reset while frames arrive on every port.

    A half literal is left pending on segment B before the reset, a long frame of another
    connection on port 2 spans its start, and short frames arrive on the other ports while it lasts, one of them
    completing a literal on segment A. The first frame after the reset completes the pending
    literal on port 2, which alerts only where the reset keeps the flow table.
    """
    domain = ""
    duration = 20000
    title = ""
    seed = 1700
    rules = {"base": """\
alert tcp any any -> any 502 (msg:"reset literal"; content:"RESETMARK5"; sid:17001;)
"""}

    def opening(self, start, release):
        """Time from which frames may start again after the reset."""
        domain = resets.DOMAINS[self.domain]
        if domain.part == "variant":
            writes = resets.reload_writes(self.context.image(self.initial))
            return resets.reload_quiet_ns(self.domain, release, writes)
        return release + domain.recovery_ns

    def build(self):
        traffic = self.traffic
        segment_a = self.connection(0, 0, 502)
        segment_b = self.connection(1, 1, 502)
        spanning = self.connection(1, 2, 502)
        segment_a.open()
        segment_b.open()
        spanning.open()
        segment_a.send(0, self.fill(30) + b"RESETMARK5" + self.fill(10))
        segment_b.send(0, self.fill(20) + b"RESETMA")
        segment_a.send(1, self.fill(40))

        # nothing ends within the settle time before the reset but the frame that spans it
        traffic.wait(resets.SETTLE_NS)
        start = traffic.hold + 6000
        release = start + self.duration
        spanning.send(0, self.fill(1000), at=start - 4000)
        traffic.reset(start, self.domain, self.duration)

        # frames while the reset lasts, all ended before the transmit side opens again
        segment_a.send(0, self.fill(12) + b"RESETMARK5", at=start + 7000)
        segment_a.send(1, self.fill(30), at=start + 10000)
        segment_b.send(1, self.fill(30), at=start + 13000)

        # first frame on port 2 as soon as the domain takes transfers again
        after = self.opening(start, release)
        segment_b.send(0, b"RK5" + self.fill(20), at=after)
        segment_a.send(0, self.fill(25) + b"RESETMARK5")
        segment_b.send(1, self.fill(16))
        segment_a.close()
        segment_b.close()
        spanning.close()


class RxHold(DomainReset):
    name = "rx_hold"
    title = "Reset of the rx2 domain by its hold in mid-frame"
    domain = "rx2"


class TxReset(DomainReset):
    name = "tx_reset"
    title = "Reset of the tx domain in mid-traffic"
    domain = "tx"
    duration = 60000


class HostReset(DomainReset):
    name = "host_reset"
    title = "Reset of the host domain in mid-traffic"
    domain = "host"


class CoreReset(DomainReset):
    name = "core_reset"
    title = "Reset of the core domain in mid-traffic"
    domain = "core"


class RefReset(DomainReset):
    name = "ref_reset"
    title = "Reset of the reference domain in mid-traffic"
    domain = "ref"


class PllALoss(DomainReset):
    name = "pll_a_loss"
    title = "Lost lock of PLL A in mid-traffic"
    domain = "pll_a"
    duration = 50000


class PllBLoss(DomainReset):
    name = "pll_b_loss"
    title = "Lost lock of PLL B in mid-traffic"
    domain = "pll_b"


class WatchdogStall(Case):
    """The host arms the watchdog and stops kicking it while frames arrive, then kicks it
    again and turns it off."""
    name = "watchdog_stall"
    title = "Watchdog expiry and recovery in mid-traffic"
    seed = 1800
    rules = DomainReset.rules

    def build(self):
        traffic = self.traffic
        segment_a = self.connection(0, 0, 502)
        segment_b = self.connection(1, 1, 502)
        segment_a.open()
        segment_b.open()
        segment_a.send(0, self.fill(30) + b"RESETMARK5")

        # 500 reference cycles (20 us) from the kick to the expiry
        armed = traffic.now() + 2000
        traffic.write(armed, resets.SHELL_WDOG_TIMEOUT, 500)
        traffic.write(armed, resets.SHELL_WDOG_KICK, 0)
        for step in range(10):
            at = armed + 10000 + 8000 * step
            connection = segment_a if step % 2 == 0 else segment_b
            payload = self.fill(20) + (b"RESETMARK5" if step == 4 else b"")
            connection.send(step % 2, payload, at=at)
        kicked = armed + 100000
        traffic.write(kicked, resets.SHELL_WDOG_KICK, 0)
        traffic.write(kicked + 5000, resets.SHELL_WDOG_TIMEOUT, 0)
        segment_b.send(0, self.fill(12) + b"RESETMARK5", at=kicked + 8000)
        segment_a.close()
        segment_b.close()


# ---------------------------------------------------------------------------
# Blocked connections under a flood of new connections in their set
# ---------------------------------------------------------------------------

class BlockedFlood(Case):
    name = "blocked_flood"
    title = "Blocked connections, a flood of new connections in their set, retransmissions"
    seed = 1717
    rules = {"base": """\
drop tcp any any -> any 23 (msg:"blocked command"; content:"DROPMENOW"; sid:17001;)
alert tcp any any -> any 23 (msg:"plain alert"; content:"LOGINMARK"; sid:17002;)
"""}

    def build(self):
        target = connection_hash(f"{CLIENT_NET}1", f"{SERVER_NET}1", 40000, 23).set_index
        in_set = lambda flow_hash: flow_hash.set_index == target
        blocked = [self.connection(0, index, 23, predicate=in_set) for index in range(4)]
        flood = [self.connection(1, 4 + index, 23, predicate=in_set) for index in range(6)]
        late = self.connection(0, 10, 23, predicate=in_set)
        self.traffic.note(f"All connections use flow-table set {target}.")

        for connection in blocked:
            connection.open()

        # The first connection's literal is split, so its retransmission alone matches nothing
        first = self.fill(12) + b"DROPM"
        second = b"ENOW" + self.fill(12)
        blocked[0].send(0, first)
        blocked[0].send(0, second, advance=False, settle=True)
        for connection in blocked[1:]:
            connection.send(0, self.fill(8) + b"DROPMENOW" + self.fill(8), advance=False,
                            settle=True)

        # Every way holds a blocked connection, so the first flood connection evicts the
        # least recently used one into the spill word, and the others replace each other
        for connection in flood:
            connection.send(0, flags=TCP_SYN)

        blocked[0].send(0, second, advance=False)
        blocked[0].send(0, b"LOGINMARK" + self.fill(10))
        blocked[0].send(1, b"LOGINMARK" + self.fill(10))
        for connection in blocked[1:]:
            connection.send(0, self.fill(8) + b"DROPMENOW" + self.fill(8))

        late.open()
        late.send(0, b"LOGINMARK" + self.fill(10))
        late.close()


# ---------------------------------------------------------------------------
# Flow-table ageing with a short ageing time
# ---------------------------------------------------------------------------

class FlowAgeing(Case):
    name = "flow_ageing"
    title = "An idle connection ages out and starts fresh, an active one keeps its state"
    seed = 1818
    rules = {"base": """\
alert tcp any any -> any 502 (msg:"age literal"; content:"AGEMARK77"; sid:18001;)
drop tcp any any -> any 502 (msg:"age drop"; content:"AGEDROP5"; sid:18002;)
"""}

    # Units of 2^10 core cycles (11.4 us at 90 MHz), stale after 5 units (56.9 us). An entry
    # idle for less than 4 units (45.5 us) is always kept.
    AGE_WORD = (5 << 8) | 10
    IDLE_NS = 100000
    ACTIVE_GAP_NS = 10000

    def build(self):
        traffic = self.traffic
        traffic.write(0, reg.FLOW_AGE, self.AGE_WORD)
        traffic.idle_all(2000)

        sets = set()

        def own_set(flow_hash):
            return flow_hash.set_index not in sets

        connections = []
        for index in range(3):
            connection = self.connection(0, index, 502, predicate=own_set)
            sets.add(connection_hash(connection.tcp.client, connection.tcp.server,
                                     connection.tcp.client_port, 502).set_index)
            connections.append(connection)
        idle, active, blocked = connections
        traffic.note("Each connection has a flow-table set of its own.")

        # Each connection is opened just before its first data, so that no entry waits
        # near the ageing time
        blocked.open()
        blocked.send(0, self.fill(10) + b"AGEDROP5" + self.fill(10), advance=False, settle=True)
        blocked.send(0, self.fill(10) + b"AGEDROP5" + self.fill(10), advance=False)
        idle.open()
        idle.send(0, self.fill(20) + b"AGEMA")
        active.open()
        active.send(0, self.fill(20) + b"AGEMA")

        # The active connection's server answers every 10 us, which keeps the entry while
        # the client's half literal waits. The others stay idle.
        start = traffic.now()
        while traffic.now() < start + self.IDLE_NS:
            active.send(1, self.fill(6), at=traffic.now() + self.ACTIVE_GAP_NS)

        idle.send(0, b"RK77" + self.fill(20))
        active.send(0, b"RK77" + self.fill(20))
        blocked.send(0, self.fill(10) + b"AGEDROP5" + self.fill(10), advance=False, settle=True)
        blocked.send(0, self.fill(20))


# ---------------------------------------------------------------------------
# Records kept across a host domain reset
# ---------------------------------------------------------------------------

class HostResetRecords(Case):
    """Eight alert records wait in the record FIFO while the host takes no byte, and the
    host domain is reset before they are sent."""
    name = "host_reset_records"
    title = "Alert records waiting in the record FIFO across a host domain reset"
    seed = 1900
    rules = {"base": """\
alert tcp any any -> any 502 (msg:"record literal to the server"; content:"RECORDMARK"; sid:19001;)
alert tcp any 502 -> any any (msg:"record literal to the client"; content:"RECORDMARK"; sid:19002;)
"""}

    def build(self):
        traffic = self.traffic
        segment_a = self.connection(0, 0, 502)
        segment_b = self.connection(1, 1, 502)
        segment_a.open()
        segment_b.open()

        # TXE# high from before the first alerting frame until the host domain returns
        busy_from = traffic.now() + 2000
        traffic.idle_all(busy_from + 2000)
        for step in range(2):
            for connection in (segment_a, segment_b):
                for direction in (0, 1):
                    connection.send(direction, self.fill(30) + b"RECORDMARK" + self.fill(6))

        reset_at = traffic.now() + 20000
        duration = 20000
        release = reset_at + duration
        traffic.reset(reset_at, "host", duration)
        traffic.header += [f"host busy {busy_from} {release - busy_from}",
                           "most global.alerts_lost 0"]
        traffic.note("The host holds TXE# high from the first alerting frame until the host")
        traffic.note("domain returns, so every record of the eight frames waits in the record FIFO.")

        traffic.idle_all(release + resets.DOMAINS["host"].recovery_ns + 2000)
        segment_a.send(0, self.fill(12) + b"RECORDMARK")
        segment_b.send(1, self.fill(12) + b"RECORDMARK")
        segment_a.close()
        segment_b.close()


# ---------------------------------------------------------------------------
# A stream of small frames sharing a flow-table set with a full-size stream
# ---------------------------------------------------------------------------

class SharedSetStream(Case):
    """Port 0 receives full-size frames of one connection back to back, and port 1 the
    other direction of the same connection in small frames. Both directions use one
    flow-table set, which a full-size frame holds from its lookup to its end."""
    name = "shared_set_stream"
    title = "Small frames of port 1 in the flow-table set of a full-size stream on port 0"
    seed = 2000
    serial = False
    full_size_frames = 20
    small_frames = 60
    rules = {"base": """\
alert tcp any any -> any any (msg:"literal in either direction"; content:"STREAMMARK"; sid:20001;)
"""}

    def build(self):
        traffic = self.traffic
        connection = self.connection(0, 0, 502)
        connection.open()
        traffic.wait(SERIAL_GAP_NS)
        traffic.idle_all(traffic.hold)
        start = traffic.now()

        # Port 0: 1,454-byte frames back to back. Port 1: 114-byte frames, each followed
        # by 200 idle bytes, from the same moment.
        for index in range(self.full_size_frames):
            mark = b"STREAMMARK" if index % 4 == 1 else b""
            connection.send(0, self.fill(1400 - len(mark)) + mark)
        for index in range(self.small_frames):
            mark = b"STREAMMARK" if index % 6 == 2 else b""
            at = start + index * (114 + 24 + 200) * 8
            connection.send(1, self.fill(60 - len(mark)) + mark, at=at)

        traffic.header += [f"most shell.port{port}.rx_overflow 0" for port in range(2)]
        traffic.note("Both directions of the connection use one flow-table set.")
        traffic.idle_all(traffic.now() + SERIAL_GAP_NS)
        connection.close()


# ---------------------------------------------------------------------------
# Release queue filled behind a slow walk, and frames after it
# ---------------------------------------------------------------------------

def _other_lane_bucket(flow_hash):
    return flow_hash.bucket % 8 != 0


class ReleaseQueueFull(Case):
    """Ports 1 to 3 start a full-size frame each on lane 0, and port 0's own full-size
    frame is walked behind them. Port 0 then receives 62-byte frames with two VLAN tags
    back to back on other lanes, while ports 1 to 3 load the dispatcher with 60-byte frames
    of new connections. Port 0's frames are released only after its first frame, so its
    release queue fills and the frames after the 64th wait in its receive FIFO. Their
    headers end with the frame, so each descriptor is taken at the frame end. Two frames
    follow on port 0 once the flood has passed."""
    name = "release_queue_full"
    title = "Release queue of port 0 filled behind a slow walk, and frames after it"
    seed = 2100
    serial = False
    short_frames = 90
    rules = {"base": """\
alert tcp any any -> any any (msg:"deep positional content, never sent"; content:"DEEPMARK"; offset:1400; depth:8; sid:21001;)
alert tcp any any -> any any (msg:"frame after the flood"; content:"AFTERMARK"; sid:21002;)
"""}

    def frame(self, port, predicate, payload, vlans=()):
        client = f"{CLIENT_NET}{port + 1}"
        server = f"{SERVER_NET}{port + 1}"
        self.client_port = find_client_port(client, server, 8000, predicate,
                                            start=self.client_port + 1)
        return packets.tcp4(client, server, self.client_port, 8000, payload, vlans=vlans)

    def build(self):
        traffic = self.traffic
        traffic.write(0, reg.DEADLINE, 0xFFFFFFFF)
        traffic.write(0, reg.MIG_HIGH, 0xFFFFFFFF)
        traffic.note("No verdict is late and no bucket moves, so every frame waits for its walk.")
        traffic.note("The deep positional rule makes every full-size frame walked to byte 1,408.")
        self.client_port = 30000

        # Lane 0 walks three full-size frames before port 0's first frame
        start = 4000
        for port in (1, 2, 3):
            traffic.frame(port, self.frame(port, _lane0_bucket, self.fill(1464)), at=start)
        traffic.frame(0, self.frame(0, _lane0_bucket, self.fill(1464)), at=start + 1000)

        # Port 0's release queue fills, ports 1 to 3 keep the dispatcher busy
        tags = ((0x88A8, 100), (0x8100, 10))
        for index in range(self.short_frames):
            traffic.frame(0, self.frame(0, _other_lane_bucket, b"", vlans=tags))
        end = traffic.now(0)
        for port in (1, 2, 3):
            while traffic.now(port) < end - 1000:
                traffic.frame(port, self.frame(port, _other_lane_bucket, self.fill(6)))

        traffic.idle_all(traffic.now() + 200000)
        for index in range(2):
            frame = packets.tcp4(f"{CLIENT_NET}250", f"{SERVER_NET}250", 31000 + index, 8000,
                                 self.fill(20) + b"AFTERMARK" + self.fill(8))
            traffic.frame(0, frame)


# ---------------------------------------------------------------------------
# Host read while alert records stream to the host
# ---------------------------------------------------------------------------

FLOOD_RULES = "".join(
    f'alert tcp any any -> any any (msg:"flood literal {letter * 4}"; content:"{letter * 4}"; '
    f"sid:{22001 + index};)\n" for index, letter in enumerate("abcdefgh"))
FLOOD_PAYLOAD = b"".join(letter.encode() * 4 for letter in "abcdefgh")


class BridgeTurn(Case):
    """Records are made faster than the host link carries them, and the host reads ID
    while they stream. The host never stalls the bridge."""
    name = "bridge_turn"
    title = "Host read answered while alert records stream to the host"
    seed = 2200
    serial = False
    frames_per_port = 8
    rules = {"base": FLOOD_RULES}

    def build(self):
        traffic = self.traffic
        traffic.idle_all(2000)
        for index in range(self.frames_per_port):
            for port in range(4):
                number = 4 * index + port
                frame = packets.tcp4(f"{CLIENT_NET}{number + 1}", f"{SERVER_NET}{port + 1}",
                                     30000 + number, 8000, FLOOD_PAYLOAD)
                traffic.frame(port, frame)
        read_at = 2000 + 5000
        traffic.header += ["tb --stall 0", f"host read {read_at} 0000"]
        traffic.note(f"{32 * self.frames_per_port} alert records of 13 bytes, the read of ID at "
                     f"{read_at} ns.")


# ---------------------------------------------------------------------------
# Receive paths held behind the dispatcher
# ---------------------------------------------------------------------------

def _home_lane(flow_hash):
    return flow_hash.bucket & 7


class LaneShared(Case):
    """Ports 0 to 3 receive 60-byte frames of one connection each, back to back from the
    same moment. The connections of ports 0 and 1 share a home lane, those of ports 2 and 3
    have a home lane each. Every register keeps its reset value, so migration is enabled."""
    name = "lane_shared"
    title = "Minimum-size frames of two ports on one home lane, two ports on lanes of their own"
    seed = 2300
    serial = False
    frames_per_port = 200
    marker = b"LANEMARK"
    aim = "Ports 0 and 1 share a home lane in two sets and buckets, ports 2 and 3 have a lane each."
    drain_us = 200
    rules = {"base": """\
alert tcp any any -> any 80 (msg:"literal over two minimum frames"; content:"LANEMARK"; sid:23001;)
"""}

    def pick(self, port, predicate):
        client = f"{CLIENT_NET}{port + 1}"
        server = f"{SERVER_NET}1"
        client_port = find_client_port(client, server, 80, predicate, start=40000 + 17 * port)
        flow_hash = connection_hash(client, server, client_port, 80)
        return packets.TcpConnection(client, server, client_port, 80), flow_hash

    def connections(self):
        first, first_hash = self.pick(0, lambda flow_hash: True)
        lane = _home_lane(first_hash)

        def same_lane(flow_hash):
            return (_home_lane(flow_hash) == lane and flow_hash.bucket != first_hash.bucket
                    and flow_hash.set_index != first_hash.set_index)
        second, second_hash = self.pick(1, same_lane)

        chosen = [first_hash, second_hash]
        result = [first, second]
        for port in (2, 3):
            def own_lane(flow_hash):
                return (_home_lane(flow_hash) not in {_home_lane(h) for h in chosen}
                        and flow_hash.set_index not in {h.set_index for h in chosen})
            connection, flow_hash = self.pick(port, own_lane)
            chosen.append(flow_hash)
            result.append(connection)
        return result, chosen

    def build(self):
        traffic = self.traffic
        connections, hashes = self.connections()
        traffic.note(self.aim)
        for port, flow_hash in enumerate(hashes):
            traffic.note(f"Port {port}: set {flow_hash.set_index}, bucket {flow_hash.bucket}, "
                         f"home lane {_home_lane(flow_hash)}.")

        # 6 payload bytes fill a 60-byte frame, and the literal is split over two frames
        head, tail = self.marker[:4], self.marker[4:]
        for step in range(self.frames_per_port):
            for port, connection in enumerate(connections):
                payload = self.fill(6)
                if step % 20 == 4 + port:
                    payload = self.fill(2) + head
                elif step % 20 == 5 + port:
                    payload = tail + self.fill(2)
                traffic.frame(port, connection.frame(0, payload))

        if self.drain_us:
            traffic.header += [f"tb --drain-us {self.drain_us}"]
        traffic.header += [f"most shell.port{port}.rx_overflow 0"
                           for port in range(len(connections))]


class SetThreePorts(LaneShared):
    """Ports 0, 1 and 2 receive 60-byte frames of one connection each, back to back from the
    same moment. The three connections lie in one flow-table set and on three home lanes."""
    name = "set_three_ports"
    title = "Minimum-size frames of three ports in one flow-table set"
    seed = 2400
    frames_per_port = 650
    marker = b"SETMARK7"
    aim = "The three connections share one set and have a home lane each."
    drain_us = None
    rules = {"base": """\
alert tcp any any -> any 80 (msg:"literal over two minimum frames"; content:"SETMARK7"; sid:24001;)
"""}

    def connections(self):
        first, first_hash = self.pick(0, lambda flow_hash: True)
        chosen = [first_hash]
        result = [first]
        for port in (1, 2):
            def same_set(flow_hash):
                return (flow_hash.set_index == first_hash.set_index
                        and _home_lane(flow_hash) not in {_home_lane(h) for h in chosen})
            connection, flow_hash = self.pick(port, same_set)
            chosen.append(flow_hash)
            result.append(connection)
        return result, chosen


class LaneBucket(LaneShared):
    """Ports 0 to 3 receive 60-byte frames of one connection each, back to back from the
    same moment. The connections of ports 0 and 1 lie in one effective bucket, so a move
    takes both and never relieves their lane, and their descriptor queues fill. Those of
    ports 2 and 3 have a home lane each."""
    name = "lane_bucket"
    title = "Minimum-size frames of two ports in one bucket, two ports on lanes of their own"
    seed = 2600
    frames_per_port = 400
    marker = b"BUCKMARK"
    aim = "Ports 0 and 1 share one bucket in two sets, ports 2 and 3 have a lane each."
    rules = {"base": """\
alert tcp any any -> any 80 (msg:"literal over two minimum frames"; content:"BUCKMARK"; sid:26001;)
"""}

    def connections(self):
        first, first_hash = self.pick(0, lambda flow_hash: True)

        def same_bucket(flow_hash):
            return (flow_hash.bucket == first_hash.bucket
                    and flow_hash.set_index != first_hash.set_index)
        second, second_hash = self.pick(1, same_bucket)

        chosen = [first_hash, second_hash]
        result = [first, second]
        for port in (2, 3):
            def own_lane(flow_hash):
                return (_home_lane(flow_hash) not in {_home_lane(h) for h in chosen}
                        and flow_hash.set_index not in {h.set_index for h in chosen})
            connection, flow_hash = self.pick(port, own_lane)
            chosen.append(flow_hash)
            result.append(connection)
        return result, chosen

    def build(self):
        super().build()

        # Frames of ports 0 and 1 are shed, those of ports 2 and 3 never
        self.traffic.header += [f"least port{port}.abandoned 1" for port in (0, 1)]
        self.traffic.header += [f"most port{port}.abandoned 0" for port in (2, 3)]


class LaneSecondMove(LaneShared):
    """Ports 0, 1 and 2 receive 60-byte frames of one connection each, back to back, and port
    3 stays idle. The three connections lie in three buckets and three sets with one home
    lane. Ports 0 and 1 start together, so a first bucket moves, and then pause for 60 us.
    All three ports then start together, so a second bucket moves while the first target
    carries a whole connection, and it must go to another lane."""
    name = "lane_second_move"
    title = "Minimum-size frames of three ports on one home lane after a first move"
    seed = 2700
    first_steps = 300
    pause_ns = 60000
    frames_per_port = 1500
    marker = b"MOVEMARK"
    aim = "Ports 0, 1 and 2 share a home lane in three sets and buckets, port 3 is idle."
    home_lane = 2
    drain_us = 200
    tb_seed = 4
    rules = {"base": """\
alert tcp any any -> any 80 (msg:"literal over two minimum frames"; content:"MOVEMARK"; sid:27001;)
"""}

    def connections(self):
        chosen = []
        result = []
        for port in range(3):
            def same_lane(flow_hash):
                return (_home_lane(flow_hash) == self.home_lane
                        and flow_hash.bucket not in {h.bucket for h in chosen}
                        and flow_hash.set_index not in {h.set_index for h in chosen})
            connection, flow_hash = self.pick(port, same_lane)
            chosen.append(flow_hash)
            result.append(connection)
        return result, chosen

    def send(self, connections, steps, at):
        # 6 payload bytes fill a 60-byte frame, and the literal is split over two frames
        head, tail = self.marker[:4], self.marker[4:]
        for step in range(steps):
            for port, connection in enumerate(connections):
                payload = self.fill(6)
                if step % 20 == 4 + port:
                    payload = self.fill(2) + head
                elif step % 20 == 5 + port:
                    payload = tail + self.fill(2)
                start = at if step == 0 else None
                self.traffic.frame(port, connection.frame(0, payload), at=start)

    def described_connections(self):
        connections, hashes = self.connections()
        self.traffic.note(self.aim)
        for port, flow_hash in enumerate(hashes):
            self.traffic.note(f"Port {port}: set {flow_hash.set_index}, bucket {flow_hash.bucket}, "
                              f"home lane {_home_lane(flow_hash)}.")
        return connections

    def build(self):
        traffic = self.traffic
        connections = self.described_connections()
        resume_ns = self.first_steps * 84 * 8 + self.pause_ns
        traffic.note(f"Ports 0 and 1 send {self.first_steps} frames from 0 ns, then all three "
                     f"ports {self.frames_per_port} from {resume_ns} ns.")

        self.send(connections[:2], self.first_steps, 0)
        self.send(connections, self.frames_per_port, resume_ns)

        # Of clock and stall seeds 1 to 12, seed 4 is the one whose second move takes the
        # first target when the target is picked by backlog alone
        traffic.header += [f"tb --drain-us {self.drain_us}", f"tb --seed {self.tb_seed}"]
        traffic.header += [f"most shell.port{port}.rx_overflow 0" for port in range(4)]


class LaneThreeStart(LaneSecondMove):
    """Ports 0, 1 and 2 receive 1,800 frames of 60 bytes each from the same moment, one
    connection a port, in three buckets and three sets with one home lane. Two buckets must
    move to two different lanes while every frame is received."""
    name = "lane_three_start"
    title = "Minimum-size frames of three ports on one home lane from one moment"
    frames_per_port = 1800
    # clock and stall seed 4 loses frames when the target is picked by backlog alone
    tb_seed = 4

    def build(self):
        traffic = self.traffic
        connections = self.described_connections()
        traffic.note(f"Ports 0, 1 and 2 send {self.frames_per_port} frames from 0 ns.")

        self.send(connections, self.frames_per_port, 0)

        traffic.header += [f"tb --drain-us {self.drain_us}", f"tb --seed {self.tb_seed}"]
        traffic.header += [f"most shell.port{port}.rx_overflow 0" for port in range(4)]


class SetInsertLine(Case):
    """Ports 0 to 3 receive 60-byte frames back to back, every frame of a new connection toward
    one server, and every connection in one flow-table set, so every lookup inserts and evicts.
    Every register keeps its reset value."""
    name = "set_insert_line"
    title = "Minimum-size frames of new connections on four ports in one flow-table set"
    seed = 2800
    serial = False
    # Inserts of one set on two ports whose descriptors lie within 80 ns plus 200 ppm of the
    # traffic time stop the model, so the ports start 168 ns apart and stop at 430 us, where
    # the margin reaches 166 ns.
    frames_per_port = 640
    marker = b"NEWSET"
    rules = {"base": """\
alert tcp any any -> any 80 (msg:"literal in a minimum frame"; content:"NEWSET"; sid:28001;)
"""}

    def port_connections(self, port, set_index):
        """Client ends (address, port) of the port's connections, all in the given set."""
        ends = []
        address = 0
        client_port = 1023
        while len(ends) < self.frames_per_port:
            client = f"10.10.{port + 1}.{address + 1}"
            try:
                client_port = find_client_port(
                    client, f"{SERVER_NET}1", 80,
                    lambda flow_hash: flow_hash.set_index == set_index, start=client_port + 1)
            except ValueError:
                address += 1
                client_port = 1023
                continue
            ends.append((client, client_port))
        return ends

    def build(self):
        traffic = self.traffic
        server = f"{SERVER_NET}1"
        set_index = connection_hash("10.10.1.1", server, 1024, 80).set_index
        ends = [self.port_connections(port, set_index) for port in range(4)]
        traffic.note(f"Every connection lies in set {set_index} and carries one frame.")

        # Ports a quarter of a frame apart
        for port in range(4):
            start = port * 168
            for step, (client, client_port) in enumerate(ends[port]):
                payload = self.fill(6)
                if step % 20 == 3 + 4 * port:
                    payload = self.marker
                frame = packets.tcp4(client, server, client_port, 80, payload)
                traffic.frame(port, frame, at=start if step == 0 else None)

        traffic.header += [f"most shell.port{port}.rx_overflow 0" for port in range(4)]


class SetRetryLanes(LaneShared):
    """Ports 0, 1 and 2 receive 60-byte frames of one connection each, back to back from the
    same moment. The connections lie in one flow-table set, on home lanes L, L+3 and L+6, and
    their class selects two groups, so every frame has two jobs."""
    name = "set_retry_lanes"
    title = "Minimum-size frames of three ports in one flow-table set, two jobs a frame"
    seed = 2900
    # The lanes cannot walk two jobs a frame at this rate, so most frames are late and many
    # are abandoned. Their frame events come close to the rate of the host bridge, so the host
    # never stalls, and the run stops before the record FIFO would start to lose events.
    frames_per_port = 600
    marker = b"RETRYMRK"
    aim = "The three connections share one set, and their home lanes lie three lanes apart."
    drain_us = 200
    # Three counted chains need three gap counters against a lane's two, so the compiler
    # splits the class into two groups.
    rules = {"base": """\
alert tcp any any -> any 80 (msg:"literal over two minimum frames"; content:"RETRYMRK"; sid:29001;)
alert tcp any any -> any 80 (msg:"first counted chain"; content:"AUTH"; content:"admin"; distance:0; within:400; sid:29002;)
alert tcp any any -> any 80 (msg:"second counted chain"; content:"USER"; content:"root"; distance:0; within:400; sid:29003;)
alert tcp any any -> any 80 (msg:"third counted chain"; content:"PASS"; content:"word"; distance:0; within:400; sid:29004;)
"""}

    def pick_any(self, port, predicate):
        # Set and home lane are affine in the client port bits, so one client address may
        # reach no port with both, and the next address is tried.
        for address in range(port + 1, 250, 4):
            client = f"{CLIENT_NET}{address}"
            try:
                client_port = find_client_port(client, f"{SERVER_NET}1", 80, predicate)
            except ValueError:
                continue
            flow_hash = connection_hash(client, f"{SERVER_NET}1", client_port, 80)
            return packets.TcpConnection(client, f"{SERVER_NET}1", client_port, 80), flow_hash
        raise ValueError(f"no connection of port {port} satisfies the hash condition")

    def connections(self):
        first, first_hash = self.pick(0, lambda flow_hash: True)
        chosen = [first_hash]
        result = [first]
        for port, step in ((1, 3), (2, 6)):
            def next_lane(flow_hash):
                return (flow_hash.set_index == first_hash.set_index
                        and _home_lane(flow_hash) == (_home_lane(first_hash) + step) % 8)
            connection, flow_hash = self.pick_any(port, next_lane)
            chosen.append(flow_hash)
            result.append(connection)
        return result, chosen

    def build(self):
        traffic = self.traffic
        connections, hashes = self.connections()
        traffic.note(self.aim)
        for port, flow_hash in enumerate(hashes):
            traffic.note(f"Port {port}: set {flow_hash.set_index}, bucket {flow_hash.bucket}, "
                         f"home lane {_home_lane(flow_hash)}.")

        # A literal of one group and a chain of the other, each over two frames
        head, tail = self.marker[:4], self.marker[4:]
        for step in range(self.frames_per_port):
            for port, connection in enumerate(connections):
                payload = self.fill(6)
                if step % 30 == 4 + 2 * port:
                    payload = self.fill(2) + head
                elif step % 30 == 5 + 2 * port:
                    payload = tail + self.fill(2)
                elif step % 30 == 14 + 2 * port:
                    payload = b"PASS" + self.fill(2)
                elif step % 30 == 15 + 2 * port:
                    payload = self.fill(1) + b"word" + self.fill(1)
                traffic.frame(port, connection.frame(0, payload))

        traffic.header += [f"tb --drain-us {self.drain_us}", "tb --stall 0"]
        traffic.header += [f"most shell.port{port}.rx_overflow 0" for port in range(4)]


class RstOrder(Case):
    """Port 0 receives two full-size frames A and B of a connection, a literal split between
    them. Port 1 receives 17 minimum-size frames of the other direction from A's first byte
    on, then a RST. The RST's TCP header arrives 0.4 us before B's, so the RST frees the
    entry first and B starts a new one without the alert."""
    name = "rst_order"
    title = "RST of the other direction behind a full descriptor queue, ahead of B on the wire"
    seed = 2500
    serial = False
    small_frames = 17
    rules = {"base": """\
alert tcp any any -> any any (msg:"literal split across segments"; content:"split-literal"; sid:25001;)
"""}

    def build(self):
        traffic = self.traffic
        connection = self.connection(0, 0, 502)

        # A and B: 1,454 bytes each, back to back
        _, first_start, _ = connection.send(0, self.fill(1394) + b"split-")
        _, second_start, _ = connection.send(0, b"literal" + self.fill(1393))

        # Port 1: 60-byte frames of the other direction, then RST and ACK
        for index in range(self.small_frames):
            connection.send(1, self.fill(6))
        _, rst_start, _ = connection.send(1, self.fill(6), flags=TCP_RST | TCP_ACK)

        # Whole literal in another connection once the RST has settled
        self.connection(0, 1, 502).send(0, self.fill(20) + b"split-literal" + self.fill(20))

        flow_hash = connection_hash(connection.tcp.client, connection.tcp.server,
                                    connection.tcp.client_port, 502)
        traffic.note(f"Both directions use set {flow_hash.set_index}, home lane "
                     f"{_home_lane(flow_hash)}. While A holds the set, port 1 ends")
        traffic.note(f"{self.small_frames} frames of it, one more than its descriptor queue "
                     "holds.")
        traffic.note(f"A starts at {first_start} ns, B at {second_start} ns and the RST at "
                     f"{rst_start} ns.")


CASES = {case.name: case for case in (
    CrossSegment, Migration, MinSize, MinSizeLong, Swap, SwapRenumber, RxErrors, Vlan, Ipv6,
    NonIp, BlockedRetransmit, ByteTestTail, PositionalSecond, WithinGap, RxStop, FlowSet,
    TinyRules, RxHold, TxReset, HostReset, CoreReset, RefReset, PllALoss, PllBLoss,
    WatchdogStall, BlockedFlood, FlowAgeing, HostResetRecords, SharedSetStream,
    ReleaseQueueFull, BridgeTurn, LaneShared, SetThreePorts, LaneBucket, LaneSecondMove,
    LaneThreeStart, SetInsertLine, SetRetryLanes, RstOrder)}


# ---------------------------------------------------------------------------
# Cases on a committed rule set compiled on demand
# ---------------------------------------------------------------------------

RULE_SET_FOLDER = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                "..", "..", "..", "tests", "cases", "rules"))

# Services that no rule of the set names, so their frames fall in class 0
CLASS0_SERVICES = ((6, 8080), (17, 161))

# Connections per flow-table set stay below the four ways, so that no entry is evicted
FLOWS_PER_SET = 3
FRAMES_PER_DIRECTION = 4
ATTEMPTS = 12


def rule_set_path(name):
    return os.path.join(RULE_SET_FOLDER, name + ".rules")


def rule_kinds(rule):
    """Kinds of the items of a rule: unanchored, distance (or within), byte_test, positional."""
    kinds = set()
    for number, item in enumerate(rule.items):
        if isinstance(item, ByteTest):
            kinds.add("byte_test")
        elif item.offset is not None or item.depth is not None:
            kinds.add("positional")
        elif item.relative or number > 0:
            kinds.add("distance")
        else:
            kinds.add("unanchored")
    return tuple(sorted(kinds))


def rule_service(rule):
    """(proto, port, direction) of the class and direction that hold the rule."""
    if rule.dst_ports:
        return rule.proto, min(rule.dst_ports), 0
    if rule.src_ports:
        return rule.proto, min(rule.src_ports), 1
    return rule.proto, None, 0


def _operand(test, miss):
    """Operand for which the byte_test holds, or with miss fails, nearest its value."""
    top = (1 << (8 * test.size)) - 1
    order = "little" if test.little else "big"
    value = test.value
    for candidate in (value, value - 1, value + 1, value ^ 1, value & top, 0, top):
        if 0 <= candidate <= top:
            if test.holds(candidate.to_bytes(test.size, order)) != miss:
                return candidate.to_bytes(test.size, order)
    return None


def rule_payload(rule, draw, fill, miss=None, flip=0x20, zero_head=False):
    """One segment's payload that completes every item of the rule.

    miss makes the last item fail by one step: 'shift' places a content one byte past its
    window, 'flip' changes its last byte by XOR with flip, 'bound' gives a byte_test the
    operand at the edge of its comparison. None is returned when the rule allows no such
    placement. zero_head fills the free bytes of the first 32 positions with zero instead of
    text, which keeps length fields of binary protocols small.
    """
    placed = {}

    def put(start, data):
        if start < 0:
            return False
        for index, value in enumerate(data):
            if placed.setdefault(start + index, value) != value:
                return False
        return True

    anchor = 0
    last = len(rule.items) - 1
    for number, item in enumerate(rule.items):
        failing = miss if number == last else None
        if isinstance(item, ByteTest):
            operand = _operand(item, failing == "bound")
            if failing not in (None, "bound") or operand is None:
                return None
            if not put(item.offset + (anchor if item.relative else 0), operand):
                return None
            continue

        if failing == "bound":
            return None
        pattern = item.pattern
        length = len(pattern)
        if item.offset is not None or item.depth is not None:
            low = item.offset or 0
            high = None if item.depth is None else low + item.depth - length
        elif number == 0 and not item.relative:
            low = draw.randint(0, 24)
            high = low if failing != "shift" else None
        else:
            low = anchor + (item.distance or 0)
            high = None if item.within is None else low + item.within - length

        if failing == "shift":
            if high is None:
                return None
            start = high + 1
        else:
            start = draw.randint(low, low + 6 if high is None else high)
        if failing == "flip":
            pattern = pattern[:-1] + bytes([pattern[-1] ^ flip])
        if not put(start, pattern):
            return None
        anchor = start + length

    length = max(placed) + 1 + draw.randint(0, 12)
    payload = bytearray(fill(length))
    if zero_head:
        payload[:32] = bytes(min(length, 32))
    for position, value in placed.items():
        payload[position] = value
    return bytes(payload)


class RuleSetFlow:
    """A TCP or UDP connection of a rule-set case, with its frames so far for the oracle.

    client_side 0 puts the client on the even port of the segment and 1 on the odd one.
    """

    def __init__(self, traffic, proto, segment, client_side, ends):
        self.traffic = traffic
        self.proto = proto
        self.ports = (2 * segment + client_side, 2 * segment + 1 - client_side)
        self.ends = ends
        self.tcp = packets.TcpConnection(*ends) if proto == 6 else None
        self.history = []
        self.sent = [0, 0]
        self.ended = [False, False]

    def frame(self, direction, payload, advance=False):
        if self.tcp is not None:
            return self.tcp.frame(direction, payload, advance=advance)
        client, server, client_port, server_port = self.ends
        if direction == 0:
            return packets.udp4(client, server, client_port, server_port, payload)
        return packets.udp4(server, client, server_port, client_port, payload)

    def _event(self, direction, data):
        return TrafficEvent("F", 0, 0, port=self.ports[direction], data=data,
                            frame=len(self.history))

    def judge(self, rules, direction, payload, inline):
        """Sids that the oracle alerts for the payload sent next, and its verdict."""
        event = self._event(direction, self.frame(direction, payload))
        result = oracle_run(rules, self.history + [event], inline=inline)
        key = (event.port, event.frame)
        sids = {sid for port, frame, sid in result.alerts if (port, frame) == key}
        return sids, result.verdicts[key]

    def send(self, direction, payload, advance=True, at=None):
        data = self.frame(direction, payload, advance=advance)
        self.history.append(self._event(direction, data))
        self.sent[direction] += 1
        return self.traffic.frame(self.ports[direction], data, at=at)


class RuleSetMix(Case):
    """Hits and near misses for every rule kind of every class and direction of a rule set.

    A serial part sends, per class and direction, a benign frame and a near miss and a hit
    for up to two rules of every kind combination, one alert and one drop rule where the set
    has both. A burst part then loads the lanes with frames of every class on four ports at
    once. Frames are checked against the rule oracle as they are made, and targets.txt lists
    the purpose of each.
    """

    name = "ics512_mix"
    title = "Hits, near misses and benign frames of every class of the 512-rule set"
    seed = 5120
    rule_set = "ics512"
    mode = "inline"
    rules_per_kind = 2
    burst_rounds = 15
    burst_period_ns = 8000
    burst_stagger_ns = 2000
    burst_payload = (200, 400)
    retransmit_services = ((6, 80), (6, 502))
    # hardware counters that the run must reach, checked by the comparison
    counter_floors = ()
    testbench_options = ()

    def build(self):
        self.inline = self.mode == "inline"
        self.rules = load_rules(rule_set_path(self.rule_set))
        self.class_ports = {(rule.proto, port) for rule in self.rules
                            for port in (rule.dst_ports or set()) | (rule.src_ports or set())}
        self.services = sorted(self.class_ports | set(CLASS0_SERVICES))
        self.set_counts = {}
        self.flow_counts = {}
        self.current = {}
        self.targets = []
        self.skipped = []
        self.retransmit = set(self.retransmit_services) if self.inline else set()

        by_service = {}
        for rule in self.rules:
            proto, port, direction = rule_service(rule)
            by_service.setdefault((proto, port, direction), []).append(rule)
        self.by_service = by_service

        # Serial part
        queues = []
        for proto, port in self.services:
            for direction in (0, 1):
                queue = self.plan(proto, port, direction)
                if queue:
                    queues.append(queue)
        self.random.shuffle(queues)
        while any(queues):
            for queue in queues:
                if queue:
                    self.realize(*queue.pop(0))

        # Burst part
        self.traffic.wait(SETTLE_NS)
        self.traffic.serial_gap = None
        self.burst()

        hits = {sid for role, _, _, sid, _, _, _ in self.targets if role == "hit"}
        self.traffic.note(f"Rule set {self.rule_set}, {self.mode} image: {len(hits)} rules "
                          f"targeted, {len(self.targets)} frames listed in targets.txt.")
        self.traffic.note("The burst part sends frames of different ports at once. No entry is "
                          "evicted and no table is swapped, so their order across ports is free.")
        missed = sorted(f"{role} {sid}" for role, sid in self.skipped if role != "burst_hit")
        if missed:
            self.traffic.note(f"No frame was found for: {', '.join(missed)}.")

    # -----------------------------------------------------------------------
    # Planning
    # -----------------------------------------------------------------------

    def plan(self, proto, port, direction):
        """Intents (proto, port, direction, role, rule) of one class and direction."""
        service = (proto, port)
        if service in CLASS0_SERVICES:
            donors = [rule for rule in self.rules if rule.proto == proto]
            return [(proto, port, direction, "class0", self.random.choice(donors))
                    for _ in range(4)]
        members = self.by_service.get((proto, port, direction), [])
        if not members:
            donors = self.by_service.get((proto, port, 1 - direction), [])
            return [(proto, port, direction, "uninspected", self.random.choice(donors))
                    for _ in range(2)]

        kinds = {}
        for rule in members:
            kinds.setdefault(rule_kinds(rule), []).append(rule)
        alerting, dropping = [], []
        for kind in sorted(kinds):
            rules = kinds[kind]
            alerts = [rule for rule in rules if rule.action == "alert"]
            drops = [rule for rule in rules if rule.action == "drop"]
            picks = self.random.sample(alerts, min(1, len(alerts)))
            picks += self.random.sample(drops, min(self.rules_per_kind - len(picks), len(drops)))
            if len(picks) < self.rules_per_kind:
                rest = [rule for rule in alerts if rule not in picks]
                picks += rest[:self.rules_per_kind - len(picks)]
            for rule in picks:
                (alerting if rule.action == "alert" else dropping).append(rule)

        intents = [(proto, port, direction, "benign", None)]
        for rule in alerting + dropping:
            intents.append((proto, port, direction, "near", rule))
            intents.append((proto, port, direction, "hit", rule))
        return intents

    # -----------------------------------------------------------------------
    # Flows
    # -----------------------------------------------------------------------

    def new_flow(self, proto, port, segment=None, client_side=None):
        service = self.services.index((proto, port))
        count = self.flow_counts.get((proto, port), 0)
        self.flow_counts[(proto, port)] = count + 1
        total = sum(self.flow_counts.values())
        if segment is None:
            segment, client_side = total % 2, (total // 2) % 2
        client = f"10.10.{service}.{count % 250 + 1}"
        server = f"10.20.{service}.1"
        bucket = self.bucket_residue(proto, port, count + service)

        def wanted(flow_hash):
            return (flow_hash.bucket % 8 == bucket
                    and self.set_counts.get(flow_hash.set_index, 0) < FLOWS_PER_SET)

        client_port = find_client_port(client, server, port, wanted, proto=proto,
                                       start=50000 + 97 * (count % 100))
        set_index = connection_hash(client, server, client_port, port, proto).set_index
        self.set_counts[set_index] = self.set_counts.get(set_index, 0) + 1
        return RuleSetFlow(self.traffic, proto, segment, client_side,
                           (client, server, client_port, port))

    def bucket_residue(self, proto, port, number):
        """Bucket mod 8 of the number-th flow of a class. Buckets cycle through every lane of
        a bucket map of bucket mod 8 or mod 4."""
        return number % 8

    def flow_for(self, proto, port, direction):
        """The open flow of a class for a direction, shared by both directions while it lasts."""
        for key in ((proto, port, direction), (proto, port, 1 - direction)):
            flow = self.current.get(key)
            if (flow is not None and not flow.ended[direction]
                    and flow.sent[direction] < FRAMES_PER_DIRECTION):
                self.current[(proto, port, direction)] = flow
                return flow
        flow = self.new_flow(proto, port)
        self.current[(proto, port, direction)] = flow
        return flow

    # -----------------------------------------------------------------------
    # Frames
    # -----------------------------------------------------------------------

    def candidate(self, role, rule, attempt, length=None):
        if role == "benign" or rule is None:
            return self.fill(length or self.random.randint(16, 300))
        zero_head = attempt % 4 >= 2
        if role == "near":
            last = rule.items[-1]
            if isinstance(last, ByteTest):
                miss = "bound"
            else:
                miss = "shift" if attempt % 2 == 0 else "flip"
            flip = (0x20, 0x01, 0x02, 0x40, 0x08, 0x10)[attempt % 6]
            payload = rule_payload(rule, self.random, self.fill, miss=miss, flip=flip,
                                   zero_head=zero_head)
        else:
            payload = rule_payload(rule, self.random, self.fill, zero_head=zero_head)
        if payload is not None and length is not None and len(payload) < length:
            payload += self.fill(length - len(payload))
        return payload

    def accepted(self, role, rule, sids, verdict, attempt):
        if role == "hit":
            return rule.sid in sids
        if role == "burst_hit":
            return rule.sid in sids and verdict == "pass"
        if role == "near" and attempt >= ATTEMPTS // 2:
            # Rules that share the target's prefix may still fire, as long as it stays silent.
            return rule.sid not in sids
        return not sids

    def realize(self, proto, port, direction, role, rule, at=None, flow=None, length=None):
        flow = flow or self.flow_for(proto, port, direction)
        choice = None
        for attempt in range(ATTEMPTS):
            payload = self.candidate(role, rule, attempt, length)
            if payload is None:
                continue
            sids, verdict = flow.judge(self.rules, direction, payload, self.inline)
            if self.accepted(role, rule, sids, verdict, attempt):
                choice = payload
                break
        if choice is None:
            self.skipped.append((role, rule.sid if rule else 0))
            return None

        retransmit = (role == "hit" and verdict == "drop"
                      and (proto, port) in self.retransmit)
        number, _, _ = flow.send(direction, choice, advance=not retransmit, at=at)
        self.record(role, flow, direction, number, rule, proto, port, sids)
        if verdict == "drop":
            flow.ended[direction] = True
        if retransmit:
            # The retransmission waits for the verdict and block mark of the original.
            self.retransmit.discard((proto, port))
            self.traffic.wait(SETTLE_NS)
            _, verdict = flow.judge(self.rules, direction, choice, self.inline)
            if verdict != "blocked":
                raise ValueError(f"retransmission of sid {rule.sid} is not blocked")
            number, _, _ = flow.send(direction, choice)
            self.record("blocked", flow, direction, number, rule, proto, port, set())
        return number

    def record(self, role, flow, direction, number, rule, proto, port, sids):
        targeted = rule is not None and role not in ("class0", "uninspected")
        self.targets.append((role, flow.ports[direction], number,
                             rule.sid if targeted else 0,
                             ",".join(rule_kinds(rule)) if targeted else "-",
                             f"{'tcp' if proto == 6 else 'udp'}/{port}/{direction}",
                             ",".join(str(sid) for sid in sorted(sids)) or "-"))

    # -----------------------------------------------------------------------
    # Burst on four ports
    # -----------------------------------------------------------------------

    def burst(self):
        """Frames of every class on all four ports at once, each port every burst period."""
        start = self.traffic.now() + SETTLE_NS
        flows = {}
        services = [service for service in self.services if service not in CLASS0_SERVICES]
        for round_number in range(self.burst_rounds):
            for port in range(4):
                at = start + round_number * self.burst_period_ns + port * self.burst_stagger_ns
                proto, server_port = services[(round_number * 4 + port) % len(services)]
                directions = [direction for direction in (0, 1)
                              if (proto, server_port, direction) in self.by_service]
                direction = directions[round_number % len(directions)]
                key = (proto, server_port, port, direction)
                flow = flows.get(key)
                if flow is None or flow.ended[direction]:
                    client_side = port % 2 if direction == 0 else 1 - port % 2
                    flow = self.new_flow(proto, server_port, port // 2, client_side)
                    flows[key] = flow
                length = self.random.randint(*self.burst_payload)
                role, rule = "burst", None
                alerts = [rule for rule in self.by_service[(proto, server_port, direction)]
                          if rule.action == "alert"]
                if alerts and round_number % 3 == 1:
                    role, rule = "burst_hit", self.random.choice(alerts)
                if self.realize(proto, server_port, direction, role, rule, at=at, flow=flow,
                                length=length) is None and role == "burst_hit":
                    self.realize(proto, server_port, direction, "burst", None, at=at,
                                 flow=flow, length=length)


class RuleSetSensor(RuleSetMix):
    name = "ics512_sensor"
    title = "Hits, near misses and benign frames of the 512-rule set in the sensor image"
    seed = 5121
    mode = "sensor"


class RuleSetPartial(RuleSetMix):
    """The mix on a rule set that each class holds on half the lanes, then an overload of the
    first lane of both halves.

    The set's compiled layout is {0,1} + {2,3}, with tcp/2404 on lanes 0 to 3 and tcp/502 on
    lanes 4 to 7. Heavy connections of both take buckets whose home lane is the first of their
    range, so the dispatcher must move buckets and keep each move inside the range.
    """

    name = "ics512_partial"
    title = "Hits, near misses and lane overload on a rule set held by half the lanes"
    seed = 5122
    rule_set = "ics512_partial"
    rules_per_kind = 1
    burst_rounds = 12
    overload_services = ((6, 2404), (6, 502))
    overload_flows = 4
    overload_rounds = 4
    overload_payload = 600
    counter_floors = (("global.migrations", 2),)
    # The overload leaves up to 20 kB queued on lane 4, about 220 us of walking.
    testbench_options = ("--drain-us 300",)

    # A frame of two groups loads its bucket with twice its payload, and a bucket is moved
    # only below the margin, so the threshold sits well above 1,200 bytes.
    migration_settings = ((reg.MIG_HIGH, 4096), (reg.MIG_HOLD, 90), (reg.MIG_COOL, 4500),
                          (reg.MIG_WINDOW, 900))

    def build(self):
        self.overloading = False
        for register, value in self.migration_settings:
            self.traffic.write(0, register, value)
        self.traffic.idle_all(2000)
        super().build()
        self.traffic.note("The overload part sends tcp/2404 (lanes 0 to 3) and tcp/502 (lanes 4 "
                          "to 7) on buckets whose home lane is lane 0 or lane 4.")

    def bucket_residue(self, proto, port, number):
        # Buckets 0 and 4 mod 8 have home lane 0 in range 0 to 3 and lane 4 in range 4 to 7
        if self.overloading:
            return 4 * (number % 2)
        return super().bucket_residue(proto, port, number)

    def burst(self):
        super().burst()
        self.overload()

    def overload(self):
        """Full lanes 0 and 4: every port sends both services' heavy flows back to back."""
        self.overloading = True
        flows = []
        for proto, server_port in self.overload_services:
            for index in range(self.overload_flows):
                flow = self.new_flow(proto, server_port, index % 2, (index // 2) % 2)
                flows.append((proto, server_port, flow))
        self.overloading = False

        self.traffic.wait(SETTLE_NS)
        for round_number in range(self.overload_rounds):
            for proto, server_port, flow in flows:
                role, rule = "burst", None
                alerts = [rule for rule in self.by_service[(proto, server_port, 0)]
                          if rule.action == "alert"]
                # hits in the last rounds land after the moves
                if alerts and round_number >= self.overload_rounds - 2:
                    role, rule = "burst_hit", self.random.choice(alerts)
                if self.realize(proto, server_port, 0, role, rule, flow=flow,
                                length=self.overload_payload) is None and role == "burst_hit":
                    self.realize(proto, server_port, 0, "burst", None, flow=flow,
                                 length=self.overload_payload)


class RuleSetTwoGroups(RuleSetMix):
    """Long payloads on every port at once, most of them in classes that select two groups,
    so that walked bytes show what skipping saves."""
    name = "ics512_two_groups"
    title = "Long payloads of the 512-rule set on four ports, walked by two groups"
    seed = 5122
    burst_rounds = 8
    burst_period_ns = 14000
    burst_stagger_ns = 1000
    burst_payload = (900, 1400)

    def build(self):
        self.inline = True
        self.rules = load_rules(rule_set_path(self.rule_set))
        self.class_ports = {(rule.proto, port) for rule in self.rules
                            for port in (rule.dst_ports or set()) | (rule.src_ports or set())}
        self.services = sorted(self.class_ports | set(CLASS0_SERVICES))
        self.set_counts = {}
        self.flow_counts = {}
        self.current = {}
        self.targets = []
        self.skipped = []
        self.retransmit = set()
        by_service = {}
        for rule in self.rules:
            proto, port, direction = rule_service(rule)
            by_service.setdefault((proto, port, direction), []).append(rule)
        self.by_service = by_service

        self.traffic.wait(SETTLE_NS)
        self.traffic.serial_gap = None
        self.burst()
        self.traffic.note(f"Rule set {self.rule_set}: {len(self.targets)} frames of "
                          f"{self.burst_payload[0]} to {self.burst_payload[1]} payload bytes, "
                          "listed in targets.txt.")
        self.traffic.note("Frames of different ports overlap. No entry is evicted and no table "
                          "is swapped, so their order across ports is free.")


RULE_SET_CASES = {case.name: case for case in (RuleSetMix, RuleSetSensor, RuleSetPartial)}

# Cases on the rule set that serve one measurement and do not target every rule
RULE_SET_MEASUREMENTS = {case.name: case for case in (RuleSetTwoGroups,)}


def targets_text(case, generator):
    lines = [f"# Generated by {generator}, do not edit.",
             "# role port frame sid kinds class/direction oracle-alerts"]
    lines += [" ".join(str(field) for field in target) for target in case.targets]
    return "\n".join(lines) + "\n"


def generate_rule_set_case(name, folder, generator=None):
    """Write a case on a committed rule set: traffic.txt names the rule file, which the
    testbench compiles on demand, and targets.txt gives the purpose of each frame."""
    from . import Context

    known = dict(RULE_SET_CASES, **RULE_SET_MEASUREMENTS)
    if name not in known:
        raise ValueError(f"unknown rule-set case {name!r}")
    generator = generator or f"tests/cases/traffic/make_cases.py ({name})"
    case_class = known[name]
    os.makedirs(folder, exist_ok=True)
    context = Context(case_class, folder, generator)
    case = case_class(context)
    case.build()
    rules = os.path.relpath(rule_set_path(case_class.rule_set), os.path.abspath(folder))
    header = [f"rules {rules}", f"mode {case_class.mode}"]
    header += [f"tb {option}" for option in case_class.testbench_options]
    header += [f"least {name} {value}" for name, value in case_class.counter_floors]
    text = context.current.text(header)
    with open(os.path.join(folder, "traffic.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(folder, "targets.txt"), "w") as handle:
        handle.write(targets_text(case, generator))
    return text
