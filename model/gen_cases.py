#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : writes the testbench case files from the model
# ----------------------------------------------------------------------------

import math
import os
import re

from arith import round_shift, unsigned
from casefile import FRAME_GAP, Case
from panel import CoefSet
from tables import split_word
import timeline
from timeline import span
import top as regs

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

PACKAGE = os.path.join(ROOT, "rtl", "common", "gde_farrow_pkg.sv")


def package_taps(default=4):
    try:
        with open(PACKAGE) as handle:
            found = re.search(r"FARROW_TAPS\s*=\s*(\d+)", handle.read())
    except OSError:
        return default
    return int(found.group(1)) if found else default


TAPS = package_taps()
FLUSH = 31 + TAPS // 2
# The tracking case measures every antenna three times with full windows.
FILE_LIMIT = 600 * 1024
TOTAL_LIMIT = 3 * 1024 * 1024

MU_LOW = -8192
MU_HIGH = 40960


# ============================================================================
# Shared steps
# ============================================================================

def random_set(rng, low=1, high=31):
    return CoefSet(rng.randint(low, high), rng.randint(MU_LOW, MU_HIGH),
                   rng.getrandbits(32), rng.getrandbits(32))


def sequencer(case, length=0, period=1, td_delay=8):
    case.apbw(regs.SEQ_OFFSET, 0)
    case.apbw(regs.SEQ_LENGTH, length)
    case.apbw(regs.SEQ_PERIOD, period)
    case.apbw(regs.TD_DELAY, td_delay)


def settle(case):
    """Ticks until every pending commit has reached the paths, with margin."""
    while not case.quiet_pair():
        now = case.stamp()
        if case.td_pending is not None:
            event = case.td_pending
        else:
            event = case.fd_event()
        wait = max(offset + timeline.GUARD - span(stamp, now)[0]
                   for stamp, offset in event.late)
        case.tick(max(wait, 1))
        now = case.stamp()
        case.sync(now, now)


def traffic(case, cycles, fd=True, td=True, antennas=None, lanes=range(4),
            signal=None):
    for _ in range(cycles):
        for lane in lanes:
            choice = antennas[lane] if antennas else range(8)
            if fd:
                ant = case.rng.choice(choice)
                sample = signal(lane, ant, "fd") if signal else case.random_sample()
                case.fh(lane, ant, case.rng.random() < 0.125, *sample)
            if td:
                ant = case.rng.choice(choice)
                sample = signal(lane, ant, "td") if signal else case.random_sample()
                case.ifft(lane, ant, *sample)
        case.tick()


def every_antenna(case, rounds):
    """Traffic that gives every antenna of every lane samples on both paths."""
    for number in range(rounds):
        for position in range(8):
            for lane in range(4):
                case.fh(lane, position, number == 0, *case.random_sample())
                case.ifft(lane, (position + lane) % 8, *case.random_sample())
            case.tick()


def flush(case, lanes=range(4)):
    for _ in range(FLUSH):
        orders = {lane: case.rng.sample(range(8), 8) for lane in lanes}
        for position in range(8):
            for lane in lanes:
                case.ifft(lane, orders[lane][position], 0, 0)
            case.tick()


class Sinusoids:
    """Smooth test signals, one a lane, antenna and path."""

    def __init__(self, rng, amplitude=12000):
        self.rng = rng
        self.amplitude = amplitude
        self.state = {}

    def __call__(self, lane, ant, path):
        key = (lane, ant, path)
        if key not in self.state:
            self.state[key] = [0, self.rng.uniform(0.01, 0.06), self.rng.random()]
        entry = self.state[key]
        angle = 2 * math.pi * (entry[1] * entry[0] + entry[2])
        entry[0] += 1
        return (int(round(self.amplitude * math.cos(angle))),
                int(round(self.amplitude * math.sin(angle))))


# ============================================================================
# Workload
# ============================================================================

def workload():
    case = Case("workload", seed=101, taps=TAPS)
    case.comment("sustained full-rate traffic on every lane and both paths")
    case.apbr(regs.ID)
    sequencer(case, td_delay=4)
    case.load_sine(0xF)

    for ant in range(32):
        case.write_set(ant, random_set(case.rng))
    case.commit()
    case.apbw(regs.CTRL, 3)

    case.figure("samples_per_cycle")
    traffic(case, 1000)
    case.endfigure()

    case.comment("flush of the delay lines")
    flush(case)
    case.drain(64)
    return case


