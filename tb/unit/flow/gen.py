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
        self.rate_from = None
        self.rate_max = None
        self.take_max = None
        self.wire_margin = None
        self.take_ports = None
        self.moves_min = None
        self.move_cool = None

    def record(self, kind, time, *fields):
        values = list(fields) + [0] * (8 - len(fields))
        self.records.append((time, kind, values))

    def descriptor(self, time, group, idle, slot, tail, longest, start, resume, depth,
                   noskip=0, valid=1, lanes=0xff):
        desc0 = idle | (slot << 13) | (tail << 19) | (longest << 25)
        desc1 = start | (resume << 13)
        desc2 = depth | (noskip << 11) | (lanes << 12) | (valid << 31)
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
              delay=20, err=0, walk=4, block=0, clear=0):
        time = max(time, self.port_time[port] + 1)
        self.port_time[port] = time
        word = (hash16_of(sig) << 8) | (cls << 4) | (direction << 3) | (fin << 2) | (inspect << 1)
        word |= clear
        self.frames.append((time, port, [port, sig, word, length, delay, err, walk, block]))
        return time

    def write(self, path):
        with open(path, "w") as out:
            for time, kind, values in sorted(self.records, key=lambda r: r[0]):
                out.write("%d %d %s\n" % (kind, time, " ".join("%x" % v for v in values)))
            for time, port, values in sorted(self.frames, key=lambda f: (f[1], f[0])):
                out.write("%d %d %s\n" % (3, time, " ".join("%x" % v for v in values)))
        with open(path + ".json", "w") as out:
            json.dump({"expect": self.expect, "rate_from": self.rate_from,
                       "rate_max": self.rate_max, "take_max": self.take_max,
                       "wire_margin": self.wire_margin,
                       "take_ports": self.take_ports, "moves_min": self.moves_min,
                       "move_cool": self.move_cool}, out)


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


# Group lanes and class selections of partial placements. A class takes
# (g0, g1) per direction. Group 5 is written invalid with lanes 0x03, so a
# class that selects it takes the lanes of its second group.
LAYOUTS = {
    "two": ({0: 0x0f, 1: 0x0f, 2: 0xf0, 3: 0xf0},
            {(0, 0): (0, None), (0, 1): (0, 1), (1, 0): (2, 3), (1, 1): (None, 3),
             (2, 0): (None, None), (2, 1): (1, None), (3, 0): (5, 2), (3, 1): (2, None)}),
    "three": ({0: 0x0f, 1: 0x0f, 2: 0x30, 3: 0xc0, 4: 0xc0},
              {(0, 0): (0, None), (0, 1): (0, 1), (1, 0): (2, None), (1, 1): (2, None),
               (2, 0): (None, None), (2, 1): (1, None), (3, 0): (5, 3), (3, 1): (3, 4)}),
    "four": ({0: 0x03, 1: 0x03, 2: 0x30, 3: 0xc0, 4: 0xc0},
             {(0, 0): (0, None), (0, 1): (0, 1), (1, 0): (2, None), (1, 1): (2, None),
              (2, 0): (None, None), (2, 1): (1, None), (3, 0): (5, 3), (3, 1): (3, 4)}),
    "odd": ({0: 0x3c, 1: 0x3c, 2: 0x3c, 3: 0x3c},
            {(0, 0): (0, None), (0, 1): (0, 1), (1, 0): (2, 3), (1, 1): (None, 3),
             (2, 0): (None, None), (2, 1): (1, None), (3, 0): (3, 2), (3, 1): (2, None)}),
}


def partial_tables(stim, time, layout, offset=0):
    groups, classes = LAYOUTS[layout]
    for group, lanes in sorted(groups.items()):
        stim.descriptor(time, group, idle=100 + group + offset, slot=group + 8 * offset,
                        tail=group + 1, longest=8, start=200 + group + offset,
                        resume=300 + group + offset, depth=16 + group, lanes=lanes)
    stim.descriptor(time, 5, idle=105, slot=5 + 8 * offset, tail=6, longest=8, start=205,
                    resume=305, depth=21, valid=0, lanes=0x03)
    for (cls, direction), (g0, g1) in sorted(classes.items()):
        stim.groupsel(time, cls, direction, g0=g0, g1=g1)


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


