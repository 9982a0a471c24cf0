# ---------------------------------------------------------------------------
# device.py : single-lane device model, event scheduling and results
# ---------------------------------------------------------------------------

import heapq
import os
from dataclasses import dataclass, field

from dyer.host import image as host_image
from dyer.host import registers as reg

from . import frames, lane
from .tables import ModelError
from .flow import FlowTable
from .tables import Tables

# Event priorities at equal times: a job ends before a frame is dispatched, and a frame whose
# first byte arrives exactly at the swap time still sees the old bank.
JOB, DISPATCH, REGISTER = 0, 1, 2


@dataclass
class Frame:
    port: int
    number: int
    data: bytes
    first_ns: int
    last_ns: int
    error: bool = False
    cut: bool = False
    headers: object = None
    klass: int = 0
    direction: int = 0
    entry: object = None
    jobs: list = field(default_factory=list)
    blocked: bool = False
    hints: frozenset = frozenset()


@dataclass
class SkipMismatch:
    port: int
    frame: int
    group: int
    full: tuple
    skipping: tuple


class Device:
    def __init__(self, inline=True, hints=None, check_skip=False):
        self.inline = inline
        self.hints = hints.frames if hints else {}
        self.swap_times = hints.swaps if hints else {}
        self.check_skip = check_skip
        self.tables = Tables()
        self.flows = FlowTable()
        self.counters = {(port, name): 0 for port in range(4) for name in reg.PORT_COUNTERS}
        self.alerts = []
        self.alerts_not_sent = 0
        self.verdicts = {}
        self.egress = [[] for _ in range(4)]
        self.skip_mismatches = []
        self.bytes_walked = 0
        self.bytes_total = 0
        self.stops = {port: [] for port in range(4)}
        self.tx_resets = {port: [] for port in range(4)}
        self._queue = []
        self._sequence = 0
        self._lane_free = 0

    # -----------------------------------------------------------------------
    # Loading
    # -----------------------------------------------------------------------

    def load_image(self, image):
        for address, value in host_image.register_writes(image):
            self.tables.write(address, value)

    def count(self, port, name, amount=1):
        self.counters[(port, name)] = min(self.counters[(port, name)] + amount, 0xFFFFFFFF)

    def _push(self, time, priority, action, *args):
        heapq.heappush(self._queue, (time, priority, self._sequence, action, args))
        self._sequence += 1

    # -----------------------------------------------------------------------
    # Traffic
    # -----------------------------------------------------------------------

    def run(self, events, case_folder="."):
        for event in events:
            if event.kind == "S":
                self.stops[event.port].append((event.time, event.time + event.duration))
            elif event.kind == "X":
                self._domain_reset(event)

        swaps = 0
        for event in events:
            if event.kind in ("F", "R"):
                self._push(event.first_byte_ns, DISPATCH, self._dispatch, event)
            elif event.kind == "T":
                path = os.path.join(case_folder, event.path)
                image = host_image.Image.load(path)
                writes = host_image.register_writes(image)
                swap_time = self.swap_times.get(swaps,
                                                event.time + host_image.load_time_ns(writes))
                if swap_time < event.time:
                    raise ModelError(f"line {event.line}: swap hint before the load starts")
                swaps += 1
                self._push(event.time, REGISTER, self._load, writes[:-1])
                self._push(swap_time, REGISTER, self._load, writes[-1:])
            elif event.kind == "W":
                self._push(event.time, REGISTER, self._load, [(event.address, event.value)])

        while self._queue:
            _, _, _, action, args = heapq.heappop(self._queue)
            action(*args)

    def _load(self, writes):
        for address, value in writes:
            self.tables.write(address, value)

    def _domain_reset(self, event):
        name = event.domain
        window = (event.time, event.time + event.duration)
        if name.startswith("rx") and name[2:].isdigit() and int(name[2:]) < 4:
            self.stops[int(name[2:])].append(window)
        elif name.startswith("tx") and name[2:].isdigit() and int(name[2:]) < 4:
            self.tx_resets[int(name[2:])].append(window)
        else:
            raise ModelError(f"line {event.line}: the model does not support a reset of "
                             f"domain {name!r}")

    def _receive_cut(self, event):
        for start, end in self.stops[event.port]:
            if event.time >= start and event.last_byte_ns <= end:
                raise ModelError(f"line {event.line}: frame {event.frame} of port {event.port} "
                                 "lies wholly inside a receive stop, so the device never "
                                 "numbers it")
            if event.time < end and event.last_byte_ns > start:
                return True
        return False

    # -----------------------------------------------------------------------
    # Dispatch, at the frame's first byte
    # -----------------------------------------------------------------------

    def _dispatch(self, event):
        port = event.port
        data, error = frames.receive(event.kind, event.data, event.bad_fcs)
        hints = frozenset(self.hints.get((port, event.frame), ()))
        frame = Frame(port=port, number=event.frame, data=data,
                      first_ns=event.first_byte_ns, last_ns=event.last_byte_ns,
                      error=error, hints=hints)
        frame.cut = self._receive_cut(event) or "cut" in hints

        self.count(port, "rx_frames")
        if frame.error or frame.cut:
            self.count(port, "rx_errors")
            if frame.cut:
                self.count(port, "cut")
            self.verdicts[(port, frame.number)] = "cut"
            return

        frame.headers = frames.parse(data)
        if frame.headers is not None:
            bank = self.tables.active
            frame.klass, frame.direction = frames.classify(frame.headers, bank.port_classes)
            selected = bank.group_select[frame.klass][frame.direction]
            for gslot, group in enumerate(selected):
                if group is not None and bank.descriptors[group] is not None:
                    frame.jobs.append((gslot, bank.descriptors[group]))

            frame.entry, _ = self.flows.access(frames.flow_hash(frame.headers))
            frame.blocked = frame.entry.directions[frame.direction].blocked

        job_time = max(frame.last_ns, self._lane_free)
        self._lane_free = job_time
        self._push(job_time, JOB, self._finish, frame)

    # -----------------------------------------------------------------------
    # Jobs and verdict, once the last byte has arrived
    # -----------------------------------------------------------------------

    def _finish(self, frame):
        port = frame.port
        key = (port, frame.number)

        if frame.headers is None:
            verdict = "uninspected"
            self.count(port, "uninspected")
        elif frame.blocked:
            verdict = "blocked"
            self.count(port, "blocked")
        elif not frame.jobs:
            verdict = "uninspected"
            self.count(port, "uninspected")
        elif "abandoned" in frame.hints:
            frame.entry.directions[frame.direction].slots = [None, None]
            self.count(port, "abandoned")
            verdict = None
        else:
            verdict = self._walk(frame)

        # Late policy
        if verdict is None or (verdict in ("pass", "drop") and "late" in frame.hints):
            self.count(port, "late")
            verdict = "drop" if self.tables.fail_closed(port) else "pass"
        elif verdict == "drop":
            self.count(port, "drops")
        self.verdicts[key] = verdict

        if self.inline and verdict in ("pass", "uninspected") and self.tables.segment_inline(port):
            egress = port ^ 1
            if not any(start <= frame.last_ns < end for start, end in self.tx_resets[egress]):
                self.egress[egress].append((frame.number, frame.data))
                self.count(egress, "tx_frames")

        if frame.headers is not None and frame.headers.fin_or_rst:
            self.flows.free(frame.entry)

    def _walk(self, frame):
        port = frame.port
        direction = frame.entry.directions[frame.direction]
        headers = frame.headers
        payload = frame.data[headers.payload_offset:headers.payload_offset + headers.payload_length]
        hits = None
        if self.check_skip:
            hits = lane.prefilter_hits(self.tables.prefilter, payload)

        drop = False
        for gslot, descriptor in frame.jobs:
            saved = direction.slots[gslot]
            if saved is None:
                start = (descriptor.start, (0, 0))
            elif saved.slot != descriptor.slot:
                start = (descriptor.resume, (0, 0))
            else:
                start = (saved.state, saved.counters)

            view = self.tables.view(descriptor)
            result = lane.walk(view, payload, start)
            self.bytes_total += len(payload)

            if self.check_skip:
                skipping = lane.walk(view, payload, start,
                                     skip_hits=lane.hits_for_group(hits, descriptor.group))
                self.bytes_walked += skipping.walked
                full = (result.state, result.counters, result.reports)
                other = (skipping.state, skipping.counters, skipping.reports)
                if full != other:
                    self.skip_mismatches.append(
                        SkipMismatch(port, frame.number, descriptor.group, full, other))

            direction.slots[gslot] = lane.SavedState(descriptor.slot, result.state,
                                                     result.counters)

            # Alert records for the first eight distinct rules of the job
            sent = []
            for rule, _ in result.reports:
                if self.tables.rule_drop[rule]:
                    drop = True
                if rule in sent:
                    continue
                if len(sent) < lane.REPORTED_RULES:
                    sent.append(rule)
                else:
                    self.alerts_not_sent += 1
            for rule in sent:
                self.alerts.append((port, frame.number, rule))
            self.count(port, "alerts", len(sent))

        if drop and self.inline:
            direction.blocked = True
            return "drop"
        return "pass"

    # -----------------------------------------------------------------------
    # Results
    # -----------------------------------------------------------------------

    def counter_values(self):
        values = {f"port{port}.{name}": value for (port, name), value in self.counters.items()}
        values["global.evictions"] = self.flows.evictions
        values["global.swaps"] = self.tables.swaps
        values["global.table_writes"] = self.tables.table_writes
        return values
