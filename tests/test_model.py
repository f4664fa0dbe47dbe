import os
import random
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from cabac.arith import ArithDecoder, ArithEncoder, ContextState, init_context  # noqa: E402
from cabac.block import (block_beats, block_groups, context_beats, end_beat, pair_cycles,  # noqa: E402
                         run, save_beat, start_beat, word_pair_cycles)
from cabac.decode import decode_case, decode_substream  # noqa: E402
from cabac.residual import (DIAG4, BlockState, ctx_csbf, ctx_gt1, ctx_gt3, ctx_last,  # noqa: E402
                            ctx_par, ctx_sig, diagonal_scan, group_bins, initial_contexts,
                            last_split, pack_context_set, rice_bins, rice_parameter,
                            unpack_context_set)

CASES = os.path.join(HERE, "cases")
CASE_NAMES = ["workload", "random", "extreme", "wavefront", "dr4", "budget", "final_group"]


def clip_parity(a):
    return min(a, 50 + (a & 1))


def clip15(a):
    return min(a, 15)


def all_group_bins(levels, chroma, dq=True, magnitude=None):
    state = BlockState(dq, magnitude)
    return [group_bins(state, g) for g in block_groups(levels, chroma)]


def random_levels(rng, width, density, largest):
    levels = [[0] * width for _ in range(width)]
    for y in range(width):
        for x in range(width):
            if rng.random() < density:
                a = rng.randint(1, 4) if rng.random() < 0.7 else rng.randint(1, largest)
                levels[y][x] = -a if rng.random() < 0.5 else a
    if not any(any(row) for row in levels):
        levels[0][0] = 1
    return levels


# Arithmetic coder

def test_empty_substream_known_answer():
    # terminating 1 from range 510: seven outstanding ones, then 01, whose 1 is the alignment one
    encoder = ArithEncoder()
    encoder.encode_terminate(1)
    assert encoder.finish() == bytes([0xFE, 0x80])


def test_alignment_check():
    # the flush's last bit must be the only one after the terminating bin
    for data, aligned in [(bytes([0xFE, 0x80]), True), (bytes([0xFE, 0xC0]), False),
                          (bytes([0xFE, 0x40]), False), (bytes([0xFE, 0x80, 0x00]), False)]:
        decoder = ArithDecoder(data)
        assert decoder.decode_terminate() == 1
        assert decoder.position == 9
        assert decoder.check_alignment() == aligned


def test_one_decision_known_answer():
    ctx = init_context(35, 0, 32)
    assert (ctx.p0, ctx.p1, ctx.w) == (440, 7040, 0)
    assert ctx.mps == 0 and ctx.lps(510) == 206
    encoder = ArithEncoder()
    encoder.encode_decision(ctx, 0)
    encoder.encode_terminate(1)
    assert encoder.finish() == bytes([0x97, 0x80])
    assert (ctx.p0, ctx.p1) == (330, 6820)


def test_context_update_and_init():
    ctx = ContextState(440, 7040, 0)
    ctx.update(1)
    assert (ctx.p0, ctx.p1) == (585, 7331)
    assert init_context(0, 0, 63) == ContextState(8, 128, 0)
    assert init_context(63, 12, 0) == ContextState(103 << 3, 103 << 7, 12)
    ctx = init_context(63, 12, 63)
    assert ctx == ContextState(127 << 3, 127 << 7, 12)
    assert ContextState.unpack(ctx.pack()) == ctx


def test_coder_round_trip():
    rng = random.Random(2)
    for _ in range(100):
        contexts = [init_context(rng.randrange(64), rng.randrange(16), rng.randrange(64))
                    for _ in range(4)]
        mirror = [c.copy() for c in contexts]
        encoder = ArithEncoder()
        ops = []
        for _ in range(rng.randrange(200)):
            pick = rng.random()
            if pick < 0.6:
                index, value = rng.randrange(4), int(rng.random() < 0.8)
                encoder.encode_decision(contexts[index], value)
                ops.append(("ctx", index, value))
            elif pick < 0.95:
                count = rng.randint(1, 8)
                value = rng.getrandbits(count)
                encoder.encode_bypass(value, count)
                ops.append(("bypass", count, value))
            else:
                encoder.encode_terminate(0)
                ops.append(("terminate", 0, 0))
        encoder.encode_terminate(1)
        decoder = ArithDecoder(encoder.finish())
        for kind, a, b in ops:
            if kind == "ctx":
                assert decoder.decode_decision(mirror[a]) == b
            elif kind == "bypass":
                assert decoder.decode_bypass(a) == b
            else:
                assert decoder.decode_terminate() == 0
        assert decoder.decode_terminate() == 1
        assert decoder.check_alignment()


