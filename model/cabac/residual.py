"""Binarization and context selection of the residual syntax, one coefficient group at a time."""

from .arith import ContextState, clip3, init_context

DIAG4 = [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0), (0, 3), (1, 2),
         (2, 1), (3, 0), (1, 3), (2, 2), (3, 1), (2, 3), (3, 2), (3, 3)]
SCAN_INDEX4 = {position: n for n, position in enumerate(DIAG4)}

QUANT_NEXT = ((0, 2), (2, 0), (1, 3), (3, 1))

NEIGHBOURS = ((1, 0), (2, 0), (0, 1), (0, 2), (1, 1))

PASS1_BUDGET = 28
RICE_CUTOFF = 5

KIND_GROUP = 0
KIND_START = 1
KIND_CONTEXT = 2
KIND_SAVE = 3
KIND_END = 4


def diagonal_scan(width):
    order = []
    x = y = 0
    while len(order) < width * width:
        while y >= 0:
            if x < width and y < width:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return order


# Context index map

def ctx_gt1(j):
    return 4 * j + 1


def ctx_par(j):
    return 4 * j + 3


def ctx_gt3(j):
    return 4 * (j >> 1) + 2 * (j & 1)


SIG_WORD = {(0, 0): (16, 0), (0, 1): (32, 1), (0, 2): (22, 0),
            (1, 0): (28, 0), (1, 1): (38, 1), (1, 2): (32, 0)}


def ctx_sig(chroma, state_set, o):
    word, bank = SIG_WORD[(chroma, state_set)]
    return 4 * (word + (o >> 1)) + 2 * (o & 1) + bank


def ctx_csbf(chroma, t):
    return 4 * (36 + chroma) + 2 * t


def ctx_last(axis, m):
    if axis == 0:
        return 4 * (38 + (m >> 1)) + 2 * (m & 1)
    return 4 * (42 + (m >> 1)) + 2 * (m & 1) + 1


def context_word(index):
    """Bank and word address of a context index."""
    return index & 1, index >> 2


def context_classes():
    classes = ["unused"] * 256
    for j in range(32):
        classes[ctx_gt1(j)] = "gt1"
        classes[ctx_par(j)] = "par"
        classes[ctx_gt3(j)] = "gt3"
    for o in range(12):
        for state_set in range(3):
            classes[ctx_sig(0, state_set, o)] = f"sigL{state_set}"
    for o in range(8):
        for state_set in range(3):
            classes[ctx_sig(1, state_set, o)] = "sigC"
    for chroma in range(2):
        for t in range(2):
            classes[ctx_csbf(chroma, t)] = "csbf"
    for m in range(23):
        classes[ctx_last(0, m)] = "last"
        classes[ctx_last(1, m)] = "last"
    return classes


CONTEXT_CLASS = context_classes()

INIT_TABLE = {
    "csbf": ((18, 25, 33), 8),
    "last": ((13, 20, 27), 5),
    "sigL0": ((44, 36, 28), 12),
    "sigL1": ((38, 45, 52), 12),
    "sigL2": ((52, 44, 37), 12),
    "sigC": ((35, 42, 27), 12),
    "gt1": ((25, 33, 40), 9),
    "par": ((33, 40, 33), 5),
    "gt3": ((18, 26, 33), 6),
    "unused": ((35, 35, 35), 0),
}


def initial_contexts(qp, init_type):
    init_type = min(init_type, 2)
    contexts = []
    for name in CONTEXT_CLASS:
        values, window = INIT_TABLE[name]
        contexts.append(init_context(values[init_type], window, qp))
    return contexts


# Context sets as 128 words

def pack_context_set(contexts):
    words = []
    for j in range(128):
        bank, address = j & 1, j >> 1
        slot0 = contexts[4 * address + bank].pack()
        slot1 = contexts[4 * address + 2 + bank].pack()
        words.append(slot0 | (slot1 << 28))
    return words


def unpack_context_set(words):
    contexts = [None] * 256
    mask = (1 << 28) - 1
    for j, word in enumerate(words):
        bank, address = j & 1, j >> 1
        contexts[4 * address + bank] = ContextState.unpack(word & mask)
        contexts[4 * address + 2 + bank] = ContextState.unpack((word >> 28) & mask)
    return contexts


# Binarizations

def rice_parameter(sum_abs, base):
    s = clip3(0, 31, sum_abs - 5 * base)
    if s <= 6:
        return 0
    if s <= 13:
        return 1
    if s <= 27:
        return 2
    return 3


def value_bits(value, count):
    return [(value >> position) & 1 for position in range(count - 1, -1, -1)]


