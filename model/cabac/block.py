"""The whole block: input beats in, substream words and saved context sets out."""

from .arith import ArithEncoder
from .residual import (CONTEXT_CLASS, KIND_CONTEXT, KIND_END, KIND_GROUP, KIND_SAVE, KIND_START,
                       DIAG4, BlockState, GroupBeat, InputError, diagonal_scan, group_bins,
                       initial_contexts, pack_context_set, unpack_context_set)

ENGINES = 8
CONTEXT_BEATS = 32
BYPASS_PER_OP = 8


# Pairing schedule

def pairable(first, second, held=(None, None)):
    """Two context-coded bins share a cycle unless they need different words of one bank,
    neither of which is the word that the bank holds in its register."""
    if (first & 1) != (second & 1) or (first >> 2) == (second >> 2):
        return True
    return held[first & 1] in (first >> 2, second >> 2)


def header_ends(first, second):
    return CONTEXT_CLASS[first] == "last" and CONTEXT_CLASS[second] != "last"


def hold(held, contexts):
    for ctx in contexts:
        held[ctx & 1] = ctx >> 2


def schedule(bins, held=None):
    """Ops of one group's bin list: ("ctx", [(ctx, bin), ...]) or ("bypass", [bin, ...]).

    held is the word that each bank holds after the ops before, None for none, and is updated.
    """
    if held is None:
        held = [None, None]
    ops = []
    i = 0
    total = len(bins)
    while i < total:
        kind, ctx, value = bins[i]
        if kind == "ctx":
            if (i + 1 < total and bins[i + 1][0] == "ctx" and not header_ends(ctx, bins[i + 1][1])
                    and pairable(ctx, bins[i + 1][1], held)):
                ops.append(("ctx", [(ctx, value), (bins[i + 1][1], bins[i + 1][2])]))
                hold(held, (ctx, bins[i + 1][1]))
                i += 2
            else:
                ops.append(("ctx", [(ctx, value)]))
                hold(held, (ctx,))
                i += 1
        else:
            j = i
            while j < total and j - i < BYPASS_PER_OP and bins[j][0] == "bypass":
                j += 1
            ops.append(("bypass", [bins[k][2] for k in range(i, j)]))
            i = j
    return ops


def pair_cycles(bins, held=None):
    return len(schedule(bins, held))


def word_pair_cycles(bins):
    """Cycles of the word-pair schedule, the reference figure of the test cases: two consecutive
    context-coded bins share a cycle unless they need different words of one bank, with no held
    words, and up to eight consecutive bypass bins share a cycle."""
    cycles = 0
    i = 0
    total = len(bins)
    while i < total:
        kind, ctx, _ = bins[i]
        if kind == "ctx":
            i += 2 if i + 1 < total and bins[i + 1][0] == "ctx" and pairable(ctx, bins[i + 1][1]) else 1
        else:
            j = i
            while j < total and j - i < BYPASS_PER_OP and bins[j][0] == "bypass":
                j += 1
            i = j
        cycles += 1
    return cycles


# Beats

def start_beat(tdest, qp, init_type=0, dq=False):
    return (tdest, KIND_START, 1, (qp & 63) | ((init_type & 3) << 6) | (int(bool(dq)) << 8))


def context_beats(tdest, words):
    beats = []
    for b in range(CONTEXT_BEATS):
        data = 0
        for i in range(4):
            data |= (words[4 * b + i] & ((1 << 64) - 1)) << (64 * i)
        beats.append((tdest, KIND_CONTEXT, int(b == CONTEXT_BEATS - 1), data))
    return beats


def save_beat(tdest):
    return (tdest, KIND_SAVE, 1, 0)


def end_beat(tdest):
    return (tdest, KIND_END, 1, 0)


