# Full replication of the 512-rule set

Command, from the repository root, with OUT a folder under `build/`:

    PYTHONPATH=sw python3 -m dyer.compiler tests/cases/rules/ics512.rules \
        -o $OUT/ics512.tbl.json --fill $OUT/ics512.fill.txt --check

The compiler is that of this change, on top of commit 61bf61a. The rule set and the table image
format are unchanged, and so is the RTL. The compile took 20.4 to 28 s (`compile time` of the fill
report) at a load average of 13 to 22 on the 15 threads of the shared machine, against 18.5 s for
the compiler of commit 61bf61a in the same session. The last run took 21.5 s wall clock with the
self-check and 225 MB at most (`/usr/bin/time -v`).

## Cause

At commit 61bf61a the set needed 8,388 TRANS entries and 84 class maps in one pair set, against
8,192 and 64 (`runs/fill-ics512.md`). Two further limits were hidden behind these. Row 0 states take
even ids, so 675 of the 783 states with actions competed for the 512 even ACTION words. An entry of
class x of state s sits at an address of parity s[0] XOR x[0], and 4,131 of the entries needed even
addresses, more than the 4,096 that a lane has.

Most of the surplus entries came from class maps. The class plan lets positions share a map when
their merged split grows by at most one class, so a position carried the classes of its neighbours
(the operand splits of byte_tests in particular), and each positional state stored an entry for
every class of its position that led away from the idle state.

## Fix

All four steps are in the compiler (Specification 5.4 to 5.6).

1. Narrowing. After minimization each position's map keeps only the classes that the states at
   that position tell apart, found by a walk of the DFA from SEG with the idle state at every
   position.
2. Sharing. Positions whose states are used nowhere else (free positions) number their classes by
   lowest byte, so equal partitions of all groups share a map. While more than 64 maps remain,
   the pair of free maps whose common refinement costs the fewest entries is joined.
3. Action rows. While one row holds more than 448 states with actions, states move to the other
   row, free moves first.
4. Class swaps. Classes of opposite parity are swapped inside groups, among those that no shared
   map holds, until even and odd entries differ by at most one.

With both parities balanced, the first-fit packing of Specification 5.5 places all 28 groups,
group by group, in one pair set. Before the parity was balanced, scratch packers that placed all
states in one pass, largest first, did not get beyond 7,387 entries, because more than 4,096 of
the entries needed even addresses.

The table below gives each step alone, measured with a scratch script that switched the later
steps off (same session, load average about 19). A layout refused on parity or ACTION words
shows the step before the last two.

| Step                                          | TRANS entries | Class maps | Layout          |
|-----------------------------------------------|--------------:|-----------:|-----------------|
| Commit 61bf61a                                |         8,388 |         84 | {0,1} + {2,3}   |
| Narrowing, the group's own class numbers      |         8,220 |         84 | {0,1} + {2,3}   |
| Free positions numbered by byte, equal shared |         7,316 |        115 | {0,1} + {2,3}   |
| Joins down to 64 maps (51 joins)              |         7,554 |         64 | {0,1} + {2,3}   |
| States with actions moved (675/108 to 448/335)|         7,559 |         64 | {0,1} + {2,3}   |
| Class swaps (even less odd 703 to 1)          |         7,559 |         64 | {0,1,2,3}       |

The joins cost 238 entries, against the estimate of 226 that the fill report prints, because the
estimate ignores row 1.

## Result

Lines from the fill report:

    TRANS entries            7559
    table writes            28929
    class maps, all            64
    map joins                  51  estimated 226 entries
    action states/row     448 335  from 675 108, costing 5 entries
    even-odd entries            1  from 703, 10 class swaps
    pair layout          {0,1,2,3}

    per lane-pair set      pairs 0,1,2,3     limit
    TRANS entries/lane              7559      8192
    state ids                       2794      8192
    ACTION words                     783      1024
    class maps                        64        64
    AUX words                        641      1024

| Figure                         | Commit 61bf61a        | Now                 |
|--------------------------------|-----------------------|---------------------|
| TRANS entries, all groups      | 8,388                 | 7,559               |
| Class maps, all groups         | 84                    | 64                  |
| Pair layout                    | {0,1} + {2,3}         | {0,1,2,3}           |
| Lanes per class                | 4                     | 8                   |
| TRANS entries per lane         | 4,166 and 4,222       | 7,559               |
| Class maps per pair            | 44 and 41             | 64                  |
| State ids per lane             | 1,260 and 1,534       | 2,794               |
| ACTION words per pair          | 226 and 557           | 783 (448 even)      |
| Table writes                   | 43,521                | 28,929              |
| Compile time, same session     | 18.5 s                | 20.4 to 28 s        |

The self-check walked 1,120 payloads (99,320 symbols, 1,322 reports) through the image and the
explored DFA without a difference. The test `test_ics512_tables_follow_the_explored_dfa` of
`tests/unit/test_compiler_maps.py` checks every byte at every position that the explored DFA can
reach, for all 28 groups, against the final tables and maps, in about 3 s.

`python3 -m pytest -q tests/unit` passed (652 tests, 3 skipped, 4 min 16 s). `tb/top/run.sh --ci`
with DYER_JOBS=3 passed all 19 cases and the comparator self-test (5 min 38 s with the simulators
already built), ics512_mix and ics512_sensor on the fully replicated image.

## Not checked or open

The set leaves 633 TRANS entries and no class map free. A live update beside the running set
therefore fits only a small change whose maps equal maps already loaded, and the compiler refuses
a larger one with an error that names the resource. Compiled with `--base` against its own image,
the unchanged set keeps all 28 groups. With sid 2000470 changed from `MKD /TMP` to `MKD /PMT`
the new FTP group (182 entries, same bytes) loads beside the running one, but with sid 2000002
changed from `|E4 16|` to `|E4 17|` the new Modbus group (440 entries) is refused with "no room
next to the running image (0123: out of TRANS entries on pairs (0, 1, 2, 3))". At commit 61bf61a
each lane had about 4,000 entries free for such changes. Joins and class swaps depend on the whole rule
set, so with `--base` an unchanged group is kept only when they come out as before. No RTL
simulation of throughput with all traffic of one class was run. The ics512 traffic cases no
longer exercise partial replication, because the set now takes every lane.
