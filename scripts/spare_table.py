#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_table.py   spare cell clusters of a routed DEF
# ------------------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from pin_table import InputError, simple_table, wrap


# ------------------------------------------------------------------------------
# Spare naming
# ------------------------------------------------------------------------------

# Every cluster holds one cell of each role and a tie cell, and a role's
# master must be of the family below. The mux role is an AO22, because the
# library has no 2:1 mux.
ROLES = ["inv0", "inv1", "buf0", "nand0", "nand1", "nor0", "nor1",
         "aoi0", "oai0", "xor0", "mux0", "dff0", "dff1", "tie"]

FAMILIES = {
    "inv":  ("an inverter", r"INVx"),
    "buf":  ("a buffer", r"BUFx"),
    "nand": ("a NAND", r"NAND\d+x"),
    "nor":  ("a NOR", r"NOR\d+x"),
    "aoi":  ("an AOI", r"AOI\d+x"),
    "oai":  ("an OAI", r"OAI\d+x"),
    "xor":  ("an XOR or XNOR", r"XN?OR2x"),
    "mux":  ("an AO22", r"AO22x"),
    "dff":  ("a flop", r"DFF"),
    "tie":  ("a TIELO", r"TIELOx"),
}

SPARE_NAME = re.compile(r"spare_c(\d\d)_(" + "|".join(ROLES) + r")$")

