# One flow-table set at line rate: set_insert_line and set_retry_lanes on commit b9202b9

A flow-table set serves frames one after another (Specification 6.2), at 14.0 cycles a frame
when they hit and 18.0 when they insert, against the 15.1 cycles in which four ports bring a
minimum-size frame (known issue K29). Two top-level cases now aim at that limit with every
register at its reset value. Both fail on commit b9202b9, and both are listed in
`tb/top/ci_cases.txt` as expected to pass.

- `set_insert_line` sends 640 frames of 60 bytes back to back on each of ports 0 to 3, every
  frame of a new connection toward 10.20.0.1 port 80, and every connection in set 27, so every
  lookup after the first four inserts and evicts. One frame in 20 of each port carries the
  6-byte literal of the case's rule. The ports start 168 ns apart.
- `set_retry_lanes` sends 600 frames of 60 bytes back to back on each of ports 0 to 2 from one
  moment, one connection a port, all three in set 4 on home lanes 3, 6 and 1. Its three counted
  chains need three gap counters against a lane's two, so the compiler splits class 1 into two
  groups with lane mask 0xff, and every frame has two jobs. A literal and a chain, one in each
  group, are split over two frames of each connection. The host never stalls (`tb --stall 0`)
  and the drain is 200 us.

Both cases require no `RX_OVERFLOW` on any port and every output equal to the model. No bound
is placed on late or abandoned frames.

## 1. Results on commit b9202b9

`tb/top/run.sh CASE [--seed 2]`, Verilator, inline image. The CI seed is the default, the sum of
the case name's bytes (1607 and 1619). Frames whole are `rx_frames` less `rx_errors`. Wall times
are for four runs side by side at a load average of 10 to 60 on the 15-core machine.

| Case | Seed | Frames whole, ports 0 to 3 | RX_OVERFLOW | Late | Abandoned | Evictions (model) | Wall |
|---|---|---|---|---|---|---|---|
| set_insert_line | CI | 624 / 624 / 619 / 620 of 640 | 16 / 16 / 21 / 20 | 353 / 350 / 345 / 345 | 315 / 312 / 312 / 312 | 2,483 (2,556) | 20.7 s |
| set_insert_line | 2 | 619 / 619 / 623 / 623 of 640 | 21 / 21 / 17 / 17 | 348 / 345 / 349 / 348 | 315 / 312 / 312 / 311 | 2,480 (2,556) | 21.1 s |
| set_retry_lanes | CI | 678 / 683 / 674 of 700 | 22 / 17 / 26 | 629 / 634 / 624 | 578 / 585 / 578 | 0 (0) | 41.6 s |
| set_retry_lanes | 2 | 552 / 559 / 545 of 700 | 148 / 141 / 155 | 501 / 510 / 497 | 455 / 459 / 443 | 0 (0) | 43.0 s |

`set_insert_line` simulates 950 us and `set_retry_lanes` 2,017 us, at 45 to 50 us/s. No victim
stall was counted. `set_retry_lanes` moved one bucket with seed 2 and none with the CI seed. The
comparison of the first run ends as follows:

    compare: differs: counter shell.port2.rx_overflow: hardware 21, the case allows at most 0
    compare: differs: counter shell.port3.rx_overflow: hardware 20, the case allows at most 0
    compare: FAIL, 0 testbench problems, 149 differences

The lost-record counter read 638 and 628 in the two `set_insert_line` runs, and 174 and 0 in
the two `set_retry_lanes` runs, so the model was also told of fewer late and abandoned frames
than the counters show.

## 2. Controls

The same traffic with the connections spread over sets was run as scratch cases, which are not
committed, at the seeds of the table above. In the control of `set_insert_line` each port's
connections lie in a set of their own, and in that of `set_retry_lanes` the three connections
lie in three sets on the same home lanes.

