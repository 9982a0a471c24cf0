# ---------------------------------------------------------------------------
# rate.py : line-rate traffic for the full-length rate runs
# ---------------------------------------------------------------------------

import argparse
import os
import random
import sys

from dyer.host import registers as reg
from dyer.model.files import TrafficEvent
from dyer.oracle import load_rules, run as oracle_run
from dyer.oracle.rules import ByteTest

from . import packets
from .cases import CLIENT_NET, SERVER_NET, rule_payload, rule_service
from .writer import Traffic, connection_hash

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__)))))
RULES = os.path.join(ROOT, "tests", "cases", "rules", "ics512.rules")

FRAME_MIN = 60
FRAME_MAX = 1514
HEADERS = {6: 54, 17: 42}

CASES = ("min_size", "full_size", "overload", "deadline")

# Every connection takes its own bucket and no flow-table set holds more than three
# connections, so no entry is evicted and the order of frames across ports is free.
SET_LIMIT = 3

# Buckets that share lane 0 under the reset bucket map (bucket mod 8 or bucket / 32), and
# a class with one group in direction 0 and none in direction 1
HEAVY_BUCKETS = (0, 8, 16, 24)
HEAVY_SERVICE = (6, 2404)

CONTROL_FAIL_CLOSED = 0x0C


class RateError(Exception):
    pass


class Flow:
    """One connection of a rate case, client on the even port of its segment."""

    def __init__(self, proto, segment, client, server, client_port, server_port, bucket):
        self.proto = proto
        self.segment = segment
        self.bucket = bucket
        self.ends = (client, server, client_port, server_port)
        self.tcp = (packets.TcpConnection(client, server, client_port, server_port)
                    if proto == 6 else None)

    def frame(self, direction, payload):
        if self.tcp is not None:
            return self.tcp.frame(direction, payload)
        client, server, client_port, server_port = self.ends
        if direction == 0:
            return packets.udp4(client, server, client_port, server_port, payload)
        return packets.udp4(server, client, server_port, client_port, payload)

    def name(self):
        client, server, client_port, server_port = self.ends
        kind = "tcp" if self.proto == 6 else "udp"
        return f"{kind} {client}:{client_port} - {server}:{server_port}"


class Plan:
    """Connections with distinct buckets and at most three to a flow-table set."""

    def __init__(self):
        self.sets = {}
        self.buckets = set()
        self.count = 0

    def flow(self, proto, server_port, segment, residue=None, buckets=None):
        index = self.count
        self.count += 1
        client = f"{CLIENT_NET[:-2]}{index // 250 + 10}.{index % 250 + 1}"
        server = f"{SERVER_NET}{segment + 1}"
        for client_port in range(40000 + 7 * (index % 1000), 65536):
            value = connection_hash(client, server, client_port, server_port, proto)
            if value.bucket in self.buckets or self.sets.get(value.set_index, 0) >= SET_LIMIT:
                continue
            if residue is not None and value.bucket % 8 != residue:
                continue
            if buckets is not None and value.bucket not in buckets:
                continue
            self.buckets.add(value.bucket)
            self.sets[value.set_index] = self.sets.get(value.set_index, 0) + 1
            return Flow(proto, segment, client, server, client_port, server_port, value.bucket)
        raise RateError(f"no client port of {client} gives a free bucket")


# ===========================================================================
# Payloads
# ===========================================================================

class Payloads:
    """Filler and, for every service and direction, alert-only hits checked by the oracle.

    The filler uses only bytes that no content of the rule set contains, so that no rule
    completes on it and no direction is blocked by chance. A hit is used only when the
    oracle gives it alerts and a pass verdict on a new connection.
    """

    def __init__(self, rules, seed):
        self.rules = rules
        self.draw = random.Random(seed)
        used = set()
        for rule in rules:
            for item in rule.items:
                if not isinstance(item, ByteTest):
                    used.update(item.pattern)
        free = bytes(value for value in range(256) if value not in used)
        if not free:
            raise RateError("every byte value occurs in a content of the rule set")
        text = random.Random(seed + 1)
        self.text = bytes(text.choice(free) for _ in range(4096))
        self.hits = {}

    def filler(self, length):
        start = self.draw.randrange(len(self.text) - length) if length < len(self.text) else 0
        return self.text[start:start + length]

    def hit_pool(self, proto, port, direction, limit):
        key = (proto, port, direction, limit)
        if key in self.hits:
            return self.hits[key]
        pool = []
        for rule in self.rules:
            if rule.action != "alert" or rule_service(rule) != (proto, port, direction):
                continue
            payload = rule_payload(rule, self.draw, self.filler, zero_head=True)
            if payload is None or len(payload) > limit:
                continue
            if self._alert_only(proto, port, direction, payload):
                pool.append(payload)
            if len(pool) >= 8:
                break
        self.hits[key] = pool
        return pool

    def _alert_only(self, proto, port, direction, payload):
        flow = Flow(proto, 0, "10.99.0.1", "10.99.0.2", 40000, port, 0)
        data = flow.frame(direction, payload)
        event = TrafficEvent("F", 0, 0, port=direction, data=data, frame=0)
        result = oracle_run(self.rules, [event], inline=True)
        return bool(result.alerts) and result.verdicts[(direction, 0)] == "pass"

    def payload(self, flow, direction, length, hit_rate):
        server_port = flow.ends[3]
        if hit_rate and self.draw.random() < hit_rate:
            pool = self.hit_pool(flow.proto, server_port, direction, length)
            if pool:
                hit = self.draw.choice(pool)
                return hit + self.filler(length - len(hit))
        return self.filler(length)


