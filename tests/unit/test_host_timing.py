# ---------------------------------------------------------------------------
# test_host_timing.py : host bridge I/O budget check
# ---------------------------------------------------------------------------
import copy
import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import host_timing  # noqa: E402

CLOCK_NET = "$glbnet$host_clk$TRELLIS_IO_IN"
COLUMNS = {"host_rxf_n": (85, "A"), "host_txe_n": (85, "B")}
COLUMNS.update({f"host_d[{bit}]": (76 + 2 * (bit // 2), "AB"[bit % 2]) for bit in range(8)})


# ===========================================================================
# a small timing database, a routed bridge and its configuration
# ===========================================================================
def arc(source, sink, low, high):
    return {"type": "IOPath", "from_pin": source, "to_pin": sink, "rising": [low, low, high],
            "falling": [low, low, high]}


def check(pin, setup, hold):
    return {"type": "SetupHold", "clock": ["posedge", "CLK"], "pin": pin, "setup": [setup] * 3,
            "hold": [hold] * 3}


def database(root):
    cells = {
        "PIO:IOTYPE=LVCMOS33": [arc("PAD", "PADDI", 900, 1000), arc("PADDO", "PAD", 1800, 2200),
                                arc("PADDT", "PAD", 2100, 2500)],
        "SLOGICB": [arc("A0", "F0", 150, 180), arc("CLK", "Q0", 330, 400), check("M0", 0, 230),
                    check("DI0", 0, 230), check("CE", 0, 120), check("LSR", 290, 0)],
        "SDPRAME": [check("WD0", 0, 100)],
    }
    folder = root / "ECP5" / "timing" / "speed_8"
    folder.mkdir(parents=True)
    (folder / "cells.json").write_text(json.dumps(cells))
    return host_timing.CellTiming(str(folder / "cells.json"))


def design(route=(300, 400), taps=59):
    paths = {"inputs": {}, "outputs": {}, "arcs": [], "endpoints": [], "starts": []}
    for port, (column, letter) in COLUMNS.items():
        start = f"{port}$iol:INDD"
        paths["inputs"][port] = {"io": f"{port}$io", "bel": f"X{column}/Y0/PIO{letter}", "start": start,
                                 "delay_line": {"cell": f"{port}$iol", "bel": f"X{column}/Y0/SIOLOGIC{letter}",
                                                "value": taps}}
        if port == "host_txe_n":
            paths["arcs"] += [
                {"from": start, "to": "sent:A", "kind": "route", "min": 200, "max": 300},
                {"from": "sent:A", "to": "sent:F", "kind": "cell", "arc": "A-F"},
                {"from": "sent:F", "to": "hold0:CE", "kind": "route", "min": 100, "max": 200},
            ]
            paths["endpoints"].append({"node": "hold0:CE", "type": "register", "cell_port": "CE",
                                       "clock": CLOCK_NET})
        paths["arcs"].append({"from": start, "to": f"{port}_sample:M", "kind": "route",
                              "min": route[0], "max": route[1]})
        paths["endpoints"].append({"node": f"{port}_sample:M", "type": "register", "cell_port": "M",
                                   "clock": CLOCK_NET})
    for port in host_timing.OUTPUTS:
        pin = f"{port}$io:I"
        paths["outputs"][port] = {"io": f"{port}$io", "bel": "X100/Y0/PIOA", "pins": {"I": pin}}
        if port == "host_siwu_n":
            paths["starts"].append({"node": f"{port}$io:constant", "type": "constant", "clock": None})
            paths["arcs"].append({"from": f"{port}$io:constant", "to": pin, "kind": "route", "min": 0, "max": 0})
            continue
        paths["arcs"].append({"from": f"{port}_out:Q", "to": pin, "kind": "route", "min": 600, "max": 1200})
        paths["starts"].append({"node": f"{port}_out:Q", "type": "register", "clock": CLOCK_NET})
    paths["clock"] = {"io": "host_clk$io", "bel": "X71/Y0/PIOA", "buffer": {
        "cell": "$gbuf$host_clk", "bel": "X67/Y0/TDCC1", "net": CLOCK_NET, "feed_min": 250, "feed_max": 250,
        "feed_general_wires": 0, "sinks": 30, "general_wires": 0, "general_examples": [],
        "sink_min": 120, "sink_max": 140}}
    return paths


def configuration(path, taps=59, skip=()):
    lines = []
    for port, (column, letter) in sorted(COLUMNS.items()):
        lines.append(f".tile MIB_R1C{column}:PICT0")
        lines.append(f"enum: PIO{letter}.BASE_TYPE BIDIR_LVCMOS33")
        if port not in skip and taps:
            lines.append(f"word: IOLOGIC{letter}.DELAY.DEL_VALUE {taps:07b}")
        lines.append("")
    path.write_text("\n".join(lines))
    return path


STANDARDS = {port: "LVCMOS33" for port in host_timing.INPUTS + host_timing.OUTPUTS}


def evaluate(tmp_path, paths, **config):
    timing = database(tmp_path / "db")
    tiles = host_timing.config_tiles(str(configuration(tmp_path / "run.config", **config)))
    return host_timing.evaluate(paths, tiles, timing, STANDARDS)


# ===========================================================================
# budget
# ===========================================================================
def test_budget_passes_with_delay_lines(tmp_path):
    result = evaluate(tmp_path, design())
    assert result["problems"] == [] and result["setup_problems"] == []
    data = result["inputs"]["host_d[0]"]
    assert data["taps"] == 59
    assert data["built"] == pytest.approx(0.9 + 59 * 0.025 + 0.3)
    assert data["required"] == pytest.approx(0.5 + 2.5 + 0.23 - 1.0 - 0.5)
    # TXE# reaches its holding register through one LUT
    assert result["inputs"]["host_txe_n"]["route_max"] == pytest.approx(0.3 + 0.18 + 0.2)
    assert result["outputs"]["host_wr_n"]["register_to_ball"] == pytest.approx(0.4 + 1.2 + 2.2)
    assert result["outputs"]["host_siwu_n"] is None


def test_missing_delay_line_fails(tmp_path):
    paths = design()
    paths["inputs"]["host_d[3]"]["delay_line"] = None
    result = evaluate(tmp_path, paths, skip=("host_d[3]",))
    assert any("host_d[3]: no delay line" in problem for problem in result["problems"])
    assert any("host_d[3]: hold missed" in problem for problem in result["problems"])


def test_delay_line_set_to_zero_in_the_configuration_fails(tmp_path):
    result = evaluate(tmp_path, design(), skip=("host_rxf_n",))
    problems = " ".join(result["problems"])
    assert "host_rxf_n: 0 taps in MIB_R1C85:PICT0, 59 in the netlist" in problems
    assert "host_rxf_n: delay line set to zero taps" in problems


def test_hold_met_only_through_routing_fails(tmp_path):
    result = evaluate(tmp_path, design(route=(2000, 2500), taps=4), taps=4)
    assert result["inputs"]["host_d[0]"]["hold_margin"] > 0
    assert any("met only through routing" in problem for problem in result["problems"])


def test_clock_on_general_routing_fails(tmp_path):
    paths = design()
    paths["clock"]["buffer"]["general_wires"] = 12
    paths["clock"]["buffer"]["general_examples"] = ["X40/Y20/H06W0303"]
    result = evaluate(tmp_path, paths)
    assert any("host_clk uses general routing" in problem for problem in result["problems"])


def test_register_of_another_clock_fails(tmp_path):
    paths = design()
    paths["endpoints"][0] = dict(paths["endpoints"][0], clock="$glbnet$clk")
    result = evaluate(tmp_path, paths)
    assert any("clocked by $glbnet$clk" in problem for problem in result["problems"])


def test_long_output_route_misses_bridge_setup(tmp_path):
    paths = design()
    for item in paths["arcs"]:
        if item["to"] == "host_rd_n$io:I":
            item["max"] = 4000
    result = evaluate(tmp_path, paths)
    assert result["problems"] == []
    assert any("host_rd_n: bridge setup missed" in problem for problem in result["setup_problems"])
    assert not host_timing.verdict(result, hold_only=False)[0]
    assert host_timing.verdict(result, hold_only=True)[0]


def test_missing_pin_and_unknown_endpoint_are_errors(tmp_path):
    paths = design()
    del paths["inputs"]["host_d[7]"]
    with pytest.raises(host_timing.BudgetError, match="host_d\\[7\\]: no input path"):
        evaluate(tmp_path, paths)
    paths = design()
    paths["endpoints"][0] = dict(paths["endpoints"][0], type="unsupported DP16KD.DIA0")
    with pytest.raises(host_timing.BudgetError, match="ends in unsupported DP16KD"):
        evaluate(tmp_path / "second", paths)


def test_second_pin_of_a_split_tile_is_read_from_the_next_column(tmp_path):
    config = tmp_path / "split.config"
    config.write_text(".tile MIB_R1C105:PICT0\nenum: PIOA.BASE_TYPE INPUT_LVCMOS33\n\n"
                      ".tile MIB_R1C106:PICT1\nenum: PIOB.BASE_TYPE INPUT_LVCMOS33\n"
                      "word: IOLOGICB.DELAY.DEL_VALUE 0101000\n")
    tiles = host_timing.config_tiles(str(config))
    assert host_timing.configured_taps(tiles, "X105/Y0/SIOLOGICB") == (40, "MIB_R1C106:PICT1")
    assert host_timing.configured_taps(tiles, "X105/Y0/SIOLOGICA") == (0, "MIB_R1C105:PICT0")
    with pytest.raises(host_timing.BudgetError, match="only top-side"):
        host_timing.configured_taps(tiles, "X0/Y53/IOLOGICA")


def test_command_fails_on_a_zeroed_delay_line(tmp_path, monkeypatch, capsys):
    database(tmp_path / "db")
    monkeypatch.setenv("TRELLIS_DB", str(tmp_path / "db"))
    paths_file = tmp_path / "paths.json"
    paths_file.write_text(json.dumps(design()))
    lpf = tmp_path / "pins.lpf"
    lpf.write_text("\n".join(f'IOBUF PORT "{port}" IO_TYPE=LVCMOS33;' for port in STANDARDS))
    run = tmp_path / "sensor-s1"
    configuration(tmp_path / "sensor-s1.config")
    monkeypatch.setattr(sys, "argv", ["host_timing.py", str(run), "--paths", str(paths_file), "--lpf", str(lpf)])
    host_timing.main()
    assert "Host bridge timing: PASS" in capsys.readouterr().out

    configuration(tmp_path / "sensor-s1.config", taps=0)
    monkeypatch.setattr(sys, "argv", sys.argv + ["--hold-only"])
    with pytest.raises(SystemExit) as stop:
        host_timing.main()
    assert stop.value.code == 1
    assert "Host bridge timing: FAIL" in capsys.readouterr().out


def test_command_fails_without_a_configuration(tmp_path, monkeypatch, capsys):
    paths_file = tmp_path / "paths.json"
    paths_file.write_text(json.dumps(copy.deepcopy(design())))
    monkeypatch.setattr(sys, "argv", ["host_timing.py", str(tmp_path / "none"), "--paths", str(paths_file)])
    with pytest.raises(SystemExit) as stop:
        host_timing.main()
    assert stop.value.code == 1
    assert "none.config missing" in capsys.readouterr().out
