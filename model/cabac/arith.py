"""Context states and the binary arithmetic coder."""

MASK_P0 = (1 << 10) - 1
MASK_P1 = (1 << 14) - 1
CONTEXT_BITS = 28


def clip3(low, high, value):
    return max(low, min(high, value))


class ContextState:
    __slots__ = ("p0", "p1", "w")

    def __init__(self, p0=0, p1=0, w=0):
        self.p0 = p0
        self.p1 = p1
        self.w = w

    def copy(self):
        return ContextState(self.p0, self.p1, self.w)

    def __eq__(self, other):
        return (isinstance(other, ContextState)
                and (self.p0, self.p1, self.w) == (other.p0, other.p1, other.w))

    def __repr__(self):
        return f"ContextState(p0={self.p0}, p1={self.p1}, w={self.w})"

    @property
    def state(self):
        return self.p1 + 16 * self.p0

    @property
    def mps(self):
        return self.state >> 14

    def lps(self, current_range):
        state = self.state
        q = 32767 - state if state >> 14 else state
        return (((current_range >> 5) * (q >> 9)) >> 1) + 4

    def update(self, bin_value):
        a = (self.w >> 2) + 2
        b = (self.w & 3) + 3 + a
        self.p0 = self.p0 - (self.p0 >> a) + ((1023 * bin_value) >> a)
        self.p1 = self.p1 - (self.p1 >> b) + ((16383 * bin_value) >> b)

    def pack(self):
        return (self.w << 24) | (self.p1 << 10) | self.p0

    @classmethod
    def unpack(cls, value):
        return cls(value & MASK_P0, (value >> 10) & MASK_P1, (value >> 24) & 15)


def init_context(iv, w, qp):
    m = (iv >> 3) - 4
    n = 18 * (iv & 7) + 1
    s = clip3(1, 127, ((m * (clip3(0, 63, qp) - 16)) >> 1) + n)
    return ContextState(s << 3, s << 7, w)


class ArithEncoder:
    def __init__(self):
        self.range = 510
        self.low = 0
        self.outstanding = 0
        self.first_bit = True
        self.bits = []
        self.context_bins = 0
        self.bypass_bins = 0
        self.terminate_bins = 0
        self.finished = False

    @property
    def bins(self):
        return self.context_bins + self.bypass_bins + self.terminate_bins

    def _put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        if self.outstanding:
            self.bits.extend([1 - bit] * self.outstanding)
            self.outstanding = 0

    def _renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self._put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self._put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def encode_decision(self, ctx, bin_value):
        lps = ctx.lps(self.range)
        self.range -= lps
        if bin_value != ctx.mps:
            self.low += self.range
            self.range = lps
        self._renormalize()
        ctx.update(bin_value)
        self.context_bins += 1

    def encode_bypass(self, bins_msb_first, count):
        for position in range(count - 1, -1, -1):
            self.low <<= 1
            if (bins_msb_first >> position) & 1:
                self.low += self.range
            if self.low >= 1024:
                self._put_bit(1)
                self.low -= 1024
            elif self.low < 512:
                self._put_bit(0)
            else:
                self.low -= 512
                self.outstanding += 1
        self.bypass_bins += count

    def encode_terminate(self, bin_value):
        self.range -= 2
        self.terminate_bins += 1
        if bin_value:
            self.low += self.range
            self._flush()
        else:
            self._renormalize()

    def _flush(self):
        self.range = 2
        self._renormalize()
        self._put_bit((self.low >> 9) & 1)
        last_two = ((self.low >> 7) & 3) | 1
        self.bits.extend([last_two >> 1, last_two & 1])

    def finish(self):
        """Append zeros to the byte boundary and return the bytes.

        The flush's last bit is always 1 and serves as the alignment one."""
        if not self.finished:
            while len(self.bits) % 8:
                self.bits.append(0)
            self.finished = True
        return bits_to_bytes(self.bits)


def bits_to_bytes(bits):
    out = bytearray()
    for start in range(0, len(bits) - 7, 8):
        value = 0
        for bit in bits[start:start + 8]:
            value = (value << 1) | bit
        out.append(value)
    return bytes(out)


class DecodeError(Exception):
    pass


class ArithDecoder:
    def __init__(self, data):
        self.data = bytes(data)
        self.position = 0
        self.range = 510
        self.offset = self.read_bits(9)

    def read_bit(self):
        byte = self.position >> 3
        if byte >= len(self.data):
            raise DecodeError("read past the end of the substream")
        bit = (self.data[byte] >> (7 - (self.position & 7))) & 1
        self.position += 1
        return bit

    def read_bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.read_bit()
        return value

    def _renormalize(self):
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read_bit()

    def decode_decision(self, ctx):
        mps = ctx.mps
        lps = ctx.lps(self.range)
        self.range -= lps
        if self.offset >= self.range:
            bin_value = 1 - mps
            self.offset -= self.range
            self.range = lps
        else:
            bin_value = mps
        self._renormalize()
        ctx.update(bin_value)
        return bin_value

    def decode_bypass(self, count):
        value = 0
        for _ in range(count):
            self.offset = (self.offset << 1) | self.read_bit()
            bit = 0
            if self.offset >= self.range:
                bit = 1
                self.offset -= self.range
            value = (value << 1) | bit
        return value

    def decode_terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        self._renormalize()
        return 0

    def check_alignment(self):
        """After a terminating 1, the last bit read must be a one and the rest of its byte zeros,
        which end the substream."""
        last_read = self.position - 1
        last_bit = (self.data[last_read >> 3] >> (7 - (last_read & 7))) & 1
        rest = [self.read_bit() for _ in range(len(self.data) * 8 - self.position)]
        return last_bit == 1 and len(rest) < 8 and not any(rest)
