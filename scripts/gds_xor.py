#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_xor.py : layer by layer XOR of two flattened GDS files
# ----------------------------------------------------------------------------
"""XOR two GDS files layer by layer, flattened from their top cells, and list
for every GDS layer and datatype whether they differ, with the XOR area and
the labels that differ. Layers named with --held must not differ. Needs the
klayout Python module."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECHNOLOGY = os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout")


class CannotRun(Exception):
    pass


# ============================================================================
# Layer names
# ============================================================================

def layer_names():
    """Names from the kit's layer properties, then the LEF/DEF layer map of its
    technology file, which wins where both name a layer."""
    names = {}
    properties = os.path.join(TECHNOLOGY, "asap7.lyp")
    technology = os.path.join(TECHNOLOGY, "asap7.lyt")
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise CannotRun(f"no layer map at {path}")
    for node in ElementTree.parse(properties).iter("properties"):
        source = node.findtext("source") or ""
        label = node.findtext("name") or ""
        key = re.match(r"(\d+)/(\d+)@", source)
        words = re.match(r"\d+\s*/\s*\d+\s+(\S+)(?:\s+(\S+))?", label)
        if key and words:
            name, purpose = words.group(1), (words.group(2) or "drawing")
            names[(int(key.group(1)), int(key.group(2)))] = name if purpose == "drawing" else f"{name}.{purpose.upper()}"
    for node in ElementTree.parse(technology).iter("lefdef"):
        for name, layer, datatype in re.findall(r"'(\S+)\s*:\s*(\d+)/(\d+)'", node.findtext("layer-map") or ""):
            names[(int(layer), int(datatype))] = name
    if not names:
        raise CannotRun(f"no layer names read from {properties} or {technology}")
    return names


def resolve(held, names):
    by_name = {name.upper(): key for key, name in names.items()}
    keys = set()
    for item in filter(None, (word.strip() for word in held.split(","))):
        number = re.fullmatch(r"(\d+)/(\d+)", item)
        if number:
            keys.add((int(number.group(1)), int(number.group(2))))
        elif item.upper() in by_name:
            keys.add(by_name[item.upper()])
        else:
            raise CannotRun(f"held layer {item} is not in the kit's layer map")
    return keys


# ============================================================================
# Comparison
# ============================================================================

def read_gds(path, top):
    if not os.path.isfile(path):
        raise CannotRun(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path}: {error}")
    tops = [cell for cell in layout.top_cells() if top is None or cell.name == top]
    if len(tops) != 1:
        raise CannotRun(f"{path}: {len(tops)} top cells{' named ' + top if top else ''}, "
                        f"{' '.join(cell.name for cell in layout.top_cells()[:5])}")
    return layout, tops[0]


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def instance_key(layout, instance):
    array = instance.cell_inst
    key = (layout.cell(array.cell_index).name, str(array.cplx_trans))
    if array.is_regular_array():
        key += (str(array.a), array.na, str(array.b), array.nb)
    return key


class Hierarchy:
    """Finds, cell by cell, where the two flattened layouts can differ on a
    layer: own shapes or labels that differ, instances found on one side
    only, and the same places inside children placed alike on both sides."""

    def __init__(self, first, second, maps):
        self.sides = (first[0], second[0])
        self.maps = maps
        self.pairs = {}
        self.dirty = {}

    def pair(self, name):
        if name not in self.pairs:
            cells = [layout.cell(name) for layout in self.sides]
            lone = ([], [])
            alike = {}
            if all(cells):
                counts = ({}, {})
                for side, (layout, cell) in enumerate(zip(self.sides, cells)):
                    for instance in cell.each_inst():
                        counts[side].setdefault(instance_key(layout, instance), []).append(instance)
                for side in (0, 1):
                    for key, instances in counts[side].items():
                        shared = len(counts[1 - side].get(key, ()))
                        lone[side].extend(instances[shared:])
                        if side == 0 and shared:
                            alike.setdefault(key[0], []).extend(instance.cell_inst for instance in instances[:shared])
            self.pairs[name] = (cells, lone, alike)
        return self.pairs[name]

    def region(self, name, key):
        if (name, key) in self.dirty:
            return self.dirty[(name, key)]
        cells, lone, alike = self.pair(name)
        indices = [layer_map.get(key) for layer_map in self.maps]
        dirty = db.Region()
        shapes = [db.Region(cell.shapes(index)) if cell and index is not None else db.Region()
                  for cell, index in zip(cells, indices)]
        dirty += (shapes[0] ^ shapes[1]).extents()
        labels = [texts(cell.shapes(index)) if cell and index is not None else set()
                  for cell, index in zip(cells, indices)]
        for _, x, y in labels[0] ^ labels[1]:
            dirty.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
        for side, (cell, index) in enumerate(zip(cells, indices)):
            if cell is None or index is None:
                continue
            if cells[1 - side] is None:
                dirty.insert(cell.bbox(index))
            for instance in lone[side]:
                dirty.insert(instance.bbox(index))
        for child, arrays in alike.items():
            inner = self.region(child, key)
            if inner.is_empty():
                continue
            for array in arrays:
                for trans in array.each_cplx_trans():
                    dirty += inner.transformed(trans)
        dirty.merge()
        self.dirty[(name, key)] = dirty
        return dirty


def texts(source):
    return {(text.string, text.x, text.y) for text in db.Texts(source).each()}


if db is not None:
    class Difference(db.TileOutputReceiver):
        def __init__(self, dirty):
            self.dirty = dirty
            self.area = 0
            self.pieces = 0
            self.box = db.Box()

        def put(self, ix, iy, tile, region, dbu, clip):
            inside = region & db.Region(tile) & self.dirty
            self.area += inside.area()
            self.pieces += inside.count()
            self.box += inside.bbox()


def compare(first, second, maps, key, dirty, tile, threads):
    """Flat XOR and label comparison of one layer, inside the places where
    the hierarchy says the layouts can differ."""
    result = Difference(dirty)
    if dirty.is_empty():
        return result, set()
    processor = db.TilingProcessor()
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.dbu = first[0].dbu
    processor.frame = dirty.bbox().to_dtype(first[0].dbu)
    labels = []
    for side, (layout, cell) in enumerate((first, second)):
        index = maps[side].get(key)
        if index is None:
            index = layout.insert_layer(db.LayerInfo())
        processor.input("ab"[side], db.RecursiveShapeIterator(layout, cell, index, dirty, False))
        iterator = db.RecursiveShapeIterator(layout, cell, index, dirty, False)
        iterator.shape_flags = db.Shapes.STexts
        labels.append(texts(iterator))
    processor.output("o", result)
    processor.queue("_output(o, a ^ b, false)")
    processor.execute("XOR")
    return result, labels[0] ^ labels[1]


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS before the change")
    parser.add_argument("second", help="GDS after the change")
    parser.add_argument("--held", default="", help="layers that must not differ, by name or as L/D, comma separated")
    parser.add_argument("--top", help="top cell name, where a file holds several")
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    start = time.time()
    try:
        if db is None:
            raise CannotRun("the klayout module is missing from this Python")
        names = layer_names()
        held = resolve(args.held, names)
        first = read_gds(args.first, args.top)
        second = read_gds(args.second, args.top)
        if abs(first[0].dbu - second[0].dbu) > 1e-12:
            raise CannotRun(f"database units differ, {first[0].dbu} and {second[0].dbu} um")
        read = time.time() - start
        maps = (layer_map(first[0]), layer_map(second[0]))
        keys = sorted(set(maps[0]) | set(maps[1]) | held)
        hierarchy = Hierarchy(first, second, maps)
        if first[1].name != second[1].name:
            raise CannotRun(f"top cells differ, {first[1].name} and {second[1].name}")
        results = {}
        for key in keys:
            dirty = hierarchy.region(first[1].name, key)
            results[key] = compare(first, second, maps, key, dirty, args.tile, args.threads)
    except CannotRun as error:
        print(f"gds_xor: cannot run: {error}")
        return 2

    dbu = first[0].dbu
    differing = []
    print(f"gds_xor: {args.first} ({first[1].name}) against {args.second} ({second[1].name})")
    print(f"{'layer':<8} {'name':<14} {'state':<14} {'xor um2':>12} {'pieces':>7} {'labels':>7}  where")
    for key in keys:
        result, labels = results[key]
        present = [key in layer_map for layer_map in maps]
        if not all(present):
            state = "only in " + ("second" if present[1] else "first") if any(present) else "in neither"
        else:
            state = "differs" if result.pieces or labels else "same"
        if result.pieces or labels:
            differing.append(key)
        where = ""
        if result.pieces:
            box = result.box
            where = f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f})"
        mark = " held" if key in held else ""
        print(f"{key[0]:>3}/{key[1]:<4} {names.get(key, '-'):<14} {state:<14} {result.area * dbu * dbu:>12.4f} "
              f"{result.pieces:>7} {len(labels):>7}  {where}{mark}")

    broken = [key for key in differing if key in held]
    elapsed = time.time() - start
    print(f"{len(keys)} layers, {len(differing)} differ; read {read:.1f} s, total {elapsed:.1f} s "
          f"on {args.threads} threads, {args.tile:g} um tiles")
    if broken:
        print("FAULT held layers differ: " + " ".join(names.get(key, f"{key[0]}/{key[1]}") for key in broken))
    print(f"gds_xor: {'FAIL' if broken else 'PASS'}, {len(broken)} held layers differ "
          f"({len(held)} held: {' '.join(sorted(names.get(key, f'{key[0]}/{key[1]}') for key in held)) or 'none'})")
    return 1 if broken else 0


if __name__ == "__main__":
    # A crash must end as "cannot run", never as a held layer that differs.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"gds_xor: cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
