#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_handoff.py   checks of one level's hand-off views
# ------------------------------------------------------------------------------

"""Checks the hand-off folder of one level against its routed database and
its sign-off run. A check that cannot read its input fails."""

import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time

CORNERS = ("slow", "typical", "fast")
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
TOLERANCE_PS = 1.0
EDGE_UM = 0.0005

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_clock_groups", "set_case_analysis", "set_disable_timing")

HERE = os.path.dirname(os.path.abspath(__file__))
TIMING_SCRIPT = os.path.join(HERE, "handoff_timing.tcl")


class Fault(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def plain(name):
    """A name without the escapes of Verilog, DEF and SPEF."""
    return name.lstrip("\\").replace("\\", "")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_facts(path):
    facts = {"obstructions": []}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "obstruction":
            facts["obstructions"].append((fields[1], *map(float, fields[2:6])))
        elif fields[0] == "die":
            facts["die"] = tuple(map(float, fields[1:5]))
        elif fields[0] in ("design", "instances", "pins"):
            facts[fields[0]] = fields[1]
        else:
            raise Fault(f"{path}: unread line '{line.strip()}'")
    for key in ("design", "instances", "pins", "die"):
        if key not in facts:
            raise Fault(f"{path}: no {key}")
    return facts


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise Fault(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def rect_sides(box, width, height):
    x0, y0, x1, y1 = box
    sides = set()
    if x0 <= EDGE_UM:
        sides.add("west")
    if x1 >= width - EDGE_UM:
        sides.add("east")
    if y0 <= EDGE_UM:
        sides.add("south")
    if y1 >= height - EDGE_UM:
        sides.add("north")
    return sides or {"inside"}


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not (design and units and die):
        raise Fault(f"{path}: no DESIGN, UNITS or DIEAREA")
    dbu = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    if (x0, y0) != (0.0, 0.0):
        raise Fault(f"{path}: die does not start at the origin")
    result = {"design": design.group(1), "width": x1, "height": y1}

    declared, components = section(text, "COMPONENTS", path)
    names = re.findall(r"^\s*- (\S+) \S+", components, re.M)
    if len(names) != declared:
        raise Fault(f"{path}: {len(names)} components for {declared} declared")
    result["components"] = declared

    declared, pins_text = section(text, "PINS", path)
    pins = {}
    for statement in pins_text.split(";"):
        head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", statement, re.S)
        if not head:
            if statement.strip():
                raise Fault(f"{path}: unread pin '{statement.strip()[:60]}'")
            continue
        name, rest = plain(head.group(1)), head.group(2)
        use = re.search(r"\+ USE (\w+)", rest)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        shapes = set()
        ports = re.split(r"\+ PORT\b", rest)
        for port in ports[1:] if len(ports) > 1 else ports:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise Fault(f"{path}: pin {name} is not placed")
            px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                ax, ay, bx, by = map(int, corners)
                (ax, ay), (bx, by) = turn(ax, ay), turn(bx, by)
                box = ((px + min(ax, bx)) / dbu, (py + min(ay, by)) / dbu,
                       (px + max(ax, bx)) / dbu, (py + max(ay, by)) / dbu)
                for side in rect_sides(box, x1, y1):
                    shapes.add((layer, side))
        if not shapes:
            raise Fault(f"{path}: pin {name} has no shape")
        pins.setdefault(name, {"use": use.group(1) if use else "SIGNAL",
                               "direction": direction.group(1) if direction else "",
                               "shapes": set()})["shapes"] |= shapes
    if len(pins) != declared:
        raise Fault(f"{path}: {len(pins)} pins for {declared} declared")
    result["pins"] = pins

    _, special = section(text, "SPECIALNETS", path)
    _, nets = section(text, "NETS", path)
    connected = set()
    for statement in nets.split(";"):
        head = statement.split("+", 1)[0]
        for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN":
                connected.add(plain(instance))
    result["connected"] = connected

    result["layers"] = set(re.findall(r"(?:ROUTED|NEW|LAYER)\s+(M\d+)\b", pins_text + special + nets))

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;\s*$(.*?)^END BLOCKAGES\s*$", text, re.M | re.S)
    for statement in match.group(1).split(";") if match else []:
        layer = re.match(r"\s*- LAYER (\S+)", statement)
        if not layer:
            continue
        for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            ax, ay, bx, by = (int(value) / dbu for value in corners)
            blockages.append((layer.group(1), min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
    result["blockages"] = blockages
    return result


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO\s+(\S+)\s*$", text, re.M)
    if len(macros) != 1:
        raise Fault(f"{path}: {len(macros)} macros")
    name = macros[0]
    body = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not body:
        raise Fault(f"{path}: MACRO {name} has no END")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Fault(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
        shapes = set()
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = tuple(map(float, words[-4:]))
                for side in rect_sides(box, width, height):
                    shapes.add((layer, side))
        pins[plain(pin)] = {"use": use.group(1) if use else "SIGNAL",
                            "direction": direction.group(1) if direction else "",
                            "shapes": shapes}

    obstructions = []
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.append((layer, *map(float, words[-4:])))
            elif words:
                raise Fault(f"{path}: unread OBS line '{line.strip()}'")
    return {"design": name, "width": width, "height": height, "pins": pins,
            "obstructions": obstructions}


TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)


def read_netlist(path):
    tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("//", "/*"))]
    modules = [tokens[index + 1] for index, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        raise Fault(f"{path}: {len(modules)} modules")
    start = tokens.index("module")
    end = tokens.index("endmodule")
    body = tokens[tokens.index(";", start) + 1:end]

    statements = []
    current = []
    for token in body:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)

    ports = {}
    buses = {}
    nets = set()
    counts = {}
    aliases = {}
    instances = set()

    def root(net):
        while aliases.get(net, net) != net:
            net = aliases[net]
        return net

    def bits(name, width_range):
        if width_range is None:
            return [name]
        high, low = width_range
        step = 1 if low <= high else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]

    def references(words):
        found = []
        index = 0
        while index < len(words):
            word = words[index]
            if index and words[index - 1] == ".":
                index += 1
                continue
            if re.match(r"[A-Za-z_\\]", word):
                name = plain(word)
                if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
                    found.append(f"{name}[{words[index + 2]}]")
                    index += 4
                    continue
                found.extend(bits(name, buses.get(name)))
            index += 1
        return found

    for words in statements:
        if not words:
            continue
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            width_range = None
            rest = words[1:]
            if rest[:1] == ["["]:
                width_range = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for word in rest:
                if word == ",":
                    continue
                name = plain(word)
                if width_range:
                    buses[name] = width_range
                for bit in bits(name, width_range):
                    nets.add(bit)
                    if kind != "wire":
                        ports[bit] = kind
                        counts[bit] = counts.get(bit, 0) + 1
        elif kind == "assign":
            equal = words.index("=")
            left, right = references(words[1:equal]), references(words[equal + 1:])
            if len(left) != len(right):
                raise Fault(f"{path}: assign of {len(left)} bits to {len(right)}")
            for a, b in zip(left, right):
                a, b = root(a), root(b)
                if a != b:
                    aliases[a] = b
        else:
            if len(words) < 3 or words[2] != "(":
                raise Fault(f"{path}: unread statement '{' '.join(words[:6])}'")
            instances.add(plain(words[1]))
            for net in references(words[3:]):
                if re.match(r"\d", net):
                    continue
                counts[net] = counts.get(net, 0) + 1

    groups = {}
    for net in nets | set(counts):
        group = groups.setdefault(root(net), {"names": set(), "connections": 0})
        group["names"].add(net)
        group["connections"] += counts.get(net, 0)
    return {"design": modules[0], "ports": ports, "nets": nets, "groups": list(groups.values()),
            "instances": instances}


def read_spef(path):
    text = open(path).read()
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', text, re.M)
    if not design:
        raise Fault(f"{path}: no *DESIGN")
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)\s*$", text.split("*PORTS", 1)[0].split("*NAME_MAP", 1)[-1], re.M))
    nets = set()
    for key in re.findall(r"^\*D_NET\s+(\S+)", text, re.M):
        if key.startswith("*"):
            if key[1:] not in names:
                raise Fault(f"{path}: D_NET {key} is not in the name map")
            key = names[key[1:]]
        nets.add(plain(key))
    if not nets:
        raise Fault(f"{path}: no D_NET")
    return {"design": design.group(1), "nets": nets}