def rice_bins(value, k):
    if value < (RICE_CUTOFF << k):
        return [1] * (value >> k) + [0] + value_bits(value, k)
    escape = value - (RICE_CUTOFF << k)
    j = k + 1
    bits = [1] * RICE_CUTOFF
    while escape >= (1 << j):
        bits.append(1)
        escape -= 1 << j
        j += 1
    return bits + [0] + value_bits(escape, j)


def last_split(p):
    """Prefix, suffix and suffix length of one last-position coordinate."""
    if p < 4:
        return p, 0, 0
    g = 4
    while True:
        following = g + 1
        if ((2 + (following & 1)) << ((following >> 1) - 1)) > p:
            break
        g = following
    base = (2 + (g & 1)) << ((g >> 1) - 1)
    return g, p - base, (g >> 1) - 1


def last_base(g):
    if g < 4:
        return g
    return (2 + (g & 1)) << ((g >> 1) - 1)


def last_context_layout(log2_width, chroma):
    if chroma:
        return 20, clip3(0, 2, (1 << log2_width) >> 3)
    return 3 * (log2_width - 2) + ((log2_width - 1) >> 2), (log2_width + 1) >> 2


def passone_value(a):
    return a if a < 4 else 4 + (a & 1)


# Group beat

class GroupBeat:
    __slots__ = ("first", "last_scan", "group_x", "group_y", "size", "chroma", "levels")

    def __init__(self, first, last_scan, group_x, group_y, size, chroma, levels):
        self.first = first
        self.last_scan = last_scan
        self.group_x = group_x
        self.group_y = group_y
        self.size = size
        self.chroma = chroma
        self.levels = list(levels)

    @classmethod
    def from_beat(cls, tuser, tdata):
        levels = []
        for k in range(16):
            value = (tdata >> (16 * k)) & 0xFFFF
            levels.append(value - 0x10000 if value & 0x8000 else value)
        return cls((tuser >> 3) & 1, (tuser >> 4) & 15, (tuser >> 8) & 7,
                   (tuser >> 11) & 7, (tuser >> 14) & 3, (tuser >> 16) & 1, levels)

    def tuser(self):
        return (KIND_GROUP | (self.first << 3) | (self.last_scan << 4) | (self.group_x << 8)
                | (self.group_y << 11) | (self.size << 14) | (self.chroma << 16))

    def tdata(self):
        word = 0
        for k, level in enumerate(self.levels):
            word |= (level & 0xFFFF) << (16 * k)
        return word

    def tlast(self):
        return int(self.group_x == 0 and self.group_y == 0)


class InputError(Exception):
    pass


class BlockState:
    """Per-substream residual state: the open block's magnitudes, group flags and quantization state."""

    def __init__(self, dq=False, magnitude=None):
        self.dq = bool(dq)
        self.magnitude = magnitude
        self.log2_width = None
        self.chroma = 0
        self.abs_levels = None
        self.coded = None
        self.q = 0
        self.pending = []

    def start_block(self, size, chroma, first_group):
        self.log2_width = size + 2
        width = 1 << self.log2_width
        self.chroma = chroma
        self.abs_levels = [[0] * width for _ in range(width)]
        self.coded = {}
        self.q = 0
        scan = diagonal_scan(width >> 2)
        if first_group not in scan:
            raise InputError(f"group {first_group} outside a block of width {width}")
        self.pending = scan[:scan.index(first_group) + 1]
        self.group_scan = scan

    @property
    def width(self):
        return 1 << self.log2_width

    def level(self, x, y):
        width = self.width
        if x >= width or y >= width:
            return 0
        a = self.abs_levels[y][x]
        return self.magnitude(a) if self.magnitude else a

    def template(self, x, y):
        s1 = ns = total = 0
        for dx, dy in NEIGHBOURS:
            a = self.level(x + dx, y + dy)
            total += a
            s1 += passone_value(a)
            ns += a > 0
        return s1, ns, total

    def group_flag(self, gx, gy):
        return self.coded.get((gx, gy), 0)

    def next_quant(self, q, a):
        return QUANT_NEXT[q][a & 1] if self.dq else 0


def sig_context(chroma, q, s1, d):
    o = min((s1 + 1) >> 1, 3)
    if chroma:
        o += 4 if d < 2 else 0
    else:
        o += 8 if d < 2 else 4 if d < 5 else 0
    return ctx_sig(chroma, max(0, q - 1), o)


def gtx_index(chroma, is_last, s1, ns, d):
    if is_last:
        return 21 if chroma else 0
    o = min(s1 - ns, 4)
    if chroma:
        return 22 + o + (5 if d == 0 else 0)
    return 1 + o + (15 if d == 0 else 10 if d < 3 else 5 if d < 10 else 0)


