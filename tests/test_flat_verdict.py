import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
VERDICT = ROOT / "flow" / "scripts" / "flat_verdict.tcl"
SESSION = ROOT / "flow" / "scripts" / "flat_timing.tcl"


def findings(slacks):
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        pytest.fail("tclsh is not installed")
    script = f"source {{{VERDICT}}}\nforeach finding [flat_verdict {{{slacks}}}] {{ puts $finding }}\n"
    result = subprocess.run([tclsh], input=script, text=True, capture_output=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return result.stdout.splitlines()


def test_clean_session_passes():
    assert findings("setup_wns_ps 2.5 hold_wns_ps 9.5 into_setup_ps 40.1 into_hold_ps 0.0") == []


def test_negative_setup_fails():
    assert findings("setup_wns_ps -40.0 hold_wns_ps 9.5") == ["setup_wns_ps is -40.0 ps"]


def test_negative_hold_fails():
    assert findings("setup_wns_ps 12.0 hold_wns_ps -5.0") == ["hold_wns_ps is -5.0 ps"]


def test_negative_boundary_fails():
    result = findings("setup_wns_ps 12.0 hold_wns_ps 1.0 out_setup_ps -0.1 scan_en_budget_early_ps -12.0")
    assert result == ["out_setup_ps is -0.1 ps", "scan_en_budget_early_ps is -12.0 ps"]


def test_missing_path_fails():
    assert findings("setup_wns_ps 12.0 hold_wns_ps 1.0 into_hold_ps none") == ["into_hold_ps is 'none'"]


def test_empty_or_odd_list_fails():
    assert findings("") != []
    assert findings("setup_wns_ps") != []


def test_session_applies_verdict():
    text = SESSION.read_text()
    assert "source flow/scripts/flat_verdict.tcl" in text
    assert "flat_verdict $slacks" in text
