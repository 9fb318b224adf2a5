#!/usr/bin/env python3
"""Routed wiring of two layouts, layer by layer."""

import argparse
import collections
import json
import pathlib
import re
import sys
import time

TOKEN = re.compile(r"[()]|;|[^\s();]+")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PATH_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_MODIFIERS = {"SHAPE", "STYLE", "MASK"}
READ_SECTIONS = {"VIAS", "PINS", "SPECIALNETS", "NETS", "FILLS"}
SHOWN = 3


class CheckError(Exception):
    pass


def progress(text):
    print(f"eco layers: {text}", flush=True)


def open_text(path):
    try:
        return open(path, encoding="utf-8")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def lef_lines(path):
    """Words of each line of a LEF file, with quoted strings left out, even across lines."""
    quoted = False
    with open_text(path) as handle:
        try:
            for number, line in enumerate(handle, 1):
                kept = []
                for index, part in enumerate(line.split('"')):
                    if index > 0:
                        quoted = not quoted
                    if not quoted:
                        kept.append(part)
                words = " ".join(kept).split("#")[0].split()
                if words:
                    yield number, words
        except UnicodeDecodeError as error:
            raise CheckError(f"cannot read {path}: {error}")


def read_technology(paths):
    """Routing and cut layers in their order, and the layers of every via that the LEF files define."""
    layers = []
    vias = {}
    for path in paths:
        progress(f"reading {path}")
        block = None
        for number, words in lef_lines(path):
            if block is None:
                if words[0] == "LAYER" and len(words) == 2:
                    block = ("layer", words[1])
                elif words[0] == "VIA" and len(words) in (2, 3):
                    block = ("via", words[1])
                    vias[words[1]] = set()
                elif words[0] in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"):
                    block = ("skip", words[1])
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = ("skip", words[0])
                continue
            kind, name = block
            if words[0] == "END" and words[1:2] == [name]:
                block = None
            elif kind == "layer" and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT") and name not in layers:
                layers.append(name)
            elif kind == "via" and words[0] == "LAYER":
                if len(words) < 2:
                    raise CheckError(f"{path}:{number}: cannot read '{' '.join(words)}'")
                vias[name].add(words[1].rstrip(";"))
        if block is not None:
            raise CheckError(f"{path} ends inside {block[1]}")
    if not layers:
        raise CheckError("the LEF files define no routing or cut layer")
    return layers, {name: (tuple(sorted(found)), "lef") for name, found in vias.items()}


class Layout:
    def __init__(self, path, layers, vias):
        self.path = path
        self.order = {layer: index for index, layer in enumerate(layers)}
        self.layers = layers
        self.lef_vias = vias
        self.vias = {}
        self.units = None
        self.shapes = collections.defaultdict(set)
        self.segments = collections.defaultdict(list)
        self.counts = {}

    def layer(self, name, where):
        if name not in self.order:
            raise CheckError(f"{where}: layer {name} is no routing or cut layer of the LEF files")
        return name

    def via_layers(self, name, where):
        via = self.vias.get(name) or self.lef_vias.get(name)
        if via is None:
            raise CheckError(f"{where}: via {name} is defined neither in the DEF nor in the LEF files")
        found, _ = via
        indices = [self.order[layer] for layer in found if layer in self.order]
        if not indices:
            raise CheckError(f"{where}: via {name} is on no routing or cut layer of the LEF files")
        return self.layers[min(indices):max(indices) + 1]

    def add_via(self, name, orient, mask, point, where):
        spans = self.via_layers(name, where)
        signature = self.vias.get(name, self.lef_vias.get(name))[1]
        for layer in spans:
            self.shapes[layer].add(("via", name, signature, orient, mask, *point))
        return spans


def statements(handle, layout):
    """Each statement of the sections that the comparison reads, as its section, first line and tokens."""
    path = layout.path
    section = None
    declared = 0
    count = 0
    pieces = []
    first = 0
    ended = False
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if section is None:
            words = text.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                if len(words) < 4 or not words[3].isdigit():
                    raise CheckError(f"{path}:{number}: cannot read '{text[:70]}'")
                layout.units = int(words[3])
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
                break
            elif words[0] == "PROPERTYDEFINITIONS":
                section, declared, count = words[0], None, 0
            elif len(words) >= 2 and words[1].isdigit() and words[-1] == ";" and words[0].isupper():
                if words[0] in layout.counts:
                    raise CheckError(f"{path}:{number}: a second {words[0]} section")
                section, declared, count = words[0], int(words[1]), 0
            continue
        if not pieces and text.startswith("END "):
            if text.split()[1:2] != [section]:
                raise CheckError(f"{path}:{number}: cannot read '{text[:70]}' inside {section}")
            if declared is not None and count != declared and section in READ_SECTIONS:
                raise CheckError(f"{path}: {count} statements in {section}, {declared} declared")
            layout.counts[section] = count
            section = None
            continue
        if not text or section == "PROPERTYDEFINITIONS":
            continue
        if not pieces:
            if not text.startswith("-"):
                raise CheckError(f"{path}:{number}: cannot read '{text[:70]}' inside {section}")
            first = number
        pieces.append(text if section in READ_SECTIONS else "")
        if text.endswith(";"):
            count += 1
            if section in READ_SECTIONS:
                yield section, first, TOKEN.findall(" ".join(pieces))
            pieces = []
    if section is not None:
        raise CheckError(f"{path} ends inside its {section} section")
    if not ended:
        raise CheckError(f"{path} ends before END DESIGN")


