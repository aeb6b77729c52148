# ----------------------------------------------------------------------------
# top.py : register file, store, broadcast and sequencer model
# ----------------------------------------------------------------------------

from arith import unsigned, wrap
from engine import Engine, Settings
from panel import CoefSet, Slice

# ============================================================================
# Register map
# ============================================================================

ID = 0x000
CTRL = 0x004
STATUS = 0x008
COMMIT = 0x00C
SEQ_OFFSET = 0x010
SEQ_LENGTH = 0x014
SEQ_PERIOD = 0x018
TD_DELAY = 0x01C
CAL_WINDOW = 0x020
CAL_THRESHOLD = 0x024
CAL_TARGET = 0x028
CAL_GAIN = 0x02C
CAL_FFT = 0x030
CAL_FIRST_BIN = 0x034
CAL_LOOP_DELAY = 0x038
CAL_START = 0x03C
CAL_STATUS = 0x040
CAL_DELAY = 0x044
CAL_PHASE = 0x048
STAGE_DELAY = 0x100
STAGE_RAMP = 0x104
STAGE_START = 0x108
STAGE_WRITE = 0x10C
STORE_SEL = 0x110
STORE_DELAY = 0x114
STORE_RAMP = 0x118
STORE_START = 0x11C
SINE_ADDR = 0x200
SINE_DATA = 0x204
TONE_ADDR = 0x208
TONE_DATA = 0x20C

ID_VALUE = 0x47440001

# Revisions A to D share one register file. Each later revision reads its own
# ID, and from D1 on a write of 0 to COMMIT.arm withdraws an arm whose fd
# commit has not been issued. D3 is the current RTL.
REVISIONS = ("A", "B", "C", "D", "D1", "D2", "D3")
CURRENT = "D3"
ID_VALUE_D1 = 0x47440002
ID_VALUE_D2 = 0x47440003
ID_VALUE_D3 = 0x47440004
LATER_IDS = {"D1": ID_VALUE_D1, "D2": ID_VALUE_D2, "D3": ID_VALUE_D3}
WITHDRAWAL = {"D1", "D2", "D3"}


def revision_id(revision):
    if revision not in REVISIONS:
        raise ValueError("no revision %s" % revision)
    return LATER_IDS.get(revision, ID_VALUE)

# writable registers and their field masks
WRITE_MASK = {
    CTRL: 0xF,
    SEQ_OFFSET: 0xFFFFFF,
    SEQ_LENGTH: 0xFFFFFF,
    SEQ_PERIOD: 0xFF,
    TD_DELAY: 0xFFFF,
    CAL_WINDOW: 0xFFF,
    CAL_THRESHOLD: 0xFFFFFF,
    CAL_TARGET: 0xFFFFFF,
    CAL_GAIN: 0xF,
    CAL_FFT: 0xF,
    CAL_FIRST_BIN: 0xFFFF,
    CAL_LOOP_DELAY: 0xFFFF,
    STAGE_DELAY: 0x3FFFFF,
    STAGE_RAMP: 0xFFFFFFFF,
    STAGE_START: 0xFFFFFFFF,
    STORE_SEL: 0x1F,
    SINE_ADDR: 0xFFF,
    TONE_ADDR: 0xFF,
}

RESET_VALUE = {SEQ_PERIOD: 1, CAL_FFT: 12}

READ_ONLY = {ID, CAL_STATUS, CAL_DELAY, CAL_PHASE, STORE_DELAY, STORE_RAMP,
             STORE_START}
PULSE = {CAL_START, STAGE_WRITE, SINE_DATA, TONE_DATA}


# ============================================================================
# Occasion sequencer, cycle by cycle
# ============================================================================

def frames_since_occasion(previous, period):
    """Count of the frame that a strobe starts, 0 when it holds an occasion.
    previous is the count of the frame before, None before the first strobe,
    and period is SEQ_PERIOD in the cycle of the strobe."""
    if previous is None or previous + 1 >= max(period, 1):
        return 0
    return previous + 1


class Sequencer:
    """Commit rule of the sequencer, one call of step() a dfe_clk cycle.

    The commits come out in the cycle the rule allows them. The top adds a
    fixed number of register stages on the way to the slices, which the
    caller adds where it needs the arrival.
    """

    def __init__(self, revision=CURRENT):
        revision_id(revision)
        self.withdrawal = revision in WITHDRAWAL
        self.offset = 0
        self.length = 0
        self.period = 1
        self.td_delay = 0
        self.since_occasion = None
        self.count = 0
        self.arm = False
        self.td_wait = None

    def occasion_open(self):
        if self.since_occasion != 0:
            return False
        return self.offset <= self.count < self.offset + self.length

    @property
    def pending(self):
        return self.td_wait is not None

    def step(self, strobe=False, arm_write=False, busy=False, withdraw=False):
        """busy: a set is dirty or a beat is in flight. withdraw: a write of
        0 to COMMIT.arm, which comes too late in the cycle of the fd commit.
        Returns (fd, td)."""
        if strobe:
            self.since_occasion = frames_since_occasion(self.since_occasion, self.period)
            self.count = 0
        else:
            self.count += 1

        fd = self.arm and not self.pending and not busy and not self.occasion_open()
        td = False
        if fd:
            self.arm = False
            self.td_wait = self.td_delay
        if self.td_wait is not None:
            if self.td_wait == 0:
                td = True
                self.td_wait = None
            else:
                self.td_wait -= 1
        if withdraw and self.withdrawal:
            self.arm = False
        if arm_write:
            self.arm = True
        return fd, td


