"""Bit-exact model of the equalizer lane."""

import math

# Burst layout
PREAMBLE_SYMBOLS = 32
BLOCK_SYMBOLS = 16
BURST_SYMBOLS = 480
PREAMBLE_I = 0x74D66217
PREAMBLE_Q = 0xD56DEF1F

# Modulation codes
MOD_QPSK = 0
MOD_8PSK = 1
MOD_16QAM = 2

# Word widths
TAP_BITS = 18
FIR_TAP_SHIFT = 6
FIR_SHIFT = 6
SYMBOL_BITS = 12
PHASOR_SHIFT = 8
PHASE_FRACTION = 12
PHASE_BITS = 16 + PHASE_FRACTION
ERROR_BITS = 13
WEIGHT_SHIFT = 3
LMS_ERROR_LEVELS = 7
LMS_ERROR_SHIFT = 11

# Loop gains as right shifts of the phase error
PROPORTIONAL_SHIFT = 3
INTEGRAL_SHIFT = 7

# LMS step as a right shift, derived from the amplitude octave
TRAINING_OFFSET = -9
TRACKING_EXTRA = 1

# Constellation points at the lane output
QPSK_LEVEL = 512
PSK_NEAR = 669
PSK_FAR = 277
QAM_INNER = 228
QAM_OUTER = 684
QAM_THRESHOLD = 456

# Phase error weights, 2^16 / (2 pi) / 2^19 * 2^WEIGHT_SHIFT times the point component
PHASE_WEIGHT = {
    QPSK_LEVEL: 81,
    PSK_NEAR: 106,
    PSK_FAR: 44,
    QAM_INNER: 36,
    QAM_OUTER: 109,
}