def block_groups(levels, chroma):
    """Group beats of one square block (levels[y][x]) from the last significant group to (0, 0)."""
    width = len(levels)
    size = width.bit_length() - 3
    scan = diagonal_scan(width >> 2)
    last = None
    for i, (gx, gy) in enumerate(scan):
        for n, (x, y) in enumerate(DIAG4):
            if levels[4 * gy + y][4 * gx + x]:
                last = (i, n)
    if last is None:
        return []
    groups = []
    for i in range(last[0], -1, -1):
        gx, gy = scan[i]
        raster = [levels[4 * gy + k // 4][4 * gx + k % 4] for k in range(16)]
        first = int(i == last[0])
        groups.append(GroupBeat(first, last[1] if first else 0, gx, gy, size, chroma, raster))
    return groups


def block_beats(tdest, levels, chroma):
    return [(tdest, g.tuser(), g.tlast(), g.tdata()) for g in block_groups(levels, chroma)]


# Engine

class OutputWord:
    __slots__ = ("tdest", "tuser", "tlast", "tkeep", "tdata")

    def __init__(self, tdest, tuser, tlast, tkeep, tdata):
        self.tdest = tdest
        self.tuser = tuser
        self.tlast = tlast
        self.tkeep = tkeep
        self.tdata = tdata

    def as_tuple(self):
        return (self.tdest, self.tuser, self.tlast, self.tkeep, self.tdata)

    def __repr__(self):
        return f"OutputWord{self.as_tuple()}"


class Substream:
    """One substream from START to END, with what a decoder needs to parse it."""

    def __init__(self, tdest, qp, init_type, dq):
        self.tdest = tdest
        self.qp = qp
        self.init_type = init_type
        self.dq = dq
        self.loaded_set = None
        self.blocks = []
        self.save_after = None
        self.saved_set = None
        self.group_bins = []
        self.data = b""
        self.context_bins = 0
        self.bypass_bins = 0
        self.terminate_bins = 0
        self.cycles = 0
        self.ops = 0
        self.closed = False
        self.undefined = False

    @property
    def bins(self):
        return self.context_bins + self.bypass_bins + self.terminate_bins


class Engine:
    def __init__(self, tdest):
        self.tdest = tdest
        self.state = "idle"
        self.substream = None
        self.words = []
        self.context_words = []

    def _fail(self, result):
        result.format_error = True
        if self.substream is not None and not self.substream.closed:
            self.substream.undefined = True
        self.state = "error"

    def _emit_data(self, final=False):
        bits = self.encoder.bits
        while len(bits) - self.emitted >= 64:
            chunk = bits[self.emitted:self.emitted + 64]
            self.emitted += 64
            self._data_word(chunk, 8, 0)
        if final:
            rest = bits[self.emitted:]
            self.emitted = len(bits)
            if rest:
                self._data_word(rest, len(rest) // 8, 1)
            else:
                # the last full word carries tlast when the substream ends on a word boundary
                for word in reversed(self.words):
                    if word.tuser == 0:
                        word.tlast = 1
                        break

    def _data_word(self, bits, count, last):
        data = 0
        for byte in range(count):
            value = 0
            for bit in bits[8 * byte:8 * byte + 8]:
                value = (value << 1) | bit
            data |= value << (8 * byte)
        self.words.append(OutputWord(self.tdest, 0, last, (1 << count) - 1, data))

    def beat(self, kind, tuser, tlast, tdata, result):
        if kind == KIND_START:
            if self.state in ("open", "loading"):
                self._fail(result)
                return
            qp, init_type, dq = tdata & 63, (tdata >> 6) & 3, (tdata >> 8) & 1
            self.substream = Substream(self.tdest, qp, min(init_type, 2), dq)
            result.substreams.append(self.substream)
            self.contexts = initial_contexts(qp, init_type)
            self.block_state = BlockState(dq)
            self.encoder = ArithEncoder()
            self.held = [None, None]
            self.emitted = 0
            self.loaded = 0
            self.load_words = []
            self.block_open = False
            self.state = "loading"
            return

        if self.state == "error":
            return

        if kind == KIND_CONTEXT:
            if self.state != "loading" or self.loaded >= CONTEXT_BEATS:
                self._fail(result)
                return
            self.load_words += [(tdata >> (64 * i)) & ((1 << 64) - 1) for i in range(4)]
            self.loaded += 1
            if self.loaded == CONTEXT_BEATS:
                self.contexts = unpack_context_set(self.load_words)
                self.substream.loaded_set = list(self.load_words)
            return

        if kind in (KIND_GROUP, KIND_SAVE) and self.state == "idle":
            self._fail(result)
            return
        # An END with no open substream breaks the order in the same way, so it is flagged too.
        if kind == KIND_END and self.state == "idle":
            self._fail(result)
            return
        if self.state == "loading" and 0 < self.loaded < CONTEXT_BEATS:
            raise InputError(f"tdest {self.tdest}: context set cut short after {self.loaded} beats")
        self.state = "open"
        substream = self.substream

        if kind == KIND_GROUP:
            beat = GroupBeat.from_beat(tuser, tdata)
            if beat.first:
                if self.block_open:
                    raise InputError(f"tdest {self.tdest}: block started inside a block")
                substream.blocks.append((4 << beat.size, beat.chroma, substream.dq))
            elif not self.block_open:
                raise InputError(f"tdest {self.tdest}: group outside a block")
            if tlast != beat.tlast():
                raise InputError(f"tdest {self.tdest}: tlast {tlast} on group "
                                 f"{(beat.group_x, beat.group_y)}")
            bins = group_bins(self.block_state, beat)
            self.block_open = bool(self.block_state.pending)
            substream.group_bins.append(bins)
            self._code(bins)
            substream.cycles += word_pair_cycles(bins)
            substream.ops += pair_cycles(bins, self.held)
            self._emit_data()
            return

        if self.block_open:
            raise InputError(f"tdest {self.tdest}: beat kind {kind} inside a block")

        if kind == KIND_SAVE:
            if substream.saved_set is not None:
                raise InputError(f"tdest {self.tdest}: second SAVE in one substream")
            words = pack_context_set(self.contexts)
            substream.save_after = len(substream.blocks)
            substream.saved_set = words
            for j, word in enumerate(words):
                self.words.append(OutputWord(self.tdest, 1, int(j == 127), 0xFF, word))
            return

        if kind == KIND_END:
            self.encoder.encode_terminate(1)
            substream.data = self.encoder.finish()
            substream.context_bins = self.encoder.context_bins
            substream.bypass_bins = self.encoder.bypass_bins
            substream.terminate_bins = self.encoder.terminate_bins
            substream.cycles += 1
            substream.ops += 1
            substream.closed = True
            self._emit_data(final=True)
            self.state = "idle"
            return

    def _code(self, bins):
        encoder = self.encoder
        contexts = self.contexts
        for kind, ctx, value in bins:
            if kind == "ctx":
                encoder.encode_decision(contexts[ctx], value)
            else:
                encoder.encode_bypass(value, 1)


class BlockResult:
    def __init__(self, engines):
        self.engines = engines
        self.substreams = []
        self.format_error = False
        self.dest_error = False
        self.words = {}

    def data_words(self, tdest):
        return [w for w in self.words.get(tdest, []) if w.tuser == 0]

    def context_words(self, tdest):
        return [w for w in self.words.get(tdest, []) if w.tuser == 1]

    def all_words(self):
        return [w for tdest in sorted(self.words) for w in self.words[tdest]]

    @property
    def bins(self):
        return sum(s.bins for s in self.substreams)

    @property
    def context_bins(self):
        return sum(s.context_bins for s in self.substreams)

    def cycles(self, tdest):
        return sum(s.cycles for s in self.substreams if s.tdest == tdest)

    def max_cycles(self):
        return max((self.cycles(t) for t in self.words), default=0)

    def bins_per_cycle(self, tdest):
        cycles = self.cycles(tdest)
        bins = sum(s.bins for s in self.substreams if s.tdest == tdest)
        return bins / cycles if cycles else 0.0

    def ops(self, tdest):
        """Ops of the engine's own schedule, with held words."""
        return sum(s.ops for s in self.substreams if s.tdest == tdest)

    def bins_per_op(self, tdest):
        ops = self.ops(tdest)
        bins = sum(s.bins for s in self.substreams if s.tdest == tdest)
        return bins / ops if ops else 0.0


def run(beats, engines=ENGINES):
    """Run input beats (tdest, tuser, tlast, tdata) in arrival order through the block."""
    result = BlockResult(engines)
    units = {}
    for tdest, tuser, tlast, tdata in beats:
        if tdest >= engines:
            result.dest_error = True
            continue
        kind = tuser & 7
        if kind > KIND_END:
            result.format_error = True
            continue
        if tdest not in units:
            units[tdest] = Engine(tdest)
        units[tdest].beat(kind, tuser, tlast, tdata, result)
    for tdest, unit in units.items():
        result.words[tdest] = unit.words
    return result
