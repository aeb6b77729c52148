#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_table.py : reader of the designs' floorplan table
# ----------------------------------------------------------------------------
"""Read a design of flow/designs.toml: its targets and its map from instance
to level, module and folders. The command prints a value, the design's
levels, the exports that the timer scripts read or the drop maps' inputs,
or holds a layout's outline and partition places to the map."""

import argparse
import os
import re
import shlex
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "flow", "designs.toml")
DEFAULT = "base"

# a partition's origin may move onto its pins' track grid (48 nm)
ORIGIN_TOLERANCE = 0.05
SIZE_TOLERANCE = 0.01

# stage of the layout scripts, by the name of the exported DEF
DEF_STAGES = {"3_place": "placed", "4_cts": "cts", "5_route": "route", "6_final": "final"}


class TableError(Exception):
    pass


def load(path=TABLE):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise TableError(f"cannot read {path}: {error}")


def read_die_area(config):
    """Width and height from a configuration's DIE_AREA, or None."""
    if not os.path.isfile(config):
        return None
    for line in open(config):
        match = re.match(r"\s*export\s+DIE_AREA\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            try:
                x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
            except ValueError:
                raise TableError(f"{config}: DIE_AREA '{match.group(1)}' is not four numbers")
            return round(x1 - x0, 4), round(y1 - y0, 4)
    return None


# ============================================================================
# Designs
# ============================================================================

class Design:
    def __init__(self, name=DEFAULT, build="build", signoff=None, parts=None, parts_signoff=None,
                 layout=None, table=None):
        self.table = table if table is not None else load()
        if name not in self.table:
            raise TableError(f"no design {name} in the table")
        self.name = name
        self.entry = self.table[name]
        build = os.path.abspath(build)
        signoff = os.path.abspath(signoff) if signoff else os.path.join(build, "signoff")
        self.folders = {
            "build": build,
            "signoff": signoff,
            "parts": os.path.abspath(parts) if parts else build,
            "parts_signoff": os.path.abspath(parts_signoff) if parts_signoff else signoff,
        }
        self.layout = self
        if layout and layout != name:
            self.layout = Design(layout, build, signoff, parts, parts_signoff, table=self.table)
        self.validate()

    def validate(self):
        for key in ("top", "levels", "instance", "floorplan", "clock", "level"):
            if key not in self.entry:
                raise TableError(f"design {self.name} has no {key}")
        if self.top not in self.entry["levels"]:
            raise TableError(f"design {self.name}: its top {self.top} is not among its levels")
        for name in self.entry["levels"]:
            self.level(name)
        for instance, entry in self.entry["instance"].items():
            if "level" not in entry:
                raise TableError(f"design {self.name}: instance {instance} names no level")
            self.level(entry["level"])
        floorplan = self.entry["floorplan"]
        for key in ("aspect", "channel"):
            if key not in floorplan:
                raise TableError(f"design {self.name}: its floorplan has no {key}")
        named = [name for key in ("row", "span", "north", "south") for name in floorplan.get(key, [])]
        for name, over in floorplan.get("under", {}).items():
            named += [name] + list(over)
        logic = floorplan.get("logic", {})
        named += logic.get("above", []) + logic.get("below", [])
        for name in named:
            if name not in self.entry["instance"]:
                raise TableError(f"design {self.name}: its floorplan names {name}, which is no instance")
        for group in ("sinks", "partitions", "registers", "flat", "skew"):
            if group not in self.entry["clock"]:
                raise TableError(f"design {self.name}: no clock window {group}")

    @property
    def top(self):
        return self.entry["top"]

    @property
    def levels(self):
        return list(self.entry["levels"])

    def get(self, key):
        value = self.entry
        for part in key.split("."):
            if not isinstance(value, dict) or part not in value:
                raise TableError(f"design {self.name} has no {key}")
            value = value[part]
        return value

    # ------------------------------------------------------------------------
    # Levels
    # ------------------------------------------------------------------------

    def level(self, name):
        levels = self.entry["level"]
        if name not in levels:
            raise TableError(f"design {self.name} has no level {name}")
        entry = inherited(self.table, levels[name], f"{self.name}.{name}", ())
        for key in ("module", "config", "build", "signoff", "die"):
            if key not in entry:
                raise TableError(f"level {name} of design {self.name} has no {key}")
        level = dict(entry)
        level["name"] = name
        level["top"] = name == self.top
        level["build"] = self.folder(entry["build"], name)
        level["signoff"] = self.folder(entry["signoff"], name)
        level["config"] = os.path.join(ROOT, entry["config"])
        level["die"] = tuple(float(value) for value in entry["die"])
        level["results"] = os.path.join(level["build"], "results", "asap7", entry["module"], "base")
        level["landings"] = os.path.join(ROOT, entry.get("landings", f"signoff/{name}_landings.toml"))
        return level

    def folder(self, template, name):
        try:
            path = template.format(**self.folders)
        except (KeyError, IndexError) as error:
            raise TableError(f"level {name} of design {self.name}: no folder {error} in '{template}'")
        return os.path.normpath(os.path.join(self.folders["build"], path))

    def file(self, level, kind, stage=None):
        module = level["module"]
        names = {"def": f"{module}_{stage}.def", "v": f"{module}_{stage}.v",
                 "scan": f"scan_chains_{stage}.txt", "lef": f"{module}.lef"}
        return os.path.join(level["build"], names[kind])

    def built_die(self, level):
        """The outline that the level's configuration builds, else the table's."""
        return read_die_area(level["config"]) or level["die"]

    # ------------------------------------------------------------------------
    # Instances
    # ------------------------------------------------------------------------

    def instances(self):
        return [(name, entry) for name, entry in self.entry["instance"].items()]

    def partitions(self):
        """Instances with their resolved levels, in the table's order."""
        return [(name, entry, self.level(entry["level"])) for name, entry in self.instances()]

    def layout_level(self, name):
        """The layout design's level that stands where this design's level does."""
        if self.layout is self:
            return self.level(name)
        if name == self.top:
            return self.layout.level(self.layout.top)
        for instance, entry in self.instances():
            if entry["level"] == name:
                if instance not in self.layout.entry["instance"]:
                    raise TableError(f"design {self.layout.name} has no instance {instance}")
                return self.layout.level(self.layout.entry["instance"][instance]["level"])
        raise TableError(f"design {self.name}: no instance of level {name}")

    # ------------------------------------------------------------------------
    # Exports for the timer scripts
    # ------------------------------------------------------------------------

    def exports(self, level_name=None):
        top = self.layout_level(self.top)
        partitions = []
        for instance, _, level in self.partitions():
            partitions += [instance, level["module"], level["build"], level["signoff"]]
        values = {
            "GDE_TOP_MODULE": top["module"],
            "GDE_TOP_BUILD": top["build"],
            "GDE_TOP_SIGNOFF": top["signoff"],
            "GDE_PARTITIONS": " ".join(partitions),
            "GDE_FLAT_PERIOD": show(self.get("flat_period")),
            "GDE_LANE_PERIODS": show(self.get("lane_periods")),
            "GDE_SDC_DIR": self.get("sdc"),
        }
        if level_name:
            held = self.level(level_name)
            layout = self.layout_level(level_name)
            clock = self.get("clock")
            groups = ["partitions", "registers", "flat"] if held["top"] else ["sinks"]
            values["GDE_LEVEL"] = layout["module"]
            values["GDE_RESULTS"] = layout["results"]
            values["GDE_CLOCK_WINDOWS"] = " ".join(f"{group} {{{show(clock[group])}}}" for group in groups)
            values["GDE_CLOCK_SKEW"] = number(clock["skew"])
        return values

    # ------------------------------------------------------------------------
    # Layout against the map
    # ------------------------------------------------------------------------

    def verify(self, level_name=None, stage="final"):
        """Faults of the layout's outline and, at the top, of its partition
        places, against this design's table."""
        stage = DEF_STAGES.get(stage, stage)
        faults = []
        held = self.level(level_name or self.top)
        layout = self.layout_level(held["name"])
        path = self.file(layout, "def", stage)
        if not os.path.isfile(path):
            return [f"no layout {path}"], []
        instances = [name for name, _ in self.instances()] if held["top"] else []
        die, components = read_placement(path, instances)
        notes = [f"{held['name']} of {self.name} on {path}"]
        faults += outline_faults(die, held["die"])
        if not held["top"]:
            return faults, notes

        boxes = {}
        views = {}
        for instance, entry, level in self.partitions():
            if instance not in components:
                faults.append(f"{instance}: not in the layout")
                continue
            master, x, y, orient = components[instance]
            if master != level["module"]:
                faults.append(f"{instance}: a {master}, not the {level['module']} of level {level['name']}")
            if orient not in ("N", "R0"):
                faults.append(f"{instance}: placed {orient}, only N is read")
            width, height = level["die"]
            boxes[instance] = (x, y, x + width, y + height)
            if "origin" in entry:
                ox, oy = entry["origin"]
                if abs(x - ox) > ORIGIN_TOLERANCE or abs(y - oy) > ORIGIN_TOLERANCE:
                    faults.append(f"{instance}: at ({x:.3f}, {y:.3f}), not ({number(ox)}, {number(oy)})")
            if level["name"] not in views:
                views[level["name"]] = view_faults(self.file(level, "lef"), level)
            notes.append(f"{instance}: {level['name']}, {number(width)} x {number(height)} um at ({x:.3f}, {y:.3f})")
        for level_faults in views.values():
            faults += level_faults
        names = list(boxes)
        for index, name in enumerate(names):
            box = boxes[name]
            if box[0] < -SIZE_TOLERANCE or box[1] < -SIZE_TOLERANCE or \
                    box[2] > die[2] + SIZE_TOLERANCE or box[3] > die[3] + SIZE_TOLERANCE:
                faults.append(f"{name}: {format_box(box)} leaves the die")
            for other in names[index + 1:]:
                if overlap(box, boxes[other]):
                    faults.append(f"{name}: {format_box(box)} overlaps {other} {format_box(boxes[other])}")
        return faults, notes


def inherited(table, entry, label, seen):
    if "inherit" not in entry:
        return dict(entry)
    source = entry["inherit"]
    if source in seen or source == label:
        raise TableError(f"level {label} inherits from itself")
    design, _, level = source.partition(".")
    try:
        parent = table[design]["level"][level]
    except KeyError:
        raise TableError(f"level {label} inherits from {source}, which the table lacks")
    merged = inherited(table, parent, source, seen + (label,))
    merged.update({key: value for key, value in entry.items() if key != "inherit"})
    return merged


def overlap(a, b):
    return a[0] < b[2] - SIZE_TOLERANCE and b[0] < a[2] - SIZE_TOLERANCE and \
        a[1] < b[3] - SIZE_TOLERANCE and b[1] < a[3] - SIZE_TOLERANCE


def format_box(box):
    return f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})"


