# ===========================================================================
# channel.py : burst and channel generator
# ===========================================================================

import numpy as np

from eq_chest import training_symbols

# ---------------------------------------------------------------------------
# Burst layout
# ---------------------------------------------------------------------------

BURST_WORDS = 156
ACTIVE_SYMBOLS = 148
FIRST_HALF = range(3, 61)
SECOND_HALF = range(87, 145)
EQUALIZED = list(FIRST_HALF) + list(SECOND_HALF)
TRAINING_START = 61

SAMPLE_RMS = 400.0
SAMPLE_MAX = 2047
SAMPLE_MIN = -2048

# 8PSK symbol index of each bit triple (d(3s), d(3s+1), d(3s+2))
GRAY_INDEX = {
    (1, 1, 1): 0,
    (0, 1, 1): 1,
    (0, 1, 0): 2,
    (0, 0, 0): 3,
    (0, 0, 1): 4,
    (1, 0, 1): 5,
    (1, 0, 0): 6,
    (1, 1, 0): 7,
}

# Laurent main pulse C0 of GMSK (BT = 0.3) at symbol spacing, peak at 1.0.
# Its outer samples are below 0.001 and are left out.
GMSK_PULSE = np.array([0.2811, 1.0, 0.2809])

# Mean power of each multipath tap, summing to 1
PROFILE_8PSK = np.array([0.6, 0.3, 0.1])
PROFILE_GMSK = np.array([0.6, 0.3, 0.1])

ROTATION = {0: np.pi / 2, 1: 3 * np.pi / 8}


# ---------------------------------------------------------------------------
# Symbols
# ---------------------------------------------------------------------------

def symbols_8psk(rng, tsc):
    """Derotated 8PSK symbols of one burst and its 348 data bits."""
    bits = rng.integers(0, 2, size=3 * len(EQUALIZED))
    symbols = np.zeros(ACTIVE_SYMBOLS, dtype=complex)
    symbols[0:3] = 1.0
    symbols[145:148] = 1.0
    symbols[TRAINING_START:TRAINING_START + 26] = training_symbols(tsc)
    for s, n in enumerate(EQUALIZED):
        index = GRAY_INDEX[tuple(int(b) for b in bits[3 * s:3 * s + 3])]
        symbols[n] = np.exp(2j * np.pi * index / 8)
    return symbols, [int(b) for b in bits]


def symbols_gmsk(rng, tsc):
    """Derotated GMSK symbols of one burst and its 116 data bits.

    The differential encoding and the phase steps of the modulator cancel
    after derotation, so data bit d(n) gives symbol 1 - 2 d(n) up to a sign
    common to the burst."""
    data_bits = np.zeros(ACTIVE_SYMBOLS, dtype=int)
    for n in EQUALIZED:
        data_bits[n] = rng.integers(0, 2)
    training = training_symbols(tsc)
    for i in range(26):
        data_bits[TRAINING_START + i] = (1 - training[i]) // 2
    symbols = (1 - 2 * data_bits).astype(complex)
    bits = [int(data_bits[n]) for n in EQUALIZED]
    return symbols, bits


# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

def multipath(rng, modulation):
    """One branch's symbol-spaced channel, with the GMSK pulse folded in."""
    profile = PROFILE_8PSK if modulation else PROFILE_GMSK
    gains = (rng.standard_normal(len(profile))
             + 1j * rng.standard_normal(len(profile))) * np.sqrt(profile / 2)
    if modulation == 0:
        pulse = GMSK_PULSE / np.sqrt(np.sum(GMSK_PULSE ** 2))
        gains = np.convolve(gains, pulse)
    return gains


def transmit(symbols, modulation, taps, training_gain=1.0):
    """Rotated symbols through one branch's channel, 156 samples."""
    symbols = symbols.copy()
    symbols[TRAINING_START:TRAINING_START + 26] *= training_gain
    n = np.arange(ACTIVE_SYMBOLS)
    rotated = symbols * np.exp(1j * ROTATION[modulation] * n)
    padded = np.zeros(BURST_WORDS, dtype=complex)
    padded[:ACTIVE_SYMBOLS] = rotated
    return np.convolve(padded, taps)[:BURST_WORDS]


# ---------------------------------------------------------------------------
# Quantization
# ---------------------------------------------------------------------------

