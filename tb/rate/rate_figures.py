#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rate_figures.py : rate figures and frame causes of one run
# ---------------------------------------------------------------------------

import bisect
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "top"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "sw"))

import compare                                       # noqa: E402
from dyer.host import image as host_image            # noqa: E402
from dyer.model import frames                        # noqa: E402
from dyer.model.tables import Tables                 # noqa: E402

CORE_HZ = 90e6
DEADLINE_PS = 24000000
FCS_BYTES = 4
WIRE_EXTRA = 20
GAP_BYTES = 12
LINE_BYTES_PER_US = 125.0
LANES = 8

# A frame lost in the receive MAC is logged at its end or within this time after it
LOSS_WINDOW_PS = 2000000

# One connection is taken as the cause when it had this share of the bytes handed to its
# lane in the window before the hand-off, and of the bytes that the lane can walk in it
OWN_SHARE = 0.8
SHARE_WINDOW_PS = 100000000

REASONS = ("store full", "dispatcher stall", "prefilter table write", "no stall seen")


# First lane and lane count of every lane mask that names a range (Specification 6.5)
LANE_RANGES = {0xff: (0, 8), 0x0f: (0, 4), 0xf0: (4, 4), 0x03: (0, 2), 0x0c: (2, 2),
               0x30: (4, 2), 0xc0: (6, 2)}


class FigureError(Exception):
    pass


def effective_bucket(bank, headers):
    """Bucket of the dispatcher's bucket map and migration for a frame (Specification 6.5)."""
    value = frames.flow_hash(headers).hash16
    klass, direction = frames.classify(headers, bank.port_classes)
    mask = 0xff
    for group in bank.group_select[klass][direction]:
        if group is not None and bank.descriptors[group] is not None:
            mask = bank.descriptors[group].lanes
            break
    low, count = LANE_RANGES.get(mask, LANE_RANGES[0xff])
    return (value >> 11) << 3 | low | ((value >> 8) & (count - 1))


# ===========================================================================
# Inputs
# ===========================================================================

def read_monitor(path):
    """Job hand-offs, job results, migrations, stalls and losses of rate_monitor.txt."""
    monitor = {"D": [], "J": [], "E": [], "M": [], "B": [], "O": [], "L": [], "S": []}
    widths = {"D": 4, "J": 8, "E": 8, "M": 4, "B": 7, "O": 8, "L": 9, "S": 5}
    for number, text in compare.data_lines(path, "rate_monitor"):
        fields = text.split()
        kind = fields[0]
        if kind not in widths or len(fields) != widths[kind]:
            raise FigureError(f"{path}:{number}: cannot parse {text[:60]!r}")
        try:
            monitor[kind].append(tuple(int(value) for value in fields[1:]))
        except ValueError:
            raise FigureError(f"{path}:{number}: cannot parse {text[:60]!r}") from None
    return monitor


def read_hints(path):
    events = {"late": set(), "abandoned": set()}
    for number, text in compare.data_lines(path, "hints"):
        fields = text.split()
        if fields[0] == "T":
            continue
        if fields[0] != "H" or len(fields) != 4 or fields[3] not in events:
            raise FigureError(f"{path}:{number}: cannot parse {text[:60]!r}")
        events[fields[3]].add((int(fields[1]), int(fields[2])))
    return events


def read_flows(path):
    flows = {}
    for number, text in compare.data_lines(path, "rate flows"):
        fields = text.split()
        if len(fields) != 5:
            raise FigureError(f"{path}:{number}: cannot parse {text[:60]!r}")
        flows[int(fields[1])] = f"{'tcp' if fields[2] == '6' else 'udp'} {fields[3]} - {fields[4]}"
    return flows


# ===========================================================================
# Figures
# ===========================================================================

