# ---------------------------------------------------------------------------
# test_oracle.py : rule oracle semantics and agreement with the model
# ---------------------------------------------------------------------------

import json
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "sw"))

from dyer.model.files import read_traffic
from dyer.oracle import (RuleError, Stream, completions, parse_rules,
                         reports_in_last_segment, run)
from dyer.traffic import packets
from dyer.traffic.writer import Traffic


def reports(rule_text, segments):
    """Segment numbers in which the rule reports."""
    rule = parse_rules(rule_text)[0]
    stream = Stream()
    found = []
    for number, payload in enumerate(segments):
        stream.append(payload)
        if reports_in_last_segment(rule, stream):
            found.append(number)
    return found


HEAD = "alert tcp any any -> any 502"


def test_unanchored_literal_across_segments():
    rule = f'{HEAD} (content:"SPLITMARK"; sid:1;)'
    assert reports(rule, [b"xxSPLIT", b"MARKyy"]) == [1]
    assert reports(rule, [b"xxSPL", b"ITM", b"ARK", b"SPLITMARK"]) == [2, 3]
    assert reports(rule, [b"SPLIT", b"", b"MARK"]) == [2]


def test_offset_and_depth_count_per_segment():
    rule = f'{HEAD} (content:"|05|"; offset:7; depth:1; sid:1;)'
    assert reports(rule, [bytes(7) + b"\x05", bytes(19) + b"\x05", bytes(7) + b"\x05\x05"]) == [0, 2]
    rule = f'{HEAD} (content:"AB"; offset:2; depth:4; sid:1;)'
    assert reports(rule, [b"..AB", b"....AB", b".....AB", b"A", b"B"]) == [0, 1]


def test_within_chain_across_segments():
    rule = f'{HEAD} (content:"AUTHREQ"; content:"ADMINUSER"; distance:0; within:400; sid:1;)'
    assert reports(rule, [b"AUTHREQ" + bytes(100), bytes(200) + b"ADMINUSER"]) == [1]
    assert reports(rule, [b"AUTHREQ" + bytes(300), bytes(200) + b"ADMINUSER"]) == []
    rule = f'{HEAD} (content:"BEGINX"; content:"FINISHX"; distance:2; within:10; sid:1;)'
    assert reports(rule, [b"BEGINX", b"..FINISHX"]) == [1]
    assert reports(rule, [b"BEGINX", b".FINISHX"]) == []
    assert reports(rule, [b"BEGINX", b".....FINISHX"]) == [1]
    assert reports(rule, [b"BEGINX", b"......FINISHX"]) == []


def test_byte_test_semantics():
    rule = f'{HEAD} (content:"LEN="; byte_test:2,>,1000,0,relative; sid:1;)'
    assert reports(rule, [b"..LEN=\x10\x00", b"..LEN=\x03\xe8", b"LEN=\x10", b"\x00"]) == [0]
    assert reports(rule, [b"..LEN=", b"\x10\x00"]) == []
    rule = f'{HEAD} (content:"LEN="; byte_test:1,=,61,-1,relative; sid:1;)'
    assert reports(rule, [b"..LEN=", b"LEN!"]) == [0]
    rule = f'{HEAD} (content:"|68|"; offset:0; depth:1; byte_test:1,<,10,1; sid:1;)'
    assert reports(rule, [b"\x68\x04", b"\x68\x0e", b"\x68", b"\x04"]) == [0]
    rule = f'{HEAD} (content:"V="; byte_test:4,=,305419896,0,relative,little; sid:1;)'
    assert reports(rule, [b"V=\x78\x56\x34\x12"]) == [0]


def test_completion_is_the_largest_item_end():
    rule = parse_rules(f'{HEAD} (content:"B"; offset:5; depth:1; content:"A"; offset:0; depth:1; sid:1;)')[0]
    stream = Stream()
    stream.append(b"A....B")
    assert completions(rule, stream) == {6}


def test_rule_errors():
    bad = [
        "alert icmp any any -> any any (content:\"x\"; sid:1;)",
        f'{HEAD} (content:"x"; sid:1; pcre:"/x/";)',
        f'{HEAD} (content:"x";)',
        f'{HEAD} (depth:3; content:"x"; sid:1;)',
        f'{HEAD} (content:"|zz|"; sid:1;)',
        "alert tcp any any -> any 1:5 (content:\"x\"; sid:1;)",
    ]
    for text in bad:
        with pytest.raises(RuleError):
            parse_rules(text)


def _traffic_file(tmp_path, traffic):
    path = tmp_path / "traffic.txt"
    path.write_text(traffic.text())
    return read_traffic(str(path))


