# ---------------------------------------------------------------------------
# test_rule_set_cases.py : cases on the 512-rule set, image cache
# ---------------------------------------------------------------------------

import json
import os
import sys
import textwrap
import threading

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "sw"))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))

import compare                                            # noqa: E402
import run_case                                           # noqa: E402

from dyer.model import frames, run_case as model_run       # noqa: E402
from dyer.model.files import read_case_header, read_traffic  # noqa: E402
from dyer.oracle import load_rules, run as oracle_run      # noqa: E402
from dyer.traffic import packets                           # noqa: E402
from dyer.traffic.cases import (RULE_SET_CASES, generate_rule_set_case, rule_kinds,  # noqa: E402
                                rule_service)

CASE_ROOT = os.path.join(ROOT, "tests", "cases", "traffic")
GENERATOR = "tests/cases/traffic/make_cases.py"
IMAGE_CACHE = os.path.join(ROOT, "build", "tb", "images")

SILENT_ROLES = ("benign", "class0", "uninspected", "burst", "blocked")


def case_files(name):
    folder = os.path.join(CASE_ROOT, name)
    traffic = os.path.join(folder, "traffic.txt")
    if not os.path.isfile(traffic):
        pytest.fail(f"case {name} is missing, run {GENERATOR}")
    rules = os.path.join(folder, rules_line(traffic))
    return folder, traffic, os.path.normpath(rules)


def rules_line(traffic):
    with open(traffic) as handle:
        for line in handle:
            if not line.startswith("#"):
                break
            fields = line.split()
            if len(fields) == 3 and fields[1] == "rules":
                return fields[2]
    pytest.fail(f"{traffic} names no rule file")


def read_targets(folder):
    targets = []
    with open(os.path.join(folder, "targets.txt")) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            role, port, frame, sid, kinds, service, alerts = line.split()
            targets.append({"role": role, "key": (int(port), int(frame)), "sid": int(sid),
                            "kinds": kinds, "service": service,
                            "alerts": set() if alerts == "-" else {int(value) for value in
                                                                   alerts.split(",")}})
    return targets


def oracle_result(traffic, rules):
    inline = read_case_header(traffic).get("mode", "inline") == "inline"
    return oracle_run(load_rules(rules), read_traffic(traffic), inline=inline), inline


def rule_set_image(rules):
    return run_case.compiled_image(rules, IMAGE_CACHE)


# ---------------------------------------------------------------------------
# Committed cases
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(RULE_SET_CASES))
def test_committed_case_is_current(name, tmp_path):
    folder, _, _ = case_files(name)
    generate_rule_set_case(name, str(tmp_path), generator=f"{GENERATOR} ({name})")
    for file_name in ("traffic.txt", "targets.txt"):
        with open(os.path.join(str(tmp_path), file_name)) as fresh:
            new = [line for line in fresh if not line.startswith("# rules ")]
        with open(os.path.join(folder, file_name)) as committed:
            old = [line for line in committed if not line.startswith("# rules ")]
        assert new == old, f"{name}/{file_name} is stale"


@pytest.mark.parametrize("name", sorted(RULE_SET_CASES))
def test_targets_agree_with_the_oracle(name):
    folder, traffic, rules = case_files(name)
    result, inline = oracle_result(traffic, rules)
    targets = read_targets(folder)
    alerts = {}
    for port, frame, sid in result.alerts:
        alerts.setdefault((port, frame), set()).add(sid)

    events = read_traffic(traffic)
    assert {target["key"] for target in targets} == {(event.port, event.frame)
                                                    for event in events if event.kind == "F"}
    for target in targets:
        found = alerts.get(target["key"], set())
        assert found == target["alerts"], target
        if target["role"] in ("hit", "burst_hit"):
            assert target["sid"] in found, target
        elif target["role"] == "near":
            assert target["sid"] not in found, target
        else:
            assert target["role"] in SILENT_ROLES and not found, target
        if target["role"] == "blocked":
            assert result.verdicts[target["key"]] == "blocked"
    assert any(target["role"] == "blocked" for target in targets) == inline


@pytest.mark.parametrize("name", sorted(RULE_SET_CASES))
def test_every_rule_kind_of_every_class_is_hit(name):
    folder, traffic, rules = case_files(name)
    wanted = set()
    for rule in load_rules(rules):
        proto, port, direction = rule_service(rule)
        wanted.add((f"{'tcp' if proto == 6 else 'udp'}/{port}/{direction}",
                    ",".join(rule_kinds(rule))))
    targets = read_targets(folder)
    hit = {(target["service"], target["kinds"]) for target in targets if target["role"] == "hit"}
    assert wanted <= hit, sorted(wanted - hit)
    near = {(target["service"], target["kinds"]) for target in targets if target["role"] == "near"}
    assert len(near) >= len(wanted) * 3 // 4

    roles = {target["role"] for target in targets}
    assert {"benign", "class0", "uninspected", "burst", "burst_hit"} <= roles
    ports = {target["key"][0] for target in targets}
    assert ports == {0, 1, 2, 3}
    assert 200 <= len(targets) <= 400


