import argparse
import sys
from dataclasses import dataclass, field, replace

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# CONSTANTS
LEVEL_D = 64
LAG_P = 10
CURSOR_C = 10
NB = 3780
FB_TAPS = 240
SYNC_MIN = 2048
ACQ_MIN = 3072
FB_DEPTH = 5120
EST_TAPS = 512
SLOTS = 4          # strongest taps kept per estimate set
DEPTH_MAX = 3
FRAMES_MAX = 15   # averaged frames counted per estimate set
FFF_TAPS = 32
REPLICA_TAIL = 512
HEAD_LEN = LAG_P + CURSOR_C
MAX_LEVEL = (1, 3, 5, 7)
CONSTELLATION_NAMES = ("4QAM", "16QAM", "32QAM", "64QAM")


# FIXED-POINT HELPERS
def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def even(position):
    return position & ~1


# CONFIGURATION WORD
CONFIG_FIELDS = (("header_mode", 0, 2), ("constellation", 2, 2), ("avg_shift", 4, 3),
                 ("mu_ff", 7, 4), ("mu_fb", 11, 4), ("max_miss", 15, 3),
                 ("est_threshold", 18, 12), ("reserved", 30, 2))
DEFAULT_WORD = 0x0301CF2E


@dataclass(frozen=True)
class Config:
    header_mode: int = 2
    constellation: int = 3
    avg_shift: int = 2
    mu_ff: int = 14
    mu_fb: int = 9
    max_miss: int = 3
    est_threshold: int = 192
    reserved: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1) for name, low, width in CONFIG_FIELDS})

    def word(self):
        value = 0
        for name, low, width in CONFIG_FIELDS:
            field_value = getattr(self, name)
            if not 0 <= field_value < (1 << width):
                raise ValueError(f"{name}={field_value} does not fit in {width} bits")
            value |= field_value << low
        return value

    def changed(self, **changes):
        return replace(self, **changes)


# HEADER MODES
@dataclass(frozen=True)
class HeaderMode:
    code: int
    name: str
    polynomial: tuple    # exponents t >= 1 of the recurrence
    first_bits: tuple    # a[0] to a[N-1]
    header_len: int
    corr_len: int
    offset: int
    window: int
    amplitudes: tuple    # A by constellation
    gains: tuple         # G by constellation

    @property
    def degree(self):
        return max(self.polynomial)

    @property
    def period(self):
        return (1 << self.degree) - 1

    @property
    def frame_len(self):
        return self.header_len + NB


HEADER_MODES = (
    HeaderMode(0, "PN420", (1, 5, 6, 8), (1, 0, 1, 1, 0, 0, 0, 0), 420, 255, 82, 255,
               (91, 202, 286, 415), (5784, 2606, 1840, 1268)),
    # A PN595 window holds half a period, so no lag is free of the floor.
    HeaderMode(1, "PN595", (3, 10), (0, 0, 0, 0, 0, 0, 0, 0, 0, 1), 595, 511, 0, 512,
               (64, 143, 202, 293), (4104, 1837, 1300, 896)),
    HeaderMode(2, "PN945", (2, 7, 8, 9), (1, 1, 1, 1, 1, 0, 1, 1, 1), 945, 511, 217, 511,
               (91, 202, 286, 415), (2886, 1300, 918, 633)),
)


def header_mode(code):
    return HEADER_MODES[2 if code == 3 else code]


# PN GENERATORS
def header_bits(mode, count):
    bits = list(mode.first_bits)
    while len(bits) < count:
        n = len(bits)
        bit = 0
        for t in mode.polynomial:
            bit ^= bits[n - t]
        bits.append(bit)
    return bits[:count]


def generator_step(state, mode):
    # state[j] holds a[index + j], as in the RTL generator
    bit = 0
    for t in mode.polynomial:
        bit ^= state[mode.degree - t]
    return state[1:] + [bit]


def measured_period(mode):
    start = list(mode.first_bits)
    state = generator_step(start, mode)
    for steps in range(1, (1 << mode.degree) + 1):
        if state == start:
            return steps
        state = generator_step(state, mode)
    return None


def chip(bit):
    return 1 - 2 * bit


_chip_cache = {}


def header_chips(mode):
    key = ("header", mode.code)
    if key not in _chip_cache:
        _chip_cache[key] = np.array([chip(bit) for bit in header_bits(mode, mode.header_len)], dtype=np.int64)
    return _chip_cache[key]


def corr_sequence(mode):
    key = ("corr", mode.code)
    if key not in _chip_cache:
        bits = header_bits(mode, mode.offset + mode.corr_len)
        _chip_cache[key] = np.array([chip(bit) for bit in bits[mode.offset:]], dtype=np.int64)
    return _chip_cache[key]


