The rule compiler writes one table image per rule set (``*.tbl.json``). The host library turns it
into register writes (section 3), and the reference model reads the same file, so the two can
never disagree on table contents. The image is a JSON object with the members below.

.. table:: Members of a table image

   ===============  ==============================================================================
   Member           Content
   ===============  ==============================================================================
   ``format``       The string ``dyer-ips-table/1``
   ``rules``        List of rules by rule index: ``index``, ``sid``, ``msg``, ``action``
                    (``alert`` or ``drop``), ``group``
   ``ports``        Connection-class entries: ``proto`` (6 or 17), ``port``, ``class`` (1 to 15)
   ``classes``      Per connection class and direction (0 toward the class port, 1 from it): the
                    group numbers of its at most two groups
   ``groups``       Group descriptors by group number, with the fields of table 5.3
   ``writes``       List of table writes ``[memory, lane_mask, address, data]``, in load order
   ``prefilter``    List of prefilter writes ``[address, data]``, loaded into all four ports
   ``fill``         Fill report, informative only
   ===============  ==============================================================================

Class 0 is the default connection class of every TCP or UDP frame whose ports match no entry.
Frames that are not IPv4 or IPv6 with TCP or UDP are not inspected.

5.1 Memories
~~~~~~~~~~~~

Each lane holds its own transition table, and each lane pair shares the other memories through
the two ports of their block RAMs. The compiler places every group in all eight lanes when the
rule set fits (``lane_mask`` 0xff), and otherwise gives each group the lanes listed in its
descriptor. The table below gives the memories that ``writes`` addresses.

.. table:: Table memories

   ========  =======  ===========  ======  ====================================================
   Memory    Id       Words        Bits    Address and content
   ========  =======  ===========  ======  ====================================================
   TRANS     0        8,192        20      Per lane. Sparse transition entries (5.2)
   ROOT      1        4,096        13      Per pair. {slot[5:0], row, class[4:0]}: next state on
                                           a class that the current state has no entry for,
                                           from default row 0 or 1
   CMAP      2        16,384       5       Per pair. {map[5:0], byte[7:0]}: byte class
   MAPSEL    3        2,048        6       Per pair. {slot[5:0], position[4:0]}: class map for
                                           payload positions 0 to 31
   ACTION    4        1,024        13      Per pair. {tag[2:0], list[9:0]} at state id bits 9:0
                                           (5.4)
   AUX       5        1,024        18      Per pair. Action lists (5.4)
   ========  =======  ===========  ======  ====================================================

For memories held per pair, bit 2k of ``lane_mask`` selects the copy of pair k, and bit 2k+1 is
ignored.

5.2 Transition entries
~~~~~~~~~~~~~~~~~~~~~~

A state id is 13 bits, {block[7:0], offset[4:0]}. The entry that state s holds for class x is
stored at TRANS address {s[12:5], s[4:0] XOR x}. Every state of one block has its own offset, so
an entry belongs to exactly one state and the stored class identifies it.

.. table:: TRANS entry

   =======  ==========  ==========================================================
   Bits     Field       Meaning
   =======  ==========  ==========================================================
   12:0     next        Next state
   17:13    check       The class x for which the entry was written
   18       valid       Entry in use
   19       \-          Zero
   =======  ==========  ==========================================================

The transition function of a group whose descriptor names slot g is::

   e       = TRANS[{s[12:5], s[4:0] ^ x}]
   delta   = (e.valid && e.check == x) ? e.next : ROOT[{g, s[0], x}]

Every state of a group therefore stores only the classes on which it differs from one of the
group's two default rows, and bit 0 of its id selects which. Row 0 is the row of the idle state.
Row 1 serves a second family of states, typically the copy of the literal automaton that runs
while a window is open, whose states would otherwise differ from row 0 on nearly every class.
A lane reads both rows of a class at once, so the row choice costs no cycle.

5.3 Group descriptors
~~~~~~~~~~~~~~~~~~~~~

A group number (0 to 63) names a logical group. Each version of a group occupies its own slot
(0 to 63) with its own ROOT row, MAPSEL row, class maps, states and prefilter entries. The
descriptors are double buffered in the dispatcher, and a swap makes the shadow bank active
(Specification, section 5).

