#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# budget_tables.py   port budget tables from flat timing and sign-off
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import json
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


MODES = ["func", "shift"]
GRADES = {
    "base": {"suffix": "", "title": "base grade", "period": 900.0},
    "1200": {"suffix": "_1200", "title": "1.2 GHz grade", "period": 833.0},
}
CORNERS = {"SS": "setup", "FF": "hold"}
GROUPS = ["req_*", "ctl_*", "rsp_*", "sts_*"]
COUNTS = {4: "four", 8: "eight"}

# Interface names as flat_timing.tcl prints them, with the ports of each.
TOP_INTERFACES = [
    ("mesh", "mesh ports", ["mesh_*"]),
    ("epoch", "epoch sideband", ["epoch_*"]),
    ("reg", "register port", ["reg_*"]),
    ("scan", "scan chains", ["scan_in*", "scan_out*"]),
    ("scan_en", "scan enable", ["scan_en"]),
    ("reset", "resets", ["rst_core_n", "rst_reg_n"]),
]

BANK_INTERFACES = [
    ("spine", "spine ports", GROUPS),
    ("reset", "reset", ["rst_core_n"]),
    ("scan", "scan ports", ["scan_*"]),
]


# ------------------------------------------------------------------------------
# Flat timing logs
# ------------------------------------------------------------------------------

VERDICT = re.compile(r"^(PASS|FAIL|INFO)  (.+?) +(\S+)(?:  limit (.+))?$")
CLOSING = re.compile(r"^flat_timing\.tcl: (\w+) (\w+), (\d+) failed$")


def read_log(path, mode, corner):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    lines = {}
    closing = None
    for line in text.splitlines():
        found = CLOSING.match(line)
        if found:
            closing = found
            continue
        if not line.startswith(("PASS ", "FAIL ", "INFO ")):
            continue
        if line.startswith("FAIL "):
            raise InputError(f"{path}: {line}")
        found = VERDICT.match(line)
        if not found:
            raise InputError(f"{path}: unparsed line '{line}'")
        kind, name, value, limit = found.groups()
        lines[name] = {"kind": kind, "value": value, "limit": limit}
    if closing is None:
        raise InputError(f"{path}: no closing line, so the run did not finish")
    if closing.group(1) != mode or closing.group(2) != corner:
        raise InputError(f"{path}: closing line names {closing.group(1)} {closing.group(2)}")
    if closing.group(3) != "0":
        raise InputError(f"{path}: {closing.group(3)} checks failed")
    return lines


def number(lines, name, path, untimed=False):
    if name not in lines:
        raise InputError(f"{path}: no line '{name}'")
    value = lines[name]["value"]
    if untimed and value == "untimed":
        return None
    try:
        return float(value)
    except ValueError:
        raise InputError(f"{path}: '{name}' is '{value}'")


def text_of(lines, name, path):
    if name not in lines:
        raise InputError(f"{path}: no line '{name}'")
    return lines[name]["value"]


def check_logs(logs, grade, banks):
    netlists = {text_of(log, "top netlist", path) for log, path in logs.values()}
    if len(netlists) != 1:
        raise InputError(f"the flat timing logs read the top netlists {', '.join(sorted(netlists))}, one expected")
    expected = {f"u_bank_{bank}" for bank in range(banks)}
    for log, path in logs.values():
        found = {re.match(r"(u_bank_\d+) ", name).group(1) for name in log if re.match(r"u_bank_\d+ ", name)}
        if found != expected:
            raise InputError(f"{path}: the log times {len(found)} bank instances, {banks} expected "
                             f"(u_bank_0 to u_bank_{banks - 1})")
    log, path = logs["func", "SS"]
    period = number(log, "clk_core period ps", path)
    expected = GRADES[grade]["period"]
    if abs(period - expected) > 0.05:
        raise InputError(f"{path}: clk_core at {period:.1f} ps, but the {GRADES[grade]['title']} runs it at "
                         f"{expected:.1f} ps")
    return netlists.pop()


def limit_of(lines, name, path):
    found = re.fullmatch(r"<= (\d+(?:\.\d+)?)", lines[name]["limit"] or "")
    if not found:
        raise InputError(f"{path}: '{name}' has no upper limit")
    return float(found.group(1))


# ------------------------------------------------------------------------------
# Sign-off constraints
# ------------------------------------------------------------------------------

DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{(\S+)\}\]$")


