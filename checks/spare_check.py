#!/usr/bin/env python3
"""Spare cell clusters of one level."""

import argparse
import bisect
import collections
import json
import pathlib
import re
import sys
import time

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_(\d+)_(\d+)_tie$")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
SUPPLY_USES = {"POWER", "GROUND"}
PLACED = {"PLACED", "FIXED", "COVER"}
TURNED = {"E", "W", "FE", "FW"}
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SHOWN = 5

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s*(.*?)\s*;$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
PORT = re.compile(r"^-\s+(\S+)")
PORT_NET = re.compile(r"\+\s*NET\s+(\S+)")


class CheckError(Exception):
    pass


def progress(text):
    print(f"spare check: {text}", flush=True)


def open_text(path):
    try:
        return open(path, encoding="utf-8")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if use not in SUPPLY_USES and (pin_direction == direction
                                               or direction == "INPUT" and pin_direction == "INOUT")]

    def is_flop(self):
        return any(use == "CLOCK" for _, use in self.pins.values())


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        progress(f"reading {path}")
        macro = None
        pin = None
        with open_text(path) as handle:
            try:
                for number, line in enumerate(handle, 1):
                    words = line.split()
                    if not words or words[0].startswith("#"):
                        continue
                    if macro is None:
                        # Property definitions also hold lines that begin with MACRO, with more words
                        if words[0] == "MACRO" and len(words) == 2:
                            macro = Macro(words[1])
                        continue
                    if pin is not None:
                        if words[0] == "END" and words[1:2] == [pin]:
                            if macro.pins[pin][0] is None:
                                raise CheckError(f"{path}:{number}: pin {macro.name}/{pin} has no DIRECTION")
                            pin = None
                        elif words[0] == "DIRECTION":
                            macro.pins[pin][0] = words[1].rstrip(";")
                        elif words[0] == "USE":
                            macro.pins[pin][1] = words[1].rstrip(";")
                        continue
                    if words[0] == "PIN":
                        pin = words[1]
                        macro.pins[pin] = [None, "SIGNAL"]
                    elif words[0] == "CLASS":
                        macro.kind = " ".join(word for word in words[1:] if word != ";").rstrip(";")
                    elif words[0] == "SIZE":
                        macro.width = float(words[1])
                        macro.height = float(words[3].rstrip(";"))
                    elif words[0] == "END" and words[1:2] == [macro.name]:
                        if macro.width is None or macro.kind is None:
                            raise CheckError(f"{path}:{number}: macro {macro.name} has no SIZE or CLASS")
                        macro.pins = {name: tuple(value) for name, value in macro.pins.items()}
                        macros[macro.name] = macro
                        macro = None
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
            except UnicodeDecodeError as error:
                raise CheckError(f"cannot read {path}: {error}")
        if macro is not None:
            raise CheckError(f"{path} ends inside macro {macro.name}")
    if not macros:
        raise CheckError("no macro in the LEF files")
    return macros


