#!/usr/bin/env python3
# =============================================================================
# backend_vectors.py  stimulus and expected results for the back-end units
# =============================================================================
"""Writes the vectors of cancel_tb (bkest and lms), chf_tb and farrow_tb from
the reference model into one folder per bench.

Usage: backend_vectors.py OUTDIR [SEED]
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import btrx_model as model  # noqa: E402

ONE = 1 << 26


def mask(value, bits):
    return int(value) & ((1 << bits) - 1)


def write_hex(folder, name, words, bits):
    digits = (bits + 3) // 4
    with open(os.path.join(folder, name), "w") as out:
        for word in words:
            out.write(format(mask(word, bits), "0{}x".format(digits)) + "\n")


def tone(count, cycles, amplitude, phase=0.0):
    n = np.arange(count)
    return amplitude * np.exp(1j * (2 * np.pi * cycles * n + phase))


def quantize(signal, bits):
    limit = (1 << (bits - 1)) - 1
    i = np.clip(np.round(signal.real), -limit - 1, limit).astype(np.int64)
    q = np.clip(np.round(signal.imag), -limit - 1, limit).astype(np.int64)
    return i, q


# -----------------------------------------------------------------------------
# bkest and lms
# -----------------------------------------------------------------------------

CANCEL_SAMPLES = 2400
CANCEL_EPOCHS = [(0, 0), (300, 1), (900, 2), (1500, 3), (2000, 4)]
CANCEL_IDLE = [(1300, 1700), (2150, 2160)]
CANCEL_CHANNELS = {1: 17, 2: 42, 3: 17, 4: 42}
CANCEL_THRESH = 0x4000
CANCEL_WINDOW = 6000
CANCEL_STEP = 5


def cancel_case(folder, rng):
    count = CANCEL_SAMPLES
    epoch = np.zeros(count, dtype=np.int64)
    for start, value in CANCEL_EPOCHS:
        epoch[start:] = value

    # channel tone, a blocker that moves outside the offset window and back,
    # noise, and a full-scale stretch that saturates v
    signal = tone(count, 0.003, 40000.0, 0.4)
    blocker = np.concatenate([tone(1100, 0.085, 600000.0, 1.0),
                              tone(700, 0.21, 500000.0, 2.0),
                              tone(count - 1800, -0.07, 700000.0, 0.5)])
    noise = rng.normal(0, 3000, count) + 1j * rng.normal(0, 3000, count)
    total = signal + blocker + noise
    total[1200:1216] = (2 ** 21) * np.where(np.arange(16) % 2, 1, -1) * (1 + 1j)
    u5_i, u5_q = quantize(total, 22)
    u5 = model.make_stream(u5_i, u5_q, epoch)

    run = np.ones(count, dtype=bool)
    for first, last in CANCEL_IDLE:
        run[first:last] = False

    table = [model.RESET_ENTRY]
    for value in range(1, max(epoch) + 1):
        table.append(model.Entry(True, CANCEL_CHANNELS[value], 0, model.NOMINAL_STEP))

    # channel 17 starts from small stored weights, channel 42 from weights
    # near full scale, so that its first updates saturate
    small = [(int(rng.integers(-3000, 3000)), int(rng.integers(-3000, 3000))) for _ in range(model.TAPS)]
    large = [(32000, -32000), (-32000, 31000)] * (model.TAPS // 2)
    weights = {17: small, 42: large}
    initial = {channel: model.pack_weights(taps) for channel, taps in weights.items()}

    estimate = model.bkest(u5, CANCEL_THRESH, CANCEL_WINDOW, CANCEL_STEP)
    v = model.lms(u5, estimate, table, weights, run.tolist())

    # epoch table per tag as retune holds it when each sample arrives
    tables = []
    for n in range(count):
        loaded = 0
        channels = 0
        for tag in range(4):
            newest = [e for e in range(epoch[n] + 1) if e % 4 == tag]
            if newest and table[newest[-1]].loaded:
                loaded |= 1 << tag
                channels |= table[newest[-1]].channel << (7 * tag)
        tables.append((loaded << 28) | channels)

    samples = [(int(r) << 46) | ((int(e) & 3) << 44) | (mask(i, 22) << 22) | mask(q, 22)
               for r, e, i, q in zip(run, epoch, u5_i, u5_q)]
    expect_b = [(int(g) << 102) | (s << 96) | (p << 64) | (mask(o, 16) << 46) | (mask(di, 23) << 23) | mask(dq, 23)
                for g, s, p, o, di, dq in zip(estimate.gate, estimate.shift, estimate.power,
                                              estimate.offset, estimate.d_i, estimate.d_q)]
    expect_v = [((int(e) & 3) << 46) | (mask(i, 23) << 23) | mask(q, 23)
                for i, q, e in zip(v.i.tolist(), v.q.tolist(), v.epoch.tolist())]
    words_in = [(channel << 256) | sum(w << (64 * j) for j, w in enumerate(words))
                for channel, words in initial.items()]
    words_out = [(channel << 256) | sum(w << (64 * j) for j, w in enumerate(model.pack_weights(weights[channel])))
                 for channel in initial]

    write_hex(folder, "config.hex", [CANCEL_THRESH, CANCEL_WINDOW, CANCEL_STEP, count, len(v.i), len(initial)], 32)
    write_hex(folder, "samples.hex", samples, 47)
    write_hex(folder, "tables.hex", tables, 32)
    write_hex(folder, "estimate.hex", expect_b, 103)
    write_hex(folder, "v.hex", expect_v, 48)
    write_hex(folder, "weights_in.hex", words_in, 263)
    write_hex(folder, "weights_out.hex", words_out, 263)
    gates = sum(estimate.gate)
    print(f"cancel: {count} samples, {len(v.i)} taken, {gates} gated, "
          f"{sum(1 for a, b in zip(v.epoch[:-1], v.epoch[1:]) if a != b)} tag changes in v")


# -----------------------------------------------------------------------------
# Channel filter
# -----------------------------------------------------------------------------

CHF_SAMPLES = 700
CHF_EPOCHS = [(0, 0), (250, 1), (480, 2)]
CHF_SETS = {0: 2, 1: 5, 2: 2}
CHF_RESTART = 600


def chf_case(folder, rng):
    count = CHF_SAMPLES
    epoch = np.zeros(count, dtype=np.int64)
    for start, value in CHF_EPOCHS:
        epoch[start:] = value

    signal = tone(count, 0.02, 2.0e6) + rng.normal(0, 5.0e5, count) + 1j * rng.normal(0, 5.0e5, count)
    v_i, v_q = quantize(signal, 23)
    v_i[100:140] = (1 << 22) - 1
    v_q[100:140] = -(1 << 22)

    # two sets, random taps with a large centre, junk in the unused bits
    coefs = {}
    for coef_set in sorted(set(CHF_SETS.values())):
        taps = rng.integers(-20000, 20000, model.CHF_TAPS)
        taps[18:22] = rng.integers(60000, 131071, 4)
        coefs[coef_set] = [int(t) for t in taps]
    table = [model.Entry(True, 0, CHF_SETS[e], model.NOMINAL_STEP) for e in range(3)]

    # a reset before sample CHF_RESTART clears the history but not the macros
    expect = []
    for first, last in ((0, CHF_RESTART), (CHF_RESTART, count)):
        v = model.make_stream(v_i[first:last], v_q[first:last], epoch[first:last])
        w = model.chf(v, table, coefs)
        expect += [(mask(i, 18) << 18) | mask(q, 18) for i, q in zip(w.i.tolist(), w.q.tolist())]

    words = []
    for slice_ in range(model.CHF_TAPS // 8):
        for address in range(64):
            coef_set, tap = divmod(address, 8)
            value = coefs[coef_set][8 * slice_ + tap] if coef_set in coefs else int(rng.integers(-(1 << 17), 1 << 17))
            words.append((int(rng.integers(0, 8)) << 18) | mask(value, 18))

    sets = 0
    for e in range(3):
        sets |= CHF_SETS[e] << (3 * e)
    samples = [((int(e) & 3) << 46) | (mask(i, 23) << 23) | mask(q, 23) for e, i, q in zip(epoch, v_i, v_q)]
    write_hex(folder, "config.hex", [count, CHF_RESTART, sets], 32)
    write_hex(folder, "coefs.hex", words, 21)
    write_hex(folder, "samples.hex", samples, 48)
    write_hex(folder, "w.hex", expect, 36)
    print(f"chf: {count} samples, restart at {CHF_RESTART}, sets {sorted(coefs)}")


# -----------------------------------------------------------------------------
# Farrow
# -----------------------------------------------------------------------------

FARROW_SAMPLES = 1200
FARROW_EPOCHS = [(0, 0), (400, 1), (500, 2), (700, 3), (900, 4)]
FARROW_STEPS = {0: model.NOMINAL_STEP, 1: ONE, 2: 7 * ONE + ONE // 2 + 12345,
                3: model.NOMINAL_STEP + 1, 4: ONE + 5}
FARROW_IDLE = [(380, 420), (880, 905)]


def farrow_case(folder, rng):
    count = FARROW_SAMPLES
    epoch = np.zeros(count, dtype=np.int64)
    for start, value in FARROW_EPOCHS:
        epoch[start:] = value
    signal = tone(count, 0.011, 90000.0) + rng.normal(0, 20000, count) + 1j * rng.normal(0, 20000, count)
    w_i, w_q = quantize(signal, 18)
    w_i[200:230] = rng.choice([-(1 << 17), (1 << 17) - 1], 30)
    w_q[200:230] = rng.choice([-(1 << 17), (1 << 17) - 1], 30)

    # samples inside an idle stretch never reach farrow, but their tags do
    taken = np.ones(count, dtype=bool)
    for first, last in FARROW_IDLE:
        taken[first:last] = False
    w = model.make_stream(w_i[taken], w_q[taken], epoch[taken])
    table = [model.Entry(True, 0, 0, FARROW_STEPS[e]) for e in range(5)]
    outputs = model.farrow(w, table)

    # steps per tag in force when each sample arrives
    steps = []
    for n in range(count):
        word = 0
        for tag in range(4):
            newest = [e for e in range(epoch[n] + 1) if e % 4 == tag]
            value = FARROW_STEPS[newest[-1]] if newest else model.NOMINAL_STEP
            word |= value << (29 * tag)
        steps.append(word)
    samples = [(int(t) << 38) | ((int(e) & 3) << 36) | (mask(i, 18) << 18) | mask(q, 18)
               for t, e, i, q in zip(taken, epoch, w_i, w_q)]
    write_hex(folder, "config.hex", [count, len(outputs)], 32)
    write_hex(folder, "samples.hex", samples, 39)
    write_hex(folder, "steps.hex", steps, 116)
    write_hex(folder, "y.hex", [output.word for output in outputs], 32)
    print(f"farrow: {count} samples, {int(taken.sum())} taken, {len(outputs)} outputs")


def main():
    outdir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = np.random.default_rng(seed)
    for name, case in (("cancel", cancel_case), ("chf", chf_case), ("farrow", farrow_case)):
        folder = os.path.join(outdir, name)
        os.makedirs(folder, exist_ok=True)
        case(folder, rng)


if __name__ == "__main__":
    main()