def estimate_depth(averaged, avg_shift):
    """The floor of the body data falls with the weight of the first frame, (1 - 2^-avg_shift)
    per frame, so a longer average takes more frames for each step of the threshold."""
    if avg_shift == 0:
        return 0
    return min(averaged >> max(avg_shift - 2, 0), DEPTH_MAX)


def partial_table(mode):
    """P(m) at index m + 511: the header's correlation with the reference at a path offset m,
    over the part of the window that the header fills, and 0 at m = 0."""
    key = ("partial", mode.code)
    if key not in _chip_cache:
        reference = corr_sequence(mode)
        header = header_chips(mode)
        table = np.zeros(2 * EST_TAPS - 1, dtype=np.int64)
        for m in range(-(EST_TAPS - 1), EST_TAPS):
            if m == 0:
                continue
            first = max(0, -(mode.offset + m))
            last = min(mode.corr_len, mode.header_len - mode.offset - m)
            if last > first:
                start = mode.offset + m
                table[m + EST_TAPS - 1] = int(reference[first:last] @ header[start + first:start + last])
        _chip_cache[key] = table
    return _chip_cache[key]


# FLOOR BOUND
# Away from the paths, a tap holds what the header and the body data leave in its window. Through a path at lag
# k_s, the window of lag k reads nb(k - k_s) body symbols. Their sum has a spread per component of
# |t| * sqrt(nb) * floor_sigma(mode) (t the path's estimate), which averaging lowers by FLOOR_DECAY[depth]. At
# depth 0 the header term t * P(m) / L is still in the estimate as well, whose L1 norm is |P(m)| / L times the
# path's. Each slot's bound is read from two tables by its bucket of nb: the header weight times the slot's L1
# norm (depth 0 only) and the body weight, FLOOR_Z spreads, times its modulus.
FLOOR_Z = 6.0
FLOOR_DECAY = (1.0, 0.791, 0.644, 0.587)   # largest spread left by the averaging, over avg_shift, per depth
FLOOR_SAFETY = 1.03                        # the modulus estimate reads up to 2.8 % low
FLOOR_FINE = 16                            # body counts below this have a bucket each, the others 8 to one


def body_count(mode, m):
    """Body symbols in the window of lag k read through a path at lag k - m."""
    high = mode.header_len - mode.offset - mode.corr_len
    return np.clip(-m - mode.offset, 0, mode.corr_len) + np.clip(m - high, 0, mode.corr_len)


def floor_bucket(count):
    return np.where(count < FLOOR_FINE, count, (count >> 3) + FLOOR_FINE - 2)


def bucket_top(mode, bucket):
    """the largest body count of a bucket"""
    if bucket < FLOOR_FINE:
        return bucket
    return min(((bucket - FLOOR_FINE + 2) << 3) + 7, mode.corr_len)


def floor_sigma(mode):
    """Spread per component of the body term for one body symbol and a path of modulus 1, largest over the
    constellations: the body's power over the header's 2A^2, and 1 / L of the correlation, over sqrt(2)."""
    ratios = [body_power(c) / (2 * mode.amplitudes[c] ** 2) for c in range(len(CONSTELLATION_NAMES))]
    return np.sqrt(max(ratios)) / (np.sqrt(2) * mode.corr_len)


def floor_weights(mode):
    """(header weights by bucket, body weights by depth and bucket), in 1/256 of the slot's L1 norm and modulus"""
    key = ("weights", mode.code)
    if key not in _chip_cache:
        table = partial_table(mode)
        reach = np.arange(-(mode.window - 1), mode.window)
        buckets = floor_bucket(body_count(mode, reach))
        count = int(floor_bucket(np.array(mode.corr_len))) + 1
        header = np.zeros(count)
        for bucket in range(count):
            chosen = (buckets == bucket) & (reach != 0)
            if chosen.any():
                header[bucket] = np.abs(table[reach[chosen] + EST_TAPS - 1]).max()
        top = np.array([bucket_top(mode, bucket) for bucket in range(count)])
        header_weights = tuple(int(np.ceil(256 * value / mode.corr_len)) for value in header)
        body_weights = tuple(
            tuple(int(np.ceil(256 * FLOOR_SAFETY * FLOOR_Z * FLOOR_DECAY[depth] * floor_sigma(mode) * np.sqrt(n)))
                  for n in top)
            for depth in range(DEPTH_MAX + 1))
        _chip_cache[key] = (header_weights, body_weights)
    return _chip_cache[key]


