#!/usr/bin/env python3
import argparse
import json
import os
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog"
SRAM = KIT / "sg13g2_sram" / "verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def main():
    parser = argparse.ArgumentParser(description="File list of one simulation: design, kit models and bench.")
    parser.add_argument("bench", nargs="+", help="bench files, top last")
    parser.add_argument("--design", default=ROOT / "design.json")
    parser.add_argument("--netlist", help="a netlist in place of the RTL")
    parser.add_argument("--only", nargs="*", help="these files of the design list alone, by file name")
    parser.add_argument("--replace", action="append", default=[], metavar="OLD=NEW", help="swap one RTL file for another")
    parser.add_argument("--cells", default=CELLS / "sg13g2_stdcell.v", help="cell models")
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.design).read_text())
    except (OSError, ValueError) as error:
        raise SystemExit(f"{arguments.design}: {error}")
    if arguments.netlist:
        files = [arguments.netlist]
    elif arguments.only is not None:
        # Named by file alone, so that a patched copy of the RTL is taken
        # whole from its own design list.
        by_name = {Path(name).name: name for name in design["files"]}
        if missing := [name for name in arguments.only if name not in by_name]:
            raise SystemExit(f"{arguments.design} lists no {', '.join(missing)}")
        files = [by_name[name] for name in arguments.only]
    else:
        files = list(design["files"])
    for swap in arguments.replace:
        old, new = swap.split("=", 1)
        if old not in files:
            raise SystemExit(f"{old} is not in the file list")
        files[files.index(old)] = new
    if arguments.only is None:
        files += [str(SRAM / f"{macro}.v") for macro in design["macros"]]
        files += [str(SRAM / core) for core in SRAM_CORES]
    files += [str(CELLS / "sg13g2_udp.v"), str(arguments.cells)]
    files += arguments.bench
    for name in files:
        if not Path(name).is_file():
            raise SystemExit(f"{name} does not exist")
    print("\n".join(files))


if __name__ == "__main__":
    main()