def read_delays(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    delays = []
    for line in text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        found = DELAY.match(line)
        if not found:
            raise InputError(f"{path}: unparsed line '{line[:80]}'")
        direction, value, clock, options, port = found.groups()
        sides = [side for side in ("min", "max") if f"-{side}" in options.split()] or ["min", "max"]
        for side in sides:
            delays.append({"direction": "in" if direction == "input" else "out", "ps": float(value) * 1000,
                           "clock": clock, "side": side, "port": port})
    if not delays:
        raise InputError(f"{path}: no port delays")
    return delays


def read_period(path, clock="clk_core"):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    found = re.search(rf"^create_clock -name {clock} -period (\S+) ", text, re.MULTILINE)
    if not found:
        raise InputError(f"{path}: no clock {clock}")
    return float(found.group(1)) * 1000


def check_periods(logs, sdc_dirs):
    for (mode, corner), (log, path) in logs.items():
        logged = number(log, "clk_core period ps", path)
        applied = read_period(f"{sdc_dirs[mode]}/effective.sdc")
        if abs(logged - applied) > 0.05:
            raise InputError(f"{path}: clk_core at {logged:.1f} ps, but "
                             f"{sdc_dirs[mode]}/effective.sdc has {applied:.1f} ps")


def read_exceptions(path):
    text = Path(path).read_text().replace("\\\n", " ")
    exceptions = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("set_max_delay", "set_false_path", "set_case_analysis"):
            continue
        entry = {"command": words[0], "from": [], "to": [], "ports": [], "clocks_to": [], "value": None,
                 "check": None}
        for flag in ("-setup", "-hold"):
            if flag in words:
                entry["check"] = flag[1:]
        for key in ("from", "to"):
            found = re.search(rf"-{key} (\[list .*?\]\]|\[get_\w+ \{{[^}}]*\}}\])", line)
            if found:
                names = re.findall(r"\[get_(ports|clocks) \{([^}]*)\}\]", found.group(1))
                entry[key] = [name for kind, group in names if kind == "ports" for name in group.split()]
                if key == "to":
                    entry["clocks_to"] = [name for kind, group in names if kind == "clocks" for name in group.split()]
        if words[0] == "set_case_analysis":
            entry["value"] = words[1]
            entry["ports"] = re.findall(r"\[get_ports \{([^}]*)\}\]", line)
        elif words[0] == "set_max_delay":
            entry["value"] = float(words[-1]) * 1000
        exceptions.append(entry)
    return exceptions


def notes_for(exceptions, patterns, way):
    notes = []
    for entry in exceptions:
        ports = entry["from"] if way == "in" else entry["to"]
        if entry["command"] == "set_case_analysis":
            if way == "in" and any(matches(port, patterns) for port in entry["ports"]):
                notes.append(f"held at {entry['value']}")
            continue
        if not any(matches(port, patterns) for port in ports):
            continue
        towards = f" to {', '.join(entry['clocks_to'])}" if entry["clocks_to"] else ""
        if entry["command"] == "set_max_delay":
            notes.append(f"max delay {budget(entry['value'])}{towards}")
        elif entry["check"]:
            notes.append(f"no {entry['check']} check{towards}")
        else:
            notes.append(f"false path{towards}")
    return ", ".join(notes) or "-"


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)


def interface_delays(delays, interfaces, path):
    grouped = {}
    for delay in delays:
        key = next((key for key, _, patterns in interfaces if matches(delay["port"], patterns)), None)
        if key is None:
            raise InputError(f"{path}: port {delay['port']} belongs to no interface")
        grouped.setdefault(key, []).append(delay)
    return grouped


def check_constraints(report_path, root):
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {report_path}: {error}")
    if report.get("verdict") != "PASS":
        raise InputError(f"{report_path}: verdict {report.get('verdict')}")
    inputs = report.get("inputs", {})
    names = [name for name in inputs if name.startswith("constraints/")]
    if not names:
        raise InputError(f"{report_path}: no constraints among its inputs")
    for name in names:
        digest = hashlib.sha256((root / name).read_bytes()).hexdigest()
        if digest != inputs[name]:
            raise InputError(f"{name} has changed since the run of {report_path}")
    return report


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


def wrap(text, width=78):
    lines = []
    current = ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + ([current] if current else [])


def ps(value):
    return "not timed" if value is None else f"{value:,.1f}"


def budget(value):
    return f"{value:,.0f}" if abs(value - round(value)) < 0.01 else f"{value:,.1f}"


def literal(patterns):
    return ", ".join(f"``{pattern}``" for pattern in patterns)


