# ---------------------------------------------------------------------------
# test_spec_model.py : reference model against the documented semantics
# ---------------------------------------------------------------------------

import os
import re
import sys
import zlib

import pytest

sys.path.insert(0, os.path.dirname(__file__))

from test_spec_support import (BT_FALSE, BT_TRUE, EXP0, PORT_COUNTERS, SEG, SPEC_CASES, TCP_ACK,
                               TCP_FIN, TCP_PSH, TCP_RST, Connection, GroupTables, HandImage, Job,
                               TrafficFile, add_literal_group, class_of, compile_ok, descriptor,
                               ethernet, flow_set, ipv4, ipv6, memories_of, pad, run_model,
                               run_tool, tcp4, tcp_segment, udp4, udp_datagram)

SERVER = "10.20.0.1"
OPERATOR_GREATER, OPERATOR_EQUAL = 1, 2


def run(tmp_path, hand, traffic, mode=None, name="traffic"):
    folder = str(tmp_path)
    image = hand.save(os.path.join(folder, "hand.tbl.json"))
    return run_model(folder, image, traffic, mode=mode, name=name)


# ---------------------------------------------------------------------------
# Hand-built image for the symbol stream, one class per group
# ---------------------------------------------------------------------------

SEG_PORT, EXP_PORT, BT_PORT, DEDUP_PORT, SEG_BT_PORT, CHAINED_PORT, ROW_PORT, TAG_PORT = \
    range(1001, 1009)


def bt(operator, size, relative, offset, value, little=0, negate=0):
    return ("bt", operator, size, little, relative, negate, offset, value)


@pytest.fixture(scope="module")
def symbols():
    hand = HandImage()
    rules = {}

    # SEG before the first byte: SEG reports, then "A" as byte 0 reports again
    rules["seg"] = hand.rule(100, group=0)
    rules["first"] = hand.rule(101, group=0)
    hand.group(0, 0, {32: ({6: 64}, [("report", rules["seg"])]),
                      64: ({}, [("report", rules["first"])])},
               {ord("A"): 6}, root={SEG: 32}, idle=7000)
    hand.port(6, SEG_PORT, 1)
    hand.select(1, 0, [0])

    # "L" loads counter 0 with 20, "C" clears it, EXP0 then "Z" reports
    rules["exp"] = hand.rule(110, group=1)
    hand.group(1, 1, {96: ({}, [("counter", 0, 20)]),
                      128: ({7: 160}, []),
                      160: ({}, [("report", rules["exp"])]),
                      192: ({}, [("counter", 0, 0)])},
               {ord("L"): 6, ord("Z"): 7, ord("C"): 8}, root={6: 96, EXP0: 128, 8: 192},
               idle=7002)
    hand.port(6, EXP_PORT, 2)
    hand.select(2, 0, [1])

    # "B" starts byte_test:2,>,1000,0,relative, BT_TRUE and BT_FALSE report, then "Z" reports
    for name, sid in (("true", 120), ("true_next", 121), ("false", 122), ("false_next", 123),
                      ("order", 124)):
        rules[name] = hand.rule(sid, group=2)
    hand.group(2, 2, {
        224: ({}, [bt(OPERATOR_GREATER, 2, 1, 0, 1000)]),
        256: ({7: 288}, [("report", rules["true"])]),
        288: ({}, [("report", rules["true_next"])]),
        320: ({7: 352}, [("report", rules["false"])]),
        352: ({}, [("report", rules["false_next"])]),
        # "N": operand 5 bytes back, "M": 15 bytes back (the limit), "Q": 16 bytes back
        384: ({}, [bt(OPERATOR_EQUAL, 1, 1, -5, ord("."))]),
        416: ({}, [bt(OPERATOR_EQUAL, 1, 1, -15, ord("."))]),
        448: ({}, [bt(OPERATOR_EQUAL, 1, 1, -16, ord("."))]),
        # "O": counter 0 and a byte_test that end on the same byte, EXP0 goes first
        480: ({}, [("counter", 0, 16), bt(OPERATOR_EQUAL, 1, 1, 15, ord("."))]),
        512: ({BT_TRUE: 544}, []),
        544: ({}, [("report", rules["order"])]),
    }, {ord("B"): 6, ord("Z"): 7, ord("N"): 8, ord("M"): 9, ord("Q"): 10, ord("O"): 11},
        root={6: 224, BT_TRUE: 256, BT_FALSE: 320, 8: 384, 9: 416, 10: 448, 11: 480, EXP0: 512},
        idle=7004)
    hand.port(6, BT_PORT, 3)
    hand.select(3, 0, [2])

    # ten rules on bytes a to j in each of two groups, rule j of the first is a drop rule
    rules["dedup"] = []
    for group, first, step, sid in ((3, 640, 32, 200), (4, 576, 2, 300)):
        states = {}
        root = {}
        for k in range(10):
            action = "drop" if (group, k) == (3, 9) else "alert"
            rule = hand.rule(sid + k, action=action, group=group)
            rules["dedup"].append(rule)
            states[first + step * k] = ({}, [("report", rule)])
            root[6 + k] = first + step * k
        hand.group(group, group, states, {ord("a") + k: 6 + k for k in range(10)}, root=root,
                   idle=7000 + 2 * group)
    hand.port(6, DEDUP_PORT, 4)
    hand.select(4, 0, [3, 4])

    # a relative byte_test issued at SEG counts from position -1
    rules["seg_bt"] = hand.rule(130, group=5)
    hand.group(5, 5, {960: ({}, [bt(OPERATOR_EQUAL, 1, 1, 2, ord("X"))]),
                      962: ({}, [("report", rules["seg_bt"])])},
               {}, root={SEG: 960, BT_TRUE: 962}, idle=7010)
    hand.port(6, SEG_BT_PORT, 5)
    hand.select(5, 0, [5])

    # "P" tests its next byte for 1, and BT_TRUE tests the same byte again, which is
    # checked at the following byte at the earliest
    rules["chain_true"] = hand.rule(140, group=6)
    rules["chain_false"] = hand.rule(141, group=6)
    waiting = {5: 1152, BT_TRUE: 2, BT_FALSE: 4}
    hand.group(6, 6, {608: ({}, [bt(OPERATOR_EQUAL, 1, 1, 0, 1)]),
                      992: (dict(waiting), [bt(OPERATOR_EQUAL, 1, 1, -1, 1)]),
                      1152: (dict(waiting), []),
                      2: ({}, [("report", rules["chain_true"])]),
                      4: ({}, [("report", rules["chain_false"])])},
               {ord("P"): 6}, root={6: 608, BT_TRUE: 992}, idle=7012)
    hand.port(6, CHAINED_PORT, 6)
    hand.select(6, 0, [6])

    # "a" leads to odd state 6001, whose default row 1 sends a second "a" to the report
    rules["row"] = hand.rule(150, group=7)
    hand.group(7, 7, {6001: ({}, []), 130: ({}, [("report", rules["row"])])},
               {ord("a"): 6}, root={6: 6001}, root1={6: 130}, idle=7014)
    hand.port(6, ROW_PORT, 7)
    hand.select(7, 0, [7])
    return hand, rules


