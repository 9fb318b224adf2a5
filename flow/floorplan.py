#!/usr/bin/env python3
"""Floorplan outline and macro places."""

import argparse
import json
import math

import design_data as data

# Grids in um: a site, a row, sites and M5 tracks together, two rows, rows and M4 tracks together
SITE_X = 0.054
ROW_Y = 0.27
GRID_X = 0.432
GRID_Y = 0.54
MACRO_GRID_Y = 2.16


def cell_area(netlist, top, lef, settings):
    """Standard cell area after the scan swap, and the register count."""
    scan_map = dict(zip(*[iter(data.words(settings["scan_flop_map"]))] * 2))
    area = 0.0
    flops = 0
    macros = {}
    for master, count in netlist.flat_masters(top).items():
        if master not in lef.sizes:
            raise SystemExit(f"floorplan: no LEF for {master}")
        width, height = lef.sizes[master]
        if master in scan_map:
            width, height = lef.sizes[scan_map[master]]
            flops += count
        if height > 2 * ROW_Y:
            macros[master] = count
            continue
        area += count * width * height
    return area, flops, macros


def tap_area(core_width, core_height, lef, settings):
    """Taps every tap distance in each row, and an end cap at both ends."""
    width, height = lef.sizes[settings["tap_cell"]]
    rows = core_height / ROW_Y
    per_row = 2 + core_width / data.number(settings, "tap_distance")
    return rows * per_row * width * height


def fixed_outline(settings):
    """The outline fixed at RTL freeze, if the settings give one."""
    if "die_size" not in settings:
        return None
    width, height = (float(value) for value in data.words(settings["die_size"]))
    return width, height


def lane_outline(area, lef, settings):
    utilization = data.number(settings, "core_utilization")
    aspect = data.number(settings, "die_aspect")
    margin = data.number(settings, "core_margin")
    fixed = fixed_outline(settings)
    die_width = data.snap_down(math.sqrt(area / utilization / aspect), SITE_X)
    while True:
        # Keep the frozen outline, where more cells only raise the utilization
        if fixed:
            die_width, die_height = fixed
            core_width = die_width - 2 * margin
            core_height = die_height - 2 * margin
            used = area + tap_area(core_width, core_height, lef, settings)
            break
        die_height = data.snap(aspect * die_width, ROW_Y)
        core_width = die_width - 2 * margin
        core_height = die_height - 2 * margin
        used = area + tap_area(core_width, core_height, lef, settings)
        if used <= utilization * core_width * core_height:
            break
        die_width = round(die_width + SITE_X, 6)
    return {
        "die_area": [0, 0, die_width, die_height],
        "core_area": [margin, margin, round(die_width - margin, 6), round(die_height - margin, 6)],
        "utilization": used / (core_width * core_height),
        "tap_area": used - area,
    }


def sram_column(settings, sram_width):
    """Offsets and orientations of the five SRAMs of one column, west to east."""
    channel = data.number(settings, "sram_pin_channel")
    gap = data.number(settings, "sram_back_gap")
    roles = data.words(settings["sram_column_roles"])
    places = []
    x = 0.0
    for index, role in enumerate(roles):
        # Pairs face each other, odd positions keep their pins on the west edge
        orient = "MY" if index % 2 == 0 else "R0"
        places.append([role, x, orient])
        x += sram_width
        if index < len(roles) - 1:
            x += channel if index % 2 == 0 else gap
    return places, x


