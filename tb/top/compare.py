#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare.py : top-level run against the reference model
# ---------------------------------------------------------------------------

import argparse
import dataclasses
import json
import os
import subprocess
import sys

SW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "sw")
sys.path.insert(0, SW)

from dyer.host import messages                       # noqa: E402
from dyer.host import registers as reg               # noqa: E402
from dyer.model import frames                        # noqa: E402
from dyer.model import resets                        # noqa: E402

# Counters that depend on the lane count or on timing the model does not see, and the
# shell's own counters, which the model does not keep
HARDWARE_ONLY = ("global.alerts_lost", "global.migrations", "global.victim_stalls")
SHELL_COUNTERS = "shell."

# A read that the case places in a stream of records is answered within 150 host cycles:
# the 64 bytes written before the bus turns, the 3-byte read, the 13-byte record then in
# progress and the 7-byte reply make 87 bytes, with 63 cycles left for the turnarounds,
# the input sampling and the command parser (Specification, section 2.8). The sensor image
# can send a captured frame of up to 1,529 bytes first, so the bound holds for the inline
# image only.
CASE_READ_REPLY_PS = 150 * 16667

# A transmit reset cuts the frame on the wire: the longest frame before it, a margin after.
MAX_FRAME_PS = 13000000
RESET_SETTLE_PS = 2000000


class RunError(Exception):
    pass


# ===========================================================================
# Testbench outputs
# ===========================================================================

def data_lines(path, kind):
    """Lines of a testbench file without its header and comments."""
    if not os.path.exists(path):
        raise RunError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].strip() != f"# dyer-ips {kind} 1":
        raise RunError(f"{path}: first line is not '# dyer-ips {kind} 1'")
    for number, text in enumerate(lines, 1):
        text = text.strip()
        if text and not text.startswith("#"):
            yield number, text


def read_status(run):
    status = {}
    path = os.path.join(run, "tb_status.txt")
    for number, text in data_lines(path, "tb_status"):
        fields = text.split()
        try:
            if fields[0] == "result" and len(fields) == 2:
                status["result"] = fields[1]
            elif len(fields) == 2:
                status[fields[0]] = int(fields[1])
            elif len(fields) == 3:
                status[(fields[0], int(fields[1]))] = int(fields[2])
            else:
                raise ValueError
        except ValueError:
            raise RunError(f"{path}:{number}: cannot parse {text!r}") from None
    for key in ("result", "origin_ps", "timeout", "control_errors", "bridge_errors",
                "unknown_outputs"):
        if key not in status:
            raise RunError(f"{path}: no {key} line")
    return status


def read_device_messages(run):
    """(time_ps, message) of every device-to-host message, and the lines not understood."""
    path = os.path.join(run, "host_up.txt")
    result = []
    unparsed = []
    for number, text in data_lines(path, "host_up"):
        fields = text.split()
        try:
            if len(fields) != 2:
                raise ValueError("two fields expected")
            parsed = messages.parse_device_stream(bytes.fromhex(fields[1]))
            if len(parsed) != 1:
                raise ValueError("not exactly one message")
            result.append((int(fields[0]), parsed[0]))
        except (ValueError, messages.StreamError) as error:
            unparsed.append(f"{path}:{number}: cannot parse {text[:60]!r} ({error})")
    return result, unparsed


def read_egress(run, port):
    path = os.path.join(run, f"egress{port}.txt")
    frames = []
    for number, text in data_lines(path, "egress"):
        fields = text.split()
        if len(fields) == 3:
            fields.append("")
        try:
            if len(fields) != 4:
                raise ValueError("four fields expected")
            frames.append({"start_ps": int(fields[0]), "status": fields[2],
                           "data": bytes.fromhex(fields[3])})
        except ValueError as error:
            raise RunError(f"{path}:{number}: cannot parse {text[:60]!r} ({error})") from None
    return frames


def read_capture_drops(run):
    """{(port, frame): 'D' or 'R'} of the frames that the capture path did not store, and
    the forced ring size (None for the full ring)."""
    path = os.path.join(run, "capture_drops.txt")
    drops = {}
    ring = None
    seen = None
    if not os.path.exists(path):
        raise RunError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].strip() != "# dyer-ips capture_drops 1":
        raise RunError(f"{path}: first line is not '# dyer-ips capture_drops 1'")
    for number, text in enumerate(lines[1:], 2):
        fields = text.split()
        try:
            if len(fields) == 3 and fields[:2] == ["#", "ring_log2"]:
                ring = int(fields[2])
            elif len(fields) == 3 and fields[:2] == ["#", "ring_log2_seen"]:
                seen = int(fields[2])
            elif text.startswith("#") or not fields:
                continue
            elif len(fields) == 4 and fields[0] in ("D", "R"):
                key = (int(fields[1]), int(fields[2]))
                if key in drops:
                    raise ValueError("frame listed twice")
                drops[key] = fields[0]
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise RunError(f"{path}:{number}: cannot parse {text[:60]!r} ({error})") from None
    if seen is None:
        raise RunError(f"{path}: no ring_log2_seen line")
    if seen != (20 if ring is None else ring):
        raise RunError(f"{path}: the DMA sees a ring of 2^{seen} words, "
                       f"not 2^{20 if ring is None else ring}")
    return drops, ring