# Masters that are neither logic nor spare, by name.
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    pins = {}
    for path in paths:
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.MULTILINE)
            if not size:
                raise InputError(f"LEF {path}: macro {name} has no SIZE")
            found = re.search(r"^\s*CLASS\s+([A-Z]+)", body, re.MULTILINE)
            masters[name] = (found.group(1) if found else "CORE", float(size.group(1)), float(size.group(2)))
            pins[name] = {}
            for pin, text in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", text, re.MULTILINE)
                use = re.search(r"^\s*USE\s+(\w+)", text, re.MULTILINE)
                pins[name][pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
    return masters, pins


def statements(lines):
    text = " ".join(lines)
    return [part.split() for part in text.replace("(", " ( ").replace(")", " ) ").split(";") if part.strip()]


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    design = units = None
    sections = {}
    nets = None

    # Only the connections of the NETS section are kept, and only for nets
    # that reach a spare cell, because the wiring makes up most of the file.
    with handle:
        try:
            for line in handle:
                if not line.strip():
                    continue
                words = line.split(None, 4)
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("REGIONS", "COMPONENTS") and len(words) > 1 and words[1] != ";":
                    body = []
                    for line in handle:
                        if line.split()[:2] == ["END", words[0]]:
                            break
                        body.append(line)
                    else:
                        raise InputError(f"{path}: {words[0]} without END {words[0]}")
                    sections[words[0]] = body
                elif words[0] == "NETS" and len(words) > 1:
                    nets = read_nets(handle, path)
                    break
        except UnicodeDecodeError:
            raise InputError(f"cannot read {path}: not a text file")
    if design is None or units is None:
        raise InputError(f"{path}: DESIGN or UNITS missing ahead of COMPONENTS")
    if not sections.get("COMPONENTS"):
        raise InputError(f"{path}: no COMPONENTS section")

    try:
        regions = read_regions(sections.get("REGIONS", []), units)
        components = read_components(sections["COMPONENTS"])
    except (ValueError, IndexError) as error:
        raise InputError(f"{path}: unparsed REGIONS or COMPONENTS ({error})")
    if nets is None:
        raise InputError(f"{path}: no NETS section")
    return design, units, regions, components, nets


def read_nets(handle, path):
    nets = {}
    words = None
    for line in handle:
        start = line.lstrip()
        if start.startswith("END NETS"):
            return nets
        if start.startswith("- "):
            words = []
        if words is None:
            continue
        words += line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        if "+" in words or ";" in words:
            end = min(words.index(mark) for mark in ("+", ";") if mark in words)
            name, connections = words[1], []
            index = 2
            while index < end:
                if words[index] != "(" or index + 3 >= len(words) or ")" not in words[index + 2:index + 5]:
                    raise InputError(f"{path}: unparsed connection of net {name} near '{' '.join(words[index:index + 4])}'")
                close = words.index(")", index)
                connections.append((words[index + 1], words[index + 2]))
                index = close + 1
            if any(component.startswith("spare_") for component, _ in connections):
                nets[name] = connections
            words = None
    raise InputError(f"{path}: NETS without END NETS")


def read_regions(lines, units):
    regions = []
    for tokens in statements(lines):
        numbers = [int(word) for word in tokens[2:tokens.index("+") if "+" in tokens else None]
                   if word not in ("(", ")")]
        boxes = [tuple(value / units for value in numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
        boxes = [(min(b[0], b[2]), min(b[1], b[3]), max(b[0], b[2]), max(b[1], b[3])) for b in boxes]
        kind = tokens[tokens.index("TYPE") + 1].lower() if "TYPE" in tokens else "region"
        regions.append({"name": tokens[1], "boxes": boxes, "source": f"DEF {kind}"})
    return regions


def read_components(lines):
    components = []
    for tokens in statements(lines):
        if tokens[0] != "-" or len(tokens) < 3:
            raise ValueError(f"component '{' '.join(tokens[:6])}'")
        component = {"name": tokens[1], "master": tokens[2], "status": "UNPLACED", "origin": None, "orientation": "N"}
        for index in range(3, len(tokens)):
            word = tokens[index]
            if tokens[index - 1] == "+" and word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["origin"] = (int(tokens[index + 2]), int(tokens[index + 3]))
                component["orientation"] = tokens[index + 5]
        components.append(component)
    return components


def cell_box(component, masters, units):
    _, width, height = masters[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / units for value in component["origin"])
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

def sort_components(components, masters):
    spares = []
    logic = []
    missing = Counter()
    for component in components:
        master = component["master"]
        if master not in masters:
            missing[master] += 1
            continue
        if component["name"].startswith("spare_"):
            spares.append(component)
        elif master.startswith(PHYSICAL) or masters[master][0] != "CORE":
            continue
        else:
            logic.append(component)
    if missing:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(missing.items()))
        raise InputError(f"no LEF macro for the masters {listed}")
    return spares, logic


def build_clusters(spares, masters, units):
    problems = []
    clusters = defaultdict(dict)
    for component in spares:
        name = component["name"]
        found = SPARE_NAME.match(name)
        if not found:
            problems.append(f"spare cell {name} is not named spare_cNN_ROLE")
            continue
        number, role = found.groups()
        description, pattern = FAMILIES[role.rstrip("0123456789")]
        if not re.match(pattern, component["master"]):
            problems.append(f"{name} is {component['master']}, not {description}")
        if component["status"] not in ("PLACED", "FIXED"):
            problems.append(f"{name} is {component['status']}, not PLACED or FIXED")
        clusters[int(number)][role] = component

    for number in range(max(clusters, default=-1) + 1):
        if number not in clusters:
            problems.append(f"cluster c{number:02d} is missing, the clusters run to c{max(clusters):02d}")
            continue
        for role in ROLES:
            if role not in clusters[number]:
                problems.append(f"cluster c{number:02d} lacks spare_c{number:02d}_{role}")
    if problems:
        raise InputError("\n".join(problems))

    listed = []
    for number in sorted(clusters):
        cells = clusters[number]
        boxes = [cell_box(component, masters, units) for component in cells.values()]
        bound = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        listed.append({"name": f"c{number:02d}", "cells": cells, "box": bound, "centre": centre(bound)})
    return listed


def find_used(clusters, nets, pins):
    """Marks the gates that a fix has taken, and returns them with their nets."""
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    problems = []
    used = []
    for cluster in clusters:
        cluster["used"] = []
        tie = cluster["cells"]["tie"]
        tie_outputs = [pin for pin, (direction, _) in pins[tie["master"]].items() if direction == "OUTPUT"]
        tie_net = next((net_of[(tie["name"], pin)] for pin in tie_outputs if (tie["name"], pin) in net_of), None)
        for role in ROLES[:-1]:
            component = cluster["cells"][role]
            name = component["name"]
            inputs, outputs = [], []
            for pin, (direction, use) in sorted(pins[component["master"]].items()):
                if use in ("POWER", "GROUND", "CLOCK"):
                    continue
                if direction == "INPUT":
                    inputs.append(pin)
                elif direction == "OUTPUT":
                    outputs.append(pin)
            for pin in inputs:
                if (name, pin) not in net_of:
                    problems.append(f"input {pin} of {name} is on no net")
            moved = [pin for pin in inputs if (name, pin) in net_of and net_of[(name, pin)] != tie_net]
            loaded = [pin for pin in outputs
                      if any(connection != (name, pin) for connection in nets.get(net_of.get((name, pin)), []))]
            if not moved and not loaded:
                continue
            for pin in inputs:
                if net_of.get((name, pin)) == tie_net:
                    problems.append(f"{name} is used but its input {pin} stays on the tie net {tie_net}")
            cluster["used"].append(role)
            used.append({"cluster": cluster["name"], "role": role, "master": component["master"],
                         "pins": [(pin, net_of.get((name, pin), "-")) for pin in inputs + outputs]})
    if problems:
        raise InputError("\n".join(problems))
    return used


def has_unused(cluster):
    return len(cluster.get("used", [])) < len(ROLES) - 1


def region_of(point, regions, outside):
    x, y = point
    for region in regions:
        for x0, y0, x1, y1 in region["boxes"]:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return region["name"]
    return outside


# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

def measure(logic, clusters, masters, units):
    for component in logic:
        if component["status"] not in ("PLACED", "FIXED"):
            raise InputError(f"logic cell {component['name']} is {component['status']}")
    points = [cluster["centre"] for cluster in clusters]
    open_clusters = [index for index, cluster in enumerate(clusters) if has_unused(cluster)]
    if not open_clusters:
        raise InputError("every gate of every cluster is used")
    distances = []
    for component in logic:
        x, y = centre(cell_box(component, masters, units))
        nearest = min(open_clusters, key=lambda index: (points[index][0] - x) ** 2 + (points[index][1] - y) ** 2)
        distances.append((math.dist(points[nearest], (x, y)), nearest, component["name"]))
    return distances


# ------------------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------------------

def um(value):
    return f"{value:.2f}"


def pair(x, y):
    return f"({um(x)}, {um(y)})"


def share(part, whole):
    return f"{100 * part / whole:.1f} %" if whole else "-"


def write_table(def_path, design, regions, outside, clusters, logic, distances, radius, limit, used):
    spare_count = sum(len(cluster["cells"]) for cluster in clusters)
    used_up = [cluster["name"] for cluster in clusters if not has_unused(cluster)]
    title = f"{design} spare cells"
    lines = [
        ".. " + "=" * 76,
        f".. {design}_spares.rst   spare cells of {design}",
        ".. " + "=" * 76,
        "",
        f".. Generated by scripts/spare_table.py from {def_path}.",
        ".. Do not edit: make spare-tables writes it again from the routed layout.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]

    # Clusters
    lines += ["1 Clusters", "==========", ""]
    lines += wrap(
        f"The routed layout of {design} ({def_path}) holds {len(clusters)} clusters of "
        f"spare cells for metal-only fixes, {spare_count} cells in all. Each cluster "
        f"has one cell of each of the {len(ROLES) - 1} roles and its own tie cell. The "
        "position of a cluster is the centre of the bounding box of its cells, in µm "
        "from the origin of the DEF." + (
            f" Its region is the first of the regions below that holds the position, or else the {outside}."
            if regions else f" No region is defined, so every cluster stands in the {outside}."))
    if used:
        lines.append("")
        lines += wrap(f"{len(used)} of the spare gates are used by a fix and are listed in section 4. The "
                      "table of clusters below counts them in its column Used.")
    lines.append("")
    if regions:
        lines += wrap("The regions are taken from the DEF and from the generator's options, in this order.")
        lines.append("")
        rows = []
        for region in regions:
            for box in region["boxes"]:
                corners = [f"{value:.3f}" for value in box]
                rows.append([region["name"], region["source"],
                             f"({corners[0]}, {corners[1]}) to ({corners[2]}, {corners[3]})"])
        lines += simple_table(["Region", "Source", "Box (µm)"], rows)
        lines.append("")
    lines += wrap("The clusters are listed below.")
    lines.append("")
    rows = []
    for cluster in clusters:
        box = cluster["box"]
        rows.append([cluster["name"], len(cluster["cells"])] + ([len(cluster["used"])] if used else []) +
                    [pair(*cluster["centre"]), f"{pair(box[0], box[1])} to {pair(box[2], box[3])}",
                     region_of(cluster["centre"], regions, outside)])
    header = ["Cluster", "Cells"] + (["Used"] if used else []) + ["Position (µm)", "Bounding box (µm)", "Region"]
    lines += simple_table(header, rows, right={1, 2} if used else {1})
    lines.append("")

    # Cell mix
    lines += ["2 Cell mix", "==========", ""]
    roles = defaultdict(set)
    counts = defaultdict(Counter)
    for cluster in clusters:
        for role, component in cluster["cells"].items():
            roles[component["master"]].add(role)
            counts[component["master"]][cluster["name"]] += 1
    masters = sorted(roles, key=lambda master: (min(ROLES.index(role) for role in roles[master]), master))
    lines += wrap("The masters of the spare cells are numbered and counted below over all clusters.")
    lines.append("")
    rows = []
    for number, master in enumerate(masters, 1):
        rows.append([number, master, ", ".join(sorted(roles[master], key=ROLES.index)), sum(counts[master].values())])
    lines += simple_table(["#", "Master", "Roles", "Cells"], rows, right={0, 3})
    lines.append("")

    # A column per master keeps this table narrow however many clusters
    # the level has.
    lines += wrap("The cells of each cluster are counted below by master, under the numbers above.")
    lines.append("")
    rows = []
    for cluster in clusters:
        rows.append([cluster["name"], len(cluster["cells"])] + [counts[master][cluster["name"]] for master in masters])
    header = ["Cluster", "Cells"] + [str(number) for number in range(1, len(masters) + 1)]
    lines += simple_table(header, rows, right=set(range(1, len(header))))
    lines.append("")

    # Coverage
    lines += ["3 Coverage", "==========", ""]
    worst = max(distances)
    within = sum(1 for distance, _, _ in distances if distance <= radius)
    lines += wrap(
        "Every logic cell of the level is measured from its centre to the nearest cluster "
        "position, in a straight line. Filler, decap and tap cells, the spare cells and "
        f"the blocks are not logic cells. The largest distance must not exceed {um(limit)} µm. "
        "The figures are given below.")
    if used:
        lines.append("")
        lines += wrap(
            "A cluster counts for as long as it has a gate that is not used, so each distance is "
            "measured to the nearest cluster that still has one. " + (
                f"The clusters {', '.join(used_up)} have no unused gate and are not counted."
                if len(used_up) > 1 else f"Cluster {used_up[0]} has no unused gate and is not counted."
                if used_up else "Every cluster still has an unused gate."))
    lines.append("")
    rows = [
        ["Logic cells", f"{len(logic):,}"],
        ["Spare cells", f"{spare_count:,}"],
        ["Spare cells per logic cell", share(spare_count, len(logic))],
    ] + ([
        ["Used spare cells", f"{len(used):,}"],
        ["Unused spare cells per logic cell", share(spare_count - len(used), len(logic))],
    ] if used else []) + [
        ["Largest distance", f"{um(worst[0])} µm"],
        ["Cell at the largest distance", f"{worst[2]} (nearest {clusters[worst[1]]['name']})"],
        ["Mean distance", f"{um(sum(d for d, _, _ in distances) / len(distances))} µm"],
        [f"Cells within {um(radius)} µm", share(within, len(distances))],
    ]
    lines += simple_table(["Figure", "Value"], rows)
    lines.append("")

    lines += wrap("The logic cells nearest to each cluster are counted below, with the farthest of them.")
    lines.append("")
    served = defaultdict(list)
    for distance, nearest, _ in distances:
        served[nearest].append(distance)
    rows = []
    for index, cluster in enumerate(clusters):
        near = served[index]
        rows.append([cluster["name"], f"{len(near):,}", um(max(near)) if near else "-"])
    lines += simple_table(["Cluster", "Logic cells", "Farthest (µm)"], rows, right={1, 2})
    lines.append("")

    # Used gates
    if used:
        lines += ["4 Used spare cells", "==================", ""]
        lines += wrap(
            "A spare gate is used when one of its inputs has left its cluster's tie net or its "
            "output drives a load. Every input of a used gate must have left the tie net. The "
            "clock pins of the spare flops are on the clock tree from the start and are not "
            "counted. The used gates are listed below with the net of each pin.")
        lines.append("")
        rows = []
        for cell in used:
            for number, (pin, net) in enumerate(cell["pins"]):
                first = number == 0
                rows.append([cell["cluster"] if first else "", cell["role"] if first else "",
                             cell["master"] if first else "", pin, net])
        lines += simple_table(["Cluster", "Role", "Master", "Pin", "Net"], rows)
        lines.append("")
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def region_option(text):
    found = re.fullmatch(r"([^=]+)=([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", text)
    if not found:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=X0,Y0,X1,Y1")
    x0, y0, x1, y1 = (float(value) for value in found.groups()[1:])
    return {"name": found.group(1).strip(), "boxes": [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))],
            "source": "option"}


def main():
    parser = argparse.ArgumentParser(description="Write the spare cell clusters of a routed DEF as reStructuredText.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--region", action="append", type=region_option, default=[], metavar="NAME=X0,Y0,X1,Y1",
                        help="a named box in um, after the DEF's own regions")
    parser.add_argument("--outside", default="core", help="region name of a position in no region")
    parser.add_argument("--limit", type=float, default=25.0, help="largest distance allowed, um")
    parser.add_argument("--radius", type=float, default=25.0, help="radius of the share figure, um")
    args = parser.parse_args()

    try:
        masters, pins = read_lefs(args.lef)
        design, units, regions, components, nets = read_def(args.def_path)
        spares, logic = sort_components(components, masters)
        if not spares:
            raise InputError(f"{args.def_path}: no spare cell (spare_cNN_ROLE) among {len(components)} components")
        if not logic:
            raise InputError(f"{args.def_path}: no logic cell to cover")
        clusters = build_clusters(spares, masters, units)
        used = find_used(clusters, nets, pins)
        distances = measure(logic, clusters, masters, units)
        worst = max(distances)
        if worst[0] > args.limit:
            beyond = sum(1 for distance, _, _ in distances if distance > args.limit)
            used_up = [cluster["name"] for cluster in clusters if not has_unused(cluster)]
            raise InputError(f"largest distance {um(worst[0])} um, from {worst[2]} to cluster "
                             f"{clusters[worst[1]]['name']}, exceeds the limit of {um(args.limit)} um "
                             f"({beyond} of {len(distances)} logic cells beyond it)" +
                             (f", with every gate of {', '.join(used_up)} used" if used_up else ""))
        text = write_table(args.def_path, design, regions + args.region, args.outside, clusters, logic,
                           distances, args.radius, args.limit, used)
    except InputError as error:
        for line in str(error).splitlines():
            print(f"spare_table.py: {line}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spare_table.py: {len(clusters)} clusters of {design}, {len(used)} of "
          f"{len(clusters) * (len(ROLES) - 1)} spare gates used, "
          f"largest distance {um(worst[0])} um, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
