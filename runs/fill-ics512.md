# Fill of the 512-rule set

Command, from the repository root, with OUT a folder under `build/`:

    PYTHONPATH=sw python3 -m dyer.compiler tests/cases/rules/ics512.rules \
        -o $OUT/ics512.tbl.json --fill $OUT/ics512.fill.txt --check

The set is written by `tests/cases/rules/make_ics512.py` (seed 512): 512 rules on ten
connection classes, 119 unanchored contents of 6 to 16 bytes (23 %), 189 rules with distance or
within (37 %), 66 with byte_test (13 %), the rest positional, 102 alert and 410 drop. Grouping,
DFA construction and placement took 21.9 s (`compile time` of the fill report), and the whole
command with the self-check 23.4 s wall clock, 205 MB at most (`/usr/bin/time -v`). The machine
was shared with other jobs (load average 9 to 13 on 15 threads). In the same conditions the
compiler without zones took 25.4 and 26.0 s of user time for the compile alone, and the present
one 22.9 and 24.0 s, so the zones cost no compile time. The earlier figure of 17.7 s was taken on
an idle machine.

## Counted zones

The DFA construction tracked every payload position below the group's depth as a state of its
own. One rule with content `ABC` at offset 2047 then needed 2,052 states and 8,196 TRANS entries,
more than a lane holds, and took 21 s to build. Positions are now tracked in units (Specification
5.4): a run of 16 or more positions in which no positional item changes is a counted zone, walked
with a counter that the group's counted steps leave free and that is loaded from the segment
start. A window without depth or with 16 or more start positions is matched in the unanchored
classes, so its bytes need no position. The same rule now takes 6 states and 2 entries. Below
byte 64 the compiler also builds the group with exact positions and keeps the cheaper DFA.

In this set only group 24 (tcp/44818 direction 0) has a zone. Its exact positions are 0 to 11 and
40 to 43, and positions 12 to 39 became one zone.

| Figure                                  | Exact positions | With zones |
|-----------------------------------------|----------------:|-----------:|
| TRANS entries, all groups               |           8,535 |      8,388 |
| Group 24 states                         |             118 |         93 |
| Group 24 entries                        |             483 |        336 |
| Group 24 states with actions            |              38 |         40 |
| States with actions, all groups         |             781 |        783 |
| Class maps (distinct)                   |              84 |         84 |
| Entries per lane, {0,1} and {2,3}       |   4,435 / 4,100 | 4,166 / 4,222 |
| Groups per pair set, {0,1} and {2,3}    |         15 / 13 |    12 / 16 |
| Table writes                            |          43,519 |     43,521 |

The classes move between the pair sets because the placement assigns them largest first. Full
replication is still missed by 196 entries.

## Result

Two compiler changes bring back four lanes for every class. ACTION is now indexed by state id
bits 9:0 and holds the tag s[12:10] of the state that owns the word, so a state with actions may
take any id as long as no other state with actions of its pair set has the same low ten bits.
The states with actions are no longer confined to TRANS blocks 0 to 31, which had refused
{0,1} + {2,3} with 1,670 of their entries against 1,024 addresses. The DFA construction also
merges states that differ only on symbols that cannot occur in one of them, which takes the set
from 9,236 to 8,535 TRANS entries. The counted zones then take it to 8,388.

    pair layout          {0,1} + {2,3}
      refused            0123: out of TRANS entries on pairs (0, 1, 2, 3)

    full replication           no
      refused            out of TRANS entries on pairs (0, 1, 2, 3)
    all groups on one pair     needs     limit      over
    TRANS entries               8388      8192       196
    state ids                   2794      8192
    ids with actions             783      1024
    ROOT rows                     28        64
    class maps                    84        64        20
    AUX words                    642      1024
    action lists                 538      1023

Full replication is still not reached. All groups in one pair set would need 196 more TRANS
entries than one lane holds, and 20 more class maps than one pair set holds. The table below
was measured before the zones, whose effect is given above.

The table below compares the committed compiler with each change alone and with both. The two
middle columns were measured with scratch scripts that switch one change off. The first five
rows are what all 28 groups would need in one pair set.

