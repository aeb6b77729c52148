# ----------------------------------------------------------------------------
# engine.py : bit-exact model of the calibration engine
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from arith import fits, round_shift, unsigned, wrap
from panel import CoefSet
from tables import (TONE_BINS, cordic_angles, farrow_centre, fit_weights,
                    split_word)

ACCUMULATOR_BITS = 45
CORDIC_SHIFT = 21
CORDIC_BITS = 26
FIFO_DEPTH = 8

VOID_MAGNITUDE = 1
VOID_WINDOW = 2
VOID_OVERRUN = 4
VOID_COMMIT = 8


@dataclass
class Settings:
    window: int = 0
    threshold: int = 0
    target: int = 0
    gain: int = 0
    frac_time: bool = False
    fft_log2: int = 12
    first_bin: int = 0
    loop_delay: int = 0


@dataclass
class Result:
    ant: int
    void: int
    clamp: bool
    delay: int
    phase: int
    estimate: CoefSet = None
    magnitudes: list = field(default_factory=list)
    angles: list = field(default_factory=list)

    def status(self, busy=False):
        return (int(busy) | (self.void << 1) | (int(self.clamp) << 5)
                | (self.ant << 6))


# ============================================================================
# Correlation, CORDIC and fit
# ============================================================================

def correlate(samples, tone_table):
    """samples: (tone index, I, Q). Returns one (re, im) a tone."""
    sums = []
    for m in TONE_BINS:
        real = 0
        imag = 0
        for index, i, q in samples:
            cosine, sine = split_word(tone_table[(m * index) % 256])
            real += i * cosine + q * sine
            imag += q * cosine - i * sine
        assert fits(real, ACCUMULATOR_BITS) and fits(imag, ACCUMULATOR_BITS)
        sums.append((real, imag))
    return sums


def cordic(real, imag, angles=None):
    """Vectoring CORDIC. Returns (angle, magnitude), angle in 2^-24 turns."""
    if angles is None:
        angles = cordic_angles()
    x = real >> CORDIC_SHIFT
    y = imag >> CORDIC_SHIFT
    angle = 0
    if x < 0:
        x = -x
        y = -y
        angle = 1 << 23
    for step, increment in enumerate(angles):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            angle += increment
        else:
            x, y = x - (y >> step), y + (x >> step)
            angle -= increment
        assert fits(x, CORDIC_BITS) and fits(y, CORDIC_BITS)
    return unsigned(angle, 24), x


def fifo_kept(arrivals):
    """Which window samples the input FIFO keeps, from their arrival cycles."""
    kept = []
    taken = []
    for arrival in arrivals:
        if sum(1 for cycle in taken if cycle > arrival) >= FIFO_DEPTH:
            kept.append(False)
            continue
        cycle = arrival + 2 if not taken else max(arrival + 2, taken[-1] + 8)
        taken.append(cycle)
        kept.append(True)
    return kept


def unwrap(angles):
    unwrapped = [wrap(angles[0], 24)]
    for previous, current in zip(angles, angles[1:]):
        unwrapped.append(unwrapped[-1] + wrap(current - previous, 24))
    assert all(fits(u, 28) for u in unwrapped)
    return unwrapped


def fit(angles):
    """Delay (Q8.16, 24 bits) and phase (turns, 24 bits) of the tone angles."""
    unwrapped = unwrap(angles)
    slope = sum(w * u for w, u in zip(fit_weights(), unwrapped))
    delay = wrap(round_shift(slope, 20), 24)
    phase = unsigned(sum(unwrapped) >> 3, 24)
    return delay, phase


# ============================================================================
# Loop and split
# ============================================================================

def fft_size_log2(setting):
    return min(max(setting, 8), 13)


def ramp_delay(ramp, fft_log2):
    """F(r) in Q.16 samples, -r 2^L / 2^32 rounded half up, r signed."""
    return round_shift(-wrap(ramp, 32), 16 - fft_size_log2(fft_log2))


def seed_phase(seed, first_bin):
    # phase at bin 0 of the set, 24 bits
    return unsigned(seed.start - seed.ramp * first_bin, 32) >> 8


