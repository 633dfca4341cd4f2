#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def sources(folder):
    files = sorted(folder.glob("*.sv"))
    packages = [path for path in files if path.stem.endswith("_pkg")]
    return packages + [path for path in files if path not in packages]


def macros(files):
    found = set()
    for path in files:
        found.update(re.findall(r"\b(RM_IHPSG13_\w+)\s+u_\w+", path.read_text()))
    return sorted(found)


# The twelve runs of the top-level testbench, one case folder each.
BENCH_RUNS = ["workload", "line_rate", "depths_fades", "copies", "backpressure", "crc", "reset_dec", "reset_rx",
              "reset_all", "ahb", "budget", "mixed_random"]


def design(folder, copy=None):
    files = [str(path.relative_to(ROOT)) for path in sources(folder)]
    found = macros(sources(folder))
    plusargs = ["+test=" + name for name in BENCH_RUNS]
    bench = "tb/madura_ldec_tb.sv"
    cases = "tests/cases"
    model = "model/ldec_model.py"

    # The patched copy of the ECO lies under the build folder, where make
    # applies the patches, and its bench reads the cases made there.
    if copy:
        files = [f"{copy}/{name}" for name in files]
        bench = f"{copy}/{bench}"
        cases = f"{copy}/{cases}"
        model = f"{copy}/{model}"
        plusargs = [f"{entry} +cases={cases}" for entry in plusargs]

    return {
        "top": "madura_ldec",
        "files": files,
        "inc": [],
        "clocks": [
            {"port": "dec_clk", "period_ns": 8.695, "target_ns": 8.695},
            {"port": "rx_clk", "period_ns": 20.0, "target_ns": 20.0},
            {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
            {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0},
        ],
        "reset": {"port": "dec_rst_n", "active": "low", "sync": False},
        "more_resets": [
            {"port": "rx_rst_n", "active": "low", "sync": False},
            {"port": "hresetn", "active": "low", "sync": False},
        ],
        "bench": {"top": "madura_ldec_tb", "files": [bench], "inc": [], "data": [cases], "plusargs": plusargs},
        "spec": "doc/spec.rst",
        "model": model,
        "macros": found,
        "platform": "ihp-sg13g2",
        "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
        "goal": {"figure": "bench_capacity_mbps", "claimed": None},
        "lineage": {"kind": "own", "documents": ["Real-time High Dynamic Range Video Processing, section 4.5"]},
        "generator": "scripts/design_json.py",
    }


def main():
    parser = argparse.ArgumentParser(description="Writes design.json from the RTL folder.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--output", default=str(ROOT / "design.json"))
    parser.add_argument("--copy", help="folder of a patched copy of the tree, for the ECO's design list")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    text = json.dumps(design(Path(arguments.rtl).resolve(), arguments.copy), indent=2) + "\n"
    output = Path(arguments.output)
    if arguments.check:
        if not output.exists() or output.read_text() != text:
            sys.exit(f"{output.name} is out of date with rtl/: run scripts/design_json.py")
        return
    output.write_text(text)


if __name__ == "__main__":
    main()
