#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Writes the testbench cases from the reference model
# =============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import btrx_model as model

SAMPLE_RATE = 1062.5e6
OUTPUT_RATE = SAMPLE_RATE / 32
CENTRE = 2437e6
PERIOD = 4096

CHANNEL_A = 17
CHANNEL_B = 42

# Each cfg write is given 64 ns on average after the standard start, about
# twice what a write through the clk_d4 handshake takes.
START_TIME = 300_000
WRITE_TIME = 64_000
CFG_MARGIN = 1_000_000

# Register offsets
CTRL = 0x010
BK_THRESH = 0x028
LMS_STEP = 0x030
TBL_SEL = 0x040
TBL_INDEX = 0x044
TBL_DATA0 = 0x048
TBL_DATA1 = 0x04C
TBL_CMD = 0x050
WRITE_WORD = 2

THRESHOLD = 1024

# The reset step (6) lets the canceller move a near tone by up to 3 dB under a
# strong blocker, so the cases set a step two binary places finer.
STEP = 8


# -----------------------------------------------------------------------------
# Channel plan and tables
# -----------------------------------------------------------------------------

def channel_offset(channel):
    return 2402e6 + 1e6 * channel - CENTRE


def increment(channel):
    return round(channel_offset(channel) / SAMPLE_RATE * 2**32) & model.MASK32


