# ---------------------------------------------------------------------------
# test_model.py : reference model, frames, lane walk, flow table, device
# ---------------------------------------------------------------------------

import json
import os
import sys
import zlib

import pytest

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "sw"))

from tablebuild import BT_FALSE, BT_TRUE, EXP0, EXP1, OTHER, SEG, Dfa, ImageBuilder, literal_dfa

from dyer.host.image import Image
from dyer.model import Device, ModelError, frames, lane, run_case
from dyer.model.files import read_result, read_traffic
from dyer.model.flow import FlowTable
from dyer.traffic import packets
from dyer.traffic.writer import Traffic, connection_hash, find_client_port, with_fcs


# ---------------------------------------------------------------------------
# Support functions
# ---------------------------------------------------------------------------

def literal_image(literals, noskip=1, fragments=(), longest=None, port=502, slot=0):
    """Image with one literal group (group 0) on TCP port 502, direction 0, and class 0."""
    builder = ImageBuilder()
    rules = []
    classes = {}
    for text, action in literals:
        rules.append((text, builder.rule(action or "alert", 0)))
        for value in text:
            classes.setdefault(value, 6 + len(classes))
    dfa = literal_dfa(rules, classes)
    tail = builder.class_map(classes)
    builder.group(0, slot, dfa, tail, longest=longest or max(len(t) for t, _ in literals),
                  noskip=noskip, fragments=fragments)
    builder.port_class(6, port, 1)
    builder.select(1, 0, [0, None])
    return builder


def save(builder, folder, name="image.tbl.json"):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        json.dump(builder.image(), handle)
    return path


def run(builder, traffic, folder, inline=True, hints=None, check_skip=False):
    image = save(builder, folder)
    traffic_path = os.path.join(folder, "traffic.txt")
    with open(traffic_path, "w") as handle:
        handle.write(traffic.text())
    hints_path = None
    if hints is not None:
        hints_path = os.path.join(folder, "hints.txt")
        with open(hints_path, "w") as handle:
            handle.write("# dyer-ips hints 1\n" + "".join(f"H {p} {f} {e}\n" for p, f, e in hints))
    return run_case(image, traffic_path, inline=inline, hints_path=hints_path,
                    check_skip=check_skip)


def session(client_port=40000, server_port=502):
    return packets.TcpConnection("10.0.0.1", "10.0.0.2", client_port, server_port)


def serial():
    return Traffic("unit test", "tests/unit/test_model.py", serial_gap=2000)


# ---------------------------------------------------------------------------
# Frame parsing and hash
# ---------------------------------------------------------------------------

def test_parse_tcp_and_udp_over_both_versions():
    frame = packets.tcp4("10.0.0.1", "10.0.0.2", 1234, 502, b"hello")
    headers = frames.parse(frame)
    assert (headers.proto, headers.src_port, headers.dst_port) == (6, 1234, 502)
    assert frame[headers.payload_offset:headers.payload_offset + headers.payload_length] == b"hello"
    assert headers.src_addr == bytes(10) + b"\xff\xff" + bytes([10, 0, 0, 1])

    headers = frames.parse(packets.udp6("fd00::1", "fd00::2", 7, 47808, b"x" * 30))
    assert (headers.proto, headers.payload_length) == (17, 30)


@pytest.mark.parametrize("tags,inspected", [(0, True), (1, True), (2, True), (3, False)])
def test_parse_vlan_tags(tags, inspected):
    vlans = [(0x88A8 if k == 0 else 0x8100, k + 1) for k in range(tags)]
    frame = packets.tcp4("10.0.0.1", "10.0.0.2", 1234, 502, b"data", vlans=vlans)
    assert (frames.parse(frame) is not None) == inspected


def test_parse_uninspected_frames():
    segment = packets.tcp("10.0.0.1", "10.0.0.2", 1, 2, b"abc")
    fragment = packets.ethernet(packets.ipv4("10.0.0.1", "10.0.0.2", 6, segment,
                                             fragment=0x2000), 0x0800)
    offset_only = packets.ethernet(packets.ipv4("10.0.0.1", "10.0.0.2", 6, segment,
                                                fragment=0x0001), 0x0800)
    icmp = packets.ethernet(packets.ipv4("10.0.0.1", "10.0.0.2", 1, b"\x08" + bytes(20)), 0x0800)
    arp = packets.ethernet(bytes(28), 0x0806)
    short_tcp = bytearray(packets.tcp4("10.0.0.1", "10.0.0.2", 1, 2, b"abc"))
    short_tcp[14 + 20 + 12] = 0x40
    hop_by_hop = packets.ethernet(packets.ipv6("fd00::1", "fd00::2", 0, bytes(8) + segment),
                                  0x86DD)
    for frame in (fragment, offset_only, icmp, arp, bytes(short_tcp), hop_by_hop):
        assert frames.parse(frame) is None


