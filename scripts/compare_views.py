#!/usr/bin/env python3
import os
import re
import subprocess
import sys

import klayout.db as db

# HANDOFF_DIR names another hand-off folder and ODB another database, for a test of the check itself.
HANDOFF = os.environ.get("HANDOFF_DIR", "build/handoff")
ODB = os.environ.get("ODB", "build/flow/results/8_final.odb")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LAYER_MAP = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
WORK = "build/compare_views"
DESIGN = "logrunner_rwc"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
LOAD_PF = 0.010  # board load on every output in sdc/common.sdc

# Arcs compared at every corner: kind, port, clock
ARCS = [
    ("setup", "cand_data[0]", "clk_core"),
    ("hold", "cand_data[0]", "clk_core"),
    ("setup", "trig_in[0]", "clk_core"),
    ("hold", "trig_in[0]", "clk_core"),
    ("output", "trig_out[0]", "clk_core"),
    ("output", "ro_valid", "clk_ro"),
    ("output", "ro_data[0]", "clk_ro"),
]
TIMING_TYPE = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}

# The setup and hold arcs come from the same timer on the same data and agree to the digits
# written. A clock-to-output table is interpolated linearly between its load points, which leaves
# about 1 ps here. 2% or 10 ps is well below what a wrong corner (about 30% between slow and
# typical) or the board driver on the clock ports (0.11 to 0.21 ns at the slow corner) moves an
# arc.
TOLERANCE_PCT = 2.0
TOLERANCE_NS = 0.010

failures = []