def test_connection_handling(tmp_path):
    rules = parse_rules(
        'drop tcp any any -> any 23 (content:"DROPMENOW"; sid:5;)\n'
        'alert tcp any any -> any 23 (content:"SPLITMARK"; sid:6;)\n')
    connection = packets.TcpConnection("10.0.0.1", "10.0.0.2", 40000, 23)
    traffic = Traffic("oracle", "tests/unit/test_oracle.py", serial_gap=2000)
    traffic.frame(0, connection.frame(0, b"SPLIT"))
    traffic.frame(0, connection.frame(0, b"MARK"), bad_fcs=True)
    traffic.frame(0, connection.frame(0, b"MARK"))
    traffic.frame(0, connection.frame(0, b"SPLIT"))
    traffic.frame(1, connection.frame(1, b"", flags=packets.TCP_FIN | packets.TCP_ACK))
    traffic.frame(0, connection.frame(0, b"MARK DROPMENOW"))
    traffic.frame(0, connection.frame(0, b"SPLITMARK"))
    traffic.frame(0, connection.frame(0, b"", flags=packets.TCP_RST))
    traffic.frame(0, connection.frame(0, b"SPLITMARK"))
    result = run(rules, _traffic_file(tmp_path, traffic))
    assert sorted(result.alerts) == [(0, 2, 6), (0, 4, 5), (0, 7, 6)]
    verdicts = [result.verdicts[(0, k)] for k in range(8)]
    assert verdicts == ["pass", "cut", "pass", "pass", "drop", "blocked", "blocked", "pass"]
    assert result.verdicts[(1, 0)] == "uninspected"


def test_oracle_agrees_with_model_on_literal_tables(tmp_path):
    """Random split literals through hand-built tables: model alerts equal oracle alerts."""
    from test_model import literal_image, run as run_model

    literals = [b"ATTACKONE", b"EVILTWO", b"XKEYX", b"TACKLE"]
    builder = literal_image([(literal, "alert") for literal in literals])
    rules = parse_rules("".join(f'alert tcp any any -> any 502 (content:"{literal.decode()}"; '
                                f'sid:{100 + k};)\n' for k, literal in enumerate(literals)))
    generator = random.Random(7)
    traffic = Traffic("oracle agreement", "tests/unit/test_oracle.py", serial_gap=2000)
    connections = [packets.TcpConnection("10.0.0.1", "10.0.0.2", 40000 + k, 502)
                   for k in range(3)]
    for _ in range(120):
        connection = generator.choice(connections)
        payload = bytes(generator.choice(b"ACEIKLNOTVWXY.") for _ in range(generator.randint(0, 12)))
        if generator.random() < 0.3:
            payload += generator.choice(literals)[:generator.randint(1, 9)]
        traffic.frame(0, connection.frame(0, payload))
    device = run_model(builder, traffic, str(tmp_path))
    result = run(rules, _traffic_file(tmp_path, traffic))
    model_alerts = {(port, frame, 100 + rule) for port, frame, rule in device.alerts}
    assert model_alerts == result.alerts
    assert len(result.alerts) > 10


def test_positional_items_share_one_segment():
    rule = f'{HEAD} (content:"AB"; offset:0; depth:2; content:"CD"; offset:4; depth:2; sid:1;)'
    assert reports(rule, [b"AB..CD"]) == [0]
    assert reports(rule, [b"AB....", b"....CD", b"AB..CD"]) == [2]
    rule = f'{HEAD} (content:"AB"; offset:0; depth:2; byte_test:1,=,67,4; sid:1;)'
    assert reports(rule, [b"AB..C", b"AB...", b"...C"]) == [0]


# ---------------------------------------------------------------------------
# Compiler, model and oracle on committed rule sets
# ---------------------------------------------------------------------------

RULE_CASES = os.path.join(os.path.dirname(__file__), "..", "cases", "rules")


