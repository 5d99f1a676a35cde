#!/usr/bin/env python3
import argparse
import cmath
import os
import sys
import zlib
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tde_model as tde  # noqa: E402


# SCENARIOS
@dataclass(frozen=True)
class Scenario:
    name: str
    mode: int
    constellation: int
    paths: tuple = ((0, 1.0),)
    frames: int = 5
    skip: int = 2                # frames not checked at the start
    first_symbols: int = tde.NB  # body symbols checked per frame
    snr_db: float = None
    config: tuple = ()           # register fields changed from the default
    lead: int = 0                # filler symbols before the first header
    slip_at: int = None          # one symbol dropped here
    frames_lost: int = 0
    changes: tuple = ()          # (frame, offset into frame, fields)
    then_frames: tuple = None    # (mode, constellation, frames) appended
    mse_below: float = None      # dB, judged instead of the error count
    segments: tuple = ()         # (first frame, paths), each replacing paths from that header on
    shaped_from: int = None      # 32QAM bodies pushed toward corners and driven loud from here on
    resyncs: int = None          # returns to acquisition expected, where given
    restarts: int = None         # searches restarted by a configuration, where given
    fb_taps: int = tde.FB_TAPS
    judged: bool = True

    @property
    def seed(self):
        return zlib.crc32(self.name.encode())


def channel_scenarios():
    scenarios = []
    for mode in tde.HEADER_MODES:
        for constellation, name in enumerate(tde.CONSTELLATION_NAMES):
            # PN595 starts inside a body, so that its first header is tracked.
            scenarios.append(Scenario(f"single {mode.name} {name}", mode.code, constellation,
                                      lead=200 if mode.code == 1 else 0))
    scenarios += [
        Scenario("PN420 echo 240 at 0.5, 16QAM", 0, 1, ((0, 1.0), (240, 0.5))),
        Scenario("PN945 pre-echo 5 at 0.5, 4QAM", 2, 0, ((-5, 0.5), (0, 1.0))),
        Scenario("PN945 pre-echo 5 at 0.5, 16QAM", 2, 1, ((-5, 0.5), (0, 1.0))),
        Scenario("PN945 pre-echo 5 at 0.3, 16QAM", 2, 1, ((-5, 0.3), (0, 1.0))),
        Scenario("PN945 echo 20 at 0.35, 64QAM, first 40", 2, 3, ((0, 1.0), (20, 0.35)),
                 skip=0, first_symbols=40),
        Scenario("PN945 echo 200 at 0.3, 64QAM", 2, 3, ((0, 1.0), (200, 0.3))),
        Scenario("PN945 echo 40 at 0.15, 64QAM", 2, 3, ((0, 1.0), (40, 0.15))),
        Scenario("PN945 two paths, 30 dB, 64QAM", 2, 3, ((0, 1.0), (12, 0.3 - 0.2j)), snr_db=30),
        Scenario("PN420 two paths, 30 dB, 64QAM", 0, 3, ((0, 1.0), (12, 0.3 - 0.2j)), snr_db=30),
    ]
    return scenarios


def sync_scenarios():
    return [
        # A partial PN945 header at 45 degrees passes SYNC_MIN but not ACQ_MIN.
        Scenario("PN945 main path at 45 deg, late start", 2, 0, ((0, cmath.exp(0.25j * cmath.pi)),),
                 lead=483),
        # The PN595 peak lies below lag P, so tracking starts with the second header.
        Scenario("PN595 stream from a header start", 1, 0, skip=0, frames_lost=1),
        # The first symbol of header 3 is lost, so headers 3 to 5 miss and 6 is found again.
        Scenario("PN945 one-symbol slip, 16QAM", 2, 1, frames=9, skip=0,
                 slip_at=3 * tde.header_mode(2).frame_len, frames_lost=3),
        # Lock hold: eight faded headers miss, the count stays at 7, and frame 10 is tracked again.
        Scenario("PN945 fade of eight frames in lock hold, 16QAM", 2, 1, frames=13, skip=0,
                 segments=((0, ((0, 1.0),)), (2, ((0, 0.3),)), (10, ((0, 1.0),))),
                 config=(("max_miss", 0),), frames_lost=8, resyncs=0),
        Scenario("PN945 16QAM to 64QAM mid-body", 2, 1, frames=6, skip=0,
                 changes=((2, 2000, (("constellation", 3),)),)),
        Scenario("PN945 to PN420 mid-body", 2, 0, frames=3, skip=0,
                 changes=((2, 2000, (("header_mode", 0),)),), then_frames=(0, 0, 3)),
        # Both words arrive during the first trial, which would find the first header.
        Scenario("PN945 equal word in acquisition", 2, 1, frames=3, skip=0,
                 changes=((0, 500, ()),), restarts=0),
        Scenario("PN945 new word in acquisition", 2, 1, frames=3, skip=0,
                 changes=((0, 500, (("mu_fb", 10),)),), frames_lost=1, restarts=1),
        Scenario("PN945 reserved bits in acquisition", 2, 1, frames=3, skip=0,
                 changes=((0, 500, (("reserved", 2),)),), frames_lost=1, restarts=1),
    ]


def adaptation_scenarios():
    # The threshold keeps the echo out of the seeding, so only the LMS can remove it.
    return [
        Scenario("PN945 FFF learns pre-echo 5 at 0.25, 16QAM, thr 1536", 2, 1, ((-5, 0.25), (0, 1.0)),
                 frames=3, skip=0, config=(("est_threshold", 1536),), mse_below=-17.0),
        Scenario("PN945 FBF learns echo 30 at 0.12j, 64QAM, 35 dB, thr 640", 2, 3,
                 ((0, 1.0), (30, 0.12j)), snr_db=35, frames=3, skip=0,
                 config=(("est_threshold", 640),), mse_below=-24.0),
    ]


