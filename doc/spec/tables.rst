The rule compiler (``python3 -m dyer.compiler``) turns a file of rules in a subset of the Snort
language into one table image (Interface, section 5). Every rule is assigned to connection
classes and directions, the rules of one class and direction are split into at most two groups,
and each group becomes one anchored DFA over position-dependent byte classes. The DFAs are packed
into the sparse transition tables of the lanes, and the image carries everything the host needs to
load them while the previous rule set keeps running. This section is the contract between a rule
file and the behaviour of the loaded tables. The reference oracle implements the matching rules of
5.2 directly.

5.1 Rule language
~~~~~~~~~~~~~~~~~

A rule is one line (a trailing backslash continues it) of the form
``action proto src sport -> dst dport (options)``. Lines that are empty or start with ``#`` are
ignored. The accepted header fields and options are listed below. Anything else is refused with
one error message that names the file, the line and the sid, and no output file is written.

.. table:: Accepted rule syntax

   ==================  ===================================================================
   Field or option     Accepted form
   ==================  ===================================================================
   action              ``alert`` or ``drop``
   proto               ``tcp`` or ``udp``
   src, dst            ``any``
   sport, dport        ``any``, a port, or a list ``[a,b,...]``. Only one side may name
                       ports. Ranges are refused
   ``msg``             Quoted text
   ``sid``             Positive integer, unique in the file
   ``rev``, ``flow``   Accepted and ignored
   ``content``         Quoted bytes with ``|hex|`` escapes and ``\`` escapes, 1 to 63 bytes.
                       Negation and ``nocase`` are refused
   ``offset``          0 or more. Every positional window must end by payload byte 2,047
   ``depth``           At least the content length
   ``distance``        0 to 16,383 (negative values are refused)
   ``within``          Content length to 16,383
   ``byte_test``       ``bytes,op,value,offset[,relative][,little][,big]`` with 1, 2 or 4
                       bytes, op one of ``< > = ! & ^`` with an optional leading ``!``
                       (negate), value 0 to 2^32 - 1
   ==================  ===================================================================

The byte_test operators map onto the operators of Interface 5.4: ``<`` less than, ``>`` greater
than, ``=`` equal, ``!`` equal with negate, ``&`` bitwise AND non-zero and ``^`` bitwise XOR
non-zero. The operand is big endian unless ``little`` is given, and a value wider than the operand
is compared as a number (``^`` is then always true). At most 512 rules are accepted.

5.2 Matching semantics
~~~~~~~~~~~~~~~~~~~~~~

Each direction of a connection is one stream of segments. Positions in a segment count from 0 at
its first payload byte. Stream positions count the payload bytes of all segments of the direction
in arrival order, so a match may run across a segment boundary where the rule allows it.

The items of a rule are its contents and byte_tests in rule order. The compiler first rewrites
relative items as follows. A content without modifiers that is not the first item is read as
``distance:0``. A relative item (a content with ``distance`` or ``within``, or a relative
byte_test) that has no content before it counts from the payload start, so ``distance:d;
within:w`` becomes ``offset:d; depth:w`` and a relative byte_test becomes absolute. A relative
item that directly follows a content at a fixed position (its depth equals its length), or a chain
of such items, becomes positional in the same segment when it is a byte_test or a content with
``within``: with E the position of the previous content's last byte, the content may start from
E + 1 + d to E + d + w - length and the byte_test reads from E + 1 + offset.

After the rewrite a rule has a positional set and a chain. The positional set holds the contents
with ``offset`` or ``depth`` and the absolute byte_tests. The chain starts either with an
unanchored first content or, after a positional set, with the first relative item. A positional
item after a chain item is refused.

The positional set matches in a segment when every one of its items matches in that segment, in
any order, as in Snort. A content with offset o and depth n matches when it starts at some
position s with o <= s <= o + n - length and lies wholly in the segment (without depth, any s >= o).
An absolute byte_test holds when its operand lies wholly in the segment and the comparison is true.

The chain steps are matched in stream positions. The anchor of a step is the last byte a of the
previous content's match (byte_tests never move it). Its rules are:

* An unanchored first content matches anywhere in the stream.
* After a positional set, the anchor is the last byte of the last positional content in rule
  order, and chain items match only in bytes that arrive after the positional set has matched.
