#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time

import cut_model

parser = argparse.ArgumentParser()
parser.add_argument("--base", default="build/flow/results/1_synth.v")
parser.add_argument("--new", default="build/eco/flow/results/1_synth.v")
parser.add_argument("--routed", default="build/flow/results/8_final.v")
parser.add_argument("--changed", default="build/eco/flow/reports/changed_registers.txt")
parser.add_argument("--patch", default="build/eco/flow/results/function_patch.tcl")
parser.add_argument("--report", default="build/eco/flow/reports/function_patch.txt")
parser.add_argument("--work", default="build/eco/cones")
parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
arguments = parser.parse_args()

started = time.time()
for path in (arguments.patch, arguments.report):
    if os.path.exists(path):
        os.remove(path)


def log(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


def clone_of(name):
    return re.sub(r"_clone_\d+$", "", name)


def eco_name(name):
    return arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)


# The routed database keeps the brackets of an instance name escaped. Port and pin names are plain.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def netlist_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def split_pin(label):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", label)
    return (match.group(1), int(match.group(2))) if match else (label, 0)


# Words of one generated command: bare words or words in braces
def words(line):
    return [braced if braced or not bare else bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", line)]


# CHANGED ENDPOINTS
# The list must end with its count line and hold no undecided endpoint, so that a cut-off or
# failed comparison is never taken for a short list.
def read_changed(path):
    if not os.path.isfile(path):
        raise cut_model.ModelError(f"{path} is missing")
    changed = []
    count = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                continue
            match = re.match(r"changed endpoints: (\d+) of \d+;.* undecided: (\d+)$", line.strip())
            if match:
                count = int(match.group(1))
                if int(match.group(2)):
                    raise cut_model.ModelError(f"{path} lists undecided endpoints")
                continue
            match = re.fullmatch(r"(\S+ \S+(?: \S+)?)  differs \(\w+\)", line.strip())
            if not match or count is not None:
                raise cut_model.ModelError(f"{path}:{number}: unexpected line: {line.strip()}")
            changed.append(match.group(1))
    if count is None or count != len(changed):
        raise cut_model.ModelError(f"{path}: the count line is missing or does not match {len(changed)} lines")
    return changed


try:
    # NETLISTS
    sources = {"base": arguments.base, "new": arguments.new, "routed": arguments.routed}
    jobs = {label: cut_model.start_json(path, os.path.join(arguments.work, f"{label}.json"),
                                        os.path.join(arguments.work, f"{label}_yosys.log"))
            for label, path in sources.items()}
    designs = {label: cut_model.finish_json(path, os.path.join(arguments.work, f"{label}.json"),
                                            os.path.join(arguments.work, f"{label}_yosys.log"), jobs[label])
               for label, path in sources.items()}
    models = {}
    for design in designs.values():
        models.update(cut_model.cell_models(design))
    base = cut_model.Netlist("base", designs["base"], models)
    new = cut_model.Netlist("new", designs["new"], models)
    cut_model.match_registers(base, new)
    # The routed database keeps the register names of the synthesis it was built from, and where an
    # ECO came between them the base synthesis can name a register otherwise. A routed register is
    # matched by its instance name without the flop suffix, else by its output net, never by an
    # automatic name.
    routed = cut_model.Netlist("routed", designs["routed"], models, clone_of)
    known_keys = set(base.key_of.values())
    key_by_instance = {base.flops[name][0]: key for name, key in base.key_of.items() if base.flops[name][0]}
    key_by_net = {base.flops[name][1]: key for name, key in base.key_of.items() if base.flops[name][1]}
    routed_keys = {}
    for name, names in routed.flops.items():
        if names[0] in key_by_instance:
            routed_keys[name] = key_by_instance[names[0]]
        elif names[1] in key_by_net:
            routed_keys[name] = key_by_net[names[1]]
    routed.set_register_keys(routed_keys)
    missing = sorted(known_keys - set(routed.registers))
    if missing:
        raise cut_model.ModelError(f"registers missing in {arguments.routed}: {', '.join(missing[:5])}")
    log(f"read {arguments.new} ({len(new.cells)} cells) and {arguments.routed} ({len(routed.cells)} cells)")

    changed = read_changed(arguments.changed)
    endpoints = {name: (bit, cell, pin) for name, bit, cell, pin in new.endpoints()}
    unknown = [name for name in changed if name not in endpoints]
    if unknown:
        raise cut_model.ModelError(f"endpoints not in the new netlist: {', '.join(unknown[:5])}")

    # CONES IN THE NEW NETLIST
    # Every gate between an endpoint and the cut points is copied as it is, once, however many
    # endpoints share it. Tie cells become constant sources.
    cells = {}
    nets = {}
    sources_of = {}

    def net_of(bit):
        if bit in ("0", "1"):
            name = f"{arguments.prefix}constant_{bit}"
            sources_of[name] = ("constant", bit)
            return name
        name = eco_name(new.bit_name[bit])
        if name in nets or name in sources_of:
            if (nets.get(name) or sources_of.get(name)[-1]) != bit:
                raise cut_model.ModelError(f"two nets of the new netlist become {name}")
            return name
        driver = new.driver.get(bit)
        if driver is None:
            raise cut_model.ModelError(f"net {new.bit_name[bit]} has no driver")
        if driver[0] == "port":
            sources_of[name] = ("port", driver[1], bit)
            return name
        _, cell_name, pin, index = driver
        cell = new.cells[cell_name]
        model = models[cell["type"]]
        if model.kind == "state":
            instance = routed.registers[new.key_of[cell_name]] if cell_name in new.key_of else cell_name
            sources_of[name] = ("driver", instance, new.pin_label(cell_name, pin, index), bit)
            return name
        if not model.inputs:
            value = model.evaluate(cut_model.BoolOps, {})[pin][index]
            sources_of[name] = ("constant", "1" if value else "0", bit)
            return name
        nets[name] = bit
        instance = eco_name(cell_name)
        if instance not in cells:
            cells[instance] = (cell_name, cell["type"], {})
            for cell_pin in model.inputs + model.outputs:
                connection = cell["connections"].get(cell_pin, [])
                if len(connection) != 1:
                    raise cut_model.ModelError(f"cell {cell_name} pin {cell_pin} has {len(connection)} bits")
                if cell_pin in model.outputs:
                    cells[instance][2][cell_pin] = eco_name(new.bit_name[connection[0]])
            for cell_pin in model.inputs:
                cells[instance][2][cell_pin] = net_of(cell["connections"][cell_pin][0])
        return name

    sys.setrecursionlimit(100000)
    endpoint_nets = {name: net_of(endpoints[name][0]) for name in changed}
    dangling = sorted({net for _, _, pins in cells.values() for net in pins.values()} - set(nets) - set(sources_of))
    if dangling:
        raise cut_model.ModelError(f"cell pins on nets outside the cones: {', '.join(dangling[:5])}")

    # ENDPOINTS IN THE ROUTED DATABASE
    # A register keeps its instance name through scan replacement, and the scan flop keeps the
    # functional input on D. A clock gate may have clones, and each clone's enable moves too.
    moves = []
    for name in changed:
        kind, item, pin = (name.split() + [""])[:3]
        if kind == "register":
            if pin not in ("D", "RESET_B"):
                raise cut_model.ModelError(f"{name}: only data and reset pins can move")
            instances = [routed.registers[item]]
        elif kind == "clock_gate":
            if pin != "GATE":
                raise cut_model.ModelError(f"{name}: only the enable of a clock gate can move")
            instances = sorted(cell for cell in routed.state_cells if clone_of(cell) == item)
        elif kind == "macro":
            instances = [item]
        else:
            moves.append((name, item, "", endpoint_nets[name]))
            continue
        for instance in instances:
            cell = routed.cells.get(instance)
            pin_name, index = split_pin(pin)
            if cell is None or len(cell["connections"].get(pin_name, [])) <= index:
                raise cut_model.ModelError(f"{name}: no pin {pin} on {instance} in {arguments.routed}")
            moves.append((name, instance, pin, endpoint_nets[name]))

    names_in_routed = set(routed.cells) | set(designs["routed"]["modules"][cut_model.TOP]["netnames"])
    clashes = sorted((set(cells) | set(nets) | set(sources_of)) & names_in_routed)
    if clashes:
        raise cut_model.ModelError(f"new names already in the routed database: {', '.join(clashes[:5])}")

    # PATCH
    lines = [f"# Generated by eco/cones.py from {arguments.new}, {arguments.changed} and {arguments.routed}",
             "# Instance names as the routed database keeps them, brackets escaped"]
    for instance in sorted(cells):
        lines.append(f"eco_cell {{{instance}}} {{{cells[instance][1]}}}")
    for name in sorted(nets):
        lines.append(f"eco_net {{{name}}}")
    for name in sorted(sources_of):
        source = sources_of[name]
        if source[0] == "driver":
            lines.append(f"eco_source {{{name}}} driver {{{database_name(source[1])}}} {{{source[2]}}}")
        elif source[0] == "port":
            lines.append(f"eco_source {{{name}}} port {{{source[1]}}}")
        else:
            lines.append(f"eco_source {{{name}}} constant {source[1]}")
    for instance in sorted(cells):
        for pin, net in sorted(cells[instance][2].items()):
            lines.append(f"eco_pin {{{instance}}} {{{pin}}} {{{net}}}")
    for name, instance, pin, net in sorted(moves, key=lambda move: (move[1], move[2])):
        lines.append(f"eco_endpoint {{{database_name(instance) if pin else instance}}} {{{pin}}} {{{net}}}")
    os.makedirs(os.path.dirname(arguments.patch), exist_ok=True)
    with open(arguments.patch + ".new", "w") as file:
        file.write("\n".join(lines) + "\n")
    log(f"{len(cells)} cells, {len(nets)} nets, {len(sources_of)} sources, {len(moves)} endpoint pins")

    # Where each moving D pin sits in the routed database
    d_drivers = collections.Counter()
    for name, instance, pin, net in moves:
        if pin == "D":
            bit = routed.cells[instance]["connections"]["D"][0]
            driver = routed.driver.get(bit)
            driver_model = models[routed.cells[driver[1]]["type"]] if driver and driver[0] == "cell" else None
            behind = driver_model is not None and driver_model.kind == "logic" and len(driver_model.inputs) == 1
            d_drivers[(routed.cells[instance]["type"], "behind a buffer" if behind else "on its logic")] += 1

    # CHECK OF THE PATCH ON THE ROUTED NETLIST
    # The written commands are applied to the routed netlist, and every functional endpoint of the
    # result must equal the new synthesis. Clock pins are left out because the clock tree and the
    # gate clones rename them, and scan pins and scan outputs because synthesis has no chains.
    design = designs["routed"]
    top = design["modules"][cut_model.TOP]
    next_bit = 1 + max(bit for wire in top["netnames"].values() for bit in wire["bits"] if isinstance(bit, int))
    bit_of = {}
    with open(arguments.patch + ".new") as file:
        commands = [words(line) for line in file if not line.startswith("#")]
    for command in commands:
        if command[0] == "eco_cell":
            model = models[command[2]]
            top["cells"][command[1]] = {"type": command[2], "connections": {}, "port_directions": {
                pin: direction for pin, (direction, _) in model.ports.items()}}
        elif command[0] == "eco_net":
            bit_of[command[1]] = next_bit
            top["netnames"][command[1]] = {"hide_name": 0, "bits": [next_bit]}
            next_bit += 1
        elif command[0] == "eco_source" and command[2] == "driver":
            pin_name, index = split_pin(command[4])
            bit_of[command[1]] = top["cells"][netlist_name(command[3])]["connections"][pin_name][index]
        elif command[0] == "eco_source" and command[2] == "port":
            bit_of[command[1]] = routed.ports[command[3]][1]
        elif command[0] == "eco_source":
            bit_of[command[1]] = command[3]
        elif command[0] == "eco_pin":
            top["cells"][command[1]]["connections"][command[2]] = [bit_of[command[3]]]
        elif command[0] == "eco_endpoint" and command[2]:
            pin_name, index = split_pin(command[2])
            top["cells"][netlist_name(command[1])]["connections"][pin_name][index] = bit_of[command[3]]
        elif command[0] == "eco_endpoint":
            for name, wire in list(top["ports"].items()) + list(top["netnames"].items()):
                for position, bit_name in enumerate(cut_model.bit_names(name, top["netnames"][name])):
                    if bit_name == command[1]:
                        wire["bits"][position] = bit_of[command[3]]
        else:
            raise cut_model.ModelError(f"unknown command {command[0]}")
    patched = cut_model.Netlist("routed with the patch", design, models, clone_of)
    patched.set_register_keys(routed.key_of)

    def functional(name, cell, pin):
        if name.startswith("output scan_out"):
            return False
        if cell is None:
            return True
        return not (pin in ("CLK", "SCD", "SCE") and name.startswith("register")) and pin != "CLK"

    reference = {name: bit for name, bit, cell, pin in new.endpoints() if functional(name, cell, pin)}
    pairs = []
    for name, bit, cell, pin in patched.endpoints():
        if not functional(name, cell, pin):
            continue
        if name not in reference:
            raise cut_model.ModelError(f"routed endpoint {name} ({cell}) is not in the new netlist")
        pairs.append((f"{name} on {cell}", (patched, bit), (new, reference[name])))
    seen = {label.split(" on ")[0] for label, _, _ in pairs}
    absent = sorted(set(reference) - seen)
    if absent:
        raise cut_model.ModelError(f"endpoints of the new netlist missing in the routed netlist: {', '.join(absent[:5])}")
    verdicts = cut_model.prove(pairs, arguments.work, log)
    differing = [verdict for verdict in verdicts if verdict.same is not True]

    # Logic of the routed database that the moved endpoints leave without loads
    loads = collections.Counter(bit for bit_name, (direction, bit) in patched.ports.items() if direction == "output")
    for cell in patched.cells.values():
        for pin in models[cell["type"]].inputs:
            loads.update(cell["connections"].get(pin, []))
    unloaded = set()
    pending = [name for name, cell in patched.cells.items() if models[cell["type"]].kind == "logic"]
    while pending:
        name = pending.pop()
        cell = patched.cells[name]
        model = models[cell["type"]]
        if name in unloaded or any(loads[bit] for pin in model.outputs for bit in cell["connections"].get(pin, [])):
            continue
        unloaded.add(name)
        for pin in model.inputs:
            for bit in cell["connections"].get(pin, []):
                loads[bit] -= 1
                driver = patched.driver.get(bit)
                if driver and driver[0] == "cell" and models[patched.cells[driver[1]]["type"]].kind == "logic":
                    pending.append(driver[1])
    unloaded = {name for name in unloaded if not name.startswith(arguments.prefix)}
except cut_model.ModelError as error:
    log(f"FAILED: {error}")
    sys.exit(2)

# REPORT
# Cells in the cone of each group of endpoints, counted once per group
maker = {net: instance for instance, (_, _, pins) in cells.items() for pin, net in pins.items()
         if pin in models[cells[instance][1]].outputs}
groups = collections.defaultdict(set)
for name in changed:
    group = groups[re.sub(r"\[\d+\]", "", name)]
    stack = [endpoint_nets[name]]
    while stack:
        instance = maker.get(stack.pop())
        if instance and instance not in group:
            group.add(instance)
            stack.extend(net for pin, net in cells[instance][2].items() if pin in models[cells[instance][1]].inputs)
endpoint_groups = collections.Counter(re.sub(r"\[\d+\]", "", name) for name in changed)
masters = collections.Counter(master for _, master, _ in cells.values())
kinds = collections.Counter(source[0] for source in sources_of.values())
endpoint_kinds = collections.Counter(name.split()[0] for name in changed)
report = [f"# Generated by eco/cones.py from {arguments.new}, {arguments.changed} and {arguments.routed}",
          f"changed endpoints: {len(changed)} (" + ", ".join(f"{k} {v}" for k, v in sorted(endpoint_kinds.items())) + ")",
          f"endpoint pins in the routed database: {len(moves)}",
          f"new cells: {len(cells)}",
          *[f"    {master} {count}" for master, count in sorted(masters.items())],
          f"new cell area: {sum(float(designs['new']['modules'][master]['attributes']['area']) * count for master, count in masters.items()):.1f} um2 (typical Liberty)",
          f"new nets: {len(nets)}",
          f"existing nets used: {len(sources_of)} (" + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())) + ")",
          "register D pins in the routed database:",
          *[f"    {master} {where} {count}" for (master, where), count in sorted(d_drivers.items())],
          f"check on the routed netlist: {len(pairs)} functional endpoints, {len(differing)} differ from the new synthesis",
          *[f"    {verdict.label}: {'differs' if verdict.same is False else 'undecided'}" for verdict in differing],
          f"cells of the routed database left without loads: {len(unloaded)} (" + ", ".join(
              f"{master} {count}" for master, count in sorted(collections.Counter(
                  patched.cells[name]["type"] for name in unloaded).items())) + ")",
          "cone cells by group of endpoints:",
          *[f"    {group} ({endpoint_groups[group]}): {len(members)}" for group, members in sorted(groups.items())],
          "endpoints:",
          *[f"    {instance} {pin or '(port)'}" for _, instance, pin, _ in sorted(moves, key=lambda m: (m[1], m[2]))]]
os.makedirs(os.path.dirname(arguments.report), exist_ok=True)
with open(arguments.report, "w") as file:
    file.write("\n".join(report) + "\n")
for line in report[1:10 + len(masters)]:
    log(line)
if differing:
    log(f"FAILED: with the patch, {len(differing)} routed endpoints differ from the new synthesis, first "
        + differing[0].label)
    sys.exit(1)
os.replace(arguments.patch + ".new", arguments.patch)
log(f"wrote {arguments.patch} and {arguments.report}")