class Stream:
    """Frames of fresh connections toward one port, each case on its own client port."""

    def __init__(self, port, traffic=None):
        self.port = port
        self.traffic = traffic or TrafficFile()
        self.next_client = 40000
        self.cases = []

    def case(self, *payloads):
        connection = Connection("10.1.0.1", SERVER, self.next_client, self.port)
        self.next_client += 1
        frames = [self.traffic.frame(0, connection.frame(0, payload)) for payload in payloads]
        self.cases.append(frames)
        return frames


def sids(result, hand, port, frame):
    by_index = {rule["index"]: rule["sid"] for rule in hand.rules}
    return {by_index[rule] for rule in result.alerted(port, frame)}


def test_seg_comes_before_the_first_byte(tmp_path, symbols):
    hand, _ = symbols
    stream = Stream(SEG_PORT)
    cases = [stream.case(b"A.."), stream.case(b".A"), stream.case(b""), stream.case(b".", b"A")]
    result = run(tmp_path, hand, stream.traffic)
    assert sids(result, hand, 0, cases[0][0]) == {100, 101}
    assert sids(result, hand, 0, cases[1][0]) == {100}
    assert sids(result, hand, 0, cases[2][0]) == {100}
    assert [sids(result, hand, 0, frame) for frame in cases[3]] == [{100}, {100, 101}]


@pytest.mark.parametrize("segments, expected", [
    ([b"L" + b"." * 20 + b"Z"], [True]),
    ([b"L" + b"." * 19 + b"Z"], [False]),
    ([b"L" + b"." * 21 + b"Z"], [False]),
    ([b"." * 9 + b"L", b"." * 20 + b"Z"], [False, True]),
    ([b"." * 9 + b"L", b"." * 19 + b"Z"], [False, False]),
    ([b"." * 9 + b"L", b"", b"." * 5, b"." * 15 + b"Z"], [False, False, False, True]),
    ([b"L" + b"." * 9 + b"C" + b"." * 10 + b"Z"], [False]),
    ([b"L" + b"." * 19 + b"L" + b"Z"], [False]),
    ([b"L" + b"." * 19 + b"L" + b"." * 20 + b"Z"], [True]),
])
def test_exp_follows_the_nth_byte(tmp_path, symbols, segments, expected):
    hand, _ = symbols
    stream = Stream(EXP_PORT)
    (frames,) = [stream.case(*segments)]
    result = run(tmp_path, hand, stream.traffic)
    assert [110 in sids(result, hand, 0, frame) for frame in frames] == expected


@pytest.mark.parametrize("segments, expected", [
    ([b"B\x07\xd0Z"], [{120, 121}]),
    ([b"B\x03\xe8Z"], [{122, 123}]),
    ([b"B\x07\xd0.Z"], [{120}]),
    ([b"B\x07"], [{122}]),
    ([b"B"], [{122}]),
    ([b"..B\x07", b"\xd0Z"], [{122}, set()]),
    ([b".N"], [{122}]),
    ([b"." * 10 + b"N"], [{120}]),
    ([b"x" + b"." * 9 + b"N"], [{120}]),
    ([b"." * 6 + b"x" + b"..." + b"N"], [{122}]),
    ([b"." * 20 + b"M"], [{120}]),
    ([b"." * 6 + b"x" + b"." * 13 + b"M"], [{122}]),
    ([b"." * 20 + b"Q"], [{122}]),
    ([b"O" + b"." * 16], [{124}]),
])
def test_byte_test_events(tmp_path, symbols, segments, expected):
    hand, _ = symbols
    stream = Stream(BT_PORT)
    (frames,) = [stream.case(*segments)]
    result = run(tmp_path, hand, stream.traffic)
    assert [sids(result, hand, 0, frame) for frame in frames] == expected


@pytest.mark.parametrize("payload, expected", [(b"..X", True), (b".X.", False), (b"X..", False),
                                               (b"..", False)])
def test_relative_byte_test_at_seg_counts_from_minus_one(tmp_path, symbols, payload, expected):
    hand, _ = symbols
    stream = Stream(SEG_BT_PORT)
    (frames,) = [stream.case(payload)]
    result = run(tmp_path, hand, stream.traffic)
    assert (130 in sids(result, hand, 0, frames[0])) == expected


@pytest.mark.parametrize("payload, expected", [(b"P\x01", {141}), (b"P\x01.", {140}),
                                               (b"P\x02.", set())])
def test_byte_test_set_by_a_bt_event_waits_for_the_next_byte(tmp_path, symbols, payload,
                                                             expected):
    hand, _ = symbols
    stream = Stream(CHAINED_PORT)
    (frames,) = [stream.case(payload)]
    result = run(tmp_path, hand, stream.traffic)
    assert sids(result, hand, 0, frames[0]) == expected


@pytest.mark.parametrize("payload, expected", [(b"aa", True), (b".aa.", True), (b"a.a", False),
                                               (b"a", False), (b"aaa", True)])
def test_odd_state_takes_root_row_1(tmp_path, symbols, payload, expected):
    hand, _ = symbols
    stream = Stream(ROW_PORT)
    (frames,) = [stream.case(payload)]
    result = run(tmp_path, hand, stream.traffic)
    assert sids(result, hand, 0, frames[0]) == ({150} if expected else set())


@pytest.fixture(scope="module")
def tagged():
    # ACTION word 32 holds tag 0 and word 64 tag 2, so states 1056 and 64 have no actions
    hand = HandImage()
    rules = {name: hand.rule(sid) for name, sid in (("A", 160), ("C", 162), ("E", 164))}
    hand.group(0, 0, {32: ({}, [("report", rules["A"])]), 1056: ({}, []),
                      2112: ({}, [("report", rules["C"])]), 64: ({}, []),
                      7268: ({}, [("report", rules["E"])])},
               {ord(letter): 6 + k for k, letter in enumerate("ABCDE")},
               root={6: 32, 7: 1056, 8: 2112, 9: 64, 10: 7268}, idle=7000)
    hand.port(6, TAG_PORT, 1)
    hand.select(1, 0, [0])
    return hand


