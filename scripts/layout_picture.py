"""Renders the routed block's GDS to a small PNG with the platform's layer colours.

Usage: layout_picture.py GDS LYP PNG [WIDTH]. It fails if the GDS has no top cell or no shapes.
"""
import sys

import klayout.db as db
import klayout.lay as lay


def main(gds_path, lyp_path, png_path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds_path, False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None or top.bbox().empty():
        sys.exit(f"layout picture: FAIL, no top cell with shapes in {gds_path}")
    view.load_layer_props(lyp_path)
    view.max_hier()
    view.zoom_fit()
    height = int(width * top.bbox().height() / top.bbox().width())
    view.save_image(png_path, width, height)
    print(f"layout picture: {png_path}, {width} x {height} px of {top.name}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) > 4 else 640)