class Tokens:
    def __init__(self, tokens, where):
        self.tokens = tokens
        self.index = 0
        self.where = where

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.where}: expected {expected or 'more'} at '{' '.join(self.tokens[self.index:self.index + 8])}'")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            raise CheckError(f"{self.where}: '{token}' is not a number")

    def point(self, last=None):
        """( x y [extension] ), where * repeats the last point's coordinate."""
        self.take("(")
        values = []
        while self.peek() != ")":
            values.append(self.take())
        self.take(")")
        if len(values) not in (2, 3):
            raise CheckError(f"{self.where}: '( {' '.join(values)} )' is not a point")
        point = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if last is None:
                    raise CheckError(f"{self.where}: '*' without an earlier point")
                point.append(last[axis])
            else:
                try:
                    point.append(int(value))
                except ValueError:
                    raise CheckError(f"{self.where}: '{value}' is not a coordinate")
        extension = values[2] if len(values) == 3 else None
        return tuple(point), extension


def read_via(tokens, layout):
    """A via of the VIAS section: its layers, and its whole definition as its signature."""
    tokens.take("-")
    name = tokens.take()
    found = set()
    while tokens.peek() not in (None, ";"):
        if tokens.take() != "+":
            continue
        key = tokens.take()
        if key == "LAYERS":
            found.update(tokens.take() for _ in range(3))
        elif key in ("RECT", "POLYGON"):
            found.add(tokens.take())
    if not found:
        raise CheckError(f"{tokens.where}: via {name} names no layer")
    for layer in found:
        layout.layer(layer, tokens.where)
    layout.vias[name] = (tuple(sorted(found)), " ".join(tokens.tokens))


def read_path(tokens, layout, special, rule):
    """One path of a net's wiring, up to the next NEW, option or end."""
    layer = layout.layer(tokens.take(), tokens.where)
    width = tokens.number() if special and tokens.peek() not in (None, "(", "+", ";", "NEW") else None
    style = None
    mask = None
    taper = False
    last = None
    while True:
        token = tokens.peek()
        if token in (None, ";", "NEW"):
            return
        if token == "+":
            if tokens.peek(1) not in PATH_MODIFIERS:
                return
            tokens.take()
            key = tokens.take()
            value = tokens.take()
            if key == "STYLE":
                style = value
            elif key == "MASK":
                mask = value
            continue
        tokens.take()
        if token == "(":
            tokens.index -= 1
            point, extension = tokens.point(last and last[0])
            if last is not None:
                kind = "wire" if width is None else f"wire {width}"
                kind += f" {rule}" if rule and not taper else ""
                kind += f" style {style}" if style else ""
                ends = sorted([last, (point, extension)], key=lambda end: end[0])
                layout.segments[layer].append((kind, mask, ends[0][0], ends[1][0], ends[0][1], ends[1][1]))
                mask = None
            last = (point, extension)
        elif token == "VIRTUAL":
            point, extension = tokens.point(last and last[0])
            last = (point, extension)
        elif token == "RECT":
            if last is None:
                raise CheckError(f"{tokens.where}: RECT before any point")
            tokens.take("(")
            box = [tokens.number() for _ in range(4)]
            tokens.take(")")
            x, y = last[0]
            layout.shapes[layer].add(("patch", mask, x + box[0], y + box[1], x + box[2], y + box[3]))
        elif token == "MASK":
            mask = tokens.take()
        elif token == "TAPER":
            taper = True
        elif token == "TAPERRULE":
            tokens.take()
            taper = True
        elif token == "STYLE":
            style = tokens.take()
        else:
            if last is None:
                raise CheckError(f"{tokens.where}: via {token} before any point")
            orient = tokens.take() if tokens.peek() in ORIENTATIONS else "N"
            spans = layout.add_via(token, orient, mask, last[0], tokens.where)
            # Continue on the via's other metal
            layer = spans[-1] if layer == spans[0] else spans[0]
            last = (last[0], None)
            mask = None


