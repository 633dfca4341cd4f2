#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"

# The kit's SRAM views hold empty leaf cells of the bit array by design.
EMPTY_ALLOWED = ("RM_IHPSG13_1P_BITKIT_", "RM_IHPSG13_2P_BITKIT_")


def view(kind, name):
    for folder in (PLATFORM / kind, SRAM / kind):
        if (folder / name).exists():
            return folder / name
    sys.exit(f"no {kind} view {name}")


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' and SRAMs' own layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM masters used in the design")
    arguments = parser.parse_args()

    # The technology's LEF paths would count from the DEF's folder, so
    # every LEF and the layer map are given by their full path.
    technology = db.Technology()
    technology.load(str(PLATFORM / "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.map_file = str(PLATFORM / "sg13g2.map")
    lefdef.lef_files = [str(PLATFORM / "lef" / "sg13g2_tech.lef"), str(PLATFORM / "lef" / "sg13g2_stdcell.lef")] + [
        str(view("lef", f"{macro}.lef")) for macro in arguments.macros]

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each abstract from LEF is emptied and filled with its drawn layout.
    libraries = [PLATFORM / "gds" / "sg13g2_stdcell.gds"] + [view("gds", f"{macro}.gds") for macro in arguments.macros]
    children = {layout.cell(index).name for index in top.each_child_cell()}
    abstracts = {name for name in children if not name.startswith("VIA_")}
    replaced = set()
    for path in libraries:
        library = db.Layout()
        library.read(str(path))
        for name in sorted(abstracts - replaced):
            if library.has_cell(name):
                target = layout.cell(name)
                target.clear()
                target.copy_tree(library.cell(name))
                replaced.add(name)
    missing = sorted(abstracts - replaced)
    if missing:
        sys.exit(f"no drawn layout for {', '.join(missing[:10])}")
    empty = [layout.cell(index).name for index in top.called_cells()
             if layout.cell(index).is_empty() and not layout.cell(index).name.startswith(EMPTY_ALLOWED)]
    if empty:
        sys.exit(f"empty cells in the layout: {', '.join(sorted(empty)[:10])}")

    if len(list(layout.each_top_cell())) != 1:
        sys.exit(f"the layout has {len(list(layout.each_top_cell()))} top cells")
    layout.write(arguments.gds_file)
    print(f"wrote {arguments.gds_file}: top {top.name}, {len(replaced)} cells from {len(libraries)} libraries")


if __name__ == "__main__":
    main()
