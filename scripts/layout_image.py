#!/usr/bin/env python3
import argparse
import os
from pathlib import Path

import klayout.lay as lay

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"

# Signal layers Metal2 to Metal5 and the cells' outlines. Metal1 and the
# supply straps would hide the routing.
SHOWN = {(10, 0), (30, 0), (50, 0), (67, 0), (189, 4)}


def main():
    parser = argparse.ArgumentParser(description="Draws the routed block from its GDS.")
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds_file, 0)
    view.load_layer_props(str(PLATFORM / "sg13g2.lyp"))
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = (properties.source_layer, properties.source_datatype) in SHOWN
        layer.next()

    # Only the top level and the cells directly below it are drawn, so the
    # SRAMs show as blocks and the standard cells as their outlines.
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    box = view.active_cellview().cell.dbbox()
    view.zoom_box(box.enlarged(box.width() / 100, box.width() / 100))
    height = round(arguments.width * box.height() / box.width())
    view.save_image(arguments.png_file, arguments.width, height)


if __name__ == "__main__":
    main()
