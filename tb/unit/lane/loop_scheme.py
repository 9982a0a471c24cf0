#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# loop_scheme.py : two-port transition loop against delta
# ---------------------------------------------------------------------------
#
# The loop reads TRANS on two ports each step: port A at the successor that the
# previous entry names (hit path), port B at the ROOT successor of the previous
# class (miss path). The registered hit of the previous step selects the port.
# This script runs that schedule, with the ownership compare split into three
# registered parts, on random tables and compares every state with the plain
# delta of the table image format.

import random
import sys


def address(state, symbol):
    return (state & 0x1FE0) | ((state ^ symbol) & 0x1F)


def delta(trans, root, slot, state, symbol):
    entry = trans[address(state, symbol)]
    if entry >> 18 & 1 and (entry >> 13) & 0x1F == symbol:
        return entry & 0x1FFF
    return root[(slot << 6) | ((state & 1) << 5) | symbol]


def parts(entry, symbol):
    """Registered partial compares of one port: bits 18 and 17, 16:15, 14:13."""
    return (entry >> 18 & 1 and (entry >> 17 & 1) == (symbol >> 4 & 1),
            (entry >> 15 & 3) == (symbol >> 2 & 3),
            (entry >> 13 & 3) == (symbol & 3))


def scheme(trans, root, slot, start, symbols):
    """States after each symbol, from the two-port schedule alone."""
    results = []
    # Restart: port B at the start state, select forced to port B
    data_a = 0
    data_b = trans[address(start, symbols[0])]
    select = False
    for step, symbol in enumerate(symbols):
        entry = data_a if select else data_b
        part_a = parts(data_a, symbol)
        part_b = parts(data_b, symbol)
        # Both default rows are read; bit 0 of the current state picks one
        current = start if step == 0 else results[-1]
        root_next = root[(slot << 6) | ((current & 1) << 5) | symbol]
        hit = all(part_a) if select else all(part_b)
        results.append((entry & 0x1FFF) if hit else root_next)
        if step + 1 < len(symbols):
            following = symbols[step + 1]
            data_a = trans[address(entry & 0x1FFF, following)]
            data_b = trans[address(root_next, following)]
            select = hit
    return results


def random_tables(rng, density):
    trans = [0] * 8192
    states = [rng.randrange(8192) for _ in range(40)]
    for state in states:
        for symbol in range(32):
            if rng.random() < density:
                entry = (1 << 18) | (symbol << 13) | rng.choice(states)
                if rng.random() < 0.1:
                    entry = rng.randrange(1 << 20)
                trans[address(state, symbol)] = entry
    root = [rng.choice(states) for _ in range(4096)]
    return trans, root, states


def main():
    seeds = int(sys.argv[1]) if len(sys.argv) > 1 else 300
    steps = 0
    hits = 0
    for seed in range(seeds):
        rng = random.Random(seed)
        trans, root, states = random_tables(rng, rng.choice([0.1, 0.4, 0.8, 1.0]))
        slot = rng.randrange(64)
        symbols = [rng.randrange(32) if rng.random() < 0.3 else rng.randrange(6)
                   for _ in range(rng.randint(1, 400))]
        start = rng.choice(states) if rng.random() < 0.9 else rng.randrange(8192)
        got = scheme(trans, root, slot, start, symbols)
        state = start
        for step, symbol in enumerate(symbols):
            following = delta(trans, root, slot, state, symbol)
            hits += following != root[(slot << 6) | ((state & 1) << 5) | symbol]
            if got[step] != following:
                print(f"FAIL: seed {seed} step {step}: schedule gives {got[step]}, "
                      f"delta gives {following}")
                return 1
            state = following
            steps += 1
    print(f"loop_scheme: {steps} steps on {seeds} random tables equal delta "
          f"({hits} steps took a stored entry)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
