"""Residual decoder: parses substream bytes back to levels, given the block sizes a decoder knows."""

from .arith import ArithDecoder, DecodeError
from .residual import (DIAG4, KIND_CONTEXT, KIND_END, KIND_GROUP, KIND_SAVE, KIND_START,
                       NEIGHBOURS, PASS1_BUDGET, QUANT_NEXT, RICE_CUTOFF, SCAN_INDEX4, GroupBeat,
                       ctx_csbf, ctx_gt1, ctx_gt3, ctx_last, ctx_par, diagonal_scan, gtx_index,
                       initial_contexts, last_base, last_context_layout, pack_context_set,
                       passone_value, rice_parameter, sig_context, unpack_context_set)

ESCAPE_LIMIT = 32


def decode_rice(decoder, k):
    prefix = 0
    while prefix < RICE_CUTOFF and decoder.decode_bypass(1):
        prefix += 1
    if prefix < RICE_CUTOFF:
        return (prefix << k) + decoder.decode_bypass(k)
    j = k + 1
    escape = 0
    while decoder.decode_bypass(1):
        escape += 1 << j
        j += 1
        if j > ESCAPE_LIMIT:
            raise DecodeError("exponential Golomb prefix too long")
    return (RICE_CUTOFF << k) + escape + decoder.decode_bypass(j)


class BlockDecoder:
    def __init__(self, decoder, contexts, width, chroma, dq):
        self.decoder = decoder
        self.contexts = contexts
        self.width = width
        self.log2_width = width.bit_length() - 1
        self.chroma = chroma
        self.dq = dq
        # pass-one values while a group's pass 1 runs, full magnitudes after
        self.magnitude = [[0] * width for _ in range(width)]
        self.levels = [[0] * width for _ in range(width)]

    def decision(self, ctx):
        return self.decoder.decode_decision(self.contexts[ctx])

    def neighbours(self, x, y):
        s1 = ns = total = 0
        for dx, dy in NEIGHBOURS:
            if x + dx < self.width and y + dy < self.width:
                a = self.magnitude[y + dy][x + dx]
                s1 += passone_value(a)
                ns += a > 0
                total += a
        return s1, ns, total

    def last_position(self):
        c_max = 2 * self.log2_width - 1
        offset, shift = last_context_layout(self.log2_width, self.chroma)
        prefixes = []
        for axis in (0, 1):
            g = 0
            while g < c_max and self.decision(ctx_last(axis, offset + (g >> shift))):
                g += 1
            prefixes.append(g)
        coordinates = []
        for g in prefixes:
            if g < 4:
                coordinates.append(g)
            else:
                coordinates.append(last_base(g) + self.decoder.decode_bypass((g >> 1) - 1))
        return coordinates

    def next_quant(self, q, a):
        return QUANT_NEXT[q][a & 1] if self.dq else 0

    def run(self):
        last_x, last_y = self.last_position()
        if last_x >= self.width or last_y >= self.width:
            raise DecodeError(f"last position {(last_x, last_y)} outside a {self.width} block")
        scan = diagonal_scan(self.width >> 2)
        last_group = scan.index((last_x >> 2, last_y >> 2))
        last_scan = SCAN_INDEX4[(last_x & 3, last_y & 3)]
        coded = {}
        q = 0
        for i in range(last_group, -1, -1):
            gx, gy = scan[i]
            first = i == last_group
            n0 = last_scan if first else 15
            if not first and i > 0:
                t = min(coded.get((gx + 1, gy), 0) + coded.get((gx, gy + 1), 0), 1)
                if not self.decision(ctx_csbf(self.chroma, t)):
                    coded[(gx, gy)] = 0
                    continue
            q = self.group(gx, gy, n0, first, i, q)
            coded[(gx, gy)] = int(any(self.magnitude[4 * gy + y][4 * gx + x] for x, y in DIAG4))
        return self.levels

    def group(self, gx, gy, n0, first, group_index, q):
        positions = [(4 * gx + x, 4 * gy + y) for x, y in DIAG4]
        budget = PASS1_BUDGET
        dc_inferable = not first and group_index > 0
        seen_nonzero = False
        n = n0
        while n >= 0 and budget >= 4:
            xc, yc = positions[n]
            s1, ns, _ = self.neighbours(xc, yc)
            d = xc + yc
            is_last = first and n == n0
            if is_last or (n == 0 and dc_inferable and not seen_nonzero):
                sig = 1
            else:
                sig = self.decision(sig_context(self.chroma, q, s1, d))
                budget -= 1
            value = 0
            if sig:
                seen_nonzero = True
                j = gtx_index(self.chroma, is_last, s1, ns, d)
                value = 1 + self.decision(ctx_gt1(j))
                budget -= 1
                if value > 1:
                    value = 2 + self.decision(ctx_par(j))
                    value += 2 * self.decision(ctx_gt3(j))
                    budget -= 2
            self.magnitude[yc][xc] = value
            q = self.next_quant(q, value)
            n -= 1
        pass1_end = n + 1

        for n in range(n0, pass1_end - 1, -1):
            xc, yc = positions[n]
            if self.magnitude[yc][xc] >= 4:
                k = rice_parameter(self.neighbours(xc, yc)[2], 4)
                self.magnitude[yc][xc] += 2 * decode_rice(self.decoder, k)

        for n in range(pass1_end - 1, -1, -1):
            xc, yc = positions[n]
            k = rice_parameter(self.neighbours(xc, yc)[2], 0)
            zero = (1 if q < 2 else 2) << k
            value = decode_rice(self.decoder, k)
            a = 0 if value == zero else value + 1 if value < zero else value
            self.magnitude[yc][xc] = a
            q = self.next_quant(q, a)

        for n in range(n0, -1, -1):
            xc, yc = positions[n]
            a = self.magnitude[yc][xc]
            if a:
                self.levels[yc][xc] = -a if self.decoder.decode_bypass(1) else a
        return q