def read_liberty(path):
    text = open(path).read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if len(cells) != 1:
        raise Fault(f"{path}: {len(cells)} cells")
    pins = {}
    pin = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = plain(match.group(1))
            pins[pin] = None
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and pin is not None and pins[pin] is None:
            pins[pin] = match.group(1)
        elif re.match(r"\s*(bus|cell)\s*\(", line):
            pin = None
    missing = [name for name, direction in pins.items() if direction is None]
    if missing:
        raise Fault(f"{path}: pin {missing[0]} has no direction")
    return {"design": cells[0], "pins": pins}


def read_gds_top(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.top_cells()]


# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------

# The timer passes no rising edge through a clock gate whose SE is held at 1,
# because of the condition on its GCLK arc, so the bank's gated registers
# would go untimed in shift mode, where sign-off times them. The sessions
# read copies of the sequential libraries without that condition.
def unconditioned(path, folder):
    if "_SEQ_" not in os.path.basename(path):
        return path
    target = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
    if os.path.exists(target) and os.path.getmtime(target) >= os.path.getmtime(path):
        return target
    lines = read_text(path).splitlines(keepends=True)
    previous = ""
    for index, line in enumerate(lines):
        if re.match(r'\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;', line) \
                and re.match(r"\s*timing_type\s*:\s*combinational_fall\s*;", previous):
            lines[index] = "\n"
        if line.strip():
            previous = line
    os.makedirs(folder, exist_ok=True)
    with open(target + ".new", "w") as stream:
        stream.writelines(lines)
    os.replace(target + ".new", target)
    return target