def test_payload_bounded_by_ip_length():
    frame = packets.tcp4("10.0.0.1", "10.0.0.2", 1, 2, b"ab")
    assert len(frame) == 60
    headers = frames.parse(frame)
    assert headers.payload_length == 2

    options = packets.ethernet(packets.ipv4("10.0.0.1", "10.0.0.2", 6,
                                            packets.tcp("10.0.0.1", "10.0.0.2", 1, 2, b"xyz"),
                                            options=b"\x01\x01\x01\x00"), 0x0800)
    headers = frames.parse(options)
    assert options[headers.payload_offset:][:3] == b"xyz" and headers.payload_length == 3


def test_hash_is_symmetric_and_matches_definition():
    forward = frames.parse(packets.tcp4("192.168.1.10", "10.1.2.3", 40000, 502))
    reverse = frames.parse(packets.tcp4("10.1.2.3", "192.168.1.10", 502, 40000))
    assert frames.flow_hash(forward) == frames.flow_hash(reverse)

    src = bytes(10) + b"\xff\xff" + bytes([192, 168, 1, 10]) + (40000).to_bytes(2, "big")
    dst = bytes(10) + b"\xff\xff" + bytes([10, 1, 2, 3]) + (502).to_bytes(2, "big")
    crc_s, crc_d = zlib.crc32(src), zlib.crc32(dst)
    h32 = crc_s ^ crc_d ^ 6
    value = frames.flow_hash(forward)
    assert value.sig64 == (h32 << 32) | ((crc_s + crc_d) & 0xFFFFFFFF)
    assert value.hash16 == (h32 & 0xFFFF) ^ (h32 >> 16)
    assert value.set_index == value.hash16 & 0xFF and value.bucket == value.hash16 >> 8


def test_direction_rules():
    table = [None] * 32
    table[3] = (6, 502, 1)
    table[5] = (6, 80, 2)
    table[6] = (17, 502, 4)

    def classify(src_port, dst_port, proto=6, src="10.0.0.1", dst="10.0.0.2"):
        build = packets.tcp4 if proto == 6 else packets.udp4
        return frames.classify(frames.parse(build(src, dst, src_port, dst_port)), table)

    assert classify(40000, 502) == (1, 0)
    assert classify(502, 40000) == (1, 1)
    assert classify(80, 502) == (1, 0)
    assert classify(502, 80) == (2, 0)
    assert classify(40000, 502, proto=17) == (4, 0)
    assert classify(5000, 4000) == (0, 0)
    assert classify(4000, 5000) == (0, 1)
    assert classify(7, 7, src="10.0.0.2", dst="10.0.0.1") == (0, 0)
    assert classify(7, 7, src="10.0.0.1", dst="10.0.0.2") == (0, 1)


def test_receive_checks():
    frame = packets.tcp4("10.0.0.1", "10.0.0.2", 1, 2, b"ab")
    assert frames.receive("F", frame) == (frame, False)
    assert frames.receive("F", frame, bad_fcs=True)[1]
    assert frames.receive("F", frame[:59])[1]
    assert not frames.receive("F", frame + bytes(1458))[1]
    assert frames.receive("F", frame + bytes(1459))[1]
    assert frames.receive("R", with_fcs(frame)) == (frame, False)
    assert frames.receive("R", with_fcs(frame, good=False))[1]
    assert frames.receive("R", with_fcs(frame[:59]))[1]
    assert frames.receive("R", b"\x01\x02")[1]


# ---------------------------------------------------------------------------
# Flow table
# ---------------------------------------------------------------------------

def _hash(sig, set_index=7):
    return frames.FlowHash(sig64=sig, hash16=set_index)