* A content with distance d and within w matches when its first byte is at or after a + 1 + d and
  its last byte at or before a + d + w. Without within there is no upper bound, and the search
  then lasts for the rest of the direction.
* A relative byte_test with offset o reads the operand a + 1 + o to a + o + size. It holds when the
  operand lies wholly in the segment of byte a and the comparison is true, as in Snort. Byte_tests
  after one content are evaluated in order of their last operand byte. A following content must
  have a distance of at least o + size.
* A rule reports once for every byte that completes its last item with all earlier items matched,
  in the segment of that byte. Specification 4.3 then keeps the first report of each rule per
  segment.

A step is counted when its gap G is 16 or more, where G = d + w for a content with within, G = d
for a content without within and G = o + size for a byte_test. A rule may have at most one counted
step. Uncounted steps are exact: every completion of the previous item anchors its own window.
Counted steps keep one anchor per rule, as the following rules state precisely:

* Content with within: a match with first byte s and last byte e counts when the latest
  completion a of the previous item with a < e gives s >= a + 1 + d and e <= a + d + w. A new
  completion of the previous item therefore restarts the window and abandons a partial match in
  progress.
* Content without within: the first completion of the previous item anchors the search, which is
  exact.
* Byte_test: the test anchored at a is evaluated only when the previous content does not complete
  again at a byte in a + 1 to a + G.

5.3 Groups
~~~~~~~~~~

The connection classes are formed from the ports that rules name. Each (protocol, port) pair gets
one entry of the class table, and pairs with the same rules in both directions share one class.
Direction 0 of a class holds the rules whose dport names the port, direction 1 those whose sport
names it. A rule with both ports ``any`` is added to both directions of every class of its protocol
and to class 0. At most 15 classes and 32 entries are accepted.

The rules of one class and direction are split into at most two groups. The compiler builds the
candidate splits below and keeps the valid one with the fewest transition entries, counting a
second group as 64 entries because it costs a second job per frame.

.. table:: Candidate splits of a class and direction

   ==============================  ==============================================================
   Split                           Purpose
   ==============================  ==============================================================
   All rules in one group          Fewest jobs
   Positional, stream              Positional rules never multiply with the literal automaton
   Positional and plain, chains    A chain's window copies its group's literal automaton (5.8)
   Positional and chains, plain    As above, where the chains are cheaper beside the positions
   Balanced by literal bytes       Literal sets above the class budget
   Balanced by byte classes        Bit tests and positional bytes above the class budget
   Spread by counters              Counted steps and zones that need more than two counters
   ==============================  ==============================================================

Identical rule lists of different classes or directions share their groups. A group is invalid
when it needs more than 27 byte classes, more than two rules with counted steps, a third counter
for its zones (5.4), more than 20,000 DFA states, or when two different byte_tests complete on one
byte.

5.4 DFA construction
~~~~~~~~~~~~~~~~~~~~

The group DFA is built by exploring the joint match state of its rules. A state is the position
unit in the segment (described below), each rule's positional progress, its chain threads and its
counted step, together with the actions taken on entering it. The input is the symbol stream of
Specification 4.1. Symbols that cannot occur in a state (events without a running counter or
pending byte_test, and byte classes of other positions) take the transition of the state's default
row (5.5), so they cost no entry. The result is minimized with the actions as the initial
partition.

Payload positions are tracked in units, so that an offset or depth costs states per unit and not
per byte. A content window is wide when it has no depth or 16 or more start positions. Its bytes
are matched in the unanchored classes, and only its first start and the position after its last
start bound a unit. Every other window and every absolute byte_test is exact, and each position
that its bytes can occupy is a unit of its own. The positions between these form runs. A run of
16 bytes or more is a counted zone, and each position of a shorter run is a unit of its own. The
open end starts after the last exact position or window bound, and nothing there depends on the
position. A group without positional items has the open end alone.

.. table:: Position units

   ===========  ================================================  ==========================
   Unit         Left on                                           Counter action on entry
   ===========  ================================================  ==========================
   Position     Every byte                                        None
   Zone         EXP of the zone counter after its last byte       Load the zone length
   Open end     Never (SEG starts the next segment at unit 0)     None
   ===========  ================================================  ==========================

