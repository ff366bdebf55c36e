#!/usr/bin/env python3
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

# a ratio up to 220 may stand against Ant.b's 200, and every other
# rule's marker is a fault
ALLOWED = 220.0
METAL_LIMIT = 200.0

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SHORT = {"Metal": "m", "Via": "v", "TopMetal": "tm", "TopVia": "tv"}
BIN = 20.0


def short(layer):
    match = re.fullmatch(r"([A-Za-z]+)(\d)", layer)
    return SHORT[match.group(1)] + match.group(2)


# the deck's property that holds each rule's cumulative ratio
ratio_tags = {}
for index, metal in enumerate(METALS):
    tag = "m1_ratio" if index == 0 else f"sum_m1_{short(metal)}"
    ratio_tags[f"Ant.b_{metal}"] = tag
    ratio_tags[f"Ant.e_{metal}"] = tag
for index, via in enumerate(VIAS):
    tag = "sum_v1" if index == 0 else f"sum_v1_{short(via)}"
    ratio_tags[f"Ant.d_{via}"] = tag
    ratio_tags[f"Ant.f_{via}"] = tag
rules = ["Ant.a", "Ant.c"] + list(ratio_tags) + ["Ant.g", "Ant.h", "Ant.i"]

report_path, log_path = sys.argv[1], sys.argv[2]
def_path = sys.argv[3] if len(sys.argv) > 3 else None
lef_folders = sys.argv[4:]

try:
    root = ElementTree.parse(report_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"antenna: no readable report: {error}", file=sys.stderr)
    sys.exit(1)
try:
    log = open(log_path, errors="replace").read()
except OSError as error:
    print(f"antenna: no readable log: {error}", file=sys.stderr)
    sys.exit(1)

# a rule ran when the log shows it start and the report holds its category
categories = {element.findtext("name") for element in root.iter("category")}
started = set(re.findall(r"Executing (?:rule )?(Ant\.\w+)\s*$", log, re.MULTILINE))
missing = [rule for rule in rules if rule not in started or rule not in categories]
top = root.findtext("top-cell")


def transform(text, x, y):
    code, magnification, displacement = text.split()
    angle = math.radians(float(code[1:]))
    if code[0] == "m":
        x, y = (x * math.cos(2 * angle) + y * math.sin(2 * angle),
                x * math.sin(2 * angle) - y * math.cos(2 * angle))
    else:
        x, y = (x * math.cos(angle) - y * math.sin(angle),
                x * math.sin(angle) + y * math.cos(angle))
    scale = float(magnification[1:])
    dx, dy = (float(value) for value in displacement.split(","))
    return x * scale + dx, y * scale + dy


# a cell's first placement, up to the top cell
placements = {}
for cell in root.iter("cell"):
    reference = cell.find("references/ref")
    if cell.findtext("name") and reference is not None:
        placements[cell.findtext("name")] = (reference.findtext("parent"), reference.findtext("trans"))


def to_top(cell, x, y):
    while cell != top and cell in placements:
        cell, trans = placements[cell]
        x, y = transform(trans, x, y)
    return x, y


# instance outlines from the DEF and the LEF sizes, binned for lookup; a
# macro starts and ends at a line's start, since the property definitions
# of the kit's cell LEF hold an indented 'MACRO CatenaDesignType STRING'
# line
sizes = {}
instances = defaultdict(list)
macros = defaultdict(list)
if def_path:
    for lef in sorted(lef for folder in lef_folders for lef in Path(folder).glob("*.lef")):
        text = lef.read_text(errors="replace")
        for name, body in re.findall(r"^MACRO[ \t]+(\S+)[ \t]*$(.*?)^END[ \t]+\1[ \t]*$", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    text = open(def_path, errors="replace").read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = re.search(r"^COMPONENTS\b.*?;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
    unsized = set()
    for entry in components.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, macro = words[1], words[2]
        position = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not position:
            continue
        if macro not in sizes:
            unsized.add(macro)
            continue
        width, height = sizes[macro]
        if position.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(position.group(1)) / units, int(position.group(2)) / units
        outline = (left, bottom, left + width, bottom + height, name, macro)
        macros[macro].append(name)
        for column in range(int(left // BIN), int((left + width) // BIN) + 1):
            for row in range(int(bottom // BIN), int((bottom + height) // BIN) + 1):
                instances[column, row].append(outline)
    if unsized:
        print(f"antenna: no LEF size for {', '.join(sorted(unsized))}; their instances are not named")


def instance_at(x, y):
    for left, bottom, right, upper, name, macro in instances.get((int(x // BIN), int(y // BIN)), []):
        if left <= x <= right and bottom <= y <= upper:
            return name, macro
    return None


# every marker with its ratio and place
above = standing = other = 0
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    values = [value.text or "" for value in item.iter("value")]
    ratios = {}
    shape = None
    for value in values:
        tagged = re.fullmatch(r"\[#(\w+)\]\s*\w+:\s*(\S+)", value.strip())
        if tagged:
            ratios[tagged.group(1)] = float(tagged.group(2))
        elif shape is None:
            shape = value
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape or "")]
    xs, ys = numbers[0::2], numbers[1::2]
    if xs and ys:
        x, y = to_top(cell, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        place = f"at {x:.2f}, {y:.2f} um"
    else:
        place = "at no readable place"
    if cell != top:
        place += f" (in cell {cell}, at its first placement; every placement holds it)"
    if def_path and xs and ys:
        found = instance_at(x, y)
        if found:
            names = macros[found[1]] if cell != top else [found[0]]
            more = f" and {len(names) - 10} more" if len(names) > 10 else ""
            place += f" in {', '.join(names[:10])}{more} ({found[1]})"
        else:
            place += " in no instance"

    tag = ratio_tags.get(rule)
    if tag not in ratios:
        other += 1
        print(f"FAULT {rule} no ratio in the report {place}")
    elif rule.startswith("Ant.b_") and ratios[tag] <= ALLOWED:
        standing += 1
        print(f"standing {rule} ratio {ratios[tag]:.1f} over {METAL_LIMIT:.0f}, within {ALLOWED:.0f} {place}")
    elif rule.startswith("Ant.b_"):
        above += 1
        print(f"FAULT {rule} ratio {ratios[tag]:.1f} above {ALLOWED:.0f} {place}")
    else:
        other += 1
        print(f"FAULT {rule} ratio {ratios[tag]:.1f} {place}")

for rule in missing:
    print(f"antenna: {rule} did not run", file=sys.stderr)
print(f"antenna: {above} markers above {ALLOWED:.0f}, {standing} at {METAL_LIMIT:.0f} to {ALLOWED:.0f}, "
      f"{other} on other rules, {len(rules) - len(missing)} of {len(rules)} rules run")
sys.exit(1 if above or other or missing else 0)