def carry_pair(factor, other, bit=3):
    """Operands x, y for which x * other + y * factor lies exactly on a
    rounding point and y times the low byte of factor has the given bit set,
    so that a lost bit of that partial product lowers the rounded result."""
    if other % 2 == 0:
        return None
    inverse = pow(other, -1, 1 << 15)
    for magnitude in range(1, 1 << 12):
        for y in (magnitude, -magnitude):
            if not (y * (factor & 0xFF) >> bit) & 1:
                continue
            x = (-(y * factor + (1 << 14)) * inverse) % (1 << 15)
            if x >= 1 << 14:
                x -= 1 << 15
            if abs(round_shift(x * other + y * factor, 15)) < 32767:
                return x, y
    return None


# ============================================================================
# Impulse
# ============================================================================

def impulse():
    case = Case("impulse", seed=202, taps=TAPS)
    case.comment("impulses at mu = 0 at the smallest, middle and largest delays")
    sequencer(case, td_delay=4)
    case.load_sine(0xF)

    delays = [1, 16, 31, 2, 15, 30, 8, 24]
    for ant in range(32):
        lane = ant >> 3
        coef = CoefSet(delays[(ant + 3 * lane) % 8], 0, case.rng.getrandbits(32),
                       case.rng.getrandbits(32))
        case.write_set(ant, coef)
    case.commit()
    case.apbw(regs.CTRL, 3)

    case.figure("fd_latency_cycles")
    orders = [case.rng.sample(range(8), 8) for _ in range(4)]
    for position in range(8):
        for lane in range(4):
            case.fh(lane, orders[lane][position], 1, 0x4000, -0x2000)
        case.tick()
    case.tick(16)
    case.endfigure()

    case.figure("td_latency_cycles")
    for rounds in range(1 + FLUSH):
        orders = [case.rng.sample(range(8), 8) for _ in range(4)]
        for position in range(8):
            for lane in range(4):
                value = (0x4000, -0x2000) if rounds == 0 else (0, 0)
                case.ifft(lane, orders[lane][position], *value)
            case.tick()
    case.endfigure()

    # The low accumulator and ramp bits reach the table index only through a
    # carry, so each start phase sits 12 LSBs under a boundary.
    case.comment("start phases just under an index boundary and a small ramp")
    for ant in range(32):
        old = case.top.store[ant]
        start = unsigned(((37 * ant + 1) % 1024 << 22) - 12, 32)
        case.write_set(ant, CoefSet(old.d_int, old.mu, 8, start))
    case.commit()
    for number in range(4):
        for position in range(8):
            for lane in range(4):
                case.fh(lane, position, number == 0, 0x4000, 0x2000)
            case.tick()

    case.comment("products that sum exactly to a rounding point")
    table = case.top.slices[0].sine_table
    operands = {}
    for ant in range(32):
        index = (5 + 29 * ant) % 256
        while True:
            cosine, sine = split_word(table[index])
            on_q = carry_pair(cosine, sine)
            on_i = carry_pair(cosine, -sine)
            if on_q and on_i:
                break
            index = (index + 1) % 256
        operands[ant] = [on_q, (on_i[1], on_i[0])]
        old = case.top.store[ant]
        case.write_set(ant, CoefSet(old.d_int, old.mu, 0, index << 22))
    case.commit()
    for number in range(2):
        for position in range(8):
            for lane in range(4):
                case.fh(lane, position, number == 0, *operands[8 * lane + position][number])
            case.tick()

    # Every accumulator holds a phase away from 0 here, and after the reset a
    # sample that is not first must add the cleared ramp to a cleared phase.
    case.comment("reset, then samples that continue the accumulators")
    for slice_model in case.top.slices:
        assert all(value >> 22 for value in slice_model.accumulator)
    case.drain(64)
    case.reset()
    case.apbw(regs.CTRL, 3)
    for number in range(2):
        for position in range(8):
            for lane in range(4):
                case.fh(lane, position, 0, 0x4000, -0x2000)
            case.tick()
    case.drain(64)
    return case