# Phasor table, 64 entries over the first octant, taken at the middle of each bin
PHASOR_COS = [round(256 * math.cos((k + 0.5) * math.pi / 256)) for k in range(64)]
PHASOR_SIN = [round(256 * math.sin((k + 0.5) * math.pi / 256)) for k in range(64)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def phasor(index):
    """cos and sin of (index + 0.5) * 2 pi / 512, scaled by 256."""
    octant = (index >> 6) & 7
    k = index & 63
    mirror = 63 - k
    if octant == 0:
        return PHASOR_COS[k], PHASOR_SIN[k]
    if octant == 1:
        return PHASOR_SIN[mirror], PHASOR_COS[mirror]
    if octant == 2:
        return -PHASOR_SIN[k], PHASOR_COS[k]
    if octant == 3:
        return -PHASOR_COS[mirror], PHASOR_SIN[mirror]
    if octant == 4:
        return -PHASOR_COS[k], -PHASOR_SIN[k]
    if octant == 5:
        return -PHASOR_SIN[mirror], -PHASOR_COS[mirror]
    if octant == 6:
        return PHASOR_SIN[k], -PHASOR_COS[k]
    return PHASOR_COS[mirror], -PHASOR_SIN[mirror]


def preamble_point(m):
    b0 = (PREAMBLE_I >> (31 - m)) & 1
    b1 = (PREAMBLE_Q >> (31 - m)) & 1
    return QPSK_LEVEL * (1 - 2 * b0), QPSK_LEVEL * (1 - 2 * b1)


def slice_symbol(y_i, y_q, modulation):
    """Nearest constellation point of the burst's data modulation."""
    if modulation == MOD_8PSK:
        a_i = -y_i if y_i < 0 else y_i
        a_q = -y_q if y_q < 0 else y_q
        if a_i >= a_q:
            d_i, d_q = PSK_NEAR, PSK_FAR
        else:
            d_i, d_q = PSK_FAR, PSK_NEAR
        return (-d_i if y_i < 0 else d_i), (-d_q if y_q < 0 else d_q)
    if modulation == MOD_16QAM:
        a_i = -y_i if y_i < 0 else y_i
        a_q = -y_q if y_q < 0 else y_q
        d_i = QAM_OUTER if a_i >= QAM_THRESHOLD else QAM_INNER
        d_q = QAM_OUTER if a_q >= QAM_THRESHOLD else QAM_INNER
        return (-d_i if y_i < 0 else d_i), (-d_q if y_q < 0 else d_q)
    return (-QPSK_LEVEL if y_i < 0 else QPSK_LEVEL), (-QPSK_LEVEL if y_q < 0 else QPSK_LEVEL)


def power_of_two(value):
    """LMS error from the turned-back residual: its sign and highest power of two.

    The magnitude is taken as the one's complement of negative values and
    scaled by 2^-LMS_ERROR_SHIFT, and levels above 64 are held at 64, so that
    a tap step needs no multiplier.
    """
    negative = value < 0
    magnitude = (-value - 1 if negative else value) >> LMS_ERROR_SHIFT
    if magnitude == 0:
        return 0
    level = 1 << min(LMS_ERROR_LEVELS - 1, magnitude.bit_length() - 1)
    return -level if negative else level


def weight(component):
    value = PHASE_WEIGHT[abs(component)]
    return -value if component < 0 else value


def centre_tap(amplitude):
    """round(2^21 / amplitude), saturated to the tap range."""
    limit = (1 << (TAP_BITS - 1)) - 1
    if amplitude == 0:
        return limit
    return min(limit, ((1 << 22) + amplitude) // (2 * amplitude))


def step_shifts(amplitude):
    octave = amplitude.bit_length() - 1 if amplitude > 0 else 0
    training = max(0, min(15, 2 * octave + TRAINING_OFFSET))
    tracking = max(0, min(15, 2 * octave + TRAINING_OFFSET + TRACKING_EXTRA))
    return training, tracking


def symbol_kind(n):
    if n < PREAMBLE_SYMBOLS:
        return "preamble"
    if (n - PREAMBLE_SYMBOLS) % BLOCK_SYMBOLS == 0:
        return "pilot"
    return "data"


def equalize_burst(stream, burst, pilots, trace=None):
    """Return the (symbol_i, symbol_q) of every data symbol of one burst."""
    width = burst["width"]
    offset = burst["sync_offset"]
    modulation = burst["modulation"]
    symbols = BURST_SYMBOLS * width
    length = 1024 * width

    def sample(k):
        if 0 <= k < min(length, len(stream)):
            return stream[k]
        return 0, 0

    # Initial state
    taps = [[0, 0] for _ in range(6)]
    taps[2][0] = centre_tap(burst["amplitude"])
    phase = wrap(burst["phase"], 16) << PHASE_FRACTION
    frequency = wrap(burst["frequency"], 16) << PHASE_FRACTION
    training_shift, tracking_shift = step_shifts(burst["amplitude"])
    pending = []
    output = []

    for n in range(symbols):
        # Apply the update of symbol n - 3
        if len(pending) == 3:
            delta = pending.pop(0)
            for k in range(6):
                taps[k][0] = saturate(taps[k][0] + delta[k][0], TAP_BITS)
                taps[k][1] = saturate(taps[k][1] + delta[k][1], TAP_BITS)

        # FIR
        window = [sample(offset + 2 * n - 2 + k) for k in range(6)]
        acc_i = 0
        acc_q = 0
        for k in range(6):
            c_i = taps[k][0] >> FIR_TAP_SHIFT
            c_q = taps[k][1] >> FIR_TAP_SHIFT
            x_i, x_q = window[k]
            acc_i += c_i * x_i - c_q * x_q
            acc_q += c_i * x_q + c_q * x_i
        z_i = saturate(round_shift(acc_i, FIR_SHIFT), SYMBOL_BITS)
        z_q = saturate(round_shift(acc_q, FIR_SHIFT), SYMBOL_BITS)

        # Derotation
        kind = symbol_kind(n)
        turn = n % 8 if (kind == "data" and modulation == MOD_QPSK) else 0
        index = ((phase >> (PHASE_BITS - 9)) + 64 * turn) & 511
        cos_value, sin_value = phasor(index)
        p_i = cos_value
        p_q = -sin_value
        y_i = saturate(round_shift(z_i * p_i - z_q * p_q, PHASOR_SHIFT), SYMBOL_BITS)
        y_q = saturate(round_shift(z_i * p_q + z_q * p_i, PHASOR_SHIFT), SYMBOL_BITS)

        # Decision and phase error
        if kind == "preamble":
            d_i, d_q = preamble_point(n)
        elif kind == "pilot":
            d_i, d_q = QPSK_LEVEL, QPSK_LEVEL
        else:
            d_i, d_q = slice_symbol(y_i, y_q, modulation)
        if kind == "pilot":
            theta = pilots[(n - PREAMBLE_SYMBOLS) // BLOCK_SYMBOLS][0]
            error = wrap(theta - (phase >> PHASE_FRACTION), 16)
        else:
            error = round_shift(y_q * weight(d_i) - y_i * weight(d_q), WEIGHT_SHIFT)
        error = saturate(error, ERROR_BITS)

        # Loop filter
        frequency = wrap(frequency + (error << (PHASE_FRACTION - INTEGRAL_SHIFT)), PHASE_BITS)
        phase = wrap(phase + frequency + (error << (PHASE_FRACTION - PROPORTIONAL_SHIFT)), PHASE_BITS)

        # LMS error turned back to the equalizer output
        r_i = saturate(d_i - y_i, SYMBOL_BITS)
        r_q = saturate(d_q - y_q, SYMBOL_BITS)
        e_i = power_of_two(r_i * p_i + r_q * p_q)
        e_q = power_of_two(r_q * p_i - r_i * p_q)

        # Tap steps
        shift = training_shift if kind == "preamble" else tracking_shift
        delta = []
        for k in range(6):
            x_i, x_q = window[k]
            step_i = round_shift(e_i * x_i + e_q * x_q, shift)
            step_q = round_shift(e_q * x_i - e_i * x_q, shift)
            delta.append((step_i, step_q))
        pending.append(delta)

        if trace is not None:
            trace.append(dict(n=n, z=(z_i, z_q), y=(y_i, y_q), d=(d_i, d_q), error=error,
                              phase=phase, frequency=frequency, e=(e_i, e_q)))
        if kind == "data":
            output.append((y_i, y_q))
    return output
