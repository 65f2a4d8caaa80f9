#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py   sanity checks of a level's abstract and timing views
# ------------------------------------------------------------------------------

"""Checks a block's LEF abstract and its Liberty views, given slowest first.

Signal pins must lie on the pin layer at the west edge, supply pins must
have shapes on the supply layer, and the obstructions must cover the given
layers. Each Liberty
view must have the LEF's signal pins, and the clock-to-output delay must fall
from one view to the next, which fails when a view was written with another
corner still loaded.
"""

import argparse
import re
import statistics
import sys


def read_lef(path, cell):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro or macro.group(1) != cell:
        raise SystemExit(f"{path}: no MACRO {cell}")
    body = macro.group(2)

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructed = set()
    if obstruction:
        obstructed = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1)))
    return pins, obstructed


def read_liberty(path, cell):
    text = open(path).read()
    if not re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text):
        raise SystemExit(f"{path}: no cell {cell}")
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', text))
    # Late clock-to-output arcs; the early ones carry an sdf_cond.
    arcs = re.findall(
        r"timing_type\s*:\s*rising_edge\s*;\s*(sdf_cond[^;]*;\s*)?"
        r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)',
        text)
    late = [float(value) for condition, value in arcs if not condition]
    return pins, late


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin-layer", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstructions", required=True,
                        help="layers that the obstructions must cover, comma separated")
    parser.add_argument("libs", nargs="+", help="Liberty views, slowest first")
    options = parser.parse_args()

    faults = []
    pins, obstructed = read_lef(options.lef, options.cell)

    signals = set()
    for name, (use, shapes) in sorted(pins.items()):
        if not shapes:
            faults.append(f"LEF pin {name} has no shape")
            continue
        layers = {shape[0] for shape in shapes}
        if use in ("POWER", "GROUND"):
            if options.supply_layer not in layers:
                faults.append(f"LEF supply pin {name} has nothing on {options.supply_layer}")
            continue
        signals.add(name)
        if layers != {options.pin_layer}:
            faults.append(f"LEF pin {name} on {sorted(layers)}")
        if not any(shape[1] == 0.0 for shape in shapes):
            faults.append(f"LEF pin {name} does not reach the west edge")

    supplies = {use for use, shapes in pins.values() if use in ("POWER", "GROUND")}
    if supplies != {"POWER", "GROUND"}:
        faults.append(f"LEF supply pins: {sorted(supplies)}")

    missing = set(options.obstructions.split(",")) - obstructed
    if missing:
        faults.append(f"LEF obstructions lack {sorted(missing)}")

    medians = []
    for path in options.libs:
        lib_pins, late = read_liberty(path, options.cell)
        if lib_pins != signals:
            faults.append(f"{path}: pins differ from the LEF's "
                          f"({len(lib_pins - signals)} more, {len(signals - lib_pins)} fewer)")
        if not late:
            faults.append(f"{path}: no clock-to-output arc")
            medians.append(None)
            continue
        medians.append(statistics.median(late))
        print(f"{path}: {len(late)} clock-to-output arcs, median {medians[-1]:.1f}")

    for (slower, slow), (faster, fast) in zip(zip(options.libs, medians),
                                              zip(options.libs[1:], medians[1:])):
        if slow is not None and fast is not None and not fast < slow:
            faults.append(f"{faster}: clock-to-output {fast:.1f} is not below {slower}'s {slow:.1f}")

    print(f"{options.lef}: {len(signals)} signal pins on {options.pin_layer}, "
          f"obstructions on {', '.join(sorted(obstructed))}")
    for fault in faults:
        print(f"check_views.py: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
