#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------
"""Hold a placed DEF, the level's layout settings and its scan chain list to
the floorplan and scan targets of its design in flow/designs.toml:
utilization, outline, keep-outs around macros, pin sides, macro places and
orientations, the top's arrangement of partitions and channels, scan chains,
the scan-enable buffer tree and routing layers."""

import argparse
import glob
import os
import re
import sys

import design_table
from design_table import number

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

# ============================================================================
# Targets
# ============================================================================

# Pin sides, macro rules, outline and arrangement come from the design's
# entry in flow/designs.toml; the rules below hold in every design.
UTILIZATION_SLACK = 2.0
HALO = 2.0
PIN_LAYERS = {"partition": {"M4", "M5"}, "top": {"M4", "M5", "M6", "M7"}}
SUPPLY_PIN_LAYERS = {"partition": {"M5"}, "top": {"M9"}}
TOP_LAYER = {"partition": "M5", "top": "M7"}
SCAN_ENABLE_FANOUT = 64
ROW_HEIGHT = 0.27
PARTITION_CHAINS = 20
# a partition's origin may move onto its pins' track grid
ORIGIN_TOLERANCE = design_table.ORIGIN_TOLERANCE
SIZE_TOLERANCE = design_table.SIZE_TOLERANCE
ROUTED_STAGES = ("routed", "final", "traced")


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


def check_utilization(design, sizes, target, routed, findings):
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
    if target is None:
        return
    # The target holds on the routed database. Before the tree and hold
    # repair, which add several points, the placed cells may only lie under it.
    if routed:
        findings.check(abs(utilization - float(target)) <= UTILIZATION_SLACK,
                       f"utilization {utilization:.1f}% is not within {UTILIZATION_SLACK} of {number(target)}%")
    else:
        findings.check(utilization <= float(target) + UTILIZATION_SLACK,
                       f"utilization {utilization:.1f}% is above {number(target)}% by more than {UTILIZATION_SLACK}")


def edge_gap(box, core, edge):
    return {"west": box[0] - core[0], "east": core[2] - box[2],
            "south": box[1] - core[1], "north": core[3] - box[3]}[edge]


def check_macros(design, sizes, level, findings):
    core = core_of(design)
    blocks = {name: component for name, component in design["components"].items()
              if component[0] in sizes and sizes[component[0]][1] > 5.0 and not component[0].endswith("_ASAP7_75t_L")
              and not component[0].endswith("_ASAP7_75t_SL")}
    for rule in level.get("macros", []):
        pattern = rule["name"]
        found = [name for name in blocks if pattern in name]
        if not findings.check(len(found) == 1, f"{pattern}: {len(found)} macros found"):
            continue
        component = blocks[found[0]]
        box = box_of(component, sizes)
        findings.check(component[1] in ("FIXED", "FIRM", "PLACED"), f"{pattern} is not placed")
        if "orient" in rule:
            orients = set(rule["orient"])
            findings.check(component[4] in orients,
                           f"{pattern} is oriented {component[4]}, not {' or '.join(sorted(orients))}")
        if "edge" in rule:
            gap = edge_gap(box, core, rule["edge"])
            findings.check(abs(gap) < 0.1, f"{pattern} stands {gap:.2f} um off the {rule['edge']} edge")
        if "half" in rule:
            middle = (core[1] + core[3]) / 2
            centre = (box[1] + box[3]) / 2
            findings.check((centre > middle) == (rule["half"] == "north"), f"{pattern} is not in the {rule['half']} half")
    # A macro stands against an edge where its halo leaves no row beside it.
    for edge in level.get("clear_edges", []):
        for name, component in sorted(blocks.items()):
            gap = edge_gap(box_of(component, sizes), core, edge)
            findings.check(gap >= HALO, f"{name} stands against the {edge} edge ({gap:.2f} um off it)")
    return blocks


def check_keepouts(design, sizes, blocks, legal, findings, halo=(HALO, HALO)):
    boxes = [box_of(component, sizes) for component in blocks.values()]
    across, along = halo
    rows = 0
    for x, y, width, height in design["rows"]:
        for macro in boxes:
            if (x < macro[2] + across - 0.01 and macro[0] - across + 0.01 < x + width and
                    y < macro[3] + along - 0.01 and macro[1] - along + 0.01 < y + height):
                rows += 1
    findings.check(rows == 0, f"{rows} rows run into the {number(across)} x {number(along)} um keep-outs of macros")
    # Before legalization cells need not stand on rows yet.
    if not legal:
        return
    intruders = 0
    for name, component in design["components"].items():
        if name in blocks or component[1] == "UNPLACED":
            continue
        box = box_of(component, sizes)
        for macro in boxes:
            if (box[0] < macro[2] + across - 0.01 and macro[0] - across + 0.01 < box[2] and
                    box[1] < macro[3] + along - 0.01 and macro[1] - along + 0.01 < box[3]):
                if intruders < 5:
                    print(f"  {name} inside the keep-out of a macro")
                intruders += 1
    findings.check(intruders == 0, f"{intruders} cells inside the {number(across)} x {number(along)} um keep-outs of macros")


