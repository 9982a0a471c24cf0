# ---------------------------------------------------------------------------
# test_skip.py : hit records and skipping of the reference model
# ---------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "sw"))
sys.path.insert(0, os.path.dirname(__file__))

from dyer.model import lane                                        # noqa: E402
from test_model import literal_image, run, serial, session         # noqa: E402

ALL = lane.PREFILTER_ALL


# ---------------------------------------------------------------------------
# Support functions
# ---------------------------------------------------------------------------

def window_index(b0, b1, b2, b3):
    rotated = ((b3 << 4) | (b3 >> 4)) & 0xFF
    return ((b0 << 4) ^ (b1 << 2) ^ b2 ^ (rotated << 3)) & 0xFFF


def entry_word(*groups):
    word = 0
    for number, group in enumerate(groups):
        word |= (0x40 | group) << (7 * number)
    return word


def table_for(payload, entries):
    """Prefilter table in which the window ending at each given position holds the given
    groups, and every other window of the payload holds nothing."""
    table = [0] * 4096
    for position, groups in entries.items():
        index = window_index(*payload[position - 3:position + 1])
        table[index] = entry_word(*groups)
    indices = [window_index(*payload[p - 3:p + 1]) for p in range(3, len(payload))]
    assert len(set(indices)) == len(indices), "two windows of the payload share an index"
    return table


PAYLOAD = bytes(range(1, 41))


# ---------------------------------------------------------------------------
# Hit stream: slots and folding of Specification 3.6
# ---------------------------------------------------------------------------

def test_single_entries_keep_their_groups():
    table = table_for(PAYLOAD, {4: [5], 5: [7], 11: [9]})
    assert lane.hit_stream(table, PAYLOAD) == [(5, 4), (7, 5), (9, 11)]


def test_pair_alone_in_its_cycle_takes_both_slots():
    table = table_for(PAYLOAD, {6: [5, 9], 9: [1, 2]})
    assert lane.hit_stream(table, PAYLOAD) == [(5, 6), (9, 6), (1, 9), (2, 9)]


def test_pair_beside_another_window_becomes_group_63():
    table = table_for(PAYLOAD, {6: [5, 9], 7: [3], 10: [4], 11: [1, 2]})
    assert lane.hit_stream(table, PAYLOAD) == [(ALL, 6), (3, 7), (4, 10), (ALL, 11)]


def test_equal_groups_and_group_63_count_once():
    table = table_for(PAYLOAD, {8: [5, 5], 12: [ALL, 4]})
    assert lane.hit_stream(table, PAYLOAD) == [(5, 8), (ALL, 12)]


def test_windows_outside_the_payload_are_not_looked_up():
    payload = PAYLOAD[:10]
    table = [entry_word(1)] * 4096
    assert [position for _, position in lane.hit_stream(table, payload)] == list(range(3, 10))


# ---------------------------------------------------------------------------
# Records and the positions that must be walked
# ---------------------------------------------------------------------------

def test_records_keep_fifteen_hits_then_an_overflow_mark():
    stream = [(position % 3, position) for position in range(20, 40)]
    records = lane.hit_records(stream)
    assert len(records) == lane.HIT_RECORDS
    assert records[:15] == [("hit", group, position) for group, position in stream[:15]]
    assert records[15] == ("overflow", ALL, 35)
    assert lane.hit_records(stream[:15])[-1] == ("hit", 34 % 3, 34)
    assert len(lane.hit_records(stream[:15])) == 15


def test_must_walk_covers_windows_of_the_group_and_the_tail():
    records = [("hit", 1, 10), ("hit", 2, 20), ("hit", ALL, 30)]
    marks = lane.must_walk_map(records, 1, 4, 50)
    walked = [position for position in range(50) if marks[position]]
    assert walked == [7, 8, 9, 10, 27, 28, 29, 30, 47, 48, 49]


def test_overflow_mark_covers_everything_behind_it():
    records = [("hit", 1, 10), ("overflow", ALL, 25)]
    marks = lane.must_walk_map(records, 3, 6, 60)
    assert [position for position in range(60) if marks[position]] == list(range(20, 60))


