#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_views.py   abstract and timing views of two builds compared
# ------------------------------------------------------------------------------

"""Compares the LEF abstract and the Liberty corners of a block in a new
views folder with those of a base folder. Exit 0 when they match, 1 on a
difference, 2 when an input cannot be read."""

import argparse
import bisect
import math
import os
import re
import sys
from collections import Counter, defaultdict

from pin_table import name_key, simple_table, wrap

CORNERS = ("slow", "typical", "fast")
REPORT_PS = 0.01
REPORT_FF = 0.01
LATENCY_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
LISTED_SHAPES = 3


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def number(text):
    return f"{round(float(text), 6):g}"


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def shape_statements(words, index, path, owner):
    """Shapes of a PORT or OBS block up to its END, as (layer, statement)."""
    shapes = []
    layer = None
    while index < len(words):
        if words[index] == "END":
            return shapes, index + 1
        end = words.index(";", index) if ";" in words[index:] else None
        if end is None:
            raise InputError(f"{path}: {owner} has a statement without ';'")
        statement = words[index:end]
        index = end + 1
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] in ("RECT", "POLYGON", "VIA", "PATH"):
            try:
                text = " ".join(number(word) if re.fullmatch(r"[-+\d.eE]+", word) else word for word in statement)
            except ValueError:
                raise InputError(f"{path}: {owner} has the shape '{' '.join(statement)}'")
            shapes.append((layer or "-", text))
        else:
            shapes.append((layer or "-", " ".join(statement)))
    raise InputError(f"{path}: {owner} has no END")


def read_lef(path, cell):
    text = read_text(path)
    text = re.sub(r"#.*", "", text)
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(cell), re.escape(cell)), text, re.M | re.S)
    if not macro:
        raise InputError(f"{path}: no MACRO {cell}")
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    words = macro.group(1).replace(";", " ; ").split()

    view = {"units": units.group(1) if units else "-", "macro": [], "pins": {}, "obstructions": Counter()}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PIN":
            name = words[index + 1]
            index += 2
            pin = {"DIRECTION": "-", "USE": "SIGNAL", "other": [], "ports": []}
            while index < len(words) and words[index:index + 2] != ["END", name]:
                if words[index] == "PORT":
                    shapes, index = shape_statements(words, index + 1, path, f"pin {name}")
                    pin["ports"].append(tuple(sorted(shapes)))
                    continue
                end = words.index(";", index)
                statement = words[index:end]
                if statement[0] in ("DIRECTION", "USE"):
                    pin[statement[0]] = " ".join(statement[1:])
                else:
                    pin["other"].append(" ".join(statement))
                index = end + 1
            if index >= len(words):
                raise InputError(f"{path}: pin {name} has no END {name}")
            if name in view["pins"]:
                raise InputError(f"{path}: pin {name} is given twice")
            pin["ports"].sort()
            view["pins"][name] = pin
            index += 2
        elif word == "OBS":
            shapes, index = shape_statements(words, index + 1, path, "OBS")
            view["obstructions"].update(shapes)
        elif ";" in words[index:]:
            end = words.index(";", index)
            view["macro"].append(" ".join(number(part) if re.fullmatch(r"[-\d.]+", part) else part
                                          for part in words[index:end]))
            index = end + 1
        else:
            raise InputError(f"{path}: statement '{' '.join(words[index:index + 4])}' without ';'")
    return view


def shape_list(shapes):
    listed = [f"{layer} {text}" for layer, text in sorted(shapes)]
    if len(listed) > LISTED_SHAPES:
        listed = listed[:LISTED_SHAPES] + [f"and {len(listed) - LISTED_SHAPES} more"]
    return ", ".join(listed) or "none"


