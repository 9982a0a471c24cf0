# ---------------------------------------------------------------------------
# test_spec_compiler.py : rule compiler against its specification
# ---------------------------------------------------------------------------

import json
import os
import re
import shutil
import string
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))

from test_spec_support import (ACTION, AUX, CMAP, LAYOUT_MASKS, MAPSEL, ROOT, SPEC_CASES, TRANS,
                               GroupTables, Memories, class_of, compile_ok, compile_rules,
                               descriptor, member_problems, reachable, root_address, run_tool,
                               stream_sids, table_problems, transition_table, written_addresses)

HEADER = "alert tcp any any -> any 80"


def spec_rules(name):
    return os.path.join(SPEC_CASES, name + ".rules")


@pytest.fixture(scope="module")
def images(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("compiled"))
    cache = {}

    def build(name):
        if name not in cache:
            cache[name] = compile_ok(folder, spec_rules(name), name).image
        return cache[name]
    return build


def sids_per_segment(image, port, segments, direction=0, proto=6):
    return stream_sids(image, segments, proto=proto, port=port, direction=direction)


# ---------------------------------------------------------------------------
# Accepted syntax
# ---------------------------------------------------------------------------

def test_accepted_syntax_compiles_every_form(images):
    image = images("accepted")
    sids = {rule["sid"] for rule in image["rules"]}
    assert sids == set(range(1, 14))
    actions = {rule["sid"]: rule["action"] for rule in image["rules"]}
    assert actions[2] == "drop" and actions[1] == "alert"
    messages = {rule["sid"]: rule["msg"] for rule in image["rules"]}
    assert messages[1] == "plain literal"
    ports = {(entry["proto"], entry["port"]) for entry in image["ports"]}
    assert {(6, 80), (6, 502), (6, 503), (6, 20000), (17, 47808), (6, 23)} <= ports


def test_accepted_syntax_matches(images):
    image = images("accepted")
    assert sids_per_segment(image, 80, [b"GET /cgi-bin/sh HTTP", b"/cgi-bin/s", b"h"]) == \
        [{1}, set(), {1}]
    assert sids_per_segment(image, 80, [b"user=admin&pw=x",
                                        b"user=admin" + b"." * 9 + b"&pw="]) == [{2}, set()]
    modbus = bytes.fromhex("0001 0000 0006 0110 0000".replace(" ", ""))
    assert sids_per_segment(image, 503, [modbus, b"\x00\x01\x00\x01" + modbus[4:]]) == \
        [{3}, set()]
    assert sids_per_segment(image, 80, [b"xx q\"s;b\\e xx", b"q\"s;b\\\\e"]) == [{9}, set()]
    assert sids_per_segment(image, 80, [b"-" + b"1234567890" * 6 + b"123"]) == [{8}]
    # rules with both ports any reach class 0 and every class of the protocol
    assert sids_per_segment(image, 9999, [b"..XMARK-ANY.."]) == [{7}]
    assert sids_per_segment(image, 9999, [b"..XMARK-ANY.."], direction=1) == [{7}]
    assert sids_per_segment(image, 80, [b"..XMARK-ANY.."]) == [{7}]
    assert sids_per_segment(image, 20000, [b"..XMARK-ANY.."], direction=1) == [{7}]
    # udp and the source-port class
    assert sids_per_segment(image, 47808, [b"\x81\x0b..\xe8\x03", b"\x81\x0b..\xe7\x03"],
                            proto=17) == [{5}, set()]
    assert sids_per_segment(image, 20000, [b"\x05\x64" + bytes(8) + b"\x80"],
                            direction=1) == [{4}]
    assert sids_per_segment(image, 2406, [b"\xc9", b"\xc8"]) == [{12}, set()]
    assert sids_per_segment(image, 2405, [b"VAL\xff\xff\xff\xff", b"VAL\xff\xff\xff\xfe"]) == \
        [{11}, set()]


def test_comment_blank_and_continuation_lines_count_for_line_numbers(tmp_path):
    text = ("# comment\n\n" + HEADER + ' (msg:"a"; \\\n content:"ABC"; sid:1;)\n'
            + HEADER + ' (msg:"b"; content:!"X"; sid:2;)\n')
    result = compile_rules(str(tmp_path), text)
    assert result.returncode != 0
    assert re.search(r"rules\.rules:5\b.*\bsid 2\b", result.stderr), result.stderr


# A single rule gets this long to compile, against about 20 s for the 512-rule set.
ONE_RULE_SECONDS = 20


@pytest.mark.parametrize("options", ['offset:2047;', 'depth:700;'])
def test_offset_and_depth_in_range_compile(tmp_path, options):
    rule = f'{HEADER} (msg:"x"; content:"ABC"; {options} sid:1;)\n'
    result = compile_rules(str(tmp_path), rule, timeout=ONE_RULE_SECONDS)
    assert result.returncode == 0, result.stderr


def test_offset_1000_compiles_and_matches_at_its_position(tmp_path):
    image = compile_ok(str(tmp_path), f'{HEADER} (msg:"x"; content:"ABC"; offset:1000; '
                       f'sid:1;)\n', timeout=ONE_RULE_SECONDS).image
    assert sids_per_segment(image, 80, [b"." * 1000 + b"ABC", b"." * 999 + b"ABC",
                                        b"." * 1500 + b"ABC."]) == [{1}, set(), {1}]


# ---------------------------------------------------------------------------
# Refused input
# ---------------------------------------------------------------------------