@pytest.mark.parametrize("payload, expected", [(b".A.", {160}), (b".B.", set()), (b".C.", {162}),
                                               (b".D.", set()), (b".E.", {164}),
                                               (b"ABCDE", {160, 162, 164})])
def test_action_word_tag_selects_the_state(tmp_path, tagged, payload, expected):
    stream = Stream(TAG_PORT)
    (frames,) = [stream.case(payload)]
    result = run(tmp_path, tagged, stream.traffic)
    assert sids(result, tagged, 0, frames[0]) == expected


def test_report_dedup_keeps_first_eight_distinct_rules_per_job(tmp_path, symbols):
    hand, _ = symbols
    stream = Stream(DEDUP_PORT)
    first = stream.case(b"aabbcdefghij")
    second = stream.case(b"jihgfedcbaa")
    third = stream.case(b"abc", b"cba")
    result = run(tmp_path, hand, stream.traffic)
    assert sids(result, hand, 0, first[0]) == set(range(200, 208)) | set(range(300, 308))
    assert result.verdict(0, first[0]) == "drop"
    assert sids(result, hand, 0, second[0]) == set(range(202, 210)) | set(range(302, 310))
    assert result.verdict(0, second[0]) == "drop"
    assert [sids(result, hand, 0, frame) for frame in third] == \
        [{200, 201, 202, 300, 301, 302}] * 2
    assert result.counter("port0.alerts") == 16 + 16 + 12
    assert result.counter("port0.drops") == 2


# ---------------------------------------------------------------------------
# Verdicts, blocked directions, errors, uninspected frames
# ---------------------------------------------------------------------------

WEB = 1005


@pytest.fixture(scope="module")
def literals():
    hand = HandImage()
    drop = hand.rule(500, action="drop", group=0)
    notice = hand.rule(501, group=1)
    reply = hand.rule(502, group=2)
    zero = hand.rule(503, group=3)
    add_literal_group(hand, 0, 0, b"ATTACK", [drop], 1)
    add_literal_group(hand, 1, 1, b"NOTICE", [notice], 8)
    add_literal_group(hand, 2, 2, b"REPLY", [reply], 15)
    add_literal_group(hand, 3, 3, b"ZERO", [zero], 21)
    hand.port(6, WEB, 5)
    hand.port(17, WEB, 6)
    hand.select(5, 0, [0, 1])
    hand.select(5, 1, [2])
    hand.select(6, 0, [1])
    hand.select(0, 0, [3])
    return hand


def test_verdicts_and_release(tmp_path, literals):
    traffic = TrafficFile()
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    passed = traffic.frame(0, web.frame(0, b"hello NOTICE"))
    dropped = traffic.frame(0, web.frame(0, b"an ATTACK here"))
    blocked = traffic.frame(0, web.frame(0, b"NOTICE again"))
    reverse = traffic.frame(1, web.frame(1, b"REPLY"))
    arp = traffic.frame(0, pad(ethernet(bytes(28), 0x0806)))
    bad = traffic.frame(0, Connection("10.1.0.2", SERVER, 40001, WEB).frame(0, b"NOTICE"),
                        bad_fcs=True)
    other = traffic.frame(2, Connection("10.1.0.3", SERVER, 40002, WEB).frame(0, b"NOTICE"))
    result = run(tmp_path, literals, traffic)

    assert result.verdict(0, passed) == "pass" and result.alerted(0, passed) == {1}
    assert result.verdict(0, dropped) == "drop" and result.alerted(0, dropped) == {0}
    assert result.verdict(0, blocked) == "blocked" and result.alerted(0, blocked) == set()
    assert result.verdict(1, reverse) == "pass" and result.alerted(1, reverse) == {2}
    assert result.verdict(0, arp) == "uninspected"
    assert result.verdict(0, bad) == "cut" and result.alerted(0, bad) == set()
    assert result.verdict(2, other) == "pass" and result.alerted(2, other) == {1}

    released = [(port, frame) for port, frame, _ in result.egress]
    assert released == [(0, reverse), (1, passed), (1, arp), (3, other)]
    counters = result.counters
    assert counters["port0.rx_frames"] == 5 and counters["port0.rx_errors"] == 1
    assert counters["port0.drops"] == 1 and counters["port0.blocked"] == 1
    assert counters["port0.uninspected"] == 1 and counters["port0.alerts"] == 2
    assert counters["port1.tx_frames"] == 2 and counters["port0.tx_frames"] == 1
    assert counters["port3.tx_frames"] == 1 and counters["port2.alerts"] == 1


def test_released_frame_is_the_received_frame(tmp_path, literals):
    traffic = TrafficFile()
    data = Connection("10.1.0.1", SERVER, 40000, WEB).frame(0, b"x" * 100)
    number = traffic.frame(2, data)
    result = run(tmp_path, literals, traffic)
    assert result.egress == [(3, number, data.hex())]


def test_sensor_image_passes_and_releases_nothing(tmp_path, literals):
    traffic = TrafficFile()
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    first = traffic.frame(0, web.frame(0, b"an ATTACK here"))
    again = traffic.frame(0, web.frame(0, b"ATTACK NOTICE"))
    result = run(tmp_path, literals, traffic, mode="sensor")
    assert result.verdict(0, first) == "pass" and result.alerted(0, first) == {0}
    assert result.verdict(0, again) == "pass" and result.alerted(0, again) == {0, 1}
    assert result.egress == []
    assert result.counter("port0.drops") == 0 and result.counter("port0.blocked") == 0
    # Specification 7.3: the sensor captures every alerted frame that is walked
    assert [(port, frame) for port, frame, _ in result.captures] == [(0, first), (0, again)]


def test_sensor_image_captures_only_alerted_frames(tmp_path, literals):
    traffic = TrafficFile()
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    quiet = traffic.frame(0, web.frame(0, b"nothing here"))
    loud = traffic.frame(0, web.frame(0, b"an ATTACK here"))
    result = run(tmp_path, literals, traffic, mode="sensor")
    assert not result.alerted(0, quiet) and result.alerted(0, loud)
    assert [(port, frame) for port, frame, _ in result.captures] == [(0, loud)]


def test_inline_bit_clear_stops_release_of_its_segment(tmp_path, literals):
    traffic = TrafficFile()
    traffic.write(0x0100, 0x22)
    traffic.time += 1000
    a = traffic.frame(0, Connection("10.1.0.1", SERVER, 40000, WEB).frame(0, b"NOTICE"))
    b = traffic.frame(2, Connection("10.1.0.2", SERVER, 40001, WEB).frame(0, b"NOTICE"))
    result = run(tmp_path, literals, traffic)
    assert result.alerted(0, a) == {1} and result.alerted(2, b) == {1}
    assert [(port, frame) for port, frame, _ in result.egress] == [(3, b)]