| Figure                                  | Committed          | Tag only      | Merge only         | Tag and merge |
|-----------------------------------------|-------------------:|--------------:|-------------------:|--------------:|
| TRANS entries (limit 8,192)             |              9,236 |         9,236 |              8,535 |         8,535 |
| State ids                               |              2,731 |         2,731 |              2,819 |         2,819 |
| States with actions (limit 1,024)       |                741 |           741 |                781 |           781 |
| Entries of states with actions          |     1,670 of 1,024 |     no limit  |     1,540 of 1,024 |     no limit  |
| Class maps (limit 64)                   |                 84 |            84 |                 84 |            84 |
| Layout                                  |  {0,1} + {2} + {3} | {0,1} + {2,3} |  {0,1} + {2} + {3} | {0,1} + {2,3} |
| Lanes per class                         |             4 or 2 |             4 |             4 or 2 |             4 |
| TRANS entries per lane                  | 3,050, 3,347, 2,839 | 4,745 or 4,491 | 2,755, 2,839, 2,941 | 4,435 or 4,100 |
| Table writes                            |             50,660 |        43,519 |                  - |        43,519 |

The tag alone is enough for {0,1} + {2,3}. The merge alone is not, because its states with actions
still need 1,540 entries in blocks 0 to 31. The image of the final column writes all 1,024 ACTION
words of each pair set, unused ones with zero, so that no state finds a stale list. With two pair
sets instead of three it still has 7,141 fewer writes than the committed image, about 47.6 ms at
the throttled rate with the 4,096 prefilter writes.

## State merging

Minimization with the actions as the initial partition treats a symbol that cannot occur in a
state like the idle state's transition, so it keeps states apart that differ only there. The
merge joins them. It is exact because a job never presents such a symbol, and the self-check now
walks the image against the DFA as explored, before minimization and merging, and fails when a
symbol reaches an explored state that the exploration ruled it out for.

Only the Telnet class changed. With the grouping of the committed compiler, group 5 (`su root`
then `passwd`, and `wget ` then `| sh`) goes from 120 to 93 states and from 1,391 to 929
entries, because the states that wait for a window's distance differ from those without the
window only on the EXP event of its counter. With the merge in place the grouping picks another
split of class 2 direction 0. The split balanced by byte classes puts one counted chain in each
group (315 and 614 entries, 929 in all). The committed split, 13 literals in one group and both
chains in the other, costs 239 and 929 entries with the merge (239 and 1,391 without). Each group
of the new split has one window family, which its row 1 serves. The 28 groups held 2,819 states,
of 2,914 explored, after the merge removed 65 of them. The committed compiler gave 2,731. With
the zones they hold 2,794 of 2,889.

The merge took 1.2 s in all over the 70 automata that the grouping builds for this set, 0.26 s
for the largest (4,368 states). A first version that tried every pair of states with equal
actions found the same 8,535 entries but took 15 minutes, so trials are now started only
between states in which the same symbols apart from EXP0 and EXP1 can occur and that lead to
such states on them.

## Where the entries go

Row 1 takes 365 of the 2,794 states. The table below groups the entries by the kind of group. The
merge column is the compiler with the merge and without zones.

| Groups                                          | Entries, one row | Committed | Merge | Now   |
|-------------------------------------------------|-----------------:|----------:|------:|------:|
| 3: FTP `150 Opening` then `.bak` within 14      |            1,429 |     1,229 | 1,229 | 1,229 |
| 4 and 5: Telnet, two counted windows            |            5,415 |     1,630 |   929 |   929 |
| 13 positional groups (depth above 0)            |            4,704 |     4,031 | 4,031 | 3,884 |
| 12 literal groups                               |            2,736 |     2,346 | 2,346 | 2,346 |
| All                                             |           14,284 |     9,236 | 8,535 | 8,388 |

The one-row column is for the present grouping. Group 3 is an uncounted window (gap 14, below
the 16 that a counter needs), which is unrolled into one copy of its automaton per window
position. Those copies differ from each other in every class, so neither a second default row
nor the merge helps there. The positional groups store one entry per class that can occur at
their position. The class maps come from the positional groups, which need 3 to 11 maps each.

## What remains for full replication

Full replication needs 343 fewer TRANS entries and 20 fewer class maps. The options below were
measured with scratch scripts before the merge and the tag were in the compiler, and none of
them is part of the compiler or the rule set. The merge row is what the compiler now does.