def case_rate(seed, insert):
    # four ports with a descriptor always waiting, one job per frame: hits
    # on sixteen known connections, or a new connection in a fresh set
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    sets = rng.sample(range(256), 256)
    known = [make_sig(rng, flow_set=sets[k]) for k in range(16)]
    t = 2000
    for k, sig in enumerate(known):
        t = stim.frame(t + 60, k % 4, sig, delay=1, walk=0, length=0)
    start = t + 400
    for n in range(4 * 60):
        port = n % 4
        if insert:
            sig = make_sig(rng, flow_set=sets[16 + n])
        else:
            sig = known[4 * rng.randrange(4) + port]
        stim.frame(start, port, sig, delay=1, walk=0, length=0)
    stim.rate_from = start
    stim.rate_max = 14.5 if insert else 11.5
    return stim


def case_line(seed, insert, count=600):
    # Minimum-size frames on four ports with a descriptor always waiting, as
    # the front ends bring them at line rate: TCP on ports 0 and 2 with two
    # jobs and its frame end 8 cycles after the descriptor, UDP on ports 1
    # and 3 with one job and its frame end 14 cycles after. Hits on 32 known
    # connections, or a new connection for every frame.
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    known = [make_sig(rng) for _ in range(32)]
    t = 2000
    for k, sig in enumerate(known):
        port = k % 4
        t = stim.frame(t + 60, port, sig, cls=0, direction=1 - port % 2, delay=1, walk=0, length=0)
    start = t + 400
    for n in range(4 * count):
        port = n % 4
        sig = make_sig(rng) if insert else known[4 * rng.randrange(8) + port]
        stim.frame(start, port, sig, cls=0, direction=1 - port % 2,
                   length=6 if port % 2 == 0 else 18, delay=8 if port % 2 == 0 else 14,
                   walk=rng.randrange(2))
    stim.rate_from = start
    stim.rate_max = 15.1
    return stim


def case_partial(seed):
    # Layout {0,1}{2,3}, then {0,1}{2}{3}, then {0}{1}{2}{3}, where buckets
    # moved inside lanes 0 to 3 fall back to their home lane, then a lane
    # mask outside the list. Each phase loads one lane with busy buckets of
    # its range, and the lanes drain before each swap.
    rng = random.Random(seed)
    stim = Stimulus()
    stim.migration(1100, 1, 3000, 300, 4000, 8192)
    set_pool = rng.sample(range(256), 8)
    phases = [("two", 0, 0), ("three", 4, 1), ("four", None, 0), ("odd", None, 0)]
    t = 1200
    for number, (layout, slow_lane, busy_class) in enumerate(phases):
        partial_tables(stim, t, layout, offset=number)
        stim.swap(t + 100)
        for lane in range(8):
            stim.slow(t + 200, lane, 5 if lane == slow_lane else 1)
        # busy buckets: hash16[10:8] = 0 puts them on the first lane of the
        # busy class's range
        busy = [(make_sig(rng, flow_set=rng.choice(set_pool), bucket=k << 3), busy_class)
                for k in range(12)]
        others = [(make_sig(rng, flow_set=rng.choice(set_pool)), rng.randrange(4)) for _ in range(24)]
        start = t + 800
        for port in range(4):
            stim.port_time[port] = max(stim.port_time[port], start)
        for n in range(500 if number < 2 else 200):
            port = n % 4
            sig, cls = rng.choice(busy) if rng.random() < 0.6 else rng.choice(others)
            stim.frame(stim.port_time[port] + rng.randrange(30, 120), port, sig, cls=cls,
                       direction=rng.randrange(2), fin=int(rng.random() < 0.02),
                       length=rng.randrange(200, 900), delay=rng.randrange(1, 100),
                       err=int(rng.random() < 0.05), walk=rng.randrange(4),
                       block=int(rng.random() < 0.01), clear=int(rng.random() < 0.04))
        # quiet until every job of the phase has ended, because a swap to
        # another layout with jobs in flight may split a connection
        t = max(stim.port_time) + 60000
    stim.expect += ["MIGRATE", "fence", "side_handoff", "victim", "migrate_0f", "migrate_30",
                    "EPOCH 4", "clear", "clear_at_read", "home_lane"]
    return stim


