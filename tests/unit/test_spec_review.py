# ---------------------------------------------------------------------------
# test_spec_review.py : design-review cases through compiler and model
# ---------------------------------------------------------------------------

import os
import struct
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))

from test_spec_support import (SPEC_CASES, TCP_ACK, TCP_SYN, Connection, GroupTables, Memories,
                               TrafficFile, bucket, class_of, compile_ok, descriptor, run_model,
                               run_tool)

SERVER = "10.30.0.1"
CLIENT = "10.31.0.1"


@pytest.fixture(scope="module")
def review(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("review"))
    result = compile_ok(folder, os.path.join(SPEC_CASES, "review.rules"), "review")
    return result.output, result.image


def index_of(image, sid):
    return [rule["index"] for rule in image["rules"] if rule["sid"] == sid][0]


def modbus(transaction, function, body):
    """Modbus/TCP request: MBAP header (7 bytes), function code, body."""
    return struct.pack("!HHHB", transaction, 0, len(body) + 2, 1) + bytes([function]) + body


def handshake(traffic, connection):
    traffic.frame(0, connection.frame(0, b"", flags=TCP_SYN))
    traffic.frame(1, connection.frame(1, b"", flags=TCP_SYN | TCP_ACK))
    traffic.frame(0, connection.frame(0, b"", flags=TCP_ACK))


# ---------------------------------------------------------------------------
# R2: offset and depth count from each segment's payload
# ---------------------------------------------------------------------------

def test_r2_positional_rule_in_the_second_request(tmp_path, review):
    image_path, image = review
    rule = index_of(image, 9002)
    traffic = TrafficFile()
    connection = Connection(CLIENT, SERVER, 40000, 502)
    handshake(traffic, connection)
    read = modbus(1, 3, b"\x00\x10\x00\x01")
    write = modbus(2, 6, b"\x00\x10\x07\xd0")
    first = traffic.frame(0, connection.frame(0, read))
    traffic.frame(1, connection.frame(1, modbus(1, 3, b"\x02\x00\x00")))
    later = []
    for transaction in range(3, 40):
        later.append(traffic.frame(0, connection.frame(0, modbus(transaction, 3,
                                                                 b"\x00\x10\x00\x01"))))
        traffic.frame(1, connection.frame(1, modbus(transaction, 3, b"\x02\x00\x00")))
    second = traffic.frame(0, connection.frame(0, write))
    # two requests in one segment: the write sits at offset 19 of the segment
    both = traffic.frame(0, connection.frame(0, read + write))
    leading = traffic.frame(0, connection.frame(0, write + read))
    result = run_model(str(tmp_path), image_path, traffic)

    assert result.alerted(0, first) == set()
    assert all(result.alerted(0, frame) == set() for frame in later)
    assert result.alerted(0, second) == {rule}
    assert result.alerted(0, both) == set()
    assert result.alerted(0, leading) == {rule}
    assert result.verdict(0, second) == "pass"


# ---------------------------------------------------------------------------
# R5: counters are saved per connection
# ---------------------------------------------------------------------------

def same_bucket_clients(count, port):
    target = bucket(CLIENT, 42000, SERVER, port)
    found = []
    candidate = 42000
    while len(found) < count:
        if bucket(CLIENT, candidate, SERVER, port) == target:
            found.append(candidate)
        candidate += 1
    return [Connection(CLIENT, SERVER, number, port) for number in found]


