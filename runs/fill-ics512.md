# Fill of the 512-rule set

Command, from the repository root:

    PYTHONPATH=sw python3 -m dyer.compiler tests/cases/rules/ics512.rules \
        -o build/compiler/ics512.tbl.json --fill build/compiler/ics512.fill.txt --check

The set is written by `tests/cases/rules/make_ics512.py` (seed 512): 512 rules on ten
connection classes, 119 unanchored contents of 6 to 16 bytes (23 %), 189 rules with distance or
within (37 %), 66 with byte_test (13 %), the rest positional, 102 alert and 410 drop. Grouping,
DFA construction and placement took 19.0 s (`compile time` of the fill report), and the whole
command with the self-check 20.2 s wall clock, 213 MB at most. Other jobs shared the machine,
and the same compile took 13.5 s at another time.

## Result

The set does not fit with full replication. It needs 11,159 TRANS entries against 8,192 per lane,
and 536 action lists against the 511 that one pair set can address. The compiler refused the
layout {0,1,2,3} and placed it as {0,1} + {2,3}, so every connection class is held by 4 of the 8
lanes, both directions on the same lanes.

    pair layout          {0,1} + {2,3}
      refused            0123: out of TRANS entries on pairs (0, 1, 2, 3)

Per pair set, against the limits of one pair:

| Figure                  | Pairs 0,1 | Pairs 2,3 | Limit |
|-------------------------|----------:|----------:|------:|
| TRANS entries per lane  |     5,887 |     5,272 | 8,192 |
| State ids               |     1,475 |     1,256 | 8,192 |
| State ids with actions  |       313 |       428 | 2,048 |
| ROOT rows (slots)       |        15 |        13 |    64 |
| Class maps              |        49 |        36 |    64 |
| AUX words               |       327 |       312 | 1,024 |
| Action lists            |       295 |       241 |   511 |

The 28 groups hold 2,731 states (2,764 before minimization). A dense table with rows aligned to
each group's class count (a power of two of at least 5 events plus its byte classes) would need
85,520 entries, 7.7 times the sparse 11,159. Byte classes per group range from 5 to 27.

| Group | Class and direction      | Rules | States | Entries | Classes | Maps | Action states | Depth |
|------:|--------------------------|------:|-------:|--------:|--------:|-----:|--------------:|------:|
|     0 | 1 tcp/21, 0              |     8 |    141 |     745 |      12 |   11 |             8 |    26 |
|     1 | 1 tcp/21, 0              |    11 |     90 |     202 |      23 |    1 |            11 |     0 |
|     2 | 1 tcp/21, 1              |     2 |     27 |      50 |      17 |    1 |             2 |     0 |
|     3 | 1 tcp/21, 1              |     1 |    115 |   1,429 |      15 |    1 |             8 |     0 |
|     4 | 2 tcp/23, 0              |    13 |    114 |     250 |      27 |    1 |            13 |     0 |
|     5 | 2 tcp/23, 0              |     2 |    120 |   1,916 |      15 |    1 |            35 |     0 |
|     6 | 2 tcp/23, 1              |     3 |     38 |      68 |      22 |    1 |             3 |     0 |
|     7 | 2 tcp/23, 1              |     3 |     34 |      61 |      23 |    1 |             3 |     0 |
|     8 | 3 tcp/80, 0              |    15 |     72 |     140 |      13 |    7 |            15 |    11 |
|     9 | 3 tcp/80, 0              |    33 |    260 |     851 |      25 |    1 |            33 |     0 |
|    10 | 3 tcp/80, 1              |     3 |     35 |      64 |      24 |    1 |             3 |     0 |
|    11 | 3 tcp/80, 1              |     4 |     46 |      82 |      24 |    1 |             4 |     0 |
|    12 | 4 tcp/102, 0             |    50 |    198 |     903 |      22 |    7 |            60 |    27 |
|    13 | 4 tcp/102, 0             |     7 |     68 |     174 |      19 |    1 |             7 |     0 |
|    14 | 5 tcp/502, 0             |    55 |    111 |     660 |      19 |    8 |            55 |    12 |
|    15 | 5 tcp/502, 0             |    20 |     48 |      57 |      19 |    4 |            20 |    10 |
|    16 | 5 tcp/502, 1             |    16 |     34 |      35 |      12 |    3 |            16 |     9 |
|    17 | 5 tcp/502, 1             |     8 |     77 |     160 |      25 |    1 |             8 |     0 |
|    18 | 6 udp/2222, 0            |    12 |     55 |      93 |       8 |    9 |            12 |    12 |
|    19 | 7 tcp/2404, 0            |    62 |    153 |     335 |      25 |    7 |            63 |    15 |
|    20 | 8 tcp/20000, 0           |    60 |    147 |     376 |      22 |    4 |            70 |    15 |
|    21 | 8 tcp/20000, 0           |     8 |     83 |     172 |      23 |    1 |             8 |     0 |
|    22 | 8 tcp/20000, 1           |     9 |     36 |      97 |       8 |    5 |            17 |    16 |
|    23 | 8 tcp/20000, 1           |     5 |     26 |      41 |       5 |    4 |             7 |    16 |
|    24 | 9 tcp/44818, 0           |    38 |    118 |     502 |      19 |    5 |            38 |    44 |
|    25 | 9 tcp/44818, 0           |    16 |    262 |     699 |      21 |    1 |           158 |     0 |
|    26 | 10 udp/47808, 0          |    42 |    144 |     844 |      25 |    7 |            58 |    15 |
|    27 | 10 udp/47808, 0          |     6 |     79 |     153 |      24 |    1 |             6 |     0 |

The prefilter table holds 114 fragments in 105 of its 4,096 words. No word holds two groups and
none needed the all-groups entry 63. No group has `noskip` set. The image has 41,316 table writes
(16,384 of them TRANS, including the zeros of unused addresses), about 41 ms at the throttled
rate, plus 4,096 prefilter writes. The self-check walked 1,120 three-segment payloads (98,747
symbols, 1,270 reports) through the image and the DFA with no difference.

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

| Step                                   | Entries | Maps  | Layout            | Lanes per class |
|----------------------------------------|--------:|------:|-------------------|-----------------|
| First complete set                     |  54,721 |     - | none fits         | -               |
| Chains moved, windows tightened        |  10,253 |   132 | {0,1} + {2} + {3} | 4 or 2          |
| Maps merged up to 27 classes           |  15,516 |    45 | {0,1} + {2} + {3} | 4 or 2          |
| Maps merged at most one class wider    |  11,295 |    85 | {0,1} + {2,3}     | 4               |
| Relative byte_test kept to its segment |  11,159 |    85 | {0,1} + {2,3}     | 4               |

## Not checked

The self-check compares the image with the compiler's own DFA, not with the rule semantics.
Those were compared once with the reference oracle on random rule sets of three to six rules over
a four-letter alphabet, walked through the packed image, 60 random streams of one to four
segments per set. The script was a scratch run and is not part of the test suite.

| Rule kinds                          | Sets compiled | Sets refused | Mismatches |
|-------------------------------------|--------------:|-------------:|-----------:|
| Uncounted gaps, 6 rules per set     |           180 |           70 |          0 |
| With counted gaps, 6 rules per set  |            26 |          124 |          0 |
| With counted gaps, 3 rules per set  |           183 |           17 |          0 |

The refused sets failed on purpose-built limits (three rules with counted gaps in one class, two
byte_tests ending on one byte) or ran out of the state ids below 2,048, because rows that differ
from ROOT in every class of a small alphabet pack poorly. Lane load balance and walking cost with
4 lanes per class were not evaluated here.
