#!/usr/bin/env python3
"""Random op streams and expected words for the coder's unit testbench.

The expected substream bytes and context states come from the reference
model's arithmetic coder. Output files (hex, one value a line) go to --out:
commands.hex, sets.hex (context sets to load), saves.hex (expected saved
sets), words.hex (expected data words) and meta.hex (counts).
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from cabac.arith import ArithEncoder, ContextState  # noqa: E402

COMMAND_OP = 0
COMMAND_START = 1
COMMAND_LOAD = 2
COMMAND_SAVE = 3
COMMAND_IDLE = 4
COMMAND_END = 15

KIND_CONTEXT = 0
KIND_BYPASS = 1
KIND_TERMINATE = 2


def command(code, payload=0):
    return (code << 60) | payload


def op_command(kind, ctx0=0, bin0=0, pair=0, ctx1=0, bin1=0, count=0, bits=0):
    payload = ((kind << 48) | (ctx0 << 40) | (bin0 << 36) | (pair << 32)
               | (ctx1 << 24) | (bin1 << 20) | (count << 16) | bits)
    return command(COMMAND_OP, payload)


def word_index(context):
    """Set word that holds a context: bank c[0], address c[7:2]."""
    return 2 * (context >> 2) + (context & 1)


def pack_set(contexts):
    words = []
    for j in range(128):
        base = 4 * (j >> 1) + (j & 1)
        words.append(contexts[base].pack() | (contexts[base + 2].pack() << 28))
    return words


def random_set(rnd):
    return [ContextState(rnd.randrange(1024), rnd.randrange(16384), rnd.randrange(16)) for _ in range(256)]


class Generator:
    def __init__(self, seed, ops):
        self.rnd = random.Random(seed)
        self.ops = ops
        self.commands = []
        self.sets = []
        self.saves = []
        self.words = []
        self.bins = 0
        self.long_runs = 0
        self.contexts = random_set(self.rnd)

    def hot_context(self, hot):
        if self.rnd.random() < 0.7:
            return self.rnd.choice(hot)
        return self.rnd.randrange(256)

    def pair_context(self, first):
        """A second context that the scheduler could pair with the first."""
        choice = self.rnd.random()
        bank = first & 1
        if choice < 0.25:
            return first
        if choice < 0.45:
            return first ^ 2
        if choice < 0.6 and self.held[bank] is not None:
            # another word of the bank, allowed when one of the two is held
            word = self.held[bank] if self.held[bank] != first >> 2 else self.rnd.randrange(64)
            return 4 * word + 2 * self.rnd.randrange(2) + bank
        other = self.rnd.randrange(128) * 2 + (1 - bank)
        return other

    def hold(self, contexts):
        for ctx in contexts:
            self.held[ctx & 1] = ctx >> 2

    def bin_value(self, ctx, bias):
        return ctx.mps if self.rnd.random() < bias else 1 - ctx.mps

    def substream(self, length):
        rnd = self.rnd
        self.held = [None, None]
        self.commands.append(command(COMMAND_START))
        if rnd.random() < 0.7 or not self.sets:
            self.contexts = random_set(rnd)
            self.commands.append(command(COMMAND_LOAD, len(self.sets)))
            self.sets.append(pack_set(self.contexts))
        encoder = ArithEncoder()
        hot = [rnd.randrange(256) for _ in range(rnd.choice([1, 2, 4, 8]))]
        bias = rnd.choice([0.5, 0.8, 0.95, 0.99])
        save_at = rnd.randrange(length + 1) if rnd.random() < 0.5 else -1
        after_run = False
        for position in range(length):
            if position == save_at:
                self.commands.append(command(COMMAND_SAVE, len(self.saves)))
                self.saves.append(pack_set(self.contexts))
            if rnd.random() < 0.1:
                self.commands.append(command(COMMAND_IDLE, rnd.randint(1, 12)))
            # A bypass run of ones from low + range = 512 never settles, which
            # builds a long group of outstanding bits.
            if encoder.low + encoder.range == 512 and not after_run and rnd.random() < 0.5:
                self.long_runs += 1
                for _ in range(rnd.randint(3, 60)):
                    encoder.encode_bypass(255, 8)
                    self.commands.append(op_command(KIND_BYPASS, count=8, bits=255))
                    self.bins += 8
                after_run = True
                continue
            after_run = False
            choice = rnd.random()
            if choice < 0.65:
                ctx0 = self.hot_context(hot)
                if rnd.random() < 0.2 and self.held[ctx0 & 1] is not None:
                    ctx0 = 4 * self.held[ctx0 & 1] + (ctx0 & 3)
                pair = rnd.random() < 0.6
                ctx1 = self.pair_context(ctx0) if pair else 0
                bin0 = self.bin_value(self.contexts[ctx0], bias)
                encoder.encode_decision(self.contexts[ctx0], bin0)
                bin1 = 0
                if pair:
                    bin1 = self.bin_value(self.contexts[ctx1], bias)
                    encoder.encode_decision(self.contexts[ctx1], bin1)
                self.commands.append(op_command(KIND_CONTEXT, ctx0, bin0, int(pair), ctx1, bin1))
                self.hold([ctx0, ctx1] if pair else [ctx0])
                self.bins += 1 + int(pair)
            else:
                count = rnd.randint(1, 8)
                bits = rnd.randrange(1 << count)
                if rnd.random() < 0.2:
                    bits = (1 << count) - 1
                encoder.encode_bypass(bits, count)
                self.commands.append(op_command(KIND_BYPASS, count=count, bits=bits))
                self.bins += count
        if save_at == length:
            self.commands.append(command(COMMAND_SAVE, len(self.saves)))
            self.saves.append(pack_set(self.contexts))
        encoder.encode_terminate(1)
        self.commands.append(op_command(KIND_TERMINATE))
        self.bins += 1
        data = encoder.finish()
        for start in range(0, len(data), 8):
            chunk = data[start:start + 8]
            value = int.from_bytes(chunk.ljust(8, b"\0"), "little")
            last = start + 8 >= len(data)
            self.words.append((int(last) << 68) | (len(chunk) << 64) | value)

    def run(self):
        remaining = self.ops
        while remaining > 0:
            length = min(remaining, self.rnd.choice([0, 1, 3, 20, 200, 800]))
            self.substream(length)
            remaining -= max(length, 1)
        self.commands.append(command(COMMAND_END))


def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ops", type=int, default=3000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    generator = Generator(args.seed, args.ops)
    generator.run()
    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "commands.hex"), generator.commands, 16)
    write_hex(os.path.join(args.out, "sets.hex"), [w for s in generator.sets for w in s], 16)
    write_hex(os.path.join(args.out, "saves.hex"), [w for s in generator.saves for w in s], 16)
    write_hex(os.path.join(args.out, "words.hex"), generator.words, 18)
    meta = [len(generator.commands), len(generator.sets), len(generator.saves),
            len(generator.words), generator.bins, generator.long_runs]
    write_hex(os.path.join(args.out, "meta.hex"), meta, 16)
    print(f"commands {len(generator.commands)} sets {len(generator.sets)} saves {len(generator.saves)} "
          f"words {len(generator.words)} bins {generator.bins} long_runs {generator.long_runs}")


if __name__ == "__main__":
    main()
