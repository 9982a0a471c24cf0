# ---------------------------------------------------------------------------
# normal.py : rule items to positional set and chain
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

from .parse import ByteTest, CompileError, Content, LARGEST_NUMBER

UNROLL = 16
LARGEST_DEPTH = 2047


@dataclass
class PosContent:
    data: bytes
    low: int
    high: int = None

    def wide(self):
        """Open window, or one of 16 or more start positions, matched without position maps."""
        return self.high is None or self.high - self.low + 1 >= UNROLL


@dataclass
class PosTest:
    test: ByteTest


@dataclass
class Step:
    kind: str
    data: bytes = b""
    test: ByteTest = None
    distance: int = 0
    within: int = None
    gap: int = 0
    counter: bool = False


@dataclass
class RuleModel:
    rule: object
    pos: list = field(default_factory=list)
    anchor: int = None
    anchor_end: int = None
    stream: bool = False
    steps: list = field(default_factory=list)
    counter: int = None

    @property
    def index(self):
        return self.rule.index

    def depth(self):
        depth = 0
        for item in self.pos:
            if isinstance(item, PosContent):
                depth = max(depth, item.low if item.high is None else item.high + len(item.data))
            else:
                depth = max(depth, item.test.offset + item.test.size)
        return depth

    def counter_step(self):
        for number, step in enumerate(self.steps):
            if step.counter:
                return number
        return None

    def literals(self):
        out = [item.data for item in self.pos if isinstance(item, PosContent)]
        return out + [step.data for step in self.steps if step.kind == "c"]

    def entry_literal(self):
        return self.steps[0].data if self.stream else None

    def uses_bytetest(self):
        return any(step.kind == "t" for step in self.steps)


def _fixed_end(item):
    if isinstance(item, PosContent) and item.high == item.low:
        return item.low + len(item.data) - 1
    return None


def normalize(rule):
    model = RuleModel(rule)
    previous = None
    chained = False

    for number, item in enumerate(rule.items):
        if isinstance(item, Content) and not item.positional() and not item.relative():
            if number == 0:
                model.stream = True
                model.steps.append(Step("c", data=item.data, gap=0))
                previous = ("chain", None)
                chained = True
                continue
            item = Content(item.data, distance=0)

        if isinstance(item, Content) and item.positional():
            if chained:
                raise CompileError("offset/depth after a relative or unanchored content is not "
                                   "supported", rule)
            low = item.offset or 0
            high = None if item.depth is None else low + item.depth - len(item.data)
            model.pos.append(PosContent(item.data, low, high))
            previous = ("pos", len(model.pos) - 1)
            continue

        if isinstance(item, ByteTest) and not item.relative:
            if chained:
                raise CompileError("an absolute byte_test after a relative or unanchored content "
                                   "is not supported", rule)
            model.pos.append(PosTest(item))
            continue

        # Relative items: without a previous content they count from the payload start, and
        # after a content at a fixed position they become positions of the same segment.
        base = None
        if previous is None:
            base = -1
        elif previous[0] == "pos" and not chained:
            base = _fixed_end(model.pos[previous[1]])

        if isinstance(item, Content):
            distance = item.distance or 0
            if base is not None and (item.within is not None or previous is None):
                low = base + 1 + distance
                high = None if item.within is None else low + item.within - len(item.data)
                model.pos.append(PosContent(item.data, low, high))
                previous = ("pos", len(model.pos) - 1)
                continue
            step = Step("c", data=item.data, distance=distance, within=item.within)
        else:
            if base is not None:
                start = base + 1 + item.offset
                if start < 0:
                    raise CompileError("relative byte_test starts before the payload", rule)
                absolute = ByteTest(item.size, item.operator, item.negate, item.value, start,
                                    False, item.little)
                model.pos.append(PosTest(absolute))
                continue
            step = Step("t", test=item)

        if previous[0] == "pos" and not chained:
            anchor = model.pos[previous[1]]
            if anchor.high is None:
                raise CompileError("a relative item after a content without depth is not "
                                   "supported", rule)
            model.anchor = previous[1]
        chained = True
        model.steps.append(step)
        if step.kind == "c":
            previous = ("chain", None)

    _check_chain(model)
    if model.depth() > LARGEST_DEPTH:
        raise CompileError(f"positional items reach byte {model.depth()}, beyond "
                           f"{LARGEST_DEPTH}", rule)
    return model


def _check_chain(model):
    rule = model.rule
    steps = model.steps
    first = 1 if model.stream else 0

    # Tests after one content share its end, so they are ordered by operand end.
    position = first
    while position < len(steps):
        if steps[position].kind != "t":
            position += 1
            continue
        end = position
        while end < len(steps) and steps[end].kind == "t":
            end += 1
        run = steps[position:end]
        for step in run:
            step.gap = step.test.offset + step.test.size
            if step.gap < 0:
                raise CompileError("relative byte_test ends before the previous content ends",
                                   rule)
        run.sort(key=lambda step: step.gap)
        for earlier, later in zip(run, run[1:]):
            if earlier.gap == later.gap:
                raise CompileError("two relative byte_tests end on the same byte", rule)
        steps[position:end] = run
        if end < len(steps) and steps[end].distance < run[-1].gap:
            raise CompileError("a content after a relative byte_test must start after the "
                               "operand (distance at least offset plus bytes)", rule)
        position = end

    for step in steps[first:]:
        if step.kind == "c":
            step.gap = step.distance if step.within is None else step.distance + step.within
        step.counter = step.gap >= UNROLL
        if step.gap > LARGEST_NUMBER:
            raise CompileError(f"gap of {step.gap} bytes exceeds the counter range", rule)
    counted = [step for step in steps if step.counter]
    if len(counted) > 1:
        raise CompileError("more than one gap of 16 bytes or more in one rule", rule)
    if counted and counted[0].kind == "t":
        after = steps[steps.index(counted[0]) + 1:]
        if after:
            raise CompileError("items after a byte_test that ends 16 or more bytes after its "
                               "content are not supported", rule)
