# =============================================================================
# test_model.py  Self-tests of the btrx reference model
# =============================================================================

import math
import os

import numpy as np

import btrx_model as model
import gen_cases

OUTPUT_RATE = 1062.5e6 / 32
D4_PS = 4 * model.ADC_PERIOD
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def tone(frequency, amplitude, count, phase=0.0):
    n = np.arange(count)
    return amplitude * np.exp(1j * (2 * np.pi * frequency * n / OUTPUT_RATE + phase))


def stream_of(signal, epoch=None):
    return model.make_stream(np.round(signal.real), np.round(signal.imag), epoch)


def level(samples, frequency, start):
    n = np.arange(start, len(samples))
    return abs(np.mean(samples[start:] * np.exp(-2j * np.pi * frequency * n / OUTPUT_RATE)))


# -----------------------------------------------------------------------------
# CORDIC
# -----------------------------------------------------------------------------

def test_cordic_angle_tables():
    rotation = [round(math.atan(2.0**-i) * 2**20 / (2 * math.pi)) for i in range(14)]
    vectoring = [round(math.atan(2.0**-i) * 2**16 / (2 * math.pi)) for i in range(14)]
    assert model.CORDIC_ANGLES == rotation
    assert model.VECTOR_ANGLES == vectoring


def test_cordic_rotation_accuracy():
    rng = np.random.default_rng(7)
    i = rng.integers(-2048, 2048, 20000)
    q = rng.integers(-2048, 2048, 20000)
    phase = rng.integers(0, 2**32, 20000)
    mi, mq = model.rotate(i, q, phase)

    gain = 4 * math.prod(math.sqrt(1 + 4.0**-k) for k in range(14)) / 8
    ideal = (i + 1j * q) * np.exp(-2j * np.pi * phase / 2**32) * gain
    inside = (np.abs(ideal.real) < 2047) & (np.abs(ideal.imag) < 2047)
    error = np.abs(mi + 1j * mq - ideal)[inside]
    assert abs(gain - 0.823) < 0.001
    assert inside.sum() > 19000
    assert error.max() < 2.0
    assert abs(error.mean()) < 0.7


def test_vectoring_accuracy():
    rng = np.random.default_rng(3)
    for _ in range(2000):
        x, y = (int(v) for v in rng.integers(-2**21, 2**21, 2))
        if abs(x) + abs(y) < 1024:
            continue
        ideal = math.atan2(y, x) * 2**16 / (2 * math.pi)
        error = (model.vector_angle(x, y) - ideal + 2**15) % 2**16 - 2**15
        assert abs(error) <= 4


# -----------------------------------------------------------------------------
# Filters
# -----------------------------------------------------------------------------

def test_stage_dc_gains():
    level_in = np.full(256, 700)
    for stage in (model.hb1, model.hb2, model.hb3, model.dec4, model.dec5):
        y = stage(model.make_stream(level_in, -level_in))
        assert len(y) == len(level_in) // 2
        assert np.all(y.i[16:] == 1400) and np.all(y.q[16:] == -1400)


def test_halfband_shape():
    assert sum(model.HB) == 512 and sum(model.D4) == 32768 and sum(model.D5) == 32768
    assert all(model.HB[k] == 0 for k in range(1, 11, 2) if k != 5)
    assert model.HB[5] == 256

    # 30 dB rejection at three quarters of the input Nyquist band
    n = np.arange(4096)
    x = 1000 * np.exp(1j * np.pi * 0.75 * n)
    y = model.hb1(model.make_stream(np.round(x.real), np.round(x.imag)))
    assert np.abs(y.i[64:] + 1j * y.q[64:]).max() < 2000 / 10**1.5


def test_tag_of_newest_input():
    x = model.make_stream(np.zeros(64), np.zeros(64), (np.arange(64) >= 7).astype(int))
    y = model.hb1(x)
    assert y.tag.tolist() == [0, 0, 0, 1] + [1] * 28


# -----------------------------------------------------------------------------
# Canceller
# -----------------------------------------------------------------------------

def loaded_table():
    return [model.RESET_ENTRY, model.Entry(True, 5, 0, model.NOMINAL_STEP)]


def test_lms_unity_dc_gain():
    rng = np.random.default_rng(11)
    weights = {5: [(int(a), int(b)) for a, b in rng.integers(-30000, 30000, (8, 2))]}
    count = 400
    signal = np.full(count, 123456 - 65432j)
    signal[:40] = tone(2e6, 50000, 40)
    u5 = stream_of(signal, np.ones(count, dtype=int))
    estimate = model.bkest(u5, thresh=0)
    v = model.lms(u5, estimate, loaded_table(), weights)
    assert np.all(v.i[60:] == u5.i[60:]) and np.all(v.q[60:] == u5.q[60:])