REFUSED = [
    ("reject tcp any any -> any 80", 'content:"ABC";'),
    ("alert icmp any any -> any 80", 'content:"ABC";'),
    ("alert ip any any -> any 80", 'content:"ABC";'),
    ("alert tcp 10.0.0.1 any -> any 80", 'content:"ABC";'),
    ("alert tcp any any -> $HOME_NET 80", 'content:"ABC";'),
    ("alert tcp any 1:1024 -> any any", 'content:"ABC";'),
    ("alert tcp any any -> any [80,100:200]", 'content:"ABC";'),
    ("alert tcp any any -> any !80", 'content:"ABC";'),
    ("alert tcp any 80 -> any 502", 'content:"ABC";'),
    ("alert tcp any any <> any 80", 'content:"ABC";'),
    (HEADER, 'content:!"ABC";'),
    (HEADER, 'content:"ABC"; nocase;'),
    (HEADER, 'content:"' + "A" * 64 + '";'),
    (HEADER, 'content:"";'),
    (HEADER, 'content:"|4G|";'),
    (HEADER, 'content:"|414|";'),
    (HEADER, 'content:"ABC"; offset:2048;'),
    (HEADER, 'content:"ABC"; depth:2048;'),
    (HEADER, 'content:"ABC"; depth:2;'),
    (HEADER, 'content:"ABC"; content:"DEF"; distance:-1;'),
    (HEADER, 'content:"ABC"; content:"DEF"; distance:16384;'),
    (HEADER, 'content:"ABC"; content:"DEF"; within:16384;'),
    (HEADER, 'content:"ABC"; content:"DEF"; within:2;'),
    (HEADER, 'offset:5; content:"ABC";'),
    (HEADER, 'content:"ABC"; byte_test:3,>,5,0,relative;'),
    (HEADER, 'content:"ABC"; byte_test:2,<=,5,0,relative;'),
    (HEADER, 'content:"ABC"; byte_test:2,>,5;'),
    (HEADER, 'content:"ABC"; byte_test:4,>,4294967296,0,relative;'),
    (HEADER, 'content:"ABC"; byte_test:2,>,-1,0,relative;'),
    (HEADER, 'content:"ABC"; byte_test:2,>,5,0,relative,string;'),
    (HEADER, 'content:"ABC"; pcre:"/a/";'),
    (HEADER, 'content:"ABC"; isdataat:5;'),
    (HEADER, 'content:"ABC"; content:"DEF"; distance:0; content:"GH"; offset:5; depth:3;'),
    (HEADER, 'content:"ABC"; byte_test:1,=,1,0,relative; content:"D"; offset:8; depth:1;'),
    (HEADER, 'content:"AAA"; content:"BBB"; distance:20; content:"CCC"; distance:30;'),
    (HEADER, ''),
]


def assert_refused(result, rules_path, line, sid):
    assert result.returncode != 0
    assert not os.path.exists(result.output), "a refused compile wrote the image"
    messages = [text for text in result.stderr.splitlines() if text.strip()]
    assert len(messages) == 1, result.stderr
    assert rules_path in messages[0] or os.path.basename(rules_path) in messages[0]
    named = re.search(re.escape(os.path.basename(rules_path)) + r":(\d+)\b", messages[0])
    assert named and int(named.group(1)) == line, messages[0]
    if sid is not None:
        assert re.search(rf"\bsid {sid}\b", messages[0]), messages[0]


@pytest.mark.parametrize("header, options", REFUSED)
def test_refused_rule_names_file_line_and_sid(tmp_path, header, options):
    folder = str(tmp_path)
    text = (f'{HEADER} (msg:"good"; content:"fine"; sid:1;)\n'
            f"{header} (msg:\"bad\"; {options} sid:77;)\n")
    fill = os.path.join(folder, "fill.txt")
    result = compile_rules(folder, text, extra=("--fill", fill))
    assert_refused(result, os.path.join(folder, "rules.rules"), 2, 77)
    assert not os.path.exists(fill)


@pytest.mark.parametrize("text, line, sid", [
    (f'{HEADER} (msg:"a"; content:"A"; sid:5;)\n{HEADER} (msg:"b"; content:"B"; sid:5;)\n', 2, 5),
    (f'{HEADER} (msg:"a"; content:"A"; sid:0;)\n', 1, None),
    (f'{HEADER} (msg:"a"; content:"A";)\n', 1, None),
    (f'{HEADER} (msg:"a"; content:"A"; sid:3;\n', 1, None),
])
def test_refused_sid_and_syntax(tmp_path, text, line, sid):
    result = compile_rules(str(tmp_path), text)
    assert_refused(result, os.path.join(str(tmp_path), "rules.rules"), line, sid)


def test_refused_compile_leaves_an_existing_image_untouched(tmp_path):
    folder = str(tmp_path)
    output = os.path.join(folder, "rules.tbl.json")
    with open(output, "w") as handle:
        handle.write("previous image\n")
    result = compile_rules(folder, f'{HEADER} (msg:"a"; content:"A"; nocase; sid:1;)\n')
    assert result.returncode != 0
    with open(output) as handle:
        assert handle.read() == "previous image\n"


# ---------------------------------------------------------------------------
# Content escapes
# ---------------------------------------------------------------------------

ESCAPES = [
    (7201, b"ABC", b"|41 42|C"),
    (7202, b"ABD", b"|4142|D"),
    (7203, b'a"b', b'a\\"b'),
    (7204, b"x\\y", b"xy"),
    (7205, b"p;q", b"p\\;q"),
    (7206, b"\r\nEND\x00", b"\r\nEND0"),
    (7207, b"k:v", b"k|3a|v"),
    (7208, b"|pi|", b"/pi/"),
    (7209, b"\xff\xfe\x80", b"\xff\xfe\x81"),
]


