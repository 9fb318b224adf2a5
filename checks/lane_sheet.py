#!/usr/bin/env python3
"""Per-lane sheet from flat timing."""

import argparse
import csv
import pathlib
import sys

LANES = range(8)
CORNERS = ("SS", "FF")

# Targets in ps
CORE_INSERTION = 590.0
CORE_SKEW = 100.0
TOP_BAND = (450.0, 590.0)
TOP_BAND_CORNER = "SS"
RX_INSERTION = 250.0
RX_SPREAD = 50.0
TX_WINDOW = 50.0
GRAY_DELAY = 400.0
GRAY_SKEW = 80.0

SECTIONS = {
    "func": {
        "clock_arrival.csv": ["pin", "lane", "kind", "clock", "edge", "early_ps", "late_ps"],
        "slack_clock.csv": ["clock", "check", "slack_ps", "endpoint"],
        "slack_lane.csv": ["lane", "check", "slack_ps", "endpoint"],
        "rx_capture.csv": ["lane", "port", "instance", "clock", "early_ps", "late_ps"],
        "tx_ports.csv": ["lane", "port", "kind", "transition", "clock", "source_edge", "early_ps", "late_ps"],
        "gray.csv": ["lane", "bus", "bit", "launch", "launch_clock", "launch_early_ps", "launch_late_ps",
                     "data_early_ps", "data_late_ps", "capture_clock", "capture_early_ps", "capture_late_ps"],
    },
    "shift": {
        "clock_arrival.csv": ["pin", "lane", "kind", "clock", "edge", "early_ps", "late_ps"],
        "slack_clock.csv": ["clock", "check", "slack_ps", "endpoint"],
        "slack_lane.csv": ["lane", "check", "slack_ps", "endpoint"],
        "tree_hold.csv": ["lane", "from_tree", "to_tree", "slack_ps", "failing_ends", "startpoint", "endpoint"],
    },
}

# Columns of the sheet: figure, heading, limit, kind of limit
LANE_FIGURES = [
    ("setup", "Setup slack", 0.0, "min"),
    ("hold", "Hold slack", 0.0, "min"),
    ("core_insertion", "core_clk insertion", CORE_INSERTION, "max"),
    ("rx_insertion", "rx_fclk insertion", RX_INSERTION, "max"),
    ("rx_spread", "rx_fclk capture spread", RX_SPREAD, "max"),
    ("tx_window", "tx_data to tx_fclk", TX_WINDOW, "max"),
    ("gray_delay", "Gray delay", GRAY_DELAY, "max"),
    ("gray_skew", "Gray bit skew", GRAY_SKEW, "max"),
    ("shift_hold", "Shift hold slack", 0.0, "min"),
    ("tree_hold", "Shift hold between trees", 0.0, "min"),
]


class SheetError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SheetError(f"{where}: '{text}' is not a number") from None