The zone counter is the counter that no counted step of the group uses. The state entered by the
byte before a zone, by SEG when the zone starts at position 0, or by the EXP that ends the zone
before it, loads the counter with the zone length. EXP therefore follows the last byte of the zone,
counted from the segment start as Specification 4 requires. A state that leaves a zone before
that EXP, because no positional progress is left or because SEG starts a new segment, loads 0,
which clears the counter. The counter runs only in zone states, so a count saved at the end of a
segment never reaches the next one. A group with zones can hold only one rule with a counted
step. When the open end starts at byte 64 or below, the group is also built with every position
as a unit of its own, which needs no counter, and the DFA with fewer TRANS entries is kept.

Within a zone a state does not know its position. A rule whose positional set is followed by a
chain therefore keeps the completions of its anchor that came before the set was whole as ages in
bytes. Ages that the first chain step can no longer use are dropped, ages that it treats alike are
merged, and a counted step keeps only the one anchor that 5.2 names.

States are then merged further where they differ only on symbols that cannot occur in one of
them. Two states may share an id when they have the same actions and go to the same state, or to
states that can share an id in turn, on every symbol that can occur in both. The shared state
takes each symbol from a state in which it can occur. The merge is exact, because a job never
presents a symbol to a state in which it cannot occur. Every symbol that does arrive therefore
leads to the shared id of the state that the unmerged DFA enters, with the same actions. A
typical case is a state that waits for the distance of a counted window, which differs from the
state without the window only on the EXP event of its counter. A trial merge of two states also
merges every pair of targets that they must agree on, and is undone when that would join states
with different actions. Trials are made in state order, and only between states that have the
same actions and the same symbols other than EXP0 and EXP1 and that lead to such states on all of
them. This keeps the merge below 0.3 s for the largest group that the 512-rule set tries (4,368
states). Byte classes whose columns are equal in every state are merged afterwards.

The byte classes are planned before the exploration. Bytes of stream literals and of wide windows
form the unanchored classes, one per byte value plus one for all other bytes, and these keep their
numbers at every position. At an exact position the bytes are further split by the positional
tests there (equality with a content byte, the three-way comparison for ``< > = !``, AND with the
mask for ``&``). The extra classes of a position take numbers that belong to one unanchored class,
so a state that is used at more than one position (the idle state, zone states and states of the
open end) treats them like that class and one row serves every position. Positions share one class
map when their merged split adds at most one class and the group stays within 27 byte classes.
Positions from the open end on use the map of the unanchored classes, which is also the tail map
unless an exact window or byte_test reaches position 32.

The maps are then narrowed to what the minimized DFA needs. A job presents SEG before the first
byte of a segment, so a walk of the DFA that starts every SEG at position 0 gives the states that
can take the byte at each of positions 0 to 31 and at the positions of the tail map. The idle state
is taken to be at every position, because a walk that skips bytes leaves it anywhere. At each
position, bytes whose classes lead every state there to the same target become one class, which
keeps the lowest of their numbers. Positions whose narrowed maps can keep the same numbers share
one map. A class that no state of a position needs is not stored by those states, so the narrowing
removes entries as well as classes, mostly those that a map shared between positions brings to
positions that do not need them.

A position is free when each of its states is used at no other position or does the same on every
byte there. Any numbering of a free position's classes keeps the DFA, so its classes are numbered
from 5 in the order of their lowest byte, and equal partitions of every group then share one map.
While more than 64 maps remain, pairs of free maps are joined into their common refinement, the
join that costs the fewest TRANS entries first, as long as it has at most 27 classes. The cost is
estimated as one entry for each class of the joined map that leads a state elsewhere than the idle
state's row. Joins are made only while the limit is exceeded, so below it the maps of a group
depend on its own rules alone.

Absolute byte_tests are compiled into the DFA as comparisons of the operand bytes. A relative
byte_test is issued by the state that the operand's last byte enters, with operand offset -size,
so the byte_test unit never holds a test across a byte and ``BT_TRUE`` or ``BT_FALSE`` follows in
the same step. A segment start ends every relative byte_test that still waits for its operand.
A counted step loads the rule's counter with the remaining gap when its anchor completes
(N >= 16). For a counted byte_test the state entered by ``EXP`` issues the test, which reads the
position i of Specification 4.2 as the position of the byte that the event follows.