def outline_faults(die, target):
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width - target[0]) > SIZE_TOLERANCE or abs(height - target[1]) > SIZE_TOLERANCE:
        return [f"outline {width:.3f} x {height:.3f} um, not {number(target[0])} x {number(target[1])}"]
    return []


def view_faults(lef, level):
    if not os.path.isfile(lef):
        return [f"level {level['name']}: no view {lef}"]
    text = open(lef).read()
    match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(level["module"]), text, re.S)
    if not match:
        return [f"level {level['name']}: no size of {level['module']} in {lef}"]
    size = (float(match.group(1)), float(match.group(2)))
    if abs(size[0] - level["die"][0]) > SIZE_TOLERANCE or abs(size[1] - level["die"][1]) > SIZE_TOLERANCE:
        return [f"level {level['name']}: its view {lef} is {number(size[0])} x {number(size[1])} um, "
                f"not {number(level['die'][0])} x {number(level['die'][1])}"]
    return []


def read_placement(path, instances):
    """Die and the named instances' masters and places in a DEF, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    components = {}
    for name in instances:
        match = re.search(r"^\s*-\s+%s\s+(\S+)\s+[^;]*?\+\s+(?:FIXED|PLACED|FIRM)\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % re.escape(name), text, re.M)
        if match:
            master, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
    return die, components


# ============================================================================
# Command line
# ============================================================================

def add_arguments(parser):
    parser.add_argument("--table", default=TABLE, help="the designs' table")
    parser.add_argument("--design", default=DEFAULT, help="design whose targets and map hold")
    parser.add_argument("--layout", help="design whose layout is held to them (the same unless given)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder, or the revision's")
    parser.add_argument("--signoff", help="sign-off folder (BUILD/signoff unless given)")
    parser.add_argument("--parts", help="build folder of the partitions' revision")
    parser.add_argument("--parts-signoff", help="sign-off folder of the partitions' revision")


def from_arguments(args):
    return Design(args.design, args.build, args.signoff, args.parts, args.parts_signoff,
                  layout=args.layout, table=load(args.table))


def number(value):
    value = float(value)
    return str(int(value)) if value.is_integer() else repr(value)


def show(value):
    if isinstance(value, (list, tuple)):
        return " ".join(show(item) for item in value)
    if isinstance(value, (int, float)) and not isinstance(value, bool):
        return number(value)
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_arguments(parser)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("get", help="a value of the design's entry, by a dotted key")
    command.add_argument("key")
    commands.add_parser("levels", help="the levels that the design builds itself")
    command = commands.add_parser("level", help="a resolved value of one level")
    command.add_argument("level")
    command.add_argument("key")
    command = commands.add_parser("env", help="exports for the timer scripts, of the design or one level")
    command.add_argument("level", nargs="?")
    command = commands.add_parser("drops", help="level, die, full scale, zoom and sign-off folder of each level")
    command.add_argument("levels", nargs="*")
    command = commands.add_parser("verify", help="hold the layout's outline and partitions to the map")
    command.add_argument("level", nargs="?")
    command.add_argument("--stage", default="final")
    args = parser.parse_args()

    try:
        design = from_arguments(args)
        if args.command == "get":
            print(show(design.get(args.key)))
        elif args.command == "levels":
            print(" ".join(design.levels))
        elif args.command == "level":
            level = design.level(args.level)
            if args.key not in level:
                raise TableError(f"level {args.level} of design {design.name} has no {args.key}")
            print(show(level[args.key]))
        elif args.command == "env":
            for name, value in design.exports(args.level).items():
                print(f"export {name}={shlex.quote(value)}")
        elif args.command == "drops":
            names = args.levels or design.levels
            for name in names:
                level = design.level(name)
                for key in ("drop_mv", "drop_zoom"):
                    if key not in level:
                        raise TableError(f"level {name} of design {design.name} has no {key}")
                width, height = design.built_die(level)
                print(" ".join([name, number(width), number(height), number(level["drop_mv"]),
                                number(level["drop_zoom"]), level["signoff"]]))
        elif args.command == "verify":
            faults, notes = design.verify(args.level, args.stage)
            for note in notes:
                print(note)
            for fault in faults:
                print(f"FAULT {fault}")
            held = args.level or design.top
            print(f"design_table {design.name} {held}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
            return 1 if faults else 0
    except TableError as error:
        print(f"design_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
