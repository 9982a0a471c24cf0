# ---------------------------------------------------------------------------
# test_floorplan.py : shell lock, floorplan and netlist identity checks
# ---------------------------------------------------------------------------
import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import netlist  # noqa: E402
import placement  # noqa: E402

FLOORPLAN = ROOT / "constraints" / "floorplan.txt"


# ===========================================================================
# small designs
# ===========================================================================
def shell_netlist(path, init="0x8888"):
    cells = {
        "keep": {"type": "LUT4", "parameters": {"INIT": init}, "connections": {"A": [2], "Z": [3]}},
        "hold": {"type": "TRELLIS_FF", "parameters": {}, "connections": {"DI": [3], "Q": [4]}},
        "regs": {"type": "shell_registers", "parameters": {"INLINE": "1"}, "connections": {"q": [5]}},
    }
    ports = {"a": {"direction": "input", "bits": [2]}, "q": {"direction": "output", "bits": [4]}}
    path.write_text(json.dumps({"modules": {"dyer_shell": {"ports": ports, "cells": cells}}}))
    return path


def image_netlist(path, init="0x8888", tie=None):
    cells = {
        "shell.keep": {"type": "LUT4", "parameters": {"INIT": init}, "connections": {"A": [tie or 20], "Z": [21]}},
        "shell.hold": {"type": "TRELLIS_FF", "parameters": {}, "connections": {"DI": [21], "Q": [22]}},
        "shell.regs.read": {"type": "LUT4", "parameters": {}, "connections": {"A": [22]}},
        "core.use": {"type": "LUT4", "parameters": {}, "connections": {"A": [22], "Z": [20]}},
    }
    path.write_text(json.dumps({"modules": {"dyer_top": {"cells": cells}}}))
    return path


def routed(path, bels):
    cells = {}
    for name, bel in bels.items():
        cells[name] = {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": bel},
                       "port_directions": {}, "connections": {}}
    path.write_text(json.dumps({"modules": {"dyer_top": {"cells": cells}}}))
    return path


def lock_file(path, shell, bels):
    lines = [f"# lock netlist={placement.fingerprint(shell)} test"]
    lines += [f"{key} {bel}" for key, bel in bels.items()]
    path.write_text("\n".join(lines) + "\n")
    return path


# ===========================================================================
# floorplan file
# ===========================================================================
def test_committed_floorplan_nests_its_areas():
    areas, rules = placement.read_floorplan(FLOORPLAN)
    variant = areas["variant"]
    ebr_rows = (22, 46, 70, 82)
    for pair in range(4):
        window = areas[f"pair{pair}"]
        assert placement.inside_area(window, variant)
        assert sum(window[1] <= row <= window[3] for row in ebr_rows) == 2
    for name, area in areas.items():
        if name.startswith("shell"):
            assert not placement.overlaps(area, variant)
    assert placement.area_of("core.pair[2].lanes.tables.trans[1].low.mem.0.3", rules) == "pair2"
    assert placement.area_of("shell.dma.stage_memory.0.0", rules) == "shell_left_upper"
    assert placement.area_of("core.dispatch.x", rules) == "variant"
    assert placement.area_of("shell.rx[3].port.y", rules) == "shell_right"


def test_shell_area_inside_the_variant_is_refused(tmp_path):
    bad = tmp_path / "floorplan.txt"
    bad.write_text("area variant 8 11 117 93\narea shell_top 2 2 124 12\ncells * shell_top\n")
    with pytest.raises(ValueError, match="overlaps"):
        placement.read_floorplan(bad)


# ===========================================================================
# cell keys
# ===========================================================================
def test_carry_feed_cells_take_their_chain_names():
    names = ["shell.count$CCU2_COMB0", "$nextpnr_CCU2C_7$CCU2_COMB1", "$nextpnr_CCU2C_7$CCU2_COMB0"]
    chain = {"$nextpnr_CCU2C_7$CCU2_COMB1": "shell.count$CCU2_COMB0",
             "$nextpnr_CCU2C_7$CCU2_COMB0": "$nextpnr_CCU2C_7$CCU2_COMB1"}
    keys = placement.cell_keys(names, lambda name: None, lambda name: chain.get(name))
    assert keys["$nextpnr_CCU2C_7$CCU2_COMB1"] == "< shell.count$CCU2_COMB0"
    assert keys["$nextpnr_CCU2C_7$CCU2_COMB0"] == "< < shell.count$CCU2_COMB0"
    assert not placement.is_variant(keys["$nextpnr_CCU2C_7$CCU2_COMB0"])


def test_feed_cell_without_a_named_chain_is_refused():
    with pytest.raises(ValueError, match="without a named chain"):
        placement.cell_keys(["$nextpnr_CCU2C_1$CCU2_COMB0"], lambda name: None, lambda name: None)


