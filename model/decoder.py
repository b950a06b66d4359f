from dataclasses import dataclass, field

import numpy as np

MAX_SYMBOLS = 96
MAX_PASSES = 4
PRIOR_BITS = 7


# CRC AND WHITENING

def crc16(data):
    """CRC-16, polynomial 0x1021, initial 0, most significant bit first, no final inversion."""
    crc = 0
    for byte in data:
        crc ^= (byte & 0xFF) << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def whitening_sequence(count):
    register = 0x1FF
    sequence = []
    for _ in range(count):
        sequence.append(register & 0xFF)
        for _ in range(8):
            feedback = (register ^ (register >> 5)) & 1
            register = (register >> 1) | (feedback << 8)
    return sequence


def whiten(data):
    """XOR with the whitening sequence; the same call dewhitens."""
    return [(byte ^ key) & 0xFF for byte, key in zip(data, whitening_sequence(len(data)))]


# HAMMING CODE

def hamming_encode(nibble, cr):
    """Codeword bits c_0 .. c_(3+CR) of a nibble d3 d2 d1 d0."""
    d0, d1, d2, d3 = [(nibble >> i) & 1 for i in range(4)]
    if cr == 1:
        parity = [d0 ^ d1 ^ d2 ^ d3]
    else:
        parity = [d0 ^ d1 ^ d2, d1 ^ d2 ^ d3, d0 ^ d1 ^ d3, d0 ^ d2 ^ d3][:cr]
    return [d0, d1, d2, d3] + parity


def codeword_table(cr):
    """16 x (4 + CR) array of codeword bits, row = nibble value."""
    return np.array([hamming_encode(nibble, cr) for nibble in range(16)], dtype=np.int64)


CODEWORDS = {cr: codeword_table(cr) for cr in (1, 2, 3, 4)}


# GRAY MAPPING

def gray(value):
    return value ^ (value >> 1)


def gray_inverse(value):
    result = 0
    while value:
        result ^= value
        value >>= 1
    return result


# PACKET SIZES