def test_lms_transfer_function():
    rng = np.random.default_rng(5)
    taps = [(int(a), int(b)) for a, b in rng.integers(-8000, 8000, (8, 2))]
    frequency = 1.3e6
    u5 = stream_of(tone(frequency, 40000, 600), np.ones(600, dtype=int))
    estimate = model.bkest(u5, thresh=2**32)
    v = model.lms(u5, estimate, loaded_table(), {5: taps})

    w = np.array([a + 1j * b for a, b in taps]) / 2**14
    omega = 2 * np.pi * frequency / OUTPUT_RATE
    response = 1 - np.sum(w * np.exp(-1j * omega * np.arange(1, 9))) * (1 - np.exp(-1j * omega))
    measured = (v.i + 1j * v.q)[20:] / (u5.i + 1j * u5.q)[20:]
    assert np.abs(measured - response).max() < 1e-3


def test_tone_kept_with_blocker():
    count = 4000
    for wanted, blocker in ((0.10e6, 3.0e6), (0.25e6, 3.0e6), (0.30e6, -5.0e6)):
        signal = tone(wanted, 6000, count) + tone(blocker, 20000, count, 0.7)
        u5 = stream_of(signal)
        estimate = model.bkest(u5, thresh=1024, lms_step=gen_cases.STEP)
        v = model.lms(u5, estimate, [model.RESET_ENTRY], {})
        output = v.i + 1j * v.q
        reference = u5.i + 1j * u5.q
        kept = 20 * math.log10(level(output, wanted, 2000) / level(reference, wanted, 2000))
        removed = 20 * math.log10(level(output, blocker, 2000) / level(reference, blocker, 2000))
        assert sum(estimate.gate) > count // 2
        assert abs(kept) < 1.0
        assert removed < -40


def test_weight_swap_skips_unseen_channel():
    table = [model.RESET_ENTRY,
             model.Entry(True, 17, 0, model.NOMINAL_STEP),
             model.Entry(True, 42, 0, model.NOMINAL_STEP),
             model.Entry(True, 17, 0, model.NOMINAL_STEP)]
    count = 600
    epoch = np.where(np.arange(count) < 300, 1, 3)
    u5 = stream_of(tone(0.1e6, 6000, count) + tone(3e6, 20000, count), epoch)
    estimate = model.bkest(u5, thresh=1024)
    marker = [(1, 2)] * 8
    weights = {17: list(model.ZERO_WEIGHTS), 42: list(marker)}
    model.lms(u5, estimate, table, weights)
    assert weights[42] == marker
    assert weights[17] != list(model.ZERO_WEIGHTS)


def test_weight_words():
    taps = [(1, -1), (-32768, 32767), (5, 6), (-7, 8), (0, 0), (100, -100), (2, 3), (-4, -5)]
    words = model.pack_weights(taps)
    assert words[0] == 0x7FFF_8000_FFFF_0001
    assert model.unpack_weights(words) == taps


# -----------------------------------------------------------------------------
# Channel filter
# -----------------------------------------------------------------------------

def test_chf_impulse_at_each_slice_count():
    for cf_macs in (4, 5):
        count = 8 * cf_macs
        rng = np.random.default_rng(cf_macs)
        taps = [int(t) for t in rng.integers(-2**17, 2**17, count)]
        impulse = np.zeros(count + 8, dtype=int)
        impulse[0] = 1 << 16
        v = model.make_stream(impulse, -impulse, np.ones(count + 8, dtype=int))
        table = [model.RESET_ENTRY, model.Entry(True, 5, 3, model.NOMINAL_STEP)]
        w = model.chf(v, table, {3: taps}, cf_macs)
        expected = [model.sat(t, 18) for t in taps] + [0] * 8
        assert w.i.tolist() == expected
        assert w.q.tolist() == [model.sat(-t, 18) for t in taps] + [0] * 8


def test_chf_set_length_checked():
    v = model.make_stream(np.zeros(4), np.zeros(4))
    table = [model.RESET_ENTRY]
    for cf_macs, count in ((4, 40), (5, 32)):
        try:
            model.chf(v, table, {0: [0] * count}, cf_macs)
        except ValueError:
            continue
        raise AssertionError(f"{count} taps taken at {cf_macs} slices")