@pytest.mark.parametrize("gap, between, expected", [
    # admin ends 395 bytes after AUTH, while another connection's counter has expired
    (290, [b"AUTH" + b"." * 500], True),
    # admin ends 401 bytes after AUTH, while another connection has just loaded its counter
    (296, [b"." * 200 + b"AUTH"], False),
    (290, [b"AUTH" + b"." * 100, b"." * 50 + b"AUTH" + b"." * 30], True),
    (296, [b"." * 300 + b"AUTH", b"." * 10 + b"AUTH"], False),
])
def test_r5_within_gap_with_another_connection_between(tmp_path, review, gap, between, expected):
    image_path, image = review
    rule = index_of(image, 9005)
    x, *others = same_bucket_clients(1 + len(between), 21)
    assert len({bucket(CLIENT, c.ends[0][1], SERVER, 21) for c in [x] + others}) == 1
    traffic = TrafficFile()
    traffic.frame(0, x.frame(0, b"." * 96 + b"AUTH"))
    # X's AUTH ends at stream byte 99, the next segment starts at stream byte 100
    traffic.frame(0, x.frame(0, b"." * 100))
    for other, payload in zip(others, between):
        traffic.frame(0, other.frame(0, payload))
    completion = traffic.frame(0, x.frame(0, b"." * gap + b"admin"))
    followers = [traffic.frame(0, other.frame(0, b"admin")) for other in others]
    result = run_model(str(tmp_path), image_path, traffic)

    # admin's last byte sits at stream byte 200 + gap + 4, so the gap from AUTH is 105 + gap
    assert (rule in result.alerted(0, completion)) == expected
    for other, payload, frame in zip(others, between, followers):
        tail = len(payload) - payload.rfind(b"AUTH") - 4
        assert (rule in result.alerted(0, frame)) == (tail + 5 <= 400)


# ---------------------------------------------------------------------------
# R8: table swap that renumbers classes, jobs of the old epoch in flight
# ---------------------------------------------------------------------------

@pytest.fixture(scope="module")
def swap_images(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("swap"))
    old = compile_ok(folder, os.path.join(SPEC_CASES, "swap_old.rules"), "old")
    new = compile_ok(folder, os.path.join(SPEC_CASES, "swap_new.rules"), "new", base=old.output)
    return folder, old, new


def test_r8_update_renumbers_classes(swap_images):
    _, old, new = swap_images
    assert class_of(old.image, 6, 80) != class_of(new.image, 6, 80)
    old_group = descriptor(old.image, index_group(old.image, 802))
    new_group = descriptor(new.image, index_group(new.image, 802))
    assert old_group["slot"] != new_group["slot"]
    both = Memories(old.image, new.image)
    old_tables = GroupTables(both, old_group)
    new_tables = GroupTables(both, new_group)
    # The new version keeps the old numbers for the bytes it still tells apart (Specification
    # 5.7), so the classes move for the bytes of the changed literals.
    moved = [value for value in b"KEEPER OLDWORD NEWTEXT" if old_tables.byte_class(40, value)
             != new_tables.byte_class(40, value)]
    assert moved, "the new version keeps every byte class, so the case shows nothing"


def index_group(image, sid):
    return [rule["group"] for rule in image["rules"] if rule["sid"] == sid][0]


