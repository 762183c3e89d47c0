#!/usr/bin/env python3
"""Layout picture of the lane slip ECO's box, with the ECO's cells marked."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

MARGIN_UM = 30.0


def main():
    gds_file, cells_file, png_file = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600
    layer_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyp")
    for path in (gds_file, cells_file, layer_file):
        if not os.path.isfile(path):
            sys.exit(f"eco1 layout picture: missing {path}")

    # Read the box and the added cells, in database units of 1 nm
    box = None
    cells = []
    for line in open(cells_file):
        fields = line.split()
        if fields[0] == "box":
            box = db.Box(*[int(value) for value in fields[1:5]])
        else:
            cells.append((fields[0], fields[1], db.Box(*[int(value) for value in fields[2:6]])))
    if box is None or not cells:
        sys.exit(f"eco1 layout picture: no box or no cells in {cells_file}")

    # Load the layout with the kit's layer colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_file, False)
    view.load_layer_props(layer_file)
    view.max_hier()
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    print(f"eco1 layout picture: {top.name} from {gds_file}, {len(cells)} ECO cells")

    # Show the routing metals and cell boundaries, with the ECO's cells and box on layers of their own
    shown = {(68, 20), (69, 20), (70, 20), (71, 20), (235, 4)}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = (node.source_layer, node.source_datatype) in shown
        iterator.next()
    scale = 0.001 / layout.dbu
    marks = layout.layer(db.LayerInfo(1000, 0, "eco1_cells"))
    outline = layout.layer(db.LayerInfo(1001, 0, "eco1_box"))
    for _, _, cell_box in cells:
        top.shapes(marks).insert(cell_box * scale)
    corners = [(box.left, box.bottom), (box.left, box.top), (box.right, box.top), (box.right, box.bottom),
               (box.left, box.bottom)]
    top.shapes(outline).insert(db.Path([db.Point(x * scale, y * scale) for x, y in corners], round(0.4 / layout.dbu)))
    for layer, colour, pattern in ((marks, 0xE0201F, 5), (outline, 0x000000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)

    # Zoom to the box with a margin, keeping its proportions
    um = db.DBox(box.left / 1000.0 - MARGIN_UM, box.bottom / 1000.0 - MARGIN_UM,
                 box.right / 1000.0 + MARGIN_UM, box.top / 1000.0 + MARGIN_UM)
    view.zoom_box(um)
    height = max(1, round(width * um.height() / um.width()))
    view.save_image(png_file, width, height)
    if not os.path.isfile(png_file) or os.path.getsize(png_file) == 0:
        sys.exit(f"eco1 layout picture: nothing written to {png_file}")
    print(f"eco1 layout picture: wrote {png_file}, {width} x {height}")


if __name__ == "__main__":
    main()