def case_clear(seed):
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    # both slots of a direction cleared: class 0 direction 1 selects g0, g1
    k = make_sig(rng, flow_set=0x12)
    stim.frame(2000, 0, k, cls=0, direction=1)
    stim.frame(2200, 0, k, cls=0, direction=0)
    stim.frame(5000, 0, k, cls=0, direction=1, clear=1)
    stim.frame(8000, 0, k, cls=0, direction=1)
    stim.frame(11000, 0, k, cls=0, direction=0)
    # the blocked mark kept: class 1 direction 1 selects g3 in slot 1 only,
    # and a clear dispatched before the drop verdict is written keeps it
    m = make_sig(rng, flow_set=0x13)
    stim.frame(14000, 1, m, cls=1, direction=1)
    stim.frame(16000, 1, m, cls=1, direction=1, block=1, walk=300)
    stim.frame(16100, 1, m, cls=1, direction=1, clear=1)
    stim.frame(20000, 1, m, cls=1, direction=1)
    stim.frame(22000, 1, m, cls=1, direction=0)
    # a clear to the victim copy of an entry evicted by a bad frame, which
    # the frame end restores: the next frame reads both slots fresh
    slow_lane = 2
    stim.slow(24000, slow_lane, 40)
    target = 0x61
    e = make_sig(rng, flow_set=target, bucket=lane_bucket(rng, slow_lane))
    a, b, c, x = (make_sig(rng, flow_set=target, bucket=lane_bucket(rng, 5)) for _ in range(4))
    stim.frame(25000, 0, e, cls=0, direction=1, walk=0, length=0)
    stim.frame(30000, 0, e, cls=0, direction=1, walk=150, length=0, clear=1)
    stim.frame(30400, 1, a, walk=0)
    stim.frame(30800, 2, b, walk=0)
    stim.frame(31200, 3, c, walk=0)
    stim.frame(32000, 3, x, err=1, delay=16000, walk=0)
    stim.frame(60000, 0, e, cls=0, direction=1, walk=0)
    stim.expect += ["clear", "clear_victim", "restore", "blocked"]
    return stim


def case_room(seed):
    # An insert of two jobs whose queue is full while the queue's head job
    # belongs to the entry it evicts: the head job would wait for the
    # insert's frame end, which follows the insert's own jobs, and the
    # queue keeps 31 jobs once the long job ends, so the insert must wait.
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    slow_lane = 2
    stim.slow(1400, slow_lane, 40)
    target = 0x2c
    e = make_sig(rng, flow_set=target, bucket=lane_bucket(rng, slow_lane))
    a, b, c = (make_sig(rng, flow_set=target, bucket=lane_bucket(rng, 5)) for _ in range(3))
    f = make_sig(rng, flow_set=target, bucket=lane_bucket(rng, slow_lane))
    d = make_sig(rng, flow_set=0x90, bucket=lane_bucket(rng, slow_lane))
    fill = [make_sig(rng, flow_set=s, bucket=lane_bucket(rng, slow_lane))
            for s in rng.sample([n for n in range(256) if n not in (target, 0x90)], 30)]
    t = stim.frame(2000, 0, e, walk=0, length=0)
    for sig in (a, b, c):
        t = stim.frame(t + 200, 1, sig, walk=0, length=0)
    # the lane walks a long job, the entry's job waits at the head, and 30
    # more jobs fill the queue to 32
    t = stim.frame(t + 400, 2, d, walk=300, length=0)
    t = stim.frame(t + 200, 0, e, walk=0, length=0)
    for sig in (a, b, c):
        t = stim.frame(t + 200, 1, sig, walk=0, length=0)
    for n, sig in enumerate(fill):
        stim.frame(t + 100 + 60 * n, n % 2 * 2 + 1, sig, walk=0, length=0)
    stim.frame(t + 100 + 60 * 32, 0, f, direction=1, walk=0, length=0)
    stim.expect += ["retry_room", "victim"]
    return stim


