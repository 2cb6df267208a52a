"""Demapper and word packing reference"""

import math
import sys

MOD_QPSK = 0
MOD_8PSK = 1
MOD_16QAM = 2

# cos and sin of 22.5 degrees in units of 1/256
COS = 237
SIN = 98

# 16QAM decision threshold between the inner and outer levels
QAM_KNEE = 456

# Gain and shift of the LLR scaling, per modulation
SCALE = {
    MOD_QPSK: (3, 8),
    MOD_8PSK: (3, 15),
    MOD_16QAM: (1, 6),
}


def bits_per_symbol(modulation):
    return {MOD_QPSK: 2, MOD_8PSK: 3}.get(modulation, 4)


def scale(metric, modulation):
    """Round G |M| / 2^R half away from zero, then saturate to -8 and +7."""
    gain, shift = SCALE.get(modulation, SCALE[MOD_16QAM])
    magnitude = (gain * abs(metric) + (1 << (shift - 1))) >> shift
    if metric < 0:
        return -min(magnitude, 8)
    return min(magnitude, 7)


def qam_sign_metric(y):
    if abs(y) <= QAM_KNEE:
        return y
    if y > 0:
        return 2 * y - QAM_KNEE
    return 2 * y + QAM_KNEE


def psk8_metrics(i, q):
    """8PSK metrics, the closed form of the projection comparison."""
    spread = abs(i) - abs(q)
    m0 = 2 * SIN * abs(q) + (COS - SIN) * max(0, -spread)
    m1 = 2 * SIN * abs(i) + (COS - SIN) * max(0, spread)
    m2 = (COS - SIN) * spread
    if q < 0:
        m0 = -m0
    if i < 0:
        m1 = -m1
    return [m0, m1, m2]


def psk8_projection_metrics(i, q):
    """8PSK metrics from the eight projections Re(y conj(s_k))."""
    u = COS * i + SIN * q
    v = SIN * i + COS * q
    w = COS * q - SIN * i
    x = COS * i - SIN * q
    upper = (u, v, w, -x)
    right = (u, v, -w, x)
    m0 = max(upper) + min(upper)
    m1 = max(right) + min(right)
    m2 = max(abs(u), abs(x)) - max(abs(v), abs(w))
    return [m0, m1, m2]


def metrics(symbol, modulation):
    """Max-log metrics of one symbol, before scaling, in bit order."""
    i, q = symbol
    if modulation == MOD_QPSK:
        return [i, q]
    if modulation == MOD_8PSK:
        return psk8_metrics(i, q)
    return [qam_sign_metric(i), qam_sign_metric(q), abs(i) - QAM_KNEE, abs(q) - QAM_KNEE]


def llrs(symbol, modulation):
    """4-bit LLRs of one lane symbol (i, q), b0 first."""
    return [scale(m, modulation) for m in metrics(symbol, modulation)]


def pack(values):
    """Pack LLRs four a word, first in bits 15:12, zero-filling the last word."""
    values = list(values)
    while len(values) % 4:
        values.append(0)
    words = []
    for start in range(0, len(values), 4):
        word = 0
        for value in values[start:start + 4]:
            word = (word << 4) | (value & 0xF)
        words.append(word)
    return words


def burst_words(symbols, modulation):
    """16-bit soft-bit words of one burst from its data symbols in order."""
    stream = []
    for symbol in symbols:
        stream.extend(llrs(symbol, modulation))
    return pack(stream)


# Constellations of the lane output

def qpsk_point(bits):
    return (512 * (1 - 2 * bits[0]), 512 * (1 - 2 * bits[1]))


def psk8_point(bits):
    gray = (bits[0] << 2) | (bits[1] << 1) | bits[2]
    k = 0
    while (k ^ (k >> 1)) != gray:
        k += 1
    angle = math.radians(22.5 + 45 * k)
    return (round(724 * math.cos(angle)), round(724 * math.sin(angle)))


