#!/usr/bin/env python3
"""Mannheim-FEC reference model."""

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

FIELD_BITS = 10
FIELD_POLY = 0x409
FIELD_ORDER = (1 << FIELD_BITS) - 1
GENERATOR = 0x50A91113
PARITY_BITS = 30

MODES = {
    0: {"name": "m256", "m": 256, "words": 512, "period": 512, "payload_words": 452},
    1: {"name": "m192", "m": 192, "words": 288, "period": 384, "payload_words": 243},
    2: {"name": "m128", "m": 128, "words": 128, "period": 256, "payload_words": 98},
}
MODE_BY_NAME = {entry["name"]: code for code, entry in MODES.items()}
WORD_BITS = 128
WINDOW_PAIRS = 5
RELEASE_DELAY = 6


def block_width(mode):
    return MODES[mode]["m"]


# Field tables

EXP = [0] * (2 * FIELD_ORDER)
LOG = [0] * (FIELD_ORDER + 1)
_element = 1
for _power in range(FIELD_ORDER):
    EXP[_power] = _element
    LOG[_element] = _power
    _element <<= 1
    if _element & (1 << FIELD_BITS):
        _element ^= FIELD_POLY
for _power in range(FIELD_ORDER, 2 * FIELD_ORDER):
    EXP[_power] = EXP[_power - FIELD_ORDER]
if _element != 1 or len(set(EXP[:FIELD_ORDER])) != FIELD_ORDER:
    raise RuntimeError("x^10 + x^3 + 1 is not primitive with these tables")


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^10)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % FIELD_ORDER]


def gf_pow(a, exponent):
    if a == 0:
        return 0 if exponent else 1
    return EXP[(LOG[a] * exponent) % FIELD_ORDER]


def gf_sqrt(a):
    # squaring is a bijection, so the root is a^(2^9)
    return gf_pow(a, 1 << (FIELD_BITS - 1))


# Root tables of y^2 + y = c and y^3 + y = c
QUADRATIC_ROOTS = [[] for _ in range(FIELD_ORDER + 1)]
CUBIC_ROOTS = [[] for _ in range(FIELD_ORDER + 1)]
for _y in range(FIELD_ORDER + 1):
    QUADRATIC_ROOTS[gf_mul(_y, _y) ^ _y].append(_y)
    CUBIC_ROOTS[gf_pow(_y, 3) ^ _y].append(_y)


# Generator polynomial

