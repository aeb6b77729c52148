# ----------------------------------------------------------------------------
# panel.py : bit-exact model of the panel slice
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from arith import round_shift, saturate, unsigned, wrap
from tables import farrow_centre, farrow_integer_coefficients, split_word

ANTENNAS = 8
LINE_SLOTS = 32
FARROW_TAPS = 4


@dataclass(frozen=True)
class CoefSet:
    d_int: int = 0
    mu: int = 0
    ramp: int = 0
    start: int = 0

    def beats(self):
        return [(unsigned(self.d_int, 5) << 17) | unsigned(self.mu, 17),
                unsigned(self.ramp, 32),
                unsigned(self.start, 32)]

    @staticmethod
    def from_beats(delay_word, ramp, start):
        return CoefSet((delay_word >> 17) & 0x1F, wrap(delay_word, 17),
                       unsigned(ramp, 32), unsigned(start, 32))

    def with_fd(self, other):
        return CoefSet(self.d_int, self.mu, other.ramp, other.start)

    def with_td(self, other):
        return CoefSet(other.d_int, other.mu, self.ramp, self.start)


# ============================================================================
# Frequency-domain arithmetic
# ============================================================================

def fold(word, quadrant):
    cosine, sine = split_word(word)
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def rotate(i, q, phase, table):
    index = (phase >> 22) & 0xFF
    quadrant = (phase >> 30) & 0x3
    cosine, sine = fold(table[index], quadrant)
    rotated_i = saturate(round_shift(i * cosine - q * sine, 15), 16)
    rotated_q = saturate(round_shift(i * sine + q * cosine, 15), 16)
    return rotated_i, rotated_q


# ============================================================================
# Time-domain arithmetic
# ============================================================================

def farrow(taps, mu, coefficients):
    """One component of the Farrow output from taps t0..t(T-1) and mu (Q2.15)."""
    sub = [wrap(round_shift(sum(h * t for h, t in zip(row, taps)), 14), 24)
           for row in coefficients]
    value = sub[3]
    for p in (2, 1, 0):
        value = wrap(round_shift(value * mu, 15) + sub[p], 24)
    return saturate(round_shift(value, 2), 16)


# ============================================================================
# Slice
# ============================================================================

class Slice:
    def __init__(self, taps=FARROW_TAPS):
        self.taps = taps
        self.centre = farrow_centre(taps)
        self.coefficients = farrow_integer_coefficients(taps)
        self.sine_table = [None] * 256
        self.line = [[None] * LINE_SLOTS for _ in range(ANTENNAS)]
        self.reset()

    def reset(self):
        # The sine table and the delay line are SRAMs and keep their words.
        self.shadow = [CoefSet() for _ in range(ANTENNAS)]
        self.active = [CoefSet() for _ in range(ANTENNAS)]
        self.collected = [0, 0]
        self.collected_ant = 0
        self.fd_enable = False
        self.td_enable = False
        self.accumulator = [0] * ANTENNAS
        self.slot = [0] * ANTENNAS
        self.fill = [0] * ANTENNAS
        self.history = [[(0, 0)] * (self.taps - 1) for _ in range(ANTENNAS)]

    # coefficient port
    def beat(self, number, ant, data):
        if number < 2:
            self.collected[number] = data
            self.collected_ant = ant
            return
        self.shadow[ant] = CoefSet.from_beats(self.collected[0], self.collected[1], data)

    def write_set(self, ant, coef):
        for number, data in enumerate(coef.beats()):
            self.beat(number, ant, data)

    def fd_commit(self):
        self.active = [a.with_fd(s) for a, s in zip(self.active, self.shadow)]

    def td_commit(self):
        self.active = [a.with_td(s) for a, s in zip(self.active, self.shadow)]

    def table_write(self, address, data):
        if self.fd_enable:
            return True
        self.sine_table[address] = data
        return False

    # frequency-domain path
    def fd_sample(self, ant, first, i, q):
        coef = self.active[ant]
        if first:
            self.accumulator[ant] = coef.start
        else:
            self.accumulator[ant] = unsigned(self.accumulator[ant] + coef.ramp, 32)
        if not self.fd_enable:
            return ant, first, i, q
        phase = self.accumulator[ant]
        if self.sine_table[(phase >> 22) & 0xFF] is None:
            raise ValueError("sine table word %d read before it was written"
                             % ((phase >> 22) & 0xFF))
        rotated_i, rotated_q = rotate(i, q, phase, self.sine_table)
        return ant, first, rotated_i, rotated_q

    # time-domain path
    def read_distance(self, ant):
        if not self.td_enable:
            return 0
        return max(self.active[ant].d_int - self.centre, 0)

    def td_sample(self, ant, i, q):
        coef = self.active[ant]
        distance = self.read_distance(ant)
        sample = (i, q)
        if distance == 0:
            newest = sample
        elif distance > self.fill[ant]:
            newest = (0, 0)
        else:
            newest = self.line[ant][(self.slot[ant] - distance) % LINE_SLOTS]

        self.line[ant][self.slot[ant]] = sample
        self.slot[ant] = (self.slot[ant] + 1) % LINE_SLOTS
        self.fill[ant] = min(self.fill[ant] + 1, LINE_SLOTS)

        taps = [newest] + self.history[ant]
        self.history[ant] = taps[:-1]
        if not self.td_enable:
            return ant, newest[0], newest[1]
        out_i = farrow([t[0] for t in taps], coef.mu, self.coefficients)
        out_q = farrow([t[1] for t in taps], coef.mu, self.coefficients)
        return ant, out_i, out_q