class Run:
    def __init__(self, folder, case_folder, mode):
        self.folder = folder
        self.mode = mode
        self.problems = []
        with open(os.path.join(folder, "manifest.json")) as handle:
            self.manifest = json.load(handle)
        self.status = compare.read_status(folder)
        self.origin = self.status["origin_ps"]
        self.ingress = [compare.read_ingress(folder, port) for port in range(4)]
        self.egress = [compare.read_egress(folder, port) for port in range(4)]
        self.monitor = read_monitor(os.path.join(folder, "rate_monitor.txt"))
        self.hints = read_hints(os.path.join(folder, "hints.txt"))
        self.flows = read_flows(os.path.join(case_folder, "flows.txt"))
        self.hardware = compare.read_result(os.path.join(folder, "result.txt"))
        self.model = compare.read_result(os.path.join(folder, "model_result.txt"))
        self.counters = self.hardware[3]
        self.frames = [{frame["frame"]: frame for frame in self.manifest["frames"][port]}
                       for port in range(4)]
        self.ends = [{frame["frame"]: frame["end_ps"] for frame in self.ingress[port]}
                     for port in range(4)]
        self.taken = {(port, frame): time for time, port, frame in self.monitor["D"]}
        # Connections are told apart by their hash bucket, which the rate traffic gives
        # each of them alone. Migration moves the effective bucket of the frame's lane range.
        tables = Tables()
        for address, value in host_image.register_writes(
                host_image.Image.load(self.manifest["image"])):
            tables.write(address, value)
        self.buckets = [{} for _ in range(4)]
        self.effective = [{} for _ in range(4)]
        for port in range(4):
            for number, frame in self.frames[port].items():
                headers = frames.parse(bytes.fromhex(frame["data"]))
                if headers is None:
                    self.buckets[port][number] = self.effective[port][number] = None
                    continue
                self.buckets[port][number] = frames.flow_hash(headers).bucket
                self.effective[port][number] = effective_bucket(tables.active, headers)

    def counter(self, name):
        if name not in self.counters:
            raise FigureError(f"counter {name} was not read")
        return self.counters[name]

    # traffic time, from the first frame start to the last frame end on the wire
    def window(self):
        sent = [frame for port in range(4) for frame in self.ingress[port]
                if frame["status"] == "sent"]
        if not sent:
            raise FigureError("no frame was sent")
        start = min(frame["start_ps"] for frame in sent)
        end = max(frame["end_ps"] for frame in sent)
        return start, end

    def figures(self):
        start, end = self.window()
        duration_us = (end - start) / 1e6
        figures = {"duration_us": duration_us, "sim_time_us": self.status["sim_time_ps"] / 1e6}

        # arriving and released bytes
        arriving = []
        load = []
        for port in range(4):
            sent = [frame for frame in self.ingress[port] if frame["status"] == "sent"]
            lengths = [self.frames[port][frame["frame"]]["length"] + FCS_BYTES
                       for frame in sent]
            arriving.append(sum(lengths))
            span_us = (sent[-1]["end_ps"] - sent[0]["start_ps"]) / 1e6 if sent else 0.0
            wire = sum(lengths) + WIRE_EXTRA * len(lengths) - GAP_BYTES
            load.append(wire / span_us / LINE_BYTES_PER_US if span_us else 0.0)
        released = [sum(len(frame["data"]) + FCS_BYTES for frame in self.egress[port])
                    for port in range(4)]
        figures["frames_sent"] = [sum(1 for frame in self.ingress[port]
                                      if frame["status"] == "sent") for port in range(4)]
        figures["frames_listed"] = [len(self.frames[port]) for port in range(4)]
        figures["arriving"] = arriving
        figures["wire_load"] = load
        figures["released"] = released
        figures["released_frames"] = [len(self.egress[port]) for port in range(4)]

        # lanes
        jobs = [0] * LANES
        walked = [0] * LANES
        peak = [0] * LANES
        busy = [0] * LANES
        ended = [0] * LANES
        for _, lane, _, _, _, _, backlog in self.monitor["J"]:
            jobs[lane] += 1
            peak[lane] = max(peak[lane], backlog)
        for _, lane, _, _, count, busy_cycles, total in self.monitor["E"]:
            ended[lane] += 1
            walked[lane] += count
            busy[lane] = busy_cycles
            if total != walked[lane]:
                self.problems.append(f"lane {lane}: walked bytes {walked[lane]} from the job "
                                     f"results, {total} from the lane's own sum")
        for lane in range(LANES):
            if ended[lane] != jobs[lane]:
                self.problems.append(f"lane {lane}: {jobs[lane]} jobs handed over, "
                                     f"{ended[lane]} results")
        # Lanes are busy from traffic time zero to their last result.
        last = max((item[0] for item in self.monitor["E"]), default=self.origin)
        cycles = max(last - self.origin, 1) / 1e12 * CORE_HZ
        figures["busy_window_us"] = (last - self.origin) / 1e6
        figures["lane_jobs"] = jobs
        figures["lane_walked"] = walked
        figures["lane_busy"] = [value / cycles for value in busy]
        figures["lane_peak_backlog"] = peak
        figures["walked"] = sum(walked)
        figures["walked_ratio"] = sum(walked) / max(sum(arriving), 1)

        # counters
        for name in ("late", "abandoned", "drops", "blocked", "cut", "rx_frames", "rx_errors",
                     "tx_frames", "uninspected", "alerts"):
            figures[name] = [self.counter(f"port{port}.{name}") for port in range(4)]
        figures["migrations"] = self.counter("global.migrations")
        figures["victim_stalls"] = self.counter("global.victim_stalls")
        figures["alerts_lost"] = self.counter("global.alerts_lost")
        figures["evictions"] = self.counter("global.evictions")
        figures["late_events"] = len(self.hints["late"])
        figures["abandoned_events"] = len(self.hints["abandoned"])

        # alerts against the single-lane model
        figures["alerts_hardware"] = len(set(self.hardware[0]))
        figures["alerts_model"] = len(set(self.model[0]))
        figures["alerts_equal"] = set(self.hardware[0]) == set(self.model[0])

        figures["stalls"] = self.stall_cycles()
        figures["lookups"] = self.lookups()
        if figures["lookups"]["victim_full"] != figures["victim_stalls"]:
            self.problems.append(f"{figures['lookups']['victim_full']} lookups retried for want "
                                 f"of a victim in the monitor, {figures['victim_stalls']} "
                                 "victim-buffer stalls counted")
        figures["migration_list"] = self.migrations()
        figures["causes"] = self.causes()
        figures["lost"] = sum(1 for item in figures["causes"] if item["kind"] == "lost")
        figures["late_released"] = sum(1 for item in figures["causes"]
                                       if item["kind"] == "late" and item["released"])
        return figures

    def stall_cycles(self):
        totals = [[0, 0, 0, 0] for _ in range(4)]
        for _, port, store, dispatch, table, other in self.monitor["B"]:
            for index, value in enumerate((store, dispatch, table, other)):
                totals[port][index] += value
        return totals

    def lookups(self):
        """Lookups that took a victim or were retried, by the state of the replaced way."""
        counts = {"taken_live": 0, "taken_free": 0, "victim_full": 0, "victim_full_free": 0,
                  "way_victim": 0, "room": 0, "retry_ports": [0, 0, 0, 0], "free_buckets": {}}
        for _, port, bucket, live, need, free, way, room in self.monitor["L"]:
            if need and not free:
                counts["victim_full"] += 1
                if not live:
                    counts["victim_full_free"] += 1
                    buckets = counts["free_buckets"]
                    buckets[bucket] = buckets.get(bucket, 0) + 1
            elif way:
                counts["way_victim"] += 1
            elif not room:
                counts["room"] += 1
            else:
                counts["taken_live" if live else "taken_free"] += 1
                continue
            counts["retry_ports"][port] += 1
        counts["pending_own"] = [0, 0, 0, 0]
        counts["pending_other"] = [0, 0, 0, 0]
        # The retry test is registered, so a pending frame that ended a cycle before leaves
        # no holder and counts with neither.
        for _, port, _, holders in self.monitor["S"]:
            if holders & ~(1 << port):
                counts["pending_other"][port] += 1
            elif holders:
                counts["pending_own"][port] += 1
        return counts

    def job_index(self):
        index = {}
        for time, lane, port, frame, group, length, backlog in self.monitor["J"]:
            index.setdefault((port, frame), []).append((time, lane, group, length, backlog))
        return index

    def migrations(self):
        """Moved buckets with the lane before the move and the frames around it."""
        moves = []
        by_bucket = {}
        flows = {}
        for job_time, job_lane, port, frame, *_ in self.monitor["J"]:
            bucket = self.effective[port].get(frame)
            by_bucket.setdefault(bucket, []).append((job_time, job_lane))
            flows.setdefault(bucket, set()).add(
                self.flows.get(self.buckets[port].get(frame), "no listed connection"))
        taken = {}
        for time, port, frame in self.monitor["D"]:
            taken.setdefault(self.effective[port].get(frame), []).append(time)
        # A bucket's lane is its home lane until its first move (Specification 6.8).
        mapped = {}
        for time, bucket, lane in self.monitor["M"]:
            after = [job for job in by_bucket.get(bucket, []) if job[0] > time]
            names = sorted(flows.get(bucket, ()))
            source = mapped.get(bucket, bucket % LANES)
            mapped[bucket] = lane
            moves.append({"time_us": (time - self.origin) / 1e6, "bucket": bucket, "to": lane,
                          "from": source,
                          "frames_before": sum(1 for item in taken.get(bucket, [])
                                               if item < time),
                          "jobs_after": len(after),
                          "flow": (names[0] if len(names) == 1 else
                                   f"{len(names)} connections" if names else "no job")})
        return moves

    def lane_share(self, lane, bucket, time):
        """Share of the bucket in the bytes handed to the lane in the window before time, and
        in the lane's capacity over the window, whichever is lower."""
        if not hasattr(self, "lane_jobs"):
            self.lane_jobs = [[] for _ in range(LANES)]
            for job_time, job_lane, port, frame, _, length, _ in self.monitor["J"]:
                self.lane_jobs[job_lane].append((job_time, self.buckets[port].get(frame),
                                                 length))
            self.lane_times = [[job[0] for job in jobs] for jobs in self.lane_jobs]
        low = bisect.bisect_left(self.lane_times[lane], time - SHARE_WINDOW_PS)
        high = bisect.bisect_right(self.lane_times[lane], time)
        total = own = 0
        for _, job_bucket, length in self.lane_jobs[lane][low:high]:
            total += length
            if job_bucket == bucket:
                own += length
        capacity = SHARE_WINDOW_PS / 1e12 * CORE_HZ
        return min(own / total if total else 0.0, own / capacity)

    def late_cause(self, port, frame, jobs, shares):
        """Where the time to the deadline went: dispatch, the lane's queue or the walk."""
        end_ps = self.frame_end(port, frame)
        taken = self.taken.get((port, frame))
        if end_ps is None or taken is None:
            return "frame never reached the dispatcher"
        deadline = self.origin + end_ps + DEADLINE_PS
        if taken > deadline:
            return "dispatcher stall, descriptor taken after the deadline"
        if not jobs:
            return "no job was handed to a lane"
        time, lane, _, _, backlog = max(jobs)
        if time <= deadline:
            return f"walk on lane {lane} longer than the deadline allows"
        bucket = self.buckets[port].get(frame)
        key = (lane, bucket, time // SHARE_WINDOW_PS)
        if key not in shares:
            shares[key] = self.lane_share(lane, bucket, time)
        if shares[key] >= OWN_SHARE:
            return f"one connection above one lane's rate, lane {lane}"
        return f"lane {lane} queue of several connections"

    def frame_end(self, port, frame):
        return self.ends[port].get(frame)

    def loss_reason(self, port, start_ps, end_ps):
        for time, lost_port, reason, store, dispatch, table, other in self.monitor["O"]:
            time -= self.origin
            if lost_port == port and start_ps <= time <= end_ps + LOSS_WINDOW_PS:
                current = (store, dispatch, table)
                if max(current) > 0:
                    reason = current.index(max(current))
                return REASONS[reason]
        return None

    def causes(self):
        """Every frame lost, late or abandoned, with its cause."""
        jobs = self.job_index()
        shares = {}
        result = []
        model_verdicts = self.model[1]
        released = [set() for _ in range(4)]
        for port in range(4):
            for frame, _ in self.hardware[2][port]:
                released[port ^ 1].add(frame)

        for port in range(4):
            bucket_of = self.buckets[port]
            for item in self.ingress[port]:
                frame = item["frame"]
                key = (port, frame)
                late = key in self.hints["late"]
                abandoned = key in self.hints["abandoned"]
                flow = self.flows.get(bucket_of.get(frame), "no listed connection")
                if late or abandoned:
                    cause = self.late_cause(port, frame, jobs.get(key, []), shares)
                    if late:
                        result.append({"kind": "late", "port": port, "frame": frame,
                                       "cause": cause, "flow": flow,
                                       "released": frame in released[port]})
                    if abandoned:
                        result.append({"kind": "abandoned", "port": port, "frame": frame,
                                       "cause": "store full, released by policy and not "
                                                f"walked; late from {cause}", "flow": flow})
                if item["status"] != "sent":
                    result.append({"kind": "lost", "port": port, "frame": frame,
                                   "cause": "receive clock stopped", "flow": flow})
                    continue
                reason = self.loss_reason(port, item["start_ps"], item["end_ps"])
                if reason is not None:
                    result.append({"kind": "lost", "port": port, "frame": frame,
                                   "cause": f"receive FIFO overflow, {reason}", "flow": flow})
                    continue
                if self.mode != "inline" or frame in released[port]:
                    continue
                verdict = model_verdicts.get(key)
                if verdict in ("drop", "blocked"):
                    continue
                if late and self.policy_closed(port):
                    continue
                result.append({"kind": "lost", "port": port, "frame": frame,
                               "cause": f"not released, model verdict {verdict}, no cause seen",
                               "flow": flow})
        return result

    def policy_closed(self, port):
        """Fail-closed on the port's segment, from the last CONTROL write of the traffic."""
        control = 0x23
        with open(self.manifest["traffic"]) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "W" and fields[2] == "0100":
                    control = int(fields[3], 16)
        return bool(control & (4 if port < 2 else 8))


def group_causes(causes):
    """Frames of one kind and cause: count per port, connections and frame ranges."""
    groups = {}
    for item in causes:
        group = groups.setdefault((item["kind"], item["cause"]),
                                  {"ports": [[], [], [], []], "flows": set()})
        group["ports"][item["port"]].append(item["frame"])
        group["flows"].add(item["flow"])
    result = []
    for (kind, cause), group in sorted(groups.items()):
        ranges = []
        for port in range(4):
            for frame in sorted(group["ports"][port]):
                if ranges and ranges[-1][0] == port and frame == ranges[-1][2] + 1:
                    ranges[-1][2] = frame
                else:
                    ranges.append([port, frame, frame])
        flows = sorted(group["flows"])
        result.append({"kind": kind, "cause": cause,
                       "counts": [len(frames) for frames in group["ports"]],
                       "ranges": [tuple(item) for item in ranges],
                       "flow": flows[0] if len(flows) == 1 else f"{len(flows)} connections"})
    return result


def analyse(folder, case_folder, mode):
    """Figures of one run, or FigureError when an input is missing or unreadable."""
    try:
        run = Run(folder, case_folder, mode)
        figures = run.figures()
    except (OSError, ValueError, KeyError, compare.RunError) as error:
        raise FigureError(str(error)) from None
    figures["problems"] = run.problems
    return figures


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 3:
        print("usage: rate_figures.py RUN_FOLDER CASE_FOLDER inline|sensor", file=sys.stderr)
        return 2
    try:
        figures = analyse(*argv)
    except FigureError as error:
        print(f"rate_figures: FAIL: {error}")
        return 1
    print(json.dumps({key: value for key, value in figures.items() if key != "causes"},
                     indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
