"""Placement density map for a run record: standard-cell area over free area in 10 um bins."""
import sys

import klayout.db as db
import klayout.lay as lay

BIN = 10000
SHADES = [0xFFFFFF, 0xD0E8FF, 0x90C0FF, 0x60D060, 0xF0E040, 0xF09030, 0xE03020]
LIMITS = [0.0, 0.2, 0.4, 0.55, 0.65, 0.70, 1.01]


def overlap(a, b):
    return max(0, min(a[1], b[1]) - max(a[0], b[0]))


def main(boxes_path, image_path):
    boxes = {"die": [], "macro": [], "hard": [], "cell": []}
    for line in open(boxes_path):
        kind, *numbers = line.split()
        box = tuple(map(int, numbers))
        if kind in ("engine0", "engine1", "regs", "init", "other"):
            boxes["cell"].append(box)
        elif kind in boxes:
            boxes[kind].append(box)
    die = boxes["die"][0]
    columns = (die[2] - die[0] + BIN - 1) // BIN
    rows = (die[3] - die[1] + BIN - 1) // BIN
    used = [[0] * columns for _ in range(rows)]
    blocked = [[0] * columns for _ in range(rows)]

    def spread(box, grid):
        for row in range(box[1] // BIN, min(rows, (box[3] - 1) // BIN + 1)):
            for column in range(box[0] // BIN, min(columns, (box[2] - 1) // BIN + 1)):
                grid[row][column] += overlap((box[0], box[2]), (column * BIN, (column + 1) * BIN)) \
                    * overlap((box[1], box[3]), (row * BIN, (row + 1) * BIN))

    for box in boxes["cell"]:
        spread(box, used)
    for box in boxes["macro"] + boxes["hard"]:
        spread(box, blocked)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density")
    layers = [layout.layer(index + 1, 0) for index in range(len(SHADES))]
    outline = layout.layer(20, 0)
    worst = 0.0
    for row in range(rows):
        for column in range(columns):
            free = BIN * BIN - blocked[row][column]
            if free < BIN * BIN * 0.25:
                continue
            density = used[row][column] / free
            worst = max(worst, density)
            shade = next(index for index, limit in enumerate(LIMITS) if density < limit)
            top.shapes(layers[shade]).insert(db.Box(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN))
    for box in boxes["macro"]:
        top.shapes(outline).insert(db.Box(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    for index, shade in enumerate(SHADES):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = shade
        node.frame_color = shade
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "20/0"
    node.frame_color = 0x000000
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 640, 420)
    print(f"density map: highest 10 um bin {worst:.2f} of its free area")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
