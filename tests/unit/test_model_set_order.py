# ---------------------------------------------------------------------------
# test_model_set_order.py : frames of one flow-table set in descriptor order
# ---------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(__file__))

from test_spec_model import SERVER, WEB, literals, run, same_set_clients  # noqa: F401
from test_spec_support import (TCP_ACK, TCP_FIN, TCP_PSH, Connection, TrafficFile, run_tool,
                               wire_ns)


def run_refused(tmp_path, hand, traffic):
    """The model's process on a traffic file that it may refuse."""
    folder = str(tmp_path)
    image = hand.save(os.path.join(folder, "hand.tbl.json"))
    path = os.path.join(folder, "traffic.txt")
    with open(path, "w") as handle:
        handle.write(traffic.text(os.path.relpath(image, folder)))
    return run_tool(["dyer.model", "--image", image, "--traffic", path,
                     "-o", os.path.join(folder, "result.txt")])


def test_frame_completed_during_a_pending_frame_of_its_set_sees_its_fin(tmp_path, literals):
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    traffic = TrafficFile()
    start = 100_000
    long_frame = web.frame(0, b"." * 1400 + b"NOT", flags=TCP_ACK | TCP_PSH | TCP_FIN)
    closing = traffic.frame(0, long_frame, at=start)
    # the short frame's descriptor completes while the long one still arrives
    late = traffic.frame(1, web.frame(0, b"ICE"), at=start + wire_ns(len(long_frame)) // 2)
    result = run(tmp_path, literals, traffic)
    assert result.verdict(0, closing) == "pass" and result.verdict(1, late) == "pass"
    assert result.alerted(1, late) == set()


def test_frame_completed_after_a_frame_of_its_set_ends_sees_no_fin(tmp_path, literals):
    web = Connection("10.1.0.1", SERVER, 40000, WEB)
    traffic = TrafficFile()
    start = 100_000
    first = traffic.frame(0, web.frame(0, b"." * 1400 + b"NOT"), at=start)
    later = traffic.frame(1, web.frame(0, b"ICE"), at=start + wire_ns(1460) // 2)
    result = run(tmp_path, literals, traffic)
    assert result.verdict(0, first) == "pass"
    assert result.alerted(1, later) == {1}


def test_frames_of_one_set_tied_with_a_fin_stop_the_model(tmp_path, literals):
    c1, c2 = same_set_clients(2)
    traffic = TrafficFile()
    traffic.frame(0, c1.frame(0, b"hello", flags=TCP_ACK | TCP_FIN), at=100_000)
    traffic.frame(1, c2.frame(0, b"hello"), at=100_040)
    process = run_refused(tmp_path, literals, traffic)
    assert process.returncode == 2
    assert "within the margin" in process.stderr


def test_frames_of_one_set_far_apart_with_a_fin_are_ordered(tmp_path, literals):
    c1, c2 = same_set_clients(2)
    traffic = TrafficFile()
    traffic.frame(0, c1.frame(0, b"hello", flags=TCP_ACK | TCP_FIN), at=100_000)
    second = traffic.frame(1, c2.frame(0, b"hello"), at=100_400)
    result = run(tmp_path, literals, traffic)
    assert result.verdict(1, second) == "pass"


def test_eviction_between_tied_frames_stops_the_model(tmp_path, literals):
    c1, c2, c3, c4, c5, c6, c7 = same_set_clients(7)
    traffic = TrafficFile()
    for connection in (c1, c2, c3, c4):
        traffic.frame(0, connection.frame(0, b"hello"))
    start = traffic.time
    traffic.frame(1, c1.frame(0, b"hello"), at=start)
    traffic.frame(2, c2.frame(0, b"hello"), at=start + 40)
    traffic.time = start + 40_000
    for connection in (c5, c6, c7):
        traffic.frame(0, connection.frame(0, b"hello"))
    process = run_refused(tmp_path, literals, traffic)
    assert process.returncode == 2
    assert "depends on the order" in process.stderr
