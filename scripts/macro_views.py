#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# macro_views.py   slow and fast Liberty views of the SRAM macros
# ------------------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from bisect import bisect_right
from pathlib import Path


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'''
    (?P<space>[ \t\r]+|\\\n|/\*.*?\*/|//[^\n]*)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.items = []

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and name in (None, item.name)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                return item
        return None

    def value(self, name):
        found = self.attribute(name)
        return None if found is None else found.text()


class Attribute:
    # A simple attribute has one value, a complex one a list of arguments.
    def __init__(self, name, values, simple, line):
        self.name = name
        self.values = values
        self.simple = simple
        self.line = line

    def text(self):
        return " ".join(value.strip('"') for value in self.values)


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        word = match.group()
        if kind == "newline":
            yield "newline", word, line
        elif kind != "space":
            yield kind, word, line
        line += word.count("\n")
        position = match.end()
    yield "end", "", line


def parse(text, path):
    stream = list(tokens(text, path))
    index = 0

    def peek(skip_newlines=True):
        nonlocal index
        while skip_newlines and stream[index][0] == "newline":
            index += 1
        return stream[index]

    def take(skip_newlines=True):
        nonlocal index
        token = peek(skip_newlines)
        index += 1
        return token

    def expect(word):
        kind, found, line = take()
        if found != word:
            raise InputError(f"{path}:{line}: expected '{word}', found '{found or kind}'")

    def arguments():
        values = []
        while True:
            kind, word, line = take()
            if word == ")":
                return values
            if word == ",":
                continue
            if kind not in ("string", "word"):
                raise InputError(f"{path}:{line}: unexpected '{word or kind}' in an argument list")
            values.append(word)

    def statement():
        kind, name, line = take()
        if kind != "word":
            raise InputError(f"{path}:{line}: expected a name, found '{name or kind}'")
        kind, word, _ = take()
        if word == ":":
            values = []
            while True:
                kind, word, end = peek(skip_newlines=False)
                if kind in ("newline", "end") or word in (";", "}"):
                    break
                if kind not in ("string", "word"):
                    raise InputError(f"{path}:{end}: unexpected '{word}' in the value of {name}")
                values.append(word)
                take(skip_newlines=False)
            if not values:
                raise InputError(f"{path}:{line}: {name} has no value")
            if peek()[1] == ";":
                take()
            return Attribute(name, values, True, line)
        if word != "(":
            raise InputError(f"{path}:{line}: expected ':' or '(' after {name}, found '{word or kind}'")
        values = arguments()
        if peek()[1] == "{":
            take()
            group = Group(name, values, line)
            while peek()[1] != "}":
                if peek()[0] == "end":
                    raise InputError(f"{path}:{line}: group {name} is not closed")
                group.items.append(statement())
            take()
            return group
        if peek()[1] == ";":
            take()
        return Attribute(name, values, False, line)

    top = statement()
    if not isinstance(top, Group) or top.name != "library":
        raise InputError(f"{path}: no library group")
    if peek()[0] != "end":
        raise InputError(f"{path}:{peek()[2]}: text after the library group")
    return top


def read_liberty(path):
    try:
        raw = Path(path).read_bytes()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if raw[:2] == b"\x1f\x8b":
        raw = gzip.decompress(raw)
    return parse(raw.decode(), path)


def numbers(attribute, path):
    found = []
    for value in attribute.values:
        for field in value.strip('"').split(","):
            try:
                found.append(float(field))
            except ValueError:
                raise InputError(f"{path}:{attribute.line}: '{field.strip()}' in {attribute.name} is no number")
    return found


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def time_scale(library, path):
    unit = library.value("time_unit")
    match = re.fullmatch(r"(1|10|100)(ps|ns)", unit or "")
    if not match:
        raise InputError(f"{path}: time_unit '{unit}' is not read")
    return float(match.group(1)) * (1.0 if match.group(2) == "ps" else 1000.0)


def load_scale(library, path):
    unit = library.attribute("capacitive_load_unit")
    if unit is None or len(unit.values) != 2 or unit.values[1] not in ("ff", "pf"):
        raise InputError(f"{path}: capacitive_load_unit is not read")
    return float(unit.values[0]) * (1.0 if unit.values[1] == "ff" else 1000.0)


def template_variables(library, path):
    variables = {}
    for group in library.groups():
        if group.name in ("lu_table_template", "power_lut_template"):
            names = [group.value(f"variable_{number}") for number in (1, 2, 3)]
            variables[group.args[0]] = [name for name in names if name]
    return variables


class Table:
    def __init__(self, group, variables, path):
        self.group = group
        if len(group.args) != 1 or group.args[0] not in variables:
            raise InputError(f"{path}:{group.line}: {group.name} has no known template")
        self.variables = variables[group.args[0]]
        self.axes = []
        for number, _ in enumerate(self.variables, 1):
            index = group.attribute(f"index_{number}")
            if index is None:
                raise InputError(f"{path}:{group.line}: {group.name} has no index_{number}")
            self.axes.append(numbers(index, path))
        values = group.attribute("values")
        if values is None:
            raise InputError(f"{path}:{group.line}: {group.name} has no values")
        self.values = numbers(values, path)
        size = 1
        for axis in self.axes:
            size *= len(axis)
        if size != len(self.values) or len(self.axes) not in (1, 2):
            raise InputError(f"{path}:{group.line}: {group.name} has {len(self.values)} values "
                             f"for axes of {[len(axis) for axis in self.axes]}")
        unknown = {item.name for item in group.items} - {"index_1", "index_2", "values"}
        if unknown:
            raise InputError(f"{path}:{group.line}: {group.name} holds {', '.join(sorted(unknown))}")

    def axis(self, variable):
        return self.axes[self.variables.index(variable)] if variable in self.variables else None

    def lookup(self, slew, load):
        # Bilinear in the input slew and the load, inside the table only.
        first, second = self.axes
        if self.variables != ["input_net_transition", "total_output_net_capacitance"]:
            raise InputError(f"table of {self.variables} is not a delay table")

        def bracket(axis, point):
            if not axis[0] <= point <= axis[-1]:
                raise InputError(f"{point} lies outside the axis {axis}")
            upper = min(max(bisect_right(axis, point), 1), len(axis) - 1)
            lower = upper - 1
            return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])

        row, row_next, row_part = bracket(first, slew)
        column, column_next, column_part = bracket(second, load)
        width = len(second)

        def at(i, j):
            return self.values[i * width + j]

        near = at(row, column) + (at(row, column_next) - at(row, column)) * column_part
        far = at(row_next, column) + (at(row_next, column_next) - at(row_next, column)) * column_part
        return near + (far - near) * row_part


# ------------------------------------------------------------------------------
# Corner ratios of the reference buffer
# ------------------------------------------------------------------------------

REFERENCE = "BUFx4_ASAP7_75t_R"


class Reference:
    def __init__(self, path):
        library = read_liberty(path)
        self.time = time_scale(library, path)
        self.load = load_scale(library, path)
        variables = template_variables(library, path)
        cells = [cell for cell in library.groups("cell") if cell.args == [REFERENCE]]
        if len(cells) != 1:
            raise InputError(f"{path}: {len(cells)} cells named {REFERENCE}")
        self.tables = {}
        for pin in cells[0].groups("pin"):
            for timing in pin.groups("timing"):
                for table in timing.groups():
                    if table.name not in ("cell_rise", "cell_fall"):
                        continue
                    if table.name in self.tables:
                        raise InputError(f"{path}:{table.line}: {REFERENCE} has a second {table.name}")
                    self.tables[table.name] = Table(table, variables, path)
        if sorted(self.tables) != ["cell_fall", "cell_rise"]:
            raise InputError(f"{path}: {REFERENCE} lacks cell_rise or cell_fall")
        conditions = library.groups("operating_conditions")
        if len(conditions) != 1:
            raise InputError(f"{path}: {len(conditions)} operating_conditions groups")
        self.conditions = conditions[0]
        for name in ("process", "temperature", "voltage"):
            if conditions[0].value(name) is None:
                raise InputError(f"{path}: operating conditions without {name}")

    def delay(self, kind, slew_ps, load_ff):
        return self.tables[kind].lookup(slew_ps / self.time, load_ff / self.load) * self.time


def grid(points, low, high):
    inside = [point for point in points if low < point < high]
    return [low] + inside + [high]


def ratios(corner, typical, slew_range, load_range):
    """Ratios of corner to typical delay over the slews and loads where the
    macro's tables and the buffer's overlap, on the buffer's breakpoints and
    at the ends of the overlap."""
    found = []
    for kind in ("cell_rise", "cell_fall"):
        slews = [[point * side.time for point in side.tables[kind].axes[0]] for side in (corner, typical)]
        loads = [[point * side.load for point in side.tables[kind].axes[1]] for side in (corner, typical)]
        slew_low = max(slew_range[0], *(axis[0] for axis in slews))
        slew_high = min(slew_range[1], *(axis[-1] for axis in slews))
        load_low = max(load_range[0], *(axis[0] for axis in loads))
        load_high = min(load_range[1], *(axis[-1] for axis in loads))
        if slew_low >= slew_high or load_low >= load_high:
            raise InputError(f"the {REFERENCE} tables do not overlap the macros' slews "
                             f"{slew_range} ps and loads {load_range} fF")
        for slew in grid(sorted(set(slews[0] + slews[1])), slew_low, slew_high):
            for load in grid(sorted(set(loads[0] + loads[1])), load_low, load_high):
                found.append((corner.delay(kind, slew, load) / typical.delay(kind, slew, load),
                               kind, slew, load))
    return found, (slew_low, slew_high), (load_low, load_high)


# ------------------------------------------------------------------------------
# Macro views
# ------------------------------------------------------------------------------

# Attributes that are copied as they stand. Any other attribute stops the
# run, because it may hold a time that would then stay unscaled.
LIBRARY_KEPT = {
    "technology", "delay_model", "revision", "date", "comment", "time_unit", "voltage_unit",
    "current_unit", "leakage_power_unit", "capacitive_load_unit", "pulling_resistance_unit",
    "default_cell_leakage_power", "default_fanout_load", "default_inout_pin_cap",
    "default_input_pin_cap", "default_output_pin_cap", "default_max_transition",
    "default_leakage_power_density", "slew_derate_from_library", "library_features",
    "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall",
    "slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise",
    "input_threshold_pct_fall", "input_threshold_pct_rise",
    "output_threshold_pct_fall", "output_threshold_pct_rise",
}
LIBRARY_CORNER = {"nom_process", "nom_temperature", "nom_voltage", "default_operating_conditions"}
LIBRARY_GROUPS = {"operating_conditions", "lu_table_template", "power_lut_template", "type", "cell"}
CELL_KEPT = {
    "area", "interface_timing", "cell_leakage_power", "direction", "capacitance", "clock",
    "max_capacitance", "bus_type", "related_pin", "timing_type", "timing_sense", "when",
    "type", "address_width", "word_width", "address", "clocked_on",
}
CELL_GROUPS = {"memory", "memory_read", "memory_write", "pin", "bus", "timing", "internal_power"}
POWER_TABLES = {"rise_power", "fall_power"}

# Value kind of each table, by the arc's timing type
ARC_TABLES = {
    "rising_edge": {"cell_rise": "delay", "cell_fall": "delay",
                    "rise_transition": "transition", "fall_transition": "transition"},
    "setup_rising": {"rise_constraint": "setup", "fall_constraint": "setup"},
    "hold_rising": {"rise_constraint": "hold", "fall_constraint": "hold"},
}
ARC_TABLES["falling_edge"] = ARC_TABLES["rising_edge"]
ARC_TABLES["setup_falling"] = ARC_TABLES["setup_rising"]
ARC_TABLES["hold_falling"] = ARC_TABLES["hold_rising"]


def check_names(group, kept, groups, path):
    for item in group.items:
        allowed = groups if isinstance(item, Group) else kept
        if item.name not in allowed:
            raise InputError(f"{path}:{item.line}: {item.name} in {group.name} is not read")


def scale_table(table, factor, variables, path):
    Table(table, variables, path)
    values = table.attribute("values")
    rows = []
    for value in values.values:
        fields = numbers(Attribute("values", [value], False, values.line), path)
        rows.append('"' + ", ".join(f"{field * factor:.5f}" for field in fields) + '"')
    values.values = rows


def scale_cell(cell, factors, variables, path):
    check_names(cell, CELL_KEPT | {"min_period"}, CELL_GROUPS, path)
    counts = {}
    for item in cell.items:
        if isinstance(item, Attribute) and item.name == "min_period":
            value = numbers(item, path)
            if len(value) != 1:
                raise InputError(f"{path}:{item.line}: min_period holds {len(value)} values")
            item.values = [f"{value[0] * factors['period']:.5f}"]
            counts["period"] = counts.get("period", 0) + 1
        elif isinstance(item, Group) and item.name == "timing":
            arc = item.value("timing_type")
            if arc not in ARC_TABLES:
                raise InputError(f"{path}:{item.line}: timing type '{arc}' is not read")
            for table in item.groups():
                kind = ARC_TABLES[arc].get(table.name)
                if kind is None:
                    raise InputError(f"{path}:{table.line}: {table.name} in a {arc} arc is not read")
                scale_table(table, factors[kind], variables, path)
                counts[kind] = counts.get(kind, 0) + 1
            for attribute in item.items:
                if isinstance(attribute, Attribute) and attribute.name not in CELL_KEPT:
                    raise InputError(f"{path}:{attribute.line}: {attribute.name} in timing is not read")
        elif isinstance(item, Group) and item.name == "internal_power":
            for table in item.items:
                if isinstance(table, Group) and table.name not in POWER_TABLES:
                    raise InputError(f"{path}:{table.line}: {table.name} in internal_power is not read")
                if isinstance(table, Attribute) and table.name not in CELL_KEPT:
                    raise InputError(f"{path}:{table.line}: {table.name} in internal_power is not read")
        elif isinstance(item, Group) and item.name in ("pin", "bus"):
            for kind, count in scale_cell(item, factors, variables, path).items():
                counts[kind] = counts.get(kind, 0) + count
        elif isinstance(item, Group):
            for inner in item.items:
                if isinstance(inner, Group) or inner.name not in CELL_KEPT:
                    raise InputError(f"{path}:{inner.line}: {inner.name} in {item.name} is not read")
    return counts


def macro_view(path, name, corner, reference, factors):
    library = read_liberty(path)
    if library.args != [name]:
        raise InputError(f"{path}: library {library.args} is not {name}")
    check_names(library, LIBRARY_KEPT | LIBRARY_CORNER, LIBRARY_GROUPS, path)
    cells = library.groups("cell")
    if [cell.args for cell in cells] != [[name]]:
        raise InputError(f"{path}: cell {name} missing or not alone")
    variables = template_variables(library, path)

    counts = scale_cell(cells[0], factors, variables, path)
    for kind in ("delay", "transition", "setup", "hold"):
        if not counts.get(kind):
            raise InputError(f"{path}: no {kind} table found")

    # Corner of the reference buffer's library
    conditions = reference.conditions
    label = conditions.args[0]
    library.args = [f"{name}_{corner}"]
    for item in library.items:
        if isinstance(item, Attribute) and item.name in LIBRARY_CORNER:
            item.values = [{"nom_process": conditions.value("process"),
                            "nom_temperature": conditions.value("temperature"),
                            "nom_voltage": conditions.value("voltage"),
                            "default_operating_conditions": label}[item.name]]
        if isinstance(item, Attribute) and item.name == "comment":
            item.values = [f'"SRAM, {corner.upper()} view scaled from the typical view"']
        if isinstance(item, Group) and item.name == "operating_conditions":
            item.args = [label]
            for setting in item.items:
                if setting.name in ("process", "temperature", "voltage"):
                    setting.values = [conditions.value(setting.name)]
                elif setting.name != "tree_type":
                    raise InputError(f"{path}:{setting.line}: {setting.name} in operating_conditions is not read")
    return library, counts


def write(item, out, depth=0):
    pad = "    " * depth
    if isinstance(item, Group):
        out.append(f"{pad}{item.name} ({', '.join(item.args)}) {{")
        for inner in item.items:
            write(inner, out, depth + 1)
        out.append(f"{pad}}}")
    elif item.simple:
        out.append(f"{pad}{item.name} : {' '.join(item.values)} ;")
    elif item.name == "values" and len(item.values) > 1:
        rows = [f"{pad}    {value}" for value in item.values]
        out.append(f"{pad}values ( \\\n" + ", \\\n".join(rows) + f" \\\n{pad});")
    else:
        out.append(f"{pad}{item.name} ({', '.join(item.values)}) ;")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def slews_and_loads(paths):
    slews, loads = [], []
    for path in paths:
        library = read_liberty(path)
        time = time_scale(library, path)
        load = load_scale(library, path)
        variables = template_variables(library, path)
        for cell in library.groups("cell"):
            stack = [cell]
            while stack:
                group = stack.pop()
                for inner in group.groups():
                    stack.append(inner)
                    if inner.name not in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                          "rise_constraint", "fall_constraint"):
                        continue
                    table = Table(inner, variables, path)
                    for variable in ("input_net_transition", "related_pin_transition",
                                     "constrained_pin_transition"):
                        axis = table.axis(variable)
                        slews += [point * time for point in axis or []]
                    axis = table.axis("total_output_net_capacitance")
                    loads += [point * load for point in axis or []]
    if not slews or not loads:
        raise InputError("the macros have no timing table with a slew and a load axis")
    return (min(slews), max(slews)), (min(loads), max(loads))


def main():
    parser = argparse.ArgumentParser(description="Slow and fast views of macros from their typical view.")
    parser.add_argument("--slow", required=True, help="the kit's SS Liberty of the reference buffer")
    parser.add_argument("--typical", required=True, help="the kit's TT Liberty of the reference buffer")
    parser.add_argument("--fast", required=True, help="the kit's FF Liberty of the reference buffer")
    parser.add_argument("--out", required=True, help="folder that receives slow/ and fast/")
    parser.add_argument("macros", nargs="+", help="typical Liberty of each macro, named after its cell")
    options = parser.parse_args()

    try:
        slow = Reference(options.slow)
        typical = Reference(options.typical)
        fast = Reference(options.fast)
        slew_range, load_range = slews_and_loads(options.macros)

        slow_points, slews, loads = ratios(slow, typical, slew_range, load_range)
        fast_points, _, _ = ratios(fast, typical, slew_range, load_range)
        slow_high = max(slow_points)
        fast_low = min(fast_points)
        fast_high = max(fast_points)

        print(f"macro_views.py: {REFERENCE} over slews {slews[0]:.0f} to {slews[1]:.0f} ps "
              f"and loads {loads[0]:.2f} to {loads[1]:.2f} fF, {len(slow_points)} points over both arcs")
        for label, (ratio, kind, slew, load) in (("SS/TT largest", slow_high),
                                                 ("SS/TT smallest", min(slow_points)),
                                                 ("FF/TT smallest", fast_low),
                                                 ("FF/TT largest", fast_high)):
            print(f"macro_views.py: {label:15s} {ratio:.4f}  ({kind}, {slew:.0f} ps, {load:.2f} fF)")

        # The slow view serves setup, so every value takes the largest SS
        # ratio. The fast view serves hold: delays and transitions take the
        # smallest FF ratio, the macro's own checks the largest.
        factors = {
            "slow": dict.fromkeys(("delay", "transition", "setup", "hold", "period"), slow_high[0]),
            "fast": {"delay": fast_low[0], "transition": fast_low[0],
                     "setup": fast_high[0], "hold": fast_high[0], "period": fast_high[0]},
        }
        references = {"slow": slow, "fast": fast}
        corner_tags = {"slow": "ss", "fast": "ff"}

        views = []
        for path in options.macros:
            name = Path(path).name.split(".")[0]
            for corner in ("slow", "fast"):
                library, counts = macro_view(path, name, corner_tags[corner], references[corner], factors[corner])
                views.append((Path(options.out) / corner / f"{name}.lib", library, counts, corner))
    except InputError as error:
        sys.exit(f"macro_views.py: {error}")

    for target, library, counts, corner in views:
        out = []
        write(library, out)
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text("\n".join(out) + "\n")
        summary = ", ".join(f"{kind} x {factors[corner][kind]:.4f} ({count})" for kind, count in sorted(counts.items()))
        print(f"macro_views.py: wrote {target} ({summary})")


if __name__ == "__main__":
    main()