@pytest.mark.parametrize("port, hit, miss", ESCAPES)
def test_content_escapes(images, port, hit, miss):
    image = images("escapes")
    sid = 201 + port - 7201
    assert sids_per_segment(image, port, [b"--" + hit + b"--", b"--" + miss + b"--"]) == \
        [{sid}, set()]


# ---------------------------------------------------------------------------
# Offset and depth per segment
# ---------------------------------------------------------------------------

def at(position, text, length=None, fill=b"."):
    data = fill * position + text
    if length is not None:
        data += fill * (length - len(data))
    return data


POSITIONAL = [
    (7301, [at(5, b"ABC"), at(6, b"ABC"), at(4, b"ABC"), at(7, b"ABC"), at(5, b"AB"), b"C..",
            at(5, b"ABC", 40)], [{301}, {301}, set(), set(), set(), set(), {301}]),
    (7302, [at(2, b"QQ"), at(3, b"QQ"), at(100, b"QQ"), at(1200, b"QQ")],
     [set(), {302}, {302}, {302}]),
    (7303, [at(2, b"ZZ"), at(3, b"ZZ"), b"ZZ", at(40, b"ZZ")], [{303}, set(), {303}, set()]),
    (7304, [b"\x01...\x02", b"\x01....", b"....\x02", b"\x01..\x02\x02", b"\x02...\x01"],
     [{304}, set(), set(), {304}, set()]),
    (7305, [at(40, b"TAIL"), at(39, b"TAIL"), at(41, b"TAIL"), at(40, b"TAIL", 100)],
     [{305}, set(), set(), {305}]),
    (7306, [at(2, b"XY"), at(3, b"XY"), at(6, b"XY"), at(7, b"XY")],
     [set(), {306}, {306}, set()]),
    # KK starts from E + 1 + d to E + d + w - length + 1, the chain rule of 5.2 and Snort
    (7307, [b"..\xaa.KK..", b"..\xaa..KK.", b"..\xaa...KK", b"..\xaaKK...", b"..\xaa....KK",
            b"..\xaa...", b"KK"],
     [{307}, {307}, {307}, set(), set(), set(), set()]),
    (7308, [b"\x01...\x02", b"\x02...\x01", b"\x01..\x02."], [{308}, set(), set()]),
]


@pytest.mark.parametrize("port, segments, expected", POSITIONAL)
def test_offset_and_depth_count_from_each_segment(images, port, segments, expected):
    assert sids_per_segment(images("positional"), port, segments) == expected


# ---------------------------------------------------------------------------
# Distance and within chains across segments
# ---------------------------------------------------------------------------

CHAINS = [
    # exact window of 2 to 7 bytes between AAA and BBB, across a boundary too
    (7401, [b"AAA..BBB"], [{401}]),
    (7401, [b"AAA.BBB"], [set()]),
    (7401, [b"AAA.......BBB"], [{401}]),
    (7401, [b"AAA........BBB"], [set()]),
    (7401, [b"..AAA.", b".BBB"], [set(), {401}]),
    (7401, [b"..AAA", b"........BBB"], [set(), set()]),
    # counted window of 40: DDD must end at most 40 bytes after CCC
    (7402, [b"..CCC", b"." * 20, b"." * 17 + b"DDD"], [set(), set(), {402}]),
    (7402, [b"..CCC", b"." * 20, b"." * 18 + b"DDD"], [set(), set(), set()]),
    (7402, [b"CCC" + b"." * 30 + b"CCC" + b"." * 30 + b"DDD"], [{402}]),
    # counted distance of 20 without within: no upper bound, for the rest of the direction
    (7403, [b"EEE" + b"." * 20 + b"FFF"], [{403}]),
    (7403, [b"EEE" + b"." * 19 + b"FFF"], [set()]),
    (7403, [b"EEE", b"." * 1000, b"." * 500 + b"FFF", b"FFF"], [set(), set(), {403}, {403}]),
    # a later content without modifiers reads as distance 0
    (7404, [b"HOST GET"], [set()]),
    (7404, [b"GET HOST"], [{404}]),
    (7404, [b"GETHOST"], [{404}]),
    (7404, [b"..GE", b"T..HO", b"ST"], [set(), set(), {404}]),
    # a chain after a positional set, in a later segment
    (7405, [b"..TAIL", b"\xab...", b"..TA", b"IL"], [set(), set(), set(), {405}]),
    (7405, [b"\xabTAIL"], [{405}]),
    # exact distance of 3 without within
    (7406, [b"MMM...NNN"], [{406}]),
    (7406, [b"MMM..NNN"], [set()]),
    (7406, [b"MMM", b"." * 300 + b"NNN"], [set(), {406}]),
    # a counted window belongs to the latest completion of SSS before TTT
    (7409, [b"SSS" + b"." * 22 + b"TTT"], [{409}]),
    (7409, [b"SSS" + b"." * 7 + b"SSS" + b"." * 12 + b"TTT"], [set()]),
    (7409, [b"SSS" + b"." * 7 + b"SSS" + b"." * 22 + b"TTT"], [{409}]),
    # three steps
    (7408, [b"R1.....R2.....R3"], [{408}]),
    (7408, [b"R1" + b"." * 9 + b"R2.R3"], [set()]),
    (7408, [b"R1.R2" + b"." * 9 + b"R3"], [set()]),
]


