"""Layout picture for a run record, from the boxes that layout_boxes.tcl writes."""
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": 0xFFFFFF,
    "soft": 0xFFF080,
    "hard": 0xFF4040,
    "other": 0xA0A0A0,
    "engine0": 0x30A030,
    "engine1": 0xFF8020,
    "regs": 0xD02090,
    "init": 0x00B0C0,
    "macro": 0x3050E0,
    "pin": 0x000000,
}


def main(boxes_path, image_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cabac_top")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(COLOURS)}
    for line in open(boxes_path):
        kind, *numbers = line.split()
        x1, y1, x2, y2 = map(int, numbers)
        top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    for index, (kind, colour) in enumerate(COLOURS.items()):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = colour
        node.frame_color = 0x000000 if kind in ("die", "macro") else colour
        node.dither_pattern = 1 if kind in ("die", "soft") else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 800, 520)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
