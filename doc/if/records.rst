The variant region sends records to the host on the ``up`` stream, and the shell forwards each
record as one host message (section 4). A record is a sequence of 32-bit words whose first word
holds the record type in bits 31:24 and the word count in bits 23:16.

.. table:: Alert record (type 0x41, three words)

   ======  ========  =================================================================
   Word    Bits      Field
   ======  ========  =================================================================
   0       31:24     0x41
   0       23:16     3
   0       15:14     Port
   0       13        Verdict was drop (inline image)
   0       12        Late: the verdict came after the deadline
   0       8:0       Rule index
   1       31:16     Frame number of the port, counted from 0 after the core reset
   1       15:0      Payload position of the byte that completed the match
   2       31:0      Receive timestamp of the frame's first word, in core cycles
   ======  ========  =================================================================

The drop and late bits are those known when the record is sent, so the late bit can only be set
when the deadline has passed before the alert was found. Apart from resets, an alert record is
lost only when the record FIFO is full, and the loss is counted. A core reset loses the records
not yet sent. A host reset loses only a record whose last bytes were leaving the bridge, and a
record whose message it cut is sent again whole (Specification, section 2.3).

.. table:: Frame event record (type 0x46, two words)

   ======  ========  =================================================================
   Word    Bits      Field
   ======  ========  =================================================================
   0       31:24     0x46
   0       23:16     2
   0       15:14     Port
   0       3:0       Event: 1 abandoned, 2 late policy applied, 3 blocked drop,
                     4 cut by a port reset
   1       31:16     Frame number of the port
   1       15:0      Zero
   ======  ========  =================================================================

Frame event records are sent only when enabled in ``CONTROL`` and are meant for test and
diagnosis.
