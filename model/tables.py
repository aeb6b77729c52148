# ----------------------------------------------------------------------------
# tables.py : fixed coefficient and table derivations
# ----------------------------------------------------------------------------

from fractions import Fraction
import math

from arith import round_float, round_half_up, unsigned

TONE_BINS = (-7, -5, -3, -1, 1, 3, 5, 7)
TONE_PERIOD = 256
CORDIC_STEPS = 16
ANGLE_BITS = 24
WEIGHT_BITS = 12
COEF_FRACTION = 16


# ============================================================================
# Farrow sub-filters
# ============================================================================

def farrow_centre(taps):
    return taps // 2 - 1


def _solve(matrix, rhs):
    # exact Gauss-Jordan elimination on Fractions
    size = len(matrix)
    work = [list(matrix[row]) + list(rhs[row]) for row in range(size)]
    for col in range(size):
        pivot = next(row for row in range(col, size) if work[row][col] != 0)
        work[col], work[pivot] = work[pivot], work[col]
        scale = work[col][col]
        work[col] = [value / scale for value in work[col]]
        for row in range(size):
            if row != col and work[row][col] != 0:
                factor = work[row][col]
                work[row] = [a - factor * b for a, b in zip(work[row], work[col])]
    return [row[size:] for row in work]


def farrow_coefficients(taps):
    """h(p, k) as Fractions, rows p = 0..3 (power of mu), columns k = tap.

    Tap k holds x(n - r - k). The cubic through (or, for more than four taps,
    fitted by least squares to) the points (k - c, t_k) is evaluated at mu,
    so the output at mu = 0 stands at tap c.
    """
    centre = farrow_centre(taps)
    basis = [[Fraction(k - centre) ** p for p in range(4)] for k in range(taps)]
    normal = [[sum(basis[k][i] * basis[k][j] for k in range(taps))
               for j in range(4)] for i in range(4)]
    transposed = [[basis[k][p] for k in range(taps)] for p in range(4)]
    return _solve(normal, transposed)


def farrow_integer_coefficients(taps):
    scale = 1 << COEF_FRACTION
    return [[round_half_up(value * scale) for value in row]
            for row in farrow_coefficients(taps)]


# ============================================================================
# Fit weights and CORDIC angles
# ============================================================================

def fit_weights():
    squares = sum(m * m for m in TONE_BINS)
    return [round_half_up(Fraction(-TONE_PERIOD * m, squares) * (1 << WEIGHT_BITS))
            for m in TONE_BINS]


def cordic_angles():
    return [round_float(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS))
            for i in range(CORDIC_STEPS)]


# ============================================================================
# Sine and tone tables
# ============================================================================

def q15(value):
    # 1.0 and -1.0 are written as 32767 and -32767
    return max(-32767, min(32767, round_float(value * 32768)))


def table_word(angle_turns):
    cosine = q15(math.cos(2 * math.pi * angle_turns))
    sine = q15(math.sin(2 * math.pi * angle_turns))
    return (unsigned(cosine, 16) << 16) | unsigned(sine, 16)


def sine_table_words():
    return [table_word(Fraction(k, 1024)) for k in range(256)]


def tone_table_words():
    return [table_word(Fraction(j, TONE_PERIOD)) for j in range(256)]


def split_word(word):
    cosine = (word >> 16) & 0xFFFF
    sine = word & 0xFFFF
    if cosine >= 0x8000:
        cosine -= 0x10000
    if sine >= 0x8000:
        sine -= 0x10000
    return cosine, sine
