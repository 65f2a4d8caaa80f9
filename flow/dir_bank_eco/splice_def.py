#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# splice_def.py   routed patch nets spliced into the edited DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def sections(path):
    """Returns the DEF's lines and, for each of COMPONENTS, SPECIALNETS and
    NETS, its entries by name, each as the text from '- name' to ';'."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    found = {}
    current = None
    entry = None
    for number, line in enumerate(lines):
        start = re.match(r"^(COMPONENTS|SPECIALNETS|NETS) \d+ ;$", line)
        if start:
            current = start.group(1)
            found[current] = {"start": number, "entries": {}}
            continue
        if current and line == f"END {current}":
            found[current]["end"] = number
            current = None
            continue
        if current is None:
            continue
        head = re.match(r"^    - (\S+)", line)
        if head:
            entry = head.group(1)
            if entry in found[current]["entries"]:
                sys.exit(f"splice_def.py: {path}: {entry} twice in {current}")
            found[current]["entries"][entry] = [line]
        elif entry is not None:
            found[current]["entries"][entry].append(line)
        else:
            sys.exit(f"splice_def.py: {path}:{number + 1}: line outside an entry")
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in found or "end" not in found[name]:
            sys.exit(f"splice_def.py: {path}: no complete {name} section")
    return lines, found


def main():
    parser = argparse.ArgumentParser(description="Splice the routed nets of a patch into the edited DEF.")
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--edit", required=True, help="DEF of the edit, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the route, untouched nets special")
    parser.add_argument("--touched", required=True, help="names of the touched nets, one a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.touched) as stream:
        touched = [name for name in stream.read().split() if name]
    base_lines, base = sections(options.base)
    edit_lines, edit = sections(options.edit)
    routed_lines, routed = sections(options.routed)

    # Untouched wiring, cells and supplies equal the base's, and the route
    # made no via of its own
    problems = []
    if routed_lines[:routed["COMPONENTS"]["start"]] != edit_lines[:edit["COMPONENTS"]["start"]]:
        problems.append("the route's header or vias differ from the edit's")
    for name in ("COMPONENTS", "SPECIALNETS"):
        if edit[name]["entries"] != base[name]["entries"]:
            changed = [key for key in edit[name]["entries"]
                       if edit[name]["entries"][key] != base[name]["entries"].get(key)]
            problems.append(f"{name} differs from the base at {len(changed)} entries, first {changed[:3]}")
    held = 0
    for key, text in edit["NETS"]["entries"].items():
        if key in touched:
            continue
        if base["NETS"]["entries"].get(key) != text:
            problems.append(f"untouched net {key} differs from the base")
        held += 1
    missing = [key for key in base["NETS"]["entries"] if key not in edit["NETS"]["entries"]]
    if missing:
        problems.append(f"nets of the base missing from the edit: {missing[:5]}")

    # Touched nets take the routed entry, which must have wiring
    spliced = dict(edit["NETS"]["entries"])
    for key in touched:
        if key not in routed["NETS"]["entries"]:
            problems.append(f"touched net {key} is not among the routed regular nets")
            continue
        text = routed["NETS"]["entries"][key]
        pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(text).split("+")[0])
        if len(pins) > 1 and not any("+ ROUTED" in line for line in text):
            problems.append(f"touched net {key} has {len(pins)} pins and no wiring")
        spliced[key] = text
    # Held nets stand in the route's NETS too, for their pins, but with no
    # regular wiring
    extra = [key for key, text in routed["NETS"]["entries"].items()
             if key not in touched and any("+ ROUTED" in line for line in text)]
    if extra:
        problems.append(f"nets with regular wiring in the route that the patch does not touch: {extra[:5]}")
    if problems:
        for problem in problems:
            print(f"splice_def.py: {problem}")
        sys.exit(1)

    first, last = edit["NETS"]["start"], edit["NETS"]["end"]
    body = [f"NETS {len(spliced)} ;"]
    for key in edit["NETS"]["entries"]:
        body.extend(spliced[key])
    out_lines = edit_lines[:first] + body + edit_lines[last:]
    with open(options.out, "w") as stream:
        stream.write("\n".join(out_lines))
    print(f"splice_def.py: {len(touched)} touched nets spliced, {held} nets as in the base")


if __name__ == "__main__":
    main()
