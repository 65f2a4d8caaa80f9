#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py   trace the scan chains of a routed netlist
# ------------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
STITCH_LINE = re.compile(r"scan_stitch\.tcl: chain (\d+) on (\S+), (\d+) flops")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Verilog reading
# ------------------------------------------------------------------------------

def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        low, high = self.widths.get(name, (None, None))
        if low is None:
            return [name]
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(high, low - step, -step)]


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_range(tokens, position):
    """Returns (msb, lsb, next position) for a [msb:lsb] at position, if any."""
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        inside = tokens[position + 1:end]
        if ":" in inside:
            colon = inside.index(":")
            return int("".join(inside[:colon])), int("".join(inside[colon + 1:])), end + 1
        return None, None, end + 1
    return None, None, position


DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}
TYPES = {"wire", "reg", "logic", "signed", "unsigned", "var", "tri"}


def parse_declaration(module, words):
    """Port and net declarations, in either header or body form."""
    direction = words[0] if words[0] in ("input", "output", "inout") else None
    position = 1
    while position < len(words) and words[position] in TYPES:
        position += 1
    msb, lsb, position = parse_range(words, position)
    for token in words[position:]:
        if token in (",", "(", ")") or token.startswith("["):
            continue
        if not re.match(r"\\|[A-Za-z_]", token):
            continue
        name = identifier(token)
        if msb is not None:
            module.widths[name] = (lsb, msb)
        if direction:
            module.ports[name] = direction


