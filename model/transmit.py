# Burst and channel generator

import math

import numpy as np

PREAMBLE_I = 0x74D66217
PREAMBLE_Q = 0xD56DEF1F
PREAMBLE_SYMBOLS = 32
BLOCK_SYMBOLS = 16
BURST_SYMBOLS = 480
TAG_SAMPLES = 1024
SEARCH_SAMPLES = 64

QPSK_LEVEL = 512
PSK_RADIUS = 724
QAM_OUTER = 684
QAM_INNER = 228

MOD_QPSK = 0
MOD_8PSK = 1
MOD_16QAM = 2
MOD_OFF = 3

BITS_PER_SYMBOL = {MOD_QPSK: 2, MOD_8PSK: 3, MOD_16QAM: 4}
MODULATION_NAMES = {MOD_QPSK: "pi/4-QPSK", MOD_8PSK: "8PSK", MOD_16QAM: "16QAM", MOD_OFF: "off"}


def preamble_point(m):
    bit_i = (PREAMBLE_I >> (31 - m)) & 1
    bit_q = (PREAMBLE_Q >> (31 - m)) & 1
    return complex(1 - 2 * bit_i, 1 - 2 * bit_q)


def map_bits(modulation, bits):
    if modulation == MOD_QPSK:
        return complex(QPSK_LEVEL * (1 - 2 * bits[0]), QPSK_LEVEL * (1 - 2 * bits[1]))
    if modulation == MOD_8PSK:
        gray = (bits[0] << 2) | (bits[1] << 1) | bits[2]
        index = gray ^ (gray >> 1) ^ (gray >> 2)
        angle = math.radians(22.5 + 45.0 * index)
        return PSK_RADIUS * complex(math.cos(angle), math.sin(angle))
    if modulation == MOD_16QAM:
        level_i = QAM_INNER if bits[2] else QAM_OUTER
        level_q = QAM_INNER if bits[3] else QAM_OUTER
        return complex((1 - 2 * bits[0]) * level_i, (1 - 2 * bits[1]) * level_q)
    raise ValueError("no constellation for modulation %d" % modulation)


def symbol_kind(n):
    if n < PREAMBLE_SYMBOLS:
        return "preamble"
    if (n - PREAMBLE_SYMBOLS) % BLOCK_SYMBOLS == 0:
        return "pilot"
    return "data"


def burst_symbols(modulation, width, rng):
    """Return the burst's symbols at lane scale and its data bits in order."""
    count = BURST_SYMBOLS * width
    bits_per_symbol = BITS_PER_SYMBOL[modulation]
    symbols = np.zeros(count, dtype=complex)
    data_bits = []
    for n in range(count):
        kind = symbol_kind(n)
        if kind == "preamble":
            symbols[n] = QPSK_LEVEL * preamble_point(n)
        elif kind == "pilot":
            symbols[n] = complex(QPSK_LEVEL, QPSK_LEVEL)
        else:
            bits = [rng.getrandbits(1) for _ in range(bits_per_symbol)]
            data_bits.extend(bits)
            point = map_bits(modulation, bits)

            # turn pi/4-QPSK data by 45 degrees a symbol
            if modulation == MOD_QPSK:
                point *= np.exp(1j * math.pi / 4 * (n % 8))
            symbols[n] = point
    return symbols, data_bits


def waveform(symbols, offset, length):
    """Place symbols at T/2 from stream sample offset, mid samples the mean of neighbours."""
    samples = np.zeros(length, dtype=complex)
    padded = np.concatenate(([0], symbols, [0]))
    for n in range(-1, len(symbols)):
        on_time = offset + 2 * n
        if 0 <= on_time < length and n >= 0:
            samples[on_time] = padded[n + 1]
        if 0 <= on_time + 1 < length:
            samples[on_time + 1] = (padded[n + 1] + padded[n + 2]) / 2
    return samples


def quantize(samples):
    """Round to 8-bit two's complement and saturate."""
    real = np.rint(samples.real)
    imag = np.rint(samples.imag)
    clipped = int(np.sum((real > 127) | (real < -128)) + np.sum((imag > 127) | (imag < -128)))
    real = np.clip(real, -128, 127).astype(int)
    imag = np.clip(imag, -128, 127).astype(int)
    return real, imag, clipped


