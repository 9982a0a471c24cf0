The host link is an 8-bit synchronous FIFO bridge clocked by the bridge's 60 MHz CLKOUT. Every
message starts with a type byte, and multi-byte fields are sent most significant byte first.

.. table:: Messages from the host

   =====  ===================================  ==============================================
   Type   Bytes after the type                 Action
   =====  ===================================  ==============================================
   0x57   address (2), data (4)                Register write
   0x52   address (2)                          Register read, answered by a 0x72 message
   0x42   address (2), count n (2), n x data   n writes of data (4 each) to one address, used
                                               for TBL_DATA and PF_DATA
   =====  ===================================  ==============================================

.. table:: Messages to the host

   =====  ===================================  ==============================================
   Type   Bytes after the type                 Content
   =====  ===================================  ==============================================
   0x72   address (2), data (4)                Read data, in the order of the reads
   0x55   n x 4                                One record of section 6, n from its first word
   0x43   header (8), 8 x ceil(L / 8)          One captured frame of the sensor image, L
                                               bytes, from header bits 58:48
   =====  ===================================  ==============================================

The header of a 0x43 message is the capture header word of the Specification (section 7.8),
sent most significant byte first. The frame bytes follow in their order on the wire, FCS
excluded, padded with undefined bytes to a multiple of eight. Frames are sent in the order in
which the capture writer handed them over, which is arrival order within each port.

A message cut by a reset of the hram or core domain keeps its announced length. A 0x43 message
whose header the device has read when the hram domain enters reset carries zero bytes in place
of the frame bytes from the cut on (Specification, section 7.18). A 0x55 message cut by a reset
of the core domain is completed as Specification, section 2.2, gives, with its first word as
read, so its word count holds. A host that checks these messages finds their bytes after the cut
wrong.

A message to the host is never interleaved with another. An unknown type byte from the host is
dropped and counted in the shell's ``HOST_ERRORS`` register, and the bridge resynchronizes on the
next byte.