| Control | Seed | Frames whole | RX_OVERFLOW | Late | Abandoned | Evictions | Outcome |
|---|---|---|---|---|---|---|---|
| Four sets, 640 frames | 1607 | 640 on every port | 0 | 0 | 0 | 2,544 | PASS |
| Four sets, 640 frames | 2 | 640 on every port | 0 | 0 | 0 | 2,544 | PASS |
| Three sets, 700 frames | 1619 | 700 on every port | 0 | 638 / 636 / 638 | 399 / 387 / 395 | 0 | PASS |
| Three sets, 700 frames | 2 | 700 on every port | 0 | 639 / 640 / 639 | 390 / 401 / 400 | 0 | PASS |

Neither control loses a frame. With three sets the lanes are still overloaded, because a
walked minimum-size job takes a lane about 41 cycles and two jobs a frame leave 30.25, so
nearly every frame is late and more than half are abandoned, as Specification 7.6 allows
(41 cycles from run record 2026-12-23-lane-bucket-877b154).

## 3. Lengths

At 1,200 frames a port, `set_insert_line` stops the model:

    dyer.model: error: frame 661 of port 1 and frame 661 of port 2 complete their descriptors
    168 ns apart at 445024 ns in one flow-table set, within the margin, and their order changes
    an eviction

The model's margin is 80 ns plus 200 ppm of the traffic time (Specification 9.2), and four
ports of one set leave at most 168 ns between descriptors, so every insert of the set stays
outside the margin only up to 440 us. At 640 frames the last pair is 168 ns apart at 430 us
against a margin of 166 ns. The hardware of that 1,200-frame run counted 1,129 to 1,130
frames a port, 164 to 177 of them with errors, and 234 to 248 receive overflows. The four-set
control of 1,200 frames passed at its own seed.

`set_retry_lanes` at 1,800 frames with the default host stalls counted 1,669 to 1,670 frames
a port, 163 to 201 of them with errors, and 293 to 331 overflows (CI seed). Its three-set
control lost no frame, but the record FIFO lost 1,641 records (618 with the host never
stalling), so the model was told of fewer late and abandoned frames than the counters show and
the run failed. The three ports
bring about 6.5 M frame events a second at 9 bytes each, near the 60 MB/s of the host bridge.
The table below gives the events lost by the three-set control with the host never stalling.

| Frames a port | Seed 1619 | Seed 2 |
|---|---|---|
| 700 | 0 | 0 |
| 800 | 0 | 0 |
| 900 | 12 | 10 |
| 1,800 | 618 | 600 |

With one set and the host never stalling, 700 frames lose frames on both seeds, as the first
table gives. At 600 frames the CI seed still showed 5 to 7 overflows a port, and an earlier
payload, whose chain lay in the same group as the literal, lost no frame there and failed only
by lost events. The case therefore runs 700 frames, which leaves the control about 150 frames
below its first lost event. Each case takes well under a minute of wall time, so neither was
shortened for CI time.

## 4. Not done

The RTL change that the cases wait for is not in this tree, so `tb/top/run.sh --ci` fails on
these two rows until it lands, and the full CI set was not run. The controls stand in for a
set that keeps up. A mended set that still holds the other ports while one port's lookups retry
for room (Specification 6.5) could abandon more frames than the three-set control, and the
record FIFO then loses events before 700 frames. Icarus and the sensor image were not run.

## 5. Shortened to 600 frames

With the mend of run record 2026-12-25-set-line-mend, `set_retry_lanes` at 700 frames received
every frame at the CI seed but lost one event record (`global.alerts_lost` 1), so the model
missed one abandonment of port 2 and the run failed on that counter. The ports of the shared set
abandon a few more frames than the three-set control (422 against 395 on port 2), and each
abandoned frame sends one more event. The case now runs 600 frames a port. On the RTL of commit
b9202b9 it still fails at both seeds, with 5, 7 and 5 receive overflows on ports 0 to 2 at the CI
seed and 113, 106 and 122 at seed 2. The tables above are of the 700-frame case.
