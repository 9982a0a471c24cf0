Interface
=========

This datasheet gives everything that is seen at the pins, the registers, the host link and the
files that the rule compiler, the reference model and the testbench exchange. The matching
semantics that these formats carry are in the Specification.

.. contents::
   :depth: 2

1. Top-level pins
-----------------

.. include:: if/pins.rst

2. Variant region ports
-----------------------

The variant region (module ``variant_core``) runs on the core clock alone. The shell drives every
signal below from the core clock domain, after the clock-domain crossing. Vectors that carry one
field per port are packed with port 0 in the least significant field.

.. table:: Ports of ``variant_core``

   ==================  =====  ===========  ==========================================================
   Port                Dir    Width        Function
   ==================  =====  ===========  ==========================================================
   ``clk``             in     1            Core clock, 90 MHz
   ``rst``             in     1            Core reset, synchronous, active high
   ``rx_data``         in     4 x 16       Receive word per port, first byte in bits 7:0
   ``rx_valid``        in     4            Word valid
   ``rx_sof``          in     4            First word of a frame
   ``rx_eof``          in     4            Last word of a frame
   ``rx_odd``          in     4            With ``rx_eof``: only bits 7:0 carry a byte
   ``rx_err``          in     4            With ``rx_eof``: bad FCS, runt, oversize or cut by a reset
   ``rx_ready``        out    4            Core accepts the word
   ``rx_down``         in     4            Receive side of the port in reset or its clock stopped
   ``tx_data``         out    4 x 16       Transmit word per port, first byte in bits 7:0
   ``tx_valid``        out    4            Word valid
   ``tx_sof``          out    4            First word of a frame
   ``tx_eof``          out    4            Last word of a frame
   ``tx_odd``          out    4            With ``tx_eof``: only bits 7:0 carry a byte
   ``tx_ready``        in     4            Shell accepts the word
   ``tx_backlog``      out    4            Release backlog of the port above its threshold
   ``tx_down``         in     4            Transmit side in reset: frames for the port are flushed
   ``reg_addr``        in     16           Register byte address, 32-bit aligned
   ``reg_wdata``       in     32           Write data
   ``reg_write``       in     1            Write strobe, one cycle
   ``reg_read``        in     1            Read strobe, one cycle
   ``reg_rdata``       out    32           Read data, valid with ``reg_ack``
   ``reg_ack``         out    1            Access done, within 16 cycles of the strobe
   ``up_data``         out    32           Record stream to the host
   ``up_valid``        out    1            Word valid
   ``up_last``         out    1            Last word of a record
   ``up_ready``        in     1            Shell accepts the word
   ``seg_fault``       out    2            Segment A, B: inline path not operating, relays to bypass
   ``cap_data``        out    64           Capture writer to capture DMA (sensor image)
   ``cap_valid``       out    1            Capture word valid
   ``cap_last``        out    1            Last word of a captured frame
   ``cap_ready``       in     1            Capture DMA accepts the word
   ==================  =====  ===========  ==========================================================

The receive stream carries the frame from the destination address to the last byte before the
FCS. The shell checks and strips the FCS and appends it again on transmit. A frame with
``rx_err`` set on its last word is never forwarded and never updates a flow entry. While
``rx_down`` is asserted for a port, the shell accepts no word for it and the core treats any frame
of that port in progress as cut.

3. Register bus and register map
--------------------------------

The host reaches the registers through the host FIFO bridge (section 4). The shell turns each
register command into one strobe on the core-domain register bus of section 2 and returns
``reg_rdata`` on a read. Every register is 32 bits wide, and bits beyond a register's fields
read as zero. Writes to read-only registers are ignored. Write-only registers and unused
addresses read zero.

.. include:: if/registers.rst

4. Host protocol
----------------

.. include:: if/host.rst

5. Table image
--------------

.. include:: if/table_image.rst

6. Records to the host
----------------------

.. include:: if/records.rst

7. Traffic and result files
---------------------------

.. include:: if/files.rst

8. Requests that meet
---------------------

.. include:: if/conflicts.rst

9. HyperRAM interface
---------------------

.. include:: if/hram.rst
