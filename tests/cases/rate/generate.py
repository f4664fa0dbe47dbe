#!/usr/bin/env python3
"""Writes the rate cases in tests/cases/rate, and the latency case in tests/cases/latency, from the reference model."""

import argparse
import filecmp
import os
import random
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "..", "model"))
sys.path.insert(0, os.path.join(here, ".."))

from cabac.block import BYPASS_PER_OP, block_beats, end_beat, run, schedule, start_beat  # noqa: E402
from cabac.residual import DIAG4, KIND_END, KIND_GROUP, KIND_START, diagonal_scan  # noqa: E402
from generate import ENGINES, empty_block, round_robin, signed, write_case  # noqa: E402

BLOCKS = 12


# Context-heavy content

def context_heavy_block(rng, width):
    """Levels 1 to 3, nonzero with a chance that falls with x + y, up to a random last scan position."""
    levels = empty_block(width)
    order = [(4 * gx + x, 4 * gy + y) for gx, gy in diagonal_scan(width >> 2) for x, y in DIAG4]
    extent = rng.randrange(len(order))
    for x, y in order[:extent + 1]:
        if rng.random() < max(0.03, 0.60 - 0.03 * (x + y)):
            levels[y][x] = signed(rng, rng.randint(1, 3))
    if not any(any(row) for row in levels):
        levels[0][0] = signed(rng, 1)
    return levels


def context_heavy_substream(rng, tdest):
    beats = [start_beat(tdest, rng.randint(22, 37), rng.randrange(3), True)]
    for _ in range(BLOCKS):
        beats += block_beats(tdest, context_heavy_block(rng, rng.choice([16, 32])), 0)
    beats.append(end_beat(tdest))
    return beats


# Work of each beat, as a quantizer counts it

def beat_bins(beats, result):
    """Context-coded, bypass and terminating bins of each beat, in arrival order."""
    pending = {}
    for substream in result.substreams:
        pending.setdefault(substream.tdest, []).append(substream)
    group = {}
    counts = []
    for tdest, tuser, _, _ in beats:
        kind = tuser & 7
        if kind == KIND_GROUP:
            bins = pending[tdest][0].group_bins[group[tdest]]
            group[tdest] += 1
            context = sum(1 for k, _, _ in bins if k == "ctx")
            counts.append((context, len(bins) - context, 0))
        elif kind == KIND_END:
            pending[tdest].pop(0)
            counts.append((0, 0, 1))
        else:
            if kind == KIND_START:
                group[tdest] = 0
            counts.append((0, 0, 0))
    return counts


def beat_work(counts):
    return [context / 2 + bypass / BYPASS_PER_OP + 1 for context, bypass, _ in counts]


def substream_work(beats):
    return sum(beat_work(beat_bins(beats, run(beats, ENGINES))))


def work_interleave(streams):
    """Each beat goes to the substream with the least work sent so far."""
    works = [beat_work(beat_bins(s, run(s, ENGINES))) for s in streams]
    sent = [0.0] * len(streams)
    position = [0] * len(streams)
    beats = []
    while True:
        live = [i for i, s in enumerate(streams) if position[i] < len(s)]
        if not live:
            return beats
        i = min(live, key=lambda k: (sent[k], k))
        beats.append(streams[i][position[i]])
        sent[i] += works[i][position[i]]
        position[i] += 1


# Cases

def case_context_heavy():
    """One substream sent to all eight engines, beat by beat in turn."""
    rng = random.Random(41)
    beats = context_heavy_substream(rng, 0)
    streams = [[(tdest,) + beat[1:] for beat in beats] for tdest in range(ENGINES)]
    return round_robin(streams)


# Four more traces of the same content in strict turn, seeds 1 to 4 taken in order. The bins that a
# beat carries vary with the trace (a group whose coefficients are all zero is one beat for one bin),
# and the input takes one beat a cycle.
HEAVY_SEEDS = (1, 2, 3, 4)


def case_context_heavy_seed(seed):
    def build():
        """One substream of the given seed sent to all eight engines, beat by beat in turn."""
        rng = random.Random(seed)
        beats = context_heavy_substream(rng, 0)
        streams = [[(tdest,) + beat[1:] for beat in beats] for tdest in range(ENGINES)]
        return round_robin(streams)
    return build