# ============================================================================
# Calibration
# ============================================================================

class Channel:
    """Loopback of each antenna: its own delay and phase plus the active set."""

    def __init__(self, case):
        self.case = case
        self.delay = {}
        self.phase = {}
        self.amplitudes = {}

    def arrival(self, ant):
        delay, phase = self.case.applied(ant)
        return delay + self.delay[ant], phase + self.phase[ant]

    def set_phase_seen(self, ant, seen):
        """Sets the antenna's own phase so that the engine sees 'seen' turns."""
        _, applied = self.case.applied(ant)
        self.phase[ant] = seen - applied


def measure(case, channel, ant, spacing=9, count=None):
    case.apbw(regs.CAL_START, 0x100 | ant)
    delay, phase = channel.arrival(ant)
    amplitudes = channel.amplitudes.get(ant, [3000] * 8)
    if count is None:
        count = case.top.regs[regs.CAL_WINDOW]
    for _ in range(count):
        index = case.top.engine.tone_index
        case.lb(ant, *case.tone_sample(index, delay, phase, amplitudes))
        case.tick(spacing)
    result = case.waitcal()
    case.read_cal()
    return result


def idle_loopback(case, ant, count, spacing=9):
    for _ in range(count):
        case.lb(ant, *case.random_sample())
        case.tick(spacing)


def arrival_error(case, channel, ant):
    delay, _ = channel.arrival(ant)
    return delay - case.top.regs[regs.CAL_TARGET] / 65536.0


def engine_settings(case):
    case.apbw(regs.CAL_WINDOW, 128)
    case.apbw(regs.CAL_THRESHOLD, 2000)
    case.apbw(regs.CAL_TARGET, 8 << 16)
    case.apbw(regs.CAL_GAIN, 1)
    case.apbw(regs.CAL_FFT, 12)
    case.apbw(regs.CAL_FIRST_BIN, -1638 & 0xFFFF)
    case.apbw(regs.CAL_LOOP_DELAY, 32)
    case.apbw(regs.CTRL, 0xC)