# Context map and binarizations

def test_context_map():
    used = [ctx_gt1(j) for j in range(32)] + [ctx_par(j) for j in range(32)]
    used += [ctx_gt3(j) for j in range(32)] + [ctx_csbf(c, t) for c in (0, 1) for t in (0, 1)]
    used += [ctx_sig(0, s, o) for s in range(3) for o in range(12)]
    used += [ctx_sig(1, s, o) for s in range(3) for o in range(8)]
    used += [ctx_last(axis, m) for axis in (0, 1) for m in range(23)]
    assert len(used) == len(set(used)) and max(used) < 256
    assert {ctx_sig(0, 1, o) >> 2 for o in range(12)} == set(range(32, 38))
    assert {ctx_sig(1, 1, o) & 1 for o in range(8)} == {1}
    assert ctx_last(1, 22) == 4 * 53 + 1
    assert (ctx_gt1(5) >> 2, ctx_par(5) >> 2) == (5, 5)


def test_context_set_words():
    contexts = initial_contexts(32, 0)
    words = pack_context_set(contexts)
    assert len(words) == 128 and all(w >> 56 == 0 for w in words)
    assert unpack_context_set(words) == contexts
    # word 1 is address 0 of bank 1, so gt1[0] in slot 0 and par[0] in slot 1
    assert words[1] & ((1 << 28) - 1) == contexts[ctx_gt1(0)].pack()
    assert words[1] >> 28 == contexts[ctx_par(0)].pack()


def test_binarizations():
    assert rice_bins(3, 0) == [1, 1, 1, 0]
    assert rice_bins(5, 0) == [1] * 5 + [0, 0]
    assert rice_bins(7, 0) == [1] * 5 + [1, 0, 0, 0]
    assert rice_bins(13, 1) == [1] * 5 + [0, 1, 1]
    assert max(len(rice_bins(v, k)) for v in range(32768) for k in range(4)) == 33
    assert [last_split(p) for p in (3, 4, 7, 8, 12, 31)] == \
        [(3, 0, 0), (4, 0, 1), (5, 1, 1), (6, 0, 2), (7, 0, 2), (9, 7, 3)]
    assert diagonal_scan(4) == DIAG4


def test_budget_limits_pass_one():
    levels = [[5] * 8 for _ in range(8)]
    groups = all_group_bins(levels, 0)
    # first group: two last prefixes of 5 bins, last sig inferred, seven positions in pass 1
    assert sum(kind == "ctx" for kind, _, _ in groups[0]) == 10 + 3 + 6 * 4
    # inner group: csbf and exactly 28 pass-1 bins
    assert sum(kind == "ctx" for kind, _, _ in groups[1]) == 1 + 28


# Pairing

def test_pairing_rules():
    sig = ctx_sig(0, 0, 0)
    assert pair_cycles([("ctx", sig, 0), ("ctx", sig, 0)]) == 1
    assert pair_cycles([("ctx", ctx_gt1(3), 1), ("ctx", ctx_par(3), 0)]) == 1
    assert pair_cycles([("ctx", ctx_gt3(0), 1), ("ctx", sig, 0)]) == 2
    assert pair_cycles([("ctx", ctx_gt3(0), 1), ("ctx", ctx_gt1(7), 0)]) == 1
    assert pair_cycles([("bypass", None, 1)] * 17) == 3
    assert pair_cycles([("ctx", sig, 0), ("bypass", None, 1), ("ctx", sig, 0)]) == 3
    # a bank's held word lets a pair use two words of that bank
    gt3_sig = [("ctx", ctx_gt3(0), 1), ("ctx", sig, 0)]
    assert pair_cycles(gt3_sig, [sig >> 2, None]) == 1
    assert pair_cycles(gt3_sig, [ctx_gt3(0) >> 2, None]) == 1
    assert pair_cycles(gt3_sig, [None, sig >> 2]) == 2
    assert word_pair_cycles(gt3_sig) == 2
    held = [None, None]
    assert pair_cycles([("ctx", sig, 0)], held) == 1 and held == [sig >> 2, None]