def test_flow_table_lru_replacement_and_free():
    table = FlowTable()
    entries = [table.access(_hash(sig))[0] for sig in range(4)]
    assert table.evictions == 0 and table.occupancy() == 4
    table.access(_hash(0))
    fifth, inserted = table.access(_hash(10))
    assert inserted and table.evictions == 1
    assert fifth.index == entries[1].index
    assert table.access(_hash(1))[1]
    assert table.evictions == 2

    table.free(entries[0])
    assert table.access(_hash(11))[0].index == entries[0].index
    assert table.evictions == 2


# ---------------------------------------------------------------------------
# Lane walk: symbol stream, counters, byte_test, reports
# ---------------------------------------------------------------------------

class Walker:
    """One hand-built group and its walk, without traffic."""

    def __init__(self, dfa, classes, position_maps=None, depth=0, aux_gap=0):
        self.builder = ImageBuilder()
        self.rules = [self.builder.rule("alert", 0) for _ in range(16)]
        self.builder.skip_aux(aux_gap)
        tail = self.builder.class_map(classes)
        maps = {}
        for position, mapping in (position_maps or {}).items():
            maps[position] = self.builder.class_map(mapping)
        self.builder.group(0, 5, dfa, tail, position_maps=maps, depth=depth)
        device = Device()
        device.load_image(Image(self.builder.image()))
        self.tables = device.tables
        self.view = device.tables.view(device.tables.active.descriptors[0])

    def walk(self, payload, state=None, counters=(0, 0), hits=None):
        start = self.view.descriptor.start if state is None else state
        return lane.walk(self.view, payload, (start, counters), skip_hits=hits)


def _counter_dfa(load=20, reload=None):
    """'X' loads counter 0. EXP0 reports rule 0. 'Y' reloads (or clears) the counter."""
    dfa = Dfa()
    idle = dfa.state()
    armed = dfa.state([("counter", 0, load)])
    waiting = dfa.state()
    fired = dfa.state([("report", 0)])
    for state in (idle, armed, waiting, fired):
        dfa.edge(state, 6, armed)
    for state in (armed, waiting):
        dfa.edge(state, OTHER, waiting)
        dfa.edge(state, SEG, waiting)
        dfa.edge(state, EXP0, fired)
    if reload is not None:
        reloader = dfa.state([("counter", 0, reload)])
        for state in (armed, waiting, reloader):
            dfa.edge(state, 7, reloader)
        dfa.edge(reloader, OTHER, waiting)
        dfa.edge(reloader, SEG, waiting)
        dfa.edge(reloader, EXP0, fired)
    dfa.edge(fired, SEG, idle)
    return dfa


def test_counter_expires_after_nth_byte():
    walker = Walker(_counter_dfa(20), {ord("X"): 6})
    result = walker.walk(b"abX" + b"." * 30)
    assert result.reports == [(0, 22)]
    assert result.counters == (0, 0)

    # Counter carries across the segment boundary and expires in the next segment
    first = walker.walk(b"." * 10 + b"X" + b"." * 4)
    assert first.reports == [] and first.counters == (16, 0)
    second = walker.walk(b"." * 30, state=first.state, counters=first.counters)
    assert second.reports == [(0, 15)]


def test_counter_reload_and_clear_suppress_expiry():
    walker = Walker(_counter_dfa(20, reload=30), {ord("X"): 6, ord("Y"): 7})
    result = walker.walk(b"X" + b"." * 19 + b"Y" + b"." * 40)
    assert result.reports == [(0, 50)]
    clearing = Walker(_counter_dfa(20, reload=0), {ord("X"): 6, ord("Y"): 7})
    result = clearing.walk(b"X" + b"." * 10 + b"Y" + b"." * 40)
    assert result.reports == [] and result.counters == (0, 0)


def _byte_test_dfa(offset, size=2, relative=1, operator=1, value=1000, little=0):
    """'=' starts a byte_test. BT_TRUE reports rule 0, BT_FALSE reports rule 1."""
    dfa = Dfa()
    idle = dfa.state()
    testing = dfa.state([("byte_test", operator, size, offset, value, relative, little, 0)])
    waiting = dfa.state()
    passed = dfa.state([("report", 0)])
    failed = dfa.state([("report", 1)])
    dfa.edge(idle, 6, testing)
    for state in (testing, waiting):
        dfa.edge(state, 6, waiting)
        dfa.edge(state, OTHER, waiting)
        dfa.edge(state, BT_TRUE, passed)
        dfa.edge(state, BT_FALSE, failed)
    for state in (testing, waiting, passed, failed):
        dfa.edge(state, SEG, idle)
    return dfa