# ============================================================================
# Transaction-level top
# ============================================================================

class Top:
    def __init__(self, taps=4, revision=CURRENT):
        self.id_value = revision_id(revision)
        self.withdrawal = revision in WITHDRAWAL
        self.slices = [Slice(taps) for _ in range(4)]
        self.engine = Engine(taps)
        self.reset_registers()

    def reset(self):
        """dfe_rst_n: every register clears and the memories keep their words."""
        for unit in self.slices:
            unit.reset()
        self.engine.reset()
        self.reset_registers()

    def reset_registers(self):
        self.regs = {address: RESET_VALUE.get(address, 0) for address in WRITE_MASK}
        self.store = [CoefSet() for _ in range(32)]
        self.own = [False] * 32
        self.dirty = [False] * 32
        self.hold = False
        self.arm = False
        self.status = 0
        self.cal_status = 0
        self.cal_delay = 0
        self.cal_phase = 0

    # registers
    def write(self, address, data):
        """Software write. Returns True when the access ends in an error."""
        if address in READ_ONLY or (address not in WRITE_MASK and address not in PULSE
                                     and address not in (STATUS, COMMIT)):
            return True
        if address in WRITE_MASK:
            self.regs[address] = data & WRITE_MASK[address]
        if address == CTRL:
            for unit in self.slices:
                unit.fd_enable = bool(data & 1)
                unit.td_enable = bool(data & 2)
        elif address == STATUS:
            self.status &= ~data & 0x1F
        elif address == COMMIT:
            if data & 1:
                self.arm = True
            elif self.withdrawal:
                self.arm = False
        elif address == STAGE_WRITE:
            if data & 0x100:
                coef = CoefSet.from_beats(self.regs[STAGE_DELAY], self.regs[STAGE_RAMP],
                                          self.regs[STAGE_START])
                self.store_write(data & 0x1F, coef)
                self.engine.software_write(data & 0x1F)
        elif address == SINE_DATA:
            control = self.regs[SINE_ADDR]
            for lane in range(4):
                if control >> (8 + lane) & 1:
                    if self.slices[lane].table_write(control & 0xFF, data):
                        self.status |= 1
            self.regs[SINE_ADDR] = (control & 0xF00) | ((control + 1) & 0xFF)
        elif address == TONE_DATA:
            word = self.regs[TONE_ADDR]
            self.engine.tone_table[word] = data
            self.regs[TONE_ADDR] = (word + 1) & 0xFF
        return False

    def read(self, address):
        if address == ID:
            return self.id_value
        if address == STATUS:
            return self.status
        if address == COMMIT:
            return int(self.arm) | (int(self.hold) << 1)
        if address in (CAL_START, STAGE_WRITE, SINE_DATA, TONE_DATA):
            return 0
        if address == SEQ_PERIOD:
            return self.regs[SEQ_PERIOD] or 1
        if address in WRITE_MASK:
            return self.regs[address]
        if address == CAL_STATUS:
            return self.cal_status
        if address == CAL_DELAY:
            return unsigned(self.cal_delay, 24)
        if address == CAL_PHASE:
            return self.cal_phase
        selected = self.store[self.regs[STORE_SEL]]
        if address == STORE_DELAY:
            return selected.beats()[0]
        if address == STORE_RAMP:
            return selected.ramp
        if address == STORE_START:
            return selected.start
        raise KeyError(address)

    def settings(self):
        return Settings(window=self.regs[CAL_WINDOW],
                        threshold=self.regs[CAL_THRESHOLD],
                        target=wrap(self.regs[CAL_TARGET], 24),
                        gain=self.regs[CAL_GAIN],
                        frac_time=bool(self.regs[CTRL] & 8),
                        fft_log2=self.regs[CAL_FFT],
                        first_bin=wrap(self.regs[CAL_FIRST_BIN], 16),
                        loop_delay=self.regs[CAL_LOOP_DELAY])

    @property
    def track_enable(self):
        return bool(self.regs[CTRL] & 4)

    # store and broadcast
    # own: the set is the engine's estimate, which cfg_seed_own shows
    def store_write(self, ant, coef, own=False):
        self.store[ant] = coef
        self.own[ant] = own
        self.dirty[ant] = True
        self.broadcast()

    def broadcast(self):
        if self.hold:
            return
        for ant in range(32):
            if self.dirty[ant]:
                self.dirty[ant] = False
                self.slices[ant >> 3].write_set(ant & 7, self.store[ant])

    # commits
    def fd_commit(self):
        assert not any(self.dirty), "a commit never starts while a set is dirty"
        self.arm = False
        for unit in self.slices:
            unit.fd_commit()
        self.engine.fd_commit()
        self.hold = True

    def td_commit(self):
        for unit in self.slices:
            unit.td_commit()
        self.engine.commit()
        self.hold = False
        self.broadcast()

    # engine
    def finish_measurement(self, ant, samples, late_commit=False, overrun=False,
                           arrivals=None):
        result = self.engine.measure(ant, samples, self.settings(), self.store[ant],
                                     late_commit=late_commit, overrun=overrun,
                                     arrivals=arrivals, seed_own=self.own[ant])
        self.cal_status = result.status()
        self.cal_delay = result.delay
        self.cal_phase = result.phase
        if result.estimate is not None:
            if self.track_enable:
                self.store_write(ant, result.estimate, own=True)
            else:
                self.own[ant] = False
        return result

    def active(self, ant):
        return self.slices[ant >> 3].active[ant & 7]