def top_outline(area, lef, settings, lane_master, sram_master):
    lane_width, lane_height = lef.sizes[lane_master]
    sram_width, sram_height = lef.sizes[sram_master]
    lanes = int(settings["lane_count"])
    margin = data.number(settings, "core_margin")
    channel_min = data.number(settings, "lane_channel_min")
    channel_max = data.number(settings, "lane_channel_max")
    pitch = data.snap_up(lane_width + channel_min, GRID_X)
    channel = round(pitch - lane_width, 6)
    if channel > channel_max:
        raise SystemExit(f"floorplan: lane channel {channel:.3f} um over {channel_max} um")
    row_width = lanes * pitch - channel
    column, column_width = sram_column(settings, sram_width)
    if column_width > 2 * pitch:
        raise SystemExit(f"floorplan: SRAM column {column_width:.2f} um wider than a lane pair")

    # Grow the two logic bands until the top's cells fit at its utilization
    band = data.number(settings, "band_min")
    halo = data.number(settings, "macro_halo")
    utilization = data.number(settings, "core_utilization")
    aspect = data.number(settings, "die_aspect")
    strip = data.number(settings, "phy_strip_height")
    row_y = data.snap_up(margin + strip + halo, MACRO_GRID_Y)
    fixed = fixed_outline(settings)
    while True:
        die_height = data.snap_up(row_y + lane_height + 2 * band + sram_height + margin, GRID_Y)
        die_width = data.snap_up(max(die_height / aspect, row_width + 2 * margin), GRID_X)

        # Keep the frozen outline, where more cells only raise the utilization
        if fixed:
            if die_width > fixed[0] or die_height > fixed[1]:
                raise SystemExit(f"floorplan: the stack needs {die_width:.3f} x {die_height:.3f} um, "
                                 f"over the fixed outline {fixed[0]} x {fixed[1]} um")
            die_width, die_height = fixed
        core = (die_width - 2 * margin) * (die_height - 2 * margin)
        lane_block = (row_width + 2 * halo) * (lane_height + halo)
        sram_block = lanes // 2 * len(column) * (sram_width + 2 * halo) * (sram_height + 2 * halo)
        free = core - lane_block - sram_block
        used = area + tap_area(die_width - 2 * margin, die_height - 2 * margin, lef, settings)
        if fixed or used <= utilization * free:
            break
        band += 1.0

    # Lanes in a row on the south edge above the PHY buffer strip, centered, with their pins on the
    # tracks of the top
    row_x = data.snap((die_width - row_width) / 2, GRID_X)
    lane_places = [[k, round(row_x + k * pitch, 6), row_y, "R0"] for k in range(lanes)]

    # SRAM columns above lane pairs, between the two bands
    sram_y = data.snap_up(row_y + lane_height + band, MACRO_GRID_Y)
    sram_places = []
    for j in range(lanes // 2):
        center = row_x + 2 * j * pitch + (2 * pitch - channel) / 2
        start = data.snap(center - column_width / 2, SITE_X)
        for role, offset, orient in column:
            sram_places.append([role, j, round(start + offset, 6), sram_y, orient])

    # Keep standard cells off the empty east end, past the last SRAM's pin channel, beside the last
    # lane, and in the west between the pin column and the west logic
    sram_width = lef.sizes[sram_master][0]
    logic_x = data.number(settings, "west_logic_x")
    logic_y0, logic_y1 = (float(value) for value in data.words(settings["west_logic_y"]))
    east = data.snap_up(max(place[2] for place in sram_places) + sram_width + halo
                        + data.number(settings, "east_channel"), SITE_X)

    return {
        "die_area": [0, 0, die_width, die_height],
        "core_area": [margin, margin, round(die_width - margin, 6), round(die_height - margin, 6)],
        "keepouts": [[east, margin, round(die_width - margin, 6), round(die_height - margin, 6)],
                     [round(margin + data.number(settings, "west_pin_column"), 6), margin, logic_x, round(die_height - margin, 6)],
                     [logic_x, margin, round(row_x - halo, 6), logic_y0],
                     [logic_x, logic_y1, round(row_x - halo, 6), round(die_height - margin, 6)],
                     [round(row_x + row_width + halo, 6), round(row_y - halo, 6), east, round(row_y + lane_height + halo, 6)]],
        "utilization": used / free,
        "tap_area": used - area,
        "lane_pitch": pitch,
        "lane_channel": channel,
        "lane_row": [row_x, row_y, round(row_x + row_width, 6), round(row_y + lane_height, 6)],
        "phy_strip": [margin, margin, round(die_width - margin, 6), round(row_y - halo, 6)],
        "lane_places": lane_places,
        "sram_places": sram_places,
        "band": band,
        "macro_halo": halo,
    }


def write_tcl(path, plan):
    with open(path, "w") as handle:
        handle.write("# Floorplan data\n")
        for key, value in plan.items():
            if isinstance(value, list):
                text = " ".join("{" + " ".join(str(item) for item in entry) + "}" if isinstance(entry, list)
                                else str(entry) for entry in value)
                handle.write(f"set {key} {{{text}}}\n")
            else:
                handle.write(f"set {key} {value}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = data.read_settings(args.level)
    lef = data.Lef([settings["tech_lef"]] + data.words(settings["cell_lefs"]) + args.macro_lef)
    netlist = data.Netlist(args.netlist)
    top = settings["top_module"]
    area, flops, macros = cell_area(netlist, top, lef, settings)
    print(f"floorplan: {args.level} cell area {area:.1f} um2 after scan, {flops} flops, macros {macros}")

    if args.level == "lnk_top":
        plan = top_outline(area, lef, settings, settings["lane_master"], settings["sram_master"])
    else:
        plan = lane_outline(area, lef, settings)
    plan = {"cell_area": round(area, 3), "flops": flops, **plan}
    plan["utilization"] = round(plan["utilization"], 4)
    plan["tap_area"] = round(plan["tap_area"], 3)

    die = plan["die_area"]
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, utilization {100 * plan['utilization']:.1f}%")
    write_tcl(args.tcl, plan)
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)


if __name__ == "__main__":
    main()
