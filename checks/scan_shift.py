#!/usr/bin/env python3
"""Scan chains of a netlist and the stimulus that flushes them."""

import argparse
import pathlib
import re
import subprocess
import sys

PATTERN_LENGTH = 64
RUN_LENGTH = 32

TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<punct>[()\[\]{},;.:#=])",
    re.S,
)

# Cell kinds on a chain, by the kit's cell names
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_GATE = re.compile(r"^AND2")
SPARE = re.compile(r"^\\?spare_")


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokens(text, path):
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}: cannot read text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    if position != len(text):
        raise CheckError(f"{path}: cannot read text at offset {position}")
    return result


def constant_bits(text):
    size, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else f"{int(digit, 16):04b}" for digit in digits)
    elif base == "o":
        bits = "".join("xxx" if digit == "x" else "zzz" if digit == "z" else f"{int(digit, 8):03b}" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(width, "0")[-width:]
    return [f"constant {bit}" for bit in bits]


class Reader:
    """Structural Verilog as written by the router and by synthesis."""

    def __init__(self, path):
        self.path = path
        self.items = tokens(pathlib.Path(path).read_text(), path)
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise CheckError(f"{self.path}: text ends early")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.index]
        self.index += 1
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            raise CheckError(f"{self.path}: expected a net, found '{value}'")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return module.bits(value)

    def modules(self):
        result = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    value = self.take()
                    if value != ",":
                        module.ports.append(value)
                self.take(")")
            self.take(";")
            self.body(module)
            result[module.name] = module
        return result

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                width = self.range()
                while True:
                    name = self.take()
                    if width:
                        module.ranges[name] = width
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"{self.path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module, word)

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))


def read_directions(paths):
    """Pin directions of the cell models."""
    directions = {}
    for path in paths:
        master = None
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if match:
                master = match.group(1)
                directions[master] = {}
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\S+?)\s*;", line)
            if match and master:
                directions[master][match.group(2)] = match.group(1)
    return directions


class Design:
    def __init__(self, modules, directions, top):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        self.modules = modules
        self.directions = directions
        self.top = top
        self.drivers = {name: self.driver_map(module) for name, module in modules.items()}

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        if CLOCK_GATE.match(master):
            return "output" if pin == "GCLK" else "input"
        if SCAN_FLOP.match(master):
            return "output" if pin == "QN" else "input"
        if LOCKUP_LATCH.match(master):
            return "output" if pin == "Q" else "input"
        if master not in self.directions:
            raise CheckError(f"no model of cell {master}")
        return self.directions[master].get(pin)

    def driver_map(self, module):
        drivers = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for target, source in module.assigns:
            drivers[target] = ("assign", source)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.pin_direction(instance.master, pin) != "output":
                    continue
                for offset, bit in enumerate(bits):
                    if bit.startswith("constant"):
                        continue
                    if bit in drivers:
                        raise CheckError(f"{module.name}: net {bit} has two drivers")
                    drivers[bit] = ("pin", instance, pin, offset)
        return drivers

    def scan_flops(self, module_name=None, prefix=""):
        module = self.modules[module_name or self.top]
        result = []
        for instance in module.instances:
            if instance.master in self.modules:
                result.extend(self.scan_flops(instance.master, f"{prefix}{instance.name}/"))
            elif SCAN_FLOP.match(instance.master):
                result.append(prefix + instance.name)
        return result

    def source_port(self, module, bit):
        """The input port that drives a net of a module through buffers, or None."""
        for _ in range(1000):
            driver = self.drivers[module.name].get(bit)
            if driver is None:
                return None
            if driver[0] == "assign":
                bit = driver[1]
            elif driver[0] == "port":
                return bit
            elif BUFFER.match(driver[1].master) and driver[2] == "Y":
                connection = driver[1].pins.get("A")
                if not connection:
                    return None
                bit = connection[0]
            else:
                return None
        return None

    def trace(self, out_bit):
        """Follow a scan output back to its scan input, through flops, lockup latches and repeaters."""
        stack = []
        module = self.modules[self.top]
        prefix = ""
        bit = out_bit
        flops = []
        latches = 0
        inversions = 0
        steps = 0
        while True:
            steps += 1
            if steps > 10_000_000:
                raise CheckError(f"{out_bit}: the chain does not end")
            if bit.startswith("constant"):
                raise CheckError(f"{out_bit}: the chain is tied to a {bit} at {prefix or 'the top'}")
            driver = self.drivers[module.name].get(bit)
            if driver is None:
                raise CheckError(f"{out_bit}: net {prefix}{bit} has no driver")
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "port":
                if not stack:
                    if not re.match(r"scan_in(\[\d+\])?$", bit):
                        raise CheckError(f"{out_bit}: the chain starts at input {bit}, not at a scan input")
                    flops.reverse()
                    return {"input": bit, "output": out_bit, "flops": flops, "latches": latches,
                            "inverted": inversions % 2 == 1}
                parent, parent_prefix, instance = stack.pop()
                name = re.sub(r"\[\d+\]$", "", bit)
                position = module.bits(name).index(bit)
                connection = instance.pins.get(name, [])
                if len(connection) != len(module.bits(name)):
                    raise CheckError(f"{out_bit}: pin {name} of {parent_prefix}{instance.name} is not fully connected")
                module, prefix, bit = parent, parent_prefix, connection[position]
                continue
            _, instance, pin, offset = driver
            master = instance.master
            if master in self.modules:
                child = self.modules[master]
                stack.append((module, prefix, instance))
                bit = child.bits(pin)[offset]
                module, prefix = child, f"{prefix}{instance.name}/"
                continue
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(prefix + instance.name)
                inversions += 1
                next_pin = "SI"
            elif LOCKUP_LATCH.match(master) and pin == "Q":
                latches += 1
                next_pin = "D"
            elif BUFFER.match(master) and pin == "Y":
                next_pin = "A"
            elif INVERTER.match(master) and pin == "Y":
                inversions += 1
                next_pin = "A"
            elif SCAN_GATE.match(master) and pin == "Y":
                enable = instance.pins.get("B")
                if not enable or self.source_port(module, enable[0]) != "scan_mode":
                    raise CheckError(f"{out_bit}: the gate {prefix}{instance.name} on the chain is not enabled by scan_mode")
                next_pin = "A"
            else:
                raise CheckError(f"{out_bit}: the chain passes through {master} {prefix}{instance.name} pin {pin}")
            connection = instance.pins.get(next_pin)
            if not connection:
                raise CheckError(f"{out_bit}: pin {next_pin} of {prefix}{instance.name} is open")
            bit = connection[0]


