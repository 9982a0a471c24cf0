# ---------------------------------------------------------------------------
# device.py : single-lane device model, event scheduling and results
# ---------------------------------------------------------------------------

import heapq
import os
from collections import deque
from dataclasses import dataclass, field

from dyer.host import image as host_image
from dyer.host import registers as reg

from . import files, frames, lane, resets
from .tables import ModelError
from .flow import FlowTable
from .tables import Tables

# Event priorities at equal times: a frame's end before the jobs, the jobs before a first byte
# and a descriptor, and a frame whose first byte arrives exactly at the swap time still sees the
# old bank.
END, JOB, ARRIVAL, DESCRIPTOR, REGISTER = 0, 1, 2, 3, 4

# Two descriptors of one set on two ports that complete closer than this, plus the clock
# tolerance of the two ports since time 0, may take the flow table in either order.
TIE_NS = 80
TIE_PPM = 200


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
    evicting: bool = False
    hints: frozenset = frozenset()
    alerted: bool = False
    descriptor_ns: int = 0
    flow_set: object = None
    flow: object = None


@dataclass
class SkipMismatch:
    port: int
    frame: int
    group: int
    full: tuple
    skipping: tuple


class Device:
    def __init__(self, inline=True, hints=None, check_skip=False, skip=True):
        self.inline = inline
        self.skip = skip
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
        self.captures = []
        self.hram_resets = []
        self.skip_mismatches = []
        self.bytes_walked = 0
        self.bytes_total = 0
        self.walked_jobs = []
        self.bytes_arriving = 0
        self.stops = {port: [] for port in range(4)}
        self.tx_resets = {port: [] for port in range(4)}
        self.variant_resets = []
        self.unseen = []
        self.tx_edges = {port: [] for port in range(4)}
        self.initial_image = None
        self._queue = []
        self._sequence = 0
        self._lane_free = 0
        self._waiting = [deque() for _ in range(4)]
        self._set_waiting = {}
        self._set_open = {}
        self._set_recent = {}

    # -----------------------------------------------------------------------
    # Loading
    # -----------------------------------------------------------------------

    def load_image(self, image):
        self.initial_image = image
        for address, value in host_image.register_writes(image):
            self.tables.write(address, value)

    def count(self, port, name, amount=1):
        self.counters[(port, name)] = min(self.counters[(port, name)] + amount, 0xFFFFFFFF)

    def _push(self, time, priority, action, *args, key=0):
        heapq.heappush(self._queue, (time, priority, key, self._sequence, action, args))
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
            if event.kind == "X" and resets.domain(event.domain).part == "variant":
                swaps = self._variant_reset(event, swaps)
            elif event.kind in ("F", "R"):
                self._push(event.first_byte_ns, ARRIVAL, self._arrive, event)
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
            _, _, _, _, action, args = heapq.heappop(self._queue)
            action(*args)

    def _load(self, writes):
        for address, value in writes:
            self.tables.write(address, value)

    def _domain_reset(self, event):
        name = event.domain
        domain = resets.domain(name, event.line)
        window = (event.time, event.time + event.duration)
        if domain.part == "rx":
            self.stops[int(name[2:])].append(window)
        if domain.part == "tx" or "tx" in domain.also:
            for port in resets.tx_ports(name):
                self.tx_resets[port].append((window[0], window[1] + domain.recovery_ns))
                self.tx_edges[port].append((window[0], window[1],
                                            window[1] + domain.recovery_ns, event.line))
        if name in ("hram", "pll_a") or "hram" in domain.also:
            # Alerts and verdicts do not depend on the hram domain. The frames that its
            # reset takes from the capture ring are judged by the comparison.
            self.hram_resets.append(window)

    def _variant_reset(self, event, swaps):
        """Reset of the variant region at the line's time, then the reload of the initial
        image's registers that the testbench makes once the reset ends. Returns the count of
        swaps so far, the reload's included."""
        if self.initial_image is None:
            raise ModelError(f"line {event.line}: a variant reset needs the initial image")
        domain = resets.domain(event.domain, event.line)
        release = event.time + event.duration
        writes = resets.reload_writes(self.initial_image)
        nominal = resets.reload_swap_ns(event.domain, release, writes)
        swap_time = self.swap_times.get(swaps, nominal)
        quiet = resets.reload_quiet_ns(event.domain, release, writes)
        if not release <= swap_time < quiet:
            raise ModelError(f"line {event.line}: the reload after the reset swapped at "
                             f"{swap_time} ns, outside {release} to {quiet} ns")
        self.variant_resets.append((event.time, release + domain.recovery_ns, quiet,
                                    event.line))
        self._push(event.time, END, self._reset_variant)
        reload = resets.reload_start_ns(event.domain, release)
        self._push(reload, REGISTER, self._restore_control)
        self._push(reload, REGISTER, self._load, writes[:-1])
        self._push(swap_time, REGISTER, self._load, writes[-1:])
        return swaps + 1

    def _reset_variant(self):
        self._control_before_reset = self.tables.control
        self.tables.reset()
        self.flows = FlowTable()
        self._set_open.clear()
        self._set_recent.clear()
        for key in self.counters:
            self.counters[key] = 0

    def _restore_control(self):
        self.tables.write(reg.CONTROL, self._control_before_reset)

    def _variant_outcome(self, event):
        """None for a frame that no variant reset touches, 'cut' for one that a reset cuts
        in mid-frame, 'unseen' for one that arrives while the ports are closed."""
        for start, open_ns, quiet_ns, line in self.variant_resets:
            if event.time < start < event.last_byte_ns:
                return "cut"
            if start - resets.SETTLE_NS < event.last_byte_ns <= start:
                raise ModelError(f"line {event.line}: frame {event.frame} of port {event.port}"
                                 f" ends less than {resets.SETTLE_NS} ns before the reset of "
                                 f"line {line}, so whether it is released depends on timing")
            if start <= event.time < open_ns:
                return "unseen"
            if open_ns <= event.time < quiet_ns:
                raise ModelError(f"line {event.line}: frame {event.frame} of port {event.port}"
                                 f" starts before the reload after the reset of line {line} "
                                 "has taken effect")
        return None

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
    # Arrival, port queues and dispatch in the order of each set
    # -----------------------------------------------------------------------

    def _check_tx_edges(self, event):
        """A frame released to a port near the start or the end of a transmit reset may or may
        not be sent, depending on lane timing."""
        for start, end, opened, line in self.tx_edges[event.port ^ 1]:
            if start - resets.SETTLE_NS <= event.last_byte_ns < start or \
                    end - resets.SETTLE_NS <= event.last_byte_ns < opened:
                raise ModelError(f"line {event.line}: frame {event.frame} of port {event.port}"
                                 f" ends within {resets.SETTLE_NS} ns of an edge of the "
                                 f"transmit reset of line {line}, so whether it is sent "
                                 "depends on timing")

    def _arrive(self, event):
        port = event.port
        self._check_tx_edges(event)
        outcome = self._variant_outcome(event)
        if outcome == "unseen":
            self.unseen.append((port, event.frame))
            return
        if outcome == "cut":
            self.verdicts[(port, event.frame)] = "cut"
            return
        data, error = frames.receive(event.kind, event.data, event.bad_fcs)
        hints = frozenset(self.hints.get((port, event.frame), ()))
        frame = Frame(port=port, number=event.frame, data=data,
                      first_ns=event.first_byte_ns, last_ns=event.last_byte_ns,
                      error=error, hints=hints)
        frame.cut = self._receive_cut(event) or "cut" in hints

        self.count(port, "rx_frames")
        self.bytes_arriving += len(data) + 4
        if frame.error or frame.cut:
            self.count(port, "rx_errors")
            if frame.cut:
                self.count(port, "cut")
            self.verdicts[(port, frame.number)] = "cut"

        # The descriptor completes with the last byte of the L4 header.
        frame.headers = frames.parse(data)
        frame.descriptor_ns = frame.first_ns
        if frame.headers is not None:
            frame.flow = frames.flow_hash(frame.headers)
            frame.flow_set = frame.flow.set_index
            frame.descriptor_ns += files.BYTE_NS * frame.headers.payload_offset
            if not (frame.error or frame.cut):
                bank = self.tables.active
                frame.klass, frame.direction = frames.classify(frame.headers, bank.port_classes)
                selected = bank.group_select[frame.klass][frame.direction]
                for gslot, group in enumerate(selected):
                    if group is not None and bank.descriptors[group] is not None:
                        frame.jobs.append((gslot, bank.descriptors[group]))
        self._push(frame.descriptor_ns, DESCRIPTOR, self._descriptor, frame, key=port)

    def _descriptor(self, frame):
        self._waiting[frame.port].append(frame)
        if frame.flow_set is not None:
            self._set_waiting.setdefault(frame.flow_set, deque()).append(frame)
        self._serve(frame.descriptor_ns)

    def _serve(self, now):
        """Frames leave their port's queue in frame order. A frame with a connection is
        dispatched only after every frame of its set whose descriptor completed before its own
        has ended, the lower port first when two complete at the same time."""
        progress = True
        while progress:
            progress = False
            for waiting in self._waiting:
                if not waiting:
                    continue
                frame = waiting[0]
                if frame.flow_set is not None:
                    queue = self._set_waiting[frame.flow_set]
                    if queue[0] is not frame or frame.flow_set in self._set_open:
                        continue
                    queue.popleft()
                waiting.popleft()
                self._dispatch(frame, now)
                progress = True

    def _dispatch(self, frame, now):
        if frame.flow_set is not None:
            self._set_open[frame.flow_set] = frame
        if not (frame.error or frame.cut):
            if frame.headers is not None:
                tied = self._tied(frame)
                frame.entry, _ = self.flows.access(frame.flow, frame.first_ns, frame.last_ns,
                                                   self.tables.flow_age,
                                                   tied=[other.entry for other in tied])
                frame.evicting = self.flows.evicted_last
                for other in tied:
                    if frame.evicting or other.evicting:
                        self._tie_error(other, frame, "an eviction")
                frame.blocked = frame.entry.directions[frame.direction].blocked

            job_time = max(frame.last_ns, self._lane_free, now)
            self._lane_free = job_time
            self._push(job_time, JOB, self._finish, frame)

        if frame.flow_set is not None:
            if frame.last_ns <= now:
                self._close(frame)
            else:
                self._push(frame.last_ns, END, self._end, frame)

    def _tied(self, frame):
        """Good frames of the set on other ports whose descriptors completed within the margin
        before this one's, which the device may serve in either order with it."""
        margin = TIE_NS + frame.descriptor_ns * TIE_PPM // 1_000_000
        recent = self._set_recent.setdefault(frame.flow_set, [])
        recent[:] = [other for other in recent if frame.descriptor_ns - other.descriptor_ns < margin]
        tied = [other for other in recent if other.port != frame.port]
        for other in tied:
            if frame.headers.fin_or_rst or other.headers.fin_or_rst:
                self._tie_error(other, frame, "a FIN or RST")
            if other.flow.sig64 == frame.flow.sig64 and other.direction == frame.direction:
                self._tie_error(other, frame, "one connection direction")
        recent.append(frame)
        return tied

    @staticmethod
    def _tie_error(first, second, what):
        raise ModelError(f"frame {first.number} of port {first.port} and frame {second.number} "
                         f"of port {second.port} complete their descriptors "
                         f"{second.descriptor_ns - first.descriptor_ns} ns apart at "
                         f"{second.descriptor_ns} ns in one flow-table set, within the margin, and "
                         f"their order changes {what}")

    def _end(self, frame):
        self._close(frame)
        self._serve(frame.last_ns)

    def _close(self, frame):
        """A good frame with FIN or RST frees its entry at its end, after its jobs were made."""
        if self._set_open.get(frame.flow_set) is frame:
            del self._set_open[frame.flow_set]
        if frame.entry is not None and frame.headers.fin_or_rst:
            self.flows.free(frame.entry)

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
            # The sensor captures every walked frame with an alert, late or not.
            if not self.inline and frame.alerted:
                self.captures.append((port, frame.number, frame.data))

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

    def _walk(self, frame):
        port = frame.port
        direction = frame.entry.directions[frame.direction]
        headers = frame.headers
        payload = frame.data[headers.payload_offset:headers.payload_offset + headers.payload_length]
        records = lane.hit_records(lane.hit_stream(self.tables.prefilter, payload))

        drop = False
        for gslot, descriptor in frame.jobs:
            saved = direction.slots[gslot]
            if saved is None:
                start = (descriptor.start, (0, 0))
            elif saved.slot != descriptor.slot:
                start = (descriptor.resume, (0, 0))
            else:
                start = (saved.state, saved.counters)

            # The lanes skip, so the result is that of the walk with skips. The check walks
            # every byte as well and compares.
            view = self.tables.view(descriptor)
            must_walk = None
            if self.skip:
                must_walk = lane.must_walk_map(records, descriptor.group, descriptor.longest,
                                               len(payload))
            result = lane.walk(view, payload, start, must_walk=must_walk)
            self.bytes_total += len(payload)
            self.bytes_walked += result.walked
            self.walked_jobs.append((port, frame.number, gslot, result.walked))

            if self.check_skip:
                full = lane.walk(view, payload, start)
                expected = (full.state, full.counters, full.reports)
                other = (result.state, result.counters, result.reports)
                if expected != other:
                    self.skip_mismatches.append(
                        SkipMismatch(port, frame.number, descriptor.group, expected, other))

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
            frame.alerted = frame.alerted or bool(sent)
            self.count(port, "alerts", len(sent))

        if drop and self.inline:
            self.flows.block(frame.entry, frame.direction)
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