def test_blocked_direction_until_fin(tmp_path, literals):
    traffic = TrafficFile()
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    attack = web.frame(0, b"..ATT", advance=False)
    traffic.frame(0, web.frame(0, b"..ATT"))
    ack = web.frame(0, b"ACK..", advance=False)
    drop = traffic.frame(0, ack)
    retransmit = [traffic.frame(0, ack), traffic.frame(0, attack), traffic.frame(0, ack)]
    benign = traffic.frame(0, web.frame(0, b"NOTICE"))
    reverse = traffic.frame(1, web.frame(1, b"REPLY"))
    stranger = traffic.frame(0, Connection("10.1.0.9", SERVER, 40009, WEB).frame(0, b"NOTICE"))
    fin = traffic.frame(1, web.frame(1, b"", flags=TCP_ACK | TCP_FIN))
    after = traffic.frame(0, web.frame(0, b"NOTICE"))
    again = traffic.frame(0, web.frame(0, b"ATTACK"))
    result = run(tmp_path, literals, traffic)

    assert result.verdict(0, drop) == "drop" and result.alerted(0, drop) == {0}
    for frame in retransmit + [benign]:
        assert result.verdict(0, frame) == "blocked"
        assert result.alerted(0, frame) == set()
    assert result.verdict(1, reverse) == "pass" and result.alerted(1, reverse) == {2}
    assert result.verdict(0, stranger) == "pass" and result.alerted(0, stranger) == {1}
    assert result.verdict(1, fin) == "pass"
    assert result.verdict(0, after) == "pass" and result.alerted(0, after) == {1}
    assert result.verdict(0, again) == "drop"
    assert result.counter("port0.blocked") == 4 and result.counter("port0.drops") == 2
    released = {frame for port, frame, _ in result.egress if port == 1}
    assert not released & set([drop, benign, again] + retransmit)


@pytest.mark.parametrize("flags", [TCP_ACK | TCP_FIN, TCP_ACK | TCP_RST])
def test_fin_or_rst_on_the_blocked_direction_frees_it(tmp_path, literals, flags):
    traffic = TrafficFile()
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    drop = traffic.frame(0, web.frame(0, b"ATTACK"))
    closing = traffic.frame(0, web.frame(0, b"NOTICE", flags=flags | TCP_PSH))
    after = traffic.frame(0, web.frame(0, b"NOTICE"))
    result = run(tmp_path, literals, traffic)
    assert result.verdict(0, drop) == "drop"
    assert result.verdict(0, closing) == "blocked" and result.alerted(0, closing) == set()
    assert result.verdict(0, after) == "pass" and result.alerted(0, after) == {1}


def test_rx_error_frames_change_no_state(tmp_path, literals):
    traffic = TrafficFile()
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    traffic.frame(0, web.frame(0, b"...NOT"))
    bad = traffic.frame(0, web.frame(0, b"xxxxxx", advance=False), bad_fcs=True)
    runt = traffic.frame(0, web.frame(0, b"NOTICE", advance=False)[:58])
    good = traffic.frame(0, web.frame(0, b"ICE..."))
    bad_drop = traffic.frame(0, web.frame(0, b"ATTACK", advance=False), bad_fcs=True)
    after = traffic.frame(0, web.frame(0, b"..NOTICE"))
    result = run(tmp_path, literals, traffic)
    assert result.verdict(0, bad) == "cut" and result.verdict(0, runt) == "cut"
    assert result.alerted(0, good) == {1}
    assert result.verdict(0, bad_drop) == "cut" and result.alerted(0, bad_drop) == set()
    assert result.verdict(0, after) == "pass" and result.alerted(0, after) == {1}
    assert result.counter("port0.rx_errors") == 3 and result.counter("port0.rx_frames") == 6
    assert result.counter("port0.alerts") == 2
    assert not {frame for _, frame, _ in result.egress} & {bad, runt, bad_drop}


def sized_frame(total, literal):
    """A TCP frame of `total` bytes before the FCS that ends with the literal."""
    empty = tcp4("10.1.0.1", SERVER, 40000, WEB, b"")
    payload = b"." * (total - len(empty) - len(literal)) + literal
    return tcp4("10.1.0.1", SERVER, 40000, WEB, payload)


def test_frame_size_limits(tmp_path, literals):
    traffic = TrafficFile()
    frames = {}
    for total in (59, 60, 1518, 1519):
        data = sized_frame(total, b"NOTICE") if total > 60 else \
            tcp4("10.1.0.1", SERVER, 40000, WEB, b"NOTICE")[:total]
        frames[total] = traffic.frame(0, data)
    result = run(tmp_path, literals, traffic)
    assert result.verdict(0, frames[59]) == "cut"
    assert result.verdict(0, frames[60]) != "cut"
    assert result.verdict(0, frames[1518]) == "pass"
    assert result.alerted(0, frames[1518]) == {1}
    assert result.verdict(0, frames[1519]) == "cut"


def test_raw_frames_with_good_and_bad_fcs(tmp_path, literals):
    traffic = TrafficFile()
    data = Connection("10.1.0.1", SERVER, 40000, WEB).frame(0, b"NOTICE")
    fcs = zlib.crc32(data).to_bytes(4, "little")
    good = traffic.raw(0, data + fcs)
    bad = traffic.raw(0, data + bytes([fcs[0] ^ 1]) + fcs[1:])
    result = run(tmp_path, literals, traffic)
    assert result.verdict(0, good) == "pass" and result.alerted(0, good) == {1}
    assert result.verdict(0, bad) == "cut" and result.alerted(0, bad) == set()


def uninspected_frames():
    client, server = "10.1.0.1", SERVER
    payload = b"..NOTICE.."
    segment = tcp_segment(client, server, 40000, WEB, payload)
    hop_by_hop = bytes([6, 0]) + bytes(6) + segment
    return {
        "arp": ethernet(bytes(8) + payload + bytes(10), 0x0806),
        "lldp": ethernet(payload + bytes(40), 0x88CC),
        "ieee802.3": bytes.fromhex("020000000002020000000001") + (50).to_bytes(2, "big")
        + payload + bytes(40),
        "icmp": ethernet(ipv4(client, server, 1, bytes(8) + payload), 0x0800),
        "fragment_mf": ethernet(ipv4(client, server, 6, segment, flags_fragment=0x2000), 0x0800),
        "fragment_offset": ethernet(ipv4(client, server, 6, segment, flags_fragment=0x0010),
                                    0x0800),
        "ipv6_hop_by_hop": ethernet(ipv6("2001:db8::1", "2001:db8::2", 0, hop_by_hop), 0x86DD),
        "three_tags": tcp4(client, server, 40000, WEB, payload,
                           vlans=((0x88A8, 1), (0x8100, 2), (0x8100, 3))),
        "data_offset_4": tcp4(client, server, 40000, WEB, payload, offset_words=4),
        "no_group": tcp4(client, server, 1006, 40000, payload),
        "tag_9100": tcp4(client, server, 40000, WEB, payload, vlans=((0x9100, 1),)),
        "ip_header_cut": ethernet(bytes([0x4F]) + ipv4(client, server, 6, b"")[1:20]
                                  + bytes(30), 0x0800),
    }


