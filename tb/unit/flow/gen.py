#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen.py : stimulus cases for the dispatcher and flow table
# ---------------------------------------------------------------------------

import argparse
import json
import random
import sys

MASK64 = (1 << 64) - 1


def set_of(sig):
    return ((sig >> 32) & 0xff) ^ ((sig >> 48) & 0xff)


def bucket_of(sig):
    return ((sig >> 40) & 0xff) ^ ((sig >> 56) & 0xff)


def hash16_of(sig):
    h32 = sig >> 32
    return (h32 & 0xffff) ^ (h32 >> 16)


def make_sig(rng, flow_set=None, bucket=None):
    sig = rng.getrandbits(64)
    if bucket is not None:
        sig &= ~(0xff << 40) & MASK64
        sig |= (bucket ^ ((sig >> 56) & 0xff)) << 40
    if flow_set is not None:
        sig &= ~(0xff << 32) & MASK64
        sig |= (flow_set ^ ((sig >> 48) & 0xff)) << 32
    assert flow_set is None or set_of(sig) == flow_set
    assert bucket is None or bucket_of(sig) == bucket
    return sig


def lane_bucket(rng, lane):
    return (rng.randrange(32) << 3) | lane


class Stimulus:
    def __init__(self):
        self.records = []
        self.frames = []
        self.expect = []
        self.port_time = [0, 0, 0, 0]

    def record(self, kind, time, *fields):
        values = list(fields) + [0] * (8 - len(fields))
        self.records.append((time, kind, values))

    def descriptor(self, time, group, idle, slot, tail, longest, start, resume, depth,
                   noskip=0, valid=1):
        desc0 = idle | (slot << 13) | (tail << 19) | (longest << 25)
        desc1 = start | (resume << 13)
        desc2 = depth | (noskip << 11) | (0xff << 12) | (valid << 31)
        self.record(0, time, group, desc0, desc1, desc2)

    def groupsel(self, time, cls, direction, g0=None, g1=None):
        word = (direction << 14) | (cls << 15)
        if g0 is not None:
            word |= g0 | (1 << 6)
        if g1 is not None:
            word |= (g1 << 7) | (1 << 13)
        self.record(1, time, word)

    def swap(self, time):
        self.record(2, time)

    def migration(self, time, enable, high, hold, cool, window):
        self.record(4, time, enable, high, hold, cool, window)

    def slow(self, time, lane, factor):
        self.record(5, time, lane, factor)

    def frame(self, time, port, sig, cls=0, direction=0, fin=0, inspect=1, length=100,
              delay=20, err=0, walk=4, block=0):
        time = max(time, self.port_time[port] + 1)
        self.port_time[port] = time
        word = (hash16_of(sig) << 8) | (cls << 4) | (direction << 3) | (fin << 2) | (inspect << 1)
        self.frames.append((time, port, [port, sig, word, length, delay, err, walk, block]))
        return time

    def write(self, path):
        with open(path, "w") as out:
            for time, kind, values in sorted(self.records, key=lambda r: r[0]):
                out.write("%d %d %s\n" % (kind, time, " ".join("%x" % v for v in values)))
            for time, port, values in sorted(self.frames, key=lambda f: (f[1], f[0])):
                out.write("%d %d %s\n" % (3, time, " ".join("%x" % v for v in values)))
        with open(path + ".json", "w") as out:
            json.dump({"expect": self.expect}, out)


def base_tables(stim, time=0, offset=0):
    # four groups; classes 0 to 3 select none, one or two of them
    for group in range(4):
        stim.descriptor(time, group, idle=100 + group + offset, slot=group + 4 * offset,
                        tail=group + 1, longest=8, start=200 + group + offset,
                        resume=300 + group + offset, depth=16 + group)
    stim.groupsel(time, 0, 0, g0=0)
    stim.groupsel(time, 0, 1, g0=0, g1=1)
    stim.groupsel(time, 1, 0, g0=2, g1=3)
    stim.groupsel(time, 1, 1, g1=3)
    stim.groupsel(time, 2, 0)
    stim.groupsel(time, 2, 1, g0=1)
    stim.groupsel(time, 3, 0, g0=3, g1=2)
    stim.groupsel(time, 3, 1, g0=2, g1=1)


