# ==========================================================================
# eq_whiten.py : bit-true spatial whitening model
# ==========================================================================

from math import isqrt

from eq_chest import (
    BURST_LENGTH, GMSK, PSK8, TAP_COUNT, TRAINING_START,
    derotated_sample, estimate_block, pack_sample, saturate, training_symbols,
)

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

# Residual window: symbols 65..86, the training symbols whose 5 predecessors
# are all training symbols
RESIDUAL_FIRST = 65
RESIDUAL_LAST = 86
RESIDUAL_COUNT = RESIDUAL_LAST - RESIDUAL_FIRST + 1

# Diagonal loading floors on r11 and on d = det / r11 (log2)
R11_FLOOR_LOG2 = 15
D_FLOOR_LOG2 = 15

# Widths of the reciprocal square root operands
R11_WIDTH = 28
DET_WIDTH = 56

# Gain 2 sqrt(2 N) sqrt((1 - L/N) / (1 + L/16)) in units of 1/256, for 32 LSB
# RMS a real dimension of the whitened residual over the data. The second root
# corrects the training residual, which the L fitted taps make smaller than
# the residual that the trellis sees.
GAIN = {GMSK: 2606, PSK8: 2896}

# Reciprocal square root of the normalized mantissa, idx = 16..63:
# RSQRT_TABLE[idx] = round(2048 / sqrt((idx + 0.5) / 64))
RSQRT_TABLE = {idx: (isqrt((1 << 31) // (2 * idx + 1)) + 1) >> 1 for idx in range(16, 64)}


# --------------------------------------------------------------------------
# Reciprocal square root
# --------------------------------------------------------------------------

def rsqrt(value, width):
    """Returns (mantissa, shift): 1/sqrt(value) ~ mantissa * 2^(shift/2 - width/2 - 11)."""
    assert 0 < value < (1 << width)
    shift = width - value.bit_length()
    shift -= shift & 1
    normalized = value << shift
    index = normalized >> (width - 6)
    assert 16 <= index <= 63
    return RSQRT_TABLE[index], shift


# --------------------------------------------------------------------------
# Covariance of the training residual
# --------------------------------------------------------------------------

def residual_covariance(burst, taps, modulation, symbols):
    r11 = 0
    r22 = 0
    r21_re = 0
    r21_im = 0
    for symbol in range(RESIDUAL_FIRST, RESIDUAL_LAST + 1):
        prediction = [0, 0, 0, 0]
        for lag, tap in enumerate(taps):
            sign = symbols[symbol - TRAINING_START - lag]
            for field in range(4):
                prediction[field] += sign * tap[field]
        y0 = derotated_sample(burst, symbol, 0, modulation)
        y1 = derotated_sample(burst, symbol, 1, modulation)
        e0_i = saturate(((y0[0] + 8) >> 4) - prediction[0], 12)
        e0_q = saturate(((y0[1] + 8) >> 4) - prediction[1], 12)
        e1_i = saturate(((y1[0] + 8) >> 4) - prediction[2], 12)
        e1_q = saturate(((y1[1] + 8) >> 4) - prediction[3], 12)
        r11 += e0_i * e0_i + e0_q * e0_q
        r22 += e1_i * e1_i + e1_q * e1_q
        r21_re += e1_i * e0_i + e1_q * e0_q
        r21_im += e1_q * e0_i - e1_i * e0_q
    return r11, r22, r21_re, r21_im


# --------------------------------------------------------------------------
# Whitening matrix
# --------------------------------------------------------------------------

def whitening_terms(r11, r22, r21_re, r21_im, modulation):
    """Lower triangular W with real diagonal, as mantissas and shifts."""
    terms = {}

    # Floors and exact determinant
    r11_floor = 1 << R11_FLOOR_LOG2
    r11f = max(r11, r11_floor)
    determinant = r11f * r22 - r21_re * r21_re - r21_im * r21_im
    assert determinant >= 0
    det_floor = r11f << D_FLOOR_LOG2
    detf = max(determinant, det_floor)
    terms["r11_floored"] = int(r11 < r11_floor)
    terms["det_floored"] = int(determinant < det_floor)

    # Reciprocal square roots
    a_mantissa, a_shift = rsqrt(r11f, R11_WIDTH)
    b_mantissa, b_shift = rsqrt(detf, DET_WIDTH)

    # Common scale of r11 and r21
    largest = max(r11f, abs(r21_re), abs(r21_im))
    scale = max(0, largest.bit_length() - 12)
    a_norm = r11f >> scale
    b_re = r21_re >> scale
    b_im = r21_im >> scale

    # Row 0
    m00 = (a_mantissa * GAIN[modulation]) >> 12
    s0 = 21 - a_shift // 2

    # Row 1
    product = (a_mantissa * b_mantissa) >> 12
    product_gain = (product * GAIN[modulation]) >> 12
    m11 = (product_gain * a_norm) >> 12
    m10_re = (product_gain * b_re) >> 12
    m10_im = (product_gain * b_im) >> 12
    s1 = 36 - scale - (a_shift + b_shift) // 2

    assert 1 <= s0 <= 30 and 1 <= s1 <= 30
    assert 0 <= m00 < 4096 and 0 <= m11 < 4096
    assert -4096 <= m10_re < 4096 and -4096 <= m10_im < 4096
    terms.update(r11f=r11f, determinant=determinant, detf=detf,
                 a_mantissa=a_mantissa, a_shift=a_shift,
                 b_mantissa=b_mantissa, b_shift=b_shift,
                 scale=scale, a_norm=a_norm, b_re=b_re, b_im=b_im,
                 m00=m00, s0=s0, m11=m11, m10_re=m10_re, m10_im=m10_im, s1=s1)
    return terms


def scale_round(accumulator, shift):
    assert shift >= 1
    return saturate(((accumulator >> (shift - 1)) + 1) >> 1, 12)


def whiten_pair(terms, y0, y1):
    """Apply W to one symbol (or tap) of both branches at 16 times sample scale."""
    m00 = terms["m00"]
    m11 = terms["m11"]
    m10_re = terms["m10_re"]
    m10_im = terms["m10_im"]
    z0_i = scale_round(m00 * y0[0], terms["s0"])
    z0_q = scale_round(m00 * y0[1], terms["s0"])
    z1_i = scale_round(m11 * y1[0] - m10_re * y0[0] + m10_im * y0[1], terms["s1"])
    z1_q = scale_round(m11 * y1[1] - m10_re * y0[1] - m10_im * y0[0], terms["s1"])
    return z0_i, z0_q, z1_i, z1_q


# --------------------------------------------------------------------------
# Parameter words
# --------------------------------------------------------------------------

def header_word(present, modulation, tsc):
    return present | (modulation << 1) | (tsc << 2)


def terms_words(terms):
    word6 = (terms["m00"]
             | terms["m11"] << 12
             | (-terms["m10_re"] & 0x1FFF) << 24
             | (-terms["m10_im"] & 0x1FFF) << 37
             | terms["s0"] << 50
             | terms["s1"] << 56)
    word7 = ((terms["a_norm"] & 0x1FFF)
             | (terms["b_re"] & 0x1FFF) << 13
             | (terms["b_im"] & 0x1FFF) << 26
             | terms["scale"] << 39
             | terms["r11_floored"] << 44
             | terms["det_floored"] << 45)
    return word6, word7


# --------------------------------------------------------------------------
# Burst and radio block
# --------------------------------------------------------------------------

def whiten_burst(burst, taps, modulation, tsc):
    """Returns (156 whitened words, 8 parameter words, whitening terms)."""
    symbols = training_symbols(tsc)
    taps = taps[:TAP_COUNT[modulation]]
    covariance = residual_covariance(burst, taps, modulation, symbols)
    terms = whitening_terms(*covariance, modulation)
    terms["covariance"] = covariance

    whitened = []
    for symbol in range(BURST_LENGTH):
        y0 = derotated_sample(burst, symbol, 0, modulation)
        y1 = derotated_sample(burst, symbol, 1, modulation)
        whitened.append(pack_sample(whiten_pair(terms, y0, y1)))

    params = [header_word(1, modulation, tsc)]
    for lag in range(5):
        if lag < len(taps):
            tap = taps[lag]
            y0 = (tap[0] << 4, tap[1] << 4)
            y1 = (tap[2] << 4, tap[3] << 4)
            params.append(pack_sample(whiten_pair(terms, y0, y1)))
        else:
            params.append(0)
    params.extend(terms_words(terms))
    return whitened, params, terms


def front_block(bursts, tsc):
    """bursts: 4 lists of 156 sample words or None -> (modulation, whitened, params)."""
    modulation, _, taps = estimate_block(bursts, tsc)
    whitened = []
    params = []
    for index, burst in enumerate(bursts):
        if burst is None:
            whitened.append(None)
            params.append([header_word(0, modulation, tsc)] + [0] * 7)
            continue
        words, burst_params, _ = whiten_burst(burst, taps[index][modulation], modulation, tsc)
        whitened.append(words)
        params.append(burst_params)
    return modulation, whitened, params


# --------------------------------------------------------------------------
# Block timing
# --------------------------------------------------------------------------

# Cycles from start to done of a block without param_ram stalls. Each
# present burst adds its modulation's cycles, one cycle a two-bit shift in
# the normalizations of r11 and of the determinant, and one a bit of the
# common scale.
FRONT_BLOCK_CYCLES = 82
FRONT_BURST_CYCLES = {GMSK: 2075, PSK8: 2051}


def front_cycles(bursts, tsc):
    modulation, _, taps = estimate_block(bursts, tsc)
    cycles = FRONT_BLOCK_CYCLES
    for index, burst in enumerate(bursts):
        if burst is None:
            continue
        terms = whiten_burst(burst, taps[index][modulation], modulation, tsc)[2]
        cycles += FRONT_BURST_CYCLES[modulation] + terms["a_shift"] // 2 + terms["b_shift"] // 2 + terms["scale"]
    return cycles