def test_byte_test_relative_operand():
    walker = Walker(_byte_test_dfa(0), {ord("="): 6})
    assert walker.walk(b"abc=\x10\x00zz").reports == [(0, 5)]
    assert walker.walk(b"abc=\x03\xe8zz").reports == [(1, 5)]


def test_byte_test_operand_past_end_fails_after_last_byte():
    walker = Walker(_byte_test_dfa(0), {ord("="): 6})
    assert walker.walk(b"abc=\x10").reports == [(1, 4)]


def test_byte_test_history_limit():
    # Operand start 15 bytes before the next byte is allowed, 16 fails at once.
    allowed = Walker(_byte_test_dfa(-15, size=1, operator=2, value=0x41), {ord("="): 6})
    assert allowed.walk(b"A" + b"." * 13 + b"=").reports == [(0, 14)]
    refused = Walker(_byte_test_dfa(-16, size=1, operator=2, value=0x41), {ord("="): 6})
    assert refused.walk(b"A" + b"." * 14 + b"=").reports == [(1, 15)]
    negative = Walker(_byte_test_dfa(-5, size=1, operator=2, value=0x41), {ord("="): 6})
    assert negative.walk(b"ab=").reports == [(1, 2)]


def test_byte_test_absolute_and_little_endian():
    walker = Walker(_byte_test_dfa(2, size=4, relative=0, operator=2, value=0x12345678,
                                   little=1), {ord("="): 6})
    assert walker.walk(b"=\x00\x78\x56\x34\x12").reports == [(0, 5)]


def test_position_maps_select_classes():
    dfa = Dfa()
    idle = dfa.state()
    hit = dfa.state([("report", 3)])
    dfa.edge(idle, 6, hit)
    dfa.edge(hit, SEG, idle)
    walker = Walker(dfa, {}, position_maps={2: {ord("Q"): 6}})
    assert walker.walk(b"QQQQ").reports == [(3, 2)]
    assert walker.walk(b"Q" * 40).reports == [(3, 2)]


def _window_dfa():
    """'A' opens a window whose states default to row 1. 'B' in the window reports rule 2."""
    dfa = Dfa()
    idle = dfa.state()
    window = dfa.state(row=1)
    hit = dfa.state([("report", 2)])
    dfa.edge(idle, 6, window)
    dfa.second_row = {SEG: window, 6: window, 7: hit, OTHER: window}
    return dfa


def test_second_default_row_selected_by_state_bit_0():
    walker = Walker(_window_dfa(), {ord("A"): 6, ord("B"): 7})
    window_id = walker.view.delta(walker.view.descriptor.idle, 6)
    assert window_id & 1

    # The window state holds no TRANS entry, so every step inside it comes from row 1.
    block = window_id & 0x1FE0
    assert not [w for w in walker.builder.writes if w[0] == 0 and w[2] & 0x1FE0 == block]
    assert walker.walk(b"xxAyyyBzB").reports == [(2, 6)]
    assert walker.walk(b"xxB").reports == []

    # The window stays open across a segment start.
    first = walker.walk(b"A..")
    assert first.state == window_id
    assert walker.walk(b"..B", state=first.state).reports == [(2, 2)]


def test_action_list_at_a_ten_bit_address():
    walker = Walker(_counter_dfa(20), {ord("X"): 6}, aux_gap=700)
    lists = [w[3] & 0x3FF for w in walker.builder.writes if w[0] == 4]
    assert min(lists) > 511 and any(address & 1 for address in lists)
    assert walker.walk(b"abX" + b"." * 30).reports == [(0, 22)]


