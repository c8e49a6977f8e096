import json
import os
import random
import re
import subprocess
import time

READ_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_netlist.tcl")
TOP = "logrunner_rwc"

AUTO_NAME = re.compile(r"^(_\d+_|\$.*)$")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
LOGIC_OPS = {"$_NOT_", "$_BUF_", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_",
             "$_ANDNOT_", "$_ORNOT_", "$_MUX_"}
STORAGE_PREFIXES = ("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR_")


class ModelError(Exception):
    pass


def is_auto(name):
    return bool(AUTO_NAME.match(name))


def bit_names(name, wire):
    width = len(wire["bits"])
    offset = wire.get("offset", 0)
    if width == 1 and offset == 0:
        return [name]
    if wire.get("upto"):
        return [f"{name}[{offset + width - 1 - i}]" for i in range(width)]
    return [f"{name}[{offset + i}]" for i in range(width)]


# NETLIST TO JSON
# Yosys parses the netlist against the cell models. Any line it cannot read, any cell without a
# model and any pin that a model lacks stops the run.
def start_json(netlist, json_path, log_path):
    if not os.path.isfile(netlist):
        raise ModelError(f"{netlist} is missing")
    os.makedirs(os.path.dirname(json_path), exist_ok=True)
    if os.path.exists(json_path):
        os.remove(json_path)
    environment = dict(os.environ, NETLIST=netlist, NETLIST_JSON=json_path)
    log = open(log_path, "w")
    process = subprocess.Popen(["yosys", "-c", READ_SCRIPT], env=environment, stdout=log,
                               stderr=subprocess.STDOUT)
    return process, log


def finish_json(netlist, json_path, log_path, job):
    process, log = job
    process.wait()
    log.close()
    if process.returncode != 0:
        with open(log_path) as file:
            errors = [line.rstrip() for line in file if "ERROR" in line]
        raise ModelError(f"yosys could not read {netlist}: " + (" | ".join(errors[-3:]) or f"see {log_path}"))
    with open(json_path) as file:
        return json.load(file)


