#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_table.py   pin order table of a routed DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF pins
# ------------------------------------------------------------------------------

# Shape coordinates of a pin are relative to its placement and turned by its
# orientation, as DEF defines it.
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (-y, x),
    "W":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}


def points(tokens, start):
    found = []
    index = start
    while index + 3 < len(tokens) and tokens[index] == "(":
        if tokens[index + 3] != ")":
            raise InputError(f"unparsed point near '{' '.join(tokens[index:index + 4])}'")
        found.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return found, index


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"unparsed pin statement '{statement.strip()[:60]}'")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word != "+":
            index += 1
            continue
        key = tokens[index + 1]
        index += 2
        if key == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif key == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "PORT" or port is None and key in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER"):
            port = {"shapes": [], "origin": None, "orientation": "N"}
            pin["ports"].append(port)
            if key != "PORT":
                index -= 2
        elif key in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            while tokens[index] != "(":
                index += 2 if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            corners, index = points(tokens, index)
            if len(corners) < 2:
                raise InputError(f"pin {pin['name']}: shape on {layer} without two points")
            port["shapes"].append((layer, corners))
        elif key == "VIA":
            layer = "via " + tokens[index]
            index += 1
            while tokens[index] != "(":
                index += 1
            corners, index = points(tokens, index)
            port["shapes"].append((layer, corners))
        elif key in ("FIXED", "PLACED", "COVER"):
            corners, index = points(tokens, index)
            port["origin"] = corners[0]
            port["orientation"] = tokens[index]
            index += 1
    return pin


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    design = units = die = None
    body = []
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners, _ = points(line.replace("(", " ( ").replace(")", " ) ").split(), 1)
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                for line in handle:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    body.append(line)
                else:
                    raise InputError(f"{path}: PINS without END PINS")
                break
    if design is None or units is None or die is None:
        raise InputError(f"{path}: DESIGN, UNITS or DIEAREA missing ahead of PINS")
    if not body:
        raise InputError(f"{path}: no PINS section")
    statements = [text for text in "".join(body).split(";") if text.strip()]
    return design, units, die, [parse_pin(text) for text in statements]


def absolute_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["origin"] is None:
            raise InputError(f"pin {pin['name']} has a port that is not placed")
        turn = ORIENTATIONS.get(port["orientation"])
        if turn is None:
            raise InputError(f"pin {pin['name']}: orientation '{port['orientation']}'")
        ox, oy = port["origin"]
        for layer, corners in port["shapes"]:
            moved = [turn(x, y) for x, y in corners]
            xs = [ox + x for x, _ in moved]
            ys = [oy + y for _, y in moved]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not shapes:
        raise InputError(f"pin {pin['name']} has no shape")
    return shapes


# ------------------------------------------------------------------------------
# Edge order
# ------------------------------------------------------------------------------

# Counter-clockwise from the south-west corner, each side measured from its
# start in that direction.
SIDES = ["south", "east", "north", "west"]
STARTS = {"south": "west end", "east": "south end", "north": "east end", "west": "north end"}


def place_on_edge(pin, die, units):
    shapes = absolute_shapes(pin)
    xlo = min(box[0] for _, box in shapes)
    ylo = min(box[1] for _, box in shapes)
    xhi = max(box[2] for _, box in shapes)
    yhi = max(box[3] for _, box in shapes)
    gaps = {
        "south": ylo - die[1],
        "east": die[2] - xhi,
        "north": die[3] - yhi,
        "west": xlo - die[0],
    }
    side = min(SIDES, key=lambda name: gaps[name])
    if gaps[side] > units:
        raise InputError(f"pin {pin['name']} lies {gaps[side] / units:.3f} um inside the {side} edge")
    x = (xlo + xhi) / 2
    y = (ylo + yhi) / 2
    offset = {
        "south": x - die[0],
        "east": y - die[1],
        "north": die[2] - x,
        "west": die[3] - y,
    }[side]
    layers = sorted({layer for layer, _ in shapes}, key=layer_key)
    return {
        "name": pin["name"],
        "direction": DIRECTIONS.get(pin["direction"], pin["direction"].lower() or "-"),
        "side": side,
        "layers": ", ".join(layers),
        "offset": offset / units,
    }