def inspected_frames():
    client, server = "10.1.0.1", SERVER
    payload = b"..NOTICE.."
    options = bytes([1, 1, 1, 0])
    return {
        "one_tag": tcp4(client, server, 40000, WEB, payload, vlans=((0x8100, 5),)),
        "two_tags": tcp4(client, server, 40000, WEB, payload,
                         vlans=((0x88A8, 1), (0x8100, 2))),
        "ip_options": ethernet(ipv4(client, server, 6,
                                    tcp_segment(client, server, 40000, WEB, payload),
                                    options=options), 0x0800),
        "ipv6_tcp": ethernet(ipv6("2001:db8::1", "2001:db8::2", 6,
                                  tcp_segment("2001:db8::1", "2001:db8::2", 40000, WEB, payload)),
                             0x86DD),
        "udp": udp4(client, server, 40000, WEB, payload),
        "ipv6_udp": ethernet(ipv6("2001:db8::1", "2001:db8::2", 17,
                                  udp_datagram("2001:db8::1", "2001:db8::2", 40000, WEB,
                                               payload)), 0x86DD),
        "tcp_options": tcp4(client, server, 40000, WEB, payload, offset_words=6),
        "bad_ip_checksum": ethernet(ipv4_bad_checksum(
            ipv4(client, server, 6, tcp_segment(client, server, 40000, WEB, payload))), 0x0800),
        "ip_length_beyond_frame": ethernet(ipv4(client, server, 6,
                                                tcp_segment(client, server, 40000, WEB, payload),
                                                total=400), 0x0800),
    }


def ipv4_bad_checksum(packet):
    return packet[:10] + bytes([packet[10] ^ 0xFF]) + packet[11:]


def test_uninspected_frames_are_counted_and_released(tmp_path, literals):
    traffic = TrafficFile()
    numbers = {}
    for name, data in uninspected_frames().items():
        numbers[name] = traffic.frame(0, pad(data))
    result = run(tmp_path, literals, traffic)
    verdicts = {name: result.verdict(0, number) for name, number in numbers.items()}
    assert verdicts == {name: "uninspected" for name in numbers}
    assert result.alerts == []
    assert result.counter("port0.uninspected") == len(numbers)
    assert [frame for port, frame, _ in result.egress if port == 1] == sorted(numbers.values())


def test_inspected_encapsulations(tmp_path, literals):
    traffic = TrafficFile()
    numbers = {}
    for name, data in inspected_frames().items():
        numbers[name] = traffic.frame(0, pad(data))
    result = run(tmp_path, literals, traffic)
    alerts = {name: result.alerted(0, number) for name, number in numbers.items()}
    assert alerts == {name: {1} for name in numbers}
    assert result.counter("port0.uninspected") == 0


def test_payload_excludes_ethernet_padding(tmp_path, literals):
    traffic = TrafficFile()
    short = tcp4("10.1.0.1", SERVER, 40000, WEB, b"NOT")
    padded = traffic.frame(0, short + b"ICE" + bytes(10))
    whole = traffic.frame(0, pad(tcp4("10.1.0.2", SERVER, 40001, WEB, b"NOTICE")))
    result = run(tmp_path, literals, traffic)
    assert result.verdict(0, padded) == "pass" and result.alerted(0, padded) == set()
    assert result.alerted(0, whole) == {1}


def test_class_zero_direction_and_dst_port_first(tmp_path, literals):
    traffic = TrafficFile()
    high_to_low = traffic.frame(0, pad(tcp4("10.1.0.1", SERVER, 50000, 3000, b"ZERO")))
    low_to_high = traffic.frame(0, pad(tcp4("10.1.0.1", SERVER, 3000, 50000, b"ZERO")))
    equal_ports = traffic.frame(0, pad(tcp4("10.1.0.9", "10.1.0.1", 3000, 3000, b"ZERO")))
    equal_low = traffic.frame(0, pad(tcp4("10.1.0.1", "10.1.0.9", 3000, 3000, b"ZERO")))
    # both ports are class ports of TCP and UDP: dst decides, direction 0
    udp_class = traffic.frame(0, pad(udp4("10.1.0.1", SERVER, WEB, WEB, b"NOTICE")))
    from_class = traffic.frame(0, pad(tcp4(SERVER, "10.1.0.1", WEB, 40000, b"REPLY")))
    result = run(tmp_path, literals, traffic)
    assert result.alerted(0, high_to_low) == {3}
    assert result.verdict(0, low_to_high) == "uninspected"
    assert result.alerted(0, equal_ports) == {3}
    assert result.verdict(0, equal_low) == "uninspected"
    assert result.alerted(0, udp_class) == {1}
    assert result.alerted(0, from_class) == {2}


# ---------------------------------------------------------------------------
# Flow-table replacement
# ---------------------------------------------------------------------------

def same_set_clients(count, server=SERVER, port=WEB, client="10.1.0.1"):
    target = flow_set(client, 41000, server, port)
    found = []
    candidate = 41000
    while len(found) < count:
        if flow_set(client, candidate, server, port) == target:
            found.append(candidate)
        candidate += 1
    return [Connection(client, server, number, port) for number in found]


def fill_set(traffic, connections, first_payload=b"..NOT"):
    first, *others = connections
    traffic.frame(0, first.frame(0, first_payload))
    for connection in others:
        traffic.frame(0, connection.frame(0, b"hello"))


def test_set_miss_evicts_the_least_recently_used_way(tmp_path, literals):
    c1, c2, c3, c4, c5 = same_set_clients(5)
    traffic = TrafficFile()
    fill_set(traffic, [c1, c2, c3, c4])
    traffic.frame(0, c5.frame(0, b"hello"))
    completion = traffic.frame(0, c1.frame(0, b"ICE"))
    result = run(tmp_path, literals, traffic)
    assert result.alerted(0, completion) == set()
    assert result.counter("global.evictions") == 2


