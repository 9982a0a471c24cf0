# ---------------------------------------------------------------------------
# test_traffic.py : traffic cases, timing rules and file validity
# ---------------------------------------------------------------------------

import json
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "sw"))

from tablebuild import ImageBuilder

from dyer.host.image import Image
from dyer.model import frames, run_case
from dyer.model.files import read_traffic
from dyer.oracle import parse_rules
from dyer.traffic import CASES, Context, cases

CI_FRAME_LIMIT = 400
RATE_CASES = {"min_size_long", "lane_shared", "set_three_ports", "lane_bucket", "lane_second_move",
              "lane_three_start", "set_insert_line", "set_retry_lanes"}


class StubContext(Context):
    """Case context whose images are empty hand-built ones, so that case construction can be
    checked without the rule compiler."""

    def compile(self, rules):
        for name, text in (rules or {self.case.initial: ""}).items():
            parse_rules(text)
            data = ImageBuilder().image()
            with open(os.path.join(self.folder, self.image_file(name)), "w") as handle:
                json.dump(data, handle)
            self.images[name] = Image(data)


def build(name, folder):
    case_class = CASES[name]
    context = StubContext(case_class, str(folder), f"test ({name})")
    context.case = type("Stub", (case_class,), {"external": None})
    context.compile(case_class.rules)
    case = case_class(context)
    case.build()
    path = os.path.join(str(folder), "traffic.txt")
    with open(path, "w") as handle:
        handle.write(context.current.text([f"image {context.image_file(case_class.initial)}"]))
    return read_traffic(path), path


@pytest.mark.parametrize("name", sorted(CASES))
def test_case_is_a_valid_traffic_file(name, tmp_path):
    events, path = build(name, tmp_path)
    frame_count = sum(1 for event in events if event.kind in ("F", "R"))
    assert frame_count > 0
    if name not in RATE_CASES:
        assert frame_count <= CI_FRAME_LIMIT
    device = run_case(os.path.join(str(tmp_path), "base.tbl.json"), path)
    # frames that start while a variant reset holds the ports closed are never received
    assert len(device.verdicts) + len(device.unseen) == frame_count


@pytest.mark.parametrize("name", sorted(CASES))
def test_case_is_deterministic(name, tmp_path):
    first = (tmp_path / "a")
    second = (tmp_path / "b")
    first.mkdir()
    second.mkdir()
    _, path_a = build(name, first)
    _, path_b = build(name, second)
    with open(path_a) as a, open(path_b) as b:
        assert a.read() == b.read()


def _frames(events, kind=("F",)):
    for event in events:
        if event.kind in kind:
            data, error = frames.receive(event.kind, event.data, event.bad_fcs)
            yield event, data, error, frames.parse(data)


def test_serial_cases_keep_ports_apart(tmp_path):
    for name, case_class in CASES.items():
        if not case_class.serial:
            continue
        events, _ = build(name, tmp_path)
        previous_end = None
        previous_start = None
        for event in events:
            if event.kind not in ("F", "R"):
                continue
            if previous_end is not None:
                if event.time < previous_end + cases.SERIAL_GAP_NS:
                    # Only the frames that straddle a swap overlap, 2 us apart
                    assert name.startswith("swap") and event.data.count(b"OLDPATTERN")
                    assert event.time >= previous_start + cases.SERIAL_GAP_NS
            previous_end = max(previous_end or 0, event.last_byte_ns)
            previous_start = event.time


def test_minimum_size_frames_at_full_rate(tmp_path):
    events, _ = build("min_size_short", tmp_path)
    per_port = {port: [] for port in range(4)}
    for event, data, error, headers in _frames(events):
        assert len(data) == 60 and not error and headers is not None
        per_port[event.port].append(event.time)
    for times in per_port.values():
        assert len(times) == 40
        assert all(later - earlier == 84 * 8 for earlier, later in zip(times, times[1:]))


