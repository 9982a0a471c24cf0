# ---------------------------------------------------------------------------
# test_flow_model.py : model flow table, blocked keys and ageing
# ---------------------------------------------------------------------------

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "sw"))

from dyer.host import registers as reg
from dyer.model.flow import CYCLE_NS, FlowTable, age_setting, spill_key
from dyer.model.frames import FlowHash
from dyer.model.tables import ModelError

SET = 0x5A


def key(number, flow_set=SET):
    """A flow hash in the given set whose signature differs in its low bits."""
    h32 = (number << 16) | (flow_set ^ number)
    return FlowHash(sig64=(h32 << 32) | (0x1000 + number), hash16=(h32 & 0xFFFF) ^ (h32 >> 16))


def fill(table, numbers, start=0):
    return [table.access(key(n), start + 1000 * i, start + 1000 * i)[0]
            for i, n in enumerate(numbers)]


def test_key_helper_stays_in_one_set():
    assert {key(n).set_index for n in range(1, 9)} == {SET}


def test_blocked_entry_is_kept_while_an_open_way_exists():
    table = FlowTable()
    first, *_ = fill(table, [1, 2, 3, 4])
    table.block(first, 0)
    for n in range(5, 12):
        table.access(key(n), 10000 + n, 10000 + n)
    entry, inserted = table.access(key(1), 20000, 20000)
    assert not inserted and entry is first and entry.directions[0].blocked


def test_full_blocked_set_spills_the_oldest_and_takes_it_back():
    table = FlowTable()
    entries = fill(table, [1, 2, 3, 4])
    for entry in entries:
        table.block(entry, 1)
    table.access(key(9), 9000, 9000)
    assert table.spill[SET] == (spill_key(key(1).sig64), (False, True))
    entry, inserted = table.access(key(1), 10000, 10000)
    assert inserted and entry.directions[1].blocked and not entry.directions[0].blocked
    assert table.spill[SET] is None


def test_verdict_on_an_evicted_entry_goes_to_the_spill_word():
    table = FlowTable()
    entries = fill(table, [1, 2, 3, 4])
    table.access(key(9), 9000, 9000)
    assert entries[0].evicted
    table.block(entries[0], 0)
    assert table.spill[SET] == (spill_key(key(1).sig64), (True, False))


def test_ageing_frees_idle_entries_and_keeps_active_ones():
    word = (5 << 8) | 10
    unit_ns = (1 << 10) * CYCLE_NS
    table = FlowTable()
    idle = table.access(key(1), 0, 0, word)[0]
    active = table.access(key(2), 0, 0, word)[0]
    for step in range(1, 10):
        table.access(key(2), step * 3 * unit_ns, step * 3 * unit_ns, word)
    entry, inserted = table.access(key(2), 30 * unit_ns, 30 * unit_ns, word)
    assert entry is active and not inserted
    entry, inserted = table.access(key(1), 30 * unit_ns, 30 * unit_ns, word)
    assert inserted and entry is not idle and table.aged == 1


def test_idle_time_near_the_limit_is_not_decided():
    word = (5 << 8) | 10
    unit_ns = (1 << 10) * CYCLE_NS
    table = FlowTable()
    table.access(key(1), 0, 0, word)
    with pytest.raises(ModelError):
        table.access(key(1), 4.5 * unit_ns, 4.5 * unit_ns, word)


def test_age_register_is_clamped_as_the_hardware_clamps_it():
    assert age_setting(reg.FLOW_AGE_RESET) == (25, 64)
    assert age_setting(0) == (10, 1)
    assert age_setting((100 << 8) | 3) == (10, 64)
