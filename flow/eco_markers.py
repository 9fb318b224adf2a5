"""Draw a ring round each used spare on the ECO'd top's picture, coloured by its use.

Reads the boxes file that flow/eco_picture.tcl writes beside the picture (the picture's area and each
used spare's box, in um) and the used spares' functions from spares_used.json, and prints the
ImageMagick draw arguments, one a line, for convert: registers in red, repeaters in blue, hold
inverters in orange, other gates in yellow.
"""
import argparse
import json
import sys

COLOURS = {"register": "red", "repeater": "deepskyblue", "hold": "orange", "gate": "yellow"}


def kind(function):
    if "hold" in function:
        return "hold"
    if "repeater" in function:
        return "repeater"
    if "drop_instances" in function:
        return "register"
    return "gate"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--used", required=True, help="spares_used.json of the ECO stage")
    parser.add_argument("--width", type=int, required=True, help="the picture's width in pixels")
    parser.add_argument("--height", type=int, required=True, help="the picture's height in pixels")
    parser.add_argument("--radius", type=int, default=14)
    args = parser.parse_args()
    functions = {}
    for row in json.load(open(args.used))["cells"]:
        functions[row["spare"]] = row["function"]
    area, boxes = None, []
    for line in open(args.boxes):
        fields = line.split()
        if fields[0] == "area":
            area = [float(value) for value in fields[1:5]]
        else:
            boxes.append((fields[0], [float(value) for value in fields[1:5]]))
    if area is None or not boxes:
        sys.exit(f"markers: {args.boxes} holds no area or no box")
    scale_x = args.width / (area[2] - area[0])
    scale_y = args.height / (area[3] - area[1])
    for name, (x0, y0, x1, y1) in boxes:
        if name not in functions:
            sys.exit(f"markers: {name} is not in {args.used}")
        x = ((x0 + x1) / 2 - area[0]) * scale_x
        y = (area[3] - (y0 + y1) / 2) * scale_y
        colour = COLOURS[kind(functions[name])]
        print(f"-stroke {colour} -strokewidth 4 -fill none -draw 'circle {x:.0f},{y:.0f} {x + args.radius:.0f},{y:.0f}'")


if __name__ == "__main__":
    main()