def compare_lef(base, new):
    faults = []
    if base["units"] != new["units"]:
        faults.append(f"LEF database units {base['units']} in the base, {new['units']} in the new")
    for statement in sorted(set(base["macro"]) ^ set(new["macro"])):
        side = "base" if statement in base["macro"] else "new"
        faults.append(f"LEF macro statement '{statement}' only in the {side}")

    for name in sorted(set(base["pins"]) | set(new["pins"]), key=name_key):
        if name not in new["pins"]:
            faults.append(f"LEF pin {name} is missing")
            continue
        if name not in base["pins"]:
            faults.append(f"LEF pin {name} is added")
            continue
        old, now = base["pins"][name], new["pins"][name]
        for key in ("DIRECTION", "USE"):
            if old[key] != now[key]:
                faults.append(f"LEF pin {name}: {key.lower()} {old[key]} in the base, {now[key]} in the new")
        if sorted(old["other"]) != sorted(now["other"]):
            faults.append(f"LEF pin {name}: statements {old['other']} in the base, {now['other']} in the new")
        if old["ports"] != now["ports"]:
            removed = Counter(shape for port in old["ports"] for shape in port)
            added = Counter(shape for port in now["ports"] for shape in port)
            removed, added = removed - added, added - removed
            if not removed and not added:
                faults.append(f"LEF pin {name}: {len(old['ports'])} ports in the base, {len(now['ports'])} in the new")
            else:
                faults.append(f"LEF pin {name}: port shapes differ, base {shape_list(removed.elements())}, "
                              f"new {shape_list(added.elements())}")

    removed = base["obstructions"] - new["obstructions"]
    added = new["obstructions"] - base["obstructions"]
    if removed or added:
        faults.append(f"LEF obstructions differ, base {shape_list(removed.elements())}, "
                      f"new {shape_list(added.elements())}")
    return faults


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse_liberty(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def fail(message):
        raise InputError(f"{path}: {message} at token {position} ('{' '.join(tokens[position:position + 5])}')")

    def arguments():
        nonlocal position
        args = []
        position += 1
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        if position >= len(tokens):
            fail("unclosed '('")
        position += 1
        return args

    def body(group):
        nonlocal position
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                position += 1
                return
            if word == ";":
                position += 1
                continue
            name = word
            position += 1
            if position >= len(tokens):
                fail(f"'{name}' ends the file")
            if tokens[position] == ":":
                position += 1
                parts = []
                while position < len(tokens) and tokens[position] not in (";", "}") and \
                        not (parts and position + 1 < len(tokens) and tokens[position + 1] in (":", "(")):
                    parts.append(unquote(tokens[position]))
                    position += 1
                group.attributes[name] = " ".join(parts)
            elif tokens[position] == "(":
                args = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex[name].append(args)
            else:
                fail(f"'{name}' is neither an attribute nor a group")
        if group.kind != "file":
            fail(f"group {group.kind} has no closing brace")

    top = Group("file", [])
    body(top)
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups, not one")
    return libraries[0]


def unit_scale(text, units, path, what):
    found = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text or "")
    if not found or found.group(2).lower() not in units:
        raise InputError(f"{path}: {what} '{text}' is not understood")
    return float(found.group(1)) * units[found.group(2).lower()]


def numbers(text, path, where):
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise InputError(f"{path}: {where} holds '{text[:40]}', not numbers")


class Table:
    def __init__(self, indices, values):
        self.indices = indices
        self.values = values

    def at(self, point):
        """Linear in each index, and extended along the end segments."""
        if not self.indices:
            return self.values[0]

        def weights(index, value):
            if len(index) == 1:
                return [(0, 1.0)]
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            lower = upper - 1
            share = (value - index[lower]) / (index[upper] - index[lower])
            return [(lower, 1 - share), (upper, share)]

        if len(self.indices) == 1:
            return sum(weight * self.values[i] for i, weight in weights(self.indices[0], point[0]))
        columns = len(self.indices[1])
        return sum(wi * wj * self.values[i * columns + j]
                   for i, wi in weights(self.indices[0], point[0])
                   for j, wj in weights(self.indices[1], point[1]))