# From the third body on, the estimate has averaged two frames (depth 2).
SETTLED_BODY = 2


def echo_scenarios():
    # Far echoes that bring body data into the near lags, checked from the first body out
    near = [Scenario(f"PN420 64QAM, echo {delay} at {gain}, first body", 0, 3, ((0, 1.0), (delay, gain)),
                     frames=3, skip=0, lead=600)
            for delay, gain in ((218, -0.485 + 0.108j), (228, 0.420 - 0.245j), (203, 0.45j), (208, -0.42),
                                (210, 0.47 + 0.05j), (234, -0.49j))]
    # Echoes of about 0.2 in the far lags, checked from the third body on
    far = [Scenario(f"{tde.header_mode(mode).name} 64QAM, echo {delay} at {gain}", mode, 3,
                    ((0, 1.0), (delay, gain)), frames=5, skip=SETTLED_BODY, lead=600)
           for mode, delay, gain in ((1, 164, 0.202), (1, 239, 0.213j), (1, 238, -0.242), (0, 194, -0.212j),
                                     (0, 215, 0.255j))]
    rng = np.random.default_rng(2027)
    drawn = [Scenario(f"{mode.name} 64QAM, random echoes {index}", mode.code, 3, random_echoes(rng, mode.code, count),
                      frames=5, skip=SETTLED_BODY, lead=600)
             for mode in tde.HEADER_MODES for index, count in enumerate((1, 2, 2))]
    # A shorter average after a long one must not count the long one's frames. The bodies before the change have
    # an estimate of depth 0 and are not judged.
    shift = [Scenario(f"{tde.header_mode(mode).name} 64QAM, avg_shift 7 then 2, {name}", mode, 3, paths, frames=8,
                      skip=5, lead=600, config=(("avg_shift", 7),),
                      changes=((4, tde.header_mode(mode).frame_len - 100, (("avg_shift", 2),)),))
             for mode, name, paths in SHIFT_CHANNELS]
    # Near echoes whose windows read no body data through a strong path, checked from the first body out
    first = [Scenario(f"{tde.header_mode(mode).name} 64QAM, near echo {delay} at {gain}, first body", mode, 3,
                      ((0, 1.0), (delay, gain)), frames=5, skip=0, lead=600)
             for mode, delay, gain in NEAR_ECHOES]
    # Two echoes inside the coverage, 93 body symbols ahead of the first header, checked from the third body on
    two = [Scenario("PN420 64QAM, echoes 4 and 75, lead 93", 0, 3,
                    ((0, 1.0), (4, -0.026 - 0.446j), (75, 0.330 + 0.311j)), frames=6, skip=SETTLED_BODY, lead=93)]
    return near + far + drawn + shift + first + two


NEAR_ECHOES = ((1, 105, 0.221), (1, 74, 0.215), (1, 94, 0.207), (1, 85, 0.189), (1, 77, 0.169j), (1, 37, 0.155),
               (1, 100, -0.22), (1, 40, 0.21), (1, -10, 0.22),
               (0, 71, 0.132), (0, 54, 0.135), (0, -3, 0.137))

SHIFT_CHANNELS = ((0, "11", ((0, -0.714 + 0.7j), (26, 0.151 + 0.411j), (47, -0.32 + 0.298j))),
                  (1, "0", ((0, -0.229 - 0.973j), (94, 0.354 - 0.138j), (163, 0.15 - 0.386j))))


def bench_scenarios():
    # channels of the top-level testbench, checked from the first body out
    return [
        Scenario("bench PN945 64QAM, paths 0, 7, 25", 2, 3, ((0, 1.0), (7, 0.2), (25, -0.1j)),
                 frames=4, skip=0),
        Scenario("bench PN595 32QAM, single path", 1, 2, frames=4, skip=0, frames_lost=1),
        Scenario("bench PN945 4QAM, pre-echo 5 at 0.5", 2, 0, ((-5, 0.5), (0, 1.0)), frames=4, skip=0),
        Scenario("bench PN945 64QAM, echoes 20 at 0.35 and 90 at 0.5+0.5j", 2, 3,
                 ((0, 1.0), (20, 0.35), (90, 0.5 + 0.5j)), frames=4, skip=0),
        # frame 2 arrives at 0.35 and must miss, then PN420 follows with no far echo and no adaptation
        Scenario("bench PN945 4QAM, echo 300, weak frame, then PN420 32QAM shaped", 2, 0, frames=4, skip=0,
                 segments=((0, ((0, 1.0), (300, -0.15 + 0.2j))),
                           (2, ((0, 0.35), (300, 0.35 * (-0.15 + 0.2j)))),
                           (3, ((0, 1.0), (300, -0.15 + 0.2j))),
                           (4, ((0, 0.8 * cmath.exp(0.25j * cmath.pi)),))),
                 changes=((3, 2000, (("header_mode", 0), ("constellation", 2), ("mu_ff", 0), ("mu_fb", 0))),),
                 then_frames=(0, 2, 2), frames_lost=1, shaped_from=512),
        Scenario("bench PN420 16QAM, paths 0, 3", 0, 1, ((0, 1.0), (3, 0.25)), frames=4, skip=0),
    ]


