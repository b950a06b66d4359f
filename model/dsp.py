from dataclasses import dataclass

import numpy as np

SPREADING_FACTORS = (7, 8, 9)
MODE_UP = 0
MODE_DOWN = 1


# SINE TABLE

def _quarter_table():
    index = np.arange(257)
    exact = 32767.0 * np.sin(np.pi * index / 512.0)
    # Every entry is non-negative, so floor(x + 0.5) rounds half away from zero.
    return np.floor(exact + 0.5).astype(np.int64)


SINE_QUARTER = _quarter_table()   # Q(0) .. Q(256)


def sin_q(phase):
    """Sine of a phase in 1/1024 turn, Q1.15, from the quarter table."""
    phase = np.asarray(phase, dtype=np.int64) & 1023
    quadrant = phase >> 8
    offset = phase & 255
    rising = SINE_QUARTER[offset]
    falling = SINE_QUARTER[256 - offset]
    value = np.where(quadrant == 0, rising,
                     np.where(quadrant == 1, falling,
                              np.where(quadrant == 2, -rising, -falling)))
    return value.astype(np.int64)


def cos_q(phase):
    return sin_q(np.asarray(phase, dtype=np.int64) + 256)


# ARITHMETIC

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def sign_extend(word, bits):
    word = np.asarray(word, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(word >= (1 << (bits - 1)), word - (1 << bits), word)


def cmul(a_re, a_im, w_re, w_im):
    """cmul(a, w): 16-bit complex times Q1.15 complex, rounded, saturated to 16 bits."""
    a_re = np.asarray(a_re, dtype=np.int64)
    a_im = np.asarray(a_im, dtype=np.int64)
    w_re = np.asarray(w_re, dtype=np.int64)
    w_im = np.asarray(w_im, dtype=np.int64)
    real = (a_re * w_re - a_im * w_im + (1 << 14)) >> 15
    imag = (a_re * w_im + a_im * w_re + (1 << 14)) >> 15
    return saturate(real, 16), saturate(imag, 16)


# DECHIRP

def chirp_phase(sf, mode=MODE_UP, cfo=0):
    """Reference phase P[n] (up mode) or P0[n] (down mode), in 1/1024 turn."""
    size = 1 << sf
    n = np.arange(size, dtype=np.int64)
    base = (512 * n * n // size - 512 * n) % 1024
    if mode == MODE_DOWN:
        return base
    return (base + (1024 // size) * cfo * n) % 1024


def reference(sf, mode=MODE_UP, cfo=0):
    """Reference r[n]: (cos P, -sin P) in up mode, (cos P0, sin P0) in down mode."""
    phase = chirp_phase(sf, mode, cfo)
    if mode == MODE_DOWN:
        return cos_q(phase), sin_q(phase)
    return cos_q(phase), -sin_q(phase)


def dechirp(sample_re, sample_im, sf, mode=MODE_UP, cfo=0):
    """Dechirp pass on one window of sign-extended samples."""
    ref_re, ref_im = reference(sf, mode, cfo)
    return cmul(sample_re, sample_im, ref_re, ref_im)


# FFT

def bitrev(index, sf):
    index = np.asarray(index, dtype=np.int64)
    result = np.zeros_like(index)
    for bit in range(sf):
        result |= ((index >> bit) & 1) << (sf - 1 - bit)
    return result


def twiddle(half_span):
    """Twiddles W(t) for t = 0 .. h-1 of a stage with half-span h."""
    t = np.arange(half_span, dtype=np.int64)
    angle = 512 * t // half_span
    return cos_q(angle), -sin_q(angle)


def fft_stage(re, im, sf, stage):
    """One radix-2 DIF stage, in place order. Returns new arrays."""
    size = 1 << sf
    half = size >> (stage + 1)
    re_v = np.asarray(re, dtype=np.int64).reshape(-1, 2, half)
    im_v = np.asarray(im, dtype=np.int64).reshape(-1, 2, half)
    a_re, b_re = re_v[:, 0, :], re_v[:, 1, :]
    a_im, b_im = im_v[:, 0, :], im_v[:, 1, :]

    sum_re = (a_re + b_re) >> 1
    sum_im = (a_im + b_im) >> 1
    diff_re = (a_re - b_re) >> 1
    diff_im = (a_im - b_im) >> 1
    if half == 1:
        low_re, low_im = diff_re, diff_im
    else:
        w_re, w_im = twiddle(half)
        low_re, low_im = cmul(diff_re, diff_im, w_re[None, :], w_im[None, :])

    out_re = np.stack([sum_re, low_re], axis=1).reshape(size)
    out_im = np.stack([sum_im, low_im], axis=1).reshape(size)
    return out_re, out_im


def fft_dif(re, im, sf, trace=None):
    """N-point DIF FFT. Input in natural order, output in bit-reversed order.

    If trace is a list, the array pair after each stage is appended to it.
    """
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    for stage in range(sf):
        re, im = fft_stage(re, im, sf, stage)
        if trace is not None:
            trace.append((re.copy(), im.copy()))
    return re, im


def natural_order(re, im, sf):
    """Bins in natural order from an array in bit-reversed order."""
    position = bitrev(np.arange(1 << sf), sf)
    return np.asarray(re)[position], np.asarray(im)[position]


# LOG MAGNITUDE

def magnitude(re, im):
    """max(|re|, |im|) + min(|re|, |im|) / 2, 17 bits."""
    a = np.abs(np.asarray(re, dtype=np.int64))
    b = np.abs(np.asarray(im, dtype=np.int64))
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def leading_one(value):
    """Position of the leading one (0 for values 0 and 1)."""
    value = np.asarray(value, dtype=np.int64)
    position = np.zeros_like(value)
    for bit in range(1, 40):
        position += (value >> bit) > 0
    return position


def log_code(value):
    """lc(m): 0 below 2, else 2 msb(m) plus the bit below the leading one."""
    value = np.asarray(value, dtype=np.int64)
    msb = leading_one(value)
    below = (value >> np.maximum(msb - 1, 0)) & 1
    return np.where(value < 2, 0, 2 * msb + below)


def bin_words(metrics):
    """Pack 4-bit metrics, 16 a word, bin 16w + i in bits 4i + 3 .. 4i."""
    metrics = [int(x) for x in metrics]
    words = []
    for base in range(0, len(metrics), 16):
        word = 0
        for i in range(16):
            word |= (metrics[base + i] & 0xF) << (4 * i)
        words.append(word)
    return words


def unpack_bin_words(words, sf):
    metrics = []
    for word in words:
        metrics.extend((word >> (4 * i)) & 0xF for i in range(16))
    return np.array(metrics[:1 << sf], dtype=np.int64)


# WINDOW

@dataclass
class Window:
    """One transformed window: what the FFT engine hands to the packet finder."""
    sf: int
    mode: int
    cfo: int
    spectrum_re: np.ndarray   # FFT output, natural bin order
    spectrum_im: np.ndarray
    magnitudes: np.ndarray    # mag(k), natural bin order
    magnitude_sum: int        # S
    peak_bin: int
    peak_code: int            # pc
    peak_ok: bool
    metrics: np.ndarray       # 4-bit log magnitude per bin
    words: list               # N/16 bin words


def log_magnitude(spectrum_re, spectrum_im, sf, threshold):
    """Magnitudes, peak, peak test and metrics of a spectrum in natural order."""
    mags = magnitude(spectrum_re, spectrum_im)
    peak = int(np.argmax(mags))            # lowest bin on a tie
    codes = log_code(mags)
    peak_code = int(codes[peak])
    metrics = np.maximum(0, 15 - (peak_code - codes))
    total = int(mags.sum())
    peak_ok = 4 * int(mags[peak]) >= threshold * (total >> sf)
    return mags, total, peak, peak_code, bool(peak_ok), metrics


def window_transform(sample_re, sample_im, sf, mode=MODE_UP, cfo=0, threshold=16):
    """Dechirp, FFT and log magnitude of one window of N signed 12-bit samples."""
    size = 1 << sf
    sample_re = np.asarray(sample_re, dtype=np.int64)
    sample_im = np.asarray(sample_im, dtype=np.int64)
    if sample_re.shape != (size,) or sample_im.shape != (size,):
        raise ValueError("a window holds exactly 2^SF samples")

    re, im = dechirp(sample_re, sample_im, sf, mode, cfo)
    re, im = fft_dif(re, im, sf)
    re, im = natural_order(re, im, sf)
    mags, total, peak, peak_code, peak_ok, metrics = log_magnitude(re, im, sf, threshold)
    return Window(sf, mode, cfo, re, im, mags, total, peak, peak_code, peak_ok,
                  metrics, bin_words(metrics))


# SAMPLE BANK LAYOUT

def bank_words(re, im):
    """64-bit bank words of a window: point 2m in bits 63..32, 2m + 1 in 31..0, I above Q."""
    re = np.asarray(re, dtype=np.int64) & 0xFFFF
    im = np.asarray(im, dtype=np.int64) & 0xFFFF
    points = (re << 16) | im
    return [(int(points[2 * m]) << 32) | int(points[2 * m + 1]) for m in range(len(points) // 2)]
