#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

CLOCKS = ["clk_core", "clk_ro", "clk_apb"]
GROUP_TOLERANCE = 1.0  # percent
GROUPS = [("clock", "clock network", "clock_power_mw"),
          ("sequential", "flops", "sequential_power_mw"),
          ("logic", "logic", "combinational_power_mw"),
          ("macro", "macros", "macro_power_mw")]


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing or empty input: {path}")
    return path


class Sum:
    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.total = 0.0

    def add(self, cell):
        self.cells += 1
        self.internal += cell["internal"]
        self.switching += cell["switching"]
        self.total += cell["total"]
        return self


def sum_of(cells):
    result = Sum()
    for cell in cells:
        result.add(cell)
    return result


def table(title, header, rows, note=None):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, "=" * len(title), ""]
    if note:
        lines += [note, ""]
    line = "  ".join(str(text).rjust(width) if i else str(text).ljust(width)
                     for i, (text, width) in enumerate(zip(header, widths)))
    lines += [line, "-" * len(line)]
    for row in rows:
        lines.append("  ".join(str(text).rjust(width) if i else str(text).ljust(width)
                               for i, (text, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


def power_row(label, total, *extra):
    return [label, total.cells, f"{total.internal * 1e3:.3f}", f"{total.switching * 1e3:.3f}",
            f"{total.total * 1e3:.3f}", *extra]


POWER_HEADER = ["", "cells", "internal mW", "switching mW", "total mW"]


# INPUTS
def read_facts(path):
    cells, clock_cells, nets, sinks, gates = {}, {}, [], [], {}
    ended = False
    with open(need(path)) as facts:
        for number, line in enumerate(facts, 1):
            field = line.rstrip("\n").split("\t")
            try:
                if field[0] == "CELL":
                    cells[field[1]] = {"name": field[1], "master": field[2], "kind": field[3],
                                       "internal": float(field[4]), "switching": float(field[5]),
                                       "leakage": float(field[6]), "total": float(field[7]),
                                       "drives": [name for name in field[8].split(",") if name]}
                elif field[0] == "CLOCK":
                    clock_cells[field[1]] = {"type": field[2], "domain": field[3], "parent": field[4],
                                             "depth": int(field[5]), "fanout": int(field[6]),
                                             "children": [], "sinks": []}
                elif field[0] == "NET":
                    nets.append({"name": field[1], "domain": field[2], "driver": field[3],
                                 "loads": int(field[4]), "wire": float(field[5]), "pin": float(field[6])})
                elif field[0] == "SINK":
                    sinks.append({"kind": field[1], "name": field[2], "domain": field[3],
                                  "parent": field[4], "value": field[5]})
                elif field[0] == "GATE":
                    gates[field[1]] = {"clock_rate": float(field[2]), "gated_rate": float(field[3]),
                                       "enables": field[4]}
                elif field[0] == "END":
                    ended = True
                else:
                    raise ValueError(field[0])
            except (IndexError, ValueError) as error:
                raise Failure(f"{path}:{number}: unreadable line ({error})")
    if not ended:
        raise Failure(f"{path} is cut short (no END line)")
    return cells, clock_cells, nets, sinks, gates


def read_command(run):
    rows = {}
    path = need(os.path.join(run, "power", "instances.tsv"))
    with open(path) as listing:
        if listing.readline().split("\t")[:2] != ["instance", "cell"]:
            raise Failure(f"{path} has no header line")
        for number, line in enumerate(listing, 2):
            field = line.rstrip("\n").split("\t")
            if len(field) != 6:
                raise Failure(f"{path}:{number}: expected 6 columns, found {len(field)}")
            rows[field[0]] = float(field[5])
    path = need(os.path.join(run, "power", "clocks.log"))
    text = open(path).read()
    groups = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M)}
    periods = {source: float(period) for source, period in re.findall(r"^CLOCK (\S+) (\S+) \d+$", text, re.M)}
    if not groups or "SCRIPT FINISHED" not in text:
        raise Failure(f"{path} holds no finished grouping")
    for clock in CLOCKS:
        if clock not in periods:
            raise Failure(f"{path} gives no period for {clock}")
    path = need(os.path.join(run, "report.json"))
    figures = json.load(open(path)).get("figures", {})
    for key in ["power_mw"] + [key for _, _, key in GROUPS]:
        if key not in figures:
            raise Failure(f"{path} has no figure {key}")
    return rows, groups, periods, figures


# STRUCTURE
def build(cells, clock_cells, sinks, gates):
    for name, clock in clock_cells.items():
        if clock["parent"] in clock_cells:
            clock_cells[clock["parent"]]["children"].append(name)
    for sink in sinks:
        if sink["parent"] in clock_cells:
            clock_cells[sink["parent"]]["sinks"].append(sink)

    # Sink kinds below each clock cell, deepest first
    for name in sorted(clock_cells, key=lambda name: -clock_cells[name]["depth"]):
        clock = clock_cells[name]
        cone = {sink["kind"] for sink in clock["sinks"]}
        units = {unit_of_name(sink["name"]) for sink in clock["sinks"]}
        for child in clock["children"]:
            cone |= clock_cells[child]["cone"]
            units |= clock_cells[child]["units"]
        clock["cone"] = cone
        clock["units"] = units

    # Gate clones share their enables, traced back through buffers
    families = collections.defaultdict(list)
    for name, gate in gates.items():
        families[(clock_cells[name]["domain"], gate["enables"])].append(name)
    family_of = {}
    for members in families.values():
        label = min(members, key=lambda name: (len(name), name))
        for name in members:
            family_of[name] = label

    # Nearest gate above each clock cell and flop
    def gate_above(parent):
        while parent in clock_cells:
            if parent in gates:
                return family_of[parent]
            parent = clock_cells[parent]["parent"]
        return None

    for name, clock in clock_cells.items():
        clock["gate"] = family_of.get(name) or gate_above(clock["parent"])
    flops = {}
    for sink in sinks:
        if sink["kind"] == "flop":
            flops[sink["name"]] = {"domain": sink["domain"], "gate": gate_above(sink["parent"]),
                                   "rate": float(sink["value"])}

    # Port chains: from each load of the port net down through nets with one load, up to the cell
    # that drives the first net with several
    chain = set()
    for name, clock in clock_cells.items():
        if clock["parent"].startswith("port:"):
            while True:
                chain.add(name)
                children = clock_cells[name]["children"]
                if clock_cells[name]["fanout"] != 1 or len(children) != 1:
                    break
                name = children[0]

    for name, clock in clock_cells.items():
        master = cells[name]["master"]
        kinds = {sink["kind"] for sink in clock["sinks"]}
        kinds |= {"gate" if child in gates else "buffer" for child in clock["children"]}
        clock["loads"] = kinds
        if name in gates:
            clock["class"] = "clock gates"
        elif master.startswith("sg13g2_dlygate"):
            clock["class"] = "root and pads"
        elif clock["cone"] == {"macro"}:
            clock["class"] = "SRAM clock tree"
        elif name in chain:
            clock["class"] = "root and pads"
        elif clock["fanout"] == 0:
            clock["class"] = "driving nothing"
        elif "flop" in kinds:
            clock["class"] = f"leaf buffers, depth {clock['depth']}"
        else:
            clock["class"] = f"tree level, depth {clock['depth']}"
    return flops, family_of


def unit_of_name(name):
    return name.split(".", 1)[0] if "." in name else None


def assign_units(cells, clock_cells):
    # Tree cells can carry a dotted net name, so units are the prefixes of registers and macros only
    known = {unit_of_name(name) for name, cell in cells.items() if cell["kind"] in ("sequential", "macro")}
    unit = {name: unit_of_name(name) if unit_of_name(name) in known else None for name in cells}
    for name, clock in clock_cells.items():
        unit[name] = next(iter(clock["units"])) if len(clock["units"]) == 1 else "top"
    # Cells outside the hierarchy take the unit of what they drive, through chains of such cells
    for _ in range(6):
        changed = False
        for name, cell in cells.items():
            if unit[name] is not None:
                continue
            found = {unit[load] for load in cell["drives"] if load in unit}
            if None in found:
                continue
            unit[name] = found.pop() if len(found) == 1 else "top"
            changed = True
        if not changed:
            break
    return {name: value or "top" for name, value in unit.items()}


# REPORT
def report(args):
    cells, clock_cells, nets, sinks, gates = read_facts(args.facts)
    command_rows, command_groups, periods, figures = read_command(args.run)
    out = []

    if command_rows.keys() != cells.keys():
        missing = len(cells.keys() - command_rows.keys())
        extra = len(command_rows.keys() - cells.keys())
        raise Failure(f"instances.tsv and the layout differ: {missing} instances not listed, {extra} unknown")
    flops, family_of = build(cells, clock_cells, sinks, gates)
    unit = assign_units(cells, clock_cells)
    for clock in CLOCKS:
        if not any(flop["domain"] == clock for flop in flops.values()):
            raise Failure(f"no flop found on {clock}")
    if not gates:
        raise Failure("no clock gate found")

    # Groups
    by_kind = collections.defaultdict(Sum)
    for cell in cells.values():
        by_kind[cell["kind"]].add(cell)
    rows, failures = [], []
    total = sum_of(cells.values())
    for kind, label, key in GROUPS:
        figure = figures[key]
        difference = 100 * (by_kind[kind].total * 1e3 - figure) / figure
        rows.append(power_row(label, by_kind[kind], f"{figure:.3f}", f"{difference:+.3f}"))
        if abs(difference) > GROUP_TOLERANCE:
            failures.append(f"{label} {by_kind[kind].total * 1e3:.3f} mW against {figure:.3f} mW")
    difference = 100 * (total.total * 1e3 - figures["power_mw"]) / figures["power_mw"]
    rows.append(power_row("total", total, f"{figures['power_mw']:.3f}", f"{difference:+.3f}"))
    if abs(difference) > GROUP_TOLERANCE:
        failures.append(f"total {total.total * 1e3:.3f} mW against {figures['power_mw']:.3f} mW")
    listed = sum(command_rows.values())
    command_of = {name: command_groups.get(name, "logic").replace("combinational", "logic") for name in cells}
    command_of |= {name: "macro" for name, cell in cells.items() if cell["kind"] == "macro"}
    regrouped = sum(1 for name, cell in cells.items() if command_of[name] != cell["kind"])
    note = (f"The groups are found by structure. {regrouped} cells fall in another group than in the command's\n"
            f"clocks.log. The command's instances.tsv sums to {listed * 1e3:.3f} mW over {len(command_rows)} instances.\n"
            f"Total includes {sum(cell['leakage'] for cell in cells.values()) * 1e3:.4f} mW of leakage.")
    out.append(table("1. Groups", POWER_HEADER + ["command mW", "diff %"], rows, note))
    if failures:
        raise Failure("groups differ from the command's figures by more than "
                      f"{GROUP_TOLERANCE}%: " + "; ".join(failures))

    # Domains
    rows = []
    domain_cells = collections.defaultdict(list)
    for name, clock in clock_cells.items():
        domain_cells[(clock["domain"], clock["gate"])].append(cells[name])
    for name, flop in flops.items():
        domain_cells[(flop["domain"], flop["gate"])].append(cells[name])
    for clock in CLOCKS:
        keys = sorted((key for key in domain_cells if key[0] == clock), key=lambda key: (key[1] is not None, key[1] or ""))
        everything = sum_of(cell for key in keys for cell in domain_cells[key])
        rows.append(power_row(clock, everything, len([1 for f in flops.values() if f["domain"] == clock])))
        for key in keys:
            flop_count = len([1 for f in flops.values() if (f["domain"], f["gate"]) == key])
            rows.append(power_row(f"  {key[1] or 'ungated'}", sum_of(domain_cells[key]), flop_count))
    rows.append(power_row("macros", by_kind["macro"], 0))
    rows.append(power_row("logic", by_kind["logic"], 0))
    unreached = [cell for name, cell in cells.items() if cell["kind"] == "sequential" and name not in flops]
    if unreached:
        rows.append(power_row("registers off the clock network", sum_of(unreached), len(unreached)))
    rows.append(power_row("total", total, len(flops)))
    note = ("Clock network cells and flops by clock and by the gate above them (clones merged, named by\n"
            "the original). Gate rows hold the gate, the tree below it and its flops.")
    out.append(table("2a. By clock domain", POWER_HEADER + ["flops"], rows, note))

    units = collections.defaultdict(lambda: collections.defaultdict(Sum))
    for name, cell in cells.items():
        units[unit[name]][cell["kind"]].add(cell)
        units[unit[name]]["all"].add(cell)
    rows = []
    for name in sorted(units, key=lambda name: -units[name]["all"].total):
        parts = units[name]
        rows.append(power_row(name, parts["all"], *(f"{parts[kind].total * 1e3:.3f}" for kind, _, _ in GROUPS)))
    rows.append(power_row("total", total, *(f"{by_kind[kind].total * 1e3:.3f}" for kind, _, _ in GROUPS)))
    note = ("Unit is the top-level instance. Cells outside the hierarchy go with the unit they drive, clock\n"
            "cells with the unit of every sink below them, else to top.")
    out.append(table("2b. By unit", POWER_HEADER + [f"{label} mW" for _, label, _ in GROUPS], rows, note))

    # Clock network
    classes = collections.defaultdict(list)
    for name, clock in clock_cells.items():
        classes[clock["class"]].append(name)

    def class_order(label):
        fixed = ["root and pads", "SRAM clock tree", "clock gates", "driving nothing"]
        depth = int(label.rsplit(" ", 1)[1]) if "depth" in label else 0
        return (fixed.index(label) if label in fixed else 4 + (label.startswith("leaf")), depth)

    def class_row(label, members):
        masters = collections.Counter(cells[name]["master"].replace("sg13g2_", "") for name in members)
        return power_row(label, sum_of(cells[name] for name in members),
                         ", ".join(f"{count} {master}" for master, count in masters.most_common(3)))

    rows = []
    for label in sorted(classes, key=class_order):
        rows.append(class_row(label, classes[label]))
    for prefix, label in [("tree level", "tree levels, all depths"), ("leaf buffers", "leaf buffers, all depths")]:
        rows.append(class_row(label, [name for key in classes if key.startswith(prefix) for name in classes[key]]))
    rows.append(power_row("clock network", by_kind["clock"], ""))
    note = ("Depth counts cells from the clock port. Root and pads: the cells from each port down to the\n"
            "first net with several loads, and every delay cell. SRAM clock tree: cells whose cone reaches\n"
            "macro clock pins only. Leaf buffers drive flop clock pins.")
    out.append(table("3a. Clock network by structure", POWER_HEADER + ["main masters"], rows, note))

    rows = []
    for clock in CLOCKS + ["all"]:
        chosen = [net for net in nets if clock in (net["domain"], "all") and net["driver"] in cells]
        wire = sum(net["wire"] for net in chosen)
        pin = sum(net["pin"] for net in chosen)
        switching_wire = switching_pin = 0.0
        for net in chosen:
            share = net["wire"] / (net["wire"] + net["pin"]) if net["wire"] + net["pin"] else 0.0
            switching_wire += share * cells[net["driver"]]["switching"]
            switching_pin += (1 - share) * cells[net["driver"]]["switching"]
        rows.append([clock, len(chosen), f"{wire * 1e12:.2f}", f"{pin * 1e12:.2f}",
                     f"{switching_wire * 1e3:.3f}", f"{switching_pin * 1e3:.3f}",
                     f"{(switching_wire + switching_pin) * 1e3:.3f}"])
    ports = [net for net in nets if net["driver"].startswith("port:")]
    note = ("Switching power of each clock net (its driver's switching power), shared out by the net's wire\n"
            "and pin capacitance in STA. Nets driven by the ports are left out, as in the command's total:\n"
            + ", ".join(f"{net['name']} {net['wire'] * 1e12:.3f} pF wire, {net['pin'] * 1e12:.3f} pF pins"
                        for net in ports) + ".")
    out.append(table("3b. Clock wiring", ["", "nets", "wire pF", "pin pF", "wire mW", "pin mW", "switching mW"],
                     rows, note))

    # Clock buffers
    buffers = {name: clock for name, clock in clock_cells.items() if name not in gates}
    rows = []
    by_master = collections.defaultdict(list)
    for name in buffers:
        by_master[cells[name]["master"]].append(cells[name])
    for master in sorted(by_master):
        rows.append(power_row(master, sum_of(by_master[master])))
    rows.append(power_row("all clock buffers", sum_of(cells[name] for name in buffers)))
    out.append(table("4a. Clock buffers by master", POWER_HEADER, rows))

    labels = {"flop": "flops only", "leaf": "leaf buffers only", "buffer": "other buffers only", "gate": "gates only", "macro": "macros only",
              "other": "other pins only"}
    by_load = collections.defaultdict(list)
    by_fanout = collections.defaultdict(list)
    for name, clock in buffers.items():
        kinds = set(clock["loads"])
        if "buffer" in kinds and all(clock_cells[child]["class"].startswith("leaf")
                                     for child in clock["children"] if child not in gates):
            kinds = (kinds - {"buffer"}) | {"leaf"}
        by_load["nothing" if not kinds else labels[next(iter(kinds))] if len(kinds) == 1 else "mixed"].append(cells[name])
        fanout = clock["fanout"]
        by_fanout["0" if fanout == 0 else "1" if fanout == 1 else "2-3" if fanout <= 3 else
                  "4-8" if fanout <= 8 else ">8"].append(cells[name])
    rows = [power_row(f"drives {label}", sum_of(by_load[label]))
            for label in ["flops only", "leaf buffers only", "other buffers only", "gates only", "macros only", "other pins only", "mixed", "nothing"]
            if by_load[label]]
    rows += [power_row(f"fanout {label}", sum_of(by_fanout[label]))
             for label in ["0", "1", "2-3", "4-8", ">8"] if by_fanout[label]]
    out.append(table("4b. Clock buffers by load and fanout", POWER_HEADER, rows,
                     "Fanout counts the load pins on the buffer's output net."))

    rows = []
    for master in sorted(by_master):
        for label in ["0", "1", "2-3", "4-8", ">8"]:
            members = [cell for cell in by_fanout[label] if cell["master"] == master]
            if members:
                rows.append(power_row(f"{master}, fanout {label}", sum_of(members)))
    out.append(table("4c. Clock buffers by master and fanout", POWER_HEADER, rows))

    # Clock gating
    rows = []
    for clock in CLOCKS:
        members = [flop for flop in flops.values() if flop["domain"] == clock]
        gated = sum(1 for flop in members if flop["gate"])
        rows.append([clock, len(members), gated, f"{100 * gated / len(members):.1f}"])
    gated_all = sum(1 for flop in flops.values() if flop["gate"])
    rows.append(["all", len(flops), gated_all, f"{100 * gated_all / len(flops):.1f}"])
    out.append(table("5a. Gated flops by clock domain", ["", "flops", "gated", "gated %"], rows))

    by_unit = collections.defaultdict(list)
    for name, flop in flops.items():
        by_unit[unit[name]].append(flop)
    rows = []
    for name in sorted(by_unit, key=lambda name: -len(by_unit[name])):
        gated = sum(1 for flop in by_unit[name] if flop["gate"])
        rows.append([name, len(by_unit[name]), gated, f"{100 * gated / len(by_unit[name]):.1f}"])
    out.append(table("5b. Gated flops by unit", ["", "flops", "gated", "gated %"], rows))

    members_of = collections.defaultdict(list)
    for name in gates:
        members_of[family_of[name]].append(name)
    rows = []
    for label in sorted(members_of, key=lambda label: (clock_cells[label]["domain"], label)):
        members = members_of[label]
        enable = sum(gates[name]["gated_rate"] for name in members) / sum(gates[name]["clock_rate"] for name in members)
        below = [cells[name] for name, clock in clock_cells.items() if clock["gate"] == label]
        below += [cells[name] for name, flop in flops.items() if flop["gate"] == label]
        flop_count = sum(1 for flop in flops.values() if flop["gate"] == label)
        rows.append([label, clock_cells[label]["domain"], len(members), f"{enable:.4f}", flop_count,
                     f"{sum_of(below).total * 1e3:.3f}"])
    out.append(table("5c. Clock gates", ["", "clock", "cells", "enable", "flops", "total mW"], rows,
                     "Enable is the GCLK toggle rate over the CLK toggle rate on the workload. Total holds the\n"
                     "gate cells, the tree below them and their flops."))

    rows = []
    ungated = collections.defaultdict(list)
    for name, flop in flops.items():
        if not flop["gate"]:
            ungated[(unit[name], flop["domain"])].append((name, flop))
    for key, members in ungated.items():
        toggles = [flop["rate"] * periods[key[1]] for _, flop in members]
        idle = sum(1 for value in toggles if value == 0)
        rows.append([key[0], key[1], len(members), f"{sum(toggles) / len(toggles):.4f}",
                     f"{100 * idle / len(members):.1f}", f"{sum_of(cells[name] for name, _ in members).total * 1e3:.3f}"])
    rows.sort(key=lambda row: float(row[3]))
    out.append(table("5d. Ungated flops by unit", ["", "clock", "flops", "Q toggles/cycle", "never toggle %", "flop mW"],
                     rows, "Q toggles per clock cycle, averaged over the unit's ungated flops, quietest first. Flop power\n"
                           "is the flops' own power, without the clock tree above them."))

    for title in ["1. Groups", "2a.", "2b.", "3a.", "3b.", "4a.", "4b.", "4c.", "5a.", "5b.", "5c.", "5d."]:
        if not any(section.startswith(title) for section in out):
            raise Failure(f"report section {title} is missing")
    heading = (f"Power breakdown of {os.path.abspath(args.run)}\n"
               f"Generated by scripts/power_breakdown.tcl and scripts/power_breakdown.py from the run's\n"
               f"layout, typical SPEF, port loads and workload activity, as loaded by the sign-off command's\n"
               f"power check. Figures are typical-corner estimates on the workload activity.\n")
    with open(args.out, "w") as report_file:
        report_file.write(heading + "\n" + "\n".join(out))
    print(f"power breakdown written to {args.out}: {total.total * 1e3:.3f} mW, "
          f"{difference:+.3f}% against the command's {figures['power_mw']:.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="build/signoff/logrunner_rwc")
    parser.add_argument("--facts", default="build/signoff/power_breakdown.facts")
    parser.add_argument("--out", default="build/signoff/power_breakdown.txt")
    args = parser.parse_args()
    try:
        report(args)
    except Failure as failure:
        print(f"POWER BREAKDOWN FAILED: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