def calibration():
    case = Case("calibration", seed=303, taps=TAPS)
    case.comment("loopback measurements, tracking loop and void rules")
    case.apbr(regs.ID)
    sequencer(case)
    case.load_tone()
    engine_settings(case)

    channel = Channel(case)
    start_set = CoefSet(4, 0x2000, 0, 0)
    antennas = [3, 5, 6, 7, 9, 12, 17, 20, 21, 27, 28]
    for ant in antennas:
        case.write_set(ant, start_set)
        channel.delay[ant] = 1.5
        channel.phase[ant] = 0.0
    for ant in (24, 25):
        case.write_set(ant, CoefSet(6, 0, unsigned(-9830 << 5, 32), 0x40000000))
    case.commit()

    case.frame()
    case.tick(FRAME_GAP + 4)

    case.comment("two antennas of different delay converge to the target")
    channel.delay[3], channel.phase[3] = 2.30, 0.10
    channel.delay[12], channel.phase[12] = 4.85, -0.20
    measure(case, channel, 3)
    case.read_store(3)
    case.commit()
    measure(case, channel, 12)
    case.commit()
    for step in range(6):
        if step < 4:
            channel.delay[3] += 0.35
            channel.delay[12] -= 0.27
        measure(case, channel, 3)
        measure(case, channel, 12)
        case.commit()
    for ant in (3, 12):
        assert abs(arrival_error(case, channel, ant)) < 0.15, arrival_error(case, channel, ant)
    case.read_store(12)

    case.comment("phase estimates alternating across a half turn")
    case.apbw(regs.CAL_GAIN, 2)
    channel.delay[20] = 3.0
    for step in range(4):
        channel.set_phase_seen(20, 0.49 if step % 2 == 0 else -0.49)
        measure(case, channel, 20)
        case.commit()
    case.read_store(20)
    case.apbw(regs.CAL_GAIN, 1)

    case.comment("corrections just below and just above the delay range")
    channel.delay[27] = 7.6
    channel.delay[28] = -24.4
    for ant in (27, 28):
        for _ in range(2):
            result = measure(case, channel, ant)
            assert result.clamp
            case.read_store(ant)
            case.commit()

    case.comment("muted tones and an empty window")
    channel.delay[5] = 2.2
    channel.amplitudes[5] = [3000, 3000, 0, 3000, 3000, 3000, 3000, 3000]
    assert measure(case, channel, 5).void == 1
    channel.delay[6] = 2.2
    channel.amplitudes[6] = [0] * 8
    assert measure(case, channel, 6).void == 1
    case.apbw(regs.CAL_WINDOW, 0)
    channel.delay[7] = 2.2
    assert measure(case, channel, 7).void == 3
    case.read_store(7)

    case.comment("equal arrivals measured from aligned and unaligned tone indices")
    case.apbw(regs.CAL_WINDOW, 256)
    case.frame()
    case.tick(FRAME_GAP + 4)
    for ant in (9, 17):
        channel.delay[ant] = 3.7
        channel.phase[ant] = 0.3
    first = measure(case, channel, 9)
    idle_loopback(case, 30, 37)
    second = measure(case, channel, 17)
    assert (first.delay, first.phase) == (second.delay, second.phase)
    case.commit()
    case.apbw(regs.CAL_WINDOW, 128)

    case.comment("measurements that must be void for a missing or late commit")
    measure(case, channel, 9)
    result = measure(case, channel, 9)
    assert result.void == 8, result.void
    case.commit()

    case.apbw(regs.CAL_START, 0x100 | 17)
    delay, phase = channel.arrival(17)
    for position in range(128):
        if position == 40:
            case.apbw(regs.COMMIT, 1)
            case.tick(64)
        index = case.top.engine.tone_index
        case.lb(17, *case.tone_sample(index, delay, phase, [3000] * 8))
        case.tick(9)
    assert case.waitcal().void == 8
    case.read_cal()

    case.apbw(regs.CAL_LOOP_DELAY, 0x2000)
    case.commit()
    assert measure(case, channel, 17).void == 8
    case.apbw(regs.CAL_LOOP_DELAY, 32)

    # S7: the td commit must not end the pending state of an estimate that
    # the fd commit did not take
    case.comment("estimate that leaves between the fd and td commits")
    case.apbw(regs.TD_DELAY, 3000)
    case.apbw(regs.COMMIT, 1)
    case.tick(64)
    assert measure(case, channel, 9).void == 0
    settle(case)
    case.tick(case.top.regs[regs.CAL_LOOP_DELAY] + timeline.GUARD)
    assert measure(case, channel, 9).void == 8
    case.apbw(regs.TD_DELAY, 8)
    case.commit()
    assert measure(case, channel, 9).void == 0
    case.commit()

    case.comment("fraction in the ramp")
    case.apbw(regs.CTRL, 0x4)
    for _ in range(2):
        measure(case, channel, 3)
        case.read_store(3)
        case.commit()

    case.comment("first estimates seeded from sets that carry a ramp")
    for ant, control in ((24, 0xC), (25, 0x4)):
        case.apbw(regs.CTRL, control)
        channel.delay[ant] = 1.9
        channel.phase[ant] = -0.15
        measure(case, channel, ant)
        case.read_store(ant)
        case.commit()

    case.comment("estimate with tracking off leaves the store")
    case.apbw(regs.CTRL, 0x8)
    measure(case, channel, 12)
    case.read_store(12)
    case.commit()
    case.apbw(regs.CTRL, 0xC)

    case.comment("a start while a window is open is ignored")
    case.apbw(regs.CAL_START, 0x100 | 3)
    case.apbw(regs.CAL_START, 0x100 | 12)
    delay, phase = channel.arrival(3)
    for _ in range(128):
        index = case.top.engine.tone_index
        case.lb(3, *case.tone_sample(index, delay, phase, [3000] * 8))
        case.tick(9)
    assert case.waitcal().ant == 3
    case.read_cal()
    case.commit()

    case.comment("bursts into the input FIFO")
    case.apbw(regs.CAL_WINDOW, 32)
    for ant, burst in ((21, 8), (21, 24)):
        case.apbw(regs.CAL_START, 0x100 | ant)
        delay, phase = channel.arrival(ant)
        for position in range(32):
            index = case.top.engine.tone_index
            case.lb(ant, *case.tone_sample(index, delay, phase, [3000] * 8))
            case.tick(1 if position < burst else 9)
        result = case.waitcal()
        case.read_cal()
        assert bool(result.void & 4) == (burst > 8), result.void
        case.read_store(ant)
        case.commit()
    case.apbw(regs.CAL_WINDOW, 128)

    # The tone table and the loop states are kept, but the flags are not, so
    # the first estimate of a tracked antenna is seeded from the store again.
    case.comment("reset with an antenna pending and others tracked")
    assert measure(case, channel, 12).void == 0
    case.drain(16)
    case.reset()
    sequencer(case)
    engine_settings(case)
    case.frame()
    case.tick(FRAME_GAP + 4)
    assert measure(case, channel, 12).void == 0
    case.read_store(12)
    case.commit()
    case.write_set(3, start_set)
    case.commit()
    for _ in range(2):
        assert measure(case, channel, 3).void == 0
        case.read_store(3)
        case.commit()

    # Antenna 15 keeps its d_int across an integer only if the d_int last
    # issued to it survives the estimate of another antenna in between.
    case.comment("hysteresis held across another antenna's estimate")
    case.write_set(15, start_set)
    case.commit()
    channel.delay[15], channel.phase[15] = 2.1, 0.05
    assert measure(case, channel, 15).void == 0
    case.commit()
    issued = case.top.engine.last_d_int[15]
    assert measure(case, channel, 3).void == 0
    case.commit()
    channel.delay[15] -= 0.4
    assert measure(case, channel, 15).void == 0
    whole = ((case.top.engine.delay_state[15] + 1) >> 1) >> 15
    assert case.top.engine.last_d_int[15] == issued != whole, (issued, whole)
    case.read_store(15)
    case.commit()

    case.drain(16)
    return case


