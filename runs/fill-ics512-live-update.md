# Live updates beside the fully replicated 512-rule set

Commands, from the repository root, with OUT a folder under `build/`:

    PYTHONPATH=sw python3 -m dyer.compiler tests/cases/rules/ics512.rules \
        -o $OUT/full.tbl.json --fill $OUT/full.fill.txt --check
    python3 tests/cases/rules/live_updates.py $OUT/full.tbl.json $OUT/out --jobs 3

`live_updates.py` writes three variants of the set for each of its 28 groups and compiles each
with `--base` against the full image. The first rule of the group (in file order) that has the
item is changed: its last content gets another last byte (literal), its last `offset` or else its
last `distance` grows by one (offset), or a copy of it with the changed literal and a new sid is
added (added). The before figures come from the compiler of commit cfc1c3c and its own full
image, the after figures from the compiler of this change and its image. Both ran in the same
session on the shared machine, three compiles at a time, 25 to 45 s each.

## Cause

At commit cfc1c3c the full set used 7,559 of 8,192 TRANS entries and all 64 class maps. A
compile with `--base` then failed for three reasons.

1. Joins and class swaps ran over the whole set again, so a change in one group could change the
   maps and labels of others, which were then not kept and needed new room.
2. A new version needed a class map slot for every map that differed from a running one, and no
   slot was free.
3. A new version was packed whole into the 633 free addresses, which lie scattered over the
   blocks of states with actions, and every state with actions also needed one of the 241 free
   ACTION words.

## Fix

The steps are in the compiler, Specification 5.7.

1. Unchanged groups take their running maps before sharing (pinning), and the check that keeps
   them compares only the symbols that can occur in each state.
2. Free positions of a new version may read running maps whose partition refines theirs,
   chosen in the cheapest-first order of the joins. At the other positions the new labels take
   the predecessor's numbers for the same bytes.
3. A new version shares with its predecessor every state whose running id, read with the new
   slot's ROOT rows, does the same on every symbol that can occur in it. A shared state writes
   nothing and keeps its ACTION word. The rest is packed as before, and a state that finds no
   room on its row is tried on the other one.
4. A compile without `--base` leaves three class maps free (61 instead of 64).

Freeing needs no new field. Update bookkeeping and the host library take a word as in use while
any valid descriptor of the running image reaches it, so a shared map or state stays reserved
until no version reads it. `python3 -m dyer.host load NEW --running OLD` refuses an image that
would change a word that OLD reads.

## Result

Lines from the fill report of the full image:

    TRANS entries            7638
    class maps, all            61
    map joins                  54  estimated 305 entries
    maps left free              3  for live updates
    action states/row     448 335  from 675 108, costing 5 entries
    self-check payloads      1120

| Variant              | Before, fit | After, fit | Refused after           |
|----------------------|------------:|-----------:|-------------------------|
| Changed literal (28) |           1 |         14 | 14 on TRANS entries     |
| Changed offset (16)  |           0 |          2 | 14 on TRANS entries     |
| Added rule (28)      |           0 |          0 | 28 on the 512-rule limit|

Twelve groups have no offset or distance, so the offset variant does not apply to them. The set
already has 512 rules, and a new sid also needs a rule index that the running image does not
use, so no rule can be added live. Before, 7 literal changes were refused for class maps and the
others for TRANS entries.

Per group, with the entries that the new version writes after the change (states it shares not
counted):