The descriptor fields are filled as the table below gives.

.. table:: Group descriptor values

   ============  ========================================================================
   Field         Value
   ============  ========================================================================
   ``idle``      State with no positional, literal or chain progress, whose row is ROOT
                 row 0
   ``start``     The idle state
   ``resume``    The idle state, which is the state of a fresh direction
   ``tail_map``  Class map of positions 32 and above, narrowed like the others
   ``longest``   Longest unanchored first content of the group, at least 1
   ``depth``     D, the end of the last positional window (its start when it has no depth)
                 or absolute byte_test operand
   ``noskip``    Set when an unanchored first content is shorter than 4 bytes
   ``lanes``     Lanes of the pair set that holds the group (5.6)
   ============  ========================================================================

Only unanchored first contents can leave the idle state on a byte, so they alone get prefilter
fragments. Positional contents lie below D, and relative contents are only searched in states
other than idle.

5.5 Table packing
~~~~~~~~~~~~~~~~~

Each slot has two default rows in ROOT. Row 0 is the row of the idle state. Row 1 is chosen per
group to minimize its TRANS entries, and each state is given the row it differs from on fewer of
the symbols that can occur in it (ties go to row 0). The choice starts from the symbol-wise
majority of the states that differ from row 0 on more than half of the group's classes, and from
the rows of the two states with the most differences. It then alternates between assigning
states to the nearer row and setting each symbol of row 1 to the majority target of its states,
for at most 12 rounds, and keeps the cheapest result. Row 1 stays a copy of row 0 when no state
gains from it. In practice row 1 becomes the default of the copy of the literal automaton that
runs while a counted window is open.

A state stores the entries of the classes on which its row differs from its default row. A state
of row 1 gets an odd id and every other state an even id. State ids are packed into TRANS blocks of
32 by first fit, largest entry sets first: a state with entry set X may take offset o of a block
when o is free there, has the parity of its row, and none of the addresses o XOR x is in use.
States with actions are placed first, from block 0 upwards, and the other states from block 255
downwards. A state with actions may take any id whose bits 9:0 no other state with actions of the
pair set uses. It then owns ACTION word s[9:0], which holds its tag s[12:10]. Blocks whose
numbers differ by a multiple of 32 therefore share the ACTION words of their offsets. Action lists are deduplicated per pair
set and hold reports first, then counter loads, then the byte_test. They are packed from AUX
word 1 without gaps, because ACTION holds the address of the first word and 0 means no list.
Class maps are deduplicated per pair set.

