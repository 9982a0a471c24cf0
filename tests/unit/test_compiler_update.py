# ---------------------------------------------------------------------------
# test_compiler_update.py : new versions beside a running image
# ---------------------------------------------------------------------------

import json
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SW = os.path.join(ROOT, "sw")
RULES = os.path.join(ROOT, "tests", "cases", "rules")
sys.path.insert(0, SW)

from dyer.compiler import classmaps  # noqa: E402
from dyer.compiler.__main__ import main  # noqa: E402
from dyer.compiler.automaton import FIRST_CLASS  # noqa: E402
from dyer.compiler.update import BaseImage  # noqa: E402
from dyer.host.image import Image, ImageError, live_words, overwrites, register_writes  # noqa


def compile_rules(tmp_path, name, lines, *extra):
    path = os.path.join(str(tmp_path), name + ".rules")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    output = os.path.join(str(tmp_path), name + ".tbl.json")
    assert main([path, "-o", output, *extra]) == 0
    return output


def read_lines(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if "sid:" in line]


def table(blocks):
    """Class map whose labels follow the given byte sets, the rest in one class."""
    out = [FIRST_CLASS] * 256
    for number, values in enumerate(blocks):
        for value in values:
            out[value] = FIRST_CLASS + 1 + number
    return tuple(out)


def blocks_of(table_value):
    masks = {}
    for value, label in enumerate(table_value):
        masks[label] = masks.get(label, 0) | 1 << value
    return sorted(masks.values())


# Loaded maps
def test_loaded_map_serves_only_a_partition_that_it_refines():
    needed = classmaps._Cluster(blocks_of(table([[0x41], [0x42, 0x43]])), [], {})
    finer = classmaps._Loaded(table([[0x41], [0x42], [0x43]]))
    coarser = classmaps._Loaded(table([[0x41, 0x42, 0x43]]))
    crossing = classmaps._Loaded(table([[0x41, 0x42], [0x43]]))
    assert finer.refines(needed.blocks)
    assert not coarser.refines(needed.blocks)
    assert not crossing.refines(needed.blocks)

    # Each state that leaves on 0x42 or 0x43 pays one entry per label the bytes fall in.
    needed.weights = {(1 << 0x42) | (1 << 0x43): 2}
    needed.cost = classmaps._cost(needed.blocks, needed.weights)
    cost, chosen = classmaps._cheapest_loaded(needed, [coarser, crossing, finer], set())
    assert chosen is finer and cost == 2
    assert classmaps._cheapest_loaded(needed, [coarser, crossing], set()) is None


# Live update on the small rule set
@pytest.fixture(scope="module")
def tiny(tmp_path_factory):
    folder = tmp_path_factory.mktemp("tiny")
    base = os.path.join(str(folder), "tiny.tbl.json")
    assert main([os.path.join(RULES, "tiny.rules"), "-o", base]) == 0
    new = os.path.join(str(folder), "v2.tbl.json")
    assert main([os.path.join(RULES, "tiny_v2.rules"), "-o", new, "--base", base,
                 "--check"]) == 0
    return folder, base, new


def test_new_version_shares_states_of_its_predecessor(tiny):
    _, base_path, new_path = tiny
    with open(new_path) as handle:
        new = json.load(handle)
    base = BaseImage(base_path)
    changed = [g for g in new["fill"]["group_detail"] if not g["kept"]]
    shared = [g for g in changed if g["shared_states"]]
    assert shared
    # A shared state keeps its running id, so the new version reaches ids of the old one.
    after = BaseImage(new_path)
    for detail in shared:
        ids = after.states[detail["group"]][0]
        old = set(base.states[detail["group"]][0]) if detail["group"] in base.states else set()
        assert ids.keys() & old


def test_shared_words_stay_live_while_a_version_reads_them(tiny):
    folder, base_path, new_path = tiny
    running, new = Image.load(base_path), Image.load(new_path)
    assert overwrites(running, new) == []
    register_writes(new, running=running)

    # The old versions are gone from the new image, but the ids its new versions share are
    # still reached, so the next update keeps them.
    live = live_words(new)
    after = BaseImage(new_path)
    used = after.used[(0, 1, 2, 3)]
    assert {(0, 0, address) for address in used.trans} <= live
    reused = set()
    before = BaseImage(base_path)
    for number in after.states:
        if number in before.states:
            reused |= set(after.states[number][0]) & set(before.states[number][0])
    assert reused and reused <= used.ids


def test_an_image_built_without_its_base_is_refused(tiny, tmp_path):
    _, base_path, _ = tiny
    fresh = compile_rules(tmp_path, "fresh", read_lines(os.path.join(RULES, "tiny_v2.rules")))
    running, image = Image.load(base_path), Image.load(fresh)
    assert overwrites(running, image)
    with pytest.raises(ImageError, match="running image"):
        register_writes(image, running=running)


def test_next_update_frees_only_what_no_version_reads(tiny, tmp_path):
    # Back to the first rules, compiled beside the second version: every word that the second
    # version reads, its shared states included, stays as it is.
    folder, _, new_path = tiny
    third = os.path.join(str(tmp_path), "v3.tbl.json")
    assert main([os.path.join(RULES, "tiny.rules"), "-o", third, "--base", new_path,
                 "--check"]) == 0
    running, image = Image.load(new_path), Image.load(third)
    assert overwrites(running, image) == []


# Live update beside the fully replicated 512-rule set
@pytest.fixture(scope="module")
def ics512(tmp_path_factory):
    folder = tmp_path_factory.mktemp("ics512")
    base = os.path.join(str(folder), "ics512.tbl.json")
    assert main([os.path.join(RULES, "ics512.rules"), "-o", base]) == 0
    return folder, base


def test_full_set_leaves_its_map_reserve(ics512):
    _, base = ics512
    with open(base) as handle:
        fill = json.load(handle)["fill"]
    assert fill["layout"] == [[0, 1, 2, 3]]
    assert fill["map_sharing"]["reserve"] == 3
    assert fill["bins"][0]["class_maps"] <= 61


def test_changed_literal_loads_beside_the_full_set(ics512, tmp_path):
    folder, base = ics512
    lines = read_lines(os.path.join(RULES, "ics512.rules"))
    changed = [line.replace('content:"MKD /TMP"', 'content:"MKD /TMQ"') for line in lines]
    assert changed != lines
    new = compile_rules(tmp_path, "ftp", changed, "--base", base, "--check")
    with open(new) as handle:
        fill = json.load(handle)["fill"]
    assert len(fill["base"]["groups_kept"]) == 27
    detail = next(g for g in fill["group_detail"] if not g["kept"])
    assert detail["shared_states"] > detail["states"] // 2
    assert overwrites(Image.load(base), Image.load(new)) == []