def rule_payload(rule, generator):
    """Payload built to meet a rule's items, often exactly and sometimes just not."""
    from dyer.oracle.rules import Content

    payload = bytearray(generator.randrange(256) for _ in range(generator.randint(0, 40)))
    end = None
    for item in rule.items:
        if isinstance(item, Content):
            length = len(item.pattern)
            if item.offset is not None or item.depth is not None or (item.relative and end is None):
                low = (item.distance if item.relative else item.offset) or 0
                depth = item.within if item.relative else item.depth
                high = low if depth is None else low + max(depth - length, 0)
                start = generator.randint(low, high) if generator.random() < 0.8 \
                    else generator.randint(0, high + 3)
            elif item.relative:
                low = end + (item.distance or 0)
                high = low + (item.within - length if item.within else generator.randint(0, 30))
                start = generator.randint(low, max(low, high + 2 * (generator.random() < 0.2)))
            else:
                start = generator.randint(0, len(payload) + 5)
            start = max(start, 0)
            if len(payload) < start + length:
                payload += bytes(generator.randrange(256)
                                 for _ in range(start + length - len(payload)))
            payload[start:start + length] = item.pattern
            end = start + length
        else:
            start = end + item.offset if item.relative and end is not None else item.offset
            if start < 0:
                continue
            value = generator.choice([item.value, item.value + 1, max(item.value - 1, 0),
                                      generator.randrange(1 << (8 * item.size))])
            value &= (1 << (8 * item.size)) - 1
            if len(payload) < start + item.size:
                payload += bytes(start + item.size - len(payload))
            payload[start:start + item.size] = value.to_bytes(
                item.size, "little" if item.little else "big")
    if payload and generator.random() < 0.3:
        payload[generator.randrange(len(payload))] = generator.randrange(256)
    if generator.random() < 0.5:
        payload += bytes(generator.randrange(256) for _ in range(generator.randint(0, 30)))
    return bytes(payload)


def random_traffic(rules, seed, count):
    """Frames for randomly chosen rules on two connections per rule header, each payload
    built for its rule and cut into up to three segments."""
    generator = random.Random(seed)
    flows = {}
    traffic = Traffic("random", "tests/unit/test_oracle.py", serial_gap=2000)
    frames = 0
    while frames < count:
        rule = generator.choice(rules)
        source = min(rule.src_ports) if rule.src_ports else None
        target = min(rule.dst_ports) if rule.dst_ports else None
        key = (rule.proto, source, target, generator.randrange(2))
        if key not in flows:
            number = len(flows)
            client = f"10.{number // 200}.{number % 200}.{key[3] + 1}"
            server_port = target if target is not None else source
            flows[key] = (int(target is None),
                          packets.TcpConnection(client, "10.99.0.1", 30000 + number, server_port))

        # A rule that names its sport sees frames from the server, received on port 1
        direction, connection = flows[key]
        payload = rule_payload(rule, generator)
        cuts = []
        if len(payload) > 1:
            cuts = sorted(generator.sample(range(1, len(payload)),
                                           min(len(payload) - 1, generator.choice([0, 0, 1, 2]))))
        for first, last in zip([0] + cuts, cuts + [len(payload)]):
            part = payload[first:last]
            if rule.proto == 17:
                ends = (connection.client, connection.server, connection.client_port,
                        connection.server_port)
                if direction:
                    ends = (ends[1], ends[0], ends[3], ends[2])
                frame = packets.udp4(*ends, part)
            else:
                frame = connection.frame(direction, part)
            traffic.frame(direction, frame)
            frames += 1
    return traffic


_RULE_SETS = {}


def rule_set(name, tmp_path):
    """Rules and image of a committed rule set, compiled once here when no image is
    committed."""
    if name not in _RULE_SETS:
        _RULE_SETS[name] = _load_rule_set(name, tmp_path)
    return _RULE_SETS[name]


def _load_rule_set(name, tmp_path):
    import subprocess

    rules_path = os.path.join(RULE_CASES, f"{name}.rules")
    if not os.path.isfile(rules_path):
        pytest.fail(f"{rules_path} is missing")
    image = os.path.join(RULE_CASES, f"{name}.tbl.json")
    if not os.path.isfile(image):
        image = str(tmp_path / f"{name}.tbl.json")
        root = os.path.join(os.path.dirname(__file__), "..", "..")
        done = subprocess.run([sys.executable, "-m", "dyer.compiler", rules_path, "-o", image],
                              env=dict(os.environ, PYTHONPATH=os.path.join(root, "sw")),
                              capture_output=True, text=True)
        assert done.returncode == 0, done.stderr
    with open(rules_path) as handle:
        return parse_rules(handle.read()), image


def compare_with_oracle(tmp_path, rules, image, seed, count, inline=True):
    from dyer.model import run_case

    with open(image) as handle:
        sids = {rule["index"]: rule["sid"] for rule in json.load(handle)["rules"]}
    traffic = random_traffic(rules, seed, count)
    events = _traffic_file(tmp_path, traffic)
    device = run_case(image, str(tmp_path / "traffic.txt"), inline=inline, check_skip=True)
    assert device.skip_mismatches == [] and device.flows.evictions == 0
    model = {(port, frame, sids[rule]) for port, frame, rule in device.alerts}
    expected = run(rules, events, inline=inline).alerts
    return model, expected


@pytest.mark.parametrize("seed", range(1, 5))
def test_tiny_rules_random_traffic(tmp_path, seed):
    rules, image = rule_set("tiny", tmp_path)
    model, expected = compare_with_oracle(tmp_path, rules, image, seed, 400, inline=False)
    assert len(expected) > 20
    assert model == expected