class Layout:
    """What the check needs of one DEF: every component, and the nets that touch spares or tie nets."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.ports = {}
        self.spare_pins = collections.defaultdict(list)
        self.tie_nets = collections.defaultdict(list)
        self.wildcards = collections.defaultdict(list)
        self.special_nets = set()
        self.chained = []
        self.has_chains = False
        self.counts = {}

    def pin_nets(self, name, pin):
        return self.spare_pins.get((name, pin), []) + self.wildcards.get(pin, [])


def read_def(path):
    layout = Layout(path)
    started = time.time()
    progress(f"reading {path}")
    with open_text(path) as handle:
        try:
            read_sections(handle, layout)
        except UnicodeDecodeError as error:
            raise CheckError(f"cannot read {path}: {error}")
    progress(f"read {', '.join(f'{count} {section}' for section, count in layout.counts.items())} "
             f"in {time.time() - started:.1f} s")
    return layout


def read_sections(handle, layout):
    path = layout.path
    section = None
    declared = 0
    statements = 0
    state = None
    pieces = []
    number = 0
    ended = False

    def unreadable(text):
        return CheckError(f"{path}:{number}: cannot read '{text[:70]}'")

    for number, line in enumerate(handle, 1):
        text = line.strip()

        # Skip wiring, which is most of a routed DEF
        if state == "wiring":
            if not text.startswith(("NEW", "+", "(")):
                raise unreadable(text)
            if text.endswith(";"):
                state = None
            continue

        if section is None:
            words = text.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                if len(words) < 4 or not words[3].isdigit():
                    raise unreadable(text)
                layout.units = float(words[3])
            elif words[0] in SECTIONS or words[0] == "SCANCHAINS":
                if words[0] in layout.counts:
                    raise CheckError(f"{path}:{number}: a second {words[0]} section")
                if len(words) < 2 or not words[1].isdigit():
                    raise unreadable(text)
                section = words[0]
                declared = int(words[1])
                statements = 0
                layout.counts[section] = 0
                if section == "SCANCHAINS":
                    layout.has_chains = True
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
                break
            continue

        if state is None and text.startswith("END "):
            if text.split()[1:2] != [section]:
                raise unreadable(text)
            if statements != declared:
                raise CheckError(f"{path}: {statements} statements in {section}, {declared} declared")
            layout.counts[section] = statements
            section = None
            continue
        if not text:
            continue
        if state is None:
            if not text.startswith("-"):
                raise unreadable(text)
            pieces = [text]
            statements += 1
            state = "head"
        else:
            pieces.append(text)

        if section in ("NETS", "SPECIALNETS"):
            cut = text.find("+")
            if cut < 0 and not text.endswith(";"):
                continue
            head = " ".join(pieces)
            if cut >= 0:
                head = head[:len(head) - len(text) + cut]
                state = None if text.endswith(";") else "wiring"
            else:
                head = head[:-1]
                state = None
            read_connections(head, section == "SPECIALNETS", layout, unreadable)
            continue

        if not text.endswith(";"):
            continue
        state = None
        statement = " ".join(pieces)
        if section == "COMPONENTS":
            read_component(statement, layout, unreadable)
        elif section == "PINS":
            match = PORT.match(statement)
            if not match:
                raise unreadable(statement)
            net = PORT_NET.search(statement)
            layout.ports[match.group(1)] = net.group(1) if net else None
        elif section == "SCANCHAINS":
            chain = statement.split()[1]
            for word in statement.split():
                if SPARE_NAME.match(word):
                    layout.chained.append((word, chain))

    if section is not None:
        raise CheckError(f"{path} ends inside its {section} section")
    if not ended:
        raise CheckError(f"{path} ends before END DESIGN")
    if layout.units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    missing = [name for name in SECTIONS if name not in layout.counts]
    if missing:
        raise CheckError(f"{path}: no {' or '.join(missing)} section")


def read_component(statement, layout, unreadable):
    match = COMPONENT.match(statement)
    if not match or (match.group(3) and not match.group(3).startswith("+")):
        raise unreadable(statement)
    name, master, options = match.groups()
    status, x, y, orient = None, None, None, None
    place = PLACEMENT.search(options)
    if place:
        status = place.group(1)
        if status in PLACED:
            if place.group(2) is None:
                raise unreadable(statement)
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
    if name in layout.components:
        raise unreadable(statement)
    layout.components[name] = (master, status, x, y, orient)


def read_connections(head, special, layout, unreadable):
    if head.count("(") != head.count(")"):
        raise unreadable(head)
    words = head.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise unreadable(head)
    net = words[1]
    if special:
        layout.special_nets.add(net)
    tie = TIE_NET.match(net)
    index = 2
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise unreadable(head)
        component, pin = words[index + 1], words[index + 2]
        index += 4
        if component == "*":
            layout.wildcards[pin].append(net)
        elif component.startswith("spare_"):
            layout.spare_pins[(component, pin)].append(net)
        if tie:
            layout.tie_nets[net].append((component, pin))


def read_mix(path):
    with open_text(path) as handle:
        try:
            mix = json.load(handle)
        except json.JSONDecodeError as error:
            raise CheckError(f"cannot read {path}: {error}")
    cells = mix.get("cells") if isinstance(mix, dict) else None
    if not isinstance(cells, dict) or not cells or not all(
            isinstance(key, str) and isinstance(value, str) for key, value in cells.items()):
        raise CheckError(f"{path}: no \"cells\" table of cell names and masters")
    if mix.get("tie") not in cells:
        raise CheckError(f"{path}: the tie cell \"{mix.get('tie')}\" is not one of its cells")
    return cells, mix["tie"]


def read_used(path):
    """Names of the spares that a change has put to use: a list, or an object with a "used" list, of names or of
    objects with a "name"."""
    with open_text(path) as handle:
        try:
            listed = json.load(handle)
        except json.JSONDecodeError as error:
            raise CheckError(f"cannot read {path}: {error}")
    if isinstance(listed, dict):
        listed = listed.get("used")
    if not isinstance(listed, list):
        raise CheckError(f"{path}: no list of used spares")
    names = [entry.get("name") if isinstance(entry, dict) else entry for entry in listed]
    if not all(isinstance(name, str) and SPARE_NAME.match(name) for name in names):
        raise CheckError(f"{path}: an entry is not a spare cell's name")
    doubled = sorted({name for name in names if names.count(name) > 1})
    if doubled:
        raise CheckError(f"{path}: {', '.join(doubled)} listed twice")
    return set(names)


def band_argument(text):
    match = re.fullmatch(r"(\w+):([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+):([\d.]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME:x0,y0,x1,y1:REACH")
    x0, y0, x1, y1, reach = (float(value) for value in match.groups()[1:])
    if x1 <= x0 or y1 <= y0:
        raise argparse.ArgumentTypeError(f"'{text}' is an empty box")
    if match.group(1) == "level":
        raise argparse.ArgumentTypeError("'level' names the whole level, not a band")
    return match.group(1), (x0, y0, x1, y1), reach


class Spare:
    def __init__(self, name, row, column, key, component, macro, units):
        self.name = name
        self.cluster = (row, column)
        self.key = key
        self.master, self.status, x, y, self.orient = component
        self.macro = macro
        self.placed = self.status in PLACED
        self.box = None
        if self.placed:
            width, height = (macro.height, macro.width) if self.orient in TURNED else (macro.width, macro.height)
            self.box = (x / units, y / units, x / units + width, y / units + height)

    @property
    def tie_net(self):
        return f"spare_{self.cluster[0]}_{self.cluster[1]}_tie"


def cluster_name(cluster):
    return f"spare_{cluster[0]}_{cluster[1]}"


def check_masters(layout, macros):
    unknown = [(name, master) for name, (master, _, _, _, _) in layout.components.items() if master not in macros]
    if unknown:
        listed = ", ".join(f"{master} ({name})" for name, master in unknown[:SHOWN])
        raise CheckError(f"{layout.path}: no LEF for {listed}{' and more' if len(unknown) > SHOWN else ''}")


def placement(component, units):
    master, status, x, y, orient = component
    if status not in PLACED:
        return f"{master} {status or 'without a placement'}"
    return f"{master} {status} ({x / units:.3f}, {y / units:.3f}) {orient}"


def classify(layout, macros):
    """Spares, placed design cells, and the counts of the rest."""
    check_masters(layout, macros)
    units = layout.units
    spares = {}
    design = []
    unplaced = []
    counts = collections.Counter()
    for name, component in layout.components.items():
        master, status, x, y, orient = component
        macro = macros[master]
        match = SPARE_NAME.match(name)
        if match:
            spares[name] = Spare(name, int(match.group(1)), int(match.group(2)), match.group(3), component, macro, units)
            continue
        if macro.kind.startswith("ENDCAP") or macro.kind in PHYSICAL_CLASSES or PHYSICAL_MASTER.match(master):
            counts["physical"] += 1
        elif not macro.kind.startswith("CORE"):
            counts["macro"] += 1
        elif status not in PLACED:
            unplaced.append(name)
        else:
            width, height = (macro.height, macro.width) if orient in TURNED else (macro.width, macro.height)
            design.append((x / units + width / 2, y / units + height / 2, macro.width * macro.height, name))
    return spares, design, unplaced, counts


def nearest(centres, x, y):
    """Nearest centre by Manhattan distance, scanning out from x in a list sorted by x."""
    best, found = float("inf"), None
    start = bisect.bisect_left(centres, (x,))
    for index in range(start, len(centres)):
        dx = centres[index][0] - x
        if dx >= best:
            break
        distance = dx + abs(centres[index][1] - y)
        if distance < best:
            best, found = distance, centres[index][2]
    for index in range(start - 1, -1, -1):
        dx = x - centres[index][0]
        if dx >= best:
            break
        distance = dx + abs(centres[index][1] - y)
        if distance < best:
            best, found = distance, centres[index][2]
    return best, found


def spare_connections(layout, spares):
    """Nets of every pin of every spare, with pins that its master lacks apart."""
    nets = {}
    strange = []
    for (name, pin), found in layout.spare_pins.items():
        spare = spares.get(name)
        if spare is not None and pin not in spare.macro.pins:
            strange.append(f"{name} {pin} is on {', '.join(found)}, but {spare.master} has no pin {pin}")
    for name, spare in spares.items():
        for pin in spare.macro.pins:
            nets[(name, pin)] = sorted(layout.pin_nets(name, pin))
    return nets, strange


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def listing(words):
    if len(words) < 2:
        return "".join(words) or "no pin"
    return ", ".join(words[:-1]) + " and " + words[-1]


def describe(layout, net):
    return f"supply net {net}" if net in layout.special_nets else net


def evaluate(layout, macros, mix, tie_key, arguments, start, used):
    spares, design, unplaced, counts = classify(layout, macros)
    if not spares:
        raise CheckError(f"no spare cells in {layout.path}")
    items = []
    figures = {"def": str(layout.path)}

    def judge(item, good, text, details=()):
        items.append((item, good, text, list(details)))

    # List the spares that the change uses, and judge the rest as spares
    if used is not None:
        strangers = sorted(used - set(spares))
        if not used:
            judge("used", False, "the list of used spares is empty")
        else:
            judge("used", not strangers, f"{plural(len(used), 'spare')} listed as used" if not strangers else
                  f"{plural(len(strangers), 'listed name')} of no spare cell in {layout.path}", strangers)
        figures["spares_used"] = {name: {"master": spares[name].master,
                                         "pins": {pin: sorted(layout.pin_nets(name, pin)) for pin in spares[name].macro.pins}}
                                  for name in sorted(used) if name in spares}
    used = used or set()
    idle = {name: spare for name, spare in spares.items() if name not in used}
    kind = "unused spare" if used else "spare"

    # Group spares into clusters
    clusters = collections.defaultdict(dict)
    misnamed = []
    for spare in spares.values():
        if spare.key not in mix:
            misnamed.append(f"{spare.name} names no cell of the mix")
        else:
            clusters[spare.cluster][spare.key] = spare
    complete = {}
    faults = list(misnamed)
    for cluster, cells in sorted(clusters.items()):
        missing = [key for key in mix if key not in cells]
        wrong = [f"{spare.name} is {spare.master}, not {mix[key]}"
                 for key, spare in cells.items() if spare.master != mix[key]]
        unplaced_spares = [f"{spare.name} is not placed" for spare in cells.values() if not spare.placed]
        if missing:
            faults.append(f"{cluster_name(cluster)} lacks {', '.join(missing)}")
        faults += wrong + unplaced_spares
        if not missing and not wrong and not unplaced_spares:
            boxes = [spare.box for spare in cells.values()]
            complete[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                 (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    incomplete = len(clusters) - len(complete)
    figures.update(clusters_complete=len(complete), clusters_incomplete=incomplete, spare_cells=len(spares))
    judge("clusters", not faults and bool(complete),
          f"{len(complete)} complete, {incomplete} incomplete, {len(spares)} spare cells", faults)

    # Check that every spare is fixed
    loose = [f"{spare.name} is {spare.status or 'without a placement'}"
             for spare in sorted(spares.values(), key=lambda spare: spare.name) if spare.status != "FIXED"]
    judge("fixed", not loose, f"{len(spares) - len(loose)} of {len(spares)} spare cells FIXED", loose)

    # Measure the spare area against the design cells
    spare_area = sum(spare.macro.width * spare.macro.height for spare in spares.values())
    design_area = sum(area for _, _, area, _ in design)
    share = spare_area / design_area if design_area else float("inf")
    figures.update(spare_area_um2=round(spare_area, 3), design_cell_area_um2=round(design_area, 3),
                   spare_share=round(share, 5), design_cells=len(design), physical_cells=counts["physical"],
                   macros=counts["macro"])
    judge("area", design_area > 0 and share <= arguments.max_share,
          f"spares {spare_area:.2f} um2, {100 * share:.2f}% of {design_area:.1f} um2 of design cells, "
          f"limit {100 * arguments.max_share:.2f}%")

    # Find the nearest complete cluster of every placed design cell
    progress(f"measuring the reach of {len(complete)} clusters over {len(design)} design cells")
    centres = sorted((x, y, cluster) for cluster, (x, y) in complete.items())
    areas = [("level", None, arguments.reach)] + arguments.band
    worst = [None] * len(areas)
    for x, y, _, name in design:
        if not centres:
            break
        distance, cluster = nearest(centres, x, y)
        for index, (_, box, _) in enumerate(areas):
            if box and not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                continue
            if worst[index] is None or distance > worst[index][0]:
                worst[index] = (distance, name, x, y, cluster)
    figures["coverage"] = {}
    for (band, box, reach), record in zip(areas, worst):
        item = "coverage" if box is None else f"coverage {band}"
        details = [f"{len(unplaced)} design cells are not placed, {unplaced[0]} among them"] if unplaced else []
        if not centres:
            judge(item, False, "no complete cluster to measure from", details)
            continue
        if record is None:
            judge(item, False, f"no placed design cell has its centre in band {band}", details)
            continue
        distance, name, x, y, cluster = record
        figures["coverage"][band] = {"worst_um": round(distance, 3), "cell": name, "at": [round(x, 4), round(y, 4)],
                                     "nearest": cluster_name(cluster), "reach_um": reach}
        judge(item, distance <= reach and not unplaced,
              f"worst {distance:.2f} um, {name} at ({x:.3f}, {y:.3f}) to {cluster_name(cluster)}, "
              f"limit {reach:g} um", details)

    # Trace every spare pin
    nets, faults = spare_connections(layout, spares)
    inputs = 0
    for spare in sorted(idle.values(), key=lambda spare: spare.name):
        for pin in spare.macro.signal_pins("INPUT"):
            found = nets[(spare.name, pin)]
            inputs += 1
            if not found:
                faults.append(f"{spare.name} {pin} is open")
            elif found != [spare.tie_net]:
                faults.append(f"{spare.name} {pin} on {', '.join(describe(layout, net) for net in found)}, "
                              f"not its own {spare.tie_net}")
    judge("inputs", not faults, f"{inputs} {kind} inputs, each on its own tie net" if not faults else
          f"{plural(len(faults), 'fault')} among {inputs} spare inputs", faults)

    # Check that outputs are open but for the tie cells
    faults = []
    outputs = 0
    for spare in sorted(idle.values(), key=lambda spare: spare.name):
        for pin in spare.macro.signal_pins("OUTPUT"):
            found = nets[(spare.name, pin)]
            outputs += 1
            if spare.key == tie_key and not found:
                faults.append(f"{spare.name} {pin} is open, not on its own {spare.tie_net}")
            elif spare.key == tie_key and found != [spare.tie_net]:
                faults.append(f"{spare.name} {pin} on {', '.join(describe(layout, net) for net in found)}, "
                              f"not only its own {spare.tie_net}")
            elif spare.key != tie_key and found:
                faults.append(f"{spare.name} {pin} on {', '.join(describe(layout, net) for net in found)}")
    judge("outputs", not faults, f"{outputs} {kind} outputs, tie outputs on their own tie nets and the rest open"
          if not faults else f"{plural(len(faults), 'fault')} among {outputs} spare outputs", faults)

    # Hold every tie net to its own cluster
    faults = []
    for net in sorted(set(layout.tie_nets) | {f"{cluster_name(cluster)}_tie" for cluster in clusters}):
        cluster = tuple(int(part) for part in TIE_NET.match(net).groups())
        if cluster not in clusters:
            faults.append(f"{net} belongs to no cluster")
            continue
        if net not in layout.tie_nets:
            faults.append(f"no net {net}")
            continue
        expected = set()
        for spare in clusters[cluster].values():
            for pin in spare.macro.signal_pins("OUTPUT" if spare.key == tie_key else "INPUT"):
                expected.add((spare.name, pin))
        drivers = [(spare.name, pin) for spare in clusters[cluster].values() if spare.key == tie_key
                   for pin in spare.macro.signal_pins("OUTPUT")]
        if not drivers or not all(driver in layout.tie_nets[net] for driver in drivers):
            faults.append(f"{net} is not driven by its own tie cell")
        # A used tie cell gives the change its constant, so design pins may join its net
        if any(name in used for name, _ in drivers):
            continue
        for component, pin in layout.tie_nets[net]:
            if (component, pin) not in expected:
                faults.append(f"{net} also connects {'port ' + pin if component == 'PIN' else component + ' ' + pin}")
    for port, net in sorted(layout.ports.items()):
        if net and TIE_NET.match(net) and ("PIN", port) not in layout.tie_nets.get(net, []):
            faults.append(f"{net} also connects port {port}")
    judge("tie nets", not faults, f"{len(clusters)} tie nets, each with nothing but its own cluster's tie output "
          "and inputs" if not faults else f"{plural(len(faults), 'fault')} on {len(clusters)} tie nets", faults)

    # Check the spare flops against the scan chains and clock trees
    flops = [spare for spare in sorted(idle.values(), key=lambda spare: spare.name) if spare.macro.is_flop()]
    mix_flops = [key for key, master in mix.items() if master in macros and macros[master].is_flop()]
    faults = []
    for spare in flops:
        for pin in spare.macro.signal_pins("INPUT"):
            if nets[(spare.name, pin)] != [spare.tie_net]:
                faults.append(f"{spare.name} {pin} on {', '.join(nets[(spare.name, pin)]) or 'no net'}, "
                              f"not its own {spare.tie_net}")
        for pin in spare.macro.signal_pins("OUTPUT"):
            if nets[(spare.name, pin)]:
                faults.append(f"{spare.name} {pin} on {', '.join(nets[(spare.name, pin)])}")
    faults += [f"{name} in scan chain {chain}" for name, chain in layout.chained if name not in used]
    if mix_flops and not flops and not used:
        faults.append("no spare flop found")
    flop_inputs = sorted({pin for spare in flops for pin in spare.macro.signal_pins("INPUT")})
    flop_outputs = sorted({pin for spare in flops for pin in spare.macro.signal_pins("OUTPUT")})
    chains = "none in the DEF's scan chains" if layout.has_chains else "the DEF lists no scan chains"
    figures["spare_flops"] = len(flops)
    judge("scan and clock", not faults,
          f"{len(flops)} {kind} flops with {listing(flop_inputs)} on their own tie nets and {listing(flop_outputs)} "
          f"open, {chains}" if not faults else f"{plural(len(faults), 'fault')} on {len(flops)} spare flops", faults)
    figures["spare_inputs"] = inputs
    figures["spare_outputs"] = outputs

    # Compare with the placed layout
    if start is not None:
        check_masters(start, macros)
        start_spares = {name: component for name, component in start.components.items() if SPARE_NAME.match(name)}
        start_nets = {}
        for name, (master, _, _, _, _) in start_spares.items():
            for pin in macros[master].pins:
                start_nets[(name, pin)] = sorted(start.pin_nets(name, pin))
        faults = []
        for name in sorted(set(start_spares) | set(spares)):
            if name not in spares:
                faults.append(f"{name} is gone")
                continue
            if name not in start_spares:
                faults.append(f"{name} is new")
                continue
            before = start_spares[name]
            after = layout.components[name]
            if placement(before, start.units) != placement(after, layout.units):
                faults.append(f"{name} was {placement(before, start.units)}, now {placement(after, layout.units)}")
                continue
            rewired = [pin for pin in spares[name].macro.pins if start_nets.get((name, pin)) != nets[(name, pin)]]
            if name in used:
                if not rewired:
                    faults.append(f"{name} is listed as used, but its connections are those of {start.path}")
                continue
            for pin in rewired:
                faults.append(f"{name} {pin} was on {', '.join(start_nets.get((name, pin), [])) or 'no net'}, "
                              f"now on {', '.join(nets[(name, pin)]) or 'no net'}"
                              f"{', and it is not listed as used' if used else ''}")
        if used:
            text = (f"{len(idle)} unused spare cells with the same master, place, orientation, status and "
                    f"connections as in {start.path}, and {len(used)} used ones in their places")
        else:
            text = (f"{len(spares)} spare cells with the same master, place, orientation, status "
                    f"and connections as in {start.path}")
        judge("start", not faults, text if not faults else f"{plural(len(faults), 'difference')} from {start.path}",
              faults)

    return figures, items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path, help="layout to measure")
    parser.add_argument("--start", type=pathlib.Path, help="placed layout that the spares must still match")
    parser.add_argument("--mix", required=True, type=pathlib.Path, help="cells of a cluster and their masters")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro views")
    parser.add_argument("--max-share", type=float, default=0.02, help="spare area over design cell area")
    parser.add_argument("--reach", type=float, default=30.0, help="um, Manhattan, cell centre to cluster centre")
    parser.add_argument("--band", action="append", default=[], type=band_argument, help="NAME:x0,y0,x1,y1:REACH in um")
    parser.add_argument("--used", type=pathlib.Path, help="spares that a change has put to use, which needs --start")
    parser.add_argument("--json", type=pathlib.Path, help="file for the figures")
    arguments = parser.parse_args()
    if arguments.used and not arguments.start:
        parser.error("--used needs --start, the layout that the unused spares must still match")

    try:
        mix, tie_key = read_mix(arguments.mix)
        macros = read_lefs(arguments.lef)
        unknown = sorted(master for master in mix.values() if master not in macros)
        if unknown:
            raise CheckError(f"no LEF for the mix's {', '.join(unknown)}")
        used = read_used(arguments.used) if arguments.used else None
        layout = read_def(arguments.layout)
        start = read_def(arguments.start) if arguments.start else None
        figures, items = evaluate(layout, macros, mix, tie_key, arguments, start, used)
    except CheckError as error:
        if arguments.json:
            arguments.json.parent.mkdir(parents=True, exist_ok=True)
            arguments.json.write_text(json.dumps({"def": str(arguments.layout), "result": "FAIL",
                                                  "error": str(error)}, indent=1) + "\n")
        print(f"spare check: FAIL {error}")
        return 1

    # Print the figures
    rows = [("clusters, complete", figures["clusters_complete"]),
            ("clusters, incomplete", figures["clusters_incomplete"]),
            ("spare cells", figures["spare_cells"]),
            ("spare area", f"{figures['spare_area_um2']:.2f} um2"),
            ("design cells", figures["design_cells"]),
            ("design cell area", f"{figures['design_cell_area_um2']:.1f} um2"),
            ("spare share", f"{100 * figures['spare_share']:.2f}%")]
    for band, record in figures["coverage"].items():
        rows.append((f"worst distance, {band}",
                     f"{record['worst_um']:.2f} um, {record['cell']} at ({record['at'][0]:.3f}, {record['at'][1]:.3f})"))
    rows += [("spare inputs", figures["spare_inputs"]), ("spare outputs", figures["spare_outputs"]),
             ("spare flops", figures["spare_flops"])]
    if "spares_used" in figures:
        rows.append(("spares used", len(figures["spares_used"])))
    progress("figures")
    width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"  {label:<{width}}  {value}")
    for name, record in figures.get("spares_used", {}).items():
        pins = ", ".join(f"{pin} on {' '.join(nets) or 'no net'}" for pin, nets in sorted(record["pins"].items()))
        print(f"  used: {name} {record['master']}: {pins}")

    # Give the verdicts
    for item, good, text, details in items:
        print(f"spare check: {'PASS' if good else 'FAIL'} {item}: {text}")
        for line in details[:SHOWN]:
            print(f"    {line}")
        if len(details) > SHOWN:
            print(f"    and {len(details) - SHOWN} more")
    failed = [item for item, good, _, _ in items if not good]
    figures["items"] = {item: "PASS" if good else "FAIL" for item, good, _, _ in items}
    figures["result"] = "FAIL" if failed else "PASS"
    if arguments.json:
        arguments.json.parent.mkdir(parents=True, exist_ok=True)
        arguments.json.write_text(json.dumps(figures, indent=1) + "\n")
    if failed:
        print(f"spare check: FAIL {len(failed)} of {len(items)} items ({', '.join(failed)})")
        return 1
    print(f"spare check: PASS, {len(items)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
