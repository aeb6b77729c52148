#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------
"""Hold a placed DEF, the level's layout settings and its scan chain list to
the floorplan and scan targets: utilization, keep-outs around macros, pin
sides, macro places and orientations, the top's columns and channels, scan
chains, the scan-enable buffer tree and routing layers."""

import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

# ============================================================================
# Targets
# ============================================================================

# pin sides by port prefix, in the order in which the first match binds
PIN_SIDES = {
    "gde_slice": [("fh_", "west"), ("ifft_", "north"), ("cfr_", "east"), ("", "south")],
    "gde_cal": [("lb_", "south"), ("cfg_", "north"), ("tbl_", "north"), ("est_", "north"),
                ("sts_", "north"), ("", "south")],
    "gde_top": [("fh_", "west"), ("ifft_", "north"), ("cfr_", "east"), ("", "south")],
}

# macro: instance pattern, edge it stands against, half it stands in, orientations
MACROS = {
    "gde_slice": [("u_sine_table", "west", "north", {"MY", "FN"}),
                  ("u_delay_line", "east", "north", {"R0", "N"})],
    "gde_cal": [("u_tone_table", "west", "south", {"MY", "FN"}),
                ("u_track_state", "east", "north", {"R0", "N"})],
    "gde_top": [],
}

COLUMNS = ["u_slice0", "u_slice1", "u_cal", "u_slice2", "u_slice3"]
MAX_CHANNEL = 12.0
ASPECT = (2.2, 2.8)
UTILIZATION_SLACK = 2.0
HALO = 2.0
PIN_LAYERS = {"gde_slice": {"M4", "M5"}, "gde_cal": {"M4", "M5"}, "gde_top": {"M4", "M5", "M6", "M7"}}
SUPPLY_PIN_LAYERS = {"gde_slice": {"M5"}, "gde_cal": {"M5"}, "gde_top": {"M9"}}
TOP_LAYER = {"gde_slice": "M5", "gde_cal": "M5", "gde_top": "M7"}
SCAN_ENABLE_FANOUT = 64
ROW_HEIGHT = 0.27
PARTITION_CHAINS = 20


# ============================================================================
# Readers
# ============================================================================

def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def sections(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        return []
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(value) / dbu for value in die.groups())

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    design["rows"] = [(float(x) / dbu, float(y) / dbu, int(nx) * float(sx) / dbu, ROW_HEIGHT)
                      for x, y, nx, ny, sx, sy in rows]

    components = {}
    for entry in sections(text, "COMPONENTS"):
        words = entry.split()
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            components[name.replace("\\", "")] = (master, place.group(1), float(place.group(2)) / dbu,
                                                   float(place.group(3)) / dbu, place.group(4))
        else:
            components[name.replace("\\", "")] = (master, "UNPLACED", 0.0, 0.0, "N")
    design["components"] = components

    pins = {}
    for entry in sections(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[name] = (layer.group(1) if layer else None,
                      float(place.group(2)) / dbu if place else None,
                      float(place.group(3)) / dbu if place else None,
                      use.group(1) if use else "SIGNAL")
    design["pins"] = pins

    nets = {}
    for entry in sections(text, "NETS"):
        name = entry.split()[1]
        # connections come before the first option; routed wires follow it
        connections = entry.split(" + ")[0]
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    design["nets"] = nets

    layers = set()
    for entry in sections(text, "SPECIALNETS"):
        layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    design["supply_layers"] = layers
    return design


# ============================================================================
# Checks
# ============================================================================

class Findings:
    def __init__(self):
        self.faults = []

    def check(self, condition, text):
        if not condition:
            self.faults.append(text)
        return condition


def box_of(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_of(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] + row[3] for row in rows))


