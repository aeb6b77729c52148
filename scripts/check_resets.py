#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_resets.py : reset stages between synchronizers and logic
# ----------------------------------------------------------------------------
"""In func mode, every flip-flop of the top's own logic other than the reset
synchronizers', every partition input and every clock-gate enable must take
a reset pin or an asynchronously cleared flip-flop only through plain
register stages on its own clock, at least as many as --stages gives for
that clock (one by default)."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# the macros' and the clock gate's models give the ports of their black boxes
MODELS = sorted(str(path) for path in (ROOT / "rtl" / "models").glob("*.sv"))
BOXES = [Path(model).stem for model in MODELS]

PLAIN_FLOPS = {"$_DFF_P_", "$_DFF_N_"}
ASYNC_FLOP = re.compile(r"^\$_(ALDFF|DFFSR|DFF_[PN][PN][01])_")
COMBINATIONAL = re.compile(r"^\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|AOI3|OAI3|AOI4|OAI4)_$")
CLOCK_PINS = {"C"}


def fail(message):
    print(f"check_resets: {message}")
    print("check_resets: FAIL")
    sys.exit(1)


# ============================================================================
# Netlist
# ============================================================================

def elaborate(design, replace, ties, partitions, out):
    files = [str(ROOT / name) for name in json.load(open(design))["files"]]
    for item in replace:
        original, _, substitute = item.partition("=")
        target = str(ROOT / original)
        if target not in files:
            fail(f"{original} is not a file of {design}")
        files[files.index(target)] = str(Path(substitute).resolve())
    for name in files + MODELS:
        if not Path(name).is_file():
            fail(f"no file {name}")

    top = json.load(open(design))["top"]
    boxes = " ".join(f"--blackboxed-module {box}" for box in partitions + BOXES)
    tie_commands = "".join(f"delete -port {top}/{port}; connect -set {port} 1'b{value}; "
                           for port, value in ties)
    # Assertions are no logic of the design and become cells without a clock.
    script = (f"read_slang --ignore-assertions --top {top} {boxes} {' '.join(files + MODELS)}; "
              f"hierarchy -top {top}; proc; setattr -set register_output 1 t:$dff t:$aldff %u %co:+[Q] w:* %i; "
              f"flatten; {tie_commands}"
              f"techmap; opt_expr; opt_clean; write_json {out}/netlist.json")
    log = out / "yosys.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except FileNotFoundError:
        fail("yosys not found")
    except subprocess.TimeoutExpired:
        fail("yosys did not finish in 600 s")
    if result.returncode != 0:
        lines = (log.read_text(errors="replace") if log.is_file() else result.stdout).splitlines()
        print("\n".join(lines[-12:]))
        fail(f"yosys failed, see {log}")
    modules = json.load(open(out / "netlist.json"))["modules"]
    if top not in modules:
        fail(f"no module {top} in the netlist")
    return modules[top]


def bit_names(module):
    """A readable name for every bit, a register's own before its aliases."""
    names = {}
    ranked = sorted(module["netnames"].items(),
                    key=lambda item: ("register_output" not in item[1].get("attributes", {}),
                                      item[1]["hide_name"], item[0]))
    for name, net in ranked:
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and bit not in names:
                offset = net.get("offset", 0)
                names[bit] = name if len(bits) == 1 else f"{name}[{index + offset}]"
    return names


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file with the RTL list")
    parser.add_argument("--out", type=Path, required=True, help="folder for the netlist and log")
    parser.add_argument("--resets", nargs="+", required=True, help="reset pins")
    parser.add_argument("--partitions", nargs="*", default=[], help="partitions kept as black boxes")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=0|1", help="input held in func mode")
    parser.add_argument("--stages", action="append", default=[], metavar="CLOCK=N",
                        help="register stages that a clock's logic needs after a synchronizer")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=SUBSTITUTE",
                        help="read SUBSTITUTE in place of one file of the design")
    args = parser.parse_args()

    ties = []
    for item in args.tie:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"bad --tie {item}")
        ties.append((port, value))
    needed = defaultdict(lambda: 1)
    for item in args.stages:
        clock, _, count = item.partition("=")
        if not count.isdigit() or int(count) < 1:
            fail(f"bad --stages {item}")
        needed[clock] = int(count)

    args.out.mkdir(parents=True, exist_ok=True)
    module = elaborate(args.design, args.replace, ties, args.partitions, args.out)
    names = bit_names(module)

    # drivers of every bit
    ports = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if port["direction"] == "input" and isinstance(bit, int):
                ports[bit] = name
    driver = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, pin)

    cells = module["cells"]
    flops = {name: cell for name, cell in cells.items() if "DFF" in cell["type"] or "LATCH" in cell["type"]}
    for name, cell in flops.items():
        if cell["type"] not in PLAIN_FLOPS and not ASYNC_FLOP.match(cell["type"]):
            fail(f"flip-flop {name} of type {cell['type']} is not understood")
    boxes = {name: cell for name, cell in cells.items() if not cell["type"].startswith("$")}
    for name, cell in cells.items():
        if cell["type"].startswith("$") and name not in flops and not COMBINATIONAL.match(cell["type"]):
            fail(f"cell {name} of type {cell['type']} is not understood")

    def q_bit(cell):
        return cell["connections"]["Q"][0]

    def through_buffers(bit):
        while bit in driver and cells[driver[bit][0]]["type"] == "$_BUF_":
            bit = cells[driver[bit][0]]["connections"]["A"][0]
        return bit

    # clock root of a clock pin, through clock gates and buffers
    def clock_of(bit):
        seen = set()
        while bit not in ports:
            if not isinstance(bit, int) or bit in seen or bit not in driver:
                return None
            seen.add(bit)
            cell = cells[driver[bit][0]]
            inputs = [pin for pin, way in cell.get("port_directions", {}).items() if way == "input"]
            clocks = [pin for pin in inputs if pin in ("A", "CLK", "clk")]
            if cell["type"] != "$_BUF_" and cell["type"] not in BOXES or len(clocks) != 1:
                return None
            bit = cell["connections"][clocks[0]][0]
        return ports[bit]

    clock = {}
    for name, cell in flops.items():
        clock[name] = clock_of(cell["connections"]["C"][0])
        if clock[name] is None:
            fail(f"no clock pin found for {names.get(q_bit(cell), name)}")
    clock_ports = set(clock.values())

    # reset sources: the pins and every asynchronously cleared flip-flop
    for reset in args.resets:
        if reset not in module["ports"]:
            fail(f"no reset pin {reset}")
    reset_bits = {bit: name for bit, name in ports.items() if name in args.resets}
    cleared = {q_bit(cell): name for name, cell in flops.items() if ASYNC_FLOP.match(cell["type"])}
    for reset in args.resets:
        reached = [name for name, cell in flops.items() if name in cleared.values() and
                   any(bit in reset_bits and reset_bits[bit] == reset
                       for pin in ("L", "R", "S") for bit in cell["connections"].get(pin, []))]
        if not reached:
            fail(f"reset pin {reset} clears no synchronizer")

    # plain register stages behind a synchronizer, by depth, on its clock
    depth = {bit: 0 for bit in cleared}
    owner = {q_bit(cell): name for name, cell in flops.items()}
    changed = True
    while changed:
        changed = False
        for name, cell in flops.items():
            if cell["type"] not in PLAIN_FLOPS or q_bit(cell) in depth:
                continue
            source = through_buffers(cell["connections"]["D"][0])
            if source in depth and clock[owner[source]] == clock[name]:
                depth[q_bit(cell)] = depth[source] + 1
                changed = True

    # reset-carrying sources in the combinational fan-in of a bit
    sys.setrecursionlimit(100000)
    memo = {}

    def sources(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        if bit in reset_bits or bit in depth:
            found = frozenset([bit])
        elif bit in driver and driver[bit][0] not in flops and driver[bit][0] not in boxes:
            cell = cells[driver[bit][0]]
            found = frozenset()
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for source in bits:
                        found |= sources(source)
        else:
            found = frozenset()
        memo[bit] = found
        return found

    # every sink: flip-flops that are not stages, and black box inputs
    sinks = []
    for name, cell in flops.items():
        if q_bit(cell) in depth:
            continue
        data = [bit for pin, bits in cell["connections"].items()
                if pin not in CLOCK_PINS and cell["port_directions"][pin] == "input" for bit in bits]
        sinks.append((names.get(q_bit(cell), name), clock[name], data))
    for name, cell in boxes.items():
        box_clocks = {}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input" and len(bits) == 1:
                root = clock_of(bits[0]) if bits[0] not in ports or ports[bits[0]] in clock_ports else None
                if root in clock_ports:
                    box_clocks[pin] = root
        if len(set(box_clocks.values())) != 1:
            fail(f"black box {name} ({cell['type']}) has clock pins {box_clocks or 'none'}")
        box_clock = next(iter(box_clocks.values()))
        instance = cell.get("attributes", {}).get("hdlname", name).replace(" ", ".")
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input" and pin not in box_clocks:
                sinks.append((f"{instance}/{pin}", box_clock, bits))

    faults = defaultdict(int)
    judged = 0
    for sink, sink_clock, data in sinks:
        found = frozenset()
        for bit in data:
            found |= sources(bit)
        if found:
            judged += 1
        for source in found:
            base = re.sub(r"\[\d+\]$", "[*]", sink)
            if source in reset_bits:
                faults[f"{base} ({sink_clock}) takes the reset pin {reset_bits[source]} through logic"] += 1
            elif depth[source] == 0:
                faults[f"{base} ({sink_clock}) takes {names.get(source, source)}, which clears "
                       f"asynchronously, without a register stage"] += 1
            elif clock[owner[source]] != sink_clock:
                faults[f"{base} ({sink_clock}) takes the reset stage {names.get(source, source)} "
                       f"of {clock[owner[source]]}"] += 1
            elif depth[source] < needed[sink_clock]:
                faults[f"{base} ({sink_clock}) takes {names.get(source, source)}, only {depth[source]} "
                       f"register stage(s) after its synchronizer, where {sink_clock} needs "
                       f"{needed[sink_clock]}"] += 1

    stages = sorted(f"{names.get(bit, bit)} ({clock[owner[bit]]}, {count})" for bit, count in depth.items() if count)
    print(f"check_resets: {len(cleared)} synchronizer flip-flops, register stages {', '.join(stages) or 'none'}")
    print(f"check_resets: {len(sinks)} flip-flop and black box input bits, {judged} of them take a reset")
    for fault, count in sorted(faults.items()):
        print(f"FAULT {fault} ({count} bit{'s' if count > 1 else ''})")
    if faults:
        fail(f"{len(faults)} fault(s)")
    if judged == 0:
        fail("no flip-flop takes a reset, so nothing was judged")
    print("check_resets: PASS")


if __name__ == "__main__":
    main()