def test_action_word_belongs_to_the_state_with_its_tag():
    builder = ImageBuilder()
    long_rule = builder.rule("alert", 0)
    short_rule = builder.rule("alert", 1)
    classes = {value: 6 + k for k, value in enumerate(b"abcdefghijkl")}
    tail = builder.class_map(classes)
    long_dfa = literal_dfa([(b"abcdefghijkl", long_rule)], classes)
    long_ids = builder.group(0, 0, long_dfa, tail)
    builder.skip_blocks(40 - builder.next_block)
    short_ids = builder.group(1, 1, literal_dfa([(b"ab", short_rule)], classes), tail)

    # State 320 of the long literal shares ACTION word 320 with the short literal's report
    # state 1344, which owns it through tag 1.
    assert short_ids[2] == 1344 and long_ids[10] == 320 and not long_dfa.actions[10]
    word = next(w[3] for w in builder.writes if w[0] == 4 and w[2] == 320)
    assert word >> 10 == 1
    device = Device()
    device.load_image(Image(builder.image()))
    views = [device.tables.view(device.tables.active.descriptors[g]) for g in (0, 1)]
    assert views[0].actions(320) == () and views[1].actions(1344) == (("report", short_rule),)
    assert lane.walk(views[0], b"xabcdefghijkl", (0, (0, 0))).reports == [(long_rule, 12)]
    assert lane.walk(views[1], b"xxab", (1280, (0, 0))).reports == [(short_rule, 3)]

    # A report state in block 76 would need the ACTION word of state 384, the long report.
    builder.skip_blocks(74 - builder.next_block)
    with pytest.raises(ValueError, match="share ACTION word 384"):
        builder.group(2, 2, literal_dfa([(b"ab", short_rule)], classes), tail)


def test_event_class_from_map_is_an_error():
    walker = Walker(literal_dfa([(b"ab", 0)], {ord("a"): 6, ord("b"): 7}),
                    {ord("a"): 6, ord("b"): 7, ord("z"): EXP1})
    with pytest.raises(ModelError):
        walker.walk(b"xyz")


def test_skip_walk_matches_full_walk_with_prefilter(tmp_path):
    builder = literal_image([(b"attack", "alert")], noskip=0, fragments=[b"tack"])
    connection = session()
    traffic = serial()
    for frame in connection.handshake():
        traffic.frame(0, frame)
    traffic.frame(0, connection.frame(0, b"x" * 100 + b"attack" + b"y" * 100))
    traffic.frame(0, connection.frame(0, b"y" * 100 + b"att"))
    traffic.frame(0, connection.frame(0, b"ack" + b"z" * 100))
    device = run(builder, traffic, str(tmp_path), check_skip=True)
    assert device.skip_mismatches == []
    assert device.bytes_walked < device.bytes_total / 2
    assert sorted(device.alerts) == [(0, 3, 0), (0, 5, 0)]


def test_skip_check_fails_without_prefilter_entries(tmp_path):
    builder = literal_image([(b"attack", "alert")], noskip=0, fragments=[])
    connection = session()
    traffic = serial()
    traffic.frame(0, connection.frame(0, b"x" * 100 + b"attack" + b"y" * 100))
    device = run(builder, traffic, str(tmp_path), check_skip=True)
    assert len(device.skip_mismatches) == 1


# ---------------------------------------------------------------------------
# Device: alerts, verdicts, blocking, errors, egress, counters
# ---------------------------------------------------------------------------

def test_report_dedup_keeps_first_eight_rules(tmp_path):
    literals = [(bytes([ord("A") + k]) * 2 + b"#", "alert") for k in range(10)]
    literals[9] = (literals[9][0], "drop")
    builder = literal_image(literals)
    traffic = serial()
    payload = b"".join(text for text, _ in literals) + b"AA#"
    traffic.frame(0, session().frame(0, payload))
    device = run(builder, traffic, str(tmp_path))
    assert sorted(rule for _, _, rule in device.alerts) == list(range(8))
    assert device.verdicts[(0, 0)] == "drop"
    assert device.alerts_not_sent == 2
    assert device.counters[(0, "alerts")] == 8


def test_blocked_direction_until_rst(tmp_path):
    builder = literal_image([(b"evil!", "drop"), (b"note", "alert")])
    builder.select(1, 1, [0, None])
    connection = session()
    traffic = serial()
    traffic.frame(0, connection.frame(0, b"evil! now", advance=False))
    traffic.frame(0, connection.frame(0, b"evil! now"))
    traffic.frame(1, connection.frame(1, b"note"))
    traffic.frame(0, connection.frame(0, b"note"))
    traffic.frame(1, connection.frame(1, b"", flags=packets.TCP_RST))
    traffic.frame(0, connection.frame(0, b"note"))
    device = run(builder, traffic, str(tmp_path))
    verdicts = device.verdicts
    assert [verdicts[(0, k)] for k in range(4)] == ["drop", "blocked", "blocked", "pass"]
    assert [verdicts[(1, k)] for k in range(2)] == ["pass", "pass"]
    assert sorted(device.alerts) == [(0, 0, 0), (0, 3, 1), (1, 0, 1)]
    assert [number for number, _ in device.egress[1]] == [3]
    assert [number for number, _ in device.egress[0]] == [0, 1]
    assert device.counters[(0, "blocked")] == 2 and device.counters[(0, "drops")] == 1