def survey_scenarios():
    # reported, not judged
    scenarios = [Scenario(f"PN420 16QAM, echo 240 at {label}", 0, 1, ((0, 1.0), (240, gain)), frames=4, skip=0,
                          judged=False)
                 for label, gain in (("0.3", 0.3), ("0.25+0.1j", 0.25 + 0.1j), ("0.35+0.1j", 0.35 + 0.1j), ("0.4", 0.4))]
    scenarios.append(Scenario("PN420 64QAM, echo 230 at 0.4", 0, 3, ((0, 1.0), (230, 0.4)), frames=4, skip=0,
                              judged=False))
    for delays, threshold in (((127, 198), 192), ((117, 188), 192), ((127, 198), 144), ((117, 188), 144)):
        scenarios.append(Scenario(f"PN420 64QAM, 320 taps, echoes {delays[0]} and {delays[1]}, thr {threshold}",
                                  0, 3, ((0, 0.990 + 0.085j), (delays[0], 0.315), (delays[1], -0.311 - 0.066j)),
                                  frames=4, skip=0, fb_taps=320, judged=False,
                                  config=(("avg_shift", 3), ("mu_ff", 13), ("mu_fb", 11), ("est_threshold", threshold))))
    for delay in (5, 60, 100, 150, 230):
        for gain in (0.23, 0.3, 0.4, 0.5):
            scenarios.append(Scenario(f"PN595 64QAM, echo {delay} at {gain}", 1, 3, ((0, 1.0), (delay, gain)),
                                      frames=4, skip=0, lead=200, judged=False))
    return scenarios


GROUPS = (("channels", channel_scenarios), ("sync and configuration", sync_scenarios),
          ("adaptation", adaptation_scenarios), ("echoes", echo_scenarios), ("testbench channels", bench_scenarios))
SURVEY_GROUPS = (("survey", survey_scenarios),)

# delays in the far lags, each searched up from FAR_GAINS[0]
FAR_DELAYS = {0: (100, 150, 230), 1: (101, 150, 230, 300), 2: (282, 350, 450)}
FAR_GAINS = [step / 100 for step in range(5, 37)]


def far_echo_search(task):
    mode_code, delay = task
    for gain in FAR_GAINS:
        scenario = Scenario(f"far echo {mode_code} {delay} {gain}", mode_code, 3, ((0, 1.0), (delay, gain)),
                            frames=1, skip=0, lead=200 if mode_code == 1 else 0, judged=False)
        result = evaluate(scenario)
        if result.bodies and result.bodies[0]:
            return mode_code, delay, gain, result.bodies[0]
    return mode_code, delay, None, 0


# echo coverage: channels per header mode and population, six frames each
COVERAGE_FRAMES = 6
COVERAGE_POPULATIONS = ("one or two echoes of 0.19 to 0.5", "one echo of 0.19 to 0.22 at 90 degree steps",
                        "the same and one of 0.5")


def coverage_paths(rng, mode, population):
    if population == 0:
        return random_echoes(rng, mode, int(rng.integers(1, 3)))
    span = min(tde.header_mode(mode).window - tde.LAG_P, tde.FB_TAPS + 1)
    delay = int(rng.integers(1, span))
    gain = rng.uniform(0.19, 0.22) * (1j ** int(rng.integers(4)))
    paths = [(0, 1.0), (delay, complex(round(gain.real, 3), round(gain.imag, 3)))]
    while population == 2 and len(paths) < 3:
        other = int(rng.integers(1, span))
        if abs(other - delay) > 2:
            strong = 0.5 * cmath.exp(1j * rng.uniform(0, 2 * np.pi))
            paths.append((other, complex(round(strong.real, 3), round(strong.imag, 3))))
    return tuple(paths)


def coverage_run(task):
    mode, population, index = task
    rng = np.random.default_rng(zlib.crc32(f"coverage {mode} {population} {index}".encode()))
    scenario = Scenario(f"coverage {mode} {population} {index}", mode, 3, coverage_paths(rng, mode, population),
                        frames=COVERAGE_FRAMES, skip=0, lead=600, judged=False)
    result = evaluate(scenario)
    return mode, population, result.bodies, result.ghosts


def coverage_rows(runs):
    rows = []
    for mode in tde.HEADER_MODES:
        for population, name in enumerate(COVERAGE_POPULATIONS):
            found = [(bodies, ghosts) for code, kind, bodies, ghosts in runs if code == mode.code and kind == population]
            if not found:
                continue
            wrong = [sum(1 for bodies, _ in found if len(bodies) > body and bodies[body])
                     for body in range(COVERAGE_FRAMES)]
            lost = sum(1 for bodies, _ in found if len(bodies) < COVERAGE_FRAMES)
            rows.append((mode.name, name, str(len(found)), *[str(count) for count in wrong], str(lost),
                         str(sum(1 for _, ghosts in found if ghosts))))
    return rows


# STREAM
def segment_channel(tx, segments):
    """Each sent symbol passes through the paths of the segment it was sent in."""
    length = len(tx.i)
    edges = [0] + [tx.header_starts[frame] for frame, _ in segments[1:]] + [length]
    acc_i = np.zeros(length, dtype=np.int64)
    acc_q = np.zeros(length, dtype=np.int64)
    for (start, stop), (_, paths) in zip(zip(edges, edges[1:]), segments):
        for delay, gain in paths:
            gain = complex(gain)
            gain_i = int(round(gain.real * (1 << tde.CHANNEL_FRACTION)))
            gain_q = int(round(gain.imag * (1 << tde.CHANNEL_FRACTION)))
            low, high = max(start, -delay), min(stop, length - delay)
            sent_i, sent_q = tx.i[low:high], tx.q[low:high]
            acc_i[low + delay:high + delay] += gain_i * sent_i - gain_q * sent_q
            acc_q[low + delay:high + delay] += gain_i * sent_q + gain_q * sent_i
    half = 1 << (tde.CHANNEL_FRACTION - 1)
    return (tde.sat_array((acc_i + half) >> tde.CHANNEL_FRACTION, 12),
            tde.sat_array((acc_q + half) >> tde.CHANNEL_FRACTION, 12))