def pattern(index):
    """A run of 0011 and then a single one whose place depends on the chain."""
    bits = [1 if cycle % 4 >= 2 else 0 for cycle in range(RUN_LENGTH)]
    walking = [0] * (PATTERN_LENGTH - RUN_LENGTH)
    walking[4 + index % (len(walking) - 8)] = 1
    return bits + walking


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def write_bench(design, chains, scan_clock, folder):
    """DUT instance, stimulus and expected outputs of the testbench."""
    top = design.modules[design.top]
    width = len(top.bits("scan_in"))
    out_width = len(top.bits("scan_out"))
    if width != out_width:
        raise CheckError(f"{width} scan inputs but {out_width} scan outputs")

    # Wrapper with every other input held low
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        size = len(top.bits(port))
        if port == scan_clock:
            value = "scan_clock"
        elif port in ("scan_mode", "scan_en"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = f"{size}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    connections = ",\n".join(connections)

    # Stimulus, expected outputs and their mask
    cycles = max(len(chain["flops"]) for chain in chains) + PATTERN_LENGTH + 2
    stimulus = [[0] * width for _ in range(cycles)]
    expected = [["0"] * width for _ in range(cycles)]
    care = [["0"] * width for _ in range(cycles)]
    for chain in chains:
        source = bit_index(chain["input"])
        sink = bit_index(chain["output"])
        bits = pattern(source)
        for cycle, value in enumerate(bits):
            stimulus[cycle][source] = value
        delay = len(chain["flops"]) - 1
        for offset, value in enumerate(bits):
            expected[delay + offset][sink] = str(value ^ chain["inverted"])
            care[delay + offset][sink] = "1"

    def rows(table):
        return "".join("".join(str(value) for value in reversed(row)) + "\n" for row in table)

    (folder / "stimulus.mem").write_text(rows(stimulus))
    (folder / "expected.mem").write_text(rows(expected))
    (folder / "care.mem").write_text(rows(care))
    (folder / "setup.sv").write_text(f"""package scan_shift_setup;
  localparam int WIDTH = {width};
  localparam int CYCLES = {cycles};
endpackage

module scan_shift_dut (
  input  logic scan_clock,
  input  logic [{width - 1}:0] scan_in,
  output wire  [{width - 1}:0] scan_out
);
  {design.top} dut (
{connections}
  );
endmodule
""")
    return cycles


def write_extra_models(design, path):
    """Models of the clock gates, which the Liberty reader leaves out, of the scan flops and lockup
    latches, and of empty cells without connected pins (taps, fillers).

    The Liberty reader's flops capture on a rising edge to x, so a chain behind a clock gate that is
    unknown in shift would still pass. The scan flops here go to x on any edge that does not end at
    1, and the lockup latches on a clock that is not 0 or 1."""
    models = {}
    for module in design.modules.values():
        for instance in module.instances:
            master = instance.master
            if master in design.modules or master in models:
                continue
            if CLOCK_GATE.match(master):
                models[master] = f"""module {master} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""
            elif SCAN_FLOP.match(master):
                models[master] = f"""module {master} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK)
    QN <= CLK === 1'b1 ? !(SE ? SI : D) : 1'bx;
