#!/usr/bin/env python3
"""Synthesized cells and area per module"""

import json
import re
import sys


def base_name(name):
    return re.sub(r"\$.*", "", name.lstrip("\\"))


# Read statistics
stat = json.load(open(sys.argv[1]))
modules = stat["modules"]


# Count instances of each module below the top
top = next(name for name in modules if base_name(name) == "abomey_iqp")
instances = {}


def walk(name, multiplier):
    instances[name] = instances.get(name, 0) + multiplier
    for cell_type, count in modules[name].get("num_cells_by_type", {}).items():
        if cell_type in modules:
            walk(cell_type, multiplier * count)


walk(top, 1)

# Sum leaf cells and area by module name
rows = {}
for name, count in instances.items():
    module = modules[name]
    local_cells = sum(
        number for cell_type, number in module.get("num_cells_by_type", {}).items() if cell_type not in modules
    )
    local_area = float(module.get("area", 0.0))
    row = rows.setdefault(base_name(name), [0, 0, 0.0])
    row[0] += count
    row[1] += count * local_cells
    row[2] += count * local_area

print(f"{'module':28s} {'instances':>9s} {'cells':>8s} {'area_um2':>10s}")
for name in sorted(rows, key=lambda key: -rows[key][1]):
    count, cells, area = rows[name]
    print(f"{name:28s} {count:9d} {cells:8d} {area:10.1f}")
print(f"{'total':28s} {'':9s} {sum(row[1] for row in rows.values()):8d} {sum(row[2] for row in rows.values()):10.1f}")