def swap_traffic(folder, new_path, swap_at):
    traffic = TrafficFile()
    connections = [Connection(CLIENT, SERVER, 43000 + k, 80) for k in range(10)]
    modbus_connection = Connection(CLIENT, SERVER, 43100, 502)
    frames = {}
    frames["before_old"] = traffic.frame(0, connections[0].frame(0, b"..OLDWORD.."))
    frames["before_new"] = traffic.frame(0, connections[1].frame(0, b"..NEWTEXT.."))
    frames["partial_old"] = traffic.frame(0, connections[2].frame(0, b"..OLDW"))
    frames["partial_keep"] = traffic.frame(0, connections[3].frame(0, b"..KEEP"))
    frames["partial_modbus"] = traffic.frame(0, modbus_connection.frame(0, b"..MODB"))
    traffic.swap(os.path.relpath(new_path, folder), at=traffic.time)
    traffic.time = swap_at - 5000
    # first byte 4,936 ns before the swap, last byte 7,200 ns after it
    frames["straddle_old"] = traffic.frame(
        0, connections[4].frame(0, b"OLDWORD" + b"." * 1400 + b"NEWTEXT"), at=swap_at - 5000)
    frames["straddle_new"] = traffic.frame(
        2, connections[5].frame(0, b"NEWTEXT" + b"." * 1400 + b"KEEPER"), at=swap_at - 4000)
    # first byte exactly at the swap still uses the old bank, one ns later the new one
    frames["edge_old"] = traffic.frame(1, connections[6].frame(0, b"NEWTEXT OLDWORD"),
                                       at=swap_at - 64)
    frames["edge_new"] = traffic.frame(3, connections[7].frame(0, b"NEWTEXT OLDWORD"),
                                       at=swap_at - 63)
    traffic.time = swap_at + 30000
    frames["after_old"] = traffic.frame(0, connections[0].frame(0, b"..OLDWORD.."))
    frames["after_new"] = traffic.frame(0, connections[1].frame(0, b"..NEWTEXT.."))
    frames["resume_old"] = traffic.frame(0, connections[2].frame(0, b"ORD.."))
    frames["resume_keep"] = traffic.frame(0, connections[3].frame(0, b"ER.."))
    frames["resume_modbus"] = traffic.frame(0, modbus_connection.frame(0, b"USX.."))
    frames["after_keep"] = traffic.frame(0, connections[8].frame(0, b"KEEPER"))
    frames["after_ftp"] = traffic.frame(0, Connection(CLIENT, SERVER, 43200, 21).frame(
        0, b"SITE EXEC"))
    return traffic, frames


def test_r8_old_epoch_frames_match_the_old_tables(tmp_path, swap_images):
    folder, old, new = swap_images
    swap_at = 20_000_000
    traffic, frames = swap_traffic(folder, new.output, swap_at)
    result = run_model(folder, old.output, traffic, name="r8", hints=[f"T 0 {swap_at}"])
    old_index = {rule["sid"]: rule["index"] for rule in old.image["rules"]}
    new_index = {rule["sid"]: rule["index"] for rule in new.image["rules"]}
    by_port = {"straddle_new": 2, "edge_old": 1, "edge_new": 3}

    def alerted(name):
        return result.alerted(by_port.get(name, 0), frames[name])

    assert alerted("before_old") == {old_index[801]}
    assert alerted("before_new") == set()
    assert alerted("straddle_old") == {old_index[801]}
    assert alerted("straddle_new") == {old_index[802]}
    assert alerted("edge_old") == {old_index[801]}
    assert alerted("edge_new") == {new_index[803]}
    assert alerted("after_old") == set()
    assert alerted("after_new") == {new_index[803]}
    assert alerted("after_keep") == {new_index[802]}
    assert alerted("after_ftp") == {new_index[804]}
    # a replaced group resumes from its resume state, an unchanged group keeps its state
    assert alerted("resume_old") == set()
    assert alerted("resume_keep") == set()
    assert alerted("resume_modbus") == {new_index[805]}
    assert result.counter("global.swaps") == 2


def load_writes(folder, image_path):
    """Table writes and other writes of the host load stream (Interface 4 messages)."""
    stream_path = os.path.join(folder, os.path.basename(image_path) + ".load.bin")
    process = run_tool(["dyer.host", "load", image_path, "-o", stream_path])
    assert process.returncode == 0, process.stderr
    with open(stream_path, "rb") as handle:
        data = handle.read()
    table = other = swaps = 0
    position = 0
    while position < len(data):
        kind = data[position]
        address = int.from_bytes(data[position + 1:position + 3], "big")
        if kind == 0x57:
            count, position = 1, position + 7
        elif kind == 0x42:
            count = int.from_bytes(data[position + 3:position + 5], "big")
            position += 5 + 4 * count
        else:
            raise AssertionError(f"message type {kind:#x} in a load stream")
        if address in (0x0118, 0x0124):
            table += count
        else:
            other += count
        swaps += count if address == 0x0160 else 0
    assert swaps == 1
    return table, other