# CELL MODELS
class CellModel:
    def __init__(self, name, module):
        self.name = name
        self.ports = {}
        for pin, port in module["ports"].items():
            if port["direction"] not in ("input", "output"):
                raise ModelError(f"cell {name} pin {pin} is {port['direction']}")
            self.ports[pin] = (port["direction"], port["bits"])
        self.inputs = [pin for pin, (direction, _) in self.ports.items() if direction == "input"]
        self.outputs = [pin for pin, (direction, _) in self.ports.items() if direction == "output"]
        self.macro = name.startswith("RM_IHPSG13")
        types = {cell["type"] for cell in module["cells"].values()}
        if module.get("attributes", {}).get("blackbox"):
            self.kind = "state"
        elif not self.outputs:
            self.kind = "none"
        elif any(t.startswith(STORAGE_PREFIXES) for t in types):
            self.kind = "state"
        elif types <= LOGIC_OPS:
            self.kind = "logic"
            self.compile(module)
        else:
            raise ModelError(f"cell {name} holds {sorted(types - LOGIC_OPS)}")
        self.register = self.kind == "state" and any(t.startswith("$_DFF") for t in types)

    # The cell's gates in an order where every gate follows its inputs
    def compile(self, module):
        known = {bit for pin in self.inputs for bit in self.ports[pin][1]}
        pending = list(module["cells"].values())
        self.steps = []
        while pending:
            ready = [cell for cell in pending if all(
                b in known or isinstance(b, str) for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input" for b in bits)]
            if not ready:
                raise ModelError(f"cell {self.name} has a loop or an undriven gate input")
            for cell in ready:
                pending.remove(cell)
                connections = cell["connections"]
                self.steps.append((cell["type"], {pin: bits[0] for pin, bits in connections.items()}))
                known.add(connections["Y"][0])
        for pin in self.outputs:
            for bit in self.ports[pin][1]:
                if not (bit in known or bit in ("0", "1")):
                    raise ModelError(f"cell {self.name} output {pin} has no function")

    # ops gives const, NOT, AND, OR, XOR and MUX over any value type.
    def evaluate(self, ops, inputs):
        values = {}
        for pin in self.inputs:
            for bit, value in zip(self.ports[pin][1], inputs[pin]):
                values[bit] = value

        def get(bit):
            if bit == "0":
                return ops.const(False)
            if bit == "1":
                return ops.const(True)
            return values[bit]

        for kind, pins in self.steps:
            a = get(pins["A"]) if "A" in pins else None
            b = get(pins["B"]) if "B" in pins else None
            if kind == "$_NOT_":
                y = ops.NOT(a)
            elif kind == "$_BUF_":
                y = a
            elif kind == "$_AND_":
                y = ops.AND(a, b)
            elif kind == "$_OR_":
                y = ops.OR(a, b)
            elif kind == "$_XOR_":
                y = ops.XOR(a, b)
            elif kind == "$_XNOR_":
                y = ops.NOT(ops.XOR(a, b))
            elif kind == "$_NAND_":
                y = ops.NOT(ops.AND(a, b))
            elif kind == "$_NOR_":
                y = ops.NOT(ops.OR(a, b))
            elif kind == "$_ANDNOT_":
                y = ops.AND(a, ops.NOT(b))
            elif kind == "$_ORNOT_":
                y = ops.OR(a, ops.NOT(b))
            else:
                y = ops.MUX(get(pins["S"]), a, b)
            values[pins["Y"]] = y
        return {pin: [get(bit) for bit in self.ports[pin][1]] for pin in self.outputs}


def cell_models(design):
    return {name: CellModel(name, module) for name, module in design["modules"].items() if name != TOP}


class BoolOps:
    @staticmethod
    def const(value):
        return value

    @staticmethod
    def NOT(a):
        return not a

    @staticmethod
    def AND(a, b):
        return a and b

    @staticmethod
    def OR(a, b):
        return a or b

    @staticmethod
    def XOR(a, b):
        return a != b

    @staticmethod
    def MUX(s, a, b):
        return b if s else a


# AND-INVERTER GRAPH
# A literal is 2 * node + complement. Node 0 is constant false. Nodes are created after their
# fan-in, so their numbers are a topological order.
class Aig:
    def __init__(self):
        self.fanin = [None]
        self.names = {}
        self.input_of = {}
        self.table = {}

    def var(self, name):
        if name not in self.names:
            self.fanin.append(None)
            node = len(self.fanin) - 1
            self.names[name] = node
            self.input_of[node] = name
        return 2 * self.names[name]

    @staticmethod
    def const(value):
        return 1 if value else 0

    @staticmethod
    def NOT(a):
        return a ^ 1

    def AND(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        node = self.table.get(key)
        if node is None:
            self.fanin.append(key)
            node = len(self.fanin) - 1
            self.table[key] = node
        return 2 * node

    def OR(self, a, b):
        return self.AND(a ^ 1, b ^ 1) ^ 1

    def XOR(self, a, b):
        return self.OR(self.AND(a, b ^ 1), self.AND(a ^ 1, b))

    def MUX(self, s, a, b):
        return self.OR(self.AND(s ^ 1, a), self.AND(s, b))

    def cone(self, literals):
        seen = set()
        stack = [lit >> 1 for lit in literals]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            fanin = self.fanin[node]
            if fanin:
                stack.extend((fanin[0] >> 1, fanin[1] >> 1))
        return sorted(seen)

    # Bit-parallel simulation: each input gets one random word of the given width
    def simulate(self, patterns, width):
        mask = (1 << width) - 1
        values = [0] * len(self.fanin)
        for node, fanin in enumerate(self.fanin):
            if fanin is None:
                if node in self.input_of:
                    values[node] = patterns(self.input_of[node])
                continue
            a, b = fanin
            va = values[a >> 1] ^ (mask if a & 1 else 0)
            vb = values[b >> 1] ^ (mask if b & 1 else 0)
            values[node] = va & vb
        return values

    # Binary AIGER of the cones of the outputs, inputs first
    def write_aiger(self, path, outputs):
        nodes = [node for node in self.cone(outputs) if node != 0]
        inputs = [node for node in nodes if self.fanin[node] is None]
        gates = [node for node in nodes if self.fanin[node] is not None]
        number = {0: 0}
        for index, node in enumerate(inputs + gates):
            number[node] = index + 1

        def renumber(lit):
            return 2 * number[lit >> 1] + (lit & 1)

        def varint(value):
            data = bytearray()
            while value >= 0x80:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return data

        with open(path, "wb") as file:
            count = len(inputs) + len(gates)
            file.write(f"aig {count} {len(inputs)} 0 {len(outputs)} {len(gates)}\n".encode())
            for lit in outputs:
                file.write(f"{renumber(lit)}\n".encode())
            for node in gates:
                lhs = 2 * number[node]
                a, b = sorted((renumber(self.fanin[node][0]), renumber(self.fanin[node][1])), reverse=True)
                file.write(varint(lhs - a) + varint(a - b))
            for index, node in enumerate(inputs):
                file.write(f"i{index} {self.input_of[node]}\n".encode())
        return [self.input_of[node] for node in inputs]


# NETLIST WITH ITS CUT
# Every output of a flop, clock gate or macro is a cut point, named by the register or instance,
# and every input pin of such a cell is an endpoint. Primary inputs are cut points and primary
# outputs endpoints.
# Registers are matched by instance name, then by output net name. The instance of a register
# without an enable or reset can lose its name in one synthesis and keep it in the other.
def match_registers(base, new):
    keys_base, keys_new = {}, {}
    by_instance = {names[0]: name for name, names in new.flops.items() if names[0]}
    for name, names in base.flops.items():
        if names[0] and names[0] in by_instance:
            keys_base[name] = keys_new[by_instance[names[0]]] = names[0]
    by_net = {names[1]: name for name, names in new.flops.items() if names[1] and name not in keys_new}
    for name, names in base.flops.items():
        if name not in keys_base and names[1] and names[1] in by_net:
            partner = by_net[names[1]]
            key = new.flops[partner][0] or names[0] or names[1]
            keys_base[name] = keys_new[partner] = key
    base.set_register_keys(keys_base)
    new.set_register_keys(keys_new)


class Netlist:
    def __init__(self, label, design, models, cell_alias=None):
        self.label = label
        self.cell_alias = cell_alias or (lambda name: name)
        self.models = models
        top = design["modules"].get(TOP)
        if top is None:
            raise ModelError(f"{label}: no module {TOP}")
        self.cells = top["cells"]
        self.bit_name = {}
        for name, wire in sorted(top["netnames"].items(), key=lambda item: (is_auto(item[0]), item[0])):
            for bit, bit_name in zip(wire["bits"], bit_names(name, wire)):
                if isinstance(bit, int) and bit not in self.bit_name:
                    self.bit_name[bit] = bit_name

        self.ports = {}
        self.driver = {}
        for name, port in top["ports"].items():
            if port["direction"] not in ("input", "output"):
                raise ModelError(f"{label}: port {name} is {port['direction']}")
            wire = top["netnames"][name]
            for bit, bit_name in zip(port["bits"], bit_names(name, wire)):
                self.ports[bit_name] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", bit_name)

        self.flops = {}
        self.state_cells = {}
        for name, cell in self.cells.items():
            model = models.get(cell["type"])
            if model is None:
                raise ModelError(f"{label}: cell {name} is a {cell['type']}, which has no cell model")
            if model.kind == "none":
                continue
            for pin in model.outputs:
                for index, bit in enumerate(cell["connections"].get(pin, [])):
                    if not isinstance(bit, int):
                        continue
                    if bit in self.driver:
                        raise ModelError(f"{label}: net {self.bit_name.get(bit, bit)} has two drivers")
                    self.driver[bit] = ("cell", name, pin, index)
            if model.kind == "state":
                if model.register:
                    self.flops[name] = self.register_names(name, cell, model)
                else:
                    self.state_cells[name] = cell["type"]
        self.registers = {}
        self.key_of = {}
        self.literal = {}
        self.busy = set()

    # Instance name without the flop suffix, and output net name, where either is not an automatic one
    def register_names(self, name, cell, model):
        stripped = FLOP_SUFFIX.sub("", name)
        outputs = [bit for pin in model.outputs for bit in cell["connections"].get(pin, [])]
        net = self.bit_name.get(outputs[0]) if len(outputs) == 1 else None
        return (None if is_auto(stripped) else stripped, None if net is None or is_auto(net) else net)

    def set_register_keys(self, keys):
        missing = [name for name in self.flops if name not in keys]
        if missing:
            raise ModelError(f"{self.label}: registers without a match: " + ", ".join(sorted(missing)[:5]))
        self.key_of = {name: keys[name] for name in self.flops}
        self.registers = {key: name for name, key in self.key_of.items()}
        if len(self.registers) != len(self.key_of):
            raise ModelError(f"{self.label}: two registers share a name")

    def pin_label(self, cell_name, pin, index):
        model = self.models[self.cells[cell_name]["type"]]
        width = len(model.ports[pin][1])
        return f"{pin}[{index}]" if width > 1 else pin

    # Cut point variable of a driver
    def cut_name(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        _, name, pin, index = driver
        if name in self.key_of:
            return f"register {self.key_of[name]} {pin}"
        return f"{self.kind_of(name)} {self.cell_alias(name)} {self.pin_label(name, pin, index)}"

    def kind_of(self, name):
        model = self.models[self.cells[name]["type"]]
        if model.register:
            return "register"
        if model.macro:
            return "macro"
        if model.kind == "state" and "GCLK" in model.ports:
            return "clock_gate"
        return "cell"

    # Endpoint name, net, instance and pin. Clones of one clock gate share a name.
    def endpoints(self):
        result = []
        for name, cell in self.cells.items():
            model = self.models[cell["type"]]
            if model.kind != "state":
                continue
            label = f"register {self.key_of[name]}" if model.register else f"{self.kind_of(name)} {self.cell_alias(name)}"
            for pin in model.inputs:
                for index, bit in enumerate(cell["connections"].get(pin, [])):
                    pin_label = self.pin_label(name, pin, index)
                    result.append((f"{label} {pin_label}", bit, name, pin_label))
        for bit_name, (direction, bit) in self.ports.items():
            if direction == "output":
                result.append((f"output {bit_name}", bit, None, bit_name))
        return result

    # Function of a net over the cut points, built into the shared graph or evaluated on values
    def build(self, aig, bit):
        return self.function(bit, aig, self.literal, lambda driver: aig.var(self.cut_name(driver)))

    def evaluate(self, bit, assignment, memo):
        return self.function(bit, BoolOps, memo, lambda driver: assignment.get(self.cut_name(driver), False))

    def function(self, bit, ops, memo, cut):
        if bit == "0":
            return ops.const(False)
        if bit == "1":
            return ops.const(True)
        if not isinstance(bit, int):
            raise ModelError(f"{self.label}: an endpoint or gate input is tied to '{bit}'")
        if bit in memo:
            return memo[bit]
        driver = self.driver.get(bit)
        if driver is None:
            raise ModelError(f"{self.label}: net {self.bit_name.get(bit, bit)} has no driver")
        if driver[0] == "port" or self.models[self.cells[driver[1]]["type"]].kind == "state":
            memo[bit] = cut(driver)
            return memo[bit]
        name = driver[1]
        if name in self.busy:
            raise ModelError(f"{self.label}: combinational loop through {name}")
        self.busy.add(name)
        cell = self.cells[name]
        model = self.models[cell["type"]]
        inputs = {pin: [self.function(b, ops, memo, cut) for b in cell["connections"][pin]] for pin in model.inputs}
        self.busy.discard(name)
        for pin, values in model.evaluate(ops, inputs).items():
            for b, value in zip(cell["connections"][pin], values):
                if isinstance(b, int):
                    memo[b] = value
        return memo[bit]




# PROOF PER ENDPOINT
# Each pair is decided in this order: the same node of the shared graph, a difference seen in
# random simulation, SAT sweeping of the miter in ABC, and a SAT call to z3 on the cone alone. A
# difference stands only when both netlists, evaluated directly on its counterexample, disagree.
class Verdict:
    def __init__(self, label, same, method, counterexample=None):
        self.label = label
        self.same = same
        self.method = method
        self.counterexample = counterexample


def prove(pairs, work, log, patterns=8192, seed=1, sweeping=True, abc_conflicts=1000000, z3_seconds=600,
          z3_conflicts=0):
    os.makedirs(work, exist_ok=True)
    started = time.time()
    aig = Aig()
    literals = [(label, a.build(aig, bit_a), b.build(aig, bit_b)) for label, (a, bit_a), (b, bit_b) in pairs]
    log(f"graph: {len(aig.fanin) - 1 - len(aig.names)} AND nodes, {len(aig.names)} cut points, "
        f"{len(pairs)} endpoint pairs ({time.time() - started:.1f} s)")

    generator = random.Random(seed)
    values = aig.simulate(lambda name: generator.getrandbits(patterns), patterns)
    mask = (1 << patterns) - 1

    def value(lit):
        return values[lit >> 1] ^ (mask if lit & 1 else 0)

    def support(lits):
        return [node for node in aig.cone(lits) if node in aig.input_of]

    verdicts = {}
    candidates = []
    for label, lit_a, lit_b in literals:
        if lit_a == lit_b:
            verdicts[label] = Verdict(label, True, "structure")
            continue
        difference = value(lit_a) ^ value(lit_b)
        if difference:
            pattern = (difference & -difference).bit_length() - 1
            assignment = {aig.input_of[node]: bool((values[node] >> pattern) & 1) for node in support([lit_a, lit_b])}
            verdicts[label] = Verdict(label, False, "simulation", assignment)
        else:
            candidates.append((label, lit_a, lit_b))
    log(f"simulation of {patterns} patterns: {sum(v.method == 'structure' for v in verdicts.values())} the same node, "
        f"{sum(not v.same for v in verdicts.values())} differ, {len(candidates)} left to prove "
        f"({time.time() - started:.1f} s)")

    left = []
    if candidates and not sweeping:
        left = [(label, lit_a, lit_b, aig.XOR(lit_a, lit_b)) for label, lit_a, lit_b in candidates]
    elif candidates:
        outputs = [aig.XOR(lit_a, lit_b) for _, lit_a, lit_b in candidates]
        miter = os.path.join(work, "miter.aig")
        swept = os.path.join(work, "swept.aig")
        if os.path.exists(swept):
            os.remove(swept)
        aig.write_aiger(miter, outputs)
        script = f"read_aiger {miter}; &get -n; &fraig -C {abc_conflicts}; &put; write_aiger {swept}"
        with open(os.path.join(work, "abc.log"), "w") as abc_log:
            run = subprocess.run(["yosys-abc", "-c", script], stdout=abc_log, stderr=subprocess.STDOUT)
        if run.returncode != 0 or not os.path.isfile(swept):
            raise ModelError(f"ABC failed on {miter}, see {work}/abc.log")
        constant = read_aiger_outputs(swept, len(outputs))
        for (label, lit_a, lit_b), output, zero in zip(candidates, outputs, constant):
            if zero:
                verdicts[label] = Verdict(label, True, "sweeping")
            else:
                left.append((label, lit_a, lit_b, output))
        log(f"SAT sweeping in ABC: {len(candidates) - len(left)} proved the same, {len(left)} left "
            f"({time.time() - started:.1f} s)")

    for label, lit_a, lit_b, output in left:
        result, model = solve_z3(aig, output, os.path.join(work, "cone.cnf"), z3_seconds, z3_conflicts)
        if result == "unsat":
            verdicts[label] = Verdict(label, True, "z3")
        elif result == "sat":
            assignment = {aig.input_of[node]: model.get(node, False) for node in support([lit_a, lit_b])}
            verdicts[label] = Verdict(label, False, "z3", assignment)
        else:
            verdicts[label] = Verdict(label, None, f"z3 {result}")
    if left:
        log(f"z3 on single cones: {len(left)} calls ({time.time() - started:.1f} s)")

    for label, (a, bit_a), (b, bit_b) in pairs:
        verdict = verdicts[label]
        if verdict.same is False:
            value_a = a.evaluate(bit_a, verdict.counterexample, {})
            value_b = b.evaluate(bit_b, verdict.counterexample, {})
            if value_a == value_b:
                raise ModelError(f"{label}: the counterexample does not reproduce on the netlists")
            verdict.values = (value_a, value_b)
    return [verdicts[label] for label, _, _ in pairs]


def read_aiger_outputs(path, count):
    with open(path, "rb") as file:
        header = file.readline().split()
        if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != count:
            raise ModelError(f"{path}: unexpected header {header}")
        return [int(file.readline()) == 0 for _ in range(count)]


# Tseitin clauses of one cone with its output asserted
def solve_z3(aig, output, path, seconds, conflicts):
    nodes = aig.cone([output])
    clauses = [[-1]]
    for node in nodes:
        fanin = aig.fanin[node]
        if fanin is None or node == 0:
            continue
        n = node + 1
        a = (fanin[0] >> 1) + 1
        a = -a if fanin[0] & 1 else a
        b = (fanin[1] >> 1) + 1
        b = -b if fanin[1] & 1 else b
        clauses += [[-n, a], [-n, b], [n, -a, -b]]
    top = (output >> 1) + 1
    clauses.append([-top if output & 1 else top])
    with open(path, "w") as file:
        file.write(f"p cnf {len(aig.fanin)} {len(clauses)}\n")
        for clause in clauses:
            file.write(" ".join(map(str, clause)) + " 0\n")
    limit = [f"sat.max_conflicts={conflicts}"] if conflicts else []
    run = subprocess.run(["z3", "-dimacs", f"-T:{seconds}"] + limit + [path], capture_output=True, text=True)
    lines = run.stdout.split("\n")
    if lines and lines[0].strip() == "s UNSATISFIABLE":
        return "unsat", None
    if lines and lines[0].strip() == "s SATISFIABLE":
        model = {}
        for line in lines[1:]:
            if line.startswith("v"):
                for token in line.split()[1:]:
                    literal = int(token)
                    if literal:
                        model[abs(literal) - 1] = literal > 0
        return "sat", model
    return (lines[0].strip() or "no answer"), None