def case_context_mixed():
    """Eight different substreams, the eight of closest work among 40 drawn.

    Equal work keeps every engine busy to the end, so the rate is not that of a few long substreams.
    """
    return mixed_substreams(random.Random(43))


# Three more traces of different substreams interleaved by work, seeds 1 to 3 taken in order
MIXED_SEEDS = (1, 2, 3)


def case_context_mixed_seed(seed):
    def build():
        """Eight different substreams of the given seed, each beat sent to the one with the least work."""
        return mixed_substreams(random.Random(seed))
    return build


def mixed_substreams(rng):
    drawn = [context_heavy_substream(rng, 0) for _ in range(40)]
    works = [substream_work(beats) for beats in drawn]
    ranked = sorted(range(len(drawn)), key=lambda i: works[i])
    spreads = [works[ranked[i + ENGINES - 1]] / works[ranked[i]] for i in range(len(ranked) - ENGINES + 1)]
    first = spreads.index(min(spreads))
    chosen = sorted(ranked[first:first + ENGINES])
    streams = [[(tdest,) + beat[1:] for beat in drawn[i]] for tdest, i in enumerate(chosen)]
    return work_interleave(streams)


# Two 4x4 chroma blocks, picked by a search with the model and checked in the simulator. Coded in
# turn with dependent quantization, one context-coded op in four pairs two words of one bank and
# needs the word that the bank holds, as often in bank 0 as in bank 1. Such pairs are the header's
# two y prefix words, gt3 or gt1 followed by a significance flag, and significance flags of
# neighbouring words.
HELD_BLOCKS = (
    ((0, 0, 3, 1), (0, 0, 0, 2), (0, 0, 0, 3), (0, 0, 1, 0)),
    ((1, 0, 0, 0), (1, 0, 0, 3), (0, 0, 1, 1), (0, 0, 0, 0)),
)
HELD_REPEATS = 60


def case_held_words():
    """One substream of the two held-word blocks in turn sent to all eight engines, beat by beat in turn.

    An engine that loses its held words in either bank needs about 12% more ops and falls below 16.
    """
    rng = random.Random(47)
    beats = [start_beat(0, 30, 0, True)]
    for _ in range(HELD_REPEATS):
        for rows in HELD_BLOCKS:
            beats += block_beats(0, [[signed(rng, level) if level else 0 for level in row] for row in rows], 1)
    beats.append(end_beat(0))
    result = run(beats, ENGINES)
    if result.ops(0) * 1.15 > result.cycles(0):
        raise SystemExit(f"held_words: {result.ops(0)} ops with held words against {result.cycles(0)} "
                         "without, held words no longer matter enough")
    streams = [[(tdest,) + beat[1:] for beat in beats] for tdest in range(ENGINES)]
    return round_robin(streams)


# Latency: runs of 1 to 9 groups that code no level, each reaching an idle engine after a gap and each
# followed by a group with levels, in 32x32 luma blocks on engines 0 and 1. The first bin of the run's
# first group must leave the coder within 12 cycles, which the block's own assertion checks. Bit 257 of
# a beat's input word asks the rate bench for a gap before it.
LATENCY_RUNS = tuple(range(1, 10))
GAP_BIT = 1 << 257


def level_group(rng, levels, gx, gy):
    for x, y in DIAG4:
        if (x, y) == (3, 3) or rng.random() < 0.3:
            levels[4 * gy + y][4 * gx + x] = signed(rng, rng.randint(1, 3))


def empty_runs_substream(rng, tdest):
    scan = diagonal_scan(8)
    coded = [True]
    for run_length in LATENCY_RUNS:
        coded += [False] * run_length + [True]
    coded += [True] * (len(scan) - len(coded))
    levels = empty_block(32)
    gaps = []
    for order, has_levels in enumerate(coded):
        gx, gy = scan[len(scan) - 1 - order]
        if not has_levels:
            if coded[order - 1]:
                gaps.append(order)
            continue
        level_group(rng, levels, gx, gy)
    beats = [start_beat(tdest, 30, 0, True)] + block_beats(tdest, levels, 0) + [end_beat(tdest)]
    return beats, [1 + order for order in gaps]


