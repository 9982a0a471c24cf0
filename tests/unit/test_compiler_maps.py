# ---------------------------------------------------------------------------
# test_compiler_maps.py : narrowed and shared class maps, id parity
# ---------------------------------------------------------------------------

import json
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SW = os.path.join(ROOT, "sw")
RULES = os.path.join(ROOT, "tests", "cases", "rules")
sys.path.insert(0, SW)

from dyer.compiler import classmaps, parity  # noqa: E402
from dyer.compiler.__main__ import main  # noqa: E402
from dyer.compiler.automaton import CLASSES, FIRST_CLASS  # noqa: E402
from dyer.compiler.compile import Compilation  # noqa: E402
from dyer.compiler.selfcheck import ImageLane, Walker  # noqa: E402
from dyer.compiler.tables import ACTION, MAPSEL, TRANS  # noqa: E402


def compile_text(tmp_path, lines, *extra, name="maps.rules"):
    path = os.path.join(str(tmp_path), name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    output = path + ".tbl.json"
    code = main([path, "-o", output, *extra])
    if code != 0:
        return None
    with open(output) as handle:
        return json.load(handle)


def sids_of(image, group, segments):
    descriptor = next(g for g in image["groups"] if g["group"] == group)
    walker = Walker(*ImageLane(image, 0).view(descriptor))
    sids = {rule["index"]: rule["sid"] for rule in image["rules"]}
    state, counters = descriptor["start"], (0, 0)
    out = []
    for payload in segments:
        state, counters, reports = walker.walk(payload, state, counters)
        out.append(sorted({sids[rule] for rule, _ in reports}))
    return out


def group_of(image, sid):
    return next(rule["group"] for rule in image["rules"] if rule["sid"] == sid)


def detail(image, group):
    return next(g for g in image["fill"]["group_detail"] if g["group"] == group)


def transition_mismatches(automaton, step=1):
    """(state, bucket, byte) where the final DFA and its maps leave the DFA as explored.

    The explored DFA is walked from its start with the maps of the exploration, SEG leading to
    bucket 0 and the idle state taken at every bucket, and every byte it meets at a bucket must
    lead the final DFA to the final state of the explored target.
    """
    plan = automaton.plan
    explored = [tuple(plan.explored_class_of(b, v) for v in range(256))
                for b in range(classmaps.BUCKETS)]
    rows = automaton.raw_rows
    final = automaton.final_of
    seen = set()
    work = [(automaton.explored_start, b) for b in range(classmaps.BUCKETS)]
    out = []
    while work:
        state, bucket = work.pop()
        if (state, bucket) in seen:
            continue
        seen.add((state, bucket))
        row = rows[state]
        for symbol, target in row.items():
            if symbol < FIRST_CLASS:
                if automaton.rows[final[state]][symbol] != final[target]:
                    out.append((state, bucket, -symbol))
                work.append((target, 0 if symbol == 0 else bucket))
        if not any(symbol >= FIRST_CLASS for symbol in row):
            continue
        following = min(bucket + 1, classmaps.TAIL)
        for value in range(0, 256, step):
            target = row.get(explored[bucket][value])
            if target is None:
                out.append((state, bucket, value))
                continue
            label = automaton.position_maps[bucket][value]
            if automaton.rows[final[state]][label] != final[target]:
                out.append((state, bucket, value))
            work.append((target, following))
    return out


# Byte_tests and contents at fixed positions after one anchor byte
ANCHORED = ([f'alert udp any any -> any 47808 (msg:"t{value}"; content:"|81|"; depth:1; '
             f'byte_test:1,>,{value},6; sid:{k + 1};)'
             for k, value in enumerate((40, 80, 120, 160, 200))]
            + [f'alert udp any any -> any 47808 (msg:"p{position}"; content:"|81|"; depth:1; '
               f'content:"|{value:02x}|"; offset:{position}; depth:1; sid:{10 + position};)'
               for position, value in ((2, 0x30), (3, 0x60), (4, 0x90), (5, 0xC0))])


def test_narrowing_removes_labels_that_a_position_does_not_need(tmp_path, monkeypatch):
    narrowed = compile_text(tmp_path, ANCHORED, "--check")
    assert narrowed is not None

    def planned(automaton):
        return classmaps.planned_maps(automaton.plan), None

    monkeypatch.setattr(classmaps, "narrow", planned)
    whole = compile_text(tmp_path, ANCHORED, "--check", name="planned.rules")
    assert whole is not None
    group = group_of(narrowed, 1)
    assert 2 * detail(narrowed, group)["entries"] < detail(whole, group)["entries"]
    payload = bytes([0x81, 0, 0x30, 0, 0, 0, 100])
    assert sids_of(narrowed, group, [payload]) == sids_of(whole, group, [payload]) \
        == [[1, 2, 12]]


def test_selfcheck_refuses_a_wrong_map(tmp_path, monkeypatch):
    table = classmaps._Cluster.table

    def broken(self):
        out = table(self)
        # the label of byte 0x81 is given to every byte
        return tuple(out[0x81] for _ in out)

    monkeypatch.setattr(classmaps._Cluster, "table", broken)
    assert compile_text(tmp_path, ANCHORED, "--check") is None


def test_final_tables_follow_the_explored_dfa(tmp_path):
    path = os.path.join(str(tmp_path), "mixed.rules")
    with open(path, "w") as handle:
        handle.write("\n".join(ANCHORED + positional_set(3, 6, seed=2, first_sid=100)) + "\n")
    compilation = Compilation(path)
    for group in compilation.groups:
        assert transition_mismatches(group.automaton) == []

    # one byte moved to another label at position 0 is found
    automaton = compilation.groups[0].automaton
    table = list(automaton.position_maps[0])
    table[0x81] = next(x for x in table if x != table[0x81])
    automaton.position_maps[0] = tuple(table)
    assert transition_mismatches(automaton)


def test_reach_puts_segment_starts_at_bucket_zero():
    # state 1 is entered by SEG and moves on every byte to state 2
    rows = [[1] + [0] * (CLASSES - 1), [1] + [2] * (CLASSES - 1), [1] + [0] * (CLASSES - 1)]
    byte = ((1 << CLASSES) - 1) & ~((1 << FIRST_CLASS) - 1)
    occurs = [1 | byte, 1 | byte, 1 | byte]
    maps = [tuple([FIRST_CLASS] * 256)] * classmaps.BUCKETS
    at = classmaps.reach(rows, occurs, maps, 0)
    assert at[1] == 1
    assert at[2] == 2
    assert at[0] == (1 << classmaps.BUCKETS) - 1


# Maps shared between groups
def positional_values(classes, positions, seed, first_sid=1):
    generator = random.Random(seed)
    return [(first_sid + klass * positions + position, klass, position, generator.randrange(256))
            for klass in range(classes) for position in range(positions)]


def positional_set(classes, positions, seed, first_sid=1):
    return [f'alert tcp any any -> any {2000 + klass} (msg:"p{sid}"; '
            f'content:"|{value:02x}|"; offset:{position}; depth:1; '
            f'content:"|{(value + 1) % 256:02x}|"; offset:{position + 1}; depth:1; sid:{sid};)'
            for sid, klass, position, value in positional_values(classes, positions, seed,
                                                                 first_sid)]


def test_equal_partitions_share_one_map(tmp_path):
    lines = [f'alert tcp any any -> any {3000 + n} (msg:"e{n}"; content:"|05|"; offset:0; '
             f'depth:1; content:"|{16 + n:02x}|"; offset:{4 + n}; depth:1; sid:{n + 1};)'
             for n in range(4)]
    image = compile_text(tmp_path, lines, "--check")
    assert image is not None
    fill = image["fill"]
    own = sum(g["maps"] for g in fill["group_detail"])
    assert fill["map_sharing"]["joins"] == 0
    assert fill["bins"][0]["class_maps"] < own
    mapsel = {}
    for memory, _, address, data in image["writes"]:
        if memory == MAPSEL:
            mapsel[(address >> 5, address & 31)] = data
    slots = [g["slot"] for g in image["groups"]]
    assert len({mapsel[(slot, 0)] for slot in slots}) == 1


def test_maps_above_the_limit_are_joined(tmp_path):
    lines = positional_set(12, 12, seed=5)
    image = compile_text(tmp_path, lines, "--check")
    assert image is not None
    fill = image["fill"]
    assert fill["map_sharing"]["joins"] > 0
    assert fill["map_sharing"]["maps"] <= 64
    assert fill["layout"] == [[0, 1, 2, 3]]
    assert all(home["class_maps"] <= 64 for home in fill["bins"])
    for sid, klass, position, value in positional_values(12, 12, seed=5):
        if klass in (0, 7, 11) and position in (0, 5, 11):
            payload = bytearray(b"\xee" * 16)
            payload[position] = value
            payload[position + 1] = (value + 1) % 256
            assert sid in sids_of(image, group_of(image, sid), [bytes(payload)])[0]


def test_selfcheck_refuses_a_join_that_drops_a_byte(tmp_path, monkeypatch):
    join = classmaps._join

    def broken(first, second):
        blocks = join(first, second)
        if len(blocks) > 2:
            blocks[0] |= blocks.pop()
        return blocks

    monkeypatch.setattr(classmaps, "_join", broken)
    assert compile_text(tmp_path, positional_set(12, 12, seed=5), "--check") is None


# Id parity
def delta_table(automaton):
    out = {}
    for state in range(automaton.state_count):
        for bucket, table in enumerate(automaton.position_maps):
            if automaton.narrowing.at[state] >> bucket & 1:
                for value in range(256):
                    out[(state, bucket, value)] = automaton.rows[state][table[value]]
    return out


def test_label_swap_keeps_the_transitions():
    compilation = Compilation(os.path.join(RULES, "tiny.rules"))
    automaton = max((group.automaton for group in compilation.groups),
                    key=lambda automaton: automaton.state_count)
    before = delta_table(automaton)
    labels = sorted(set(automaton.position_maps[classmaps.TAIL]))
    first, second = labels[0], labels[-1]
    parity.swap_labels(automaton, first, second)
    assert delta_table(automaton) == before

    # the same swap on the rows alone changes the transitions
    for row in automaton.rows:
        row[first], row[second] = row[second], row[first]
    assert delta_table(automaton) != before


def address_parity(image):
    counts = [0, 0]
    for memory, mask, address, data in image["writes"]:
        if memory == TRANS and mask & 1 and data >> 18 & 1:
            counts[address & 1] += 1
    return counts


def action_parity(image):
    counts = [0, 0]
    for memory, mask, index, data in image["writes"]:
        if memory == ACTION and mask & 1 and data:
            counts[index & 1] += 1
    return counts


def test_parity_counts_see_a_skewed_image():
    image = {"writes": [[TRANS, 0xFF, 2 * k, 1 << 18] for k in range(5)]
             + [[ACTION, 0xFF, 4, 7], [ACTION, 0xFF, 5, 0]]}
    assert address_parity(image) == [5, 0]
    assert action_parity(image) == [1, 0]


# The 512-rule set
@pytest.fixture(scope="module")
def compiled512():
    compilation = Compilation(os.path.join(RULES, "ics512.rules"))
    return compilation, compilation.image()


@pytest.fixture(scope="module")
def ics512(compiled512):
    return compiled512[1]


def test_ics512_tables_follow_the_explored_dfa(compiled512):
    for group in compiled512[0].groups:
        assert transition_mismatches(group.automaton) == [], group.number


def test_ics512_is_fully_replicated(ics512):
    fill = ics512["fill"]
    assert fill["layout"] == [[0, 1, 2, 3]]
    assert fill["full_replication"]["fits"]
    assert {desc["lanes"] for desc in ics512["groups"]} == {0xFF}
    assert set(fill["replication_lanes"].values()) == {8}
    needs = fill["full_replication"]["needs"]
    limits = fill["full_replication"]["limits"]
    assert all(needs[key] <= limits[key] for key in needs)


def test_ics512_uses_both_parities_alike(ics512):
    fill = ics512["fill"]
    even, odd = address_parity(ics512)
    assert even + odd == fill["trans_entries_total"]
    assert max(even, odd) <= 4096 and abs(even - odd) <= 64
    rows = fill["action_rows"]
    assert rows["before"][0] > 512
    assert max(action_parity(ics512)) <= 512
    assert sorted(action_parity(ics512)) == sorted(rows["after"])