def result(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
    if not passed:
        failures.append(item)


def finish():
    print(f"CHECK FAILED ({len(failures)})" if failures else "CHECK PASSED")
    sys.exit(1 if failures else 0)


def first(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# Each named set of ports against the first
def differ(item, sets):
    (base_name, base), *others = sets
    problems = []
    for name, ports in others:
        if ports != base:
            missing = base - ports
            extra = ports - base
            text = f"{name} lacks {first(missing)}" if missing else ""
            text += ("; " if missing and extra else "") + (f"{name} has {first(extra)} beyond {base_name}" if extra else "")
            problems.append(text)
    names = ", ".join(name for name, _ in sets)
    result(not problems, item, "; ".join(problems) if problems else f"{len(base)} ports agree in {names}")


# VIEWS PRESENT
expected = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_power.v", "pin_order.tcl",
            "func.sdc", "scan_shift.sdc", "common.sdc"]
expected += [f"{DESIGN}_{corner}.lib" for corner in CORNERS]
expected += [f"{extraction}.spef" for extraction in CORNERS.values()]
missing = [name for name in expected if not os.path.isfile(os.path.join(HANDOFF, name)) or
           os.path.getsize(os.path.join(HANDOFF, name)) == 0]
result(not missing, "views", f"{HANDOFF} lacks {', '.join(missing)}" if missing else
       f"{len(expected)} views in {HANDOFF}")
for path in (ODB, LAYER_MAP):
    if not os.path.isfile(path):
        result(False, "inputs", f"{path} is missing")
if failures:
    finish()


def read(name):
    with open(os.path.join(HANDOFF, name)) as file:
        return file.read()


# LEF
# Pins as {name: (direction, use, [(layer, x0, y0, x1, y1)])}, obstructions as {layer: [rect]}
def parse_lef(text):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = [None, None, []]
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "DIRECTION" and pin:
            pins[pin][0] = words[1]
        elif key == "USE" and pin:
            pins[pin][1] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(round(float(value), 3) for value in words[1:5])
            if pin:
                pins[pin][2].append((layer,) + rect)
            elif in_obs:
                obstructions.setdefault(layer, []).append(rect)
    return size, pins, obstructions


lef_size, lef_pins, lef_obstructions = parse_lef(read(f"{DESIGN}.lef"))
if lef_size is None or not lef_pins or not lef_obstructions:
    result(False, "lef", f"no SIZE, PIN or OBS section read from {DESIGN}.lef")
    finish()
lef_signals = {name: pin for name, pin in lef_pins.items() if name not in SUPPLIES}

# LAYER MAP
# Drawing, pin and label datatypes of each metal layer in the kit's stream map.
drawn = {}
pin_purpose = {}
label_purpose = {}
with open(LAYER_MAP) as file:
    for line in file:
        fields = line.split()
        if len(fields) < 4 or fields[0].startswith("#"):
            continue
        number = (int(fields[2]), int(fields[3]))
        if fields[0] == "NAME" and fields[1].endswith("/PIN"):
            label_purpose[number] = fields[1].split("/")[0]
        elif re.fullmatch(r"(Top)?Metal\d", fields[0]):
            if fields[1] == "PIN,LEFPIN":
                pin_purpose[number] = fields[0]
            elif fields[1].startswith("NET"):
                drawn[number] = fields[0]
if not drawn or not pin_purpose or not label_purpose:
    result(False, "layer_map", f"no metal, pin or label layer read from {LAYER_MAP}")
    finish()

# GDS
layout = db.Layout()
layout.read(os.path.join(HANDOFF, f"{DESIGN}.gds"))
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != DESIGN:
    result(False, "gds", f"top cells {', '.join(cell.name for cell in tops)}, not {DESIGN} alone")
    finish()
top = tops[0]
dbu = layout.dbu
gds_labels = {}
gds_pin_boxes = {}
gds_layers = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    number = (info.layer, info.datatype)
    shapes = top.shapes(index)
    if number in drawn and shapes.size():
        gds_layers.add(drawn[number])
    for shape in shapes.each():
        if number in label_purpose and shape.is_text():
            text = shape.text
            gds_labels.setdefault(text.string, []).append(
                (label_purpose[number], round(text.x * dbu, 3), round(text.y * dbu, 3)))
        elif number in pin_purpose and not shape.is_text():
            box = shape.bbox()
            gds_pin_boxes.setdefault(pin_purpose[number], set()).add(
                tuple(round(value * dbu, 3) for value in (box.left, box.bottom, box.right, box.top)))
if not gds_labels:
    result(False, "gds", f"no pin label read from {DESIGN}.gds")
    finish()
box = top.bbox()
gds_origin = (round(box.left * dbu, 3), round(box.bottom * dbu, 3))
gds_size = (round(box.width() * dbu, 3), round(box.height() * dbu, 3))

# NETLISTS
def netlist_ports(text):
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


netlist = netlist_ports(read(f"{DESIGN}.v"))
power_netlist = netlist_ports(read(f"{DESIGN}_power.v"))
if not netlist or not power_netlist:
    result(False, "netlist", "no port declaration read from the netlists")
    finish()

# LIBERTY
# A small reader for the groups and attributes that write_timing_model writes.
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for token in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;', text):
        if token.group(1):
            group = {"type": token.group(1), "name": token.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1]["attributes"][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"][token.group(5)] = token.group(6).strip()
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins[group["name"]] = group
        elif group["type"] == "bus":
            pins.update(liberty_pins(group))
    return pins


def interpolate(table, load):
    index = numbers(table["attributes"]["index_1"])
    values = numbers(table["attributes"]["values"])
    if len(index) == 1:
        return values[0]
    at = 1
    while at < len(index) - 1 and load > index[at]:
        at += 1
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


liberty = {}
liberty_supplies = {}
for corner in CORNERS:
    library = parse_liberty(read(f"{DESIGN}_{corner}.lib"))
    cells = [group for top_group in library["groups"] if top_group["type"] == "library"
             for group in top_group["groups"] if group["type"] == "cell" and group["name"] == DESIGN]
    pins = liberty_pins(cells[0]) if cells else {}
    if not pins:
        result(False, f"liberty {corner}", f"no cell {DESIGN} with pins read from {DESIGN}_{corner}.lib")
        continue
    liberty[corner] = pins
    liberty_supplies[corner] = {group["name"]: group["attributes"].get("pg_type")
                                for group in cells[0]["groups"] if group["type"] == "pg_pin"}

# PORTS
# Names and directions: LEF, netlist, Liberty and the GDS labels.
signal_netlist = set(netlist)
differ("ports", [("netlist", signal_netlist), ("LEF", set(lef_signals)),
                 ("GDS labels", set(gds_labels) - set(SUPPLIES)),
                 ("supply netlist", set(power_netlist) - set(SUPPLIES))]
       + [(f"Liberty {corner}", set(pins)) for corner, pins in liberty.items()])
turned = [name for name, pin in lef_signals.items() if name in netlist and pin[0] != netlist[name].upper()]
for corner, pins in liberty.items():
    turned += [f"{name} ({corner})" for name, pin in pins.items()
               if name in netlist and pin["attributes"].get("direction") != netlist[name]]
result(not turned, "directions", f"direction differs from the netlist for {first(turned)}" if turned else
       "every port has the netlist's direction in the LEF and every Liberty view")
supply_ports = {name: power_netlist.get(name) for name in SUPPLIES}
result(all(direction == "inout" for direction in supply_ports.values()), "supply_netlist",
       ", ".join(f"{name} {direction or 'missing'}" for name, direction in supply_ports.items()))

# OUTLINE
result(lef_size == gds_size and gds_origin == (0.0, 0.0), "outline",
       f"LEF {lef_size[0]} x {lef_size[1]} um, GDS {DESIGN} box {gds_size[0]} x {gds_size[1]} um at {gds_origin}")

# PIN SHAPES
# Every signal pin has one rectangle, on the layer of its GDS label, around that label, and equal
# to a GDS pin shape of that layer.
wrong = []
layers_used = {}
for name, (direction, use, rects) in sorted(lef_signals.items()):
    labels = gds_labels.get(name, [])
    if len(rects) != 1 or len(labels) != 1:
        wrong.append(f"{name} has {len(rects)} LEF rectangles and {len(labels)} GDS labels")
        continue
    layer, x0, y0, x1, y1 = rects[0]
    label_layer, x, y = labels[0]
    layers_used[layer] = layers_used.get(layer, 0) + 1
    if label_layer != layer:
        wrong.append(f"{name} on {layer} in the LEF and {label_layer} in the GDS")
    elif not (x0 <= x <= x1 and y0 <= y <= y1):
        wrong.append(f"{name} label at ({x}, {y}) outside its LEF rectangle")
    elif (x0, y0, x1, y1) not in gds_pin_boxes.get(layer, set()):
        wrong.append(f"{name} LEF rectangle ({x0}, {y0}, {x1}, {y1}) is no GDS pin shape")
used = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers_used.items()))
result(not wrong, "pin_shapes", "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "")
       if wrong else f"{len(lef_signals)} pins ({used}) match their GDS labels and pin shapes")