def pin_side(name, rules):
    for rule in rules:
        if any(name.startswith(prefix) for prefix in rule["prefix"]):
            return rule
    return None


def check_pins(design, level, role, findings):
    die = design["die"]
    wrong = 0
    for name, pin in design["pins"].items():
        layer, x, y, use = pin
        if use in ("POWER", "GROUND"):
            findings.check(layer in SUPPLY_PIN_LAYERS[role], f"supply pin {name} on {layer}")
            continue
        if not findings.check(x is not None, f"pin {name} is not placed"):
            continue
        findings.check(layer in PIN_LAYERS[role], f"pin {name} on {layer}")
        rule = pin_side(name, level["pins"])
        if not findings.check(rule is not None, f"pin {name} has no side in the table"):
            continue
        side = rule["side"]
        if side_of(pin, die) != side:
            if wrong < 5:
                print(f"  pin {name} on the {side_of(pin, die)} edge, not the {side}")
            wrong += 1
        elif "along" in rule:
            # share of the edge's length from its west or south end
            if side in ("south", "north"):
                share = (x - die[0]) / (die[2] - die[0])
            else:
                share = (y - die[1]) / (die[3] - die[1])
            low, high = rule["along"]
            if not low <= share <= high:
                if wrong < 5:
                    print(f"  pin {name} at {share:.2f} of the {side} edge, not within {low:g} to {high:g}")
                wrong += 1
    findings.check(wrong == 0, f"{wrong} pins off their edge")


