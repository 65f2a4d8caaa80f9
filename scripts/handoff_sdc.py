#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_sdc.py   standalone SDC of one mode, with arrivals by corner
# ------------------------------------------------------------------------------

"""Writes a copy of a committed SDC that reads without sign-off's helper,
with the clock arrivals behind its port delays as numbers for each corner."""

import argparse
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_clock_groups", "set_case_analysis", "set_disable_timing")

HELPER_SOURCE = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
HELPER_CALL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(?P<command>set_input_delay|set_output_delay)(?P<gap>\s+)\{\*\}\$(?P<name>\w+)"
                   r"\s+(?P<side>-max|-min)\s+(?P<delay>-?[0-9.]+)(?P<rest>\s+.*)$")


def fail(message):
    raise SystemExit(f"handoff_sdc.py: {message}")


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: expected 5 fields, found {len(fields)}")
        name, clock, pin, early, late = fields
        arrivals[name] = (clock, pin, float(early), float(late))
    if not arrivals:
        fail(f"{path}: no arrivals")
    return arrivals


def commented(lines, index):
    """True when the block of lines around an exception holds a comment."""
    for line in reversed(lines[:index]):
        if not line.strip():
            return False
        if line.lstrip().startswith("#"):
            return True
    return False


def inline(body, paths):
    """The body with each file of PATHS in place of the lines that find and
    source it, and the indices of the lines that the files gave. The comment
    above those lines goes with them, because the file brings its own."""
    files = {os.path.basename(path): path for path in paths}
    located = {}
    result = []
    copied = set()
    for line in body:
        name = next((name for name in files if name in line), None)
        setting = re.search(r"\bset\s+(\w+)\s", line)
        if name and setting and line.split()[0] in ("set", "if"):
            located[setting.group(1)] = name
            continue
        source = re.match(r"\s*source\s+(\S+)\s*$", line)
        if source:
            target = source.group(1)
            name = located.get(target[1:]) if target.startswith("$") else os.path.basename(target)
            if name in files:
                while result and result[-1].lstrip().startswith("#"):
                    result.pop()
                try:
                    text = open(files[name]).read().splitlines()
                except OSError as error:
                    fail(f"{files[name]}: {error.strerror}")
                if len(text) >= 3 and text[0].startswith("# ---") and text[2].startswith("# ---"):
                    text = text[3:]
                while text and not text[0].strip():
                    text.pop(0)
                while text and not text[-1].strip():
                    text.pop()
                copied.update(range(len(result), len(result) + len(text)))
                result += text
                continue
        result.append(line)
    return result, copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="committed SDC of the mode")
    parser.add_argument("--out", required=True)
    parser.add_argument("--database", required=True, help="sha256 of the routed database")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"arrivals at the {corner} corner")
    parser.add_argument("--inline", action="append", default=[],
                        help="a file that the SDC sources, copied in its place")
    options = parser.parse_args()

    lines = open(options.sdc).read().splitlines()
    arrivals = {corner: read_arrivals(getattr(options, corner)) for corner in CORNERS}

    # The committed banner is replaced by the copy's own.
    if len(lines) < 3 or not all(line.startswith("# ---") for line in (lines[0], lines[2])):
        fail(f"{options.sdc}: no banner")
    title = re.match(r"^#\s+\S+\s+(.+)$", lines[1])
    if not title:
        fail(f"{options.sdc}: no description in the banner")
    body, copied = inline(lines[3:], options.inline)

    references = {}
    for line in body:
        match = HELPER_CALL.match(line)
        if match:
            references[match.group(1)] = match.group(2)
    if not references:
        fail(f"{options.sdc}: no at_mean_arrival")

    for corner in CORNERS:
        for name, clock in references.items():
            if name not in arrivals[corner]:
                fail(f"{corner}: no arrival for ${name}")
            if arrivals[corner][name][0] != clock:
                fail(f"{corner}: ${name} is of {arrivals[corner][name][0]}, not {clock}")

    # ------------------------------------------------------------------------------
    # Body
    # ------------------------------------------------------------------------------

    written = []
    last_clock = None
    for index, line in enumerate(body):
        if HELPER_SOURCE.match(line) or HELPER_CALL.match(line):
            continue
        match = DELAY.match(line)
        if match:
            name = match.group("name")
            if name not in references:
                fail(f"{options.sdc}: ${name} is not set by at_mean_arrival")
            if "-clock" in match.group("rest") or "-reference_pin" in match.group("rest"):
                fail(f"{options.sdc}: '{line}' names a clock beside ${name}")
            edge = "late" if match.group("side") == "-max" else "early"
            sign = "+" if match.group("command") == "set_input_delay" else "-"
            delay = f"[expr {{{match.group('delay')} {sign} ${name}_{edge}}}]"
            line = (f"{match.group('command')}{match.group('gap')}-clock {references[name]} "
                    f"{match.group('side')} {delay}{match.group('rest')}")
        elif re.search(r"\{\*\}\$|at_mean_arrival|mean_clock_arrival|clock_arrival::|^\s*source\s", line) \
                and not line.lstrip().startswith("#") and index not in copied:
            fail(f"{options.sdc}: cannot copy '{line}'")
        words = line.split()
        if words and words[0] in EXCEPTIONS and not commented(body, index):
            fail(f"{options.sdc}: '{line}' has no comment")
        written.append(line)
        if words and words[0] == "create_clock":
            last_clock = len(written)
    if last_clock is None:
        fail(f"{options.sdc}: no create_clock")

    # The port delays hold the routed tree's arrivals, so the copy also
    # propagates the clocks.
    written[last_clock:last_clock] = [
        "",
        "# The port delays below hold the routed tree's arrivals, so the clocks are",
        "# propagated.",
        "set_propagated_clock [all_clocks]",
    ]

    # ------------------------------------------------------------------------------
    # Head and corner table
    # ------------------------------------------------------------------------------

    out_name = options.out.rsplit("/", 1)[-1]
    rule = "# " + "-" * 78
    head = [
        rule,
        f"# {out_name}   {title.group(1)}, standalone",
        rule,
        "",
        f"# Copy of {options.sdc} that reads without other files, written",
        f"# for the routed database {options.database[:16]}.",
        "",
        "# The port budgets count from the clock's arrival at the register nearest",
        "# the mean arrival of its registers, and that arrival differs by corner.",
        "# Set timing_corner to slow, typical or fast before this file is read, to",
        "# go with the Liberty and SPEF views of the same name (sign-off's SS, TT",
        "# and FF). Every -max delay counts from the late arrival and every -min",
        "# delay from the early one, at inputs and outputs alike, as a timer counts",
        "# from a -reference_pin.",
        "",
        "if {![info exists ::timing_corner] || $::timing_corner ni {slow typical fast}} {",
        f"    error \"{out_name}: set timing_corner to slow, typical or fast before reading\"",
        "}",
        "",
        "# Clock arrival at the reference register, ps",
    ]
    width = max(len(f"{name}_early") for name in references)
    for corner in CORNERS:
        for name in references:
            clock, pin, early, late = arrivals[corner][name]
            head.append(f"#   {corner:<8} {clock:<9} {pin}")
    head.append("switch -- $::timing_corner {")
    for corner in CORNERS:
        head.append(f"    {corner} {{")
        for name in references:
            clock, pin, early, late = arrivals[corner][name]
            head.append(f"        set {name + '_early':<{width}} {early:9.3f}")
            head.append(f"        set {name + '_late':<{width}} {late:9.3f}")
        head.append("    }")
    head.append("}")

    with open(options.out, "w") as out:
        out.write("\n".join(head + written) + "\n")
    print(f"handoff_sdc.py: {options.out}, {len(references)} reference clocks, "
          + ", ".join(f"{SIGNOFF_CORNERS[corner]} {name} {arrivals[corner][name][3]:.1f} ps late"
                      for corner in CORNERS for name in references))
    return 0


if __name__ == "__main__":
    sys.exit(main())