def edge_frames(folder, old_path, new_path, first_bytes):
    traffic = TrafficFile()
    line_time = 100_000
    traffic.swap(os.path.relpath(new_path, folder), at=line_time)
    numbers = []
    for port, first_byte in enumerate(first_bytes):
        connection = Connection(CLIENT, SERVER, 46000 + port, 80)
        numbers.append(traffic.frame(port, connection.frame(0, b"NEWTEXT OLDWORD"),
                                     at=line_time + first_byte - 64))
    return traffic, numbers


def test_r8_swap_takes_effect_near_the_nominal_load_time(tmp_path, swap_images):
    folder, old, new = swap_images
    table, other = load_writes(str(tmp_path), new.output)
    load = int(1000 * table + 116.7 * other)
    traffic, numbers = edge_frames(folder, old.output, new.output, [load - 200, load + 200])
    result = run_model(folder, old.output, traffic, name="nominal_near")
    old_rule = [rule["index"] for rule in old.image["rules"] if rule["sid"] == 801][0]
    new_rule = [rule["index"] for rule in new.image["rules"] if rule["sid"] == 803][0]
    assert result.alerted(0, numbers[0]) == {old_rule}
    assert result.alerted(1, numbers[1]) == {new_rule}


def test_r8_swap_at_the_documented_nominal_time(tmp_path, swap_images):
    folder, old, new = swap_images
    table, other = load_writes(str(tmp_path), new.output)
    load = int(1000 * table + 116.7 * other)
    traffic, numbers = edge_frames(folder, old.output, new.output, [load, load + 1])
    result = run_model(folder, old.output, traffic, name="nominal_edge")
    old_rule = [rule["index"] for rule in old.image["rules"] if rule["sid"] == 801][0]
    new_rule = [rule["index"] for rule in new.image["rules"] if rule["sid"] == 803][0]
    assert result.alerted(0, numbers[0]) == {old_rule}
    assert result.alerted(1, numbers[1]) == {new_rule}


# ---------------------------------------------------------------------------
# S1: the retransmission of a dropped segment is dropped too
# ---------------------------------------------------------------------------

def test_s1_retransmission_of_a_dropped_segment(tmp_path, review):
    image_path, image = review
    rule = index_of(image, 9101)
    traffic = TrafficFile()
    connection = Connection(CLIENT, SERVER, 44000, 23)
    handshake(traffic, connection)
    head = connection.frame(0, b"ATT")
    tail = connection.frame(0, b"ACK")
    first = traffic.frame(0, head)
    dropped = traffic.frame(0, tail)
    retransmissions = [traffic.frame(0, tail), traffic.frame(0, head), traffic.frame(0, tail)]
    reply = traffic.frame(1, connection.frame(1, b"ATTACK"))
    result = run_model(str(tmp_path), image_path, traffic)

    assert result.verdict(0, first) == "pass"
    assert result.verdict(0, dropped) == "drop"
    assert result.alerted(0, dropped) == {rule}
    for frame in retransmissions:
        assert result.verdict(0, frame) == "blocked"
        assert result.alerted(0, frame) == set()
    assert result.verdict(1, reply) == "uninspected"
    assert result.counter("port0.blocked") == 3
    assert result.counter("port0.alerts") == 1
    released = [frame for port, frame, _ in result.egress if port == 1]
    assert dropped not in released and not set(retransmissions) & set(released)


# ---------------------------------------------------------------------------
# S5: byte_test on the last payload bytes
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("port, sid", [(503, 9105), (504, 9106)])
def test_s5_byte_test_on_the_last_two_bytes(tmp_path, review, port, sid):
    image_path, image = review
    rule = index_of(image, sid)
    request = modbus(7, 6, b"\x00\x10\x07\xd0")
    assert len(request) == 12
    traffic = TrafficFile()
    frames = [traffic.frame(0, Connection(CLIENT, SERVER, 45000 + k, port).frame(0, payload))
              for k, payload in enumerate([request, request[:11], modbus(7, 6, b"\x00\x10\x03\xe8"),
                                           request + b"\x00"])]
    result = run_model(str(tmp_path), image_path, traffic)
    assert [rule in result.alerted(0, frame) for frame in frames] == [True, False, False, True]
