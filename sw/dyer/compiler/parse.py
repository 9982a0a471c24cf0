# ---------------------------------------------------------------------------
# parse.py : Snort subset reader
# ---------------------------------------------------------------------------

import re
from dataclasses import dataclass, field

OPERATORS = {"<": (0, False), ">": (1, False), "=": (2, False), "!": (2, True),
             "&": (3, False), "^": (4, False)}
OPERAND_CODES = {1: 0, 2: 1, 4: 3}
LONGEST_CONTENT = 63
LARGEST_NUMBER = 16383


class CompileError(Exception):
    def __init__(self, message, rule=None, path=None, line=None):
        self.message = message
        self.rule = rule
        self.path = path if rule is None else rule.path
        self.line = line if rule is None else rule.line
        super().__init__(self.text())

    def text(self):
        where = []
        if self.path:
            where.append(f"{self.path}:{self.line}" if self.line else self.path)
        if self.rule is not None:
            where.append(f"sid {self.rule.sid}")
        prefix = ": ".join(where)
        return f"{prefix}: {self.message}" if prefix else self.message


@dataclass
class Content:
    data: bytes
    offset: int = None
    depth: int = None
    distance: int = None
    within: int = None

    def positional(self):
        return self.offset is not None or self.depth is not None

    def relative(self):
        return self.distance is not None or self.within is not None


@dataclass
class ByteTest:
    size: int
    operator: int
    negate: bool
    value: int
    offset: int
    relative: bool
    little: bool

    def key(self):
        return (self.size, self.operator, self.negate, self.value, self.little)

    def holds(self, operand):
        number = int.from_bytes(operand, "little" if self.little else "big")
        if self.operator == 0:
            result = number < self.value
        elif self.operator == 1:
            result = number > self.value
        elif self.operator == 2:
            result = number == self.value
        elif self.operator == 3:
            result = (number & self.value) != 0
        else:
            result = (number ^ self.value) != 0
        return result != self.negate


@dataclass
class Rule:
    sid: int
    msg: str
    action: str
    proto: int
    src_ports: object
    dst_ports: object
    items: list = field(default_factory=list)
    path: str = ""
    line: int = 0
    text: str = ""
    index: int = -1

    def signature(self):
        parts = [self.action, self.proto, self.src_ports, self.dst_ports]
        for item in self.items:
            parts.append(repr(item))
        return repr(parts)


# Option values
def _integer(rule, name, text, low=None, high=LARGEST_NUMBER):
    text = text.strip()
    try:
        value = int(text, 0)
    except ValueError:
        raise CompileError(f"{name}: '{text}' is not an integer", rule)
    if low is not None and value < low:
        raise CompileError(f"{name}: {value} is below {low}", rule)
    if high is not None and value > high:
        raise CompileError(f"{name}: {value} is above {high}", rule)
    return value


def _quoted(rule, name, text):
    text = text.strip()
    if len(text) < 2 or text[0] != '"' or text[-1] != '"':
        raise CompileError(f"{name}: value must be quoted", rule)
    return text[1:-1]


def _content_bytes(rule, body):
    if body.strip().startswith("!"):
        raise CompileError("negated content is not supported", rule)
    text = _quoted(rule, "content", body)
    out = bytearray()
    position = 0
    while position < len(text):
        char = text[position]
        if char == "|":
            end = text.find("|", position + 1)
            if end < 0:
                raise CompileError("content: unterminated |hex| escape", rule)
            digits = text[position + 1:end].replace(" ", "")
            if len(digits) % 2 or not re.fullmatch(r"[0-9A-Fa-f]*", digits):
                raise CompileError(f"content: bad hex '{text[position + 1:end]}'", rule)
            out += bytes.fromhex(digits)
            position = end + 1
        elif char == "\\":
            if position + 1 >= len(text):
                raise CompileError("content: trailing backslash", rule)
            out += text[position + 1].encode("latin-1")
            position += 2
        else:
            out += char.encode("latin-1")
            position += 1
    if not out:
        raise CompileError("content is empty", rule)
    if len(out) > LONGEST_CONTENT:
        raise CompileError(f"content of {len(out)} bytes is longer than {LONGEST_CONTENT}",
                           rule)
    return bytes(out)


def _byte_test(rule, body):
    fields = [part.strip() for part in body.split(",")]
    if len(fields) < 4:
        raise CompileError("byte_test needs <bytes>,<op>,<value>,<offset>", rule)
    size = _integer(rule, "byte_test bytes", fields[0])
    if size not in OPERAND_CODES:
        raise CompileError(f"byte_test: {size} operand bytes (1, 2 or 4 supported)", rule)
    text = fields[1]
    negate = False
    if len(text) == 2 and text[0] == "!":
        negate = True
        text = text[1:]
    if text not in OPERATORS:
        raise CompileError(f"byte_test: operator '{fields[1]}' is not supported", rule)
    operator, inverted = OPERATORS[text]
    negate ^= inverted
    value = _integer(rule, "byte_test value", fields[2], 0, 0xFFFFFFFF)
    offset = _integer(rule, "byte_test offset", fields[3], -LARGEST_NUMBER)
    relative = little = False
    for flag in fields[4:]:
        if flag == "relative":
            relative = True
        elif flag == "little":
            little = True
        elif flag == "big":
            little = False
        else:
            raise CompileError(f"byte_test: flag '{flag}' is not supported", rule)
    if not relative and offset < 0:
        raise CompileError("byte_test: negative absolute offset", rule)
    return ByteTest(size, operator, negate, value, offset, relative, little)