def test_set_hit_refreshes_a_way(tmp_path, literals):
    c1, c2, c3, c4, c5 = same_set_clients(5)
    traffic = TrafficFile()
    fill_set(traffic, [c1, c2, c3, c4])
    traffic.frame(1, c1.frame(1, b"x"))
    traffic.frame(0, c5.frame(0, b"hello"))
    completion = traffic.frame(0, c1.frame(0, b"ICE"))
    lost = traffic.frame(0, c2.frame(0, b"hello"))
    result = run(tmp_path, literals, traffic)
    assert result.alerted(0, completion) == {1}
    assert result.verdict(0, lost) == "pass"
    assert result.counter("global.evictions") == 2


def test_four_ways_hold_without_eviction(tmp_path, literals):
    c1, c2, c3, c4 = same_set_clients(4)
    traffic = TrafficFile()
    fill_set(traffic, [c1, c2, c3, c4])
    completion = traffic.frame(0, c1.frame(0, b"ICE"))
    result = run(tmp_path, literals, traffic)
    assert result.alerted(0, completion) == {1}
    assert result.counter("global.evictions") == 0


def test_bad_frame_in_a_full_set_evicts_nothing(tmp_path, literals):
    c1, c2, c3, c4, c5 = same_set_clients(5)
    traffic = TrafficFile()
    fill_set(traffic, [c1, c2, c3, c4])
    traffic.frame(0, c5.frame(0, b"hello"), bad_fcs=True)
    completion = traffic.frame(0, c1.frame(0, b"ICE"))
    result = run(tmp_path, literals, traffic)
    assert result.alerted(0, completion) == {1}
    assert result.counter("global.evictions") == 0


def test_bad_frame_of_a_cached_connection_does_not_refresh_its_way(tmp_path, literals):
    c1, c2, c3, c4, c5 = same_set_clients(5)
    traffic = TrafficFile()
    fill_set(traffic, [c1, c2, c3, c4])
    traffic.frame(0, c1.frame(0, b"xx", advance=False), bad_fcs=True)
    traffic.frame(0, c5.frame(0, b"hello"))
    completion = traffic.frame(0, c1.frame(0, b"ICE"))
    result = run(tmp_path, literals, traffic)
    assert result.alerted(0, completion) == set()


def test_frame_without_a_group_still_takes_a_way(tmp_path, literals):
    c1, c2, c3, c4 = same_set_clients(4)
    target = flow_set(*c1.ends[0], *c1.ends[1])
    port = 50000
    while flow_set("10.1.0.7", 2000, SERVER, port) != target:
        port += 1
    traffic = TrafficFile()
    fill_set(traffic, [c1, c2, c3, c4])
    # class 0, direction 1 (source port below destination port) selects no group
    stranger = traffic.frame(0, pad(tcp4("10.1.0.7", SERVER, 2000, port, b"hello")))
    completion = traffic.frame(0, c1.frame(0, b"ICE"))
    result = run(tmp_path, literals, traffic)
    assert result.verdict(0, stranger) == "uninspected"
    assert result.alerted(0, completion) == set()
    assert result.counter("global.evictions") >= 1


def test_job_in_flight_keeps_its_copy_of_an_evicted_entry(tmp_path, literals):
    c1, c2, c3, c4, c5 = same_set_clients(5)
    traffic = TrafficFile(gap=1000)
    start = 100_000
    # the long frame of c1 is dispatched first and walked last
    long_frame = traffic.frame(0, c1.frame(0, b"." * 1400 + b"NOT"), at=start)
    traffic.frame(1, c2.frame(0, b"hello"), at=start + 1000)
    traffic.frame(2, c3.frame(0, b"hello"), at=start + 2000)
    traffic.frame(3, c4.frame(0, b"hello"), at=start + 3000)
    traffic.frame(1, c5.frame(0, b"hello"), at=start + 5000)
    traffic.time = start + 60_000
    other = traffic.frame(1, c5.frame(0, b"ICE"))
    own = traffic.frame(1, c1.frame(0, b"ICE"))
    result = run(tmp_path, literals, traffic)
    assert result.verdict(0, long_frame) == "pass"
    assert result.alerted(1, other) == set()
    assert result.alerted(1, own) == set()
    assert result.counter("global.evictions") >= 1


def test_fin_frees_a_way_for_the_next_connection(tmp_path, literals):
    c1, c2, c3, c4, c5 = same_set_clients(5)
    traffic = TrafficFile()
    fill_set(traffic, [c1, c2, c3, c4])
    traffic.frame(0, c3.frame(0, b"", flags=TCP_ACK | TCP_FIN))
    traffic.frame(0, c5.frame(0, b"hello"))
    completion = traffic.frame(0, c1.frame(0, b"ICE"))
    result = run(tmp_path, literals, traffic)
    assert result.alerted(0, completion) == {1}
    assert result.counter("global.evictions") == 0


def test_fin_frame_is_walked_before_its_entry_is_freed(tmp_path, literals):
    traffic = TrafficFile()
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    traffic.frame(0, web.frame(0, b"..NOT"))
    closing = traffic.frame(0, web.frame(0, b"ICE", flags=TCP_ACK | TCP_FIN | TCP_PSH))
    reopened = traffic.frame(0, web.frame(0, b"ICE"))
    result = run(tmp_path, literals, traffic)
    assert result.alerted(0, closing) == {1}
    assert result.alerted(0, reopened) == set()


# ---------------------------------------------------------------------------
# Result file format
# ---------------------------------------------------------------------------

LINE_FORMS = {
    "A": re.compile(r"^A [0-3] \d+ \d+$"),
    "V": re.compile(r"^V [0-3] \d+ (pass|drop|blocked|uninspected|cut)$"),
    "E": re.compile(r"^E [0-3] \d+ ([0-9a-f]{2})+$"),
    "C": re.compile(r"^C [a-z0-9_.]+ \d+$"),
}


