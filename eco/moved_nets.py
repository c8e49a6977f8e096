#!/usr/bin/env python3
"""Nets whose wiring differs between release 1.1's final DEF and the ECO's, by class."""
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path):
    nets = {}
    units = None
    section = False
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not section:
                match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
                if match:
                    units = int(match.group(1))
                if re.match(r"^NETS\s+\d+\s*;", text):
                    section = True
                continue
            if text.startswith("END NETS"):
                section = False
                break
            statement.append(text)
            if text.endswith(";"):
                net = parse_net(" ".join(statement))
                statement = []
                if net is None:
                    continue
                name, record = net
                nets[name] = record
    if section or not nets:
        raise SystemExit(f"{path}: no complete NETS section")
    if units is None:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS line")
    return nets, units


def parse_net(text):
    if not text.startswith("- "):
        raise SystemExit(f"unparsed statement in NETS: {text[:80]}")
    body = text[2:].rstrip(";").strip()
    name = body.split()[0]
    head, _, rest = body.partition("+")
    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[len(name):])))
    use = re.search(r"\+\s*USE\s+(\w+)", body)
    routing = ""
    match = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\s+(.*?)(?=\+\s*(?:USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b|$)", body)
    if match:
        routing = " ".join(match.group(1).split())
    return name, {"pins": pins, "use": use.group(1) if use else "SIGNAL", "routing": routing,
                  "length": wire_length(routing)}


def wire_length(routing):
    total = 0
    for segment in re.split(r"\bNEW\b", routing):
        previous = None
        for x_text, y_text in POINT.findall(segment):
            if previous is None:
                previous = (int(x_text), int(y_text))
                continue
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return total


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: moved_nets.py BASE.def ECO.def")
    base, units = read_nets(sys.argv[1])
    eco, eco_units = read_nets(sys.argv[2])
    if eco_units != units:
        raise SystemExit(f"database units differ: {units} and {eco_units}")
    classes = Counter()
    length = Counter()
    moved_clocks = []
    for name, record in eco.items():
        if name not in base:
            classes["new"] += 1
            continue
        old = base[name]
        if old["pins"] != record["pins"]:
            kind = "connections changed"
        elif old["routing"] == record["routing"]:
            kind = "unchanged"
        else:
            kind = "clock, wiring moved" if record["use"] == "CLOCK" else "signal, wiring moved"
            if record["use"] == "CLOCK":
                moved_clocks.append((name, old["length"], record["length"]))
        classes[kind] += 1
        length[kind] += record["length"] - old["length"]
    classes["removed"] = sum(1 for name in base if name not in eco)
    print(f"nets      release 1.1 {len(base)}, ECO {len(eco)}")
    for kind in ("unchanged", "new", "removed", "connections changed", "signal, wiring moved",
                 "clock, wiring moved"):
        change = f", length {length[kind] / units:+.1f} um" if kind in length else ""
        print(f"{kind:22s} {classes[kind]}{change}")
    for name, before, after in sorted(moved_clocks):
        print(f"clock     {name}: {before / units:.1f} um -> {after / units:.1f} um")


if __name__ == "__main__":
    main()
