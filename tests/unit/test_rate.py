# ---------------------------------------------------------------------------
# test_rate.py : rate traffic, run list and rate figures
# ---------------------------------------------------------------------------

import json
import os
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "sw"))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
sys.path.insert(0, os.path.join(ROOT, "tb", "rate"))

import rate_figures                                       # noqa: E402
import rate_run                                           # noqa: E402

from dyer.host import registers as reg                    # noqa: E402
from dyer.model import frames                             # noqa: E402
from dyer.model.files import read_traffic                 # noqa: E402
from dyer.traffic import packets, rate                    # noqa: E402
from dyer.traffic.writer import wire_ns                   # noqa: E402


# ===========================================================================
# Traffic
# ===========================================================================

@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("rate")
    cases = {}
    for name in rate.CASES:
        case = rate.generate(name, str(folder / name), duration_us=60, seed=3,
                             policy="closed" if name == "deadline" else "open")
        cases[name] = (case, read_traffic(str(folder / name / "traffic.txt")))
    return cases


@pytest.mark.parametrize("name", rate.CASES)
def test_ports_back_to_back(generated, name):
    _, events = generated[name]
    for port in range(4):
        sent = [event for event in events if event.kind == "F" and event.port == port]
        assert sent[0].time <= 2000
        for before, after in zip(sent, sent[1:]):
            assert after.time == before.time + wire_ns(len(before.data))
        assert sent[-1].time + wire_ns(len(sent[-1].data)) >= 60000


@pytest.mark.parametrize("name", rate.CASES)
def test_flows_share_no_bucket_and_fill_no_set(generated, name):
    _, events = generated[name]
    sets = {}
    buckets = {}
    for event in events:
        if event.kind != "F":
            continue
        headers = frames.parse(event.data)
        value = frames.flow_hash(headers)
        key = (headers.proto,) + tuple(sorted(((headers.src_addr, headers.src_port),
                                               (headers.dst_addr, headers.dst_port))))
        sets.setdefault(value.set_index, set()).add(key)
        buckets.setdefault(value.bucket, set()).add(key)
    assert max(len(keys) for keys in sets.values()) <= rate.SET_LIMIT
    assert max(len(keys) for keys in buckets.values()) == 1


def test_frame_sizes(generated):
    sizes = {name: {len(event.data) for event in events if event.kind == "F"}
             for name, (_, events) in generated.items()}
    assert sizes["min_size"] == {60}
    assert sizes["full_size"] == {1514}
    assert sizes["deadline"] == {1514}
    assert {60, 1514} <= sizes["overload"]


def test_heavy_buckets_and_policy(generated):
    case, _ = generated["overload"]
    assert sorted(flow.bucket for flow in case.flows[:4]) == list(rate.HEAVY_BUCKETS)
    _, events = generated["deadline"]
    writes = [event for event in events if event.kind == "W"]
    assert [(event.address, event.value) for event in writes] == [
        (reg.CONTROL, reg.CONTROL_RESET | rate.CONTROL_FAIL_CLOSED)]


def test_bad_requests(tmp_path):
    with pytest.raises(rate.RateError):
        rate.generate("jumbo", str(tmp_path / "a"), duration_us=10)
    with pytest.raises(rate.RateError):
        rate.generate("deadline", str(tmp_path / "b"), duration_us=10, mode="sensor")
    with pytest.raises(rate.RateError):
        rate.generate("full_size", str(tmp_path / "c"), duration_us=10, service="tcp/9")


def test_run_list(tmp_path):
    runs = rate_run.read_runs()
    assert {run["case"] for run in runs} == set(rate.CASES)
    assert {run["mode"] for run in runs} == {"inline", "sensor"}
    listing = tmp_path / "runs.txt"
    listing.write_text("late deadline inline --policy open miss\n")
    with pytest.raises(ValueError):
        rate_run.read_runs(str(listing))
    listing.write_text("late deadline inline --seed 4 pass\n")
    with pytest.raises(ValueError):
        rate_run.read_runs(str(listing))


# ===========================================================================
# Figures of a small run folder
# ===========================================================================

