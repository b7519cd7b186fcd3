import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "checks" / "hold_cells.py"
CASE = ROOT / "tests" / "cases" / "hold_cells.v"


def run(*options):
    return subprocess.run([sys.executable, str(CHECK), "--netlist", str(CASE), "--level", "case", *options],
                          capture_output=True, text=True)


def test_counts_delay_cells_and_named_hold_buffers():
    result = run()
    assert result.returncode == 0
    assert "3 hold repair cells (2 delay cells, 2 named as hold buffers, 1 of those not delay cells)" in result.stdout


def test_limit_fails_when_reached():
    assert run("--max", "4").returncode == 0
    result = run("--max", "3")
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_empty_netlist_fails(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("module empty;\nendmodule\n")
    result = subprocess.run([sys.executable, str(CHECK), "--netlist", str(empty), "--level", "case"],
                            capture_output=True, text=True)
    assert result.returncode == 1