def read_table(group, templates, scales, path, where):
    template = group.args[0] if group.args else "scalar"
    variables, indices = templates.get(template, ([], []))
    if template != "scalar" and template not in templates:
        raise InputError(f"{path}: {where} names the template {template}, which is not defined")
    indices = list(indices)
    for number_of, key in enumerate(("index_1", "index_2", "index_3")):
        if key in group.complex:
            found = numbers(",".join(group.complex[key][0]), path, f"{where} {key}")
            if number_of < len(indices):
                indices[number_of] = found
            else:
                indices.append(found)
    indices = [[value * scales.get(variable, 1.0) for value in index]
               for variable, index in zip(variables + [""] * len(indices), indices)]
    if "values" not in group.complex:
        raise InputError(f"{path}: {where} has no values")
    values = numbers(",".join(group.complex["values"][0]), path, f"{where} values")
    size = math.prod(len(index) for index in indices) if indices else 1
    if len(values) != size or len(indices) > 2:
        raise InputError(f"{path}: {where} has {len(values)} values for indices of "
                         f"{' x '.join(str(len(index)) for index in indices) or 'a scalar'}")
    for index in indices:
        if any(later <= earlier for earlier, later in zip(index, index[1:])):
            raise InputError(f"{path}: {where} has an index that does not rise")
    return Table(indices, [value * scales["time"] for value in values])


def arc_name(timing, counts):
    kind = timing.value("timing_type", "combinational")
    if kind in LATENCY_TYPES:
        name = f"clock latency {kind.split('_')[0]}"
    else:
        name = kind
        if timing.value("related_pin"):
            name += f" from {timing.value('related_pin')}"
        if timing.value("sdf_cond") or timing.value("when"):
            name += " early" if timing.value("sdf_cond") else f" when {timing.value('when')}"
    counts[name] += 1
    return name if counts[name] == 1 else f"{name} #{counts[name]}"


def read_liberty(path, cell_name):
    library = parse_liberty(read_text(path), path)
    time = unit_scale(library.value("time_unit"), {"ps": 1.0, "ns": 1e3, "us": 1e6}, path, "time_unit")
    load = library.complex.get("capacitive_load_unit", [[]])[0]
    if len(load) != 2:
        raise InputError(f"{path}: no capacitive_load_unit")
    capacitance = unit_scale("".join(load), {"ff": 1.0, "pf": 1e3}, path, "capacitive_load_unit")
    scales = {"time": time, "capacitance": capacitance}
    for variable in ("input_net_transition", "related_pin_transition", "constrained_pin_transition"):
        scales[variable] = time
    for variable in ("total_output_net_capacitance", "related_out_total_output_net_capacitance"):
        scales[variable] = capacitance

    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template" and group.args:
            variables = [group.value(f"variable_{number}") for number in (1, 2, 3) if group.value(f"variable_{number}")]
            indices = [numbers(",".join(group.complex[f"index_{number}"][0]), path, f"template {group.args[0]}")
                       for number in (1, 2, 3) if f"index_{number}" in group.complex]
            templates[group.args[0]] = (variables, indices)

    cells = [group for group in library.groups if group.kind == "cell" and group.args[:1] == [cell_name]]
    if not cells:
        raise InputError(f"{path}: no cell {cell_name}")
    cell = cells[0]

    view = {"cell": {}, "buses": {}, "pins": {}}
    for name in ("area", "dont_touch", "dont_use", "is_macro_cell"):
        if cell.value(name) is not None:
            view["cell"][name] = cell.value(name)

    def pin_groups(group, bus):
        for child in group.groups:
            if child.kind == "pin":
                for name in child.args:
                    yield name, child
            elif child.kind in ("bus", "bundle"):
                view["buses"][child.args[0]] = (child.value("bus_type"), child.value("direction"))
                yield from pin_groups(child, child.args[0])

    for name, group in pin_groups(cell, None):
        if name in view["pins"]:
            raise InputError(f"{path}: pin {name} is given twice")
        pin = {"attributes": {}, "capacitance": {}, "limits": {}, "arcs": {}}
        for key in ("direction", "clock", "function", "three_state", "related_power_pin", "related_ground_pin"):
            if group.value(key) is not None:
                pin["attributes"][key] = group.value(key)
        try:
            for key in ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "min_capacitance"):
                if group.value(key) is not None:
                    pin["capacitance"][key] = float(group.value(key)) * capacitance
            for key in ("rise_capacitance_range", "fall_capacitance_range"):
                for args in group.complex.get(key, []):
                    low, high = (float(value) * capacitance for value in args)
                    pin["capacitance"][f"{key} low"] = low
                    pin["capacitance"][f"{key} high"] = high
            for key in ("max_transition", "min_transition"):
                if group.value(key) is not None:
                    pin["limits"][key] = float(group.value(key)) * time
        except ValueError as error:
            raise InputError(f"{path}: pin {name} has an attribute that is not a number ({error})")

        counts = Counter()
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            arc = arc_name(timing, counts)
            tables = {}
            for table in timing.groups:
                if "values" in table.complex:
                    tables[table.kind] = read_table(table, templates, scales, path, f"pin {name} {arc} {table.kind}")
            pin["arcs"][arc] = {
                "sense": timing.value("timing_sense", "-"),
                "latency": timing.value("timing_type") in LATENCY_TYPES,
                "tables": tables,
            }
        view["pins"][name] = pin
    if not view["pins"]:
        raise InputError(f"{path}: cell {cell_name} has no pins")
    return view