def test_sensor_image_neither_blocks_nor_transmits(tmp_path):
    builder = literal_image([(b"evil!", "drop")])
    connection = session()
    traffic = serial()
    traffic.frame(0, connection.frame(0, b"evil!"))
    traffic.frame(0, connection.frame(0, b"evil!"))
    device = run(builder, traffic, str(tmp_path), inline=False)
    assert device.verdicts == {(0, 0): "pass", (0, 1): "pass"}
    assert len(device.alerts) == 2
    assert device.egress == [[], [], [], []]


def test_errored_frames_change_nothing(tmp_path):
    builder = literal_image([(b"SPLITMARK", "alert")])
    connection = session()
    traffic = serial()
    traffic.frame(0, connection.frame(0, b"xxSPLIT"))
    traffic.frame(0, connection.frame(0, b"MARK", advance=False), bad_fcs=True)
    traffic.raw(0, with_fcs(connection.frame(0, b"MARK", advance=False), good=False))
    traffic.frame(0, connection.frame(0, b"MARK", advance=False)[:50])
    traffic.frame(0, connection.frame(0, b"MARK"))
    device = run(builder, traffic, str(tmp_path))
    assert device.alerts == [(0, 4, 0)]
    assert [device.verdicts[(0, k)] for k in range(5)] == ["pass", "cut", "cut", "cut", "pass"]
    assert device.counters[(0, "rx_errors")] == 3 and device.counters[(0, "cut")] == 0
    assert [number for number, _ in device.egress[1]] == [0, 4]


def test_bad_frame_does_not_evict(tmp_path):
    builder = literal_image([(b"SPLITMARK", "alert")])
    server = "10.0.0.2"
    target = connection_hash("10.0.0.1", server, 40000, 502).set_index
    ports = [40000]
    while len(ports) < 5:
        ports.append(find_client_port("10.0.0.1", server, 502,
                                      lambda h: h.set_index == target, start=ports[-1] + 1))
    connections = [session(port) for port in ports]
    traffic = serial()
    for connection in connections[:4]:
        traffic.frame(0, connection.frame(0, b"SPLIT"))
    traffic.frame(0, connections[4].frame(0, b"MARK"), bad_fcs=True)
    for connection in connections[:4]:
        traffic.frame(0, connection.frame(0, b"MARK"))
    device = run(builder, traffic, str(tmp_path))
    assert len(device.alerts) == 4 and device.flows.evictions == 0

    traffic = serial()
    for connection in connections:
        traffic.frame(0, connection.frame(0, b"SPLIT"))
    for connection in connections[:4]:
        traffic.frame(0, connection.frame(0, b"MARK"))
    device = run(builder, traffic, str(tmp_path))
    assert device.flows.evictions >= 1
    assert (0, 5, 0) not in device.alerts


def test_uninspected_frames_are_forwarded(tmp_path):
    builder = literal_image([(b"mark", "alert")])
    traffic = serial()
    traffic.frame(2, packets.ethernet(bytes(46), 0x0806))
    traffic.frame(3, packets.udp4("10.0.0.2", "10.0.0.1", 9, 9, b"mark"))
    device = run(builder, traffic, str(tmp_path))
    assert device.verdicts == {(2, 0): "uninspected", (3, 0): "uninspected"}
    assert [number for number, _ in device.egress[3]] == [0]
    assert [number for number, _ in device.egress[2]] == [0]
    assert device.counters[(2, "uninspected")] == 1


