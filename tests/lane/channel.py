"""Burst transmitter, two-path channel and front-end estimates for lane tests."""

import cmath
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import lane  # noqa: E402

ROLL_OFF = 0.25
FILTER_SPAN = 8


def root_raised_cosine(samples_per_symbol, span, roll_off):
    t = np.arange(-span * samples_per_symbol, span * samples_per_symbol + 1) / samples_per_symbol
    h = np.zeros(len(t))
    for i, time in enumerate(t):
        if abs(time) < 1e-9:
            h[i] = 1 - roll_off + 4 * roll_off / math.pi
        elif abs(abs(4 * roll_off * time) - 1) < 1e-9:
            h[i] = roll_off / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * roll_off))
                                               + (1 - 2 / math.pi) * math.cos(math.pi / (4 * roll_off)))
        else:
            h[i] = (math.sin(math.pi * time * (1 - roll_off))
                    + 4 * roll_off * time * math.cos(math.pi * time * (1 + roll_off))) \
                / (math.pi * time * (1 - (4 * roll_off * time) ** 2))
    return h / math.sqrt(np.sum(h ** 2))


def data_points(modulation):
    """Constellation points in units of the QPSK level."""
    if modulation == lane.MOD_8PSK:
        return [cmath.exp(1j * math.radians(22.5 + 45 * k)) * 724 / 512 for k in range(8)]
    if modulation == lane.MOD_16QAM:
        levels = [-684, -228, 228, 684]
        return [complex(i, q) / 512 for i in levels for q in levels]
    return [complex(i, q) for i in (1, -1) for q in (1, -1)]


def make_burst(rng, modulation, width, snr_db, offset_error, amplitude=48.0,
               echo=0.3, echo_delay=2, sync_offset=None):
    """One burst in a unit's slot stream, with the front end's estimates.

    offset_error is the residual frequency error left by the estimator, in
    cycles per symbol. echo_delay is in samples (T/2).
    """
    symbols = lane.BURST_SYMBOLS * width
    length = 1024 * width
    p = int(rng.integers(0, 64)) if sync_offset is None else sync_offset

    # Symbols of the burst
    points = data_points(modulation)
    sent = []
    indices = []
    for n in range(symbols):
        kind = lane.symbol_kind(n)
        if kind == "preamble":
            d_i, d_q = lane.preamble_point(n)
            sent.append(complex(d_i, d_q) / 512)
        elif kind == "pilot":
            sent.append(complex(1, 1))
        else:
            index = int(rng.integers(0, len(points)))
            indices.append(index)
            point = points[index]
            if modulation == lane.MOD_QPSK:
                point *= cmath.exp(1j * math.pi / 4 * (n % 8))
            sent.append(point)

    # Pulse shaping at T/2
    h = root_raised_cosine(2, FILTER_SPAN, ROLL_OFF)
    delay = (len(h) - 1) // 2
    upsampled = np.zeros(length + 4 * delay + 8, dtype=complex)
    for n, value in enumerate(sent):
        upsampled[p + 2 * n + 2 * delay] = value
    transmitted = np.convolve(upsampled, h)[delay:delay + len(upsampled)]

    # Two paths
    echo_phase = rng.uniform(0, 2 * math.pi)
    received = transmitted.copy()
    received[echo_delay:] += echo * cmath.exp(1j * echo_phase) * transmitted[:-echo_delay]

    # Carrier, then noise, then the matched filter
    true_frequency = rng.uniform(-0.002, 0.002)
    true_phase = rng.uniform(0, 2 * math.pi)
    k = np.arange(len(received))
    symbol_time = (k - 2 * delay - p) / 2
    received = received * np.exp(1j * (true_phase + 2 * math.pi * true_frequency * symbol_time))
    noise_power = 2 / 10 ** (snr_db / 10) / 2
    noise = (rng.normal(size=len(received)) + 1j * rng.normal(size=len(received))) \
        * math.sqrt(noise_power / 2)
    received = np.convolve(received + noise, h)[delay:delay + len(received)]
    samples = received[2 * delay:2 * delay + length] * amplitude
    stream = [(int(max(-128, min(127, round(v.real)))), int(max(-128, min(127, round(v.imag)))))
              for v in samples]

    # Front-end estimates
    estimate = true_frequency + offset_error
    z = 0
    for m in range(lane.PREAMBLE_SYMBOLS):
        x_i, x_q = stream[p + 2 * m]
        q_i, q_q = lane.preamble_point(m)
        z += complex(x_i, x_q) * complex(q_i, -q_q) / 512 * cmath.exp(-2j * math.pi * estimate * m)
    burst = dict(
        sync_offset=p,
        frequency=int(round(estimate * 65536)) & 0xFFFF,
        phase=int(round(cmath.phase(z) / (2 * math.pi) * 65536)) & 0xFFFF,
        amplitude=min(255, int(round(abs(z) / 64))),
        modulation=modulation,
        width=width,
    )
    pilots = []
    for j in range((symbols - lane.PREAMBLE_SYMBOLS) // lane.BLOCK_SYMBOLS):
        x_i, x_q = stream[p + 2 * (lane.PREAMBLE_SYMBOLS + lane.BLOCK_SYMBOLS * j)]
        product = complex(x_i, x_q) * complex(1, -1)
        theta = int(round(cmath.phase(product) / (2 * math.pi) * 65536)) & 0xFFFF
        magnitude = min(65535, int(round(abs(product))))
        pilots.append((theta, magnitude))
    return stream, burst, pilots, indices


def symbol_errors(output, indices, modulation):
    """Slicer decisions on the lane output against the sent data symbols."""
    points = data_points(modulation)
    errors = 0
    for (y_i, y_q), index in zip(output, indices):
        d_i, d_q = lane.slice_symbol(y_i, y_q, modulation)
        sent = points[index] * 512
        if abs(complex(d_i, d_q) - sent) > 2:
            errors += 1
    return errors
