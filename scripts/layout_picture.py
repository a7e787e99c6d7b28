#!/usr/bin/env python3
# Layout picture for the README
# Generates doc/images/abomey_iqp_layout.png (make picture) from the cell list of scripts/layout_cells.py.

import collections
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Units, legend order
UNITS = [
    ("prefilter", "pre-filter", 0x4477AA, "pre-filter"),
    ("passthrough", "pass-through", 0x66CCEE, "control"),
    ("capture", "capture", 0x228833, "SRAM"),
    ("channelizer", "channelizer", 0xCCBB44, "adaptation"),
    ("adapt", "adaptation", 0xEE6677, "adaptation"),
    ("taps", "taps", 0xAA3377, "adaptation"),
    ("control", "control and crossing", 0xEE7733, "control"),
    ("flow", "flow buffers and clock tree", 0xBBBBBB, None),
]

# Planned bands, north to south
# Heights are the plan's. The outline grew with the synthesized area, and the adaptation band takes whatever is
# left between the pre-filter and SRAM bands.
CONTROL_HEIGHT = 28.0
PREFILTER_HEIGHT = 32.0
SRAM_HEIGHT = 86.0

# Pin groups by port name
PIN_GROUPS = [
    ("pt_in_", "pt_in"),
    ("pt_out_", "pt_out"),
    ("sc_in_", "sc_in"),
    ("iq_out_", "iq_out"),
    ("lb_in_", "lb_in"),
    ("scan_", "scan"),
    ("ahb_", "AHB"),
    ("irq", "AHB"),
    ("hresetn", "AHB"),
    ("clk", "clk"),
    ("hclk", "clk"),
    ("rst_n", "clk"),
]

# Pins of one group further apart than this start a new mark.
PIN_GAP = 4.0

# Share of a unit's cell area inside its box
BOX_SHARE = 0.90

# Text sizes in um, and the advance of the stroke font per character of size 1
TEXT = 3.2
SMALL_TEXT = 2.4
CHARACTER_WIDTH = 0.8
INK = 0x333333


def read_cells(path):
    cells = collections.defaultdict(list)
    srams = []
    pins = []
    database = die = core = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "cell":
                    cells[fields[1]].append(tuple(float(value) for value in fields[2:6]))
                elif kind == "sram":
                    srams.append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
                elif kind == "pin":
                    pins.append((fields[1], tuple(float(value) for value in fields[2:6])))
                elif kind in ("die", "core"):
                    boxes = tuple(float(value) for value in fields[1:5])
                    if kind == "die":
                        die = boxes
                    else:
                        core = boxes
                elif kind == "database":
                    database = fields[1]
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"layout_picture: {path}:{number}: cannot read '{line.strip()}'")
    if None in (database, die, core):
        sys.exit(f"layout_picture: {path} lacks the database, die or core line")
    for unit in cells:
        if unit not in [key for key, *_ in UNITS]:
            sys.exit(f"layout_picture: {path}: unknown unit {unit}")
    return database, die, core, srams, pins, cells


def planned_bands(core):
    top, bottom = core[3], core[1]
    return {
        "control": (top - CONTROL_HEIGHT, top),
        "pre-filter": (top - CONTROL_HEIGHT - PREFILTER_HEIGHT, top - CONTROL_HEIGHT),
        "adaptation": (bottom + SRAM_HEIGHT, top - CONTROL_HEIGHT - PREFILTER_HEIGHT),
        "SRAM": (bottom, bottom + SRAM_HEIGHT),
    }


def weighted_quantile(points, share):
    # points: (coordinate, area), sorted by coordinate
    total = sum(area for _, area in points)
    running = 0.0
    for coordinate, area in points:
        running += area
        if running >= share * total:
            return coordinate
    return points[-1][0]


def area_box(boxes):
    # Trim the same area share from each side in x and in y, and take the widest box that still holds BOX_SHARE.
    centres = [((x0 + x1) / 2, (y0 + y1) / 2, (x1 - x0) * (y1 - y0)) for x0, y0, x1, y1 in boxes]
    total = sum(area for *_, area in centres)
    by_x = sorted((x, area) for x, _, area in centres)
    by_y = sorted((y, area) for _, y, area in centres)
    low, high = 0.0, (1.0 - BOX_SHARE) / 2
    best = (by_x[0][0], by_y[0][0], by_x[-1][0], by_y[-1][0])
    for _ in range(30):
        trim = (low + high) / 2
        box = (weighted_quantile(by_x, trim), weighted_quantile(by_y, trim),
               weighted_quantile(by_x, 1 - trim), weighted_quantile(by_y, 1 - trim))
        inside = sum(area for x, y, area in centres if box[0] <= x <= box[2] and box[1] <= y <= box[3])
        if inside >= BOX_SHARE * total:
            best, low = box, trim
        else:
            high = trim
    return best