def read_section(folder, name, columns):
    path = folder / name
    if not path.is_file():
        raise SheetError(f"{path} is missing")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != columns:
            raise SheetError(f"{path}: columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    for index, row in enumerate(rows, start=2):
        if None in row or any(value is None for value in row.values()):
            raise SheetError(f"{path} line {index}: wrong number of fields")
    if not rows:
        raise SheetError(f"{path} is empty")
    return rows


def read_session(root, mode, corner):
    folder = root / f"{mode}_{corner}"
    complete = folder / "complete.txt"
    if not complete.is_file():
        raise SheetError(f"{folder}: the run did not complete")
    words = dict(line.split(None, 1) for line in complete.read_text().splitlines() if line.strip())
    if words.get("mode") != mode or words.get("corner") != corner:
        raise SheetError(f"{complete} names mode {words.get('mode')} and corner {words.get('corner')}")
    print(f"lane sheet: reading {folder}")
    return {name: read_section(folder, name, columns) for name, columns in SECTIONS[mode].items()}


def mid(row, prefix=""):
    where = row.get("pin") or row.get("bit") or row.get("port") or "row"
    early = number(row[prefix + "early_ps"], where)
    late = number(row[prefix + "late_ps"], where)
    return (early + late) / 2


def spread(values):
    return max(values) - min(values)


def lane_slack(rows, lane, check, where):
    found = [row for row in rows if row["lane"] == str(lane) and row["check"] == check]
    if len(found) != 1 or found[0]["slack_ps"] == "":
        raise SheetError(f"{where}: no {check} slack for lane {lane}")
    return number(found[0]["slack_ps"], where)


def func_figures(session, corner):
    """Figures of the functional mode at one corner, by lane and for the whole design."""
    lanes = {lane: {} for lane in LANES}
    design = {}
    where = f"func {corner}"
    arrivals = session["clock_arrival.csv"]

    core = [row for row in arrivals if row["clock"] == "core_clk"]
    if not core:
        raise SheetError(f"{where}: no core_clk arrivals")
    latest = max(core, key=lambda row: number(row["late_ps"], row["pin"]))
    design["core_insertion"] = number(latest["late_ps"], latest["pin"])
    design["core_insertion_at"] = latest["pin"]
    ordered = sorted(core, key=mid)
    design["core_skew"] = mid(ordered[-1]) - mid(ordered[0])
    design["core_skew_at"] = f"{ordered[0]['pin']} to {ordered[-1]['pin']}"
    design["core_sinks"] = len(core)
    top_core = [row for row in core if row["lane"] == "top"]
    design["top_core_insertion"] = max(number(row["late_ps"], row["pin"]) for row in top_core) if top_core else None
    top_sinks = [row for row in top_core if row["kind"] in ("flop", "sram")]
    if not top_sinks:
        raise SheetError(f"{where}: no core_clk flop or SRAM at the top")
    # A pin's insertion is its late arrival, as for the whole tree
    earliest = min(top_sinks, key=lambda row: number(row["late_ps"], row["pin"]))
    latest_top = max(top_sinks, key=lambda row: number(row["late_ps"], row["pin"]))
    design["top_band_low"] = number(earliest["late_ps"], earliest["pin"])
    design["top_band_low_at"] = earliest["pin"]
    design["top_band_high"] = number(latest_top["late_ps"], latest_top["pin"])
    design["top_band_high_at"] = latest_top["pin"]
    sram_rows = [row for row in core if row["kind"] == "sram"]
    design["srams"] = len(sram_rows)
    if len(sram_rows) != 20:
        raise SheetError(f"{where}: core_clk reaches {len(sram_rows)} SRAM clock pins, not 20")

    for lane in LANES:
        figures = lanes[lane]
        figures["setup"] = lane_slack(session["slack_lane.csv"], lane, "setup", where)
        figures["hold"] = lane_slack(session["slack_lane.csv"], lane, "hold", where)

        lane_core = [row for row in core if row["lane"] == str(lane)]
        if not lane_core:
            raise SheetError(f"{where}: no core_clk sink in lane {lane}")
        figures["core_insertion"] = max(number(row["late_ps"], row["pin"]) for row in lane_core)

        rx_clock = f"lane{lane}_rx_fclk"
        rx_sinks = [row for row in arrivals if row["clock"] == rx_clock]
        if not rx_sinks:
            raise SheetError(f"{where}: no {rx_clock} sink")
        figures["rx_insertion"] = max(number(row["late_ps"], row["pin"]) for row in rx_sinks)
        capture = [row for row in session["rx_capture.csv"] if row["lane"] == str(lane) and row["clock"] == rx_clock]
        if len(capture) < 64:
            raise SheetError(f"{where}: lane {lane} has {len(capture)} receive capture flops on {rx_clock}")
        figures["rx_spread"] = spread([mid(row) for row in capture])

        # Compare the data with the forwarded clock edge that the same tx_clk edge makes
        tx_rows = [row for row in session["tx_ports.csv"] if row["lane"] == str(lane)]
        data = [row for row in tx_rows if row["kind"] == "data"]
        launch_edges = {row["source_edge"] for row in data}
        clock = [row for row in tx_rows if row["kind"] == "clock" and row["source_edge"] in launch_edges]
        if len({row["port"] for row in data}) != 64 or not clock:
            raise SheetError(f"{where}: lane {lane} has {len(data)} transmit data arrivals and {len(clock)} "
                             f"forwarded clock edges launched with them")
        common = [row for row in tx_rows if row["kind"] == "common"]
        if len(common) != 1:
            raise SheetError(f"{where}: lane {lane} has {len(common)} shared clock pins for its transmit window")
        shared_early = number(common[0]["early_ps"], common[0]["port"])
        shared_late = number(common[0]["late_ps"], common[0]["port"])
        window = data + clock
        figures["tx_window"] = (max(number(row["late_ps"], row["port"]) - shared_late for row in window)
                                - min(number(row["early_ps"], row["port"]) - shared_early for row in window))

        gray = [row for row in session["gray.csv"] if row["lane"] == str(lane)]
        buses = {}
        for row in gray:
            buses.setdefault(row["bus"], []).append(row)
        if len(buses) != 4 or any(len(bits) < 2 for bits in buses.values()):
            raise SheetError(f"{where}: lane {lane} has Gray buses {sorted(buses)} with "
                             f"{[len(bits) for bits in buses.values()]} bits")
        figures["gray_delay"] = max(number(row["data_late_ps"], row["bit"]) - number(row["launch_late_ps"], row["bit"])
                                    for row in gray)
        figures["gray_skew"] = max(spread([mid(row, "data_") - mid(row, "capture_") for row in bits])
                                   for bits in buses.values())
    design["clocks"] = session["slack_clock.csv"]
    return lanes, design


def shift_figures(session, corner, lanes):
    where = f"shift {corner}"
    for lane in LANES:
        lanes[lane]["shift_hold"] = lane_slack(session["slack_lane.csv"], lane, "hold", where)
        pairs = [row for row in session["tree_hold.csv"] if row["lane"] == str(lane)]
        trees = {(row["from_tree"], row["to_tree"]) for row in pairs}
        expected = {pair for tree in ("rx", "tx", "ring") for pair in (("core", tree), (tree, "core"))}
        if trees != expected:
            raise SheetError(f"{where}: lane {lane} has tree pairs {sorted(trees)}")
        slacks = [number(row["slack_ps"], f"lane {lane}") for row in pairs if row["slack_ps"] != ""]
        if not slacks:
            raise SheetError(f"{where}: lane {lane} has no path between its clock trees")
        lanes[lane]["tree_hold"] = min(slacks)
    return session["slack_clock.csv"]


def verdict(value, limit, kind):
    if value is None:
        return "missing"
    good = value >= limit if kind == "min" else value <= limit
    return "pass" if good else "FAIL"


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=pathlib.Path, help="folder of the flat timing runs")
    parser.add_argument("--rst", required=True, type=pathlib.Path)
    parser.add_argument("--csv", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    # Read every run
    records = []
    failures = []
    try:
        sessions = {(mode, corner): read_session(arguments.reports, mode, corner)
                    for mode in ("func", "shift") for corner in CORNERS}
        results = {}
        for corner in CORNERS:
            lanes, design = func_figures(sessions[("func", corner)], corner)
            shift_clocks = shift_figures(sessions[("shift", corner)], corner, lanes)
            results[corner] = (lanes, design, shift_clocks)
    except SheetError as error:
        print(f"lane sheet: FAIL {error}")
        return 1

    # Judge each lane
    sheet_rows = []
    for lane in LANES:
        for corner in CORNERS:
            figures = results[corner][0][lane]
            row = [str(lane), corner]
            for figure, _, limit, kind in LANE_FIGURES:
                value = figures.get(figure)
                result = verdict(value, limit, kind)
                records.append((f"lane{lane}", corner, figure, value, limit, kind, result))
                if result != "pass":
                    failures.append(f"lane {lane} {corner} {figure} {value:.1f} ps, limit {limit:.0f}")
                row.append(f"{value:.1f}" if result == "pass" else f"**{value:.1f}**")
            sheet_rows.append(row)

    # Judge the whole tree and every clock
    design_rows = []
    for corner in CORNERS:
        lanes, design, shift_clocks = results[corner]
        for figure, limit in (("core_insertion", CORE_INSERTION), ("core_skew", CORE_SKEW)):
            value = design[figure]
            result = verdict(value, limit, "max")
            records.append(("all", corner, figure, value, limit, "max", result))
            if result != "pass":
                failures.append(f"{corner} {figure} {value:.1f} ps over {design['core_sinks']} sinks, limit {limit:.0f}")
            design_rows.append([corner, figure, f"{value:.1f}", f"{limit:.0f}", result, design[figure + "_at"]])
        # Hold the top's own flops and SRAM clock pins to the planned band at the slow corner
        if corner == TOP_BAND_CORNER:
            for figure, limit, kind in (("top_band_low", TOP_BAND[0], "min"), ("top_band_high", TOP_BAND[1], "max")):
                value = design[figure]
                result = verdict(value, limit, kind)
                records.append(("top", corner, figure, value, limit, kind, result))
                if result != "pass":
                    failures.append(f"{corner} {figure} {value:.1f} ps at {design[figure + '_at']}, "
                                    f"limit {'>=' if kind == 'min' else '<='} {limit:.0f}")
                design_rows.append([corner, figure, f"{value:.1f}", f"{'>=' if kind == 'min' else '<='} {limit:.0f}",
                                    result, design[figure + "_at"]])
        for mode, rows in (("func", design["clocks"]), ("shift", shift_clocks)):
            for row in rows:
                value = number(row["slack_ps"], row["clock"]) if row["slack_ps"] else None
                result = verdict(value, 0.0, "min")
                figure = f"{mode} {row['check']} {row['clock']}"
                records.append((f"clock:{row['clock']}", corner, f"{mode}_{row['check']}", value, 0.0, "min", result))
                if result != "pass":
                    failures.append(f"{corner} {figure} slack {row['slack_ps']} ps at {row['endpoint']}")
                design_rows.append([corner, figure, row["slack_ps"] or "none", "0", result, row["endpoint"]])

    # Write the sheet
    arguments.csv.parent.mkdir(parents=True, exist_ok=True)
    with arguments.csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["scope", "corner", "figure", "value_ps", "limit_ps", "limit_kind", "result"])
        for scope, corner, figure, value, limit, kind, result in records:
            writer.writerow([scope, corner, figure, "" if value is None else f"{value:.1f}", f"{limit:.1f}", kind, result])

    headings = ["Lane", "Corner"] + [heading for _, heading, _, _ in LANE_FIGURES]
    limits = ["Limit", ""] + [f"{'>=' if kind == 'min' else '<='} {limit:.0f}" for _, _, limit, kind in LANE_FIGURES]
    text = [
        "Per-lane sheet",
        "==============",
        "",
        "Flat timing of the top with all eight lanes, from the final netlists and extracted",
        "parasitics, in ps, with 5% OCV. Figures that miss their target are in bold.",
        "",
        "Insertion is the latest arrival at a clock pin. Clock spreads and the Gray bit skew take",
        "each pin midway between its early and late arrival. The transmit window spans the",
        "earliest to the latest arrival, OCV included, of the 64 data pins and of the",
        "tx_fclk edge that the same tx_clk edge makes, each counted from the last clock pin that",
        "they share. The Gray delay runs from the launching register's clock pin to the first",
        "synchronizer stage.",
        "",
        table(headings, [limits] + sheet_rows),
        "",
        "Whole design",
        "------------",
        "",
        table(["Corner", "Figure", "Value", "Limit", "Result", "Where"], design_rows),
        "",
    ]
    if failures:
        text += ["Misses", "------", ""] + [f"- {line}" for line in failures] + [""]
    arguments.rst.write_text("\n".join(text))
    print(f"lane sheet: wrote {arguments.rst} and {arguments.csv}")

    for line in failures:
        print(f"lane sheet: miss {line}")
    if failures:
        print(f"lane sheet: FAIL {len(failures)} misses")
        return 1
    print("lane sheet: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
