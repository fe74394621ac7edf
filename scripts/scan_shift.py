#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
LIBERTY_FLAVOURS = ["RVT", "LVT", "SLVT"]
PASS_THROUGH = re.compile(r"^(BUFx|HB[0-9]x|INVx|CKINVDCx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
TIE = re.compile(r"^TIE(HI|LO)x")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")

# the first cycles are left out of the comparison, because the clock gates' latches start unknown
WARMUP = 8

# a chain this much longer than traced still shows its shift in the capture
SLACK = 64


class ScanError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.parent = {}
        self.instances = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("#"):
                first, second = second, first
            self.parent[second] = first

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.bits = {}


# netlist parser
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=#]))")


def tokenize(text, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ScanError(f"{path}:{line}: cannot parse '{text[position:position + 40].strip()}'")
        position = match.end()
        escaped, word, based, number, mark = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:], position))
        elif word:
            tokens.append(("id", word, position))
        elif based:
            tokens.append(("const", based, position))
        elif number:
            tokens.append(("num", int(number), position))
        else:
            tokens.append(("mark", mark, position))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if any(digit in "xXzZ" for digit in digits):
        raise ScanError(f"unknown constant {text}")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"#{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.tokens = tokenize(text, path)
        self.index = 0

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, position) + 1
        raise ScanError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != "id":
            self.fail(f"expected a name, found '{value}'")
        return value

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            self.name()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout"):
                self.take()
                self.declaration(module, word)
            elif word == "wire":
                self.take()
                self.declaration(module, None)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment widths differ")
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                self.instance(module)

    def declaration(self, module, direction):
        bounds = self.range()
        while True:
            name = self.name()
            if bounds:
                module.buses[name] = bounds
            if direction:
                module.ports[name] = (direction, bounds)
            if self.take()[1] == ";":
                return

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            return constant_bits(value)
        if kind != "id":
            self.fail(f"unexpected '{value}' in a connection")
        bounds = self.range()
        if bounds is None:
            return module.bits(value)
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.fail(f"parameters on {cell} are not expected in a netlist")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.take()[1]
        if self.peek() == ":":
            self.take(":")
            lsb = self.take()[1]
        else:
            lsb = msb
        self.take("]")
        return msb, lsb


def read_netlist(path):
    if not os.path.isfile(path):
        raise ScanError(f"netlist {path} not found")
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


# cell models
PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*"
                  r"([A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)")


def model_ports(text):
    ports = {}
    for direction, msb, lsb, names in PORT.findall(text):
        for name in re.split(r"\s*,\s*", names.strip()):
            ports[name] = (direction, (int(msb), int(lsb)) if msb else None)
    return ports


