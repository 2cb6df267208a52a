#!/usr/bin/env python3
"""Write the output unit test cases from the reference model"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import output  # noqa: E402

DATA_SYMBOLS = {1: 420, 2: 870, 4: 1770}

# Bursts per slot and lane: (tag, modulation, width)
RUNS = [
    {
        "name": "mixed",
        "stall": 0.5,
        "slots": [
            [[(0, 1, 2), (5, 2, 1)], [(2, 0, 1), (3, 1, 1), (4, 2, 1)]],
            [[], [(8, 0, 4)]],
            [[(12, 1, 4)], [(6, 2, 1), (7, 0, 1)]],
        ],
    },
    {
        "name": "16qam_load",
        "stall": 0.0,
        "slots": [
            [[(0, 2, 1), (1, 2, 1)], [(2, 2, 1), (3, 2, 1)]],
        ],
    },
    {
        "name": "reset",
        "stall": 0.2,
        "slots": [
            [[(0, 2, 2)], [(2, 1, 2)]],
            [[(0, 0, 1)], [(1, 0, 1)]],
        ],
    },
    {
        "name": "after_reset",
        "stall": 0.3,
        "slots": [
            [[(4, 1, 1)], [(8, 2, 2)]],
            [[(9, 0, 1), (10, 1, 1)], []],
        ],
    },
]


def lane_symbol(slot_end, last, tag, modulation, i, q):
    return (slot_end << 31) | (last << 30) | (tag << 26) | (modulation << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)


def random_symbol(generator, modulation):
    """A constellation point with noise, sometimes anything in range."""
    if generator.random() < 0.05:
        return (generator.randint(-2048, 2047), generator.randint(-2048, 2047))
    bits = [generator.randint(0, 1) for _ in range(output.bits_per_symbol(modulation))]
    point = output.point(bits, modulation)
    sigma = generator.choice([20, 60, 150, 400])
    i = round(point[0] + generator.gauss(0, sigma))
    q = round(point[1] + generator.gauss(0, sigma))
    return (max(-2048, min(2047, i)), max(-2048, min(2047, q)))


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def make_run(index, run, directory, generator):
    lanes = [[], []]
    expect = []
    status = []
    missed = []
    for slot, plan in enumerate(run["slots"]):
        for lane, bursts in enumerate(plan):
            for tag, modulation, width in bursts:
                symbols = [random_symbol(generator, modulation) for _ in range(DATA_SYMBOLS[width])]
                # Put the extremes of the range into every burst
                symbols[1] = (-2048, 2047)
                symbols[2] = (2047, -2048)
                symbols[3] = (0, 0)
                words = output.burst_words(symbols, modulation)
                for n, (i, q) in enumerate(symbols):
                    last = int(n == len(symbols) - 1)
                    lanes[lane].append(lane_symbol(0, last, tag, modulation, i, q))
                for n, word in enumerate(words):
                    last = int(n == len(words) - 1)
                    expect.append((slot << 24) | (last << 20) | (tag << 16) | word)
        for lane in range(2):
            lanes[lane].append(lane_symbol(1, 0, 0, 0, 0, 0))
        status.append((slot << 32) | (generator.randint(0, 0xFFFF) << 16) | generator.randint(0, 0xFFFF))
        missed.append(generator.randint(0, 0xFFFF))

    # Sort the expected words by slot and tag, keeping their order within a tag
    expect.sort(key=lambda entry: (entry >> 24, (entry >> 16) & 0xF))
    prefix = os.path.join(directory, f"run{index}_")
    write_hex(prefix + "lane0.hex", lanes[0], 8)
    write_hex(prefix + "lane1.hex", lanes[1], 8)
    write_hex(prefix + "expect.hex", expect, 8)
    write_hex(prefix + "status.hex", status, 12)
    write_hex(prefix + "missed.hex", missed, 4)
    stall = int(run["stall"] * 256)
    write_hex(prefix + "info.hex", [len(run["slots"]), len(lanes[0]), len(lanes[1]), len(expect), stall], 8)
    print(f"run {index} ({run['name']}): {len(run['slots'])} slots, "
          f"{len(lanes[0])} + {len(lanes[1])} lane items, {len(expect)} words")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    generator = random.Random(7)
    for index, run in enumerate(RUNS):
        make_run(index, run, arguments.directory, generator)


if __name__ == "__main__":
    main()
