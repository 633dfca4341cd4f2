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


# dec_clk of the 130 MHz grade. The bench counts dec_clk cycles and takes
# its period as a plusarg, so every run sees the grade's clock ratio.
DEC_PERIOD_NS = 7.692


def design(folder):
    files = [str(path.relative_to(ROOT)) for path in sources(folder)]
    found = macros(sources(folder))
    plusargs = [f"+test={name} +period_ns={DEC_PERIOD_NS}" for name in BENCH_RUNS]
    bench = "tb/madura_ldec_tb.sv"
    cases = "tests/cases"
    model = "model/ldec_model.py"

    return {
        "top": "madura_ldec",
        "files": files,
        "inc": [],
        "clocks": [
            {"port": "dec_clk", "period_ns": DEC_PERIOD_NS, "target_ns": DEC_PERIOD_NS},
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
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    text = json.dumps(design(Path(arguments.rtl).resolve()), indent=2) + "\n"
    output = Path(arguments.output)
    if arguments.check:
        if not output.exists() or output.read_text() != text:
            sys.exit(f"{output.name} is out of date with rtl/: run scripts/design_json.py")
        return
    output.write_text(text)


if __name__ == "__main__":
    main()
