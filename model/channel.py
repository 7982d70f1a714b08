# ----------------------------------------------------------------------------
# channel.py  Channel and capture stimulus generation
# ----------------------------------------------------------------------------
import numpy as np

from lto_model import CURSORS, WINDOWS, WINDOW_SAMPLES

BEATS_PER_WINDOW = WINDOW_SAMPLES // 16
LEVELS           = np.array([-3, -1, 1, 3])


# ----------------------------------------------------------------------------
# Pulse responses (sample LSB per unit symbol)
# ----------------------------------------------------------------------------
def nominal_pulse():
    shape = np.zeros(CURSORS)
    shape[2] = -0.06
    shape[3] = 0.22
    shape[4] = 1.0
    shape[5] = 0.42
    shape[6] = 0.16
    shape[7] = 0.05
    shape[8] = -0.03
    for c in range(9, CURSORS):
        shape[c] = 0.04 * 0.72 ** (c - 9) * np.cos(0.9 * (c - 9))
    return 19.0 * shape


def long_tail_pulse():
    shape = np.zeros(CURSORS)
    shape[3] = 0.15
    shape[4] = 1.0
    shape[5] = 0.85
    for c in range(6, CURSORS):
        shape[c] = 0.5 * 0.92 ** (c - 6)
    return 10.0 * shape


def faint_pulse():
    shape = np.zeros(CURSORS)
    shape[4] = -0.167
    shape[5] = 1.019
    shape[6] = 2.5
    shape[7] = 1.947
    return shape


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
def make_windows(pulse, noise_rms, seed, silent=False):
    """Eight independent snapshots: samples (int8) and the PAM4 levels sent with them."""
    rng = np.random.default_rng(seed)
    samples = []
    symbols = []
    history = CURSORS - 1
    for _ in range(WINDOWS):
        sent = LEVELS[rng.integers(0, 4, WINDOW_SAMPLES + history)]
        clean = np.convolve(sent, pulse)[history:history + WINDOW_SAMPLES]
        noisy = clean + noise_rms * rng.standard_normal(WINDOW_SAMPLES)
        received = np.clip(np.floor(noisy + 0.5), -128, 127).astype(np.int64)
        if silent:
            received[:] = 0
        samples.append(received)
        symbols.append(sent[history:].astype(np.int64))
    return samples, symbols


def sparse_pulse(copies):
    """Mean pulse response of sparse_windows, in LSB."""
    shape = np.zeros(CURSORS)
    for cursor, count in copies.items():
        shape[cursor] = count * (WINDOWS - 1) / (WINDOWS * WINDOW_SAMPLES)
    return shape


def sparse_windows(copies, seed):
    """Zero samples except, in windows 1 to 7, |count| samples per window that copy
    the symbol sent `cursor` samples earlier, negated for a negative count. Window 8
    stays zero, so the noise estimate sees only the reconstruction."""
    rng = np.random.default_rng(seed)
    samples = []
    symbols = []
    for window in range(WINDOWS):
        sent = LEVELS[rng.integers(0, 4, WINDOW_SAMPLES)]
        received = np.zeros(WINDOW_SAMPLES, dtype=np.int64)
        if window < WINDOWS - 1:
            positions = iter(rng.permutation(np.arange(CURSORS, WINDOW_SAMPLES)))
            for cursor, count in copies.items():
                for _ in range(abs(count)):
                    n = next(positions)
                    received[n] = np.sign(count) * sent[n - cursor]
        samples.append(received)
        symbols.append(sent.astype(np.int64))
    return samples, symbols


def clip_fraction(samples, limit=120):
    stacked = np.concatenate(samples)
    return float(np.mean(np.abs(stacked) > limit))


# ----------------------------------------------------------------------------
# Capture beats
# ----------------------------------------------------------------------------
def beats(samples, symbols, lane):
    words = []
    for y, a in zip(samples, symbols):
        codes = (a + 3) // 2
        for k in range(BEATS_PER_WINDOW):
            word = lane << 160
            for i in range(16):
                n = 16 * k + i
                word |= (int(y[n]) & 0xFF) << (8 * i)
                word |= int(codes[n]) << (128 + 2 * i)
            words.append(word)
    return words