def case_swaps(seed):
    # swaps one after another under traffic of short jobs, so that jobs end
    # in the cycle of a swap
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    conns = [make_sig(rng, flow_set=rng.randrange(256)) for _ in range(32)]
    for n in range(1200):
        port = rng.randrange(4)
        stim.frame(stim.port_time[port] + 1500 * (stim.port_time[port] == 0) + rng.randrange(20, 60),
                   port, rng.choice(conns), cls=rng.randrange(4), direction=rng.randrange(2),
                   length=rng.randrange(64), delay=rng.randrange(1, 20), walk=rng.randrange(3))
    for k in range(24):
        base_tables(stim, 2000 + 450 * k, offset=(k + 1) % 2)
        stim.swap(2200 + 450 * k)
    stim.expect += ["epochs=25"]
    return stim


def case_full(seed):
    # Eight victims drain behind a long job, then a ninth eviction finds the
    # buffer full and must copy nothing. A later job reads its entry's victim.
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    slow_lane = 2
    stim.slow(1400, slow_lane, 40)
    sets = [0x80 + k for k in range(9)]
    owner = [make_sig(rng, flow_set=s, bucket=lane_bucket(rng, slow_lane)) for s in sets]
    t = 2000
    for k, sig in enumerate(owner):
        t = stim.frame(t + 200, k % 4, sig, walk=0, length=0)
    t = stim.frame(t + 400, 0, make_sig(rng, flow_set=0x20, bucket=lane_bucket(rng, slow_lane)),
                   walk=300, length=0)
    for k, sig in enumerate(owner):
        t = stim.frame(t + 150, 1, sig, walk=0, length=0)
        for _ in range(3):
            t = stim.frame(t + 150, 2, make_sig(rng, flow_set=sets[k], bucket=lane_bucket(rng, 5)),
                           walk=0, length=0)
        t = stim.frame(t + 150, 3, make_sig(rng, flow_set=sets[k], bucket=lane_bucket(rng, 5)),
                       walk=0, length=0)
    stim.expect += ["retry_full", "victim", "handoff_victim"]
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


def case_spill(seed):
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    a, b, c, d, e = (make_sig(rng, flow_set=0x33) for _ in range(5))
    # a blocked entry stays while an unblocked way can be replaced
    t = stim.frame(2000, 0, a, direction=0, block=1)
    for sig in (b, c, d, e):
        t = stim.frame(t + 600, 0, sig, direction=0)
    # with every way blocked the oldest goes to the spill word, and its next
    # frame takes the mark back
    for sig in (c, d, e):
        t = stim.frame(t + 600, 1, sig, direction=1, block=1)
    t = stim.frame(t + 600, 2, b, direction=0)
    t = stim.frame(t + 600, 2, a, direction=0)
    t = stim.frame(t + 600, 3, a, direction=1)
    t = stim.frame(t + 600, 3, a, direction=0)

    # a verdict written to a drained victim after the eviction
    f, g, h, i, j = (make_sig(rng, flow_set=0x44) for _ in range(5))
    for sig in (f, g, h, i):
        t = stim.frame(t + 600, 0, sig, direction=0)
    stim.slow(t, lane=bucket_of(f) & 7, factor=30)
    t = stim.frame(t + 600, 1, f, direction=0, block=1, walk=200)
    for sig in (g, h, i):
        t = stim.frame(t + 150, 0, sig, direction=0)
    t = stim.frame(t + 150, 2, j, direction=0)
    t = stim.frame(t + 20000, 3, f, direction=0)
    t = stim.frame(t + 600, 3, f, direction=1)
    stim.expect += ["blocked", "spill_pushed", "spill_taken", "victim"]
    return stim


def case_order(seed, short_period, short_delay, short_count, take_max):
    # A connection's full-size frames back to back on port 0 and its other
    # direction on port 1, so every frame of port 1 completes while a frame
    # of port 0 is pending in the set. Frame times in core cycles: 1,454-byte
    # frames take 1,061 cycles with their gap and end 1,008 cycles after
    # their descriptor. Ports 2 and 3 carry connections of other sets.
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    target = 0x6c
    flow = make_sig(rng, flow_set=target)
    others = [make_sig(rng, flow_set=(target + 1 + k) & 0xff) for k in range(8)]
    start = 3000
    for k in range(30):
        stim.frame(start + 1061 * k, 0, flow, direction=0, length=1400, delay=1008, walk=2)
    for k in range(short_count):
        stim.frame(start + 20 + (short_period * k) // 2, 1, flow, direction=1, length=6,
                   delay=short_delay, walk=1)
    for port in (2, 3):
        for k in range(60):
            stim.frame(start + 500 * k + rng.randrange(100), port, rng.choice(others),
                       direction=rng.randrange(2), length=rng.randrange(200), delay=rng.randrange(10, 200),
                       walk=2)
    stim.take_max = take_max
    stim.wire_margin = 8
    return stim


