#!/usr/bin/env python3

import argparse
import json
import random
import re
import sys
from pathlib import Path

CHAIN_DOMAINS = {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core",
                 4: "clk_core", 5: "clk_core", 6: "clk_ro", 7: "clk_apb"}
CLOCKS = ("clk_core", "clk_ro", "clk_apb")
HELD_HIGH = ("rst_core_n", "rst_ro_n", "rst_apb_n", "test_mode", "scan_en")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
PLAIN_STORAGE = re.compile(r"sg13g2_(df\w+|dl[hl]\w+)$")
PATTERN_BITS = 64
TOP = "logrunner_rwc"


class NetlistError(Exception):
    pass


# TOKENS
# Comments and attributes are dropped first. An escaped name keeps its text without the
# backslash, so \scan_out[3] and bit 3 of a bus scan_out end up as the same net name.
TOKEN = re.compile(r"""
    \s+
  | \\(?P<escaped>\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.X | re.S)


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        if kind == "other":
            raise NetlistError(f"{path}: unexpected character {match.group()!r}")
        tokens.append((kind, match.group(kind)))
    return tokens


# PARSER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # names in header order
        self.directions = {}       # port name -> input, output or inout
        self.ranges = {}           # vector name -> (msb, lsb)
        self.assigns = []          # (left expression, right expression)
        self.instances = []        # (cell, instance, [(pin, expression)])


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def fail(self, message):
        near = " ".join(value for _, value in self.tokens[self.position:self.position + 8])
        raise NetlistError(f"{self.path}: {message} near '{near}'")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return token[1]

    def identifier(self):
        kind, value = self.peek()
        if kind not in ("name", "escaped"):
            self.fail("expected a name")
        self.position += 1
        return value

    def integer(self):
        kind, value = self.peek()
        if kind != "number" or not value.isdigit():
            self.fail("expected an integer")
        self.position += 1
        return int(value)

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            self.fail("parameterized modules are not expected in a netlist")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.take(), ansi=True)
                else:
                    module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.item(module)
        self.take("endmodule")
        return module

    def declaration(self, module, keyword, ansi=False):
        if self.peek()[1] in ("wire", "reg", "tri"):
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.identifier()
            if span is not None:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
                if ansi:
                    module.ports.append(name)
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append((("id", name, None, None), self.expression()))
            if ansi:
                return
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def item(self, module):
        kind, word = self.peek()
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            self.declaration(module, word)
        elif word == "assign":
            self.take()
            while True:
                left = self.expression()
                self.take("=")
                module.assigns.append((left, self.expression()))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif word in ("reg", "always", "initial", "specify", "function", "task", "generate",
                      "primitive", "parameter", "localparam", "defparam"):
            self.fail(f"'{word}' does not belong in a gate-level netlist")
        elif kind in ("name", "escaped"):
            self.instance(module)
        else:
            self.fail("expected a declaration, assign or cell")

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.fail(f"parameters on cell {cell}")
        while True:
            name = self.identifier()
            if self.peek()[1] == "[":
                self.fail(f"instance array {name}")
            self.take("(")
            pins = []
            while self.peek()[1] != ")":
                if self.peek()[1] != ".":
                    self.fail(f"connection by position on {name}")
                self.take(".")
                pin = self.identifier()
                self.take("(")
                expression = None if self.peek()[1] == ")" else self.expression()
                self.take(")")
                pins.append((pin, expression))
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            module.instances.append((cell, name, pins))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                inner = self.expression()
                self.take("}")
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            self.take()
            return ("const", constant_bits(value, self))
        name = self.identifier()
        if self.peek()[1] != "[":
            return ("id", name, None, None)
        self.take("[")
        msb = self.integer()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.integer()
        self.take("]")
        return ("id", name, msb, lsb)


def constant_bits(text, parser):
    text = text.replace(" ", "").replace("_", "").lower()
    if "'" not in text:
        parser.fail(f"unsized constant {text}")
    size, _, rest = text.partition("'")
    rest = rest.lstrip("s")
    base, digits = rest[0], rest[1:]
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        if not digits.isdigit():
            parser.fail(f"constant {text}")
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += "x" * per_digit
            else:
                bits += bin(int(digit, 16))[2:].zfill(per_digit)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] == "x" else "0")
    return ["const" + bit for bit in bits]


def bits_of(module, expression):
    kind = expression[0]
    if kind == "const":
        return list(expression[1])
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(module, part)]
    if kind == "repeat":
        return bits_of(module, expression[2]) * expression[1]
    _, name, msb, lsb = expression
    span = module.ranges.get(name)
    if msb is None:
        if span is None:
            return [name]
        msb, lsb = span
    elif span is None:
        raise NetlistError(f"bit select on {name}, which is not a vector")
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# CELL LIBRARY
# Only the port directions and widths of each model are needed here.
def read_library(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\(.*?\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(
                    r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[(\d+):(\d+)\])?([^;]*);",
                    match.group(0)):
                direction, msb, lsb, names = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for name in names.replace(",", " ").split():
                    pins[name.lstrip("\\")] = (direction, width)
            cells[match.group(1)] = pins
    return cells


# CONNECTIVITY
class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = {}            # instance -> cell
        self.pins = {}             # instance -> {pin: net}
        self.drivers = {}          # net -> [(kind, ...)]
        self.port_bits = {}        # port bit -> direction
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise NetlistError(f"port {port} has no direction")
            for bit in bits_of(module, ("id", port, None, None)):
                self.port_bits[bit] = direction
                if direction != "output":
                    self.drive(bit, ("port", bit))
        for left, right in module.assigns:
            left_bits = bits_of(module, left)
            right_bits = bits_of(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                self.drive(target, ("assign", source))
        for cell, name, connections in module.instances:
            library_pins = cells.get(cell)
            if library_pins is None:
                raise NetlistError(f"cell {cell} of {name} is not in the cell models")
            self.cells[name] = cell
            pins = {}
            for pin, expression in connections:
                if pin not in library_pins:
                    raise NetlistError(f"{cell} has no pin {pin} ({name})")
                if expression is None:
                    continue
                bits = bits_of(module, expression)
                direction, width = library_pins[pin]
                if len(bits) != width:
                    raise NetlistError(f"{name}.{pin} takes {width} bits, gets {len(bits)}")
                if width == 1:
                    pins[pin] = bits[0]
                if direction == "output":
                    for bit in bits:
                        self.drive(bit, ("cell", name, pin))
            self.pins[name] = pins

    def drive(self, net, source):
        self.drivers.setdefault(net, []).append(source)

    def driver(self, net):
        sources = self.drivers.get(net, [])
        if net.startswith("const"):
            return ("const", net[5:])
        if len(sources) != 1:
            return ("none",) if not sources else ("many", len(sources))
        return sources[0]

    def is_scan_flop(self, name):
        return self.cells[name].startswith("sg13g2_sdf")

    def describe(self, source):
        if source[0] == "cell":
            return f"{self.cells[source[1]]} {source[1]}.{source[2]}"
        if source[0] == "port":
            return f"port {source[1]}"
        if source[0] == "const":
            return f"constant {source[1]}"
        if source[0] == "none":
            return "nothing"
        return f"{source[1]} drivers"

    # Walk back from a scan output through buffers and SCD pins to a scan input.
    def trace(self, index):
        out_port = f"scan_out[{index}]"
        if self.port_bits.get(out_port) != "output":
            return None, 0, f"the netlist has no output port {out_port}"
        flops = []
        buffers = 0
        seen = set()
        net = out_port
        while True:
            if net in seen:
                return None, buffers, f"loop through net {net}"
            seen.add(net)
            source = self.driver(net)
            if source[0] == "assign":
                net = source[1]
                continue
            if source[0] == "port":
                if source[1] != f"scan_in[{index}]":
                    return None, buffers, f"reaches {source[1]} instead of scan_in[{index}]"
                flops.reverse()
                return flops, buffers, None
            if source[0] != "cell":
                return None, buffers, f"net {net} is driven by {self.describe(source)}"
            name, pin = source[1], source[2]
            cell = self.cells[name]
            if BUFFER.match(cell) and pin == "X":
                net = self.pins[name].get("A")
                buffers += 1
            elif self.is_scan_flop(name) and pin == "Q":
                flops.append(name)
                net = self.pins[name].get("SCD")
            else:
                return None, buffers, f"net {net} is driven by {self.describe(source)}"
            if net is None:
                return None, buffers, f"{cell} {name} has an open input"

    # Follows a net back through buffers, and through clock gates when asked, to its source.
    def source_port(self, net, cache, gates=False):
        path = []
        while net is not None and net not in cache:
            if net in path:
                root = f"a loop through {net}"
                break
            path.append(net)
            source = self.driver(net)
            cell = self.cells[source[1]] if source[0] == "cell" else ""
            if source[0] == "assign":
                net = source[1]
            elif BUFFER.match(cell) and source[2] == "X":
                net = self.pins[source[1]].get("A")
            elif gates and CLOCK_GATE.match(cell) and source[2] == "GCLK":
                net = self.pins[source[1]].get("CLK")
            else:
                root = source[1] if source[0] == "port" else self.describe(source)
                break
        else:
            root = cache[net] if net is not None else "an open pin"
        for step in path:
            cache[step] = root
        return root


def top_module(modules):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    if TOP in modules:
        top = modules[TOP]
    else:
        tops = [module for name, module in modules.items() if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"no module {TOP} and {len(tops)} candidate tops")
        top = tops[0]
    inner = [cell for cell, _, _ in top.instances if cell in modules]
    if inner:
        raise NetlistError(f"the netlist is hierarchical ({inner[0]}); a flat netlist is expected")
    return top


# TESTBENCH
def port_connection(design, port):
    module = design.module
    direction = module.directions[port]
    width = len(bits_of(module, ("id", port, None, None)))
    bus = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", port)
    if port in ("scan_in", "scan_out") or bus:
        vector = "scan_data" if port.startswith("scan_in") else "scan_result"
        if bus and int(bus.group(2)) > 7:
            return "1'b0" if direction == "input" else ""
        if bus:
            return f"{vector}[{bus.group(2)}]"
        msb, lsb = module.ranges.get(port, (0, 0))
        if max(msb, lsb) > 7:
            raise NetlistError(f"{port}[{max(msb, lsb)}] is beyond the eight chains")
        return f"{vector}[{msb}:{lsb}]"
    if direction != "input":
        return ""
    if port in CLOCKS:
        return "tester_clock"
    if port in HELD_HIGH:
        return "1'b1"
    return f"{{{width}{{1'b0}}}}"


def write_testbench(design, path, cycles):
    missing = [port for port in CLOCKS + HELD_HIGH if design.module.directions.get(port) != "input"]
    if missing:
        raise NetlistError(f"no input port {missing[0]}")
    connections = []
    for port in design.module.ports:
        escaped = "\\" + port + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", port) else port
        connections.append(f"        .{escaped}({port_connection(design, port)})")
    path.write_text(f"""`timescale 1ns/1ps

module scan_shift_tb;

    reg          tester_clock;
    reg  [7:0]   scan_data;
    wire [7:0]   scan_result;
    reg  [7:0]   stimulus [0:{cycles - 1}];
    integer      cycle;
    integer      log;

    {design.module.name} dut (
{(","+chr(10)).join(connections)}
    );

    // One 50 ns tester cycle per bit. The input changes while the clock is low and the
    // outputs are logged 20 ns after the rising edge.
    initial begin
        $readmemb("stimulus.mem", stimulus);
        log = $fopen("observed.txt", "w");
        tester_clock = 1'b0;
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            scan_data = stimulus[cycle];
            #25 tester_clock = 1'b1;
            #20 $fdisplay(log, "%b", scan_result);
            #5 tester_clock = 1'b0;
        end
        $fclose(log);
        $display("SHIFTED %0d CYCLES", cycle);
        $finish;
    end

endmodule
""")


# STEPS
def trace_step(arguments):
    work = Path(arguments.work)
    netlist = Path(arguments.netlist)
    modules = Parser(tokenize(netlist.read_text(), netlist), netlist).modules()
    if not modules:
        raise NetlistError(f"{netlist}: no module")
    design = Design(top_module(modules), read_library(arguments.library))

    indices = set(CHAIN_DOMAINS)
    for bit in design.port_bits:
        match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", bit)
        if match:
            indices.add(int(match.group(1)))

    clock_cache = {}
    enable_cache = {}
    chains = []
    chained = set()
    for index in sorted(indices):
        flops, buffers, problem = design.trace(index)
        chain = {"index": index, "length": 0, "buffers": buffers, "domain": "", "problem": problem}
        if flops is not None:
            chained.update(flops)
            roots = sorted({design.source_port(design.pins[flop].get("CLK"), clock_cache, gates=True)
                            for flop in flops})
            chain["length"] = len(flops)
            chain["domain"] = " ".join(roots)
            chain["flops"] = flops
            enables = [flop for flop in flops
                       if design.source_port(design.pins[flop].get("SCE"), enable_cache) != "scan_en"]
            expected = CHAIN_DOMAINS.get(index)
            if enables:
                chain["problem"] = f"{len(enables)} flops without scan_en on SCE, first {enables[0]}"
            elif expected is None:
                chain["problem"] = "no chain with this number is planned"
            elif not flops:
                chain["problem"] = "the chain holds no flop"
            elif roots != [expected]:
                chain["problem"] = f"flops on {chain['domain']}, {expected} expected"
        chains.append(chain)

    storage = [name for name, cell in design.cells.items()
               if design.is_scan_flop(name) or PLAIN_STORAGE.match(cell)]
    outside = sorted(name for name in storage if name not in chained)
    duplicated = len(chained) != sum(chain["length"] for chain in chains)

    cycles = max(chain["length"] for chain in chains) + arguments.extra
    streams = {}
    for chain in chains:
        generator = random.Random(arguments.seed * 1000 + chain["index"])
        pattern = ("0011" * (PATTERN_BITS // 4))[:min(PATTERN_BITS, cycles)]
        tail = "".join(generator.choice("01") for _ in range(cycles - len(pattern)))
        streams[chain["index"]] = pattern + tail
    with open(work / "stimulus.mem", "w") as file:
        for cycle in range(cycles):
            word = ["0"] * 8
            for index, stream in streams.items():
                if index < 8:
                    word[7 - index] = stream[cycle]
            file.write("".join(word) + "\n")
    write_testbench(design, work / "scan_shift_tb.v", cycles)

    report = {"netlist": str(netlist), "cycles": cycles, "chains": chains, "streams": streams,
              "storage": len(storage), "outside": outside, "duplicated": duplicated}
    (work / "chains.json").write_text(json.dumps(report, indent=1))

    print(f"{'chain':>5} {'domain':<10} {'flops':>6} {'buffers':>7}  first flop")
    for chain in chains:
        print(f"{chain['index']:>5} {chain['domain'] or '-':<10} {chain['length']:>6} "
              f"{chain['buffers']:>7}  {(chain.get('flops') or ['-'])[0]}")
    print(f"storage cells {len(storage)}, outside every chain {len(outside)}, "
          f"{cycles} shift cycles")


def check_step(arguments):
    work = Path(arguments.work)
    report = json.loads((work / "chains.json").read_text())
    observed_lines = (work / "observed.txt").read_text().split()
    cycles = report["cycles"]
    if len(observed_lines) != cycles or any(len(line) != 8 for line in observed_lines):
        print(f"SCAN SHIFT FAIL: the log holds {len(observed_lines)} lines, {cycles} expected")
        return 1

    failed = 0
    for chain in report["chains"]:
        index = chain["index"]
        stream = report["streams"][str(index)]
        observed = "".join(line[7 - index] for line in observed_lines) if index < 8 else ""
        label = f"chain {index} {chain['domain']} {chain['length']} flops"
        if "flops" not in chain:
            label = f"chain {index} not traced"
        problems = [chain["problem"]] if chain["problem"] else []
        length = chain["length"]
        due = observed[length - 1:] if length else ""
        if "flops" in chain:
            # Sample k is taken after rising edge k + 1, so stream bit j is due in sample
            # j + length - 1.
            expected = stream[:len(due)]
            unknown = sum(1 for bit in due if bit not in "01")
            wrong = [k for k, (got, want) in enumerate(zip(due, expected)) if got != want]
            if not due:
                problems.append("no bit left the chain")
            elif unknown:
                problems.append(f"{unknown} of {len(due)} bits unknown after the flush")
            elif wrong:
                first = wrong[0]
                problems.append(f"{len(wrong)} of {len(due)} bits wrong, first at clock {first + length} "
                                f"(stream bit {first}, expected {expected[first]}, got {due[first]})")
        problem = "; ".join(problems) or None
        if problem is None:
            print(f"PASS {label}, {len(due)} bits out at latency {length}")
            continue
        failed += 1
        found = [latency for latency in range(1, cycles - 32)
                 if observed[latency - 1:] == stream[:cycles - latency + 1]]
        seen = f"; the stream leaves at latency {found[0]}" if found else ""
        print(f"FAIL {label}: {problem}{seen}")

    if report["outside"]:
        failed += 1
        names = ", ".join(report["outside"][:5])
        print(f"FAIL {len(report['outside'])} of {report['storage']} flops outside every chain: {names}")
    if report["duplicated"]:
        failed += 1
        print("FAIL a flop sits on more than one chain")

    flops = sum(chain["length"] for chain in report["chains"])
    if failed:
        print(f"SCAN SHIFT FAIL: {failed} failures, {len(report['chains'])} chains, {flops} flops, "
              f"{cycles} cycles")
        return 1
    print(f"SCAN SHIFT PASS: {len(report['chains'])} chains, {flops} flops, {cycles} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    trace = steps.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--library", action="append", required=True)
    trace.add_argument("--work", required=True)
    trace.add_argument("--extra", type=int, default=200)
    trace.add_argument("--seed", type=int, default=1)
    check = steps.add_parser("check")
    check.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "trace":
            trace_step(arguments)
            return 0
        return check_step(arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
