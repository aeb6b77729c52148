#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py : scan shift simulation through every chain
# ----------------------------------------------------------------------------
"""Shift a walking one and a random word through every scan chain of a placed
or routed netlist and compare what leaves each scan_out.

Exit status: 0 when every chain shifts, 1 when a chain is broken, 2 when the
check could not run."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["gde_slice", "gde_cal", "gde_top"]
PARTITIONS = ["gde_slice", "gde_cal"]
BENCH = "tests/scan/gde_scan_tb.sv"
FAULT = "tests/scan/cut_chain.sed"
MACRO_MODELS = ["rtl/models/fakeram7_256x32.sv", "rtl/models/fakeram_32x46.sv",
                "rtl/models/fakeregfile_128x64.sv"]
KIT_MODELS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["R", "L", "SL"]

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def plain(name):
    return name.replace("\\", "")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.outputs = set()

    def index(self):
        self.outputs = {bit for bit, direction in self.ports.items() if direction == "output"}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net is not None:
                    self.loads.setdefault(net, []).append((instance, pin))


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise CheckError("netlist ends early")
        kind, value = self.items[self.at]
        if expected is not None and value != expected:
            raise CheckError(f"netlist: expected {expected!r}, found {value!r}")
        self.at += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # One connection as a list of bits, most significant first.
    def expression(self, module):
        if self.peek() == ")":
            return [None]
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.at]
        self.at += 1
        if kind == "number":
            return [None]
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            self.take("]")
            return [f"{plain(value)}[{bit}]"]
        name = plain(value)
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    modules = {}
    reader = Reader(open(path).read())
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(plain(reader.take()))
        reader.skip_to(";")
        while reader.peek() != "endmodule":
            word = reader.take()
            if word in ("input", "output", "inout", "wire"):
                width = reader.range()
                while True:
                    name = plain(reader.take())
                    if width is not None:
                        module.widths[name] = width
                    if word != "wire":
                        if width is None:
                            module.ports[name] = word
                        else:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                module.ports[f"{name}[{bit}]"] = word
                    if reader.take() == ";":
                        break
            elif word == "assign":
                raise CheckError(f"{path}: assign statements are not read")
            else:
                instance = Instance(word, plain(reader.take()))
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    bits = reader.expression(module)
                    reader.take(")")
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        for offset, net in enumerate(bits):
                            instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances[instance.name] = instance
        reader.take("endmodule")
        module.index()
        modules[module.name] = module
    return modules


# ============================================================================
# Chain lists
# ============================================================================

def read_chain_list(path):
    chains = {}
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"count": int(fields[2]), "tail": plain(fields[3]), "flops": []}
        elif current is not None:
            chains[current]["flops"].append(plain(fields[0]))
    for index, chain in chains.items():
        if chain["count"] != len(chain["flops"]):
            raise CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops, not {chain['count']}")
    return chains


# ============================================================================
# Tracing
# ============================================================================

# The chain elements behind a net, through buffers and inverters, each with
# the number of inverters on the way.
def behind(module, net, blocks):
    found = []
    seen = set()
    stack = [(net, 0)]
    while stack:
        net, inverters = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in module.outputs:
            found.append((("port", net), inverters))
        for instance, pin in module.loads.get(net, []):
            if pin == "SI":
                found.append((("flop", instance.name), inverters))
            elif instance.cell in blocks and pin.startswith("scan_in["):
                found.append((("block", f"{instance.name}/{pin}"), inverters))
            elif pin == "A" and BUFFER.match(instance.cell):
                stack.append((instance.pins.get("Y"), inverters))
            elif pin == "A" and INVERTER.match(instance.cell):
                stack.append((instance.pins.get("Y"), inverters + 1))
    return found


class Chain:
    def __init__(self, index, name):
        self.index = index
        self.name = name
        self.length = 0
        self.inversions = 0
        self.inverters = 0
        self.faults = []


def follow(module, chain, net, source, target, blocks):
    found = behind(module, net, blocks)
    for element, inverters in found:
        if element == target:
            chain.inversions += inverters
            chain.inverters += inverters
            break
    else:
        chain.faults.append(f"no path from {source} to {target[1]}")
    others = [element[1] for element, _ in found
              if element != target and (element[0] != "port" or element[1].startswith("scan_out["))]
    if others:
        chain.faults.append(f"{source} also reaches {', '.join(others[:3])}")


# Every chain of a level, in the order of its chain list, with the
# partitions' chains taken from their own analysis.
def trace_level(module, chain_list, blocks):
    ports = sorted(int(bit[8:-1]) for bit in module.ports if bit.startswith("scan_in["))
    if sorted(chain_list) != ports:
        raise CheckError(f"{module.name} has scan inputs {ports}, its chain list chains {sorted(chain_list)}")

    chains = {}
    for index in sorted(chain_list):
        listed = chain_list[index]
        chain = Chain(index, f"chain {index}")
        net = f"scan_in[{index}]"
        source = net
        for flop in listed["flops"]:
            instance = module.instances.get(flop)
            if instance is None or not SCAN_FLOP.match(instance.cell):
                chain.faults.append(f"{flop} is not a scan flop of the netlist")
                chain.length += 1
                continue
            follow(module, chain, net, source, ("flop", flop), blocks)
            chain.length += 1
            if "QN" in instance.pins:
                chain.inversions += 1
                net = instance.pins["QN"]
            else:
                net = instance.pins.get("Q")
            source = flop

        tail = listed["tail"]
        if tail.startswith("scan_out["):
            if tail != f"scan_out[{index}]":
                chain.faults.append(f"chain ends at {tail}")
            follow(module, chain, net, source, ("port", tail), blocks)
        elif "/" in tail:
            block_name, pin = tail.split("/", 1)
            block = module.instances.get(block_name)
            if block is None or block.cell not in blocks:
                raise CheckError(f"chain {index} enters {tail}, which is no partition")
            follow(module, chain, net, source, ("block", tail), blocks)
            inner = blocks[block.cell][int(re.search(r"\[(\d+)\]", pin).group(1))]
            chain.name = f"chain {index} ({block_name} chain {inner.index})"
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.inverters += inner.inverters
            chain.faults += [f"{block_name}: {fault}" for fault in inner.faults]
            exit_pin = f"scan_out[{inner.index}]"
            follow(module, chain, block.pins.get(exit_pin), f"{block_name}/{exit_pin}",
                   ("port", f"scan_out[{index}]"), blocks)
        else:
            chain.faults.append(f"chain list ends at {tail}")
        chains[index] = chain

    listed = [flop for chain in chain_list.values() for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        raise CheckError(f"the chain list of {module.name} names a flop twice")
    listed = set(listed)
    loose = [name for name, instance in module.instances.items()
             if SCAN_FLOP.match(instance.cell) and name not in listed]
    return chains, loose


# ============================================================================
# Simulation
# ============================================================================

def make_cells(out):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    sources = []
    for group in KIT_MODELS:
        matches = sorted(name for name in os.listdir(kit)
                         if name.startswith(f"asap7sc7p5t_{group}_RVT_") and name.endswith(".v"))
        if not matches:
            raise CheckError(f"no cell model for {group} in {kit}")
        sources.append(os.path.join(kit, matches[-1]))
    # empty modules of the tap, filler and decap cells
    sources.append(need(os.path.join(kit, "empty.v")))
    text = "".join(open(source).read() for source in sources)

    # Flops on a gated clock see their edge a few zero-delay steps after the
    # others. Every register output gets 20 ps, so no shift races through
    # two flops at once.
    text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.02) (\1, \2);", text)
    if count == 0:
        raise CheckError("no register outputs found in the cell models")

    os.makedirs(os.path.join(out, "cells"), exist_ok=True)
    libraries = []
    for threshold in THRESHOLDS:
        path = os.path.join(out, "cells", f"asap7_{threshold}.v")
        with open(path, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
        libraries.append(path)
    return libraries


def write_table(path, chains):
    with open(path, "w") as handle:
        for index in sorted(chains):
            chain = chains[index]
            word = chain.length * 2 + chain.inversions % 2
            handle.write(f"{word:08x} // {chain.name}: {chain.length} flops, {chain.inverters} inverters\n")


def simulate(name, level, netlists, chains, libraries, out, seed):
    table = os.path.join(out, f"{name}.chains")
    write_table(table, chains)
    file_list = os.path.join(out, f"{name}.f")
    with open(file_list, "w") as handle:
        for path in MACRO_MODELS + netlists + [BENCH]:
            handle.write(os.path.join(ROOT, path) + "\n")
    log = os.path.join(out, f"{name}.log")
    command = ["bash", "-c", 'source tools/scan_sim.sh && scan_sim "$@"', "scan_sim",
               log, level, file_list, table, str(seed)] + libraries
    status = subprocess.run(command, cwd=ROOT).returncode

    results = {}
    summary = None
    for line in open(log, errors="replace"):
        match = re.search(r"SCAN chain (\d+) (PASS|FAIL): (.*)", line)
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3).strip())
        match = re.search(r"SCAN (PASS|FAIL) ", line)
        if match:
            summary = match.group(1)
    if summary is None or len(results) != len(chains):
        raise CheckError(f"the simulation of {name} gave no result (exit {status}), see {log}")
    if (summary == "PASS") != (status == 0):
        raise CheckError(f"the simulation of {name} ended with exit {status} after SCAN {summary}, see {log}")
    return results


# ============================================================================
# Levels
# ============================================================================

def netlist_path(args, level):
    if args.netlist and args.level[:1] == [level]:
        return os.path.abspath(args.netlist)
    return os.path.join(args.build, level, f"{level}_{args.stage}.v")


def chains_path(args, level):
    if args.chains and args.level[:1] == [level]:
        return os.path.abspath(args.chains)
    return os.path.join(args.build, level, f"scan_chains_{args.stage}.txt")


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    return path


def analyse(level, netlist, chain_file, partitions):
    modules = read_netlist(need(netlist))
    if level not in modules:
        raise CheckError(f"{netlist} has no module {level}")
    chain_list = read_chain_list(need(chain_file))
    chains, loose = trace_level(modules[level], chain_list, partitions)
    return chains, loose


def check_level(args, level, libraries, netlist=None, name=None):
    start = time.time()
    name = name or level
    netlist = netlist or netlist_path(args, level)
    netlists = [netlist]
    partitions = {}
    if level == "gde_top":
        for partition in PARTITIONS:
            path = netlist_path(args, partition)
            partitions[partition], _ = analyse(partition, path, chains_path(args, partition), {})
            netlists.append(path)
    chains, loose = analyse(level, netlist, chains_path(args, level), partitions)

    results = simulate(name, level, netlists, chains, libraries, args.out, args.seed)

    failed = []
    traced = []
    for index in sorted(chains):
        chain = chains[index]
        verdict, detail = results[index]
        line = f"{name}: {chain.name}, {chain.length} flops, {chain.inverters} inverters: {verdict}"
        if verdict == "FAIL":
            line += f", {detail}"
        print(line)
        for fault in chain.faults:
            print(f"{name}: {chain.name}: {fault}")
        if verdict == "FAIL":
            failed.append(index)
        if chain.faults:
            traced.append(index)
    for flop in loose[:10]:
        print(f"{name}: scan flop {flop} is in no chain")
    if loose:
        print(f"{name}: {len(loose)} scan flops are in no chain")

    lengths = [chains[index].length for index in sorted(chains)]
    return {"name": name, "chains": len(chains), "lengths": lengths, "failed": failed,
            "traced": traced, "loose": len(loose), "seconds": time.time() - start}


def passed(row):
    return not (row["failed"] or row["traced"] or row["loose"])


def describe(lengths):
    if len(set(lengths)) <= 4:
        return " ".join(str(length) for length in lengths)
    return f"{min(lengths)} to {max(lengths)}"


def print_summary(rows):
    print()
    print(f"{'level':<14} {'chains':>6}  {'lengths':<28} {'result':<6} {'time':>6}")
    for row in rows:
        result = "PASS" if passed(row) else "FAIL"
        print(f"{row['name']:<14} {row['chains']:>6}  {describe(row['lengths']):<28} {result:<6} "
              f"{row['seconds']:>5.0f}s")


# The faulty copy of the slice must fail on exactly the chains whose
# tracing finds the cut, and pass on every other one.
def check_bad(args, libraries):
    level = "gde_slice"
    source = need(netlist_path(args, level))
    faulty = os.path.join(args.out, f"{level}_bad.v")
    with open(faulty, "w") as handle:
        subprocess.run(["sed", "-f", os.path.join(ROOT, FAULT), source], stdout=handle, check=True)
    if open(faulty).read() == open(source).read():
        raise CheckError(f"{FAULT} changed nothing in {source}")
    row = check_level(args, level, libraries, netlist=faulty, name=f"{level}_bad")
    print_summary([row])

    if not row["traced"]:
        print("check_scan: the tracing found no cut in the faulty netlist")
        return 1
    if row["failed"] != row["traced"]:
        print(f"check_scan: the deliberate cut lies in chains {row['traced']}, the simulation failed {row['failed']}")
        return 1
    chains = ", ".join(str(index) for index in row["failed"])
    print(f"check_scan: deliberate cut in chain {chains} reported as FAIL, as it must be")
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", nargs="*", help=f"levels, {' '.join(LEVELS)} when none is given")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder of the flow")
    parser.add_argument("--stage", default="placed", help="netlist LEVEL_STAGE.v and scan_chains_STAGE.txt")
    parser.add_argument("--netlist", help="netlist of the first level instead of the build folder's")
    parser.add_argument("--chains", help="chain list of the first level instead of the build folder's")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random word")
    parser.add_argument("--bad", action="store_true", help=f"cut a slice chain with {FAULT}, which must fail")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    args.level = args.level or ([] if args.bad else list(LEVELS))
    args.out = os.path.join(args.build, "scan")
    for level in args.level:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")
    os.makedirs(args.out, exist_ok=True)

    ready = subprocess.run(["bash", "-c", "source tools/scan_sim.sh && scan_sim_ready"], cwd=ROOT)
    if ready.returncode != 0:
        print("check_scan: the simulator is not installed")
        return 2

    try:
        libraries = make_cells(args.out)
        if args.bad:
            return check_bad(args, libraries)
        rows = []
        for level in args.level:
            rows.append(check_level(args, level, libraries))
    except CheckError as error:
        print(f"check_scan: {error}")
        return 2

    print_summary(rows)
    return 0 if all(passed(row) for row in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
