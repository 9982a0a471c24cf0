# First full-device run, stand-in dispatcher

Inline image, commit 490365a plus the variant region then in the work tree, with a stand-in for
the dispatcher and flow table that passes each descriptor straight to one lane (not committed;
the real units were not written yet). `synth_ecp5 -nowidelut` (264 s), then
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/dyer.lpf --placer static
--seed 1 --timing-allow-fail`. Placement took 221 s and routing about 12 minutes. No placement
picture was written by this run (the picture script came after it).

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 53,121 | 83,640 (63.5%) |
| TRELLIS_FF | 24,006 | 83,640 (28.7%) |
| DP16KD | 187 | 208 (89.9%) |
| TRELLIS_RAMW | 606 | 10,455 |

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| core | 90 | 50.5 |
| tx | 125 | 104.9 |
| rx0, rx1, rx2, rx3 | 125 | 81.7, 79.8, 111.1, 111.8 |
| host | 60 | 110.4 |
| ref | 25 | 162.0 |

No hold violation was reported.

Causes, read from the worst path of each clock:

- core: the abandonment pick in the release logic runs from the frame store's room through the
  choice of the oldest released frame to the deadline stamp memory's address, 19.8 ns and about
  twenty LUT and carry levels. It is not the transition loop.
- rx: the reset-handshake state decodes into the receive FIFO's write enable through about twelve
  LUT levels, and the FIFO's block RAM was placed on the far side of the device (4 ns of route).
- tx: Yosys merged identical synchronizer flip-flops of different ports, so one flip-flop on the
  right edge drives the transmit MAC on the left edge (5.8 ns of route).

Fixes that followed: the release pick is pipelined, the receive write side is registered before
its block RAM with the handshake decode cut to two levels, and per-port synchronizers are kept
apart. The results are in the next run's record.
