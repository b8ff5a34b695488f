# ==========================================================================
# eq_trellis.py : bit-true sliding-window max-log-MAP model
# ==========================================================================

import numpy as np

from eq_chest import training_symbols

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

GMSK = 0
PSK8 = 1

LLR_COUNT = {GMSK: 116, PSK8: 348}
MEMORY = {GMSK: 4, PSK8: 2}
SYMBOL_VALUES = {GMSK: 2, PSK8: 8}
WINDOW_STEPS = {GMSK: 61, PSK8: 21}
TRAINING_STEPS = {GMSK: 12, PSK8: 6}
HALF_STEPS = 61
DATA_STEPS = 58
DEINTERLEAVE_STEP = 49

METRIC_MAX = 2047
METRIC_MIN = -2048
EXCLUDED = -1024
DISTANCE_MAX = 127
LLR_MAX = 127

# 0.7071 as 181 / 256 = 2^-1 + 2^-3 + 2^-4 + 2^-6 + 2^-8
ROOT_HALF = 181

# Bits (d(3s), d(3s+1), d(3s+2)) of 8PSK symbol index 0..7
GRAY_BITS = (
    (1, 1, 1),
    (0, 1, 1),
    (0, 1, 0),
    (0, 0, 0),
    (0, 0, 1),
    (1, 0, 1),
    (1, 0, 0),
    (1, 1, 0),
)


# --------------------------------------------------------------------------
# Field helpers
# --------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_word(word):
    return [signed(word >> (12 * f), 12) for f in range(4)]


def saturate(value, low, high):
    return min(max(value, low), high)


def deinterleave_word(j, modulation):
    return (DEINTERLEAVE_STEP * j) % LLR_COUNT[modulation]


# --------------------------------------------------------------------------
# Expected values
# --------------------------------------------------------------------------

def root_half(value):
    return (ROOT_HALF * value) >> 8


def rotate(tap, index):
    """Complex tap (I, Q) times exp(j pi index / 4)."""
    i_value, q_value = tap
    if index & 1:
        i_value, q_value = (root_half(i_value - q_value),
                            root_half(i_value + q_value))
    for _ in range(index >> 1):
        i_value, q_value = -q_value, i_value
    return i_value, q_value


def symbol_term(tap, value, modulation):
    if modulation == PSK8:
        return rotate(tap, value)
    if value:
        return -tap[0], -tap[1]
    return tap


