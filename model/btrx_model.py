# =============================================================================
# btrx_model.py  Bit-accurate sample-level model of the btrx datapath
# =============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

MASK32 = (1 << 32) - 1
ONE_26 = 1 << 26
NOMINAL_STEP = 278_528_000

CORDIC_ANGLES = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20]
VECTOR_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

HB = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3]
D4 = [-169, -750, 3170, 14133, 14133, 3170, -750, -169]
D5 = [-79, -136, 312, 654, -1244, -2280, 4501, 14656,
      14656, 4501, -2280, -1244, 654, 312, -136, -79]


# -----------------------------------------------------------------------------
# Number formats
# -----------------------------------------------------------------------------

def rnd(a, s):
    return (a + (1 << (s - 1))) >> s


def sat(a, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if isinstance(a, np.ndarray):
        return np.clip(a, low, high)
    return min(max(a, low), high)


def wrap(a, width):
    half = 1 << (width - 1)
    if isinstance(a, np.ndarray):
        return ((a + half) & ((1 << width) - 1)) - half
    return ((a + half) & ((1 << width) - 1)) - half


# -----------------------------------------------------------------------------
# Sample streams and epoch table
# -----------------------------------------------------------------------------

@dataclass
class Stream:
    """Complex samples with the epoch (landing count) of each; tag = epoch & 3."""
    i: np.ndarray
    q: np.ndarray
    epoch: np.ndarray
    index: np.ndarray = None

    def __len__(self):
        return len(self.i)

    @property
    def tag(self):
        return self.epoch & 3

    def rows(self):
        return list(zip(self.i.tolist(), self.q.tolist(), self.tag.tolist()))


def make_stream(i, q, epoch=None):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    if epoch is None:
        epoch = np.zeros(len(i), dtype=np.int64)
    return Stream(i, q, np.asarray(epoch, dtype=np.int64))


@dataclass
class Entry:
    loaded: bool
    channel: int
    coef_set: int
    step: int


RESET_ENTRY = Entry(False, 0, 0, NOMINAL_STEP)


def epoch_table(channels, tuning):
    """Entry e belongs to landing e (entry 0 is the reset state).

    channels lists the channel of each landing in order, tuning maps a channel
    to (increment, coefficient set, step).  Indexing by the full landing count
    is exact because retune never lets four tags be in flight.
    """
    table = [RESET_ENTRY]
    for channel in channels:
        _, coef_set, step = tuning[channel]
        table.append(Entry(True, channel, coef_set, step))
    return table


# -----------------------------------------------------------------------------
# Converter interface and mixer
# -----------------------------------------------------------------------------

def adc_if(valid, i, q):
    valid = np.asarray(valid, dtype=bool)
    i = np.where(valid, np.asarray(i, dtype=np.int64), 0)
    q = np.where(valid, np.asarray(q, dtype=np.int64), 0)
    return i, q


def phases(count, landings):
    """Phase and epoch of samples 0..count-1; landings is [(L, increment)]."""
    index = np.arange(count, dtype=np.int64)
    phase = np.zeros(count, dtype=np.int64)
    epoch = np.zeros(count, dtype=np.int64)
    for number, (stamp, increment) in enumerate(sorted(landings), start=1):
        after = index >= stamp
        phase[after] = ((index[after] - stamp) * increment) & MASK32
        epoch[after] = number
    return phase, epoch


def rotate(i, q, phase):
    """CORDIC rotation of s12 samples by -phase (2^32 a full turn)."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    angle = (-np.asarray(phase, dtype=np.int64)) & MASK32

    # quadrant
    quadrant = angle >> 30
    x0 = 4 * i
    y0 = 4 * q
    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x0, -y0, -x0], y0)
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y0, x0, -y0], -x0)
    z = (angle >> 12) & 0x3FFFF

    # rotation stages
    for stage, step in enumerate(CORDIC_ANGLES):
        d = np.where(z >= 0, 1, -1)
        x, y = wrap(x - d * (y >> stage), 16), wrap(y + d * (x >> stage), 16)
        z = wrap(z - d * step, 20)

    return sat(rnd(x, 3), 12), sat(rnd(y, 3), 12)


def mixer(i, q, landings, valid=None):
    """Samples from sample 0 on, landings [(L, increment)] -> Stream m."""
    if valid is not None:
        i, q = adc_if(valid, i, q)
    phase, epoch = phases(len(i), landings)
    mi, mq = rotate(i, q, phase)
    return Stream(mi, mq, epoch)


# -----------------------------------------------------------------------------
# Half-band filters and decimators
# -----------------------------------------------------------------------------

def decimate(x, taps, shift, width):
    """Output j = sat(rnd(sum h[k] x[2j+1-k], shift)), tag of x[2j+1]."""
    count = len(x) // 2
    h = np.asarray(taps, dtype=np.int64)

    def branch(values):
        full = np.convolve(np.asarray(values[:2 * count], dtype=np.int64), h)
        return sat(rnd(full[1:2 * count:2], shift), width)

    return Stream(branch(x.i), branch(x.q), x.epoch[1:2 * count:2].copy())


def hb1(m):
    return decimate(m, HB, 8, 14)


def hb2(u1):
    return decimate(u1, HB, 8, 16)


def hb3(u2):
    return decimate(u2, HB, 8, 18)


def dec4(u3):
    return decimate(u3, D4, 14, 20)


def dec5(u4):
    return decimate(u4, D5, 14, 22)


def front_end(i, q, landings, valid=None):
    """Converter samples -> u5 at 33.2 MS/s (mixer, hb1, hb2, hb3, dec4, dec5)."""
    m = mixer(i, q, landings, valid)
    return dec5(dec4(hb3(hb2(hb1(m)))))


# -----------------------------------------------------------------------------
# Blocker estimator
# -----------------------------------------------------------------------------

def vector_angle(x, y):
    """Vectoring CORDIC, s24 inputs -> s16 angle (2^16 a full turn)."""
    if x < 0:
        x, y = -x, -y
        angle = -32768
    else:
        angle = 0
    for stage, step in enumerate(VECTOR_ANGLES):
        d = 1 if y < 0 else -1
        x, y = x - d * (y >> stage), y + d * (x >> stage)
        angle -= d * step
    return wrap(angle, 16)


@dataclass
class Estimate:
    d_i: list
    d_q: list
    power: list
    offset: list
    gate: list
    shift: list
    offset_new: dict = field(default_factory=dict)


def bkest(u5, thresh=0x1000, window=0x8000, lms_step=6):
    d_i, d_q, power, offset, gate, shift = [], [], [], [], [], []
    offset_new = {}
    previous_i = previous_q = 0
    last_dq_i = last_dq_q = 0
    p = 0
    r_i = r_q = 0
    off = 0
    pending = {}

    for n, (ui, uq) in enumerate(zip(u5.i.tolist(), u5.q.tolist())):
        if n in pending:
            off = pending.pop(n)

        # reference
        di = ui - previous_i
        dq = uq - previous_q
        previous_i, previous_q = ui, uq

        # power
        dq_i = di >> 8
        dq_q = dq >> 8
        e = min(dq_i * dq_i + dq_q * dq_q, MASK32)
        p = p + ((e - p) >> 6)

        # correlation
        ri = dq_i * last_dq_i + dq_q * last_dq_q
        rq = dq_q * last_dq_i - dq_i * last_dq_q
        last_dq_i, last_dq_q = dq_i, dq_q
        r_i = r_i + ((ri - r_i) >> 6)
        r_q = r_q + ((rq - r_q) >> 6)

        # offset, in force four samples later
        if n % 4 == 3:
            value = vector_angle(r_i >> 8, r_q >> 8)
            offset_new[n] = value
            pending[n + 4] = value

        level = p.bit_length() - 1 if p > 0 else 0
        d_i.append(di)
        d_q.append(dq)
        power.append(p)
        offset.append(off)
        gate.append(p >= thresh and abs(off) <= window)
        shift.append(min(level + 2 + lms_step, 63))

    return Estimate(d_i, d_q, power, offset, gate, shift, offset_new)


# -----------------------------------------------------------------------------
# Canceller
# -----------------------------------------------------------------------------

TAPS = 8
ZERO_WEIGHTS = [(0, 0)] * TAPS


def pack_weights(weights):
    """Eight complex taps -> four 64-bit macro words (macro j holds 2j+1, 2j+2)."""
    words = []
    for j in range(4):
        word = 0
        for half, (wi, wq) in enumerate(weights[2 * j:2 * j + 2]):
            word |= ((wi & 0xFFFF) | ((wq & 0xFFFF) << 16)) << (32 * half)
        words.append(word)
    return words


def unpack_weights(words):
    weights = []
    for word in words:
        for half in range(2):
            part = word >> (32 * half)
            weights.append((wrap(part & 0xFFFF, 16), wrap((part >> 16) & 0xFFFF, 16)))
    return weights


def lms(u5, estimate, table, weights, run=True):
    """Delayed LMS canceller, u5 and the bkest Estimate -> Stream v.

    weights maps a channel to its eight (I, Q) taps and takes the saves at tag
    changes.  run is one flag or a flag per u5 sample; v holds only the samples
    taken while run is set, with their u5 index in v.index.
    """
    count = len(u5)
    runs = [run] * count if isinstance(run, bool) else [bool(r) for r in run]
    out_i, out_q, out_epoch, out_index = [], [], [], []

    running = 0
    w = list(ZERO_WEIGHTS)
    older = None
    newer = None
    history = [(0, 0)] * TAPS

    def advanced():
        if older is not None and older[0] == newer[0]:
            return [(sat(wi + ui, 16), sat(wq + uq, 16))
                    for (wi, wq), (ui, uq) in zip(w, older[1])]
        return list(w)

    for n in range(count):
        epoch = int(u5.epoch[n])

        # weight swap
        if epoch != running:
            if table[running].loaded:
                weights[table[running].channel] = advanced()
            entry = table[epoch]
            w = list(weights.get(entry.channel, ZERO_WEIGHTS)) if entry.loaded else list(ZERO_WEIGHTS)
            older = newer = None
            running = epoch

        if not runs[n]:
            continue
        w = advanced()

        # prediction
        acc_i = acc_q = 0
        for (wi, wq), (hi, hq) in zip(w, history):
            acc_i += wi * hi - wq * hq
            acc_q += wi * hq + wq * hi
        vi = sat(int(u5.i[n]) - rnd(acc_i, 14), 23)
        vq = sat(int(u5.q[n]) - rnd(acc_q, 14), 23)
        out_i.append(vi)
        out_q.append(vq)
        out_epoch.append(epoch)
        out_index.append(n)

        # update, applied to the sample after next
        if estimate.gate[n]:
            s = estimate.shift[n]
            update = [((vi * hi + vq * hq) >> s, (vq * hi - vi * hq) >> s)
                      for hi, hq in history]
        else:
            update = list(ZERO_WEIGHTS)
        older, newer = newer, (epoch, update)

        history = [(estimate.d_i[n], estimate.d_q[n])] + history[:-1]

    v = make_stream(out_i, out_q, out_epoch)
    v.index = np.asarray(out_index, dtype=np.int64)
    v.running_weights = advanced()
    return v


# -----------------------------------------------------------------------------
# Channel filter
# -----------------------------------------------------------------------------

# The block has four slices and the derivative btrx40 five.
CF_MACS = 4
CHF_TAPS = 8 * CF_MACS


def chf(v, table, coefs, cf_macs=CF_MACS):
    """coefs maps a coefficient set to its 8 * cf_macs s18 taps."""
    taps = 8 * cf_macs
    for coef_set, c in coefs.items():
        if len(c) != taps:
            raise ValueError(f"set {coef_set} has {len(c)} taps, the filter {taps}")
    hist_i = [0] * taps
    hist_q = [0] * taps
    out_i, out_q = [], []
    for vi, vq, epoch in zip(v.i.tolist(), v.q.tolist(), v.epoch.tolist()):
        hist_i = [vi] + hist_i[:-1]
        hist_q = [vq] + hist_q[:-1]
        c = coefs[table[epoch].coef_set]
        out_i.append(sat(rnd(sum(ck * x for ck, x in zip(c, hist_i)), 16), 18))
        out_q.append(sat(rnd(sum(ck * x for ck, x in zip(c, hist_q)), 16), 18))
    w = make_stream(out_i, out_q, v.epoch.copy())
    w.index = v.index
    return w


# -----------------------------------------------------------------------------
# Farrow resampler
# -----------------------------------------------------------------------------

def cubic(a, b, c, e, mu):
    t3 = -a + 3 * b - 3 * c + e
    t2 = 2 * a - 5 * b + 4 * c - e + ((t3 * mu) >> 12)
    t1 = c - a + ((t2 * mu) >> 12)
    y2 = 2 * b + ((t1 * mu) >> 12)
    return sat(rnd(y2, 3), 16)


@dataclass
class Output:
    i: int
    q: int
    index: int
    epoch: int

    @property
    def word(self):
        return ((self.i & 0xFFFF) << 16) | (self.q & 0xFFFF)


def farrow(w, table):
    """Stream w -> list of Output, each with the u5 index of its newest input."""
    index = range(len(w)) if w.index is None else w.index.tolist()
    outputs = []
    window_i = [0, 0, 0, 0]
    window_q = [0, 0, 0, 0]
    running = 0
    step = table[0].step
    position = 0
    for wi, wq, epoch, n in zip(w.i.tolist(), w.q.tolist(), w.epoch.tolist(), index):
        if epoch != running:
            step = table[epoch].step
            position = 0
            running = epoch
        window_i = window_i[1:] + [wi]
        window_q = window_q[1:] + [wq]
        if position < ONE_26:
            mu = (position >> 14) & 0xFFF
            outputs.append(Output(cubic(*window_i, mu), cubic(*window_q, mu), n, epoch))
            position = position + step - ONE_26
        else:
            position -= ONE_26
    return outputs


# -----------------------------------------------------------------------------
# Whole datapath
# -----------------------------------------------------------------------------

@dataclass
class Config:
    tuning: dict
    coefs: dict
    weights: dict = field(default_factory=dict)
    bk_thresh: int = 0x1000
    bk_window: int = 0x8000
    lms_step: int = 6
    cf_macs: int = CF_MACS


@dataclass
class Result:
    m: Stream
    u1: Stream
    u2: Stream
    u3: Stream
    u4: Stream
    u5: Stream
    estimate: Estimate
    v: Stream
    w: Stream
    y: list
    table: list
    weights: dict


def simulate(valid, i, q, landings, config, run=True):
    """Converter samples from sample 0 and landings [(L, channel)] -> Result."""
    landings = sorted(landings)
    table = epoch_table([channel for _, channel in landings], config.tuning)
    m = mixer(i, q, [(stamp, config.tuning[channel][0]) for stamp, channel in landings], valid)
    u1 = hb1(m)
    u2 = hb2(u1)
    u3 = hb3(u2)
    u4 = dec4(u3)
    u5 = dec5(u4)
    estimate = bkest(u5, config.bk_thresh, config.bk_window, config.lms_step)
    weights = {channel: list(taps) for channel, taps in config.weights.items()}
    v = lms(u5, estimate, table, weights, run)
    w = chf(v, table, config.coefs, config.cf_macs)
    y = farrow(w, table)
    return Result(m, u1, u2, u3, u4, u5, estimate, v, w, y, table, weights)


# -----------------------------------------------------------------------------
# Bench clock plan and retune timing
# -----------------------------------------------------------------------------

ADC_FIRST = 470
ADC_PERIOD = 941
BT_FIRST = 2000
BT_PERIOD = 7812
SAMPLE0_EDGE = 167
D4_FIRST_EDGE = 107
D4_LIVE_EDGE = 175

# clk_adc cycles from the edge that takes converter sample 32j + 31 to the
# clk_d4 edge at which farrow takes u5 sample j.  Only the tag wait of a fourth
# hop in flight depends on it, so it must be set from the RTL before such a
# case is generated.
FARROW_DELAY = 173


def adc_time(edge):
    return ADC_FIRST + ADC_PERIOD * edge


def bt_time(edge):
    return BT_FIRST + BT_PERIOD * edge


def d4_edge(cycle):
    """clk_adc edge index of clk_d4 edge number cycle."""
    return D4_FIRST_EDGE + 4 * cycle


def first_d4_after(time):
    cycle = max(0, (time - adc_time(D4_FIRST_EDGE)) // (4 * ADC_PERIOD))
    while adc_time(d4_edge(cycle)) <= time:
        cycle += 1
    return cycle


def first_bt_after(time):
    edge = max(0, (time - BT_FIRST) // BT_PERIOD)
    while bt_time(edge) <= time:
        edge += 1
    return edge


LAST_CHANNEL = 78


@dataclass
class Hop:
    edge: int
    channel: int
    taken: bool = False
    refused: bool = False
    slot: int = None
    issue: int = None
    stamp: int = None
    epoch: int = None


def retune_timing(hops, farrow_delay=FARROW_DELAY):
    """Hops [(clk_bt edge, channel)] under the bench clock plan -> list of Hop.

    A taken hop gets the clk_d4 cycle of its tuning read, its landing stamp L
    and its epoch.  A hop that finds its slot pending keeps taken = False, and
    one whose channel is above LAST_CHANNEL also gets refused = True.
    """
    result = []
    free_from = [0, 0]
    next_slot = 0
    last_issue = None
    stamps = []

    def farrow_epoch(cycle):
        newest = (d4_edge(cycle) - SAMPLE0_EDGE - 31 - farrow_delay) // 32
        if newest < 0:
            return 0
        return sum(1 for stamp in stamps if stamp <= 32 * newest + 31)

    for edge, channel in sorted(hops):
        hop = Hop(edge, channel)
        result.append(hop)
        if adc_time(d4_edge(first_d4_after(bt_time(edge)))) <= adc_time(D4_LIVE_EDGE):
            raise ValueError(f"hop at clk_bt edge {edge} comes before the standard start ends")

        # hop capture
        if channel > LAST_CHANNEL:
            hop.refused = True
            continue
        slot = next_slot
        if edge < free_from[slot]:
            continue
        hop.taken = True
        hop.slot = slot
        next_slot ^= 1

        # tuning read, in order, one per cycle, behind the tag wait
        cycle = first_d4_after(bt_time(edge)) + 1
        if last_issue is not None:
            cycle = max(cycle, last_issue + 1)
        epoch = len(stamps) + 1
        while farrow_epoch(cycle) <= epoch - 4:
            cycle += 1
        last_issue = cycle

        # landing one clk_adc cycle after the holding register
        hop.issue = cycle
        hop.stamp = d4_edge(cycle + 2) + 1 - SAMPLE0_EDGE
        hop.epoch = epoch
        stamps.append(hop.stamp)

        # slot free once the acknowledge has passed two clk_bt stages
        acknowledge = adc_time(d4_edge(cycle + 1))
        free_from[slot] = first_bt_after(acknowledge) + 2
    return result


def hop_status(timing):
    """HOP_STATUS once every hop from retune_timing has landed or been counted."""
    landed = [hop for hop in timing if hop.taken]
    counted = len(timing) - len(landed)
    status = ((counted & 0xFF) << 16) | ((len(landed) & 0xFF) << 8)
    if landed:
        last = landed[-1]
        status |= ((last.epoch & 3) << 24) | (1 << 7) | last.channel
    return status


def landing_stamp(edge):
    """Landing stamp L of a lone hop taken at clk_bt edge index edge."""
    return retune_timing([(edge, 0)])[0].stamp