def split_modules(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+([\w$]+).*?^endmodule\s*$", text, flags=re.S | re.M)}


def liberty_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                raise ScanError(f"no TT Liberty for {group} {flavour} under {platform}")
            files.append(found[-1])
    return files


def clock_gate_model(cell):
    return (f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
            "  logic enable;\n"
            "  always_latch\n"
            "    if (!CLK)\n"
            "      enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n")


def write_models(cells, out):
    script = " ".join(f"read_liberty -overwrite -ignore_miss_func {path};" for path in liberty_files())
    everything = os.path.join(out, "liberty_cells.v")
    log = os.path.join(out, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", f"{script} write_verilog -noattr {everything}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ScanError(f"yosys failed to read the Liberty files, see {log}")
    with open(everything) as handle:
        library = split_modules(handle.read())

    text = ["// generated by scripts/scan_shift.py from the ASAP7 TT Liberty files\n"]
    ports = {}
    for cell in sorted(cells):
        if CLOCK_GATE.match(cell):
            body = clock_gate_model(cell)
        elif cell in library:
            body = library[cell] + "\n"
        else:
            continue
        text.append(body)
        ports[cell] = model_ports(body)
    path = os.path.join(out, "cells.v")
    with open(path, "w") as handle:
        handle.write("".join(text))
    return path, ports


# netlist from the layout database
def write_netlist(database, path, threads):
    if not os.path.isfile(database):
        raise ScanError(f"database {database} not found")
    if os.path.exists(path):
        os.remove(path)
    script = path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\n"
                     f"write_verilog -remove_cells {{FILLER* TAPCELL* DECAP*}} {path}\n")
    log = path + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(path):
        raise ScanError(f"openroad could not write {path}, see {log}")


# connectivity
class Design:
    def __init__(self, modules, ports):
        self.modules = modules
        self.ports = dict(ports)
        for name, module in modules.items():
            self.ports[name] = module.ports
        self.loads = {}
        self.drivers = {}
        for module in modules.values():
            self.connect(module)

    def pin_bits(self, pin, bounds):
        if bounds is None:
            return [pin]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]

    def connect(self, module):
        loads = {}
        drivers = {}
        for name, (direction, bounds) in module.ports.items():
            for bit in module.bits(name):
                net = module.find(bit)
                if direction == "input":
                    drivers.setdefault(net, []).append(("port", bit))
                else:
                    loads.setdefault(net, []).append(("port", bit))
        for instance in module.instances:
            if instance.cell not in self.ports:
                raise ScanError(f"no model for cell {instance.cell} ({module.name}/{instance.name})")
            cell_ports = self.ports[instance.cell]
            for pin, nets in instance.pins.items():
                if pin not in cell_ports:
                    raise ScanError(f"{instance.cell} has no pin {pin} ({module.name}/{instance.name})")
                direction, bounds = cell_ports[pin]
                names = self.pin_bits(pin, bounds)
                if nets and len(nets) != len(names):
                    raise ScanError(f"{module.name}/{instance.name}.{pin}: {len(nets)} bits for {len(names)}")
                for bit, net in zip(names, nets):
                    net = module.find(net)
                    instance.bits[bit] = net
                    if net.startswith("#"):
                        continue
                    table = drivers if direction == "output" else loads
                    table.setdefault(net, []).append((instance, bit))
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers

    def is_scan_flop(self, cell):
        return "SI" in self.ports.get(cell, {})

    def flop_output(self, instance):
        if "QN" in instance.bits:
            return instance.bits["QN"], 1
        if "Q" in instance.bits:
            return instance.bits["Q"], 0
        raise ScanError(f"scan flop {instance.name} has no connected output")

    # forward through buffers and inverters to the next scan input
    def successors(self, module, net, scan_in, scan_out):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads[module.name].get(net, []):
                if load[0] == "port":
                    if load[1].startswith(scan_out + "["):
                        found.append(("out", load[1], inverted))
                    continue
                instance, pin = load
                if pin == "SI" and self.is_scan_flop(instance.cell):
                    found.append(("flop", instance, inverted))
                elif PASS_THROUGH.match(instance.cell) and pin == "A" and "Y" in instance.bits:
                    frontier.append((instance.bits["Y"], inverted ^ bool(INVERTER.match(instance.cell))))
                elif instance.cell in self.modules and pin.startswith(scan_in + "["):
                    found.append(("down", (instance, pin), inverted))
        return found

    # backward through buffers, inverters and, for clocks, clock gates
    def source(self, module, net, stack, gates=None):
        inverted = 0
        stack = list(stack)
        for _ in range(10000):
            if net.startswith("#"):
                return ("const", net[1:], inverted)
            drivers = self.drivers[module.name].get(net, [])
            if len(drivers) != 1:
                where = "/".join([frame[1].name for frame in stack] + [net])
                raise ScanError(f"net {where} has {len(drivers)} drivers")
            driver = drivers[0]
            if driver[0] == "port":
                if not stack:
                    return ("port", driver[1], inverted)
                module, instance = stack.pop()
                net = instance.bits.get(driver[1])
                if net is None:
                    raise ScanError(f"{instance.name}.{driver[1]} is not connected")
                continue
            instance, pin = driver
            if TIE.match(instance.cell):
                return ("const", "1" if instance.cell.startswith("TIEHI") else "0", inverted)
            if PASS_THROUGH.match(instance.cell):
                net = instance.bits["A"]
                inverted ^= bool(INVERTER.match(instance.cell))
            elif gates is not None and CLOCK_GATE.match(instance.cell):
                gates.append((module, tuple(stack), instance))
                net = instance.bits["CLK"]
            elif instance.cell in self.modules:
                stack.append((module, instance))
                module = self.modules[instance.cell]
                net = module.find(pin)
            else:
                return ("cell", f"{instance.name}/{pin}", inverted)
        raise ScanError(f"no source found for net {net}")

    def count_flops(self, name):
        scan, plain = 0, 0
        for instance in self.modules[name].instances:
            if instance.cell in self.modules:
                inner = self.count_flops(instance.cell)
                scan, plain = scan + inner[0], plain + inner[1]
            elif self.is_scan_flop(instance.cell):
                scan += 1
            elif SEQUENTIAL.match(instance.cell):
                plain += 1
        return scan, plain

    def trace(self, top, chain, scan_in, scan_out):
        module = self.modules[top]
        stack = []
        net = module.find(f"{scan_in}[{chain}]")
        flops = []
        inversions = 0
        visited = set()
        while True:
            found = self.successors(module, net, scan_in, scan_out)
            if len(found) != 1:
                where = "/".join([frame[1].name for frame in stack] + [net])
                if not found:
                    raise ScanError(f"breaks at net {where} after {len(flops)} flops")
                names = ", ".join(entry[1].name if entry[0] == "flop" else str(entry[1]) for entry in found)
                raise ScanError(f"forks at net {where} to {names}")
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "flop":
                key = (tuple(frame[1].name for frame in stack), target.name)
                if key in visited:
                    raise ScanError(f"loops at {target.name}")
                visited.add(key)
                flops.append((module, tuple(stack), target))
                net, flipped = self.flop_output(target)
                inversions += flipped
            elif kind == "down":
                instance, pin = target
                stack.append((module, instance))
                module = self.modules[instance.cell]
                net = module.find(pin)
            elif stack:
                module, instance = stack.pop()
                net = instance.bits.get(target)
                if net is None:
                    raise ScanError(f"{instance.name}.{target} is not connected")
            else:
                if target != f"{scan_out}[{chain}]":
                    raise ScanError(f"ends at {target}")
                return flops, inversions % 2


