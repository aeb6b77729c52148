#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_hysteresis.py : writes the hysteresis case of antenna 1 from the model
# ----------------------------------------------------------------------------

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gen_cases import TAPS, Channel, engine_settings, measure, sequencer  # noqa: E402
from casefile import FRAME_GAP, Case  # noqa: E402
from panel import CoefSet  # noqa: E402
import top as regs  # noqa: E402


# Antenna 1 keeps its d_int across an integer only if the d_int last issued
# to it survives the estimate of antenna 2 in between. The calibration case
# holds the same sequence on antenna 15.
def hysteresis():
    case = Case("hysteresis", seed=311, taps=TAPS)
    case.comment("hysteresis of antenna 1 held across the estimate of antenna 2")
    # The bench plays this case after the calibration case, so it starts
    # from a reset.
    case.drain(16)
    case.reset()
    case.apbr(regs.ID)
    sequencer(case)
    case.load_tone()
    engine_settings(case)

    channel = Channel(case)
    start_set = CoefSet(4, 0x2000, 0, 0)
    for ant in (1, 2):
        case.write_set(ant, start_set)
        channel.delay[ant] = 1.5
        channel.phase[ant] = 0.0
    case.commit()
    case.frame()
    case.tick(FRAME_GAP + 4)

    channel.delay[1], channel.phase[1] = 2.1, 0.05
    assert measure(case, channel, 1).void == 0
    case.commit()
    issued = case.top.engine.last_d_int[1]
    assert measure(case, channel, 2).void == 0
    case.commit()
    channel.delay[1] -= 0.4
    assert measure(case, channel, 1).void == 0
    whole = ((case.top.engine.delay_state[1] + 1) >> 1) >> 15
    assert case.top.engine.last_d_int[1] == issued != whole, (issued, whole)
    case.read_store(1)
    case.commit()

    case.drain(16)
    return case


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests", "cases")
    case = hysteresis()
    text = case.text().replace("model/gen_cases.py", "tests/mutants/gen_hysteresis.py", 1)
    with open(os.path.join(out, case.name + ".txt"), "w") as handle:
        handle.write(text)
    print("%s %d cycles" % (case.name, case.ticks))


if __name__ == "__main__":
    main()
