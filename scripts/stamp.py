#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP FILE..")
    stamp, files = Path(sys.argv[1]), sys.argv[2:]
    digest = hashlib.sha256()
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is missing")
        digest.update(name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
