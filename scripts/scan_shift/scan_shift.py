#!/usr/bin/env python3
"""Scan shift simulation of every chain of a stitched netlist."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

LEVELS = ("dtb_thread", "dtb_top")

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "comment":
            yield kind, match.group(kind)


def read_statements(text):
    statement = []
    for kind, value in tokens(text):
        if value == ";" or (kind == "name" and value == "endmodule"):
            if statement:
                yield statement
            statement = []
            if value == "endmodule":
                yield [("name", "endmodule")]
        else:
            statement.append((kind, value))


def bits_of(name, ranges, low=None, high=None):
    if low is None:
        if name not in ranges:
            return [name]
        high, low = ranges[name]
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(high, low - step, -step)]


def parse_expression(items, ranges):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if value in "{},":
            position += 1
            continue
        if kind == "constant":
            bits.append(value)
            position += 1
            continue
        name = value
        position += 1
        if position < len(items) and items[position][1] == "[":
            first = int(items[position + 1][1])
            if items[position + 2][1] == ":":
                second = int(items[position + 3][1])
                bits.extend(bits_of(name, ranges, second, first))
                position += 5
            else:
                bits.append(f"{name}[{first}]")
                position += 3
        else:
            bits.extend(bits_of(name, ranges))
    return bits


def parse_netlist(path, modules):
    module = None
    for statement in read_statements(Path(path).read_text()):
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            module.ports = [value for kind, value in statement[2:] if kind in ("name", "escaped")]
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            span = None
            if rest and rest[0][1] == "[":
                span = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, value in rest:
                if kind in ("name", "escaped"):
                    if span:
                        module.ranges[value] = span
                    if head != "wire":
                        module.directions[value] = head
        elif head == "assign":
            equals = next(position for position, (_, value) in enumerate(statement) if value == "=")
            targets = parse_expression(statement[1:equals], module.ranges)
            sources = parse_expression(statement[equals + 1:], module.ranges)
            for target, source in zip(targets, sources):
                module.instances[f"assign {target}"] = ("assign", {"A": [source], "Y": [target]})
        else:
            cell, name = statement[0][1], statement[1][1]
            pins = {}
            position = 3
            while position < len(statement) and statement[position][1] == ".":
                pin = statement[position + 1][1]
                depth = 0
                end = position + 2
                while True:
                    value = statement[end][1]
                    depth += value == "("
                    depth -= value == ")"
                    end += 1
                    if depth == 0:
                        break
                pins[pin] = parse_expression(statement[position + 3:end - 1], module.ranges)
                position = end + (end < len(statement) and statement[end][1] == ",")
            module.instances[name] = (cell, pins)


def read_cell_outputs(path):
    outputs = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*module\s+(\S+)\s*\(", line)
        if match:
            cell = match.group(1)
            outputs[cell] = set()
            continue
        match = re.match(r"\s*output\s+(.*);", line)
        if match and cell:
            outputs[cell].update(pin.strip() for pin in match.group(1).split(","))
    return outputs


class Tracer:
    """Follows scan paths backwards, from a chain's output to the input that feeds it."""

    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}

    def output_pins(self, cell):
        if cell == "assign":
            return {"Y"}
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port in module.ports if module.directions.get(port) == "output"}
        return self.cell_outputs.get(cell, set())

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for instance, (cell, pins) in module.instances.items():
                outputs = self.output_pins(cell)
                for pin, bits in pins.items():
                    if pin not in outputs:
                        continue
                    if cell in self.modules:
                        port_bits = bits_of(pin, self.modules[cell].ranges)
                    else:
                        port_bits = [pin]
                    for net, port_bit in zip(bits, port_bits):
                        drivers[net] = (instance, cell, port_bit)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def trace(self, module, net, path, prefix=""):
        """Walks back from net to an input port of module and returns that port bit."""
        drivers = self.driver_map(module)
        seen = set()
        reader = net
        while True:
            where = f"{prefix}{module.name}"
            if net in seen:
                raise NetlistError(f"{where}: the scan path loops at {net}")
            seen.add(net)
            if module.directions.get(net.split("[")[0]) == "input":
                return net
            if re.match(r"\d", net):
                raise NetlistError(f"{where}: {reader} is tied to {net}")
            if net not in drivers:
                raise NetlistError(f"{where}: {net} at {reader} has no driver")
            instance, cell, pin = drivers[net]
            pins = module.instances[instance][1]
            name = f"{prefix}{instance}"

            def single(pin_name):
                nonlocal reader
                if not pins.get(pin_name):
                    raise NetlistError(f"{where}: nothing on {instance} ({cell}) pin {pin_name}")
                reader = f"{instance} pin {pin_name}"
                return pins[pin_name][0]

            if cell in self.modules:
                inner = self.modules[cell]
                inner_port = self.trace(inner, pin, path, f"{name}/")
                port = inner_port.split("[")[0]
                connection = dict(zip(bits_of(port, inner.ranges), pins.get(port, [])))
                if inner_port not in connection:
                    raise NetlistError(f"{where}: nothing on {instance} pin {inner_port}")
                reader = f"{instance} pin {inner_port}"
                net = connection[inner_port]
            elif cell.startswith("SDF") and pin == "QN":
                path.append((name, "flop"))
                net = single("SI")
            elif cell.startswith("DFFASR") and pin == "QN":
                # Flops with an asynchronous reset take their scan data through a mux in front of D.
                path.append((name, "flop"))
                data = single("D")
                while data in drivers and re.match(r"(BUF|HB)", drivers[data][1]):
                    data = module.instances[drivers[data][0]][1]["A"][0]
                if data not in drivers or not drivers[data][1].startswith("AO22"):
                    raise NetlistError(f"{where}: no scan mux in front of {instance}")
                mux_pins = module.instances[drivers[data][0]][1]
                if not mux_pins.get("A2"):
                    raise NetlistError(f"{where}: nothing on {drivers[data][0]} pin A2")
                reader = f"{drivers[data][0]} pin A2"
                net = mux_pins["A2"][0]
            elif cell.startswith("DLL") and pin == "Q":
                path.append((name, "latch"))
                net = single("D")
            elif re.match(r"(BUF|HB)", cell) or cell == "assign":
                net = single("A")
            elif re.match(r"(INV|CKINV)", cell):
                path.append((name, "inverter"))
                net = single("A")
            else:
                raise NetlistError(f"{where}: the scan path runs into {instance} ({cell}) pin {pin}")

    def flops(self, module, prefix=""):
        found = []
        for instance, (cell, _) in module.instances.items():
            if cell in self.modules:
                found.extend(self.flops(self.modules[cell], f"{prefix}{instance}/"))
            elif re.match(r"(SDF|DFF)", cell):
                found.append(f"{prefix}{instance}")
        return found


