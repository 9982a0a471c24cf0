# ---------------------------------------------------------------------------
# test_ci_build_checks.py : netlist and packing checks of the CI image build
# ---------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

import json
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import netlist  # noqa: E402
import pack_report  # noqa: E402


# ===========================================================================
# host bridge delay lines
# ===========================================================================
def bridge_netlist():
    ports = {"host_d": {"direction": "inout", "bits": list(range(2, 10))},
             "host_rxf_n": {"direction": "input", "bits": [10]},
             "host_txe_n": {"direction": "input", "bits": [11]}}
    cells = {}
    for index, ball in enumerate(range(2, 12)):
        cells[f"delay{index}"] = {
            "type": "DELAYG",
            "parameters": {"DEL_MODE": "USER_DEFINED", "DEL_VALUE": "00000000000000000000000000111011"},
            "port_directions": {"A": "input", "Z": "output"},
            "connections": {"A": [ball], "Z": [100 + index]}}
        cells[f"sample{index}"] = {
            "type": "TRELLIS_FF", "parameters": {},
            "port_directions": {"DI": "input", "Q": "output"},
            "connections": {"DI": [100 + index], "Q": [200 + index]}}
    return {"modules": {"dyer_top": {"ports": ports, "cells": cells}}}


def run_delays(tmp_path, design, capsys):
    path = tmp_path / "image.json"
    path.write_text(json.dumps(design))
    try:
        netlist.host_delays(str(path))
    except SystemExit as stop:
        return stop.code, capsys.readouterr().out
    return 0, capsys.readouterr().out


def test_delays_pass(tmp_path, capsys):
    code, out = run_delays(tmp_path, bridge_netlist(), capsys)
    assert code == 0 and "all 10 reach the fabric" in out


def test_delay_bypassed(tmp_path, capsys):
    design = bridge_netlist()
    design["modules"]["dyer_top"]["cells"]["bypass"] = {
        "type": "TRELLIS_FF", "parameters": {}, "port_directions": {"DI": "input", "Q": "output"},
        "connections": {"DI": [10], "Q": [300]}}
    code, out = run_delays(tmp_path, design, capsys)
    assert code == 1 and "host_rxf_n: 1 delay lines on the ball and 1 other users" in out


def test_delay_missing(tmp_path, capsys):
    design = bridge_netlist()
    del design["modules"]["dyer_top"]["cells"]["delay3"]
    code, out = run_delays(tmp_path, design, capsys)
    assert code == 1 and "host_d[3]: 0 delay lines" in out


def test_delay_short(tmp_path, capsys):
    design = bridge_netlist()
    design["modules"]["dyer_top"]["cells"]["delay9"]["parameters"]["DEL_VALUE"] = "101"
    code, out = run_delays(tmp_path, design, capsys)
    assert code == 1 and "host_txe_n: delay line USER_DEFINED 5 taps" in out


# ===========================================================================
# device use after packing
# ===========================================================================
PACK_LOG = """Info: Packing IOs..
Info: Device utilisation:
Info: \t          TRELLIS_IO:     101/    365    27%
Info: \t                DCCA:      10/     56    17%
Info: \t              DP16KD:     204/    208    98%
Info: \t             EHXPLLL:       2/      4    50%
Info: \t          TRELLIS_FF:   35718/  83640    42%
Info: \t        TRELLIS_COMB:   73750/  83640    88%
Info: \t        TRELLIS_RAMW:    1591/  10455    15%

Info: Program finished normally.
"""


def run_pack(tmp_path, text):
    path = tmp_path / "pack.log"
    path.write_text(text)
    return subprocess.run([sys.executable, str(ROOT / "flow" / "pack_report.py"), str(path), "sensor"],
                          capture_output=True, text=True)


def test_pack_fits(tmp_path):
    result = run_pack(tmp_path, PACK_LOG)
    assert result.returncode == 0 and "every resource fits" in result.stdout


def test_pack_overfull(tmp_path):
    result = run_pack(tmp_path, PACK_LOG.replace("73750/  83640", "83641/  83640"))
    assert result.returncode == 1 and "over the device in TRELLIS_COMB" in result.stdout


@pytest.mark.parametrize("cut", ["Info: Program finished normally.\n", "Info: \t              DP16KD:     204/    208    98%\n",
                                 "Info: Device utilisation:\n"])
def test_pack_unreadable(tmp_path, cut):
    result = run_pack(tmp_path, PACK_LOG.replace(cut, ""))
    assert result.returncode == 1 and "FAIL" in result.stdout
