# ---------------------------------------------------------------------------
# test_host.py : host library, messages and table load
# ---------------------------------------------------------------------------

import json
import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "sw"))

from tablebuild import ImageBuilder, literal_dfa

from dyer.host import (AlertRecord, EventRecord, Image, ImageError, ReadData, StreamError,
                       decode_host_stream, encode_writes, load_stream, load_time_ns,
                       parse_device_stream, register_writes)
from dyer.host import messages
from dyer.host import registers as reg
from dyer.model.tables import Tables

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")


def small_image():
    builder = ImageBuilder()
    classes = {value: 6 + k for k, value in enumerate(b"abcx")}
    rules = [(b"abc", builder.rule("alert", 3)), (b"xx", builder.rule("drop", 3))]
    tail = builder.class_map(classes)
    builder.group(3, 7, literal_dfa(rules, classes), tail, longest=3, noskip=0, lanes=0x0F,
                  fragments=[b"abcx"])
    builder.port_class(6, 502, 1)
    builder.port_class(17, 47808, 2)
    builder.select(1, 0, [3, None])
    builder.select(2, 1, [None, 3])
    return builder.image()


def test_bursts_and_decode_round_trip():
    writes = [(reg.TBL_SEL, 0x0100), (reg.TBL_ADDR, 5)]
    writes += [(reg.TBL_DATA, value) for value in range(300)]
    writes += [(reg.PF_ADDR, 0), (reg.PF_DATA, 9), (reg.SWAP, 1)]
    stream = encode_writes(writes)
    assert stream[:1] == b"\x57" and stream.count(b"\x42\x01\x18\x01\x2c") == 1
    assert [(address, value) for kind, address, value in decode_host_stream(stream)] == writes
    assert len(stream) == 2 * 7 + 5 + 4 * 300 + 7 + 5 + 4 + 7


def test_register_writes_reproduce_the_image():
    image = Image(small_image())
    tables = Tables()
    for address, value in register_writes(image):
        tables.write(address, value)

    for memory, mask, address, data in image.writes:
        if memory == reg.MEM_TRANS:
            copies = [tables.trans[lane] for lane in range(8) if mask >> lane & 1]
        else:
            copies = [tables.pair_memories[memory][pair] for pair in range(4)
                      if mask >> (2 * pair) & 1]
        assert copies and all(copy[address] == data for copy in copies)
    assert tables.trans[4] == [0] * 8192
    assert tables.rule_drop[:2] == [0, 1]

    descriptor = tables.active.descriptors[3]
    assert (descriptor.slot, descriptor.lanes, descriptor.noskip) == (7, 0x0F, 0)
    assert tables.active.descriptors[0] is None
    assert tables.active.port_classes[0] == (6, 502, 1)
    assert tables.active.port_classes[1] == (17, 47808, 2)
    assert tables.active.group_select[1][0] == [3, None]
    assert tables.active.group_select[2][1] == [None, 3]
    assert tables.prefilter[image.prefilter[0][0]] == image.prefilter[0][1]
    assert tables.swaps == 1
    assert tables.table_writes == len(image.writes) + len(image.prefilter) + 2


def test_second_root_row_and_wide_action_words_load():
    builder = ImageBuilder()
    builder.skip_aux(600)
    classes = {ord("a"): 6}
    rule = builder.rule("alert", 0)
    dfa = literal_dfa([(b"a", rule)], classes)
    dfa.second = {1}
    ids = builder.group(0, 63, dfa, builder.class_map(classes))
    image = Image(builder.image())
    roots = [write for write in image.writes if write[0] == reg.MEM_ROOT]
    actions = [write for write in image.writes if write[0] == reg.MEM_ACTION]
    assert max(write[2] for write in roots) == 4095 and ids[1] & 1
    assert actions and all(write[3] & 0x3FF > 511 for write in actions)

    tables = Tables()
    for address, value in register_writes(image):
        tables.write(address, value)
    for memory, mask, address, data in roots + actions:
        assert tables.pair_memories[memory][0][address] == data
    view = tables.view(tables.active.descriptors[0])
    assert view.delta(ids[1], 6) == ids[1] and view.actions(ids[1]) == (("report", rule),)


def test_stream_loads_without_swap():
    image = Image(small_image())
    stream = load_stream(image, swap=False)
    tables = Tables()
    for kind, address, value in decode_host_stream(stream):
        tables.write(address, value)
    assert tables.swaps == 0 and tables.active.descriptors[3] is None
    assert tables.shadow.descriptors[3] is not None


def test_load_time_counts_throttled_writes():
    image = Image(small_image())
    writes = register_writes(image)
    throttled = sum(1 for address, _ in writes if address in (reg.TBL_DATA, reg.PF_DATA))
    assert throttled * 1000 <= load_time_ns(writes) < throttled * 1000 + len(writes) * 200