# ============================================================================
# Tracking against the store
# ============================================================================

# An estimate that the store does not take, or a set that software writes
# over an estimate, must make the next measurement seed the state from the
# store again, so that each residual is added once to the set that the paths
# applied while it was measured.
def tracking():
    case = Case("tracking", seed=317, taps=TAPS)
    case.comment("tracking against the set that the paths apply")
    # The bench plays this case after the calibration and hysteresis cases,
    # so it starts from a reset.
    case.drain(16)
    case.reset()
    case.apbr(regs.ID)
    sequencer(case)
    case.load_tone()
    case.apbw(regs.CAL_WINDOW, 256)
    case.apbw(regs.CAL_THRESHOLD, 2000)
    case.apbw(regs.CAL_TARGET, round(9.5 * 65536))
    case.apbw(regs.CAL_GAIN, 0)
    case.apbw(regs.CAL_LOOP_DELAY, 32)
    case.apbw(regs.CTRL, 0)
    case.frame()
    case.tick(FRAME_GAP + 4)

    channel = Channel(case)
    precision = 0.01

    # Antenna 2 holds the reset set, below the Farrow centre, and antenna 6 a
    # set above it.
    case.comment("estimates with tracking off, then one with tracking on")
    case.write_set(6, CoefSet(3, 0x1000, 0, 0))
    case.commit()
    for ant in (2, 6):
        case.apbw(regs.CTRL, 0)
        channel.delay[ant], channel.phase[ant] = 4.738, 0.1
        for _ in range(2):
            assert measure(case, channel, ant).void == 0
            case.commit()
        case.apbw(regs.CTRL, 0x4)
        assert measure(case, channel, ant).void == 0
        case.read_store(ant)
        case.commit()
        assert abs(arrival_error(case, channel, ant)) < precision
        assert measure(case, channel, ant).void == 0
        case.commit()

    case.comment("software set over a tracked antenna")
    case.write_set(14, CoefSet(4, 0x2000, 0, 0))
    case.commit()
    channel.delay[14], channel.phase[14] = 2.6, 0.05
    for _ in range(2):
        assert measure(case, channel, 14).void == 0
        case.commit()
    assert abs(arrival_error(case, channel, 14)) < precision
    tracked = case.top.store[14]
    case.write_set(14, CoefSet(tracked.d_int + 2, tracked.mu, tracked.ramp, tracked.start))
    case.commit()
    assert measure(case, channel, 14).void == 0
    case.read_store(14)
    case.commit()
    assert abs(arrival_error(case, channel, 14)) < precision
    assert measure(case, channel, 14).void == 0
    case.commit()

    # The channel drifts while tracking is off, so an estimate that the
    # store does not take carries a residual that the paths never applied.
    # Every antenna goes through it, since each has its own bit in the store.
    case.comment("estimates with tracking off over every tracked antenna")
    case.apbw(regs.CTRL, 0x4)
    for ant in range(32):
        channel.delay[ant], channel.phase[ant] = 2.0 + 0.1 * ant, 0.01 * ant
        assert measure(case, channel, ant).void == 0
    case.commit()
    case.apbw(regs.CTRL, 0)
    for ant in range(32):
        channel.delay[ant] += 0.8
        assert measure(case, channel, ant).void == 0
    case.commit()
    case.apbw(regs.CTRL, 0x4)
    for ant in range(32):
        assert measure(case, channel, ant).void == 0
    case.commit()
    for ant in range(32):
        case.read_store(ant)
        assert abs(arrival_error(case, channel, ant)) < precision

    case.drain(16)
    return case


