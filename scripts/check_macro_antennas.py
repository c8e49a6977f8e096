#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tomllib
import xml.etree.ElementTree as ElementTree

# The kit's antenna deck counts a driver or a diode on a net whatever metal joins it to the gate.
# This check runs the deck with a driver or diode counted at a layer only when the metals up to that
# layer join it, which is how the wafer sees it while that layer is etched. Such a net is judged
# against the limit for a gate without a diode. The sign-off command and check_antennas miss these
# nets where they cross into a macro, since the gates and part of the metal are inside it.
# GDS, TOP and OUT name another layout, top cell and folder, for a test of the check itself.
with open("signoff/logrunner_rwc.toml", "rb") as file:
    gds = os.environ.get("GDS", tomllib.load(file)["files"]["gds"])
top = os.environ.get("TOP", "logrunner_rwc")
out = os.environ.get("OUT", "build/flow/reports/macro_antennas")
threads = os.environ.get("THREADS", "4")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
decks = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")


def fail(message):
    print(f"FAIL macro_antennas: {message}")
    print("CHECK FAILED (1)")
    sys.exit(1)


for path in (gds, os.path.join(decks, "antenna.drc")):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# STRICT DECK
# Each edit must hit the number of lines given, or the kit's deck has changed under the check.
edits = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
    (r"^ *script_dir = .*", f"  script_dir = '{decks}'", 1),
]
with open(os.path.join(decks, "antenna.drc")) as file:
    lines = file.read().split("\n")
for pattern, replacement, expected in edits:
    hits = 0
    for number, line in enumerate(lines):
        changed, count = re.subn(pattern, replacement, line, count=1)
        if count:
            lines[number] = changed
            hits += 1
    if hits != expected:
        fail(f"the kit's antenna deck has {hits} lines for '{pattern}', {expected} expected")

out = os.path.abspath(out)
os.makedirs(out, exist_ok=True)
deck = os.path.join(out, "strict_antenna.drc")
report = os.path.join(out, "antenna.lyrdb")
log = os.path.join(out, "antenna.log")
with open(deck, "w") as file:
    file.write("\n".join(lines))
if os.path.exists(report):
    os.remove(report)

# RUN
command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
           "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}.deck"]
print(" ".join(command), flush=True)
try:
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3 * 3600)
except subprocess.TimeoutExpired:
    fail("the deck ran past three hours")
with open(log, "w") as file:
    file.write(run.stdout)
if run.returncode != 0:
    fail(f"klayout stopped with exit code {run.returncode} (see {log})")
if not os.path.isfile(report):
    fail(f"klayout wrote no report {report}")

# REPORT
# Every category that the deck writes is a rule; any item in one is a miss.
try:
    database = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"{report} cannot be read: {error}")
categories = database.find("categories")
items = database.find("items")
if categories is None or items is None:
    fail(f"{report} has no categories or no items section")
rules = [category.findtext("name") for category in categories.iter("category")]
if not any(rule.startswith("Ant.b_Metal") for rule in rules):
    fail(f"{report} lists no Ant.b rule, so the deck did not reach the metal ratios")

# Each gate is listed once, at the first layer where its ratio reaches the limit, with the macro
# that holds it.
macros = []
def load_macros():
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"{gds} has no cell {top}")
    for instance in top_cell.each_inst():
        name = instance.cell.name
        if not name.startswith("RM_IHPSG13_"):
            continue
        macros.append((name, instance.dcplx_trans, instance.dbbox()))
    return macros


gates = {}
for item in items.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    shapes = [value for value in values if re.match(r"(polygon|box|edge)", value)]
    if not shapes:
        fail(f"{rule} item without a shape in {report}")
    numbers = [float(x) for x in re.findall(r"-?\d+\.?\d*", shapes[0])]
    where = (round(min(numbers[0::2]), 3), round(min(numbers[1::2]), 3))
    ratios = dict(re.findall(r"\[#(\w+)\] float: ([-\d.e+]+)", " ".join(values)))
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    figure = max((float(value) for key, value in ratios.items() if key.startswith("sum_")), default=0.0)
    gates.setdefault(where, []).append((rule, layer, figure))

print(f"layout {gds}, top cell {top}")
print(f"rules {len(rules)}, gates over a limit {len(gates)}")
if gates:
    load_macros()
steps = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2"]
for where, found in sorted(gates.items(), key=lambda entry: -max(figure for _, _, figure in entry[1])):
    rule, layer, figure = min(found, key=lambda entry: steps.index(entry[1]) if entry[1] in steps else -1)
    figure = max(entry[2] for entry in found)
    name = ""
    for macro, trans, box in macros:
        if box.left <= where[0] <= box.right and box.bottom <= where[1] <= box.top:
            name = f" in {macro} at ({box.left:.2f}, {box.bottom:.2f})"
            break
    print(f"gate at ({where[0]:.2f}, {where[1]:.2f}){name}: {rule} first, cumulative ratio {figure:.1f} "
          f"({len(found)} rules)")
if gates:
    print(f"CHECK FAILED ({len(gates)})")
    sys.exit(1)
print("CHECK PASSED")