def test_image_errors():
    data = small_image()
    with pytest.raises(ImageError):
        Image(dict(data, format="other"))
    with pytest.raises(ImageError):
        Image(dict(data, writes=[[0, 255, 8192, 1]]))
    with pytest.raises(ImageError):
        Image(dict(data, writes=[[2, 255, 0, 32]]))
    with pytest.raises(ImageError):
        Image(dict(data, writes=[[1, 255, 4096, 0]]))
    with pytest.raises(ImageError):
        Image(dict(data, writes=[[4, 255, 5, 1 << 13]]))
    with pytest.raises(ImageError):
        Image(dict(data, writes=[[4, 255, 1024, 1]]))
    broken = json.loads(json.dumps(data))
    del broken["groups"][0]["resume"]
    with pytest.raises(ImageError):
        Image(broken)


def test_device_stream_parse():
    alert = AlertRecord(port=2, drop=True, late=False, rule=300, frame=77, position=1234,
                        timestamp=0xDEADBEEF)
    event = EventRecord(port=1, event=2, frame=65535)
    stream = (b"\x72\x01\x04\x00\x00\x01\x05"
              + messages.record_message(messages.alert_words(alert))
              + messages.record_message(messages.event_words(event)))
    parsed = parse_device_stream(stream)
    assert parsed == [ReadData(0x0104, 0x105), alert, event]
    assert messages.hints_text(parsed) == "# dyer-ips hints 1\nH 1 65535 late\n"

    for bad in (stream[:-1], b"\x99", b"\x55\x41\x00\x00\x00", b"\x55\x41\x02\x00\x00" + bytes(4),
                messages.record_message([(0x46 << 24) | (2 << 16) | 9, 0])):
        with pytest.raises(StreamError):
            parse_device_stream(bad)


def test_command_line(tmp_path):
    path = tmp_path / "image.tbl.json"
    path.write_text(json.dumps(small_image()))
    environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "sw"))
    done = subprocess.run([sys.executable, "-m", "dyer.host", "load", str(path), "-o",
                           str(tmp_path / "load.bin"), "--poll"], env=environment,
                          capture_output=True, text=True)
    assert done.returncode == 0, done.stderr
    accesses = decode_host_stream((tmp_path / "load.bin").read_bytes())
    assert accesses[-2] == ("W", reg.SWAP, 1) and accesses[-1] == ("R", reg.SWAP, None)

    (tmp_path / "up.bin").write_bytes(b"\x55\x46\x02\x00\x01" + bytes(4))
    done = subprocess.run([sys.executable, "-m", "dyer.host", "decode", str(tmp_path / "up.bin"),
                           "--hints", str(tmp_path / "hints.txt")], env=environment,
                          capture_output=True, text=True)
    assert done.returncode == 0 and "abandoned" in done.stdout
    (tmp_path / "up.bin").write_bytes(b"\x55\x46")
    done = subprocess.run([sys.executable, "-m", "dyer.host", "decode", str(tmp_path / "up.bin")],
                          env=environment, capture_output=True, text=True)
    assert done.returncode != 0 and "cut short" in done.stderr


def test_counter_readout():
    from dyer.host import counter_read_messages, counters_from_replies
    accesses = decode_host_stream(counter_read_messages())
    assert len(accesses) == 43 and all(kind == "R" for kind, _, _ in accesses)
    assert ("R", 0x0200 + 0x40 * 3 + 0x24, None) in accesses
    replies = [ReadData(address, number) for number, (_, address, _) in enumerate(accesses)]
    values = counters_from_replies(replies)
    assert values["port0.rx_frames"] == 0 and values["global.evictions"] == 42
    with pytest.raises(StreamError):
        counters_from_replies(replies[:-1])


def test_captured_frames_parse_between_other_messages():
    frame = bytes(range(61))
    stream = (messages.capture_message(3, 513, 0xDEADBEEF, frame)
              + messages.record_message(messages.event_words(EventRecord(1, 2, 7)))
              + messages.capture_message(0, 1, 5, frame[:64 - 4]))
    parsed = messages.parse_device_stream(stream)
    assert [type(message).__name__ for message in parsed] == [
        "CapturedFrame", "EventRecord", "CapturedFrame"]
    first = parsed[0]
    assert (first.port, first.frame, first.timestamp, first.length) == (3, 513, 0xDEADBEEF, 61)
    assert first.data == frame
    # 8 header bytes and the frame padded to whole words of 8
    assert len(messages.capture_message(0, 0, 0, frame)) == 1 + 8 + 64


def test_cut_captured_frame_is_an_error():
    stream = messages.capture_message(1, 2, 3, bytes(100))
    with pytest.raises(StreamError):
        messages.parse_device_stream(stream[:-1])


def test_capture_registers_are_shell_addresses():
    assert all(address < 0x0100 for address in reg.CAPTURE_REGISTERS.values())
    assert len(messages.capture_read_messages()) == 3 * len(reg.CAPTURE_REGISTERS)
