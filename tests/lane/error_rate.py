#!/usr/bin/env python3
"""Symbol error rate of the lane model on a two-path channel."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from channel import make_burst, symbol_errors  # noqa: E402
from model import lane  # noqa: E402

NAMES = {lane.MOD_QPSK: "pi/4-QPSK", lane.MOD_8PSK: "8PSK", lane.MOD_16QAM: "16QAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=20)
    parser.add_argument("--width", type=int, default=1)
    parser.add_argument("--snr", type=float, nargs="+", default=[20.0, 25.0])
    parser.add_argument("--offset", type=float, default=0.0005,
                        help="residual frequency error in cycles per symbol")
    parser.add_argument("--echo", type=float, default=0.3)
    parser.add_argument("--amplitude", type=float, default=48.0)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print(f"{'modulation':<10} {'SNR dB':>6} {'symbols':>8} {'errors':>7} {'SER':>10}")
    for modulation in (lane.MOD_QPSK, lane.MOD_8PSK, lane.MOD_16QAM):
        for snr in args.snr:
            rng = np.random.default_rng(args.seed)
            total = 0
            errors = 0
            for _ in range(args.bursts):
                offset = args.offset * (1 if rng.random() < 0.5 else -1)
                stream, burst, pilots, indices = make_burst(
                    rng, modulation, args.width, snr, offset,
                    amplitude=args.amplitude, echo=args.echo)
                output = lane.equalize_burst(stream, burst, pilots)
                total += len(output)
                errors += symbol_errors(output, indices, modulation)
            print(f"{NAMES[modulation]:<10} {snr:>6.1f} {total:>8} {errors:>7} {errors / total:>10.2e}",
                  flush=True)


if __name__ == "__main__":
    main()