def test_result_file_format(tmp_path, literals):
    traffic = TrafficFile()
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    for index in range(12):
        traffic.frame(index % 4, web.frame(index % 2, b"NOTICE REPLY ATTACK"[:6 + index]))
    traffic.frame(1, pad(ethernet(bytes(30), 0x0806)))
    traffic.frame(3, web.frame(0, b"NOTICE"), bad_fcs=True)
    result = run(tmp_path, literals, traffic)

    lines = result.lines
    assert lines[0] == "# dyer-ips result 1"
    kinds = []
    for line in lines[1:]:
        if line.startswith("#"):
            assert not kinds, "comment after the first result line"
            continue
        kind = line[0]
        assert kind in LINE_FORMS and LINE_FORMS[kind].match(line), line
        kinds.append(kind)
    assert kinds == sorted(kinds, key="AVEC".index)

    def keys(kind):
        return [tuple(int(field) for field in line.split()[1:4 if kind == "A" else 3])
                for line in lines if line.startswith(kind + " ")]
    assert keys("A") == sorted(keys("A")) and len(set(keys("A"))) == len(keys("A"))
    assert keys("V") == sorted(keys("V"))
    assert keys("V") == [(port, frame) for port in range(4)
                         for frame in range(traffic.counts[port])]
    names = [line.split()[1] for line in lines if line.startswith("C ")]
    assert names == sorted(names)
    expected = {f"port{port}.{name}" for port in range(4) for name in PORT_COUNTERS}
    expected |= {"global.evictions", "global.swaps", "global.table_writes"}
    assert set(names) == expected
    for port in range(4):
        assert result.counter(f"port{port}.rx_frames") == traffic.counts[port]
        assert result.counter(f"port{port}.alerts") == len([a for a in result.alerts
                                                            if a[0] == port])
        assert result.counter(f"port{port}.tx_frames") == len([e for e in result.egress
                                                               if e[0] == port])
    assert result.counter("global.swaps") == 1

    # release order per egress port follows arrival order of the receiving port
    for port in range(4):
        frames = [frame for egress, frame, _ in result.egress if egress == port]
        assert frames == sorted(frames)


# ---------------------------------------------------------------------------
# Time order, clock stops, transmit resets and hints
# ---------------------------------------------------------------------------

