"""Usage: layout_image.py SHAPES PNG WIDTH [RUDY_CSV RUDY_PNG]"""

import csv
import sys

import klayout.db as db
import klayout.lay as lay

# Fill and frame colors, drawn in this order
STYLES = {
    "die": (None, 0x404040),
    "tap": (0xd0d0d0, 0xd0d0d0),
    "rvt": (0x4a90d9, 0x4a90d9),
    "lvt": (0xe8b830, 0xe8b830),
    "slvt": (0xd94a4a, 0xd94a4a),
    "register": (0x2e8b57, 0x2e8b57),
    "macro": (0x9a9a9a, 0x303030),
    "pin": (0xff00ff, 0xff00ff),
}

# Pins are a few tenths of a micron, so they are drawn larger to show at this scale.
PIN_SIZE = 1.5


def read_shapes(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(STYLES)}
    with open(path) as shapes:
        for line in shapes:
            kind, *box = line.split()
            x0, y0, x1, y1 = map(float, box)
            if kind == "pin":
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                x0, y0, x1, y1 = x - PIN_SIZE / 2, y - PIN_SIZE / 2, x + PIN_SIZE / 2, y + PIN_SIZE / 2
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
    return layout


def make_view(layout):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, True)
    view.max_hier()
    view.clear_layers()
    for kind, (fill, frame) in STYLES.items():
        properties = lay.LayerProperties()
        properties.source = f"{list(STYLES).index(kind)}/0@{index + 1}"
        properties.frame_color = frame
        if fill is None:
            properties.dither_pattern = 1
            properties.width = 2
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    return view


# Heat map bins, from cool to hot, each the upper bound of its bin in percent
BINS = [(20, 0x1a237e), (40, 0x1565c0), (60, 0x2e7d32), (80, 0x9e9d24), (90, 0xf9a825), (100, 0xef6c00), (1e9, 0xc62828)]


def heatmap_view(shapes_layout, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    with open(path) as table:
        for row in csv.DictReader(table):
            x0, y0, x1, y1, value = (float(row[key]) for key in ("x0", "y0", "x1", "y1", "value (%)"))
            band = next(index for index, (bound, _) in enumerate(BINS) if value <= bound)
            top.shapes(layout.layer(band, 0)).insert(db.DBox(x0, y0, x1, y1))

    # Macro and die outlines over the tiles
    frames = layout.layer(len(BINS), 0)
    source = shapes_layout.top_cell()
    for kind in ("die", "macro"):
        for shape in source.shapes(shapes_layout.find_layer(list(STYLES).index(kind), 0)).each():
            top.shapes(frames).insert(shape.dbox)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, True)
    view.max_hier()
    view.clear_layers()
    for band, (_, color) in enumerate(BINS):
        properties = lay.LayerProperties()
        properties.source = f"{band}/0@{index + 1}"
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerProperties()
    properties.source = f"{len(BINS)}/0@{index + 1}"
    properties.frame_color = 0xffffff
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
    return view, layout


def save(view, layout, png, width):
    box = layout.top_cell().dbbox()
    view.zoom_box(box.enlarged(1.0, 1.0))
    view.save_image(png, width, round(width * (box.height() + 2) / (box.width() + 2)))


def main():
    shapes, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    layout = read_shapes(shapes)
    view = make_view(layout)
    save(view, layout, png, width)
    if len(sys.argv) > 5:
        view, layout = heatmap_view(layout, sys.argv[4])
        save(view, layout, sys.argv[5], width)


if __name__ == "__main__":
    main()