def read_swaps(run):
    path = os.path.join(run, "swaps.txt")
    times = []
    for number, text in data_lines(path, "swaps"):
        words = text.split()
        if len(words) == 2 and words[1] == "ignored":
            raise RunError(f"{path}:{number}: SWAP written while a swap was pending, which the "
                           "device ignores and the model cannot follow")
        try:
            times.append(int(text))
        except ValueError:
            raise RunError(f"{path}:{number}: cannot parse {text!r}") from None
    return times


def read_relays(run):
    """(time_ps, four relay bits) at every change of the relay pins."""
    path = os.path.join(run, "relays.txt")
    changes = []
    for number, text in data_lines(path, "relays"):
        fields = text.split()
        try:
            if len(fields) != 2:
                raise ValueError("two fields expected")
            changes.append((int(fields[0]), int(fields[1])))
        except ValueError as error:
            raise RunError(f"{path}:{number}: cannot parse {text!r} ({error})") from None
    return changes


def read_ingress(run, port):
    path = os.path.join(run, f"ingress{port}.txt")
    frames = []
    for number, text in data_lines(path, "ingress"):
        fields = text.split()
        try:
            if len(fields) != 5 or fields[4] not in ("sent", "stopped"):
                raise ValueError("five fields expected")
            frames.append({"frame": int(fields[0]), "scheduled_ps": int(fields[1]),
                           "start_ps": int(fields[2]), "end_ps": int(fields[3]),
                           "status": fields[4]})
        except ValueError as error:
            raise RunError(f"{path}:{number}: cannot parse {text[:60]!r} ({error})") from None
    return frames


# ===========================================================================
# Hardware result
# ===========================================================================