def check_outline(design, level, settings, findings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    target = level["die"]
    findings.check(abs(width - target[0]) <= SIZE_TOLERANCE and abs(height - target[1]) <= SIZE_TOLERANCE,
                   f"outline {width:.3f} x {height:.3f} um, not {number(target[0])} x {number(target[1])}")
    if "DIE_AREA" in settings:
        built = design_table.read_die_area(level["config"])
        findings.check(built is not None and abs(built[0] - target[0]) <= SIZE_TOLERANCE and
                       abs(built[1] - target[1]) <= SIZE_TOLERANCE,
                       f"the settings' DIE_AREA {settings['DIE_AREA']} is not the table's "
                       f"{number(target[0])} x {number(target[1])}")


def check_arrangement(design, sizes, table, findings):
    floorplan = table.get("floorplan")
    channel_limit = floorplan["channel"]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    print(f"die {width:.2f} x {height:.2f} um, aspect {aspect:.2f}")
    low, high = floorplan["aspect"]
    findings.check(low <= aspect <= high, f"aspect {aspect:.2f} outside {(low, high)}")

    boxes = {}
    for pattern, entry, level in table.partitions():
        found = [name for name, component in design["components"].items()
                 if name == pattern or name.endswith("/" + pattern)]
        if not findings.check(len(found) == 1, f"partition {pattern}: {len(found)} found"):
            return
        component = design["components"][found[0]]
        findings.check(component[4] in ("R0", "N"), f"{pattern} is oriented {component[4]}")
        box = box_of(component, sizes)
        boxes[pattern] = box
        size = (box[2] - box[0], box[3] - box[1])
        findings.check(abs(size[0] - level["die"][0]) <= SIZE_TOLERANCE and abs(size[1] - level["die"][1]) <= SIZE_TOLERANCE,
                       f"{pattern} is {size[0]:.3f} x {size[1]:.3f} um, not the {number(level['die'][0])} x "
                       f"{number(level['die'][1])} of {level['name']}")
        if "origin" in entry:
            x, y = entry["origin"]
            findings.check(abs(box[0] - x) <= ORIGIN_TOLERANCE and abs(box[1] - y) <= ORIGIN_TOLERANCE,
                           f"{pattern} stands at ({box[0]:.3f}, {box[1]:.3f}), not ({number(x)}, {number(y)})")

    # A row runs from the west edge to the east with channels between. Each
    # bound takes the tolerance of a partition moved onto its pin grid.
    limit = channel_limit + ORIGIN_TOLERANCE
    row = [boxes[name] for name in floorplan.get("row", [])]
    if row:
        edges = [die[0]] + [value for box in row for value in (box[0], box[2])] + [die[2]]
        for index in range(0, len(edges), 2):
            channel = edges[index + 1] - edges[index]
            findings.check(0 < channel <= limit, f"channel {index // 2} is {channel:.2f} um wide")
    for name in floorplan.get("span", []):
        box = boxes[name]
        findings.check(box[1] - die[1] <= limit and die[3] - box[3] <= limit,
                       f"{name} does not span the die's height")
    for name in floorplan.get("north", []):
        findings.check(die[3] - boxes[name][3] <= limit, f"{name} is not at the north edge")
    for name in floorplan.get("south", []):
        findings.check(boxes[name][1] - die[1] <= limit, f"{name} is not at the south edge")
    for name, over in floorplan.get("under", {}).items():
        box = boxes[name]
        west = min(boxes[other][0] for other in over)
        east = max(boxes[other][2] for other in over)
        bottom = min(boxes[other][1] for other in over)
        findings.check(box[0] >= west - ORIGIN_TOLERANCE and box[2] <= east + ORIGIN_TOLERANCE and box[3] <= bottom,
                       f"{name} is not under {' and '.join(over)}")
    if "logic" in floorplan:
        check_logic(design, sizes, boxes, floorplan["logic"], channel_limit, findings)


def check_logic(design, sizes, boxes, rule, channel, findings):
    """Share of the top's own cell area in the region that the rule names,
    with the channels around it."""
    die = design["die"]
    if "above" in rule:
        names = rule["above"]
        region = (min(boxes[name][0] for name in names) - channel, max(boxes[name][3] for name in names),
                  max(boxes[name][2] for name in names) + channel, die[3])
        where = "above"
    else:
        names = rule["below"]
        region = (min(boxes[name][0] for name in names) - channel, die[1],
                  max(boxes[name][2] for name in names) + channel, min(boxes[name][1] for name in names))
        where = "below"
    total = inside = 0.0
    for name, component in design["components"].items():
        master = component[0]
        if name in boxes or re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
            continue
        box = box_of(component, sizes)
        area = (box[2] - box[0]) * (box[3] - box[1])
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        total += area
        if region[0] <= x <= region[2] and region[1] <= y <= region[3]:
            inside += area
    share = 100.0 * inside / total if total else 0.0
    print(f"top logic: {share:.1f}% of the cell area {where} {' and '.join(names)}")
    findings.check(share >= rule["share"], f"only {share:.1f}% of the top's cell area is {where} "
                   f"{' and '.join(names)}, not {rule['share']}%")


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


def check_chains(design, chains_path, settings, role, findings):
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
    if role == "top":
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


def check_layers(design, settings, role, findings):
    findings.check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER[role],
                   f"routing goes up to {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER[role]}")
    print(f"supply layers {' '.join(sorted(design['supply_layers']))}")
    if role == "top":
        findings.check({"M8", "M9"} <= design["supply_layers"], "the supply mesh is not on M8 and M9")
    else:
        findings.check(not design["supply_layers"] & {"M6", "M7", "M8", "M9"},
                       "the partition's grid goes above M5")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    design_table.add_arguments(parser)
    parser.add_argument("--level", required=True, help="level of the design whose targets hold")
    parser.add_argument("--stage", choices=["gp", "placed", "routed", "final", "traced"], default="placed",
                        help="gp: after global placement, before legalization; routed, final, traced: routed")
    parser.add_argument("--def", dest="def_file", help="the layout (the level's own at STAGE unless given)")
    parser.add_argument("--config", help="the layout's settings (the level's own unless given)")
    parser.add_argument("--scan", help="the layout's scan chain list (the level's own at STAGE unless given)")
    parser.add_argument("--lef", nargs="*", help="further LEF files, such as partitions' (those of the map unless given)")
    args = parser.parse_args()

    # The held design gives the targets, the layout design the files.
    try:
        table = design_table.from_arguments(args)
        level = table.level(args.level)
        layout = table.layout_level(args.level)
        lef = args.lef
        if lef is None:
            lef = []
            if level["top"]:
                for _, _, part in table.layout.partitions():
                    path = table.file(part, "lef")
                    if path not in lef:
                        lef.append(path)
    except design_table.TableError as error:
        sys.exit(f"check_floorplan: {error}")
    role = "top" if level["top"] else "partition"
    def_file = args.def_file or table.file(layout, "def", args.stage)
    config = args.config or layout["config"]
    scan = args.scan or table.file(layout, "scan", args.stage)
    for path in [def_file, config, scan] + lef:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: no {path}")

    settings = read_config(config)
    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef")) + lef
    sizes = read_sizes(lefs)
    design = read_def(def_file)
    findings = Findings()

    target = level.get("utilization", settings.get("GDE_UTILIZATION"))
    check_utilization(design, sizes, target, args.stage in ROUTED_STAGES, findings)
    blocks = check_macros(design, sizes, level, findings)
    check_keepouts(design, sizes, blocks, args.stage != "gp", findings, tuple(level.get("halo", (HALO, HALO))))
    check_pins(design, level, role, findings)
    check_outline(design, level, settings, findings)
    if role == "top":
        check_arrangement(design, sizes, table, findings)
    check_chains(design, scan, settings, role, findings)
    check_scan_enable(design, findings)
    check_layers(design, settings, role, findings)

    for fault in findings.faults:
        print(f"FAULT {fault}")
    print(f"check_floorplan {args.level}: {'FAIL' if findings.faults else 'PASS'}, {len(findings.faults)} faults")
    return 1 if findings.faults else 0


if __name__ == "__main__":
    sys.exit(main())