def test_block_mark_reaches_frames_whose_first_byte_follows_the_last_byte(tmp_path, literals):
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    drop_frame = web.frame(0, b"ATTACK" + b"." * 1000)
    length_ns = 8 * len(drop_frame)
    traffic = TrafficFile()
    start = 100_000
    drop = traffic.frame(0, drop_frame, at=start)
    # first byte while the drop frame still arrives, then well after its FCS
    early = traffic.frame(2, web.frame(0, b"NOTICE"), at=start + length_ns // 2)
    late = traffic.frame(3, web.frame(0, b"NOTICE"), at=start + length_ns + 400)
    result = run(tmp_path, literals, traffic)
    assert result.verdict(0, drop) == "drop"
    assert result.verdict(2, early) == "pass" and result.alerted(2, early) == {1}
    assert result.verdict(3, late) == "blocked" and result.alerted(3, late) == set()


def test_receive_clock_stop_cuts_the_overlapping_frame(tmp_path, literals):
    traffic = TrafficFile()
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    traffic.frame(0, web.frame(0, b"...NOT"))
    start = traffic.time
    cut = traffic.frame(0, web.frame(0, b"ICE" + b"." * 200, advance=False), at=start)
    traffic.lines.append((start + 800, f"S {start + 800} 0 2000"))
    traffic.time = start + 40_000
    good = traffic.frame(0, web.frame(0, b"ICE"))
    result = run(tmp_path, literals, traffic)
    assert result.verdict(0, cut) == "cut" and result.alerted(0, cut) == set()
    assert result.alerted(0, good) == {1}
    assert result.counter("port0.cut") == 1 and result.counter("port0.rx_errors") == 1
    assert cut not in {frame for port, frame, _ in result.egress if port == 1}


def test_transmit_reset_flushes_frames_released_while_it_lasts(tmp_path, literals):
    traffic = TrafficFile()
    first = traffic.frame(0, pad(tcp4("10.1.0.1", SERVER, 40000, WEB, b"one")))
    reset_at = traffic.time
    traffic.lines.append((reset_at, f"X {reset_at} tx1 60000"))
    flushed = traffic.frame(0, pad(tcp4("10.1.0.1", SERVER, 40000, WEB, b"two")),
                            at=reset_at + 1000)
    traffic.time = reset_at + 100_000
    after = traffic.frame(0, pad(tcp4("10.1.0.1", SERVER, 40000, WEB, b"three")))
    result = run(tmp_path, literals, traffic)
    assert [frame for port, frame, _ in result.egress if port == 1] == [first, after]
    assert result.verdict(0, flushed) == "pass"


def run_with_hints(tmp_path, hand, traffic, hints):
    folder = str(tmp_path)
    image = hand.save(os.path.join(folder, "hand.tbl.json"))
    return run_model(folder, image, traffic, hints=hints)


@pytest.mark.parametrize("control, verdict, released", [(0x23, "pass", True),
                                                         (0x27, "drop", False)])
def test_late_hint_applies_the_segment_policy(tmp_path, literals, control, verdict, released):
    traffic = TrafficFile()
    traffic.write(0x0100, control)
    traffic.time += 1000
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    late = traffic.frame(0, web.frame(0, b"ATTACK"))
    following = traffic.frame(0, web.frame(0, b"NOTICE"))
    passing = traffic.frame(0, Connection("10.1.0.2", SERVER, 40001, WEB).frame(0, b"NOTICE"))
    result = run_with_hints(tmp_path, literals, traffic, [f"H 0 {late} late"])
    assert result.alerted(0, late) == {0}
    assert result.verdict(0, late) == verdict
    assert (late in {frame for port, frame, _ in result.egress if port == 1}) == released
    assert result.verdict(0, following) == "blocked"
    assert result.verdict(0, passing) == "pass"
    assert result.counter("port0.late") == 1 and result.counter("port0.drops") == 0


def test_abandoned_hint_clears_the_direction(tmp_path, literals):
    traffic = TrafficFile()
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    traffic.frame(0, web.frame(0, b"..NOT"))
    abandoned = traffic.frame(0, web.frame(0, b"ICE NOTICE"))
    following = traffic.frame(0, web.frame(0, b"ICE"))
    result = run_with_hints(tmp_path, literals, traffic, [f"H 0 {abandoned} 1"])
    assert result.alerted(0, abandoned) == set()
    assert result.alerted(0, following) == set()
    assert result.counter("port0.abandoned") == 1 and result.counter("port0.late") == 1


# ---------------------------------------------------------------------------
# Input errors
# ---------------------------------------------------------------------------

GOOD_FRAME = pad(tcp4("10.1.0.1", SERVER, 40000, WEB, b"NOTICE")).hex()


@pytest.mark.parametrize("lines", [
    ["Z 100 0 00"],
    [f"F 100 0 {GOOD_FRAME}0"],
    [f"F 100 7 {GOOD_FRAME}"],
    ["X 100 dram 1000"],
    ["S 100 0 100000", f"F 1000 0 {GOOD_FRAME}"],
    [f"F 100 0 {GOOD_FRAME} extra"],
    ["T 100 missing.tbl.json"],
])
def test_model_refuses_bad_traffic(tmp_path, literals, lines):
    folder = str(tmp_path)
    image = literals.save(os.path.join(folder, "hand.tbl.json"))
    traffic_path = os.path.join(folder, "traffic.txt")
    with open(traffic_path, "w") as handle:
        handle.write("# dyer-ips traffic 1\n" + "\n".join(lines) + "\n")
    process = run_tool(["dyer.model", "--image", image, "--traffic", traffic_path, "-o",
                        os.path.join(folder, "result.txt")])
    assert process.returncode == 2, process.stderr
    assert process.stderr.strip()


def test_model_refuses_a_missing_image(tmp_path):
    folder = str(tmp_path)
    traffic_path = os.path.join(folder, "traffic.txt")
    with open(traffic_path, "w") as handle:
        handle.write(f"# dyer-ips traffic 1\nF 100 0 {GOOD_FRAME}\n")
    process = run_tool(["dyer.model", "--image", os.path.join(folder, "none.tbl.json"),
                        "--traffic", traffic_path, "-o", os.path.join(folder, "result.txt")])
    assert process.returncode == 2


def test_class_map_with_an_event_class_is_an_image_error(tmp_path):
    hand = HandImage()
    rule = hand.rule(1, group=0)
    hand.group(0, 0, {32: ({}, [("report", rule)])}, {ord("A"): 3}, root={6: 32}, idle=7000)
    hand.port(6, WEB, 1)
    hand.select(1, 0, [0])
    folder = str(tmp_path)
    image = hand.save(os.path.join(folder, "hand.tbl.json"))
    traffic_path = os.path.join(folder, "traffic.txt")
    with open(traffic_path, "w") as handle:
        handle.write(f"# dyer-ips traffic 1\nF 100 0 {GOOD_FRAME[:-4]}4141\n")
    process = run_tool(["dyer.model", "--image", image, "--traffic", traffic_path, "-o",
                        os.path.join(folder, "result.txt")])
    assert process.returncode == 2, process.stdout + process.stderr


# ---------------------------------------------------------------------------
# Model against the job steps on a compiled image
# ---------------------------------------------------------------------------

def tiny_payload(chooser, port):
    """Hits and near misses for the committed tiny rule set, by destination class."""
    def noise(limit):
        return bytes(chooser.randrange(256) for _ in range(chooser.randint(0, limit)))
    if port == 80:
        pieces = [b"/cgi-bin/sh", b"/cgi-bin/", b"user=admin", b"&pw=", b"X-Len: 9",
                  b"X-Len: 8", b"X-Len: ", b"....", b"sh"]
        return b"".join(chooser.choice(pieces) for _ in range(chooser.randint(0, 4)))
    if port == 502:
        return (b"\x00\x01" + chooser.choice([b"\x00\x00", b"\x00\x01"]) + b"\x00\x06\x01"
                + chooser.choice([b"\x10", b"\x08", b"\x03"])
                + chooser.choice([b"\x00\x04\x01", b"\x00\x65", b"\x00\x64", b"\x01\x00\x00"])
                + noise(4))
    if port == 23:
        return (noise(3) + b"su root" + b"." * chooser.randint(0, 60)
                + chooser.choice([b"passwd", b"passw", b""]) + noise(3))
    if port == 47808:
        return (chooser.choice([b"\x81\x0b", b"\x81\x0a"]) + noise(2)[:2].ljust(2, b".")
                + chooser.choice([b"\x10\x08", b"\x10\x09"]) + noise(6))
    return b"\x05\x64" + noise(8)[:8].ljust(8, b"\x00") + chooser.choice([b"\x80", b"\x7f"]) \
        + noise(4)


def tiny_traffic(seed):
    import random
    chooser = random.Random(seed)
    connections = [(Connection("10.5.0.1", SERVER, 40000 + k, port), direction, proto)
                   for k, (port, direction, proto) in enumerate(
                       [(80, 0, 6), (80, 0, 6), (80, 1, 6), (502, 0, 6), (502, 0, 6),
                        (23, 0, 6), (23, 0, 6), (47808, 0, 17), (20000, 1, 6), (20000, 0, 6)])]
    frames = []
    for _ in range(80):
        connection, direction, proto = chooser.choice(connections)
        payload = tiny_payload(chooser, connection.ends[1][1])
        frames.append((connection, direction, proto, payload))
    return frames


def expected_alerts(image, frames):
    memories = memories_of(image)
    actions = {rule["index"]: rule["action"] for rule in image["rules"]}
    saved, blocked, result = {}, set(), []
    for connection, direction, proto, payload in frames:
        key = (connection.ends[0][1], direction)
        port = connection.ends[1][1]
        if key in blocked:
            result.append((set(), "blocked"))
            continue
        cls = class_of(image, proto, port)
        groups = [entry["groups"] for entry in image["classes"]
                  if entry["class"] == cls and entry["direction"] == direction]
        alerts, verdict = set(), "pass"
        if not groups:
            verdict = "uninspected"
        for group in groups[0] if groups else []:
            job = Job(GroupTables(memories, descriptor(image, group)), payload,
                      saved.get((key, group))).run()
            saved[(key, group)] = job.saved()
            distinct = []
            for rule, _ in job.reports:
                if rule not in distinct:
                    distinct.append(rule)
            alerts |= set(distinct[:8])
            if any(actions[rule] == "drop" for rule in distinct):
                verdict = "drop"
        if verdict == "drop":
            blocked.add(key)
        result.append((alerts, verdict))
    return result


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_model_follows_the_job_steps_on_the_tiny_rule_set(tmp_path, seed):
    folder = str(tmp_path)
    compiled = compile_ok(folder, os.path.join(SPEC_CASES, "..", "rules", "tiny.rules"), "tiny")
    frames = tiny_traffic(seed)
    traffic = TrafficFile()
    numbers = []
    for connection, direction, proto, payload in frames:
        (src, sport), (dst, dport) = connection.ends[direction], connection.ends[1 - direction]
        if proto == 17:
            data = pad(udp4(src, dst, sport, dport, payload))
        else:
            data = connection.frame(direction, payload)
        numbers.append(traffic.frame(0, data))
    result = run_model(folder, compiled.output, traffic)
    expected = expected_alerts(compiled.image, frames)
    observed = [(result.alerted(0, number), result.verdict(0, number)) for number in numbers]
    assert observed == expected
    assert sum(1 for alerts, _ in expected if alerts) >= 10
    assert len(set().union(*(alerts for alerts, _ in expected))) >= 6
    assert {"drop", "blocked", "uninspected"} <= {verdict for _, verdict in expected}

    process = run_tool(["dyer.model", "--image", compiled.output, "--traffic",
                        os.path.join(folder, "traffic.txt"), "-o",
                        os.path.join(folder, "skip.txt"), "--check-skip"])
    assert process.returncode == 0, process.stderr
