#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_field.py : spare-cell field of each level against its bars
# ----------------------------------------------------------------------------
"""Count the spare cells of each level's final DEF by kind and group, and hold
the field to its bars: every control register within reach of a group, every
group complete and LVT, the spares' share of the level's cells, and the
floorplan check's utilization bar. A spare that an ECO has connected is
reported as used and still counted."""

import argparse
import contextlib
import fnmatch
import glob
import io
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONTROL = os.path.join(ROOT, "eco", "revd", "control.txt")

# ============================================================================
# Bars
# ============================================================================

GROUP = {
    "dff":   ("SDFHx1_ASAP7_75t_L", 2),
    "inv":   ("INVx1_ASAP7_75t_L", 4),
    "nand":  ("NAND2x1_ASAP7_75t_L", 3),
    "nor":   ("NOR2x1_ASAP7_75t_L", 3),
    "aoi21": ("AOI21x1_ASAP7_75t_L", 1),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 1),
    "oai21": ("OAI21x1_ASAP7_75t_L", 1),
    "oai22": ("OAI22x1_ASAP7_75t_L", 1),
    "xor":   ("XOR2x1_ASAP7_75t_L", 1),
    "buf":   ("BUFx4_ASAP7_75t_L", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", 1),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1),
}
REACH = 25.0
SHARE = (0.8, 1.5)

SPARE = re.compile(r"^spare_(\d{2})_(%s)(\d+)$" % "|".join(sorted(GROUP, key=len, reverse=True)))
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"^(SDF|DFF)")
SCAN_INPUTS = {"SE", "SI"}


class CannotRun(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_control(path):
    levels = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 3:
            raise CannotRun(f"{path}: cannot read '{line.strip()}'")
        levels[words[0]] = (float(words[1]), words[2:])
    return levels


def read_pins(paths, masters):
    pins = {}
    name = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1] if words[1] in masters else None
            elif name and words[0] == "PIN":
                pin = words[1]
                pins.setdefault(name, {})[pin] = ["INOUT", "SIGNAL"]
            elif name and pin and words[0] in ("DIRECTION", "USE"):
                pins[name][pin][words[0] == "USE"] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def design_name(path):
    for line in open(path):
        words = line.split()
        if words[:1] == ["DESIGN"] and len(words) > 1:
            return words[1]
        if words[:1] == ["COMPONENTS"]:
            break
    raise CannotRun(f"{path}: no DESIGN line")


