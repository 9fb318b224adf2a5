#!/usr/bin/env python3
"""Nets that an ECO rerouted, against the nets that its patch touched."""

import argparse
import hashlib
import json
import re
import sys


def progress(text):
    print(f"eco reroutes: {text}", flush=True)


def read_nets(path):
    """Every regular net of a DEF: its connections and a hash of its wiring."""
    nets = {}
    components = {}
    units = 1000.0
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                if text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("NETS "):
                    section = "NETS"
                continue
            if section is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("END "):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)", body)
                place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
                if match:
                    components[match.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
                continue
            match = re.match(r"-\s+(\S+)\s*(.*);$", body)
            if not match:
                raise ValueError(f"{path}: cannot read net statement {body[:80]}")
            name, rest = match.groups()
            wiring_at = rest.find("+ ROUTED")
            pins = rest if wiring_at < 0 else rest[:wiring_at]
            wiring = "" if wiring_at < 0 else rest[wiring_at:]
            connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins))
            points = []
            last = (0, 0)
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", wiring):
                last = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                points.append(last)
            nets[name] = (connections, hashlib.sha256(wiring.encode()).hexdigest() if wiring else None, points)
    if not nets or not components:
        raise ValueError(f"{path} holds no nets or no components")
    return nets, components


def main():
    parser = argparse.ArgumentParser(description="Lists the nets whose wiring differs between the start and the "
                                     "final DEF of an ECO, split by whether the patch changed their pins.")
    parser.add_argument("--start", required=True, help="DEF the ECO started from")
    parser.add_argument("--final", required=True, help="DEF the ECO wrote")
    parser.add_argument("--report", required=True, help="file for the list of rerouted nets")
    parser.add_argument("--used", help="the ECO's used spares (JSON with a cells list of x and y), whose places "
                        "stand for new cells where the ECO adds none")
    args = parser.parse_args()

    progress(f"reading {args.start}")
    start, start_cells = read_nets(args.start)
    progress(f"reading {args.final}")
    final, final_cells = read_nets(args.final)
    new_cells = set(final_cells) - set(start_cells)
    new_places = [final_cells[cell] for cell in new_cells if final_cells[cell] and not cell.startswith("ECO_FILL")]
    if args.used:
        new_places += [(cell["x"], cell["y"]) for cell in json.load(open(args.used))["cells"]]
    if not new_places:
        raise ValueError("no new cell and no used spare to measure rerouted nets from")

    used_names = {cell["spare"] for cell in json.load(open(args.used))["cells"]} if args.used else set()
    rows = []
    for name in sorted(set(start) | set(final)):
        before = start.get(name)
        after = final.get(name)
        if before is not None and after is not None and before[:2] == after[:2]:
            continue
        if before is None:
            kind, cause = "new", "patch"
        elif after is None:
            kind, cause = "removed", "patch"
        elif before[0] != after[0]:
            kind, cause = "rerouted", "patch"
        elif any(cell in new_cells or cell in used_names for cell, _ in after[0]):
            kind, cause = "rerouted", "patch"
        else:
            kind, cause = "rerouted", "neighbour"
        distance = ""
        if cause == "neighbour" and new_places:
            points = before[2] + after[2]
            low_x, high_x = min(x for x, _ in points), max(x for x, _ in points)
            low_y, high_y = min(y for _, y in points), max(y for _, y in points)
            distance = f"{min(max(low_x - cx, 0, cx - high_x) + max(low_y - cy, 0, cy - high_y) for cx, cy in new_places):.1f}"
        rows.append((name, kind, cause, distance))

    with open(args.report, "w") as handle:
        handle.write("net\tchange\tcause\tnearest_new_cell_um\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    counts = {}
    for _, kind, cause, _ in rows:
        counts[(kind, cause)] = counts.get((kind, cause), 0) + 1
    for (kind, cause), count in sorted(counts.items()):
        progress(f"{count} nets {kind}, {'pins changed by the patch' if cause == 'patch' else 'pins unchanged'}")
    untouched = [(name, distance) for name, kind, cause, distance in rows if cause == "neighbour"]
    for name, distance in untouched:
        progress(f"rerouted with its pins unchanged: {name}, {distance} um from the nearest new cell or used spare")
    if untouched:
        progress(f"the wiring box of the farthest of them lies {max(float(d) for _, d in untouched):.1f} um from a new cell or used spare")
    progress(f"{len(rows)} nets differ, {len(untouched)} of them with pins the patch did not change; "
             f"list in {args.report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"eco reroutes: FAIL: {error}", flush=True)
        sys.exit(1)