def run_timing(job):
    key = hashlib.sha256(json.dumps(job["key"], sort_keys=True).encode()).hexdigest()[:20]
    folder = os.path.join(job["work"], key)
    result = os.path.join(folder, "result.txt")
    if os.path.exists(result):
        return job["mode"], job["corner"], open(result).read(), True
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, **{name: value for name, value in job["environment"].items()},
                       TIMING_REPORTS=os.path.join(folder, "worst"))
    with open(os.path.join(folder, "session.log"), "w") as log:
        try:
            process = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", TIMING_SCRIPT],
                                     env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
            status = process.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            log.write(f"\nFAIL  {error}\n")
            status = -1
    output = open(os.path.join(folder, "session.log")).read()
    if status == 0 and re.search(r"^slack hold ", output, re.M):
        with open(result + ".new", "w") as stream:
            stream.write(output)
        os.replace(result + ".new", result)
    return job["mode"], job["corner"], output, False


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def read_pending(path, key):
    """Details of the pending rows keyed KEY. A row covers a failed item only
    where it quotes each of the item's faults word for word, so that the
    listed miss stands and any other fails."""
    if not path:
        return []
    details = []
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split(None, 1)
            if len(fields) == 2 and fields[0] == key:
                details.append(fields[1])
    return details


class Checks:
    def __init__(self, options):
        self.options = options
        self.level = options.level
        self.folder = options.dir
        self.failed = 0
        self.passed = 0
        self.pending = []
        self.cache = {}
        self.waived = read_pending(options.pending, f"handoff_{options.level}")

    def path(self, name):
        return os.path.join(self.folder, name)

    def expected(self):
        level = self.level
        names = [f"{level}.odb", f"{level}.def", f"{level}.gds", f"{level}.lef", f"{level}.v"]
        names += [f"{level}_{corner}.lib" for corner in CORNERS]
        names += [f"{level}_{corner}.spef" for corner in CORNERS]
        names += [f"{level}_{mode}.sdc" for mode in MODES]
        return names

    def get(self, kind, name, reader):
        if (kind, name) not in self.cache:
            self.cache[(kind, name)] = reader(name)
        return self.cache[(kind, name)]

    def defn(self):
        return self.get("def", self.path(f"{self.level}.def"), read_def)

    def lef(self):
        return self.get("lef", self.path(f"{self.level}.lef"), read_lef)

    def netlist(self):
        return self.get("netlist", self.path(f"{self.level}.v"), read_netlist)

    def facts(self):
        return self.get("facts", self.options.facts, read_facts)

    def liberty(self, corner):
        return self.get("liberty", self.path(f"{self.level}_{corner}.lib"), read_liberty)

    def spef(self, corner):
        path = self.path(f"{self.level}_{corner}.spef")
        digest = self.get("sha", path, sha256)
        return self.get("spef", digest, lambda _: read_spef(path))

    def run(self, name, check):
        start = time.time()
        try:
            faults, detail = check()
        except (Fault, OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
            faults, detail = [str(error)], ""
        seconds = time.time() - start
        if faults and all(any(fault in detail for detail in self.waived) for fault in faults):
            self.pending.append(name)
            for fault in faults:
                print(f"PEND  {name:<17} {fault} (listed in the pending file)")
        elif faults:
            self.failed += 1
            print(f"FAIL  {name:<17} {faults[0]}")
            for fault in faults[1:6]:
                print(f"      {'':<17} {fault}")
            if len(faults) > 6:
                print(f"      {'':<17} and {len(faults) - 6} more")
        else:
            self.passed += 1
            print(f"PASS  {name:<17} {detail} ({seconds:.0f} s)")
        sys.stdout.flush()

    def files(self):
        faults = []
        for name in self.expected() + ["manifest.tsv"]:
            path = self.path(name)
            if not os.path.isfile(path):
                faults.append(f"{name} is missing")
            elif os.path.getsize(path) == 0:
                faults.append(f"{name} is empty")
        return faults, f"{len(self.expected()) + 1} files in {self.folder}"

    def manifest(self):
        entries = {}
        database = None
        grade = None
        for line in open(self.path("manifest.tsv")):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "file" and len(fields) == 3:
                entries[fields[1]] = fields[2]
            elif fields[0] == "database" and len(fields) == 2:
                database = fields[1]
            elif fields[0] == "grade" and len(fields) == 2:
                grade = fields[1]
            elif fields[0] not in ("design", "signoff"):
                raise Fault(f"manifest.tsv: unread line '{line.strip()}'")
        faults = []
        if self.options.grade and grade != self.options.grade:
            faults.append(f"manifest.tsv names grade {grade}, not {self.options.grade}")
        odb = self.path(f"{self.level}.odb")
        if database is None:
            faults.append("manifest.tsv names no database")
        elif self.get("sha", odb, sha256) != database:
            faults.append(f"{self.level}.odb is not the database that the views were written from")
        for name in self.expected():
            if name not in entries:
                faults.append(f"{name} is not in manifest.tsv")
            elif self.get("sha", self.path(name), sha256) != entries[name]:
                faults.append(f"{name} changed after it was written")
        return faults, f"{len(entries)} files written from database {str(database)[:12]}"

    def signoff_run(self):
        report = json.load(open(os.path.join(self.options.signoff, "report.json")))
        key = self.options.signoff_def or f"build/{self.level}/final/{self.level}.def"
        recorded = report.get("inputs", {}).get(key)
        faults = []
        if recorded is None:
            faults.append(f"the sign-off run records no {key}")
        elif recorded != self.get("sha", self.path(f"{self.level}.def"), sha256):
            faults.append(f"the sign-off run read another {key} than the hand-off's DEF")
        return faults, f"{self.options.signoff} timed this DEF"

    def names(self):
        found = {
            "database": self.facts()["design"],
            "DEF": self.defn()["design"],
            "LEF": self.lef()["design"],
            "netlist": self.netlist()["design"],
        }
        for corner in CORNERS:
            found[f"{corner} Liberty"] = self.liberty(corner)["design"]
            found[f"{corner} SPEF"] = self.spef(corner)["design"]
        tops = read_gds_top(self.path(f"{self.level}.gds"))
        found["GDS"] = tops[0] if len(tops) == 1 else f"{len(tops)} top cells"
        faults = [f"{view} names {name}" for view, name in found.items() if name != self.level]
        return faults, f"{len(found)} views name {self.level}"

    def counts(self):
        facts, defn, lef, netlist = self.facts(), self.defn(), self.lef(), self.netlist()
        faults = []
        if int(facts["instances"]) != defn["components"]:
            faults.append(f"database {facts['instances']} instances, DEF {defn['components']}")
        extra = netlist["instances"] - defn["connected"]
        lacking = defn["connected"] - netlist["instances"]
        if extra or lacking:
            faults.append(f"netlist instances: {len(extra)} not in the DEF's nets (first {sorted(extra)[:1]}), "
                          f"{len(lacking)} missing (first {sorted(lacking)[:1]})")
        pins = {"database": int(facts["pins"]), "DEF": len(defn["pins"]), "LEF": len(lef["pins"])}
        if len(set(pins.values())) != 1:
            faults.append("pins: " + ", ".join(f"{view} {count}" for view, count in pins.items()))
        signals = sum(1 for pin in defn["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
        if signals != len(netlist["ports"]):
            faults.append(f"ports: DEF {signals} signal pins, netlist {len(netlist['ports'])} ports")
        return faults, (f"{defn['components']} instances, {len(netlist['instances'])} in the netlist, "
                        f"{pins['DEF']} pins, {signals} signal ports")

    def spef_nets(self):
        netlist = self.netlist()
        faults = []
        needed = [group for group in netlist["groups"] if group["connections"] >= 2]
        for corner in CORNERS:
            nets = self.spef(corner)["nets"]
            unknown = nets - netlist["nets"]
            if unknown:
                faults.append(f"{corner} SPEF: {len(unknown)} nets not in the netlist, first {sorted(unknown)[0]}")
            bare = [min(group["names"]) for group in needed if not group["names"] & nets]
            if bare:
                faults.append(f"{corner} SPEF: {len(bare)} connected nets without parasitics, first {sorted(bare)[0]}")
        return faults, f"{len(needed)} connected nets, {len(self.spef('slow')['nets'])} in each SPEF"

    def lef_pins(self):
        lef, defn = self.lef()["pins"], self.defn()["pins"]
        faults = []
        for name in sorted(set(lef) | set(defn)):
            if name not in lef:
                faults.append(f"{name} is in the DEF only")
            elif name not in defn:
                faults.append(f"{name} is in the LEF only")
            elif lef[name]["shapes"] != defn[name]["shapes"]:
                show = lambda shapes: ", ".join(f"{layer} {side}" for layer, side in sorted(shapes))
                faults.append(f"{name}: LEF {show(lef[name]['shapes'])}, DEF {show(defn[name]['shapes'])}")
        layers = sorted({layer for pin in lef.values() for layer, _ in pin["shapes"]})
        sides = sorted({side for pin in lef.values() for _, side in pin["shapes"]})
        return faults, f"{len(lef)} pins on {', '.join(layers)}, sides {', '.join(sides)}"

    def lef_obstructions(self):
        lef, defn, facts = self.lef(), self.defn(), self.facts()
        width, height = lef["width"], lef["height"]
        faults = []
        if abs(width - defn["width"]) > EDGE_UM or abs(height - defn["height"]) > EDGE_UM:
            faults.append(f"LEF size {width} x {height}, DEF die {defn['width']} x {defn['height']}")
        for layer, x0, y0, x1, y1 in lef["obstructions"]:
            if x0 < -EDGE_UM or y0 < -EDGE_UM or x1 > width + EDGE_UM or y1 > height + EDGE_UM:
                faults.append(f"{layer} obstruction {x0} {y0} {x1} {y1} leaves the outline")
        closed = {layer for layer, x0, y0, x1, y1 in lef["obstructions"]
                  if x0 <= EDGE_UM and y0 <= EDGE_UM and x1 >= width - EDGE_UM and y1 >= height - EDGE_UM}
        needed = set(self.options.layers.split()) | defn["layers"]
        for layer in sorted(needed - closed):
            faults.append(f"{layer} is used but not closed over the die")
        kept = 0
        for layer, *box in facts["obstructions"]:
            if any(other == layer and all(abs(a - b) <= EDGE_UM for a, b in zip(box, rest))
                   for other, *rest in lef["obstructions"]):
                kept += 1
            else:
                faults.append(f"database obstruction on {layer} {box} is not in the LEF")
        field = set(self.options.field_layers.split())
        missing = field - {layer for layer, *_ in facts["obstructions"]}
        if missing:
            faults.append(f"the database has no obstruction on {', '.join(sorted(missing))}")
        routing = sorted((layer for layer in closed if re.fullmatch(r"M\d+", layer)), key=lambda name: int(name[1:]))
        return faults, f"{', '.join(routing) or 'no layer'} closed, {kept} database obstructions kept"

    def def_blockages(self):
        layers = self.options.field_layers.split()
        if not layers:
            return [], f"no keep-out layers given for {self.level}"
        blockages = self.defn()["blockages"]
        obstructions = [(layer, *box) for layer, *box in self.facts()["obstructions"] if layer in layers]
        faults = [f"the database has no obstruction on {layer}, so the DEF cannot be checked against it"
                  for layer in layers if layer not in {other for other, *_ in obstructions}]
        for layer, x0, y0, x1, y1 in obstructions:
            covered = any(other == layer and bx0 <= x0 + EDGE_UM and by0 <= y0 + EDGE_UM
                          and bx1 >= x1 - EDGE_UM and by1 >= y1 - EDGE_UM
                          for other, bx0, by0, bx1, by1 in blockages)
            if not covered:
                faults.append(f"no LAYER blockage on {layer} covers the database's obstruction "
                              f"{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
        boxes = sorted({" ".join(f"{value:.3f}" for value in box) for _, *box in obstructions})
        return faults, f"{', '.join(layers)} blocked over {' and '.join(boxes) or 'nothing'}"

    def liberty_ports(self):
        ports = self.netlist()["ports"]
        faults = []
        for corner in CORNERS:
            pins = self.liberty(corner)["pins"]
            missing = sorted(set(ports) - set(pins))
            extra = sorted(set(pins) - set(ports))
            turned = sorted(name for name in set(ports) & set(pins) if pins[name] != ports[name])
            if missing:
                faults.append(f"{corner}: {len(missing)} ports missing, first {missing[0]}")
            if extra:
                faults.append(f"{corner}: {len(extra)} pins not in the netlist, first {extra[0]}")
            if turned:
                faults.append(f"{corner}: {turned[0]} is {pins[turned[0]]}, {ports[turned[0]]} in the netlist")
        return faults, f"{len(ports)} ports with their directions in {len(CORNERS)} Liberty views"

    def liberty_corners(self):
        medians = []
        for corner in CORNERS:
            text = open(self.path(f"{self.level}_{corner}.lib")).read()
            # Late clock-to-output arcs; the early ones carry an sdf_cond.
            arcs = re.findall(r"timing_type\s*:\s*rising_edge\s*;\s*(sdf_cond[^;]*;\s*)?"
                              r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)', text)
            late = sorted(float(value) for condition, value in arcs if not condition)
            if not late:
                raise Fault(f"{corner}: no clock-to-output arc")
            medians.append(late[len(late) // 2])
        faults = [f"{faster} clock-to-output {fast:.1f} ps is not below {slower}'s {slow:.1f} ps"
                  for slower, slow, faster, fast in zip(CORNERS, medians, CORNERS[1:], medians[1:])
                  if not fast < slow]
        return faults, "clock-to-output " + ", ".join(f"{corner} {median:.1f} ps"
                                                     for corner, median in zip(CORNERS, medians))

    def sdc(self):
        faults = []
        for mode in MODES:
            name = f"{self.level}_{mode}.sdc"
            lines = open(self.path(name)).read().splitlines()
            code = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
            for line in code:
                if re.match(r"\s*source\s", line) or re.search(r"at_mean_arrival|mean_clock_arrival|-reference_pin", line):
                    faults.append(f"{name}: '{line.strip()}' does not stand alone")
            for index, line in enumerate(lines):
                words = line.split()
                if words and words[0] in EXCEPTIONS:
                    above = lines[:index]
                    while above and above[-1].strip() and not above[-1].lstrip().startswith("#"):
                        above.pop()
                    if not above or not above[-1].strip():
                        faults.append(f"{name}: '{line.strip()}' has no reason above it")
            if not any("timing_corner" in line and "error" in line for line in code):
                faults.append(f"{name}: reads without timing_corner")
            for corner in CORNERS:
                if not any(re.match(rf"\s*{corner}\s*\{{", line) for line in code):
                    faults.append(f"{name}: no arrivals for {corner}")
        return faults, f"{len(MODES)} modes, no sourced file, every exception with a reason"

    def period(self):
        """Clock periods of the functional SDC against the sign-off run's."""
        report = json.load(open(os.path.join(self.options.signoff, "report.json")))
        signoff = {}
        for figure, value in report.get("figures", {}).items():
            match = re.fullmatch(r"period_(\w+)_ns", figure)
            if match:
                signoff[match.group(1)] = 1000.0 * float(value)
        if not signoff:
            raise Fault("the sign-off run has no period_CLOCK_ns figure")
        name = f"{self.level}_func.sdc"
        handoff = {}
        for line in open(self.path(name)):
            words = line.split()
            if words[:1] != ["create_clock"]:
                continue
            if "-name" not in words[:-1] or "-period" not in words[:-1]:
                raise Fault(f"{name}: '{line.strip()}' gives no -name or -period")
            handoff[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        faults = []
        for clock in sorted(set(signoff) | set(handoff)):
            if clock not in handoff:
                faults.append(f"{name} creates no {clock}, which sign-off clocks at {signoff[clock]:g} ps")
            elif clock not in signoff:
                faults.append(f"the sign-off run has no period_{clock}_ns for {name}'s {clock}")
            elif abs(handoff[clock] - signoff[clock]) > 0.001:
                faults.append(f"{clock} period {handoff[clock]:g} ps, {signoff[clock]:g} ps in sign-off")
        return faults, "func " + ", ".join(f"{clock} {period:g} ps" for clock, period in sorted(handoff.items())) \
            + " as in sign-off"

    def arrival(self):
        """Mean clock arrival at the top's registers against a release's."""
        name = f"{self.level}_func.sdc"
        text = open(self.path(name)).read()
        faults = []
        found = []
        for reference in self.options.arrival:
            corner, clock_prefix, *value = reference.split(":")
            body = re.search(rf"^\s*{corner}\s*\{{(.*?)^\s*\}}", text, re.S | re.M)
            if not body:
                raise Fault(f"{name}: no arrivals for {corner}")
            values = dict(re.findall(r"set\s+(\w+)\s+([-0-9.]+)", body.group(1)))
            early = values.get(f"{clock_prefix}_outside_early")
            late = values.get(f"{clock_prefix}_outside_late")
            if early is None or late is None:
                raise Fault(f"{name}: no {clock_prefix} arrival for {corner}")
            mean = (float(early) + float(late)) / 2
            found.append(f"{corner} {mean:.1f} ps")
            if not value:
                continue
            if abs(mean - float(value[0])) > self.options.arrival_tolerance:
                faults.append(f"{corner} {clock_prefix} arrival {mean:.1f} ps is more than "
                              f"{self.options.arrival_tolerance:g} ps from {float(value[0]):.1f} ps")
        return faults, "mean arrival " + ", ".join(found)

    def slack(self):
        options = self.options
        report = json.load(open(os.path.join(options.signoff, "report.json")))
        figures = report.get("figures", {})

        work = os.path.join(options.work, "timing")
        libraries = os.path.join(options.work, "liberty")
        jobs = []
        for mode in MODES:
            for corner in CORNERS:
                cells = [unconditioned(path, libraries) for path in options.libs[corner].split()]
                macros = options.macro_libs.split() + options.corner_macro_libs[corner].split()
                macros += [os.path.join(block, f"{os.path.basename(block.rstrip('/'))}_{corner}.lib")
                           for block in options.block]
                for path in cells + macros:
                    if not os.path.isfile(path):
                        raise Fault(f"missing library {path}")
                inputs = {
                    "TIMING_LIBS": " ".join(cells),
                    "TIMING_MACRO_LIBS": " ".join(macros),
                    "TIMING_NETLIST": os.path.abspath(self.path(f"{self.level}.v")),
                    "TIMING_TOP": self.level,
                    "TIMING_SPEF": os.path.abspath(self.path(f"{self.level}_{corner}.spef")),
                    "TIMING_SDC": os.path.abspath(self.path(f"{self.level}_{mode}.sdc")),
                    "TIMING_CORNER": corner,
                }
                key = dict(inputs, script=self.get("sha", TIMING_SCRIPT, sha256))
                for name in ("TIMING_NETLIST", "TIMING_SPEF", "TIMING_SDC"):
                    key[name] = self.get("sha", inputs[name], sha256)
                key["libraries"] = [self.get("sha", path, sha256) for path in cells + macros]
                jobs.append({"mode": mode, "corner": corner, "environment": inputs, "key": key, "work": work})

        results = {}
        reused = 0
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            for mode, corner, output, cached in pool.map(run_timing, jobs):
                results[(mode, corner)] = output
                reused += cached

        faults = []
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                output = results[(mode, corner)]
                failure = re.search(r"^FAIL  (.*)$", output, re.M)
                if failure:
                    faults.append(f"{mode} {corner}: {failure.group(1)}")
                if not re.search(r"^corner refused: ", output, re.M):
                    faults.append(f"{mode} {corner}: the SDC did not refuse a read without timing_corner")
                for check in ("setup", "hold"):
                    name = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                    measured = re.search(rf"^slack {check} (\S+)$", output, re.M)
                    handoff = float(measured.group(1)) if measured else None
                    signoff = figures.get(name)
                    signoff = None if signoff is None else 1000.0 * float(signoff)
                    if handoff is None:
                        faults.append(f"{mode} {corner} {check}: no slack from the hand-off")
                    if signoff is None:
                        faults.append(f"{mode} {corner} {check}: the sign-off run has no {name}")
                    difference = None if None in (handoff, signoff) else handoff - signoff
                    if difference is not None and abs(difference) > TOLERANCE_PS:
                        faults.append(f"{mode} {corner} {check}: {difference:+.3f} ps from sign-off")
                    rows.append((mode, corner, SIGNOFF_CORNERS[corner], check, signoff, handoff, difference))

        print(f"      {'mode':<6} {'corner':<11} {'check':<6} {'sign-off ps':>12} {'hand-off ps':>12} {'difference ps':>14}")
        number = lambda value, digits: "-" if value is None else f"{value:.{digits}f}"
        for mode, corner, short, check, signoff, handoff, difference in rows:
            print(f"      {mode:<6} {corner + ' ' + short:<11} {check:<6} {number(signoff, 3):>12} "
                  f"{number(handoff, 3):>12} {number(difference, 3):>14}")
        return faults, (f"{len(rows)} figures within {TOLERANCE_PS:g} ps of {options.signoff} "
                        f"({reused} of {len(jobs)} sessions reused)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="hand-off folder of the level")
    parser.add_argument("--grade", default="", help="speed grade that the manifest must name")
    parser.add_argument("--signoff", required=True, help="sign-off run with report.json")
    parser.add_argument("--facts", required=True, help="facts of the database (handoff_facts.tcl)")
    parser.add_argument("--signoff-def", default="",
                        help="the DEF as the sign-off configuration names it, build/LEVEL/final/LEVEL.def by default")
    parser.add_argument("--layers", default="", help="layers that the abstract must close")
    parser.add_argument("--field-layers", default="",
                        help="layers of the database's own obstructions, which the DEF must block too")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}-libs", required=True, help=f"cell libraries at the {corner} corner")
    parser.add_argument("--macro-libs", default="", help="memory views, read at every corner")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}-macro-libs", default="", help=f"memory views of the {corner} corner")
    parser.add_argument("--block", action="append", default=[], help="hand-off folder of a block inside")
    parser.add_argument("--arrival", action="append", default=[],
                        help="CORNER:PREFIX:PS, the mean arrival that the level must keep, as the midpoint "
                             "of PREFIX_outside_early and _late in the functional SDC at CORNER; "
                             "without :PS the arrival is only reported")
    parser.add_argument("--arrival-tolerance", type=float, default=5.0)
    parser.add_argument("--pending", default="",
                        help="pending file; a row keyed handoff_LEVEL covers a failed item whose every fault it quotes")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    options.libs = {corner: getattr(options, f"{corner}_libs") for corner in CORNERS}
    options.corner_macro_libs = {corner: getattr(options, f"{corner}_macro_libs") for corner in CORNERS}

    checks = Checks(options)
    print(f"check_handoff.py: {options.level} in {options.dir}")
    checks.run("files", checks.files)
    checks.run("manifest", checks.manifest)
    checks.run("signoff run", checks.signoff_run)
    checks.run("names", checks.names)
    checks.run("counts", checks.counts)
    checks.run("spef nets", checks.spef_nets)
    checks.run("lef pins", checks.lef_pins)
    checks.run("lef obstructions", checks.lef_obstructions)
    checks.run("def blockages", checks.def_blockages)
    checks.run("liberty ports", checks.liberty_ports)
    checks.run("liberty corners", checks.liberty_corners)
    checks.run("sdc", checks.sdc)
    checks.run("period", checks.period)
    checks.run("slack", checks.slack)
    if options.arrival:
        checks.run("mean arrival", checks.arrival)
    if checks.pending:
        print(f"check_handoff.py: {options.level}, pending: {', '.join(checks.pending)}")
    print(f"check_handoff.py: {options.level}, {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
