# ---------------------------------------------------------------------------
# rules.py : Snort subset parser for the rule oracle
# ---------------------------------------------------------------------------

import re
from dataclasses import dataclass, field


class RuleError(Exception):
    pass


@dataclass
class Content:
    pattern: bytes
    offset: int = None
    depth: int = None
    distance: int = None
    within: int = None

    @property
    def relative(self):
        return self.distance is not None or self.within is not None


@dataclass
class ByteTest:
    size: int
    operator: str
    value: int
    offset: int
    relative: bool = False
    little: bool = False
    negate: bool = False

    def holds(self, operand):
        number = int.from_bytes(operand, "little" if self.little else "big")
        result = {
            "<": number < self.value,
            ">": number > self.value,
            "=": number == self.value,
            "&": (number & self.value) != 0,
            "^": (number ^ self.value) != 0,
        }[self.operator]
        return result != self.negate


@dataclass
class Rule:
    index: int
    action: str
    proto: int
    src_ports: object
    dst_ports: object
    sid: int
    msg: str = ""
    items: list = field(default_factory=list)
    line: int = 0


HEADER = re.compile(r"^(alert|drop)\s+(tcp|udp)\s+(\S+)\s+(\S+)\s+->\s+(\S+)\s+(\S+)\s*\((.*)\)\s*$")


def _ports(text, where):
    if text == "any":
        return None
    if text.startswith("[") and text.endswith("]"):
        parts = text[1:-1].split(",")
    else:
        parts = [text]
    ports = set()
    for part in parts:
        part = part.strip()
        if not part.isdigit() or int(part) > 0xFFFF:
            raise RuleError(f"{where}: port {part!r} is not supported")
        ports.add(int(part))
    return frozenset(ports)


def _content(text, where):
    if len(text) < 2 or text[0] != '"' or text[-1] != '"':
        raise RuleError(f"{where}: content must be quoted")
    body = text[1:-1]
    out = bytearray()
    index = 0
    while index < len(body):
        char = body[index]
        if char == "|":
            end = body.find("|", index + 1)
            if end < 0:
                raise RuleError(f"{where}: unterminated hex in content")
            digits = body[index + 1:end].replace(" ", "")
            try:
                out += bytes.fromhex(digits)
            except ValueError as error:
                raise RuleError(f"{where}: bad hex in content") from error
            index = end + 1
        elif char == "\\" and index + 1 < len(body):
            out.append(ord(body[index + 1]))
            index += 2
        else:
            out += char.encode("latin-1")
            index += 1
    if not out:
        raise RuleError(f"{where}: empty content")
    return bytes(out)


def _options(text):
    """Split 'key:value; key; ...' honouring quotes."""
    options = []
    current = ""
    quoted = False
    for char in text:
        if char == '"' and not current.endswith("\\"):
            quoted = not quoted
        if char == ";" and not quoted:
            if current.strip():
                options.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        options.append(current.strip())
    return options


def _int(value, where):
    try:
        return int(value.strip(), 0)
    except ValueError as error:
        raise RuleError(f"{where}: bad number {value!r}") from error


def parse_rule(text, index, line=0):
    match = HEADER.match(text.strip())
    where = f"line {line}"
    if not match:
        raise RuleError(f"{where}: not a rule of the supported form")
    action, proto, _, src_ports, _, dst_ports, body = match.groups()
    rule = Rule(index=index, action=action, proto=6 if proto == "tcp" else 17,
                src_ports=_ports(src_ports, where), dst_ports=_ports(dst_ports, where),
                sid=None, line=line)

    for option in _options(body):
        key, _, value = option.partition(":")
        key = key.strip()
        value = value.strip()
        if key == "msg":
            rule.msg = value.strip('"')
        elif key == "sid":
            rule.sid = _int(value, where)
        elif key in ("rev", "flow", "classtype"):
            pass
        elif key == "content":
            rule.items.append(Content(_content(value, where)))
        elif key in ("offset", "depth", "distance", "within"):
            if not rule.items or not isinstance(rule.items[-1], Content):
                raise RuleError(f"{where}: {key} without a content")
            setattr(rule.items[-1], key, _int(value, where))
        elif key == "byte_test":
            rule.items.append(_byte_test(value, where))
        else:
            raise RuleError(f"{where}: option {key!r} is not supported")
    if rule.sid is None:
        raise RuleError(f"{where}: rule without sid")
    if not rule.items:
        raise RuleError(f"{where}: sid {rule.sid} has no content or byte_test")
    return rule


def _byte_test(value, where):
    fields = [part.strip() for part in value.split(",")]
    if len(fields) < 4:
        raise RuleError(f"{where}: byte_test needs bytes, operator, value and offset")
    size = _int(fields[0], where)
    if size not in (1, 2, 3, 4):
        raise RuleError(f"{where}: byte_test of {size} bytes is not supported")
    operator = fields[1]
    negate = operator.startswith("!")
    if negate:
        operator = operator[1:]
    if operator == "":
        operator, negate = "=", True
    if operator not in ("<", ">", "=", "&", "^"):
        raise RuleError(f"{where}: byte_test operator {fields[1]!r}")
    test = ByteTest(size=size, operator=operator, value=_int(fields[2], where),
                    offset=_int(fields[3], where), negate=negate)
    for flag in fields[4:]:
        if flag == "relative":
            test.relative = True
        elif flag == "little":
            test.little = True
        elif flag == "big":
            test.little = False
        else:
            raise RuleError(f"{where}: byte_test flag {flag!r} is not supported")
    return test


def parse_rules(text):
    rules = []
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        rules.append(parse_rule(stripped, len(rules), number))
    return rules


def load_rules(path):
    with open(path) as handle:
        return parse_rules(handle.read())
