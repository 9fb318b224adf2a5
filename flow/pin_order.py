#!/usr/bin/env python3
"""PHY-side pin order of the routed top."""

import argparse
import csv
import re
import sys
import textwrap

# The PHY's own order of one lane's pins, west to east
PHY_ORDER = ([f"rx_data[{bit}]" for bit in range(32)] + ["rx_fclk"]
             + [f"rx_data[{bit}]" for bit in range(32, 64)]
             + [f"tx_data[{bit}]" for bit in range(32)] + ["tx_clk", "tx_fclk"]
             + [f"tx_data[{bit}]" for bit in range(32, 64)])

LANE_PIN = re.compile(r"^lane(\d+)_(.+)$")


class Refused(Exception):
    pass


def transform(orient, x, y):
    """A shape point turned by a DEF orientation about the placement point."""
    table = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orient not in table:
        raise Refused(f"unknown orientation {orient}")
    return table[orient]


def read_def(path, instance_pattern):
    """Die, tracks, lane instances and lane pins of a DEF, up to the end of its pins."""
    layout = {"units": None, "die": None, "tracks": {}, "lanes": {}, "pins": {}}
    instance = re.compile(r"^\s*-\s+" + instance_pattern.replace("{k}", r"(\d+)")
                          + r"\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "TRACKS":
                # TRACKS X|Y start DO count STEP step LAYER name ...
                for layer in words[words.index("LAYER") + 1:-1]:
                    layout["tracks"].setdefault((layer, words[1]), []).append((int(words[2]), int(words[4]),
                                                                               int(words[6])))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "PINS":
                section = "pins"
            elif words[0] == "END" and words[1] in ("COMPONENTS", "PINS"):
                if words[1] == "PINS":
                    break
                section = None
            elif section == "components":
                match = instance.match(line)
                if match:
                    k, master, x, y, orient = match.groups()
                    layout["lanes"][int(k)] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
            elif section == "pins":
                if words[0] == "-":
                    pin = None
                    match = LANE_PIN.match(words[1])
                    if match:
                        pin = {"name": words[1], "lane": int(match.group(1)), "port": match.group(2),
                               "direction": None, "shapes": [], "place": None}
                        layout["pins"][words[1]] = pin
                if pin is None:
                    continue
                if "DIRECTION" in words:
                    pin["direction"] = words[words.index("DIRECTION") + 1]
                if "LAYER" in words:
                    at = words.index("LAYER")
                    numbers = [int(word) for word in re.findall(r"-?\d+", " ".join(words[at + 2:]))]
                    pin["shapes"].append((words[at + 1], numbers[:4]))
                for keyword in ("FIXED", "PLACED", "COVER"):
                    if keyword in words:
                        at = words.index(keyword)
                        pin["place"] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
    for key in ("units", "die"):
        if layout[key] is None:
            raise Refused(f"{path} has no {key.upper()}")
    return layout


def read_lef_pins(path, macro):
    """South-edge rectangles of a macro's pins in a LEF, in um."""
    pins = {}
    size = None
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin].append((layer, [float(word) for word in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None:
        raise Refused(f"{path} has no macro {macro}")
    return size, pins


def on_track(layout, layer, axis, value):
    for start, count, step in layout["tracks"].get((layer, axis), []):
        if value >= start and (value - start) % step == 0 and (value - start) // step < count:
            return True
    return False


def pin_table(layout, lane_count):
    """Pins of every lane with their centre and width, checked against the tracks and the die edge."""
    unit = layout["units"]
    die = layout["die"]
    found = sorted({pin["lane"] for pin in layout["pins"].values()})
    if found != list(range(lane_count)):
        raise Refused(f"lanes {found} have PHY pins, expected 0 to {lane_count - 1}")
    rows = []
    for k in range(lane_count):
        names = {pin["port"] for pin in layout["pins"].values() if pin["lane"] == k}
        missing = [name for name in PHY_ORDER if name not in names]
        extra = sorted(names - set(PHY_ORDER))
        if missing or extra:
            raise Refused(f"lane {k}: missing {missing[:4]}, not PHY pins {extra[:4]}")
        for name in PHY_ORDER:
            pin = layout["pins"][f"lane{k}_{name}"]
            if pin["place"] is None or len(pin["shapes"]) != 1:
                raise Refused(f"{pin['name']} has {len(pin['shapes'])} shapes and "
                              f"{'a' if pin['place'] else 'no'} place, expected one of each")
            layer, (x1, y1, x2, y2) = pin["shapes"][0]
            px, py, orient = pin["place"]
            corners = [transform(orient, x1, y1), transform(orient, x2, y2)]
            left = px + min(c[0] for c in corners)
            right = px + max(c[0] for c in corners)
            bottom = py + min(c[1] for c in corners)
            top = py + max(c[1] for c in corners)
            centre_x2 = left + right
            if bottom != die[1]:
                raise Refused(f"{pin['name']} is not on the south edge (bottom at {bottom / unit} um)")
            if centre_x2 % 2 or not on_track(layout, layer, "X", centre_x2 // 2):
                raise Refused(f"{pin['name']} at x {centre_x2 / 2 / unit:.4f} um is off the {layer} tracks")
            rows.append({"lane": k, "pin": name, "port": pin["name"], "direction": pin["direction"],
                         "layer": layer, "x2": centre_x2, "y2": bottom + top, "width": right - left,
                         "height": top - bottom})
    return rows


def check_order(rows, lane_count, unit):
    """PHY order inside each lane, lanes west to east, and one pitch for every pin."""
    by_lane = [[row for row in rows if row["lane"] == k] for k in range(lane_count)]
    for k, lane in enumerate(by_lane):
        ordered = sorted(lane, key=lambda row: row["x2"])
        for index, (want, row) in enumerate(zip(lane, ordered)):
            if want is not row:
                raise Refused(f"lane {k}: {row['pin']} is pin {index} from the west, "
                              f"where the PHY order has {want['pin']}")
        for west, east in zip(ordered, ordered[1:]):
            if west["x2"] == east["x2"]:
                raise Refused(f"lane {k}: {west['pin']} and {east['pin']} share x")
    for k in range(1, lane_count):
        if by_lane[k][0]["x2"] <= by_lane[k - 1][-1]["x2"]:
            raise Refused(f"lane {k} is not east of lane {k - 1}")
    pitch2 = by_lane[1][0]["x2"] - by_lane[0][0]["x2"] if lane_count > 1 else 0
    for k in range(1, lane_count):
        for west, east in zip(by_lane[k - 1], by_lane[k]):
            if east["x2"] - west["x2"] != pitch2:
                raise Refused(f"lane {k}: {east['pin']} is {(east['x2'] - west['x2']) / 2 / unit} um east of "
                              f"lane {k - 1}'s, where lane 1 stands {pitch2 / 2 / unit} um east of lane 0")
            if (east["y2"], east["width"], east["height"], east["layer"]) != \
                    (west["y2"], west["width"], west["height"], west["layer"]):
                raise Refused(f"lane {k}: {east['pin']} differs from lane {k - 1}'s in layer, size or y")
    return by_lane, pitch2 / 2


def check_lanes(layout, by_lane, pitch, lane_lef):
    """Lane instances at the pin pitch, each PHY pin straight below the lane's own pin."""
    unit = layout["units"]
    lanes = layout["lanes"]
    if sorted(lanes) != list(range(len(by_lane))):
        raise Refused(f"lane instances {sorted(lanes)} do not match the lanes with PHY pins")
    for k in range(1, len(by_lane)):
        step = lanes[k]["x"] - lanes[k - 1]["x"]
        if step != pitch or lanes[k]["y"] != lanes[0]["y"]:
            raise Refused(f"lane instance {k} stands {step / unit} um east of lane {k - 1}, "
                          f"and the pins repeat at {pitch / unit} um")
    if lane_lef is None:
        return
    size, lef_pins = read_lef_pins(lane_lef, lanes[0]["master"])
    width = round(size[0] * unit)
    for k, lane in enumerate(by_lane):
        place = lanes[k]
        if place["orient"] not in ("N", "FN"):
            raise Refused(f"lane {k} is placed {place['orient']}, which turns its PHY edge off the south")
        for row in lane:
            shapes = lef_pins.get(row["pin"], [])
            if len(shapes) != 1:
                raise Refused(f"lane pin {row['pin']} has {len(shapes)} shapes in {lane_lef}")
            layer, (x1, _, x2, _) = shapes[0]
            centre2 = round((x1 + x2) * unit)
            if place["orient"] == "FN":
                centre2 = 2 * width - centre2
            if 2 * place["x"] + centre2 != row["x2"] or layer != row["layer"]:
                raise Refused(f"{row['port']} at x {row['x2'] / 2 / unit} um is not below the lane's "
                              f"{row['pin']} at {(2 * place['x'] + centre2) / 2 / unit} um on {layer}")


def um(value, unit):
    return f"{value / unit:.3f}"


def write_csv(path, rows, unit, lanes):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["lane", "order", "pin", "port", "direction", "layer", "x_um", "y_um", "width_um",
                         "x_in_lane_um"])
        for row in rows:
            order = PHY_ORDER.index(row["pin"])
            writer.writerow([row["lane"], order, row["pin"], row["port"], row["direction"], row["layer"],
                             um(row["x2"] / 2, unit), um(row["y2"] / 2, unit), um(row["width"], unit),
                             um(row["x2"] / 2 - lanes[row["lane"]]["x"], unit)])


def write_rst(path, by_lane, pitch, layout, command, run):
    unit = layout["units"]
    lanes = layout["lanes"]
    die = layout["die"]
    lane0 = by_lane[0]
    header = ["Pin", "Dir", "Layer", "Width", "y", "In lane"] + [f"Lane {k}" for k in range(len(by_lane))]
    body = []
    for index, row in enumerate(lane0):
        body.append([row["pin"], {"INPUT": "in", "OUTPUT": "out"}.get(row["direction"], str(row["direction"]).lower()), row["layer"],
                     um(row["width"], unit), um(row["y2"] / 2, unit), um(row["x2"] / 2 - lanes[0]["x"], unit)]
                    + [um(lane[index]["x2"] / 2, unit) for lane in by_lane])
    widths = [max(len(text) for text in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    first, last = lane0[0], lane0[-1]
    source = f" of run {run}" if run else ""
    with open(path, "w") as handle:
        handle.write(f".. Generated by {command}{source}. Do not edit.\n\n")
        handle.write("PHY-side pin order\n------------------\n\n")
        handle.write(textwrap.fill(
            f"The PHY pins of the {len(by_lane)} lanes are top ports on the south edge of the die, one "
            f"pin of {um(first['width'], unit)} um by {um(first['height'], unit)} um on {first['layer']} per signal, each "
            f"on a routing track. The lanes repeat at a pitch of {um(pitch, unit)} um. Lane 0 "
            f"starts {um(lanes[0]['x'] - die[0], unit)} um from the west edge of the die, and its first pin "
            f"({first['pin']}) is centred {um(first['x2'] / 2 - die[0], unit)} um from that edge. Within a lane "
            f"the pins span {um((last['x2'] - first['x2']) / 2, unit)} um.", 100) + "\n\n")
        handle.write(textwrap.fill(
            "The table gives each pin in the PHY's order from west to east, with its centre x in um from "
            "the west edge of the die for every lane, its offset from the west edge of its own lane, and "
            "the centre y of its shape. A pin's top port is named with the prefix ``lane<k>_``.", 100) + "\n\n")
        handle.write(rule + "\n" + line(header) + "\n" + rule + "\n")
        for cells in body:
            handle.write(line(cells) + "\n")
        handle.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed top")
    parser.add_argument("--lane-lef", help="abstract LEF of the lane, to check each pin against the lane's own")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--instance", default="u_lane{k}", help="lane instance name, {k} for the lane number")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    parser.add_argument("--run", help="name of the layout's run, for the document")
    args = parser.parse_args()

    try:
        print(f"pin order: reading {args.def_file}")
        layout = read_def(args.def_file, args.instance)
        rows = pin_table(layout, args.lanes)
        by_lane, pitch = check_order(rows, args.lanes, layout["units"])
        check_lanes(layout, by_lane, pitch, args.lane_lef)
    except (Refused, OSError, ValueError, IndexError) as error:
        print(f"pin order: FAIL {error}")
        sys.exit(1)
    unit = layout["units"]
    print(f"pin order: {args.lanes} lanes of {len(PHY_ORDER)} PHY pins in order, on their tracks, "
          f"pitch {um(pitch, unit)} um, lane 0 at {um(layout['lanes'][0]['x'] - layout['die'][0], unit)} um"
          + (", each below the lane's own pin" if args.lane_lef else ""))
    if args.csv:
        write_csv(args.csv, rows, unit, layout["lanes"])
        print(f"pin order: {args.csv}")
    if args.rst:
        write_rst(args.rst, by_lane, pitch, layout, "make pin-order (flow/pin_order.py) from the DEF of the routed top",
                  args.run)
        print(f"pin order: {args.rst}")


if __name__ == "__main__":
    main()