The parity of a state id is its row, so each parity has 512 ACTION words, and the entry of class x
of state s is stored at an address of parity s[0] XOR x[0]. Two steps keep both parities usable
before the placement. While one row holds more than 448 states with actions (seven eighths of a
parity's words), states with actions move to the other row, those that cost no entry first and
then the cheapest. Then, when the entries at even and at odd addresses differ by more than 64,
byte classes are swapped inside groups, one pair of opposite parity at a time, until the
difference is at most 1. Only classes that no map shared with another group contains are swapped,
and a swap renumbers the group's maps, rows and ROOT rows alike, so the entry count is unchanged.

Every image writes each TRANS address and each ACTION word of its lanes, the unused ones with
zero, except those that a running base image still uses (5.7). A new state id therefore never
finds a stale entry or a stale action list of an earlier owner. A state without actions never
matches the tag of an ACTION word that another state owns, because the tag and the index
together are the owner's id.

The prefilter table gets one fragment per unanchored first content of every group without
``noskip``. Among the 4-byte windows of the literal, the one whose index already holds the group
or holds the fewest groups is chosen.

5.6 Placement and replication
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All groups of one connection class, both directions, are placed on the same lanes. The compiler
tries the pair layouts below in order and uses the first that fits every per-pair limit: 8,192
TRANS entries and state ids per lane, 1,024 states with actions (one ACTION word each), 64 slots,
64 class maps, and 1,024 AUX words, of which word 0 is never used. Classes are assigned to the pair
sets of a layout largest first, each to the least used set that holds it.

.. table:: Pair layouts

   ==========================  ==========================================
   Layout                      Lanes per class
   ==========================  ==========================================
   {0,1,2,3}                   8
   {0,1} {2,3}                 4
   {0,1} {2} {3}               4 or 2
   {0} {1} {2} {3}             2
   ==========================  ==========================================

The fill member of the image records the layout, the layouts refused and why, the lanes of each
class, and the TRANS entries and state ids of every lane. Its ``full_replication`` member gives
what all groups together need in one pair set against the limits above, so that a rule set that
falls back to a smaller layout shows by how much it misses full replication. The members
``map_sharing``, ``action_rows`` and ``address_parity`` give the maps after sharing, the joins
with their cost in entries and the maps left free (5.7), the states with actions per row before
and after the moves of 5.5, and the even less odd entries before and after the swaps. For each
group the report also gives the states that the merge of 5.4 removed, its states on row 1, the
entries it would need with row 0 alone, and its counted zones.

5.7 Live update
~~~~~~~~~~~~~~~

With ``--base OLD.tbl.json`` the compiler reads the running image back. It walks every group of
it from its idle state through its TRANS and ROOT words and collects the state ids, TRANS
addresses, ACTION words, class maps, AUX lists and slots in use. A word is in use while any valid
group of the running image reaches it, whichever version wrote it. The new rule set is then
compiled under these rules:

* A sid keeps its rule index, and a new sid takes an index that the running image does not use.
* A group whose rules (index and text) are unchanged takes the class maps of its running version
  before maps are shared, so that joins act on the changed groups alone. It keeps its number,
  slot, states, maps and both ROOT rows when its rebuilt DFA and descriptor fields match the
  running tables state by state, on every symbol that can occur in each state.
* A changed group replaces its predecessor, the running group of the same class and direction
  with which it has the most rules in common. It takes the predecessor's group number and a slot
  that the running image leaves free. At positions that are not free (5.4) its labels take the
  numbers that the predecessor gives the same bytes.
* The free positions of changed groups share maps as in 5.4, and the maps of the running image
  are offered to them read-only. A running map serves a position when its partition refines the
  position's. It is taken at once when it costs no entry, the predecessor's map first, and
  otherwise in the cheapest-first order of the joins while the new maps exceed the free map
  slots. Identical maps and action lists of the running image are shared.
* A state of a changed group is shared with the predecessor when a running id has the same
  action list and does the same on every symbol that can occur in the state, read with the new
  slot's ROOT rows. Each TRANS entry of the id must lead to the id of the new target, and every
  other symbol must lead where the new default row of the id's parity does. The compiler takes the
  greatest such relation and then one id per state. A shared state writes nothing.
* The other states are packed into state ids, TRANS addresses and ACTION words that the running
  image leaves free. A state that finds no room on its own row is tried on the other row, with
  its entries against that row. When the placement with shared states fails, the version is
  placed again without them. States with actions move between rows so that neither row fills
  more than seven eighths of the free ACTION words of its parity, and no class swaps are made.
* The pair layout of the running image is kept, and a class stays on its lanes.
* The prefilter table is the union of the running one and the new fragments.
* Writes never change a word that the running image uses, so the new image can be loaded while the
  old one runs. If a slot, state id, entry, ACTION word, map or AUX word is missing, the compile
  fails with an error that names the resource and writes nothing.

The image lists every write of the new version, kept groups and shared states included, so it
also loads into cleared memories. Its fill member lists the kept and new groups, the new slots,
and for each new version the states it shares and the entries it writes.

Words are freed by reference. A map, state or action list that a new version reads stays in use
as long as any group of the running image reaches it, and becomes free for the update after the
one that drops its last reader. Each update must therefore be compiled against the image that is
running, and the next load must wait until ``SWAP`` reads 0, so that no job of the replaced
versions remains. The host library can refuse an image that breaks this order (Interface 5.6).

A compile without ``--base`` joins class maps down to 61 instead of 64, so that three map slots
stay free for the new versions of live updates. A new version needs a map of its own for each
position whose partition no running map refines. A group of stream literals reads one map at
every position, and a changed literal with a byte that the group did not use before needs one
new map. A changed positional rule needs a map for each position whose partition it changes. The
new versions of the 512-rule set that fit took up to three new maps, and with two slots free two
of them would be refused. The table below gives the cost of the reserve for that set, from
compiles of one session. Full replication comes first, so a rule set that does not fit one pair
set with the reserve is grouped again without it, and the fill report names the refusal.

.. table:: Class map reserve and the 512-rule set

   =======  ===========  ==========  ==================
   Maps     Class maps   TRANS       Pair layout
   free     in use       entries
   =======  ===========  ==========  ==================
   0        64           7,559       {0,1,2,3}
   2        62           7,611       {0,1,2,3}
   3        61           7,638       {0,1,2,3}
   4        60           7,699       {0,1} {2,3}
   =======  ===========  ==========  ==================

No TRANS entries or blocks are reserved. With the three maps free, leaving two blocks of 32
addresses empty from block 0, or four from block 40, moved the set off one pair set, and so did
moving states with actions until each row held at most four fifths of its parity's words. Four
empty blocks from block 112 did so even without the map reserve.

The table below counts the one-rule changes of the 512-rule set that load beside its full image,
one change of each kind per group, made by ``tests/cases/rules/live_updates.py``. Before is the
compiler of commit cfc1c3c, without sharing and reserve, with 7,559 entries and 64 maps in use
(``runs/fill-ics512-live-update.md``). The changes that fit write 0 to 131 TRANS entries, and
the others are refused for TRANS room. A changed offset applies to the 16 groups that have an
offset or distance, and no rule can be added to a set of 512 rules, because a new sid needs a
rule index that the running image does not use.

.. table:: One-rule changes of the 512-rule set compiled with ``--base``

   =====================  =======  ==========  ==========
   Change                 Groups   Fit before  Fit now
   =====================  =======  ==========  ==========
   Literal                28       1           14
   Offset or distance     16       0           2
   Added rule             28       0           0
   =====================  =======  ==========  ==========

5.8 Costs and limits
~~~~~~~~~~~~~~~~~~~~

A positional rule costs a few states, each storing entries only for the classes of its own
position. An unanchored literal costs about one state per byte with one or two entries. A window
of a stream chain is the expensive case, because while it is open every state of the group's
literal automaton exists a second time. For one counted window these copies differ from row 1
in few classes. A counted window of 400 bytes after ``AUTH`` costs 23 entries in a group of its
own, against 119 with row 0 alone. An uncounted window is unrolled once per position, and the
copies of different positions differ from each other in every class, so the same chain with a
window of 14 bytes costs 614 entries. A group with two counted windows has up to six such copies
and row 1 serves only one of them. The merge of 5.4 removes the copies that only wait for the
distance of a window, which differ from the copy without it on EXP alone. Windowed chains are
still best kept in a group of their own.

An offset or depth costs states per position unit (5.4). A zone costs one or two states for each
combination of progress that crosses it, whatever its length, and each state that enters a zone
or leaves it early owns an ACTION word for its counter action. Exact positions cost one state
each, which is why the exact construction of a large offset does not fit. The table below gives
the figures of single rules with content ``ABC``, with the exact construction for comparison.

.. table:: Cost of a positional content (``ABC``) in a group of its own

   ==========================================================  ======  =======  ==============
   Options                                                     States  Entries  Exact, entries
   ==========================================================  ======  =======  ==============
   ``offset:15``                                               20      68       68
   ``offset:16``                                               6       2        72
   ``offset:700`` to ``offset:2047``                           6       2        2,808 to 8,196
   ``depth:17``                                                46      156      156
   ``depth:18``                                                9       6        168
   ``depth:700``                                               9       6        8,352
   ``depth:2047``                                              9       6        \-
   ``offset:700; depth:3``                                     6       2        2,703
   ``offset:2000; depth:47``                                   10      6        8,519
   ``depth:700``, then ``DEF`` with ``distance:20``            17      71       \-
   ``offset:2000; depth:47``, then ``DEF`` with ``within:10``  138     995      \-
   ==========================================================  ======  =======  ==============

The exact construction of ``offset:2047`` and ``depth:700`` also takes 21 s and 7 s, against a few
milliseconds with zones. A wide window followed by an uncounted chain window is the expensive
positional case, because every completion of the anchor inside the zone opens its own window.

The figures of the 512-rule set of ``tests/cases/rules`` are recorded in
``runs/fill-ics512-replication.md`` and ``runs/fill-ics512-live-update.md``. The set compiles in
20 to 31 s on a shared machine to 7,638 entries and 61 class maps in one pair set, so every group
is held by all eight lanes and three map slots stay free (5.7). Without the reserve it needs
7,559 entries and 64 maps, and without the narrowing and sharing of 5.4 it needs 8,388 entries
and 84 maps. One group of the set (tcp/44818 direction 0) has a zone, positions 12 to 39.

5.9 Self-check
~~~~~~~~~~~~~~

With ``--check`` the compiler walks sample payloads of three segments each through the image (read
back from its write list, by the job steps of Specification 4.1) and through the DFA as explored,
before minimization and the merges of 5.4, in the class numbers of the exploration. The samples are
random mixtures of the group's literals, positional contents and bytes. After every segment the
image state must be the id of the explored state, and counters and reports must agree. A symbol
that reaches an explored state in which the exploration ruled it out also fails the compile,
because the merges and the default rows rest on that ruling. The figures are added to the fill
member.

5.10 Known issues
~~~~~~~~~~~~~~~~~

* The 512-rule set is fully replicated with 554 TRANS entries and three class maps to spare. A
  live update beside it is refused when the states of the new version that it cannot share find
  no room in the scattered free TRANS addresses, mostly states with actions, whose id is tied to
  a free ACTION word, and states with ten or more entries (``runs/fill-ics512-live-update.md``).
  Such a change needs a full reload.
* A new rule needs a rule index that the running image does not use, so no rule can be added
  live to a set of 512 rules.
* A changed rule can move other rules between the two groups of its class and direction, and
  then both groups get new versions.
* Class swaps depend on the whole rule set and are made only without ``--base``, so the new
  versions of an update may use even and odd TRANS addresses unevenly.
* A state counts as present at a position when it can be there in any segment, so the classes of
  a stream literal stay in the maps of every position.
* The state merge is greedy, so it need not reach the fewest states. It starts trials only between
  states in which the same symbols apart from EXP0 and EXP1 can occur.
* Row 1 serves one family of states per group. The unrolled window of an uncounted chain and the
  second counted window of a group still store nearly full rows.
* A group has 27 byte classes. Text literals of one class and direction that shares it with
  positional rules must use at most 26 distinct byte values.
* Bit tests (``&``) of k different masks on one byte need up to 2^k classes at that position.
* The bytes of a wide window take unanchored classes, so they count against the 27 byte classes
  like those of stream literals.
* A group whose open end starts beyond byte 64 takes a counter for its zones, so it holds at most
  one rule with a counted step. A class and direction with more such rules than two groups can
  hold is refused with an error that names one of them.
* An exact window of up to 15 start positions followed by an uncounted chain window is unrolled
  with the chain's threads at every position (3,431 entries for ``ABC`` at ``offset:17; depth:16``
  then ``DEF`` within 10).
* A counted step after a positional set is refused when another item of the set can complete so
  long after the anchor that less than 16 bytes of the gap remain, because a counter is never
  loaded with less. Every such set with an item without depth is refused.
* A windowed stream chain copies its group's literal automaton (5.8).
* Relative items after a content at a fixed position are matched in the same segment only.
* Relative items after a positional set match only after the whole set has matched.
* Counted content windows and counted byte_tests keep only the latest anchor (5.2).
* A content without modifiers after other items is read as ``distance:0``, whereas Snort searches
  the whole packet.
* Chain contents may match in a later segment than their anchor, whereas Snort evaluates each
  packet alone.
* XOR addressing packs at most one row per 16-address half of a TRANS block when the row differs
  from its default row in all of 9 to 16 classes, so such rows leave most ids of their block
  unused.
* Rules with both ports ``any`` apply in class 0 to TCP and UDP alike.
* A frame whose dport is a class port selects that class, so rules that name its sport through
  another class do not see it.
* Prefilter fragments of replaced versions stay in the table after an update.
* Images written before ROOT had two rows per slot carry the same ``format`` string and are misread
  by the host library, the model and ``--base``. They must be compiled again.
* An update needs a free slot per changed group. The 512-rule set uses 28 of 64 slots.