| Group | Class and direction | States | Entries | Literal before | Literal after     | Offset before | Offset after     |
|------:|---------------------|-------:|--------:|----------------|-------------------|---------------|------------------|
|     0 | tcp/21 dir 0        |    141 |     638 | TRANS          | TRANS             | TRANS         | TRANS            |
|     1 | tcp/21 dir 0        |     90 |     182 | maps           | fits, 83 written  | n/a           | n/a              |
|     2 | tcp/21 dir 1        |     27 |      47 | maps           | fits, 27 written  | n/a           | n/a              |
|     3 | tcp/21 dir 1        |    115 |   1,229 | TRANS          | TRANS             | TRANS         | TRANS            |
|     4 | tcp/23 dir 0        |    125 |     315 | maps           | TRANS             | TRANS         | TRANS            |
|     5 | tcp/23 dir 0        |    197 |     614 | TRANS          | TRANS             | TRANS         | TRANS            |
|     6 | tcp/23 dir 1        |     38 |      66 | TRANS          | fits, 24 written  | n/a           | n/a              |
|     7 | tcp/23 dir 1        |     34 |      58 | maps           | fits, 0 written   | n/a           | n/a              |
|     8 | tcp/80 dir 0        |     72 |     123 | TRANS          | fits, 63 written  | TRANS         | TRANS            |
|     9 | tcp/80 dir 0        |    260 |     591 | maps           | fits, 19 written  | n/a           | n/a              |
|    10 | tcp/80 dir 1        |     35 |      61 | TRANS          | fits, 23 written  | n/a           | n/a              |
|    11 | tcp/80 dir 1        |     46 |      80 | TRANS          | TRANS             | n/a           | n/a              |
|    12 | tcp/102 dir 0       |    198 |     609 | TRANS          | TRANS             | TRANS         | TRANS            |
|    13 | tcp/102 dir 0       |     68 |     128 | TRANS          | fits, 18 written  | n/a           | n/a              |
|    14 | tcp/502 dir 0       |    111 |     440 | TRANS          | TRANS             | TRANS         | TRANS            |
|    15 | tcp/502 dir 0       |     48 |      45 | TRANS          | TRANS             | TRANS         | fits, 1 written  |
|    16 | tcp/502 dir 1       |     34 |      24 | TRANS          | fits, 18 written  | TRANS         | fits, 27 written |
|    17 | tcp/502 dir 1       |     77 |     142 | fits           | fits, 22 written  | n/a           | n/a              |
|    18 | udp/2222 dir 0      |     55 |     101 | TRANS          | TRANS             | TRANS         | TRANS            |
|    19 | tcp/2404 dir 0      |    153 |     228 | TRANS          | fits, 24 written  | TRANS         | TRANS            |
|    20 | tcp/20000 dir 0     |    147 |     226 | TRANS          | TRANS             | TRANS         | TRANS            |
|    21 | tcp/20000 dir 0     |     83 |     167 | TRANS          | fits, 131 written | n/a           | n/a              |
|    22 | tcp/20000 dir 1     |     36 |      89 | TRANS          | fits, 33 written  | TRANS         | TRANS            |
|    23 | tcp/20000 dir 1     |     26 |      39 | TRANS          | TRANS             | TRANS         | TRANS            |
|    24 | tcp/44818 dir 0     |     93 |     261 | TRANS          | TRANS             | TRANS         | TRANS            |
|    25 | tcp/44818 dir 0     |    262 |     676 | TRANS          | TRANS             | n/a           | n/a              |
|    26 | udp/47808 dir 0     |    144 |     310 | maps           | TRANS             | TRANS         | TRANS            |
|    27 | udp/47808 dir 0     |     79 |     149 | maps           | fits, 0 written   | n/a           | n/a              |

States and entries are those of the full image of this change. A changed literal of groups 7 and
27 writes no entry, because only the class map changes and every state is shared. The new
versions that fit took 0 to 3 new class maps: groups 8 and 19 took all three, and the two offset
changes two each. With two maps free (7,611 entries) the literal changes of groups 8 and 19
would be refused.

The refusals after the change are all placements of states that are not shared. Most are
states with actions, whose id must fall on one of the 241 free ACTION words (64 of them even),
in a block that still has the addresses of its entries, and states of positional groups with 9
to 20 entries, for which few blocks have room. A changed rule often also moves rules between the
two groups of its class and direction, and then both new versions need room (groups 10 and 11,
14 and 15).

Reserving room for them was tried and refused by the packing of the set itself, from compiles in
the same session: with three maps free, two empty blocks at block 0 or four at block 40 moved
the set off one pair set, and so did a row limit of four fifths of the ACTION words per parity.
Two maps free with that row limit fit (7,650 entries) and placed the changed literal of group 11,
but not those of groups 14, 20 and 24.

## Checks

The literal changes of groups 7, 9, 19 and 27 and the offset changes of groups 15 and 16 were
compiled again with `--check`. The self-check walked 1,120 payloads through each image and the
explored DFA without a difference. The host check found no write of these images that changes a
word that the full image reads. Given the full image of commit cfc1c3c, which was compiled
without `--base`, as the new image, it found 5,696 such writes.

## Not checked or open

No top-level case swaps a group of the 512-rule set, because an update image writes every
TRANS, ACTION and CMAP word of the pair set. The image of the changed literal of group 7 takes
33,110 register writes and a nominal load time of 32.8 ms (`python3 -m dyer.host load`), which
is far beyond a short simulation. The measurement covers one change per group and no sequence of updates. The refused
changes need a full reload.