# ============================================================================
# Software sets against the tracking loop
# ============================================================================

def measure_around(case, channel, ant, position=None, access=None, spacing=8,
                   status_only=False):
    """A measurement whose window holds an access after 'position' samples."""
    case.apbw(regs.CAL_START, 0x100 | ant)
    delay, phase = channel.arrival(ant)
    for number in range(case.top.regs[regs.CAL_WINDOW]):
        if number == position:
            access()
        index = case.top.engine.tone_index
        case.lb(ant, *case.tone_sample(index, delay, phase, [3000] * 8))
        case.tick(spacing)
    result = case.waitcal()
    if status_only:
        case.apbr(regs.CAL_STATUS)
    else:
        case.read_cal()
    return result


def shifted(coef, steps):
    return CoefSet(coef.d_int + steps, coef.mu, coef.ramp, coef.start)


# A set that software writes is pending until a commit pair copies it, as an
# estimate is, so a window that opens before that pair, or a write of the
# antenna while it is measured, leaves the measurement void. Otherwise the
# loop would add a residual measured on the applied set to the written one.
def writes():
    case = Case("writes", seed=331, taps=TAPS)
    case.comment("software sets against measurements of the same antenna")
    # The bench plays this case after the tracking case.
    case.drain(16)
    case.reset()
    case.apbr(regs.ID)
    sequencer(case)
    case.load_tone()

    def settings():
        case.apbw(regs.CAL_WINDOW, 256)
        case.apbw(regs.CAL_THRESHOLD, 0)
        case.apbw(regs.CAL_TARGET, 0x09A000)
        case.apbw(regs.CAL_GAIN, 0)
        case.apbw(regs.CAL_LOOP_DELAY, 0)
        case.apbw(regs.CTRL, 0x4)
        case.frame()
        case.tick(FRAME_GAP + 4)

    settings()
    channel = Channel(case)
    precision = 0.002

    case.comment("set with d_int 2 larger over the tracked antenna 3")
    channel.delay[3], channel.phase[3] = 4.6, 0.1
    for _ in range(2):
        assert measure(case, channel, 3, spacing=8).void == 0
        case.commit()
    assert abs(arrival_error(case, channel, 3)) < precision
    case.read_store(3)
    case.write_set(3, shifted(case.top.store[3], 2))
    assert measure(case, channel, 3, spacing=8).void == 8
    case.read_store(3)
    case.commit()
    assert measure(case, channel, 3, spacing=8).void == 0
    case.read_store(3)
    case.commit()
    assert abs(arrival_error(case, channel, 3)) < precision

    # Antenna 19 differs from antenna 3 in one bit.
    case.comment("writes inside the window of antenna 3")
    case.write_set(19, CoefSet(6, 0, 0, 0))
    case.commit()
    result = measure_around(case, channel, 3, 100,
                            lambda: case.write_set(19, CoefSet(7, 0, 0, 0)), spacing=8)
    assert result.void == 0
    case.commit()
    lowered = shifted(case.top.store[3], -1)
    result = measure_around(case, channel, 3, 100,
                            lambda: case.write_set(3, lowered), spacing=8)
    assert result.void == 8
    case.read_store(3)
    case.commit()
    assert measure(case, channel, 3, spacing=8).void == 0
    case.read_store(3)
    case.commit()
    assert abs(arrival_error(case, channel, 3)) < precision

    case.comment("set written between the fd and td commits")
    case.apbw(regs.TD_DELAY, 3000)
    case.apbw(regs.COMMIT, 1)
    case.tick(64)
    case.write_set(3, shifted(case.top.store[3], 1))
    settle(case)
    case.tick(timeline.GUARD)
    assert measure(case, channel, 3, spacing=8).void == 8
    case.apbw(regs.TD_DELAY, 8)
    case.commit()
    assert measure(case, channel, 3, spacing=8).void == 0
    case.read_store(3)
    case.commit()
    assert abs(arrival_error(case, channel, 3)) < precision

    # Each antenna's own write must leave it pending, and a write of antenna
    # 0 must leave every other antenna as it was.
    case.comment("short windows of every antenna after writes")
    case.apbw(regs.CAL_WINDOW, 8)
    for ant in range(32):
        channel.delay.setdefault(ant, 4.6)
        channel.phase.setdefault(ant, 0.01 * ant)
        case.write_set(ant, CoefSet(5, 0, 0, 0))
        assert measure_around(case, channel, ant, status_only=True).void == 8
    case.commit()
    case.write_set(0, CoefSet(6, 0, 0, 0))
    for ant in range(1, 32):
        assert measure_around(case, channel, ant, status_only=True).void == 0
    case.commit()

    # The reset set is applied at the Farrow centre c.
    case.comment("first measurement of antenna 28 after a reset and a write")
    case.drain(16)
    case.reset()
    sequencer(case)
    settings()
    channel.delay[28], channel.phase[28] = 4.6, -0.2
    case.write_set(28, CoefSet(case.top.engine.centre + 4, 0, 0, 0))
    assert measure(case, channel, 28, spacing=8).void == 8
    case.read_store(28)
    case.commit()
    assert measure(case, channel, 28, spacing=8).void == 0
    case.read_store(28)
    case.commit()
    assert abs(arrival_error(case, channel, 28)) < precision

    case.drain(16)
    return case