@pytest.mark.parametrize("seed,inline", [(1, True), (2, False)])
def test_ics512_rules_random_traffic(tmp_path, seed, inline):
    rules, image = rule_set("ics512", tmp_path)
    model, expected = compare_with_oracle(tmp_path, rules, image, seed, 1000, inline=inline)
    assert len(expected) > 20
    assert model == expected

    # Rules on either side of a class port alert
    server_side = {rule.sid for rule in rules if rule.src_ports}
    assert {sid for _, _, sid in expected} & server_side
    assert {sid for _, _, sid in expected} - server_side


def test_byte_test_operand_in_next_segment(tmp_path):
    """A relative byte_test of a chain fails when its operand would open the next segment,
    in the model on the compiled image as in the oracle."""
    from dyer.model import run_case

    rules, image = rule_set("tiny", tmp_path)
    connection = packets.TcpConnection("10.0.0.1", "10.9.0.1", 41000, 80)
    traffic = Traffic("byte_test across segments", "tests/unit/test_oracle.py", serial_gap=2000)
    traffic.frame(0, connection.frame(0, b"GET / HTTP/1.0\r\nX-Len: "))
    traffic.frame(0, connection.frame(0, b"\x82\r\n"))
    traffic.frame(0, connection.frame(0, b"X-Len: \x82"))
    events = _traffic_file(tmp_path, traffic)
    device = run_case(image, str(tmp_path / "traffic.txt"))
    assert device.alerts == [(0, 2, 4)]
    assert run(rules, events).alerts == {(0, 2, 1000005)}


def test_command_line(tmp_path):
    import subprocess
    root = os.path.join(os.path.dirname(__file__), "..", "..")
    environment = dict(os.environ, PYTHONPATH=os.path.join(root, "sw"))
    (tmp_path / "rules").write_text(f'{HEAD} (content:"SPLITMARK"; sid:9;)\n')
    connection = packets.TcpConnection("10.0.0.1", "10.0.0.2", 40000, 502)
    traffic = Traffic("oracle", "tests/unit/test_oracle.py", serial_gap=2000)
    traffic.frame(0, connection.frame(0, b"SPLIT"))
    traffic.frame(0, connection.frame(0, b"MARK"))
    (tmp_path / "traffic.txt").write_text(traffic.text())
    command = [sys.executable, "-m", "dyer.oracle", str(tmp_path / "rules"), "--traffic",
               str(tmp_path / "traffic.txt"), "-o", str(tmp_path / "oracle.txt")]
    done = subprocess.run(command, env=environment, capture_output=True, text=True)
    assert done.returncode == 0, done.stderr
    assert "A 0 1 9" in (tmp_path / "oracle.txt").read_text().splitlines()

    (tmp_path / "rules").write_text(f'{HEAD} (content:"SPLITMARK"; pcre:"/x/"; sid:9;)\n')
    done = subprocess.run(command, env=environment, capture_output=True, text=True)
    assert done.returncode == 2 and "pcre" in done.stderr


def test_rules_seen_by_connection_class(tmp_path):
    rules = parse_rules(
        'alert tcp any any -> any 502 (content:"TOSERVER"; sid:1;)\n'
        'alert tcp any 80 -> any any (content:"FROMWEB"; sid:2;)\n'
        'alert tcp any any -> any any (content:"ANYWHERE"; sid:3;)\n')
    traffic = Traffic("classes", "tests/unit/test_oracle.py", serial_gap=2000)
    payload = b"TOSERVER FROMWEB ANYWHERE"
    traffic.frame(0, packets.tcp4("10.0.0.1", "10.0.0.2", 40000, 502, payload))
    traffic.frame(0, packets.tcp4("10.0.0.1", "10.0.0.2", 80, 502, payload))
    traffic.frame(0, packets.tcp4("10.0.0.2", "10.0.0.1", 80, 40000, payload))
    traffic.frame(0, packets.tcp4("10.0.0.1", "10.0.0.2", 40000, 40001, payload))
    traffic.frame(0, packets.udp4("10.0.0.1", "10.0.0.2", 40000, 40001, payload))
    traffic.frame(0, packets.udp4("10.0.0.1", "10.0.0.2", 40000, 502, payload))
    alerts = run(rules, _traffic_file(tmp_path, traffic)).alerts
    assert sorted(alerts) == [(0, 0, 1), (0, 0, 3), (0, 1, 1), (0, 1, 3), (0, 2, 2), (0, 2, 3),
                              (0, 3, 3), (0, 4, 3), (0, 5, 3)]