def field(value):
    return int(min(max(value, SAMPLE_MIN), SAMPLE_MAX)) & 0xFFF


def pack_words(branch0, branch1, scale):
    words = []
    for x, y in zip(branch0 * scale, branch1 * scale):
        word = field(np.round(x.real))
        word |= field(np.round(x.imag)) << 12
        word |= field(np.round(y.real)) << 24
        word |= field(np.round(y.imag)) << 36
        words.append(word)
    return words


# ---------------------------------------------------------------------------
# Bursts
# ---------------------------------------------------------------------------

class Burst:
    """Received words of one burst and the data bits it carries, in LLR order."""

    def __init__(self, words, bits):
        self.words = words
        self.bits = bits


def make_burst(rng, modulation, tsc, snr_db=20.0, sir_db=None,
               interferer_tsc=None, identical_branches=False,
               training_gain_db=0.0):
    """One received burst on two antenna branches.

    SNR and SIR are mean powers per branch against the wanted signal, whose
    mean received power is 1. snr_db None gives no noise and sir_db None no
    interferer. The interferer is a burst of the same modulation with its own
    TSC, data and channels, aligned in time with the wanted one."""
    make_symbols = symbols_8psk if modulation else symbols_gmsk
    symbols, bits = make_symbols(rng, tsc)
    training_gain = 10.0 ** (training_gain_db / 20.0)

    branches = []
    for _ in range(2):
        branches.append(transmit(symbols, modulation, multipath(rng, modulation),
                                 training_gain))

    if sir_db is not None:
        if interferer_tsc is None:
            interferer_tsc = (tsc + 4) % 8
        other, _ = make_symbols(rng, interferer_tsc)
        amplitude = 10.0 ** (-sir_db / 20.0)
        for branch in branches:
            branch += amplitude * transmit(other, modulation,
                                           multipath(rng, modulation))

    if snr_db is not None:
        sigma = 10.0 ** (-snr_db / 20.0) / np.sqrt(2)
        for branch in branches:
            branch += sigma * (rng.standard_normal(BURST_WORDS)
                               + 1j * rng.standard_normal(BURST_WORDS))

    if identical_branches:
        branches[1] = branches[0].copy()

    return Burst(received_words(branches), bits)


def received_words(branches):
    """Sample words of both branches after the per-burst AGC."""
    power = np.mean(np.abs(branches[0]) ** 2 + np.abs(branches[1]) ** 2) / 4
    scale = SAMPLE_RMS / np.sqrt(power)
    return pack_words(branches[0], branches[1], scale)


def make_block(seed, modulation, tsc, **conditions):
    """Four bursts of one radio block from one seed.

    training_gain_db may be a list of four values, one a burst."""
    rng = np.random.default_rng(seed)
    gains = conditions.pop("training_gain_db", 0.0)
    if not isinstance(gains, (list, tuple)):
        gains = [gains] * 4
    return [make_burst(rng, modulation, tsc, training_gain_db=gains[b],
                       **conditions) for b in range(4)]


def make_mixed_block(seed, tsc, psk8_gain, snr_db=20.0):
    """Four bursts that each hold a GMSK burst and an 8PSK burst of one TSC.

    The GMSK burst passes a real channel and the 8PSK burst an imaginary one,
    so the GMSK rotation finds its taps in I and the 8PSK rotation in Q.
    psk8_gain sets the balance of the two training energies. The data bits
    are those of the GMSK burst."""
    rng = np.random.default_rng(seed)
    sigma = 10.0 ** (-snr_db / 20.0) / np.sqrt(2)
    bursts = []
    for _ in range(4):
        gmsk, bits = symbols_gmsk(rng, tsc)
        psk8, _ = symbols_8psk(rng, tsc)
        branches = []
        for sign in (1.0, -1.0):
            branch = transmit(gmsk, 0, np.array([1.0, 0.5 * sign]))
            branch += transmit(psk8, 1, 1j * psk8_gain * np.array([1.0, -0.4 * sign]))
            branch += sigma * (rng.standard_normal(BURST_WORDS)
                               + 1j * rng.standard_normal(BURST_WORDS))
            branches.append(branch)
        bursts.append(Burst(received_words(branches), bits))
    return bursts