@pytest.mark.parametrize("port, segments, expected", CHAINS)
def test_chains_use_stream_positions(images, port, segments, expected):
    assert sids_per_segment(images("chains"), port, segments) == expected


COUNTED_BYTE_TEST = [
    (b"PPP" + b"." * 20 + b"\x07", {407}),
    (b"PPP" + b"." * 20 + b"\x08", set()),
    (b"PPP" + b"." * 19 + b"\x07.", set()),
    # a new completion inside the gap drops the first test
    (b"PPP" + b"." * 5 + b"PPP" + b"." * 12 + b"\x07" + b"." * 7 + b"\x00", set()),
    (b"PPP" + b"." * 5 + b"PPP" + b"." * 12 + b"\x00" + b"." * 7 + b"\x07", {407}),
]


@pytest.mark.parametrize("payload, expected", COUNTED_BYTE_TEST)
def test_counted_byte_test_keeps_latest_anchor(images, payload, expected):
    assert sids_per_segment(images("chains"), 7407, [payload]) == [expected]


def test_relative_byte_test_operand_in_next_segment_fails(images):
    image = images("chains")
    assert sids_per_segment(image, 7407, [b"PPP" + b"." * 10, b"." * 10 + b"\x07"]) == \
        [set(), set()]


# ---------------------------------------------------------------------------
# byte_test operators, sizes and endianness
# ---------------------------------------------------------------------------

OPERATORS = [
    (7001, b"\x31", b"\x32"), (7002, b"\x33", b"\x32"), (7003, b"\x32", b"\x33"),
    (7004, b"\x33", b"\x32"), (7005, b"\x04", b"\x03"), (7006, b"\x0e", b"\x0f"),
    (7007, b"\x32", b"\x31"), (7008, b"\x03", b"\x04"), (7009, b"\x33", b"\x32"),
    (7010, b"\x0f", b"\x0e"), (7011, b"\x32", b"\x33"),
    (7012, b"\x00", None), (7013, b"\xff", None), (7014, None, b"\x00"),
]


@pytest.mark.parametrize("port, true_operand, false_operand", OPERATORS)
def test_byte_test_operators(images, port, true_operand, false_operand):
    image = images("operators")
    sid = 101 + port - 7001
    if true_operand is not None:
        assert sids_per_segment(image, port, [b".BT=" + true_operand + b"."]) == [{sid}]
    if false_operand is not None:
        assert sids_per_segment(image, port, [b".BT=" + false_operand + b"."]) == [set()]
    assert sids_per_segment(image, port, [b".BT="]) == [set()]
    if port == 7014:
        for value in range(256):
            assert sids_per_segment(image, port, [b"BT=" + bytes([value])]) == [set()]


OPERANDS = [
    (7101, b"BT=\x12\x34", b"BT=\x34\x12"),
    (7102, b"BT=\x34\x12", b"BT=\x12\x34"),
    (7103, b"BT=\x12\x34", b"BT=\x34\x12"),
    (7104, b"BT=\x80\x00\x00\x01", b"BT=\x80\x00\x00\x00"),
    (7105, b"BT=\x44\x33\x22\x11", b"BT=\x11\x22\x33\x44"),
    (7106, b"BT=\x00\x01", b"BT=\x01\x00"),
    (7107, b"BT=..\x03\xe9", b"BT=..\x03\xe8"),
    (7107, b"BT=..\x03\xe9.", b"BT=\x03\xe9\x00\x00"),
    (7108, b"\x55..\x0b", b"\x55..\x0a"),
    (7108, b"\x55..\x0b..", b"\x55.."),
    (7109, b"....\x09", b"...\x09."),
    (7109, b"....\x09.....", b"...."),
    (7110, b"..\xaa.\x05", b"..\xaa\x05."),
    (7110, b"..\xaa.\x05", b"..\xaa."),
    (7111, b"BT=\x00\xff\xff\xff", b"BT=\x01\x00\x00\x00"),
    (7112, b"AB\x05CD", b"AB\x06CD"),
    (7112, b"AB\x05.CD", b"AB\x05D"),
    (7113, b"AB\x05\x06", b"AB\x05\x07"),
    (7113, b"AB\x05\x06", b"AB\x04\x06"),
    (7114, b"AB\x06\x05", b"AB\x05\x06"),
]


@pytest.mark.parametrize("port, hit, miss", OPERANDS)
def test_byte_test_sizes_endianness_and_forms(images, port, hit, miss):
    image = images("operands")
    sid = 121 + port - 7101
    assert sids_per_segment(image, port, [hit]) == [{sid}]
    assert sids_per_segment(image, port, [miss]) == [set()]


def test_positional_byte_test_stays_in_its_segment(images):
    image = images("operands")
    assert sids_per_segment(image, 7112, [b"..AB\x05", b"CD"]) == [set(), {132}]
    assert sids_per_segment(image, 7112, [b"..AB", b"\x05CD"]) == [set(), set()]
    assert sids_per_segment(image, 7110, [b"..\xaa.", b"\x05"]) == [set(), set()]
    assert sids_per_segment(image, 7108, [b"\x55..", b"\x0b"]) == [set(), set()]


# ---------------------------------------------------------------------------
# Fill limits
# ---------------------------------------------------------------------------

