#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

import design_data as data

# Targets of the plan, by level
TARGETS = {
    "lnk_lane": {"utilization": 0.58, "aspect": 2.0, "layers": ("M2", "M5"), "chains": 2},
    "lnk_top": {"utilization": None, "aspect": 1 / 3.0, "layers": ("M2", "M7"), "chains": 8,
                "lanes": 8, "channel_max": 12.0, "srams": 20},
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
REPEATERS = ["BUF*", "INV*", "HB*", "CKINV*"]
FLIP_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


class Def:
    """Die, components, pins and nets of a DEF file."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.components = {}
        self.pins = {}
        self.nets = {}
        for statement in self._section(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            x, y = (float(place.group(2)) / self.units, float(place.group(3)) / self.units) if place else (None, None)
            self.components[name] = {"master": master, "status": place.group(1) if place else "UNPLACED",
                                     "x": x, "y": y, "orient": place.group(4) if place else None}
        for statement in self._section(text, "PINS"):
            match = re.match(r"- (\S+) \+ NET (\S+)", statement)
            if not match or "+ SPECIAL" in statement:
                continue
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[match.group(1)] = {
                "net": match.group(2), "layer": layer.group(1) if layer else None,
                "x": float(place.group(1)) / self.units if place else None,
                "y": float(place.group(2)) / self.units if place else None}
        for statement in self._section(text, "NETS"):
            match = re.match(r"- (\S+)(.*)", statement, re.S)
            if match:
                terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
                self.nets[match.group(1)] = terms

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [part.strip() for part in match.group(1).split(";") if part.strip()] if match else []


class Checker:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def check(self, condition, text):
        print(("pass: " if condition else "FAIL: ") + text)
        if not condition:
            self.failures += 1


def edge_of(pin, die, tolerance=0.5):
    if pin["y"] <= die[1] + tolerance:
        return "south"
    if pin["y"] >= die[3] - tolerance:
        return "north"
    if pin["x"] <= die[0] + tolerance:
        return "west"
    if pin["x"] >= die[2] - tolerance:
        return "east"
    return "inside"


def wanted_edge(level, name):
    base = re.sub(r"\[\d+\]$", "", name)
    if level == "lnk_lane":
        if base in ("rx_data", "rx_fclk", "tx_data", "tx_fclk", "tx_clk"):
            return "south"
        if base.startswith("ring_out"):
            return "east"
        if base.startswith("ring_"):
            return "west"
        return "north"
    if re.match(r"lane\d+_", base):
        return "south"
    if base.startswith("fab_") or base == "core_clk":
        return "north"
    return "west"


def check_outline(checker, design, plan, settings, lef):
    target = TARGETS[checker.level]
    die = design.die
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    checker.check(abs(float(settings["die_aspect"]) - target["aspect"]) < 1e-3,
                  f"aspect setting {float(settings['die_aspect']):.3f}")
    checker.check(abs(aspect - target["aspect"]) / target["aspect"] < 0.02,
                  f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, height over width {aspect:.3f}")
    if target["utilization"] is not None:
        checker.check(abs(float(settings["core_utilization"]) - target["utilization"]) < 1e-6,
                      f"utilization setting {settings['core_utilization']}")
        checker.check(abs(plan["utilization"] - target["utilization"]) < 0.005,
                      f"utilization at the floorplan {100 * plan['utilization']:.1f}%")
    core = plan["core_area"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(lef.sizes[c["master"]][0] * lef.sizes[c["master"]][1]
               for name, c in design.components.items() if c["master"] in lef.sizes and not name.startswith("spare_"))
    print(f"note: utilization of the placed design {100 * used / core_area:.1f}%, spares not counted")
    outside = [name for name, c in design.components.items()
               if c["x"] is not None and not (die[0] <= c["x"] <= die[2] and die[1] <= c["y"] <= die[3])]
    checker.check(not outside, f"every cell inside the die ({len(outside)} outside)")


def check_layers(checker, design, settings):
    low, high = TARGETS[checker.level]["layers"]
    checker.check((settings["min_routing_layer"], settings["max_routing_layer"]) == (low, high),
                  f"routing layers {settings['min_routing_layer']} to {settings['max_routing_layer']}")
    over = [name for name, pin in design.pins.items()
            if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(high)]
    checker.check(not over, f"every pin at or below {high} ({len(over)} above)")


def check_pins(checker, design, plan):
    die = design.die
    wrong = []
    for name, pin in design.pins.items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        edge, wanted = edge_of(pin, die), wanted_edge(checker.level, name)
        if edge != wanted:
            wrong.append(f"{name} on {edge}, wanted {wanted}")
    checker.check(not wrong, f"pin sides ({len(wrong)} wrong{': ' + ', '.join(wrong[:4]) if wrong else ''})")

    if checker.level == "lnk_lane":
        order = ([f"rx_data[{i}]" for i in range(32)] + ["rx_fclk"] + [f"rx_data[{i}]" for i in range(32, 64)]
                 + [f"tx_data[{i}]" for i in range(32)] + ["tx_clk", "tx_fclk"]
                 + [f"tx_data[{i}]" for i in range(32, 64)])
        xs = [design.pins[name]["x"] for name in order if name in design.pins]
        checker.check(len(xs) == len(order) and xs == sorted(xs), "PHY pins west to east in the PHY's order")
        return

    # Top: PHY pins below their lane, fabric bits above their column, clock at the middle
    lanes = {int(k): (x, x + plan["lane_pitch"] - plan["lane_channel"]) for k, x, y, orient in plan["lane_places"]}
    misplaced = [name for name, pin in design.pins.items()
                 if re.match(r"lane(\d+)_", name)
                 and not lanes[int(re.match(r"lane(\d+)_", name).group(1))][0] <= pin["x"]
                 <= lanes[int(re.match(r"lane(\d+)_", name).group(1))][1]]
    checker.check(not misplaced, f"lane pins below their own lane ({len(misplaced)} elsewhere)")
    stray = []
    for name, pin in design.pins.items():
        match = re.match(r"fab_(rx|tx)_flit\[(\d+)\]", name)
        if match:
            column = int(match.group(2)) // 128
            low, high = lanes[2 * column][0], lanes[2 * column + 1][1]
            if not low <= pin["x"] <= high:
                stray.append(name)
    checker.check(not stray, f"fabric bits above their SRAM column ({len(stray)} elsewhere)")
    middle = (die[0] + die[2]) / 2
    checker.check(abs(design.pins["core_clk"]["x"] - middle) < 1.0, "core_clk at the middle of the north edge")


def check_macros(checker, design, plan, lef, settings):
    target = TARGETS[checker.level]
    blocks = {name: c for name, c in design.components.items()
              if c["master"] in lef.sizes and lef.sizes[c["master"]][1] > 2.0}
    if checker.level == "lnk_lane":
        checker.check(not blocks, "no macros in the lane")
        return
    lanes = sorted((c["x"], name, c) for name, c in blocks.items() if c["master"] == settings["lane_master"])
    srams = {name: c for name, c in blocks.items() if c["master"] == settings["sram_master"]}
    checker.check(len(lanes) == target["lanes"], f"{len(lanes)} lanes")
    checker.check(len(srams) == target["srams"], f"{len(srams)} SRAMs")
    width, height = lef.sizes[settings["lane_master"]]
    pitches = {round(b[0] - a[0], 3) for a, b in zip(lanes, lanes[1:])}
    checker.check(len(pitches) == 1, f"lanes at one pitch {sorted(pitches)}")
    if pitches:
        channel = min(pitches) - width
        checker.check(channel <= target["channel_max"] + 1e-6, f"lane channel {channel:.2f} um")
    row_y = plan["lane_row"][1]
    strip_top = plan["phy_strip"][3]
    checker.check(all(abs(c["y"] - row_y) < 0.01 and c["orient"] == "N" for x, name, c in lanes)
                  and row_y - strip_top < 3.0 and strip_top - design.die[1] < 4.0,
                  "lanes upright in one row on the south edge, above the PHY buffer strip")

    # Each SRAM in its planned place and orientation, pin edges of a pair facing each other
    planned = {(role, int(column)): (x, y, orient) for role, column, x, y, orient in plan["sram_places"]}
    wrong = []
    for name, c in srams.items():
        match = re.search(r"(bank\d|replay)_slice(\d)", name)
        if not match or (match.group(1), int(match.group(2))) not in planned:
            wrong.append(name)
            continue
        x, y, orient = planned[(match.group(1), int(match.group(2)))]
        if abs(c["x"] - x) > 0.01 or abs(c["y"] - y) > 0.01 or FLIP_ORIENT.get(c["orient"]) != orient:
            wrong.append(name)
    checker.check(not wrong, f"SRAMs in their planned places and orientations ({len(wrong)} not)")

    # Keep-outs: no standard cell on a lane, in a lane channel or on an SRAM halo
    halo = plan["macro_halo"]
    row = plan["lane_row"]
    keepouts = [(row[0] - halo, row[1] - halo, row[2] + halo, row[3] + halo)]
    for c in srams.values():
        sram_width, sram_height = lef.sizes[c["master"]]
        keepouts.append((c["x"] - halo, c["y"] - halo, c["x"] + sram_width + halo, c["y"] + sram_height + halo))
    inside = []
    for name, c in design.components.items():
        if name in blocks or c["x"] is None or c["master"] not in lef.sizes:
            continue
        cell_width, cell_height = lef.sizes[c["master"]]
        for x0, y0, x1, y1 in keepouts:
            if (c["x"] < x1 - 0.001 and c["x"] + cell_width > x0 + 0.001
                    and c["y"] < y1 - 0.001 and c["y"] + cell_height > y0 + 0.001):
                inside.append(name)
                break
    checker.check(not inside, f"keep-outs clear of standard cells ({len(inside)} inside)")


def check_chains(checker, design, settings):
    scan_masters = set(data.words(settings["scan_flop_map"])[1::2])
    lockup = settings["lockup_cell"]
    loads = defaultdict(list)
    outputs = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            loads[net].append((inst, pin))
            if inst != "PIN" and pin in ("QN", "Q", "Y"):
                outputs[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design.pins.items()}
    out_ports = {pin["net"]: name for name, pin in design.pins.items() if name.startswith("scan_out")}
    clock_net = {inst: net for net, terms in design.nets.items() for inst, pin in terms if pin == "CLK"}

    def is_repeater(inst):
        master = design.components.get(inst, {}).get("master", "")
        return any(fnmatch.fnmatch(master, pattern) for pattern in REPEATERS)

    gate = settings.get("scan_out_gate_cell")
    gate_faults = []
    mode_pins = set()
    pending = [port_net.get("scan_mode")]
    while pending:
        net = pending.pop()
        for inst, pin in loads.get(net, []):
            mode_pins.add((inst, pin))
            master = design.components.get(inst, {}).get("master", "")
            if master.startswith("BUF") and (inst, "Y") in outputs:
                pending.append(outputs[(inst, "Y")])

    def next_links(net, seen):
        """Scan inputs and scan outputs reached from a net, through repeaters and output gates."""
        found = []
        for inst, pin in loads[net]:
            if inst == "PIN" and net in out_ports:
                found.append(("PORT", out_ports[net]))
            elif inst in design.components:
                master = design.components[inst]["master"]
                if gate and master == gate and pin == "A" and inst.startswith("scan_out_gate_") and inst not in seen:
                    seen.add(inst)
                    if (inst, "B") not in mode_pins:
                        gate_faults.append(f"{inst} is not enabled by scan_mode")
                    out = outputs.get((inst, "Y"))
                    if out:
                        found += next_links(out, seen)
                elif master in scan_masters and pin == "SI":
                    found.append(("FLOP", inst))
                elif master == lockup and pin == "D":
                    found.append(("LOCKUP", inst))
                elif is_repeater(inst) and inst not in seen:
                    seen.add(inst)
                    out = outputs.get((inst, "Y"))
                    if out:
                        found += next_links(out, seen)
        if net in out_ports and ("PORT", out_ports[net]) not in found:
            found.append(("PORT", out_ports[net]))
        return found

    chained = set()
    lengths = []
    problems = []
    inputs = sorted((name for name in design.pins if name.startswith("scan_in")),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    for port in inputs:
        net = port_net[port]
        links = next_links(net, set())
        flops = [link for link in links if link[0] in ("FLOP", "LOCKUP")]
        if not flops:
            continue
        length = 0
        previous = None
        kind, inst = flops[0]
        while True:
            if kind == "FLOP":
                if inst in chained:
                    problems.append(f"{inst} twice")
                    break
                chained.add(inst)
                length += 1
                if previous and "/stage1" in previous and inst != previous.replace("/stage1", "/stage2"):
                    problems.append(f"{previous} is not followed by its second stage")
                previous = inst
                net = outputs.get((inst, "QN")) or outputs.get((inst, "Q"))
            else:
                if previous and clock_net.get(inst) != clock_net.get(previous):
                    problems.append(f"{inst} is not clocked like {previous}")
                net = outputs.get((inst, "Q"))
            links = next_links(net, set()) if net else []
            ends = [link for link in links if link[0] == "PORT"]
            steps = [link for link in links if link[0] in ("FLOP", "LOCKUP")]
            if ends:
                if previous and "/stage1" in previous:
                    problems.append(f"chain from {port} ends on {previous}")
                break
            if len(steps) != 1:
                problems.append(f"chain from {port} breaks after {inst}")
                break
            kind, inst = steps[0]
        lengths.append(length)

    target = TARGETS[checker.level]["chains"]
    checker.check(int(settings["scan_chains"]) == target, f"chain setting {settings['scan_chains']}")
    checker.check(len(lengths) == target, f"{len(lengths)} chains of {lengths}")
    # Spare registers belong to no chain, and the spare check holds them to that
    scan_flops = {name for name, c in design.components.items()
                  if c["master"] in scan_masters and not name.startswith("spare_")}
    checker.check(chained == scan_flops, f"every scan flop on a chain ({len(scan_flops - chained)} left out)")
    if lengths:
        checker.check(max(lengths) - min(lengths) <= 0.02 * max(lengths) + 2, "chains of equal length")
    problems += sorted(set(gate_faults))
    checker.check(not problems, f"chain order ({len(problems)} faults{': ' + '; '.join(problems[:3]) if problems else ''})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    args = parser.parse_args()

    settings = data.read_settings(args.level)
    lef = data.Lef([settings["tech_lef"]] + data.words(settings["cell_lefs"]) + args.macro_lef)
    with open(args.floorplan) as handle:
        plan = json.load(handle)
    print(f"check: {args.level} {args.def_path}")
    design = Def(args.def_path)
    checker = Checker(args.level)
    check_outline(checker, design, plan, settings, lef)
    check_layers(checker, design, settings)
    check_pins(checker, design, plan)
    check_macros(checker, design, plan, lef, settings)
    check_chains(checker, design, settings)
    print(f"check: {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
