import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "scripts" / "eco_cones.py"
CASES = ROOT / "tests" / "cases"
NLDM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
GROUPS = ["AO_RVT_SS_nldm_211120.lib.gz", "INVBUF_RVT_SS_nldm_220122.lib.gz", "OA_RVT_SS_nldm_211120.lib.gz",
          "SEQ_RVT_SS_nldm_220123.lib", "SIMPLE_RVT_SS_nldm_211120.lib.gz"]

pytestmark = pytest.mark.skipif(not (NLDM / f"asap7sc7p5t_{GROUPS[0]}").exists(), reason="no ASAP7 platform")


def run_cones(tmp_path, patched, frozen="eco_frozen.v", routed="eco_routed.v"):
    command = [sys.executable, str(SCRIPT), "--frozen", str(CASES / frozen), "--patched", str(patched),
               "--routed", str(CASES / routed), "--out", str(tmp_path / "cones")]
    for group in GROUPS:
        command += ["--liberty", str(NLDM / f"asap7sc7p5t_{group}")]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    changes = tmp_path / "cones" / "changes.tcl"
    return result, changes.read_text() if changes.exists() else ""


def test_changed_gate_is_rebuilt_in_place(tmp_path):
    result, changes = run_cones(tmp_path, CASES / "eco_patched.v")
    assert result.returncode == 0, result.stderr
    assert "nets given new logic in place: 1" in result.stdout
    assert "cells added: 1" in result.stdout and "cells removed: 1" in result.stdout
    assert "set eco_cells {{eco_1 OR2x2_ASAP7_75t_R}}" in changes
    assert "set eco_rewired {{hold1 A {net eco_eco_1_Y}}}" in changes
    assert "set eco_removed {_1_}" in changes


def test_new_register_joins_the_clock_of_its_peers(tmp_path):
    result, changes = run_cones(tmp_path, CASES / "eco_patched_register.v")
    assert result.returncode == 0, result.stderr
    assert "registers added: 1" in result.stdout
    assert "set eco_registers {{{rc$_DFF_P_} CLK clock0}}" in changes
    assert "{eco_2 C {net eco_rc__DFF_P__QN}}" in changes


def test_unchanged_netlist_fails(tmp_path):
    result, changes = run_cones(tmp_path, CASES / "eco_frozen.v")
    assert result.returncode == 1
    assert "nothing to change" in result.stderr
    assert changes == ""


def test_cell_without_liberty_fails(tmp_path):
    patched = tmp_path / "patched.v"
    patched.write_text((CASES / "eco_patched.v").read_text().replace("OR2x2_ASAP7_75t_R", "OR2x9_ASAP7_75t_R"))
    result, changes = run_cones(tmp_path, patched)
    assert result.returncode == 1
    assert "no Liberty for OR2x9_ASAP7_75t_R" in result.stderr


def test_layout_unlike_the_frozen_netlist_fails(tmp_path):
    routed = tmp_path / "routed.v"
    routed.write_text((CASES / "eco_routed.v").read_text().replace("AND2x4_ASAP7_75t_R _1_ (.A(qa)",
                                                                   "NAND2x1_ASAP7_75t_R _1_ (.A(qa)"))
    result, changes = run_cones(tmp_path, CASES / "eco_patched_register.v", routed=routed)
    assert result.returncode == 1
    assert "differs from the patched netlist at 1 endpoints: ry$_DFF_P_/D" in result.stderr