class Hardware:
    def __init__(self, run, manifest, inline=True):
        self.problems = []
        self.notes = []
        self.status = read_status(run)
        self.inline = inline
        self.origin_ps = self.status["origin_ps"]
        self.check_status()
        self.check_relays(manifest, inline, read_relays(run))

        self.alerts = []
        self.alert_flags = {}
        self.captured = []
        self.capture_registers = {}
        self.capture_drops, self.capture_ring = read_capture_drops(run)
        for key in ("captures", "hram_errors"):
            if key not in self.status:
                self.problems.append(f"tb_status.txt has no {key} line")
        if self.status.get("hram_errors"):
            self.problems.append(f"HyperRAM model reports {self.status['hram_errors']} "
                                 "protocol errors")
        self.events = []
        self.counters = {}
        self.reply_times = []
        self.case_reads = []
        self.device, unparsed = read_device_messages(run)
        self.problems += unparsed
        self.take_messages(manifest)

        self.swaps = [time - self.origin_ps for time in read_swaps(run)
                      if time >= self.origin_ps]
        if len(self.swaps) != len(manifest["loads"]):
            self.problems.append(f"{len(self.swaps)} SWAP writes after the boot load, "
                                 f"{len(manifest['loads'])} table loads in the traffic")
        self.ingress = [read_ingress(run, port) for port in range(4)]
        self.egress = [read_egress(run, port) for port in range(4)]
        self.judge_bad_frames(manifest)
        self.egress_numbered = [self.number_egress(manifest, port) for port in range(4)]

    def check_status(self):
        status = self.status
        if status["result"] != "pass":
            self.problems.append("testbench reports a failure")
        if status["timeout"]:
            self.problems.append("simulation timed out")
        for key in ("control_errors", "bridge_errors", "unknown_outputs"):
            if status[key]:
                self.problems.append(f"testbench {key.replace('_', ' ')}: {status[key]}")
        for port in range(4):
            for key in ("source_errors", "sink_errors"):
                value = status.get((key, port))
                if value is None:
                    self.problems.append(f"tb_status.txt has no {key} line for port {port}")
                elif value:
                    self.problems.append(f"port {port} {key.replace('_', ' ')}: {value}")

    def check_relays(self, manifest, inline, changes):
        """Relays energized when traffic starts, dropped by every cause that must drop them
        within its bound, up again within the bound after it ends, and never dropped
        otherwise."""
        wanted = 15 if inline else 0
        at_origin = self.status.get("relays_at_origin")
        if at_origin is None:
            self.problems.append("tb_status.txt has no relay lines")
            return
        if at_origin != wanted:
            self.problems.append(f"relays {at_origin:04b} when traffic starts, "
                                 f"expected {wanted:04b}")
        windows = relay_windows(manifest) if inline else []

        # intervals after traffic time zero in which the relays were not as wanted
        down = []
        since = None
        level = at_origin
        for time_ps, value in changes:
            if time_ps <= self.origin_ps:
                continue
            at = (time_ps - self.origin_ps) // 1000
            if value != wanted and since is None:
                since = at
            elif value == wanted and since is not None:
                down.append((since, at))
                since = None
            level = value
        if since is not None:
            down.append((since, None))
        if level != wanted:
            self.problems.append(f"relays {level:04b} at the end of the run, "
                                 f"expected {wanted:04b}")

        for low, high in down:
            inside = [window for window in windows if window["from"] <= low and high is not None
                      and high <= window["until"]]
            if not inside:
                self.problems.append(f"relays left {wanted:04b} from {low} ns to {high} ns "
                                     "without a cause that allows it")
        for window in windows:
            if not any(window["from"] <= low <= window["drop_by"] for low, _ in down):
                self.problems.append(f"relays did not drop for {window['cause']} between "
                                     f"{window['from']} and {window['drop_by']} ns")
        if down:
            self.notes.append("relays down " + ", ".join(f"{low} to {high} ns"
                                                          for low, high in down))

    def renumber(self, manifest, port, frame, time_ps):
        """Traffic frame number of a record's frame. The variant counts frames from 0 again
        after its reset, and the frames that arrive while the ports are closed are never
        counted."""
        offset = 0
        for reset in manifest["resets"]:
            domain = resets.DOMAINS.get(reset["domain"])
            if domain is None or domain.part != "variant":
                continue
            if time_ps - self.origin_ps < reset["time_ns"] * 1000:
                continue
            opened = reset["time_ns"] + reset["duration_ns"] + domain.recovery_ns
            offset = sum(1 for item in manifest["frames"][port] if item["time_ns"] < opened)
        return frame + offset

    def check_probes(self, probes):
        """CONTROL reads across a variant reset: refused (zero) until the core is up, then
        its reset value, and the last one served."""
        for name, values in probes.items():
            served = [index for index, value in enumerate(values) if value != 0]
            wrong = [value for value in values if value not in (0, reg.CONTROL_RESET)]
            if wrong:
                self.problems.append(f"CONTROL read across the {name} reset gave "
                                     f"0x{wrong[0]:08x}")
            if not served or values[-1] == 0:
                self.problems.append(f"CONTROL reads across the {name} reset: the last of "
                                     f"{len(values)} was refused")
            elif any(value == 0 for value in values[served[0]:]):
                self.problems.append(f"CONTROL reads across the {name} reset: refused after "
                                     "one was served")
            else:
                self.notes.append(f"{name} reset: {served[0]} of {len(values)} CONTROL reads "
                                  "refused before the core was up")

    def take_messages(self, manifest):
        reads = manifest["reads"]
        probes = {}
        index = 0
        for time_ps, message in self.device:
            if isinstance(message, messages.ReadData):
                if index >= len(reads):
                    self.problems.append(f"read reply {index} was never asked for")
                    index += 1
                    continue
                read = reads[index]
                index += 1
                self.reply_times.append(time_ps)
                if message.address != read["address"]:
                    self.problems.append(f"read reply {index - 1} is for 0x{message.address:04x},"
                                         f" not 0x{read['address']:04x}")
                    continue
                if read["expect"] is not None and message.value != read["expect"]:
                    self.problems.append(f"{read['purpose']} read of 0x{read['address']:04x} "
                                         f"gave 0x{message.value:08x}, expected "
                                         f"0x{read['expect']:08x}")
                if read["purpose"] == "counter":
                    self.counters[read["name"]] = message.value
                elif read["purpose"] == "probe":
                    probes.setdefault(read["name"], []).append(message.value)
                elif read["purpose"] == "capture":
                    self.capture_registers[read["name"]] = message.value
                elif read["purpose"] == "case":
                    self.case_reads.append((read["name"], read["time_ns"], time_ps))
            elif isinstance(message, messages.AlertRecord):
                frame = self.renumber(manifest, message.port, message.frame, time_ps)
                self.alerts.append((message.port, frame, message.rule))
                self.alert_flags[(message.port, frame, message.rule)] = (
                    message.drop, message.late)
            elif isinstance(message, messages.EventRecord):
                frame = self.renumber(manifest, message.port, message.frame, time_ps)
                if frame != message.frame:
                    message = dataclasses.replace(message, frame=frame)
                self.events.append(message)
            elif isinstance(message, messages.CapturedFrame):
                self.captured.append(message)
        self.check_probes(probes)
        self.check_case_reads()
        if index < len(reads):
            self.problems.append(f"{len(reads) - index} register reads were never answered")

    def check_case_reads(self):
        """Every read that the case places is answered within its bound."""
        for name, time_ns, reply_ps in self.case_reads:
            waited = reply_ps - self.origin_ps - time_ns * 1000
            if not self.inline:
                self.problems.append(f"read of {name}: no reply bound in the sensor image")
            elif waited > CASE_READ_REPLY_PS:
                self.problems.append(f"read of {name} answered after {waited // 1000} ns, "
                                     f"bound {CASE_READ_REPLY_PS // 1000} ns")
            else:
                self.notes.append(f"read of {name} answered after {waited // 1000} ns")

    def judge_bad_frames(self, manifest):
        """Drop frames that a reset of the transmit side cut, report every other bad one."""
        for port in range(4):
            windows = []
            for reset in manifest["resets"]:
                domain = resets.DOMAINS.get(reset["domain"])
                if domain is None or "tx" not in (domain.part,) + domain.also or \
                        port not in resets.tx_ports(reset["domain"]):
                    continue
                end = reset["time_ns"] + reset["duration_ns"] + domain.recovery_ns
                windows.append((reset["time_ns"] * 1000, end * 1000))
            kept = []
            for frame in self.egress[port]:
                if frame["status"] == "ok":
                    kept.append(frame)
                    continue
                start = frame["start_ps"]
                if any(low - MAX_FRAME_PS <= start <= high + RESET_SETTLE_PS
                       for low, high in windows):
                    self.notes.append(f"port {port} frame at {start // 1000} ns cut by a "
                                      f"transmit reset ({frame['status']})")
                else:
                    self.problems.append(f"port {port} sent a bad frame at {start // 1000} ns "
                                         f"({frame['status']})")
            self.egress[port] = kept

    def number_egress(self, manifest, port):
        """(frame, data) of each frame sent on port, numbered by its ingress frame."""
        sources = manifest["frames"][port ^ 1]
        position = 0
        numbered = []
        for frame in self.egress[port]:
            search = position
            while search < len(sources) and bytes.fromhex(sources[search]["data"]) != frame["data"]:
                search += 1
            if search < len(sources):
                numbered.append((sources[search]["frame"], frame["data"]))
                position = search + 1
            else:
                numbered.append((-1, frame["data"]))
        return numbered

    def verdicts(self):
        """The verdicts that the hardware states: blocked and cut events, drop bits."""
        result = {}
        for (port, frame, _), (drop, late) in self.alert_flags.items():
            if drop and not late:
                result[(port, frame)] = "drop"
        for event in self.events:
            if event.name in ("blocked", "cut"):
                result[(event.port, event.frame)] = event.name
        return result

    def hints_text(self):
        """Abandoned and late frames, and swap times. Cut frames are compared, not hinted."""
        text = messages.hints_text([event for event in self.events
                                    if event.name in ("abandoned", "late")])
        for index, time_ps in enumerate(self.swaps):
            text += f"T {index} {time_ps // 1000}\n"
        return text

    def write_result(self, path):
        lines = ["# dyer-ips result 1", "# hardware run"]
        for port, frame, rule in sorted(self.alerts):
            lines.append(f"A {port} {frame} {rule}")
        for (port, frame), verdict in sorted(self.verdicts().items()):
            lines.append(f"V {port} {frame} {verdict}")
        for port in range(4):
            for frame, data in self.egress_numbered[port]:
                lines.append(f"E {port} {frame} {data.hex()}")
        for name in sorted(self.counters):
            lines.append(f"C {name} {self.counters[name]}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def relay_windows(manifest):
    """Causes that must drop the relays: the interval in which they may be down, and the
    time by which the drop must have started. Times in ns from traffic time zero."""
    windows = []
    for reset in manifest["resets"]:
        domain = resets.DOMAINS.get(reset["domain"])
        if domain is None or not domain.relays:
            continue
        start = reset["time_ns"]
        end = start + reset["duration_ns"]
        windows.append({"cause": f"{reset['domain']} reset at {start} ns", "from": start,
                        "drop_by": start + resets.RELAY_DROP_NS,
                        "until": end + domain.recovery_ns + resets.RELAY_RISE_NS})
    writes = [tuple(write) for write in manifest.get("shell_writes", [])]
    for expiry, recovery in resets.watchdog_windows(writes, manifest["end_ns"]):
        windows.append({"cause": f"watchdog expiry at {expiry} ns", "from": expiry,
                        "drop_by": expiry + resets.RELAY_HOST_NS,
                        "until": (manifest["end_ns"] if recovery is None
                                  else recovery + resets.RELAY_HOST_NS)})
    return windows


# ===========================================================================
# Model result
# ===========================================================================

def read_result(path):
    alerts, verdicts, egress, counters = [], {}, [[] for _ in range(4)], {}
    for number, text in data_lines(path, "result"):
        fields = text.split()
        try:
            if fields[0] == "A" and len(fields) == 4:
                alerts.append(tuple(int(value) for value in fields[1:]))
            elif fields[0] == "V" and len(fields) == 4:
                verdicts[(int(fields[1]), int(fields[2]))] = fields[3]
            elif fields[0] == "E" and len(fields) == 4:
                egress[int(fields[1])].append((int(fields[2]), bytes.fromhex(fields[3])))
            elif fields[0] == "C" and len(fields) == 3:
                counters[fields[1]] = int(fields[2])
            elif fields[0] == "K" and len(fields) == 4:
                bytes.fromhex(fields[3])
            else:
                raise ValueError("unknown line")
        except (ValueError, IndexError) as error:
            raise RunError(f"{path}:{number}: cannot parse {text[:60]!r} ({error})") from None
    return alerts, verdicts, egress, counters


def read_captures(path):
    captures = []
    for number, text in data_lines(path, "result"):
        fields = text.split()
        if fields[0] != "K":
            continue
        try:
            if len(fields) != 4:
                raise ValueError("four fields expected")
            captures.append((int(fields[1]), int(fields[2]), bytes.fromhex(fields[3])))
        except ValueError as error:
            raise RunError(f"{path}:{number}: cannot parse {text[:60]!r} ({error})") from None
    return captures


def run_model(manifest, run, model_command, image_mode, hints_path):
    output = os.path.join(run, "model_result.txt")
    if os.path.exists(output):
        os.remove(output)
    # The model skips as the lanes do and checks every job against a walk of every byte
    command = list(model_command) + ["--image", manifest["image"], "--traffic",
                                     manifest["traffic"], "-o", output, "--hints", hints_path,
                                     "--image-mode", image_mode, "--check-skip",
                                     "--walked", os.path.join(run, "model_walked.txt")]
    environment = dict(os.environ)
    environment["PYTHONPATH"] = SW + os.pathsep + environment.get("PYTHONPATH", "")
    completed = subprocess.run(command, env=environment, capture_output=True, text=True)
    with open(os.path.join(run, "model.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + completed.stdout + completed.stderr)
    if completed.returncode != 0:
        raise RunError(f"model exited with {completed.returncode}: "
                       f"{completed.stderr.strip()[-300:]}")
    return read_result(output)


# ===========================================================================
# Comparison
# ===========================================================================

def read_walked(path, renumber=None):
    """Walked bytes by (port, frame, group slot), the jobs that stopped skipping because their
    records could be overwritten, and the comment lines."""
    walked, behind, comments = {}, set(), []
    lanes = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                comments.append(line[1:].strip())
                continue
            fields = line.split()
            if fields:
                frame = int(fields[1])
                # the variant counts frames from 0 again after its reset
                if renumber is not None and len(fields) > 6:
                    frame = renumber(int(fields[0]), frame, int(fields[6]))
                key = (int(fields[0]), frame, int(fields[2]))
                walked[key] = int(fields[3])
                if len(fields) > 4 and fields[4] == "1":
                    behind.add(key)
                if len(fields) > 5:
                    lanes[int(fields[5])] = lanes.get(int(fields[5]), 0) + int(fields[3])
    return walked, behind, comments, lanes


def compare_walked(run, renumber=None):
    """Per job walked bytes of the lanes against the model, and a summary line."""
    ours_path = os.path.join(run, "walked.txt")
    if not os.path.exists(ours_path):
        return ["walked bytes: the testbench wrote no walked.txt"], None
    ours, behind, ours_comments, lanes = read_walked(ours_path, renumber)
    if any(line.startswith("netlist:") for line in ours_comments):
        if ours:
            return ["walked bytes: a netlist run wrote job lines"], None
        return [], "walked bytes: not compared, the core is a netlist without its walk counters"
    theirs, _, comments, _ = read_walked(os.path.join(run, "model_walked.txt"))
    differences = []
    for key in sorted(theirs):
        if key not in ours:
            differences.append(f"walked bytes: port {key[0]} frame {key[1]} slot {key[2]}: "
                               f"no job result from the lanes")
        elif key in behind and ours[key] >= theirs[key]:
            continue
        elif ours[key] != theirs[key]:
            differences.append(f"walked bytes: port {key[0]} frame {key[1]} slot {key[2]}: "
                               f"lanes {ours[key]}, model {theirs[key]}")
    arriving = [c for c in comments if c.startswith("frame bytes")]
    total = sum(ours[key] for key in theirs if key in ours)
    late = sum(1 for key in theirs if key in behind)
    summary = (f"walked bytes {total} in {len(theirs)} jobs of the model ({late} too far "
               f"behind their port to skip), "
               f"{arriving[0] if arriving else 'frame bytes unknown'}")
    if arriving:
        frame_bytes = int(arriving[0].split()[2])
        if frame_bytes:
            summary += f", ratio {total / frame_bytes:.3f}"
    if lanes:
        summary += (", every job result by lane " +
                    " ".join(str(lanes.get(lane, 0)) for lane in range(8)))
    return differences, summary


def compare(hardware, model, manifest, floors=(), ceilings=(), limit=20):
    model_alerts, model_verdicts, model_egress, model_counters = model
    differences = []

    # Zero words skipped at boot never reach the table write counter, which a variant reset
    # clears anyway.
    model_counters = dict(model_counters)
    variant_reset = any(resets.DOMAINS.get(reset["domain"]) is not None and
                        resets.DOMAINS[reset["domain"]].part == "variant"
                        for reset in manifest["resets"])
    if "global.table_writes" in model_counters and not variant_reset:
        model_counters["global.table_writes"] -= manifest.get("boot_skipped", 0)

    # alerts
    extra = sorted(set(hardware.alerts) - set(model_alerts))
    missing = sorted(set(model_alerts) - set(hardware.alerts))
    for port, frame, rule in missing[:limit]:
        differences.append(f"alert missing: port {port} frame {frame} rule {rule}")
    for port, frame, rule in extra[:limit]:
        differences.append(f"alert extra: port {port} frame {frame} rule {rule}")
    for alert in sorted(set(hardware.alerts)):
        if hardware.alerts.count(alert) > 1:
            differences.append(f"alert repeated: port {alert[0]} frame {alert[1]} "
                               f"rule {alert[2]}")

    # verdicts the hardware states
    stated = hardware.verdicts()
    for key, verdict in sorted(stated.items()):
        expected = model_verdicts.get(key)
        if verdict == "drop" and expected == "drop":
            continue
        if verdict != expected:
            differences.append(f"verdict: port {key[0]} frame {key[1]} hardware {verdict}, "
                               f"model {expected}")
    for key, verdict in sorted(model_verdicts.items()):
        if verdict == "blocked" and stated.get(key) != "blocked":
            differences.append(f"verdict: port {key[0]} frame {key[1]} model blocked, "
                               f"hardware sent no blocked event")

    # released frames
    for port in range(4):
        ours, theirs = hardware.egress_numbered[port], model_egress[port]
        count = 0
        for index in range(max(len(ours), len(theirs))):
            mine = ours[index] if index < len(ours) else None
            other = theirs[index] if index < len(theirs) else None
            if mine != other:
                differences.append(f"egress port {port} position {index}: hardware "
                                   f"{describe(mine)}, model {describe(other)}")
                count += 1
                if count >= limit:
                    break

    # counters
    for name in sorted(model_counters):
        if name not in hardware.counters:
            differences.append(f"counter {name}: not read from the hardware")
        elif hardware.counters[name] != model_counters[name]:
            differences.append(f"counter {name}: hardware {hardware.counters[name]}, "
                               f"model {model_counters[name]}")
    for name in sorted(hardware.counters):
        if name not in model_counters and name not in HARDWARE_ONLY and \
                not name.startswith(SHELL_COUNTERS):
            differences.append(f"counter {name}: the model has no such counter")
    for name, floor in floors:
        if hardware.counters.get(name, 0) < floor:
            differences.append(f"counter {name}: hardware {hardware.counters.get(name)}, the "
                               f"case needs at least {floor}")
    for name, ceiling in ceilings:
        if name not in hardware.counters:
            differences.append(f"counter {name}: not read from the hardware")
        elif hardware.counters[name] > ceiling:
            differences.append(f"counter {name}: hardware {hardware.counters[name]}, the "
                               f"case allows at most {ceiling}")
    return differences


CAPTURE_RESETS = ("hram", "core", "host", "osc")


def cut_by_reset(data, expected):
    """A message completed with zero bytes: the model's bytes up to a point, zero after it."""
    if len(data) != len(expected):
        return False
    point = 0
    while point < len(data) and data[point] == expected[point]:
        point += 1
    return not any(data[point:])


def compare_captures(hardware, model_captures, manifest, drops="none", limit=20):
    """Captured frames against the model's capture set, under the rule of the
    specification: per port in order, equal bytes, and every missing frame either listed
    as dropped or refused (and counted) or, in a case with a reset of the hram, core or
    host domain, ended on the wire before that reset ended."""
    differences = []
    expected = {(port, frame): data for port, frame, data in model_captures}
    ports = [[] for _ in range(4)]
    for message in hardware.captured:
        ports[message.port].append(message)

    # frames that a reset may take from the ring or the drain path
    windows = [(reset["time_ns"], reset["time_ns"] + reset["duration_ns"])
               for reset in manifest["resets"] if reset["domain"] in CAPTURE_RESETS]

    seen = set()
    cut = 0
    for port in range(4):
        last = -1
        for message in ports[port]:
            key = (port, message.frame)
            if message.frame <= last:
                differences.append(f"capture port {port} frame {message.frame} after frame "
                                   f"{last}")
            last = message.frame
            if key in seen:
                differences.append(f"capture port {port} frame {message.frame} repeated")
            seen.add(key)
            if key not in expected:
                differences.append(f"capture extra: port {port} frame {message.frame}")
            elif message.data != expected[key]:
                if windows and cut_by_reset(message.data, expected[key]):
                    cut += 1
                    continue
                differences.append(f"capture port {port} frame {message.frame}: "
                                   f"{len(message.data)} bytes differ from the model's "
                                   f"{len(expected[key])}")
            if key in hardware.capture_drops:
                differences.append(f"capture port {port} frame {message.frame} received "
                                   "and listed as dropped")

    last_byte = {}
    for port in range(4):
        for frame in manifest["frames"][port]:
            last_byte[(port, frame["frame"])] = frame["time_ns"] + 8 * (8 + frame["length"] + 4)

    lost = 0
    for key in sorted(set(expected) - seen):
        if key in hardware.capture_drops:
            continue
        if any(last_byte.get(key, 0) <= end for _, end in windows):
            lost += 1
            continue
        if len(differences) < limit:
            differences.append(f"capture missing: port {key[0]} frame {key[1]}")
    for key in sorted(set(hardware.capture_drops) - set(expected)):
        differences.append(f"capture dropped frame port {key[0]} frame {key[1]} is not in "
                           "the model's capture set")

    dropped = sum(1 for kind in hardware.capture_drops.values() if kind == "D")
    if drops == "none" and hardware.capture_drops:
        differences.append(f"capture: {len(hardware.capture_drops)} frames dropped or "
                           "refused, none expected")
    if drops == "some" and dropped == 0:
        differences.append("capture: the case must overflow the ring, but no frame was dropped")

    # counters
    registers = hardware.capture_registers
    missing = [name for name in ("frames", "dropped", "sent", "faults") if name not in registers]
    if missing:
        differences.append(f"capture registers not read: {' '.join(missing)}")
    else:
        if registers["sent"] != len(hardware.captured) - cut:
            differences.append(f"CAP_SENT {registers['sent']}, {len(hardware.captured) - cut} "
                               "frames received whole")
        if registers["dropped"] != len(hardware.capture_drops):
            differences.append(f"CAP_DROPPED {registers['dropped']}, "
                               f"{len(hardware.capture_drops)} frames listed")
        if not any(reset["domain"] in ("core", "osc") for reset in manifest["resets"]) and \
                registers["frames"] != len(expected):
            differences.append(f"CAP_FRAMES {registers['frames']}, model capture set "
                               f"{len(expected)}")
        if registers["faults"]:
            differences.append(f"CAP_FAULTS 0x{registers['faults']:x}")
    summary = (f"{len(hardware.captured) - cut} frames captured of {len(expected)}, "
               f"{dropped} dropped at the ring, "
               f"{len(hardware.capture_drops) - dropped} refused, {lost} lost to a reset, "
               f"{cut} cut by a reset")
    return differences, summary


def counter_floors(manifest, keyword="least"):
    """Hardware counters that the case needs at least at a value ('# least NAME VALUE'), or
    with keyword 'most' at most at a value."""
    floors = []
    with open(manifest["traffic"]) as handle:
        for line in handle:
            if not line.startswith("#"):
                break
            fields = line[1:].split()
            if fields[:1] == [keyword]:
                if len(fields) != 3 or not fields[2].isdigit():
                    raise ValueError(f"{manifest['traffic']}: cannot parse {line.strip()!r}")
                floors.append((fields[1], int(fields[2])))
    return floors


def alert_summary(hardware_alerts, model_alerts, manifest):
    """Alert counts of hardware and model per connection class and direction, for the
    classes where they differ."""
    with open(manifest["image"]) as handle:
        entries = json.load(handle)["ports"]
    classes = {(entry["proto"], entry["port"]): entry["class"] for entry in entries}
    names = {entry["class"]: f"{'tcp' if entry['proto'] == 6 else 'udp'}/{entry['port']}"
             for entry in entries}

    where = {}
    for port in range(4):
        for frame in manifest["frames"][port]:
            headers = frames.parse(bytes.fromhex(frame["data"]))
            key = (0, 0)
            if headers is not None:
                for service_port, direction in ((headers.dst_port, 0), (headers.src_port, 1)):
                    if (headers.proto, service_port) in classes:
                        key = (classes[(headers.proto, service_port)], direction)
                        break
            where[(port, frame["frame"])] = key

    counts = {}
    for index, alerts in enumerate((set(hardware_alerts), set(model_alerts))):
        for port, frame, _ in alerts:
            key = where.get((port, frame), (-1, 0))
            counts.setdefault(key, [0, 0, 0, 0])[index] += 1
    for port, frame, rule in set(model_alerts) ^ set(hardware_alerts):
        missing = (port, frame, rule) in set(model_alerts)
        counts[where.get((port, frame), (-1, 0))][2 if missing else 3] += 1

    lines = []
    for (number, direction), (ours, theirs, missing, extra) in sorted(counts.items()):
        if missing or extra:
            lines.append(f"class {number} ({names.get(number, 'default')}) direction "
                         f"{direction}: hardware {ours}, model {theirs}, missing {missing}, "
                         f"extra {extra}")
    return lines


def describe(item):
    if item is None:
        return "nothing"
    frame, data = item
    return f"frame {frame} ({len(data)} bytes)"


def timing_notes(hardware, manifest):
    """Warnings on stimulus that the model sees at other times than the wire did."""
    notes = []
    origin = hardware.origin_ps
    starts = [(port, frame["frame"], frame["start_ps"]) for port in range(4)
              for frame in hardware.ingress[port]]
    for port in range(4):
        for frame in hardware.ingress[port]:
            late = frame["start_ps"] - frame["scheduled_ps"]
            if late > 100000:
                notes.append(f"port {port} frame {frame['frame']} left {late // 1000} ns late")
    for read, time_ps in zip(manifest["reads"], hardware.reply_times):
        if read["purpose"] != "load":
            continue
        load = manifest["loads"][int(read["name"])]
        nominal = (load["time_ns"] + load["nominal_ns"]) * 1000
        actual = time_ps - origin
        low, high = min(nominal, actual), max(nominal, actual)
        inside = [f"{port}/{frame}" for port, frame, start in starts if low <= start <= high]
        notes.append(f"table load {read['name']} ({load['image']}): nominal swap "
                     f"{nominal // 1000} ns, load answered at {actual // 1000} ns")
        if inside:
            notes.append(f"  frames between the two times, whose tables may differ: "
                         f"{' '.join(inside[:20])}")
    return notes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare a tb_top run with the model.")
    parser.add_argument("run", help="run folder of tb_top")
    parser.add_argument("--image-mode", choices=("inline", "sensor"), default="inline")
    parser.add_argument("--model", default=f"{sys.executable} -m dyer.model",
                        help="model command line")
    parser.add_argument("--capture-drops", choices=("none", "some", "any"), default="none",
                        help="frames the capture ring must drop")
    args = parser.parse_args(argv)

    try:
        with open(os.path.join(args.run, "manifest.json")) as handle:
            manifest = json.load(handle)
        hardware = Hardware(args.run, manifest, args.image_mode == "inline")
        hardware.write_result(os.path.join(args.run, "result.txt"))
        hints_path = os.path.join(args.run, "hints.txt")
        with open(hints_path, "w") as handle:
            handle.write(hardware.hints_text())
        model = run_model(manifest, args.run, args.model.split(), args.image_mode, hints_path)
        model_captures = read_captures(os.path.join(args.run, "model_result.txt"))
        floors = counter_floors(manifest)
        ceilings = counter_floors(manifest, "most")
    except (OSError, ValueError, KeyError, RunError) as error:
        print(f"compare: FAIL: {error}")
        return 1

    for note in hardware.notes + timing_notes(hardware, manifest):
        print(f"compare: note: {note}")
    if hardware.status.get("host_write_run") is not None:
        print(f"compare: longest write to the host while a read waited: "
              f"{hardware.status['host_write_run']} bytes")
    differences = compare(hardware, model, manifest, floors, ceilings)
    capture_differences, capture_summary = compare_captures(hardware, model_captures, manifest,
                                                            args.capture_drops)
    differences += capture_differences
    walked_differences, walked_summary = compare_walked(
        args.run, lambda port, frame, time_ps: hardware.renumber(manifest, port, frame, time_ps))
    differences += walked_differences[:20]
    if walked_summary:
        print(f"compare: {walked_summary}")
    if set(hardware.alerts) != set(model[0]):
        try:
            for line in alert_summary(hardware.alerts, model[0], manifest):
                print(f"compare: alerts by class: {line}")
        except (OSError, ValueError, KeyError) as error:
            print(f"compare: alerts by class: not available ({error})")
    problems = hardware.problems
    for problem in problems[:50]:
        print(f"compare: testbench: {problem}")
    if len(problems) > 50:
        print(f"compare: testbench: {len(problems) - 50} more problems")
    for difference in differences:
        print(f"compare: differs: {difference}")
    alerts = len(hardware.alerts)
    released = sum(len(frames) for frames in hardware.egress_numbered)
    print(f"compare: {alerts} alerts ({len(model[0])} from the model), {released} released "
          f"frames, {len(hardware.counters)} counters, {len(hardware.events)} frame events")
    print(f"compare: capture: {capture_summary}")
    if problems or differences:
        print(f"compare: FAIL, {len(problems)} testbench problems, {len(differences)} "
              "differences")
        return 1
    print("compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