def modulus(value_i, value_q):
    """max + 3/8 min of the magnitudes"""
    a, b = abs(value_i), abs(value_q)
    big, small = max(a, b), min(a, b)
    return big + (small >> 2) + (small >> 3)


def round_up(value):
    """six significant bits, rounded up"""
    shift = max(int(value).bit_length() - 6, 0)
    return ((value + (1 << shift) - 1) >> shift) << shift


def strongest_slot(slots):
    """the slot with the largest L1 norm, the lowest on a tie"""
    norms = [abs(value_i) + abs(value_q) for _, value_i, value_q in slots]
    return max(range(len(slots)), key=lambda n: (norms[n], -n))


def floor_bound(slots, mode, depth, header=False):
    """The floor bound of every lag. At depth 0 the header terms are added: the strongest slot's from P itself,
    (L1 * |P(m)|) >> S, and each other slot's from the header weight of its bucket. When the set still holds the
    header term (header), the read takes the strongest slot's term out of each tap, so its bound is left out.
    The body bounds of the slots are combined as a root of a sum of squares, the largest plus 3/8 of the others.
    A slot's own lag takes nothing from it. Norms and moduli are rounded up to six significant bits."""
    header_weights, body_weights = floor_weights(mode)
    header_weights = np.array(header_weights, dtype=np.int64)
    body_weights = np.array(body_weights[depth], dtype=np.int64)
    table = partial_table(mode)
    shift = 8 if mode.corr_len == 255 else 9
    norms = [abs(value_i) + abs(value_q) for _, value_i, value_q in slots]
    strongest = strongest_slot(slots)
    lags = np.arange(EST_TAPS)
    terms = np.zeros(EST_TAPS, dtype=np.int64)
    parts = []
    for n, (lag, value_i, value_q) in enumerate(slots):
        m = lags - lag
        bucket = floor_bucket(body_count(mode, m))
        own = m == 0
        norm = round_up(norms[n])
        if depth == 0:
            if n == strongest:
                if not header:
                    inside = np.abs(m) < mode.window
                    partial = np.where(inside, np.abs(table[np.where(inside, m, 0) + EST_TAPS - 1]), 0)
                    terms += (norm * partial) >> shift
            else:
                terms += np.where(own, 0, (norm * header_weights[bucket]) >> 8)
        parts.append(np.where(own, 0, (round_up(modulus(value_i, value_q)) * body_weights[bucket]) >> 8))
    parts = np.array(parts)
    largest = parts.max(axis=0)
    others = parts.sum(axis=0) - largest
    return terms + largest + (others >> 2) + (others >> 3)


# TRANSMITTER
def constellation_points(code):
    top = MAX_LEVEL[code]
    levels = range(-top, top + 1, 2)
    return [(i, q) for q in levels for i in levels
            if not (code == 2 and abs(i) == 5 and abs(q) == 5)]


def body_power(constellation):
    points = constellation_points(constellation)
    return LEVEL_D ** 2 * sum(i * i + q * q for i, q in points) / len(points)


class SymbolSource:
    """xorshift64*, so that committed test data never depends on a library's generator."""

    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = ((seed + 1) * 0x9E3779B97F4A7C15) & self.MASK or 1

    def draw(self, count, size):
        values = []
        for _ in range(size):
            self.state ^= self.state >> 12
            self.state ^= (self.state << 25) & self.MASK
            self.state ^= self.state >> 27
            values.append((((self.state * 0x2545F4914F6CDD1D) & self.MASK) >> 32) % count)
        return np.array(values, dtype=np.int64)


@dataclass
class Transmission:
    i: np.ndarray
    q: np.ndarray
    header_starts: list
    bodies: list         # per frame, (NB, 2) levels

    def frame_at(self, header_start):
        try:
            return self.header_starts.index(header_start)
        except ValueError:
            return None


def transmit(mode_code, constellations, seed, lead=0):
    """One frame per entry of constellations, after lead body symbols of filler."""
    mode = header_mode(mode_code)
    source = SymbolSource(seed)

    pieces_i, pieces_q, starts, bodies = [], [], [], []
    if lead:
        points = np.array(constellation_points(constellations[0]), dtype=np.int64)
        filler = points[source.draw(len(points), lead)] * LEVEL_D
        pieces_i.append(filler[:, 0])
        pieces_q.append(filler[:, 1])

    position = lead
    for constellation in constellations:
        points = np.array(constellation_points(constellation), dtype=np.int64)
        levels = points[source.draw(len(points), NB)]
        header = header_chips(mode) * mode.amplitudes[constellation]
        pieces_i += [header, levels[:, 0] * LEVEL_D]
        pieces_q += [header, levels[:, 1] * LEVEL_D]
        starts.append(position)
        bodies.append(levels)
        position += mode.frame_len
    return Transmission(np.concatenate(pieces_i), np.concatenate(pieces_q), starts, bodies)