class Engine:
    def __init__(self, taps=4):
        self.centre = farrow_centre(taps)
        self.tone_table = [None] * 256
        self.delay_state = [0] * 32
        self.phase_state = [0] * 32
        self.angles = cordic_angles()
        self.reset()

    def reset(self):
        # The tone table and the loop state are SRAMs and keep their words,
        # but a cleared flag makes the next estimate seed the state again.
        self.tone_index = 0
        self.flag = [False] * 32
        self.last_d_int = [0] * 32
        self.pending = [False] * 32
        self.taken = [False] * 32
        self.measured = None
        self.void_commit = None

    # loopback stream
    def frame(self):
        self.tone_index = 0

    def loopback(self):
        index = self.tone_index
        self.tone_index = (self.tone_index + 1) % 256
        return index

    # The fd commit takes the sets that are in the store at that moment. An
    # estimate that leaves after it stays pending through the td commit.
    def fd_commit(self):
        self.taken = list(self.pending)

    def commit(self):
        self.pending = [pending and not taken
                        for pending, taken in zip(self.pending, self.taken)]
        self.taken = [False] * 32

    # A software write is a change of the set that the paths have not
    # applied, as an estimate is. A write of the measured antenna from the
    # window's opening until the seed is taken voids the measurement, since
    # the seed would not be the set that the window saw.
    def software_write(self, ant):
        self.pending[ant] = True
        self.taken[ant] = False
        if ant == self.measured:
            self.void_commit = True

    def open(self, ant):
        self.measured = ant
        self.void_commit = self.pending[ant]

    def seed_taken(self):
        self.measured = None

    # measurement
    def measure(self, ant, samples, settings, seed, late_commit=False,
                overrun=False, arrivals=None, seed_own=True):
        """Closes one window.

        samples are (tone index, I, Q) of the window and arrivals their
        cycles on lb_, when the FIFO is to decide which are kept. late_commit
        is set when a commit fell inside the window or less than the loop
        delay before it opened, which the caller works out from its timeline.
        seed_own is cfg_seed_own: the store's set is the antenna's last
        estimate. Without a call of open() the window opens here.
        """
        if self.void_commit is None:
            self.open(ant)
        void_commit = self.void_commit
        self.measured = None
        self.void_commit = None

        if arrivals is not None:
            kept = fifo_kept(arrivals)
            overrun = overrun or not all(kept)
            samples = [sample for sample, keep in zip(samples, kept) if keep]
        void = 0
        if settings.window == 0:
            void |= VOID_WINDOW
            samples = []
        if overrun:
            void |= VOID_OVERRUN
        if late_commit or void_commit:
            void |= VOID_COMMIT

        if any(self.tone_table[word] is None for word in range(256)):
            raise ValueError("tone table read before it was written")
        sums = correlate(samples, self.tone_table)
        polar = [cordic(real, imag, self.angles) for real, imag in sums]
        angles = [angle for angle, _ in polar]
        magnitudes = [magnitude for _, magnitude in polar]
        if any(magnitude < settings.threshold for magnitude in magnitudes):
            void |= VOID_MAGNITUDE
        delay, phase = fit(angles)

        result = Result(ant, void, False, delay, phase,
                        magnitudes=magnitudes, angles=angles)
        if void:
            return result
        result.clamp, result.estimate = self.update(ant, delay, phase, settings, seed,
                                                    seed_own)
        self.pending[ant] = True
        self.taken[ant] = False
        return result

    def update(self, ant, delay, phase, settings, seed, seed_own=True):
        residual = wrap(settings.target - delay, 24)
        phase_residual = wrap(-phase, 24)
        log2 = fft_size_log2(settings.fft_log2)

        # The state is carried only while the store holds the estimate made
        # from it. Otherwise the paths applied another set and the state is
        # seeded from that set again.
        carried = self.flag[ant] and seed_own

        # A set below the Farrow centre is applied at the centre.
        if not carried:
            total = ((max(seed.d_int, self.centre) << 16) + 2 * wrap(seed.mu, 17)
                     + ramp_delay(seed.ramp, log2) + residual)
            state_phase = unsigned(seed_phase(seed, settings.first_bin)
                                   + phase_residual, 24)
        else:
            total = self.delay_state[ant] + round_shift(residual, settings.gain)
            state_phase = unsigned(self.phase_state[ant]
                                   + round_shift(phase_residual, settings.gain), 24)

        low = self.centre << 16
        high = 32 << 16
        clamp = total < low or total > high
        total = max(low, min(high, total))
        self.delay_state[ant] = total
        self.phase_state[ant] = state_phase
        self.flag[ant] = True

        rounded = round_shift(total, 1)
        kept = self.last_d_int[ant] << 15
        if carried and -8192 <= rounded - kept <= 40960:
            d_int = self.last_d_int[ant]
        else:
            d_int = min(rounded >> 15, 31)
        fraction = rounded - (d_int << 15)
        self.last_d_int[ant] = d_int

        start = unsigned(state_phase << 8, 32)
        if settings.frac_time:
            estimate = CoefSet(d_int, fraction, 0, start)
        else:
            ramp = unsigned(-fraction << (17 - log2), 32)
            estimate = CoefSet(d_int, 0, ramp,
                               unsigned(start + wrap(ramp, 32) * settings.first_bin, 32))
        return clamp, estimate
