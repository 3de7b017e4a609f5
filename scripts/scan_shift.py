#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_shift.py  shift a pattern through every scan chain
# ----------------------------------------------------------------

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

SCAN_FLOP   = re.compile(r"sg13g2_sdf\w+")
PLAIN_FLOP  = re.compile(r"sg13g2_df\w+")
PASS_CELLS  = [(re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+"), "A", "X", 0),
               (re.compile(r"sg13g2_inv_\d+"), "A", "Y", 1)]
WALK_BITS   = 64
CHECK_BITS  = 256
PERIOD_NS   = 40
HARNESS     = "scripts/scan_shift_tb.sv"


# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def split_bits(expression, width):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [net_name(part) for part in expression[1:-1].split(",")]
        return {width - 1 - index: part for index, part in enumerate(parts)}
    if width == 1:
        return {0: net_name(expression)}
    base = net_name(expression)
    return {index: f"{base}[{index}]" for index in range(width)}


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            modules[module.name] = module
            for statement in match.group(3).split(";"):
                read_statement(module, statement.strip())
    return modules


def read_statement(module, statement):
    if not statement:
        return
    declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
    if declaration:
        kind, _, high, low, names = declaration.groups()
        if kind != "wire":
            width = abs(int(high) - int(low)) + 1 if high else 1
            for name in names.split(","):
                module.ports[net_name(name)] = (kind, width)
        return
    assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
    if assignment:
        target, source = (net_name(side) for side in assignment.groups())
        name = f"assign {target}"
        module.instances[name] = ("assign", {"A": source, "X": target})
        module.loads.setdefault(source, []).append((name, "A"))
        module.drivers[target] = (name, "X")
        return
    instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not instance:
        return
    cell, name, body = instance.groups()
    name = net_name(name)
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|(?:\\\S+\s*)|[^)]*)\)", body):
        pins[pin] = expression.strip()
    module.instances[name] = (cell, pins)


def link(modules, library):
    for module in modules.values():
        for name, (cell, pins) in list(module.instances.items()):
            if cell == "assign":
                continue
            if cell in modules:
                child = modules[cell]
                for pin, expression in pins.items():
                    kind, width = child.ports.get(pin, ("input", 1))
                    for bit, net in split_bits(expression, width).items():
                        key = f"{pin}[{bit}]" if width > 1 else pin
                        if kind == "output":
                            module.drivers[net] = (name, key)
                        else:
                            module.loads.setdefault(net, []).append((name, key))
                continue
            outputs = library.get(cell, set())
            for pin, expression in pins.items():
                if not expression:
                    continue
                net = net_name(expression)
                if pin in outputs:
                    module.drivers[net] = (name, pin)
                else:
                    module.loads.setdefault(net, []).append((name, pin))


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.findall(r"\boutput\s+([^;]*);", match.group(2)):
                names.update(net_name(name) for name in re.sub(r"\[.*?\]", "", declaration).split(","))
            outputs[match.group(1)] = names
    return outputs


# ----------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------

class Broken(Exception):
    pass