def concatenate(first, second):
    offset = len(first.i)
    return Transmission(np.concatenate([first.i, second.i]), np.concatenate([first.q, second.q]),
                        first.header_starts + [start + offset for start in second.header_starts],
                        first.bodies + second.bodies)


# CHANNEL
CHANNEL_FRACTION = 14


def channel(tx_i, tx_q, paths, snr_db=None, signal_power=None, seed=0):
    """Paths are (delay, complex gain) pairs.  A negative delay is a pre-echo."""
    length = len(tx_i)
    acc_i = np.zeros(length, dtype=np.int64)
    acc_q = np.zeros(length, dtype=np.int64)
    for delay, gain in paths:
        gain = complex(gain)
        gain_i = int(round(gain.real * (1 << CHANNEL_FRACTION)))
        gain_q = int(round(gain.imag * (1 << CHANNEL_FRACTION)))
        shifted_i = np.zeros(length, dtype=np.int64)
        shifted_q = np.zeros(length, dtype=np.int64)
        if delay >= 0:
            shifted_i[delay:] = tx_i[:length - delay]
            shifted_q[delay:] = tx_q[:length - delay]
        else:
            shifted_i[:length + delay] = tx_i[-delay:]
            shifted_q[:length + delay] = tx_q[-delay:]
        acc_i += gain_i * shifted_i - gain_q * shifted_q
        acc_q += gain_i * shifted_q + gain_q * shifted_i

    if snr_db is not None:
        rng = np.random.default_rng(seed)
        sigma = np.sqrt(signal_power / 2.0 / 10.0 ** (snr_db / 10.0)) * (1 << CHANNEL_FRACTION)
        acc_i += np.rint(rng.standard_normal(length) * sigma).astype(np.int64)
        acc_q += np.rint(rng.standard_normal(length) * sigma).astype(np.int64)

    half = 1 << (CHANNEL_FRACTION - 1)
    return (sat_array((acc_i + half) >> CHANNEL_FRACTION, 12),
            sat_array((acc_q + half) >> CHANNEL_FRACTION, 12))


# RECEIVER RECORDS
@dataclass(frozen=True)
class Output:
    first: int
    dec_i: int
    dec_q: int
    eq_i: int
    eq_q: int

    def word(self):
        dec = (self.dec_q << 3) | self.dec_i
        return (self.first << 30) | (dec << 24) | ((self.eq_q & 0xFFF) << 12) | (self.eq_i & 0xFFF)


@dataclass
class FrameRecord:
    header_start: int
    config: Config
    hit: bool
    peak: int
    peak_lag: int
    average: tuple = None        # estimate set before the threshold, I and Q
    depth: int = 0               # threshold depth of that set
    header: bool = False         # that set was written without averaging and holds the header term
    estimate: tuple = None       # hq, I and Q
    reciprocal: tuple = None     # g, I and Q
    levels: np.ndarray = None    # decisions, (NB, 2)
    first_output: int = None
    read_before_stream: bool = False


@dataclass
class SyncEvent:
    kind: str                    # config, lock, miss, resync, mode_change
    position: int
    detail: dict = field(default_factory=dict)