# Whole block

def test_block_errors():
    assert run([(8, 1, 1, 32)]).dest_error
    assert run([(0, 5, 1, 0)]).format_error
    assert run([save_beat(0)]).format_error
    assert run([end_beat(0)]).format_error
    assert run([start_beat(0, 30), start_beat(0, 30)]).format_error
    assert run(context_beats(0, [0] * 128)[:1]).format_error
    good = run([start_beat(0, 30), save_beat(0), end_beat(0)])
    assert not good.format_error and not good.dest_error
    assert len(good.context_words(0)) == 128 and good.context_words(0)[-1].tlast == 1
    data = good.data_words(0)
    assert len(data) == 1 and data[0].tlast == 1 and data[0].tkeep == 0x03


def test_random_blocks_decode():
    rng = random.Random(7)
    for trial in range(60):
        qp, init_type, dq = rng.randrange(64), rng.randrange(4), rng.random() < 0.5
        beats = [start_beat(0, qp, init_type, dq)]
        loaded = None
        if rng.random() < 0.3:
            loaded = pack_context_set([ContextState(rng.randrange(1024), rng.randrange(16384),
                                                    rng.randrange(16)) for _ in range(256)])
            beats += context_beats(0, loaded)
        blocks, levels = [], []
        for _ in range(rng.randint(1, 3)):
            width, chroma = rng.choice([4, 8, 16, 32]), rng.randint(0, 1)
            block = random_levels(rng, width, rng.random(), 32767)
            beats += block_beats(0, block, chroma)
            blocks.append((width, chroma, dq))
            levels.append(block)
        beats.append(end_beat(0))
        result = run(beats)
        stream = result.substreams[0]
        decoded = decode_substream(stream.data, qp, init_type, blocks, loaded)
        assert decoded.levels == levels, trial
        assert decoded.aligned


# Generated cases

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(name):
    beats = [((w >> 284) & 15, (w >> 260) & 0xFFFFFF, (w >> 256) & 1, w & ((1 << 256) - 1))
             for w in read_hex(os.path.join(CASES, f"{name}.in.hex"))]
    words = [((w >> 80) & 15, (w >> 76) & 1, (w >> 72) & 1, (w >> 64) & 0xFF, w & ((1 << 64) - 1))
             for w in read_hex(os.path.join(CASES, f"{name}.out.hex"))]
    meta = read_hex(os.path.join(CASES, f"{name}.meta.hex"))
    return beats, words, meta


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_decodes(name):
    beats, words, meta = load_case(name)
    assert meta[0] == len(beats) and meta[1] == len(words)
    result = run(beats)
    assert [w.as_tuple() for w in result.all_words()] == words
    assert meta[2:6] == [result.bins, result.context_bins, len(result.words), result.max_cycles()]
    kinds = {tuser & 7 for _, tuser, _, _ in beats}
    assert bool(meta[6] & 1) == (3 in kinds) and bool(meta[6] & 2) == (2 in kinds)

    decoded, sets = decode_case(beats, words)
    for stream, result_stream in decoded:
        assert result_stream.levels == stream.levels
        assert result_stream.aligned
    for tdest, saved_sets in sets.items():
        expected = [d.saved_set for s, d in decoded if s.tdest == tdest and s.save_after is not None]
        assert saved_sets == expected


