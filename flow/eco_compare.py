#!/usr/bin/env python3
"""Functional ECO patch on the frozen netlist."""

import argparse
import json
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
REGISTER_PINS = {"qn": "QN", "d": "D", "clock": "CLK"}


def progress(text):
    print(f"eco compare: {text}", flush=True)


def plain(name):
    """A netlist name without its escape, as the layout database holds it."""
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    """Instances of a flat structural netlist: name -> (master, {pin: net})."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    instances = {}
    statement = []
    for token in TOKEN.findall(text):
        if token != ";":
            statement.append(token)
            continue
        if len(statement) >= 3 and statement[0] not in KEYWORDS and statement[2] == "(":
            name = plain(statement[1])
            if name in instances:
                raise ValueError(f"{path}: instance {name} appears twice")
            instances[name] = (statement[0], connections(statement[3:]))
        statement = []
    return instances


def connections(tokens):
    """Pins of one instance statement, from the tokens after its opening bracket."""
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "." and index + 2 < len(tokens):
            pin = tokens[index + 1]
            depth = 0
            net = []
            index += 2
            while index < len(tokens):
                part = tokens[index]
                if part == "(":
                    depth += 1
                    if depth == 1:
                        index += 1
                        continue
                elif part == ")":
                    depth -= 1
                    if depth == 0:
                        break
                net.append(plain(part))
                index += 1
            pins[pin] = " ".join(net) if net else None
        index += 1
    return pins


def read_cell_pins(path):
    """Pins of every library cell: master -> {pin: direction}."""
    pins = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ("input", "output", "inout"):
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
        pins.setdefault(fields[0], {})[fields[1]] = fields[2]
    return pins


def spare_masters(spare_cells, tie_key, scan_flop_map):
    """Logic and register masters that the spare clusters hold.

    A spare register is a scan flop; in the netlist it stands as the plain flop whose scan twin it is.
    """
    words = spare_cells.split()
    if not words or len(words) % 2:
        raise ValueError("the spare cells are not given as key and master pairs")
    masters = {words[index + 1] for index in range(0, len(words), 2) if words[index] != tie_key}
    pairs = scan_flop_map.split()
    if not pairs or len(pairs) % 2:
        raise ValueError("the scan flop map is not given as flop and scan twin pairs")
    twins = {pairs[index]: pairs[index + 1] for index in range(0, len(pairs), 2)}
    registers = {flop for flop, twin in twins.items() if twin in masters}
    logic = masters - set(twins.values())
    if not registers or not logic:
        raise ValueError("the spare cells hold no register or no logic master")
    return logic, registers


def read_terms(path):
    """The lines of the terms file, checked for their form only."""
    lines = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] in ("register", "cell") and len(words) >= 4:
            pins = {}
            for item in words[3:]:
                pin, equals, signal = item.partition("=")
                if not equals or not pin or not signal or pin in pins:
                    raise ValueError(f"{where}: cannot read the pin '{item}'")
                pins[pin] = signal
            lines.append({"kind": words[0], "instance": words[1], "master": words[2], "signals": pins, "where": where})
        elif words[0] == "rewire" and len(words) == 4:
            lines.append({"kind": "rewire", "instance": words[1], "pin": words[2], "signal": words[3], "where": where})
        else:
            raise ValueError(f"{where}: cannot read '{line.strip()}'")
    if not lines:
        raise ValueError(f"{path} holds no terms")
    return lines


class Patch:
    """The terms on the nets of the frozen netlist."""

    def __init__(self, terms, netlist, cell_pins, logic_masters, register_masters):
        self.netlist = netlist
        self.cell_pins = cell_pins
        self.added = [line for line in terms if line["kind"] != "rewire"]
        self.rewires = [line for line in terms if line["kind"] == "rewire"]
        self.new_nets = set()
        self.new_registers = {line["instance"]: line for line in self.added if line["kind"] == "register"}
        self.check_masters(logic_masters, register_masters)
        names = Counter(line["instance"] for line in self.added)
        for name, count in names.items():
            if count > 1 or name in netlist:
                raise ValueError(f"the new cell {name} is {'named twice' if count > 1 else 'already in the netlist'}")
        for line in self.added:
            line["nets"] = {pin: self.resolve(signal, line["where"]) for pin, signal in line["signals"].items()}
        moved = Counter((line["instance"], line["pin"]) for line in self.rewires)
        for (name, pin), count in moved.items():
            if count > 1:
                raise ValueError(f"the terms move {name} {pin} {count} times")
        for line in self.rewires:
            self.check_rewire(line)
        self.check_pins()
        self.check_new_nets()

    def check_masters(self, logic_masters, register_masters):
        for line in self.added:
            allowed = register_masters if line["kind"] == "register" else logic_masters
            if line["master"] not in allowed:
                raise ValueError(f"{line['where']}: {line['instance']} is of master {line['master']}, which is not a spare "
                                 f"{'register' if line['kind'] == 'register' else 'logic'} master "
                                 f"({' '.join(sorted(allowed))})")
            if line["master"] not in self.cell_pins:
                raise ValueError(f"{line['where']}: the libraries hold no cell {line['master']}")

    def register_net(self, kind, name, where):
        """The net on one pin of a frozen or new register."""
        pin = REGISTER_PINS[kind]
        if name in self.new_registers:
            signal = self.new_registers[name]["signals"].get(pin)
            if signal is None or signal.startswith(f"{kind}:"):
                raise ValueError(f"{where}: the new register {name} has no signal on {pin}")
            return self.resolve(signal, where)
        if name not in self.netlist:
            raise ValueError(f"{where}: register {name} is not in the netlist")
        master, pins = self.netlist[name]
        if pin not in pins or not pins[pin]:
            raise ValueError(f"{where}: {name} ({master}) has no net on {pin}")
        return pins[pin]

    def resolve(self, signal, where):
        """The netlist net of a terms signal."""
        kind, colon, name = signal.partition(":")
        if not colon or not name:
            raise ValueError(f"{where}: cannot read the signal '{signal}'")
        if kind == "net":
            net = f"eco_net_{name}"
            self.new_nets.add(net)
            return net
        if kind in REGISTER_PINS:
            return self.register_net(kind, name, where)
        raise ValueError(f"{where}: the signal {signal} is not qn:, d:, clock: or net:")

    def check_rewire(self, line):
        where = line["where"]
        if line["instance"] not in self.netlist:
            raise ValueError(f"{where}: no cell {line['instance']} in the netlist")
        master, pins = self.netlist[line["instance"]]
        if self.cell_pins.get(master, {}).get(line["pin"]) != "input" or not pins.get(line["pin"]):
            raise ValueError(f"{where}: {line['instance']} ({master}) has no connected input {line['pin']}")
        line["before"] = pins[line["pin"]]
        line["after"] = self.resolve(line["signal"], where)
        if not line["signal"].startswith("net:"):
            raise ValueError(f"{where}: a pin of a frozen cell may move only to a new net")

    def check_pins(self):
        """Every pin named exists, every input is connected, and outputs drive new nets only."""
        for line in self.added:
            library = self.cell_pins[line["master"]]
            for pin in line["signals"]:
                if pin not in library:
                    raise ValueError(f"{line['where']}: {line['master']} has no pin {pin}")
            for pin, direction in library.items():
                if pin not in line["signals"]:
                    raise ValueError(f"{line['where']}: {line['instance']} leaves its {direction} {pin} open")
                if direction == "output" and not line["signals"][pin].startswith("net:"):
                    raise ValueError(f"{line['where']}: {line['instance']} drives the frozen net on {pin}")

    def check_new_nets(self):
        """Each new net has one driver and at least one reader."""
        drivers = Counter()
        readers = Counter()
        for line in self.added:
            library = self.cell_pins[line["master"]]
            for pin, net in line["nets"].items():
                if net in self.new_nets:
                    (drivers if library[pin] == "output" else readers)[net] += 1
        for line in self.rewires:
            readers[line["after"]] += 1
        for net in sorted(self.new_nets):
            if drivers[net] != 1:
                raise ValueError(f"the new net {net} has {drivers[net]} drivers")
            if not readers[net]:
                raise ValueError(f"nothing reads the new net {net}")

    def reached_registers(self, sink_masters):
        """Frozen registers and macros whose inputs the new nets reach, through gates old and new."""
        after = {name: (master, dict(pins)) for name, (master, pins) in self.netlist.items()}
        for line in self.added:
            after[line["instance"]] = (line["master"], line["nets"])
        for line in self.rewires:
            after[line["instance"]][1][line["pin"]] = line["after"]
        loads = {}
        for name, (master, pins) in after.items():
            for pin, net in pins.items():
                if net and self.cell_pins.get(master, {}).get(pin, "input") != "output":
                    loads.setdefault(net, []).append((name, pin))
        front = sorted(self.new_nets)
        seen = set()
        reached = {}
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master, pins = after[name]
                if master in sink_masters or master not in self.cell_pins:
                    reached.setdefault(name, set()).add(pin)
                    continue
                for output, direction in self.cell_pins[master].items():
                    if direction == "output" and pins.get(output):
                        front.append(pins[output])
        return {name: sorted(pins) for name, pins in sorted(reached.items()) if name not in self.new_registers}

    def check_loops(self):
        """No loop through the new gates alone."""
        driver_of = {}
        for line in self.added:
            if line["kind"] == "cell":
                for pin, net in line["nets"].items():
                    if self.cell_pins[line["master"]][pin] == "output":
                        driver_of[net] = line
        state = {}

        def visit(line, path):
            if state.get(line["instance"]) == "done":
                return
            if state.get(line["instance"]) == "open":
                raise ValueError(f"the new gates form a loop: {' '.join(path + [line['instance']])}")
            state[line["instance"]] = "open"
            for pin, net in line["nets"].items():
                if self.cell_pins[line["master"]][pin] != "output" and net in driver_of:
                    visit(driver_of[net], path + [line["instance"]])
            state[line["instance"]] = "done"

        for line in driver_of.values():
            visit(line, [])


def tcl(value):
    """A value as a Tcl word, lists and dicts nested."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = "" if value is None else str(value)
    if any(char in text for char in "{}\\\n"):
        raise ValueError(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def make_patch(args):
    logic_masters, register_masters = spare_masters(args.spare_cells, args.spare_tie, args.scan_flop_map)
    cell_pins = read_cell_pins(args.cell_pins)
    sink_masters = {line.strip() for line in open(args.sinks) if line.strip()}
    if not sink_masters or not cell_pins:
        raise ValueError("no register masters or cell pins given")
    progress(f"reading {args.frozen}")
    netlist = parse_netlist(args.frozen)
    if not netlist:
        raise ValueError(f"{args.frozen} holds no cells")
    terms = read_terms(args.terms)
    patch = Patch(terms, netlist, cell_pins, logic_masters, register_masters)
    patch.check_loops()
    changed_registers = patch.reached_registers(sink_masters)

    masters = Counter(line["master"] for line in patch.added)
    gates = sum(1 for line in patch.added if line["kind"] == "cell")
    progress(f"{len(netlist)} frozen cells; the terms add {len(patch.new_registers)} registers and {gates} gates, "
             f"all of spare masters, move {len(patch.rewires)} pins of frozen cells and make "
             f"{len(patch.new_nets)} nets")
    for master, count in sorted(masters.items()):
        progress(f"{count:3d} {master}")
    for name in sorted(patch.new_registers):
        progress(f"new register {name}")
    for name, pins in changed_registers.items():
        progress(f"register or macro whose inputs the patch reaches: {name} ({' '.join(pins)})")

    result = {
        "generated_by": f"flow/eco_compare.py from {args.terms} and {args.frozen}",
        "added": [{"instance": line["instance"], "master": line["master"], "register": line["kind"] == "register",
                   "signals": line["signals"], "nets": line["nets"]} for line in patch.added],
        "rewires": [{key: line[key] for key in ("instance", "pin", "signal", "before", "after")}
                    for line in patch.rewires],
        "new_nets": sorted(patch.new_nets),
        "new_registers": sorted(patch.new_registers),
        "changed_registers": changed_registers,
        "masters": dict(sorted(masters.items())),
        "next_state_differs": None,
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by flow/eco_compare.py from {args.terms} and {args.frozen}\n")
        handle.write("set patch " + tcl({
            "new_nets": result["new_nets"],
            "rewires": [{key: item[key] for key in ("instance", "pin", "before", "after")} for item in result["rewires"]],
            "added": [{key: item[key] for key in ("instance", "master", "nets")} for item in result["added"]],
        }) + "\n")
    progress(f"patch written to {args.json} and {args.tcl}")
    return 0


def check_find(args):
    """The registers whose next state differs, as the checker found them, against those the patch reaches."""
    report = json.load(open(args.report))
    comparison = report.get("comparison", {})
    differences = comparison.get("differences") or []
    if report.get("exit_code") != 1 or comparison.get("differences_truncated") or not differences:
        progress(f"FAIL: the checker gave {report.get('verdict')} (exit {report.get('exit_code')}), "
                 "not a full list of differences")
        return 1
    found = set()
    for difference in differences:
        golden, candidate = difference.get("golden", ""), difference.get("candidate", "")
        if golden != candidate or ":" not in golden:
            progress(f"FAIL: cannot read the difference {golden} / {candidate}")
            return 1
        found.add(golden.rsplit(":", 1)[0])
    with open(args.json) as handle:
        patch = json.load(handle)
    reached = set(patch["changed_registers"])
    for name in sorted(found):
        progress(f"next state differs: {name}")
    if found != reached:
        progress(f"FAIL: the patch reaches {sorted(reached - found)} without a difference, and misses "
                 f"{sorted(found - reached)}")
        return 1
    patch["next_state_differs"] = sorted(found)
    patch["search"] = (f"{report.get('verdict')} (exit {report.get('exit_code')}): {len(found)} of "
                       f"{comparison.get('compare_points_compared')} compare points differ")
    with open(args.json, "w") as handle:
        json.dump(patch, handle, indent=1)
    progress(f"the {len(found)} registers whose next state differs are the ones the patch reaches")
    return 0


def check_proof(args):
    """The proof of the patched frozen netlist, with every register paired under its own name."""
    report = json.load(open(args.report))
    registers = report.get("registers") or {}
    if report.get("exit_code") != 0:
        progress(f"FAIL: the checker gave {report.get('verdict')} (exit {report.get('exit_code')})")
        return 1
    if not registers.get("paired") or any(registers.get("unpaired", [1])) or registers.get("renamed") \
            or registers.get("turned") or registers.get("clones"):
        for golden, candidate in registers.get("renamed") or []:
            progress(f"renamed: {candidate} stands for {golden}")
        progress(f"FAIL: not every register is paired under its own name ({registers.get('renamed_count')} renamed, "
                 f"{registers.get('turned_count')} turned, {registers.get('clones')} cloned, "
                 f"unpaired {registers.get('unpaired')})")
        return 1
    with open(args.json) as handle:
        patch = json.load(handle)
    patch["proof"] = f"{report.get('verdict')} (exit 0): {report.get('claim')}"
    with open(args.json, "w") as handle:
        json.dump(patch, handle, indent=1)
    progress(f"all {registers['paired']} registers paired by name, none renamed, turned or cloned")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Turns the ECO's terms into a patch on the frozen netlist's nets, "
                                     "and checks the registers whose next state differs against it.")
    steps = parser.add_subparsers(dest="step", required=True)
    patch = steps.add_parser("patch", help="the patch from the terms")
    patch.add_argument("--frozen", required=True, help="frozen netlist, as the router writes it")
    patch.add_argument("--terms", required=True, help="the ECO's terms")
    patch.add_argument("--sinks", required=True, help="file of the masters of registers, latches and macros, one a line")
    patch.add_argument("--cell-pins", required=True, help="file of 'MASTER PIN DIRECTION' lines")
    patch.add_argument("--spare-cells", required=True, help="the spare cluster's cells, as key and master pairs")
    patch.add_argument("--spare-tie", required=True, help="key of the cluster's tie cell, which serves no term")
    patch.add_argument("--scan-flop-map", required=True, help="pairs of a flop and its scan twin")
    patch.add_argument("--json", required=True, help="patch to write")
    patch.add_argument("--tcl", required=True, help="the same patch as a Tcl dict, for the netlist patch")
    find = steps.add_parser("find", help="the checker's differences against the registers the patch reaches")
    find.add_argument("--report", required=True, help="checker report of the frozen netlist with the new registers "
                      "alone against the patched RTL's netlist")
    find.add_argument("--json", required=True, help="patch, which gets the registers found")
    proof = steps.add_parser("proof", help="the proof of the patched frozen netlist, registers paired by name")
    proof.add_argument("--report", required=True, help="checker report of the patched frozen netlist against the "
                       "patched RTL's netlist")
    proof.add_argument("--json", required=True, help="patch, which gets the proof's verdict")
    args = parser.parse_args()
    return {"patch": make_patch, "find": check_find, "proof": check_proof}[args.step](args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"eco compare: FAIL: {error}", flush=True)
        sys.exit(1)
