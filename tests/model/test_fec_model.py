# Reference model tests

import filecmp
import random
import subprocess
import sys

import numpy as np
import pytest

import fec_model as fec
import gen_cases

MODES = sorted(fec.MODES)
MODE_IDS = [fec.MODES[mode]["name"] for mode in MODES]


def random_payloads(rng, count, mode):
    geo = fec.geometry(mode)
    return [rng.integers(0, 2, size=(geo.m, geo.payload_columns), dtype=np.uint8)
            for _ in range(count)]


_PAIR_TABLES = {}


def search_decode(syndrome, mode):
    """Unique pattern of 1 to 3 degrees below 2m with this syndrome, by table search."""
    n = 2 * fec.block_width(mode)
    if mode not in _PAIR_TABLES:
        singles = {fec.degree_syndrome(d): (d,) for d in range(n)}
        pairs = {}
        for first in range(n):
            for second in range(first + 1, n):
                pairs[fec.degree_syndrome(first) ^ fec.degree_syndrome(second)] = (first, second)
        _PAIR_TABLES[mode] = singles, pairs
    singles, pairs = _PAIR_TABLES[mode]
    if syndrome in singles:
        return singles[syndrome]
    if syndrome in pairs:
        return pairs[syndrome]
    for first in range(n):
        rest = pairs.get(syndrome ^ fec.degree_syndrome(first))
        if rest and first not in rest:
            return tuple(sorted((first,) + rest))
    return None


def to_positions(degrees, mode):
    n = 2 * fec.block_width(mode)
    return tuple(sorted(n - 1 - d for d in degrees))


# Code constants

def test_generator_is_m1_m3_m5():
    assert fec.minimal_polynomial(1) == fec.FIELD_POLY
    assert fec.generator_polynomial() == 0x50A91113
    for power in (1, 3, 5):
        assert fec.minimal_polynomial(power).bit_length() == 11


def test_syndrome_packing():
    syndrome = fec.degree_syndrome(1)
    assert fec.unpack_syndrome(syndrome) == (2, 8, 32)
    assert fec.degree_syndrome(0) == 1 | (1 << 10) | (1 << 20)


# Encoder

@pytest.mark.parametrize("mode", MODES, ids=MODE_IDS)
def test_encoder_gives_zero_syndromes(mode):
    rng = np.random.default_rng(10 + mode)
    m = fec.block_width(mode)
    blocks = fec.encode_stream(random_payloads(rng, 4, mode), mode)
    previous = np.zeros((m, m), dtype=np.uint8)
    for index, block in enumerate(blocks):
        syndromes = fec.pair_syndromes(previous, block, mode)
        print(f"{fec.MODES[mode]['name']} pair {index}: {np.count_nonzero(syndromes)} nonzero")
        assert not syndromes.any()
        previous = block