ORIGIN = 1000000
TINY_IMAGE = os.path.join(ROOT, "tests", "cases", "rules", "tiny.tbl.json")


def frame_bytes(number):
    return packets.tcp4("10.10.0.1", "10.20.0.1", 40000, 502, bytes([0x23] * 6),
                        seq=number)


def write_run(folder, released=True, job_ended=True):
    run = folder / "sim"
    case = folder / "case"
    run.mkdir()
    case.mkdir()
    traffic = case / "traffic.txt"
    traffic.write_text("# dyer-ips traffic 1\n")
    data = frame_bytes(0)
    headers = frames.parse(data)
    bucket = frames.flow_hash(headers).bucket
    manifest = {"traffic": str(traffic), "image": TINY_IMAGE,
                "frames": [[{"frame": 0, "length": len(data), "data": data.hex()}], [], [], []]}
    (run / "manifest.json").write_text(json.dumps(manifest))
    (run / "tb_status.txt").write_text(
        "# dyer-ips tb_status 1\nresult pass\nsim_time_ps 9000000\n"
        f"origin_ps {ORIGIN}\ntimeout 0\ncontrol_errors 0\nbridge_errors 0\n"
        "unknown_outputs 0\n")
    for port in range(4):
        lines = ["# dyer-ips ingress 1"]
        if port == 0:
            lines.append("0 0 0 576000 sent")
        (run / f"ingress{port}.txt").write_text("\n".join(lines) + "\n")
        lines = ["# dyer-ips egress 1"]
        if port == 1 and released:
            lines.append(f"800000 {len(data)} ok {data.hex()}")
        (run / f"egress{port}.txt").write_text("\n".join(lines) + "\n")
    monitor = ["# dyer-ips rate_monitor 1", f"D {ORIGIN + 500000} 0 0",
               f"J {ORIGIN + 700000} 3 0 0 14 6 6"]
    if job_ended:
        monitor.append(f"E {ORIGIN + 900000} 3 0 0 6 40 6")
    (run / "rate_monitor.txt").write_text("\n".join(monitor) + "\n")
    (run / "hints.txt").write_text("# dyer-ips hints 1\n")
    counters = [f"C port{port}.{name} {1 if name == 'rx_frames' and port == 0 else 0}"
                for port in range(4) for name in reg.PORT_COUNTERS]
    counters += [f"C global.{name} 0" for name in reg.GLOBAL_COUNTERS]
    egress = [f"E 1 0 {data.hex()}"] if released else []
    for name in ("result.txt", "model_result.txt"):
        (run / name).write_text("\n".join(["# dyer-ips result 1", "A 0 0 2000005"] + egress
                                          + counters) + "\n")
    (case / "flows.txt").write_text("# dyer-ips rate flows 1\n"
                                    f"0 {bucket} 6 10.10.0.1:40000 10.20.0.1:502\n")
    return str(run), str(case)


def test_figures_of_a_good_run(tmp_path):
    figures = rate_figures.analyse(*write_run(tmp_path), "inline")
    assert figures["problems"] == []
    assert figures["arriving"] == [64, 0, 0, 0]
    assert figures["released"] == [0, 64, 0, 0]
    assert figures["walked"] == 6
    assert figures["lane_jobs"][3] == 1
    assert figures["alerts_equal"]
    assert figures["lost"] == 0


def test_figures_fail_on_missing_monitor(tmp_path):
    run, case = write_run(tmp_path)
    os.remove(os.path.join(run, "rate_monitor.txt"))
    with pytest.raises(rate_figures.FigureError):
        rate_figures.analyse(run, case, "inline")


def test_figures_fail_on_unparsed_line(tmp_path):
    run, case = write_run(tmp_path)
    with open(os.path.join(run, "rate_monitor.txt"), "a") as handle:
        handle.write("J 1 2 3\n")
    with pytest.raises(rate_figures.FigureError):
        rate_figures.analyse(run, case, "inline")