def block_count(length, sf):
    return -(-2 * (length + 2) // sf)


def symbol_count(length, sf, cr):
    return block_count(length, sf) * (4 + cr)


# ENCODER

def packet_bytes(payload, corrupt_crc=False):
    """Payload and CRC, high byte first, before whitening. corrupt_crc inverts the CRC."""
    crc = crc16(payload)
    if corrupt_crc:
        crc ^= 0xFFFF
    return list(payload) + [crc >> 8, crc & 0xFF]


def nibbles_of(data):
    nibbles = []
    for byte in data:
        nibbles += [byte & 0xF, byte >> 4]
    return nibbles


def interleave(codewords, sf, cr):
    """Symbol values v_j of one block from its SF codewords (lists of 4 + CR bits)."""
    values = []
    for j in range(4 + cr):
        value = 0
        for r in range(sf):
            value |= codewords[r][j] << ((r + j) % sf)
        values.append(value)
    return values


def encode(payload, sf, cr, corrupt_crc=False):
    """Data symbols s_j (the bins sent) of a payload."""
    data = whiten(packet_bytes(payload, corrupt_crc))
    nibbles = nibbles_of(data)
    blocks = block_count(len(payload), sf)
    nibbles += [0] * (blocks * sf - len(nibbles))

    symbols = []
    for b in range(blocks):
        codewords = [hamming_encode(n, cr) for n in nibbles[b * sf:(b + 1) * sf]]
        symbols += [gray_inverse(v) for v in interleave(codewords, sf, cr)]
    return symbols


# DEMAPPER

def _gray_bits(sf):
    k = np.arange(1 << sf, dtype=np.int64)
    g = k ^ (k >> 1)
    return (g[:, None] >> np.arange(sf)[None, :]) & 1


GRAY_BITS = {sf: _gray_bits(sf) for sf in (7, 8, 9)}   # bit i of gray(k), shape (N, SF)


def demap_symbol(metrics, priors, sf):
    """Extrinsic bit likelihoods e_i of one symbol from its bin metrics and bit priors."""
    metrics = np.asarray(metrics, dtype=np.int64)
    priors = np.asarray(priors, dtype=np.int64)
    bits = GRAY_BITS[sf]
    totals = metrics + bits @ priors
    extrinsic = np.zeros(sf, dtype=np.int64)
    for i in range(sf):
        one = totals[bits[:, i] == 1].max()
        zero = totals[bits[:, i] == 0].max()
        extrinsic[i] = one - zero - priors[i]
    return np.clip(extrinsic, -64, 63)


# BLOCK DECODER

def decode_codeword(inputs, cr):
    """Max-log soft decode of one codeword. Returns (extrinsic E_j, A_j, nibble)."""
    inputs = np.asarray(inputs, dtype=np.int64)
    table = CODEWORDS[cr]
    scores = table @ inputs
    posterior = np.array([scores[table[:, j] == 1].max() - scores[table[:, j] == 0].max()
                          for j in range(4 + cr)], dtype=np.int64)
    extrinsic = np.clip(posterior - inputs, -64, 63)
    nibble = sum(int(posterior[i] > 0) << i for i in range(4))
    return extrinsic, posterior, nibble


def pack_prior_word(extrinsic):
    """Prior memory word: E_j in bits 7j + 6 .. 7j."""
    word = 0
    for j, value in enumerate(extrinsic):
        word |= (int(value) & 0x7F) << (PRIOR_BITS * j)
    return word


def prior_field(word, j):
    value = (word >> (PRIOR_BITS * j)) & 0x7F
    return value - 128 if value >= 64 else value


def unpack_prior_word(word, cr):
    return [prior_field(word, j) for j in range(4 + cr)]


def symbol_priors(prior_words, sf, j):
    """pi_i of symbol j of a block, from the block's SF prior words."""
    return [prior_field(prior_words[(i - j) % sf], j) for i in range(sf)]


def decode_block(block_metrics, prior_words, sf, cr):
    """One pass over a block. Returns (new prior words, nibbles, extrinsic likelihoods)."""
    likelihoods = []
    for j in range(4 + cr):
        likelihoods.append(demap_symbol(block_metrics[j], symbol_priors(prior_words, sf, j), sf))

    words = []
    nibbles = []
    for r in range(sf):
        inputs = [likelihoods[j][(r + j) % sf] for j in range(4 + cr)]
        extrinsic, _, nibble = decode_codeword(inputs, cr)
        words.append(pack_prior_word(extrinsic))
        nibbles.append(nibble)
    return words, nibbles, likelihoods


# PACKET CHECKER

def bytes_of(nibbles, count):
    return [nibbles[2 * i] | (nibbles[2 * i + 1] << 4) for i in range(count)]


def crc_matches(data, length):
    """data: dewhitened L + 2 bytes."""
    return crc16(data[:length]) == (data[length] << 8) | data[length + 1]


@dataclass
class PassResult:
    data: list           # dewhitened L + 2 bytes
    crc_ok: bool
    prior_words: list    # prior memory after the pass, word SF b + r
    likelihoods: list    # demapper output e_i of every symbol


@dataclass
class DecodeResult:
    passes: int
    crc_ok: bool
    payload: list
    history: list = field(default_factory=list)


def decode_packet(symbol_metrics, sf, cr, length, max_passes=MAX_PASSES):
    """Iterative decode of one packet from its data symbols' bin metrics."""
    blocks = block_count(length, sf)
    if len(symbol_metrics) != blocks * (4 + cr):
        raise ValueError("wrong number of symbols for the packet")

    prior_words = [0] * (blocks * sf)
    history = []
    for _ in range(max_passes):
        nibbles = []
        new_words = []
        likelihoods = []
        for b in range(blocks):
            block_metrics = symbol_metrics[b * (4 + cr):(b + 1) * (4 + cr)]
            words, block_nibbles, block_likelihoods = decode_block(
                block_metrics, prior_words[b * sf:(b + 1) * sf], sf, cr)
            new_words += words
            nibbles += block_nibbles
            likelihoods += [list(e) for e in block_likelihoods]
        prior_words = new_words
        data = whiten(bytes_of(nibbles, length + 2))
        ok = crc_matches(data, length)
        history.append(PassResult(data, ok, list(prior_words), likelihoods))
        if ok:
            break

    last = history[-1]
    return DecodeResult(len(history), last.crc_ok, last.data[:length], history)


# RESULT RECORD

def record_words(channel, sf, length, cfo, result):
    """Result-buffer words of one record."""
    header = ((channel & 3) << 14) | (int(result.crc_ok) << 13) | ((result.passes & 7) << 10) \
        | (((sf - 7) & 3) << 8) | (length & 0xFF)
    words = [header, cfo & 0xFFFF]
    payload = list(result.payload) + [0]
    for i in range(0, length, 2):
        words.append(payload[i] | (payload[i + 1] << 8))
    return words