def header(name, description, sources):
    lines = [".. " + "=" * 76, f".. {name}   {description}", ".. " + "=" * 76, ""]
    lines.append(".. Generated by scripts/budget_tables.py from " + ", ".join(sources) + ".")
    lines.append(".. Do not edit: make budget-tables writes it again.")
    return lines + [""]


# ------------------------------------------------------------------------------
# Top ports
# ------------------------------------------------------------------------------

def top_table(logs, delays, source, sdc_dirs):
    exceptions = {mode: read_exceptions(f"{sdc_dirs[mode]}/effective.sdc") for mode in MODES}
    lines = []
    minimums = {delay["ps"] for mode in MODES for delay in delays[mode] if delay["side"] == "min"}
    for mode in MODES:
        grouped = interface_delays(delays[mode], TOP_INTERFACES, sdc_dirs[mode])
        rows = []
        for key, title, patterns in TOP_INTERFACES:
            for way in ("in", "out"):
                maxima = sorted({(delay["clock"], delay["ps"]) for delay in grouped.get(key, [])
                                 if delay["direction"] == way and delay["side"] == "max"})
                name = f"top {key} {way} setup slack ps"
                if name not in logs[mode, "SS"][0] and not maxima:
                    continue
                setup = number(logs[mode, "SS"][0], name, logs[mode, "SS"][1], untimed=True)
                hold = number(logs[mode, "FF"][0], f"top {key} {way} hold slack ps", logs[mode, "FF"][1],
                              untimed=True)
                clocks = ", ".join(sorted({clock for clock, _ in maxima})) or "-"
                budgets = ", ".join(budget(value) for value in sorted({value for _, value in maxima})) or "-"
                rows.append([title, literal(patterns), way, clocks, budgets, ps(setup), ps(hold),
                             notes_for(exceptions[mode], patterns, way)])
        lines += wrap(
            f"At the {source['title']} in {mode} mode the ports have the budgets and the worst slack "
            f"below, in ps. The budgets are the maximum port delays of the sign-off run "
            f"({sdc_dirs[mode]}/effective.sdc), and the slack comes from the flat timing logs "
            f"{source['logs']}/{mode}_SS.log and {mode}_FF.log, written by {source['run']} on the top "
            f"netlist {source['netlist']}.")
        lines.append("")
        lines += simple_table(["Interface", "Ports", "Dir", "Clock", "Budget", "Setup at SS", "Hold at FF",
                               "Exceptions"],
                              rows, right={4, 5, 6})
        lines.append("")
    slack = {}
    for mode in MODES:
        for corner, check in CORNERS.items():
            log, path = logs[mode, corner]
            slack[mode, check] = number(log, f"{mode} {corner} {check} WNS ps", path)
    lines += wrap(
        f"At the {source['title']} the worst slack of the whole design is "
        f"{slack['func', 'setup']:.1f} ps for setup and {slack['func', 'hold']:.1f} ps for hold in func "
        f"mode, and {slack['shift', 'setup']:.1f} ps and {slack['shift', 'hold']:.1f} ps in shift mode.")
    lines.append("")
    if minimums == {0.0}:
        lines += wrap("Every port has a minimum delay of 0 ps in both modes.")
    else:
        lines += wrap("The minimum port delays are " + ", ".join(budget(value) for value in sorted(minimums))
                      + " ps.")
    lines.append("")
    return lines


# ------------------------------------------------------------------------------
# Bank ports
# ------------------------------------------------------------------------------

