import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "flow" / "checks" / "targets_check.py"
CASES = ROOT / "tests" / "cases"

SDC = """create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_false_path -setup -from [get_ports scan_in*]
"""


def path_block(entry, lane, capture=1000.0, slack=266.2, end_lane=None):
    end_lane = lane if end_lane is None else end_lane
    return f"""hazard entry {entry} lane {lane}
Startpoint: u_move_gen.u_table.dst[{8 * entry + 6}]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: g_lane[{end_lane}].u_hazard.credits[3]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

 Delay   Time   Description
-------------------------------------------------------
   0.0    0.0   clock clk (rise edge)
   0.0    0.0   clock network delay (ideal)
   0.0    0.0 ^ u_move_gen.u_table.dst[{8 * entry + 6}]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  87.4   87.4 v u_move_gen.u_table.dst[{8 * entry + 6}]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
 573.4  660.8 ^ g_lane[{end_lane}].u_hazard.credits[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        660.8   data arrival time

{capture:6.1f} {capture:6.1f}   clock clk (rise edge)
   0.0 {capture:6.1f}   clock network delay (ideal)
 -30.0  {capture - 30:5.1f}   clock uncertainty
 -43.0  {capture - 73:5.1f}   library setup time
        {capture - 73:5.1f}   data required time
-------------------------------------------------------
        {slack:5.1f}   slack ({'MET' if slack >= 0 else 'VIOLATED'})

"""


def timing_text(special=None):
    special = special or {}
    blocks = []
    for entry in range(24):
        for lane in range(4):
            change = special.get((entry, lane), {})
            if change is not None:
                blocks.append(path_block(entry, lane, **change))
    return "parasitics: extracted, propagated clocks\n" + "".join(blocks)


def run_check(tmp_path, bank=None, top=None, log=None, timing=None, sdc=SDC):
    files = {}
    for name, text, default in (("bank.json", bank, CASES / "ir_bank_report.json"),
                                ("top.json", top, CASES / "ir_top_report.json"),
                                ("bench.log", log, CASES / "bench_workload.txt"),
                                ("timing.txt", timing, None), ("func.sdc", sdc, None)):
        files[name] = tmp_path / name
        files[name].write_text(text if text is not None else default.read_text() if default else timing_text())
    command = [sys.executable, str(CHECK), "--bank-report", str(files["bank.json"]), "--top-report", str(files["top.json"]),
               "--bench-log", str(files["bench.log"]), "--timing", str(files["timing.txt"]), "--sdc", str(files["func.sdc"])]
    return subprocess.run(command, capture_output=True, text=True, cwd=tmp_path)


def verdicts(result):
    return dict(re.findall(r"^(\S+(?: \S+)?)\s+.*; limit .*; (PASS|FAIL)$", result.stdout, re.M))


def report_with(path, **changes):
    report = json.loads(path.read_text())
    for name, text in changes.items():
        for item in report["checks"]["ir"]["items"]:
            if item["name"] == name:
                item["text"] = text
    return report


def test_all_targets_pass(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert verdicts(result) == {"ir VDD": "PASS", "ir VSS": "PASS", "read cycles": "PASS", "hazard": "PASS"}
    assert "2.770% in all, kvc_bank 0.840% (share 1%), kvc_top 1.930% (share 2%)" in result.stdout
    assert "96 of 96 entry and lane pairs in one 1000 ps cycle, worst slack 266.2 ps" in result.stdout


def test_drop_over_three_percent_fails(tmp_path):
    top = report_with(CASES / "ir_top_report.json", **{"drop/VSS": "2.41 % (at most 2), 16.9 mV at x (1, 2)"})
    result = run_check(tmp_path, top=json.dumps(top))
    assert result.returncode == 1
    assert verdicts(result) == {"ir VDD": "PASS", "ir VSS": "FAIL", "read cycles": "PASS", "hazard": "PASS"}
    assert "3.120% in all" in result.stdout


@pytest.mark.parametrize("change", [
    lambda report: report["checks"].pop("ir"),
    lambda report: report["figures"].pop("ir_drop_pct"),
    lambda report: report["checks"]["ir"]["items"].pop(),
    lambda report: report["checks"]["ir"]["items"][0].update(text="analyze_power_grid gave no voltages for VDD"),
])
def test_missing_drop_fails(tmp_path, change):
    bank = json.loads((CASES / "ir_bank_report.json").read_text())
    change(bank)
    result = run_check(tmp_path, bank=json.dumps(bank))
    assert result.returncode == 1
    assert "FAIL" in [verdict for label, verdict in verdicts(result).items() if label.startswith("ir")]


def test_missing_report_fails(tmp_path):
    result = subprocess.run([sys.executable, str(CHECK), "--bank-report", str(tmp_path / "none.json"),
                             "--bench-log", str(CASES / "bench_workload.txt"), "--timing", str(tmp_path / "none.txt")],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert verdicts(result) == {"ir": "FAIL", "read cycles": "PASS", "hazard": "FAIL"}


@pytest.mark.parametrize("log", [
    "FIGURE att_read_cycles 8\nFIGURE att_read_cycles 11\n",
    "FIGURE path16_cycles 32\n",
    "FIGURE att_read_cycles 7.5\n",
])
def test_read_bound_fails(tmp_path, log):
    result = run_check(tmp_path, log=log)
    assert result.returncode == 1
    assert verdicts(result)["read cycles"] == "FAIL"


@pytest.mark.parametrize("timing, sdc, message", [
    (timing_text({(3, 2): dict(capture=2000.0)}), SDC, "entry 3 lane 2: 2 cycles"),
    (timing_text({(23, 0): dict(slack=-4.1)}), SDC, "entry 23 lane 0: slack -4.1"),
    (timing_text({(7, 1): None}), SDC, "entry 7 lane 1: no timed path"),
    (timing_text({(0, 3): dict(end_lane=2)}), SDC, "entry 0 lane 3: from"),
    (timing_text().replace("hazard entry 5 lane 0\n", "hazard entry 5 lane 0\nNo paths found.\n\nhazard entry 99 lane 0\n"),
     SDC, "entry 5 lane 0: no timed path"),
    (timing_text(), SDC + "set_multicycle_path 2 -setup -to [get_pins g_lane*.u_hazard.*/D]\n", "1 exceptions on them"),
    (timing_text(), SDC.replace("create_clock", "# create_clock"), "no create_clock"),
])
def test_hazard_fault_fails(tmp_path, timing, sdc, message):
    result = run_check(tmp_path, timing=timing, sdc=sdc)
    assert result.returncode == 1
    assert verdicts(result)["hazard"] == "FAIL"
    assert message in result.stdout
