# ---------------------------------------------------------------------------
# test_compare.py : comparator against planted differences
# ---------------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "sw"))

import compare      # noqa: E402
import tbevents     # noqa: E402
from dyer.host import messages  # noqa: E402
from dyer.traffic import packets  # noqa: E402

IMAGE = os.path.join(ROOT, "tests", "cases", "rules", "tiny.tbl.json")


# ===========================================================================
# A run that matches the model exactly
# ===========================================================================

def write_traffic(folder, header=()):
    """A few frames on segment A, some of which the tiny rule set alerts on."""
    connection = packets.TcpConnection("10.0.0.1", "10.0.0.2", 40000, 80)
    lines = ["# dyer-ips traffic 1"] + [f"# {line}" for line in header]
    time = 1000
    frames = [(0, connection.frame(0, b"GET /cgi-bin/sh HTTP/1.0")),
              (1, connection.frame(1, b"HTTP/1.0 200 ok")),
              (0, connection.frame(0, b"nothing to see")),
              (0, connection.frame(0, b"POST /login user=admin&pw=secret"))]
    for port, frame in frames:
        lines.append(f"F {time} {port} {frame.hex()}")
        time += (len(frame) + 24) * 8 + 2000
    lines.append(f"F {time} 2 {frames[2][1].hex()} bad_fcs")
    with open(os.path.join(folder, "traffic.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def model_result(run, manifest, mode="inline"):
    hints = os.path.join(run, "hints.txt")
    with open(hints, "w") as handle:
        handle.write("# dyer-ips hints 1\n")
    return compare.run_model(manifest, run, [sys.executable, "-m", "dyer.model"], mode, hints)


def fake_hardware(run, manifest, result, captures=()):
    """Testbench output files that a design agreeing with the model would leave."""
    alerts, _, egress, counters = result
    relays = 0 if captures else 15
    with open(os.path.join(run, "tb_status.txt"), "w") as handle:
        handle.write("# dyer-ips tb_status 1\nresult pass\nsim_time_ps 1\norigin_ps 0\n"
                     "timeout 0\ncontrol_errors 0\nbridge_errors 0\nunknown_outputs 0\n"
                     f"relays_at_origin {relays}\nrelay_drops 0\ncaptures {len(captures)}\n"
                     "hram_errors 0\n")
        for port in range(4):
            handle.write(f"source_errors {port} 0\nsink_errors {port} 0\n")

    with open(os.path.join(run, "swaps.txt"), "w") as handle:
        handle.write("# dyer-ips swaps 1\n")
    with open(os.path.join(run, "relays.txt"), "w") as handle:
        handle.write("# dyer-ips relays 1\n0 15\n")

    with open(os.path.join(run, "capture_drops.txt"), "w") as handle:
        handle.write("# dyer-ips capture_drops 1\n# kind port frame time_ps\n"
                     "# ring_log2_seen 20\n")

    up = []
    for port, frame, data in captures:
        up.append(messages.capture_message(port, frame, 0, data))
    capture_values = {"frames": len(captures), "dropped": 0, "sent": len(captures), "faults": 0}
    for port, frame, rule in alerts:
        record = messages.AlertRecord(port=port, drop=False, late=False, rule=rule,
                                      frame=frame, position=0, timestamp=0)
        up.append(messages.record_message(messages.alert_words(record)))
    for read in manifest["reads"]:
        value = read["expect"] or 0
        if read["purpose"] == "counter":
            value = counters.get(read["name"], 0)
            if read["name"] == "global.table_writes":
                value -= manifest["boot_skipped"]
        elif read["purpose"] == "capture":
            value = capture_values[read["name"]]
        up.append(bytes([messages.MSG_READ_DATA]) + read["address"].to_bytes(2, "big")
                  + value.to_bytes(4, "big"))
    with open(os.path.join(run, "host_up.txt"), "w") as handle:
        handle.write("# dyer-ips host_up 1\n")
        for message in up:
            handle.write(f"0 {message.hex()}\n")

    for port in range(4):
        with open(os.path.join(run, f"egress{port}.txt"), "w") as handle:
            handle.write("# dyer-ips egress 1\n")
            for _, data in egress[port]:
                handle.write(f"0 {len(data)} ok {data.hex()}\n")
        with open(os.path.join(run, f"ingress{port}.txt"), "w") as handle:
            handle.write("# dyer-ips ingress 1\n")
            for frame in manifest["frames"][port]:
                start = frame["time_ns"] * 1000
                handle.write(f"{frame['frame']} {start} {start} {start + 1} sent\n")


@pytest.fixture
def run(tmp_path):
    assert os.path.exists(IMAGE), f"{IMAGE} is missing"
    case = tmp_path / "case"
    case.mkdir()
    write_traffic(str(case))
    folder = str(tmp_path / "run")
    manifest = tbevents.convert(str(case), str(case / "traffic.txt"), IMAGE, folder, 60000, 2000)
    result = model_result(folder, manifest)
    assert result[0], "the traffic raises no alert, so alert checks would prove nothing"
    assert any(result[2]), "the traffic releases no frame"
    fake_hardware(folder, manifest, result)
    shutil.copy(os.path.join(folder, "model_walked.txt"), os.path.join(folder, "walked.txt"))
    return folder


@pytest.fixture
def bounded_run(tmp_path):
    """An agreeing run of a case that reads ID at 1 us and bounds a shell counter."""
    case = tmp_path / "case"
    case.mkdir()
    write_traffic(str(case), ["host read 1000 0000", "most shell.port1.rx_overflow 0"])
    folder = str(tmp_path / "run")
    manifest = tbevents.convert(str(case), str(case / "traffic.txt"), IMAGE, folder, 60000, 2000)
    assert [read["purpose"] for read in manifest["reads"]].count("case") == 1
    fake_hardware(folder, manifest, model_result(folder, manifest))
    shutil.copy(os.path.join(folder, "model_walked.txt"), os.path.join(folder, "walked.txt"))
    return folder


@pytest.fixture
def sensor_run(tmp_path):
    case = tmp_path / "case"
    case.mkdir()
    write_traffic(str(case))
    folder = str(tmp_path / "run")
    manifest = tbevents.convert(str(case), str(case / "traffic.txt"), IMAGE, folder, 60000, 2000)
    result = model_result(folder, manifest, "sensor")
    captures = compare.read_captures(os.path.join(folder, "model_result.txt"))
    assert captures, "the traffic captures no frame, so capture checks would prove nothing"
    fake_hardware(folder, manifest, result, captures)
    shutil.copy(os.path.join(folder, "model_walked.txt"), os.path.join(folder, "walked.txt"))
    return folder


def run_compare(folder, *options):
    return subprocess.run([sys.executable, os.path.join(HERE, "compare.py"), folder]
                          + list(options), capture_output=True, text=True)


def edit(path, change):
    with open(path) as handle:
        lines = handle.read().splitlines()
    lines = change(lines)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ===========================================================================
# Tests
# ===========================================================================

def test_agreeing_run_passes(run):
    completed = run_compare(run)
    assert completed.returncode == 0, completed.stdout
    assert "compare: PASS" in completed.stdout


def test_missing_alert_fails(run):
    def drop_alert(lines):
        index = next(number for number, line in enumerate(lines) if " 5541" in line)
        return lines[:index] + lines[index + 1:]
    edit(os.path.join(run, "host_up.txt"), drop_alert)
    completed = run_compare(run)
    assert completed.returncode == 1
    assert "alert missing" in completed.stdout


def test_changed_egress_byte_fails(run):
    def flip(lines):
        for number, line in enumerate(lines):
            fields = line.split()
            if not line.startswith("#") and len(fields) == 4:
                data = bytearray.fromhex(fields[3])
                data[40] ^= 0x01
                fields[3] = data.hex()
                lines[number] = " ".join(fields)
                return lines
        raise AssertionError("no egress frame to change")
    port = next(port for port in range(4)
                if len(open(os.path.join(run, f"egress{port}.txt")).readlines()) > 1)
    edit(os.path.join(run, f"egress{port}.txt"), flip)
    completed = run_compare(run)
    assert completed.returncode == 1
    assert f"egress port {port}" in completed.stdout


def test_changed_counter_fails(run):
    # the capture registers are read after the counters
    def bump(lines):
        index = len(lines) - 1 - len(compare.reg.CAPTURE_REGISTERS)
        last = lines[index].split()
        message = bytearray.fromhex(last[1])
        message[-1] ^= 0x01
        lines[index] = f"{last[0]} {message.hex()}"
        return lines
    edit(os.path.join(run, "host_up.txt"), bump)
    completed = run_compare(run)
    assert completed.returncode == 1
    assert "counter global." in completed.stdout


def test_unparsed_line_fails(run):
    edit(os.path.join(run, "egress1.txt"), lambda lines: lines + ["12 34 ok zz"])
    completed = run_compare(run)
    assert completed.returncode == 1
    assert "cannot parse" in completed.stdout


def test_missing_file_fails(run):
    os.remove(os.path.join(run, "ingress3.txt"))
    completed = run_compare(run)
    assert completed.returncode == 1
    assert "missing" in completed.stdout


def test_testbench_error_fails(run):
    edit(os.path.join(run, "tb_status.txt"),
         lambda lines: [line.replace("sink_errors 2 0", "sink_errors 2 1") for line in lines])
    completed = run_compare(run)
    assert completed.returncode == 1
    assert "sink errors" in completed.stdout


def test_ignored_swap_fails(run):
    edit(os.path.join(run, "swaps.txt"), lambda lines: lines + ["900000000 ignored"])
    completed = run_compare(run)
    assert completed.returncode == 1
    assert "while a swap was pending" in completed.stdout


def test_relay_drop_without_cause_fails(run):
    edit(os.path.join(run, "relays.txt"), lambda lines: lines + ["5000000 0", "6000000 15"])
    completed = run_compare(run)
    assert completed.returncode == 1
    assert "without a cause" in completed.stdout


def test_relays_kept_through_a_core_reset_fail(run):
    path = os.path.join(run, "manifest.json")
    with open(path) as handle:
        manifest = json.load(handle)
    manifest["resets"].append({"domain": "core", "time_ns": 100000, "duration_ns": 20000})
    with open(path, "w") as handle:
        json.dump(manifest, handle)
    completed = run_compare(run)
    assert completed.returncode == 1
    assert "relays did not drop for core reset" in completed.stdout


def test_register_refused_after_the_core_was_up_fails(run):
    path = os.path.join(run, "manifest.json")
    with open(path) as handle:
        manifest = json.load(handle)
    for _ in range(3):
        manifest["reads"].append({"address": 0x0100, "purpose": "probe", "expect": None,
                                  "name": "core 1000", "time_ns": 1000})
    with open(path, "w") as handle:
        json.dump(manifest, handle)
    replies = [bytes([messages.MSG_READ_DATA]) + (0x0100).to_bytes(2, "big")
               + value.to_bytes(4, "big") for value in (0x23, 0, 0x23)]
    edit(os.path.join(run, "host_up.txt"),
         lambda lines: lines + [f"0 {reply.hex()}" for reply in replies])
    completed = run_compare(run)
    assert completed.returncode == 1
    assert "refused after one was served" in completed.stdout


def reply_lines(lines):
    return [number for number, line in enumerate(lines)
            if not line.startswith("#") and line.split()[1].startswith("72")]


def test_bounded_run_passes(bounded_run):
    completed = run_compare(bounded_run)
    assert completed.returncode == 0, completed.stdout
    assert "read of 0x0000 at 1000 ns answered" in completed.stdout


def test_late_case_read_fails(bounded_run):
    # replies follow the alert records in the order of the reads: boot SWAP, boot ID, case
    def delay(lines):
        index = reply_lines(lines)[2]
        lines[index] = f"4000000 {lines[index].split()[1]}"
        return lines
    edit(os.path.join(bounded_run, "host_up.txt"), delay)
    completed = run_compare(bounded_run)
    assert completed.returncode == 1
    assert "answered after 3000 ns, bound 2500 ns" in completed.stdout


def test_case_read_in_the_sensor_image_fails(bounded_run):
    completed = run_compare(bounded_run, "--image-mode", "sensor")
    assert completed.returncode == 1
    assert "no reply bound in the sensor image" in completed.stdout


def test_counter_above_its_ceiling_fails(bounded_run):
    # shell counters are read first of the counters, port 1 second
    def bump(lines):
        index = reply_lines(lines)[4]
        message = bytearray.fromhex(lines[index].split()[1])
        assert message[1:3] == (0x0030).to_bytes(2, "big")
        message[-1] = 2
        lines[index] = f"0 {message.hex()}"
        return lines
    edit(os.path.join(bounded_run, "host_up.txt"), bump)
    completed = run_compare(bounded_run)
    assert completed.returncode == 1
    assert "shell.port1.rx_overflow: hardware 2, the case allows at most 0" in completed.stdout


def test_long_write_while_a_read_waits_fails(run):
    edit(os.path.join(run, "tb_status.txt"),
         lambda lines: [line.replace("bridge_errors 0", "bridge_errors 1") for line in lines]
         + ["host_write_run 66"])
    completed = run_compare(run)
    assert completed.returncode == 1
    assert "bridge errors: 1" in completed.stdout
    assert "while a read waited: 66 bytes" in completed.stdout


# ===========================================================================
# Captured frames of the sensor image
# ===========================================================================

def capture_lines(lines):
    return [number for number, line in enumerate(lines)
            if not line.startswith("#") and line.split()[1].startswith("43")]


def test_agreeing_capture_passes(sensor_run):
    completed = run_compare(sensor_run, "--image-mode", "sensor")
    assert completed.returncode == 0, completed.stdout
    assert "compare: PASS" in completed.stdout


def test_missing_capture_fails(sensor_run):
    def drop_first(lines):
        index = capture_lines(lines)[0]
        return lines[:index] + lines[index + 1:]
    edit(os.path.join(sensor_run, "host_up.txt"), drop_first)
    completed = run_compare(sensor_run, "--image-mode", "sensor")
    assert completed.returncode == 1
    assert "capture missing" in completed.stdout
    assert "CAP_SENT" in completed.stdout


def test_changed_capture_byte_fails(sensor_run):
    def flip(lines):
        index = capture_lines(lines)[0]
        time, text = lines[index].split()
        data = bytearray.fromhex(text)
        data[30] ^= 0x01
        lines[index] = f"{time} {data.hex()}"
        return lines
    edit(os.path.join(sensor_run, "host_up.txt"), flip)
    completed = run_compare(sensor_run, "--image-mode", "sensor")
    assert completed.returncode == 1
    assert "differ from the model" in completed.stdout


def test_listed_drop_needs_its_count(sensor_run):
    """A frame listed as dropped may be missing, but only with the drop allowed and counted."""
    path = os.path.join(sensor_run, "host_up.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = capture_lines(lines)[0]
    frame = messages.parse_device_stream(bytes.fromhex(lines[index].split()[1]))[0]
    edit(path, lambda lines: lines[:index] + lines[index + 1:])
    edit(os.path.join(sensor_run, "capture_drops.txt"),
         lambda lines: lines + [f"D {frame.port} {frame.frame} 0"])
    completed = run_compare(sensor_run, "--image-mode", "sensor", "--capture-drops", "some")
    assert completed.returncode == 1
    assert "CAP_DROPPED 0, 1 frames listed" in completed.stdout
    assert "capture missing" not in completed.stdout
    completed = run_compare(sensor_run, "--image-mode", "sensor")
    assert "none expected" in completed.stdout


def test_ring_size_not_seen_fails(sensor_run):
    edit(os.path.join(sensor_run, "capture_drops.txt"),
         lambda lines: [line.replace("ring_log2_seen 20", "ring_log2_seen 19") for line in lines])
    completed = run_compare(sensor_run, "--image-mode", "sensor")
    assert completed.returncode == 1
    assert "the DMA sees a ring of 2^19 words" in completed.stdout


def test_walked_bytes_differ(run):
    edit(os.path.join(run, "walked.txt"),
         lambda lines: lines[:-1] + [" ".join(lines[-1].split()[:3] + ["9999"])])
    completed = run_compare(run)
    assert completed.returncode == 1
    assert "walked bytes: port" in completed.stdout


def test_walked_bytes_missing(run):
    os.remove(os.path.join(run, "walked.txt"))
    completed = run_compare(run)
    assert completed.returncode == 1
    assert "no walked.txt" in completed.stdout


def test_walked_bytes_of_a_netlist_run(run):
    path = os.path.join(run, "walked.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = [line for line in lines if line.startswith("#")][:1]
    marked = header + ["# netlist: the core's walk counters are not visible"]
    with open(path, "w") as handle:
        handle.write("\n".join(marked) + "\n")
    completed = run_compare(run)
    assert completed.returncode == 0
    assert "walked bytes: not compared" in completed.stdout
    with open(path, "w") as handle:
        handle.write("\n".join(marked + [line for line in lines if not line.startswith("#")]) + "\n")
    completed = run_compare(run)
    assert completed.returncode == 1
    assert "a netlist run wrote job lines" in completed.stdout