def case_random(seed, sets, per_set, count, err_rate=0.1, fin_rate=0.04, walk=40, gap=200):
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    set_ids = rng.sample(range(256), sets)
    conns = [make_sig(rng, flow_set=s) for s in set_ids for _ in range(per_set)]
    for _ in range(count):
        port = rng.randrange(4)
        sig = rng.choice(conns)
        stim.frame(stim.port_time[port] + 1500 * (stim.port_time[port] == 0) + rng.randrange(gap),
                   port, sig, cls=rng.randrange(4), direction=rng.randrange(2),
                   fin=int(rng.random() < fin_rate), inspect=int(rng.random() > 0.05),
                   length=rng.randrange(1461), delay=rng.randrange(1, 400),
                   err=int(rng.random() < err_rate), walk=rng.randrange(walk))
    return stim


def case_r7(seed):
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    target = 0x5a
    a, b, c, d, e, x = (make_sig(rng, flow_set=target) for _ in range(6))
    t = 2000
    # five connections in one set in turn: the fifth evicts the first
    for sig in (a, b, c, d, e):
        t = stim.frame(t + 400, 0, sig, cls=0, direction=1)
    # a bad frame of a sixth connection must not evict a live entry
    t = stim.frame(t + 400, 1, x, cls=0, direction=0, err=1, delay=300)
    for sig in (b, c, d, e, a):
        t = stim.frame(t + 800, 0, sig, cls=0, direction=1)
    # an eviction with a job still queued goes to the victim buffer, no stall
    stim.slow(t, lane=bucket_of(b) & 7, factor=30)
    t = stim.frame(t + 400, 2, b, cls=0, direction=0, walk=200)
    t = stim.frame(t + 100, 2, b, cls=0, direction=0)
    for sig in (c, d, e, a):
        t = stim.frame(t + 400, 3, sig, cls=0, direction=0)
    t = stim.frame(t + 400, 3, x, cls=0, direction=0)
    stim.expect += ["victim", "!retry_full"]
    return stim


def case_rollback(seed):
    # Murphi flow_pipe counterexample: a job whose entry is only a rollback
    # copy must wait for the frame end that settles it
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    target = 0x21
    slow_lane = 2
    stim.slow(1400, slow_lane, 40)
    e = make_sig(rng, flow_set=target, bucket=lane_bucket(rng, slow_lane))
    a, b, c, x = (make_sig(rng, flow_set=target, bucket=lane_bucket(rng, 5)) for _ in range(4))
    d = make_sig(rng, flow_set=0x77, bucket=lane_bucket(rng, slow_lane))
    stim.frame(2000, 0, e, walk=0)
    stim.frame(2400, 1, a, walk=0)
    stim.frame(2800, 2, b, walk=0)
    stim.frame(3200, 3, c, walk=0)
    stim.frame(4000, 1, d, walk=300, length=0)
    stim.frame(4300, 0, e, walk=0)
    stim.frame(4700, 1, a, walk=0)
    stim.frame(5100, 2, b, walk=0)
    stim.frame(5500, 3, c, walk=0)
    stim.frame(6500, 3, x, err=1, delay=16000, walk=0)
    stim.frame(30000, 0, e, walk=0)
    # a lane still walking a job of the evicted entry must be moved back to
    # the table by the restore, or its write-back is lost
    target = 0x61
    e = make_sig(rng, flow_set=target, bucket=lane_bucket(rng, slow_lane))
    a, b, c, x = (make_sig(rng, flow_set=target, bucket=lane_bucket(rng, 5)) for _ in range(4))
    stim.frame(40000, 0, e, walk=300, length=0)
    stim.frame(40400, 1, a, walk=0)
    stim.frame(40800, 2, b, walk=0)
    stim.frame(41200, 3, c, walk=0)
    stim.frame(42000, 3, x, err=1, delay=500, walk=0)
    stim.frame(60000, 0, e, walk=0)
    stim.expect += ["victim", "hold_rollback", "restore"]
    return stim


