# Fill of the 512-rule set

Command, from the repository root, with OUT a folder under `build/`:

    PYTHONPATH=sw python3 -m dyer.compiler tests/cases/rules/ics512.rules \
        -o $OUT/ics512.tbl.json --fill $OUT/ics512.fill.txt --check

The set is written by `tests/cases/rules/make_ics512.py` (seed 512): 512 rules on ten
connection classes, 119 unanchored contents of 6 to 16 bytes (23 %), 189 rules with distance or
within (37 %), 66 with byte_test (13 %), the rest positional, 102 alert and 410 drop. Grouping,
DFA construction and placement took 21.3 s (`compile time` of the fill report), and the whole
command with the self-check 23.6 s wall clock, 214 MB at most. Other jobs shared the machine,
and other compiles of the same set took 13.5 s to 21.8 s.

## Result

The table format now gives every slot two default rows in ROOT, selected by bit 0 of the state
id, and ACTION holds the AUX address of a state's action list instead of a pointer to an even
word. ACTION has 1,024 words, so states with actions take ids 0 to 1,023 (TRANS blocks 0 to 31).
With these the set compiles to 9,236 TRANS entries, 17 % fewer than the 11,159 it needed with one
default row, and its 536 action lists are well inside the 1,023 that ACTION can address. It does
not fit with full replication, and it now places worse than before, as {0,1} + {2} + {3}.
Classes 1 and 10 keep 4 lanes, and the other eight classes get 2.

    pair layout          {0,1} + {2} + {3}
      refused            0123: out of action states (ids below 1,024) on pairs (0, 1, 2, 3)
      refused            01+23: out of action states (ids below 1,024) on pairs (0, 1)

    full replication           no
      refused            out of action states (ids below 1,024) on pairs (0, 1, 2, 3)
    all groups on one pair     needs     limit      over
    TRANS entries               9236      8192      1044
    state ids                   2731      8192
    ids with actions             741      1024
    entries with actions        1670      1024       646
    ROOT rows                     28        64
    class maps                    84        64        20
    AUX words                    640      1024
    action lists                 536      1023

The layout {0,1} + {2,3} fails on the states with actions. Their entries must lie in blocks 0
to 31, and 50 of them differ from their default row in 16 or more classes. In the placement with
2,048 ACTION words each of these 50 took a block of its own, and groups 5 and 26 alone hold 33 of
them. An exhaustive trial of all 512 ways to split the ten connection classes over two pair sets
found none that the packer fits. With 2,048 ACTION words (blocks 0 to 63), as the format was
first given, the same compiler placed the set as {0,1} + {2,3} with 4 lanes for every class. The
committed small images are identical under both sizes.

The table below compares the figures before and after the change. The first four rows are what
all 28 groups would need in one pair set, against the limit of one pair.

| Figure                             | One row, pointer, 2,048 | Two rows, 2,048 | Two rows, 1,024 |
|------------------------------------|------------------------:|----------------:|----------------:|
| TRANS entries (limit 8,192)        |                  11,159 |           9,236 |           9,236 |
| Entries of states with actions     |          2,404 of 2,048 |  1,670 of 2,048 |  1,670 of 1,024 |
| Action lists                       |              536 of 511 |    536 of 1,023 |    536 of 1,023 |
| Class maps (limit 64)              |                      84 |              84 |              84 |
| Layout                             |           {0,1} + {2,3} |   {0,1} + {2,3} | {0,1} + {2} + {3} |
| Lanes per class                    |                       4 |               4 |          4 or 2 |
| TRANS entries per lane             |          5,887 or 5,272 |  4,660 or 4,576 | 3,050, 3,347 or 2,839 |

With 1,024 ACTION words every lane holds 3,050 (lanes 0 to 3), 3,347 (lanes 4 and 5) or 2,839
(lanes 6 and 7) entries. The second default row and the direct AUX address lifted two of the
limits that stood against full replication (action lists, and the entries of states with
actions in 64 blocks). Halving ACTION brought the second back, harder than before, and the TRANS
entries and the class maps remain.

## Where the entries go

Row 1 takes 209 of the 2,731 states. The table below groups the entries by the kind of group.

| Groups                                          | Entries, one row | Entries, two rows |
|-------------------------------------------------|-----------------:|------------------:|
| 3: FTP `150 Opening` then `.bak` within 14      |            1,429 |             1,229 |
| 5: Telnet, two counted windows                  |            1,916 |             1,391 |
| 13 positional groups (depth above 0)            |            4,828 |             4,031 |
| 13 literal groups                               |            2,986 |             2,585 |
| All                                             |           11,159 |             9,236 |

The two chain groups hold 28 % of the entries. Group 3 is an uncounted window (gap 14, below the
16 that a counter needs), which is unrolled into one copy of its automaton per window position.
Those copies differ from each other in every class, so no single default row serves them. Group 5
has two counted windows, so its states form six families: no window, the first window waiting for
its distance, the first window open, the second window open, and the second window open together
with either state of the first. Row 1 serves the family with both windows open (36 states, 123
entries), and the other four families away from row 0 still store 16 to 18 entries per state. The
positional groups store one entry per class that can occur at their position, and row 1 saves
little there. The class maps come from the positional groups, which need 3 to 11 maps each.