# RECEIVER
class Receiver:
    def __init__(self, config=None, fb_taps=FB_TAPS, acq_lead=0, resync_lead=0):
        self.config = Config.from_word(DEFAULT_WORD) if config is None else config
        if fb_taps % 16 or not 96 <= fb_taps <= 320:
            raise ValueError("FB_TAPS must be a multiple of 16 from 96 to 320")
        self.fb_taps = fb_taps
        # The write pointer at an acquisition decision and at the last miss depends on
        # timing, which a symbol-level model lacks.  It is taken as the end of the
        # window that correlation read, plus these leads.
        self.acq_lead = acq_lead
        self.resync_lead = resync_lead

    # STREAM ACCESS
    def samples(self, start, stop):
        if start >= 0:
            return self.r_i[start:stop], self.r_q[start:stop]
        # Symbols before the stream were never written.  They read as zero here, and
        # the frame is flagged.
        self.read_before_stream = True
        pad = np.zeros(-start, dtype=np.int64)
        return np.concatenate([pad, self.r_i[:stop]]), np.concatenate([pad, self.r_q[:stop]])

    # CORRELATION
    def correlate(self, base, mode, constellation):
        length = mode.corr_len
        seg_i, seg_q = self.samples(base, base + EST_TAPS - 1 + length)
        reference = corr_sequence(mode)
        corr_i = sliding_window_view(seg_i, length) @ reference
        corr_q = sliding_window_view(seg_q, length) @ reference
        # 22-bit accumulators cannot wrap, since 511 * 2048 < 2**21.
        gain = mode.gains[constellation]
        h_i = sat_array(((corr_i + corr_q) * gain) >> 16, 16)
        h_q = sat_array(((corr_q - corr_i) * gain) >> 16, 16)
        return h_i, h_q

    @staticmethod
    def peak(h_i, h_q, lags):
        l1 = np.abs(h_i[:lags]) + np.abs(h_q[:lags])
        lag = int(np.argmax(l1))
        return int(l1[lag]), lag

    @staticmethod
    def read_estimate(est_i, est_q, mode, depth, slots, header):
        """The taps as the read port gives them, and their floor bounds. A set written without averaging still
        holds the header term: the read takes the strongest slot's out of each tap of the window."""
        if header:
            floor_i, floor_q = Receiver.header_floor([slots[strongest_slot(slots)]], mode)
            est_i = sat_array(est_i - floor_i, 16)
            est_q = sat_array(est_q - floor_q, 16)
        return est_i, est_q, floor_bound(slots, mode, depth, header)

    @staticmethod
    def threshold(est_i, est_q, mode, est_threshold, depth, slots, header=False):
        est_i, est_q, bound = Receiver.read_estimate(est_i, est_q, mode, depth, slots, header)
        used = (np.abs(est_i) + np.abs(est_q)) >= est_threshold + bound
        return np.where(used, est_i, 0), np.where(used, est_q, 0)

    # FLOOR CORRECTION
    @staticmethod
    def strongest_taps(est_i, est_q, mode):
        """Four slots, filled in lag order: a tap replaces the weakest slot (the lowest slot
        on a tie) when its L1 norm is larger."""
        magnitudes = [0] * SLOTS
        slots = [(0, 0, 0)] * SLOTS
        l1 = np.abs(est_i) + np.abs(est_q)
        for lag in np.nonzero(l1[:mode.window])[0]:
            weakest = min(range(SLOTS), key=lambda n: (magnitudes[n], n))
            if l1[lag] > magnitudes[weakest]:
                magnitudes[weakest] = int(l1[lag])
                slots[weakest] = (int(lag), int(est_i[lag]), int(est_q[lag]))
        return slots

    @staticmethod
    def header_floor(slots, mode):
        table = partial_table(mode)
        shift = 8 if mode.corr_len == 255 else 9
        lags = np.arange(mode.window)
        floor_i = np.zeros(EST_TAPS, dtype=np.int64)
        floor_q = np.zeros(EST_TAPS, dtype=np.int64)
        for lag, value_i, value_q in slots:
            partial = table[lags - lag + EST_TAPS - 1]
            floor_i[:mode.window] += (value_i * partial) >> shift
            floor_q[:mode.window] += (value_q * partial) >> shift
        return floor_i, floor_q

    # REPLICA
    @staticmethod
    def replica(hq_i, hq_q, mode, constellation):
        amplitude = mode.amplitudes[constellation]
        signs = header_chips(mode)
        full_i = np.convolve(((hq_i - hq_q) * amplitude) >> 8, signs)
        full_q = np.convolve(((hq_i + hq_q) * amplitude) >> 8, signs)

        # rep(t) sits at index t + P of the full convolution
        index = np.concatenate([mode.header_len + LAG_P + np.arange(REPLICA_TAIL),
                                np.arange(HEAD_LEN)])
        inside = index < len(full_i)
        index = np.minimum(index, len(full_i) - 1)
        rep_i = np.where(inside, full_i[index], 0)
        rep_q = np.where(inside, full_q[index], 0)
        return sat_array(rep_i >> 4, 16), sat_array(rep_q >> 4, 16)

    def body_samples(self, body_start, rep_i, rep_q):
        raw_i, raw_q = self.samples(body_start, body_start + NB + CURSOR_C)
        u_i = raw_i.copy()
        u_q = raw_q.copy()

        tail = slice(0, REPLICA_TAIL)
        u_i[tail] = sat_array(raw_i[tail] - rep_i[:REPLICA_TAIL], 14)
        u_q[tail] = sat_array(raw_q[tail] - rep_q[:REPLICA_TAIL], 14)

        head = slice(NB - LAG_P, NB + CURSOR_C)
        u_i[head] = sat_array(raw_i[head] - rep_i[REPLICA_TAIL:], 14)
        u_q[head] = sat_array(raw_q[head] - rep_q[REPLICA_TAIL:], 14)
        return u_i, u_q

    # TAP SEEDING
    def seed(self, hq_i, hq_q, mode):
        main_i, main_q = int(hq_i[LAG_P]), int(hq_q[LAG_P])
        power = main_i * main_i + main_q * main_q
        if power == 0:
            g_i = g_q = 0
        else:
            g_i = sat(trunc_div(main_i << 24, power), 16)
            g_q = sat(trunc_div(-main_q << 24, power), 16)

        fff_i = np.zeros(FFF_TAPS, dtype=np.int64)
        fff_q = np.zeros(FFF_TAPS, dtype=np.int64)
        fff_i[CURSOR_C] = g_i
        fff_q[CURSOR_C] = g_q

        # precursors, first-order inverse of each pre-echo
        for ahead in range(1, LAG_P + 1):
            pre_i, pre_q = int(hq_i[LAG_P - ahead]), int(hq_q[LAG_P - ahead])
            ratio_i = (pre_i * g_i - pre_q * g_q) >> 12
            ratio_q = (pre_i * g_q + pre_q * g_i) >> 12
            fff_i[CURSOR_C - ahead] = sat(-((ratio_i * g_i - ratio_q * g_q) >> 12), 16)
            fff_q[CURSOR_C - ahead] = sat(-((ratio_i * g_q + ratio_q * g_i) >> 12), 16)

        # post-cursor echoes
        lags = LAG_P + np.arange(1, self.fb_taps + 1)
        echo_i = hq_i[lags]
        echo_q = hq_q[lags]
        fbf_i = sat_array((echo_i * g_i - echo_q * g_q) >> 12, 16)
        fbf_q = sat_array((echo_i * g_q + echo_q * g_i) >> 12, 16)
        fbf_i[lags >= mode.window] = 0
        fbf_q[lags >= mode.window] = 0
        return (g_i, g_q), (fff_i, fff_q), (fbf_i, fbf_q)

    # SLICER
    @staticmethod
    def slicer(y_i, y_q, constellation):
        top = MAX_LEVEL[constellation]
        lev_i = min(max(2 * (y_i >> 7) + 1, -top), top)
        lev_q = min(max(2 * (y_q >> 7) + 1, -top), top)
        if constellation == 2 and abs(lev_i) == 5 and abs(lev_q) == 5:
            if abs(y_q) < abs(y_i):
                lev_q = 3 if lev_q > 0 else -3
            else:
                lev_i = 3 if lev_i > 0 else -3
        return lev_i, lev_q

    # EQUALIZER
    def equalize(self, u_i, u_q, fff, fbf, config):
        fb_taps = self.fb_taps

        # Taps are held reversed, so every sum is a dot product with a slice of the
        # zero-padded sample line or decision history.
        fff_i, fff_q = fff[0][::-1].copy(), fff[1][::-1].copy()
        fbf_i, fbf_q = fbf[0][::-1].copy(), fbf[1][::-1].copy()
        line_i = np.concatenate([np.zeros(FFF_TAPS - 1, dtype=np.int64), u_i])
        line_q = np.concatenate([np.zeros(FFF_TAPS - 1, dtype=np.int64), u_q])
        dec_i = np.zeros(fb_taps + NB, dtype=np.int64)
        dec_q = np.zeros(fb_taps + NB, dtype=np.int64)
        errors = []
        outputs = []

        for n in range(NB):
            window_i = line_i[n + CURSOR_C:n + CURSOR_C + FFF_TAPS]
            window_q = line_q[n + CURSOR_C:n + CURSOR_C + FFF_TAPS]
            z_i = int(fff_i @ window_i - fff_q @ window_q)
            z_q = int(fff_i @ window_q + fff_q @ window_i)

            history_i = dec_i[n:n + fb_taps]
            history_q = dec_q[n:n + fb_taps]
            f_i = int(fbf_i @ history_i - fbf_q @ history_q)
            f_q = int(fbf_i @ history_q + fbf_q @ history_i)

            y_i = sat((z_i >> 12) - (f_i >> 6), 14)
            y_q = sat((z_q >> 12) - (f_q >> 6), 14)
            lev_i, lev_q = self.slicer(y_i, y_q, config.constellation)
            dec_i[n + fb_taps] = lev_i
            dec_q[n + fb_taps] = lev_q
            errors.append((y_i - LEVEL_D * lev_i, y_q - LEVEL_D * lev_q))
            outputs.append(Output(int(n == 0), (lev_i + 7) // 2, (lev_q + 7) // 2,
                                  sat(y_i, 12), sat(y_q, 12)))

            # update with the error of symbol n-2
            if n < 2:
                continue
            e_i, e_q = errors[n - 2]
            if config.mu_ff:
                old_i = line_i[n - 2 + CURSOR_C:n - 2 + CURSOR_C + FFF_TAPS]
                old_q = line_q[n - 2 + CURSOR_C:n - 2 + CURSOR_C + FFF_TAPS]
                fff_i = sat_array(fff_i - rnd(e_i * old_i + e_q * old_q, config.mu_ff), 16)
                fff_q = sat_array(fff_q - rnd(e_q * old_i - e_i * old_q, config.mu_ff), 16)
            if config.mu_fb:
                old_i = dec_i[n - 2:n - 2 + fb_taps]
                old_q = dec_q[n - 2:n - 2 + fb_taps]
                fbf_i = sat_array(fbf_i + rnd(e_i * old_i + e_q * old_q, config.mu_fb), 16)
                fbf_q = sat_array(fbf_q + rnd(e_q * old_i - e_i * old_q, config.mu_fb), 16)

        levels = np.stack([dec_i[fb_taps:], dec_q[fb_taps:]], axis=1)
        return outputs, levels

    # FRAME SYNC AND SCHEDULE
    def run(self, r_i, r_q, config_events=()):
        """config_events holds (position, Config): the configuration arrives when
        position symbols have been accepted."""
        self.r_i = np.asarray(r_i, dtype=np.int64)
        self.r_q = np.asarray(r_q, dtype=np.int64)
        stream_len = len(self.r_i)
        events = sorted(config_events, key=lambda event: event[0])
        next_event = 0

        self.outputs = []
        self.frames = []
        self.log = []
        self.read_before_stream = False
        pending = self.config
        mode_code = header_mode(pending.header_mode).code
        sets_i = [np.zeros(EST_TAPS, dtype=np.int64) for _ in range(2)]
        sets_q = [np.zeros(EST_TAPS, dtype=np.int64) for _ in range(2)]
        valid = [False, False]
        averaged = [0, 0]
        shifts = [0, 0]
        depth = [0, 0]
        slots = [[], []]
        active = 0
        tracking = False
        search_base = 0
        expected = 0
        misses = 0

        while True:
            mode = header_mode(mode_code)

            # ACQUISITION
            if not tracking:
                window_end = search_base + EST_TAPS - 1 + mode.corr_len
                decision_wp = window_end + self.acq_lead
                if next_event < len(events) and events[next_event][0] <= decision_wp:
                    position, config = events[next_event]
                    next_event += 1
                    if config.word() == pending.word():
                        continue
                    pending = config
                    mode_code = header_mode(pending.header_mode).code
                    search_base = even(position)
                    valid = [False, False]
                    self.log.append(SyncEvent("config", position, {"mode": mode_code}))
                    continue
                if window_end > stream_len:
                    break

                h_i, h_q = self.correlate(search_base, mode, pending.constellation)
                peak, lag = self.peak(h_i, h_q, EST_TAPS)
                if peak >= ACQ_MIN:
                    expected = search_base + lag - mode.offset
                    # This frame's CORR would read before sb, where nothing may be
                    # stored yet, so tracking waits for the next header.
                    if lag < LAG_P:
                        expected += mode.frame_len
                    tracking = True
                    misses = 0
                    self.log.append(SyncEvent("lock", expected, {"peak": peak, "base": search_base}))
                    continue

                write_pointer = even(decision_wp)
                if (write_pointer - search_base - 512) % FB_DEPTH > 2048:
                    search_base = write_pointer
                else:
                    search_base += 512
                continue

            # CONFIGURATION RECORD
            header_start = expected
            while next_event < len(events) and events[next_event][0] <= header_start:
                pending = events[next_event][1]
                next_event += 1
            record_config = pending
            if header_mode(record_config.header_mode).code != mode_code:
                mode_code = header_mode(record_config.header_mode).code
                tracking = False
                search_base = header_start
                valid = [False, False]
                self.log.append(SyncEvent("mode_change", header_start, {"mode": mode_code}))
                continue

            # CORR
            base = header_start + mode.offset - LAG_P
            window_end = base + EST_TAPS - 1 + mode.corr_len
            if window_end > stream_len:
                break
            self.read_before_stream = False
            h_i, h_q = self.correlate(base, mode, record_config.constellation)
            h_i[mode.window:] = 0
            h_q[mode.window:] = 0
            peak, lag = self.peak(h_i, h_q, mode.window)
            hit = lag == LAG_P and peak >= SYNC_MIN
            record = FrameRecord(header_start, record_config, hit, peak, lag,
                                 read_before_stream=self.read_before_stream)
            self.frames.append(record)
            expected = header_start + mode.frame_len

            if not hit:
                # max_miss is read at the check, not from the record: a value that has
                # arrived by the end of the frame's correlation applies. The count saturates
                # at 7, and 0 holds lock.
                misses = min(misses + 1, 7)
                self.log.append(SyncEvent("miss", header_start, {"peak": peak, "lag": lag}))
                check_config = pending
                for position, config in events[next_event:]:
                    if position > window_end + self.resync_lead:
                        break
                    check_config = config
                if check_config.max_miss and misses >= check_config.max_miss:
                    tracking = False
                    search_base = even(window_end + self.resync_lead)
                    mode_code = header_mode(pending.header_mode).code
                    valid = [False, False]
                    self.log.append(SyncEvent("resync", search_base))
                continue
            misses = 0

            idle = 1 - active
            if valid[active]:
                floor_i, floor_q = self.header_floor(slots[active], mode)
                corrected_i = sat_array(h_i - floor_i, 16)
                corrected_q = sat_array(h_q - floor_q, 16)
                shift = record_config.avg_shift
                old_i, old_q = sets_i[active], sets_q[active]
                if averaged[active] == 0:
                    # A set written without averaging still holds the header term, so the first average takes
                    # it out of the old value too: (old - D) + ((h - D) - (old - D)) >>> avg_shift.
                    sets_i[idle] = sat_array(old_i + ((h_i - old_i) >> shift) - floor_i, 16)
                    sets_q[idle] = sat_array(old_q + ((h_q - old_q) >> shift) - floor_q, 16)
                else:
                    sets_i[idle] = old_i + ((corrected_i - old_i) >> shift)
                    sets_q[idle] = old_q + ((corrected_q - old_q) >> shift)
                # A new shift restarts the count, since the older frames were weighted otherwise.
                if shift == shifts[active]:
                    averaged[idle] = min(averaged[active] + 1, FRAMES_MAX)
                else:
                    averaged[idle] = 1
                shifts[idle] = shift
                depth[idle] = estimate_depth(averaged[idle], shift)
            else:
                sets_i[idle] = h_i.copy()
                sets_q[idle] = h_q.copy()
                averaged[idle] = 0
                shifts[idle] = 0
                depth[idle] = 0
            slots[idle] = self.strongest_taps(sets_i[idle], sets_q[idle], mode)
            valid[idle] = True
            active = idle
            record.average = (sets_i[active], sets_q[active])
            record.depth = depth[active]
            record.header = averaged[active] == 0

            # CONV AND SEED
            hq_i, hq_q = self.threshold(sets_i[active], sets_q[active], mode,
                                        record_config.est_threshold, depth[active], slots[active],
                                        record.header)
            record.estimate = (hq_i, hq_q)
            rep_i, rep_q = self.replica(hq_i, hq_q, mode, record_config.constellation)
            record.reciprocal, fff, fbf = self.seed(hq_i, hq_q, mode)

            # BODY
            body_start = header_start + mode.header_len
            if body_start + NB + CURSOR_C > stream_len:
                break
            u_i, u_q = self.body_samples(body_start, rep_i, rep_q)
            record.read_before_stream |= self.read_before_stream
            outputs, record.levels = self.equalize(u_i, u_q, fff, fbf, record_config)
            record.first_output = len(self.outputs)
            self.outputs.extend(outputs)

        return self.outputs


# COMMAND LINE
def read_stimulus(path):
    r_i, r_q = [], []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            word = int(line, 16)
            r_i.append(((word & 0xFFF) ^ 0x800) - 0x800)
            r_q.append((((word >> 12) & 0xFFF) ^ 0x800) - 0x800)
    return np.array(r_i, dtype=np.int64), np.array(r_q, dtype=np.int64)


def main():
    parser = argparse.ArgumentParser(description="run the receiver on a stimulus file")
    parser.add_argument("stimulus", help="one {Q, I} word of 24 bits a line, in hex")
    parser.add_argument("--config", default=hex(DEFAULT_WORD), help="configuration word")
    parser.add_argument("--fb-taps", type=int, default=FB_TAPS)
    args = parser.parse_args()

    r_i, r_q = read_stimulus(args.stimulus)
    receiver = Receiver(Config.from_word(int(args.config, 0)), args.fb_taps)
    for output in receiver.run(r_i, r_q):
        print(f"{output.word():08x}")
    for event in receiver.log:
        print(f"{event.kind} at {event.position} {event.detail}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