def trace_chains(level, netlists, cell_models):
    modules = {}
    for path in netlists:
        parse_netlist(path, modules)
    if level not in modules:
        raise NetlistError(f"no module {level} in {' '.join(map(str, netlists))}")
    top = modules[level]
    if "scan_out" not in top.ranges:
        raise NetlistError(f"{level} has no scan_out bus")
    tracer = Tracer(modules, read_cell_outputs(cell_models))
    chains = []
    on_chains = set()
    for out_bit in reversed(bits_of("scan_out", top.ranges)):
        index = int(out_bit[len("scan_out["):-1])
        path = []
        try:
            start = tracer.trace(top, out_bit, path)
            if start != f"scan_in[{index}]":
                raise NetlistError(f"{out_bit} is fed from {start}")
        except NetlistError as problem:
            chains.append({"index": index, "flops": 0, "parity": 0, "problem": str(problem)})
            continue
        flops = [name for name, kind in path if kind == "flop"]
        on_chains.update(flops)
        chains.append({
            "index": index,
            "flops": len(flops),
            "parity": sum(kind in ("flop", "inverter") for _, kind in path) % 2,
            "latches": sum(kind == "latch" for _, kind in path),
        })
    return chains, tracer.flops(top), on_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--partition", type=Path, help="partition netlist, at the top")
    parser.add_argument("--cells", required=True, type=Path, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], type=Path, help="macro models")
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--simulate", required=True,
                        help="simulator command line that runs OUT/files.f with +chains=OUT/chains.txt")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    options = parser.parse_args()
    label = f"scan shift {options.level}"

    netlists = [options.netlist]
    if options.level == "dtb_top":
        if options.partition is None:
            sys.exit(f"{label}: the top needs the partition netlist (--partition)")
        netlists.insert(0, options.partition)
    inputs = netlists + [options.cells, options.bench] + options.models
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"{label}: failed, missing {' '.join(missing)}")
        sys.exit(2)

    start = time.monotonic()
    try:
        chains, flops, on_chains = trace_chains(options.level, netlists, options.cells)
    except NetlistError as problem:
        print(f"{label}: failed, {problem}")
        sys.exit(2)
    latches = sum(chain.get("latches", 0) for chain in chains)
    print(f"{label}: {len(chains)} chains traced in {' '.join(map(str, netlists))} "
          f"({len(on_chains)} of {len(flops)} flops, {latches} lockup latches) in {time.monotonic() - start:.1f} s")

    options.out.mkdir(parents=True, exist_ok=True)
    with open(options.out / "chains.txt", "w") as table:
        for chain in chains:
            table.write(f"{chain['index']} {chain['flops']} {chain['parity']}\n")
    with open(options.out / "files.f", "w") as files:
        for path in [options.bench] + options.models + [options.cells] + netlists:
            files.write(f"{path.resolve()}\n")

    start = time.monotonic()
    log_path = options.out / "sim.log"
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(options.simulate, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"a timeout after {options.timeout} s"
    seconds = time.monotonic() - start
    log_text = log_path.read_text(errors="replace")

    results = {}
    for line in log_text.splitlines():
        match = re.match(r"chain (\d+): (passed|failed)", line)
        if match:
            results[int(match.group(1))] = line
    passed = failed = 0
    for chain in chains:
        line = results.get(chain["index"])
        if "problem" in chain:
            line = f"chain {chain['index']}: failed, not traced: {chain['problem']}"
        elif line is None:
            line = f"chain {chain['index']}: failed, no result from the simulation"
        if ": passed" in line:
            passed += 1
        else:
            failed += 1
        print(line)

    problems = []
    if status != 0:
        problems.append(f"the simulation ended with {status}")
    if not re.search(r"^scan shift: \d+ passed", log_text, re.MULTILINE):
        problems.append("the simulation gave no summary")
        print("\n".join(log_text.splitlines()[-10:]))
    # Flops on a chain that could not be traced are already counted as that chain's failure.
    outside = [name for name in flops if name not in on_chains]
    if outside and all("problem" not in chain for chain in chains):
        problems.append(f"{len(outside)} flops on no chain, such as {', '.join(outside[:3])}")
    print(f"{label}: simulation took {seconds:.0f} s, log in {log_path}")
    for problem in problems:
        print(f"{label}: {problem}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or problems else 0)


if __name__ == "__main__":
    main()
