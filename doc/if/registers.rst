Addresses 0x0000 to 0x00FF belong to the shell and are answered by it (Specification, section
2, shell registers). Addresses from 0x0100
belong to the variant region. The table below gives the variant registers. Descriptor and class
writes go to the shadow bank, which a swap makes active.

.. table:: Variant registers

   =======  ===============  ====  =========================================================
   Address  Name             Mode  Content
   =======  ===============  ====  =========================================================
   0x0100   CONTROL          RW    0: segment A inline, 1: segment B inline, 2: segment A
                                   fail-closed, 3: segment B fail-closed, 4: frame event
                                   records, 5: migration enabled. Reset value 0x23
   0x0104   STATUS           RO    0: swap pending, 7:4 epoch, 8: image is inline
   0x0108   DEADLINE         RW    31:0 late-verdict deadline in core cycles, reset 2,160
   0x0110   TBL_SEL          RW    2:0 memory id, 15:8 lane mask
   0x0114   TBL_ADDR         RW    13:0 word address, incremented by every TBL_DATA write
   0x0118   TBL_DATA         WO    19:0 data, written to the selected memory
   0x0120   PF_ADDR          RW    11:0 prefilter word address, incremented by PF_DATA
   0x0124   PF_DATA          WO    17:0 prefilter word, written in all four ports
   0x0130   DESC_SEL         RW    5:0 group number
   0x0134   DESC_0           WO    12:0 idle, 18:13 slot, 24:19 tail_map, 30:25 longest
   0x0138   DESC_1           WO    12:0 start, 25:13 resume
   0x013C   DESC_2           WO    10:0 depth, 11 noskip, 19:12 lanes, 31 valid. Writing
                                   DESC_2 commits the descriptor to the shadow bank
   0x0140   PORTCLS          WO    31 valid, 30 UDP, 29:25 entry (0 to 31), 19:16 class,
                                   15:0 port
   0x0144   GROUPSEL         WO    Groups of one class and direction, layout below
   0x0160   SWAP             RW    Write 1: swap at the next dispatch. Reads 1 until the
                                   last job of the old epoch has ended, and a write
                                   meanwhile is ignored
   0x0180   MIG_HIGH         RW    31:0 lane backlog high threshold in lane cycles
   0x0184   MIG_HOLD         RW    31:0 hold time in core cycles
   0x0188   MIG_COOL         RW    31:0 bucket cool-down in core cycles
   0x018C   MIG_WINDOW       RW    31:0 bucket and lane load window in core cycles
   0x0190   FLOW_AGE         RW    4:0 ageing unit u (2^u core cycles, 10 to 31), 14:8 limit
                                   n in units (1 to 64). Writes outside the ranges take the
                                   nearest limit. Reset 0x4019 (u = 25, n = 64), which frees
                                   entries idle for 23.5 to 23.9 s at 90 MHz
   0x0200   COUNTERS         RO    Counter block (section 3.1)
   =======  ===============  ====  =========================================================

GROUPSEL holds g0 in bits 5:0, g0 valid in bit 6, g1 in bits 12:7, g1 valid in bit 13, the
direction in bit 14 and the class in bits 18:15.

Writes to TBL_DATA and PF_DATA are throttled to one per 90 core cycles (one million per second),
and their ``reg_ack`` waits for the throttle, which is the host's flow control. Every other access
is acknowledged within 16 cycles.

3.1 Counters
~~~~~~~~~~~~

.. include:: counters.rst