def parse_expression(module, tokens):
    """A connection: a net, a bit, a constant or a concatenation, as bits msb first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d+'", token):
            width, _, value = token.partition("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB":
                bits.extend(f"1'b{digit}" for digit in digits.rjust(int(width), "0")[-int(width):])
            else:
                number = int(digits, 16 if value[0] in "hH" else 10)
                bits.extend(f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1))
            position += 1
            continue
        name = identifier(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            end = tokens.index("]", position + 1)
            inside = tokens[position + 2:end]
            if ":" in inside:
                colon = inside.index(":")
                high, low = int("".join(inside[:colon])), int("".join(inside[colon + 1:]))
                step = 1 if high >= low else -1
                bits.extend(f"{name}[{index}]" for index in range(high, low - step, -step))
            else:
                bits.append(f"{name}[{''.join(inside)}]")
            position = end + 1
            continue
        bits.extend(module.bits(name))
        position += 1
    return bits


def parse_instance(module, words):
    cell, name = identifier(words[0]), identifier(words[1])
    if words[1] == "#":
        raise NetlistError(f"{module.name}: parameters on instance of {cell} are not read")
    pins = {}
    position = 3
    while position < len(words):
        if words[position] != ".":
            position += 1
            continue
        pin = identifier(words[position + 1])
        depth = 0
        start = position + 3
        end = start
        while end < len(words):
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        pins[pin] = parse_expression(module, words[start:end])
        position = end + 1
    module.instances.append((cell, name, pins))


def parse_modules(path, bodies=True):
    """Modules of a file. Models are read for their ports alone."""
    modules = {}
    tokens = TOKEN.findall(read_text(path))
    module = None
    for words in split_statements(tokens):
        if not words:
            continue
        keyword = words[0]
        if keyword in ("module", "macromodule"):
            module = Module(identifier(words[1]))
            modules[module.name] = module
            header = words[2:]
            # ANSI headers declare ports in the list itself
            groups, group = [], []
            for token in header:
                if token in ("input", "output", "inout"):
                    if group:
                        groups.append(group)
                    group = [token]
                elif group:
                    group.append(token)
            if group:
                groups.append(group)
            for group in groups:
                parse_declaration(module, group)
            continue
        if module is None:
            continue
        if keyword == "endmodule":
            module = None
            continue
        if keyword in DECLARATIONS:
            parse_declaration(module, words)
        elif not bodies:
            continue
        elif keyword == "assign":
            equals = words.index("=")
            module.assigns.append((parse_expression(module, words[1:equals]),
                                   parse_expression(module, words[equals + 1:])))
        elif len(words) > 2 and words[2] == "(" and re.match(r"\\|[A-Za-z_]", words[0]):
            parse_instance(module, words)
    return modules


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

class Tracer:
    def __init__(self, module, library, blocks):
        self.module = module
        self.library = library
        self.blocks = blocks
        self.driver = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.driver[bit] = ("port", port, bit)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.driver[target] = ("assign", source, None)
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            model = library.get(cell)
            if model is None:
                raise NetlistError(f"{module.name}: no model of cell {cell} ({name})")
            for pin, bits in pins.items():
                if model.ports.get(pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    if bit in self.driver:
                        raise NetlistError(f"{module.name}: net {bit} has two drivers")
                    self.driver[bit] = ("cell", name, (pin, len(bits) - 1 - position))

    def pin_bit(self, name, pin, index=0):
        cell, pins = self.instances[name]
        bits = pins.get(pin)
        if not bits:
            raise NetlistError(f"{self.module.name}: {name}.{pin} ({cell}) is open")
        return bits[len(bits) - 1 - index]

    def trace_back(self, bit, what, through_flops):
        """Walks from a net back to an input port. Returns port bit, flops, inversions, blocks."""
        flops = []
        inversions = 0
        passed = []
        seen = set()
        while True:
            if bit in seen:
                raise NetlistError(f"{what}: loop at net {bit}")
            seen.add(bit)
            if bit.startswith("1'b"):
                raise NetlistError(f"{what}: tied to {bit}")
            source = self.driver.get(bit)
            if source is None:
                raise NetlistError(f"{what}: net {bit} has no driver")
            kind, name, detail = source
            if kind == "port":
                return detail, flops, inversions, passed
            if kind == "assign":
                bit = name
                continue
            cell, _ = self.instances[name]
            pin, index = detail
            if BUFFER.match(cell):
                bit = self.pin_bit(name, "A")
            elif INVERTER.match(cell):
                inversions += 1
                bit = self.pin_bit(name, "A")
            elif through_flops and SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(name)
                inversions += 1
                bit = self.pin_bit(name, "SI")
            elif through_flops and cell in self.blocks and pin == "scan_out":
                chain = self.blocks[cell][index]
                flops.extend(f"{name}/{flop}" for flop in reversed(chain["flops"]))
                inversions += chain["inverted"]
                passed.append((name, index))
                bit = self.pin_bit(name, "scan_in", chain["input"])
            else:
                raise NetlistError(f"{what}: net {bit} is driven by {cell} {name}.{pin}")

    def chains(self):
        outputs = self.module.bits("scan_out")
        found = []
        for chain, bit in enumerate(reversed(outputs)):
            start, flops, inversions, passed = self.trace_back(bit, f"chain {chain}", True)
            match = re.fullmatch(r"scan_in\[(\d+)\]", start)
            if not match:
                raise NetlistError(f"chain {chain}: starts at port {start}, not at a scan input")
            found.append({"input": int(match.group(1)), "flops": list(reversed(flops)),
                          "inverted": inversions % 2, "blocks": list(reversed(passed))})
        return found

    def check_enables(self):
        """Every scan flop and clock gate takes scan_en, through buffers alone."""
        problems = []
        for name, (cell, _) in self.instances.items():
            if not (SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell)):
                continue
            what = f"{name}.SE"
            try:
                start, _, inversions, _ = self.trace_back(self.pin_bit(name, "SE"), what, False)
                if start != "scan_en" or inversions % 2:
                    problems.append(f"{what}: reaches {start} with {inversions} inversions")
            except NetlistError as error:
                problems.append(str(error))
        return problems


def read_stitch_log(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = STITCH_LINE.search(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        raise NetlistError(f"{path}: no chain lines of the stitch script")
    return lengths


# ------------------------------------------------------------------------------
# Checks of one level
# ------------------------------------------------------------------------------

def check_level(module, library, blocks, stitched):
    tracer = Tracer(module, library, blocks)
    chains = tracer.chains()
    problems = tracer.check_enables()
    if not chains:
        problems.append(f"{module.name}: no scan_out port")

    for chain, found in enumerate(chains):
        if found["input"] != chain:
            problems.append(f"chain {chain}: starts at scan_in[{found['input']}]")

    # Each flop on one chain, each block chain in one chain of this level
    members = {}
    for chain, found in enumerate(chains):
        for flop in found["flops"]:
            if flop in members:
                problems.append(f"{flop}: on chains {members[flop]} and {chain}")
            members[flop] = chain
    for name, (cell, _) in tracer.instances.items():
        if SCAN_FLOP.match(cell) and name not in members:
            problems.append(f"{name}: scan flop on no chain")
    passed = [segment for found in chains for segment in found["blocks"]]
    for name, (cell, _) in tracer.instances.items():
        for index in range(len(blocks.get(cell, []))):
            if passed.count((name, index)) != 1:
                problems.append(f"{name} chain {index}: on {passed.count((name, index))} chains")

    # Lengths against the stitch script's record, or against the block's
    for chain, found in enumerate(chains):
        length = len(found["flops"])
        if chain in stitched:
            if found["blocks"]:
                problems.append(f"chain {chain}: stitched at this level but runs through a block")
            elif length != stitched[chain]:
                problems.append(f"chain {chain}: {length} flops, stitched with {stitched[chain]}")
        elif found["blocks"]:
            own = length - sum(len(blocks[tracer.instances[name][0]][index]["flops"])
                               for name, index in found["blocks"])
            if own:
                problems.append(f"chain {chain}: {own} flops of this level beside its blocks")
        elif stitched:
            problems.append(f"chain {chain}: not in the stitch record")
    for chain in stitched:
        if chain >= len(chains):
            problems.append(f"chain {chain}: stitched but not in the netlist")
    return chains, problems


def write_package(path, chains):
    lengths = ", ".join(str(len(found["flops"])) for found in chains)
    inverted = ", ".join(f"1'b{found['inverted']}" for found in chains)
    with open(path, "w") as package:
        package.write("package scan_chains_pkg;\n")
        package.write(f"  localparam int CHAINS = {len(chains)};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        package.write(f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        package.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models, for pin directions")
    parser.add_argument("--stitch-log", help="the flow's log with the stitch script's chain lines")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST:LOG",
                        help="a hardened block whose chains the top's chains run through")
    parser.add_argument("--package", help="SystemVerilog package of lengths and inversions")
    parser.add_argument("--report", help="chain table")
    arguments = parser.parse_args()

    try:
        library = {}
        for path in arguments.models:
            library.update(parse_modules(path, bodies=False))

        blocks = {}
        problems = []
        for item in arguments.block:
            block, _, files = item.partition("=")
            netlist, _, log = files.partition(":")
            block_module = parse_modules(netlist).get(block)
            if block_module is None:
                raise NetlistError(f"{netlist}: no module {block}")
            chains, block_problems = check_level(block_module, library, {}, read_stitch_log(log) if log else {})
            problems.extend(f"{block}: {problem}" for problem in block_problems)
            blocks[block] = chains
            library[block] = block_module

        module = parse_modules(arguments.netlist).get(arguments.top)
        if module is None:
            raise NetlistError(f"{arguments.netlist}: no module {arguments.top}")
        stitched = read_stitch_log(arguments.stitch_log) if arguments.stitch_log else {}

        chains, level_problems = check_level(module, library, blocks, stitched)
        problems.extend(level_problems)
    except (OSError, NetlistError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    lines = [f"{'chain':>5}  {'flops':>6}  {'stitched':>8}  {'inverted':>8}  path"]
    for chain, found in enumerate(chains):
        flops = found["flops"]
        stitch = str(stitched.get(chain, "-"))
        if found["blocks"]:
            path = ", ".join(f"{name} chain {index}" for name, index in found["blocks"])
        else:
            path = f"{flops[0]} .. {flops[-1]}" if flops else "-"
        lines.append(f"{chain:>5}  {len(flops):>6}  {stitch:>8}  {found['inverted']:>8}  {path}")
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(table)
            report.writelines(f"problem: {problem}\n" for problem in problems)

    for problem in problems[:40]:
        print(f"problem: {problem}")
    if len(problems) > 40:
        print(f"... {len(problems) - 40} more problems")
    if problems:
        print(f"SCAN CHAINS FAIL: {len(problems)} problems")
        return 1
    if arguments.package:
        write_package(arguments.package, chains)
    print(f"SCAN CHAINS PASS: {len(chains)} chains, {sum(len(found['flops']) for found in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