# ============================================================================
# Commits
# ============================================================================

def commits():
    case = Case("commits", seed=404, taps=TAPS)
    case.comment("commit pairs against occasions, beats and delay edges")
    case.apbr(regs.ID)
    sequencer(case, period=2)
    case.load_sine(0xF)

    for ant in range(32):
        case.write_set(ant, random_set(case.rng, 2, 29))
    case.commit()
    case.apbw(regs.CTRL, 3)
    traffic(case, 40)

    # R1 and a set written between the commits
    case.comment("occasion ending with symbols in flight")
    new_sets = [random_set(case.rng, 2, 29) for _ in range(4)]
    for index, coef in enumerate(new_sets):
        for ant in range(index, 32, 4):
            case.write_set(ant, coef)
    case.apbw(regs.SEQ_LENGTH, 0xFFFFFF)
    case.apbw(regs.TD_DELAY, 2500)
    case.frame()
    case.tick(8)
    case.apbw(regs.COMMIT, 1)
    case.apbr(regs.COMMIT, mask=3)
    traffic(case, 60)
    case.frame()
    case.tick()
    traffic(case, timeline.GUARD + timeline.LATENCY + 4, fd=False)
    traffic(case, 40)

    case.comment("set written between the fd and td commits")
    held = random_set(case.rng, 2, 29)
    for ant in (11, 26):
        case.write_set(ant, held)
    traffic(case, 60, antennas=[range(8), [3, 2], [2, 1], [2, 4]])
    settle(case)
    traffic(case, 40, antennas=[range(8), [3, 2], [2, 1], [2, 4]])
    case.read_store(11)
    case.apbr(regs.COMMIT, mask=3)
    case.apbw(regs.TD_DELAY, 8)
    case.apbw(regs.SEQ_LENGTH, 0)
    case.commit()
    traffic(case, 40, antennas=[range(8), [3, 2], [2, 1], [2, 4]])

    # R2: the next pair is asked for in every cycle around the held beats
    case.comment("commit requested in every cycle around the held beats")
    case.apbw(regs.SEQ_LENGTH, 700)
    case.apbw(regs.TD_DELAY, 800)
    for step, gap in enumerate(range(96, 116)):
        first = (step * 5) % 32
        second = (first + 8 + 3 * (step % 3)) % 32
        fresh = random_set(case.rng, 2, 29)
        case.stage(fresh)
        if case.since_occasion == 0:
            case.frame()
            case.tick(4)
        case.frame()
        case.tick(8)
        case.apbw(regs.COMMIT, 1)
        case.tick(16)
        case.frame()
        case.tick(gap)
        case.frame()
        case.tick()
        case.apbw(regs.STAGE_WRITE, 0x100 | first)
        case.apbw(regs.STAGE_WRITE, 0x100 | second)
        case.apbw(regs.COMMIT, 1)
        settle(case)
        case.apbr(regs.COMMIT, mask=3)
        lanes = {first >> 3: [first & 7], second >> 3: [second & 7]}
        for _ in range(6):
            for lane, ants in lanes.items():
                case.fh(lane, ants[0], 0, *case.random_sample())
                case.ifft(lane, ants[0], *case.random_sample())
            case.tick()

    # R4, R5, R6: delay edges and a delay drifting across an integer
    case.comment("delays at the edges and drifting across an integer")
    case.apbw(regs.SEQ_LENGTH, 0)
    case.apbw(regs.TD_DELAY, 8)
    signal = Sinusoids(case.rng)
    steps = {
        0: [(1, MU_LOW), (1, 0), (1, 16384), (2, -8000), (1, 32767), (0, 0)],
        11: [(6, 29491), (6, 36045), (6, 40632), (7, 8520), (7, 0), (6, 32440)],
        21: [(30, 16384), (31, 0), (31, 32768), (30, MU_HIGH), (31, MU_LOW), (31, 16)],
        31: [(1, 0), (31, 0), (1, 0), (31, 32768), (16, 0), (1, MU_LOW)],
    }
    for step in range(6):
        for ant, values in steps.items():
            old = case.top.store[ant]
            case.write_set(ant, CoefSet(values[step][0], values[step][1], old.ramp,
                                        old.start))
        case.commit()
        traffic(case, 24, signal=signal, antennas=[[0, 1, 2], [3, 4], [5, 6], [7, 0]])

    # R10: a pause after the flush
    case.comment("stream pause after the flush")
    traffic(case, 40)
    flush(case)
    case.tick(300)
    traffic(case, 40)

    case.comment("sine table write while the rotation is on")
    case.apbw(regs.SINE_ADDR, 0xF05)
    case.apbw(regs.SINE_DATA, 0x12345678)
    case.apbr(regs.STATUS, mask=1)
    case.apbw(regs.STATUS, 1)
    case.apbr(regs.STATUS, mask=1)
    traffic(case, 16, td=False)

    # The active sets hold the last commit and the shadows newer sets. Both
    # must read 0 after the reset, before and after the next commit.
    case.comment("reset with sets in the shadows that no commit copied")
    for ant in range(32):
        case.write_set(ant, random_set(case.rng, 2, 29))
    case.drain(64)
    case.reset()
    case.read_store(18)
    case.apbw(regs.CTRL, 3)
    every_antenna(case, 4)
    case.commit()
    every_antenna(case, 4)
    case.drain(64)

    case.comment("accesses that end in an error")
    case.apbe(regs.ID)
    case.apbe(0x300)
    case.drain(64)
    return case


# ============================================================================
# Output
# ============================================================================

BUILDERS = [workload, impulse, calibration, tracking, writes, commits]


def main():
    os.makedirs(CASES, exist_ok=True)
    total = 0
    for build in BUILDERS:
        case = build()
        text = case.text()
        path = os.path.join(CASES, case.name + ".txt")
        with open(path, "w") as handle:
            handle.write(text)
        size = len(text.encode())
        total += size
        print("%-12s %7d bytes %6d cycles  fh %5d  ifft %5d  lb %5d" % (
            case.name, size, case.ticks, case.counts["fh"], case.counts["ifft"],
            case.counts["lb"]))
        assert size <= FILE_LIMIT, "%s is larger than %d bytes" % (case.name, FILE_LIMIT)
    assert total <= TOTAL_LIMIT
    print("%-12s %7d bytes" % ("total", total))


if __name__ == "__main__":
    main()