def last_position_bins(x, y, log2_width, chroma):
    c_max = 2 * log2_width - 1
    offset, shift = last_context_layout(log2_width, chroma)
    bins = []
    suffixes = []
    for axis, p in ((0, x), (1, y)):
        prefix, suffix, length = last_split(p)
        for index in range(min(prefix + 1, c_max)):
            bins.append(("ctx", ctx_last(axis, offset + (index >> shift)), int(index < prefix)))
        suffixes.append((suffix, length))
    for suffix, length in suffixes:
        bins.extend(("bypass", None, bit) for bit in value_bits(suffix, length))
    return bins


def group_bins(state, beat):
    """Ordered bins of one group as (kind, context index or None, value); updates the block state."""
    if beat.first:
        state.start_block(beat.size, beat.chroma, (beat.group_x, beat.group_y))
    if state.log2_width is None or not state.pending:
        raise InputError("group outside an open block")
    expected = state.pending.pop()
    if (beat.group_x, beat.group_y) != expected or beat.size + 2 != state.log2_width \
            or beat.chroma != state.chroma:
        raise InputError(f"group {(beat.group_x, beat.group_y)} out of order, {expected} expected")

    chroma = state.chroma
    gx, gy = beat.group_x, beat.group_y
    group_index = len(state.pending)
    scan_abs = [abs(beat.levels[4 * y + x]) for x, y in DIAG4]
    levels = [beat.levels[4 * y + x] for x, y in DIAG4]
    bins = []

    if beat.first:
        n0 = beat.last_scan
        if scan_abs[n0] == 0 or any(scan_abs[n0 + 1:]):
            raise InputError("last_scan does not name the last significant level")
        lx, ly = DIAG4[n0]
        bins += last_position_bins(4 * gx + lx, 4 * gy + ly, state.log2_width, chroma)
    else:
        n0 = 15
        if group_index > 0:
            nonzero = int(any(scan_abs))
            t = min(state.group_flag(gx + 1, gy) + state.group_flag(gx, gy + 1), 1)
            bins.append(("ctx", ctx_csbf(chroma, t), nonzero))
            if not nonzero:
                return bins

    for n, (x, y) in enumerate(DIAG4):
        state.abs_levels[4 * gy + y][4 * gx + x] = scan_abs[n]
    state.coded[(gx, gy)] = int(any(scan_abs))

    # pass 1
    budget = PASS1_BUDGET
    q = state.q
    dc_inferable = not beat.first and group_index > 0
    seen_nonzero = False
    n = n0
    while n >= 0 and budget >= 4:
        x, y = DIAG4[n]
        xc, yc = 4 * gx + x, 4 * gy + y
        a = scan_abs[n]
        s1, ns, _ = state.template(xc, yc)
        d = xc + yc
        is_last = beat.first and n == n0
        if not is_last and not (n == 0 and dc_inferable and not seen_nonzero):
            bins.append(("ctx", sig_context(chroma, q, s1, d), int(a > 0)))
            budget -= 1
        if a > 0:
            seen_nonzero = True
            j = gtx_index(chroma, is_last, s1, ns, d)
            bins.append(("ctx", ctx_gt1(j), int(a > 1)))
            budget -= 1
            if a > 1:
                bins.append(("ctx", ctx_par(j), (a - 2) & 1))
                bins.append(("ctx", ctx_gt3(j), int(a > 3)))
                budget -= 2
        q = state.next_quant(q, a)
        n -= 1
    pass1_end = n + 1

    # pass 2
    for n in range(n0, pass1_end - 1, -1):
        a = scan_abs[n]
        if a > 3:
            x, y = DIAG4[n]
            k = rice_parameter(state.template(4 * gx + x, 4 * gy + y)[2], 4)
            bins.extend(("bypass", None, bit) for bit in rice_bins((a - 4) >> 1, k))

    # pass 3
    for n in range(pass1_end - 1, -1, -1):
        a = scan_abs[n]
        x, y = DIAG4[n]
        k = rice_parameter(state.template(4 * gx + x, 4 * gy + y)[2], 0)
        zero = (1 if q < 2 else 2) << k
        value = zero if a == 0 else a - 1 if a <= zero else a
        bins.extend(("bypass", None, bit) for bit in rice_bins(value, k))
        q = state.next_quant(q, a)

    # signs
    for n in range(n0, -1, -1):
        if levels[n]:
            bins.append(("bypass", None, int(levels[n] < 0)))

    state.q = q
    return bins