# ---------------------------------------------------------------------------
# Model against the oracle on the compiled image
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(RULE_SET_CASES))
def test_model_alerts_equal_the_oracle(name):
    _, traffic, rules = case_files(name)
    image = rule_set_image(rules)
    with open(image) as handle:
        sids = {rule["index"]: rule["sid"] for rule in json.load(handle)["rules"]}
    result, inline = oracle_result(traffic, rules)
    device = model_run(image, traffic, inline=inline)
    assert device.flows.evictions == 0
    model_alerts = {(port, frame, sids[rule]) for port, frame, rule in device.alerts}
    assert model_alerts == result.alerts
    for key, verdict in result.verdicts.items():
        assert device.verdicts[key] == verdict, key


@pytest.mark.parametrize("name", sorted(RULE_SET_CASES))
def test_both_lane_ranges_get_every_bucket_residue(name):
    """Connections of the classes of every lane range of the image each cover all eight
    bucket residues, and no flow-table set holds more than its four ways."""
    _, traffic, rules = case_files(name)
    with open(rule_set_image(rules)) as handle:
        image = json.load(handle)
    lanes = {group["group"]: group["lanes"] for group in image["groups"] if group["valid"]}
    class_lanes = {}
    for entry in image["classes"]:
        for group in entry["groups"]:
            class_lanes[entry["class"]] = class_lanes.get(entry["class"], 0) | lanes[group]
    port_class = {(entry["proto"], entry["port"]): entry["class"] for entry in image["ports"]}

    residues = {}
    sets = {}
    for event in read_traffic(traffic):
        if event.kind != "F":
            continue
        headers = frames.parse(event.data)
        flow = frames.flow_hash(headers)
        connection = (headers.proto,) + tuple(sorted(((headers.src_addr, headers.src_port),
                                                      (headers.dst_addr, headers.dst_port))))
        sets.setdefault(flow.set_index, set()).add(connection)
        number = (port_class.get((headers.proto, headers.dst_port))
                  or port_class.get((headers.proto, headers.src_port)))
        if number in class_lanes:
            residues.setdefault(class_lanes[number], set()).add(flow.bucket % 8)
    assert max(len(connections) for connections in sets.values()) <= 4
    assert set(residues) == set(class_lanes.values())
    assert all(found == set(range(8)) for found in residues.values())


@pytest.mark.parametrize("name", sorted(RULE_SET_CASES))
def test_burst_overlaps_frames_of_all_ports(name):
    _, traffic, _ = case_files(name)
    events = [event for event in read_traffic(traffic) if event.kind == "F"]
    overlapping = set()
    for first, second in zip(events, events[1:]):
        if second.time < first.last_byte_ns and first.port != second.port:
            overlapping.update((first.port, second.port))
    assert overlapping == {0, 1, 2, 3}


# ---------------------------------------------------------------------------
# Image cache
# ---------------------------------------------------------------------------

STUB_COMPILER = textwrap.dedent("""\
    import json, os, sys, time
    rules, output, fill = sys.argv[1], sys.argv[3], sys.argv[5]
    with open(rules) as handle:
        text = handle.read()
    if "refuse" in text:
        print("error: refused", file=sys.stderr)
        sys.exit(1)
    with open(os.environ["STUB_LOG"], "a") as log:
        log.write(rules + "\\n")
    body = json.dumps({"format": "stub", "rules": text, "pad": "x" * 200000})
    with open(output, "w") as handle:
        handle.write(body[:1000])
        handle.flush()
        time.sleep(0.3)
        handle.write(body[1000:])
    with open(fill, "w") as handle:
        handle.write("fill\\n")
""")


@pytest.fixture
def stub(tmp_path, monkeypatch):
    """A compiler that writes its image slowly and logs every compile."""
    script = tmp_path / "stub.py"
    script.write_text(STUB_COMPILER)
    source = tmp_path / "compile.py"
    source.write_text("version 1\n")
    rules = tmp_path / "set.rules"
    rules.write_text("alert tcp any any -> any 80 (content:\"A\"; sid:1;)\n")
    log = tmp_path / "compiles.txt"
    log.write_text("")
    monkeypatch.setenv("STUB_LOG", str(log))
    cache = tmp_path / "cache"

    def compile_image():
        return run_case.compiled_image(str(rules), str(cache), sources=[str(source)],
                                       compiler=[sys.executable, str(script)])

    return {"compile": compile_image, "rules": rules, "source": source, "log": log,
            "cache": cache}


def compiles(stub):
    return stub["log"].read_text().splitlines()


def leftovers(stub):
    return [name for name in os.listdir(str(stub["cache"])) if name.startswith(".")]


