import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "checks" / "floorplan_check.py"
CONFIG = ROOT / "flow" / "kvc_bank" / "config.mk"
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"

pytestmark = pytest.mark.skipif(not (LEF / "fakeram_256x128.lef").exists(), reason="no ASAP7 platform")


def run_check(case, *options):
    command = [sys.executable, str(CHECK), "--def", str(ROOT / "tests" / "cases" / case),
               "--config", str(CONFIG), *options]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def failed(result):
    return set(re.findall(r"^FAIL\s+(\S+(?: \S+)?)\s{2,}", result.stdout, re.M))


def test_good_floorplan_passes():
    result = run_check("floorplan_good.def", "--target", "40", "--require-chains")
    assert result.returncode == 0, result.stdout
    assert "floorplan check passed" in result.stdout


def test_bad_floorplan_fails_on_each_fault():
    result = run_check("floorplan_bad.def", "--target", "40", "--require-chains")
    assert result.returncode == 1, result.stdout
    assert failed(result) == {"pair", "halo", "pin edge", "pin order", "layers", "scan swap", "chains"}


def test_utilization_over_target_fails():
    result = run_check("floorplan_good.def", "--target", "30")
    assert result.returncode == 1
    assert failed(result) == {"utilization"}


def test_unstitched_chains_fail_only_when_required(tmp_path):
    text = (ROOT / "tests" / "cases" / "floorplan_good.def").read_text()
    unstitched = tmp_path / "unstitched.def"
    unstitched.write_text(re.sub(r"\( (?:q\\\[\d\\\]\$_DFF_P_|PIN) (?:SI|scan_out\[\d\]) \) ", "", text))
    loose = subprocess.run([sys.executable, str(CHECK), "--def", str(unstitched), "--config", str(CONFIG),
                            "--target", "40"], capture_output=True, text=True, check=False)
    strict = subprocess.run([sys.executable, str(CHECK), "--def", str(unstitched), "--config", str(CONFIG),
                             "--target", "40", "--require-chains"], capture_output=True, text=True, check=False)
    assert loose.returncode == 0, loose.stdout
    assert strict.returncode == 1
    assert failed(strict) == {"chains"}