def draw_channel(rng, modulation, snr_db, echo):
    """Draw gain, carrier, frequency offset, second path and start offset for one burst."""
    if modulation == MOD_16QAM:
        amplitude = rng.uniform(52.0, 62.0)
    else:
        amplitude = rng.uniform(60.0, 80.0)
    channel = {
        "amplitude": amplitude,
        "phase": rng.uniform(0.0, 2.0 * math.pi),
        "frequency": rng.uniform(-0.005, 0.005),
        "offset": rng.randrange(SEARCH_SAMPLES),
        "snr_db": snr_db,
        "echo_gain": 0.0,
        "echo_phase": 0.0,
    }
    if echo:
        channel["echo_gain"] = rng.uniform(0.08, 0.2)
        channel["echo_phase"] = rng.uniform(0.0, 2.0 * math.pi)
    return channel


def transmit_unit(first_tag, width, modulation, rng, snr_db=30.0, echo=False, burst=True):
    """Return one unit's received slot stream (1,024w samples) with what was sent.

    frequency is the carrier offset in cycles a symbol, amplitude the per-axis
    amplitude of a preamble point. Without a burst the stream is noise alone.
    """
    length = TAG_SAMPLES * width
    channel = draw_channel(rng, modulation, snr_db, echo)
    offset = channel["offset"]
    bits = []
    if burst:
        symbols, bits = burst_symbols(modulation, width, rng)
        clean = waveform(symbols, offset, length) * (channel["amplitude"] / QPSK_LEVEL)
    else:
        clean = np.zeros(length, dtype=complex)

    # add the second path half a symbol late
    delayed = np.concatenate(([0], clean[:-1]))
    echo_tap = channel["echo_gain"] * np.exp(1j * channel["echo_phase"])
    signal = clean + echo_tap * delayed

    # turn by the carrier, phase referred to burst symbol 0
    index = np.arange(length)
    rotation = channel["phase"] + math.pi * channel["frequency"] * (index - offset)
    signal = signal * np.exp(1j * rotation)

    # add noise against the preamble's per-axis amplitude
    sigma = channel["amplitude"] * 10.0 ** (-snr_db / 20.0)
    noise = np.array([complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)) for _ in range(length)])
    real, imag, clipped = quantize(signal + noise)

    return {
        "first_tag": first_tag,
        "width": width,
        "modulation": modulation,
        "burst": burst,
        "bits": bits,
        "channel": channel,
        "clipped": clipped,
        "stream_i": real,
        "stream_q": imag,
    }


def modulation_word(assignments):
    """Pack {unit: modulation} into the 32-bit modulation field, other units off."""
    value = 0
    for unit in range(16):
        value |= assignments.get(unit, MOD_OFF) << (2 * unit)
    return value


def tag_samples(units):
    """Split each unit's stream onto its tags: {tag: [(i, q), ...]}."""
    tags = {}
    for unit in units:
        width = unit["width"]
        for k in range(len(unit["stream_i"])):
            tag = unit["first_tag"] + k % width
            tags.setdefault(tag, []).append((int(unit["stream_i"][k]), int(unit["stream_q"][k])))
    return tags


class Port:
    """Sample-port word stream, one word per sample_clk cycle."""

    def __init__(self):
        self.words = []
        self.marks = {}

    def mark(self, name):
        self.marks[name] = len(self.words)

    def idle(self, count=1):
        self.words.extend([0] * count)

    def sample(self, tag, i, q):
        self.words.append((1 << 20) | (tag << 16) | ((i & 0xFF) << 8) | (q & 0xFF))

    def strobe(self):
        self.words.append(1 << 21)

    def config(self, address, value):
        self.words.append((3 << 20) | (address << 16) | (value & 0xFFFF))

    def configure(self, plan=None, modulation=None, min_slot=None, sync_min=None):
        if plan is not None:
            self.config(0, plan)
        if modulation is not None:
            self.config(1, modulation & 0xFFFF)
            self.config(2, modulation >> 16)
        if min_slot is not None:
            self.config(3, min_slot)
        if sync_min is not None:
            self.config(4, sync_min)

    def send_rounds(self, tags, rng=None, first=0, count=TAG_SAMPLES, shuffle=False, hold=None):
        """Send tag samples first .. first+count-1 round by round, each tag once a round.

        hold(round) returns the number of idle cycles to insert before that round.
        """
        order = sorted(tags)
        for round_index in range(first, first + count):
            if hold is not None:
                self.idle(hold(round_index, len(self.words)))
            if shuffle:
                order = sorted(tags)
                rng.shuffle(order)
            for tag in order:
                if round_index < len(tags[tag]):
                    i, q = tags[tag][round_index]
                    self.sample(tag, i, q)

    def write_hex(self, path):
        with open(path, "w") as handle:
            handle.write("// generated by model/vectors.py\n")
            for word in self.words:
                handle.write("%06X\n" % word)