def side_of(pin, die):
    _, x, y, _ = pin
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_utilization(design, sizes, settings, routed, findings):
    core = core_of(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = component[0]
        if re.match(r"(FILLER|DECAP)", master):
            continue
        box = box_of(component, sizes)
        used += (box[2] - box[0]) * (box[3] - box[1])
    utilization = 100.0 * used / core_area
    print(f"utilization {utilization:.1f}%")
    target = settings.get("GDE_UTILIZATION")
    if not target:
        return
    # The target holds on the routed database. Before the tree and hold
    # repair, which add several points, the placed cells may only lie under it.
    if routed:
        findings.check(abs(utilization - float(target)) <= UTILIZATION_SLACK,
                       f"utilization {utilization:.1f}% is not within {UTILIZATION_SLACK} of {target}%")
    else:
        findings.check(utilization <= float(target) + UTILIZATION_SLACK,
                       f"utilization {utilization:.1f}% is above {target}% by more than {UTILIZATION_SLACK}")


def check_macros(design, sizes, level, findings):
    core = core_of(design)
    blocks = {name: component for name, component in design["components"].items()
              if component[0] in sizes and sizes[component[0]][1] > 5.0 and not component[0].endswith("_ASAP7_75t_L")
              and not component[0].endswith("_ASAP7_75t_SL")}
    for pattern, edge, half, orients in MACROS[level]:
        found = [name for name in blocks if pattern in name]
        if not findings.check(len(found) == 1, f"{pattern}: {len(found)} macros found"):
            continue
        component = blocks[found[0]]
        box = box_of(component, sizes)
        findings.check(component[1] in ("FIXED", "FIRM", "PLACED"), f"{pattern} is not placed")
        findings.check(component[4] in orients,
                       f"{pattern} is oriented {component[4]}, not {' or '.join(sorted(orients))}")
        gap = {"west": box[0] - core[0], "east": core[2] - box[2]}[edge]
        findings.check(abs(gap) < 0.1, f"{pattern} stands {gap:.2f} um off the {edge} edge")
        middle = (core[1] + core[3]) / 2
        centre = (box[1] + box[3]) / 2
        findings.check((centre > middle) == (half == "north"), f"{pattern} is not in the {half} half")
    return blocks


def check_keepouts(design, sizes, blocks, legal, findings):
    boxes = [box_of(component, sizes) for component in blocks.values()]
    rows = 0
    for x, y, width, height in design["rows"]:
        for macro in boxes:
            if (x < macro[2] + HALO - 0.01 and macro[0] - HALO + 0.01 < x + width and
                    y < macro[3] + HALO - 0.01 and macro[1] - HALO + 0.01 < y + height):
                rows += 1
    findings.check(rows == 0, f"{rows} rows run into the {HALO} um keep-outs of macros")
    # Before legalization cells need not stand on rows yet.
    if not legal:
        return
    intruders = 0
    for name, component in design["components"].items():
        if name in blocks or component[1] == "UNPLACED":
            continue
        box = box_of(component, sizes)
        for macro in boxes:
            if (box[0] < macro[2] + HALO - 0.01 and macro[0] - HALO + 0.01 < box[2] and
                    box[1] < macro[3] + HALO - 0.01 and macro[1] - HALO + 0.01 < box[3]):
                if intruders < 5:
                    print(f"  {name} inside the keep-out of a macro")
                intruders += 1
    findings.check(intruders == 0, f"{intruders} cells inside the {HALO} um keep-outs of macros")


def check_pins(design, level, findings):
    die = design["die"]
    wrong = 0
    for name, pin in design["pins"].items():
        layer, x, y, use = pin
        if use in ("POWER", "GROUND"):
            findings.check(layer in SUPPLY_PIN_LAYERS[level], f"supply pin {name} on {layer}")
            continue
        if not findings.check(x is not None, f"pin {name} is not placed"):
            continue
        findings.check(layer in PIN_LAYERS[level], f"pin {name} on {layer}")
        side = next(side for prefix, side in PIN_SIDES[level] if name.startswith(prefix))
        if side_of(pin, die) != side:
            if wrong < 5:
                print(f"  pin {name} on the {side_of(pin, die)} edge, not the {side}")
            wrong += 1
    findings.check(wrong == 0, f"{wrong} pins off their edge")


def check_columns(design, sizes, findings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    print(f"die {width:.2f} x {height:.2f} um, aspect {aspect:.2f}")
    findings.check(ASPECT[0] <= aspect <= ASPECT[1], f"aspect {aspect:.2f} outside {ASPECT}")
    boxes = []
    for pattern in COLUMNS:
        found = [name for name, component in design["components"].items()
                 if name == pattern or name.endswith("/" + pattern)]
        if not findings.check(len(found) == 1, f"partition {pattern}: {len(found)} found"):
            return
        component = design["components"][found[0]]
        findings.check(component[4] in ("R0", "N"), f"{pattern} is oriented {component[4]}")
        boxes.append((pattern, box_of(component, sizes)))
    edges = [die[0]] + [value for _, box in boxes for value in (box[0], box[2])] + [die[2]]
    for index in range(0, len(edges), 2):
        channel = edges[index + 1] - edges[index]
        findings.check(0 < channel <= MAX_CHANNEL, f"channel {index // 2} is {channel:.2f} um wide")
    for pattern, box in boxes:
        if pattern.startswith("u_slice"):
            findings.check(box[1] - die[1] <= MAX_CHANNEL and die[3] - box[3] <= MAX_CHANNEL,
                           f"{pattern} does not span the die's height")
    cal = dict(boxes)["u_cal"]
    findings.check(cal[1] - die[1] <= MAX_CHANNEL, "the engine is not at the south of the centre column")


def clock_domain(design, instance, pin_net):
    driver_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin in ("Y", "GCLK", "QN", "Q"):
                driver_of[net] = (inst, pin)
    seen = set()
    net = pin_net.get((instance, "CLK"))
    while net and net not in seen:
        seen.add(net)
        for inst, pin in design["nets"][net]:
            if inst == "PIN":
                return pin
        driver = driver_of.get(net)
        if not driver:
            return None
        net = pin_net.get((driver[0], "CLK")) or pin_net.get((driver[0], "A"))
    return None


def check_chains(design, chains_path, settings, level, findings):
    expected = {}
    for entry in settings.get("GDE_SCAN_CHAINS", "").split():
        index, domain = entry.split(":")
        expected[int(index)] = domain
    chains = {}
    current = None
    for line in open(chains_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = {"count": int(words[2]), "tail": words[3], "flops": []}
        elif current is not None:
            chains[current]["flops"].append(words[0].replace("\\", ""))
    if level == "gde_top":
        for index in range(PARTITION_CHAINS):
            chain = chains.pop(index, {"flops": [None], "tail": "-"})
            partition = f"u_slice{index // 4}" if index < 16 else "u_cal"
            findings.check(not chain["flops"] and chain["tail"] == f"{partition}/scan_in[{index % 4}]",
                           f"scan_in[{index}] reaches {chain['tail']}, not {partition}/scan_in[{index % 4}]")
    findings.check(sorted(chains) == sorted(expected),
                   f"chains {sorted(chains)} against the settings' {sorted(expected)}")
    scan_flops = {name for name, component in design["components"].items() if component[0].startswith("SDF")}
    stitched = set()
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    for index, chain in sorted(chains.items()):
        flops = chain["flops"]
        print(f"chain {index}: {len(flops)} flops, ends at {chain['tail']}")
        findings.check(len(flops) > 0, f"chain {index} is empty")
        findings.check(chain["tail"] == f"scan_out[{index}]", f"chain {index} ends at {chain['tail']}")
        if flops:
            findings.check("stage1" not in flops[-1], f"chain {index} ends on a synchronizer's first stage")
        domains = {clock_domain(design, flop, pin_net) for flop in flops}
        if index in expected:
            findings.check(domains <= {expected[index]}, f"chain {index} spans clocks {sorted(map(str, domains))}")
        stitched.update(flops)
    findings.check(stitched == scan_flops,
                   f"{len(scan_flops - stitched)} scan flops on no chain, {len(stitched - scan_flops)} unknown")


def check_scan_enable(design, findings):
    loads = design["nets"].get("scan_en", [])
    direct = [connection for connection in loads if connection[0] != "PIN"]
    findings.check(len(direct) <= 4, f"the scan_en port drives {len(direct)} pins, not a buffer tree")
    worst = 0
    for net, connections in design["nets"].items():
        enables = sum(1 for inst, pin in connections if pin == "SE")
        worst = max(worst, enables)
    findings.check(worst <= SCAN_ENABLE_FANOUT, f"one net drives {worst} scan enables")
    print(f"scan_en: port drives {len(direct)} pins, largest leaf {worst} scan enables")


def check_layers(design, settings, level, findings):
    findings.check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER[level],
                   f"routing goes up to {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER[level]}")
    print(f"supply layers {' '.join(sorted(design['supply_layers']))}")
    if level == "gde_top":
        findings.check({"M8", "M9"} <= design["supply_layers"], "the supply mesh is not on M8 and M9")
    else:
        findings.check(not design["supply_layers"] & {"M6", "M7", "M8", "M9"},
                       "the partition's grid goes above M5")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="further LEF files, such as partitions'")
    parser.add_argument("--stage", choices=["gp", "placed", "final"], default="placed",
                        help="gp: after global placement, before legalization; final: routed")
    args = parser.parse_args()

    settings = read_config(args.config)
    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef")) + args.lef
    sizes = read_sizes(lefs)
    design = read_def(args.def_file)
    findings = Findings()

    check_utilization(design, sizes, settings, args.stage == "final", findings)
    blocks = check_macros(design, sizes, args.level, findings)
    check_keepouts(design, sizes, blocks, args.stage != "gp", findings)
    check_pins(design, args.level, findings)
    if args.level == "gde_top":
        check_columns(design, sizes, findings)
    check_chains(design, args.scan, settings, args.level, findings)
    check_scan_enable(design, findings)
    check_layers(design, settings, args.level, findings)

    for fault in findings.faults:
        print(f"FAULT {fault}")
    print(f"check_floorplan {args.level}: {'FAIL' if findings.faults else 'PASS'}, {len(findings.faults)} faults")
    return 1 if findings.faults else 0


if __name__ == "__main__":
    sys.exit(main())