def test_hints_late_and_abandoned(tmp_path):
    builder = literal_image([(b"SPLITMARK", "alert"), (b"evil!", "drop")])
    connection = session()
    traffic = serial()
    traffic.frame(0, connection.frame(0, b"SPLIT"))
    traffic.frame(0, connection.frame(0, b"MARK evil!"))
    traffic.frame(0, connection.frame(0, b"SPLIT"))
    traffic.frame(0, connection.frame(0, b"MARK"))
    traffic.frame(0, connection.frame(0, b"SPLIT"))
    traffic.frame(0, connection.frame(0, b"MARK"))
    device = run(builder, traffic, str(tmp_path), hints=[(0, 1, "late"), (0, 3, "abandoned")])
    assert device.verdicts[(0, 1)] == "pass"
    assert (0, 1, 0) in device.alerts and (0, 1, 1) in device.alerts
    assert device.verdicts[(0, 2)] == "blocked"

    builder = literal_image([(b"SPLITMARK", "alert")])
    device = run(builder, traffic, str(tmp_path), hints=[(0, 1, "abandoned")])
    assert (0, 1, 0) not in device.alerts
    assert (0, 3, 0) in device.alerts and (0, 5, 0) in device.alerts
    assert device.counters[(0, "abandoned")] == 1 and device.counters[(0, "late")] == 1


def test_fail_closed_policy(tmp_path):
    builder = literal_image([(b"mark", "alert")])
    traffic = serial()
    traffic.write(0, 0x0100, 0x27)
    traffic.frame(0, session().frame(0, b"xx"), at=1000)
    device = run(builder, traffic, str(tmp_path), hints=[(0, 0, "late")])
    assert device.verdicts[(0, 0)] == "drop" and device.egress[1] == []


def test_resume_state_after_swap(tmp_path):
    first = literal_image([(b"SPLITMARK", "alert")])
    folder = str(tmp_path)
    save(first, folder, "first.tbl.json")

    # The second image moves the group to slot 9, so a split match is lost at the swap.
    second = literal_image([(b"SPLITMARK", "alert")], slot=9)
    save(second, folder, "second.tbl.json")

    connection = session()
    traffic = serial()
    traffic.frame(0, connection.frame(0, b"SPLIT"))
    traffic.frame(0, connection.frame(0, b"MARK"))
    traffic.frame(0, connection.frame(0, b"SPLIT"))
    traffic.swap(traffic.now() + 1000, "second.tbl.json")
    traffic.idle_all(traffic.now() + 2000000)
    traffic.frame(0, connection.frame(0, b"MARK"))
    traffic.frame(0, connection.frame(0, b"SPLITMARK"))
    with open(os.path.join(folder, "traffic.txt"), "w") as handle:
        handle.write(traffic.text())
    device = run_case(os.path.join(folder, "first.tbl.json"), os.path.join(folder, "traffic.txt"))
    assert sorted(device.alerts) == [(0, 1, 0), (0, 4, 0)]
    assert device.tables.swaps == 2


def test_traffic_file_errors(tmp_path):
    path = tmp_path / "traffic.txt"
    bad = [
        "# dyer-ips traffic 2\n",
        "# dyer-ips traffic 1\nF 0 0 zz\n",
        "# dyer-ips traffic 1\nF 100 0 00\nF 50 1 00\n",
        "# dyer-ips traffic 1\nQ 0 0 00\n",
        "# dyer-ips traffic 1\nF 0 0 " + "00" * 60 + "\nF 100 0 00\n",
        "# dyer-ips traffic 1\nF 0 4 00\n",
        "# dyer-ips traffic 1\nF 0 0 00 good_fcs\n",
    ]
    for text in bad:
        path.write_text(text)
        with pytest.raises(ModelError):
            read_traffic(str(path))


def test_command_line_writes_sorted_result(tmp_path):
    import subprocess
    builder = literal_image([(b"mark", "alert")])
    image = save(builder, str(tmp_path))
    traffic = serial()
    traffic.frame(1, session().frame(1, b"mark"))
    traffic.frame(0, session().frame(0, b"mark mark"))
    (tmp_path / "traffic.txt").write_text(traffic.text())
    output = tmp_path / "result.txt"
    root = os.path.join(os.path.dirname(__file__), "..", "..")
    done = subprocess.run([sys.executable, "-m", "dyer.model", "--image", image,
                           "--traffic", str(tmp_path / "traffic.txt"), "-o", str(output)],
                          env=dict(os.environ, PYTHONPATH=os.path.join(root, "sw")),
                          capture_output=True, text=True)
    assert done.returncode == 0, done.stderr
    alerts, verdicts, egress, counters = read_result(str(output))
    assert alerts == [(0, 0, 0)]
    assert verdicts == {(0, 0): "pass", (1, 0): "uninspected"}
    assert counters["port0.alerts"] == 1 and counters["port1.tx_frames"] == 1

    (tmp_path / "traffic.txt").write_text("# dyer-ips traffic 1\nF x 0 00\n")
    done = subprocess.run([sys.executable, "-m", "dyer.model", "--image", image,
                           "--traffic", str(tmp_path / "traffic.txt"), "-o", str(output)],
                          env=dict(os.environ, PYTHONPATH=os.path.join(root, "sw")),
                          capture_output=True, text=True)
    assert done.returncode != 0 and "bad number" in done.stderr