def case_queue_full(seed):
    # frames of port 0 pending for 6,000 cycles, so 100 minimum-size frames of
    # port 1 in the same set fill its queue and wait at their frame ends
    stim = case_order(seed, short_period=121, short_delay=9, short_count=200, take_max=None)
    stim.wire_margin = None
    stim.frames = [f for f in stim.frames if f[1] != 0]
    stim.port_time[0] = 0
    flow = [f for f in stim.frames if f[1] == 1][0][2][1]
    for k in range(3):
        stim.frame(3000 + 6100 * k, 0, flow, direction=0, length=1400, delay=6000, walk=2)
    stim.expect += ["queue_full"]
    return stim


def case_set_line(seed, ports, insert, jobs=1, count=300):
    # Minimum-size TCP frames at line rate, one per 60.5 cycles a port, on
    # three or four ports whose connections share one flow-table set: one
    # connection a port on its own lane, or a new connection for every
    # frame, with one or two jobs a frame. No descriptor may wait for a
    # take, and the set's lookups follow the order of the wire.
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    target = rng.randrange(256)
    known = [make_sig(rng, flow_set=target, bucket=lane_bucket(rng, 2 * port)) for port in range(ports)]
    start = 3000
    for port in range(ports):
        phase = rng.randrange(61)
        for k in range(count):
            sig = make_sig(rng, flow_set=target) if insert else known[port]
            stim.frame(start + phase + (121 * k) // 2, port, sig, cls=0, direction=jobs - 1,
                       length=6, delay=8, walk=rng.randrange(2))
    stim.take_max = 4
    stim.wire_margin = 8
    return stim


def case_set_rate(seed, insert, count=150):
    # Four ports with a descriptor always waiting, every frame in one set:
    # hits on one connection a port, or a new connection for every frame.
    # One job a frame, so that the lane of a connection keeps up.
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    target = rng.randrange(256)
    known = [make_sig(rng, flow_set=target, bucket=lane_bucket(rng, 2 * port)) for port in range(4)]
    t = 2000
    for port, sig in enumerate(known):
        t = stim.frame(t + 60, port, sig, cls=0, direction=0, delay=1, walk=0, length=0)
    start = t + 400
    for n in range(4 * count):
        port = n % 4
        sig = make_sig(rng, flow_set=target) if insert else known[port]
        stim.frame(start, port, sig, cls=0, direction=0,
                   length=6 if port % 2 == 0 else 18, delay=8 if port % 2 == 0 else 14,
                   walk=rng.randrange(2))
    stim.rate_from = start
    stim.rate_max = 15.1
    return stim


def case_wire_order(seed):
    # 1,518-byte frames of a connection back to back on port 0, each pending
    # for 1,054 cycles and the next descriptor 53 cycles after its frame end,
    # and the other direction's minimum-size frames on port 1 at line rate:
    # 18 complete while the first long frame is pending, and the 19th, with
    # RST, 13 cycles before the second long frame's descriptor, so it must be
    # looked up first and free the entry.
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    flow = make_sig(rng, flow_set=0x6c)
    start = 3000
    for k in range(3):
        stim.frame(start + 1107 * k, 0, flow, direction=0, length=1400, delay=1054, walk=2)
    for k in range(19):
        stim.frame(start + 5 + (121 * k) // 2, 1, flow, direction=1, length=6, delay=9, walk=1,
                   fin=int(k == 18))
    stim.take_max = 4
    stim.wire_margin = 8
    return stim


