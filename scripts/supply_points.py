#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# supply_points.py : supply source points from the top's layout
# ----------------------------------------------------------------------------
"""Write the [power] sources of a sign-off configuration from the top's final
DEF. For a partition they are the landings of the top's via stacks on its M5
straps, in the partition's own coordinates. For the top they are points on
the M9 straps under each bump pad of the bump array."""

import argparse
import re
import sys

NETS = ("VDD", "VSS")

# bump array: each rail on a 50 um grid, the two rails alternating along
# each row 25 um apart
BUMP_PITCH = 50.0
BUMP_PAD = 16.0
BUMP_ORIGIN = {"VDD": (25.0, 30.0), "VSS": (50.0, 30.0)}
# points along a strap under a pad
POINTS_PER_STRAP = 3


# ============================================================================
# DEF reading
# ============================================================================

def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", block):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / units, int(y) / units, orient)
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    vias = {net: [] for net in NETS}
    straps = {net: [] for net in NETS}
    net = None
    for line in special.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        if net not in NETS:
            continue
        via = re.search(r"\b(M\d+) \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) (\S+)", line)
        if via and via.group(4).upper().startswith("VIA56"):
            vias[net].append((int(via.group(2)) / units, int(via.group(3)) / units))
            continue
        wire = re.search(r"\b(M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if wire:
            width = int(wire.group(2)) / units
            x0, y0 = int(wire.group(3)), int(wire.group(4))
            x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
            y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
            straps[net].append((x0 / units, y0 / units, x1 / units, y1 / units, width))
    return die, components, vias, straps


def read_size(lef, master):
    text = open(lef).read()
    match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(master), text, re.S)
    if not match:
        sys.exit(f"supply_points: no size of {master} in {lef}")
    return float(match.group(1)), float(match.group(2))


# ============================================================================
# Points
# ============================================================================

def landings(components, vias, master, size):
    """Landings of one partition master, the same on every instance of it."""
    sets = {}
    for name, (kind, x, y, orient) in sorted(components.items()):
        if kind != master:
            continue
        if orient != "N":
            sys.exit(f"supply_points: {name} is placed {orient}, only N is read")
        sets[name] = {}
        for net in NETS:
            sets[name][net] = sorted(
                (round(vx - x, 3), round(vy - y, 3)) for vx, vy in vias[net]
                if x <= vx <= x + size[0] and y <= vy <= y + size[1])
    if not sets:
        sys.exit(f"supply_points: no instance of {master}")
    # Every instance must see the same landings, or the fewest are taken.
    common = {net: set.intersection(*(set(points[net]) for points in sets.values())) for net in NETS}
    for name, points in sets.items():
        for net in NETS:
            if set(points[net]) != common[net]:
                print(f"note: {name} {net} has {len(points[net]) - len(common[net])} landings more than the fewest")
    for net in NETS:
        if not common[net]:
            sys.exit(f"supply_points: no {net} landing on {master}")
    return {net: sorted(common[net]) for net in NETS}, sorted(sets)


def bumps(die, straps):
    points = {}
    for net in NETS:
        points[net] = []
        x0, y0 = BUMP_ORIGIN[net]
        centres = [(x, y)
                   for x in frange(x0, die[2] - BUMP_PAD / 2, BUMP_PITCH)
                   for y in frange(y0, die[3] - BUMP_PAD / 2, BUMP_PITCH)]
        for cx, cy in centres:
            under = []
            for sx0, sy0, sx1, sy1, width in straps[net]:
                if sx0 != sx1:
                    continue
                if abs(sx0 - cx) > BUMP_PAD / 2 or max(sy0, sy1) < cy - BUMP_PAD / 2 or min(sy0, sy1) > cy + BUMP_PAD / 2:
                    continue
                for k in range(POINTS_PER_STRAP):
                    y = cy - BUMP_PAD / 2 + BUMP_PAD * (k + 0.5) / POINTS_PER_STRAP
                    under.append((round(sx0, 3), round(y, 3)))
            if not under:
                sys.exit(f"supply_points: no {net} M9 strap under the bump at ({cx}, {cy})")
            points[net] += under
    return points


def frange(start, stop, step):
    value = start
    while value <= stop:
        yield value
        value += step


# ============================================================================
# Output
# ============================================================================

def write(path, layer, points, title, origin):
    with open(path, "w") as out:
        out.write("# " + "-" * 76 + "\n")
        out.write(f"# {path.split('/')[-1]} : {title}\n")
        out.write("# " + "-" * 76 + "\n")
        out.write(f"# Generated by scripts/supply_points.py from {origin}.\n")
        out.write("# Rebuilt by make supply-points; not edited by hand.\n\n")
        out.write("[power]\n")
        for net in NETS:
            out.write(f"sources.{net} = [\n")
            for x, y in points[net]:
                out.write(f'  ["{layer}", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--partition", help="partition master, for its landings")
    parser.add_argument("--lef", help="the partition's LEF, for its size")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, components, vias, straps = read_def(args.def_file)
    if args.partition:
        if not args.lef:
            sys.exit("supply_points: --lef is needed with --partition")
        points, instances = landings(components, vias, args.partition, read_size(args.lef, args.partition))
        write(args.out, "M5", points, "landings of the top's supply stacks",
              f"the via stacks over {', '.join(instances)} in the top's final layout")
    else:
        points = bumps(die, straps)
        write(args.out, "M9", points, "bump array of the top's supply",
              f"the M9 straps under a {BUMP_PITCH:g} um bump grid with {BUMP_PAD:g} um pads")
    for net in NETS:
        print(f"{net}: {len(points[net])} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
