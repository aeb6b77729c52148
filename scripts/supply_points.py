#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# supply_points.py : supply source points from the top's layout
# ----------------------------------------------------------------------------
"""Write the [power] sources of a sign-off configuration. For a partition they
are its landings: each crossing of one of its M5 supply pins with a row of the
top's M8 mesh of the same net, in the partition's own coordinates, from the
partition's LEF and the landing grid of the specification. With --check-def
every landing must have a via stack in the top's final layout, on every
instance. For the top they are points on the M9 straps under each bump pad of
the bump array. With --design the partitions, their views and the top's
layout come from the design's map in flow/designs.toml."""

import argparse
import os
import re
import sys

import design_table

NETS = ("VDD", "VSS")

# bump array: each rail on a 50 um grid, the two rails alternating along
# each row 25 um apart
BUMP_PITCH = 50.0
BUMP_PAD = 16.0
BUMP_ORIGIN = {"VDD": (25.0, 30.0), "VSS": (50.0, 30.0)}
# points along a strap under a pad
POINTS_PER_STRAP = 3

# landing grid in a partition: rows of the top's M8 straps of each net,
# from the partition's origin
LANDING_PITCH = 5.4
LANDING_ROW = {"VDD": 0.81, "VSS": 3.51}
LANDING_STRAP = 1.6
# a via stack's centre within this distance of its landing
LANDING_TOLERANCE = 0.3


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


def read_pins(lef, master):
    """M5 rectangles of each supply pin of a master, in um."""
    text = open(lef).read()
    macro = re.search(r"MACRO %s\b(.*?)END %s\b" % (re.escape(master), re.escape(master)), text, re.S)
    if not macro:
        sys.exit(f"supply_points: no macro {master} in {lef}")
    pins = {}
    for net in NETS:
        pin = re.search(r"PIN %s\b(.*?)END %s\b" % (net, net), macro.group(1), re.S)
        if not pin:
            sys.exit(f"supply_points: no pin {net} on {master}")
        rects = []
        layer = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M5":
                rects.append(tuple(float(v) for v in words[1:5]))
        if not rects:
            sys.exit(f"supply_points: pin {net} of {master} has no M5 shape")
        pins[net] = rects
    return pins


def read_size(lef, master):
    text = open(lef).read()
    match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(master), text, re.S)
    if not match:
        sys.exit(f"supply_points: no size of {master} in {lef}")
    return float(match.group(1)), float(match.group(2))


# ============================================================================
# Points
# ============================================================================

def grid_landings(pins, size):
    """Crossings of the M5 pins with the landing rows that the whole M8 strap covers."""
    points = {}
    for net in NETS:
        points[net] = []
        row = LANDING_ROW[net]
        while row <= size[1]:
            for x0, y0, x1, y1 in pins[net]:
                if y0 <= row - LANDING_STRAP / 2 and y1 >= row + LANDING_STRAP / 2:
                    points[net].append((round((x0 + x1) / 2, 3), round(row, 3)))
            row += LANDING_PITCH
        points[net].sort()
        if not points[net]:
            sys.exit(f"supply_points: no {net} landing")
    return points


def check_stacks(points, components, vias, master, instances=None):
    """Every landing has a via stack in the top on every instance of the
    master, or on the instances named."""
    faults = 0
    if instances is None:
        instances = sorted(name for name, (kind, *_) in components.items() if kind == master)
        if not instances:
            sys.exit(f"supply_points: no instance of {master} in the top")
    for name in instances:
        kind, x, y, orient = components[name]
        if orient != "N":
            sys.exit(f"supply_points: {name} is placed {orient}, only N is read")
        for net in NETS:
            for px, py in points[net]:
                if not any(abs(vx - x - px) <= LANDING_TOLERANCE and abs(vy - y - py) <= LANDING_TOLERANCE
                           for vx, vy in vias[net]):
                    faults += 1
                    if faults <= 10:
                        print(f"fault: {name} {net} landing ({px}, {py}) has no via stack in the top")
    return faults, list(instances)


def report_stacks(partition, points, faults, instances):
    count = sum(len(points[net]) for net in NETS)
    print(f"{partition}: {count - faults // len(instances) if faults else count} of {count} landings "
          f"met by via stacks on {', '.join(instances)}, {faults} faults")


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


