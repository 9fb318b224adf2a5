"""Tables of the ECO's spares for its run record: each used spare, and the spares of each cluster.

Reads the ECO stage's spares_used.json and the ECO'd top's final DEF, and writes two CSV files:
every used spare with its cluster, cell, master, function, place and the distance to its farthest
pin (Manhattan, from the spare's origin to the origin of the farthest other cell or the place of
the farthest port on any of its nets, both read from the DEF); and every cluster with its spares, the ones used (with their functions) and the ones left.
A spare is a component named spare_<row>_<column>_<cell>; the cluster's tie cell is counted as a
spare, since a change may use its constant.
"""
import argparse
import collections
import csv
import json
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_(\d+)_(\d+)_(\w+))\s+(\S+)")
PLACE = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Places of components and ports, and each net's members, from a DEF."""
    places, ports, nets = {}, {}, {}
    units = None
    section = None
    record = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = words[0]
            record = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            record.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(record)
                record = []
                name = text.split()[1]
                if section == "COMPONENTS":
                    match = PLACE.match(text)
                    if match:
                        places[name] = (int(match.group(2)), int(match.group(3)))
                elif section == "PINS":
                    match = PIN_PLACE.search(text)
                    if match:
                        ports[name] = (int(match.group(1)), int(match.group(2)))
                else:
                    nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
    if units is None:
        raise ValueError(f"{path} has no UNITS line")
    return units, places, ports, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--used", required=True, help="spares_used.json of the ECO stage")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO'd top")
    parser.add_argument("--used-csv", required=True)
    parser.add_argument("--clusters-csv", required=True)
    args = parser.parse_args()
    plan = json.load(open(args.used))
    cells = plan["cells"]
    if sorted(cell["spare"] for cell in cells) != sorted(plan["used"]):
        sys.exit("eco tables: the cells of spares_used.json are not its used list")
    clusters = collections.defaultdict(list)
    in_components = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = COMPONENT.match(line)
            if match:
                clusters[f"spare_{match.group(2)}_{match.group(3)}"].append((match.group(1), match.group(5)))
    if not clusters:
        sys.exit(f"eco tables: no spare in {args.def_file}")
    spares = {name for members in clusters.values() for name, _ in members}
    strangers = sorted(cell["spare"] for cell in cells if cell["spare"] not in spares)
    if strangers:
        sys.exit(f"eco tables: used spares not in the DEF: {' '.join(strangers)}")
    by_spare = {cell["spare"]: cell for cell in cells}
    units, places, ports, nets = read_def(args.def_file)
    farthest = {name: 0.0 for name in by_spare}
    for members in nets.values():
        inside = [inst for inst, _ in members if inst in by_spare]
        if not inside:
            continue
        points = [ports[pin] if inst == "PIN" else places[inst] for inst, pin in members]
        for name in inside:
            x, y = places[name]
            far = max(abs(px - x) + abs(py - y) for px, py in points) / units
            farthest[name] = max(farthest[name], far)
    header = f"# written by flow/eco_tables.py from {args.used} and {args.def_file}"
    with open(args.used_csv, "w", newline="") as handle:
        handle.write(header + "\n")
        writer = csv.writer(handle)
        writer.writerow(["spare", "cluster", "cell", "master", "function", "x_um", "y_um", "farthest_pin_um"])
        for cell in sorted(cells, key=lambda cell: (cell["cluster"], cell["spare"])):
            writer.writerow([cell["spare"], cell["cluster"], cell["cell"], cell["master"], cell["function"],
                             f"{cell['x']:.1f}", f"{cell['y']:.1f}", f"{farthest[cell['spare']]:.1f}"])
    with open(args.clusters_csv, "w", newline="") as handle:
        handle.write(header + "\n")
        writer = csv.writer(handle)
        writer.writerow(["cluster", "spares", "used", "left", "used_cells", "left_cells"])
        for cluster in sorted(clusters, key=lambda name: tuple(int(part) for part in name.split("_")[1:])):
            members = sorted(clusters[cluster])
            used = [name for name, _ in members if name in by_spare]
            left = [name for name, _ in members if name not in by_spare]
            writer.writerow([cluster, len(members), len(used), len(left),
                             " ".join(f"{name.split('_', 3)[3]}={by_spare[name]['function']}" for name in used),
                             " ".join(name.split("_", 3)[3] for name in left)])
    total = sum(len(members) for members in clusters.values())
    touched = sum(1 for members in clusters.values() if any(name in by_spare for name, _ in members))
    print(f"eco tables: {len(cells)} spares used in {touched} of {len(clusters)} clusters, "
          f"{total - len(cells)} of {total} left")


if __name__ == "__main__":
    main()