# Outer 32QAM points keep their decision under the corner rule when the level-3 component is
# sent at 4.5, and under output saturation when the level-5 component is sent at 40.
CORNER_PUSH = 288
LOUD = 2560


def shape_bodies(tx, frames, first_index, seed):
    rng = np.random.default_rng(seed)
    for frame in frames:
        stop = tx.header_starts[frame + 1] if frame + 1 < len(tx.header_starts) else len(tx.i)
        start = stop - tde.NB
        for index in range(first_index, tde.NB):
            level_i, level_q = (int(level) for level in tx.bodies[frame][index])
            outer_i, outer_q = abs(level_i) == 5, abs(level_q) == 5
            if outer_i == outer_q:
                continue
            if rng.integers(32) == 0:
                if outer_i:
                    tx.i[start + index] = LOUD * (1 if level_i > 0 else -1)
                else:
                    tx.q[start + index] = LOUD * (1 if level_q > 0 else -1)
            elif rng.integers(4) == 0:
                if abs(level_q) == 3:
                    tx.q[start + index] = CORNER_PUSH * (1 if level_q > 0 else -1)
                elif abs(level_i) == 3:
                    tx.i[start + index] = CORNER_PUSH * (1 if level_i > 0 else -1)


def build_stream(scenario):
    constellations = [scenario.constellation] * scenario.frames
    for frame, _, fields in scenario.changes:
        for name, value in fields:
            if name == "constellation":
                constellations[frame + 1:] = [value] * (scenario.frames - frame - 1)
    # One frame more than checked, so pre-echoes near the end see real symbols.
    if scenario.then_frames:
        tx = tde.transmit(scenario.mode, constellations, scenario.seed, scenario.lead)
        mode, constellation, frames = scenario.then_frames
        tx = tde.concatenate(tx, tde.transmit(mode, [constellation] * (frames + 1), scenario.seed + 1))
        sent = constellations + [constellation] * (frames + 1)
    else:
        sent = constellations + [constellations[-1]]
        tx = tde.transmit(scenario.mode, sent, scenario.seed, scenario.lead)
    if scenario.shaped_from is not None:
        shape_bodies(tx, [frame for frame, code in enumerate(sent) if code == 2], scenario.shaped_from,
                     scenario.seed + 3)
    power = tde.body_power(constellations[-1])
    if scenario.segments:
        r_i, r_q = segment_channel(tx, scenario.segments)
    else:
        r_i, r_q = tde.channel(tx.i, tx.q, scenario.paths, scenario.snr_db, power, scenario.seed + 7)

    end = tx.header_starts[-1] + 40
    r_i, r_q = r_i[:end], r_q[:end]
    frame_count = len(tx.header_starts) - 1
    if scenario.slip_at is not None:
        r_i = np.delete(r_i, scenario.slip_at)
        r_q = np.delete(r_q, scenario.slip_at)
        tx.header_starts = [start - (start > scenario.slip_at) for start in tx.header_starts]

    config = tde.Config.from_word(tde.DEFAULT_WORD).changed(
        header_mode=scenario.mode, constellation=scenario.constellation, **dict(scenario.config))
    events = []
    current = config
    for frame, offset, fields in scenario.changes:
        current = current.changed(**dict(fields))
        events.append((tx.header_starts[frame] + offset, current))
    return tx, r_i, r_q, config, events, frame_count


# EVALUATION
@dataclass
class Result:
    scenario: Scenario
    frames_in: int = 0
    frames_out: int = 0
    checked: int = 0
    errors: int = 0
    regions: list = field(default_factory=lambda: [0, 0, 0])
    bodies: list = field(default_factory=list)    # errors per body, in output order
    ghosts: int = 0
    error_power: list = field(default_factory=list)
    notes: list = field(default_factory=list)

    @property
    def mse_db(self):
        if not self.error_power:
            return None
        power = np.mean(self.error_power)
        if power == 0:
            return float("-inf")
        return 10 * np.log10(power / tde.body_power(self.scenario.constellation))

    @property
    def clean(self):
        if self.scenario.mse_below is None:
            accurate = self.errors == 0
        else:
            accurate = self.mse_db is not None and self.mse_db < self.scenario.mse_below
        return (accurate and self.ghosts == 0 and not self.notes
                and self.frames_out >= self.frames_in - self.scenario.frames_lost)