def test_cache_compiles_once_per_rule_file_and_compiler(stub):
    first = stub["compile"]()
    assert json.load(open(first))["format"] == "stub"
    assert os.path.exists(first[:-len(".tbl.json")] + ".fill.txt")
    assert stub["compile"]() == first
    assert len(compiles(stub)) == 1

    stub["source"].write_text("version 2\n")
    second = stub["compile"]()
    assert second != first and len(compiles(stub)) == 2

    stub["rules"].write_text("alert tcp any any -> any 80 (content:\"B\"; sid:1;)\n")
    third = stub["compile"]()
    assert third not in (first, second) and len(compiles(stub)) == 3
    assert leftovers(stub) == []


def test_cache_keeps_nothing_of_a_failed_compile(stub):
    stub["rules"].write_text("refuse\n")
    with pytest.raises(RuntimeError, match="refused"):
        stub["compile"]()
    assert os.listdir(str(stub["cache"])) == []


def test_cache_never_shows_a_partial_image(stub):
    """Two compiles of one key run side by side while a reader polls for the image."""
    found = []
    errors = []
    done = threading.Event()

    def reader():
        while True:
            last = done.is_set()
            for name in os.listdir(str(stub["cache"])) if stub["cache"].exists() else []:
                if name.endswith(".tbl.json") and not name.startswith("."):
                    try:
                        with open(os.path.join(str(stub["cache"]), name)) as handle:
                            found.append(json.load(handle)["format"])
                    except ValueError as error:
                        errors.append(str(error))
            if last:
                return

    def writer(results):
        results.append(stub["compile"]())

    results = []
    threads = [threading.Thread(target=writer, args=(results,)) for _ in range(2)]
    polling = threading.Thread(target=reader)
    polling.start()
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    done.set()
    polling.join()
    assert errors == []
    assert found and set(found) == {"stub"}
    assert len(set(results)) == 1
    assert leftovers(stub) == []


def test_case_naming_a_rule_file_uses_the_cache(tmp_path, monkeypatch):
    calls = []
    monkeypatch.setattr(run_case, "compiled_image",
                        lambda rules, cache: calls.append((rules, cache)) or "image.tbl.json")
    case = tmp_path / "case"
    case.mkdir()
    (tmp_path / "set.rules").write_text("")
    traffic = case / "traffic.txt"
    traffic.write_text("# dyer-ips traffic 1\n# rules ../set.rules\n# mode inline\n")
    assert run_case.find_image(str(case), str(traffic), None, "CACHE") == "image.tbl.json"
    assert calls == [(str(tmp_path / "set.rules"), "CACHE")]

    traffic.write_text("# dyer-ips traffic 1\n# rules ../missing.rules\n")
    with pytest.raises(FileNotFoundError, match="missing.rules"):
        run_case.find_image(str(case), str(traffic), None, "CACHE")


# ---------------------------------------------------------------------------
# Alert differences by class
# ---------------------------------------------------------------------------

def test_alert_summary_names_the_class_of_each_difference():
    to_web = packets.tcp4("10.0.0.1", "10.0.0.2", 40000, 80, b"request")
    from_web = packets.tcp4("10.0.0.2", "10.0.0.1", 80, 40000, b"reply")
    other = packets.tcp4("10.0.0.1", "10.0.0.2", 40000, 8080, b"other")
    manifest = {"image": os.path.join(ROOT, "tests", "cases", "rules", "tiny.tbl.json"),
                "frames": [[{"frame": 0, "data": to_web.hex()},
                            {"frame": 1, "data": other.hex()}],
                           [{"frame": 0, "data": from_web.hex()}], [], []]}
    with open(manifest["image"]) as handle:
        web = next(entry["class"] for entry in json.load(handle)["ports"]
                   if (entry["proto"], entry["port"]) == (6, 80))
    model = [(0, 0, 3), (0, 0, 4), (1, 0, 5)]
    assert compare.alert_summary(model, model, manifest) == []

    hardware = [(0, 0, 3), (1, 0, 5), (1, 0, 6), (0, 1, 7)]
    assert compare.alert_summary(hardware, model, manifest) == [
        "class 0 (default) direction 0: hardware 1, model 0, missing 0, extra 1",
        f"class {web} (tcp/80) direction 0: hardware 1, model 2, missing 1, extra 0",
        f"class {web} (tcp/80) direction 1: hardware 2, model 1, missing 0, extra 1"]


def test_cache_refuses_an_image_whose_compiler_changed_meanwhile(stub, monkeypatch):
    original = run_case.image_key
    calls = []

    def shifting_key(rules, sources):
        calls.append(rules)
        return original(rules, sources) + ("x" if len(calls) > 1 else "")

    monkeypatch.setattr(run_case, "image_key", shifting_key)
    with pytest.raises(RuntimeError, match="changed while compiling"):
        stub["compile"]()
    assert os.listdir(str(stub["cache"])) == []