def test_longest_one_walks_only_hits():
    marks = lane.must_walk_map([("hit", 0, 12)], 0, 1, 30)
    assert [position for position in range(30) if marks[position]] == [12]


# ---------------------------------------------------------------------------
# Walks with skips
# ---------------------------------------------------------------------------

def test_model_skips_and_still_alerts(tmp_path):
    builder = literal_image([(b"attack", "alert")], noskip=0, fragments=[b"tack"])
    connection = session()
    traffic = serial()
    for frame in connection.handshake():
        traffic.frame(0, frame)
    traffic.frame(0, connection.frame(0, b"x" * 100 + b"attack" + b"y" * 100))
    device = run(builder, traffic, str(tmp_path), check_skip=True)
    assert device.skip_mismatches == []
    assert device.alerts == [(0, 3, 0)]
    # The hit ends at "k" (position 105): the six bytes up to it, one more to leave the
    # state that reported, and the last five bytes
    assert device.walked_jobs[-1] == (0, 3, 0, 12)


def test_partial_literal_at_a_segment_end_is_walked_on(tmp_path):
    builder = literal_image([(b"attack", "alert")], noskip=0, fragments=[b"tack"])
    connection = session()
    traffic = serial()
    for frame in connection.handshake():
        traffic.frame(0, frame)
    traffic.frame(0, connection.frame(0, b"y" * 100 + b"att"))
    traffic.frame(0, connection.frame(0, b"ack" + b"z" * 100))
    device = run(builder, traffic, str(tmp_path), check_skip=True)
    assert device.skip_mismatches == []
    assert device.alerts == [(0, 4, 0)]
    # The second segment starts inside the literal, so it is walked until the group is idle
    assert device.walked_jobs[-1][3] > 3


def test_no_skip_walks_every_byte(tmp_path):
    builder = literal_image([(b"attack", "alert")], noskip=0, fragments=[b"tack"])
    connection = session()
    traffic = serial()
    traffic.frame(0, connection.frame(0, b"x" * 100 + b"attack" + b"y" * 100))
    path = str(tmp_path)
    skipping = run(builder, traffic, path)
    assert skipping.bytes_walked < skipping.bytes_total

    from dyer.model import run_case
    every = run_case(os.path.join(path, "image.tbl.json"), os.path.join(path, "traffic.txt"),
                     skip=False)
    assert every.bytes_walked == every.bytes_total == skipping.bytes_total
    assert every.alerts == skipping.alerts


def test_skip_check_reports_a_literal_without_fragment(tmp_path):
    builder = literal_image([(b"attack", "alert")], noskip=0, fragments=[])
    connection = session()
    traffic = serial()
    traffic.frame(0, connection.frame(0, b"x" * 100 + b"attack" + b"y" * 100))
    device = run(builder, traffic, str(tmp_path), check_skip=True)
    assert len(device.skip_mismatches) == 1
    assert device.alerts == []


# ---------------------------------------------------------------------------
# Committed case of the walked-bytes measurement
# ---------------------------------------------------------------------------

def test_two_group_case_is_current(tmp_path):
    from dyer.traffic.cases import RULE_SET_MEASUREMENTS, generate_rule_set_case

    name = "ics512_two_groups"
    assert name in RULE_SET_MEASUREMENTS
    folder = os.path.join(os.path.dirname(__file__), "..", "cases", "traffic", name)
    generate_rule_set_case(name, str(tmp_path),
                           generator=f"tests/cases/traffic/make_cases.py ({name})")
    for file_name in ("traffic.txt", "targets.txt"):
        with open(os.path.join(str(tmp_path), file_name)) as fresh:
            new = [line for line in fresh if not line.startswith("# rules ")]
        with open(os.path.join(folder, file_name)) as committed:
            old = [line for line in committed if not line.startswith("# rules ")]
        assert new == old, f"{name}/{file_name} is stale"