def case_lane(seed, migrate, count=400):
    # Minimum-size frames at line rate on four ports, one per 60.5 cycles a
    # port, one job each and about 54 lane cycles a job. The connections of
    # ports 0 and 1 lie in different sets and share home lane 3, so that lane
    # is loaded twice over. Ports 2 and 3 carry one connection each, on lanes
    # 5 and 6.
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    if migrate:
        # the reset values of MIG_HIGH, MIG_HOLD, MIG_COOL and MIG_WINDOW
        stim.migration(1400, 1, 1500, 900, 90000, 1024)
    sets = rng.sample(range(256), 4)
    conns = [make_sig(rng, flow_set=sets[port], bucket=lane_bucket(rng, lane))
             for port, lane in enumerate((3, 3, 5, 6))]
    start = 3000
    for n in range(count):
        for port in range(4):
            stim.frame(start + (121 * n) // 2, port, conns[port], cls=0, direction=0,
                       length=6, delay=8, walk=30)
    if migrate:
        stim.take_max = 60
        stim.expect += ["MIGRATE", "!queue_full"]
    else:
        stim.take_max = 60
        stim.take_ports = [2, 3]
        stim.expect += ["retry_room_hit", "queue_full"]
    return stim


def case_lane_second_move(seed, first=150, pause=6000, count=400):
    # Three connections of minimum-size frames on home lane 3, each in its
    # own set and bucket, port 3 and the other lanes idle. Ports 0 and 1
    # start, a first bucket moves, and both pause until its side queue has
    # drained. All three ports then start together, so a second bucket moves
    # while the first target carries a whole connection, and it must go to
    # another lane.
    rng = random.Random(seed)
    stim = Stimulus()
    base_tables(stim, 1200)
    stim.swap(1300)
    stim.migration(1400, 1, 1500, 900, 90000, 1024)
    sets = rng.sample(range(256), 3)
    buckets = [(bucket << 3) | 3 for bucket in rng.sample(range(32), 3)]
    conns = [make_sig(rng, flow_set=sets[port], bucket=buckets[port]) for port in range(3)]
    start = 3000
    for n in range(first):
        for port in (0, 1):
            stim.frame(start + (121 * n) // 2, port, conns[port], cls=0, direction=0,
                       length=6, delay=8, walk=30)
    resume = start + (121 * first) // 2 + pause
    for n in range(count):
        for port in (0, 1, 2):
            stim.frame(resume + (121 * n) // 2, port, conns[port], cls=0, direction=0,
                       length=6, delay=8, walk=30)
    stim.take_max = 60
    stim.moves_min = 2
    stim.move_cool = 90000
    stim.expect += ["MIGRATE", "!queue_full"]
    return stim


CASES = {
    "set_line": lambda s: case_set_line(s, ports=4, insert=False),
    "set_line3_insert": lambda s: case_set_line(s, ports=3, insert=True),
    "set_line_two": lambda s: case_set_line(s, ports=4, insert=False, jobs=2),
    "set_line3_two": lambda s: case_set_line(s, ports=3, insert=False, jobs=2),
    "set_rate_hit": lambda s: case_set_rate(s, insert=False),
    "set_rate_insert": lambda s: case_set_rate(s, insert=True),
    "wire_order": case_wire_order,
    "lane_full": lambda s: case_lane(s, migrate=False),
    "lane_move": lambda s: case_lane(s, migrate=True),
    "lane_second_move": case_lane_second_move,
    "queue_full": case_queue_full,
    "order": lambda s: case_order(s, short_period=486, short_delay=43, short_count=90, take_max=4),
    "order_min": lambda s: case_order(s, short_period=121, short_delay=9, short_count=500, take_max=4),
    "spill": case_spill,
    "random": lambda s: case_random(s, sets=6, per_set=8, count=800),
    "dense": lambda s: case_random(s, sets=2, per_set=6, count=700, walk=6, gap=60),
    "r7": case_r7,
    "rollback": case_rollback,
    "generation": case_generation,
    "migration": case_migration,
    "swap": case_swap,
    "swaps": case_swaps,
    "block": case_block,
    "partial": case_partial,
    "clear": case_clear,
    "room": case_room,
    "full": case_full,
    "rate_hit": lambda s: case_rate(s, insert=False),
    "rate_insert": lambda s: case_rate(s, insert=True),
    "line_hit": lambda s: case_line(s, insert=False),
    "line_insert": lambda s: case_line(s, insert=True),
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
