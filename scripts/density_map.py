"""Density picture of a placed or routed cabac_top: cell area over free area in 10 um bins."""
import math
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

BIN = 10.0
LIMIT = 0.70
SLIVER = 0.25
STEP = 0.05
TOP = 1.0

# Bins are counted as in checks/utilization.tcl: rows less hard blockages are free, standard and tap
# cells are used, fill and decap are left out.
DUMP = """
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DENSITY_BOXES) w]
proc emit {kind box} {
  upvar 1 out out dbu dbu
  puts $out "$kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}

emit die [$block getDieArea]
foreach row [$block getRows] {
  emit row [$row getBBox]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    emit hard [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    emit macro [$inst getBBox]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match FILLER* $cell] && ![string match DECAP* $cell]} {
    emit cell [$inst getBBox]
  }
}
close $out
"""


def read_boxes(odb_path):
    boxes = {"die": [], "row": [], "hard": [], "macro": [], "cell": []}
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        dump = os.path.join(folder, "boxes.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        environment = dict(os.environ, DENSITY_ODB=os.path.abspath(odb_path), DENSITY_BOXES=dump)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.exists(dump):
            sys.exit(f"density map: openroad could not read {odb_path}\n{result.stdout[-2000:]}")
        with open(dump) as handle:
            for line in handle:
                kind, *numbers = line.split()
                boxes[kind].append(tuple(map(float, numbers)))
    if not boxes["die"] or not boxes["row"]:
        sys.exit(f"density map: {odb_path} has no die or no rows")
    return boxes


def spread(grid, box, sign=1.0):
    x_low, y_low, x_high, y_high = box
    rows, columns = len(grid), len(grid[0])
    for row in range(max(0, int(y_low // BIN)), min(rows, int(y_high // BIN) + 1)):
        height = min(y_high, (row + 1) * BIN) - max(y_low, row * BIN)
        if height <= 0:
            continue
        for column in range(max(0, int(x_low // BIN)), min(columns, int(x_high // BIN) + 1)):
            width = min(x_high, (column + 1) * BIN) - max(x_low, column * BIN)
            if width > 0:
                grid[row][column] += sign * width * height


def bin_densities(boxes):
    die = boxes["die"][0]
    columns = int(-(-die[2] // BIN))
    rows = int(-(-die[3] // BIN))
    room = [[0.0] * columns for _ in range(rows)]
    used = [[0.0] * columns for _ in range(rows)]
    for row_box in boxes["row"]:
        spread(room, row_box)
        for hard in boxes["hard"]:
            overlap = (max(hard[0], row_box[0]), max(hard[1], row_box[1]),
                       min(hard[2], row_box[2]), min(hard[3], row_box[3]))
            if overlap[2] > overlap[0] and overlap[3] > overlap[1]:
                spread(room, overlap, -1.0)
    for box in boxes["cell"]:
        spread(used, box)

    # Before legalization cells can stand where there are no rows, so their area is only counted.
    bins = []
    stray = 0.0
    for row in range(rows):
        for column in range(columns):
            if room[row][column] <= 1e-9:
                stray += used[row][column]
                continue
            sliver = room[row][column] < SLIVER * BIN * BIN
            bins.append((column, row, used[row][column] / room[row][column], sliver))
    return bins, stray


def shade(density):
    # Blues darken towards the limit and reds beyond it, so the limit shows as a change of hue
    if density < LIMIT:
        start, end, share = (0xF2, 0xF6, 0xFA), (0x1F, 0x5F, 0xA8), density / LIMIT
    else:
        start, end, share = (0xFD, 0xB0, 0x60), (0x8B, 0x0A, 0x0A), min(1.0, (density - LIMIT) / (TOP - LIMIT))
    red, green, blue = (round(low + (high - low) * share) for low, high in zip(start, end))
    return (red << 16) | (green << 8) | blue


def step_of(density):
    return min(max(math.ceil(density / STEP) - 1, 0), round(TOP / STEP) - 1)


def main(odb_path, image_path, title=""):
    boxes = read_boxes(odb_path)
    bins, stray = bin_densities(boxes)
    held = [entry for entry in bins if not entry[3]]
    over = [entry for entry in held if entry[2] > LIMIT]
    densest = max(held, key=lambda entry: entry[2])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density")
    steps = round(TOP / STEP)
    step_layers = [layout.layer(index + 1, 0) for index in range(steps)]
    sliver_layer = layout.layer(30, 0)
    over_layer = layout.layer(31, 0)
    macro_layer = layout.layer(32, 0)
    line_layer = layout.layer(33, 0)
    text_layer = layout.layer(34, 0)

    # Bins, cut to the die
    die = boxes["die"][0]
    for column, row, density, sliver in bins:
        box = db.DBox(column * BIN, row * BIN, min(die[2], (column + 1) * BIN), min(die[3], (row + 1) * BIN))
        if sliver:
            top.shapes(sliver_layer).insert(box)
        else:
            top.shapes(step_layers[step_of(density)]).insert(box)
            if density > LIMIT:
                top.shapes(over_layer).insert(box)
    for box in boxes["macro"]:
        top.shapes(macro_layer).insert(db.DBox(*box))
    top.shapes(line_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
                                            db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 0.3))

    # Colour bar with its limit line
    text = db.TextGenerator.default_generator()

    def label(string, x, y, size=4.5):
        region = text.text(string, layout.dbu, size / 0.8)
        top.shapes(text_layer).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))

    bar_x = die[2] + 12.0
    bar_width = 8.0
    bar_height = die[3] * 0.8
    bar_y = (die[3] - bar_height) / 2.0
    scale = bar_height / TOP
    for index in range(steps):
        box = db.DBox(bar_x, bar_y + index * STEP * scale, bar_x + bar_width, bar_y + (index + 1) * STEP * scale)
        top.shapes(step_layers[index]).insert(box)
    top.shapes(line_layer).insert(db.DBox(bar_x - 0.2, bar_y - 0.2, bar_x, bar_y + bar_height + 0.2))
    for tick in range(0, 101, 10):
        y = bar_y + tick / 100.0 * scale
        top.shapes(line_layer).insert(db.DBox(bar_x + bar_width, y - 0.2, bar_x + bar_width + 2.0, y + 0.2))
        label(f"{tick}%", bar_x + bar_width + 3.5, y - 2.2)
    limit_y = bar_y + LIMIT * scale
    top.shapes(line_layer).insert(db.DBox(bar_x - 3.0, limit_y - 0.5, bar_x + bar_width + 2.0, limit_y + 0.5))
    label("limit", bar_x + bar_width + 22.0, limit_y - 2.2)
    top.shapes(over_layer).insert(db.DBox(bar_x, limit_y, bar_x + bar_width, bar_y + bar_height))

    # Die coordinates every 50 um
    for x in range(0, int(die[2]) + 1, 50):
        top.shapes(line_layer).insert(db.DBox(x - 0.2, die[1] - 2.0, x + 0.2, die[1]))
        label(f"{x}", x - 3.0, die[1] - 8.0)
    for y in range(0, int(die[3]) + 1, 50):
        top.shapes(line_layer).insert(db.DBox(die[0] - 2.0, y - 0.2, die[0], y + 0.2))
        label(f"{y}", die[0] - 16.0, y - 2.2)

    # Captions
    worst_x, worst_y = densest[0] * BIN, densest[1] * BIN
    label(f"{title}{' ' if title else ''}standard and tap cells over free row area, 10 um bins", die[0], die[3] + 5.0)
    label(f"densest {densest[2]:.1%} at ({worst_x:.0f}, {worst_y:.0f}) um, {len(over)} bins over {LIMIT:.0%} (outlined), "
          f"{len(bins) - len(held)} grey bins under {SLIVER:.0%} free not held", die[0], -18.0)

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top

    def show(layer_index, fill, frame, dither, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_index}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for index in range(steps):
        colour = shade((index + 0.5) * STEP)
        show(index + 1, colour, colour, 0)
    show(30, 0xD9D9D9, 0xD9D9D9, 0)
    show(32, 0xFFFFFF, 0x000000, 0)
    show(31, 0x000000, 0x000000, 1, 2)
    show(33, 0x000000, 0x000000, 0)
    show(34, 0x000000, 0x000000, 0)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 900, 560)
    print(f"density map: densest 10 um bin {densest[2]:.1%} of its free area at ({worst_x:.0f}, {worst_y:.0f}) um, "
          f"{len(over)} bins over {LIMIT:.0%}, {len(bins) - len(held)} sliver bins not held")
    if stray > 0:
        print(f"density map: {stray:.1f} um2 of cells lie in bins without rows and are not drawn")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: density_map.py ODB PNG [TITLE]")
    main(*sys.argv[1:])
