# Two ports of minimum-size frames in one bucket: lane_bucket at commit 877b154

`lane_bucket` puts the connections of ports 0 and 1 in one bucket (home lane 3) with 400
minimum-size frames a port at line rate. At commit 990eb61 it was a listed miss: port 1 received
365 of 400 frames with 67 receive overflows. A throwaway monitor in lane 3 showed why. A walked
job took 46.6 cycles from hand-off to its write acknowledge and an abandoned one 10 to 13, and the
pair of ports brings two jobs every 60.5 cycles. Most of port 1's frames were abandoned and most
of port 0's walked, which left the lane short by a few percent. The walked job spent its first ten
cycles on the frame-end lookup, which waited for the samples of the frame-end count, before the
fetch could start.

Commit 877b154 makes two changes.

- The lane asks the frame-end table at hand-off. The table registers the port's end count less
  the frame with the address and voids the answer (`fq_open`) when the frame had not ended, and
  the lane then asks again as before (Specification 10.6). Behind a backlog the frame has always
  ended, so the fetch starts about five cycles sooner.
- Faster walks met the abandonment window that known issue K18 described. With the first change
  alone the CI seed gave one alert more than the model on frame 86 of port 1: the lane's walk of
  frame 85 ended in cycle 46,300, the release queue abandoned frame 85 in cycle 46,302, and the
  write-back was acknowledged in cycle 46,304, so frame 86 continued the walked state. The lane
  now raises `fin` with its port and frame from the last fetched payload byte until two cycles
  after its result, and the release queue voids a grant of that frame, or of any frame of a port
  with a result in the merge. The walk ends at least eight cycles after `fin` rises, so a grant
  made before the queue saw the flag reaches the lane first (Specification 7.6). A frame with two
  jobs is not abandoned once one result is in. K18 is closed.

A first version held every frame of the port while any lane showed `fin`. The CI case `migration`
then lost two frames of port 0 (rx_errors 2), because eight lanes walking long frames of one port
held its abandonment almost without a gap. Comparing with the queue's oldest frame (`oldest_no`)
mended it.

`variant_core` now checks in simulation that no frame is abandoned within 64 cycles before or
after a lane writes back its state, and `tb/top/run_case.py` fails a run whose log has a design
assertion line. On the RTL of commit 990eb61 with only the check added, `lane_bucket` reports it
twice:

    ERROR tb_top.dut.core: frame 294 of port 0 abandoned after lane 3 wrote back its state
    ERROR tb_top.dut.core: lane 3 writes back the state of frame 348 of port 0, abandoned before

## Results

`tb/top/run_case.py lane_bucket [--seed N]`, inline image, RTL of commit 877b154. The case
requires no receive overflow on any port, at least one abandoned frame on each of ports 0 and 1,
none on ports 2 and 3, and every output equal to the model.

| Seed | RX_OVERFLOW 0 / 1 | Abandoned 0 / 1 | Assertion lines | Outcome |
|---|---|---|---|---|
| CI (default) | 0 / 0 | 15 / 277 | 0 | PASS |
| 1 | 0 / 0 | 0 / 288 | 0 | FAIL, port 0 abandoned 0, nothing else differs |
| 2 | 0 / 0 | 25 / 266 | 0 | PASS |
| 3 | 0 / 0 | 2 / 285 | 0 | PASS |
| 4 | 0 / 0 | 18 / 279 | 0 | PASS |
| 5 | 0 / 0 | 0 / 289 | 0 | FAIL, port 0 abandoned 0, nothing else differs |
| 6 | 0 / 0 | 11 / 271 | 0 | PASS |

Before the frame-specific hold, seed 2 lost frames on port 1 (62 receive overflows, no frame of
port 1 abandoned, because its frames were walked just inside their deadline while port 0's were
abandoned). Seeds 1 and 5 stay outside the case's rule: port 0's frames were all walked in time,
so the floor of one abandoned frame on port 0 fails although no frame is lost. The floor was left
as it is, and the case runs in CI at its default seed.

The monitor on the final RTL, CI seed, lane 3:

| Jobs | Count | Hand-off to write acknowledge |
|---|---:|---:|
| Walked, port 0 / port 1 | 385 / 123 | 40.9 / 40.5 cycles (46.6 / 45.7 at commit 990eb61) |
| Abandoned, port 0 / port 1 | 15 / 277 | 19.1 / 9.8 cycles (13.2 / 10.4) |

`make test` on commit 877b154: every stage passed, top level 45 passed with no listed miss.

## Not done

The lane still needs about 41 cycles for a walked minimum-size job, so two ports of such frames
on one lane rely on abandonment, and which port is abandoned follows from the dispatcher's order.
The eight-cycle bound of the hold rests on the horizon reaching a lane within six cycles of
`ab_valid` (Specification 10.9); the simulation check watches the outcome, and no proof covers
it. Neither Murphi model includes abandonment.
