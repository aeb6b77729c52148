# ----------------------------------------------------------------------------
# timeline.py : cycle bounds of case events across APB accesses
# ----------------------------------------------------------------------------

from collections import namedtuple

# An APB access takes at least five apb_clk periods of 10 ns. The upper bound
# is the generator's assumption about the testbench, not a design figure.
APB_MIN = 53
APB_MAX = 200

# cycles from the sequencer's decision to the paths, and margin on both sides
LATENCY = 12
GUARD = 16

# Cycles from the last sample of a window to its estimate. The engine takes
# about 250 at most, with a full FIFO.
ESTIMATE = 400

UNBOUNDED = 1 << 40

Stamp = namedtuple("Stamp", "ticks accesses waits")


def span(first, second):
    """Bounds of time(second) - time(first) in dfe_clk cycles."""
    ticks = second.ticks - first.ticks
    accesses = second.accesses - first.accesses
    waits = second.waits - first.waits
    if accesses >= 0:
        low = ticks + accesses * APB_MIN
        high = ticks + accesses * APB_MAX
    else:
        low = ticks + accesses * APB_MAX
        high = ticks + accesses * APB_MIN
    if waits > 0:
        high = UNBOUNDED
    elif waits < 0:
        low = -UNBOUNDED
    return low, high


class Event:
    """An instant known to lie after every early bound and before the latest
    of the late bounds. Each bound is (stamp, offset in cycles)."""

    def __init__(self, early, late):
        self.early = list(early)
        self.late = list(late)

    @staticmethod
    def between(first, second, extra=0):
        return Event([(first, 0)], [(second, extra)])

    @staticmethod
    def at(stamp, low=0, high=0):
        return Event([(stamp, low)], [(stamp, high)])

    def shifted(self, low, high):
        return Event([(s, o + low) for s, o in self.early],
                     [(s, o + high) for s, o in self.late])

    @staticmethod
    def later(*events):
        early = []
        late = []
        for event in events:
            early += event.early
            late += event.late
        return Event(early, late)

    def before(self, stamp, guard=GUARD):
        """The event has happened, with margin, by stamp."""
        return all(span(s, stamp)[0] >= offset + guard for s, offset in self.late)

    def after(self, stamp, guard=GUARD):
        """The event happens, with margin, after stamp."""
        return any(span(stamp, s)[0] + offset >= guard for s, offset in self.early)

    def earliest_from(self, stamp):
        return max(span(stamp, s)[0] + offset for s, offset in self.early)

    def latest_from(self, stamp):
        return max(span(stamp, s)[1] + offset for s, offset in self.late)