def poly_mul_gf2(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def minimal_polynomial(power):
    """Binary minimal polynomial of alpha^power, bit k = coefficient of x^k."""
    coset = []
    exponent = power % FIELD_ORDER
    while exponent not in coset:
        coset.append(exponent)
        exponent = (2 * exponent) % FIELD_ORDER
    coefficients = [1]
    for exponent in coset:
        root = EXP[exponent]
        shifted = [0] + coefficients
        for k in range(len(coefficients)):
            shifted[k] ^= gf_mul(coefficients[k], root)
        coefficients = shifted
    if any(c not in (0, 1) for c in coefficients):
        raise RuntimeError(f"minimal polynomial of alpha^{power} is not binary")
    return sum(c << k for k, c in enumerate(coefficients))


def generator_polynomial():
    product = 1
    for power in (1, 3, 5):
        product = poly_mul_gf2(product, minimal_polynomial(power))
    return product


if generator_polynomial() != GENERATOR:
    raise RuntimeError(
        f"m1 m3 m5 = {generator_polynomial():#x}, expected {GENERATOR:#x}")


# Syndromes and parity per degree

def pack_syndrome(s1, s3, s5):
    return s1 | (s3 << 10) | (s5 << 20)


def unpack_syndrome(syndrome):
    return syndrome & 0x3FF, (syndrome >> 10) & 0x3FF, (syndrome >> 20) & 0x3FF


def degree_syndrome(degree):
    return pack_syndrome(EXP[degree % FIELD_ORDER], EXP[(3 * degree) % FIELD_ORDER],
                         EXP[(5 * degree) % FIELD_ORDER])


def pattern_syndrome(degrees):
    syndrome = 0
    for degree in degrees:
        syndrome ^= degree_syndrome(degree)
    return syndrome


def degree_remainder(degree):
    """x^degree mod g(x)."""
    remainder = 1
    for _ in range(degree):
        remainder <<= 1
        if remainder & (1 << PARITY_BITS):
            remainder ^= GENERATOR
    return remainder


class Geometry:
    """Per-mode tables, indexed by degree d = 2m-1-j."""

    def __init__(self, mode):
        self.mode = mode
        self.m = block_width(mode)
        self.n = 2 * self.m
        self.payload_columns = self.m - PARITY_BITS
        self.payload_words = MODES[mode]["payload_words"]
        self.words = MODES[mode]["words"]
        self.syndrome = np.array([degree_syndrome(d) for d in range(self.n)], dtype=np.uint32)
        self.remainder = np.array([degree_remainder(d) for d in range(self.n)], dtype=np.uint32)
        m = self.m
        # row part: column C at d = m-1-C; column part: row R at d = 2m-1-R
        self.row_part_degree = np.arange(m - 1, -1, -1)
        self.column_part_degree = np.arange(2 * m - 1, m - 1, -1)
        if self.payload_columns * m != self.payload_words * WORD_BITS:
            raise RuntimeError(f"payload of mode {mode} does not fill whole words")


_GEOMETRY = {}


def geometry(mode):
    if mode not in _GEOMETRY:
        _GEOMETRY[mode] = Geometry(mode)
    return _GEOMETRY[mode]


def _xor_reduce(values, axis):
    return np.bitwise_xor.reduce(values, axis=axis)


def row_part_syndromes(block, mode):
    """Row-part syndrome of codeword (b, R) for every row R of block B[b]."""
    table = geometry(mode).syndrome[geometry(mode).row_part_degree]
    return _xor_reduce(block.astype(np.uint32) * table[None, :], 1)


def column_part_syndromes(block, mode):
    """Column-part syndrome of codeword (b+1, C) for every column C of block B[b]."""
    table = geometry(mode).syndrome[geometry(mode).column_part_degree]
    return _xor_reduce(block.astype(np.uint32) * table[:, None], 0)


def pair_syndromes(previous, current, mode):
    """Syndromes of the m codewords of pair (previous, current)."""
    return column_part_syndromes(previous, mode) ^ row_part_syndromes(current, mode)


# Encoder

def encode_codeword(information, m):
    """Systematic codeword of 2m bits in transmit order from its 2m-30 information bits."""
    n = 2 * m
    if len(information) != n - PARITY_BITS:
        raise ValueError(f"expected {n - PARITY_BITS} information bits")
    remainder = 0
    for j, bit in enumerate(information):
        if bit:
            remainder ^= degree_remainder(n - 1 - j)
    parity = [(remainder >> (PARITY_BITS - 1 - k)) & 1 for k in range(PARITY_BITS)]
    return list(information) + parity


def encode_block(previous, payload, mode):
    """Block B[i] from B[i-1] and the m x (m-30) payload bits of B[i]."""
    geo = geometry(mode)
    m = geo.m
    block = np.zeros((m, m), dtype=np.uint8)
    block[:, :geo.payload_columns] = payload
    table = geo.remainder
    column_part = _xor_reduce(previous.astype(np.uint32) * table[geo.column_part_degree][:, None], 0)
    row_part = _xor_reduce(block.astype(np.uint32) * table[geo.row_part_degree][None, :], 1)
    remainder = column_part ^ row_part
    for degree in range(PARITY_BITS):
        block[:, m - 1 - degree] = (remainder >> degree) & 1
    return block


def encode_stream(payloads, mode):
    """Staircase encoding from an all-zero B[-1]; returns B[0], B[1], ..."""
    m = block_width(mode)
    previous = np.zeros((m, m), dtype=np.uint8)
    blocks = []
    for payload in payloads:
        previous = encode_block(previous, payload, mode)
        blocks.append(previous)
    return blocks


# Word stream and payload packing

def bits_to_words(bits):
    bits = np.asarray(bits, dtype=np.uint8).reshape(-1)
    if bits.size % WORD_BITS:
        raise ValueError("bit count is not a multiple of 128")
    words = []
    for start in range(0, bits.size, WORD_BITS):
        packed = np.packbits(bits[start:start + WORD_BITS], bitorder="little")
        words.append(int.from_bytes(packed.tobytes(), "little"))
    return words


def words_to_bits(words):
    chunks = [np.frombuffer(int(word).to_bytes(WORD_BITS // 8, "little"), dtype=np.uint8)
              for word in words]
    return np.unpackbits(np.concatenate(chunks), bitorder="little")


def block_to_words(block):
    """Stream bit s = row s / m, column s mod m; bit k of word w is stream bit 128w + k."""
    return bits_to_words(block.reshape(-1))


def words_to_block(words, mode):
    m = block_width(mode)
    bits = words_to_bits(words)
    if bits.size != m * m:
        raise ValueError(f"expected {m * m // WORD_BITS} words for mode {mode}")
    return bits.reshape(m, m).copy()


def pack_payload(block, mode):
    """Columns 0..m-31 of every row, in row order, densely into 128-bit words."""
    return bits_to_words(block[:, :geometry(mode).payload_columns].reshape(-1))


def unpack_payload(words, mode):
    geo = geometry(mode)
    return words_to_bits(words).reshape(geo.m, geo.payload_columns).copy()


# Payload source of the golden streams

LFSR_SEED = 0x2F6E4A13
LFSR_MASK = 0x80200003


def lfsr_bits(count, seed=LFSR_SEED):
    """Galois LFSR, 32 bits: output bit 0, shift right, XOR the mask if the output was 1."""
    state = seed
    bits = np.zeros(count, dtype=np.uint8)
    for index in range(count):
        bit = state & 1
        bits[index] = bit
        state >>= 1
        if bit:
            state ^= LFSR_MASK
    return bits


def lfsr_payloads(blocks, mode):
    geo = geometry(mode)
    per_block = geo.m * geo.payload_columns
    bits = lfsr_bits(blocks * per_block)
    return [bits[b * per_block:(b + 1) * per_block].reshape(geo.m, geo.payload_columns)
            for b in range(blocks)]


# Component decoder

@dataclass(frozen=True)
class DecodeResult:
    fail: bool
    positions: tuple = ()

    @property
    def count(self):
        return 0 if self.fail else len(self.positions)


def _cubic_roots(sigma1, sigma2, sigma3):
    # substitute z = w + sigma1, then w = sqrt(p) y
    p = gf_mul(sigma1, sigma1) ^ sigma2
    q = gf_mul(sigma1, sigma2) ^ sigma3
    if p == 0:
        if q == 0:
            return [sigma1]
        exponent = LOG[q]
        if exponent % 3:
            return []
        return [EXP[exponent // 3 + 341 * k] ^ sigma1 for k in range(3)]
    scale = gf_sqrt(p)
    constant = gf_div(q, gf_pow(scale, 3))
    return [gf_mul(scale, y) ^ sigma1 for y in CUBIC_ROOTS[constant]]


def _quadratic_roots(sigma1, sigma2):
    if sigma1 == 0:
        return [gf_sqrt(sigma2)]
    constant = gf_div(sigma2, gf_mul(sigma1, sigma1))
    return [gf_mul(sigma1, y) for y in QUADRATIC_ROOTS[constant]]


def locator(syndrome):
    """Peterson's closed form: (degree, [sigma1, sigma2, sigma3]) or None when S1 = S3 = 0."""
    s1, s3, s5 = unpack_syndrome(syndrome)
    if s1 == 0 and s3 == 0:
        return None
    s1_cubed = gf_pow(s1, 3)
    determinant = s1_cubed ^ s3
    if determinant == 0:
        return 1, [s1, 0, 0]
    sigma2 = gf_div(gf_mul(gf_mul(s1, s1), s3) ^ s5, determinant)
    sigma3 = determinant ^ gf_mul(s1, sigma2)
    if sigma3:
        return 3, [s1, sigma2, sigma3]
    if sigma2:
        return 2, [s1, sigma2, 0]
    return 1, [s1, 0, 0]


def decode(syndrome, mode):
    """Closed-form t = 3 decoder with the acceptance rule; positions are j, ascending.

    A zero syndrome returns no positions and no failure. The hardware never
    dispatches one.
    """
    n = 2 * block_width(mode)
    if syndrome == 0:
        return DecodeResult(False, ())
    solved = locator(syndrome)
    if solved is None:
        return DecodeResult(True)
    degree, (sigma1, sigma2, sigma3) = solved
    if degree == 3:
        roots = _cubic_roots(sigma1, sigma2, sigma3)
    elif degree == 2:
        roots = _quadratic_roots(sigma1, sigma2)
    else:
        roots = [sigma1]
    roots = sorted(set(roots))
    if len(roots) != degree or 0 in roots:
        return DecodeResult(True)
    degrees = [LOG[root] for root in roots]
    if any(d >= n for d in degrees):
        return DecodeResult(True)
    if pattern_syndrome(degrees) != syndrome:
        return DecodeResult(True)
    return DecodeResult(False, tuple(sorted(n - 1 - d for d in degrees)))


# Window decoder

@dataclass
class Counters:
    decodes: int = 0
    failed: int = 0
    corrected: int = 0


@dataclass
class Flip:
    period: int
    pair: int
    row: int
    block: int
    block_row: int
    block_column: int
    column_half: bool
    oldest: bool
    crossing_dropped: bool


@dataclass
class RunResult:
    released: list
    counters: Counters
    flips: list = field(default_factory=list)


class WindowDecoder:
    """Iterative decoder over the five-pair window, period by period.

    In T(i) pair i is built completely from the current data (row parts of
    B[i], column parts of B[i-1]), B[i-6] is released, and then `passes`
    sweeps run over pairs max(1, i-4)..i, oldest pair first and row by row,
    decoding every nonzero syndrome and applying its flips at once. A flip
    updates both codewords that hold the bit while their pair is in the
    window and built, so a flip in B[i] during T(i) leaves the crossing
    codeword of pair i+1 alone, and a flip whose crossing pair has left is
    dropped from the syndromes while the data still changes.

    The hardware's order differs: it decodes codewords of pair i as their
    parts arrive during T(i), runs as many passes as its decoders and the
    sweep allow, and applies results after the decoder and correction
    latency, so a codeword can be decoded against a stale syndrome. The
    decode, failure and corrected-bit counters can therefore differ from a
    run of the hardware whenever errors interact (4 or more in a codeword,
    cascades, miscorrections). The released payload is the same when every
    error is within reach, meaning every codeword holds at most 3 errors once
    the codewords it depends on have been corrected, with time to spare in
    the window.
    """

    def __init__(self, mode, passes=3):
        self.mode = mode
        self.m = block_width(mode)
        self.n = 2 * self.m
        self.passes = passes
        self.geo = geometry(mode)

    def run(self, received):
        """Decode received blocks B[0], B[1], .. and return the blocks released, B[b] in T(b+6)."""
        m = self.m
        data = [block.copy() for block in received]
        syndromes = {}
        counters = Counters()
        flips = []
        released = []
        zero = np.zeros((m, m), dtype=np.uint8)

        for period in range(len(data)):
            if period >= RELEASE_DELAY:
                released.append(data[period - RELEASE_DELAY].copy())
            syndromes.pop(period - WINDOW_PAIRS, None)
            previous = data[period - 1] if period > 0 else zero
            syndromes[period] = pair_syndromes(previous, data[period], self.mode)
            for _ in range(self.passes):
                self._sweep(period, data, syndromes, counters, flips)

        return RunResult(released, counters, flips)

    def _sweep(self, period, data, syndromes, counters, flips):
        oldest = max(1, period - WINDOW_PAIRS + 1)
        for pair in range(oldest, period + 1):
            table = syndromes[pair]
            for row in range(self.m):
                syndrome = int(table[row])
                if syndrome == 0:
                    continue
                counters.decodes += 1
                result = decode(syndrome, self.mode)
                if result.fail:
                    counters.failed += 1
                    continue
                counters.corrected += result.count
                for j in result.positions:
                    flips.append(self._flip(period, pair, row, j, pair == oldest, data, syndromes))

    def _flip(self, period, pair, row, j, oldest, data, syndromes):
        m = self.m
        if j < m:
            block, block_row, block_column = pair - 1, j, row
        else:
            block, block_row, block_column = pair, row, j - m
        data[block][block_row, block_column] ^= 1

        # update both codewords that hold the bit
        dropped = False
        holders = ((block, block_row, m - 1 - block_column),
                   (block + 1, block_column, 2 * m - 1 - block_row))
        for holder_pair, holder_row, degree in holders:
            if holder_pair in syndromes:
                syndromes[holder_pair][holder_row] ^= self.geo.syndrome[degree]
            elif holder_pair < period - WINDOW_PAIRS + 1 and holder_pair >= 1:
                dropped = True
        return Flip(period, pair, row, block, block_row, block_column, j < m, oldest, dropped)


# Command line

def _mode_argument(text):
    if text in MODE_BY_NAME:
        return MODE_BY_NAME[text]
    code = int(text, 0)
    if code not in MODES:
        raise argparse.ArgumentTypeError(f"unknown mode {text}")
    return code


def _command_generator(arguments):
    print(f"m1 = {minimal_polynomial(1):#x}")
    print(f"m3 = {minimal_polynomial(3):#x}")
    print(f"m5 = {minimal_polynomial(5):#x}")
    print(f"g  = {generator_polynomial():#x}")


def _command_decode(arguments):
    for text in arguments.syndromes:
        syndrome = int(text, 16)
        result = decode(syndrome, arguments.mode)
        s1, s3, s5 = unpack_syndrome(syndrome)
        state = "fail" if result.fail else f"count {result.count}"
        positions = " ".join(str(j) for j in result.positions)
        print(f"{syndrome:08x} S1 {s1:03x} S3 {s3:03x} S5 {s5:03x}: {state} {positions}".rstrip())


def _command_encode(arguments):
    blocks = encode_stream(lfsr_payloads(arguments.blocks, arguments.mode), arguments.mode)
    for block in blocks:
        for word in block_to_words(block):
            print(f"{word:032x}")


def _command_run(arguments):
    mode = arguments.mode
    last = max((int(text.split(",")[0]) for text in arguments.error), default=0)
    count = max(arguments.blocks, last + RELEASE_DELAY + 1)
    payloads = lfsr_payloads(count, mode)
    blocks = encode_stream(payloads, mode)
    received = [block.copy() for block in blocks]
    for text in arguments.error:
        block, row, column = (int(value, 0) for value in text.split(","))
        received[block][row, column] ^= 1
    result = WindowDecoder(mode, arguments.passes).run(received)
    residual = sum(int(np.count_nonzero(out != sent)) for out, sent in zip(result.released, blocks))
    print(f"mode {MODES[mode]['name']}, {count} blocks, {len(result.released)} released")
    print(f"decodes {result.counters.decodes} failed {result.counters.failed} "
          f"corrected {result.counters.corrected} residual {residual}")
    for flip in result.flips:
        half = "column" if flip.column_half else "row"
        notes = (" oldest" if flip.oldest else "") + (" dropped" if flip.crossing_dropped else "")
        print(f"T({flip.period}) pair {flip.pair} row {flip.row}: B[{flip.block}] "
              f"({flip.block_row}, {flip.block_column}) {half} half{notes}")
    return 0 if residual == 0 else 1


def main(argv=None):
    parser = argparse.ArgumentParser(description="Mannheim-FEC reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("generator", help="print m1, m3, m5 and g")

    decoder = commands.add_parser("decode", help="decode packed syndromes (hex)")
    decoder.add_argument("--mode", type=_mode_argument, default=0)
    decoder.add_argument("syndromes", nargs="+")

    encoder = commands.add_parser("encode", help="print encoded words of the LFSR stream")
    encoder.add_argument("--mode", type=_mode_argument, default=0)
    encoder.add_argument("--blocks", type=int, default=3)

    runner = commands.add_parser("run", help="decode the LFSR stream with bit errors")
    runner.add_argument("--mode", type=_mode_argument, default=0)
    runner.add_argument("--blocks", type=int, default=8)
    runner.add_argument("--passes", type=int, default=3)
    runner.add_argument("--error", action="append", default=[], metavar="BLOCK,ROW,COLUMN")

    arguments = parser.parse_args(argv)
    handler = {"generator": _command_generator, "decode": _command_decode,
               "encode": _command_encode, "run": _command_run}[arguments.command]
    return handler(arguments) or 0


if __name__ == "__main__":
    sys.exit(main())
