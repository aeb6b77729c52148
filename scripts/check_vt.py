#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt.py : SLVT share of every level and of the whole
# ----------------------------------------------------------------------------
"""Count the standard cells of each level's layout netlist by threshold, and
of the whole block with four slices and one engine, and hold every SLVT share
to the base's bar."""

import argparse
import re
import sys

BASE_BAR = 24.0
LIMIT = 28.0
COPIES = {"gde_slice": 4, "gde_cal": 1, "gde_top": 1}
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(L|SL|R))\s+\S+\s*\(", re.M)


def count(path):
    cells = {"L": 0, "SL": 0, "R": 0}
    for match in INSTANCE.finditer(open(path).read()):
        if NOT_COUNTED.match(match.group(1)):
            continue
        cells[match.group(2)] += 1
    return cells


def share(cells):
    total = sum(cells.values())
    return 100.0 * cells["SL"] / total if total else float("nan"), total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bar", type=float, default=BASE_BAR,
                        help="largest SLVT share in percent")
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    args = parser.parse_args()

    faults = 0
    whole = {"L": 0, "SL": 0, "R": 0}
    print(f"{'level':<12} {'cells':>8} {'SLVT':>8} {'share':>8}")
    for item in args.netlists:
        level, _, path = item.partition("=")
        if level not in COPIES or not path:
            print(f"check_vt: cannot read '{item}', want LEVEL=NETLIST")
            return 2
        cells = count(path)
        percent, total = share(cells)
        if total == 0:
            print(f"check_vt: no standard cells in {path}")
            return 2
        print(f"{level:<12} {total:>8} {cells['SL']:>8} {percent:>7.1f}%")
        if cells["R"]:
            print(f"check_vt: {level} holds {cells['R']} RVT cells, which the flow does not use")
            faults += 1
        if percent > args.bar:
            print(f"check_vt: {level} SLVT share {percent:.1f}% over {args.bar}%")
            faults += 1
        for flavour in whole:
            whole[flavour] += COPIES[level] * cells[flavour]

    if len(args.netlists) == len(COPIES):
        percent, total = share(whole)
        print(f"{'whole':<12} {total:>8} {whole['SL']:>8} {percent:>7.1f}%")
        if percent > args.bar:
            print(f"check_vt: whole block SLVT share {percent:.1f}% over {args.bar}%")
            faults += 1

    print(f"check_vt: {'FAIL' if faults else 'PASS'}, {faults} faults, bar {args.bar}% (limit {LIMIT}%)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
