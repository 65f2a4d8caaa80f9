#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# utilization.py   cell and macro utilization of the routed levels
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            raise InputError(f"LEF {path}: {error.strerror}")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\b",
                                           text, re.MULTILINE | re.DOTALL):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.MULTILINE)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            found = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body, re.MULTILINE)
            masters[name] = (found.group(1) if found else "CORE", found.group(2) if found else None,
                             width, height)
    return masters, sites


def kind_of(name, master):
    category, subclass, _, _ = master
    if category == "BLOCK":
        return "macro"
    if subclass == "WELLTAP" or category == "ENDCAP":
        return "tap"
    if subclass == "SPACER":
        return "decap" if name.upper().startswith("DECAP") else "fill"
    return "logic"


def section(text, name):
    found = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.MULTILINE | re.DOTALL)
    return found.group(1) if found else ""


def read_def(path, masters, sites):
    try:
        with open(path) as def_file:
            text = def_file.read()
    except OSError as error:
        raise InputError(f"DEF {path}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    design = re.search(r"^DESIGN (\S+)", text, re.MULTILINE)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
    if not units or not design or not die:
        raise InputError(f"DEF {path}: no DESIGN, UNITS or DIEAREA")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    # Core area is the bounding box of the rows, as the database takes it.
    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
            r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.MULTILINE):
        if site not in sites:
            raise InputError(f"DEF {path}: site {site} is in no LEF")
        width, height = sites[site]
        x0, y0 = int(x) / scale, int(y) / scale
        x1 = x0 + (int(count_x) - 1) * int(step_x or 0) / scale + width
        y1 = y0 + (int(count_y) - 1) * int(step_y or 0) / scale + height
        rows.append((x0, y0, x1, y1))
    if not rows:
        raise InputError(f"DEF {path}: no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))

    areas = Counter()
    counts = Counter()
    blocks = []
    unknown = set()
    for name, master_name, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section(text, "COMPONENTS"), re.MULTILINE):
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        kind = kind_of(master_name, master)
        _, _, width, height = master
        if kind == "macro":
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / scale, int(y) / scale
            blocks.append((master_name, (x0, y0, x0 + width, y0 + height)))
            continue
        areas[kind] += width * height
        counts[kind] += 1
    if unknown:
        raise InputError(f"DEF {path}: masters in no LEF: {' '.join(sorted(unknown)[:5])}")
    declared = re.search(r"^COMPONENTS (\d+)", text, re.MULTILINE)
    placed = sum(counts.values()) + len(blocks)
    if not placed or not declared or int(declared.group(1)) != placed:
        raise InputError(f"DEF {path}: {placed} placed components of "
                         f"{declared.group(1) if declared else 'no'} declared")

    hard = []
    for options, x0, y0, x1, y1 in re.findall(
            r"^\s*-\s+PLACEMENT([^;]*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            section(text, "BLOCKAGES"), re.MULTILINE):
        if "SOFT" in options or "PARTIAL" in options:
            continue
        hard.append(tuple(int(value) / scale for value in (x0, y0, x1, y1)))

    return {"design": design.group(1), "die": die, "core": core, "areas": areas, "counts": counts,
            "blocks": blocks, "hard": hard}


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def clip(box, frame):
    x0, y0 = max(box[0], frame[0]), max(box[1], frame[1])
    x1, y1 = min(box[2], frame[2]), min(box[3], frame[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += (right - left) * covered
    return area


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--target", type=float, default=63.0)
    parser.add_argument("--bank-density", type=float, default=0.60)
    parser.add_argument("--top-density", type=float, default=0.60)
    parser.add_argument("--die", action="append", default=[], metavar="DESIGN=WIDTHxHEIGHT",
                        help="planned outline of a level in um")
    arguments = parser.parse_args()

    outlines = {}
    for item in arguments.die:
        found = re.fullmatch(r"(\w+)=([\d.]+)x([\d.]+)", item)
        if not found:
            parser.error(f"--die {item}: not DESIGN=WIDTHxHEIGHT")
        outlines[found.group(1)] = (float(found.group(2)), float(found.group(3)))

    try:
        masters, sites = read_lefs(arguments.lef)
        bank = read_def(arguments.bank_def, masters, sites)
        top = read_def(arguments.top_def, masters, sites)
    except InputError as error:
        print(f"FAIL  input {error}")
        return 2

    # The top's banks are its instances of the bank's design, and any other
    # block is a macro of the top.
    bank_name = bank["design"]
    top_name = top["design"]
    partitions = [box for name, box in top["blocks"] if name == bank_name]
    others = [box for name, box in top["blocks"] if name != bank_name]
    bank["areas"]["macro"] = sum(box_area(box) for _, box in bank["blocks"])
    top["areas"]["macro"] = sum(box_area(box) for box in others)

    # Free core is what macros, banks and hard blockages leave of the core.
    for figures, obstacles in ((bank, [box for _, box in bank["blocks"]] + bank["hard"]),
                               (top, partitions + others + top["hard"])):
        figures["core_area"] = box_area(figures["core"])
        blocked = union_area([box for box in (clip(b, figures["core"]) for b in obstacles) if box])
        figures["free"] = figures["core_area"] - blocked

    # Utilization counts logic cells and macros over the core, as the plan
    # does for a partition. Taps, decaps and fill are left out.
    bank_used = bank["areas"]["logic"] + bank["areas"]["macro"]
    top_used = top["areas"]["logic"] + top["areas"]["macro"]
    rows = []
    if bank["free"] > 0:
        rows.append((bank_name, bank, bank_used, bank["core_area"],
                     bank["areas"]["macro"] + arguments.bank_density * bank["free"]))
    if top["free"] > 0:
        rows.append((top_name, top, top_used, top["free"],
                     top["areas"]["macro"] + arguments.top_density * top["free"]))
    whole = Counter()
    for kind in ("logic", "tap", "decap", "fill", "macro"):
        whole[kind] = top["areas"][kind] + arguments.banks * bank["areas"][kind]
    rows.append((f"whole, {arguments.banks} banks", {"areas": whole, "core_area": top["core_area"],
                                                     "free": top["free"] + arguments.banks * bank["core_area"]},
                 whole["logic"] + whole["macro"], top["free"] + arguments.banks * bank["core_area"], None))

    failed = 0
    print("Areas in um2, utilization in %")
    print(f"      {'level':<16} {'logic':>9} {'taps':>7} {'decap':>9} {'fill':>7} {'macros':>9} "
          f"{'core':>10} {'free':>10} {'util':>6} {'limit':>6}")
    for name, figures, used, over, bound in rows:
        areas = figures["areas"]
        percent = 100 * used / over
        limit = 100.0 if bound is None else min(100.0, 100 * bound / over)
        good = percent <= limit
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {name:<16} {areas['logic']:>9.1f} {areas['tap']:>7.1f} "
              f"{areas['decap']:>9.1f} {areas['fill']:>7.1f} {areas['macro']:>9.1f} "
              f"{figures['core_area']:>10.1f} {figures['free']:>10.1f} {percent:>6.1f} {limit:>6.1f}")
    for figures, name in ((bank, bank_name), (top, top_name)):
        if figures["free"] <= 0:
            failed += 1
            print(f"FAIL  {name:<16} no free core area")
    print()

    # The outline is compared to the nm, the grid of the DEF.
    for figures in (bank, top):
        name = figures["design"]
        if name not in outlines:
            continue
        x0, y0, x1, y1 = figures["die"]
        width, height = outlines.pop(name)
        good = abs(x1 - x0 - width) < 0.0005 and abs(y1 - y0 - height) < 0.0005
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {name:<16} die {x1 - x0:g} x {y1 - y0:g} um, "
              f"planned {width:g} x {height:g} um")
    for name in outlines:
        failed += 1
        print(f"FAIL  {name:<16} has a planned outline but neither DEF is of it")
    if arguments.die:
        print()

    print(f"INFO  util is over the core for {bank_name}, over the free core for {top_name}, and over the "
          "top's free core and the bank cores for the whole")
    with_taps = 100 * (bank_used + bank["areas"]["tap"]) / bank["core_area"]
    print(f"INFO  {bank_name} {100 * bank_used / bank['core_area']:.1f}% against the plan's "
          f"{arguments.target:g}%, {with_taps:.1f}% with taps")
    print(f"INFO  logic cells: {bank['counts']['logic']} in {bank_name} beside {len(bank['blocks'])} macros, "
          f"{top['counts']['logic']} in the top beside {len(partitions)} banks and {len(others)} macros")
    if len(partitions) != arguments.banks:
        failed += 1
        print(f"FAIL  {len(partitions)} instances of {bank_name} in the top, {arguments.banks} expected")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
