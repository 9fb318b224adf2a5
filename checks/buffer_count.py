#!/usr/bin/env python3
"""Repeaters of a routed netlist by net class and origin."""

import argparse
import collections
import csv
import pathlib
import re
import sys

# Cell kinds by master name
BUFFER = re.compile(r"^BUF")
DELAY = re.compile(r"^HB\d")
INVERTER = re.compile(r"^(INV|CKINV)")

# Clock sources: ports and macro outputs by name, and the pins that end or pass a clock in a cell
CLOCK_NAME = re.compile(r"(^|_)f?clk$")
CLOCK_PIN = "CLK"
GATED_CLOCK_PIN = "GCLK"
LANE_INSTANCE = re.compile(r"^u_lane\d+$")
SPARE = re.compile(r"^spare_")
LANE_CORE_PIN = re.compile(r"^(rx_|tx_|crc_|core_)")

# Net classes in order of precedence, clock tree last since it is reported apart
CLASSES = [
    "scan enable",
    "fabric ports",
    "lane PHY pins",
    "ring and scan ports",
    "other ports",
    "lane core-side pins",
    "lane ring and scan pins",
    "SRAM pins",
    "internal logic",
    "clock tree",
]

# Port classes of each level, tried in order
# The lane has no catch-all, so that a port added to it without a class stops the count.
PORT_CLASSES = {
    "top": [
        (re.compile(r"^scan_en$"), "scan enable"),
        (re.compile(r"^fab_"), "fabric ports"),
        (re.compile(r"^lane\d+_"), "lane PHY pins"),
        (re.compile(r"^(ring|scan)_"), "ring and scan ports"),
        (re.compile(r""), "other ports"),
    ],
    "lane": [
        (re.compile(r"^scan_en$"), "scan enable"),
        (re.compile(r"^(rx_fclk|rx_data|tx_clk|tx_fclk|tx_data)$"), "lane PHY pins"),
        (re.compile(r"^(core_clk|core_rst_n|rx_word|rx_crc|rx_first|rx_count|rx_take|rx_locked"
                    r"|tx_word|tx_valid|tx_marker|tx_crc_slice|tx_crc|crc_lane)$"), "lane core-side pins"),
        (re.compile(r"^(ring_(clk|rst_n|in_valid|in_data|out_valid|out_data)|scan_(mode|in|out))$"),
         "ring and scan ports"),
    ],
}

# Operations by the instance name that they give, tried in order on the last part of the name
ORIGINS = [
    (re.compile(r"^_\d+_$"), "synthesis"),
    (re.compile(r"^(phy_buffer|scan_en_buffer_|scan_out_buffer|ring_scan_clock|ring_scan_delay"
                r"|core_clk_root|ring_clk_root|core_clk_trunk|rx_capture_clock|tx_launch_clock"
                r"|core_scan_clock|core_scan_repeater|tx_scan_delay|tx_scan_split)"), "project scripts"),
    (re.compile(r"^clk(buf|load|net)_"), "clock tree synthesis"),
    (re.compile(r"^(input|output)\d+$"), "port buffering"),
    (re.compile(r"^(load_slew|max_length|fanout|wire)\d+$"), "design repair"),
    (re.compile(r"^(rebuffer|remap)\d+$"), "setup repair"),
    (re.compile(r"^hold\d+$"), "hold repair"),
]
OTHER_ORIGIN = "unrecognized name"

KINDS = ["buffer", "inverter", "delay"]
KIND_HEADINGS = {"buffer": "Buffers", "inverter": "Inverter pairs", "delay": "Delay cells"}

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                   r"|(\d+)|([()\[\]{},;.:])", re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}
UNREAD = {"assign", "reg", "supply0", "supply1", "tri", "wand", "wor", "parameter", "defparam", "generate"}


class CheckError(Exception):
    pass