## What else would bring it in

Each option below was measured with a scratch script on this set and is not part of the
compiler or the rule set. The layouts are those that the compiler reached with 1,024 and with
2,048 ACTION words. No option reaches {0,1,2,3} with either size.

| Option                                                  | Entries | Entries with actions | Maps | 1,024 words       | 2,048 words   |
|---------------------------------------------------------|--------:|---------------------:|-----:|-------------------|---------------|
| As committed                                            |   9,236 |                1,670 |   84 | {0,1} + {2} + {3} | {0,1} + {2,3} |
| Merge states that agree on every symbol that can occur  |   8,535 |                1,540 |   84 | {0,1} + {2} + {3} | {0,1} + {2,3} |
| Window of sid 2000489 widened from 14 to 16 bytes       |   8,063 |                1,588 |   84 | {0,1} + {2} + {3} | {0,1} + {2,3} |
| Both of the above                                       |   7,362 |                1,458 |   84 | {0,1} + {2,3}     | {0,1} + {2,3} |
| Both, positions sharing a map when 2 classes wider      |   8,581 |                1,645 |   67 | {0,1} + {2} + {3} | {0,1} + {2,3} |
| Positions sharing a map when 2 classes wider            |  10,455 |                1,857 |   67 | {0,1} + {2} + {3} | {0,1} + {2,3} |

With 2,048 words the refusal of {0,1,2,3} was TRANS entries for the first, third and last rows,
ids below 2,048 for the second and fifth, and class maps for the fourth. The merge affects only
group 5 (120 states become 93), whose waiting family differs from the idle family only on EXP0,
which cannot occur there. Every map that positions share costs about 70 entries, so no combination
meets the entry and map limits together.

Four lanes per class come back with 2,048 ACTION words (4 more block RAMs, 189 in all), or with
1,024 words through both the merge and a counted FTP window. Full replication needs more than
that: about 1,100 more TRANS entries per lane and room for 20 more class maps, fewer distinct
positional layouts in the rule set, or a compiler that shares class maps between groups. A CMAP
of 128 maps would take 5 more block RAMs per pair, 205 of the device's 208 with the present
budget.

## Groups

The table below lists every group of the set, with its entries against row 0 alone and against
the two rows it was given.

| Group | Class and direction      | Rules | States | Row 1 | One row | Entries | Classes | Maps | Action states | Depth |
|------:|--------------------------|------:|-------:|------:|--------:|--------:|--------:|-----:|--------------:|------:|
|     0 | 1 tcp/21, 0              |     8 |    141 |    19 |     745 |     689 |      12 |   11 |             8 |    26 |
|     1 | 1 tcp/21, 0              |    11 |     90 |     9 |     202 |     181 |      23 |    1 |            11 |     0 |
|     2 | 1 tcp/21, 1              |     2 |     27 |     1 |      50 |      47 |      17 |    1 |             2 |     0 |
|     3 | 1 tcp/21, 1              |     1 |    115 |    28 |   1,429 |   1,229 |      15 |    1 |             8 |     0 |
|     4 | 2 tcp/23, 0              |    13 |    114 |     5 |     250 |     239 |      27 |    1 |            13 |     0 |
|     5 | 2 tcp/23, 0              |     2 |    120 |    36 |   1,916 |   1,391 |      15 |    1 |            35 |     0 |
|     6 | 2 tcp/23, 1              |     3 |     38 |     1 |      68 |      66 |      22 |    1 |             3 |     0 |
|     7 | 2 tcp/23, 1              |     3 |     34 |     1 |      61 |      58 |      23 |    1 |             3 |     0 |
|     8 | 3 tcp/80, 0              |    15 |     72 |     6 |     140 |     117 |      13 |    7 |            15 |    11 |
|     9 | 3 tcp/80, 0              |    33 |    260 |    17 |     851 |     591 |      25 |    1 |            33 |     0 |
|    10 | 3 tcp/80, 1              |     3 |     35 |     1 |      64 |      61 |      24 |    1 |             3 |     0 |
|    11 | 3 tcp/80, 1              |     4 |     46 |     1 |      82 |      80 |      24 |    1 |             4 |     0 |
|    12 | 4 tcp/102, 0             |    50 |    198 |    18 |     903 |     703 |      22 |    7 |            60 |    27 |
|    13 | 4 tcp/102, 0             |     7 |     68 |     9 |     174 |     128 |      19 |    1 |             7 |     0 |
|    14 | 5 tcp/502, 0             |    55 |    111 |     9 |     660 |     515 |      19 |    8 |            55 |    12 |
|    15 | 5 tcp/502, 0             |    20 |     48 |     2 |      57 |      46 |      19 |    4 |            20 |    10 |
|    16 | 5 tcp/502, 1             |    16 |     34 |     1 |      35 |      26 |      12 |    3 |            16 |     9 |
|    17 | 5 tcp/502, 1             |     8 |     77 |     6 |     160 |     142 |      25 |    1 |             8 |     0 |
|    18 | 6 udp/2222, 0            |    12 |     55 |     1 |      93 |      85 |       8 |    9 |            12 |    12 |
|    19 | 7 tcp/2404, 0            |    62 |    153 |     5 |     335 |     255 |      25 |    7 |            63 |    15 |
|    20 | 8 tcp/20000, 0           |    60 |    147 |     8 |     376 |     280 |      22 |    4 |            70 |    15 |
|    21 | 8 tcp/20000, 0           |     8 |     83 |     2 |     172 |     167 |      23 |    1 |             8 |     0 |
|    22 | 8 tcp/20000, 1           |     9 |     36 |     8 |      97 |      41 |       8 |    5 |            17 |    16 |
|    23 | 8 tcp/20000, 1           |     5 |     26 |     1 |      41 |      36 |       5 |    4 |             7 |    16 |
|    24 | 9 tcp/44818, 0           |    38 |    118 |     1 |     502 |     483 |      19 |    5 |            38 |    44 |
|    25 | 9 tcp/44818, 0           |    16 |    262 |     2 |     699 |     676 |      21 |    1 |           158 |     0 |
|    26 | 10 udp/47808, 0          |    42 |    144 |     9 |     844 |     755 |      25 |    7 |            58 |    15 |
|    27 | 10 udp/47808, 0          |     6 |     79 |     2 |     153 |     149 |      24 |    1 |             6 |     0 |