def evaluate(scenario):
    tx, r_i, r_q, config, events, frame_count = build_stream(scenario)
    receiver = tde.Receiver(config, scenario.fb_taps)
    receiver.run(r_i, r_q, events)
    result = Result(scenario, frames_in=frame_count)

    paths = [path for _, segment in scenario.segments for path in segment] or scenario.paths
    true_lags = {tde.LAG_P + delay for delay, _ in paths}
    false_locks = set()
    for record in receiver.frames:
        if record.read_before_stream:
            result.notes.append("read before stream")
        if record.levels is None:
            continue
        index = tx.frame_at(record.header_start)
        result.frames_out += 1
        if index is None:
            false_locks.add(record.header_start)
            result.bodies.append(tde.NB)
            result.errors += tde.NB
            result.checked += tde.NB
            continue
        wrong = np.any(record.levels != tx.bodies[index], axis=1)
        result.bodies.append(int(wrong.sum()))
        if index < scenario.skip:
            continue
        limit = scenario.first_symbols
        result.checked += limit
        result.errors += int(wrong[:limit].sum())
        result.regions[0] += int(wrong[:min(limit, tde.REPLICA_TAIL)].sum())
        result.regions[1] += int(wrong[tde.NB - 20:limit].sum())
        result.regions[2] += int(wrong[tde.REPLICA_TAIL:min(limit, tde.NB - 20)].sum())

        for output in receiver.outputs[record.first_output + tde.NB - 1000:record.first_output + tde.NB]:
            error_i = output.eq_i - tde.LEVEL_D * (2 * output.dec_i - 7)
            error_q = output.eq_q - tde.LEVEL_D * (2 * output.dec_q - 7)
            result.error_power.append(error_i * error_i + error_q * error_q)

        hq_i, hq_q = record.estimate
        taps = np.nonzero((hq_i != 0) | (hq_q != 0))[0]
        result.ghosts = max(result.ghosts, sum(1 for lag in taps if int(lag) not in true_lags))

    if false_locks:
        result.notes.append(f"false lock at {min(false_locks)}")
    resyncs = sum(1 for event in receiver.log if event.kind == "resync")
    if scenario.resyncs is not None and resyncs != scenario.resyncs:
        result.notes.append(f"{resyncs} returns to acquisition, {scenario.resyncs} expected")
    restarts = sum(1 for event in receiver.log if event.kind == "config")
    if scenario.restarts is not None and restarts != scenario.restarts:
        result.notes.append(f"{restarts} searches restarted, {scenario.restarts} expected")
    result.notes = sorted(set(result.notes))
    return result


# SELF-CHECKS
# first 64 header bits, a[0] as the MSB
HEADER_CHECK_VALUES = {"PN420": 0xB0A5E9FEA1CF0D9A, "PN595": 0x004934D7CC7C8EFC, "PN945": 0xFB946DFF3259AD7E}
BODY_POWER = (2, 10, 20, 42)    # D^2 units


