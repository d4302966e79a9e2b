#!/usr/bin/env python3
# =============================================================================
# frontend_vectors.py  stimulus and expected streams for frontend_tb
# =============================================================================
"""Usage: frontend_vectors.py OUTDIR [SEED]"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import btrx_model as model  # noqa: E402

SAMPLES = 32 * 160
RUNS = 2


def stimulus(rng):
    valid = rng.random(SAMPLES) > 0.05
    i = rng.integers(-2048, 2048, SAMPLES)
    q = rng.integers(-2048, 2048, SAMPLES)

    # full-scale stretch to reach the mixer's output saturation
    corner = rng.integers(0, SAMPLES - 200)
    i[corner:corner + 200] = rng.choice([-2048, 2047], 200)
    q[corner:corner + 200] = rng.choice([-2048, 2047], 200)
    return valid, i, q


def landings(rng):
    # L mod 4 = 1, spaced so that every landing is a separate clk_d4 cycle
    stamps = sorted(rng.choice(np.arange(200, SAMPLES - 400, 4), 5, replace=False) + 1)
    stamps[0] = 1
    increments = rng.integers(0, 1 << 32, len(stamps), dtype=np.uint64).tolist()
    increments[1] = 0x8000_0000
    return [(int(stamp), int(increment)) for stamp, increment in zip(stamps, increments)]


def hex_word(value, bits):
    return format(int(value) & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def write_stream(path, stream, bits):
    with open(path, "w") as out:
        for i, q, tag in stream.rows():
            word = ((i & ((1 << bits) - 1)) << (bits + 2)) | ((q & ((1 << bits) - 1)) << 2) | tag
            out.write(hex_word(word, 2 * bits + 2) + "\n")


def main():
    outdir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = np.random.default_rng(seed)
    os.makedirs(outdir, exist_ok=True)

    for run in range(RUNS):
        valid, i, q = stimulus(rng)
        lands = landings(rng)
        prefix = os.path.join(outdir, "run{}_".format(run))

        with open(prefix + "adc.hex", "w") as out:
            for v, si, sq in zip(valid, i, q):
                out.write(hex_word((int(v) << 24) | ((int(si) & 0xFFF) << 12) | (int(sq) & 0xFFF), 25) + "\n")
        with open(prefix + "land.hex", "w") as out:
            for number, (stamp, increment) in enumerate(lands, start=1):
                out.write(hex_word((stamp << 34) | (increment << 2) | (number & 3), 66) + "\n")

        m = model.mixer(i, q, lands, valid)
        u1 = model.hb1(m)
        u2 = model.hb2(u1)
        u3 = model.hb3(u2)
        u4 = model.dec4(u3)
        u5 = model.dec5(u4)
        for name, stream, bits in (("m", m, 12), ("u1", u1, 14), ("u2", u2, 16),
                                   ("u3", u3, 18), ("u4", u4, 20), ("u5", u5, 22)):
            write_stream(prefix + name + ".hex", stream, bits)

        saturated = int(np.sum(np.abs(m.i) == 2048) + np.sum(m.i == 2047) + np.sum(np.abs(m.q) == 2048) + np.sum(m.q == 2047))
        print("run {}: {} samples, {} landings, {} invalid, {} saturated mixer outputs".format(
            run, SAMPLES, len(lands), int(np.sum(~valid)), saturated))


if __name__ == "__main__":
    main()
