# ---------------------------------------------------------------------------
# test_compiler.py : rule compiler, images and the 512-rule set
# ---------------------------------------------------------------------------

import importlib.util
import json
import os
import random
import re
import subprocess
import sys
import time

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SW = os.path.join(ROOT, "sw")
RULES = os.path.join(ROOT, "tests", "cases", "rules")
sys.path.insert(0, SW)

from dyer.compiler import automaton as automaton_module  # noqa: E402
from dyer.compiler.__main__ import main  # noqa: E402
from dyer.compiler.compile import Compilation  # noqa: E402
from dyer.compiler.parse import CompileError, Content, parse_file, parse_rule  # noqa: E402
from dyer.compiler.selfcheck import ImageLane, Walker, check_image  # noqa: E402
from dyer.compiler.tables import ACTION, AUX, CMAP, MAPSEL, ROOT as ROOT_MEMORY, TRANS  # noqa
from dyer.compiler.tables import Bin  # noqa: E402
from test_compiler_maps import transition_mismatches  # noqa: E402


def compile_file(path, tmp_path, *extra):
    output = os.path.join(str(tmp_path), os.path.basename(path) + ".tbl.json")
    assert main([path, "-o", output, *extra]) == 0
    with open(output) as handle:
        return json.load(handle)


def write_rules(tmp_path, name, lines):
    path = os.path.join(str(tmp_path), name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def walk(image, group, segments, lane=0):
    descriptor = next(g for g in image["groups"] if g["group"] == group)
    walker = Walker(*ImageLane(image, lane).view(descriptor))
    sids = {rule["index"]: rule["sid"] for rule in image["rules"]}
    state, counters = descriptor["start"], (0, 0)
    out = []
    for payload in segments:
        state, counters, reports = walker.walk(payload, state, counters)
        out.append(sorted({sids[rule] for rule, _ in reports}))
    return out


def group_of(image, sid):
    rule = next(rule for rule in image["rules"] if rule["sid"] == sid)
    return rule["group"]


# Committed generated files
def test_tiny_image_is_current(tmp_path):
    fresh = compile_file(os.path.join(RULES, "tiny.rules"), tmp_path)
    with open(os.path.join(RULES, "tiny.tbl.json")) as handle:
        committed = json.load(handle)
    assert committed["fill"]["generator"] == "dyer.compiler"
    fresh.pop("fill")
    committed.pop("fill")
    assert fresh == committed


def _generator():
    spec = importlib.util.spec_from_file_location("make_ics512",
                                                  os.path.join(RULES, "make_ics512.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_ics512_is_current():
    with open(os.path.join(RULES, "ics512.rules")) as handle:
        assert handle.read() == _generator().generate().text()


def test_ics512_mix():
    rules = parse_file(os.path.join(RULES, "ics512.rules"))
    assert len(rules) == 512
    unanchored = relative = byte_test = alert = 0
    for rule in rules:
        contents = [item for item in rule.items if isinstance(item, Content)]
        first = rule.items[0]
        plain = (isinstance(first, Content) and not first.positional()
                 and not first.relative() and 6 <= len(first.data) <= 16)
        chained = any(item.relative() for item in contents)
        tested = any(not isinstance(item, Content) for item in rule.items)
        unanchored += plain
        relative += chained
        byte_test += tested
        alert += rule.action == "alert"
        if not (plain or chained or tested):
            assert contents and all(item.positional() for item in contents), rule.text
    assert unanchored >= 0.20 * 512
    assert relative >= 0.15 * 512
    assert byte_test >= 0.10 * 512
    assert 0.15 * 512 <= alert <= 0.25 * 512


# Errors
BAD_RULES = [
    ("alert icmp any any -> any any (content:\"x\"; sid:1;)", "protocol"),
    ("alert tcp any any -> any 80 (content:\"abc\"; nocase; sid:2;)", "nocase"),
    ("alert tcp any any -> any 80 (content:\"abc\"; pcre:\"/a/\"; sid:3;)", "pcre"),
    ("alert tcp any [1:5] -> any 80 (content:\"abc\"; sid:4;)", "port"),
    ("alert tcp any any -> any 80 (content:\"abc\"; depth:2; sid:5;)", "depth"),
    ("alert tcp any any -> any 80 (content:\"a\"; content:\"b\"; distance:-2; sid:6;)",
     "negative distance"),
    ("alert tcp any any -> any 80 (content:\"|0G|\"; sid:7;)", "hex"),
    ("alert tcp any any -> any 80 (byte_test:3,>,1,0; content:\"x\"; sid:8;)", "operand"),
    ("alert tcp any any -> any 80 (content:\"" + "a" * 64 + "\"; sid:9;)", "longer"),
    ("alert tcp any 502 -> any 80 (content:\"abc\"; sid:10;)", "one side"),
    ("alert tcp any any -> any 80 (content:\"ab\"; content:\"cd\"; distance:20; "
     "content:\"ef\"; distance:30; sid:11;)", "more than one gap"),
    ("alert tcp any any -> any 80 (content:\"abc\"; content:\"x\"; offset:4; sid:12;)",
     "offset/depth after"),
    ("alert tcp any any -> any 80 (content:\"abc\"; byte_test:1,>,1,0,relative; "
     "byte_test:1,<,9,0,relative; sid:13;)", "same byte"),
]


@pytest.mark.parametrize("text, words", BAD_RULES)
def test_unsupported_rule_names_sid_and_line(text, words, tmp_path, capsys):
    path = write_rules(tmp_path, "bad.rules", ["# comment",
                                              "alert tcp any any -> any 80 (content:\"ok\"; "
                                              "sid:100;)", text])
    output = os.path.join(str(tmp_path), "bad.tbl.json")
    assert main([path, "-o", output]) == 1
    error = capsys.readouterr().err
    sid = text.split("sid:")[1].split(";")[0]
    assert f"bad.rules:3" in error and f"sid {sid}" in error, error
    assert words in error, error
    assert not os.path.exists(output)


def test_capacity_error_writes_nothing(tmp_path, capsys):
    lines = []
    for number in range(20):
        lines.append(f"alert tcp any any -> any {1000 + number} (content:\"|0{number % 10}|\"; "
                     f"offset:{number}; depth:1; sid:{number + 1};)")
    path = write_rules(tmp_path, "classes.rules", lines)
    output = os.path.join(str(tmp_path), "classes.tbl.json")
    assert main([path, "-o", output, "--fill", output + ".txt"]) == 1
    assert "connection classes" in capsys.readouterr().err
    assert not os.path.exists(output) and not os.path.exists(output + ".txt")


def test_duplicate_sid(tmp_path):
    path = write_rules(tmp_path, "twice.rules", [
        "alert tcp any any -> any 1 (content:\"a\"; sid:7;)",
        "alert tcp any any -> any 2 (content:\"b\"; sid:7;)"])
    with pytest.raises(CompileError, match="sid also used on line 1"):
        parse_file(path)
    with pytest.raises(CompileError, match="sid"):
        parse_rule("alert tcp any any -> any 1 (content:\"a\"; sid:x;)", "f", 1)


# Semantics through the packed image
@pytest.fixture(scope="module")
def tiny(tmp_path_factory):
    return compile_file(os.path.join(RULES, "tiny.rules"), tmp_path_factory.mktemp("tiny"),
                        "--check")


CASES = [
    (1000003, [b"GET /cgi-bin/sh HTTP/1.0"], [[1000003]]),
    (1000003, [b"GET /cgi-b", b"in/sh"], [[], [1000003]]),
    (1000004, [b"user=admin&pw=1"], [[1000004]]),
    (1000004, [b"user=admin12345678&pw="], [[1000004]]),
    (1000004, [b"user=admin123456789&pw="], [[]]),
    (1000004, [b"xuser=adm", b"in", b"&pw="], [[], [], [1000004]]),
    (1000005, [b"X-Len: 9"], [[1000005]]),
    (1000005, [b"X-Len: 8"], [[]]),
    (1000005, [b"X-Len: ", b"9"], [[], []]),
    (1000005, [b"X-Len:", b" 9"], [[], [1000005]]),
    (1000001, [bytes.fromhex("000100000006011000000065")], [[1000001]]),
    (1000001, [bytes.fromhex("000100000006011000000064")], [[]]),
    (1000001, [bytes.fromhex("0001000000060110"), bytes.fromhex("00000065")], [[], []]),
    (1000002, [bytes.fromhex("000100000006010800040000")], [[1000002]]),
    (1000002, [bytes.fromhex("ffff0001000000060108000400")], [[]]),
    (1000008, [bytes.fromhex("056405c4010203040506ff")], [[1000008]]),
    (1000008, [bytes.fromhex("056405c40102030405067f")], [[]]),
    (1000006, [b"su root" + b"x" * 16 + b"passwd"], [[1000006]]),
    (1000006, [b"su root" + b"x" * 15 + b"passwd"], [[]]),
    (1000006, [b"su root" + b"x" * 50 + b"passwd"], [[1000006]]),
    (1000006, [b"su root" + b"x" * 51 + b"passwd"], [[]]),
    (1000006, [b"su root" + b"x" * 20, b"x" * 30 + b"passwd"], [[], [1000006]]),
    (1000007, [bytes.fromhex("810b00001008")], [[1000007]]),
]


@pytest.mark.parametrize("sid, segments, expected", CASES)
def test_tiny_semantics(tiny, sid, segments, expected):
    reports = walk(tiny, group_of(tiny, sid), segments)
    assert [[s for s in seg if s == sid] for seg in reports] == expected


@pytest.fixture(scope="module")
def chains(tmp_path_factory):
    return compile_file(os.path.join(RULES, "chains.rules"), tmp_path_factory.mktemp("chains"),
                        "--check")


FILLER = b"." * 40
CHAIN_CASES = [
    # Counted window: the latest anchor restarts it, an uncounted one keeps every anchor
    (3101, [b"QQxQZ"], [[3101]]),
    (3101, [b"QQQZ"], [[]]),
    (3102, [b"RRRZ"], [[3102]]),
    (3101, [b"QQ" + FILLER[:18], b"QZ"], [[], [3101]]),
    (3101, [b"QQ" + FILLER[:19], b"QZ"], [[], []]),
    (3103, [b"HELLO" + FILLER[:20] + b"BYE"], [[3103]]),
    (3103, [b"HELLO" + FILLER[:19] + b"BYE"], [[]]),
    (3103, [b"HELLO" + FILLER[:10], FILLER[:10] + b"BYE", FILLER + b"BYE"], [[], [3103], [3103]]),
    (3104, [b"START" + FILLER[:17] + b"STOP"], [[]]),
    (3104, [b"START" + FILLER[:18] + b"STOP"], [[3104]]),
    (3104, [b"START" + FILLER[:20] + b"STOP"], [[3104]]),
    (3104, [b"START" + FILLER[:21] + b"STOP"], [[]]),
    (3105, [b"HD" + FILLER[:16] + b"A"], [[3105]]),
    (3105, [b"HD" + FILLER[:15] + b"A"], [[]]),
    (3105, [b"HD" + FILLER[:5] + b"HD" + FILLER[:9] + b"A"], [[]]),
    (3105, [b"HD" + FILLER[:10], FILLER[:6] + b"A"], [[], []]),
    (3106, [b"LEN=x6"], [[3106]]),
    (3106, [b"LEN=x5"], [[]]),
    (3106, [b"LEN=", b"x6"], [[], []]),
    (3107, [b"GET /x", b"y?passwd"], [[], [3107]]),
    (3107, [b"PUT /x", b"y?passwd"], [[], []]),
]


@pytest.mark.parametrize("sid, segments, expected", CHAIN_CASES)
def test_chain_semantics(chains, sid, segments, expected):
    reports = walk(chains, group_of(chains, sid), segments)
    assert [[s for s in seg if s == sid] for seg in reports] == expected


def test_every_lane_holds_the_same_tables(tiny):
    for group in tiny["groups"]:
        results = []
        for lane in range(8):
            if group["lanes"] >> lane & 1:
                results.append(walk(tiny, group["group"], [b"user=admin&pw=", b"/cgi-bin/sh"],
                                    lane))
        assert len(set(map(repr, results))) == 1


def test_image_limits(tiny):
    limits = {TRANS: (8192, 1 << 20), ROOT_MEMORY: (4096, 1 << 13), CMAP: (16384, 1 << 5),
              MAPSEL: (2048, 1 << 6), ACTION: (1024, 1 << 13), AUX: (1024, 1 << 18)}
    for memory, mask, address, data in tiny["writes"]:
        words, top = limits[memory]
        assert 0 <= address < words and 0 <= data < top
        assert mask and mask < 256
        if memory == CMAP:
            assert data >= 5
    for group in tiny["groups"]:
        assert group["depth"] < 2048 and 1 <= group["longest"] < 64
        assert max(group["idle"], group["start"], group["resume"]) < 8192
    for address, word in tiny["prefilter"]:
        assert 0 <= address < 4096 and word < (1 << 18)


# Default rows and action addresses
def test_state_id_parity_follows_the_default_row():
    compilation = Compilation(os.path.join(RULES, "chains.rules"))
    second = 0
    for placed in compilation.placed:
        automaton = placed.group.automaton
        assert [state & 1 for state in placed.ids] == automaton.row_of
        assert automaton.row_of[automaton.idle] == 0
        assert placed.group.entry_count <= automaton.entries_one_row()
        assert placed.root[:32] == [placed.ids[t] for t in automaton.rows[automaton.idle]]
        second += sum(automaton.row_of)
    assert second


def test_counted_window_runs_on_row_1(tmp_path):
    words = ["alpha", "bravo", "charlie", "delta", "echo", "foxtrot"]
    lines = [f"alert tcp any any -> any 21 (content:\"{word}\"; sid:{10 + k};)"
             for k, word in enumerate(words)]
    lines.append("alert tcp any any -> any 21 (content:\"AUTH\"; content:\"admin\"; "
                 "distance:0; within:400; sid:30;)")
    path = write_rules(tmp_path, "window.rules", lines)
    image = compile_file(path, tmp_path, "--check")
    detail = {g["group"]: g for g in image["fill"]["group_detail"]}
    window = detail[group_of(image, 30)]
    assert window["row1_states"] >= 10
    assert 3 * window["entries"] < window["entries_one_row"]
    assert walk(image, group_of(image, 30), [b"xAUTH" + b"." * 300, b"..admin"]) == [[], [30]]
    assert walk(image, group_of(image, 30), [b"xAUTH" + b"." * 400, b"admin"]) == [[], []]


def test_action_lists_are_addressed_directly(tiny):
    aux = {w[2]: w[3] for w in tiny["writes"] if w[0] == AUX}
    starts = sorted({w[3] & 0x3FF for w in tiny["writes"] if w[0] == ACTION and w[3]})
    assert starts[0] == 1 and any(address & 1 for address in starts[1:])
    assert sorted(aux) == list(range(1, len(aux) + 1))


def test_states_with_actions_take_any_id_with_their_own_action_word():
    home = Bin((0,))
    full = (1 << 32) - 1
    ids = [home.place_state(full, True, 0) for _ in range(40)]
    assert sorted(state >> 5 for state in ids) == list(range(40))
    assert max(ids) >= 1024 and len({state & 0x3FF for state in ids}) == 40

    ids += [home.place_state(0, True, 0) for _ in range(512 - 40)]
    ids += [home.place_state(0, True, 1) for _ in range(512)]
    assert None not in ids and len({state & 0x3FF for state in ids}) == 1024
    assert home.action_words_free() == 0
    assert home.place_state(0, True, 0) is None
    assert home.place_state(0, False, 0) is not None


def test_states_above_id_1023_keep_their_actions(monkeypatch):
    from dyer.host.image import Image
    from dyer.model import Device, lane as model_lane

    # With blocks 0 to 39 taken every state gets an id above 1,023 and a tag above 0.
    create = Bin.__init__

    def low_blocks_taken(self, pairs):
        create(self, pairs)
        for block in range(40):
            self.ids[block] = 0xFFFFFFFF

    monkeypatch.setattr(Bin, "__init__", low_blocks_taken)
    compilation = Compilation(os.path.join(RULES, "chains.rules"))
    image = compilation.image()
    check_image(compilation, image)
    lists = [data for memory, _, _, data in image["writes"] if memory == ACTION and data]
    assert lists and all(data >> 10 for data in lists)

    device = Device()
    device.load_image(Image(image))
    sids = {rule["index"]: rule["sid"] for rule in image["rules"]}
    for sid, segments, expected in CHAIN_CASES:
        descriptor = device.tables.active.descriptors[group_of(image, sid)]
        view = device.tables.view(descriptor)
        saved = (descriptor.start, (0, 0))
        found = []
        for payload in segments:
            result = model_lane.walk(view, payload, saved)
            saved = (result.state, result.counters)
            found.append([sids[rule] for rule, _ in result.reports if sids[rule] == sid][:1])
        assert found == expected, sid
        reports = walk(image, group_of(image, sid), segments)
        assert [[s for s in seg if s == sid] for seg in reports] == expected, sid


def _action_owners(image, lanes):
    """State ids that own an ACTION word of the pair set, from the groups' reachable states."""
    view = ImageLane(image, (lanes & -lanes).bit_length() - 1)
    owners = {}
    for descriptor in image["groups"]:
        if descriptor["lanes"] != lanes:
            continue
        delta, _, actions = view.view(descriptor)
        seen = {descriptor["idle"]}
        queue = [descriptor["idle"]]
        while queue:
            state = queue.pop()
            if actions(state):
                assert owners.setdefault(state & 0x3FF, state) == state
            for x in range(32):
                target = delta(state, x)
                if target not in seen:
                    seen.add(target)
                    queue.append(target)
    return owners


def test_action_words_carry_the_tag_of_their_state(ics512):
    for home in ics512["fill"]["bins"]:
        lanes = home["lanes"]
        words = {}
        for memory, mask, address, data in ics512["writes"]:
            if memory == ACTION and mask == lanes:
                assert address not in words
                words[address] = data
        assert sorted(words) == list(range(1024))
        owners = _action_owners(ics512, lanes)
        assert len(owners) == home["action_words"] == home["action_states"]
        for index, data in words.items():
            if index in owners:
                assert data >> 10 == owners[index] >> 10 and data & 0x3FF
            else:
                assert data == 0


# State merging
def test_states_merge_where_a_counter_is_idle(tiny):
    detail = {g["group"]: g for g in tiny["fill"]["group_detail"]}
    telnet = detail[group_of(tiny, 1000006)]
    assert telnet["merged"] > 0
    assert telnet["states"] + telnet["merged"] <= telnet["explored"]


def test_merge_keeps_the_idle_state_and_the_actions():
    compilation = Compilation(os.path.join(RULES, "tiny.rules"))
    for group in compilation.groups:
        automaton = group.automaton
        explored = automaton.raw_states
        final = automaton.final_of
        assert final[automaton.explored_start] == automaton.idle == 0
        for state, (_, actions) in enumerate(explored):
            assert automaton.actions[final[state]] == actions
        # byte classes differ per position after the maps are narrowed and shared
        assert transition_mismatches(automaton) == []


def test_selfcheck_fails_on_an_unsound_merge(monkeypatch):
    merge = automaton_module.GroupAutomaton._merge_states

    def unsound(self):
        events = (1 << automaton_module.EXP0) | (1 << automaton_module.EXP1)
        self.occurs = [mask & ~events for mask in self.occurs]
        merge(self)

    monkeypatch.setattr(automaton_module.GroupAutomaton, "_merge_states", unsound)
    compilation = Compilation(os.path.join(RULES, "chains.rules"))
    with pytest.raises(CompileError, match="self-check: .* image gives state"):
        check_image(compilation, compilation.image())


def test_selfcheck_fails_on_a_symbol_ruled_out(monkeypatch):
    possible = automaton_module.GroupAutomaton.possible
    monkeypatch.setattr(automaton_module.GroupAutomaton, "possible",
                        lambda self, config: (possible(self, config)[0], set()))
    compilation = Compilation(os.path.join(RULES, "chains.rules"))
    with pytest.raises(CompileError, match="ruled it out"):
        check_image(compilation, compilation.image())


# Self-check
@pytest.mark.parametrize("row", [0, 1])
def test_selfcheck_fails_on_a_corrupted_image(row):
    compilation = Compilation(os.path.join(RULES, "chains.rules"))
    image = compilation.image()
    check_image(compilation, image)
    slots = {placed.slot for placed in compilation.placed if any(placed.group.automaton.row_of)}
    for write in image["writes"]:
        if (write[0] == ROOT_MEMORY and write[2] >> 5 & 1 == row and write[2] >> 6 in slots
                and write[2] & 31 >= 5):
            write[3] ^= 2
    with pytest.raises(CompileError, match="self-check"):
        check_image(compilation, image, count=200)


# Live update
def _live(image):
    """Addresses that the running image needs unchanged, per memory and lane mask bit."""
    from dyer.compiler.update import BaseImage
    path = image["_path"]
    base = BaseImage(path)
    live = {}
    for pairs, used in base.used.items():
        lanes = sum(3 << (2 * p) for p in pairs)
        live[(TRANS, lanes)] = set(used.trans)
        live[(ACTION, lanes)] = set(used.action)
        live[(AUX, lanes)] = set(used.aux)
        live[(CMAP, lanes)] = {(m << 8) | v for m in used.maps.values() for v in range(256)}
    slots = {g["slot"] for g in image["groups"]}
    return live, slots


def test_update_leaves_running_tables_alone(tmp_path):
    base_path = os.path.join(str(tmp_path), "base.tbl.json")
    assert main([os.path.join(RULES, "tiny.rules"), "-o", base_path]) == 0
    new_rules = os.path.join(RULES, "tiny_v2.rules")
    new_path = os.path.join(str(tmp_path), "v2.tbl.json")
    assert main([new_rules, "-o", new_path, "--base", base_path, "--check"]) == 0
    with open(base_path) as handle:
        base = json.load(handle)
    with open(new_path) as handle:
        new = json.load(handle)
    base["_path"] = base_path
    live, base_slots = _live(base)

    base_content = {}
    for memory, mask, address, data in base["writes"]:
        base_content[(memory, mask, address)] = data
    for memory, mask, address, data in new["writes"]:
        if address in live.get((memory, mask), ()):
            assert base_content[(memory, mask, address)] == data, (memory, address)
    new_slots = {g["slot"] for g in new["groups"]}
    changed = [g for g in new["groups"] if g["slot"] not in base_slots]
    assert changed and len(changed) < len(new["groups"])
    for memory, mask, address, data in new["writes"]:
        slot = address >> 6 if memory == ROOT_MEMORY else address >> 5
        if memory in (ROOT_MEMORY, MAPSEL) and slot in base_slots:
            assert base_content[(memory, mask, address)] == data
    assert new_slots - base_slots == {g["slot"] for g in changed}

    indexes = {rule["sid"]: rule["index"] for rule in new["rules"]}
    old = {rule["sid"]: rule["index"] for rule in base["rules"]}
    for sid, index in indexes.items():
        if sid in old:
            assert old[sid] == index
        else:
            assert index not in old.values()

    assert walk(new, group_of(new, 1000001),
                [bytes.fromhex("000100000006011000000078")]) == [[]]
    assert walk(new, group_of(new, 1000001),
                [bytes.fromhex("000100000006011000000079")]) == [[1000001]]
    assert walk(new, group_of(new, 1000009), [b"POST /fw/upload"])[0] == [1000009]


def test_update_without_room_fails_cleanly(tmp_path, capsys):
    def rule_set(tag):
        lines = []
        for number in range(12):
            port = 3000 + number
            lines.append(f"alert tcp any any -> any {port} (content:\"{tag}{number:02d}head\"; "
                         f"depth:12; sid:{100 + number};)")
            lines.append(f"alert tcp any any -> any {port} (content:\"{tag}stream{number:02d}\"; "
                         f"sid:{200 + number};)")
            lines.append(f"alert tcp any {port} -> any any (content:\"{tag}back{number:02d}x\"; "
                         f"offset:1; depth:11; sid:{300 + number};)")
        return lines

    base_path = os.path.join(str(tmp_path), "base.tbl.json")
    assert main([write_rules(tmp_path, "a.rules", rule_set("aa")), "-o", base_path]) == 0
    output = os.path.join(str(tmp_path), "b.tbl.json")
    assert main([write_rules(tmp_path, "b.rules", rule_set("bb")), "-o", output,
                 "--base", base_path]) == 1
    error = capsys.readouterr().err
    assert "free next to the running image" in error
    assert not os.path.exists(output)


def test_command_line_runs_as_module(tmp_path):
    output = os.path.join(str(tmp_path), "tiny.tbl.json")
    done = subprocess.run([sys.executable, "-m", "dyer.compiler",
                           os.path.join(RULES, "tiny.rules"), "-o", output, "--fill",
                           output + ".txt", "--check"],
                          env=dict(os.environ, PYTHONPATH=SW), capture_output=True, text=True)
    assert done.returncode == 0, done.stderr
    with open(output + ".txt") as handle:
        report = handle.read()
    assert "TRANS entries" in report and "self-check payloads" in report


# Full set
@pytest.fixture(scope="module")
def ics512(tmp_path_factory):
    return compile_file(os.path.join(RULES, "ics512.rules"), tmp_path_factory.mktemp("ics512"),
                        "--check")


def test_ics512_compiles_with_four_lanes_per_class(ics512):
    fill = ics512["fill"]
    assert min(fill["replication_lanes"].values()) >= 4, fill["layouts_refused"]


def test_ics512_fill_figures(ics512):
    fill = ics512["fill"]
    assert fill["rules"] == 512
    assert fill["selfcheck"]["reports"] > 0
    for home in fill["bins"]:
        assert home["trans_entries"] <= 8192 and home["class_maps"] <= 64
        assert home["aux_words"] <= 1024 and home["action_words"] <= 1024
    assert [lane["lane"] for lane in fill["lanes"]] == list(range(8))

    # More action lists than a 9-bit pointer could reach, and fewer entries with two rows
    full = fill["full_replication"]
    assert 511 < full["needs"]["action_lists"] <= full["limits"]["action_lists"]
    groups = fill["group_detail"]
    assert full["needs"]["trans_entries"] == sum(g["entries"] for g in groups)
    assert sum(g["entries"] for g in groups) < 0.9 * sum(g["entries_one_row"] for g in groups)
    assert full["fits"] == (fill["layout"] == [[0, 1, 2, 3]])


# Offset and depth up to byte 2,047
ANCHORS = (0, 15, 16, 17, 700, 2000, 2047)
FOLLOWING = ('content:"DEF"; distance:0; within:10;', 'content:"DEF"; distance:20;',
             'content:"DEF"; distance:2; within:40;')
COMPILE_SECONDS = 20


def _window_options():
    options = [f"offset:{offset};" for offset in ANCHORS]
    options += [f"depth:{depth};" for depth in ANCHORS if depth >= 3]
    options += [f"offset:{offset}; depth:{depth};" for offset in ANCHORS for depth in ANCHORS
                if depth >= 3 and offset + depth <= 2047]
    return options


def _chain_options():
    anchors = [f"offset:{offset}; depth:3;" for offset in ANCHORS if offset + 3 <= 2047]
    anchors += ["offset:17; depth:16;", "depth:700;", "offset:16; depth:700;",
                "offset:2000; depth:47;", "depth:2047;"]
    return [f"{anchor} {following}" for anchor in anchors for following in FOLLOWING]


def _numbers(options):
    values = {}
    for part in options.split(";"):
        name, _, number = part.partition(":")
        if number.strip().isdigit():
            values.setdefault(name.strip(), int(number))
    return values


def _window_payloads(options, generator):
    """Segments with ABC at each end of its window and one byte outside, and DEF at each end of
    the following window."""
    first, _, rest = options.partition("content:")
    numbers = _numbers(first)
    low = numbers.get("offset", 0)
    high = low + numbers["depth"] - 3 if "depth" in numbers else low + 300
    follow = _numbers(rest)
    out = []
    for start in sorted({max(low - 1, 0), low, low + 1, high - 1, high, high + 1}):
        finishes = [None]
        if rest:
            distance = follow.get("distance", 0)
            finishes = [distance - 1, distance, distance + 1]
            if "within" in follow:
                finishes += [distance + follow["within"] - 3, distance + follow["within"] - 2]
        for finish in finishes:
            body = bytearray(generator.choice(b"xyz") for _ in range(start))
            body += b"ABC"
            if finish is not None and finish >= 0:
                body += bytes(generator.choice(b"xyz") for _ in range(finish)) + b"DEF"
            body += bytes(generator.choice(b"xyz") for _ in range(generator.choice((0, 1, 20))))
            out.append(bytes(body))
    return out


def _random_segment(generator):
    size = generator.choice((0, 10, 40, 700, 2060))
    body = bytearray(generator.choice(b"ABCDEFx") for _ in range(size))
    for _ in range(generator.randint(0, 6)):
        start = max(0, generator.choice(ANCHORS) + generator.randint(-3, 3))
        word = generator.choice((b"ABC", b"DEF", b"AB", b"C"))
        if start + len(word) <= size:
            body[start:start + len(word)] = word
    return bytes(body)


class _ModelWalk:
    """Every group of an image walked by the reference model's job steps."""

    def __init__(self, image):
        from dyer.host.image import Image
        from dyer.model import Device

        device = Device()
        device.load_image(Image(image))
        self.sids = {rule["index"]: rule["sid"] for rule in image["rules"]}
        self.views = []
        for group in image["groups"]:
            descriptor = device.tables.active.descriptors[group["group"]]
            self.views.append((descriptor, device.tables.view(descriptor)))

    def __call__(self, segments):
        from dyer.model import lane as model_lane

        found = [set() for _ in segments]
        for descriptor, view in self.views:
            saved = (descriptor.start, (0, 0))
            for number, payload in enumerate(segments):
                result = model_lane.walk(view, payload, saved)
                saved = (result.state, result.counters)
                found[number] |= {self.sids[rule] for rule, _ in result.reports}
        return found


def _oracle_sids(text, segments):
    from dyer.oracle import Stream, parse_rules, reports_in_last_segment

    rules = parse_rules(text)
    stream = Stream()
    found = []
    for payload in segments:
        stream.append(payload)
        found.append({rule.sid for rule in rules if reports_in_last_segment(rule, stream)})
    return found


def _compile_timed(tmp_path, lines):
    path = write_rules(tmp_path, "window.rules", lines)
    started = time.time()
    compilation = Compilation(path)
    image = compilation.image()
    check_image(compilation, image)
    return image, time.time() - started


def _compare(text, image, streams):
    model = _ModelWalk(image)
    reports = 0
    for segments in streams:
        expected = _oracle_sids(text, segments)
        assert model(segments) == expected, (text, [len(s) for s in segments])
        reports += sum(map(len, expected))
    return reports


@pytest.mark.parametrize("options", _window_options() + _chain_options())
def test_offset_and_depth_match_the_oracle(tmp_path, options):
    text = f'alert tcp any any -> any 80 (msg:"w"; content:"ABC"; {options} sid:1;)'
    image, seconds = _compile_timed(tmp_path, [text])
    assert seconds < COMPILE_SECONDS
    assert image["fill"]["trans_entries_total"] <= 8192

    # Each crafted segment alone, after a long segment without a match, and cut in two
    generator = random.Random(options)
    crafted = _window_payloads(options, generator)
    streams = [[payload] for payload in crafted]
    streams += [[b"xABCx" * 450, payload] for payload in crafted[::2]]
    for payload in crafted[1::2]:
        cut = generator.randint(0, len(payload))
        streams.append([payload[:cut], payload[cut:]])
    streams += [[_random_segment(generator) for _ in range(generator.randint(1, 3))]
                for _ in range(12)]
    assert _compare(text, image, streams) > 0


@pytest.mark.parametrize("options, entries", [("offset:2047;", 8), ("depth:700;", 8),
                                              ("offset:2000; depth:47;", 8),
                                              ("offset:700; depth:3;", 8)])
def test_large_windows_are_counted_in_few_entries(tmp_path, options, entries):
    text = f'alert tcp any any -> any 80 (msg:"w"; content:"ABC"; {options} sid:1;)'
    image, _ = _compile_timed(tmp_path, [text])
    detail = image["fill"]["group_detail"][0]
    assert detail["entries"] <= entries and detail["states"] <= 12
    assert detail["depth"] == sum(_numbers(options).values())
    loads = [data & 0x3FFF for memory, _, _, data in image["writes"]
             if memory == AUX and data >> 15 & 3 == 1]
    assert loads and all(value >= 16 or value == 0 for value in loads)


def test_offset_counts_from_each_segment_start(tmp_path):
    text = 'alert tcp any any -> any 80 (msg:"w"; content:"ABC"; offset:2000; depth:5; sid:1;)'
    image, _ = _compile_timed(tmp_path, [text])
    filler = b"x" * 2000
    segments = [filler[:1990], filler[:10] + b"ABC", filler + b"ABC", filler[:1999] + b"ABC",
                filler + b"xxABC", filler + b"xxxABC"]
    assert _ModelWalk(image)(segments) == [set(), set(), {1}, set(), {1}, set()]
    assert _oracle_sids(text, segments) == [set(), set(), {1}, set(), {1}, set()]


def test_zone_counter_takes_a_group_of_its_own(tmp_path):
    lines = ['alert tcp any any -> any 80 (msg:"a"; content:"ABC"; depth:700; content:"DEF"; '
             'distance:20; sid:1;)',
             'alert tcp any any -> any 80 (msg:"b"; content:"GHIJ"; content:"KLM"; '
             'distance:30; sid:2;)',
             'alert tcp any any -> any 80 (msg:"c"; content:"NOPQ"; content:"RST"; '
             'distance:0; within:100; sid:3;)']
    image, _ = _compile_timed(tmp_path, lines)
    assert len(image["groups"]) == 2
    assert group_of(image, 2) == group_of(image, 3) != group_of(image, 1)
    streams = [[b"x" * 600 + b"ABC" + b"x" * 30 + b"DEF"], [b"GHIJ" + b"x" * 40, b"KLM"],
               [b"NOPQ" + b"x" * 90 + b"RST", b"x" * 695 + b"ABC", b"x" * 20 + b"DEF"]]
    assert _compare("\n".join(lines), image, streams) == 4


def test_zone_counter_shortage_names_a_rule(tmp_path, capsys):
    lines = [f'alert tcp any any -> any 80 (msg:"a"; content:"A{k}C"; depth:700; '
             f'content:"D{k}F"; distance:20; sid:{k + 1};)' for k in range(3)]
    path = write_rules(tmp_path, "counters.rules", lines)
    assert main([path, "-o", os.path.join(str(tmp_path), "counters.tbl.json")]) == 1
    error = capsys.readouterr().err
    assert "gap of 16 bytes or more" in error and re.search(r"counters\.rules:\d: sid \d", error)


@pytest.mark.parametrize("options", ['content:"XY"; depth:700; content:"ABC"; depth:20; '
                                     'content:"DEF"; distance:0; within:10;',
                                     'content:"XY"; depth:60; content:"ABC"; depth:20; '
                                     'content:"DEF"; distance:3;'])
def test_anchor_age_is_kept_across_a_zone(tmp_path, options):
    text = f'alert tcp any any -> any 80 (msg:"w"; {options} sid:1;)'
    image, _ = _compile_timed(tmp_path, [text])
    assert image["fill"]["group_detail"][0]["zones"]

    # ABC anchors the chain, and XY completes the set before or after it
    generator = random.Random(options)
    streams = []
    for anchor in (0, 5, 17):
        for late in (-4, 2, 8, 40, 55, 300):
            for gap in (0, 1, 2, 3, 8, 20, 90):
                body = bytearray(b"." * (anchor + 3 + max(late, gap) + 10))
                body[anchor:anchor + 3] = b"ABC"
                start = anchor + late if late < 0 else anchor + 3 + late
                if start >= 0:
                    body[start:start + 2] = b"XY"
                finish = max(anchor + 3 + gap, start + 2)
                body[finish:finish + 3] = b"DEF"
                streams.append([bytes(body)])
    streams += [[_random_segment(generator) for _ in range(2)] for _ in range(10)]
    assert _compare(text, image, streams) > 10


@pytest.mark.parametrize("options, filler", [
    ('content:"CD"; depth:10; content:"AC"; offset:2; depth:8; byte_test:1,>,66,0,relative;', 2),
    ('content:"CD"; depth:700; content:"AC"; offset:17; depth:700; '
     'byte_test:1,>,66,0,relative;', 20)])
def test_chain_byte_test_reads_after_the_set(tmp_path, options, filler):
    # In the first two payloads the operand right after AC is the byte that completes the set.
    text = f'alert tcp any any -> any 80 (msg:"w"; {options} sid:1;)'
    image, _ = _compile_timed(tmp_path, [text])
    model = _ModelWalk(image)
    for tail, expected in ((b"ACDC", set()), (b"ACCxACDC", set()), (b"CDACCx", {1}),
                           (b"CDACBx", set()), (b"ACxCDx", set())):
        segments = [b"x" * filler + tail]
        assert _oracle_sids(text, segments) == [expected]
        assert model(segments) == [expected], tail
