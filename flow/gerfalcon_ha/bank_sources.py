#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bank_sources.py   bank feed points where top M6 crosses bank M5
# ------------------------------------------------------------------------------

"""Writes the supply feed points of one bank for its own IR run.

The bank is fed where the top's M6 straps of a net cross the bank's M5
supply pins of the same net. The points are given in the bank's own
coordinates, as sign-off's power.sources.
"""

import argparse
import os
import re
import sys

STRAP_LAYER = "M6"
PIN_LAYER = "M5"

# Orientations of a DEF component that keep or mirror the master's x.
ORIENTATIONS = {"N": False, "FN": True}


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def lef_macro(path):
    """Name of the one macro of an abstract."""
    names = re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M)
    if len(names) != 1:
        sys.exit(f"bank_sources.py: {path} has {len(names)} macros, give --master")
    return names[0]


def read_lef(path, macro):
    """Size and supply pin shapes on PIN_LAYER of one macro, in um."""
    text = open(path).read()
    match = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (macro, macro), text, re.S | re.M)
    if not match:
        sys.exit(f"bank_sources.py: no macro {macro} in {path}")
    body = match.group(1)

    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"USE\s+(\w+)", pin_body)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        rects = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == PIN_LAYER:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        pins[name] = rects
    return width, height, pins


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path, master):
    """Database units, placed instances of master, and the horizontal
    STRAP_LAYER stripes and PIN_LAYER-to-STRAP_LAYER vias of each special net."""
    units = None
    instances = {}
    stripes = {}
    vias = {}
    section = None
    net = None
    via_prefix = "via%s_%s" % (PIN_LAYER[1:], STRAP_LAYER[1:])

    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("SPECIALNETS "):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match and match.group(2) == master:
                    name, _, x, y, orientation = match.groups()
                    instances[name] = (int(x), int(y), orientation)
            elif section == "specialnets":
                header = re.match(r"\s*-\s+(\S+)", line)
                if header:
                    net = header.group(1)
                    continue
                shape = re.match(r"\s*(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(\d+)\s+.*?"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(.*)$", line)
                if not shape or net is None:
                    continue
                layer, width, x, y, rest = shape.groups()
                second = re.match(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
                if layer == STRAP_LAYER and second:
                    x1 = int(x) if second.group(1) == "*" else int(second.group(1))
                    y1 = int(y) if second.group(2) == "*" else int(second.group(2))
                    if y1 == int(y):
                        stripes.setdefault(net, []).append(
                            (min(int(x), x1), max(int(x), x1), int(y), int(width)))
                elif layer == PIN_LAYER and rest.strip().startswith(via_prefix):
                    vias.setdefault(net, []).append((int(x), int(y)))
    if units is None:
        sys.exit(f"bank_sources.py: no UNITS line in {path}")
    return units, instances, stripes, vias


# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

def crossings(instance, units, width, height, pins, stripes):
    """{net: sorted points} in the bank's coordinates, in um, where a stripe
    of the net crosses a pin shape of the same net with its whole width, as
    a via needs."""
    x0, y0, orientation = instance
    if orientation not in ORIENTATIONS:
        sys.exit(f"bank_sources.py: orientation {orientation} is not handled")
    mirrored = ORIENTATIONS[orientation]
    found = {}
    for net, rects in pins.items():
        points = set()
        for low_x, high_x, y, stripe_width in stripes.get(net, []):
            local_y = (y - y0) / units
            half = stripe_width / units / 2
            if not 0 <= local_y <= height:
                continue
            for rx0, ry0, rx1, ry1 in rects:
                if not (ry0 <= local_y - half and local_y + half <= ry1):
                    continue
                local_x = (rx0 + rx1) / 2
                top_x = x0 / units + (width - local_x if mirrored else local_x)
                if low_x / units <= top_x <= high_x / units:
                    points.add((round(local_x, 3), round(local_y, 3)))
        found[net] = sorted(points)
    return found


def vias_inside(instance, units, width, height, vias):
    """Count of each net's M5-M6 vias over the bank's outline."""
    x0, y0, _ = instance
    count = {}
    for net, points in vias.items():
        count[net] = sum(1 for x, y in points
                         if 0 <= (x - x0) / units <= width and 0 <= (y - y0) / units <= height)
    return count


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_toml(path, master, instance_name, def_path, lef_path, points):
    with open(path, "w") as out:
        out.write("# Generated by flow/gerfalcon_ha/bank_sources.py, do not edit\n")
        out.write(f"# Feed points of {master} from {instance_name}: top {STRAP_LAYER} straps "
                  f"over bank {PIN_LAYER} pins, in bank coordinates\n")
        out.write(f"# Top DEF {os.path.relpath(def_path)}, bank LEF {os.path.relpath(lef_path)}\n\n")
        out.write("[power]\n")
        for net in sorted(points):
            rows = ",\n".join(f'    ["{PIN_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net])
            out.write(f"sources.{net} = [\n{rows},\n]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="top-level DEF with the grid")
    parser.add_argument("--lef", required=True, help="bank abstract")
    parser.add_argument("--master", help="bank cell, by default the abstract's one macro")
    parser.add_argument("--instance", default="u_bank_0", help="bank whose points are written")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.master is None:
        args.master = lef_macro(args.lef)

    width, height, pins = read_lef(args.lef, args.master)
    units, instances, stripes, vias = read_def(args.def_path, args.master)
    if args.instance not in instances:
        sys.exit(f"bank_sources.py: no instance {args.instance} of {args.master} in {args.def_path}")
    for net in pins:
        if not pins[net]:
            sys.exit(f"bank_sources.py: {args.master} has no {PIN_LAYER} shapes on {net}")
        if not stripes.get(net):
            sys.exit(f"bank_sources.py: no {STRAP_LAYER} stripes of {net} in {args.def_path}")

    # Every bank, so that a bank whose points differ from the written one
    # shows in the log.
    chosen = crossings(instances[args.instance], units, width, height, pins, stripes)
    ordered = sorted(instances, key=lambda name: [int(part) if part.isdigit() else part
                                                  for part in re.split(r"(\d+)", name)])
    for name in ordered:
        points = crossings(instances[name], units, width, height, pins, stripes)
        placed = vias_inside(instances[name], units, width, height, vias)
        parts = []
        for net in sorted(points):
            if not points[net]:
                sys.exit(f"bank_sources.py: no {net} crossing on {name}")
            mine = set(points[net])
            theirs = set(chosen[net])
            ys = sorted({y for _, y in points[net]})
            parts.append(f"{net} {len(points[net])} points ({placed.get(net, 0)} vias), "
                         f"{len(mine - theirs)} not at {args.instance}, "
                         f"straps from y {ys[0]:.3f} um")
        print(f"bank_sources.py: {name} {instances[name][2]:<2} " + "; ".join(parts))

    write_toml(args.out, args.master, args.instance, args.def_path, args.lef, chosen)
    total = sum(len(points) for points in chosen.values())
    print(f"bank_sources.py: {total} feed points of {args.instance} in {args.out}")


if __name__ == "__main__":
    main()
