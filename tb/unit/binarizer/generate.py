#!/usr/bin/env python3
"""Write the binarizer unit bench's group beats and expected bins from the reference model.

Files written into the output folder (hex words, one per line, for $readmemh):
  beats.hex  {flags[7:0], tuser[23:0], tdata[255:0]} per group beat
             flags: 0 dq_enable, 1 substream start, 2 block_reset at that start,
             3 terminating op after this group, 4 measured section, 5 ask for the
             terminating op before the binarizer is empty
  bins.hex   {kind[1:0], value, context[7:0]} per bin, kind 0 context-coded,
             1 bypass, 2 terminating
  meta.hex   beats, bins, model ops, measured groups, measured bins, measured model ops
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from cabac.block import block_groups, pair_cycles  # noqa: E402
from cabac.residual import BlockState, group_bins  # noqa: E402

FLAG_DQ = 1
FLAG_START = 2
FLAG_RESET = 4
FLAG_TERM = 8
FLAG_MEASURE = 16
FLAG_EARLY_TERM = 32

MAX_LEVEL = 32767


def empty(width):
    return [[0] * width for _ in range(width)]


def small_level(rng):
    a = 1
    while a < 40 and rng.random() < 0.45:
        a += 1
    if rng.random() < 0.03:
        a = rng.randint(40, MAX_LEVEL)
    return a if rng.random() < 0.5 else -a


def random_block(rng, width, style):
    levels = empty(width)
    if style == "dc":
        levels[0][0] = small_level(rng)
        return levels
    if style == "dense":
        for y in range(width):
            for x in range(width):
                a = rng.randint(1, 12)
                levels[y][x] = a if rng.random() < 0.5 else -a
        return levels
    if style == "large":
        for y in range(width):
            for x in range(width):
                if rng.random() < 0.6:
                    a = rng.choice([rng.randint(1, 60), rng.randint(48, 200), rng.randint(1000, MAX_LEVEL)])
                    levels[y][x] = a if rng.random() < 0.5 else -a
        return levels
    if style == "patchy":
        groups = width // 4
        for gy in range(groups):
            for gx in range(groups):
                if rng.random() < 0.3:
                    for _ in range(rng.randint(1, 6)):
                        levels[4 * gy + rng.randrange(4)][4 * gx + rng.randrange(4)] = small_level(rng)
        if all(v == 0 for row in levels for v in row):
            levels[0][0] = 1
        return levels
    # sparse, denser towards low frequencies
    reach = rng.randint(1, 2 * width - 1)
    density = rng.uniform(0.05, 0.9)
    for y in range(width):
        for x in range(width):
            if x + y < reach and rng.random() < density * (1.0 - (x + y) / (2.0 * width)):
                levels[y][x] = small_level(rng)
    if all(v == 0 for row in levels for v in row):
        levels[rng.randrange(width)][rng.randrange(width)] = small_level(rng)
    return levels


def directed_blocks():
    """Template cases of the design review: full magnitudes across group borders and the corner."""
    blocks = []
    # Neighbours 30, 5, 3, 2 and 1 of position (3, 3), all in other groups.
    levels = empty(8)
    levels[3][3] = 9
    levels[3][4] = 30
    levels[3][5] = 5
    levels[4][3] = 3
    levels[5][3] = 2
    levels[4][4] = 1
    blocks.append(levels)
    # The same neighbours inside one group, around position (0, 0).
    levels = empty(8)
    levels[0][0] = 9
    levels[0][1] = 30
    levels[0][2] = 5
    levels[1][0] = 3
    levels[2][0] = 2
    levels[1][1] = -1
    blocks.append(levels)
    # (3, 3) beside a nonzero (4, 4) whose group below (3, 3) codes nothing.
    levels = empty(8)
    levels[3][3] = 6
    levels[4][4] = 40
    levels[3][4] = 30
    blocks.append(levels)
    # The corner alone, with the right and below groups empty.
    levels = empty(8)
    levels[3][3] = -7
    levels[4][4] = 25
    blocks.append(levels)
    # Clipped neighbours above 51 with both parities, in a 16x16 block.
    levels = empty(16)
    for y in range(8):
        for x in range(8):
            levels[y][x] = [0, 52, 53, 200, 201, 32767, -32767, 4][(x + 3 * y) % 8]
    blocks.append(levels)
    # Pass 3 after an exhausted budget, with zero levels coded in bypass.
    levels = empty(4)
    for k in range(16):
        levels[k // 4][k % 4] = [5, 0, 7, 3, 0, 2, 9, 0, 1, 0, 0, 4, 0, 6, 0, 2][k]
    blocks.append(levels)
    return blocks


class Writer:
    def __init__(self):
        self.beats = []
        self.bins = []
        self.ops = 0
        self.measured_groups = 0
        self.measured_bins = 0
        self.measured_ops = 0
        self.held = [None, None]

    def substream(self, blocks, dq, reset, early_term, measure=False):
        state = BlockState(dq)
        if reset:
            self.held = [None, None]
        first_beat = True
        for levels, chroma in blocks:
            for group in block_groups(levels, chroma):
                flags = FLAG_DQ if dq else 0
                if first_beat:
                    flags |= FLAG_START | (FLAG_RESET if reset else 0)
                    first_beat = False
                if measure:
                    flags |= FLAG_MEASURE
                bins = group_bins(state, group)
                self.beats.append([flags, group.tuser(), group.tdata()])
                for kind, ctx, value in bins:
                    self.bins.append(((0 if kind == "ctx" else 1) << 9) | (value << 8) | (ctx or 0))
                cycles = pair_cycles(bins, self.held)
                self.ops += cycles
                if measure:
                    self.measured_groups += 1
                    self.measured_bins += len(bins)
                    self.measured_ops += cycles
        if not self.beats or first_beat:
            return
        self.beats[-1][0] |= FLAG_TERM | (FLAG_EARLY_TERM if early_term else 0)
        self.bins.append((2 << 9) | (1 << 8))
        self.ops += 1

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "beats.hex"), "w") as handle:
            for flags, tuser, tdata in self.beats:
                handle.write(f"{(flags << 280) | (tuser << 256) | tdata:072x}\n")
        with open(os.path.join(folder, "bins.hex"), "w") as handle:
            for word in self.bins:
                handle.write(f"{word:03x}\n")
        with open(os.path.join(folder, "meta.hex"), "w") as handle:
            for value in (len(self.beats), len(self.bins), self.ops, self.measured_groups,
                          self.measured_bins, self.measured_ops):
                handle.write(f"{value:016x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--substreams", type=int, default=40)
    parser.add_argument("--measured", default="dense", choices=["dense", "sparse", "patchy"],
                        help="kind of 32x32 blocks in the measured section")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    writer = Writer()

    for dq in (False, True):
        for chroma in (0, 1):
            writer.substream([(levels, chroma) for levels in directed_blocks()], dq, True, False)

    styles = ["sparse", "sparse", "sparse", "dc", "dense", "large", "patchy"]
    for index in range(args.substreams):
        blocks = []
        for _ in range(rng.randint(1, 6)):
            width = 4 << rng.randint(0, 3)
            blocks.append((random_block(rng, width, rng.choice(styles)), rng.randint(0, 1)))
        writer.substream(blocks, rng.random() < 0.5, index % 3 != 0, rng.random() < 0.5)

    # 32x32 luma blocks with dependent quantization, for the throughput figures
    measured = [(random_block(rng, 32, args.measured), 0) for _ in range(2 if args.measured == "dense" else 8)]
    writer.substream(measured, True, True, False, measure=True)

    writer.write(args.out)
    print(f"{len(writer.beats)} groups, {len(writer.bins)} bins, {writer.ops} model ops")


if __name__ == "__main__":
    main()