@pytest.mark.parametrize("mode", MODES, ids=MODE_IDS)
def test_block_encoder_matches_codeword_encoder(mode):
    rng = np.random.default_rng(20 + mode)
    m = fec.block_width(mode)
    first, second = fec.encode_stream(random_payloads(rng, 2, mode), mode)
    for row in (0, 1, m // 2, m - 1):
        codeword = list(first[:, row]) + list(second[row, :])
        assert fec.encode_codeword(codeword[:2 * m - 30], m) == codeword


# Component decoder

@pytest.mark.parametrize("mode", MODES, ids=MODE_IDS)
@pytest.mark.parametrize("weight", [1, 2, 3])
def test_decoder_corrects_random_errors(mode, weight):
    rng = random.Random(100 * weight + mode)
    n = 2 * fec.block_width(mode)
    trials = 1000
    for _ in range(trials):
        degrees = rng.sample(range(n), weight)
        result = fec.decode(fec.pattern_syndrome(degrees), mode)
        assert not result.fail, degrees
        assert result.positions == to_positions(degrees, mode)
        assert result.count == weight
    print(f"{fec.MODES[mode]['name']}: {trials} patterns of {weight} corrected")


@pytest.mark.parametrize("mode", MODES, ids=MODE_IDS)
def test_decoder_edges(mode):
    m = fec.block_width(mode)
    n = 2 * m
    assert fec.decode(fec.pattern_syndrome([0]), mode).positions == (n - 1,)
    assert fec.decode(fec.pattern_syndrome([n - 1]), mode).positions == (0,)
    assert fec.decode(fec.pattern_syndrome([0, n - 1]), mode).positions == (0, n - 1)
    for beyond in ([n], [1022], [0, n], [1, 2, 1022]):
        assert fec.decode(fec.pattern_syndrome(beyond), mode).fail, beyond
    assert fec.decode(fec.pack_syndrome(0, 0, 5), mode).fail

    # single error at d = 5 in S1 and S3 only
    s1 = fec.EXP[5]
    assert fec.decode(fec.pack_syndrome(s1, fec.gf_pow(s1, 3), fec.gf_pow(s1, 5) ^ 1), mode).fail


@pytest.mark.parametrize("mode", MODES, ids=MODE_IDS)
def test_decoder_rejects_alias(mode):
    rng = random.Random(300 + mode)
    n = 2 * fec.block_width(mode)
    for _ in range(5):
        degrees = gen_cases.find_alias(rng, n)
        syndrome = fec.pattern_syndrome(degrees[:4])
        s1, s3, s5 = fec.unpack_syndrome(syndrome)
        assert s1 == fec.EXP[degrees[4]] and s3 == fec.gf_pow(s1, 3)
        assert s5 != fec.gf_pow(s1, 5)
        assert fec.decode(syndrome, mode).fail, degrees


@pytest.mark.parametrize("mode", MODES, ids=MODE_IDS)
def test_decoder_matches_search(mode):
    rng = random.Random(400 + mode)
    n = 2 * fec.block_width(mode)
    syndromes = [rng.randrange(1, 1 << 30) for _ in range(150)]
    syndromes += [fec.pattern_syndrome(rng.sample(range(n), 4)) for _ in range(150)]
    syndromes += [fec.pattern_syndrome(rng.sample(range(1023), 3)) for _ in range(100)]
    accepted = 0
    for syndrome in syndromes:
        found = search_decode(syndrome, mode)
        result = fec.decode(syndrome, mode)
        if found is None:
            assert result.fail, f"{syndrome:08x}"
        else:
            accepted += 1
            assert not result.fail and result.positions == to_positions(found, mode)
    print(f"{fec.MODES[mode]['name']}: {len(syndromes)} syndromes, {accepted} accepted")


def test_closed_form_roots_match_field_search():
    rng = random.Random(500)
    for _ in range(2000):
        syndrome = rng.randrange(1, 1 << 30)
        solved = fec.locator(syndrome)
        if solved is None:
            continue
        degree, (sigma1, sigma2, sigma3) = solved
        coefficients = [1, sigma1, sigma2, sigma3][:degree + 1]
        expected = set()
        for z in range(1, 1024):
            value = 0
            for coefficient in coefficients:
                value = fec.gf_mul(value, z) ^ coefficient
            if value == 0:
                expected.add(z)
        if degree == 3:
            found = set(fec._cubic_roots(sigma1, sigma2, sigma3))
        elif degree == 2:
            found = set(fec._quadratic_roots(sigma1, sigma2))
        else:
            found = {sigma1}
        assert found == expected, f"{syndrome:08x}"


# Stream layout and payload

@pytest.mark.parametrize("mode", MODES, ids=MODE_IDS)
def test_word_stream_round_trip(mode):
    rng = np.random.default_rng(600 + mode)
    m = fec.block_width(mode)
    block = rng.integers(0, 2, size=(m, m), dtype=np.uint8)
    words = fec.block_to_words(block)
    assert len(words) == fec.MODES[mode]["words"]
    assert np.array_equal(fec.words_to_block(words, mode), block)

    single = np.zeros((m, m), dtype=np.uint8)
    single[1, 5] = 1
    stream_bit = m + 5
    assert fec.block_to_words(single)[stream_bit // 128] == 1 << (stream_bit % 128)


@pytest.mark.parametrize("mode", MODES, ids=MODE_IDS)
def test_payload_round_trip(mode):
    rng = np.random.default_rng(700 + mode)
    geo = fec.geometry(mode)
    block = rng.integers(0, 2, size=(geo.m, geo.m), dtype=np.uint8)
    words = fec.pack_payload(block, mode)
    assert len(words) == fec.MODES[mode]["payload_words"]
    assert np.array_equal(fec.unpack_payload(words, mode), block[:, :geo.payload_columns])

    # row 1 column 0 follows the m-30 bits of row 0
    single = np.zeros((geo.m, geo.m), dtype=np.uint8)
    single[1, 0] = 1
    bit = geo.payload_columns
    assert fec.pack_payload(single, mode)[bit // 128] == 1 << (bit % 128)


# Window decoder

@pytest.mark.parametrize("mode", MODES, ids=MODE_IDS)
def test_window_decoder_corrects_sparse_errors(mode):
    rng = random.Random(800 + mode)
    m = fec.block_width(mode)
    count = 12
    blocks = fec.encode_stream(fec.lfsr_payloads(count, mode), mode)
    received = [block.copy() for block in blocks]
    errors = set()
    while len(errors) < 40:
        errors.add((rng.randrange(0, count - 6), rng.randrange(m), rng.randrange(m)))
    for block, row, column in errors:
        received[block][row, column] ^= 1
    result = fec.WindowDecoder(mode).run(received)
    residual = sum(int(np.count_nonzero(out != sent)) for out, sent in zip(result.released, blocks))
    print(f"{fec.MODES[mode]['name']}: {len(errors)} errors, {result.counters}, residual {residual}")
    assert len(result.released) == count - fec.RELEASE_DELAY
    assert residual == 0
    assert result.counters.corrected >= len(errors)


def test_window_decoder_drops_update_to_departed_pair():
    mode = 2
    pattern = gen_cases.chain_to_oldest(3)(mode, random.Random(1))
    _, result, _ = gen_cases.simulate(pattern)
    assert any(f.column_half and f.oldest and f.crossing_dropped for f in result.flips)


# Generated case files

def read_records(path):
    records = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        try:
            records.append(int(text, 16))
        except ValueError:
            pytest.fail(f"{path.name}:{number}: unparsed line {line!r}")
    return records


def test_decoder_vectors_file(cases_dir):
    records = read_records(cases_dir / "decoder_vectors.hex")
    assert records[-1] == (1 << 80) - 1, "missing end mark"
    per_mode = {mode: 0 for mode in MODES}
    failures = 0
    for record in records[:-1]:
        mode = record >> 76
        fail = (record >> 72) & 0xF
        count = (record >> 68) & 0xF
        positions = tuple((record >> shift) & 0xFFF for shift in (56, 44, 32))[:count]
        syndrome = record & 0xFFFFFFFF
        result = fec.decode(syndrome, mode)
        assert (fail, count, positions) == (int(result.fail), result.count, result.positions), \
            f"{record:020x}"
        per_mode[mode] += 1
        failures += fail
    print(f"vectors per mode {per_mode}, {failures} failures")
    assert all(count >= 100 for count in per_mode.values())


@pytest.mark.parametrize("mode", MODES, ids=MODE_IDS)
def test_golden_blocks_file(cases_dir, mode):
    entry = fec.MODES[mode]
    words = read_records(cases_dir / f"golden_blocks_{entry['name']}.hex")
    assert len(words) == 3 * entry["words"]
    blocks = [fec.words_to_block(words[b * entry["words"]:(b + 1) * entry["words"]], mode)
              for b in range(3)]
    payloads = fec.lfsr_payloads(3, mode)
    m = entry["m"]
    previous = np.zeros((m, m), dtype=np.uint8)
    for block, payload in zip(blocks, payloads):
        assert not fec.pair_syndromes(previous, block, mode).any()
        assert np.array_equal(block[:, :m - 30], payload)
        previous = block


def test_error_patterns_file(cases_dir):
    records = read_records(cases_dir / "error_patterns.hex")
    assert records[-1] == 0xFFFFFFFF, "missing end mark"
    index = 0
    cases = 0
    while index < len(records) - 1:
        record = records[index]
        assert record >> 28 == 1, f"expected a case record, got {record:08x}"
        mode = (record >> 24) & 0xF
        count = (record >> 8) & 0xFF
        m = fec.block_width(mode)
        errors = records[index + 1:index + 1 + count]
        assert len(errors) == count
        for error in errors:
            assert error >> 24 == 0x20, f"expected an error record, got {error:08x}"
            assert ((error >> 8) & 0xFF) < m and (error & 0xFF) < m
        index += 1 + count
        cases += 1
    print(f"{cases} error cases")
    assert cases >= 7


def test_cases_up_to_date(cases_dir, model_dir, tmp_path):
    subprocess.run([sys.executable, str(model_dir / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True)
    generated = sorted(path.name for path in tmp_path.iterdir())
    present = sorted(path.name for path in cases_dir.iterdir() if path.suffix == ".hex")
    assert generated == present
    stale = [name for name in generated
             if not filecmp.cmp(tmp_path / name, cases_dir / name, shallow=False)]
    assert not stale, f"regenerate with model/gen_cases.py: {stale}"
