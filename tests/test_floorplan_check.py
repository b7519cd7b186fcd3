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
    result = run_check("floorplan_good.def", "--target", "36", "--require-chains")
    assert result.returncode == 0, result.stdout
    assert "floorplan check passed" in result.stdout


def test_bad_floorplan_fails_on_each_fault():
    result = run_check("floorplan_bad.def", "--target", "36", "--require-chains")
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
                            "--target", "36"], capture_output=True, text=True, check=False)
    strict = subprocess.run([sys.executable, str(CHECK), "--def", str(unstitched), "--config", str(CONFIG),
                             "--target", "36", "--require-chains"], capture_output=True, text=True, check=False)
    assert loose.returncode == 0, loose.stdout
    assert strict.returncode == 1
    assert failed(strict) == {"chains"}


def targets(result):
    return dict(re.findall(r"^(\S+) .*; limit .*; (PASS|FAIL)$", result.stdout, re.M))


def run_routed(tmp_path, changes=(), target="36"):
    text = (ROOT / "tests" / "cases" / "routed_bank.def").read_text()
    for old, new in changes:
        assert old in text, old
        text = text.replace(old, new)
    layout = tmp_path / "routed.def"
    layout.write_text(text)
    return subprocess.run([sys.executable, str(CHECK), "--def", str(layout), "--config", str(CONFIG),
                           "--target", target, "--routed"], capture_output=True, text=True, check=False)


def test_routed_bank_passes(tmp_path):
    result = run_routed(tmp_path)
    assert result.returncode == 0, result.stdout
    assert targets(result) == dict.fromkeys(["utilization", "slvt", "pins", "macros", "chains", "layers"], "PASS")
    assert "1 of 8 standard cells, 12.5%" in result.stdout


@pytest.mark.parametrize("label, changes", [
    ("slvt", [("SDFHx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_SL")]),
    ("pins", [("FIXED ( 144 107580 )", "FIXED ( 40000 107580 )")]),
    ("macros", [("FIXED ( 54864 2160 ) FN", "FIXED ( 54864 2160 ) N")]),
    ("chains", [("( q\\[2\\]$_DFF_P_ SI ) ", "")]),
    ("layers", [("NEW M5 ( 1701 107792 ) VIA56", "NEW M6 ( 1701 107792 ) VIA67")]),
    ("layers", [("NEW M3 ( 1773 90243 )", "NEW M7 ( 1773 90243 )")]),
    ("layers", [("VIA45\n", "VIA45X\n")]),
    ("layers", [("SPECIALNETS 2 ;", "SPECIALNETS 3 ;\n    - spare ( * spare ) + USE SIGNAL\n"
                 "      + ROUTED M8 100 + SHAPE STRIPE ( 1080 3000 ) ( 145800 3000 ) ;")]),
])
def test_routed_bank_fault_fails(tmp_path, label, changes):
    result = run_routed(tmp_path, changes)
    assert result.returncode == 1
    assert targets(result)[label] == "FAIL", result.stdout


def test_routed_utilization_under_target_fails(tmp_path):
    result = run_routed(tmp_path, target="39")
    assert result.returncode == 1
    assert targets(result) == {**dict.fromkeys(["slvt", "pins", "macros", "chains", "layers"], "PASS"),
                               "utilization": "FAIL"}


def test_unrouted_layout_fails_layers(tmp_path):
    text = (ROOT / "tests" / "cases" / "routed_bank.def").read_text()
    unrouted = re.sub(r"\n      \+ ROUTED M[^;]*;", " ;", text.split("NETS 12 ;")[1])
    result = run_routed(tmp_path, [(text.split("NETS 12 ;")[1], unrouted)])
    assert result.returncode == 1
    assert targets(result)["layers"] == "FAIL"