def case_empty_runs():
    """Runs of empty groups on engines 0 and 1 in turn, with a gap before each run."""
    rng = random.Random(53)
    beats = []
    gaps = []
    for tdest in (0, 1):
        stream, marks = empty_runs_substream(rng, tdest)
        gaps += [len(beats) + mark for mark in marks]
        beats += stream
    return beats, {index: GAP_BIT for index in gaps}


# Latency when the distributor first serves an older beat. Each run reaches an idle engine after a
# long gap, behind a few groups for a second idle engine that arrive back to back and fill its queue, so
# that the last of them waits in the distributor and leaves in the cycle in which the run's first group
# would. That group then enters its queue a cycle late. Some runs have beats held back by a short gap
# (bits 259:258 of the input word, in cycles). Each run is (groups sent ahead for the second engine,
# the run as 'z' for a group that codes no level and 'L' for one with levels, short gap before each).
# 'zzzzLL' with three groups ahead puts the groups at edges 0, 2, 3, 4, 5 and 6 from the first.
DELAYED_RUNS = (
    (3, "zL", "00"),
    (3, "zzL", "000"),
    (3, "zzzL", "0000"),
    (3, "zzzzLL", "000000"),
    (3, "zLL", "000"),
    (3, "zzL", "020"),
    (3, "zzL", "001"),
    (3, "zzzL", "0200"),
    (3, "zzzL", "0011"),
    (4, "zzL", "000"),
    (4, "zzzL", "0000"),
    (5, "zzL", "000"),
    (5, "zzzzL", "00000"),
    (0, "zzL", "000"),
    (0, "zzzL", "0000"),
    (0, "zzzL", "0100"),
    (0, "zzL", "002"),
)
DELAYED_PAIRS = ((7, 6), (5, 0), (1, 2), (3, 4))
SHORT_GAP_SHIFT = 258


def delayed_runs_pair(rng, run_tdest, ahead_tdest):
    """Beats of one run engine and the engine whose groups go ahead of each run, with their gap marks."""
    scan = diagonal_scan(8)
    coded = [True]
    for _, shape, _ in DELAYED_RUNS:
        coded += [kind == "L" for kind in shape]
    coded += [True] * (len(scan) - len(coded))
    levels = empty_block(32)
    for order, has_levels in enumerate(coded):
        if has_levels:
            gx, gy = scan[len(scan) - 1 - order]
            level_group(rng, levels, gx, gy)
    run_beats = block_beats(run_tdest, levels, 0)

    ahead_groups = sum(ahead for ahead, _, _ in DELAYED_RUNS)
    ahead_beats = []
    while len(ahead_beats) < ahead_groups:
        dense = empty_block(16)
        for y in range(16):
            for x in range(16):
                dense[y][x] = signed(rng, rng.randint(1, 3))
        ahead_beats += block_beats(ahead_tdest, dense, 0)

    beats = [start_beat(run_tdest, 30, 0, True), start_beat(ahead_tdest, 30, 0, True), run_beats[0]]
    marks = {}
    position = 1
    taken = 0
    for ahead, shape, gaps in DELAYED_RUNS:
        marks[len(beats)] = GAP_BIT
        beats += ahead_beats[taken:taken + ahead]
        taken += ahead
        for gap in gaps:
            if gap != "0":
                marks[len(beats)] = marks.get(len(beats), 0) | (int(gap) << SHORT_GAP_SHIFT)
            beats.append(run_beats[position])
            position += 1
    marks[len(beats)] = GAP_BIT
    beats += run_beats[position:] + ahead_beats[taken:]
    beats += [end_beat(run_tdest), end_beat(ahead_tdest)]
    return beats, marks


def case_delayed_runs():
    """Runs of empty groups on four engines, each first group delayed a cycle by an older waiting beat."""
    rng = random.Random(59)
    beats = []
    marks = {}
    for run_tdest, ahead_tdest in DELAYED_PAIRS:
        stream, stream_marks = delayed_runs_pair(rng, run_tdest, ahead_tdest)
        marks.update({len(beats) + index: bits for index, bits in stream_marks.items()})
        beats += stream
    return beats, marks