def test_cells_of_one_slice_share_an_area():
    _, rules = placement.read_floorplan(FLOORPLAN)
    keys = {name: name for name in ("shell.rx_data_LUT4_Z", "core.port[0].front.s1_data_TRELLIS_FF_Q",
                                    "core.pair[3].lanes.x_LUT4_Z", "core.pair[1].lanes.y_TRELLIS_FF_Q",
                                    "shell.regs.z_LUT4_Z")}
    types = {name: "TRELLIS_FF" if "TRELLIS_FF" in name else "TRELLIS_COMB" for name in keys}
    links = [("core.port[0].front.s1_data_TRELLIS_FF_Q", "shell.rx_data_LUT4_Z"),
             ("core.pair[1].lanes.y_TRELLIS_FF_Q", "core.pair[3].lanes.x_LUT4_Z")]
    roles = placement.assign(keys, types, links, rules, {"prefixes": ["shell.regs."], "ports": set()})
    assert roles["shell.rx_data_LUT4_Z"] == ("variant", "boundary")
    assert roles["core.pair[3].lanes.x_LUT4_Z"] == ("pair1", "variant")
    assert roles["shell.regs.z_LUT4_Z"] == ("shell_top", "exempt")


# ===========================================================================
# placement check and comparison
# ===========================================================================
def test_check_passes_and_fails_on_a_moved_shell_cell(tmp_path, capsys):
    shell = shell_netlist(tmp_path / "shell.json")
    lock = lock_file(tmp_path / "lock.txt", shell, {"shell.keep": "X3/Y5/SLICEA.K0"})
    good = routed(tmp_path / "good.json", {"shell.keep": "X3/Y5/SLICEA.K0", "core.use": "X50/Y50/SLICEA.K0",
                                           "shell.regs.read": "X60/Y4/SLICEB.K0"})
    placement.check(str(good), str(FLOORPLAN), str(lock), str(shell))
    assert "floorplan check passed" in capsys.readouterr().out

    moved = routed(tmp_path / "moved.json", {"shell.keep": "X4/Y5/SLICEA.K0", "core.use": "X50/Y50/SLICEA.K0",
                                             "shell.regs.read": "X60/Y4/SLICEB.K0"})
    with pytest.raises(SystemExit):
        placement.check(str(moved), str(FLOORPLAN), str(lock), str(shell))


def test_check_fails_on_a_variant_cell_outside_its_area(tmp_path):
    shell = shell_netlist(tmp_path / "shell.json")
    lock = lock_file(tmp_path / "lock.txt", shell, {"shell.keep": "X3/Y5/SLICEA.K0"})
    stray = routed(tmp_path / "stray.json", {"shell.keep": "X3/Y5/SLICEA.K0",
                                             "core.pair[0].lanes.x": "X100/Y80/SLICEA.K0"})
    with pytest.raises(SystemExit):
        placement.check(str(stray), str(FLOORPLAN), str(lock), str(shell))


def test_check_fails_on_a_stale_lock(tmp_path):
    shell = shell_netlist(tmp_path / "shell.json")
    lock = lock_file(tmp_path / "lock.txt", shell, {"shell.keep": "X3/Y5/SLICEA.K0"})
    shell_netlist(shell, init="0x7777")
    good = routed(tmp_path / "good.json", {"shell.keep": "X3/Y5/SLICEA.K0"})
    with pytest.raises(SystemExit):
        placement.check(str(good), str(FLOORPLAN), str(lock), str(shell))


def test_compare_fails_on_a_different_shell_placement(tmp_path, capsys):
    shell = shell_netlist(tmp_path / "shell.json")
    first = routed(tmp_path / "first.json", {"shell.keep": "X3/Y5/SLICEA.K0", "core.use": "X50/Y50/SLICEA.K0"})
    second = routed(tmp_path / "second.json", {"shell.keep": "X3/Y5/SLICEA.K0", "core.use": "X60/Y50/SLICEA.K0"})
    placement.compare(str(first), str(second), str(FLOORPLAN), str(shell))
    assert "shell placements identical: 1 cells" in capsys.readouterr().out
    third = routed(tmp_path / "third.json", {"shell.keep": "X3/Y6/SLICEA.K0", "core.use": "X50/Y50/SLICEA.K0"})
    with pytest.raises(SystemExit):
        placement.compare(str(first), str(third), str(FLOORPLAN), str(shell))


# ===========================================================================
# shell netlist identity
# ===========================================================================
def test_shell_identity_accepts_tied_inputs_and_refuses_a_changed_cell(tmp_path, capsys):
    shell = shell_netlist(tmp_path / "shell.json")
    inline = image_netlist(tmp_path / "inline.json")
    sensor = image_netlist(tmp_path / "sensor.json", tie="0")
    netlist.shell_identity(str(shell), str(inline), str(sensor))
    assert "not compared: shell.regs" in capsys.readouterr().out
    changed = image_netlist(tmp_path / "changed.json", init="0x7777")
    with pytest.raises(SystemExit):
        netlist.shell_identity(str(shell), str(inline), str(changed))
