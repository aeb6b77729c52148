# ----------------------------------------------------------------------------
# arith.py : two's complement helpers of the reference model
# ----------------------------------------------------------------------------

from fractions import Fraction
import math


def wrap(value, width):
    mask = (1 << width) - 1
    value &= mask
    if value >> (width - 1):
        value -= 1 << width
    return value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def round_shift(value, bits):
    # round half up, then shift right arithmetically
    if bits <= 0:
        return value << -bits
    return (value + (1 << (bits - 1))) >> bits


def round_half_up(value):
    return math.floor(Fraction(value) + Fraction(1, 2))


def round_float(value, guard=1e-6):
    # Rounds a float that stands for an irrational value, and rejects one so
    # close to a half that the float could round the wrong way.
    scaled = value + 0.5
    nearest = math.floor(scaled)
    if min(scaled - nearest, nearest + 1 - scaled) < guard:
        raise ValueError("value %r too close to a rounding boundary" % value)
    return nearest


def hex_field(value, width):
    return "%x" % unsigned(value, width)
