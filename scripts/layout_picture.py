"""Draw the routing of a GDS as a small PNG, one colour a metal layer.

usage: layout_picture.py GDS PNG WIDTH
"""
import sys

import klayout.lay as lay

# ASAP7 metals by GDS layer, drawn from the bottom up
METALS = [
    ("M1", 19, "#b0b0b0"),
    ("M2", 20, "#7f7f7f"),
    ("M3", 30, "#1f77b4"),
    ("M4", 40, "#d62728"),
    ("M5", 50, "#2ca02c"),
    ("M6", 60, "#ff7f0e"),
    ("M7", 70, "#9467bd"),
    ("M8", 80, "#17becf"),
    ("M9", 90, "#8c564b"),
]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, False)
    view.clear_layers()
    for name, layer, colour in METALS:
        props = lay.LayerProperties()
        props.source = f"{layer}/0@{index + 1}"
        props.name = name
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()

    cell = view.cellview(index).cell
    if cell is None:
        sys.exit(f"layout_picture: {gds} has no top cell")
    box = cell.dbbox()
    if box.empty():
        sys.exit(f"layout_picture: the top cell of {gds} is empty")
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"layout_picture: {png}, {width} x {height} pixels, {cell.name} {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()