# PIN ORDER
# Each place_pin line against the LEF: same layer, its location at the rectangle's centre, and the
# rectangle on the edge that the file's section names.
edges = {"BOTTOM": lambda r: r[1] == 0.0, "TOP": lambda r: r[3] == lef_size[1],
         "LEFT": lambda r: r[0] == 0.0, "RIGHT": lambda r: r[2] == lef_size[0]}
order = {}
edge = None
wrong = []
for line in read("pin_order.tcl").splitlines():
    section = re.match(r"#Edge: (\w+)", line)
    placed = re.match(r"place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}", line)
    if section:
        edge = section.group(1)
    elif placed:
        name, layer = placed.group(1), placed.group(2)
        order[name] = edge
        x, y = float(placed.group(3)), float(placed.group(4))
        rects = lef_signals.get(name, (None, None, []))[2]
        if not rects or edge not in edges:
            wrong.append(f"{name} has no LEF pin or no known edge")
            continue
        rect_layer, x0, y0, x1, y1 = rects[0]
        if rect_layer != layer or abs((x0 + x1) / 2 - x) > 0.001 or abs((y0 + y1) / 2 - y) > 0.001:
            wrong.append(f"{name} at {layer} ({x}, {y}) in the pin order, {rect_layer} around "
                         f"({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) in the LEF")
        elif not edges[edge]((x0, y0, x1, y1)):
            wrong.append(f"{name} not on the {edge} edge")
        continue
    elif line.strip() and not line.startswith("#"):
        wrong.append(f"unread line '{line.strip()[:60]}'")
if set(order) != set(lef_signals):
    wrong.append(f"pin order and LEF differ in {first(set(order) ^ set(lef_signals))}")
sides = ", ".join(f"{sum(1 for e in order.values() if e == side)} {side.lower()}" for side in edges)
result(not wrong, "pin_order", "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "")
       if wrong else f"{len(order)} pins ({sides}) where the pin order puts them")

# SUPPLY PINS
# VDD and VSS only on the TopMetal1 straps, their rectangles together equal to the GDS pin shapes
# there, each GDS supply label on a rectangle of its own net, and a pg_pin of each in the Liberty.
wrong = []
supply_rects = set()
straps = {}
for name, use in SUPPLIES.items():
    direction, pin_use, rects = lef_pins.get(name, (None, None, []))
    if pin_use != use or not rects:
        wrong.append(f"{name} is {pin_use or 'missing'}, not {use}")
        continue
    layers = {rect[0] for rect in rects}
    if layers != {SUPPLY_LAYER}:
        wrong.append(f"{name} on {', '.join(sorted(layers))}")
    supply_rects |= {rect[1:] for rect in rects}
    straps[name] = sum(1 for rect in rects if rect[2] == 0.0 and rect[4] == lef_size[1])
    for label_layer, x, y in gds_labels.get(name, []):
        if not any(r[0] == label_layer and r[1] <= x <= r[3] and r[2] <= y <= r[4] for r in rects):
            wrong.append(f"GDS label {name} at ({x}, {y}) on {label_layer} is on no LEF rectangle of {name}")
    if name not in gds_labels:
        wrong.append(f"GDS has no {name} label")
for corner, supplies in liberty_supplies.items():
    kinds = {name: f"primary_{use.lower()}" for name, use in SUPPLIES.items()}
    if supplies != kinds:
        wrong.append(f"Liberty {corner} has pg_pins {supplies or 'none'}")