def floor_bound_check(mode):
    """The vector floor bound against a plain loop that counts the body symbols of each window directly."""
    header_weights, body_weights = tde.floor_weights(mode)
    table = tde.partial_table(mode)
    shift = 8 if mode.corr_len == 255 else 9

    def rounded(value):
        step = 1
        while value > 63 * step:
            step *= 2
        return -(-value // step) * step

    slots = [(3, -700, 250), (tde.LAG_P, 3900, -1200), (mode.window - 20, 300, 900), (120, 0, -150)]
    # depths 0 to 3, and depth 0 of a set that holds the header term, whose read takes the strongest slot's out
    for depth, raw in [(depth, False) for depth in range(tde.DEPTH_MAX + 1)] + [(0, True)]:
        vector = tde.floor_bound(slots, mode, depth, raw)
        for lag in (0, 2, 3, 9, 10, 57, 93, 94, 95, 120, 130, 200, mode.window - 20, mode.window - 1):
            header = 0
            parts = []
            for n, (slot_lag, value_i, value_q) in enumerate(slots):
                if lag == slot_lag:
                    parts.append(0)
                    continue
                count = sum(1 for chip in range(mode.corr_len)
                            if not 0 <= lag - slot_lag + mode.offset + chip < mode.header_len)
                bucket = count if count < 16 else (count >> 3) + 14
                norm = rounded(abs(value_i) + abs(value_q))
                if depth == 0:
                    if n == 1:
                        if not raw:
                            header += (norm * abs(int(table[lag - slot_lag + tde.EST_TAPS - 1]))) >> shift
                    else:
                        header += (norm * header_weights[bucket]) >> 8
                big, small = max(abs(value_i), abs(value_q)), min(abs(value_i), abs(value_q))
                parts.append((rounded(big + (small >> 2) + (small >> 3)) * body_weights[depth][bucket]) >> 8)
            others = sum(parts) - max(parts)
            if vector[lag] != header + max(parts) + (others >> 2) + (others >> 3):
                return False
    return True


def header_amplitude(mode, constellation):
    ratio = 1 if mode.code == 1 else 2
    return round(np.sqrt(ratio * BODY_POWER[constellation] / 2) * tde.LEVEL_D)


def estimate_gain(mode, constellation):
    return round(2 ** 28 / (2 * mode.corr_len * header_amplitude(mode, constellation)))


def direct_partial(mode, m):
    reference = [int(c) for c in tde.corr_sequence(mode)]
    header = [int(c) for c in tde.header_chips(mode)]
    return sum(reference[n] * header[mode.offset + m + n] for n in range(mode.corr_len)
               if 0 <= mode.offset + m + n < mode.header_len)


def self_checks():
    checks = []
    for mode in tde.HEADER_MODES:
        period = tde.measured_period(mode)
        print(f"{mode.name} generator period {period} (full period {mode.period})")
        checks.append((f"{mode.name} period", period == mode.period))

        bits = tde.header_bits(mode, 64)
        value = int("".join(str(bit) for bit in bits), 2)
        print(f"{mode.name} first 64 header bits {value:016X}")
        checks.append((f"{mode.name} header bits", value == HEADER_CHECK_VALUES[mode.name]))

        # generator loaded at the offset, as for a correlation
        state = tde.header_bits(mode, mode.offset + mode.degree)[mode.offset:]
        stepped = []
        for _ in range(mode.corr_len):
            stepped.append(state[0])
            state = tde.generator_step(state, mode)
        checks.append((f"{mode.name} generator", [tde.chip(bit) for bit in stepped] == list(tde.corr_sequence(mode))))

        header = [int(c) for c in tde.header_chips(mode)]
        cyclic = all(header[i] == header[i + mode.period] for i in range(mode.header_len - mode.period))
        checks.append((f"{mode.name} header period", cyclic or mode.code == 1))

        checks.append((f"{mode.name} amplitude and gain", all(
            mode.amplitudes[c] == header_amplitude(mode, c) and mode.gains[c] == estimate_gain(mode, c)
            for c in range(4))))
        checks.append((f"{mode.name} floor bound", floor_bound_check(mode)))
        partial = tde.partial_table(mode)
        checks.append((f"{mode.name} header partial correlation", partial[tde.EST_TAPS - 1] == 0 and all(
            partial[m + tde.EST_TAPS - 1] == direct_partial(mode, m) for m in (1, -1, 100, -100, 300, -300, 511, -511))))

    default = tde.Config.from_word(tde.DEFAULT_WORD)
    checks.append(("default word", default == tde.Config() and default.word() == tde.DEFAULT_WORD))
    checks.append(("32-bit word", tde.Config.from_word(0xC301CF2E).word() == 0xC301CF2E))

    slicer_cases = (((300, 260, 2), (5, 3)), ((260, 300, 2), (3, 5)), ((300, 300, 2), (3, 5)),
                    ((-300, 260, 2), (-5, 3)), ((-256, 255, 2), (-3, 3)), ((1000, -1000, 3), (7, -7)),
                    ((0, -1, 0), (1, -1)), ((127, 128, 1), (1, 3)))
    checks.append(("slicer", all(tde.Receiver.slicer(*args) == levels for args, levels in slicer_cases)))

    # vector arithmetic against plain integers
    mode = tde.header_mode(2)
    constellation = 3
    gain = estimate_gain(mode, constellation)
    amplitude = header_amplitude(mode, constellation)
    tx = tde.transmit(2, [constellation, constellation], 11)
    r_i, r_q = tde.channel(tx.i, tx.q, ((0, 0.9 + 0.2j), (3, -0.4j), (30, 0.2)))
    receiver = tde.Receiver()
    receiver.r_i, receiver.r_q = r_i, r_q
    base = mode.offset - tde.LAG_P
    h_i, h_q = receiver.correlate(base, mode, constellation)
    reference = [int(c) for c in tde.corr_sequence(mode)]
    matches = True
    for lag in (0, 10, 13, 40, 300, 511):
        corr_i = sum(c * int(r_i[base + lag + n]) for n, c in enumerate(reference))
        corr_q = sum(c * int(r_q[base + lag + n]) for n, c in enumerate(reference))
        expected = (tde.sat(((corr_i + corr_q) * gain) >> 16, 16), tde.sat(((corr_q - corr_i) * gain) >> 16, 16))
        matches &= expected == (int(h_i[lag]), int(h_q[lag]))
    checks.append(("correlation", matches))
    print(f"PN945 64QAM estimate at lag P: {int(h_i[tde.LAG_P])}, {int(h_q[tde.LAG_P])} for a path of 0.9+0.2j")

    rep_i, rep_q = receiver.replica(h_i, h_q, mode, constellation)
    chips = [int(c) for c in tde.header_chips(mode)]
    matches = True
    for index, t in ((0, mode.header_len), (5, mode.header_len + 5), (400, mode.header_len + 400),
                     (tde.REPLICA_TAIL + 3, -tde.LAG_P + 3)):
        sum_i = sum_q = 0
        for k in range(tde.EST_TAPS):
            position = t - k + tde.LAG_P
            if 0 <= position < mode.header_len:
                sum_i += chips[position] * (((int(h_i[k]) - int(h_q[k])) * amplitude) >> 8)
                sum_q += chips[position] * (((int(h_i[k]) + int(h_q[k])) * amplitude) >> 8)
        expected = (tde.sat(sum_i >> 4, 16), tde.sat(sum_q >> 4, 16))
        matches &= expected == (int(rep_i[index]), int(rep_q[index]))
    checks.append(("replica", matches))
    return checks


# THRESHOLD FLOOR
@dataclass(frozen=True)
class FloorStudy:
    name: str
    mode: int
    constellation: int
    paths: tuple = ((0, 1.0),)
    streams: int = 200
    judged: bool = True
    config: tuple = ()           # register fields changed from the default


FLOOR_LEAD = 600      # a body ahead of the first header, which far paths read
FLOOR_FRAMES = 5      # estimate depths 0, 1, 2 and 3 twice
RANDOM_ECHOES = "random"
FAR_ECHOES = "far"


@dataclass
class FloorResult:
    study: FloorStudy
    floors: dict = field(default_factory=dict)      # depth to (largest floor tap over its threshold, L1, lag)
    ghost_frames: int = 0
    lost_frames: int = 0

    @property
    def margin(self):
        return min((1 / ratio for ratio, _, _ in self.floors.values() if ratio), default=None)

    @property
    def clean(self):
        return self.ghost_frames == 0 and self.lost_frames == 0


def random_echoes(rng, mode, count):
    """A main path at a random phase and echoes of 0.19 to 0.5 at random lags of the feedback span."""
    main = cmath.exp(1j * rng.uniform(0, 2 * np.pi))
    paths = [(0, complex(round(main.real, 3), round(main.imag, 3)))]
    span = min(tde.header_mode(mode).window - tde.LAG_P, tde.FB_TAPS + 1)
    while len(paths) <= count:
        delay = int(rng.integers(1, span))
        if all(abs(delay - other) > 2 for other, _ in paths):
            gain = rng.uniform(0.19, 0.5) * cmath.exp(1j * rng.uniform(0, 2 * np.pi))
            paths.append((delay, complex(round(gain.real, 3), round(gain.imag, 3))))
    return tuple(paths)


def far_echoes(rng, mode):
    """Two strong echoes late in the feedback span, whose body data reach the near lags."""
    main = cmath.exp(1j * rng.uniform(0, 2 * np.pi))
    paths = [(0, complex(round(main.real, 3), round(main.imag, 3)))]
    while len(paths) < 3:
        delay = int(rng.integers(180, tde.FB_TAPS + 1))
        if all(abs(delay - other) > 2 for other, _ in paths):
            gain = rng.uniform(0.45, 0.5) * cmath.exp(1j * rng.uniform(0, 2 * np.pi))
            paths.append((delay, complex(round(gain.real, 3), round(gain.imag, 3))))
    return tuple(paths)


def floor_studies(streams):
    studies = [FloorStudy(f"{mode.name} {name}, one path", mode.code, constellation,
                          streams=streams if constellation == 3 else max(streams // 4, 10))
               for mode in tde.HEADER_MODES for constellation, name in enumerate(tde.CONSTELLATION_NAMES)]
    studies += [FloorStudy(f"{mode.name} 64QAM, random echoes, {count}", mode.code, 3, RANDOM_ECHOES + str(count),
                           streams=streams)
                for mode in tde.HEADER_MODES for count in (1, 2)]
    studies += [FloorStudy(f"{mode.name} 64QAM, two strong far echoes", mode.code, 3, FAR_ECHOES, streams=streams)
                for mode in tde.HEADER_MODES]
    studies += [FloorStudy(f"{mode.name} 64QAM, random echoes, 2, avg_shift {shift}", mode.code, 3,
                           RANDOM_ECHOES + "2", streams=streams // 2, config=(("avg_shift", shift),))
                for mode in tde.HEADER_MODES for shift in (0, 1, 3)]
    return studies


def floor_survey(streams):
    studies = []
    for mode in tde.HEADER_MODES:
        for degrees in (0, 20, 45):
            studies.append(FloorStudy(f"{mode.name} 64QAM, main path at {degrees} deg", mode.code, 3,
                                      ((0, cmath.exp(1j * np.radians(degrees))),), streams, judged=False))
    return studies


class EstimateReceiver(tde.Receiver):
    """The receiver up to the seeding, for the floor check."""

    def equalize(self, u_i, u_q, fff, fbf, config):
        return [], None


def evaluate_floor(study):
    mode = tde.header_mode(study.mode)
    config = tde.Config.from_word(tde.DEFAULT_WORD).changed(header_mode=study.mode,
                                                            constellation=study.constellation, **dict(study.config))
    result = FloorResult(study)
    rng = np.random.default_rng(zlib.crc32(study.name.encode()))
    for stream in range(study.streams):
        if study.paths == FAR_ECHOES:
            paths = far_echoes(rng, study.mode)
        elif isinstance(study.paths, str):
            paths = random_echoes(rng, study.mode, int(study.paths[len(RANDOM_ECHOES):]))
        else:
            paths = study.paths
        true_lags = {tde.LAG_P + delay for delay, _ in paths}
        tx = tde.transmit(study.mode, [study.constellation] * (FLOOR_FRAMES + 1),
                          zlib.crc32(f"{study.name} {stream}".encode()), FLOOR_LEAD)
        r_i, r_q = tde.channel(tx.i, tx.q, paths)
        end = tx.header_starts[FLOOR_FRAMES] + 40
        receiver = EstimateReceiver(config)
        receiver.run(r_i[:end], r_q[:end])
        records = [record for record in receiver.frames if record.hit]
        if len(records) < FLOOR_FRAMES or records[0].header_start != FLOOR_LEAD:
            result.lost_frames += 1
            continue

        for record in records[:FLOOR_FRAMES]:
            slots = tde.Receiver.strongest_taps(record.average[0], record.average[1], mode)
            read_i, read_q, bound = tde.Receiver.read_estimate(record.average[0], record.average[1], mode,
                                                               record.depth, slots, record.header)
            limits = config.est_threshold + bound
            level = np.abs(read_i) + np.abs(read_q)
            floor = np.array([lag not in true_lags for lag in range(mode.window)])
            ratio = np.where(floor, level[:mode.window] / limits[:mode.window], 0)
            lag = int(np.argmax(ratio))
            if ratio[lag] > result.floors.get(record.depth, (-1,))[0]:
                result.floors[record.depth] = (float(ratio[lag]), int(level[lag]), lag)
            hq_i, hq_q = record.estimate
            used = set(int(tap) for tap in np.nonzero((hq_i != 0) | (hq_q != 0))[0])
            if used - true_lags or tde.LAG_P not in used:
                result.ghost_frames += 1
    return result


def header_floor(mode):
    # The header alone, with silence around it, gives the part of the floor that the correction removes.
    constellation = 3
    stream = np.zeros(FLOOR_LEAD + mode.header_len + 600, dtype=np.int64)
    stream[FLOOR_LEAD:FLOOR_LEAD + mode.header_len] = tde.header_chips(mode) * mode.amplitudes[constellation]
    receiver = tde.Receiver()
    receiver.r_i, receiver.r_q = stream, stream.copy()
    h_i, h_q = receiver.correlate(FLOOR_LEAD + mode.offset - tde.LAG_P, mode, constellation)
    level = (np.abs(h_i) + np.abs(h_q))[:mode.window]
    level[tde.LAG_P] = 0
    slots = tde.Receiver.strongest_taps(h_i, h_q, mode)
    floor_i, floor_q = tde.Receiver.header_floor(slots, mode)
    corrected = (np.abs(h_i - floor_i) + np.abs(h_q - floor_q))[:mode.window]
    corrected[tde.LAG_P] = 0
    return int(level.max()), int(level.argmax()), int(corrected.max())


# REPORT
def body_columns(bodies):
    cells = [str(count) for count in bodies[:2]] + ["-"] * (2 - len(bodies[:2]))
    return cells + [str(sum(bodies[2:])) if len(bodies) > 2 else "-"]


def print_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print()
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def floor_rows(results, depths):
    rows = []
    for r in results:
        cells = []
        for depth in depths:
            if depth in r.floors:
                ratio, level, lag = r.floors[depth]
                cells.append(f"{level} at {lag} / {round(level / ratio)}")
            else:
                cells.append("-")
        margin = r.margin
        verdict = ("pass" if r.clean else "FAIL") if r.study.judged else "-"
        rows.append((r.study.name, str(r.study.streams - r.lost_frames), *cells,
                     "-" if margin is None else f"{margin:.2f}", str(r.ghost_frames), verdict))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="run scenarios whose name contains one of these")
    parser.add_argument("--jobs", type=int, default=min(15, os.cpu_count() or 1))
    parser.add_argument("--floor-streams", type=int, default=200,
                        help="streams of five frames per header mode and channel at 64QAM in the floor check")
    parser.add_argument("--coverage", type=int, default=0,
                        help="channels per header mode and population in the echo coverage survey")
    parser.add_argument("--survey", action="store_true",
                        help="also measure the floor on phases and echoes, the survey channels and far echoes")
    args = parser.parse_args()

    checks = self_checks()
    for name, ok in checks:
        if not ok:
            print(f"FAIL self-check: {name}")

    def wanted(name):
        return not args.names or any(word in name for word in args.names)

    groups = [(title, [scenario for scenario in make() if wanted(scenario.name)])
              for title, make in GROUPS + (SURVEY_GROUPS if args.survey else ())]
    groups = [(title, scenarios) for title, scenarios in groups if scenarios]
    studies = [study for study in floor_studies(args.floor_streams) + (floor_survey(args.floor_streams)
               if args.survey else []) if wanted(study.name)]
    far_tasks = [(code, delay) for code, delays in FAR_DELAYS.items() for delay in delays] if args.survey else []
    if not groups and not studies and not args.coverage:
        print("no scenario matches")
        return 1
    with ProcessPoolExecutor(args.jobs) as pool:
        results = {title: list(pool.map(evaluate, scenarios)) for title, scenarios in groups}
        floors = list(pool.map(evaluate_floor, studies))
        far = list(pool.map(far_echo_search, far_tasks))
        coverage = list(pool.map(coverage_run, [(mode.code, population, index) for mode in tde.HEADER_MODES
                                                for population in range(len(COVERAGE_POPULATIONS))
                                                for index in range(args.coverage)]))

    header = ("scenario", "frames", "checked", "errors", "tail", "end", "rest", "frame 0",
              "frame 1", "later", "ghosts", "mse dB", "notes", "result")
    rows = []
    for title, group in results.items():
        rows.append((f"[{title}]",) + ("",) * (len(header) - 1))
        rows += [(r.scenario.name, f"{r.frames_out}/{r.frames_in}", str(r.checked), str(r.errors),
                  *[str(count) for count in r.regions], *body_columns(r.bodies), str(r.ghosts),
                  "-" if r.mse_db is None else f"{r.mse_db:.1f}", "; ".join(r.notes) or "-",
                  ("pass" if r.clean else "FAIL") if r.scenario.judged else "-") for r in group]
    if rows:
        print_table(header, rows)

    if floors:
        depths = range(tde.DEPTH_MAX + 1)
        print_table(("floor, frames 1 to 5 after acquisition", "streams",
                     *[f"depth {depth}: floor at lag / threshold" for depth in depths],
                     "margin", "ghost frames", "result"), floor_rows(floors, depths))
    if args.survey:
        print_table(("header alone, 64QAM", "largest floor tap", "at lag", "after the correction"),
                    [(mode.name, *[str(value) for value in header_floor(mode)]) for mode in tde.HEADER_MODES])
    if coverage:
        print_table(("echo coverage, 64QAM, no noise", "population", "channels",
                     *[f"wrong in body {body + 1}" for body in range(COVERAGE_FRAMES)], "bodies lost",
                     "with a floor tap"), coverage_rows(coverage))
    if far:
        print_table(("far echo, 64QAM, first body", "delay", "lag", "smallest gain with errors", "errors"),
                    [(tde.header_mode(code).name, str(delay), str(delay + tde.LAG_P),
                      "-" if gain is None else f"{gain:.2f}", str(errors)) for code, delay, gain, errors in far])

    statuses = ([ok for _, ok in checks] + [r.clean for group in results.values() for r in group if r.scenario.judged]
                + [r.clean for r in floors if r.study.judged])
    passed = sum(statuses)
    failed = len(statuses) - passed
    print(f"check_model: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