def test_filter_sets_of_both_products():
    for cf_macs in (4, 5):
        sets = gen_cases.coef_sets(cf_macs)
        for coef_set, taps in sets.items():
            taps = np.asarray(taps)
            assert len(taps) == 8 * cf_macs and taps.sum() == 2 << 16
            k = np.arange(len(taps))
            for frequency, bound in ((0.26e6, -1.0), (2.95e6, -30.0), (3.10e6, -30.0)):
                gain = abs(np.sum(taps * np.exp(-2j * np.pi * frequency / OUTPUT_RATE * k))) / (2 << 16)
                if bound > -10:
                    assert 20 * math.log10(gain) > bound
                else:
                    assert 20 * math.log10(gain) < bound
    assert gen_cases.COEFS == gen_cases.coef_sets(4)


# -----------------------------------------------------------------------------
# Farrow resampler
# -----------------------------------------------------------------------------

def test_farrow_rate():
    count = 4250
    w = model.make_stream(np.zeros(count), np.zeros(count))
    outputs = model.farrow(w, [model.RESET_ENTRY])
    assert model.NOMINAL_STEP == round(33.203125 / 8 * 2**26)
    assert len(outputs) == 1024
    assert 8 * count / len(outputs) == 33.203125


def test_farrow_restarts_at_tag():
    count = 40
    values = np.arange(count) * 1000
    w = model.make_stream(values, -values, (np.arange(count) >= 21).astype(int))
    table = [model.RESET_ENTRY, model.Entry(True, 17, 0, model.NOMINAL_STEP)]
    outputs = model.farrow(w, table)
    first = [output for output in outputs if output.epoch == 1][0]
    assert first.index == 21
    assert first.i == model.rnd(2 * values[19], 3) and first.q == -first.i


# -----------------------------------------------------------------------------
# Retune timing
# -----------------------------------------------------------------------------

def test_landing_stamp_rule():
    for edge in range(100, 700):
        hop = model.retune_timing([(edge, 3)])[0]
        assert hop.stamp % 4 == 1
        landing = model.adc_time(model.SAMPLE0_EDGE + hop.stamp)
        assert 0 < landing - model.bt_time(edge) <= 4.25 * D4_PS
        d1 = model.d4_edge(model.first_d4_after(model.bt_time(edge)))
        assert hop.stamp == d1 + 13 - model.SAMPLE0_EDGE


def test_queued_and_dropped_strobes():
    for edge in range(100, 140):
        first, second, third = model.retune_timing([(edge, 1), (edge + 1, 2), (edge + 2, 3)])
        assert first.taken and second.taken and not third.taken
        assert second.stamp % 4 == 1 and second.stamp > first.stamp
        landing = model.adc_time(model.SAMPLE0_EDGE + second.stamp)
        assert landing - model.bt_time(edge + 1) <= 5.25 * D4_PS


def test_channel_limit():
    for channel, taken in ((78, True), (79, False), (127, False)):
        hop = model.retune_timing([(200, channel)])[0]
        assert hop.taken == taken and hop.refused != taken
        status = model.hop_status([hop])
        if taken:
            assert hop.stamp == model.landing_stamp(200)
            assert status == (1 << 24) | (1 << 8) | (1 << 7) | 78
        else:
            assert hop.slot is None and hop.issue is None and hop.stamp is None
            assert status == 1 << 16


def test_refused_strobe_beside_accepted():
    for edge in range(100, 140):
        plain = model.retune_timing([(edge, 17), (edge + 2, 42)])
        mixed = model.retune_timing([(edge, 17), (edge + 1, 100), (edge + 2, 42)])
        assert mixed[1].refused and not mixed[1].taken
        kept = [(hop.taken, hop.slot, hop.issue, hop.stamp, hop.epoch) for hop in (mixed[0], mixed[2])]
        assert kept == [(hop.taken, hop.slot, hop.issue, hop.stamp, hop.epoch) for hop in plain]
        assert model.hop_status(mixed) == model.hop_status(plain) + (1 << 16)


def test_refused_strobe_with_both_slots_pending():
    for edge in range(100, 140):
        first, second, third = model.retune_timing([(edge, 1), (edge + 1, 2), (edge + 2, 127)])
        assert first.taken and second.taken
        assert third.refused and not third.taken
        assert (model.hop_status([first, second, third]) >> 16) & 0xFF == 1


def test_hop_status_of_hops_case():
    _, _, timing = gen_cases.build("hops")
    assert not any(hop.refused for hop in timing)
    assert model.hop_status(timing) == (2 << 24) | (1 << 16) | (6 << 8) | (1 << 7) | gen_cases.CHANNEL_B