The 28 groups hold 2,731 states (2,764 before minimization). A dense table with rows aligned to
each group's class count (a power of two of at least 5 events plus its byte classes) would need
85,520 entries, 9.3 times the sparse 9,236. The grouping is the same as with one default row.
The prefilter table holds 114 fragments in 105 of its 4,096 words. No word holds two groups and
none needed the all-groups entry 63. No group has `noskip` set. The image has 50,660 table writes
(24,576 of them TRANS for three pair sets, including the zeros of unused addresses, and 1,792
ROOT words for two rows of 28 slots), about 51 ms at the throttled rate, plus 4,096 prefilter
writes. The self-check
walked 1,120 three-segment payloads (98,747 symbols, 1,270 reports) through the image and the
DFA with no difference.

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
actions (1,670 against 1,024) split the second pair set.

| Step                                   | Entries | Maps  | Layout            | Lanes per class |
|----------------------------------------|--------:|------:|-------------------|-----------------|
| First complete set                     |  54,721 |     - | none fits         | -               |
| Chains moved, windows tightened        |  10,253 |   132 | {0,1} + {2} + {3} | 4 or 2          |
| Maps merged up to 27 classes           |  15,516 |    45 | {0,1} + {2} + {3} | 4 or 2          |
| Maps merged at most one class wider    |  11,295 |    85 | {0,1} + {2,3}     | 4               |
| Relative byte_test kept to its segment |  11,159 |    85 | {0,1} + {2,3}     | 4               |
| Two default rows, ACTION as AUX address |  9,236 |    85 | {0,1} + {2,3}     | 4               |
| ACTION of 1,024 words                  |   9,236 |    86 | {0,1} + {2} + {3} | 4 or 2          |

The maps column counts the maps of every pair set, 84 of which are distinct.

## Not checked

The self-check compares the image with the compiler's own DFA, not with the rule semantics.
Those are compared by the unit tests, which run the model on the image against the rule oracle
with random traffic built for the rules. With frames for rules that name their sport now sent by
the server, the two runs on this set walk all 28 groups, and all but group 5 enter states of
row 1. Before that change the random traffic never walked the ten groups of direction 1, group 3
among them. A wider scratch run of the same comparison (12 seeds of 1,000 frames on this set and
20 seeds of 400 frames on the tiny set, each inline and as sensor) gave equal alerts in all 64
runs, 14,167 alerts in all. In its first six seeds on this set every group entered row 1.

An earlier scratch run compared the packed image with the oracle on random rule sets of three to
six rules over a four-letter alphabet, 60 random streams of one to four segments per set, with
one default row. It was not repeated for two rows.

| Rule kinds                          | Sets compiled | Sets refused | Mismatches |
|-------------------------------------|--------------:|-------------:|-----------:|
| Uncounted gaps, 6 rules per set     |           180 |           70 |          0 |
| With counted gaps, 6 rules per set  |            26 |          124 |          0 |
| With counted gaps, 3 rules per set  |           183 |           17 |          0 |

The refused sets failed on purpose-built limits (three rules with counted gaps in one class, two
byte_tests ending on one byte) or ran out of the state ids below 2,048, because rows that differ
from ROOT in every class of a small alphabet pack poorly. Lane load balance and walking cost with
2 lanes for eight of the ten classes were not evaluated here. The lane RTL and its testbench still
read ROOT and ACTION in the one-row format, so the regenerated images were not run on it.
