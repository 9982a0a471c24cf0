The testbench, the reference model and the traffic generator share plain text files. Every file
starts with a line ``# dyer-ips <kind> 1`` and may hold further comment lines starting with
``#``. Numbers are decimal unless they are written in hexadecimal without a prefix as stated.

7.1 Traffic file
~~~~~~~~~~~~~~~~

A traffic file (``traffic.txt``, kind ``traffic``) lists events in time order, one per line.

.. table:: Traffic file lines

   ===========================================  ============================================
   Line                                         Meaning
   ===========================================  ============================================
   ``F <t_ns> <port> <hex> [bad_fcs]``          Frame whose first preamble byte starts at
                                                t_ns on the port. hex is the frame from the
                                                destination address to the last payload
                                                byte. The FCS is appended by the driver, and
                                                ``bad_fcs`` makes it wrong
   ``R <t_ns> <port> <hex>``                    Raw bytes after the preamble and SFD, sent
                                                as they are (runts, cut frames)
   ``T <t_ns> <image>``                         Load the table image (a path relative to the
                                                case folder) and swap at the end of the load
   ``W <t_ns> <address> <value>``               Register write, both in hexadecimal
   ``S <t_ns> <port> <duration_ns>``            Stop the receive clock of the port
   ``X <t_ns> <domain> <duration_ns>``          Hold the reset of a clock domain (``rx0``
                                                to ``rx3``, ``tx``, ``hram``, ``core``,
                                                ``host``, ``ref``), unlock ``pll_a`` or
                                                ``pll_b``, or stop the reference
                                                oscillator (``osc``)
   ===========================================  ============================================

The frame number of a port counts ``F`` and ``R`` lines of that port from 0. Frames of one port
never overlap in time, and the generator keeps the interframe gap of at least 12 bytes at the
sender's clock.

7.2 Result file
~~~~~~~~~~~~~~~

The reference model and the testbench each write a result file (``result.txt``, kind
``result``). Both are sorted by the keys given, so that equal results give equal files.

.. table:: Result file lines

   ================================================  =========================================
   Line                                              Meaning
   ================================================  =========================================
   ``A <port> <frame> <rule>``                       Alert, sorted by port, frame and rule
   ``V <port> <frame> <verdict>``                    pass, drop, blocked, uninspected or cut
   ``E <port> <frame> <hex>``                        Frame released on the egress port, in
                                                     release order per port
   ``C <name> <value>``                              Counter, sorted by name
   ================================================  =========================================

Outcomes that depend on timing are compared as follows. The testbench records every frame event
record (section 6). The model is then run again with those events as hints: an abandoned frame
has no alerts and its connection direction restarts from ``start``, and a frame with the late
policy applied is released or dropped as the policy says. Alerts, verdicts and released frames of
all other frames must be equal.
