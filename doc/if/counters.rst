Counters are 32 bits wide, saturate at their maximum and are cleared by the core reset. The
block at 0x0200 holds 16 counters per port (port p at 0x0200 + 0x40 p) and global counters from
0x0300. The table below gives their offsets within a port's block.

.. table:: Port counters

   ======  ====================  ===================================================
   Offset  Name                  Counts
   ======  ====================  ===================================================
   0x00    rx_frames             Frames received, errors included
   0x04    rx_errors             Frames with rx_err set
   0x08    uninspected           Frames that no group inspects
   0x0C    alerts                Alert records produced, including those lost to a full
                                 record FIFO
   0x10    drops                 Frames dropped by a verdict
   0x14    blocked               Frames dropped as part of a blocked direction
   0x18    late                  Frames whose verdict was replaced by the policy
   0x1C    abandoned             Frames abandoned for room in the store
   0x20    cut                   Frames cut by a port reset
   0x24    tx_frames             Frames released (inline image)
   ======  ====================  ===================================================

The global counters are alert records lost (0x0300), migrations (0x0304), dispatcher stalls on
a full victim buffer (0x0308), TBL_DATA and PF_DATA writes (0x030C), swaps (0x0310) and evictions
(0x0314).
