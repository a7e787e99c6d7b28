# Cell list for the layout picture

import collections
import os
import re
import sys

import odb

# Units by top-level instance name
UNIT_PREFIXES = [
    ("prefilter", r"u_prefilter"),
    ("passthrough", r"u_passthrough"),
    ("capture", r"u_capture"),
    ("channelizer", r"u_channelizer"),
    ("adapt", r"u_adapt"),
    ("taps", r"u_taps"),
    ("control", r"u_ahb_regs|u_cdc\w*|u_reset_sync"),
]
UNIT_ORDER = [unit for unit, _ in UNIT_PREFIXES]

# Cells named by the flow
# Repair buffers take the unit of their loads. Clock tree, hold, port and skew buffers, tie cells and antenna diodes
# form the grey flow group. Fill, tap and decap cells are left out, and so is the power grid.
REPAIR = re.compile(r"(rebuffer|split|place|wire|clone|max_cap|max_length|fanout|load_slew|gain)\d+$")
FLOW = re.compile(r"(hold|input|output|clkbuf|clkload|delaybuf|cts|clock_tap_buffer_|\w+_skew_buffer_)\w*$|"
                  r"ANTENNA\w*$")
FLOW_MASTERS = re.compile(r"(TIEHI|TIELO|ANTENNA)")
SKIPPED_MASTERS = re.compile(r"(FILLER|TAPCELL|DECAP)")

# Synthesized logic loses its hierarchy in the flat netlist
# Only flops, clock gates and SRAM wrappers keep a unit name. The mapped gates are named like _012345_ and take
# the unit of the cells they drive, then of most of their neighbours. Gates reached by neither count as top level.
UNNAMED = re.compile(r"_\d+_$")

# Nets with more pins are clocks, resets, enables and broadcasts, which cross units.
MAX_NET_PINS = 32

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit -no_init scripts/layout_cells.py DB CELLS")
db_path, cells_path = sys.argv[1], sys.argv[2]
if not os.path.isfile(db_path):
    sys.exit(f"layout_cells: {db_path} not found")


def unit_by_name(name):
    first = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
    for unit, pattern in UNIT_PREFIXES:
        if re.fullmatch(pattern, first):
            return unit
    return None


def majority(counts):
    return max(counts, key=lambda unit: (counts[unit], -UNIT_ORDER.index(unit)))


# Read the database
database = odb.dbDatabase.create()
odb.read_db(database, db_path)
block = database.getChip().getBlock()
if block is None:
    sys.exit(f"layout_cells: {db_path} holds no block")
dbu = block.getDbUnitsPerMicron()
print(f"layout_cells: read {db_path}")

# Sort instances by name and master
unit = {}
unnamed = set()
repair = set()
srams = []
top_names = collections.Counter()
skipped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    inst_id = inst.getId()
    if master.isBlock():
        srams.append(inst)
    elif master.isFiller() or master.isEndCap() or SKIPPED_MASTERS.match(master.getName()):
        skipped += 1
    elif FLOW_MASTERS.match(master.getName()) or FLOW.match(name):
        unit[inst_id] = "flow"
    elif unit_by_name(name):
        unit[inst_id] = unit_by_name(name)
    elif UNNAMED.match(name):
        unnamed.add(inst_id)
    elif REPAIR.match(name):
        repair.add(inst_id)
    else:
        unit[inst_id] = "control"
        top_names[re.sub(r"\d+", "N", name)[:40]] += 1
counts = collections.Counter(unit.values())
print(f"layout_cells: {len(unit) - counts['flow']} cells named by unit, {len(unnamed)} unnamed, "
      f"{len(repair)} repair buffers, {counts['flow']} flow cells, {len(srams)} SRAMs, "
      f"{skipped} fill, tap and decap cells left out")
for pattern, count in top_names.most_common(10):
    print(f"layout_cells: top-level name {pattern} ({count}) counted as control")

# Collect small signal nets
# SRAMs join as capture loads, so that the gates in front of them follow the capture.
for inst in srams:
    unit[inst.getId()] = "capture"
loads = collections.defaultdict(list)
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    iterms = list(net.getITerms())
    if len(iterms) > MAX_NET_PINS:
        continue
    sinks = [iterm.getInst().getId() for iterm in iterms if iterm.isInputSignal()]
    for iterm in iterms:
        if iterm.isOutputSignal():
            loads[iterm.getInst().getId()].extend(sinks)
    ids = [iterm.getInst().getId() for iterm in iterms]
    for inst_id in ids:
        neighbours[inst_id].extend(other for other in ids if other != inst_id)

# Follow loads back to their drivers
pending = unnamed | repair
rounds = 0
while pending:
    labels = {}
    for inst_id in pending:
        found = collections.Counter(unit[load] for load in loads[inst_id] if unit.get(load, "flow") != "flow")
        if found:
            labels[inst_id] = majority(found)
    if not labels:
        break
    unit.update(labels)
    pending -= set(labels)
    rounds += 1
print(f"layout_cells: {len(unnamed | repair) - len(pending)} cells placed in a unit by their loads in {rounds} rounds")

# Spread to the rest from their neighbours
pending -= repair
while pending:
    labels = {}
    for inst_id in pending:
        found = collections.Counter(unit[other] for other in neighbours[inst_id] if unit.get(other, "flow") != "flow")
        if found:
            labels[inst_id] = majority(found)
    if not labels:
        break
    unit.update(labels)
    pending -= set(labels)
print(f"layout_cells: {len(unnamed) - len(pending & unnamed)} unnamed cells placed in a unit in all, "
      f"{len(pending)} left at top level")
for inst_id in pending:
    unit[inst_id] = "control"
left = [inst_id for inst_id in repair if inst_id not in unit]
print(f"layout_cells: {len(repair) - len(left)} repair buffers placed in a unit, {len(left)} left in the flow group")
for inst_id in left:
    unit[inst_id] = "flow"
for inst in srams:
    del unit[inst.getId()]


# Write the list
def microns(box):
    return " ".join(f"{value / dbu:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


with open(cells_path, "w") as out:
    out.write(f"database {db_path}\n")
    out.write(f"die {microns(block.getDieArea())}\n")
    out.write(f"core {microns(block.getCoreArea())}\n")
    for inst in srams:
        name = inst.getName().replace("\\", "")
        out.write(f"sram {name} {inst.getOrient()} {microns(inst.getBBox())}\n")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName().replace("\\", "")
        for bpin in bterm.getBPins():
            out.write(f"pin {name} {microns(bpin.getBBox())}\n")
    cells = 0
    for inst in block.getInsts():
        if inst.getId() in unit:
            out.write(f"cell {unit[inst.getId()]} {microns(inst.getBBox())}\n")
            cells += 1
print(f"layout_cells: wrote {cells} cells to {cells_path}")