class DecodedSubstream:
    def __init__(self, levels, saved_set, contexts, aligned, bits_read):
        self.levels = levels
        self.saved_set = saved_set
        self.contexts = contexts
        self.aligned = aligned
        self.bits_read = bits_read


def decode_substream(data, qp, init_type, blocks, context_set=None, save_after=None):
    """Decode one substream. blocks is a list of (width, chroma, dq); save_after counts the
    blocks ahead of a SAVE, whose context set is returned."""
    if context_set is not None:
        contexts = unpack_context_set(context_set)
    else:
        contexts = initial_contexts(qp, init_type)
    decoder = ArithDecoder(data)
    levels = []
    saved = None
    for index, (width, chroma, dq) in enumerate(blocks):
        if save_after == index:
            saved = pack_context_set(contexts)
        levels.append(BlockDecoder(decoder, contexts, width, chroma, dq).run())
    if save_after == len(blocks):
        saved = pack_context_set(contexts)
    if decoder.decode_terminate() != 1:
        raise DecodeError("terminating bin is not 1 after the last block")
    bits_read = decoder.position
    aligned = decoder.check_alignment()
    return DecodedSubstream(levels, saved, contexts, aligned, bits_read)


# Side information from an input beat sequence

class SubstreamInput:
    def __init__(self, tdest, qp, init_type, dq):
        self.tdest = tdest
        self.qp = qp
        self.init_type = init_type
        self.dq = dq
        self.context_set = None
        self.blocks = []
        self.levels = []
        self.save_after = None


def parse_input(beats):
    """Split well-formed input beats into substreams with their blocks and levels."""
    substreams = []
    open_by_dest = {}
    for tdest, tuser, tlast, tdata in beats:
        kind = tuser & 7
        if kind == KIND_START:
            current = SubstreamInput(tdest, tdata & 63, min((tdata >> 6) & 3, 2), (tdata >> 8) & 1)
            open_by_dest[tdest] = current
            substreams.append(current)
            continue
        current = open_by_dest[tdest]
        if kind == KIND_CONTEXT:
            if current.context_set is None:
                current.context_set = []
            current.context_set += [(tdata >> (64 * i)) & ((1 << 64) - 1) for i in range(4)]
        elif kind == KIND_GROUP:
            group = GroupBeat.from_beat(tuser, tdata)
            width = 4 << group.size
            if group.first:
                current.blocks.append((width, group.chroma, current.dq))
                current.levels.append([[0] * width for _ in range(width)])
            block = current.levels[-1]
            for k, level in enumerate(group.levels):
                block[4 * group.group_y + k // 4][4 * group.group_x + k % 4] = level
        elif kind == KIND_SAVE:
            current.save_after = len(current.blocks)
        elif kind == KIND_END:
            del open_by_dest[tdest]
    return substreams


def split_output(words):
    """Per tdest, the substreams' byte strings and the saved context sets, in order."""
    data = {}
    sets = {}
    pending = {}
    pending_set = {}
    for tdest, tuser, tlast, tkeep, tdata in words:
        if tuser:
            pending_set.setdefault(tdest, []).append(tdata)
            if tlast:
                sets.setdefault(tdest, []).append(pending_set.pop(tdest))
            continue
        count = bin(tkeep).count("1")
        chunk = bytes((tdata >> (8 * i)) & 0xFF for i in range(count))
        pending[tdest] = pending.get(tdest, b"") + chunk
        if tlast:
            data.setdefault(tdest, []).append(pending.pop(tdest))
    return data, sets


def decode_case(beats, words):
    """Decode every substream of a case; returns (SubstreamInput, DecodedSubstream) pairs."""
    inputs = parse_input(beats)
    data, sets = split_output(words)
    results = []
    for tdest in sorted({s.tdest for s in inputs}):
        streams = [s for s in inputs if s.tdest == tdest]
        for index, stream in enumerate(streams):
            decoded = decode_substream(data[tdest][index], stream.qp, stream.init_type,
                                       stream.blocks, stream.context_set, stream.save_after)
            results.append((stream, decoded))
        saved = [s for s in streams if s.save_after is not None]
        if len(sets.get(tdest, [])) != len(saved):
            raise DecodeError(f"tdest {tdest}: {len(sets.get(tdest, []))} saved sets, "
                              f"{len(saved)} expected")
    return results, sets