def read_net(tokens, layout, special):
    tokens.take("-")
    tokens.take()
    rule = None
    for index, token in enumerate(tokens.tokens[:-1]):
        if token == "NONDEFAULTRULE" and tokens.tokens[index - 1] == "+":
            rule = tokens.tokens[index + 1]
    depth = 0
    while tokens.peek() is not None:
        token = tokens.take()
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if depth or token != "+":
            continue
        key = tokens.take()
        if key in PATH_STARTS or key == "SHIELD":
            if key == "SHIELD":
                tokens.take()
            read_path(tokens, layout, special, rule)
            while tokens.peek() == "NEW":
                tokens.take()
                read_path(tokens, layout, special, rule)
        elif special and key in ("RECT", "POLYGON"):
            layer = layout.layer(tokens.take(), tokens.where)
            mask = None
            if tokens.peek() == "+" and tokens.peek(1) == "MASK":
                tokens.index += 2
                mask = tokens.take()
            points = []
            while tokens.peek() == "(":
                points.append(tokens.point(points[-1] if points else None)[0])
            if not points:
                raise CheckError(f"{tokens.where}: {key} without points")
            layout.shapes[layer].add((key.lower(), mask, *points))
        elif special and key == "VIA":
            name = tokens.take()
            orient = tokens.take() if tokens.peek() in ORIENTATIONS else "N"
            points = []
            while tokens.peek() == "(":
                points.append(tokens.point(points[-1] if points else None)[0])
            if not points:
                raise CheckError(f"{tokens.where}: VIA {name} without points")
            for point in points:
                layout.add_via(name, orient, None, point, tokens.where)
    if depth:
        raise CheckError(f"{tokens.where}: unbalanced parentheses")


def read_pin(tokens, layout):
    """Shapes of every port of a pin, each with the port's placement."""
    tokens.take("-")
    tokens.take()
    ports = [[[], None]]
    while tokens.peek() not in (None, ";"):
        if tokens.take() != "+":
            continue
        key = tokens.take()
        if key == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif key == "LAYER":
            layer = layout.layer(tokens.take(), tokens.where)
            while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                tokens.take()
                tokens.take()
            low = tokens.point()[0]
            high = tokens.point()[0]
            ports[-1][0].append((layer, "rect", *low, *high))
        elif key == "POLYGON":
            layer = layout.layer(tokens.take(), tokens.where)
            while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                tokens.take()
                tokens.take()
            points = []
            while tokens.peek() == "(":
                points.append(tokens.point(points[-1] if points else None)[0])
            ports[-1][0].append((layer, "polygon", *points))
        elif key == "VIA":
            name = tokens.take()
            if tokens.peek() == "MASK":
                tokens.take()
                tokens.take()
            point = tokens.point()[0]
            for layer in layout.via_layers(name, tokens.where):
                ports[-1][0].append((layer, "via", name, *point))
        elif key in ("PLACED", "FIXED", "COVER"):
            point = tokens.point()[0]
            ports[-1][1] = (*point, tokens.take())
    for shapes, place in ports:
        if place is None:
            continue
        for layer, *shape in shapes:
            layout.shapes[layer].add(("pin", *place, *shape))


def read_fill(tokens, layout):
    tokens.take("-")
    key = tokens.take()
    mask = None
    if key == "LAYER":
        layer = layout.layer(tokens.take(), tokens.where)
        while tokens.peek() not in (None, ";"):
            token = tokens.take()
            if token == "+":
                option = tokens.take()
                if option == "MASK":
                    mask = tokens.take()
            elif token in ("RECT", "POLYGON"):
                points = []
                while tokens.peek() == "(":
                    points.append(tokens.point(points[-1] if points else None)[0])
                layout.shapes[layer].add(("fill " + token.lower(), mask, *points))
            else:
                raise CheckError(f"{tokens.where}: cannot read fill '{token}'")
    elif key == "VIA":
        name = tokens.take()
        while tokens.peek() not in (None, ";"):
            if tokens.peek() == "+":
                tokens.take()
                if tokens.take() == "MASK":
                    mask = tokens.take()
                continue
            layout.add_via(name, "N", mask, tokens.point()[0], tokens.where)
    else:
        raise CheckError(f"{tokens.where}: a fill of {key}")


def merge(segments):
    """Join wires of one kind that overlap or touch on one track."""
    shapes = set()
    tracks = collections.defaultdict(list)
    for kind, mask, low, high, low_extension, high_extension in segments:
        if low_extension is None and high_extension is None and (low[0] == high[0] or low[1] == high[1]):
            axis = 0 if low[1] == high[1] else 1
            tracks[(kind, mask, axis, low[1 - axis])].append((low[axis], high[axis]))
        else:
            shapes.add((kind, mask, *low, *high, low_extension, high_extension))
    for (kind, mask, axis, across), spans in tracks.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:] + [(None, None)]:
            if low is not None and low <= end:
                end = max(end, high)
                continue
            ends = ((start, across), (end, across)) if axis == 0 else ((across, start), (across, end))
            shapes.add((kind, mask, *ends[0], *ends[1]))
            start, end = low, high
    return shapes