def qam16_point(bits):
    i = (1 - 2 * bits[0]) * (228 if bits[2] else 684)
    q = (1 - 2 * bits[1]) * (228 if bits[3] else 684)
    return (i, q)


def point(bits, modulation):
    if modulation == MOD_QPSK:
        return qpsk_point(bits)
    if modulation == MOD_8PSK:
        return psk8_point(bits)
    return qam16_point(bits)


def constellation(modulation):
    count = bits_per_symbol(modulation)
    table = []
    for value in range(1 << count):
        bits = [(value >> (count - 1 - n)) & 1 for n in range(count)]
        table.append((bits, point(bits, modulation)))
    return table


# Self-check against a search over the constellation

def searched_metrics(symbol, modulation):
    """Max-log distance differences by search, normalized like metrics()."""
    i, q = symbol
    table = constellation(modulation)
    result = []
    for bit in range(bits_per_symbol(modulation)):
        if modulation == MOD_8PSK:
            projection = [
                (i * math.cos(math.radians(22.5 + 45 * k)) + q * math.sin(math.radians(22.5 + 45 * k)))
                for k in range(8)
            ]
            zero = max(projection[k] for k in range(8) if (((k ^ (k >> 1)) >> (2 - bit)) & 1) == 0)
            one = max(projection[k] for k in range(8) if (((k ^ (k >> 1)) >> (2 - bit)) & 1) == 1)
            result.append((zero - one) * 256)
            continue
        zero = min((i - p[0]) ** 2 + (q - p[1]) ** 2 for bits, p in table if bits[bit] == 0)
        one = min((i - p[0]) ** 2 + (q - p[1]) ** 2 for bits, p in table if bits[bit] == 1)
        norm = 2048 if modulation == MOD_QPSK else 912
        result.append((one - zero) / norm)
    return result


def self_check():
    import random

    generator = random.Random(1)
    passed = 0
    failed = 0
    for modulation in (MOD_QPSK, MOD_8PSK, MOD_16QAM):
        worst = 0.0
        bad = 0
        for trial in range(20000):
            symbol = (generator.randint(-2048, 2047), generator.randint(-2048, 2047))
            if trial < 2000:
                symbol = (generator.randint(-800, 800), generator.randint(-800, 800))

            # Allow the error of the 8PSK constants, 0.4% of the symbol size
            limit = 1e-9
            if modulation == MOD_8PSK:
                limit = 4e-3 * 256 * (abs(symbol[0]) + abs(symbol[1])) + 1
            for got, want in zip(metrics(symbol, modulation), searched_metrics(symbol, modulation)):
                worst = max(worst, abs(got - want))
                if abs(got - want) > limit:
                    bad += 1
        verdict = "PASS" if bad == 0 else "FAIL"
        print(f"{verdict} metrics against search, modulation {modulation}, worst error {worst:.3f}")
        passed += bad == 0
        failed += bad != 0

    # The closed 8PSK form must equal the projections exactly
    bad = 0
    for i in range(-2048, 2048, 7):
        for q in range(-2048, 2048, 5):
            if psk8_metrics(i, q) != psk8_projection_metrics(i, q):
                bad += 1
    verdict = "PASS" if bad == 0 else "FAIL"
    print(f"{verdict} 8PSK closed form against projections, {bad} mismatches")
    passed += bad == 0
    failed += bad != 0

    # Check the signs at the nominal points
    for modulation in (MOD_QPSK, MOD_8PSK, MOD_16QAM):
        bad = 0
        for bits, symbol in constellation(modulation):
            for bit, value in zip(bits, llrs(symbol, modulation)):
                if (value > 0) != (bit == 0):
                    bad += 1
        verdict = "PASS" if bad == 0 else "FAIL"
        print(f"{verdict} LLR signs at the nominal points, modulation {modulation}")
        passed += bad == 0
        failed += bad != 0

    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)