def _ports(rule, text):
    if text == "any":
        return None
    if text.startswith("[") and text.endswith("]"):
        parts = text[1:-1].split(",")
    else:
        parts = [text]
    ports = []
    for part in parts:
        part = part.strip()
        if not re.fullmatch(r"\d+", part):
            raise CompileError(f"port '{part}' is not supported (any, a port or a list)", rule)
        port = int(part)
        if not 0 < port < 65536:
            raise CompileError(f"port {port} is out of range", rule)
        ports.append(port)
    return tuple(sorted(set(ports)))


def _split_options(rule, body):
    options = []
    current = []
    quoted = False
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            escaped = False
        elif char == "\\":
            current.append(char)
            escaped = True
        elif char == '"':
            current.append(char)
            quoted = not quoted
        elif char == ";" and not quoted:
            options.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    if quoted:
        raise CompileError("unterminated quoted string", rule)
    if "".join(current).strip():
        raise CompileError("last option is not closed by ';'", rule)
    return [option for option in options if option]


HEADER = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\((.*)\)\s*$")


def parse_rule(text, path="", line=0):
    probe = Rule(sid="?", msg="", action="", proto=0, src_ports=None, dst_ports=None,
                 path=path, line=line, text=text)
    match = HEADER.match(text)
    if not match:
        raise CompileError("header must read 'action proto src sport -> dst dport (options)'",
                           probe)
    action, proto, src, sport, arrow, dst, dport, body = match.groups()
    sid = re.search(r"(?:^|;)\s*sid\s*:\s*(\d+)\s*;", body)
    if sid:
        probe.sid = int(sid.group(1))
    if action not in ("alert", "drop"):
        raise CompileError(f"action '{action}' is not supported (alert, drop)", probe)
    if proto not in ("tcp", "udp"):
        raise CompileError(f"protocol '{proto}' is not supported (tcp, udp)", probe)
    if arrow != "->":
        raise CompileError(f"direction '{arrow}' is not supported (->)", probe)
    for address in (src, dst):
        if address != "any":
            raise CompileError(f"address '{address}' is not supported (any)", probe)
    probe.action = action
    probe.proto = 6 if proto == "tcp" else 17
    probe.src_ports = _ports(probe, sport)
    probe.dst_ports = _ports(probe, dport)
    if probe.src_ports is not None and probe.dst_ports is not None:
        raise CompileError("only one side of a rule may name ports", probe)

    rule = probe
    sid_seen = False
    for option in _split_options(rule, body):
        name, _, value = option.partition(":")
        name = name.strip()
        if name == "msg":
            rule.msg = _quoted(rule, "msg", value)
        elif name == "sid":
            rule.sid = _integer(rule, "sid", value, 1, None)
            sid_seen = True
        elif name in ("rev", "flow"):
            pass
        elif name == "content":
            rule.items.append(Content(_content_bytes(rule, value)))
        elif name in ("offset", "depth", "distance", "within"):
            if not rule.items or not isinstance(rule.items[-1], Content):
                raise CompileError(f"{name} must follow a content", rule)
            content = rule.items[-1]
            if getattr(content, name) is not None:
                raise CompileError(f"{name} given twice for one content", rule)
            low = None if name == "distance" else 0
            setattr(content, name, _integer(rule, name, value, low))
        elif name == "byte_test":
            rule.items.append(_byte_test(rule, value))
        else:
            raise CompileError(f"option '{name}' is not supported", rule)
    if not sid_seen:
        raise CompileError("rule has no sid", rule)

    if not rule.items:
        raise CompileError("rule has no content or byte_test", rule)
    for item in rule.items:
        if isinstance(item, Content):
            if item.positional() and item.relative():
                raise CompileError("offset/depth cannot be mixed with distance/within", rule)
            if item.distance is not None and item.distance < 0:
                raise CompileError("negative distance is not supported", rule)
            if item.depth is not None and item.depth < len(item.data):
                raise CompileError("depth is shorter than the content", rule)
            if item.within is not None and item.within < len(item.data):
                raise CompileError("within is shorter than the content", rule)
    return rule


def parse_file(path):
    rules = []
    sids = {}
    with open(path, encoding="latin-1") as handle:
        pending = ""
        first = 0
        for number, raw in enumerate(handle, 1):
            text = raw.rstrip("\n")
            if not pending:
                stripped = text.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                first = number
            if text.endswith("\\"):
                pending += text[:-1]
                continue
            text = pending + text
            pending = ""
            rule = parse_rule(text.strip(), path, first)
            if rule.sid in sids:
                raise CompileError(f"sid also used on line {sids[rule.sid]}", rule)
            sids[rule.sid] = first
            rule.index = len(rules)
            rules.append(rule)
        if pending:
            raise CompileError("file ends inside a continued line", path=path, line=first)
    if not rules:
        raise CompileError("no rules", path=path)
    return rules
