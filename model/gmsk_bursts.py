# ===========================================================================
# gmsk_bursts.py : GMSK normal bursts modulated from their data bits
# ===========================================================================

import numpy as np

from eq_chest import TSC_BITS

# ---------------------------------------------------------------------------
# Burst layout
# ---------------------------------------------------------------------------

BURST_WORDS = 156
ACTIVE_SYMBOLS = 148
DATA_SYMBOLS = list(range(3, 61)) + list(range(87, 145))
TRAINING_START = 61

SAMPLE_RMS = 400.0
SAMPLE_MAX = 2047
SAMPLE_MIN = -2048

# Linearized GMSK pulse C0 of BT = 0.3 at symbol spacing
MAIN_PULSE = np.array([0.2811, 1.0, 0.2809])
PATH_POWERS = np.array([0.6, 0.3, 0.1])


# ---------------------------------------------------------------------------
# Modulator
# ---------------------------------------------------------------------------

def burst_bits(rng, tsc):
    """Bits d(0) to d(147) of a normal burst, with random data bits."""
    bits = np.zeros(ACTIVE_SYMBOLS, dtype=int)
    bits[DATA_SYMBOLS] = rng.integers(0, 2, size=len(DATA_SYMBOLS))
    bits[TRAINING_START:TRAINING_START + 26] = TSC_BITS[tsc]
    return bits


def modulate(bits):
    """Complex envelope of the bits at one sample a symbol.

    3GPP TS 45.004, Modulation, section 2: the bit ahead of the burst is 1
    (2.2), d^(i) = d(i) xor d(i - 1) (2.3), a(i) = 1 - 2 d^(i), and each
    symbol advances the phase by a(i) pi / 2 (2.5)."""
    previous = 1
    phase = 0.0
    envelope = np.zeros(len(bits), dtype=complex)
    for i, bit in enumerate(bits):
        value = 1 - 2 * (int(bit) ^ previous)
        phase += value * np.pi / 2
        envelope[i] = np.exp(1j * phase)
        previous = int(bit)
    return envelope


# ---------------------------------------------------------------------------
# Channel and front end
# ---------------------------------------------------------------------------

def branch_channel(rng):
    """Five taps: Rayleigh paths of unit mean power through the main pulse."""
    paths = (rng.standard_normal(3) + 1j * rng.standard_normal(3)) * np.sqrt(PATH_POWERS / 2)
    return np.convolve(paths, MAIN_PULSE / np.sqrt(np.sum(MAIN_PULSE ** 2)))


def sample_field(value):
    return int(min(max(np.round(value), SAMPLE_MIN), SAMPLE_MAX)) & 0xFFF


def sample_words(branches):
    """48-bit sample words with both branches scaled to 400 LSB RMS."""
    power = np.mean(np.abs(branches[0]) ** 2 + np.abs(branches[1]) ** 2) / 4
    scale = SAMPLE_RMS / np.sqrt(power)
    words = []
    for x, y in zip(branches[0] * scale, branches[1] * scale):
        words.append(sample_field(x.real) | sample_field(x.imag) << 12
                     | sample_field(y.real) << 24 | sample_field(y.imag) << 36)
    return words


def received_burst(rng, tsc, snr_db):
    """Sample words of one burst on two branches and its 116 data bits in LLR order."""
    bits = burst_bits(rng, tsc)
    envelope = np.zeros(BURST_WORDS, dtype=complex)
    envelope[:ACTIVE_SYMBOLS] = modulate(bits)
    sigma = 10.0 ** (-snr_db / 20.0) / np.sqrt(2)
    branches = []
    for _ in range(2):
        branch = np.convolve(envelope, branch_channel(rng))[:BURST_WORDS]
        branch += sigma * (rng.standard_normal(BURST_WORDS) + 1j * rng.standard_normal(BURST_WORDS))
        branches.append(branch)
    return sample_words(branches), [int(bits[n]) for n in DATA_SYMBOLS]


def gmsk_block(seed, tsc, snr_db):
    """Four bursts of one radio block: their sample words and data bits."""
    rng = np.random.default_rng(seed)
    bursts = [received_burst(rng, tsc, snr_db) for _ in range(4)]
    return [words for words, _ in bursts], [bits for _, bits in bursts]
