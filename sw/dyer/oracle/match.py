# ---------------------------------------------------------------------------
# match.py : rule semantics over a segmented byte stream
# ---------------------------------------------------------------------------

import bisect
from dataclasses import dataclass

from .rules import ByteTest, Content



class Stream:
    """One direction of a connection: payloads of its segments laid end to end."""

    def __init__(self):
        self.data = bytearray()
        self.starts = []

    def append(self, payload):
        self.starts.append(len(self.data))
        self.data += payload

    def __len__(self):
        return len(self.data)

    def segment_of(self, position):
        """Segment that holds byte position (the last segment for the stream end)."""
        return bisect.bisect_right(self.starts, position) - 1

    def bounds(self, segment):
        end = self.starts[segment + 1] if segment + 1 < len(self.starts) else len(self.data)
        return self.starts[segment], end


def _occurrences(data, pattern):
    found = []
    position = data.find(pattern)
    while position >= 0:
        found.append(position)
        position = data.find(pattern, position + 1)
    return found


@dataclass(frozen=True)
class _Placement:
    """Partial placement of a rule's items.

    end       end (exclusive) of the last content, None before the first
    anchor    segment of the positional items, None until one is placed
    pinned    the last content has one possible position in its segment and no chain has
              begun, so a following relative item with a window stays in that segment
    chained   an item in stream coordinates has been placed
    done      largest item end so far
    """
    end: object = None
    anchor: object = None
    pinned: bool = False
    chained: bool = False
    done: int = 0


def _in_segment(stream, item, offset, depth, low_bound, anchor, occurrences):
    """(start, segment) of placements inside one segment, from offset up to depth bytes."""
    length = len(item.pattern)
    found = []
    for start in occurrences[bisect.bisect_left(occurrences, max(low_bound, 0)):]:
        segment = stream.segment_of(start)
        if anchor is not None and segment != anchor:
            continue
        seg_start, seg_end = stream.bounds(segment)
        relative = start - seg_start
        if relative < offset or start + length > seg_end:
            continue
        if depth is not None and relative + length > offset + depth:
            continue
        found.append((start, segment))
    return found


UNROLL = 16


def _latest_before(ends, byte):
    """Latest previous completion (as an exclusive end) whose last byte is before byte."""
    index = bisect.bisect_left(ends, byte + 1) - 1
    return ends[index] if index >= 0 else None


def _content(stream, item, first, state, occurrences, previous_ends):
    length = len(item.pattern)
    results = []

    # A content without modifiers after the first item is read as distance 0.
    relative = item.relative or (not first and item.offset is None and item.depth is None)
    distance = item.distance or 0

    if not relative and (item.offset is not None or item.depth is not None):
        offset = item.offset or 0
        pinned = item.depth is not None and item.depth == length and not state.chained
        for start, segment in _in_segment(stream, item, offset, item.depth, 0, state.anchor,
                                          occurrences):
            results.append(_Placement(start + length, segment, pinned, state.chained,
                                      max(state.done, start + length)))
        return results

    if not relative:
        for start in occurrences:
            results.append(_Placement(start + length, state.anchor, False, True,
                                      max(state.done, start + length)))
        return results

    if state.end is None:
        # First item relative: a window counted from the start of a segment
        pinned = item.within is not None and item.within == length
        for start, segment in _in_segment(stream, item, distance, item.within, 0, state.anchor,
                                          occurrences):
            results.append(_Placement(start + length, segment, pinned, False,
                                      max(state.done, start + length)))
        return results

    low = state.end + distance
    high = None if item.within is None else low + item.within
    if state.pinned and item.within is not None:
        # After a content at a fixed position the window stays in its segment
        segment = stream.segment_of(max(state.end - 1, 0))
        seg_start, seg_end = stream.bounds(segment)
        pinned = item.within == length
        for start in occurrences[bisect.bisect_left(occurrences, max(low, seg_start)):]:
            if start + length > min(high, seg_end):
                break
            results.append(_Placement(start + length, segment, pinned, False,
                                      max(state.done, start + length)))
        return results

    # Chain step in stream coordinates. After a positional set it searches only the bytes
    # that follow the set's completion. A counted window (gap of 16 or more) belongs to the
    # latest completion of the previous item before the match ends.
    if not state.chained and state.anchor is not None:
        low = max(low, state.done)
    gap = distance + (item.within or 0)
    latest_only = item.within is not None and gap >= UNROLL
    for start in occurrences[bisect.bisect_left(occurrences, max(low, 0)):]:
        if high is not None and start + length > high:
            break
        if latest_only and _latest_before(previous_ends, start + length - 1) != state.end:
            continue
        results.append(_Placement(start + length, state.anchor, False, True,
                                  max(state.done, start + length)))
    return results


