#!/usr/bin/env python3
"""Synthesized cells and area per unit and per module"""

import json
import re
import sys


def base_name(name):
    return re.sub(r"\$.*", "", name.lstrip("\\"))


# Read statistics
modules = {name.lstrip("\\"): stat for name, stat in json.load(open(sys.argv[1]))["modules"].items()}


def children(name):
    return {cell: count for cell, count in modules[name].get("num_cells_by_type", {}).items() if cell in modules}


def subtree(name):
    cells = 0
    for cell, count in modules[name].get("num_cells_by_type", {}).items():
        cells += count * (subtree(cell)[0] if cell in modules else 1)
    return cells, float(modules[name]["area"])


top = next(name for name in modules if base_name(name) == "abomey_iqp")

# Report units below the top
print(f"{'unit':28s} {'cells':>8s} {'area_um2':>10s}")
own_cells, own_area = subtree(top)
for child, count in sorted(children(top).items()):
    cells, area = subtree(child)
    own_cells -= count * cells
    own_area -= count * area
    print(f"{base_name(child):28s} {count * cells:8d} {count * area:10.1f}")
print(f"{'abomey_iqp (own cells)':28s} {own_cells:8d} {own_area:10.1f}")
print(f"{'total':28s} {subtree(top)[0]:8d} {subtree(top)[1]:10.1f}")
print()

# Report every module by name, summed over its instances
rows = {}


def walk(name, multiplier):
    local_cells = sum(count for cell, count in modules[name].get("num_cells_by_type", {}).items() if cell not in modules)
    local_area = float(modules[name]["area"]) - sum(count * float(modules[cell]["area"]) for cell, count in children(name).items())
    row = rows.setdefault(base_name(name), [0, 0, 0.0])
    row[0] += multiplier
    row[1] += multiplier * local_cells
    row[2] += multiplier * local_area
    for cell, count in children(name).items():
        walk(cell, multiplier * count)


walk(top, 1)
print(f"{'module (own cells)':28s} {'instances':>9s} {'cells':>8s} {'area_um2':>10s}")
for name in sorted(rows, key=lambda key: -rows[key][1]):
    count, cells, area = rows[name]
    print(f"{name:28s} {count:9d} {cells:8d} {area:10.1f}")
