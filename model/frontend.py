#!/usr/bin/env python3
"""Front end bit-exact model"""

import argparse
import math
import random

PREAMBLE_I = 0x74D66217
PREAMBLE_Q = 0xD56DEF1F
PREAMBLE_SYMBOLS = 32
SEGMENT_SYMBOLS = 8
SEARCH_OFFSETS = 64
BLOCK_SYMBOLS = 16
BURST_SYMBOLS = 480

CORDIC_ITERATIONS = 14
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
PREAMBLE_SHIFT = 2
PILOT_SHIFT = 7
GAIN_NUMERATOR = 311

BIN_STEP = 2048
BIN_CENTRE = 7168
BIN_SIGNED = [0, 1, 2, -1]


def preamble_point(m):
    """Preamble symbol m as (I, Q) with components +-1."""
    b0 = (PREAMBLE_I >> (31 - m)) & 1
    b1 = (PREAMBLE_Q >> (31 - m)) & 1
    return (1 - 2 * b0, 1 - 2 * b1)


PREAMBLE = [preamble_point(m) for m in range(PREAMBLE_SYMBOLS)]


def pilot_count(width):
    return (BURST_SYMBOLS * width - PREAMBLE_SYMBOLS) // BLOCK_SYMBOLS


def wrap16(value):
    return value & 0xFFFF


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def turn(re, im, quarters):
    """Turn (re, im) by quarters * 90 degrees, counterclockwise."""
    quarters &= 3
    if quarters == 0:
        return re, im
    if quarters == 1:
        return -im, re
    if quarters == 2:
        return -re, -im
    return im, -re


def times_conj(xi, xq, qi, qq):
    """x * conj(q) for q with components +-1."""
    return xi * qi + xq * qq, xq * qi - xi * qq


