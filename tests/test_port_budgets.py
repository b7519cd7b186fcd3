import csv
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "scripts" / "port_budgets.py"

NETLIST = """module part (clk, data_in, valid_in, data_out, scan_en);
 input clk;
 input [7:0] data_in;
 input valid_in;
 output [7:0] data_out;
 input scan_en;
endmodule
"""

SDC = """create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 660 [get_ports {data_in* valid_in}]
set_input_delay {*}$outside -min 30 [get_ports {data_in* valid_in}]
set_input_delay {*}$outside -max 660 [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$outside -min 30 [get_ports -filter "direction == input" scan_*]
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
"""

CONFIG = """[[mode]]
name = "func"
sdc = ["{sdc}"]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.66]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
"""


def run(tmp_path, sdc=SDC):
    (tmp_path / "part.v").write_text(NETLIST)
    (tmp_path / "part.sdc").write_text(sdc)
    (tmp_path / "part.toml").write_text(CONFIG.replace("{sdc}", str(tmp_path / "part.sdc")))
    out = tmp_path / "budgets.csv"
    result = subprocess.run([sys.executable, str(SCRIPT), "--config", str(tmp_path / "part.toml"),
                             "--netlist", str(tmp_path / "part.v"), "--out", str(out)],
                            capture_output=True, text=True, check=False)
    rows = list(csv.DictReader(out.open())) if out.exists() else []
    return result, rows


def test_every_port_gets_its_budget(tmp_path):
    result, rows = run(tmp_path)
    assert result.returncode == 0, result.stderr
    found = {row["port"]: row for row in rows}
    assert sorted(found) == ["data_in", "data_out", "scan_en", "valid_in"]
    assert found["data_in"]["bits"] == "8"
    assert (found["data_in"]["external_max_ps"], found["data_in"]["internal_ps"]) == ("660", "310")
    assert (found["data_out"]["external_max_ps"], found["data_out"]["internal_ps"]) == ("600", "370")
    assert found["data_in"]["driver"] == "BUFx4_ASAP7_75t_R" and found["data_out"]["load_ff"] == "4"
    assert found["scan_en"]["case"] == "0"
    assert found["valid_in"]["reference"] == "mean register arrival"


BAD_CASES = [
    ("-max 600 [all_outputs]", "-max 500 [all_outputs]", "data_out -max 500 ps under the sign-off's 600 ps"),
    ("{data_in* valid_in}", "data_in*", "valid_in has no input delay -min -max"),
    ("{data_in* valid_in}", "{data_in* valid}", "get_ports valid matches no port"),
    ("set_load 4 [all_outputs]\n", "set_load 4 [all_outputs]\nset_false_path -setup -from [get_ports data_in*]\n",
     "set_false_path on ports is not read"),
    ("BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "driven by BUFx2_ASAP7_75t_R"),
]


@pytest.mark.parametrize("old, new, message", BAD_CASES)
def test_bad_constraints_fail(tmp_path, old, new, message):
    result, rows = run(tmp_path, SDC.replace(old, new))
    assert result.returncode == 1 and not rows
    assert message in result.stderr


def test_partition_constraints_meet_their_rows(tmp_path):
    out = tmp_path / "kvc_bank.csv"
    result = subprocess.run([sys.executable, str(SCRIPT), "--config", "signoff/kvc_bank.toml",
                             "--netlist", "rtl/kvc_bank.sv", "--out", str(out)],
                            cwd=ROOT, capture_output=True, text=True, check=False)
    assert result.returncode == 0, result.stderr
    rows = list(csv.DictReader(out.open()))
    assert {row["mode"] for row in rows} == {"func", "shift"}
    assert len(rows) == 2 * 31


def test_rows_of_an_included_file_bind(tmp_path):
    limits = tmp_path / "limits.toml"
    limits.write_text('[[timing.port]]\nname = ["data_*"]\nmodes = ["func"]\ninput_ns = [0.0, 0.7]\noutput_ns = [0.0, 0.6]\n')
    (tmp_path / "part.v").write_text(NETLIST)
    (tmp_path / "part.sdc").write_text(SDC)
    (tmp_path / "part.toml").write_text(f'include = "{limits}"\n' + CONFIG.replace("{sdc}", str(tmp_path / "part.sdc")))
    result = subprocess.run([sys.executable, str(SCRIPT), "--config", str(tmp_path / "part.toml"),
                             "--netlist", str(tmp_path / "part.v"), "--out", str(tmp_path / "budgets.csv")],
                            capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "data_in -max 660 ps under the sign-off's 700 ps" in result.stderr
