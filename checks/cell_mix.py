#!/usr/bin/env python3
"""SLVT share, partition utilization and lane channels."""

import argparse
import pathlib
import re
import sys

SLVT_SHARE = 32.0
UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL = 12.0
LANES = 8

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
SPARE = re.compile(r"^\\?spare_")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(", re.M)


class CheckError(Exception):
    pass


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path.read_text()


def netlist_cells(path, blocks):
    """Design cells of a netlist by threshold flavor, and its spare cells by master, without
    physical-only cells and blocks."""
    text = read(path)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, expected one flat module")
    flavors = {}
    spares = {}
    unknown = set()
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        if cell in blocks:
            continue
        match = STANDARD_CELL.match(cell)
        if not match:
            unknown.add(cell)
            continue
        if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
            continue
        if SPARE.match(name):
            spares[cell] = spares.get(cell, 0) + 1
            continue
        flavors[match.group(1)] = flavors.get(match.group(1), 0) + 1
    if unknown:
        raise CheckError(f"{path}: cells of no known kind: {', '.join(sorted(unknown)[:5])}")
    if not flavors:
        raise CheckError(f"{path}: no standard cell instance")
    return flavors, spares


def spare_area(spares, macros, path):
    """Area of spare cells from their masters' LEF sizes."""
    missing = sorted(master for master in spares if master not in macros)
    if missing:
        raise CheckError(f"{path}: no LEF for spare masters {', '.join(missing[:5])}")
    return sum(count * macros[master][0] * macros[master][1] for master, count in spares.items())


def lef_views(paths):
    """Size and class of every macro, and the height of every site, in the LEF files."""
    macros = {}
    sites = {}
    for path in paths:
        text = read(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if not size or not kind:
                raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
            macros[name] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            if size:
                sites[name] = float(size.group(2))
    if not macros:
        raise CheckError("no macro in the LEF files")
    return macros, sites


def def_design(path):
    """Units, rows and components of a DEF file."""
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    rows = [(float(x) / scale, float(y) / scale, site, int(count), float(step) / scale)
            for site, x, y, count, step in
            re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0\s*;", text, re.M)]
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise CheckError(f"{path}: cannot read component '{statement[:60]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[match.group(1)] = {
            "master": match.group(2),
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return rows, components


def utilization(path, macros, sites):
    """Cells, taps and macros over the core, with the core taken as the rows' extent, and the
    spare cells' area apart."""
    rows, components = def_design(path)
    if not rows:
        raise CheckError(f"{path}: no rows")
    for _, _, site, _, _ in rows:
        if site not in sites:
            raise CheckError(f"{path}: no LEF for site {site}")
    left = min(x for x, _, _, _, _ in rows)
    bottom = min(y for _, y, _, _, _ in rows)
    right = max(x + count * step for x, _, _, count, step in rows)
    top = max(y + sites[site] for _, y, site, _, _ in rows)
    core = (right - left) * (top - bottom)
    used = 0.0
    spare = 0.0
    for name, component in components.items():
        if component["master"] not in macros:
            raise CheckError(f"{path}: no LEF for {component['master']} ({name})")
        width, height, kind = macros[component["master"]]
        if kind.startswith("CORE SPACER"):
            continue
        if SPARE.match(name):
            spare += width * height
            continue
        used += width * height
    return 100.0 * used / core, core, spare


def channels(path, macros, master):
    """Gaps between the lane instances, west to east."""
    _, components = def_design(path)
    lanes = sorted((component["x"], component["y"], component["orient"], name)
                   for name, component in components.items()
                   if re.fullmatch(r"u_lane\d+", name) and component["master"] == master)
    if len(lanes) != LANES:
        raise CheckError(f"{path}: {len(lanes)} placed instances of {master}, expected {LANES}")
    if any(x is None for x, _, _, _ in lanes):
        raise CheckError(f"{path}: a lane is not placed")
    if len({y for _, y, _, _ in lanes}) != 1:
        raise CheckError(f"{path}: the lanes do not stand in one row")
    width, height, _ = macros[master]
    gaps = []
    for (x, _, orient, name), (next_x, _, _, next_name) in zip(lanes, lanes[1:]):
        span = height if orient in ("E", "W", "FE", "FW") else width
        gaps.append((name, next_name, next_x - (x + span)))
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-floorplan-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lane-master", default="lnk_lane")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    results = []

    def judge(name, value, limit, good, text):
        results.append((name, value, limit, good))
        print(f"cell mix: {'pass' if good else 'FAIL'} {text}")

    try:
        macros, sites = lef_views(arguments.lef)
        block_names = {name for name, (_, _, kind) in macros.items() if kind.startswith("BLOCK")}
        if arguments.lane_master not in block_names:
            raise CheckError(f"no LEF of {arguments.lane_master}")

        # Count threshold flavors at each level and over the whole port, spares apart
        print("cell mix: counting cells")
        lane, lane_spares = netlist_cells(arguments.lane_netlist, block_names)
        top, top_spares = netlist_cells(arguments.top_netlist, block_names)
        whole = {flavor: top.get(flavor, 0) + LANES * lane.get(flavor, 0) for flavor in set(lane) | set(top)}
        lane_spare_area = spare_area(lane_spares, macros, arguments.lane_netlist)
        top_spare_area = spare_area(top_spares, macros, arguments.top_netlist)
        spare_counts = {
            "lane": (sum(lane_spares.values()), lane_spare_area),
            "top": (sum(top_spares.values()), top_spare_area),
            "port": (sum(top_spares.values()) + LANES * sum(lane_spares.values()),
                     top_spare_area + LANES * lane_spare_area),
        }
        for name, flavors in (("lane", lane), ("top", top), ("port", whole)):
            total = sum(flavors.values())
            share = 100.0 * flavors.get("SL", 0) / total
            results.append((f"design_cells_{name}", total, None, True))
            judge(f"slvt_share_{name}", share, SLVT_SHARE, share <= SLVT_SHARE,
                  f"{name}: {flavors.get('SL', 0)} SLVT of {total} cells, {share:.1f}%, limit {SLVT_SHARE:.0f}%")
        for name, (count, area) in spare_counts.items():
            results.append((f"spare_cells_{name}", count, None, True))
            results.append((f"spare_area_{name}_um2", area, None, True))
            print(f"cell mix: report {name} spares: {count} cells, {area:.2f} um2, left out of the design cells above")

        # Size the lane at the floorplan and report it as built
        print("cell mix: measuring utilization")
        planned, _, _ = utilization(arguments.lane_floorplan_def, macros, sites)
        judge("lane_utilization_floorplan", planned, UTILIZATION, abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"lane at the floorplan: {planned:.1f}%, target {UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE:.0f}")
        final, core, spare = utilization(arguments.lane_def, macros, sites)
        results.append(("lane_utilization_final", final, None, True))
        results.append(("lane_spare_utilization_final", 100.0 * spare / core, None, True))
        print(f"cell mix: report lane as built: {final:.1f}% of {core:.1f} um2, "
              f"spares {spare:.2f} um2 ({100.0 * spare / core:.2f}%) besides")
        top_final, top_core, top_spare = utilization(arguments.top_def, macros, sites)
        results.append(("top_utilization_final", top_final, None, True))
        results.append(("top_spare_utilization_final", 100.0 * top_spare / top_core, None, True))
        print(f"cell mix: report top as built, lanes and SRAMs included: {top_final:.1f}% of {top_core:.1f} um2, "
              f"spares {top_spare:.2f} um2 ({100.0 * top_spare / top_core:.2f}%) besides")

        # Measure the channels between lanes
        print("cell mix: measuring lane channels")
        for name, next_name, gap in channels(arguments.top_def, macros, arguments.lane_master):
            judge(f"channel_{name}_{next_name}", gap, CHANNEL, 0.0 <= gap <= CHANNEL,
                  f"channel {name} to {next_name}: {gap:.3f} um, limit {CHANNEL:.0f} um")
    except CheckError as error:
        print(f"cell mix: FAIL {error}")
        return 1

    # Write the report
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    lines = ["figure,value,limit,result"]
    for name, value, limit, good in results:
        lines.append(f"{name},{value:.3f},{'' if limit is None else limit},{'report' if limit is None else 'pass' if good else 'FAIL'}")
    arguments.report.write_text("\n".join(lines) + "\n")
    failures = [name for name, _, _, good in results if not good]
    if failures:
        print(f"cell mix: FAIL {len(failures)} misses ({', '.join(failures)})")
        return 1
    print("cell mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