def read(path):
    path = pathlib.Path(path)
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def read_lefs(paths):
    """Size and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        text = read(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if not direction:
                    raise CheckError(f"{path}: pin {name}/{pin} has no DIRECTION")
                base = re.sub(r"\[\d+\]$", "", pin)
                width = pins.get(base, (None, 0))[1] + 1
                pins[base] = (direction.group(1).upper(), width)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            macros[name] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "pins": pins,
                "block": bool(kind) and kind.group(1).split()[0] == "BLOCK",
            }
    if not macros:
        raise CheckError("no macro in the LEF files")
    return macros


def tokens(path):
    """Tokens of a netlist, with their offsets; any other character is an error."""
    text = read(path)
    found = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastindex is None:
            continue
        value = match.group(match.lastindex)
        if match.lastindex == 1:
            value = value[1:]
        found.append((match.lastindex, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
    return text, found


class Netlist:
    """One flat module: ports, instances and the pins on every net."""

    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.text, self.stream = tokens(path)
        self.index = 0
        self.parse()

    # Token stream
    def fail(self, message):
        offset = self.stream[min(self.index, len(self.stream) - 1)][2] if self.stream else 0
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.stream[self.index][1] if self.index < len(self.stream) else None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.stream):
            self.fail("unexpected end of file")
        token_kind, value, _ = self.stream[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        if kind is not None and token_kind not in kind:
            self.fail(f"expected a name, found '{value}'")
        self.index += 1
        return value

    def name(self):
        return self.take(kind=(1, 2))

    def number(self):
        return int(self.take(kind=(4,)))

    # Statements
    def parse(self):
        if not self.stream:
            self.fail("empty netlist")
        self.take("module")
        self.module = self.name()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.name()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            if self.peek() is None:
                self.fail("no endmodule")
            keyword = self.name()
            if keyword in DECLARATIONS:
                self.declaration(keyword)
            elif keyword == "module":
                self.fail("a second module; the netlist must be flat")
            elif keyword in UNREAD:
                self.fail(f"cannot read a '{keyword}' statement")
            elif keyword in self.macros:
                self.instance(keyword)
            elif self.peek() is not None and self.stream[self.index][0] in (1, 2):
                self.fail(f"cell master {keyword} has no LEF size")
            else:
                self.fail(f"cannot read the statement starting '{keyword}'")
        self.take("endmodule")
        if self.index != len(self.stream):
            self.fail("text after endmodule")

    def declaration(self, keyword):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bits = (high, low)
        while True:
            net = self.name()
            if bits:
                self.ranges[net] = bits
            if keyword != "wire":
                self.ports[net] = keyword
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expand(self, net):
        if net not in self.ranges:
            return [net]
        high, low = self.ranges[net]
        step = -1 if high >= low else 1
        return [f"{net}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        """Bits of a connection, most significant first; constants are None."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value, _ = self.stream[self.index] if self.index < len(self.stream) else (None, None, 0)
        if kind == 3:
            self.index += 1
            width = int(value.split("'")[0])
            return [None] * width
        net = self.name()
        if self.peek() != "[":
            return self.expand(net)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        self.take("]")
        return [f"{net}[{high}]"]

    def instance(self, master):
        name = self.name()
        pins = self.macros[master]["pins"]
        number = len(self.instances)
        connections = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            if pin not in pins:
                self.fail(f"{master} has no pin {pin} in its LEF ({name})")
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            direction, width = pins[pin]
            if bits and len(bits) != width:
                self.fail(f"{name}/{pin} connects {len(bits)} bits to a pin of {width}")
            for net in bits:
                if net is None:
                    continue
                connections.setdefault(pin, []).append(net)
                if direction == "OUTPUT":
                    self.drivers[net].append((number, pin))
                else:
                    self.loads[net].append((number, pin))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((name, master, connections))


def kind_of(master):
    if DELAY.match(master):
        return "delay"
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    return None


def origin_of(name):
    base = name.split("/")[-1]
    for pattern, origin in ORIGINS:
        if pattern.match(base):
            return origin
    return OTHER_ORIGIN