def layer_key(name):
    number = re.search(r"\d+", name)
    return (int(number.group()) if number else 99, name)


def name_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ------------------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------------------

def simple_table(header, rows, right=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[column]) if column in right else text.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def um(value):
    return f"{value:.3f}"


def write_table(def_path, design, units, die, pins):
    signals = [pin for pin in pins if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin not in signals]
    placed = [place_on_edge(pin, die, units) for pin in signals]
    placed.sort(key=lambda pin: (SIDES.index(pin["side"]), round(pin["offset"], 3), name_key(pin["name"])))
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    title = f"{design} pin order"
    lines = [
        ".. " + "=" * 76,
        f".. {design}_pins.rst   pin order of {design}",
        ".. " + "=" * 76,
        "",
        f".. Generated by scripts/pin_table.py from {def_path}.",
        ".. Do not edit: make pin-tables writes it again from the routed layout.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]

    lines += ["1 Signal pins", "=============", ""]
    supply_note = ""
    if not supplies:
        supply_note = " VDD and VSS are not pins of this layout."
    lines += wrap(
        f"The routed layout of {design} ({def_path}) is {um(width)} x {um(height)} µm "
        f"and has {len(placed)} signal pins. They are listed in edge order, each side "
        "in turn counter-clockwise from the south-west corner: the south edge from "
        "its west end, the east edge from its south end, the north edge from its "
        "east end and the west edge from its north end. A position is the distance "
        "of the pin centre from the start of its edge, in µm." + supply_note)
    lines.append("")

    counts = Counter(pin["side"] for pin in placed)
    lines += wrap("The pins of each side are counted below.")
    lines.append("")
    rows = []
    for side in SIDES:
        on_side = [pin for pin in placed if pin["side"] == side]
        span = f"{um(on_side[0]['offset'])} to {um(on_side[-1]['offset'])}" if on_side else "-"
        rows.append([side, STARTS[side], counts[side], span])
    lines += simple_table(["Side", "Measured from", "Pins", "Positions (µm)"], rows, right={2})
    lines.append("")

    lines += wrap("The pins are listed below in edge order.")
    lines.append("")
    rows = [[number, pin["name"], pin["direction"], pin["side"], pin["layers"], um(pin["offset"])]
            for number, pin in enumerate(placed, 1)]
    lines += simple_table(["#", "Pin", "Dir", "Side", "Layer", "Position (µm)"], rows, right={0, 5})
    lines.append("")

    if supplies:
        lines += ["2 Supply pins", "=============", ""]
        lines += wrap(
            "The supply pins are straps and rails over the outline rather than edge "
            "pins. Their shapes are counted below by layer, with the extent of each "
            "layer's shapes from the south-west corner, in µm.")
        lines.append("")
        rows = []
        for pin in sorted(supplies, key=lambda pin: pin["name"]):
            by_layer = defaultdict(list)
            for layer, box in absolute_shapes(pin):
                by_layer[layer].append(box)
            for layer in sorted(by_layer, key=layer_key):
                boxes = by_layer[layer]
                extent = (f"({um(min(b[0] for b in boxes) / units)}, {um(min(b[1] for b in boxes) / units)}) to "
                          f"({um(max(b[2] for b in boxes) / units)}, {um(max(b[3] for b in boxes) / units)})")
                rows.append([pin["name"], pin["use"].lower(), layer, len(boxes), extent])
        lines += simple_table(["Pin", "Use", "Layer", "Shapes", "Extent (µm)"], rows, right={3})
        lines.append("")
    return "\n".join(lines)


def wrap(text, width=78):
    words = text.split()
    lines = []
    current = ""
    for word in words:
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    if current:
        lines.append(current)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a routed DEF as reStructuredText.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        design, units, die, pins = read_def(args.def_path)
        text = write_table(args.def_path, design, units, die, pins)
    except InputError as error:
        print(f"pin_table.py: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"pin_table.py: {len(pins)} pins of {design} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