def _byte_test(stream, item, state, previous_ends):
    """Placements after a byte_test."""
    results = []

    # Positional: absolute, first relative, or relative after a content at a fixed position
    if not item.relative or state.end is None or state.pinned:
        if state.anchor is not None:
            candidates = [state.anchor]
        elif state.end is not None:
            candidates = [stream.segment_of(max(state.end - 1, 0))]
        else:
            candidates = range(len(stream.starts))
        for segment in candidates:
            seg_start, seg_end = stream.bounds(segment)
            if item.relative and state.end is not None:
                start = state.end + item.offset
            else:
                start = seg_start + item.offset
            if start < seg_start or start + item.size > seg_end:
                continue
            if item.holds(bytes(stream.data[start:start + item.size])):
                results.append(_Placement(state.end, segment, state.pinned, state.chained,
                                          max(state.done, start + item.size)))
        return results

    # Chain step: the operand lies wholly in the segment of the previous content's last
    # byte, after the positional set. A counted test is dropped when the previous item
    # completes again within its gap.
    start = state.end + item.offset
    last = start + item.size - 1
    seg_start, seg_end = stream.bounds(stream.segment_of(state.end - 1))
    if start < seg_start or last >= seg_end:
        return results
    if not state.chained and state.anchor is not None and last < state.done:
        return results
    gap = item.offset + item.size
    if gap >= UNROLL:
        index = bisect.bisect_right(previous_ends, state.end)
        if index < len(previous_ends) and previous_ends[index] <= state.end + gap:
            return results
    if item.holds(bytes(stream.data[start:last + 1])):
        results.append(_Placement(state.end, state.anchor, False, True,
                                  max(state.done, last + 1)))
    return results


def completions(rule, stream):
    """Every stream position (exclusive end) at which some placement of all the rule's
    items completes. The completion is the largest end among the items."""
    data = bytes(stream.data)
    occurrences = {id(item): _occurrences(data, item.pattern)
                   for item in rule.items if isinstance(item, Content)}

    states = {_Placement()}
    for number, item in enumerate(rule.items):
        previous_ends = sorted({state.end for state in states if state.end is not None})
        following = set()
        for state in states:
            if isinstance(item, Content):
                following.update(_content(stream, item, number == 0, state,
                                          occurrences[id(item)], previous_ends))
            else:
                following.update(_byte_test(stream, item, state, previous_ends))
        states = _reduce(stream, following)
        if not states:
            return set()
    return {state.done for state in states}


def _reduce(stream, states):
    """Keep one placement per segment of completion for otherwise equal placements, the
    earliest: later items see the same segment and the widest choice."""
    kept = {}
    for state in states:
        key = (state.end, state.anchor, state.pinned, state.chained,
               stream.segment_of(max(state.done - 1, 0)))
        if key not in kept or state.done < kept[key].done:
            kept[key] = state
    return set(kept.values())


def reports_in_last_segment(rule, stream):
    """True when the rule reports in the stream's last segment."""
    if not stream.starts:
        return False
    last = len(stream.starts) - 1
    seg_start, seg_end = stream.bounds(last)
    for done in completions(rule, stream):
        if done == 0:
            continue
        if stream.segment_of(done - 1) == last and seg_start < done <= seg_end:
            return True
    return False


__all__ = ["ByteTest", "Content", "Stream", "completions", "reports_in_last_segment"]
