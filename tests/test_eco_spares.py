import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_spares.py"
CASES = ROOT / "tests" / "cases"


def rank(name):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / name)], capture_output=True, text=True)


def test_each_fix_takes_the_nearest_free_spare_on_its_side():
    result = rank("spare_ranking.txt")
    assert result.returncode == 0, result.stderr
    choices = [line.split() for line in result.stdout.splitlines() if line.startswith("choice")]
    assert [(fields[1], fields[2]) for fields in choices] == [
        ("near_south", "spare_c000_inv_0"), ("far_south", "spare_c001_inv_0")]
    assert "spare_c002_inv_0" not in result.stdout


def test_a_fix_across_a_macro_row_is_refused():
    result = rank("spare_ranking_sides.txt")
    assert result.returncode != 0
    assert "different sides of a macro row" in result.stderr