if supply_rects != gds_pin_boxes.get(SUPPLY_LAYER, set()):
    wrong.append(f"{len(supply_rects)} LEF supply rectangles against {len(gds_pin_boxes.get(SUPPLY_LAYER, set()))} "
                 f"GDS pin shapes on {SUPPLY_LAYER}, {len(supply_rects ^ gds_pin_boxes.get(SUPPLY_LAYER, set()))} unmatched")
result(not wrong, "supply_pins", "; ".join(wrong) if wrong else
       f"{len(supply_rects)} rectangles on {SUPPLY_LAYER} equal the GDS pin shapes, full-height straps "
       + ", ".join(f"{name} {count}" for name, count in straps.items()) + ", pg_pins in every Liberty view")

# OBSTRUCTIONS
# The abstract blocks every metal layer that the GDS draws in the block, over the whole outline.
whole = (0.0, 0.0) + lef_size
partial = [layer for layer, rects in lef_obstructions.items() if whole not in rects]
result(set(lef_obstructions) == gds_layers and not partial, "obstructions",
       f"LEF {', '.join(sorted(lef_obstructions))}; GDS draws {', '.join(sorted(gds_layers))}"
       + (f"; not over the whole outline on {', '.join(partial)}" if partial else ""))

# SPEF
for corner, extraction in CORNERS.items():
    with open(os.path.join(HANDOFF, f"{extraction}.spef")) as file:
        header = file.read(4096)
    design = re.search(r'^\*DESIGN "([^"]+)"', header, re.M)
    result(design is not None and design.group(1) == DESIGN, f"spef {corner}",
           f"{extraction}.spef is for {design.group(1) if design else 'no design'}")

# TIMING
# One openroad session for each corner, with one thread each, so three run side by side.
sessions = {}
os.makedirs(WORK, exist_ok=True)
arcs = " ".join(f"{kind} {{{port}}} {clock}" for kind, port, clock in ARCS)
for corner, extraction in CORNERS.items():
    data = os.path.join(WORK, f"{corner}.tsv")
    if os.path.exists(data):
        os.remove(data)
    environment = dict(os.environ, COMPARE_CORNER=corner, COMPARE_ODB=ODB, COMPARE_DATA=data,
                       COMPARE_SPEF=os.path.join(HANDOFF, f"{extraction}.spef"),
                       COMPARE_LOAD_PF=str(LOAD_PF), COMPARE_ARCS=arcs)
    log = open(os.path.join(WORK, f"{corner}.log"), "w")
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", "scripts/compare_views.tcl"]
    sessions[corner] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), data, log)

for corner, (process, data, log) in sessions.items():
    process.wait()
    log.close()
    measured = {}
    if process.returncode == 0 and os.path.isfile(data):
        with open(data) as file:
            for line in file:
                kind, port, clock, edge, value, ends = line.rstrip("\n").split("\t")
                measured[(kind, port, clock, edge)] = float(value) if value else None
    if len(measured) != 2 * len(ARCS):
        result(False, f"timing {corner}", f"the openroad session stopped, see {log.name}")
        continue
    pins = liberty.get(corner, {})
    for kind, port, clock in ARCS:
        groups = [group for group in pins.get(port, {"groups": []})["groups"] if group["type"] == "timing"
                  and group["attributes"].get("related_pin") == clock
                  and group["attributes"].get("timing_type") == TIMING_TYPE[kind]]
        for edge in ("rise", "fall"):
            item = f"timing {corner} {kind} {port} {clock} {edge}"
            table_type = f"{edge}_constraint" if kind != "output" else f"cell_{edge}"
            tables = [table for group in groups for table in group["groups"] if table["type"] == table_type]
            layout_value = measured[(kind, port, clock, edge)]
            if len(tables) != 1 or layout_value is None:
                result(False, item, f"{len(tables)} {table_type} tables in the Liberty view, "
                       f"{'no' if layout_value is None else 'a'} path on the layout")
                continue
            # The timer adds the pin's own capacitance, the block's net inside, to the board load.
            load = LOAD_PF + float(pins[port]["attributes"].get("capacitance", 0.0))
            view_value = interpolate(tables[0], load) if kind == "output" else numbers(tables[0]["attributes"]["values"])[0]
            limit = max(TOLERANCE_NS, abs(layout_value) * TOLERANCE_PCT / 100)
            off = abs(view_value - layout_value)
            result(off <= limit, item, f"Liberty {view_value:.4f} ns, layout {layout_value:.4f} ns, "
                   f"{off * 1000:.1f} ps apart, limit {limit * 1000:.1f} ps")

finish()