def test_figures_fail_on_missing_counter(tmp_path):
    run, case = write_run(tmp_path)
    path = os.path.join(run, "result.txt")
    with open(path) as handle:
        lines = [line for line in handle if "port2.late" not in line]
    with open(path, "w") as handle:
        handle.writelines(lines)
    with pytest.raises(rate_figures.FigureError):
        rate_figures.analyse(run, case, "inline")


def test_job_without_result_is_a_problem(tmp_path):
    figures = rate_figures.analyse(*write_run(tmp_path, job_ended=False), "inline")
    assert any("1 jobs handed over, 0 results" in problem for problem in figures["problems"])


def test_unreleased_frame_without_cause(tmp_path):
    figures = rate_figures.analyse(*write_run(tmp_path, released=False), "inline")
    assert figures["lost"] == 1
    assert "no cause seen" in figures["causes"][0]["cause"]


def test_lookup_lines_are_counted_and_checked(tmp_path):
    run, case = write_run(tmp_path)
    with open(os.path.join(run, "rate_monitor.txt"), "a") as handle:
        handle.write(f"L {ORIGIN + 600000} 0 0 0 1 1 0 1\n")
        handle.write(f"L {ORIGIN + 650000} 2 8 1 1 1 0 1\n")
        handle.write(f"L {ORIGIN + 660000} 1 0 0 0 1 0 0\n")
        handle.write(f"S {ORIGIN + 680000} 2 17 1\n")
        handle.write(f"S {ORIGIN + 690000} 0 17 1\n")
    figures = rate_figures.analyse(run, case, "inline")
    lookups = figures["lookups"]
    assert (lookups["taken_free"], lookups["taken_live"], lookups["room"]) == (1, 1, 1)
    assert lookups["retry_ports"] == [0, 1, 0, 0]
    assert lookups["pending_other"] == [0, 0, 1, 0]
    assert lookups["pending_own"] == [1, 0, 0, 0]
    assert figures["problems"] == []

    # a retry for want of a victim that the stall counter does not show
    with open(os.path.join(run, "rate_monitor.txt"), "a") as handle:
        handle.write(f"L {ORIGIN + 670000} 3 0 0 1 0 0 1\n")
    figures = rate_figures.analyse(run, case, "inline")
    assert figures["lookups"]["free_buckets"] == {0: 1}
    assert any("victim-buffer stalls counted" in problem for problem in figures["problems"])


def judged(figures, case="min_size", options=None, duration_us=0.5):
    settings = type("Settings", (), {"duration_us": duration_us})()
    run = {"case": case, "options": options or {}}
    result = {"problems": [], "misses": []}
    rate_run.judge(run, settings, figures, result)
    return result


def test_judge_counts_and_targets(tmp_path):
    figures = rate_figures.analyse(*write_run(tmp_path), "inline")
    assert figures["wire_load"][0] == pytest.approx(1.0)
    assert any("below 99%" in problem for problem in judged(figures)["problems"])
    figures["wire_load"] = [1.0] * 4
    assert judged(figures) == {"problems": [], "misses": []}

    figures["late"] = [1, 0, 0, 0]
    result = judged(figures)
    assert any("late events" in problem for problem in result["problems"])
    assert "1 late verdicts" in result["misses"]

    figures["walked_ratio"] = 1.5
    assert any("above 1.4" in miss for miss in judged(figures)["misses"])
    assert any("not 20 us" in problem
               for problem in judged(figures, duration_us=20)["problems"])


def test_judge_deadline_policy(tmp_path):
    figures = rate_figures.analyse(*write_run(tmp_path), "inline")
    figures["wire_load"] = [1.0] * 4
    figures["late"] = [1, 0, 0, 0]
    figures["late_events"] = 1
    figures["late_released"] = 1
    assert judged(figures, "deadline", {"--policy": "open"})["misses"] == []
    closed = judged(figures, "deadline", {"--policy": "closed"})
    assert closed["misses"] == ["1 late frames released under fail-closed"]
    figures["late"] = [0, 0, 0, 0]
    figures["late_events"] = 0
    figures["late_released"] = 0
    assert "no verdict went late" in judged(figures, "deadline")["misses"]