def read_def(path, layers, vias):
    layout = Layout(path, layers, vias)
    started = time.time()
    progress(f"reading {path}")
    readers = {"VIAS": lambda tokens: read_via(tokens, layout), "PINS": lambda tokens: read_pin(tokens, layout),
               "SPECIALNETS": lambda tokens: read_net(tokens, layout, True),
               "NETS": lambda tokens: read_net(tokens, layout, False), "FILLS": lambda tokens: read_fill(tokens, layout)}
    with open_text(path) as handle:
        try:
            for section, first, tokens in statements(handle, layout):
                if section != "VIAS" and layout.units is None:
                    raise CheckError(f"{path}: {section} before the UNITS DISTANCE MICRONS line")
                readers[section](Tokens(tokens, f"{path}:{first}"))
        except UnicodeDecodeError as error:
            raise CheckError(f"cannot read {path}: {error}")
    if layout.units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    missing = [section for section in ("NETS", "SPECIALNETS") if section not in layout.counts]
    if missing:
        raise CheckError(f"{path}: no {' or '.join(missing)} section")
    if not layout.counts["NETS"]:
        raise CheckError(f"{path} holds no nets")
    for layer, segments in layout.segments.items():
        layout.shapes[layer] |= merge(segments)
    layout.segments.clear()
    total = sum(len(shapes) for shapes in layout.shapes.values())
    progress(f"{layout.counts['NETS']} nets, {layout.counts['SPECIALNETS']} special nets, "
             f"{layout.counts.get('FILLS', 0)} fills, {total} shapes on {len(layout.shapes)} layers "
             f"in {time.time() - started:.1f} s")
    return layout


def describe(shape, units):
    """Kind and first point of a shape, in um."""
    numbers = [value for value in shape if isinstance(value, int)]
    where = f" at {numbers[0] / units:g} {numbers[1] / units:g}" if len(numbers) >= 2 else ""
    return f"{shape[0]}{' ' + shape[1] if shape[0] == 'via' else ''}{where}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, type=pathlib.Path, help="layout before the change")
    parser.add_argument("--final", required=True, type=pathlib.Path, help="layout after the change")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, with its layers and vias")
    parser.add_argument("--json", type=pathlib.Path, help="file for the lists")
    arguments = parser.parse_args()

    try:
        layers, vias = read_technology(arguments.lef)
        start = read_def(arguments.start, layers, vias)
        final = read_def(arguments.final, layers, vias)
        if start.units != final.units:
            raise CheckError(f"{start.units} DEF units a micron in {arguments.start}, {final.units} in {arguments.final}")
    except CheckError as error:
        print(f"eco layers: FAIL {error}")
        return 1

    # Compare each layer's shapes
    rows = []
    changed = []
    unchanged = []
    examples = {}
    for layer in layers:
        before = start.shapes.get(layer, set())
        after = final.shapes.get(layer, set())
        gone = before - after
        new = after - before
        rows.append((layer, len(before), len(after), len(gone), len(new)))
        if gone or new:
            changed.append(layer)
            examples[layer] = ([describe(shape, start.units) for shape in sorted(gone, key=str)[:SHOWN]],
                               [describe(shape, final.units) for shape in sorted(new, key=str)[:SHOWN]])
        else:
            unchanged.append(layer)

    # Print the table and the lists
    headings = ("layer", "start", "final", "gone", "new")
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    print("  ".join(heading.rjust(width) for heading, width in zip(headings, widths)))
    for row in rows:
        print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))
    for layer in changed:
        gone, new = examples[layer]
        for shape in gone:
            print(f"    {layer}: gone {shape}")
        for shape in new:
            print(f"    {layer}: new {shape}")
    progress(f"changed: {' '.join(changed) or 'none'}")
    progress(f"unchanged: {' '.join(unchanged) or 'none'}")
    progress("unchanged, as a list: [" + ", ".join(f'"{layer}"' for layer in unchanged) + "]")
    if arguments.json:
        arguments.json.parent.mkdir(parents=True, exist_ok=True)
        arguments.json.write_text(json.dumps({
            "start": str(arguments.start), "final": str(arguments.final), "changed": changed, "unchanged": unchanged,
            "layers": {layer: {"start": before, "final": after, "gone": gone, "new": new}
                       for layer, before, after, gone, new in rows}}, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