def unit_table(cells, bands):
    print(f"{'unit':<28} {'cells':>7} {'area_um2':>9} {'centroid_um':>16}  {'90%_box_um':<30} "
          f"{'planned band':<12} {'centroid in band'}")
    for key, label, _, band in UNITS:
        boxes = cells.get(key, [])
        if not boxes:
            print(f"{label:<28} {0:>7}")
            continue
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        centre_x = sum((x0 + x1) / 2 * (x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) / area
        centre_y = sum((y0 + y1) / 2 * (x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) / area
        box = area_box(boxes)
        if band is None:
            verdict = "-"
        else:
            low, high = bands[band]
            verdict = "yes" if low <= centre_y <= high else "no"
        centroid = f"({centre_x:.1f}, {centre_y:.1f})"
        extent = f"({box[0]:.1f}, {box[1]:.1f})-({box[2]:.1f}, {box[3]:.1f})"
        print(f"{label:<28} {len(boxes):>7} {area:>9.1f} {centroid:>16}  {extent:<30} {band or '-':<12} {verdict}")


def pin_marks(pins, die):
    # Each mark is (label, edge, start, end) along its edge.
    marks = collections.defaultdict(list)
    for name, (x0, y0, x1, y1) in pins:
        label = next((group for prefix, group in PIN_GROUPS if name == prefix or
                      (prefix.endswith("_") and name.startswith(prefix))), None)
        if label is None:
            sys.exit(f"layout_picture: port {name} is in no pin group")
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        marks[(label, edge)].append(y if edge in ("west", "east") else x)
    result = []
    for (label, edge), positions in marks.items():
        positions.sort()
        start = previous = positions[0]
        for position in positions[1:] + [None]:
            if position is None or position - previous > PIN_GAP:
                result.append((label, edge, start, previous))
                if position is not None:
                    start = position
            if position is not None:
                previous = position
    return result


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    # Text goes on layers without a frame, which would mark each text origin with a dot.
    def layer(self, fill, frame=None, hollow=False, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, hollow, width))
        return self.top.shapes(self.layout.layer(number, 0))

    def label(self, shapes, string, x, y, size, anchor="centre"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.size = size
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[anchor]
        text.valign = db.VAlign.VAlignCenter
        shapes.insert(text)

    def save(self, path, world, height):
        # Font 2 is the stroke font without serifs. It scales with the text size, unlike the default bitmap font.
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("text-color", "auto")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, hollow, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        width = round(height * world.width() / world.height())
        view.save_image_with_options(path, width, height, 0, 3, 0, world, False)
        return width


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: layout_picture.py CELLS PNG [HEIGHT]")
    cells_path, png_path = sys.argv[1], sys.argv[2]
    height = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    database, die, core, srams, pins, cells = read_cells(cells_path)
    print(f"layout_picture: read {sum(len(boxes) for boxes in cells.values())} cells, {len(srams)} SRAMs and "
          f"{len(pins)} pins of {database}")
    if len(srams) != 6:
        sys.exit(f"layout_picture: expected 6 SRAMs, found {len(srams)}")

    # Report units against the planned bands
    bands = planned_bands(core)
    for band, (low, high) in bands.items():
        print(f"layout_picture: planned {band} band y {low:.1f} to {high:.1f} um")
    unit_table(cells, bands)

    picture = Picture()
    die_x0, die_y0, die_x1, die_y1 = die

    # Draw cells by unit
    for key, _, colour, _ in UNITS:
        shapes = picture.layer(colour)
        for box in cells.get(key, []):
            shapes.insert(db.DBox(*box))

    # Draw SRAMs with their bank labels
    # The role letter and bank come from the wrapper name (u_ref_sram0 is R0, u_lb_sram2 is L2).
    sram_fill = picture.layer(0xF2F2F2, INK, width=2)
    sram_text = picture.layer(INK, width=0)
    for name, _, box in srams:
        sram_fill.insert(db.DBox(*box))
        wrapper = name.split(".")[1] if "." in name else name
        role = "L" if "lb" in wrapper else "R"
        bank = "".join(character for character in wrapper if character.isdigit())
        picture.label(sram_text, role + bank, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, TEXT)

    # Draw the outline and the planned band borders
    outline = picture.layer(INK, hollow=True, width=2)
    outline.insert(db.DBox(*die))
    borders = picture.layer(INK, hollow=True, width=1)
    for low, _ in list(bands.values())[:-1]:
        for x in range(int(die_x0), int(die_x1), 4):
            borders.insert(db.DEdge(x, low, min(x + 2, die_x1), low))

    # Mark pin groups outside the edges
    # Labels stay horizontal, because the stroke font drops strokes when it is turned. A label that would overlap the
    # one before it on the north or south edge moves one line further out.
    bars = picture.layer(INK, width=0)
    gap, depth, line = 0.8, 1.6, TEXT + 0.8
    reach = gap + depth + 1.0
    last_end = collections.defaultdict(lambda: float("-inf"))
    for label, edge, start, end in sorted(pin_marks(pins, die), key=lambda mark: (mark[1], mark[2])):
        middle = (start + end) / 2
        if edge == "west":
            bars.insert(db.DBox(die_x0 - gap - depth, start, die_x0 - gap, end))
            picture.label(bars, label, die_x0 - reach, middle, TEXT, anchor="right")
            continue
        if edge == "east":
            bars.insert(db.DBox(die_x1 + gap, start, die_x1 + gap + depth, end))
            picture.label(bars, label, die_x1 + reach, middle, TEXT, anchor="left")
            continue
        half = TEXT * CHARACTER_WIDTH * len(label) / 2 + 0.5
        row = 0
        while middle - half < last_end[(edge, row)]:
            row += 1
        last_end[(edge, row)] = middle + half
        offset = reach + line / 2 - 0.6 + row * line
        if edge == "south":
            bars.insert(db.DBox(start - 0.2, die_y0 - gap - depth, end + 0.2, die_y0 - gap))
            picture.label(bars, label, middle, die_y0 - offset, TEXT)
        else:
            bars.insert(db.DBox(start - 0.2, die_y1 + gap, end + 0.2, die_y1 + gap + depth))
            picture.label(bars, label, middle, die_y1 + offset, TEXT)

    # Draw the legend under the die
    legend_text = picture.layer(INK, width=0)
    entries = [(label, colour, False) for _, label, colour, _ in UNITS]
    entries.append(("SRAM, R reference, L loopback", 0xF2F2F2, True))
    rows = 5
    row_height = 5.0
    column_width = TEXT * CHARACTER_WIDTH * max(len(label) for label, *_ in entries[:rows]) + 14.0
    legend_top = die_y0 - 11.0
    for index, (label, colour, framed) in enumerate(entries):
        x = die_x0 + (index // rows) * column_width
        y = legend_top - (index % rows) * row_height
        swatch = picture.layer(colour, INK if framed else colour, width=2 if framed else 1)
        swatch.insert(db.DBox(x, y - 1.6, x + 4.0, y + 1.6))
        picture.label(legend_text, label, x + 5.5, y, TEXT, anchor="left")
    y = legend_top - rows * row_height
    for x in (0.0, 2.5):
        borders.insert(db.DEdge(die_x0 + x, y, die_x0 + x + 1.5, y))
    picture.label(legend_text, "planned bands: control, pre-filter, adaptation, SRAM", die_x0 + 5.5,
                  y, TEXT, anchor="left")
    caption_y = y - row_height + 1.0
    size = f"{die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um"
    caption = f"scripts/layout_picture.py, {os.path.basename(database)}, die {size}"
    picture.label(picture.layer(0x777777, width=0), caption, die_x0, caption_y, SMALL_TEXT, anchor="left")

    # Write the PNG
    side = reach + TEXT * CHARACTER_WIDTH * max(len(group) for _, group in PIN_GROUPS) + 2.0
    world = db.DBox(die_x0 - side, caption_y - 3.0, die_x1 + side, die_y1 + 12.0)
    width = picture.save(png_path, world, height)
    print(f"layout_picture: wrote {png_path} ({width} x {height})")


if __name__ == "__main__":
    main()