def chain_indices(text, width):
    if re.fullmatch(r"\d+", text):
        indices = list(range(int(text)))
    else:
        indices = []
        for part in text.split(","):
            low, _, high = part.partition("-")
            indices += list(range(int(low), int(high or low) + 1))
    if not indices or max(indices) >= width:
        raise ScanError(f"chains {text} do not fit a scan port of {width} bits")
    return sorted(set(indices))


def case_analysis(path):
    if not os.path.isfile(path):
        raise ScanError(f"shift constraints {path} not found")
    held = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?(\S+?)\}?\]", line)
            if match:
                held[match.group(2)] = int(match.group(1))
    return held


# testbench
def write_testbench(path, top, ports, clocks, held, scan_in, scan_out, cycles):
    width = ports[scan_in][1][0] + 1
    lines = ["// generated by scripts/scan_shift.py",
             "module scan_shift_tb;",
             "  logic clock = 1'b0;",
             f"  logic [{width - 1}:0] pattern [{cycles}];",
             f"  logic [{width - 1}:0] shift_in;",
             f"  wire [{width - 1}:0] shift_out;",
             "  integer capture;",
             "",
             f"  {top} dut ("]
    connections = []
    for name, (direction, bounds) in ports.items():
        if name == scan_in:
            connections.append(f".{name}(shift_in)")
        elif name == scan_out:
            connections.append(f".{name}(shift_out)")
        elif direction != "input":
            connections.append(f".{name}()")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif name in held:
            connections.append(f".{name}(1'b{held[name]})")
        else:
            connections.append(f".{name}('0)")
    lines += [f"    {text}," for text in connections[:-1]] + [f"    {connections[-1]}", "  );", ""]
    lines += ["  initial begin",
              '    $readmemh("pattern.hex", pattern);',
              '    capture = $fopen("capture.hex", "w");',
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      shift_in = pattern[cycle];",
              "      #2;",
              '      $fwrite(capture, "%h\\n", shift_out);',
              "      #3 clock = 1'b1;",
              "      #5 clock = 1'b0;",
              "    end",
              "    $fclose(capture);",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise ScanError(f"{command[0]} failed, see {log}:\n" + "".join(tail))


def measure(captured, pattern, length):
    window = len(pattern) - WARMUP - length - SLACK
    expected = pattern[WARMUP:WARMUP + window]
    flipped = expected.translate(str.maketrans("01", "10"))
    for shift in range(0, len(captured) - WARMUP - window + 1):
        seen = captured[WARMUP + shift:WARMUP + shift + window]
        if seen == expected:
            return shift, 0
        if seen == flipped:
            return shift, 1
    return None, None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--db", help="layout database to write the netlist from")
    parser.add_argument("--netlist", help="gate-level netlist, in place of --db")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="a chain count, or indices such as 0-31,36")
    parser.add_argument("--block-db", action="append", default=[], help="database of a hardened block")
    parser.add_argument("--block-netlist", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--design", help="design description, default designs/TOP.json")
    parser.add_argument("--sdc", help="shift-mode constraints, default constraints/TOP.shift.sdc")
    parser.add_argument("--macro-model", action="append", default=[os.path.join(ROOT, "tb", "fakeram_256x64.sv")])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = time.time()
    try:
        failed = scan(arguments, start)
    except ScanError as error:
        print(f"error: {error}")
        failed = True
    except Exception:
        traceback.print_exc(file=sys.stdout)
        failed = True
    print(f"run time {time.time() - start:.0f} s")
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


def scan(arguments, start):
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    top = arguments.top

    # netlists
    if bool(arguments.db) == bool(arguments.netlist):
        raise ScanError("give exactly one of --db and --netlist")
    netlists = []
    if arguments.db:
        netlists.append(os.path.join(out, f"{top}.v"))
        write_netlist(arguments.db, netlists[-1], min(arguments.threads, 4))
    else:
        netlists.append(arguments.netlist)
    for index, database in enumerate(arguments.block_db):
        netlists.append(os.path.join(out, f"block{index}.v"))
        write_netlist(database, netlists[-1], min(arguments.threads, 4))
    netlists += arguments.block_netlist
    modules = {}
    for path in netlists:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise ScanError(f"module {name} is defined twice")
            modules[name] = module
    if top not in modules:
        raise ScanError(f"module {top} is not in {netlists[0]}")
    print(f"netlists: {', '.join(os.path.relpath(path) for path in netlists)} ({time.time() - start:.0f} s)")

    # models
    cells = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
    macro_ports = {}
    for path in arguments.macro_model:
        with open(path) as handle:
            for name, body in split_modules(handle.read()).items():
                macro_ports[name] = model_ports(body)
    models, ports = write_models(cells - set(macro_ports), out)
    ports.update(macro_ports)
    missing = sorted(cells - set(ports))
    if missing:
        raise ScanError(f"no model for cells {', '.join(missing)}")

    # chains
    design = Design(modules, ports)
    top_ports = modules[top].ports
    for name in (arguments.scan_in, arguments.scan_out, arguments.enable):
        if name not in top_ports:
            raise ScanError(f"{top} has no port {name}")
    bounds = top_ports[arguments.scan_in][1]
    if bounds is None or bounds[1] != 0:
        raise ScanError(f"{arguments.scan_in} of {top} is not a vector ending at bit 0")
    width = bounds[0] + 1
    indices = chain_indices(arguments.chains, width)
    chains = {}
    broken = {}
    gates = []
    for chain in indices:
        try:
            flops, inverted = design.trace(top, chain, arguments.scan_in, arguments.scan_out)
        except ScanError as error:
            broken[chain] = str(error)
            continue
        clocks = set()
        for module, stack, flop in flops:
            source = design.source(module, flop.bits["CLK"], stack, gates)
            clocks.add(("~" if source[2] else "") + source[1])
        chains[chain] = (len(flops), inverted, clocks)

    gate_keys = {}
    for module, stack, gate in gates:
        gate_keys[(tuple(frame[1].name for frame in stack), gate.name)] = (module, stack, gate)
    tied = 0
    for module, stack, gate in gate_keys.values():
        source = design.source(module, gate.bits["SE"], stack)
        if source[:2] == ("port", arguments.enable) and not source[2]:
            tied += 1
    print(f"clock gates on the chains' clocks: {len(gate_keys)}, test enable from {arguments.enable}: {tied}")
    scan_flops, plain_flops = design.count_flops(top)
    chained = sum(length for length, inverted, clock_set in chains.values())
    print(f"scan flops: {scan_flops}, on the chains traced: {chained}, flops without scan: {plain_flops}")
    every_chain = len(indices) == width
    print(f"trace done ({time.time() - start:.0f} s)")

    # stimulus
    design_file = arguments.design or os.path.join(ROOT, "designs", f"{top}.json")
    with open(design_file) as handle:
        description = json.load(handle)
    clocks = [clock["port"] for clock in description["clocks"]]
    held = case_analysis(arguments.sdc or os.path.join(ROOT, "constraints", f"{top}.shift.sdc"))
    if held.get(arguments.enable) != 1:
        raise ScanError(f"the shift constraints do not hold {arguments.enable} at 1")
    for reset in [description["reset"]] + description.get("more_resets", []):
        if reset:
            held.setdefault(reset["port"], 0 if reset["active"] == "high" else 1)
    if not chains:
        raise ScanError("no chain could be traced: " + "; ".join(broken.values()))
    longest = max(length for length, inverted, clock_set in chains.values())
    window = longest + SLACK
    cycles = WARMUP + window + longest + SLACK
    generator = random.Random(arguments.seed)
    streams = {chain: "".join(generator.choice("01") for cycle in range(cycles)) for chain in indices}
    with open(os.path.join(out, "pattern.hex"), "w") as handle:
        for cycle in range(cycles):
            word = sum(int(streams[chain][cycle]) << chain for chain in indices)
            handle.write(f"{word:0{(width + 3) // 4}x}\n")
    testbench = os.path.join(out, "scan_shift_tb.sv")
    write_testbench(testbench, top, top_ports, clocks, held, arguments.scan_in, arguments.scan_out, cycles)
    print(f"held: {', '.join(f'{name}={value}' for name, value in sorted(held.items()))}, "
          f"clocks: {', '.join(clocks)}, {cycles} cycles")

    # simulation
    build = os.path.join(out, "obj")
    run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", build,
         "-o", "scan_shift", testbench, models] + arguments.macro_model + netlists,
        os.path.join(out, "verilator.log"))
    print(f"build done ({time.time() - start:.0f} s)")
    captured = os.path.join(out, "capture.hex")
    if os.path.exists(captured):
        os.remove(captured)
    run([os.path.join(build, "scan_shift"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"],
        os.path.join(out, "simulation.log"), cwd=out)
    with open(captured) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    if len(words) != cycles:
        raise ScanError(f"capture has {len(words)} cycles, not {cycles}")

    # comparison
    failed = False
    for chain in indices:
        if chain in broken:
            print(f"chain {chain:2d}  FAIL {broken[chain]}")
            failed = True
            continue
        length, inverted, clock_set = chains[chain]
        seen = "".join(str((word >> chain) & 1) for word in words)
        shift, polarity = measure(seen, streams[chain], longest)
        problems = []
        if shift is None:
            problems.append("pattern not seen")
        else:
            if shift != length:
                problems.append(f"shift {shift}")
            if polarity != inverted:
                problems.append("polarity")
        if len(clock_set) != 1:
            problems.append("mixed clocks")
        failed |= bool(problems)
        verdict = "FAIL " + ", ".join(problems) if problems else "PASS"
        print(f"chain {chain:2d}  length {length:5d}  clock {'+'.join(sorted(clock_set)):10s}  "
              f"{'inverted' if inverted else 'true':8s}  {verdict}")
    if tied != len(gate_keys):
        print(f"{len(gate_keys) - tied} clock gates take their test enable from elsewhere")
        failed = True
    if every_chain and (chained != scan_flops or plain_flops):
        print(f"{scan_flops - chained + plain_flops} flops are on no chain")
        failed = True
    return failed


if __name__ == "__main__":
    sys.exit(main())