def bank_table(logs, delays, source, sdc_dirs):
    banks = source["banks"]
    lines = []
    failures = []
    budgets = {}
    for mode in MODES:
        grouped = interface_delays(delays[mode], BANK_INTERFACES, sdc_dirs[mode])
        spine = {delay["ps"] for delay in grouped.get("spine", []) if delay["side"] == "max"}
        if len(spine) != 1:
            raise InputError(f"{sdc_dirs[mode]}/effective.sdc: spine port budgets {sorted(spine)}, one expected")
        outside = spine.pop()
        log, path = logs[mode, "SS"]
        outside_limits = {limit_of(log, f"u_bank_{bank} {group} outside ps", path)
                          for bank in range(banks) for group in GROUPS if f"u_bank_{bank} {group} outside ps" in log}
        inside_limits = {limit_of(log, f"u_bank_{bank} {group} inside ps", path)
                         for bank in range(banks) for group in GROUPS if f"u_bank_{bank} {group} inside ps" in log}
        if len(inside_limits) != 1:
            raise InputError(f"{path}: inside limits {sorted(inside_limits)}, one expected")
        if outside_limits != {round(outside)}:
            raise InputError(f"{path}: outside limit {sorted(outside_limits)} ps against the sign-off "
                             f"budget of {outside:.1f} ps")
        budgets[mode] = (outside, inside_limits.pop())

    lines += wrap(
        f"At the {source['title']} the bank has one set of budgets for all {COUNTS.get(banks, banks)} instances, given "
        "below in ps. The outside budget is the maximum port delay of the spine ports in the bank's "
        "sign-off run "
        f"({sdc_dirs['func']}/effective.sdc and {sdc_dirs['shift']}/effective.sdc), and the inside "
        "budget is the limit that flat timing applies.")
    lines.append("")
    lines += simple_table(
        ["Side", "Covers", "func", "shift"],
        [["outside", "spine stage flop and the wire to or from the bank pin", budget(budgets["func"][0]),
          budget(budgets["shift"][0])],
         ["inside", "bank pin and its flop", budget(budgets["func"][1]), budget(budgets["shift"][1])]],
        right={2, 3})
    lines.append("")

    for mode in MODES:
        log, path = logs[mode, "SS"]
        outside_budget, inside_budget = budgets[mode]
        rows = []
        worst = {"outside": None, "inside": None}
        for bank in range(banks):
            instance = f"u_bank_{bank}"
            row = [instance, f"{number(log, f'{instance} mean clock arrival ps', path):.1f}"]
            for group in GROUPS:
                for side, limit in (("outside", outside_budget), ("inside", inside_budget)):
                    value = number(log, f"{instance} {group} {side} ps", path)
                    row.append(f"{value:.1f}")
                    if value > limit:
                        failures.append(f"{instance} {group} {side} {value:.1f} ps over {limit:.0f} ps in {mode}")
                    if worst[side] is None or value > worst[side][0]:
                        worst[side] = (value, instance, group)
            rows.append(row)
        lines += wrap(
            f"At the {source['title']} in {mode} mode each instance used the outside and inside delays "
            "below at SS, in ps, counted from the mean clock arrival at its registers. Each figure is "
            f"the worst of the group's pins. They come from {path}, written by {source['run']} on the "
            f"top netlist {source['netlist']}.")
        lines.append("")
        columns = ["Instance", "Mean clock"]
        for group in GROUPS:
            stem = group.rstrip("_*")
            columns += [f"{stem} out", f"{stem} in"]
        lines += simple_table(columns, rows, right=set(range(1, len(columns))))
        lines.append("")
        outside_value, outside_instance, outside_group = worst["outside"]
        inside_value, inside_instance, inside_group = worst["inside"]
        lines += wrap(
            f"Every figure is within its budget. The largest outside use is {outside_value:.1f} ps ({outside_instance}, "
            f"``{outside_group}``), {100 * outside_value / outside_budget:.0f}% of {budget(outside_budget)} ps, "
            f"and the largest inside use is {inside_value:.1f} ps ({inside_instance}, ``{inside_group}``), "
            f"{100 * inside_value / inside_budget:.0f}% of {budget(inside_budget)} ps.")
        lines.append("")

    holds = []
    for mode in MODES:
        log, path = logs[mode, "FF"]
        for bank in range(banks):
            for way in ("in", "out"):
                name = f"u_bank_{bank} {way} hold slack ps"
                holds.append((number(log, name, path), f"u_bank_{bank}", way, mode))
    value, instance, way, mode = min(holds)
    lines += wrap(
        f"Hold at FF through the bank ports has a worst slack of {value:.1f} ps ({instance} "
        f"{'inputs' if way == 'in' else 'outputs'}, {mode} mode), from the FF logs of the same run.")
    lines.append("")
    return lines, failures


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

def paste(document, name, body):
    text = Path(document).read_text()
    begin = f".. begin generated {name}\n"
    end = f".. end generated {name}\n"
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        raise InputError(f"{document}: markers of {name} missing or out of order")
    head, rest = text.split(begin)
    _, tail = rest.split(end)
    Path(document).write_text(head + begin + "\n" + "\n".join(body).rstrip("\n") + "\n\n" + end + tail)