def read_layout(path, extra_lefs):
    if not os.path.isfile(path):
        raise CannotRun(f"no DEF at {path}")
    text = open(path).read()
    try:
        design = floorplan.read_def(path)
    except (AttributeError, ValueError) as error:
        raise CannotRun(f"{path}: header not understood ({error})")
    for section, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        declared = re.search(r"^%s\s+(\d+)\s*;" % section, text, re.M)
        if not declared or int(declared.group(1)) != len(design[key]):
            raise CannotRun(f"{path}: {section} holds {len(design[key])} entries read, "
                            f"{declared.group(1) if declared else 'no'} declared")
    if not design["rows"]:
        raise CannotRun(f"{path}: no rows")
    design["name"] = design_name(path)

    # A block's own LEF is looked for beside the DEF, in the block's folder.
    lefs = glob.glob(os.path.join(floorplan.PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(floorplan.PLATFORM, "lef", "fake*.lef")) + list(extra_lefs)
    sizes = floorplan.read_sizes(lefs)
    build = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    for master in {component[0] for component in design["components"].values()} - set(sizes):
        beside = os.path.join(build, master, master + ".lef")
        if os.path.isfile(beside):
            lefs.append(beside)
            sizes.update(floorplan.read_sizes([beside]))
    unknown = {component[0] for component in design["components"].values()} - set(sizes)
    if unknown:
        raise CannotRun(f"{path}: no LEF size for {' '.join(sorted(unknown)[:5])}")
    unplaced = [name for name, component in design["components"].items() if component[1] == "UNPLACED"]
    if unplaced:
        raise CannotRun(f"{path}: {len(unplaced)} unplaced components, such as {unplaced[0]}")
    return design, sizes, lefs


# ============================================================================
# Measures
# ============================================================================

def centre(component, sizes):
    box = floorplan.box_of(component, sizes)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def utilization(design, sizes, level):
    config = os.path.join(ROOT, "flow", level, "config.mk")
    if not os.path.isfile(config):
        raise CannotRun(f"no layout settings at {config}")
    settings = floorplan.read_config(config)
    findings = floorplan.Findings()
    printed = io.StringIO()
    target = settings.get("GDE_UTILIZATION")
    with contextlib.redirect_stdout(printed):
        floorplan.check_utilization(design, sizes, target, False, findings)
    value = float(re.search(r"utilization ([\d.]+)%", printed.getvalue()).group(1))
    bar = float(target) + floorplan.UTILIZATION_SLACK if target else None
    return value, bar, findings.faults


def spares_of(design):
    groups = {}
    strays = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            strays.append(name)
            continue
        group, kind, index = match.group(1), match.group(2), int(match.group(3))
        groups.setdefault(group, []).append((name, kind, index, component[0]))
    return groups, strays


def scan_load(instance, pin):
    return pin == "SI" or (instance == "PIN" and pin.startswith("scan_out"))


def used_spares(design, groups, pins):
    """Spares with an input off their group's tie nets or an output with a
    load. The second set leaves out the clock and the scan chain, on which
    the spare flops are placed from the start."""
    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    used, logic = set(), set()
    for members in groups.values():
        names = {name for name, _, _, _ in members}
        ties = {pin_net.get((name, pin)) for name, kind, _, master in members if kind in ("tiehi", "tielo")
                for pin, (direction, _) in pins.get(master, {}).items() if direction == "OUTPUT"}
        ties.discard(None)
        for name, kind, _, master in members:
            for pin, (direction, use) in pins.get(master, {}).items():
                net = pin_net.get((name, pin))
                if net is None:
                    continue
                if direction == "INPUT" and net not in ties:
                    used.add(name)
                    if use != "CLOCK" and pin not in SCAN_INPUTS:
                        logic.add(name)
                elif direction == "OUTPUT":
                    # A tie cell's own group is not a load of it.
                    loads = [(inst, other) for inst, other in design["nets"][net] if inst != name]
                    if kind in ("tiehi", "tielo"):
                        loads = [(inst, other) for inst, other in loads if inst not in names]
                    if loads:
                        used.add(name)
                    if not all(scan_load(inst, other) for inst, other in loads):
                        logic.add(name)
    return used, logic


# ============================================================================
# Report
# ============================================================================

def report(path, before_paths, lefs, control_path):
    control = read_control(control_path)
    design, sizes, lef_paths = read_layout(path, lefs)
    level = design["name"]
    if level not in control:
        raise CannotRun(f"{level} is not listed in {control_path}")
    pitch, patterns = control[level]
    faults = []
    print(f"{level}: {path}")

    # control registers
    registers = {name: centre(component, sizes) for name, component in design["components"].items()
                 if REGISTER.match(component[0]) and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
    if not registers:
        raise CannotRun(f"{level}: no control register matches {' '.join(patterns)}")
    print(f"  control registers {len(registers)} ({' '.join(patterns)}), grid pitch {pitch:g} um")

    # spares by kind
    groups, strays = spares_of(design)
    masters = {member[3] for members in groups.values() for member in members}
    pins = read_pins(lef_paths, masters)
    used, logic = used_spares(design, groups, pins)
    counts = {kind: [0, 0, 0] for kind in GROUP}
    for members in groups.values():
        for name, kind, _, _ in members:
            counts[kind][0] += 1
            counts[kind][1] += name in used
            counts[kind][2] += name in logic
    total = sum(count[0] for count in counts.values())
    print("  spares " + "  ".join(f"{kind} {counts[kind][0]}" for kind in GROUP) + f"  total {total}")
    for column, text in ((1, "wired (clock and scan included)"), (2, "used by a change")):
        found = [f"{kind} {counts[kind][column]}" for kind in GROUP if counts[kind][column]]
        print(f"  {text} {sum(counts[kind][column] for kind in GROUP)}" + (f": {'  '.join(found)}" if found else ""))
    if strays:
        faults.append(f"{len(strays)} spare_ instances outside the naming convention, such as {strays[0]}")

    # groups
    centres = {}
    incomplete = []
    for group, members in sorted(groups.items()):
        points = [centre(design["components"][name], sizes) for name, _, _, _ in members]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        for kind, (master, count) in GROUP.items():
            indices = sorted(index for _, member_kind, index, _ in members if member_kind == kind)
            cells = {cell for _, member_kind, _, cell in members if member_kind == kind}
            if indices != list(range(count)):
                incomplete.append((group, f"group {group} holds {len(indices)} {kind} (indices {indices}), "
                                          f"want {count}"))
            if cells - {master}:
                incomplete.append((group, f"group {group} has {kind} on {' '.join(sorted(cells - {master}))}, "
                                          f"want {master}"))
    bad_groups = {group for group, _ in incomplete}
    print(f"  groups {len(groups)}, {len(groups) - len(bad_groups)} complete and LVT")
    faults += [text for _, text in incomplete[:5]]
    if len(incomplete) > 5:
        faults.append(f"{len(incomplete) - 5} more faults in the {len(bad_groups)} groups above and others")

    # share of the level's cells
    cells = sum(1 for component in design["components"].values()
                if STANDARD_CELL.search(component[0]) and not NOT_COUNTED.match(component[0]))
    share = 100.0 * total / cells if cells else 0.0
    print(f"  share {total} of {cells} cells, {share:.2f}% (bar {SHARE[0]} to {SHARE[1]}%)")
    if not SHARE[0] <= share <= SHARE[1]:
        faults.append(f"spare share {share:.2f}% outside {SHARE[0]} to {SHARE[1]}%")

    # reach of the control registers
    worst, worst_name, worst_group = -1.0, None, None
    beyond = 0
    for name, (x, y) in registers.items():
        distance, group = min(((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in centres.items()),
                              default=(math.inf, None))
        beyond += distance > REACH
        if distance > worst:
            worst, worst_name, worst_group = distance, name, group
    if worst_group is None:
        print(f"  reach: no group, so no control register has one (bar {REACH} um)")
    else:
        print(f"  reach {worst:.1f} um, from {worst_name} to group {worst_group} (bar {REACH} um)")
    if beyond:
        faults.append(f"{beyond} of {len(registers)} control registers have no group within {REACH} um, "
                      f"worst {worst_name}")

    # utilization
    after, bar, over = utilization(design, sizes, level)
    line = f"  utilization {after:.1f}%"
    for before_path in before_paths:
        if not os.path.isfile(before_path):
            raise CannotRun(f"no DEF at {before_path}")
        if design_name(before_path) == level:
            before_design, before_sizes, _ = read_layout(before_path, lefs)
            line = f"  utilization {utilization(before_design, before_sizes, level)[0]:.1f}% before, {after:.1f}% after"
    print(line + (f" (bar {bar:.1f}%)" if bar is not None else " (no bar for this level)"))
    faults += over

    for fault in faults:
        print(f"  FAULT {fault}")
    print(f"spare_field {level}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="DEF", help="final DEF of each level")
    parser.add_argument("--before", action="append", default=[], metavar="DEF",
                        help="the level's DEF before the field, for utilization; matched by design name")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as blocks'")
    parser.add_argument("--control", default=CONTROL)
    args = parser.parse_args()

    worst = 0
    for path in args.defs:
        try:
            worst = max(worst, report(path, args.before, args.lef, args.control))
        except (CannotRun, OSError) as error:
            print(f"spare_field: cannot run: {error}")
            worst = 2
    return worst


if __name__ == "__main__":
    # A crash must end as "cannot run", never as a plain failure of the bars.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"spare_field: cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
