#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def fail(text):
    sys.exit(f"view_substitutes.py: {text}")


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("a Liberty group does not close")


def without_arcs(text, pin):
    match = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text, re.M)
    if not match:
        fail(f"the view has no pin {pin}")
    end = group_end(text, match.start())
    body = text[match.start():end]
    kept, taken, at = [], 0, 0
    for timing in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", body, re.M):
        if timing.start() < at:
            continue
        kept.append(body[at:timing.start()])
        at = group_end(body, timing.start())
        taken += 1
    if not taken:
        fail(f"the pin {pin} has no arc to take out")
    return text[:match.start()] + "".join(kept) + body[at:] + text[end:]


def main():
    parser = argparse.ArgumentParser(description="A copy of the views with some Liberty views swapped or cut, "
                                                 "as a list of substitutes gives them.")
    parser.add_argument("views", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("substitutes", type=Path, help="lines of: view name, view it is taken from, pin or -")
    arguments = parser.parse_args()

    (arguments.out / "lib").mkdir(parents=True, exist_ok=True)
    for folder in ("netlist", "spef", "sdc"):
        link = arguments.out / folder
        if not link.exists():
            link.symlink_to((arguments.views / folder).resolve())
    for model in (arguments.views / "lib").glob("*_model.sdc"):
        shutil.copy(model, arguments.out / "lib")

    lines = [line for line in arguments.substitutes.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        fail(f"{arguments.substitutes} lists nothing")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{arguments.substitutes}: {len(fields)} fields in '{line}', expected 3")
        name, source, pin = fields
        text = (arguments.views / "lib" / source).read_text()
        if pin != "-":
            text = without_arcs(text, pin)
        (arguments.out / "lib" / name).write_text(text)
        print(f"{name}: {source}" + (f" without the arcs of {pin}" if pin != "-" else ""))


if __name__ == "__main__":
    main()
