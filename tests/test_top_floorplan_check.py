import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "flow" / "checks" / "top_floorplan_check.py"

LEF = """VERSION 5.8 ;
MACRO kvc_bank
  CLASS BLOCK ;
  SIZE 150.120 BY 116.100 ;
END kvc_bank
END LIBRARY
"""

NOTCH = "( 200070 253800 ) ( 350190 496800 )"

COMPONENTS = {
    "u_bank0": ("kvc_bank", 0, 380700, "FN"),
    "u_bank1": ("kvc_bank", 0, 253800, "S"),
    "u_bank2": ("kvc_bank", 200070, 126900, "N"),
    "u_bank3": ("kvc_bank", 200070, 0, "FS"),
    "u_slot": ("fakeram7_256x32", 164052, 205740, "N"),
    "u_desc": ("fakeregfile_128x64", 140076, 214200, "N"),
}

PINS = {
    "att_req_valid[0]": ("M4", 120, 200000),
    "fill_valid": ("M5", 50000, 120),
    "scan_en": ("M5", 180000, 120),
    "pkt_in_valid": ("M4", 199854, 270000),
    "pkt_out_valid": ("M5", 210000, 253584),
    "clk": ("M4", 199854, 255000),
}


def layout_text(components=None, pins=None, blocked=None, rows=None):
    components = components or COMPONENTS
    pins = pins or PINS
    blocked = blocked if blocked is not None else [f"M{index}" for index in range(1, 10)]
    rows = rows or [("ROW_0", 0, 0, 3705), ("ROW_1", 0, 300000, 2780)]
    lines = ["VERSION 5.8 ;", "DESIGN kvc_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 350190 496800 ) ;"]
    lines += [f"ROW {name} asap7sc7p5t {x} {y} N DO {count} BY 1 STEP 54 0 ;" for name, x, y, count in rows]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;"
              for name, (master, x, y, orient) in components.items()]
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, (layer, x, y) in pins.items():
        shape = "( -120 -12 ) ( 120 12 )" if layer == "M4" else "( -12 -120 ) ( 12 120 )"
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
                  f"      + PORT + LAYER {layer} {shape} + FIXED ( {x} {y} ) N ;"]
    lines.append("END PINS")
    lines.append(f"BLOCKAGES {len(blocked) + 1} ;")
    lines += [f"    - LAYER {layer} RECT {NOTCH} ;" for layer in blocked]
    lines.append(f"    - PLACEMENT RECT {NOTCH} ;")
    lines.append("END BLOCKAGES")
    lines += ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
              "      + ROUTED M9 1600 + SHAPE STRIPE ( 2500 0 ) ( 2500 496800 )",
              "      NEW M8 1600 + SHAPE STRIPE ( 0 2500 ) ( 200070 2500 ) ;",
              "END SPECIALNETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text):
    (tmp_path / "top.def").write_text(text)
    (tmp_path / "bank.lef").write_text(LEF)
    return subprocess.run([sys.executable, str(CHECK), "--def", str(tmp_path / "top.def"),
                           "--lef", str(tmp_path / "bank.lef"), "--corner", "200.07 253.8"],
                          capture_output=True, text=True)


def test_planned_floorplan_passes(tmp_path):
    result = run_check(tmp_path, layout_text())
    assert result.returncode == 0, result.stdout
    assert "north arm: channel between u_bank1 and u_bank0 10.800 um" in result.stdout
    assert "channel from the partition fronts to the notch edge 49.950 um" in result.stdout


def moved(name, **changes):
    components = dict(COMPONENTS)
    master, x, y, orient = components[name]
    components[name] = (master, changes.get("x", x), changes.get("y", y), changes.get("orient", orient))
    return components


@pytest.mark.parametrize("layout, message", [
    (dict(components=moved("u_bank3", orient="N")), "u_bank3: orientation N, planned FS"),
    (dict(components=moved("u_bank0", y=384000)), "channel 14.100 um is wider than 12.0 um"),
    (dict(components=moved("u_slot", orient="FN")), "u_slot (fakeram7_256x32): orientation FN"),
    (dict(blocked=[f"M{index}" for index in range(1, 9)]), "notch: routing blockage missing on M9"),
    (dict(rows=[("ROW_0", 0, 0, 3705), ("ROW_1", 0, 300000, 6485)]), "notch: row at (0.000, 300.000)"),
    (dict(pins={**PINS, "pkt_out_valid": ("M5", 100000, 120)}), "pin pkt_out_valid: not on its side"),
    (dict(pins={**PINS, "fill_valid": ("M4", 50000, 120)}), "pin fill_valid: on M4"),
])
def test_faults_fail(tmp_path, layout, message):
    result = run_check(tmp_path, layout_text(**layout))
    assert result.returncode == 1
    assert message in result.stdout
