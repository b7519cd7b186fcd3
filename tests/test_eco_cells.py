import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "checks" / "eco_cells.py"
CASES = ROOT / "tests" / "cases"


def run_check(report, *options):
    command = [sys.executable, str(CHECK), "--report", str(report), *options]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_small_eco_passes():
    result = run_check(CASES / "eco_report_good.json")
    assert result.returncode == 0, result.stdout
    assert "73 of 10911 cells (0.67%)" in result.stdout
    assert result.stdout.rstrip().endswith("PASS")


def test_large_eco_fails():
    result = run_check(CASES / "eco_report_bad.json")
    assert result.returncode == 1, result.stdout
    assert "368 of 10911 cells (3.37%)" in result.stdout
    assert result.stdout.rstrip().endswith("FAIL")


def test_limit_is_exclusive():
    result = run_check(CASES / "eco_report_good.json", "--limit", "0.669")
    assert result.returncode == 1, result.stdout


def test_report_without_frozen_figures_fails():
    result = run_check(CASES / "eco_report_unfrozen.json")
    assert result.returncode == 1, result.stdout
    assert "no figure cells_added, cells_resized, cells_removed" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run_check(tmp_path / "report.json")
    assert result.returncode == 1, result.stdout
    assert "missing" in result.stdout