def design_stacks(table):
    """Landings of every partition instance of the design against the via
    stacks of its top's final layout, after the layout's partition places
    against the map. Returns the top's DEF and the number of faults."""
    faults, notes = table.verify()
    for note in notes:
        print(note)
    for fault in faults:
        print(f"FAULT {fault}")
    top = table.layout_level(table.top)
    top_def = table.file(top, "def", "final")
    if not os.path.isfile(top_def):
        return top_def, len(faults) + 1
    _, components, vias, _ = read_def(top_def)
    count = len(faults)
    by_level = {}
    for instance, _, level in table.partitions():
        by_level.setdefault(level["name"], (level, []))[1].append(instance)
    for name, (level, instances) in by_level.items():
        lef = table.file(level, "lef")
        placed = [instance for instance in instances if instance in components]
        if not os.path.isfile(lef) or not placed:
            print(f"{name}: no landings checked ({'no view ' + lef if placed else 'no instance in the top'})")
            count += 1
            continue
        points = grid_landings(read_pins(lef, level["module"]), read_size(lef, level["module"]))
        level_faults, placed = check_stacks(points, components, vias, level["module"], placed)
        report_stacks(name, points, level_faults, placed)
        count += level_faults
    return top_def, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    design_table.add_arguments(parser)
    parser.add_argument("--def", dest="def_file", help="the top's final DEF, for the bumps")
    parser.add_argument("--partition", help="partition master, for its landings")
    parser.add_argument("--lef", help="the partition's LEF, for its pins and size")
    parser.add_argument("--check-def", help="the top's final DEF, whose via stacks must meet the landings")
    parser.add_argument("--out", help="configuration to write")
    parser.add_argument("--landings", action="store_true",
                        help="write the landings of each partition level that the design builds")
    parser.add_argument("--stacks", action="store_true",
                        help="check every partition instance's landings in the design's top")
    parser.add_argument("--bumps", action="store_true", help="write the design's bump array, after --stacks")
    args = parser.parse_args()

    if args.landings or args.stacks or args.bumps:
        try:
            table = design_table.from_arguments(args)
            if args.landings:
                for name in table.levels:
                    level = table.level(name)
                    if level["top"]:
                        continue
                    lef = table.file(level, "lef")
                    if not os.path.isfile(lef):
                        sys.exit(f"supply_points: no view {lef}")
                    points = grid_landings(read_pins(lef, level["module"]), read_size(lef, level["module"]))
                    write(level["landings"], "M5", points, "landings of the top's supply stacks",
                          f"the M5 supply pins of {lef.split('/')[-1]} and the landing rows every "
                          f"{LANDING_PITCH:g} um (VDD at {LANDING_ROW['VDD']:g}, VSS at {LANDING_ROW['VSS']:g} um)")
                    for net in NETS:
                        print(f"{name} {net}: {len(points[net])} points")
            if not (args.stacks or args.bumps):
                return 0
            top_def, faults = design_stacks(table)
            if faults:
                print(f"supply_points {table.name}: {faults} faults")
                return 1
            if not args.bumps:
                return 0
            out = args.out or os.path.join(design_table.ROOT, table.get("bumps"))
        except design_table.TableError as error:
            sys.exit(f"supply_points: {error}")
        die, components, vias, straps = read_def(top_def)
        points = bumps(die, straps)
        write(out, "M9", points, "bump array of the top's supply",
              f"the M9 straps under a {BUMP_PITCH:g} um bump grid with {BUMP_PAD:g} um pads")
    elif args.partition:
        if not args.lef:
            sys.exit("supply_points: --lef is needed with --partition")
        points = grid_landings(read_pins(args.lef, args.partition), read_size(args.lef, args.partition))
        if args.check_def:
            _, components, vias, _ = read_def(args.check_def)
            faults, instances = check_stacks(points, components, vias, args.partition)
            report_stacks(args.partition, points, faults, instances)
            return 1 if faults else 0
        if not args.out:
            sys.exit("supply_points: --out is needed")
        write(args.out, "M5", points, "landings of the top's supply stacks",
              f"the M5 supply pins of {args.lef.split('/')[-1]} and the landing rows every "
              f"{LANDING_PITCH:g} um (VDD at {LANDING_ROW['VDD']:g}, VSS at {LANDING_ROW['VSS']:g} um)")
    else:
        if not args.def_file or not args.out:
            sys.exit("supply_points: --def and --out are needed for the bumps")
        die, components, vias, straps = read_def(args.def_file)
        points = bumps(die, straps)
        write(args.out, "M9", points, "bump array of the top's supply",
              f"the M9 straps under a {BUMP_PITCH:g} um bump grid with {BUMP_PAD:g} um pads")
    for net in NETS:
        print(f"{net}: {len(points[net])} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
