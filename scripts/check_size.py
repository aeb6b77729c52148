#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_size.py : synthesized cell count against the planned size
# ----------------------------------------------------------------------------
"""Count the standard cells of a synthesized netlist, through its kept
modules, and hold them to 1.5 times the specification's planned size.
Buffers and tie cells are counted apart, as sign-off's size check does."""

import argparse
import re
import sys

PLANNED = {"gde_slice": 24000, "gde_cal": 21000, "gde_top": 9000}
ALLOWED = 1.5

MODULE = re.compile(r"^module\s+(\S+?)\s*\(", re.M)
INSTANCE = re.compile(r"^\s+(\\?\S+)\s+(\\\S+\s|\S+)\s*\(\s*$", re.M)


def read_modules(path):
    text = open(path).read()
    modules = {}
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        modules[name] = [match.group(1) for match in INSTANCE.finditer(body)]
    return modules


def count(modules, name, totals):
    for master in modules[name]:
        if master in modules:
            count(modules, master, totals)
        elif "_ASAP7_75t_" in master:
            kind = "buffer" if re.match(r"(BUF|HB|TIE)", master) else "logic"
            totals[kind] = totals.get(kind, 0) + 1
            if master.startswith("DFF") or master.startswith("SDF"):
                totals["register"] = totals.get("register", 0) + 1
            if master.endswith("_SL"):
                totals["slvt"] = totals.get("slvt", 0) + 1
        else:
            totals.setdefault("blocks", []).append(master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("level", choices=sorted(PLANNED))
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    totals = {}
    count(modules, args.level, totals)

    logic = totals.get("logic", 0)
    buffers = totals.get("buffer", 0)
    cells = logic + buffers
    planned = PLANNED[args.level]
    print(f"{'level':<24} {args.level}")
    print(f"{'cells':<24} {cells}")
    print(f"{'buffers and ties':<24} {buffers}")
    print(f"{'registers':<24} {totals.get('register', 0)}")
    print(f"{'SLVT share (%)':<24} {100.0 * totals.get('slvt', 0) / max(cells, 1):.1f}")
    print(f"{'planned cells':<24} {planned}")
    print(f"{'against plan':<24} {logic / planned:.2f}")
    if totals.get("blocks"):
        print(f"{'blocks and macros':<24} {' '.join(sorted(set(totals['blocks'])))}")
    if logic > ALLOWED * planned:
        print(f"check_size: {logic} cells, over {ALLOWED} times the planned {planned}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