def scan_steps(module, net, chains_of):
    """Scan inputs reached from net through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        kind, _ = module.ports.get(net.split("[")[0], (None, 0))
        if kind == "output" and net.startswith("scan_out"):
            found.append(("port", net, inverted))
        for name, pin in module.loads.get(net, []):
            cell, pins = module.instances[name]
            if cell == "assign":
                frontier.append((pins["X"], inverted))
                continue
            if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                found.append(("flop", name, inverted))
                continue
            if cell in chains_of and pin.startswith("scan_in"):
                found.append(("block", (name, pin), inverted))
                continue
            for pattern, input_pin, output_pin, inverts in PASS_CELLS:
                if pattern.fullmatch(cell) and pin == input_pin and output_pin in pins:
                    frontier.append((net_name(pins[output_pin]), inverted ^ inverts))
    return found


def trace(module, chain, chains_of):
    start = f"scan_in[{chain}]"
    net = start
    flops = []
    members = set()
    parity = 0
    segments = []
    while True:
        steps = scan_steps(module, net, chains_of)
        if not steps:
            raise Broken(f"chain {chain} ends at net {net} after {len(flops)} flops")
        if len(steps) > 1:
            names = ", ".join(str(step[1]) for step in steps[:4])
            raise Broken(f"chain {chain} forks at net {net} into {names}")
        kind, target, inverted = steps[0]
        parity ^= inverted
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise Broken(f"chain {chain} leaves at {target}")
            return flops, parity, segments
        if kind == "flop":
            if target in members:
                raise Broken(f"chain {chain} loops at {target}")
            flops.append(target)
            members.add(target)
            net = net_name(module.instances[target][1]["Q"])
            continue
        name, pin = target
        cell = module.instances[name][0]
        inner = int(re.search(r"\[(\d+)\]", pin).group(1))
        if isinstance(chains_of[cell][inner], Broken):
            raise Broken(f"chain {chain} enters {name}, where {chains_of[cell][inner]}")
        inner_flops, inner_parity = chains_of[cell][inner]
        segments.append(f"{name}.scan_in[{inner}]")
        flops.extend(f"{name}.{flop}" for flop in inner_flops)
        parity ^= inner_parity
        drivers = [net for net, driver in module.drivers.items() if driver == (name, f"scan_out[{inner}]")]
        if len(drivers) != 1:
            raise Broken(f"chain {chain} has no net on {name}.scan_out[{inner}]")
        net = drivers[0]


def trace_level(modules, top):
    chains_of = {}
    results = {}
    for name, module in modules.items():
        if name == top or "scan_in" not in module.ports:
            continue
        count = module.ports["scan_in"][1]
        chains_of[name] = {}
        for chain in range(count):
            try:
                flops, parity, _ = trace(module, chain, {})
                chains_of[name][chain] = (flops, parity)
            except Broken as fault:
                chains_of[name][chain] = fault
    module = modules[top]
    for chain in range(module.ports["scan_in"][1]):
        try:
            results[chain] = trace(module, chain, chains_of)
        except Broken as fault:
            results[chain] = fault
    return results, chains_of


def loose_flops(modules, top, results, chains_of):
    chained = {flop for result in results.values() if not isinstance(result, Broken) for flop in result[0]}
    for chains in chains_of.values():
        chained.update(flop for result in chains.values() if not isinstance(result, Broken) for flop in result[0])
    counts = {}
    for name in [top] + sorted(chains_of):
        cells = modules[name].instances
        loose = sum(1 for inst, (cell, _) in cells.items() if SCAN_FLOP.fullmatch(cell) and inst not in chained)
        plain = sum(1 for cell, _ in cells.values() if PLAIN_FLOP.fullmatch(cell))
        counts[name] = (loose, plain)
    return counts


# ----------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------

def stream(chain, length):
    # A walking one first, one place further on each chain, then random
    # bits that differ from chain to chain. Every chain shows all of the
    # first CHECK_BITS bits at its output.
    generator = random.Random(1000 + chain)
    bits = [generator.getrandbits(1) for _ in range(length)]
    for offset in range(WALK_BITS):
        bits[offset] = 1 if offset == 8 + chain else 0
    return bits


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--case", help="ties of chain flop pins, applied to a copy of the first netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    label = f"scan-shift-{arguments.level}"
    top = {"part": "ceu_part", "top": "ceu_top"}[arguments.level]
    os.makedirs(arguments.out, exist_ok=True)
    for path in arguments.netlist + arguments.cells + arguments.models + [arguments.case or __file__]:
        if not os.path.isfile(path):
            print(f"{label}: FAIL, missing {path}")
            return 1

    # Trace
    netlists = list(arguments.netlist)
    library = cell_outputs(arguments.cells)
    results, chains_of, modules = trace_files(netlists, top, library)
    if arguments.case:
        netlists[0] = apply_case(netlists[0], arguments.case, results, arguments.out)
        results, chains_of, modules = trace_files(netlists, top, library)
    chains = sorted(results)
    lengths = {chain: len(results[chain][0]) for chain in chains if not isinstance(results[chain], Broken)}
    parities = {chain: results[chain][1] for chain in lengths}

    # Stimulus
    cycles = max(lengths.values(), default=0) + CHECK_BITS
    bits = {chain: stream(chain, cycles) for chain in chains}
    with open(os.path.join(arguments.out, "stimulus.mem"), "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(bits[chain][cycle]) for chain in reversed(chains)) + "\n")
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        files.write("+define+FUNCTIONAL\n")
        files.write(f"+define+SCAN_CHAINS={len(chains)}\n")
        if arguments.level == "top":
            files.write("+define+SCAN_TOP\n")
        for path in arguments.models + arguments.cells + netlists + [HARNESS]:
            files.write(path + "\n")

    # Simulation
    observed_path = os.path.join(arguments.out, "observed.txt")
    if os.path.exists(observed_path):
        os.remove(observed_path)
    command = (f"{arguments.simulate} +cycles={cycles} +stimulus={arguments.out}/stimulus.mem "
               f"+observed={observed_path}")
    started = time.time()
    with open(os.path.join(arguments.out, "sim.log"), "w") as log:
        try:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"{label}: FAIL, the simulation ran past {arguments.timeout} s")
            return 1
        except OSError as error:
            print(f"{label}: FAIL, the simulator does not start: {error}")
            return 1
    seconds = time.time() - started
    observed = open(observed_path).read().split() if os.path.exists(observed_path) else []
    if status != 0 or len(observed) != cycles or any(len(line) != len(chains) for line in observed):
        print(f"{label}: FAIL, the simulation exited {status} with {len(observed)} of {cycles} cycles "
              f"(see {arguments.out}/sim.log)")
        return 1

    # Comparison
    report = [f"{'chain':<6} {'flops':>6} {'inverted':>8}  {'through':<20} verdict"]
    faults = []
    for chain in chains:
        result = results[chain]
        if isinstance(result, Broken):
            report.append(f"{chain:<6} {'-':>6} {'-':>8}  {'-':<20} fail: {result}")
            faults.append(str(result))
            continue
        verdict = compare(observed, len(chains) - 1 - chain, bits[chain], lengths[chain], parities[chain])
        if verdict != "pass":
            faults.append(f"chain {chain} {verdict[len('fail: '):]}")
        through = " ".join(result[2]) or "-"
        report.append(f"{chain:<6} {lengths[chain]:>6} {parities[chain]:>8}  {through:<20} {verdict}")

    for name, (loose, plain) in loose_flops(modules, top, results, chains_of).items():
        if loose or plain:
            report.append(f"{name}: {loose} scan flops on no chain, {plain} flops without scan")
            faults.append(f"{name} has {loose + plain} flops on no chain")

    report.append(f"{cycles} shift cycles of {PERIOD_NS} ns, simulated in {seconds:.0f} s")
    summary_path = os.path.join(arguments.out, "chains.txt")
    with open(summary_path, "w") as summary:
        summary.write("\n".join(report) + "\n")
    if faults:
        print(f"{label}: FAIL, {len(faults)} faults, first: {faults[0]} (see {summary_path})")
        return 1
    print(f"{label}: PASS, chains {chains[0]} to {chains[-1]} of "
          f"{' '.join(str(lengths[chain]) for chain in chains)} flops shift at their traced length")
    return 0


def trace_files(netlists, top, library):
    modules = read_netlists(netlists)
    if top not in modules:
        raise SystemExit(f"scan-shift: FAIL, no module {top} in {' '.join(netlists)}")
    link(modules, library)
    results, chains_of = trace_level(modules, top)
    return results, chains_of, modules


def compare(observed, column, bits, length, parity):
    cycles = len(observed)
    unknown = None
    mismatch = None
    for cycle in range(length - 1, cycles):
        value = observed[cycle][column]
        if value not in "01":
            unknown = cycle if unknown is None else unknown
        elif int(value) != bits[cycle - length + 1] ^ parity:
            mismatch = cycle if mismatch is None else mismatch
    if unknown is None and mismatch is None:
        return "pass"
    verdict = "fail:"
    if unknown is not None:
        verdict += f" unknown from cycle {unknown},"
    if mismatch is not None:
        verdict += f" first mismatch at cycle {mismatch},"
    seen = shift_of(observed, column, bits, parity)
    return verdict + (f" the pattern comes out behind {seen} flops" if seen else " the pattern does not come out")


def shift_of(observed, column, bits, parity):
    """The chain length that explains the tail of scan_out, if any."""
    cycles = len(observed)
    tail = range(cycles - CHECK_BITS, cycles)
    for length in range(1, cycles - CHECK_BITS + 1):
        if all(observed[cycle][column] == str(bits[cycle - length + 1] ^ parity) for cycle in tail):
            return length
    return None


# ----------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------

def apply_case(netlist, case, results, out):
    """Copy the netlist with the pins of chain flops tied as the case lists."""
    text = open(netlist).read()
    for line in open(case):
        words = line.split("#")[0].split()
        if not words:
            continue
        chain, position, pin, value = int(words[0]), int(words[1]), words[2], words[3]
        flop = results[chain][0][position]
        name = re.escape(flop) if re.fullmatch(r"\w+", flop) else re.escape("\\" + flop)
        match = re.search(name + r"\s+\((.*?)\);", text, re.S)
        body = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({value})", match.group(1), count=1)
        text = text[:match.start(1)] + body + text[match.end(1):]
    copy = os.path.join(out, "case_" + os.path.basename(netlist))
    open(copy, "w").write(text)
    return copy


if __name__ == "__main__":
    sys.exit(main())