endmodule
"""
            elif LOCKUP_LATCH.match(master):
                models[master] = f"""module {master} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @*
    if (CLK === 1'b0) Q = D;
    else if (CLK !== 1'b1 && Q !== D) Q = 1'bx;
endmodule
"""
            elif master in design.directions:
                continue
            elif not any(instance.pins.values()):
                models[master] = f"module {master} ();\nendmodule\n"
            else:
                raise CheckError(f"no model of cell {master} ({instance.name})")
    path.write_text("\n".join(models[master] for master in sorted(models)))


def trace_chains(netlists, top_name, scan_clock, models):
    """Every chain of the top, each scan flop on exactly one of them."""
    modules = {}
    for path in netlists:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"netlist {path} is missing")
        print(f"scan shift: reading {path}", flush=True)
        modules.update(Reader(path).modules())
    design = Design(modules, read_directions(models), top_name)
    top = modules[top_name]
    if scan_clock not in top.ports:
        raise CheckError(f"{top_name} has no port {scan_clock}")
    if "scan_out" not in top.ports or "scan_in" not in top.ports:
        raise CheckError(f"{top_name} has no scan ports")

    chains = [design.trace(bit) for bit in reversed(top.bits("scan_out"))]
    owners = {}
    for chain in chains:
        if not chain["flops"]:
            raise CheckError(f"{chain['output']} is wired straight to {chain['input']}")
        for flop in chain["flops"]:
            if flop in owners:
                raise CheckError(f"{flop} is on {owners[flop]} and {chain['output']}")
            owners[flop] = chain["output"]
    sources = [chain["input"] for chain in chains]
    for source in sorted(set(sources)):
        if sources.count(source) > 1:
            raise CheckError(f"{source} feeds {sources.count(source)} chains")

    # Spare flops stand off the chains, tied, until a change puts them to use
    every_flop = [flop for flop in design.scan_flops() if not SPARE.match(flop.split("/")[-1])]
    spares = [flop for flop in design.scan_flops() if SPARE.match(flop.split("/")[-1])]
    print(f"scan shift: {len(spares)} spare flops, left out of the design's scan flops", flush=True)
    unchained = [flop for flop in every_flop if flop not in owners]
    if unchained:
        raise CheckError(f"{len(unchained)} of {len(every_flop)} scan flops are on no chain, e.g. {unchained[0]}")
    return design, chains, len(every_flop)


def simulate(command, folder):
    """Run the testbench, show its own lines as they come, and read its verdict."""
    log = folder / "simulation.log"
    print(f"scan shift: simulating, log {log}", flush=True)
    verdicts = []
    with log.open("w") as handle:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan shift:") or "SCAN SHIFT" in line:
                print(line.rstrip(), flush=True)
            if "SCAN SHIFT" in line:
                verdicts.append(line.strip())
        status = process.wait()
    if status != 0 or not verdicts or not verdicts[-1].endswith("SCAN SHIFT PASS"):
        raise CheckError(f"simulation exit status {status}, verdict: {verdicts[-1] if verdicts else 'none'}")


def run(netlists, top_name, scan_clock, models, folder, bench, command):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    design, chains, flop_count = trace_chains(netlists, top_name, scan_clock, models)

    # Report the chains
    with (folder / "chains.txt").open("w") as report:
        report.write("input output flops lockup_latches inverted first last\n")
        for chain in chains:
            report.write(f"{chain['input']} {chain['output']} {len(chain['flops'])} {chain['latches']} "
                         f"{int(chain['inverted'])} {chain['flops'][0]} {chain['flops'][-1]}\n")
            print(f"scan shift: {chain['input']} -> {chain['output']}: {len(chain['flops'])} flops, "
                  f"{chain['latches']} lockup latches, {'inverting' if chain['inverted'] else 'not inverting'}")

    # Write the bench's inputs and run it
    write_extra_models(design, folder / "extra_models.v")
    cycles = write_bench(design, chains, scan_clock, folder)
    print(f"scan shift: {len(chains)} chains, {flop_count} scan flops, {cycles} shift cycles", flush=True)
    files = [*models, str(folder / "extra_models.v"), *netlists, str(folder / "setup.sv"), bench]
    simulate(command.replace("{files}", " ".join(files)).replace("{folder}", str(folder)), folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist; the top's and its partitions'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-clock", required=True, help="input port that clocks the chains in shift")
    parser.add_argument("--models", action="append", default=[], help="cell models")
    parser.add_argument("--bench", required=True, help="testbench source")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for the sources and {folder} for the bench's inputs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        run(arguments.netlist, arguments.top, arguments.scan_clock, arguments.models, arguments.out,
            arguments.bench, arguments.simulate)
    except CheckError as error:
        print(f"scan shift: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