def test_wavefront_chain():
    beats, words, _ = load_case("wavefront")
    decoded, sets = decode_case(beats, words)
    streams = [s for s, _ in decoded]
    assert [s.tdest for s in streams] == [0, 1, 2, 3]
    assert streams[0].context_set is None
    for row in range(1, 4):
        assert streams[row].context_set == sets[row - 1][0]
    assert [len(s.blocks) for s in streams] == [12, 9, 6, 0]
    assert [s.save_after for s in streams] == [3, 0, 3, 0]


def test_workload_pairing():
    beats = load_case("workload")[0]
    dests = sorted({beat[0] for beat in beats})
    assert dests == list(range(len(dests)))
    result = run(beats)
    for tdest in dests:
        groups = sum(len(s.group_bins) for s in result.substreams if s.tdest == tdest)
        assert 160 <= groups <= 240
        assert result.bins_per_cycle(tdest) >= 2.2


# Design review DR4

def dr4_pass2_block():
    levels = [[0] * 4 for _ in range(4)]
    for (x, y), a in {(0, 0): 10, (1, 0): 30, (2, 0): 5, (0, 1): 3, (0, 2): 2, (1, 1): 1}.items():
        levels[y][x] = a
    return levels


def test_dr4_exact_sum_sets_rice_parameter():
    state = BlockState(True)
    group = block_groups(dr4_pass2_block(), 0)[0]
    group_bins(state, group)
    assert state.template(0, 0)[2] == 41
    assert (rice_parameter(41, 4), rice_parameter(6 + 20, 4)) == (2, 0)
    assert (rice_parameter(41, 0), rice_parameter(26, 0)) == (3, 2)
    exact = all_group_bins(dr4_pass2_block(), 0)
    assert all_group_bins(dr4_pass2_block(), 0, magnitude=clip15) != exact
    # remainder of (0, 0): (10 - 4) >> 1 = 3 with k = 2 is 0 then 11
    assert all_group_bins(dr4_pass2_block(), 0, magnitude=clip_parity) == exact

    pass3 = [[10, 30, 5, 3], [3, 1, 2, 2], [2, 2, 2, 2], [2, 2, 2, 2]]
    exact = all_group_bins(pass3, 0)
    assert all_group_bins(pass3, 0, magnitude=clip15) != exact


def test_dr4_below_right_neighbour():
    levels = [[0] * 8 for _ in range(8)]
    levels[4][4], levels[3][3], levels[0][0] = 40, 7, -2
    with_corner = all_group_bins(levels, 0)
    state = BlockState(True)
    for group in block_groups(levels, 0)[:-1]:
        group_bins(state, group)
    assert state.template(3, 3) == (4, 1, 40)
    levels[4][4] = 1
    without_corner = all_group_bins(levels, 0)
    assert with_corner[-1] != without_corner[-1]


def test_dr4_clip_keeps_rice_and_contexts():
    rng = random.Random(4)
    for values in ((52, 53, 100, 101, 32767), (50, 51, 49, 32766, 60)):
        levels = [[0] * 8 for _ in range(8)]
        for (x, y), a in zip(((1, 0), (2, 0), (0, 1), (0, 2), (1, 1)), values):
            levels[y][x] = a
            levels[y + 4][x + 4] = a
        levels[0][0], levels[4][4], levels[3][3] = 6, 2, 5
        assert all_group_bins(levels, 0, magnitude=clip_parity) == all_group_bins(levels, 0)
    # a lone large neighbour shows the parity: a plain clip at 50 changes the odd ones
    for value in (52, 53, 100, 101, 32766, 32767):
        levels = [[3, value, 0, 0], [0] * 4, [0] * 4, [0] * 4]
        exact = all_group_bins(levels, 0)
        assert all_group_bins(levels, 0, magnitude=clip_parity) == exact
        assert (all_group_bins(levels, 0, magnitude=lambda a: min(a, 50)) == exact) == (value % 2 == 0)
    for _ in range(40):
        width = rng.choice([4, 8, 16, 32])
        levels = random_levels(rng, width, rng.random(), 32767)
        chroma = rng.randint(0, 1)
        assert all_group_bins(levels, chroma, magnitude=clip_parity) == \
            all_group_bins(levels, chroma)
