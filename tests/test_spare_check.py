import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "checks" / "spare_check.py"
CASE = ROOT / "tests" / "cases" / "spare_group.def"


def run(def_path, *options):
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(def_path), "--share-min", "0",
                             "--share-max", "1", *options], capture_output=True, text=True)
    return result.returncode, result.stdout


def variant(tmp_path, old, new):
    text = CASE.read_text()
    assert old in text
    path = tmp_path / "case.def"
    path.write_text(text.replace(old, new))
    return path


def test_complete_group_passes():
    code, out = run(CASE)
    assert code == 0, out
    assert "1 complete" in out


def test_cell_out_of_reach_fails(tmp_path):
    code, out = run(variant(tmp_path, "u_near INVx1_ASAP7_75t_R + PLACED ( 40000 40000 )",
                            "u_near INVx1_ASAP7_75t_R + PLACED ( 90000 90000 )"))
    assert code == 1
    assert "u_near lies" in out


def test_missing_cell_fails(tmp_path):
    code, out = run(variant(tmp_path, "- spare_000_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 22808 20000 ) N ;\n", ""))
    assert code == 1
    assert "incomplete" in out


def test_input_off_its_tie_fails(tmp_path):
    code, out = run(variant(tmp_path, "( spare_000_nand0 A ) ", ""))
    assert code == 1
    assert "spare_000_nand0" in out


def test_used_cell_is_listed_and_its_group_no_longer_counts(tmp_path):
    code, out = run(variant(tmp_path, "( spare_000_nand0 A ) ", ""), "--used-allowed")
    assert "used spare_000_nand0" in out
    assert code == 1
    assert "no complete spare group" in out


def test_flop_off_the_chain_fails(tmp_path):
    code, out = run(variant(tmp_path, "( spare_000_flop0 QN ) ( u_flop SI )", "( spare_000_flop0 QN )"))
    assert code == 1
    assert "not on a scan chain" in out


def test_share_outside_its_range_fails():
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(CASE)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "outside" in result.stdout


def test_map_lists_each_group_with_its_state(tmp_path):
    spare_map = tmp_path / "spares.csv"
    code, out = run(CASE, "--map", str(spare_map))
    assert code == 0, out
    lines = spare_map.read_text().splitlines()
    assert lines[0] == "group,x_um,y_um,state,cells"
    assert lines[1].startswith("spare_000,") and ",complete," in lines[1]