LATENCY_CASES = {
    "empty_runs": case_empty_runs,
    "delayed_runs": case_delayed_runs,
}

CASES = {
    "context_heavy": case_context_heavy,
    **{f"context_heavy_{seed}": case_context_heavy_seed(seed) for seed in HEAVY_SEEDS},
    "context_mixed": case_context_mixed,
    **{f"context_mixed_{seed}": case_context_mixed_seed(seed) for seed in MIXED_SEEDS},
    "held_words": case_held_words,
}


# Files

def engine_ops(result, tdest):
    """Ops of one engine's substreams under the pairing schedule, and its single context-coded ops."""
    ops = singles = 0
    for substream in result.substreams:
        if substream.tdest != tdest:
            continue
        held = [None, None]
        for group in substream.group_bins:
            for kind, items in schedule(group, held):
                ops += 1
                singles += kind == "ctx" and len(items) == 1
    return ops, singles


def write_bins(folder, name, beats, result):
    counts = beat_bins(beats, result)
    with open(os.path.join(folder, f"{name}.bins.hex"), "w") as out:
        out.writelines(f"{context:08x}{bypass + terminate:08x}\n" for context, bypass, terminate in counts)
    return counts


def generate_latency(folder):
    for name, build in LATENCY_CASES.items():
        beats, marks = build()
        result, _ = write_case(folder, name, beats, 0)
        write_bins(folder, name, beats, result)
        path = os.path.join(folder, f"{name}.in.hex")
        with open(path) as source:
            words = [int(line, 16) for line in source]
        for index, bits in marks.items():
            words[index] |= bits
        with open(path, "w") as out:
            out.writelines(f"{word:072x}\n" for word in words)


def generate(folder, verbose):
    for name, build in CASES.items():
        beats = build()
        result, meta = write_case(folder, name, beats, 0)
        counts = write_bins(folder, name, beats, result)
        if verbose:
            groups = sum(len(s.group_bins) for s in result.substreams)
            work = beat_work(counts)
            works = [sum(w for w, b in zip(work, beats) if b[0] == tdest) for tdest in sorted(result.words)]
            ops, singles = engine_ops(result, 0)
            print(f"{name}: {meta[0]} beats, {meta[1]} words, {meta[2]} bins "
                  f"({meta[3]} context coded), {meta[4]} substreams, {meta[5]} cycles at most")
            print(f"  {result.bins / groups:.1f} bins a group, {meta[2] / meta[0]:.1f} bins a beat, "
                  f"{100 * result.context_bins / result.bins:.0f}% context coded, "
                  f"work {min(works):.0f} to {max(works):.0f} a substream, "
                  f"schedule {min(result.bins_per_op(t) for t in result.words):.2f} to "
                  f"{max(result.bins_per_op(t) for t in result.words):.2f} bins an op, "
                  f"engine 0: {ops} ops, {singles} of them single context-coded bins, "
                  f"{result.cycles(0)} cycles of the word-pair schedule")


def compare(scratch, folder):
    fresh = sorted(f for f in os.listdir(scratch) if f.endswith(".hex"))
    kept = sorted(f for f in os.listdir(folder) if f.endswith(".hex")) if os.path.isdir(folder) else []
    problems = [f"missing {f}" for f in fresh if f not in kept]
    problems += [f"not generated {f}" for f in kept if f not in fresh]
    problems += [f"differs {f}" for f in fresh if f in kept and
                 not filecmp.cmp(os.path.join(scratch, f), os.path.join(folder, f), False)]
    return problems


def check(folder, latency_folder):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, False)
        problems = compare(scratch, folder)
    with tempfile.TemporaryDirectory() as scratch:
        generate_latency(scratch)
        problems += compare(scratch, latency_folder)
    for problem in problems:
        print(problem)
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with the kept files")
    parser.add_argument("--out", default=here)
    parser.add_argument("--latency-out", default=os.path.join(here, "..", "latency"))
    args = parser.parse_args()
    if args.check:
        if not check(args.out, args.latency_out):
            print("FAIL: rate cases differ from the generator")
            return 1
        print("PASS: rate cases match the generator")
        return 0
    generate(args.out, True)
    os.makedirs(args.latency_out, exist_ok=True)
    generate_latency(args.latency_out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
