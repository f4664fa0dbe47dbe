#!/usr/bin/env python3
"""Context-heavy residual content, its two interleaves, and the pairing schedule's rate on it."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from cabac.block import (BYPASS_PER_OP, ENGINES, block_beats, end_beat, run,  # noqa: E402
                         schedule, start_beat)
from cabac.residual import KIND_GROUP  # noqa: E402

BLOCKS = 12


# Levels

def context_heavy_block(rng, width):
    """Levels 1 to 3 of random sign, nonzero with probability 60% less 3% a step of x + y (at least 3%).

    The levels lie inside a random extent of half to all of the block in each direction.
    """
    levels = [[0] * width for _ in range(width)]
    extent_x = rng.randrange(width // 2, width)
    extent_y = rng.randrange(width // 2, width)
    for y in range(extent_y + 1):
        for x in range(extent_x + 1):
            if rng.random() < max(0.03, 0.60 - 0.03 * (x + y)):
                magnitude = rng.randint(1, 3)
                levels[y][x] = -magnitude if rng.random() < 0.5 else magnitude
    if not any(any(row) for row in levels):
        levels[0][0] = 1
    return levels


def context_heavy_substream(rng, tdest):
    """START (QP 22 to 37, any type, dependent quantization on), twelve luma blocks of 16x16 or 32x32, END."""
    beats = [start_beat(tdest, rng.randint(22, 37), rng.randrange(4), True)]
    for _ in range(BLOCKS):
        beats += block_beats(tdest, context_heavy_block(rng, rng.choice((16, 32))), 0)
    beats.append(end_beat(tdest))
    return beats


# Interleaves

def strict_turn(seed, engines=ENGINES):
    """One substream sent to every engine, beat by beat in turn."""
    stream = context_heavy_substream(random.Random(seed), 0)
    beats = []
    for beat in stream:
        beats += [(tdest,) + beat[1:] for tdest in range(engines)]
    return beats


def beat_work(stream):
    """Work of each beat: context-coded bins / 2 + bypass bins / 8 + 1."""
    bins = iter(run(stream).substreams[0].group_bins)
    work = []
    for _, tuser, _, _ in stream:
        cost = 1.0
        if tuser & 7 == KIND_GROUP:
            group = next(bins)
            context = sum(kind == "ctx" for kind, _, _ in group)
            cost += context / 2 + (len(group) - context) / BYPASS_PER_OP
        work.append(cost)
    return work


def work_interleave(seed, engines=ENGINES):
    """A different substream for every engine, each beat from the one furthest behind in work."""
    rng = random.Random(seed)
    streams = [context_heavy_substream(rng, tdest) for tdest in range(engines)]
    works = [beat_work(stream) for stream in streams]
    position = [0] * engines
    done = [0.0] * engines
    beats = []
    while True:
        live = [e for e in range(engines) if position[e] < len(streams[e])]
        if not live:
            return beats
        e = min(live, key=lambda i: (done[i], i))
        beats.append(streams[e][position[e]])
        done[e] += works[e][position[e]]
        position[e] += 1


# Schedule figures

def engine_figures(seed):
    """Bins, ops, single context-coded ops and bypass ops of one substream on one engine alone."""
    substream = run(context_heavy_substream(random.Random(seed), 0)).substreams[0]
    ops = singles = bypass = 0
    held = [None, None]
    for group in substream.group_bins:
        for kind, items in schedule(group, held):
            ops += 1
            singles += kind == "ctx" and len(items) == 1
            bypass += kind == "bypass"
    ops += substream.terminate_bins
    return substream.bins, substream.context_bins, ops, singles, bypass


def write_hex(folder, name, beats):
    result = run(beats)
    words = result.all_words()
    with open(os.path.join(folder, f"{name}.in.hex"), "w") as out:
        for tdest, tuser, tlast, tdata in beats:
            out.write(f"{(tdest << 284) | (tuser << 260) | (tlast << 256) | tdata:072x}\n")
    with open(os.path.join(folder, f"{name}.out.hex"), "w") as out:
        for w in words:
            value = (w.tdest << 80) | (w.tuser << 76) | (w.tlast << 72) | (w.tkeep << 64) | w.tdata
            out.write(f"{value:021x}\n")
    meta = [len(beats), len(words), result.bins, result.context_bins, len(result.words),
            result.max_cycles(), 0]
    with open(os.path.join(folder, f"{name}.meta.hex"), "w") as out:
        out.writelines(f"{value:016x}\n" for value in meta)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--out", help="also write both interleaves of each seed as case files here")
    args = parser.parse_args()
    print("seed  bins  context  ops  single  bypass  bins/op")
    for seed in args.seeds:
        bins, context, ops, singles, bypass = engine_figures(seed)
        print(f"{seed:4d} {bins:5d} {context:8d} {ops:4d} {singles:7d} {bypass:7d} {bins / ops:8.3f}")
        if args.out:
            os.makedirs(args.out, exist_ok=True)
            write_hex(args.out, f"heavy_turn_{seed}", strict_turn(seed))
            write_hex(args.out, f"heavy_work_{seed}", work_interleave(seed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