def payload_length(proto, frame_length):
    return max(frame_length - HEADERS[proto], 0)


# ===========================================================================
# Cases
# ===========================================================================

def services(rules):
    """(proto, port) of every connection class that the rule set names."""
    found = set()
    for rule in rules:
        proto, port, _ = rule_service(rule)
        if port is not None:
            found.add((proto, port))
    return sorted(found)


class RateCase:
    """Frames on every port back to back at line rate from time 0 to the duration."""

    def __init__(self, name, duration_us, seed, mode, policy, service, rules_path):
        self.name = name
        self.duration_ns = int(duration_us * 1000)
        self.seed = seed
        self.mode = mode
        self.policy = policy
        self.rules_path = os.path.abspath(rules_path)
        self.rules = load_rules(self.rules_path)
        self.service = service
        self.draw = random.Random(seed)
        self.payloads = Payloads(self.rules, seed)
        self.plan = Plan()
        self.generator = (f"python3 -m dyer.traffic.rate {name} --duration-us {duration_us} "
                          f"--seed {seed} --mode {mode} --policy {policy} "
                          f"--service {service_text(service)}")
        self.traffic = Traffic(self.title(), self.generator)
        self.flows = []

    def title(self):
        return {
            "min_size": "Minimum-size frames at line rate on four ports",
            "full_size": "Full-size frames at line rate on four ports in one connection class",
            "overload": "Mixed sizes at line rate with overloaded buckets that force migration",
            "deadline": "One full-size connection per port at line rate, verdicts past the "
                        "deadline",
        }[self.name]

    def build(self):
        getattr(self, "build_" + self.name)()
        return self

    def send_ports(self, pick):
        """Fill every port back to back. pick(port) gives the flow, direction, frame length
        and hit rate of the next frame."""
        traffic = self.traffic
        while True:
            port = min(range(4), key=lambda number: traffic.now(number))
            if traffic.now(port) >= self.duration_ns:
                break
            flow, direction, length, hit_rate = pick(port)
            payload = self.payloads.payload(flow, direction, payload_length(flow.proto, length),
                                            hit_rate)
            traffic.frame(port, flow.frame(direction, payload))

    def round_robin(self, flows_by_segment, length, hit_rate):
        turns = [0, 0, 0, 0]

        def pick(port):
            flows = flows_by_segment[port // 2]
            flow = flows[turns[port] % len(flows)]
            turns[port] += 1
            return flow, port % 2, length(flow), hit_rate
        return pick

    # (a) minimum-size frames over every class, balanced over the bucket residues
    def build_min_size(self):
        classes = services(self.rules)
        segments = [[], []]
        for index in range(192):
            proto, port = classes[(index // 2) % len(classes)]
            segment = index % 2
            segments[segment].append(self.plan.flow(proto, port, segment, residue=index % 8))
        for flows in segments:
            self.draw.shuffle(flows)
        self.flows = segments[0] + segments[1]
        self.traffic.note(f"{len(self.flows)} connections over {len(classes)} classes, "
                          "60-byte frames")
        self.send_ports(self.round_robin(segments, lambda flow: FRAME_MIN, 0.02))

    # (b) full-size frames of one connection class
    def build_full_size(self):
        proto, port = self.service
        segments = [[], []]
        for index in range(192):
            segment = index % 2
            segments[segment].append(self.plan.flow(proto, port, segment, residue=index % 8))
        for flows in segments:
            self.draw.shuffle(flows)
        self.flows = segments[0] + segments[1]
        self.traffic.note(f"{len(self.flows)} connections of {service_text(self.service)}, "
                          "1514-byte frames")
        self.send_ports(self.round_robin(segments, lambda flow: FRAME_MAX, 0.02))

    # (c) mixed sizes, and four heavy connections on the buckets of lane 0
    def build_overload(self):
        classes = services(self.rules)
        proto, port = HEAVY_SERVICE
        heavy = [[], []]
        light = [[], []]
        for index, bucket in enumerate(HEAVY_BUCKETS):
            segment = index % 2
            heavy[segment].append(self.plan.flow(proto, port, segment, buckets=(bucket,)))
        for index in range(160):
            proto, port = classes[(index // 2) % len(classes)]
            segment = index % 2
            light[segment].append(self.plan.flow(proto, port, segment, residue=index % 8))
        self.flows = heavy[0] + heavy[1] + light[0] + light[1]
        self.traffic.note(f"{len(self.flows)} connections. Four heavy ones of "
                          f"{service_text(HEAVY_SERVICE)} on buckets "
                          f"{', '.join(str(bucket) for bucket in HEAVY_BUCKETS)} send every "
                          "third frame of every port, full size.")
        self.traffic.note("The other frames are 60 bytes (40%), 200 to 600 bytes (30%) or "
                          "1514 bytes (30%).")
        turns = [0, 0, 0, 0]

        def pick(port):
            segment = port // 2
            turns[port] += 1
            if turns[port] % 3 == 0:
                flow = heavy[segment][(turns[port] // 3) % len(heavy[segment])]
                return flow, port % 2, FRAME_MAX, 0.01
            flow = self.draw.choice(light[segment])
            size = self.draw.random()
            if size < 0.4:
                length = FRAME_MIN
            elif size < 0.7:
                length = self.draw.randint(200, 600)
            else:
                length = FRAME_MAX
            return flow, port % 2, length, 0.02
        self.send_ports(pick)

    # (d) one connection per segment, both directions full size at line rate
    def build_deadline(self):
        if self.mode != "inline":
            raise RateError("the deadline case needs the inline image")
        proto, port = self.service
        control = reg.CONTROL_RESET | (CONTROL_FAIL_CLOSED if self.policy == "closed" else 0)
        self.traffic.write(0, reg.CONTROL, control)
        self.traffic.idle_all(2000)
        segments = [[self.plan.flow(proto, port, segment)] for segment in range(2)]
        self.flows = segments[0] + segments[1]
        self.traffic.note(f"One {service_text(self.service)} connection per segment, both "
                          f"directions 1514-byte frames, fail-{self.policy} on both segments")
        self.send_ports(self.round_robin(segments, lambda flow: FRAME_MAX, 0.02))

    def text(self):
        header = [f"rules {self.rules_path}", f"mode {self.mode}", "tb --drain-us 1000"]
        return self.traffic.text(header)

    def flows_text(self):
        lines = ["# dyer-ips rate flows 1", "# segment bucket proto client server"]
        for flow in self.flows:
            client, server, client_port, server_port = flow.ends
            lines.append(f"{flow.segment} {flow.bucket} {flow.proto} {client}:{client_port} "
                         f"{server}:{server_port}")
        return "\n".join(lines) + "\n"


def service_text(service):
    return f"{'tcp' if service[0] == 6 else 'udp'}/{service[1]}"


def parse_service(text):
    kind, _, number = text.partition("/")
    protos = {"tcp": 6, "udp": 17}
    if kind not in protos or not number.isdigit():
        raise RateError(f"service {text!r} is not tcp/PORT or udp/PORT")
    return protos[kind], int(number)


def generate(name, folder, duration_us=10000, seed=1, mode="inline", policy="open",
             service="tcp/502", rules_path=RULES):
    if name not in CASES:
        raise RateError(f"unknown rate case {name!r}, known: {', '.join(CASES)}")
    if policy not in ("open", "closed"):
        raise RateError(f"policy {policy!r} is not open or closed")
    case = RateCase(name, duration_us, seed, mode, policy, parse_service(service), rules_path)
    if (case.service[0], case.service[1]) not in services(case.rules):
        raise RateError(f"no rule names the service {service}")
    case.build()
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "traffic.txt"), "w") as handle:
        handle.write(case.text())
    with open(os.path.join(folder, "flows.txt"), "w") as handle:
        handle.write(case.flows_text())
    return case


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m dyer.traffic.rate")
    parser.add_argument("case", choices=CASES)
    parser.add_argument("-o", "--output", required=True, help="case folder")
    parser.add_argument("--duration-us", type=float, default=10000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mode", choices=("inline", "sensor"), default="inline")
    parser.add_argument("--policy", choices=("open", "closed"), default="open")
    parser.add_argument("--service", default="tcp/502", help="class of full_size and deadline")
    parser.add_argument("--rules", default=RULES)
    args = parser.parse_args(argv)
    try:
        case = generate(args.case, args.output, args.duration_us, args.seed, args.mode,
                        args.policy, args.service, args.rules)
    except (RateError, OSError, ValueError) as error:
        print(f"dyer.traffic.rate: error: {error}", file=sys.stderr)
        return 2
    frames = sum(case.traffic.frame_numbers)
    print(f"{args.case}: {frames} frames, {len(case.flows)} connections, written to "
          f"{args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