def port_class(port, level):
    for pattern, label in PORT_CLASSES[level]:
        if pattern.search(port):
            return label
    return None


def stage_components(path):
    """Component names of a DEF file, from its COMPONENTS section."""
    names = set()
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return names
                elif inside:
                    match = re.match(r"\s*- (\S+) ", line)
                    if match:
                        names.add(match.group(1).replace("\\", ""))
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    raise CheckError(f"{path}: no complete COMPONENTS section")


def count(netlist, stages, last_stage, level):
    macros = netlist.macros
    instances = netlist.instances

    # Class the ports of this level
    port_labels = {}
    for port in netlist.ports:
        port_labels[port] = port_class(port, level)
        if port_labels[port] is None:
            raise CheckError(f"{netlist.path}: port {port} is in no {level} port class")
    level_labels = {label for _, label in PORT_CLASSES[level]}
    ordered_port_labels = [label for label in CLASSES if label in level_labels]

    port_nets = {}
    for port, direction in netlist.ports.items():
        for net in netlist.expand(port):
            port_nets[net] = (port, direction)
    for net, drivers in netlist.drivers.items():
        if len(drivers) + (net in port_nets and port_nets[net][1] == "input") > 1:
            raise CheckError(f"{netlist.path}: net {net} has more than one driver")

    def driver(net):
        drivers = netlist.drivers.get(net)
        return drivers[0] if drivers else None

    def single(index, direction):
        name, master, connections = instances[index]
        pins = [pin for pin in connections if macros[master]["pins"][pin][0] == direction]
        if len(pins) != 1 or len(connections[pins[0]]) != 1:
            return None
        return connections[pins[0]][0]

    # Set the spare cells apart, which serve no net of the design
    spares = {index for index, (name, _, _) in enumerate(instances) if SPARE.match(name.split("/")[-1])}
    spare_summary = (len(spares), sum(macros[instances[index][1]]["area"] for index in spares),
                     sum(1 for index in spares if kind_of(instances[index][1])))
    print(f"buffer count: {spare_summary[0]} spare cells, {spare_summary[1]:.2f} um2, "
          f"{spare_summary[2]} of them buffers, delay cells or inverters, left out")

    # Mark buffers, delay cells and inverters in pairs
    print("buffer count: finding repeaters")
    kinds = {}
    open_pins = 0
    for index, (name, master, connections) in enumerate(instances):
        kind = kind_of(master)
        if kind not in ("buffer", "delay") or index in spares:
            continue
        if single(index, "INPUT") and single(index, "OUTPUT"):
            kinds[index] = kind
        else:
            open_pins += 1
    if open_pins:
        print(f"buffer count: {open_pins} buffers with an open pin left out")
    inverters = {index for index, (_, master, _) in enumerate(instances)
                 if kind_of(master) == "inverter" and index not in spares}
    for index in inverters:
        output = single(index, "OUTPUT")
        loads = netlist.loads.get(output, []) if output else []
        if loads and output not in port_nets and all(load in inverters for load, _ in loads):
            kinds[index] = "inverter"
            for load, _ in loads:
                kinds[load] = "inverter"

    # Trace every clock from its ports and macro outputs
    print("buffer count: tracing clock nets")
    clock_nets = set()
    queue = [net for net, (port, direction) in port_nets.items() if direction == "input" and CLOCK_NAME.search(port)]
    for index, (name, master, connections) in enumerate(instances):
        if macros[master]["block"]:
            for pin, nets in connections.items():
                if macros[master]["pins"][pin][0] == "OUTPUT" and CLOCK_NAME.search(pin):
                    queue.extend(nets)
    while queue:
        net = queue.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for index, pin in netlist.loads.get(net, []):
            name, master, connections = instances[index]
            pins = macros[master]["pins"]
            if macros[master]["block"]:
                continue
            if CLOCK_PIN in pins:
                if pin == CLOCK_PIN and GATED_CLOCK_PIN in connections:
                    queue.extend(connections[GATED_CLOCK_PIN])
                continue
            for output, nets in connections.items():
                if pins[output][0] == "OUTPUT":
                    queue.extend(nets)
    if not clock_nets:
        raise CheckError(f"{netlist.path}: no clock net found")
    print(f"buffer count: {len(clock_nets)} clock nets")

    # Class the end points of a repeater tree
    def pin_class(index, pin):
        name, master, _ = instances[index]
        if not macros[master]["block"]:
            return "internal logic"
        if LANE_INSTANCE.match(name):
            return "lane core-side pins" if LANE_CORE_PIN.match(pin) else "lane ring and scan pins"
        return "SRAM pins"

    def root(net):
        seen = set()
        while True:
            if net in port_nets and port_nets[net][1] == "input":
                return port_labels[port_nets[net][0]]
            source = driver(net)
            if source is None:
                return "internal logic"
            index, pin = source
            if index not in kinds or index in seen:
                return pin_class(index, pin)
            seen.add(index)
            net = single(index, "INPUT")

    leaf_memo = {}

    def leaves(net):
        if net in leaf_memo:
            return leaf_memo[net]
        leaf_memo[net] = set()
        found = set()
        if net in port_nets and port_nets[net][1] != "input":
            found.add(port_labels[port_nets[net][0]])
        for index, pin in netlist.loads.get(net, []):
            if index in kinds:
                found |= leaves(single(index, "OUTPUT"))
            else:
                found.add(pin_class(index, pin))
        leaf_memo[net] = found
        return found

    def net_class(index):
        source = root(single(index, "INPUT"))
        if source in ordered_port_labels:
            return source
        ends = leaves(single(index, "OUTPUT"))
        for label in ordered_port_labels:
            if label in ends:
                return label
        if source != "internal logic":
            return source
        for label in CLASSES:
            if label in ends:
                return label
        return "internal logic"

    # Class every repeater by its net, operation and stage
    print(f"buffer count: classing {len(kinds)} repeaters")
    sys.setrecursionlimit(10000)
    rows = collections.defaultdict(lambda: [0, 0.0])
    listing = []
    unnamed = collections.Counter()
    for index, kind in kinds.items():
        name, master, _ = instances[index]
        if single(index, "INPUT") in clock_nets:
            label = "clock tree"
        else:
            label = net_class(index)
        origin = origin_of(name)
        if origin == OTHER_ORIGIN:
            unnamed[re.sub(r"\d+", "N", name.split("/")[-1])] += 1
        stage = last_stage
        for stage_label, names in stages:
            if name in names:
                stage = stage_label
                break
        listing.append((name, master, label, origin, stage, kind, f"{macros[master]['area']:.4f}"))
        row = rows[(label, origin, stage, kind)]
        row[0] += 1
        row[1] += macros[master]["area"]
    for pattern, number in unnamed.most_common():
        print(f"buffer count: {number} repeaters named {pattern} of no known operation")
    if not rows:
        raise CheckError(f"{netlist.path}: no buffer, delay cell or inverter pair found")
    return rows, sorted(listing), spare_summary