| Option                                                  | Entries | Maps |
|---------------------------------------------------------|--------:|-----:|
| Without the merge                                       |   9,236 |   84 |
| Merge (now in the compiler)                             |   8,535 |   84 |
| Merge and zones (now in the compiler)                   |   8,388 |   84 |
| Window of sid 2000489 widened from 14 to 16 bytes       |   8,063 |   84 |
| Both of the above                                       |   7,362 |   84 |
| Both, positions sharing a map when 2 classes wider      |   8,581 |   67 |
| Positions sharing a map when 2 classes wider            |  10,455 |   67 |

The rule set is not changed to make it fit, so the counted FTP window is not taken. Every map
that positions share costs about 70 entries, so no combination meets the entry and map limits
together. Full replication would need a compiler that shares class maps between groups, about
350 more TRANS entries per lane, or a CMAP of 128 maps, which takes 5 more block RAMs per pair
(205 of the device's 208 with the present budget).

## Groups

The table below lists every group of the set with the figures of the fill report.

| Group | Class and direction      | Rules | States | Merged | Row 1 | One row | Entries | Classes | Maps | Action states | Depth |
|------:|--------------------------|------:|-------:|-------:|------:|--------:|--------:|--------:|-----:|--------------:|------:|
|     0 | 1 tcp/21, 0              |     8 |    141 |      0 |    19 |     745 |     689 |      12 |   11 |             8 |    26 |
|     1 | 1 tcp/21, 0              |    11 |     90 |      0 |     9 |     202 |     181 |      23 |    1 |            11 |     0 |
|     2 | 1 tcp/21, 1              |     2 |     27 |      0 |     1 |      50 |      47 |      17 |    1 |             2 |     0 |
|     3 | 1 tcp/21, 1              |     1 |    115 |      0 |    28 |   1,429 |   1,229 |      15 |    1 |             8 |     0 |
|     4 | 2 tcp/23, 0              |     7 |    125 |      0 |    65 |   1,808 |     315 |      24 |    1 |            14 |     0 |
|     5 | 2 tcp/23, 0              |     8 |    197 |     65 |   131 |   3,607 |     614 |      24 |    1 |            74 |     0 |
|     6 | 2 tcp/23, 1              |     3 |     38 |      0 |     1 |      68 |      66 |      22 |    1 |             3 |     0 |
|     7 | 2 tcp/23, 1              |     3 |     34 |      0 |     1 |      61 |      58 |      23 |    1 |             3 |     0 |
|     8 | 3 tcp/80, 0              |    15 |     72 |      0 |     6 |     140 |     117 |      13 |    7 |            15 |    11 |
|     9 | 3 tcp/80, 0              |    33 |    260 |      0 |    17 |     851 |     591 |      25 |    1 |            33 |     0 |
|    10 | 3 tcp/80, 1              |     3 |     35 |      0 |     1 |      64 |      61 |      24 |    1 |             3 |     0 |
|    11 | 3 tcp/80, 1              |     4 |     46 |      0 |     1 |      82 |      80 |      24 |    1 |             4 |     0 |
|    12 | 4 tcp/102, 0             |    50 |    198 |      0 |    18 |     903 |     703 |      22 |    7 |            60 |    27 |
|    13 | 4 tcp/102, 0             |     7 |     68 |      0 |     9 |     174 |     128 |      19 |    1 |             7 |     0 |
|    14 | 5 tcp/502, 0             |    55 |    111 |      0 |     9 |     660 |     515 |      19 |    8 |            55 |    12 |
|    15 | 5 tcp/502, 0             |    20 |     48 |      0 |     2 |      57 |      46 |      19 |    4 |            20 |    10 |
|    16 | 5 tcp/502, 1             |    16 |     34 |      0 |     1 |      35 |      26 |      12 |    3 |            16 |     9 |
|    17 | 5 tcp/502, 1             |     8 |     77 |      0 |     6 |     160 |     142 |      25 |    1 |             8 |     0 |
|    18 | 6 udp/2222, 0            |    12 |     55 |      0 |     1 |      93 |      85 |       8 |    9 |            12 |    12 |
|    19 | 7 tcp/2404, 0            |    62 |    153 |      0 |     5 |     335 |     255 |      25 |    7 |            63 |    15 |
|    20 | 8 tcp/20000, 0           |    60 |    147 |      0 |     8 |     376 |     280 |      22 |    4 |            70 |    15 |
|    21 | 8 tcp/20000, 0           |     8 |     83 |      0 |     2 |     172 |     167 |      23 |    1 |             8 |     0 |
|    22 | 8 tcp/20000, 1           |     9 |     36 |      0 |     8 |      97 |      41 |       8 |    5 |            17 |    16 |
|    23 | 8 tcp/20000, 1           |     5 |     26 |      0 |     1 |      41 |      36 |       5 |    4 |             7 |    16 |
|    24 | 9 tcp/44818, 0           |    38 |     93 |      0 |     2 |     378 |     336 |      19 |    5 |            40 |    44 |
|    25 | 9 tcp/44818, 0           |    16 |    262 |      0 |     2 |     699 |     676 |      21 |    1 |           158 |     0 |
|    26 | 10 udp/47808, 0          |    42 |    144 |      0 |     9 |     844 |     755 |      25 |    7 |            58 |    15 |
|    27 | 10 udp/47808, 0          |     6 |     79 |      0 |     2 |     153 |     149 |      24 |    1 |             6 |     0 |

Pairs {0,1} hold 12 groups in 4,166 entries per lane, 44 class maps and 226 ACTION words, and
pairs {2,3} hold 16 groups in 4,222 entries, 41 maps and 557 ACTION words. A dense table with
rows aligned to each group's class count would need 87,536 entries, 10.4 times the sparse 8,388.
The prefilter table holds 114 fragments in 105 of its 4,096 words. No word holds two groups and
none needed the all-groups entry 63. No group has `noskip` set. The self-check walked 1,120
three-segment payloads (99,320 symbols, 1,322 reports) through the image and the explored DFA
with no difference.

## Runs that decided the set

The first complete generation failed with `class 1 (tcp/21) direction 0: the rules do not fit in
two groups (group needs 32 byte classes, more than 27)`. Mixed-case FTP and HTTP literals used
30 to 41 distinct bytes per class and direction, while a class that also has positional rules can
only give its literals one group. The literal vocabularies were narrowed (PLC tag and file names
in upper case, a smaller HTTP word list). DNP3 responses then needed 128 classes at one
position, because seven rules test different bits of the IIN bytes. A split of the rules that
balances byte classes was added to the compiler, which puts the bit tests into two groups.

With every group valid the set needed 54,721 entries and did not fit even without replication.
Two HTTP and two FTP chains with windows sat beside 33 and 13 plain literals. A measurement on
the HTTP class gave 851 entries for its literals alone, 293 and 255 for each chain alone, and
about 8,000 for the literals with one chain. Chains now sit only in classes where they can take
a group of their own, windows after fixed header fields were tightened, and the compiler
tries the splits "positional and plain, chains" and "positional and chains, plain".

The result then fitted only as {0,1} + {2} + {3}, refused on 132 class maps. Letting positions
of a group share a map cut the maps, but merging every position the class budget allowed raised
the entries to 15,516. Merging is now limited to partitions that grow by at most one class.

With one default row the set was refused for full replication on TRANS entries, and it would also
have missed on its 536 action lists (511 addressable) and on the 2,404 entries of its states with
actions (2,048 addresses in blocks 0 to 63). The second default row and the direct AUX address
removed the last two. ACTION was then halved to 1,024 words, and the entries of states with
actions (1,670 against 1,024) split the second pair set. The tag in ACTION removed that limit,
and the state merge took off another 701 entries.

| Step                                   | Entries | Maps  | Layout            | Lanes per class |
|----------------------------------------|--------:|------:|-------------------|-----------------|
| First complete set                     |  54,721 |     - | none fits         | -               |
| Chains moved, windows tightened        |  10,253 |   132 | {0,1} + {2} + {3} | 4 or 2          |
| Maps merged up to 27 classes           |  15,516 |    45 | {0,1} + {2} + {3} | 4 or 2          |
| Maps merged at most one class wider    |  11,295 |    85 | {0,1} + {2,3}     | 4               |
| Relative byte_test kept to its segment |  11,159 |    85 | {0,1} + {2,3}     | 4               |
| Two default rows, ACTION as AUX address |  9,236 |   85 | {0,1} + {2,3}     | 4               |
| ACTION of 1,024 words                   |  9,236 |   86 | {0,1} + {2} + {3} | 4 or 2          |
| ACTION tagged with id bits 12:10        |  9,236 |   85 | {0,1} + {2,3}     | 4               |
| States merged where symbols cannot occur | 8,535 |   85 | {0,1} + {2,3}     | 4               |
| Positions counted in zones              |  8,388 |   85 | {0,1} + {2,3}     | 4               |

The maps column counts the maps of every pair set, 84 of which are distinct.

## Checks and what was not checked

The self-check compares the image with the explored DFA, not with the rule semantics. Those are
compared by the unit tests, which run the model on the image against the rule oracle with random
traffic built for the rules. A wider scratch run of the same comparison gave equal alerts in every
run: 12 seeds of 1,000 frames on this set, each inline and as sensor (24 runs, 9,666 alerts), and
20 seeds of 400 frames on the tiny set, each inline and as sensor (40 runs, 4,501 alerts).

A scratch run also compared the packed image, walked by the self-check's job steps, with the
oracle on random rule sets over a four-letter alphabet (literals, chains, relative byte_tests,
positional contents and positional chains), 60 random streams of one to four segments per set.
The sets with counted gaps are where the merge acts, and it removed 6,523 states there. The
three kinds took 720 sets and 37,260 streams with 25,819 reports in all.

| Rule kinds                          | Sets compiled | Sets refused | Mismatches |
|-------------------------------------|--------------:|-------------:|-----------:|
| Uncounted gaps, 6 rules per set     |           201 |           39 |          0 |
| With counted gaps, 6 rules per set  |           189 |           51 |          0 |
| With counted gaps, 3 rules per set  |           231 |            9 |          0 |

Of the 99 refused sets, 39 failed on two byte_tests that end on one byte or are pending together
and 3 on more than 20,000 DFA states, both limits of the compiler. The other 57 did not fit the
tables, because rows that differ from their default row in every class of a small alphabet pack
poorly. With the merge made unsound on
purpose (EXP taken as impossible in every state) the same run on 20 sets of four rules reported
9 self-check failures.

The zones were checked the same way. `tests/unit/test_compiler.py` compares the reference model
on the compiled image with the oracle for content `ABC` at every offset and depth of 0, 15, 16,
17, 700, 2000 and 2047 alone and together, with a following `DEF` in three forms, on crafted
segments at each window end, after a long segment and cut in two, and on random segments. A
scratch run compared the image, walked by the self-check's job steps, with the oracle on random
rule sets over a four-letter alphabet with offsets up to 2000, wide and exact windows, positional
sets, chains and byte_tests, 40 streams of one to three segments of up to 2,060 bytes per set.

| Rules per set | Sets compiled | Sets refused | Mismatches |
|--------------:|--------------:|-------------:|-----------:|
|             1 |           545 |           55 |          0 |
|             2 |           292 |          108 |          0 |
|             3 |           303 |          197 |          0 |

An earlier round found one mismatch, which the compiler had before the zones too: a relative
byte_test right after the anchor of a positional set was issued when its operand was the byte that
completes the set, whereas chain items must follow that byte (Specification 5.2). It is fixed
and has a unit test. Of the refusals, 176 are a counted step after a positional set that can
complete long after its anchor, which the compiler refuses as a listed issue. The committed
compiler without zones accepted two of the 55 single rules refused, both of this kind, and then
measured the chain from the wrong anchor once the set completed beyond its last exact position.
The rest are unsupported rule forms, tables that a four-letter alphabet fills, and the 20,000
state limit.

Planted faults were caught by the new tests: a zone length one too long, a zone count that is
never cleared, the last start position of a window refused, and the anchor age taken as zero at
the set's completion (the last only by the test written for it).

Lane load balance and walking cost were not evaluated here. The regenerated images were not run
on the lane RTL or its testbench. Zone states load a counter on SEG and clear it with N = 0, which
the compiler did not emit before.

Full replication was reached afterwards by narrowing and sharing the class maps, as recorded in
`runs/fill-ics512-replication.md`.