def branch_digits(state, value, modulation):
    """Symbols x(n), x(n-1) .. x(n-L) of the branch from state with value."""
    memory = MEMORY[modulation]
    count = SYMBOL_VALUES[modulation]
    digits = [value]
    for i in range(memory):
        digits.append((state // count ** (memory - 1 - i)) % count)
    return digits


def expected_table(taps, modulation):
    """Expected sample (4 fields) of every branch, indexed [state, value]."""
    count = SYMBOL_VALUES[modulation]
    states = count ** MEMORY[modulation]
    table = np.zeros((states, count, 4), dtype=np.int64)
    for state in range(states):
        for value in range(count):
            digits = branch_digits(state, value, modulation)
            total = [0, 0, 0, 0]
            for k, symbol in enumerate(digits):
                for branch in range(2):
                    term = symbol_term(taps[k][branch], symbol, modulation)
                    total[2 * branch] += term[0]
                    total[2 * branch + 1] += term[1]
            table[state, value] = total
    return table


def branch_bits(modulation):
    """Bits carried by each branch, indexed [state, value, bit]."""
    count = SYMBOL_VALUES[modulation]
    states = count ** MEMORY[modulation]
    if modulation == PSK8:
        bits = np.zeros((states, count, 3), dtype=np.int64)
        for value in range(count):
            bits[:, value, :] = GRAY_BITS[value]
        return bits
    bits = np.zeros((states, count, 1), dtype=np.int64)
    for value in range(count):
        bits[:, value, 0] = value
    return bits


def destinations(modulation):
    count = SYMBOL_VALUES[modulation]
    states = count ** MEMORY[modulation]
    table = np.zeros((states, count), dtype=np.int64)
    for state in range(states):
        for value in range(count):
            table[state, value] = value * (states // count) + state // count
    return table


# --------------------------------------------------------------------------
# Branch metrics
# --------------------------------------------------------------------------

def distances(sample, expected):
    """Clipped squared distance of every branch in quarter nats."""
    difference = np.asarray(sample, dtype=np.int64) - expected
    magnitude = np.where(difference < 0, -difference - 1, difference)
    field = np.minimum(magnitude >> 2, 63)
    total = np.sum(field * field, axis=-1) >> 5
    return np.minimum(total, DISTANCE_MAX)


def apriori_costs(bits, apriori):
    """Max-log a priori cost of every branch from the step's LLRs."""
    cost = np.zeros(bits.shape[:2], dtype=np.int64)
    for i, llr in enumerate(apriori):
        cost += np.where(bits[:, :, i] == 1, max(llr, 0), max(-llr, 0))
    return cost


def normalize(values):
    return np.clip(values - values[0], METRIC_MIN, METRIC_MAX)


# --------------------------------------------------------------------------
# Burst layout
# --------------------------------------------------------------------------

def step_symbol(half, t):
    """Burst symbol whose value a step of a half-burst decides."""
    return 87 + t if half else 60 - t


def sample_index(half, t, modulation):
    return 87 + t if half else 60 - t + MEMORY[modulation]


def step_llrs(half, t, modulation):
    """LLR indices j carried by a step, or an empty list."""
    if t >= DATA_STEPS:
        return []
    s = DATA_STEPS + t if half else DATA_STEPS - 1 - t
    if modulation == PSK8:
        return [3 * s, 3 * s + 1, 3 * s + 2]
    return [s]


def training_values(tsc, modulation):
    """Symbol values of burst symbols 61..86."""
    values = []
    for a in training_symbols(tsc):
        if modulation == PSK8:
            values.append(0 if a > 0 else 4)
        else:
            values.append(0 if a > 0 else 1)
    return values


def start_state(half, tsc, modulation):
    memory = MEMORY[modulation]
    count = SYMBOL_VALUES[modulation]
    training = training_values(tsc, modulation)
    state = 0
    for i in range(memory):
        value = training[25 - i] if half else training[i]
        state = state * count + value
    return state


def edge_metrics(good_states, states):
    metrics = np.full(states, EXCLUDED, dtype=np.int64)
    metrics[list(good_states)] = 0
    return metrics


def windows(modulation):
    size = WINDOW_STEPS[modulation]
    return [(first, min(first + size, HALF_STEPS) - 1)
            for first in range(0, HALF_STEPS, size)]


# --------------------------------------------------------------------------
# One half-burst
# --------------------------------------------------------------------------

def equalize_half(half, words, taps, tsc, modulation, apriori, out):
    memory = MEMORY[modulation]
    count = SYMBOL_VALUES[modulation]
    states = count ** memory
    if not half:
        taps = taps[::-1]
    expected = expected_table(taps, modulation)
    bits = branch_bits(modulation)
    destination = destinations(modulation)

    gammas = []
    step_apriori = []
    for t in range(HALF_STEPS):
        sample = unpack_word(words[sample_index(half, t, modulation)])
        llrs = [apriori[j] for j in step_llrs(half, t, modulation)]
        if not llrs:
            llrs = [0] * bits.shape[2]
        step_apriori.append(llrs)
        gammas.append(-distances(sample, expected) - apriori_costs(bits, llrs))

    # forward recursion, alpha[t] enters step t
    alpha = [edge_metrics([start_state(half, tsc, modulation)], states)]
    for t in range(HALF_STEPS - 1):
        values = alpha[t][:, None] + gammas[t]
        grouped = values.reshape(states // count, count, count).max(axis=1)
        alpha.append(normalize(grouped.T.reshape(states)))

    # backward recursion per window, beta after the step
    end_states = [0] if modulation == PSK8 else [0, 1]
    for first, last in windows(modulation):
        if last == HALF_STEPS - 1:
            beta = edge_metrics(end_states, states)
            top = last
        else:
            beta = np.zeros(states, dtype=np.int64)
            top = last + TRAINING_STEPS[modulation]
        for t in range(top, first - 1, -1):
            values = gammas[t] + beta[destination]
            if t <= last:
                total = values + alpha[t][:, None]
                for i, j in enumerate(step_llrs(half, t, modulation)):
                    zero = total[bits[:, :, i] == 0].max()
                    one = total[bits[:, :, i] == 1].max()
                    out[j] = saturate(zero - one - step_apriori[t][i],
                                      -LLR_MAX, LLR_MAX)
            beta = normalize(values.max(axis=1))


# --------------------------------------------------------------------------
# Burst pass
# --------------------------------------------------------------------------

def burst_taps(params, modulation):
    taps = []
    for k in range(MEMORY[modulation] + 1):
        fields = unpack_word(params[1 + k])
        taps.append(((fields[0], fields[1]), (fields[2], fields[3])))
    return taps


def trellis_burst(words, params, apriori=None):
    """Extrinsic LLRs of one burst pass in burst order j."""
    modulation = (params[0] >> 1) & 1
    count = LLR_COUNT[modulation]
    out = [0] * count
    if not params[0] & 1:
        return out
    if apriori is None:
        apriori = [0] * count
    tsc = (params[0] >> 2) & 7
    taps = burst_taps(params, modulation)
    for half in (0, 1):
        equalize_half(half, words, taps, tsc, modulation, apriori, out)
    return [int(v) for v in out]
