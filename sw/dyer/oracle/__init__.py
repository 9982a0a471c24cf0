# ---------------------------------------------------------------------------
# __init__.py : rule oracle, direct interpreter of rule semantics
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

from dyer.model import frames

from .match import Stream, completions, reports_in_last_segment
from .rules import RuleError, load_rules, parse_rules


class OracleError(Exception):
    pass


@dataclass
class OracleResult:
    alerts: set = field(default_factory=set)
    verdicts: dict = field(default_factory=dict)


class _Selection:
    """Rules that see a frame, by the connection classes that the rules' ports form.

    A frame whose destination port is a class port of its protocol sees the rules that name
    that port as dport, else one whose source port is a class port sees the rules naming it as
    sport. Rules with both ports any are seen in every class of their protocol and, whatever
    the protocol, by every frame of class 0.
    """

    def __init__(self, rules):
        self.rules = rules
        self.class_ports = {(rule.proto, port) for rule in rules
                            for port in (rule.dst_ports or set()) | (rule.src_ports or set())}
        self.cache = {}

    def __call__(self, proto, src_port, dst_port):
        if (proto, dst_port) in self.class_ports:
            key = (proto, dst_port, 0)
        elif (proto, src_port) in self.class_ports:
            key = (proto, src_port, 1)
        else:
            key = None
        if key not in self.cache:
            self.cache[key] = [rule for rule in self.rules if self._sees(rule, key)]
        return self.cache[key]

    @staticmethod
    def _sees(rule, key):
        both_any = rule.src_ports is None and rule.dst_ports is None
        if key is None:
            return both_any
        proto, port, direction = key
        if rule.proto != proto:
            return False
        named = rule.dst_ports if direction == 0 else rule.src_ports
        return both_any or (named is not None and port in named)


class _Direction:
    def __init__(self):
        self.streams = {}
        self.blocked = False


def run(rules, events, inline=True):
    """Alerts (port, frame, sid) and verdicts of a traffic event list under the rules."""
    result = OracleResult()
    connections = {}
    selection = _Selection(rules)
    stops = [(event.port, event.time, event.time + event.duration)
             for event in events if event.kind == "S"]
    for event in events:
        if event.kind in ("T", "X"):
            raise OracleError(f"line {event.line}: the oracle takes one rule set and no resets")
        if event.kind not in ("F", "R"):
            continue
        key = (event.port, event.frame)
        data, error = frames.receive(event.kind, event.data, event.bad_fcs)
        error |= any(port == event.port and event.time < end and event.last_byte_ns > start
                     for port, start, end in stops)
        if error:
            result.verdicts[key] = "cut"
            continue
        headers = frames.parse(data)
        if headers is None:
            result.verdicts[key] = "uninspected"
            continue

        source = (headers.src_addr, headers.src_port)
        target = (headers.dst_addr, headers.dst_port)
        connection = (headers.proto,) + tuple(sorted((source, target)))
        directions = connections.setdefault(connection, {})
        direction = directions.setdefault(source, _Direction())

        applicable = selection(headers.proto, headers.src_port, headers.dst_port)
        if direction.blocked:
            result.verdicts[key] = "blocked"
        elif not applicable:
            result.verdicts[key] = "uninspected"
        else:
            payload = data[headers.payload_offset:headers.payload_offset + headers.payload_length]
            drop = False
            for rule in applicable:
                stream = direction.streams.setdefault(rule.index, Stream())
                stream.append(payload)
                if reports_in_last_segment(rule, stream):
                    result.alerts.add((event.port, event.frame, rule.sid))
                    drop |= rule.action == "drop"
            if drop and inline:
                direction.blocked = True
                result.verdicts[key] = "drop"
            else:
                result.verdicts[key] = "pass"

        if headers.fin_or_rst:
            del connections[connection]
    return result


__all__ = ["OracleError", "OracleResult", "RuleError", "Stream", "completions",
           "load_rules", "parse_rules", "reports_in_last_segment", "run"]
