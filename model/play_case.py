#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# play_case.py : cycle-level replay of a case file
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import random
import sys

from arith import wrap
from engine import FIFO_DEPTH
from gen_cases import TAPS
from panel import CoefSet
import top as regs
from top import Sequencer, Top


class Mismatch(Exception):
    pass


class Player:
    """Plays a case file cycle by cycle with its own choice of APB durations
    and pipeline latencies, all within what the specification leaves open.
    The case must pass whatever the choice."""

    def __init__(self, seed, taps=4, apb=(53, 200), revision=regs.CURRENT):
        self.rng = random.Random(seed)
        self.apb = apb
        self.revision = revision
        self.top = Top(taps, revision)
        self.cycle = 0
        self.actions = collections.defaultdict(list)
        self.expected = {"ifft": [collections.deque() for _ in range(4)],
                         "cfr": [collections.deque() for _ in range(4)]}
        self.outputs = 0
        self.reads = 0

        # latencies of this run
        self.commit_stages = 2 + self.rng.randint(0, 2)
        self.loopback_stages = self.rng.randint(1, 3)
        self.frame_stages = self.rng.randint(1, 3)
        self.estimate_latency = self.rng.randint(20, 300)
        self.clear()

    def clear(self):
        self.sequencer = Sequencer(self.revision)

        # broadcast
        self.dirty = [False] * 32
        self.sending_until = -1
        self.in_flight = 0
        self.hold = False
        self.commit_in_flight = 0

        # engine
        self.busy = False
        self.window = None
        self.taken = []
        self.last_commit = None
        self.frame_now = False
        self.arm_now = False
        self.withdraw_now = False

    # ========================================================================
    # Cycle
    # ========================================================================

    def at(self, delay, action):
        assert delay >= 1
        self.actions[self.cycle + delay].append(action)

    def step(self, streams=()):
        for action in self.actions.pop(self.cycle, []):
            action()

        for kind, fields in streams:
            getattr(self, "stream_" + kind)(*fields)

        busy = any(self.dirty) or self.in_flight > 0
        fd, td = self.sequencer.step(strobe=self.frame_now, arm_write=self.arm_now,
                                     busy=busy, withdraw=self.withdraw_now)
        self.frame_now = False
        self.arm_now = False
        self.withdraw_now = False
        if fd:
            # The engine learns of the fd commit two or more cycles later, but
            # takes the sets that the store held when the commit was decided.
            self.top.engine.fd_commit()
            self.hold = True
            self.send_commit("fd")
        if td:
            self.hold = False
            self.send_commit("td")
        self.broadcast()
        self.engine_step()
        self.cycle += 1

    def run(self, count):
        for _ in range(count):
            self.step()

    def reset(self):
        """dfe_rst_n at some point of the time that the bench takes for it.
        Whatever is still scheduled is dropped, as the block drops it."""
        duration = self.rng.randint(*self.apb)
        low = self.rng.randint(1, duration - 1)
        self.run(low)
        self.actions.clear()
        self.top.reset()
        self.clear()
        self.run(duration - low)

    # ========================================================================
    # Store, broadcast and commits
    # ========================================================================

    def store_write(self, ant, coef, own=False):
        self.top.store[ant] = coef
        self.top.own[ant] = own
        self.dirty[ant] = True

    def broadcast(self):
        if self.hold or self.cycle < self.sending_until or not any(self.dirty):
            return
        ant = self.dirty.index(True)
        self.dirty[ant] = False
        coef = self.top.store[ant]
        self.sending_until = self.cycle + 3
        self.in_flight += 1
        arrival = 3 + self.commit_stages

        def land():
            self.top.slices[ant >> 3].write_set(ant & 7, coef)
            self.in_flight -= 1
        self.at(arrival, land)

    def send_commit(self, kind):
        self.commit_in_flight += 1

        def land():
            self.commit_in_flight -= 1
            for unit in self.top.slices:
                unit.fd_commit() if kind == "fd" else unit.td_commit()
            if kind == "td":
                self.engine_commit()
        self.at(self.commit_stages, land)

    # ========================================================================
    # Streams
    # ========================================================================

    def check(self, kind, lane, value):
        queue = self.expected[kind][lane]
        if not queue:
            raise Mismatch("cycle %d: %s output on lane %d with no expectation %s"
                           % (self.cycle, kind, lane, value))
        _, head = queue.popleft()
        if head != value:
            raise Mismatch("cycle %d: %s lane %d gave %s, expected %s"
                           % (self.cycle, kind, lane, value, head))
        self.outputs += 1

    def stream_fh(self, lane, ant, first, i, q):
        out = self.top.slices[lane].fd_sample(ant, first, i, q)
        self.check("ifft", lane, (out[0], int(out[1]), out[2], out[3]))

    def stream_ifft(self, lane, ant, i, q):
        out = self.top.slices[lane].td_sample(ant, i, q)
        self.check("cfr", lane, out)

    def stream_lb(self, ant, i, q):
        self.at(self.loopback_stages, lambda: self.engine_sample(ant, i, q))

    def stream_frame(self):
        self.frame_now = True
        self.at(self.frame_stages, self.top.engine.frame)

    # ========================================================================
    # Engine timing
    # ========================================================================

    def engine_commit(self):
        self.last_commit = self.cycle
        self.top.engine.commit()
        if self.window is not None and not self.window["closed"]:
            self.window["late"] = True

    def engine_open(self, ant):
        if self.busy:
            return
        settings = self.top.settings()
        late = False
        if self.last_commit is not None:
            late = self.cycle - self.last_commit < settings.loop_delay
        self.busy = True
        self.top.engine.open(ant)
        self.window = {"ant": ant, "size": settings.window, "samples": [], "count": 0,
                       "late": late, "overrun": False, "closed": settings.window == 0}
        self.taken = []

    def engine_sample(self, ant, i, q):
        index = self.top.engine.loopback()
        window = self.window
        if window is None or window["closed"] or ant != window["ant"]:
            return
        arrival = self.cycle
        if sum(1 for cycle in self.taken if cycle > arrival) >= FIFO_DEPTH:
            window["overrun"] = True
        else:
            start = arrival + 2 if not self.taken else max(arrival + 2, self.taken[-1] + 8)
            self.taken.append(start)
            window["samples"].append((index, i, q))
        # every sample of the antenna counts toward the window, lost or not
        window["count"] += 1
        if window["count"] == window["size"]:
            window["closed"] = True

    def engine_step(self):
        window = self.window
        if window is None or not window["closed"] or not self.busy or "finish" in window:
            return
        if self.taken and self.cycle < self.taken[-1] + 8:
            return
        # the seed is taken with the settings, once the correlator is idle
        window["finish"] = True
        window["seed"] = (self.top.store[window["ant"]], self.top.own[window["ant"]])
        self.top.engine.seed_taken()
        self.at(self.estimate_latency, self.engine_finish)

    def engine_finish(self):
        window = self.window
        top = self.top
        seed, seed_own = window["seed"]
        result = top.engine.measure(window["ant"], window["samples"], top.settings(),
                                    seed, late_commit=window["late"],
                                    overrun=window["overrun"], seed_own=seed_own)
        top.cal_status = result.status()
        top.cal_delay = result.delay
        top.cal_phase = result.phase
        if result.estimate is not None:
            if top.track_enable:
                self.store_write(window["ant"], result.estimate, own=True)
            else:
                top.own[window["ant"]] = False
        self.busy = False

    # ========================================================================
    # APB
    # ========================================================================

    def access(self, address, data, write):
        duration = self.rng.randint(*self.apb)
        landing = self.rng.randint(5, duration - 20)
        self.run(landing)
        value = self.land(address, data, write)
        self.run(duration - landing)
        return value

    def land(self, address, data, write):
        top = self.top
        if not write:
            if address == regs.COMMIT:
                pending = self.sequencer.pending or self.commit_in_flight > 0
                return int(self.sequencer.arm) | (int(pending) << 1)
            if address == regs.CAL_STATUS:
                return top.cal_status | int(self.busy)
            return top.read(address)
        if address == regs.STAGE_WRITE:
            if data & 0x100:
                self.store_write(data & 0x1F, CoefSet.from_beats(
                    top.regs[regs.STAGE_DELAY], top.regs[regs.STAGE_RAMP],
                    top.regs[regs.STAGE_START]))
                top.engine.software_write(data & 0x1F)
            return False
        if address == regs.COMMIT:
            if data & 1:
                self.arm_now = True
            else:
                self.withdraw_now = True
            return False
        if address == regs.CAL_START:
            if data & 0x100:
                self.at(1, lambda: self.engine_open(data & 0x1F))
            return False
        error = top.write(address, data)
        if address in (regs.SEQ_OFFSET, regs.SEQ_LENGTH, regs.SEQ_PERIOD, regs.TD_DELAY):
            self.sequencer.offset = top.regs[regs.SEQ_OFFSET]
            self.sequencer.length = top.regs[regs.SEQ_LENGTH]
            self.sequencer.period = top.regs[regs.SEQ_PERIOD]
            self.sequencer.td_delay = top.regs[regs.TD_DELAY]
        return error

    # ========================================================================
    # Case file
    # ========================================================================

    def play(self, text):
        lines = [line.split() for line in text.splitlines()
                 if line.strip() and not line.startswith("#")]
        for number, words in enumerate(lines):
            if words[0] == "exp_ifft":
                lane, ant, first, i, q = (int(w, 16) for w in words[1:])
                self.expected["ifft"][lane].append(
                    (number, (ant, first, wrap(i, 16), wrap(q, 16))))
            elif words[0] == "exp_cfr":
                lane, ant, i, q = (int(w, 16) for w in words[1:])
                self.expected["cfr"][lane].append((number, (ant, wrap(i, 16), wrap(q, 16))))

        streams = []
        for number, words in enumerate(lines):
            command = words[0]
            if command.startswith("exp_") or command in ("figure", "endfigure"):
                continue
            if command in ("fh", "ifft", "lb", "frame"):
                fields = [int(w, 16) for w in words[1:]]
                if command in ("fh", "ifft", "lb"):
                    fields[-2:] = [wrap(v, 16) for v in fields[-2:]]
                if command == "fh":
                    fields[2] = bool(fields[2])
                streams.append((command, fields))
                continue
            if command == "tick":
                self.step(streams)
                streams = []
                self.run(int(words[1]) - 1)
                continue
            if streams:
                self.step(streams)
                streams = []
            if command == "tick":
                pass
            elif command == "drain":
                # only the expectations above the drain must have been met
                self.run(int(words[1]))
                for kind, queues in self.expected.items():
                    for lane, queue in enumerate(queues):
                        missing = sum(1 for above, _ in queue if above < number)
                        if missing:
                            raise Mismatch("drain: %d %s outputs missing on lane %d"
                                           % (missing, kind, lane))
            elif command == "apbw":
                error = self.access(int(words[1], 16), int(words[2], 16), True)
                if error:
                    raise Mismatch("apbw %s gave an error" % words[1])
            elif command == "apbe":
                if not self.access(int(words[1], 16), 0, True):
                    raise Mismatch("apbe %s gave no error" % words[1])
            elif command == "apbr":
                address, data, mask = (int(w, 16) for w in words[1:])
                value = self.access(address, 0, False)
                self.reads += 1
                if value & mask != data:
                    raise Mismatch("cycle %d: apbr %03x read %x, expected %x mask %x"
                                   % (self.cycle, address, value, data, mask))
            elif command == "reset":
                self.reset()
            elif command == "waitcal":
                for _ in range(1000):
                    if not self.access(regs.CAL_STATUS, 0, False) & 1:
                        break
                else:
                    raise Mismatch("waitcal never saw busy low")
            else:
                raise ValueError("unknown command %s" % command)
        return self.outputs, self.reads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--revision", choices=regs.REVISIONS, default=regs.CURRENT)
    arguments = parser.parse_args()
    failed = 0
    for path in arguments.files:
        with open(path) as handle:
            text = handle.read()
        for seed in range(arguments.seeds):
            try:
                outputs, reads = Player(seed, taps=TAPS, revision=arguments.revision).play(text)
                print("%s seed %d: %d outputs and %d reads match"
                      % (os.path.basename(path), seed, outputs, reads))
            except Mismatch as error:
                failed += 1
                print("%s seed %d: %s" % (os.path.basename(path), seed, error))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