def test_migration_connections_share_lane_buckets(tmp_path):
    events, _ = build("migration", tmp_path)
    sets = {}
    for event, data, error, headers in _frames(events):
        flow = frames.flow_hash(headers)
        assert flow.bucket in (0, 8, 16, 24)
        key = tuple(sorted((headers.src_port, headers.dst_port)))
        sets.setdefault(flow.set_index, set()).add(key)
    assert all(len(connections) == 1 for connections in sets.values())
    assert len(sets) == 16


def test_swap_guard_band(tmp_path):
    for name in ("swap", "swap_renumber"):
        events, _ = build(name, tmp_path)
        swap = next(event for event in events if event.kind == "T")
        load = int([line for line in open(os.path.join(str(tmp_path), "traffic.txt"))
                    if "Nominal swap" in line][0].split("load of ")[1].split()[0])
        swap_at = swap.time + load
        straddling = 0
        for event in events:
            if event.kind != "F":
                continue
            assert not (swap_at - cases.SWAP_GUARD_BEFORE_NS <= event.first_byte_ns
                        <= swap_at + cases.SWAP_GUARD_AFTER_NS + load // 10), event.line
            if event.first_byte_ns < swap_at < event.last_byte_ns:
                straddling += 1
        assert straddling == 2


def test_flow_set_connections_share_one_set(tmp_path):
    events, _ = build("flow_set", tmp_path)
    sets = {frames.flow_hash(headers).set_index for _, _, _, headers in _frames(events)}
    assert len(sets) == 1


def test_within_gap_connections_share_one_bucket(tmp_path):
    events, _ = build("within_gap", tmp_path)
    buckets = {frames.flow_hash(headers).bucket for _, _, _, headers in _frames(events)}
    assert len(buckets) == 1


def test_rx_stop_cuts_one_frame(tmp_path):
    events, path = build("rx_stop", tmp_path)
    device = run_case(os.path.join(str(tmp_path), "base.tbl.json"), path)
    assert sum(1 for verdict in device.verdicts.values() if verdict == "cut") == 1
    assert device.counters[(2, "cut")] == 1


def _connections(events):
    """Per port: the flow hashes of its frames and the frames' start times."""
    hashes = {}
    times = {}
    for event, data, error, headers in _frames(events):
        assert not error and headers is not None
        hashes.setdefault(event.port, set()).add(frames.flow_hash(headers).hash16)
        times.setdefault(event.port, []).append(event.time)
    return hashes, times


def _back_to_back(times):
    return times[0] == 0 and all(later - earlier == 84 * 8
                                 for earlier, later in zip(times, times[1:]))


def test_lane_shared_connections(tmp_path):
    events, _ = build("lane_shared", tmp_path)
    hashes, times = _connections(events)
    assert sorted(hashes) == [0, 1, 2, 3]
    flows = [frames.FlowHash(0, hashes[port].pop()) for port in range(4) if len(hashes[port]) == 1]
    assert len(flows) == 4
    lanes = [flow.bucket & 7 for flow in flows]
    assert lanes[0] == lanes[1] and len(set(lanes)) == 3
    assert flows[0].bucket != flows[1].bucket
    assert len({flow.set_index for flow in flows}) == 4
    assert all(_back_to_back(times[port]) for port in range(4))


def test_lane_bucket_connections(tmp_path):
    events, _ = build("lane_bucket", tmp_path)
    hashes, times = _connections(events)
    assert sorted(hashes) == [0, 1, 2, 3]
    flows = [frames.FlowHash(0, hashes[port].pop()) for port in range(4) if len(hashes[port]) == 1]
    assert len(flows) == 4

    # One bucket gives one effective bucket under every lane mask
    assert flows[0].bucket == flows[1].bucket
    assert len({flow.bucket & 7 for flow in flows}) == 3
    assert len({flow.set_index for flow in flows}) == 4
    assert all(len(times[port]) == cases.LaneBucket.frames_per_port for port in range(4))
    assert all(_back_to_back(times[port]) for port in range(4))


def test_lane_second_move_connections(tmp_path):
    events, _ = build("lane_second_move", tmp_path)
    hashes, times = _connections(events)
    assert sorted(hashes) == [0, 1, 2]
    flows = [frames.FlowHash(0, hashes[port].pop()) for port in range(3) if len(hashes[port]) == 1]
    assert len(flows) == 3
    assert {flow.bucket & 7 for flow in flows} == {cases.LaneSecondMove.home_lane}
    assert len({flow.bucket for flow in flows}) == 3
    assert len({flow.set_index for flow in flows}) == 3

    # ports 0 and 1 alone, a pause, then all three ports back to back
    first = cases.LaneSecondMove.first_steps
    later = cases.LaneSecondMove.frames_per_port
    resume = first * 84 * 8 + cases.LaneSecondMove.pause_ns
    assert [len(times[port]) for port in range(3)] == [first + later, first + later, later]
    assert all(_back_to_back(times[port][:first]) for port in (0, 1))
    assert all(_back_to_back([t - resume for t in times[port][-later:]]) for port in range(3))


def test_lane_three_start_connections(tmp_path):
    events, _ = build("lane_three_start", tmp_path)
    hashes, times = _connections(events)
    assert sorted(hashes) == [0, 1, 2]
    flows = [frames.FlowHash(0, hashes[port].pop()) for port in range(3) if len(hashes[port]) == 1]
    assert len(flows) == 3
    assert {flow.bucket & 7 for flow in flows} == {cases.LaneThreeStart.home_lane}
    assert len({flow.bucket for flow in flows}) == 3
    assert len({flow.set_index for flow in flows}) == 3
    assert [len(times[port]) for port in range(3)] == [cases.LaneThreeStart.frames_per_port] * 3
    assert all(times[port][0] == times[0][0] for port in range(3))
    assert all(_back_to_back(times[port]) for port in range(3))

def test_set_three_ports_connections(tmp_path):
    events, _ = build("set_three_ports", tmp_path)
    hashes, times = _connections(events)
    assert sorted(hashes) == [0, 1, 2]
    flows = [frames.FlowHash(0, hashes[port].pop()) for port in range(3) if len(hashes[port]) == 1]
    assert len(flows) == 3
    assert len({flow.set_index for flow in flows}) == 1
    assert len({flow.bucket & 7 for flow in flows}) == 3
    assert all(_back_to_back(times[port]) for port in range(3))


def test_rst_order_headers_in_wire_order(tmp_path):
    events, _ = build("rst_order", tmp_path)
    by_port = {0: [], 1: []}
    for event, data, error, headers in _frames(events):
        by_port[event.port].append((event, data, headers))
    assert [len(data) for _, data, _ in by_port[0][:2]] == [1454, 1454]
    assert len(by_port[1]) == 18
    assert all(len(data) == 60 for _, data, _ in by_port[1])
    assert len({frames.flow_hash(headers).hash16
                for _, _, headers in by_port[0][:2] + by_port[1]}) == 1

    # The frame after it, of another connection, comes once the RST has settled
    assert len(by_port[0]) == 3
    assert by_port[0][2][0].time >= by_port[1][-1][0].last_byte_ns + cases.SETTLE_NS

    # The RST's TCP header ends 0.4 us before B's, on the wire
    second, second_data, second_headers = by_port[0][1]
    rst, rst_data, rst_headers = by_port[1][-1]
    assert rst_headers.tcp_flags & (cases.TCP_RST | cases.TCP_ACK) == cases.TCP_RST | cases.TCP_ACK
    assert not any(headers.tcp_flags & cases.TCP_RST for _, _, headers in by_port[1][:-1])
    assert second_data[second_headers.payload_offset:].startswith(b"literal")
    assert by_port[0][0][1].endswith(b"split-")
    header_in = lambda event, headers: event.time + 8 * (8 + headers.payload_offset)
    assert 300 <= header_in(second, second_headers) - header_in(rst, rst_headers) <= 500