def test_fourth_tag_waits_for_farrow():
    hops = model.retune_timing([(300 + 3 * k, k) for k in range(4)], farrow_delay=161)
    assert [hop.epoch for hop in hops] == [1, 2, 3, 4]
    newest = (model.d4_edge(hops[3].issue) - model.SAMPLE0_EDGE - 31 - 161) // 32
    assert 32 * newest + 31 >= hops[0].stamp
    assert 32 * (newest - 1) + 31 < hops[0].stamp


# -----------------------------------------------------------------------------
# Generated cases
# -----------------------------------------------------------------------------

def test_cases_reproducible(tmp_path):
    for product, (cf_macs, folder) in gen_cases.PRODUCTS.items():
        rows = []
        for name in gen_cases.CASES:
            files, _, timing = gen_cases.build(name, cf_macs)
            again, _, _ = gen_cases.build(name, cf_macs)
            assert files == again
            rows.append(gen_cases.case_row(name, files, timing))
            gen_cases.write_case(tmp_path / folder / name, files)
            for file in files:
                with open(tmp_path / folder / name / file) as fresh, \
                        open(os.path.join(CASES, folder, name, file)) as kept:
                    assert fresh.read() == kept.read(), f"{product} {name}/{file} differs from the generator"
        if folder:
            gen_cases.write_case(tmp_path / folder, {"README.rst": gen_cases.derivative_readme(rows)})
            with open(tmp_path / folder / "README.rst") as fresh, \
                    open(os.path.join(CASES, folder, "README.rst")) as kept:
                assert fresh.read() == kept.read(), f"{product} README.rst differs from the generator"


def test_workload_figures():
    files, _, timing = gen_cases.build("workload")
    meta = [int(line, 16) for line in files["meta.hex"]]
    assert 300 <= meta[5] <= 330
    assert meta[5] == len(files["expect.hex"])
    assert files["expect.hex"][-1] != "00000000"
    assert all(hop.stamp % 4 == 1 for hop in timing)
    assert meta[7] < meta[2] < meta[8] < meta[2] + meta[3]


def coefficient_writes(files):
    """(select, index) -> data of every table write in cfg.hex"""
    written = {}
    select = index = data = 0
    for line in files["cfg.hex"]:
        address, value = int(line[:3], 16), int(line[3:], 16)
        if address == gen_cases.TBL_SEL:
            select = value
        elif address == gen_cases.TBL_INDEX:
            index = value
        elif address == gen_cases.TBL_DATA0:
            data = value
        elif address == gen_cases.TBL_CMD and value == gen_cases.WRITE_WORD:
            written[(select, index)] = data
    return written


def test_derivative_cases():
    for name in gen_cases.CASES:
        block, _, _ = gen_cases.build(name, 4)
        derivative, _, timing = gen_cases.build(name, 5)
        meta = [int(line, 16) for line in derivative["meta.hex"]]
        written = coefficient_writes(derivative)
        used = {index // 8 for select, index in written if select >= 5}

        # one more select and three writes a tap of each set in use
        assert meta[0] == len(derivative["cfg.hex"]) == len(block["cfg.hex"]) + 1 + 3 * 8 * len(used)
        assert derivative["adc.hex"] == block["adc.hex"]
        assert [line[-2:] for line in derivative["hops.hex"]] == [line[-2:] for line in block["hops.hex"]]
        assert derivative["expect.hex"] != block["expect.hex"]
        assert derivative["expect.hex"][0] != "00000000" and derivative["expect.hex"][-1] != "00000000"

        # tap 8s + t of set S in slice s at address 8S + t
        sets = gen_cases.coef_sets(5)
        for coef_set in used:
            for tap in range(40):
                key = (5 + tap // 8, 8 * coef_set + tap % 8)
                assert written[key] == sets[coef_set][tap] & 0x3FFFF
        assert max(select for select, _ in written) == 9

        hop_count = len(timing)
        assert meta[4] == hop_count and len(meta) == 7 + hop_count
        if name == "workload":
            assert 300 <= meta[5] <= 330
            assert meta[7] < meta[2] < meta[8] < meta[2] + meta[3]


def test_tag_2_at_both_parities():
    for cf_macs in (4, 5):
        _, _, workload = gen_cases.build("workload", cf_macs)
        _, _, hops = gen_cases.build("hops", cf_macs)
        assert workload[1].epoch & 3 == 2 and hops[-1].epoch & 3 == 2
        assert (workload[1].stamp // 4 - hops[-1].stamp // 4) % 2 == 1
