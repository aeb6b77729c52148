#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_cell.py : netlist copy with one gate changed
# ----------------------------------------------------------------------------
"""Copy a netlist with the first cell of one kind under an instance path
swapped for another cell with the same pins, such as XOR2 for XNOR2. The
path is followed through the modules of a hierarchical netlist, or matched
as a name prefix in a flat one."""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\S+)\s*\(.*?^endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)


def instances(body):
    for match in INSTANCE.finditer(body):
        if match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        yield match.group(1), match.group(2).strip().lstrip("\\"), match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--path", required=True, help="instance path, such as u_post_mul/g_part[1].u_mul")
    parser.add_argument("--cell", required=True, help="name start of the cell to change, such as XOR2")
    parser.add_argument("--to", required=True, help="what that name start becomes, such as XNOR2")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    modules = {match.group(1): match for match in MODULE.finditer(text)}

    # follow the path through the hierarchy as far as it goes
    module = modules[args.top]
    steps = args.path.split("/")
    while steps:
        below = [cell for cell, name, _ in instances(module.group(0)) if name == steps[0] and cell in modules]
        if not below:
            break
        module = modules[below[0]]
        steps.pop(0)

    # the rest of the path is a prefix of flattened names
    prefix = "/".join(steps) + "/" if steps else ""
    for cell, name, match in instances(module.group(0)):
        if cell.startswith(args.cell) and name.startswith(prefix) and cell not in modules:
            start = module.start() + match.start(1)
            swapped = args.to + cell[len(args.cell):]
            open(args.target, "w").write(text[:start] + swapped + text[start + len(cell):])
            print("swap_cell: %s %s in %s is now %s" % (cell, name, module.group(1), swapped))
            return 0

    print("swap_cell: no %s cell under %s" % (args.cell, args.path))
    return 1


if __name__ == "__main__":
    sys.exit(main())
