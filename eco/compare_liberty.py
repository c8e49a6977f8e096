#!/usr/bin/env python3
"""Arcs of two Liberty views of the block, by pin and by bus."""
import argparse
import re

NUMBER = re.compile(r"-?\d+\.\d+(?:e[-+]?\d+)?")


def read_arcs(path):
    arcs = {}
    pin = None
    timing = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                timing = None
            match = re.match(r'\s*timing_type\s*:\s*"?([a-z_]+)', line)
            if match:
                timing = match.group(1)
            if "values" in line and pin and timing:
                arcs.setdefault((pin, timing), []).extend(float(value) for value in NUMBER.findall(line))
    if not arcs:
        raise SystemExit(f"{path}: no timing values read")
    return arcs


def bus(pin):
    return re.sub(r"\[\d+\]", "[*]", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    args = parser.parse_args()
    base = read_arcs(args.base)
    new = read_arcs(args.new)
    if set(base) != set(new):
        raise SystemExit(f"the views have different arcs: {sorted(set(base) ^ set(new))[:5]}")

    # Largest change of one pin's values, and the change of each bus's range.
    shift = {}
    ranges = {}
    for key, values in base.items():
        if len(values) != len(new[key]):
            raise SystemExit(f"{key}: tables of different sizes")
        group = (bus(key[0]), key[1])
        change = max(abs(a - b) for a, b in zip(values, new[key]))
        shift[group] = max(shift.get(group, 0.0), change)
        low, high = ranges.get(group, ((1e9, 1e9), (-1e9, -1e9)))
        ranges[group] = ((min(low[0], *values), min(low[1], *new[key])),
                         (max(high[0], *values), max(high[1], *new[key])))
    print(f"{'pins':16s} {'arc':22s} {'pin_ps':>7s} {'range before (ns)':>19s} {'range after (ns)':>19s}")
    for group in sorted(shift, key=lambda item: -shift[item]):
        if shift[group] == 0.0:
            continue
        (low_base, low_new), (high_base, high_new) = ranges[group]
        print(f"{group[0]:16s} {group[1]:22s} {shift[group] * 1000:7.1f} "
              f"{low_base:+9.3f}..{high_base:+.3f} {low_new:+9.3f}..{high_new:+.3f}")
    unchanged = sum(1 for group in shift if shift[group] == 0.0)
    print(f"unchanged groups {unchanged} of {len(shift)}")


if __name__ == "__main__":
    main()
