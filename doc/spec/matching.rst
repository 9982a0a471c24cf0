Each direction of a connection is one byte stream. A frame of it is a segment, and its L4 payload
is walked by every group that the connection class and direction select (at most two). There is
no TCP reassembly, so segments are walked in arrival order. A group is one anchored DFA over byte
classes, and it keeps its state from segment to segment in the flow entry.

4.1 Symbol stream
~~~~~~~~~~~~~~~~~

A job walks one group over one segment. Its input is a stream of classes (symbols). Classes 0 to
4 are events and classes 5 to 31 are byte classes.

.. table:: Event classes

   =====  ===========  ================================================================
   Class  Name         Presented
   =====  ===========  ================================================================
   0      SEG          Once, before the first payload byte of every segment
   1      EXP0         After the byte on which counter 0 reaches zero
   2      EXP1         After the byte on which counter 1 reaches zero
   3      BT_TRUE      After the last operand byte of a byte_test that holds
   4      BT_FALSE     After the last operand byte of a byte_test that fails, or after
                       the last payload byte when the operand runs past the end
   =====  ===========  ================================================================

The class of the payload byte at position i (counted from 0 at each segment's payload start) is
``CMAP[{MAPSEL[{slot, i}], byte}]`` for i below 32 and ``CMAP[{tail_map, byte}]`` above. The
compiler keeps classes 0 to 4 out of every class map.

A job runs the following steps, where every transition ``s = delta(s, x)`` is that of section 5.2
of the Interface and is followed at once by the action list of the new state (section 4.2).

1. The state is the saved state of the group's flow slot. A direction seen for the first time
   starts in ``start`` with both counters clear. A saved state of another version of the group
   is replaced by ``resume`` with both counters clear.
2. SEG is presented.
3. For each payload byte i in order: its class is presented, then every active counter is
   decremented, then the actions of the new state are applied, then EXP0 and EXP1 are presented
   for each counter that reached zero on this byte and was not loaded again, then BT_TRUE or
   BT_FALSE if the pending byte_test has its last operand byte at i.
4. After the last byte, BT_FALSE is presented if a byte_test is still pending.
5. The state and both counters are saved with the group's slot number.

A walk of a segment with no payload presents SEG and nothing else. Counters carry across
segments, so a gap can span a segment boundary. A pending byte_test never does.

4.2 Actions
~~~~~~~~~~~

The actions of section 5.4 of the Interface do the following.

.. table:: Action semantics

   ===========  ====================================================================
   Action       Effect
   ===========  ====================================================================
   Report       Rule matched in this segment. Alerts and the verdict follow (4.3)
   Counter      Load counter k with N. The counter is active while non-zero, so
                EXPk follows the N-th byte after the byte that loaded it. N = 0
                clears it without an EXP. The compiler uses counters only for N of
                16 or more
   byte_test    Replace any pending byte_test. Relative: the operand starts at
                i + 1 + offset, where i is the position of the last payload byte
                presented before the action (i = -1 before the first byte). Absolute: it starts at the offset. An
                operand that starts more than 15 bytes before i + 1 fails at once
                with BT_FALSE presented, as does a negative start
   ===========  ====================================================================

4.3 Alerts and verdicts
~~~~~~~~~~~~~~~~~~~~~~~

A job sends one alert record (Interface, section 6) for each of the first eight distinct rules
that it reports. Further reports in the same job send nothing and are counted as alerts not sent,
but a drop rule among them still sets the verdict. A frame's verdict in the inline image is drop
when any of its jobs reported a rule whose action is drop, and pass otherwise. A frame received
with an error produces no alert and changes no flow entry.

A drop verdict also marks its connection direction as blocked in the flow entry. Every later frame
of a blocked direction, a retransmission included, is dropped without a walk and counted, until
the entry is freed by a TCP FIN or RST seen in either direction or by ageing. An eviction keeps
the mark in the set's spill word (section 6.4). A blocked frame produces no alert.

4.4 Skipping
~~~~~~~~~~~~

A lane walks only the bytes that can change a group's result and skips the others. Skipping
applies to a group whose descriptor has ``noskip`` clear. Before payload byte i, the lane may
skip when all of the following hold:

* the state is ``idle``, both counters are clear and no byte_test is pending or failed,
* i is at or beyond ``depth``,
* i is not marked by the frame's hit records.

It then skips to the next marked position, or to the end of the payload, when that lies at least
32 bytes ahead. A shorter stretch is walked up to that position whatever the state, because a
skip costs the lane about as many cycles as it saves (section 10.10).

A hit record of the group (or of group 63) at position p marks positions p - (L - 1) to p, where
L is the descriptor's ``longest``. An overflow mark at position p marks every position from
p - (L - 1) to the end, and the last L - 1 positions of the payload are always marked. The
payload ends at the stored bytes, as for the walk itself. A skipped byte presents no symbol and
changes neither the state nor the counters. The reference model skips by the same rule, so the
walked bytes of every job are equal in both.

The records of a frame are taken from its prefilter hits in stream order (section 3.6). A port
keeps at most 16 records a frame: the first 15 hits, then an overflow mark at the position of the
16th hit if there is one. The overflow mark therefore stands for every hit that was not kept.

Skipping never changes a result, for the reasons below.

* Beyond ``depth`` no anchored item can match, and the compiler maps the bytes at those positions
  with the tail map's classes, so the walk from ``idle`` depends only on the bytes since it was
  last in ``idle``.
* Beyond ``depth``, and with no literal completed, the state is a partial match of at most
  L - 1 bytes. Every literal that a rule of a skippable group starts with is at least 4 bytes
  long and holds a prefilter fragment, whose window the prefilter reports at the fragment's last
  byte. The walk resumes from ``idle`` L - 1 bytes before that byte, which covers the literal's
  start, so it reaches the same state as the walk of every byte by the fragment's end. It then
  goes on while the state is not ``idle``, so the literal and any chain behind it are walked.
* A literal split across two segments starts in the last L - 1 bytes of the first segment, which
  are always walked. The walk then ends outside ``idle``, and the next segment is walked from its
  start until the group is ``idle`` again.
* Counters and byte_tests block skipping while they are active. A relative byte_test that the
  compiler accepts ends at or after the end of the content before it, so its operand lies in
  walked bytes.
* The compiler never gives the idle state an action list.

The reference model checks the property on every job when it is run with ``--check-skip``: it
walks every byte as well and reports every job whose state, counters or reports differ.
