# ---------------------------------------------------------------------------
# test_resets.py : domain resets in the model and relay windows
# ---------------------------------------------------------------------------

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "sw"))

from dyer.model import ModelError, resets, run_case
from dyer.model.files import read_case_header

CASE_ROOT = os.path.join(os.path.dirname(__file__), "..", "cases", "traffic")


def case_lines(name):
    with open(os.path.join(CASE_ROOT, name, "traffic.txt")) as handle:
        return handle.read().splitlines()


def run_lines(name, lines, tmp_path):
    folder = os.path.join(CASE_ROOT, name)
    traffic = tmp_path / "traffic.txt"
    traffic.write_text("\n".join(lines) + "\n")
    image = os.path.join(folder, read_case_header(str(traffic))["image"])
    return run_case(image, str(traffic))


def reset_line(lines):
    index = next(number for number, line in enumerate(lines) if line.startswith("X "))
    return index, int(lines[index].split()[1])


def move_frame(lines, index, time):
    """The line with its time changed, placed where its new time belongs."""
    fields = lines[index].split()
    fields[1] = str(time)
    rest = lines[:index] + lines[index + 1:]
    position = next((number for number, line in enumerate(rest)
                     if line[:1] in "FRXWTS" and int(line.split()[1]) > time), len(rest))
    return rest[:position] + [" ".join(fields)] + rest[position:]


# ===========================================================================
# Variant reset
# ===========================================================================

def test_core_reset_clears_counters_and_flow_state(tmp_path):
    lines = case_lines("core_reset")
    device = run_lines("core_reset", lines, tmp_path)
    index, start = reset_line(lines)
    opened = start + int(lines[index].split()[3]) + resets.DOMAINS["core"].recovery_ns
    for port in range(4):
        after = sum(1 for line in lines if line.startswith("F ") and
                    int(line.split()[2]) == port and int(line.split()[1]) >= opened)
        assert device.counters[(port, "rx_frames")] == after
    assert all(port != 2 for port, _, _ in device.alerts), \
        "the half literal left before the reset must not complete after it"
    assert device.tables.swaps == 1


def test_frame_ending_just_before_a_variant_reset_is_refused(tmp_path):
    lines = case_lines("core_reset")
    _, start = reset_line(lines)
    last = max(number for number, line in enumerate(lines)
               if line.startswith("F ") and int(line.split()[1]) < start - resets.SETTLE_NS)
    with pytest.raises(ModelError, match="before the reset"):
        run_lines("core_reset", move_frame(lines, last, start - 6000), tmp_path)


def test_frame_before_the_reload_is_refused(tmp_path):
    lines = case_lines("core_reset")
    index, start = reset_line(lines)
    duration = int(lines[index].split()[3])
    first_after = next(number for number, line in enumerate(lines)
                       if line.startswith("F ") and int(line.split()[1]) > start + duration)
    opened = start + duration + resets.DOMAINS["core"].recovery_ns
    with pytest.raises(ModelError, match="reload"):
        run_lines("core_reset", move_frame(lines, first_after, opened + 1000), tmp_path)


def test_unknown_domain_is_refused(tmp_path):
    lines = [line.replace(" core ", " dram ") for line in case_lines("core_reset")]
    with pytest.raises(ModelError, match="unknown reset domain"):
        run_lines("core_reset", lines, tmp_path)


def test_tx_reset_flushes_only_its_window(tmp_path):
    quiet = run_lines("tx_reset", [line for line in case_lines("tx_reset")
                                   if not line.startswith("X ")], tmp_path)
    flushed = run_lines("tx_reset", case_lines("tx_reset"), tmp_path)
    assert quiet.alerts == flushed.alerts
    sent = sum(len(frames) for frames in flushed.egress)
    assert 0 < sent < sum(len(frames) for frames in quiet.egress)


# ===========================================================================
# Relays
# ===========================================================================

def test_watchdog_windows_follow_kicks_and_timeout_writes():
    kick, timeout = resets.SHELL_WDOG_KICK, resets.SHELL_WDOG_TIMEOUT
    writes = [(100, timeout, 500), (20000, kick, 0), (50000, kick, 0), (100000, timeout, 0)]
    assert resets.watchdog_windows(writes, 200000) == [(40000, 50000), (70000, 100000)]
    assert resets.watchdog_windows([(0, timeout, 500)], 10000) == []
    assert resets.watchdog_windows([(0, timeout, 500)], 30000) == [(20000, None)]


def test_every_domain_that_drops_the_relays_is_listed():
    dropping = sorted(name for name, domain in resets.DOMAINS.items() if domain.relays)
    assert dropping == ["core", "osc", "pll_a", "pll_b", "ref"]


def test_host_and_hram_resets_leave_the_data_path_alone(tmp_path):
    plain = [line for line in case_lines("host_reset") if not line.startswith("X ")]
    expected = run_lines("host_reset", plain, tmp_path)
    for name in ("host", "hram"):
        lines = [line.replace(" host ", f" {name} ") for line in case_lines("host_reset")]
        device = run_lines("host_reset", lines, tmp_path)
        assert device.alerts == expected.alerts
        assert device.verdicts == expected.verdicts
        assert device.egress == expected.egress