def test_port_resets(tmp_path):
    builder = literal_image([(b"mark", "alert")])
    connection = session()
    traffic = serial()
    _, start, end = traffic.frame(0, connection.frame(0, b"mark" * 50))
    traffic.wait(40000)
    _, second, _ = traffic.frame(0, connection.frame(0, b"mark"))
    traffic.wait(80000)
    traffic.frame(0, connection.frame(0, b"mark"))

    def write(resets):
        lines = traffic.text().splitlines()
        header = [line for line in lines if line.startswith("#")]
        events = [line for line in lines if not line.startswith("#")] + resets
        events.sort(key=lambda line: int(line.split()[1]))
        (tmp_path / "traffic.txt").write_text("\n".join(header + events) + "\n")

    # the receive reset cuts frame 0, the transmit reset of port 1 flushes frame 1
    write([f"X {start + 100} rx0 200", f"X {second - 5000} tx1 50000"])
    image = save(builder, str(tmp_path))
    device = run_case(image, str(tmp_path / "traffic.txt"))
    assert device.verdicts == {(0, 0): "cut", (0, 1): "pass", (0, 2): "pass"}
    assert [number for number, _ in device.egress[1]] == [2]
    assert device.counters[(0, "cut")] == 1 and device.counters[(0, "rx_errors")] == 1

    write([f"X {start + 100} dram 200"])
    with pytest.raises(ModelError, match="unknown reset domain"):
        run_case(image, str(tmp_path / "traffic.txt"))

    # frame 1 would be released just as the transmit side opens again
    write([f"X {second - 45000} tx1 44000"])
    with pytest.raises(ModelError, match="edge of the transmit reset"):
        run_case(image, str(tmp_path / "traffic.txt"))

    write([f"S {start} 0 {end - start + 20}"])
    with pytest.raises(ModelError):
        run_case(image, str(tmp_path / "traffic.txt"))


def test_swap_time_hint(tmp_path):
    folder = str(tmp_path)
    save(literal_image([(b"SPLITMARK", "alert")]), folder, "first.tbl.json")
    save(literal_image([(b"SPLITMARK", "alert")], slot=9), folder, "second.tbl.json")
    connection = session()
    traffic = serial()
    traffic.frame(0, connection.frame(0, b"SPLIT"))
    traffic.swap(traffic.now() + 1000, "second.tbl.json")
    traffic.frame(0, connection.frame(0, b"MARK"), at=traffic.now() + 20000)
    (tmp_path / "traffic.txt").write_text(traffic.text())
    swap_line = traffic.text().splitlines()[4]
    assert swap_line.startswith("T ")

    image = os.path.join(folder, "first.tbl.json")
    device = run_case(image, str(tmp_path / "traffic.txt"))
    assert device.alerts == [(0, 1, 0)]

    (tmp_path / "hints.txt").write_text(f"# dyer-ips hints 1\nT 0 {int(swap_line.split()[1]) + 500}\n")
    device = run_case(image, str(tmp_path / "traffic.txt"), hints_path=str(tmp_path / "hints.txt"))
    assert device.alerts == []


def test_hints_file_errors(tmp_path):
    from dyer.model.files import read_hints
    path = tmp_path / "hints.txt"
    path.write_text("# dyer-ips hints 1\nH 0 5 late\nH 1 2 4\nT 0 1000\n")
    hints = read_hints(str(path))
    assert hints.frames == {(0, 5): {"late"}, (1, 2): {"cut"}} and hints.swaps == {0: 1000}
    for text in ("# dyer-ips hints 1\nH 0 5 slow\n", "# dyer-ips hints 1\nH 7 5 late\n",
                 "# dyer-ips hints 1\nH 0 late\n", "# dyer-ips result 1\n"):
        path.write_text(text)
        with pytest.raises(ModelError):
            read_hints(str(path))
