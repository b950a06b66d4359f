from dataclasses import dataclass

import numpy as np

from . import decoder

SAMPLE_BITS = 12
CLEAN_AMPLITUDE = 1000.0   # |I|, |Q| <= 1000 of 2047 without noise
NOISY_RMS = 700.0          # signal plus noise, so I and Q clip only beyond about 4 sigma


# CHIRPS

def upchirp(sf):
    """u[n] = exp(j 2 pi (n^2 / (2N) - n / 2))."""
    size = 1 << sf
    n = np.arange(size, dtype=np.float64)
    return np.exp(2j * np.pi * (n * n / (2 * size) - n / 2))


def symbol_chirp(sf, value):
    return np.roll(upchirp(sf), -value)


def downchirp(sf):
    return np.conj(upchirp(sf))


def packet_waveform(symbols, sf, preamble_length, sync_word, data_gain=1.0):
    """Baseband of one packet: preamble, sync, 2.25 downchirps, data.

    The header symbols have unit amplitude and the data symbols data_gain.
    """
    size = 1 << sf
    parts = [symbol_chirp(sf, 0)] * preamble_length
    parts += [symbol_chirp(sf, 8 * (sync_word >> 4)), symbol_chirp(sf, 8 * (sync_word & 0xF))]
    parts += [downchirp(sf), downchirp(sf), downchirp(sf)[:size // 4]]
    parts += [data_gain * symbol_chirp(sf, s) for s in symbols]
    return np.concatenate(parts)


def packet_length(sf, preamble_length, data_symbols):
    size = 1 << sf
    return (preamble_length + 4) * size + size // 4 + data_symbols * size


# MODULATOR

@dataclass
class Transmission:
    """One packet on a channel, placed at an absolute sample index of that channel."""
    start: int
    payload: list
    cfo: int = 0              # integer bins
    phase: float = 0.0        # carrier phase at sample 0, radians
    corrupt_crc: bool = False
    preamble_length: int = 8
    data_gain: float = 1.0    # amplitude of the data symbols against the header


def channel_samples(total, transmissions, sf, cr, sync_word, snr_db=None, seed=0):
    """Signed 12-bit I and Q of one channel, total samples long.

    snr_db is the ratio of signal power to complex noise power in the sample bandwidth;
    None gives no noise, with zeros outside the packets.
    """
    size = 1 << sf
    rng = np.random.default_rng(seed)
    if snr_db is None:
        amplitude = CLEAN_AMPLITUDE
        noise_power = 0.0
    else:
        ratio = 10.0 ** (snr_db / 10.0)
        amplitude = NOISY_RMS / np.sqrt(1.0 + 1.0 / ratio)
        noise_power = amplitude * amplitude / ratio

    signal = np.zeros(total, dtype=np.complex128)
    for packet in transmissions:
        symbols = decoder.encode(packet.payload, sf, cr, packet.corrupt_crc)
        wave = packet_waveform(symbols, sf, packet.preamble_length, sync_word, packet.data_gain)
        end = packet.start + len(wave)
        if packet.start < 0 or end > total:
            raise ValueError("packet does not fit in the channel's samples")
        n = np.arange(packet.start, end, dtype=np.float64)
        carrier = np.exp(1j * (2 * np.pi * packet.cfo * n / size + packet.phase))
        signal[packet.start:end] += amplitude * wave * carrier

    if noise_power > 0.0:
        scale = np.sqrt(noise_power / 2.0)
        signal += scale * (rng.standard_normal(total) + 1j * rng.standard_normal(total))

    limit = 1 << (SAMPLE_BITS - 1)
    in_phase = np.clip(np.round(signal.real), -limit, limit - 1).astype(np.int64)
    quadrature = np.clip(np.round(signal.imag), -limit, limit - 1).astype(np.int64)
    return in_phase, quadrature


def port_words(channels):
    """Sample-port words of several channels, round robin, I then Q.

    channels maps a channel number to its (I, Q) arrays, all of one length.
    Each word is the tag in bits 13..12 and the 12-bit sample in bits 11..0.
    """
    order = sorted(channels)
    length = len(channels[order[0]][0])
    mask = (1 << SAMPLE_BITS) - 1
    columns = []
    for channel in order:
        in_phase, quadrature = channels[channel]
        if len(in_phase) != length or len(quadrature) != length:
            raise ValueError("channels of one case need the same number of samples")
        tag = channel << SAMPLE_BITS
        columns += [tag | (np.asarray(in_phase) & mask), tag | (np.asarray(quadrature) & mask)]
    return np.stack(columns, axis=1).reshape(-1).astype(np.int64)