def standalone(document, parts, source, sources, levels):
    """A whole document of both levels' tables, for a product without a
    written budgets document of its own."""
    top, bank = levels
    banks = source["banks"]
    name = Path(document).name
    lines = [".. " + "=" * 76, f".. {name}   port budgets of {top} and {bank}", ".. " + "=" * 76, ""]
    lines.append(".. Generated by scripts/budget_tables.py from " + ", ".join(sources) + ".")
    lines.append(".. Do not edit: make tables-doc writes it again.")
    lines.append("")
    title = f"{top} port budgets"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    lines += wrap(
        f"The top level {top} holds {COUNTS.get(banks, banks)} instances of the hardened partition {bank}, "
        f"u_bank_0 to u_bank_{banks - 1}. It is built and signed off at the {source['title']} only, "
        f"with clk_core at {source['period']:.0f} ps in functional mode (func), and with both clocks at "
        "10 ns in scan shift mode (shift). Its port budgets are the eight-bank product's at that "
        "grade, derived in Gerfalcon-HA port budgets, sections 2 and 3, and the conventions are those "
        "of section 1 there. The tables below give the budgets at the ports of both levels with the "
        "slack and budget use that flat timing of the routed design measured.")
    lines.append("")
    for number, (key, heading) in enumerate((("top", "Top ports"), ("bank", "Bank ports")), 1):
        heading = f"{number} {heading}"
        lines += [heading, "=" * len(heading), ""]
        lines += parts[key]
    Path(document).write_text("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the port budget tables of both levels at one grade.")
    parser.add_argument("--grade", choices=GRADES, default="base", help="speed grade of the logs and runs")
    parser.add_argument("--logs", required=True, help="folder of the flat timing logs")
    parser.add_argument("--run", required=True, help="the command that wrote the logs, for the tables")
    parser.add_argument("--top-signoff", required=True, help="sign-off run folder of the top")
    parser.add_argument("--bank-signoff", required=True, help="sign-off run folder of the bank")
    parser.add_argument("--out", required=True, help="folder for the top's and the bank's tables")
    parser.add_argument("--document", help="document whose generated parts are replaced")
    parser.add_argument("--standalone", help="document written whole from the tables of both levels")
    parser.add_argument("--banks", type=int, default=8, help="bank instances in the top")
    parser.add_argument("--top", default="gerfalcon_ha", help="the top's design name, for --standalone")
    parser.add_argument("--bank", default="dir_bank", help="the bank's design name, for --standalone")
    args = parser.parse_args()
    root = Path.cwd()

    try:
        logs = {}
        for mode in MODES:
            for corner in CORNERS:
                path = f"{args.logs}/{mode}_{corner}.log"
                logs[mode, corner] = (read_log(path, mode, corner), path)
        grade = GRADES[args.grade]
        source = {"title": grade["title"], "period": grade["period"], "logs": args.logs, "run": args.run,
                  "banks": args.banks, "netlist": check_logs(logs, args.grade, args.banks)}
        parts = {}
        failures = []
        for level, folder, builder, name in (("top", args.top_signoff, top_table, "budgets_top"),
                                             ("bank", args.bank_signoff, bank_table, "budgets_bank")):
            name += grade["suffix"]
            check_constraints(f"{folder}/report.json", root)
            sdc_dirs = {mode: f"{folder}/timing/{mode}/SS" for mode in MODES}
            check_periods(logs, sdc_dirs)
            delays = {mode: read_delays(f"{sdc_dirs[mode]}/effective.sdc") for mode in MODES}
            body = builder(logs, delays, source, sdc_dirs)
            if isinstance(body, tuple):
                body, found = body
                failures += found
            sources = [args.logs, folder]
            parts[name] = (header(f"{name}.rst", f"{level} port budgets, {grade['title']}", sources), body)
    except InputError as error:
        print(f"budget_tables.py: {error}", file=sys.stderr)
        return 1

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"budget_tables.py: {len(failures)} of the figures over budget, no tables written")
        return 1

    Path(args.out).mkdir(parents=True, exist_ok=True)
    for name, (head, body) in parts.items():
        Path(f"{args.out}/{name}.rst").write_text("\n".join(head + body).rstrip("\n") + "\n")
        print(f"budget_tables.py: {args.out}/{name}.rst")
    if args.document:
        try:
            for name, (_, body) in parts.items():
                paste(args.document, name, body)
        except (InputError, OSError) as error:
            print(f"budget_tables.py: {error}", file=sys.stderr)
            return 1
        print(f"budget_tables.py: tables pasted into {args.document}")
    if args.standalone:
        bodies = {name.split("_")[1]: body for name, (_, body) in parts.items()}
        standalone(args.standalone, bodies, source, [args.logs, args.top_signoff, args.bank_signoff],
                   (args.top, args.bank))
        print(f"budget_tables.py: {args.standalone} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
