from pathlib import Path

import math

import numpy as np
import pytest

from . import chirp, decoder, dsp, make_cases, tracker
from .chip import (PASS_CYCLES_HI, PASS_CYCLES_LO, Chip, ChannelConfig, PassCycleRegisters, Timing,
                   load_case, pass_cycles, read_hex)


def run_packets(sf, cr, length, placements, snr_db=None, seed=0, preamble_sent=8, **config):
    """Run the chip model on one channel carrying packets at (start, cfo, corrupt) places."""
    size = 1 << sf
    rng = np.random.default_rng(seed)
    transmissions = []
    end = 0
    for start, cfo, corrupt in placements:
        payload = [int(x) for x in rng.integers(0, 256, length)]
        transmissions.append(chirp.Transmission(start, payload, cfo, 0.3, corrupt,
                                                preamble_sent))
        end = start + chirp.packet_length(sf, preamble_sent,
                                          decoder.symbol_count(length, sf, cr))
    in_phase, quadrature = chirp.channel_samples(end + 2 * size, transmissions, sf, cr,
                                                 config.get("sync_word", 0x34), snr_db, seed)
    settings = dict(sf=sf, cr=cr, length=length, preamble=4)
    settings.update(config)
    model = Chip({0: ChannelConfig(**settings)}, Timing(gap=4))
    model.run(chirp.port_words({0: (in_phase, quadrature)}))
    return model, transmissions


# SCALAR READING OF THE PLAN

def scalar_sin(phase):
    def table(i):
        return int(math.floor(32767 * math.sin(math.pi * i / 512) + 0.5))
    quadrant, offset = divmod(phase % 1024, 256)
    return [table(offset), table(256 - offset), -table(offset), -table(256 - offset)][quadrant]


def scalar_cmul(a, w):
    def clip(x):
        return max(-32768, min(32767, x))
    real = (a[0] * w[0] - a[1] * w[1] + 2 ** 14) >> 15
    imag = (a[0] * w[1] + a[1] * w[0] + 2 ** 14) >> 15
    return clip(real), clip(imag)