.. table:: Group descriptor

   ============  ======  =================================================================
   Field         Bits    Meaning
   ============  ======  =================================================================
   ``slot``      6       Storage slot of this version
   ``idle``      13      Unanchored search state with no partial match
   ``start``     13      State before the first segment of a direction
   ``resume``    13      State of a direction whose saved state belongs to another version
   ``tail_map``  6       Class map for payload positions 32 and above
   ``longest``   6       Longest literal L of the group, in bytes
   ``depth``     11      Anchored depth: positions below it are always walked
   ``noskip``    1       Walk every byte (a literal shorter than the fragment length)
   ``lanes``     8       Lanes that hold the group
   ``valid``     1       Descriptor in use
   ============  ======  =================================================================

5.4 Action lists
~~~~~~~~~~~~~~~~

A state s has actions when ``ACTION[s[9:0]]`` holds tag ``s[12:10]`` and a non-zero list, which
is the AUX address of its first word. The compiler gives no two states with actions the same id
bits 9:0, so up to 1,024 states anywhere in the table can carry actions.

An action list is a run of AUX words. Bits 16:15 give the type of an action, and bit 17 set on
the first word of an action marks the last action of the list. The actions of a list are applied
in order.

.. table:: AUX action words

   ======  ============================================================================
   Type    Bits 14:0 of the first word
   ======  ============================================================================
   00      Report: bits 8:0 rule index
   01      Counter: bit 14 counter (0, 1), bits 13:0 value N, N = 0 clears the counter
   10      byte_test: bits 2:0 operator, 4:3 operand bytes (0: 1, 1: 2, 3: 4), 5 little
           endian, 6 relative, 7 negate. Three more words follow with bits 15:0 holding
           the offset (two's complement), the value's low half and its high half
   11      Reserved
   ======  ============================================================================

The byte_test operators are 0 less than, 1 greater than, 2 equal, 3 bitwise AND non-zero and
4 bitwise XOR non-zero. Negate inverts the result.

5.5 Prefilter table
~~~~~~~~~~~~~~~~~~~

Each port holds a 4,096-word prefilter table. The compiler picks one 4-byte fragment of every
literal of a skippable group and writes the group number at the hash index of that fragment. A
word holds two entries, and group 63 is written where more than two groups meet on one index. It
stands for every group of the frame.

.. table:: Prefilter word

   =======  ==========================================
   Bits     Field
   =======  ==========================================
   5:0      Group of entry 0
   6        Entry 0 valid
   12:7     Group of entry 1
   13       Entry 1 valid
   17:14    Zero
   =======  ==========================================

The index of fragment bytes b0 b1 b2 b3 (b0 first in the payload) is::

   h = (b0 << 4) ^ (b1 << 2) ^ b2 ^ (rotate_left8(b3, 4) << 3)
   index = h[11:0]

A hit is reported with the payload position of b3.

5.6 Versions beside a running image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An image compiled with ``--base`` (Specification 5.7) holds the new versions of changed groups
beside the running ones. A new version has its own slot, ROOT rows and MAPSEL row, and it may read
class maps, states (with their TRANS entries and ACTION words) and action lists that a running
version wrote. These words are never written with other data while any version reads them. The
format has no reference count: a word is in use while a valid descriptor of the image reaches it,
through MAPSEL and ``tail_map`` for class maps, and from ``idle``, ``start`` and ``resume`` through
TRANS entries, the slot's ROOT rows and ACTION words for states and action lists. A word that only
a replaced version reaches is free for the image after next, which is compiled against this one.

The host library checks this order. ``python3 -m dyer.host load NEW.tbl.json --running
OLD.tbl.json`` (and ``register_writes`` with ``running``) refuses an image with a write that would
change a word that OLD reaches, and names the first one. The host must not start the next load
before ``SWAP`` reads 0, because until then jobs of the previous epoch may still read the words of
the replaced versions.

The fill member of such an image gives, per group, ``kept`` and ``shared_states`` (states that the
new version reads from its predecessor) and ``new_entries`` (TRANS entries that it writes), and in
``map_sharing`` the running maps that changed groups read (``loaded_maps``).