def cordic(x, y):
    """Vectoring CORDIC: returns (angle, magnitude register)."""
    if x < 0:
        x, y, angle = -x, -y, 32768
    else:
        angle = 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_ANGLES[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_ANGLES[i]
    return wrap16(angle), x


def sign(value):
    return -1 if value < 0 else 1


def detect(stream):
    """Hard-limited preamble search over offsets 0..63 and four bins."""
    limited = [(sign(i), sign(q)) for i, q in stream[:SEARCH_OFFSETS * 2]]
    best = (-1, 0, 0)
    for offset in range(SEARCH_OFFSETS):
        segments = []
        for g in range(4):
            re = im = 0
            for k in range(SEGMENT_SYMBOLS):
                m = SEGMENT_SYMBOLS * g + k
                si, sq = limited[offset + 2 * m]
                tr, ti = times_conj(si, sq, *PREAMBLE[m])
                re += tr
                im += ti
            segments.append((re, im))
        for bin_index in range(4):
            re = im = 0
            for g, (sr, si) in enumerate(segments):
                tr, ti = turn(sr, si, -g * bin_index)
                re += tr
                im += ti
            metric = abs(re) + abs(im)
            if metric > best[0]:
                best = (metric, offset, bin_index)
    return best


def preamble_halves(stream, offset, bin_index):
    """Preamble correlation halves H0, H1 after removal of the bin."""
    halves = [[0, 0], [0, 0]]
    for m in range(PREAMBLE_SYMBOLS):
        xi, xq = stream[offset + 2 * m]
        tr, ti = times_conj(xi, xq, *PREAMBLE[m])
        tr, ti = turn(tr, ti, -(m // SEGMENT_SYMBOLS) * bin_index)
        halves[m // 16][0] += tr
        halves[m // 16][1] += ti
    return halves


def estimate(stream, offset, bin_index):
    """Frequency, phase at symbol 0 and amplitude from the preamble."""
    (h0r, h0i), (h1r, h1i) = preamble_halves(stream, offset, bin_index)
    zr, zi = h0r + h1r, h0i + h1i
    theta0, _ = cordic(h0r << PREAMBLE_SHIFT, h0i << PREAMBLE_SHIFT)
    theta1, _ = cordic(h1r << PREAMBLE_SHIFT, h1i << PREAMBLE_SHIFT)
    theta_z, magnitude = cordic(zr << PREAMBLE_SHIFT, zi << PREAMBLE_SHIFT)
    delta = signed16(theta1 - theta0)
    fine = (delta + 8) >> 4
    step = BIN_SIGNED[bin_index]
    frequency = wrap16(step * BIN_STEP + fine)
    phase = wrap16(theta_z - delta + ((delta + 16) >> 5) - step * BIN_CENTRE)
    amplitude = (magnitude * GAIN_NUMERATOR + (1 << 16)) >> 17
    return frequency, phase, amplitude


def pilot_sample_index(offset, j):
    return offset + 2 * (PREAMBLE_SYMBOLS + BLOCK_SYMBOLS * j)


def pilot_entry(sample):
    """theta and magnitude of x * conj(1 + j)."""
    xi, xq = sample
    theta, magnitude = cordic((xi + xq) << PILOT_SHIFT, (xq - xi) << PILOT_SHIFT)
    return theta, (magnitude * GAIN_NUMERATOR + (1 << 15)) >> 16


def detect_and_estimate(stream, width, modulation, sync_min):
    """Detector and estimator of one unit for one slot."""
    if modulation == 3:
        return None
    metric, offset, bin_index = detect(stream)
    if metric < sync_min:
        return None
    frequency, phase, amplitude = estimate(stream, offset, bin_index)
    pilots = [pilot_entry(stream[pilot_sample_index(offset, j)])
              for j in range(pilot_count(width))]
    return {
        "sync_offset": offset,
        "bin": bin_index,
        "metric": metric,
        "frequency": frequency,
        "phase": phase,
        "amplitude": amplitude,
        "pilots": pilots,
    }


# Slot plan and bank layout

def plan_units(plan):
    """(first tag, width) of every unit of a PLAN register value."""
    units = []
    for sector in range(4):
        code = (plan >> (2 * sector)) & 3
        base = 4 * sector
        if code == 0:
            units += [(base + k, 1) for k in range(4)]
        elif code == 1:
            units += [(base, 2), (base + 2, 2)]
        elif code == 2:
            units += [(base, 4)]
        else:
            units += [(base, 2), (base + 2, 1), (base + 3, 1)]
    return units


def unit_modulation(modulation, first_tag):
    return (modulation >> (2 * first_tag)) & 3


def width_code(width):
    return {1: 0, 2: 1, 4: 2}[width]


def burst_word(slot_parity, base_bank, first_tag, width, modulation, result):
    """burst_t packed as in the shared package."""
    word = slot_parity
    word = (word << 4) | base_bank
    word = (word << 4) | first_tag
    word = (word << 2) | width_code(width)
    word = (word << 2) | modulation
    word = (word << 6) | result["sync_offset"]
    word = (word << 16) | result["frequency"]
    word = (word << 16) | result["phase"]
    word = (word << 8) | result["amplitude"]
    return word


def slot_outputs(number, base_bank, plan, modulation, sync_min, streams):
    """Descriptors in output order, missed mask and pilot entries of a slot."""
    found = []
    missed = 0
    pilots = {}
    for first_tag, width in plan_units(plan):
        code = unit_modulation(modulation, first_tag)
        if code == 3:
            continue
        result = detect_and_estimate(streams[first_tag], width, code, sync_min)
        if result is None:
            missed |= 1 << first_tag
            continue
        found.append((-width, first_tag, width, code, result))
        for j, (theta, magnitude) in enumerate(result["pilots"]):
            pilots[32 * first_tag + j] = (theta << 16) | magnitude
    found.sort()
    bursts = [burst_word(number & 1, base_bank, tag, width, code, result)
              for _, tag, width, code, result in found]
    return bursts, missed, pilots


def slot_banks(plan, streams):
    """Eight bank images (512 words of 64 bits) of one slot, in slot order."""
    banks = [[0] * 512 for _ in range(8)]
    for first_tag, width in plan_units(plan):
        stream = streams[first_tag]
        for k, (i, q) in enumerate(stream):
            tag = first_tag + k % width
            index = k // width
            sample = ((i & 0xFF) << 8) | (q & 0xFF)
            address = 32 * tag + (index % 128) // 4
            banks[index // 128][address] |= sample << (16 * (index % 4))
    return banks


# Self test transmitter and channel

def raised_cosine(t, rolloff):
    if abs(t) < 1e-9:
        return 1.0
    if rolloff > 0 and abs(abs(2 * rolloff * t) - 1) < 1e-9:
        return math.pi / 4 * math.sin(math.pi / (2 * rolloff)) / (math.pi / (2 * rolloff))
    core = math.sin(math.pi * t) / (math.pi * t)
    return core * math.cos(math.pi * rolloff * t) / (1 - (2 * rolloff * t) ** 2)


def burst_symbols(width, rng):
    symbols = [complex(*PREAMBLE[m]) for m in range(PREAMBLE_SYMBOLS)]
    while len(symbols) < BURST_SYMBOLS * width:
        if (len(symbols) - PREAMBLE_SYMBOLS) % BLOCK_SYMBOLS == 0:
            symbols.append(complex(1, 1))
        else:
            symbols.append(complex(rng.choice((-1, 1)), rng.choice((-1, 1))))
    return symbols


def transmit(width, offset, amplitude, frequency, phase, snr_db, rng,
             rolloff=0.35, span=6):
    """Stream of one unit: one burst at offset, carrier offset, noise, 8-bit."""
    symbols = burst_symbols(width, rng)
    length = 1024 * width
    noise = amplitude * math.sqrt(2.0 / 10 ** (snr_db / 10) / 2)
    stream = []
    for k in range(length):
        t = (k - offset) / 2.0
        n0 = math.floor(t)
        value = 0j
        for n in range(n0 - span, n0 + span + 2):
            if 0 <= n < len(symbols):
                value += symbols[n] * raised_cosine(t - n, rolloff)
        carrier = complex(math.cos(phase + 2 * math.pi * frequency * t),
                          math.sin(phase + 2 * math.pi * frequency * t))
        value = value * amplitude * carrier
        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        i = max(-128, min(127, round(value.real)))
        q = max(-128, min(127, round(value.imag)))
        stream.append((i, q))
    return stream


def noise_stream(width, amplitude, rng):
    sigma = amplitude * math.sqrt(0.5)
    return [(max(-128, min(127, round(rng.gauss(0, sigma)))),
             max(-128, min(127, round(rng.gauss(0, sigma)))))
            for _ in range(1024 * width)]


def angle_error(measured, truth):
    """Signed difference in degrees of a 16-bit angle and an angle in radians."""
    value = measured * 360.0 / 65536 - math.degrees(truth)
    return (value + 180.0) % 360.0 - 180.0


def statistics(values):
    if not values:
        return "none"
    mean = sum(values) / len(values)
    rms = math.sqrt(sum(v * v for v in values) / len(values))
    worst = max(abs(v) for v in values)
    return f"mean {mean:+.3f}  rms {rms:.3f}  max |e| {worst:.3f}"


def self_test(trials, seed, snr_db, widths):
    rng = random.Random(seed)
    print(f"self test: {trials} bursts per width, SNR {snr_db} dB, "
          f"offsets up to 1% of the symbol rate, seed {seed}")
    for width in widths:
        found = exact = 0
        offset_errors, frequency_errors, phase_errors = [], [], []
        amplitude_errors, pilot_errors, metrics = [], [], []
        for trial in range(trials):
            offset = rng.randrange(64)
            amplitude = rng.uniform(20, 50)
            frequency = rng.uniform(-0.01, 0.01)
            phase = rng.uniform(-math.pi, math.pi)
            stream = transmit(width, offset, amplitude, frequency, phase, snr_db, rng)
            result = detect_and_estimate(stream, width, 0, 0x30)
            if result is None:
                continue
            found += 1
            metrics.append(result["metric"])
            offset_errors.append(result["sync_offset"] - offset)
            if result["sync_offset"] != offset:
                continue
            exact += 1
            frequency_errors.append(signed16(result["frequency"]) / 65536.0 - frequency)
            phase_errors.append(angle_error(result["phase"], phase))
            amplitude_errors.append(result["amplitude"] - amplitude)
            for j, (theta, _) in enumerate(result["pilots"]):
                n = PREAMBLE_SYMBOLS + BLOCK_SYMBOLS * j
                pilot_errors.append(angle_error(theta, phase + 2 * math.pi * frequency * n))
        print(f"width {width}: detected {found}/{trials} ({100.0 * found / trials:.1f}%), "
              f"exact offset {exact}/{trials}, metric min {min(metrics) if metrics else 0}")
        print(f"  offset error (samples)          {statistics(offset_errors)}")
        print(f"  frequency error (% of rate)     "
              f"{statistics([100 * e for e in frequency_errors])}")
        print(f"  phase error at symbol 0 (deg)   {statistics(phase_errors)}")
        print(f"  amplitude error (LSB)           {statistics(amplitude_errors)}")
        print(f"  pilot phase error (deg)         {statistics(pilot_errors)}")
    false_alarms = 0
    peak = 0
    for trial in range(trials):
        result = detect(noise_stream(1, 30, rng))
        peak = max(peak, result[0])
        if result[0] >= 0x30:
            false_alarms += 1
    print(f"noise only: {false_alarms}/{trials} false detections, highest metric {peak}")


def main():
    parser = argparse.ArgumentParser(description="front end model self test")
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--snr", type=float, default=20.0)
    parser.add_argument("--widths", default="1,2,4")
    args = parser.parse_args()
    self_test(args.trials, args.seed, args.snr, [int(w) for w in args.widths.split(",")])


if __name__ == "__main__":
    main()
