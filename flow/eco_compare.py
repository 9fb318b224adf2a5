#!/usr/bin/env python3
"""Functional ECO patch on the frozen netlist."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\S")


def progress(text):
    print(f"eco compare: {text}", flush=True)


def plain(name):
    """A netlist name without its escape, as the layout database holds it."""
    return name[1:] if name.startswith("\\") else name


def parse(path):
    """Instances of a flat structural netlist: name -> (master, {pin: net})."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = TOKEN.findall(text)
    instances = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
    position = 0
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token != ";":
            statement.append(token)
            continue
        if len(statement) >= 3 and statement[0] not in keywords and statement[2] == "(":
            master = statement[0]
            name = plain(statement[1])
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == "." and index + 2 < len(statement):
                    pin = statement[index + 1]
                    depth = 0
                    net = []
                    index += 2
                    while index < len(statement):
                        part = statement[index]
                        if part == "(":
                            depth += 1
                            if depth == 1:
                                index += 1
                                continue
                        elif part == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        net.append(part)
                        index += 1
                    if len(net) > 1:
                        pins[pin] = " ".join(plain(part) for part in net)
                    else:
                        pins[pin] = plain(net[0]) if net else None
                index += 1
            if name in instances:
                raise ValueError(f"{path}: instance {name} appears twice")
            instances[name] = (master, pins)
        statement = []
    return instances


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


def outputs_of(library_outputs, master):
    return library_outputs.get(master, set())


def resolve(signal, netlist, new_nets):
    """The netlist net of a terms signal."""
    kind, _, name = signal.partition(":")
    if kind == "net":
        net = f"eco_net_{name}"
        new_nets.add(net)
        return net
    if kind == "old":
        return name
    if kind in ("qn", "d", "clock"):
        if name not in netlist:
            raise ValueError(f"register {name} of the terms is not in the netlist")
        pin = {"qn": "QN", "d": "D", "clock": "CLK"}[kind]
        net = netlist[name][1].get(pin)
        if not net:
            raise ValueError(f"register {name} has no net on {pin}")
        return net
    raise ValueError(f"signal {signal} is not qn:, d:, clock:, net: or old:")


def read_terms(path, netlist):
    """Registers, cells and pin moves of the terms file, on the netlist's nets."""
    added = []
    changed = []
    new_nets = set()
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] in ("register", "cell") and len(words) >= 4:
            name, master = words[1], words[2]
            if name in netlist:
                raise ValueError(f"{where}: {name} is already in the netlist")
            pins = {}
            for item in words[3:]:
                pin, _, signal = item.partition("=")
                pins[pin] = resolve(signal, netlist, new_nets)
            added.append({"instance": name, "master": master, "pins": pins, "register": words[0] == "register"})
        elif words[0] == "rewire" and len(words) == 4:
            name, pin, signal = words[1:]
            if name not in netlist or pin not in netlist[name][1]:
                raise ValueError(f"{where}: no pin {pin} on {name}")
            changed.append({"instance": name, "pin": pin, "before": netlist[name][1][pin],
                            "after": resolve(signal, netlist, new_nets)})
        else:
            raise ValueError(f"{where}: cannot read '{line.strip()}'")
    return added, changed, sorted(new_nets)