def lowpass(cutoff, window, gain, count=model.CHF_TAPS):
    """count s18 taps, cutoff in Hz at 33.2 MS/s, DC gain exactly gain."""
    position = np.arange(count) - (count - 1) / 2
    ideal = np.sinc(2 * cutoff / OUTPUT_RATE * position) * window(count)
    taps = np.round(ideal / ideal.sum() * gain * 65536).astype(int)
    taps[count // 2] += gain * 65536 - taps.sum()
    assert np.abs(taps).max() < 1 << 17
    return [int(t) for t in taps]


def coef_sets(cf_macs):
    count = 8 * cf_macs
    return {
        0: lowpass(0.6e6, np.hamming, 2, count),
        1: lowpass(0.8e6, np.blackman, 2, count),
    }


COEFS = coef_sets(model.CF_MACS)

# Slices of each product and the folder of its cases under tests/cases
PRODUCTS = {"btrx": (4, ""), "btrx40": (5, "btrx40")}


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def tone_bin(frequency):
    return round(frequency / SAMPLE_RATE * PERIOD)


# frequency in Hz (snapped to the period), amplitude in LSB, phase in radians
TONES = [
    (channel_offset(CHANNEL_A) + 0.10e6, 250, 0.3),
    (channel_offset(CHANNEL_A) + 2.95e6, 800, 1.1),
    (channel_offset(CHANNEL_B) + 0.26e6, 250, 2.0),
    (channel_offset(CHANNEL_B) - 3.10e6, 650, 2.7),
]
INVALID = [777, 2048, 2049]


def stimulus():
    n = np.arange(PERIOD)
    signal = np.zeros(PERIOD, dtype=complex)
    for frequency, amplitude, phase in TONES:
        signal += amplitude * np.exp(1j * (2 * np.pi * tone_bin(frequency) * n / PERIOD + phase))
    i = np.round(signal.real).astype(np.int64)
    q = np.round(signal.imag).astype(np.int64)
    assert max(np.abs(i).max(), np.abs(q).max()) <= 2047
    valid = np.ones(PERIOD, dtype=np.int64)
    valid[INVALID] = 0
    return valid, i, q


# -----------------------------------------------------------------------------
# Configuration writes
# -----------------------------------------------------------------------------

def tuning_word(inc, coef_set, step):
    return inc | (coef_set << 32) | (step << 35)


def cfg_writes(tuning, weight_channels, coefs, cf_macs=model.CF_MACS):
    writes = []

    # tuning words
    writes.append((TBL_SEL, 0))
    for channel, (inc, coef_set, step) in tuning.items():
        word = tuning_word(inc, coef_set, step)
        writes += [(TBL_INDEX, channel), (TBL_DATA0, word & model.MASK32),
                   (TBL_DATA1, word >> 32), (TBL_CMD, WRITE_WORD)]

    # canceller weights
    writes += [(TBL_DATA0, 0), (TBL_DATA1, 0)]
    for macro in range(4):
        writes.append((TBL_SEL, 1 + macro))
        for channel in weight_channels:
            writes += [(TBL_INDEX, channel), (TBL_CMD, WRITE_WORD)]

    # channel-filter coefficients
    for slice_ in range(cf_macs):
        writes.append((TBL_SEL, 5 + slice_))
        for coef_set, taps in coefs.items():
            for tap in range(8):
                writes += [(TBL_INDEX, 8 * coef_set + tap),
                           (TBL_DATA0, taps[8 * slice_ + tap] & 0x3FFFF),
                           (TBL_CMD, WRITE_WORD)]

    writes += [(BK_THRESH, THRESHOLD), (LMS_STEP, STEP), (CTRL, 1)]
    return writes


def first_hop_edge(writes):
    ready = START_TIME + WRITE_TIME * len(writes) + CFG_MARGIN
    return model.first_bt_after(ready)


def edge_for_stamp(target):
    """Earliest clk_bt edge whose hop lands at or after sample target."""
    edge = max(0, (model.adc_time(model.SAMPLE0_EDGE + target) - model.BT_FIRST) // model.BT_PERIOD - 4)
    while model.landing_stamp(edge) < target:
        edge += 1
    return edge


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def plan_workload(cf_macs):
    tuning = {CHANNEL_A: (increment(CHANNEL_A), 0, model.NOMINAL_STEP),
              CHANNEL_B: (increment(CHANNEL_B), 1, model.NOMINAL_STEP)}
    coefs = coef_sets(cf_macs)
    writes = cfg_writes(tuning, [CHANNEL_A, CHANNEL_B], coefs, cf_macs)
    first = first_hop_edge(writes)
    start = (model.landing_stamp(first) + 64) // 32 * 32 + 32
    length = 10 * PERIOD
    hops = [(first, CHANNEL_A), (edge_for_stamp(start + length // 2), CHANNEL_B)]
    return tuning, coefs, writes, hops, start, length


def plan_hops(cf_macs):
    tuning = {CHANNEL_A: (increment(CHANNEL_A), 0, model.NOMINAL_STEP),
              CHANNEL_B: (increment(CHANNEL_B), 0, model.NOMINAL_STEP)}
    coefs = {0: coef_sets(cf_macs)[0]}
    writes = cfg_writes(tuning, [CHANNEL_A, CHANNEL_B], coefs, cf_macs)
    first = first_hop_edge(writes)
    start = (model.landing_stamp(first) + 64) // 32 * 32 + 32
    length = 4 * PERIOD

    # Back-to-back B and A land inside one 32-sample frame, so B's tag never
    # reaches u5; the third strobe finds its slot pending and is dropped.
    edge = edge_for_stamp(start + 3000)
    while True:
        stamps = [hop.stamp for hop in model.retune_timing([(edge, 0), (edge + 1, 0)])]
        if stamps[0] // 32 == stamps[1] // 32 and stamps[0] % 32 != 31:
            break
        edge += 1
    # The last hop lands B on tag 2, as the second hop of workload does. It is
    # moved until it lands at the other clk_d4 cycle parity within the frame,
    # so that the two cases see tag 2's set taken at both.
    workload_hops = plan_workload(cf_macs)[3]
    other = model.retune_timing(workload_hops)[1].stamp
    last = edge_for_stamp(start + 13000)
    while (model.landing_stamp(last) // 4 - other // 4) % 2 == 0:
        last += 1

    hops = [(first, CHANNEL_A),
            (edge, CHANNEL_B), (edge + 1, CHANNEL_A), (edge + 2, 5),
            (edge_for_stamp(start + 6500), CHANNEL_B),
            (edge_for_stamp(start + 10000), CHANNEL_A),
            (last, CHANNEL_B)]
    return tuning, coefs, writes, hops, start, length


CASES = {"workload": plan_workload, "hops": plan_hops}


def build(name, cf_macs=model.CF_MACS):
    tuning, coefs, writes, hops, start, length = CASES[name](cf_macs)
    valid, i, q = stimulus()

    # converter samples from sample 0
    tail = 32 * 512
    total = start + length + tail
    all_valid = np.ones(total, dtype=np.int64)
    all_i = np.zeros(total, dtype=np.int64)
    all_q = np.zeros(total, dtype=np.int64)
    played = np.arange(length) % PERIOD
    all_valid[start:start + length] = valid[played]
    all_i[start:start + length] = i[played]
    all_q[start:start + length] = q[played]

    # landings, which must not depend on the pipeline delay
    timing = model.retune_timing(hops)
    for delay in range(1, 1024, 4):
        again = model.retune_timing(hops, farrow_delay=delay)
        assert [hop.stamp for hop in again] == [hop.stamp for hop in timing]
    landings = [(hop.stamp, hop.channel) for hop in timing if hop.taken]
    assert all(stamp < start + length for stamp, _ in landings)
    assert landings[0][0] < start

    config = model.Config(tuning, coefs, {CHANNEL_A: list(model.ZERO_WEIGHTS),
                                          CHANNEL_B: list(model.ZERO_WEIGHTS)},
                          bk_thresh=THRESHOLD, lms_step=STEP, cf_macs=cf_macs)
    result = model.simulate(all_valid, all_i, all_q, landings, config)

    # expected words between the first and last non-zero one
    words = [output.word for output in result.y]
    nonzero = [index for index, word in enumerate(words) if word]
    assert nonzero and nonzero[-1] < len(words) - 64
    expect = words[nonzero[0]:nonzero[-1] + 1]

    stamps = []
    last = 0
    for hop in timing:
        last = hop.stamp if hop.taken else last
        stamps.append(last)
    invalid = int(np.sum(all_valid == 0))
    meta = [len(writes), PERIOD, start, length, len(hops), len(expect), invalid] + stamps

    files = {
        "meta.hex": [f"{word:08x}" for word in meta],
        "cfg.hex": [f"{address:03x}{data:08x}" for address, data in writes],
        "adc.hex": [f"{(v << 24) | ((a & 0xFFF) << 12) | (b & 0xFFF):07x}" for v, a, b in zip(valid, i, q)],
        "hops.hex": [f"{edge:08x}{channel:02x}" for edge, channel in hops],
        "expect.hex": [f"{word:08x}" for word in expect],
    }
    return files, result, timing


def write_case(folder, files):
    os.makedirs(folder, exist_ok=True)
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Case list of the derivative
# -----------------------------------------------------------------------------

def case_row(name, files, timing):
    meta = [int(line, 16) for line in files["meta.hex"]]
    stamps = []
    last = None
    for hop in timing:
        last = hop.stamp if hop.taken else last
        stamps.append(f"{last:,}")
    return [name, f"{meta[0]:,}", f"{meta[2]:,}", f"{meta[3]:,}", str(meta[4]), f"{meta[5]:,}",
            str(meta[6]), stamps]


def table(header, rows):
    """reStructuredText simple table; the last column may hold several lines."""
    cells = [[[text] for text in row[:-1]] + [row[-1]] for row in rows]
    widths = [max([len(header[c])] + [len(line) for row in cells for line in row[c]]) for c in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells:
        for number in range(max(len(cell) for cell in row)):
            parts = [cell[number] if number < len(cell) else "" for cell in row]
            lines.append("  ".join(text.ljust(width) for text, width in zip(parts, widths)).rstrip())
    lines.append(rule)
    return lines


def derivative_readme(rows):
    for row in rows:
        stamps = row[-1]
        row[-1] = [", ".join(stamps[n:n + 4]) + ("," if n + 4 < len(stamps) else "")
                   for n in range(0, len(stamps), 4)]
    rule = ".. " + "=" * 75
    return [
        rule,
        ".. README.rst  Cases of btrx40, written by model/gen_cases.py",
        rule,
        "",
        "============",
        "btrx40 cases",
        "============",
        "",
        "These folders are written by ``python3 model/gen_cases.py`` and must not be",
        "edited by hand. They hold the cases of tests/cases for the 40-tap derivative.",
        "The stimulus, the channels and the pattern of hops are the block's. The",
        "configuration writes the coefficient sets in all five slices (TBL_SEL 5 to",
        "9), so it is longer and every hop comes later. Both sets are 40-tap low-pass",
        "filters with the block's windows, cutoffs and DC gain. The testbench reads",
        "these folders when BTRX_CF_MACS is 5.",
        "",
        "The figures of each case are given below.",
        "",
    ] + table(["Case", "C", "S0", "NS", "H", "E", "Invalid", "LAND_STAMP after each hop"], rows)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--product", choices=list(PRODUCTS) + ["all"], default="all")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    products = list(PRODUCTS) if args.product == "all" else [args.product]
    for product in products:
        cf_macs, folder = PRODUCTS[product]
        rows = []
        for name in args.cases:
            files, result, timing = build(name, cf_macs)
            write_case(os.path.join(args.out, folder, name), files)
            rows.append(case_row(name, files, timing))
            stamps = ", ".join(str(hop.stamp) if hop.taken else "dropped" for hop in timing)
            print(f"{product} {name}: {len(files['cfg.hex'])} writes, {len(files['expect.hex'])} words, "
                  f"landings {stamps}")
        if folder and args.cases == list(CASES):
            write_case(os.path.join(args.out, folder), {"README.rst": derivative_readme(rows)})


if __name__ == "__main__":
    main()
