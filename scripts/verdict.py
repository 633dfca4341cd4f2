import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING = ROOT / "signoff" / "pending"


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key = line.split()[0]
            if ":" not in key:
                keys.add(key)
    return keys


def matches(pattern, key):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), key) is not None


class Verdict:
    def __init__(self, name, pending=PENDING, figures=None):
        self.name = name
        self.pending = pending_keys(pending) if pending else set()
        self.figures = Path(figures) if figures else None
        self.lines = []
        self.failed = []
        self.open = []
        self.errors = []

    def figure(self, key, text, passed):
        if passed:
            state = "PASS"
        elif any(matches(pattern, key) for pattern in self.pending):
            state = "OPEN"
            self.open.append(key)
        else:
            state = "FAIL"
            self.failed.append(key)
        self.lines.append(f"{state}  {key}  {text}")
        print(self.lines[-1])

    def error(self, text):
        self.errors.append(text)
        self.lines.append(f"ERROR  {text}")
        print(self.lines[-1])

    def note(self, text):
        self.lines.append(f"note: {text}")
        print(self.lines[-1])

    def not_applicable(self, reason):
        self.lines += [f"not applicable: {reason}", f"{self.name} N/A"]
        print("\n".join(self.lines[-2:]))
        self.write()
        sys.exit(0)

    def write(self):
        if self.figures:
            self.figures.parent.mkdir(parents=True, exist_ok=True)
            self.figures.write_text("\n".join(self.lines) + "\n")

    def finish(self, covered=()):
        # A row that names a figure of this check must still have something to cover.
        for key in sorted(self.pending):
            if any(matches(key, name) for name in covered) and not any(matches(key, name) for name in self.open):
                self.error(f"the pending row {key} covers nothing that fails; remove it")
        if self.errors or self.failed:
            verdict = f"{self.name} FAIL"
        elif self.open:
            verdict = f"{self.name} OPEN ({len(self.open)} pending)"
        else:
            verdict = f"{self.name} PASS"
        self.lines.append(verdict)
        print(verdict)
        self.write()
        sys.exit(1 if self.errors or self.failed else 0)
