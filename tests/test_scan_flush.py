import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "checks" / "scan_flush.py"
MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"

pytestmark = pytest.mark.skipif(not MODELS.is_dir(), reason="no ASAP7 platform")


def trace(case, chains, *options):
    command = [sys.executable, str(CHECK), "--netlist", str(ROOT / "tests" / "cases" / case), "--top", "scan_top",
               "--chains", str(chains), *options]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def rows(result):
    found = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(\d+)\s+(\d+)\s+(\d)\s+(\S+)\s+\S+ / \S+(?:\s+FAIL (.*))?$", line)
        if match:
            found[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4), match.group(5))
    return found


def test_good_chains_pass_with_length_and_polarity(tmp_path):
    table = tmp_path / "chains.json"
    result = trace("scan_good.v", 2, "--table", str(table))
    assert result.returncode == 0, result.stdout
    assert rows(result) == {0: (2, 0, "u_part0", None), 1: (3, 0, "scan_top", None)}
    assert '"length": 3' in table.read_text()


def test_bad_chains_fail_on_each_fault():
    result = trace("scan_bad.v", 4)
    assert result.returncode == 1, result.stdout
    found = rows(result)
    assert found[0][3] is None
    assert "no driver" in found[1][3]
    assert "starts at scan_in[3]" in found[2][3]
    assert "synchronizer's first stage" in found[3][3]
    assert "FAIL 1 scan flip-flops on no chain, first stray$_DFF_P_" in result.stdout


def test_missing_output_fails():
    result = trace("scan_good.v", 3)
    assert result.returncode == 1
    assert "has no driver" in rows(result)[2][3]