def case_generation(seed):
    # Murphi flow_pipe counterexample: an insert without a victim must wait
    # while an older incarnation of the way still drains
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    target = 0x33
    slow_lane = 2
    stim.slow(1400, slow_lane, 40)
    d = make_sig(rng, flow_set=0x44, bucket=lane_bucket(rng, slow_lane))
    e = make_sig(rng, flow_set=target, bucket=lane_bucket(rng, slow_lane))
    y = make_sig(rng, flow_set=target, bucket=lane_bucket(rng, 3))
    z = make_sig(rng, flow_set=target, bucket=lane_bucket(rng, 4))
    stim.frame(2000, 1, d, walk=300, length=0)
    stim.frame(2100, 0, e, fin=1, walk=0)
    stim.frame(2600, 2, y, fin=1, walk=0)
    stim.frame(4000, 3, z, walk=0)
    stim.frame(30000, 0, e, walk=0)
    stim.frame(30400, 3, z, walk=0)
    stim.expect += ["victim", "retry_way"]
    return stim


def case_migration(seed, lanes_used=3):
    # one slow lane with many busy buckets; buckets move with their fence
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    stim.migration(1400, 1, 3000, 300, 4000, 8192)
    stim.slow(1400, 0, 6)
    conns = []
    for k in range(12):
        conns.append(make_sig(rng, flow_set=rng.randrange(256), bucket=(k * 8) & 0xff))
    for k in range(4):
        conns.append(make_sig(rng, flow_set=rng.randrange(256), bucket=(k * 8 + 1) & 0xff))
    for n in range(900):
        port = n % 4
        stim.frame(stim.port_time[port] + 2000 * (stim.port_time[port] == 0) + rng.randrange(20, 90),
                   port, rng.choice(conns), cls=0, direction=rng.randrange(2),
                   length=rng.randrange(200, 900), delay=rng.randrange(1, 100),
                   err=int(rng.random() < 0.05), walk=rng.randrange(4))
    stim.expect += ["MIGRATE", "fence", "side_handoff"]
    return stim


def case_swap(seed):
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    conns = [make_sig(rng, flow_set=rng.randrange(256)) for _ in range(24)]
    for n in range(400):
        port = rng.randrange(4)
        stim.frame(stim.port_time[port] + 1500 * (stim.port_time[port] == 0) + rng.randrange(40, 200),
                   port, rng.choice(conns), cls=rng.randrange(4), direction=rng.randrange(2),
                   length=rng.randrange(1461), delay=rng.randrange(1, 200),
                   err=int(rng.random() < 0.05), walk=rng.randrange(60))
    # new descriptors in the shadow bank, swap with jobs in flight, then a
    # second swap that must wait for the old epoch to drain
    base_tables(stim, 9000, offset=1)
    stim.swap(9500)
    stim.swap(9600)
    stim.expect += ["EPOCH 3"]
    return stim


def case_block(seed):
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    k = make_sig(rng, flow_set=0x10)
    stim.frame(2000, 0, k, direction=0, block=1)
    stim.frame(5000, 0, k, direction=0)
    stim.frame(8000, 1, k, direction=1)
    stim.frame(11000, 1, k, direction=1, fin=1)
    stim.frame(14000, 0, k, direction=0)
    stim.expect += ["blocked"]
    return stim


CASES = {
    "random": lambda s: case_random(s, sets=6, per_set=8, count=800),
    "dense": lambda s: case_random(s, sets=2, per_set=6, count=700, walk=6, gap=60),
    "r7": case_r7,
    "rollback": case_rollback,
    "generation": case_generation,
    "migration": case_migration,
    "swap": case_swap,
    "block": case_block,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    CASES[args.case](args.seed).write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