def scalar_window(samples, sf, down, cfo, threshold):
    size = 2 ** sf
    x = []
    for n, sample in enumerate(samples):
        base = (512 * n * n // size - 512 * n) % 1024
        if down:
            ref = (scalar_sin(base + 256), scalar_sin(base))
        else:
            phase = (base + 1024 * cfo * n // size) % 1024
            ref = (scalar_sin(phase + 256), -scalar_sin(phase))
        x.append(scalar_cmul(sample, ref))

    for stage in range(sf):
        half = size >> (stage + 1)
        for i in range(size):
            if i & half:
                continue
            a, b = x[i], x[i + half]
            x[i] = ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)
            difference = ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1)
            if half == 1:
                x[i + half] = difference
            else:
                angle = 1024 * (i % half) // (2 * half)
                x[i + half] = scalar_cmul(difference, (scalar_sin(angle + 256),
                                                       -scalar_sin(angle)))

    def reverse(k):
        return int(format(k, "0%db" % sf)[::-1], 2)

    def code(m):
        if m < 2:
            return 0
        msb = m.bit_length() - 1
        return 2 * msb + ((m >> (msb - 1)) & 1)

    bins = [x[reverse(k)] for k in range(size)]
    mags = [max(abs(r), abs(i)) + (min(abs(r), abs(i)) >> 1) for r, i in bins]
    peak = mags.index(max(mags))
    metrics = [max(0, 15 - (code(mags[peak]) - code(m))) for m in mags]
    words = [sum(metrics[16 * w + i] << (4 * i) for i in range(16)) for w in range(size // 16)]
    peak_ok = 4 * mags[peak] >= threshold * (sum(mags) >> sf)
    return bins, words, peak, peak_ok


@pytest.mark.parametrize("sf", dsp.SPREADING_FACTORS)
def test_window_matches_scalar_reading(sf):
    size = 1 << sf
    rng = np.random.default_rng(40 + sf)
    tone = 1500 * chirp.symbol_chirp(sf, 17) + 300 * (rng.standard_normal(size)
                                                      + 1j * rng.standard_normal(size))
    tone_re = np.clip(np.round(tone.real), -2048, 2047)
    tone_im = np.clip(np.round(tone.imag), -2048, 2047)
    inputs = [(tone_re, tone_im),
              (rng.integers(-2048, 2048, size), rng.integers(-2048, 2048, size)),
              (np.full(size, 2047), np.full(size, -2048))]
    for (re, im), down, cfo in zip(inputs, (False, True, False), (5, 0, -size // 4 + 1)):
        samples = [(int(a), int(b)) for a, b in zip(re, im)]
        bins, words, peak, peak_ok = scalar_window(samples, sf, down, cfo, 20)
        mode = dsp.MODE_DOWN if down else dsp.MODE_UP
        window = dsp.window_transform(re, im, sf, mode, cfo, 20)
        assert list(zip(window.spectrum_re.tolist(), window.spectrum_im.tolist())) == bins
        assert window.words == words
        assert (window.peak_bin, window.peak_ok) == (peak, peak_ok)


def test_decoder_matches_scalar_reading():
    rng = np.random.default_rng(7)
    sf = 7
    for _ in range(20):
        metrics = rng.integers(0, 16, 1 << sf)
        priors = rng.integers(-64, 64, sf)
        totals = [int(metrics[k]) + sum(int(priors[i]) for i in range(sf)
                                        if (decoder.gray(k) >> i) & 1) for k in range(1 << sf)]
        expected = []
        for i in range(sf):
            one = max(t for k, t in enumerate(totals) if (decoder.gray(k) >> i) & 1)
            zero = max(t for k, t in enumerate(totals) if not (decoder.gray(k) >> i) & 1)
            expected.append(max(-64, min(63, one - zero - int(priors[i]))))
        assert list(decoder.demap_symbol(metrics, priors, sf)) == expected

    for cr in (1, 2, 3, 4):
        for _ in range(20):
            inputs = [int(x) for x in rng.integers(-64, 64, 4 + cr)]
            scores = {n: sum(x for x, bit in zip(inputs, decoder.hamming_encode(n, cr)) if bit)
                      for n in range(16)}
            posterior = []
            for j in range(4 + cr):
                one = max(scores[n] for n in range(16) if decoder.hamming_encode(n, cr)[j])
                zero = max(scores[n] for n in range(16) if not decoder.hamming_encode(n, cr)[j])
                posterior.append(one - zero)
            extrinsic, found, nibble = decoder.decode_codeword(inputs, cr)
            assert list(found) == posterior
            assert list(extrinsic) == [max(-64, min(63, a - x)) for a, x in zip(posterior, inputs)]
            assert nibble == sum(int(posterior[i] > 0) << i for i in range(4))


# SINE TABLE AND ARITHMETIC

def test_sine_table():
    assert dsp.SINE_QUARTER[0] == 0
    assert dsp.SINE_QUARTER[128] == 23170
    assert dsp.SINE_QUARTER[256] == 32767
    assert np.all(np.diff(dsp.SINE_QUARTER) >= 0)

    phase = np.arange(1024)
    exact = 32767 * np.sin(2 * np.pi * phase / 1024)
    assert np.max(np.abs(dsp.sin_q(phase) - exact)) <= 0.5
    assert np.max(np.abs(dsp.cos_q(phase) - 32767 * np.cos(2 * np.pi * phase / 1024))) <= 0.5

    # No entry may sit near a rounding tie, or the table would depend on the sine routine.
    fraction = (32767 * np.sin(np.pi * np.arange(257) / 512)) % 1
    assert np.min(np.abs(fraction - 0.5)) > 1e-6


def test_cmul_rounding_and_saturation():
    assert dsp.cmul(1, 0, 16384, 0) == (1, 0)
    assert dsp.cmul(1, 0, 0, 16384) == (0, 1)
    assert dsp.cmul(0, -1, 0, 16384) == (1, 0)
    assert dsp.cmul(-1, 0, 16384, 0) == (0, 0)
    assert dsp.cmul(3, -5, 32767, 0) == (3, -5)
    assert dsp.cmul(-32768, -32768, 32767, -32767) == (-32768, 0)
    assert dsp.cmul(32767, -32768, 32767, 32767) == (32767, -1)
    assert dsp.cmul(100, 200, 0, 32767) == (-200, 100)


def test_log_code():
    values = [0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 1000, 49152, 65535]
    codes = [0, 0, 2, 3, 4, 4, 5, 5, 6, 7, 19, 31, 31]
    assert list(dsp.log_code(values)) == codes
    assert list(dsp.magnitude([3, -8, 0], [-4, 5, -32768])) == [5, 10, 32768]


def test_bin_words_layout():
    metrics = np.arange(128) % 16
    words = dsp.bin_words(metrics)
    assert len(words) == 8
    assert words[0] == 0xFEDCBA9876543210
    assert list(dsp.unpack_bin_words(words, 7)) == list(metrics)


# FFT

@pytest.mark.parametrize("sf", dsp.SPREADING_FACTORS)
def test_fft_matches_numpy(sf):
    size = 1 << sf
    rng = np.random.default_rng(sf)
    for _ in range(5):
        re = rng.integers(-2048, 2048, size)
        im = rng.integers(-2048, 2048, size)
        out_re, out_im = dsp.natural_order(*dsp.fft_dif(re, im, sf), sf)
        expected = np.fft.fft(re + 1j * im) / size
        assert np.max(np.abs(out_re - expected.real)) < 3.0
        assert np.max(np.abs(out_im - expected.imag)) < 3.0


def test_fft_exact_cases():
    constant = np.full(256, -1234)
    re, im = dsp.natural_order(*dsp.fft_dif(constant, -constant, 8), 8)
    assert re[0] == -1234 and im[0] == 1234
    assert not np.any(re[1:]) and not np.any(im[1:])

    trace = []
    out_re, out_im = dsp.fft_dif(np.arange(128), np.zeros(128, dtype=np.int64), 7, trace)
    assert len(trace) == 7
    assert np.array_equal(trace[-1][0], out_re) and np.array_equal(trace[-1][1], out_im)
    assert list(dsp.bitrev([1, 2, 127, 64], 7)) == [64, 32, 127, 1]


@pytest.mark.parametrize("sf", dsp.SPREADING_FACTORS)
def test_dechirp_puts_symbols_on_their_bins(sf):
    size = 1 << sf
    n = np.arange(size)
    for value, cfo in [(0, 0), (5, 3), (size - 1, -7), (size // 2, size // 4 - 1)]:
        wave = 1000 * chirp.symbol_chirp(sf, value) * np.exp(2j * np.pi * cfo * n / size)
        window = dsp.window_transform(np.round(wave.real), np.round(wave.imag), sf,
                                      dsp.MODE_UP, cfo, 16)
        assert window.peak_bin == value and window.peak_ok
        assert window.metrics[value] == 15
        assert len(window.words) == size // 16

    down = 1000 * chirp.downchirp(sf)
    window = dsp.window_transform(np.round(down.real), np.round(down.imag), sf, dsp.MODE_DOWN)
    assert window.peak_bin == 0 and window.peak_ok


def test_zero_window_passes_peak_test():
    window = dsp.window_transform(np.zeros(128), np.zeros(128), 7, threshold=255)
    assert window.peak_bin == 0 and window.peak_ok
    assert np.all(window.metrics == 15)


def test_bank_words():
    words = dsp.bank_words([1, -2, 3, -32768], [-1, 2, 0, 32767])
    assert words == [0x0001FFFFFFFE0002, 0x000300008000_7FFF]


def test_window_length_is_checked():
    with pytest.raises(ValueError):
        dsp.window_transform(np.zeros(100), np.zeros(100), 7)


# CODING

def test_crc_and_whitening():
    assert decoder.crc16(b"123456789") == 0x31C3
    assert decoder.crc16(b"") == 0
    assert decoder.crc16(list(b"123456789") + [0x31, 0xC3]) == 0

    keys = decoder.whitening_sequence(130)
    assert keys[0] == 0xFF
    bits = [(key >> i) & 1 for key in keys for i in range(8)]
    assert bits[511:1022] == bits[:511]
    assert bits[:255] != bits[255:510]
    assert decoder.whiten(decoder.whiten([1, 2, 3])) == [1, 2, 3]


def test_hamming_distance():
    for cr, distance in [(1, 2), (2, 2), (3, 3), (4, 4)]:
        table = decoder.CODEWORDS[cr]
        pairs = [np.sum(table[a] != table[b]) for a in range(16) for b in range(a)]
        assert min(pairs) == distance
        assert all(list(table[n][:4]) == [(n >> i) & 1 for i in range(4)] for n in range(16))


def test_interleave_is_a_permutation():
    sf, cr = 9, 3
    for r in range(sf):
        for j in range(4 + cr):
            codewords = [[0] * (4 + cr) for _ in range(sf)]
            codewords[r][j] = 1
            values = decoder.interleave(codewords, sf, cr)
            assert values == [(1 << ((r + j) % sf)) if k == j else 0 for k in range(4 + cr)]


def test_gray_mapping():
    for value in range(512):
        assert decoder.gray(decoder.gray_inverse(value)) == value


def test_packet_sizes():
    assert decoder.block_count(16, 7) == 6
    assert decoder.symbol_count(11, 9, 4) == 24
    assert decoder.symbol_count(52, 9, 4) == 96
    assert decoder.symbol_count(53, 9, 4) > 96


@pytest.mark.parametrize("sf", dsp.SPREADING_FACTORS)
@pytest.mark.parametrize("cr", [1, 2, 3, 4])
def test_encode_decode_round_trip(sf, cr):
    rng = np.random.default_rng(sf * 10 + cr)
    for length in (1, 2, 11, 30):
        payload = [int(x) for x in rng.integers(0, 256, length)]
        symbols = decoder.encode(payload, sf, cr)
        assert len(symbols) == decoder.symbol_count(length, sf, cr)
        metrics = [np.eye(1 << sf, dtype=np.int64)[s] * 15 for s in symbols]
        result = decoder.decode_packet(metrics, sf, cr, length)
        assert result.crc_ok and result.passes == 1 and result.payload == payload


@pytest.mark.parametrize("cr", [3, 4])
def test_decoder_corrects_a_wrong_symbol_per_block(cr):
    sf, length = 8, 20
    payload = list(range(100, 100 + length))
    symbols = decoder.encode(payload, sf, cr)
    metrics = [np.eye(1 << sf, dtype=np.int64)[s] * 15 for s in symbols]
    for b in range(decoder.block_count(length, sf)):
        index = b * (4 + cr) + b % (4 + cr)
        metrics[index] = np.eye(1 << sf, dtype=np.int64)[symbols[index] ^ 0x55] * 15
    result = decoder.decode_packet(metrics, sf, cr, length)
    assert result.crc_ok and result.payload == payload


def test_wrong_crc_runs_four_passes():
    sf, cr, length = 7, 2, 5
    payload = [1, 2, 3, 4, 5]
    symbols = decoder.encode(payload, sf, cr, corrupt_crc=True)
    metrics = [np.eye(1 << sf, dtype=np.int64)[s] * 15 for s in symbols]
    result = decoder.decode_packet(metrics, sf, cr, length)
    assert result.passes == 4 and not result.crc_ok and result.payload == payload
    with pytest.raises(ValueError):
        decoder.decode_packet(metrics[:-1], sf, cr, length)


def test_demapper_and_priors():
    metrics = np.zeros(128, dtype=np.int64)
    metrics[5] = 15
    extrinsic = decoder.demap_symbol(metrics, [0] * 7, 7)
    gray_five = decoder.gray(5)
    assert all((extrinsic[i] > 0) == bool((gray_five >> i) & 1) for i in range(7))
    assert all(abs(x) == 15 for x in extrinsic)

    word = decoder.pack_prior_word([-64, 63, -1, 0, 5])
    assert decoder.unpack_prior_word(word, 1) == [-64, 63, -1, 0, 5]
    assert word & 0x7F == 0x40


def test_record_format():
    result = decoder.DecodeResult(3, True, [0x11, 0x22, 0x33])
    words = decoder.record_words(2, 9, 3, -5, result)
    assert words == [(2 << 14) | (1 << 13) | (3 << 10) | (2 << 8) | 3, 0xFFFB, 0x2211, 0x0033]


# TRACKER AND CHIP

def test_lock_offsets_formula():
    for sf in dsp.SPREADING_FACTORS:
        size = 1 << sf
        for lag in (0, 1, size // 4, size // 2 - size // 8, size // 2 + size // 8, size - 1):
            for cfo in (-size // 4 + 1, -3, 0, 7, size // 4 - 1):
                up = (cfo - lag) % size
                down = (cfo + lag) % size
                found_cfo, timing = tracker.lock_offsets(up, down, sf)
                assert found_cfo == cfo
                assert timing == (-lag if lag <= size // 2 else size - lag)


@pytest.mark.parametrize("sf", dsp.SPREADING_FACTORS)
def test_tracker_recovers_offsets(sf):
    size = 1 << sf
    for lag, cfo in [(0, 0), (3, -size // 4 + 2), (size // 4, 9), (size - 5, -1),
                     (size // 2 + size // 8, size // 4 - 2)]:
        start = 3 * size + lag
        model, _ = run_packets(sf, 1, 1, [(start, cfo, False)])
        assert len(model.packets) == 1
        lock = model.packets[0].lock
        assert lock.cfo == cfo
        assert lock.data_start == (start + 12 * size + size // 4) & 0xFFFF
        assert model.packets[0].result.crc_ok


@pytest.mark.parametrize("sf", dsp.SPREADING_FACTORS)
@pytest.mark.parametrize("cr", [1, 2, 3, 4])
def test_noise_free_packet_decodes(sf, cr):
    size = 1 << sf
    model, sent = run_packets(sf, cr, 9, [(2 * size + 17, 2, False)], sync_word=0x56)
    assert [p.result.payload for p in model.packets] == [sent[0].payload]
    assert model.packets[0].result.passes == 1
    assert model.counters["packets"] == 1 and model.counters["crc_fails"] == 0
    assert model.packets[0].peaks == decoder.encode(sent[0].payload, sf, cr)


def test_two_packets_on_one_channel():
    size = 128
    second = 3 * size + 40 + chirp.packet_length(7, 8, decoder.symbol_count(6, 7, 2)) + 300
    model, sent = run_packets(7, 2, 6, [(3 * size + 40, 4, False), (second, -6, True)])
    assert [p.lock.cfo for p in model.packets] == [4, -6]
    assert [p.result.passes for p in model.packets] == [1, 4]
    assert model.counters["crc_fails"] == 1 and model.counters["passes_total"] == 5
    assert model.result_words()[0] >> 13 == 1 and model.result_words()[5] >> 13 == 0


def test_long_packet_is_lost():
    model, _ = run_packets(7, 4, 41, [(3 * 128 + 10, 0, False)])
    assert model.counters["packet_losses"] == 1 and not model.packets


def test_port_words():
    words = chirp.port_words({1: (np.array([-1, 5]), np.array([2047, -2048])),
                              3: (np.array([0, 1]), np.array([2, 3]))})
    assert list(words) == [0x1FFF, 0x17FF, 0x3000, 0x3002, 0x1005, 0x1800, 0x3001, 0x3003]


# PASS CYCLE REGISTERS

def read_sample(registers, between=0):
    low = registers.read(PASS_CYCLES_LO)
    registers.step(between)
    return registers.read(PASS_CYCLES_HI) << 16 | low


def test_pass_cycles_read_as_one_sample():
    registers = PassCycleRegisters()
    registers.step(0xFFF0)
    assert read_sample(registers, between=0x20) == 0xFFF0
    assert registers.read(PASS_CYCLES_HI) == 0
    assert read_sample(registers) == 0x10010

    live = PassCycleRegisters("1.1")
    live.step(0xFFF0)
    assert read_sample(live, between=0x20) == 0x1FFF0


def test_pass_cycles_holding_register():
    registers = PassCycleRegisters()
    registers.step(3 * 0x10000 + 5)
    assert registers.read(PASS_CYCLES_HI) == 0
    assert registers.read(PASS_CYCLES_LO) == 5
    registers.step(0x10000)
    assert [registers.read(PASS_CYCLES_HI) for _ in range(2)] == [3, 3]

    assert registers.read(PASS_CYCLES_LO, served=False) == 0
    assert registers.read(PASS_CYCLES_HI) == 3
    assert registers.read(PASS_CYCLES_HI, served=False) == 0

    registers.reset()
    registers.step(0x20000)
    assert registers.read(PASS_CYCLES_HI) == 0
    assert read_sample(registers) == 0x20000

    registers.step(1 << 32)
    assert read_sample(registers) == 0xFFFFFFFF
    with pytest.raises(ValueError):
        registers.read(0x12)
    with pytest.raises(ValueError):
        PassCycleRegisters("1.0")


def test_pass_cycles_follow_the_decodes():
    model, words, values = load_case(make_cases.CASES_DIR / "single_block")
    model.run(words)
    expected = pass_cycles(values["pass_words"], values["passes_total"])
    assert model.registers.count == expected == 2 * 640 - 4
    assert read_sample(model.registers) == expected
    assert pass_cycles(640, 4, lanes=16) == 640 and pass_cycles(640, 4, lanes=32) == 320


# CASES

def test_lag_near_half_window_is_refused():
    spec = make_cases.case_specs()[0]
    spec.channels[0].packets[0].lag = 64 + 4
    with pytest.raises(ValueError):
        make_cases.place(spec, 0)


@pytest.mark.parametrize("name", ["sf7_basic", "single_block"])
def test_committed_cases_match_generator(name, tmp_path):
    folder = make_cases.CASES_DIR
    spec = {s.name: s for s in make_cases.case_specs()}[name]
    case = make_cases.make_case(spec)
    make_cases.write_case(case, tmp_path)
    for suffix in (".words", ".exp", ".cfg"):
        committed = folder / (name + suffix)
        assert committed.exists(), "missing %s" % committed
        assert committed.read_text() == (tmp_path / (name + suffix)).read_text()


@pytest.mark.parametrize("name", [spec.name for spec in make_cases.case_specs()])
def test_case_files_reproduce(name):
    stem = make_cases.CASES_DIR / name
    model, words, values = load_case(stem)
    model.run(words)
    expected = read_hex(str(stem) + ".exp")
    assert model.result_words() == expected
    assert values["words"] == len(words) and values["exp_words"] == len(expected)
    assert values["records"] == len(model.records())
    for key in ("packets", "crc_fails", "passes_total", "pass_symbols", "pass_words"):
        assert values[key] == model.counters[key]
    assert all(0 <= w < 1 << 14 for w in words)