def table_difference(base, new):
    """Largest difference of the new table from the base, at the base's points."""
    if len(base.indices) != len(new.indices):
        return None
    same = all(len(a) == len(b) and all(abs(x - y) < 1e-9 for x, y in zip(a, b))
               for a, b in zip(base.indices, new.indices))
    points = [()]
    for index in base.indices:
        points = [point + (value,) for point in points for value in index]
    worst = (-1.0, 0.0, 0.0)
    for position, point in enumerate(points):
        old = base.values[position]
        now = new.values[position] if same else new.at(point)
        if abs(now - old) > worst[0]:
            worst = (abs(now - old), old, now)
    return worst, same


def compare_liberty(corner, base, new, tolerance_ps, tolerance_ff):
    faults = []
    rows = []
    latency = []

    for key in sorted(set(base["cell"]) | set(new["cell"])):
        if base["cell"].get(key) != new["cell"].get(key):
            faults.append(f"{corner}: cell {key} {base['cell'].get(key)} in the base, {new['cell'].get(key)} in the new")
    for bus in sorted(set(base["buses"]) | set(new["buses"]), key=name_key):
        if base["buses"].get(bus) != new["buses"].get(bus):
            faults.append(f"{corner}: bus {bus} is {base['buses'].get(bus)} in the base, {new['buses'].get(bus)} in the new")

    def row(pin, arc, table, worst, unit, tolerance):
        difference, old, now = worst
        if difference > (REPORT_PS if unit == "ps" else REPORT_FF):
            rows.append({"corner": corner, "pin": pin, "arc": arc, "table": table, "difference": difference,
                         "base": old, "new": now, "unit": unit, "tolerance": tolerance,
                         "failed": difference > tolerance})

    for name in sorted(set(base["pins"]) | set(new["pins"]), key=name_key):
        if name not in new["pins"]:
            faults.append(f"{corner}: pin {name} is missing")
            continue
        if name not in base["pins"]:
            faults.append(f"{corner}: pin {name} is added")
            continue
        old, now = base["pins"][name], new["pins"][name]
        for key in sorted(set(old["attributes"]) | set(now["attributes"])):
            if old["attributes"].get(key) != now["attributes"].get(key):
                faults.append(f"{corner} {name}: {key} {old['attributes'].get(key, 'unset')} in the base, "
                              f"{now['attributes'].get(key, 'unset')} in the new")
        for group, unit, tolerance in (("capacitance", "fF", tolerance_ff), ("limits", "ps", tolerance_ps)):
            for key in sorted(set(old[group]) | set(now[group])):
                if key not in old[group] or key not in now[group]:
                    faults.append(f"{corner} {name}: {key} is {'missing' if key in old[group] else 'added'}")
                    continue
                a, b = old[group][key], now[group][key]
                row(name, "pin", key, (abs(b - a), a, b), unit, tolerance)

        for arc in sorted(set(old["arcs"]) | set(now["arcs"])):
            if arc not in now["arcs"]:
                faults.append(f"{corner} {name}: arc {arc} is missing")
                continue
            if arc not in old["arcs"]:
                faults.append(f"{corner} {name}: arc {arc} is added")
                continue
            a, b = old["arcs"][arc], now["arcs"][arc]
            if a["sense"] != b["sense"]:
                faults.append(f"{corner} {name} {arc}: timing_sense {a['sense']} in the base, {b['sense']} in the new")
            largest = 0.0
            for table in sorted(set(a["tables"]) | set(b["tables"])):
                if table not in b["tables"] or table not in a["tables"]:
                    side = "missing" if table in a["tables"] else "added"
                    faults.append(f"{corner} {name} {arc}: table {table} is {side}")
                    continue
                found = table_difference(a["tables"][table], b["tables"][table])
                if found is None:
                    faults.append(f"{corner} {name} {arc}: table {table} changes its number of indices")
                    continue
                worst, same = found
                largest = max(largest, worst[0])
                row(name, arc, table if same else f"{table} (interpolated)", worst, "ps", tolerance_ps)
            if a["latency"]:
                latency.append((arc, largest))
    return faults, rows, latency


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def write_report(path, options, lef_faults, corners, rows, verdict):
    if path.endswith(".tsv"):
        lines = ["corner\tpin\tarc\ttable\tdifference\tbase\tnew\tunit\tresult"]
        for item in rows:
            lines.append("\t".join([item["corner"], item["pin"], item["arc"], item["table"], f"{item['difference']:.3f}",
                                    f"{item['base']:.3f}", f"{item['new']:.3f}", item["unit"],
                                    "FAIL" if item["failed"] else "PASS"]))
        for fault in lef_faults + [fault for corner in corners.values() for fault in corner["faults"]]:
            lines.append(f"-\t-\t-\t-\t-\t-\t-\t-\tFAIL {fault}")
        text = "\n".join(lines) + "\n"
    else:
        title = f"{options.cell} views compared"
        lines = [".. " + "=" * 76, f".. {os.path.basename(path)}   {title}", ".. " + "=" * 76, "",
                 f".. Generated by scripts/compare_views.py from {options.base} and {options.new}.", "",
                 "=" * len(title), title, "=" * len(title), "", "1 Summary", "=========", ""]
        lines += wrap(f"The views of {options.new} are compared with those of {options.base}. A timing "
                      f"difference over {options.tolerance_ps:g} ps or a capacitance difference over "
                      f"{options.tolerance_ff:g} fF fails, as does any difference of the abstract, a "
                      "missing or added pin or arc. The result is "
                      f"{verdict}. The corners are summed up below.")
        lines.append("")
        summary = []
        for corner, data in corners.items():
            summary.append([corner, data["rows"], data["failures"], f"{data['largest'][0]:.2f}",
                            data["largest"][1] or "-", data["latency"]])
        lines += simple_table(["Corner", "Rows", "Failures", "Largest (ps)", "Where", "Clock latency (ps)"],
                              summary, right={1, 2, 3})
        lines += ["", "2 Differences", "=============", ""]
        failures = lef_faults + [fault for data in corners.values() for fault in data["faults"]]
        if failures:
            lines += wrap("The differences below fail the comparison" +
                          (", as does every row marked FAIL in the next table." if rows else "."))
            lines.append("")
            lines += [f"- {fault}" for fault in failures]
            lines.append("")
        if rows:
            lines += wrap(f"Every difference over {REPORT_PS:g} ps or {REPORT_FF:g} fF is listed below.")
            lines.append("")
            table = [[item["corner"], item["pin"], item["arc"], item["table"],
                      f"{item['difference']:.2f} {item['unit']}", f"{item['base']:.2f}", f"{item['new']:.2f}",
                      "FAIL" if item["failed"] else "PASS"] for item in rows]
            lines += simple_table(["Corner", "Pin", "Arc", "Table", "Difference", "Base", "New", "Result"],
                                  table, right={4, 5, 6})
        else:
            lines += wrap(f"No value differs by more than {REPORT_PS:g} ps or {REPORT_FF:g} fF.")
        lines.append("")
        text = "\n".join(lines)
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="folder of the base views")
    parser.add_argument("--new", required=True, help="folder of the views to compare")
    parser.add_argument("--cell", default="dir_bank")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--tolerance-ff", type=float, default=0.1)
    parser.add_argument("--out", help="report, reStructuredText or .tsv")
    options = parser.parse_args()

    try:
        lef = [read_lef(os.path.join(folder, f"{options.cell}.lef"), options.cell)
               for folder in (options.base, options.new)]
        libraries = {corner: [read_liberty(os.path.join(folder, f"{options.cell}_{corner}.lib"), options.cell)
                              for folder in (options.base, options.new)] for corner in CORNERS}
    except InputError as error:
        print(f"compare_views.py: {error}", file=sys.stderr)
        print("FAIL  views unreadable")
        return 2

    lef_faults = compare_lef(*lef)
    corners = {}
    rows = []
    for corner, (base, new) in libraries.items():
        faults, found, latency = compare_liberty(corner, base, new, options.tolerance_ps, options.tolerance_ff)
        timing = [item for item in found if item["unit"] == "ps"]
        largest = max(timing, key=lambda item: item["difference"], default=None)
        corners[corner] = {
            "faults": faults,
            "rows": len(found),
            "failures": len(faults) + sum(1 for item in found if item["failed"]),
            "largest": (largest["difference"], f"{largest['pin']} {largest['arc']} {largest['table']}")
                       if largest else (0.0, ""),
            "latency": ", ".join(f"{arc.split()[-1]} {value:.2f}" for arc, value in latency) or "none",
        }
        rows += found

    for fault in lef_faults:
        print(f"FAIL  {fault}")
    print(f"compare_views.py: LEF {len(lef[0]['pins'])} pins, {sum(lef[0]['obstructions'].values())} obstruction "
          f"shapes, {len(lef_faults)} differences")
    for corner, data in corners.items():
        for fault in data["faults"]:
            print(f"FAIL  {fault}")
        for item in rows:
            if item["corner"] == corner:
                over = f" over the tolerance of {item['tolerance']:g} {item['unit']}" if item["failed"] else ""
                print(f"{'FAIL' if item['failed'] else '    '}  {corner} {item['pin']} {item['arc']} {item['table']}: "
                      f"{item['difference']:.2f} {item['unit']}{over} (base {item['base']:.2f}, new {item['new']:.2f})")
        pins = libraries[corner][0]["pins"]
        arcs = sum(len(pin["arcs"]) for pin in pins.values())
        where = f" at {data['largest'][1]}" if data["largest"][1] else ""
        print(f"compare_views.py: {corner:<7} {len(pins)} pins, {arcs} arcs, {data['rows']} rows over "
              f"{REPORT_PS:g}, {data['failures']} failures, largest {data['largest'][0]:.2f} ps{where}, "
              f"clock latency {data['latency']}")
        if data["latency"] == "none":
            print(f"compare_views.py: {corner} has no clock tree latency arcs to compare")

    failed = bool(lef_faults) or any(data["failures"] for data in corners.values())
    verdict = "FAIL" if failed else "PASS"
    if options.out:
        write_report(options.out, options, lef_faults, corners, rows, verdict)
    print(f"{verdict}  views of {options.new} against {options.base}" + (f", report {options.out}" if options.out else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