def table(headings, lines):
    """A reStructuredText simple table."""
    cells = [headings] + lines
    widths = [max(len(str(line[column])) for line in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        return "  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                         for column, (value, width) in enumerate(zip(line, widths))).rstrip()

    return "\n".join([rule, format_line(headings), rule] + [format_line(line) for line in lines] + [rule])


def summarize(rows, key, labels, columns):
    """Lines of a table: cells in each column, then all cells and their area, for every label."""
    lines = []
    totals = [0] * len(columns) + [0, 0.0]
    for label in labels:
        selected = {row: value for row, value in rows.items() if key(row) == label}
        if not selected:
            continue
        figures = [sum(value[0] for row, value in selected.items() if test(row)) for _, test in columns]
        figures += [sum(value[0] for value in selected.values()), sum(value[1] for value in selected.values())]
        lines.append([label] + figures[:-1] + [f"{figures[-1]:.2f}"])
        totals = [total + figure for total, figure in zip(totals, figures)]
    lines.append(["Total"] + totals[:-1] + [f"{totals[-1]:.2f}"])
    return lines


def report(rows, netlist_path, stage_labels, spare_summary):
    data = {row: value for row, value in rows.items() if row[0] != "clock tree"}
    clock = {row: value for row, value in rows.items() if row[0] == "clock tree"}
    origins = [origin for _, origin in ORIGINS] + [OTHER_ORIGIN]
    kind_columns = [(KIND_HEADINGS[kind], lambda row, kind=kind: row[3] == kind) for kind in KINDS]
    hold_column = [("Hold repair", lambda row: row[1] == "hold repair")]
    stage_columns = [(stage, lambda row, stage=stage: row[2] == stage) for stage in stage_labels]

    def section(title, heading, key, labels, columns, selected):
        lines = summarize(selected, key, labels, columns)
        headings = [heading] + [name for name, _ in columns] + ["Cells", "Area"]
        return [title, "-" * len(title), "", table(headings, lines), ""]

    spare_count, spare_area, spare_repeaters = spare_summary
    parts = ["Repeaters by net class", "======================", "",
             f"Written by checks/buffer_count.py from {netlist_path}. Areas are in um2.", "",
             f"Spare cells: {spare_count} ({spare_area:.2f} um2), {spare_repeaters} of them buffers, delay cells or "
             f"inverters, are counted in no table.", ""]
    parts += section("Off the clock tree, by the net that each repeater serves", "Class",
                     lambda row: row[0], CLASSES, kind_columns + hold_column, data)
    parts += section("Off the clock tree, by operation and by the stage that added it", "Operation",
                     lambda row: row[1], origins, stage_columns, data)
    if clock:
        parts += section("Clock tree", "Operation", lambda row: row[1], origins, kind_columns + stage_columns, clock)
    else:
        parts += ["Clock tree", "----------", "", "No repeater on a clock net.", ""]
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PORT_CLASSES), help="port classes to use")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=DEF",
                        help="earlier layout, oldest first; a repeater takes the label of the first that holds it")
    parser.add_argument("--last-stage", default="final", help="label of repeaters in no earlier layout")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        print("buffer count: reading LEFs")
        macros = read_lefs(arguments.lef)
        print(f"buffer count: reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist, macros)
        print(f"buffer count: {len(netlist.instances)} instances, {len(netlist.ports)} ports")
        stages = []
        for entry in arguments.stage:
            label, separator, path = entry.partition("=")
            if not separator or not label or not path:
                raise CheckError(f"stage '{entry}' is not LABEL=DEF")
            print(f"buffer count: reading stage {label} from {path}")
            stages.append((label, stage_components(path)))
        stage_labels = [label for label, _ in stages] + [arguments.last_stage]
        rows, listing, spare_summary = count(netlist, stages, arguments.last_stage, arguments.level)
    except CheckError as error:
        print(f"buffer count: FAIL {error}")
        return 1

    # Write the table
    arguments.out.mkdir(parents=True, exist_ok=True)
    with (arguments.out / "buffer_count.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "origin", "stage", "kind", "cells", "area_um2"])
        for (label, origin, stage, kind), (number, area) in sorted(
                rows.items(), key=lambda item: (CLASSES.index(item[0][0]), item[0][1:])):
            writer.writerow([label, origin, stage, kind, number, f"{area:.4f}"])
    with (arguments.out / "buffer_count_instances.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "master", "class", "origin", "stage", "kind", "area_um2"])
        writer.writerows(listing)
    text = report(rows, arguments.netlist, stage_labels, spare_summary)
    (arguments.out / "buffer_count.rst").write_text(text)
    print(text)
    total = sum(number for number, _ in rows.values())
    print(f"buffer count: PASS, {total} repeaters, tables in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