def check_find(report_path, patch_path):
    """The registers whose next state differs, as the checker found them, against the patch."""
    report = json.load(open(report_path))
    comparison = report.get("comparison", {})
    if report.get("exit_code") != 1 or comparison.get("differences_truncated") or not comparison.get("differences"):
        progress(f"FAIL: the checker gave {report.get('verdict')} (exit {report.get('exit_code')}), "
                 "not a full list of differences")
        return 1
    found = set()
    for difference in comparison["differences"]:
        golden, candidate = difference.get("golden", ""), difference.get("candidate", "")
        if golden != candidate or ":" not in golden:
            progress(f"FAIL: cannot read the difference {golden} / {candidate}")
            return 1
        found.add(golden.rsplit(":", 1)[0])
    reached = set(json.load(open(patch_path))["changed_registers"])
    for name in sorted(found):
        progress(f"next state differs: {name}")
    if found != reached:
        progress(f"FAIL: the patch reaches {sorted(reached - found)} without a difference, and misses "
                 f"{sorted(found - reached)}")
        return 1
    progress(f"the {len(found)} registers whose next state differs are the ones the patch reaches")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Turns the ECO's terms into a patch on the frozen netlist's "
                                     "nets, and lists the registers whose inputs the patch reaches.")
    parser.add_argument("--frozen", required=True, help="frozen netlist, as the router writes it")
    parser.add_argument("--terms", required=True, help="the ECO's terms")
    parser.add_argument("--registers", required=True, help="file of register master names, one a line")
    parser.add_argument("--outputs", required=True, help="file of 'MASTER PIN' output pins, one a line")
    parser.add_argument("--json", required=True, help="patch to write")
    parser.add_argument("--tcl", required=True, help="the same patch as a Tcl dict, for the layout step")
    parser.add_argument("--find-report", help="checker report of the frozen netlist with the new registers "
                        "alone against the patched RTL's; its differences must be the registers the patch reaches")
    args = parser.parse_args()
    if args.find_report:
        return check_find(args.find_report, args.json)

    register_masters = {line.strip() for line in open(args.registers) if line.strip()}
    library_outputs = {}
    for line in open(args.outputs):
        fields = line.split()
        if len(fields) == 2:
            library_outputs.setdefault(fields[0], set()).add(fields[1])
    if not register_masters or not library_outputs:
        progress("FAIL: no register masters or output pins given")
        return 1

    progress(f"reading {args.frozen}")
    frozen = parse(args.frozen)
    if not frozen:
        progress("FAIL: an empty netlist")
        return 1
    added, changed, new_nets = read_terms(args.terms, frozen)
    progress(f"{len(frozen)} frozen instances; the terms add {len(added)} cells and move {len(changed)} pins")
    nets = {net for _, pins in frozen.values() for net in pins.values() if net}
    for item in added:
        if item["master"] not in library_outputs:
            progress(f"FAIL: {item['instance']} names the unknown cell {item['master']}")
            return 1
        for pin, net in item["pins"].items():
            if net not in nets and net not in new_nets:
                progress(f"FAIL: {item['instance']} pin {pin} names the unknown net {net}")
                return 1
    for net in new_nets:
        drivers = [item for item in added for pin, name in item["pins"].items()
                   if name == net and pin in library_outputs[item["master"]]]
        if len(drivers) != 1:
            progress(f"FAIL: new net {net} has {len(drivers)} drivers")
            return 1

    # Follow every new cell and moved pin forward to the registers and macros it reaches
    after = {name: (master, dict(pins)) for name, (master, pins) in frozen.items()}
    for item in added:
        after[item["instance"]] = (item["master"], item["pins"])
    for change in changed:
        after[change["instance"]][1][change["pin"]] = change["after"]
    loads = {}
    for name, (master, pins) in after.items():
        for pin, net in pins.items():
            if net and pin not in outputs_of(library_outputs, master):
                loads.setdefault(net, []).append((name, pin))
    front = list(new_nets)
    seen = set()
    reached = {}
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master = after[name][0]
            if master in register_masters or master not in library_outputs:
                reached.setdefault(name, set()).add(pin)
                continue
            for output in outputs_of(library_outputs, master):
                if after[name][1].get(output):
                    front.append(after[name][1][output])

    new_registers = sorted(item["instance"] for item in added if item["register"])
    changed_registers = {name: sorted(pins) for name, pins in sorted(reached.items()) if name not in new_registers}
    gates = len(added) - len(new_registers)
    progress(f"{len(new_registers)} new registers, {gates} new gates, {len(changed)} pins of frozen cells move, "
             f"{len(new_nets)} new nets")
    for name in new_registers:
        progress(f"new register {name}")
    for name, pins in changed_registers.items():
        progress(f"register or macro whose inputs the patch reaches: {name} ({' '.join(pins)})")

    patch = {
        "removed": [],
        "added": [{key: item[key] for key in ("instance", "master", "pins")} for item in added],
        "changed": changed,
        "new_nets": new_nets,
        "new_registers": new_registers,
        "changed_registers": changed_registers,
    }
    with open(args.json, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    with open(args.tcl, "w") as handle:
        handle.write("# Written by eco_compare.py from the ECO's terms and the frozen netlist\n")
        handle.write(f"set patch {tcl(patch)}\n")
    progress(f"patch written to {args.json} and {args.tcl}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"eco compare: FAIL: {error}", flush=True)
        sys.exit(1)