def positional_set(count):
    lines = []
    for index in range(count):
        port = 1000 + index % 15
        step = index // 15
        lines.append(f'alert tcp any any -> any {port} (msg:"r{index}"; '
                     f'content:"|{step // 6:02x} {step % 6:02x}|"; offset:0; depth:2; '
                     f'sid:{index + 1};)')
    return "\n".join(lines) + "\n"


@pytest.fixture(scope="module")
def full_set(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("full"))
    return compile_ok(folder, positional_set(512)).image


def test_512_rules_are_accepted(full_set):
    assert len(full_set["rules"]) == 512
    assert sorted(rule["index"] for rule in full_set["rules"]) == list(range(512))


def test_513_rules_are_refused(tmp_path):
    result = compile_rules(str(tmp_path), positional_set(513))
    assert result.returncode != 0
    assert not os.path.exists(result.output)
    assert "rules.rules" in result.stderr and "512" in result.stderr


def test_513_rules_refusal_names_the_rule(tmp_path):
    result = compile_rules(str(tmp_path), positional_set(513))
    assert_refused(result, os.path.join(str(tmp_path), "rules.rules"), 513, 513)


def test_512_positional_rules_take_every_lane(full_set):
    fill = full_set["fill"]
    assert {desc["lanes"] for desc in full_set["groups"] if desc["valid"]} == {0xFF}
    assert "full_replication" in fill
    for port in (1000, 1007, 1014):
        step = 34 if port - 1000 < 2 else 33
        segments = [bytes([(step - 1) // 6, (step - 1) % 6]) + b"..", b"\x05\x05.."]
        assert sids_per_segment(full_set, port, segments)[0] == \
            {port - 1000 + 1 + 15 * (step - 1)}


def window_rules(count):
    """Uncounted windows of 14 bytes, about 600 TRANS entries each, one class per rule."""
    return "".join(f'alert tcp any any -> any {1100 + index} (msg:"w{index}"; '
                   f'content:"AUT{LETTERS[index]}"; content:"admi{LETTERS[26 + index]}"; '
                   f'distance:0; within:14; sid:{index + 1};)\n' for index in range(count))


@pytest.fixture(scope="module")
def split_set(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("split"))
    return compile_ok(folder, window_rules(15)).image


def test_refused_full_replication_is_recorded(split_set):
    fill = split_set["fill"]
    masks = {desc["lanes"] for desc in split_set["groups"] if desc["valid"]}
    assert 0xFF not in masks and masks <= LAYOUT_MASKS
    assert "0123" in json.dumps(fill)
    assert "full_replication" in fill
    classes = {}
    for entry in split_set["classes"]:
        for group in entry["groups"]:
            classes.setdefault(entry["class"], set()).add(descriptor(split_set, group)["lanes"])
    assert all(len(lanes) == 1 for lanes in classes.values())
    for index in (0, 7, 14):
        literal = f"AUT{LETTERS[index]}".encode()
        second = f"admi{LETTERS[26 + index]}".encode()
        assert sids_per_segment(split_set, 1100 + index, [literal + b"." * 9 + second,
                                                          literal + b"." * 10 + second]) == \
            [{index + 1}, set()]
    assert member_problems(split_set) == []
    assert table_problems(split_set) == []
    for lane in range(8):
        assert written_addresses(split_set, TRANS, lane) == set(range(8192)), lane


def test_full_set_structure(full_set):
    assert member_problems(full_set) == []
    assert table_problems(full_set) == []


def test_each_lane_of_a_pair_set_is_written_in_full(full_set):
    for lane in range(8):
        assert written_addresses(full_set, TRANS, lane) == set(range(8192)), lane


def class_rules(count):
    return "".join(f'alert tcp any any -> any {1000 + index} (msg:"r{index}"; '
                   f'content:"LIT{index:02d}"; sid:{index + 1};)\n' for index in range(count))


def test_15_connection_classes_are_accepted(tmp_path):
    image = compile_ok(str(tmp_path), class_rules(15)).image
    assert sorted(entry["class"] for entry in image["ports"]) == list(range(1, 16))


def test_16_connection_classes_are_refused(tmp_path):
    result = compile_rules(str(tmp_path), class_rules(16))
    assert result.returncode != 0
    assert not os.path.exists(result.output)
    assert "15" in result.stderr


def test_16_connection_classes_refusal_names_the_rule(tmp_path):
    result = compile_rules(str(tmp_path), class_rules(16))
    assert_refused(result, os.path.join(str(tmp_path), "rules.rules"), 16, 16)


def port_list_rule(count):
    ports = ",".join(str(2000 + index) for index in range(count))
    return f'alert tcp any any -> any [{ports}] (msg:"x"; content:"ABC"; sid:1;)\n'


def test_32_class_entries_are_accepted_and_share_one_class(tmp_path):
    image = compile_ok(str(tmp_path), port_list_rule(32)).image
    assert len(image["ports"]) == 32
    assert len({entry["class"] for entry in image["ports"]}) == 1
    assert sids_per_segment(image, 2031, [b"..ABC"]) == [{1}]


def test_33_class_entries_are_refused(tmp_path):
    result = compile_rules(str(tmp_path), port_list_rule(33))
    assert result.returncode != 0
    assert not os.path.exists(result.output)
    assert "32" in result.stderr


def test_33_class_entries_refusal_names_the_rule(tmp_path):
    result = compile_rules(str(tmp_path), port_list_rule(33))
    assert_refused(result, os.path.join(str(tmp_path), "rules.rules"), 1, 1)


LETTERS = string.ascii_uppercase + string.ascii_lowercase + string.digits


def test_literals_beyond_27_byte_classes_split_into_two_groups(tmp_path):
    text = "".join(f'{HEADER} (msg:"w{index}"; content:"{LETTERS[index * 10:index * 10 + 10]}"; '
                   f'sid:{index + 1};)\n' for index in range(4))
    image = compile_ok(str(tmp_path), text).image
    (selection,) = [entry for entry in image["classes"] if entry["class"] == 1]
    assert len(selection["groups"]) == 2
    for index in range(4):
        literal = LETTERS[index * 10:index * 10 + 10].encode()
        assert sids_per_segment(image, 80, [b"." + literal + b"."]) == [{index + 1}]
    assert table_problems(image) == []


def test_literals_beyond_two_groups_are_refused(tmp_path):
    text = "".join(f'{HEADER} (msg:"w{index}"; content:"{LETTERS[index * 10:index * 10 + 10]}"; '
                   f'sid:{index + 1};)\n' for index in range(6))
    result = compile_rules(str(tmp_path), text)
    assert result.returncode != 0 and not os.path.exists(result.output)
    assert re.search(r"rules\.rules:\d+: sid \d+", result.stderr), result.stderr


def counted_rules(count):
    return "".join(f'{HEADER} (msg:"c{index}"; content:"K{index}A"; content:"K{index}B"; '
                   f'distance:0; within:{100 + index}; sid:{index + 1};)\n'
                   for index in range(count))


def test_three_counted_rules_take_two_groups(tmp_path):
    image = compile_ok(str(tmp_path), counted_rules(3)).image
    (selection,) = [entry for entry in image["classes"] if entry["class"] == 1]
    assert len(selection["groups"]) == 2
    for index in range(3):
        payload = f"K{index}A".encode() + b"." * 90 + f"K{index}B".encode()
        assert sids_per_segment(image, 80, [payload]) == [{index + 1}]


def test_five_counted_rules_are_refused(tmp_path):
    result = compile_rules(str(tmp_path), counted_rules(5))
    assert result.returncode != 0 and not os.path.exists(result.output)
    assert re.search(r"rules\.rules:\d+: sid \d+", result.stderr), result.stderr


# ---------------------------------------------------------------------------
# Image members, field ranges, reserved classes and sparse entries
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", ["accepted", "escapes", "positional", "chains", "operators",
                                  "operands"])
def test_image_members_and_field_ranges(images, name):
    assert member_problems(images(name)) == []


@pytest.mark.parametrize("name", ["accepted", "positional", "chains", "operands"])
def test_sparse_entries_actions_and_maps(images, name):
    assert table_problems(images(name)) == []


@pytest.mark.parametrize("name", ["accepted", "chains", "operands"])
def test_action_lists_are_packed_from_aux_word_1(images, name):
    image = images(name)
    memories = Memories(image)
    for pair in range(4):
        addresses = sorted(written_addresses(image, AUX, 2 * pair))
        assert addresses == list(range(1, len(addresses) + 1)), pair
    starts = set()
    for desc in image["groups"]:
        tables = GroupTables(memories, desc)
        starts |= {tables.action_list(state) for state in reachable(tables)} - {0}
    assert starts and max(starts) <= len(written_addresses(image, AUX, 0))


def test_committed_tiny_rule_set_structure(tmp_path):
    image = compile_ok(str(tmp_path), os.path.join(SPEC_CASES, "..", "rules", "tiny.rules"),
                       "tiny").image
    assert member_problems(image) == []
    assert table_problems(image) == []


def test_event_classes_never_come_from_a_class_map(images):
    for name in ("accepted", "positional", "operands"):
        image = images(name)
        for memory, _, address, data in image["writes"]:
            if memory == CMAP:
                assert 5 <= data <= 31, (name, address, data)


def prefilter_index(window):
    b0, b1, b2, b3 = window
    rotated = ((b3 << 4) | (b3 >> 4)) & 0xFF
    return ((b0 << 4) ^ (b1 << 2) ^ b2 ^ (rotated << 3)) & 0xFFF


def prefilter_groups(image):
    table = {}
    for address, data in image["prefilter"]:
        table[address] = {data >> shift & 63 for shift in (0, 7) if data >> (shift + 6) & 1}
    return table


def test_descriptor_fields_and_prefilter_fragments(tmp_path):
    text = (f'{HEADER} (msg:"long"; content:"/cgi-bin/sh"; sid:1;)\n'
            f'{HEADER} (msg:"other"; content:"LOGIN"; sid:2;)\n'
            f'alert tcp any any -> any 81 (msg:"short"; content:"AB"; sid:3;)\n'
            f'alert tcp any any -> any 81 (msg:"longer"; content:"WXYZW"; sid:4;)\n'
            f'alert tcp any any -> any 502 (msg:"position"; content:"|05|"; offset:7; depth:3; '
            f'sid:5;)\n')
    image = compile_ok(str(tmp_path), text).image
    skippable = descriptor(image, group_of_sid(image, 1))
    assert skippable["noskip"] == 0
    assert skippable["longest"] == len("/cgi-bin/sh")
    assert skippable["start"] == skippable["idle"] == skippable["resume"]
    assert skippable["depth"] == 0
    assert descriptor(image, group_of_sid(image, 3))["noskip"] == 1
    positional = descriptor(image, group_of_sid(image, 5))
    assert positional["depth"] == 10 and positional["longest"] >= 1

    table = prefilter_groups(image)
    for sid, literal in ((1, b"/cgi-bin/sh"), (2, b"LOGIN")):
        group = group_of_sid(image, sid)
        hits = [table.get(prefilter_index(literal[k:k + 4]), set())
                for k in range(len(literal) - 3)]
        assert any(group in groups or 63 in groups for groups in hits), sid
    noskip_groups = {group_of_sid(image, 3), group_of_sid(image, 4)}
    assert not any(groups & noskip_groups for groups in table.values())


def test_every_trans_address_of_the_lanes_is_written(images):
    image = images("chains")
    lanes = 0
    for desc in image["groups"]:
        lanes |= desc["lanes"] if desc["valid"] else 0
    for lane in range(8):
        if lanes >> lane & 1:
            assert written_addresses(image, TRANS, lane) == set(range(8192))


def test_trans_entry_check_field_names_the_addressing_class(images):
    image = images("chains")
    memories = Memories(image)
    for desc in image["groups"]:
        tables = GroupTables(memories, desc)
        owned = {}
        for state in reachable(tables):
            for cls in range(32):
                address, entry = tables.entry(state, cls)
                if entry >> 18 & 1 and entry >> 13 & 31 == cls:
                    assert (address, cls) not in owned
                    owned[(address, cls)] = state
        # every valid word of the lane that this group's states address is owned by the state
        # that the address and the check field name
        for (address, cls), state in owned.items():
            assert (address & ~31) | ((address & 31) ^ cls) == state


# ---------------------------------------------------------------------------
# Live update with --base
# ---------------------------------------------------------------------------

@pytest.fixture(scope="module")
def update(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("update"))
    base = compile_ok(folder, spec_rules("base"), "base")
    new = compile_ok(folder, spec_rules("update"), "update", base=base.output)
    return base.image, new.image, folder


def group_of_sid(image, sid):
    return [rule["group"] for rule in image["rules"] if rule["sid"] == sid][0]


def used_words(image):
    """Words that a running image reads, and the ACTION words of its states without actions.

    The first is a set of (memory, lane or pair, address). The second maps (pair, ACTION address)
    to the tags of running states that read the word and must not find their own tag in it."""
    memories = Memories(image)
    used, quiet = set(), {}
    for desc in image["groups"]:
        if not desc["valid"]:
            continue
        for lane in range(8):
            if not desc["lanes"] >> lane & 1:
                continue
            pair = lane // 2
            tables = GroupTables(memories, desc, lane)
            states = reachable(tables)
            maps = {desc["tail_map"]}
            for position in range(32):
                used.add((MAPSEL, pair, desc["slot"] << 5 | position))
                maps.add(memories.word(lane, MAPSEL, desc["slot"] << 5 | position))
            for cmap in maps:
                used.update((CMAP, pair, cmap << 8 | value) for value in range(256))
            used.update((ROOT, pair, root_address(desc["slot"], row, cls))
                        for row in (0, 1) for cls in range(32))
            for state in states:
                for cls in range(32):
                    address, entry = tables.entry(state, cls)
                    if entry >> 18 & 1 and entry >> 13 & 31 == cls:
                        used.add((TRANS, lane, address))
                words = tables.action_words(state)
                if words:
                    used.add((ACTION, pair, state & 0x3FF))
                else:
                    quiet.setdefault((pair, state & 0x3FF), set()).add(state >> 10)
                for address, action in words:
                    used.update((AUX, pair, address + k) for k in range(len(action)))
    return used, quiet


def test_update_keeps_rule_indices(update):
    base, new, _ = update
    old = {rule["sid"]: rule["index"] for rule in base["rules"]}
    fresh = {rule["sid"]: rule["index"] for rule in new["rules"]}
    for sid, index in old.items():
        if sid in fresh:
            assert fresh[sid] == index
    for sid in set(fresh) - set(old):
        assert fresh[sid] not in old.values()


def test_update_writes_only_free_words(update):
    base, new, _ = update
    before = Memories(base)
    used, quiet = used_words(base)
    assert any(place[0] == AUX for place in used)
    changed = []
    for memory, lane_mask, address, data in new["writes"]:
        if memory != ACTION:
            continue
        for pair in range(4):
            tags = quiet.get((pair, address), set()) if lane_mask >> 2 * pair & 1 else set()
            if data & 0x3FF and data >> 10 in tags:
                changed.append(((ACTION, pair, address), "gives actions to a running state",
                                data))
    for memory, lane_mask, address, data in new["writes"]:
        if memory == TRANS:
            places = [(memory, lane, address) for lane in range(8) if lane_mask >> lane & 1]
            old = [before.word(lane, TRANS, address) for _, lane, _ in places]
        elif memory in (ROOT, CMAP, MAPSEL, ACTION, AUX):
            places = [(memory, pair, address) for pair in range(4) if lane_mask >> 2 * pair & 1]
            old = [before.word(2 * pair, memory, address) for _, pair, _ in places]
        else:
            continue
        for place, value in zip(places, old):
            if place in used and value != data:
                changed.append((place, value, data))
    assert changed == []


def test_update_leaves_running_groups_unchanged(update):
    base, new, _ = update
    alone = Memories(base)
    loaded = Memories(base, new)
    for desc in base["groups"]:
        if not desc["valid"]:
            continue
        old_tables = GroupTables(alone, desc)
        mid_tables = GroupTables(loaded, desc)
        states = reachable(old_tables)
        assert transition_table(old_tables, states) == transition_table(mid_tables, states)
        for state in states:
            assert old_tables.actions(state) == mid_tables.actions(state)
        for position in range(40):
            for value in range(256):
                assert old_tables.byte_class(position, value) == \
                    mid_tables.byte_class(position, value)


def test_update_places_changed_group_in_a_free_slot(update):
    base, new, _ = update
    base_slots = {desc["slot"] for desc in base["groups"] if desc["valid"]}
    changed = descriptor(new, group_of_sid(new, 6))
    web = [entry["groups"] for entry in base["classes"]
           if entry["class"] == class_of(base, 6, 80) and entry["direction"] == 0][0]
    assert changed["group"] in web
    assert changed["slot"] not in base_slots
    base_states = set()
    memories = Memories(base)
    for desc in base["groups"]:
        if desc["valid"]:
            base_states |= reachable(GroupTables(memories, desc))
    loaded = Memories(base, new)
    new_states = reachable(GroupTables(loaded, changed))
    # States shared with a running version are read, never written (Specification 5.7).
    before, after = GroupTables(memories, changed), GroupTables(loaded, changed)
    for state in new_states & base_states:
        assert [before.entry(state, cls) for cls in range(32)] == \
            [after.entry(state, cls) for cls in range(32)]
        assert before.action_list(state) == after.action_list(state)


def test_update_keeps_unchanged_group(update):
    base, new, _ = update
    old = descriptor(base, group_of_sid(base, 3))
    kept = descriptor(new, group_of_sid(new, 3))
    assert kept == old
    old_tables = GroupTables(Memories(base), old)
    new_tables = GroupTables(Memories(new), kept)
    states = reachable(old_tables)
    assert reachable(new_tables) == states
    assert transition_table(old_tables, states) == transition_table(new_tables, states)


def test_update_loads_into_cleared_memories(update):
    base, new, _ = update
    alone = Memories(new)
    loaded = Memories(base, new)
    for desc in new["groups"]:
        if not desc["valid"]:
            continue
        first = GroupTables(alone, desc)
        second = GroupTables(loaded, desc)
        states = reachable(first)
        assert transition_table(first, states) == transition_table(second, states)
    assert sids_per_segment(new, 80, [b"GET /etc/passwd", b"user=admin&pw="]) == [{6}, {1}]
    assert sids_per_segment(new, 23, [b"su root" + b"." * 40 + b"passwd"]) == [{4}]
    assert sids_per_segment(base, 23, [b"su root" + b"." * 40 + b"passwd"]) == [set()]
    assert member_problems(new) == [] and table_problems(new) == []


def test_update_prefilter_is_a_union(update):
    base, new, _ = update

    def entries(image):
        result = {}
        for address, data in image["prefilter"]:
            groups = set()
            for shift in (0, 7):
                if data >> (shift + 6) & 1:
                    groups.add(data >> shift & 63)
            result[address] = groups
        return result
    old, fresh = entries(base), entries(new)
    for address, groups in old.items():
        assert groups <= fresh.get(address, set()) or 63 in fresh.get(address, set())


def test_update_without_a_free_slot_is_refused(tmp_path):
    folder = str(tmp_path)
    lines = []
    sid = 1
    for cls in range(15):
        for direction in range(2):
            side = f"any any -> any {3000 + cls}" if direction == 0 else \
                f"any {3000 + cls} -> any any"
            upper = LETTERS[:14] if direction == 0 else LETTERS[12:26]
            lower = LETTERS[26:40] if direction == 0 else LETTERS[38:52]
            for literal in (upper, lower):
                lines.append(f'alert tcp {side} (msg:"m{sid}"; content:"{literal}{cls:02d}"; '
                             f'sid:{sid};)')
                sid += 1
    base = compile_ok(folder, "\n".join(lines) + "\n", "base60")
    assert len([desc for desc in base.image["groups"] if desc["valid"]]) == 60
    changed = list(lines)
    for index in range(5):
        changed[4 * index] = changed[4 * index].replace("content:", 'content:"NEW"; content:', 1)
    result = compile_rules(folder, "\n".join(changed) + "\n", "new60", base=base.output)
    assert result.returncode != 0
    assert not os.path.exists(result.output)
    assert "slot" in result.stderr
    four = compile_rules(folder, "\n".join(changed[:16] + lines[16:]) + "\n", "new56",
                         base=base.output)
    assert four.returncode == 0, four.stderr


# ---------------------------------------------------------------------------
# Determinism
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", ["accepted", "chains"])
def test_same_input_gives_the_same_image(tmp_path, name):
    outputs = []
    for run in range(2):
        folder = tmp_path / f"run{run}"
        folder.mkdir()
        shutil.copy(spec_rules(name), folder / "set.rules")
        process = run_tool(["dyer.compiler", "set.rules", "-o", "set.tbl.json"], cwd=str(folder))
        assert process.returncode == 0, process.stderr
        outputs.append((folder / "set.tbl.json").read_bytes())
    assert outputs[0] == outputs[1]


def test_same_update_gives_the_same_image(tmp_path):
    outputs = []
    for run in range(2):
        folder = tmp_path / f"run{run}"
        folder.mkdir()
        shutil.copy(spec_rules("base"), folder / "base.rules")
        shutil.copy(spec_rules("update"), folder / "update.rules")
        for arguments in (["base.rules", "-o", "base.tbl.json"],
                          ["update.rules", "-o", "update.tbl.json", "--base", "base.tbl.json"]):
            process = run_tool(["dyer.compiler"] + arguments, cwd=str(folder))
            assert process.returncode == 0, process.stderr
        outputs.append((folder / "update.tbl.json").read_bytes())
    assert outputs[0] == outputs[1]
