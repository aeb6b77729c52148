#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# induct.py : induction proof of one mutant against the RTL
# ----------------------------------------------------------------------------
"""Induction proof of a mutant against the RTL, from tests/mutants/MUTANT.invariant."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RESET_EDGES = 8


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant")
    parser.add_argument("out")
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


# One line a setting: "level LEVEL", "depth STEPS", "differ REGISTER
# CONDITION" or "holds CONDITION", with the original's registers written
# {name}. A step is half a clock cycle.
def read_invariant(mutant):
    level, depth, differ, holds = None, 8, [], []
    path = ROOT / "tests" / "mutants" / f"{mutant}.invariant"
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, rest = line.partition(" ")
        if key == "level":
            level = rest.strip()
        elif key == "depth":
            depth = int(rest)
        elif key == "differ":
            register, _, text = rest.strip().partition(" ")
            differ.append((register, text.strip()))
        elif key == "holds":
            holds.append(rest.strip())
        else:
            sys.exit(f"{path}: unknown setting {key}")
    if level is None:
        sys.exit(f"{path}: no level")
    return level, depth, differ, holds


# ============================================================================
# Sources
# ============================================================================

def design_files(level):
    design, _, harness = level.partition("/")
    spec = json.loads((ROOT / "designs" / f"{design}.json").read_text())
    files = [f for f in spec["files"] if not f.startswith("rtl/models/")]
    macros = spec.get("macros", [])
    files += [f"rtl/models/{m}.sv" for m in macros]
    files.append("rtl/models/ICGx1_ASAP7_75t_L.sv")
    top = design
    if harness:
        files.append(f"rtl/{harness}.sv")
        top = harness
    return files, macros, top


def prepare_tree(out, mutant, harness):
    for side in ("original", "mutant"):
        tree = out / side
        shutil.rmtree(tree, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", tree / "rtl")
        if harness:
            shutil.copy(ROOT / "tests" / "mutants" / f"{harness}.sv", tree / "rtl")
    patch = ROOT / "tests" / "mutants" / f"{mutant}.patch"
    subprocess.run(["patch", "-s", "-p1", "-d", str(out / "mutant")],
                   stdin=patch.open(), check=True)


# ============================================================================
# Flattened sides
# ============================================================================

# The macros stay black boxes. Their inputs become outputs of the flattened
# design and their outputs become inputs, which the miter shares between the
# two sides, so each macro is compared at its pins.
def flatten_side(out, side, name, files, macros, top):
    tree = out / side
    script = out / f"{name}.ys"
    sources = " ".join(str(tree / f) for f in files)
    boxes = " ".join(f"--blackboxed-module {m}" for m in macros)
    script.write_text(
        f"read_slang {sources} --top {top} {boxes}\n"
        f"hierarchy -top {top}\n"
        "proc\n"
        "flatten\n"
        "memory -nomap\n"
        "memory_map\n"
        "opt_clean\n"
        f"write_rtlil {out / name}_ports.il\n"
        "expose -evert -dff\n"
        f"rename {top} {name}\n"
        f"write_rtlil {out / name}.il\n")
    subprocess.run(["yosys", "-q", "-l", str(out / f"{name}.log"), str(script)],
                   check=True)


def read_ports(rtlil, module):
    ports = {}
    pattern = re.compile(r"^\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$")
    inside = False
    for line in rtlil.read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1] == f"\\{module}"
        match = pattern.match(line)
        if inside and match:
            width, direction, name = match.groups()
            ports[name] = (direction, int(width or 1))
    return ports


# ============================================================================
# Miter
# ============================================================================

def escaped(name):
    return f"\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name


def local(prefix, name):
    return prefix + re.sub(r"\W", "_", name)


def condition(text):
    return re.sub(r"\{([^}]+)\}", lambda m: local("gold_", m.group(1)), text)


def write_miter(out, level_ports, gold_ports, gate_ports, clock, reset, held, differ, holds):
    inputs = {n: w for n, (d, w) in gold_ports.items() if d == "input"}
    outputs = {n: w for n, (d, w) in gold_ports.items() if d == "output"}
    if {n for n, (d, _) in gate_ports.items() if d == "input"} != set(inputs):
        sys.exit("the two sides have different inputs")
    ports = {n: w for n, w in outputs.items() if n in level_ports}
    registers = {n: w for n, w in outputs.items() if n not in level_ports}
    unpaired = sorted(set(registers) - set(gate_ports))
    shared = {n: w for n, w in registers.items() if n in gate_ports}

    guards = {}
    for register, guard in differ:
        if register not in shared:
            sys.exit(f"no register {register} on both sides")
        guards[register] = condition(guard)

    lines = ["module miter ("]
    lines.append(",\n".join(f"  input wire [{w - 1}:0] {local('', n)}" for n, w in inputs.items()))
    lines.append(");")
    for prefix, module in (("gold_", "gold"), ("gate_", "gate")):
        side_outputs = {n: w for n, (d, w) in
                        (gold_ports if module == "gold" else gate_ports).items()
                        if d == "output"}
        for n, w in side_outputs.items():
            lines.append(f"  wire [{w - 1}:0] {local(prefix, n)};")
        connections = [f".{escaped(n)}({local('', n)})" for n in inputs]
        connections += [f".{escaped(n)}({local(prefix, n)})" for n in side_outputs]
        lines.append(f"  {module} u_{module} (" + ", ".join(connections) + ");")

    # Clock, held inputs and reset
    lines += [
        "  reg init = 1'b1;",
        "  reg [3:0] edges = 4'd0;",
        "  always @($global_clock) begin",
        "    init <= 1'b0;",
        f"    if (!init && {clock} && !$past({clock}) && edges != 4'd15) edges <= edges + 4'd1;",
        "  end",
        "  always @(*) begin",
        f"    if (init) assume (!{clock});",
    ]
    for name, value in held.items():
        lines.append(f"    assume ({name} == {value});")
    lines.append(f"    if (edges < {RESET_EDGES}) assume (!{reset});")
    lines.append("  end")
    lines.append("  always @($global_clock) begin")
    lines.append(f"    if (!init) assume ({clock} != $past({clock}));")
    # Data inputs change only on a falling edge, so every input is
    # settled while the clock gates' latches are open.
    for name in inputs:
        if name != clock:
            wire = local("", name)
            lines.append(f"    if (!init && !($past({clock}) && !{clock})) assume ({wire} == $past({wire}));")
    lines.append("  end")

    # Every register starts equal to its twin, which is how registers that
    # no reset sets are chosen alike for both designs. The invariant holds
    # in every step, reset included, so the induction needs no reachability.
    # Outputs that are registers are paired as well; the others follow from
    # the paired registers and the shared inputs.
    lines.append("  always @(*) begin")
    for name in list(shared) + list(ports):
        gold, gate = local("gold_", name), local("gate_", name)
        lines.append(f"    if (init) assume ({gold} == {gate});")
    for name in shared:
        gold, gate = local("gold_", name), local("gate_", name)
        if name in guards:
            lines.append(f"    assert (({guards[name]}) || {gold} == {gate});")
        else:
            lines.append(f"    assert ({gold} == {gate});")
    for text in holds:
        lines.append(f"    if (edges >= {RESET_EDGES}) assert ({condition(text)});")
    for name in ports:
        lines.append(f"    assert ({local('gold_', name)} == {local('gate_', name)});")
    lines.append("  end")
    lines.append("endmodule")
    (out / "miter.sv").write_text("\n".join(lines) + "\n")
    return unpaired


def write_sby(out, depth, timeout):
    (out / "miter.sby").write_text(
        "[options]\n"
        "mode prove\n"
        f"depth {depth}\n"
        "multiclock on\n"
        f"timeout {timeout}\n"
        "\n"
        "[engines]\n"
        "smtbmc yices\n"
        "\n"
        "[script]\n"
        "read_rtlil gold.il\n"
        "read_rtlil gate.il\n"
        "read_verilog -sv -formal miter.sv\n"
        "prep -top miter\n"
        "\n"
        "[files]\n"
        f"{out / 'gold.il'}\n"
        f"{out / 'gate.il'}\n"
        f"{out / 'miter.sv'}\n")


# ============================================================================
# Run
# ============================================================================

def main():
    args = parse_arguments()
    level, depth, differ, holds = read_invariant(args.mutant)
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    files, macros, top = design_files(level)
    harness = top if "/" in level else ""
    prepare_tree(out, args.mutant, harness)
    flatten_side(out, "original", "gold", files, macros, top)
    flatten_side(out, "mutant", "gate", files, macros, top)

    design = json.loads((ROOT / "designs" / f"{level.split('/')[0]}.json").read_text())
    clock = design["clocks"][0]["port"]
    reset = design["reset"]["port"]
    unpaired = write_miter(out, read_ports(out / "gold_ports.il", top),
                           read_ports(out / "gold.il", "gold"), read_ports(out / "gate.il", "gate"),
                           clock, reset, {"scan_en": 0}, differ, holds)
    if unpaired:
        print("registers of the original alone:", " ".join(unpaired))
    write_sby(out, depth, args.timeout)

    result = subprocess.run(["sby", "-f", "miter.sby"], cwd=out,
                            capture_output=True, text=True)
    (out / "sby.log").write_text(result.stdout + result.stderr)
    status = (out / "miter" / "status").read_text().strip() \
        if (out / "miter" / "status").exists() else "ERROR"
    print(f"{args.mutant} at {level}: induction {status}")
    return 0 if status.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
