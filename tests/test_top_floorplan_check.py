import re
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


def layout_text(components=None, pins=None, blocked=None, rows=None, nets=(), specials=()):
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
    lines += [f"SPECIALNETS {1 + len(specials)} ;", "    - VDD ( * VDD ) + USE POWER",
              "      + ROUTED M9 1600 + SHAPE STRIPE ( 2500 0 ) ( 2500 496800 )",
              "      NEW M8 1600 + SHAPE STRIPE ( 0 2500 ) ( 200070 2500 ) ;", *specials, "END SPECIALNETS"]
    if nets:
        lines += [f"NETS {len(nets)} ;", *nets, "END NETS"]
    lines.append("END DESIGN")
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


BANK_DEF = ROOT / "tests" / "cases" / "routed_bank.def"


def routed_layout():
    """Partitions chained through their ports, four top chains through a buffer, two flops and an inverter pair."""
    components = dict(COMPONENTS)
    pins = dict(PINS)
    nets = []
    for index in range(20):
        for offset, port in ((0, "scan_in"), (1, "scan_out")):
            pins[f"{port}[{index}]"] = ("M5", 100000 + 2000 * (2 * index + offset), 120)
    for index in range(16):
        bank, port = f"u_bank{index // 4}", index % 4
        nets += [f"    - scan_in[{index}] ( PIN scan_in[{index}] ) ( {bank} scan_in[{port}] ) + USE SIGNAL",
                 f"      + ROUTED M5 ( {100000 + 4000 * index} 120 ) ( * 9000 ) NEW M4 ( {100000 + 4000 * index} 9000 ) VIA45 ;",
                 f"    - scan_out[{index}] ( {bank} scan_out[{port}] ) ( PIN scan_out[{index}] ) + USE SIGNAL",
                 f"      + ROUTED M7 ( {102000 + 4000 * index} 120 ) ( * 9000 ) NEW M6 ( {102000 + 4000 * index} 9000 ) VIA67 ;"]
    for index in range(16, 20):
        x = 20000 + 10000 * (index - 16)
        cells = [("buffer", "BUFx2_ASAP7_75t_R"), ("first", "SDFHx1_ASAP7_75t_SL"), ("invert", "INVx1_ASAP7_75t_R"),
                 ("restore", "INVx1_ASAP7_75t_R"), ("second", "SDFHx2_ASAP7_75t_R")]
        for row, (name, master) in enumerate(cells):
            components[f"chain{index}_{name}"] = (master, x, 1080 + 2160 * row, "N")
        links = [("PIN", f"scan_in[{index}]"), "buffer A", "buffer Y", "first SI", "first QN", "invert A", "invert Y",
                 "restore A", "restore Y", "second SI", "second QN", ("PIN", f"scan_out[{index}]")]
        links = [link if isinstance(link, tuple) else (f"chain{index}_{link.split()[0]}", link.split()[1]) for link in links]
        for start in range(0, len(links), 2):
            (a_inst, a_pin), (b_inst, b_pin) = links[start], links[start + 1]
            name = a_pin if a_inst == "PIN" else b_pin if b_inst == "PIN" else f"chain{index}_{start}"
            nets += [f"    - {name} ( {a_inst} {a_pin} ) ( {b_inst} {b_pin} ) + USE SIGNAL",
                     f"      + ROUTED M2 ( {x} {1080 + 540 * start} ) ( {x + 500} * )",
                     f"      NEW M3 ( {x + 500} {1080 + 540 * start} ) ( * {1620 + 540 * start} )",
                     f"      NEW M2 ( {x + 500} {1080 + 540 * start} ) VIA23 NEW M1 ( {x} {1080 + 540 * start} ) VIA12 ;"]
    for index in range(8):
        components[f"FILLER_{index}"] = ("DECAPx10_ASAP7_75t_SL", 60000 + 1188 * index, 1080, "N")
    components["TAP_0"] = ("TAPCELL_ASAP7_75t_R", 59000, 1080, "N")
    return dict(components=components, pins=pins, nets=nets)


def run_routed(tmp_path, text, bank=BANK_DEF):
    (tmp_path / "top.def").write_text(text)
    (tmp_path / "bank.lef").write_text(LEF)
    return subprocess.run([sys.executable, str(CHECK), "--def", str(tmp_path / "top.def"), "--lef", str(tmp_path / "bank.lef"),
                           "--corner", "200.07 253.8", "--routed", "--bank-def", str(bank)], capture_output=True, text=True)


def targets(result):
    return dict(re.findall(r"^(\S+) .*; limit .*; (PASS|FAIL)$", result.stdout, re.M))


def test_routed_top_passes(tmp_path):
    result = run_routed(tmp_path, layout_text(**routed_layout()))
    assert result.returncode == 0, result.stdout
    assert targets(result) == dict.fromkeys(["channels", "slvt", "pins", "orientation", "chains", "layers"], "PASS")
    assert "top 4 of 20 (20.0%), partition 1 of 8 (12.5%), total 8 of 52 (15.4%)" in result.stdout
    assert "top chains [2, 2, 2, 2], 0 scan flip-flops off them" in result.stdout


def changed(layout, **changes):
    layout = dict(layout)
    for key, value in changes.items():
        layout[key] = value(layout[key])
    return layout


def replaced(old, new):
    return lambda nets: [line.replace(old, new) for line in nets]


@pytest.mark.parametrize("label, changes", [
    ("channels", dict(components=lambda c: {**c, "u_bank0": ("kvc_bank", 0, 384000, "FN")})),
    ("slvt", dict(components=lambda c: {name: (value[0].replace("_75t_R", "_75t_SL"), *value[1:]) for name, value in c.items()})),
    ("pins", dict(pins=lambda p: {**p, "scan_out[3]": ("M4", 120, 200000)})),
    ("orientation", dict(components=lambda c: {**c, "u_bank2": ("kvc_bank", 200070, 126900, "FN")})),
    ("chains", dict(nets=replaced("( u_bank1 scan_in[1] )", "( u_bank2 scan_in[1] )"))),
    ("chains", dict(nets=replaced("( chain17_second SI )", "( chain17_second D )"))),
    ("chains", dict(nets=lambda nets: nets[:-4])),
    ("layers", dict(nets=replaced("NEW M3 ( 50500", "NEW M8 ( 50500"))),
    ("layers", dict(nets=replaced("NEW M6 ( 102000 9000 ) VIA67", "NEW M7 ( 102000 9000 ) VIA78"))),
    ("layers", dict(nets=replaced("VIA45 ;", "VIA45_stray ;"))),
    ("layers", dict(specials=lambda s: ["    - clk_mesh ( * clk_mesh ) + USE CLOCK",
                                         "      + ROUTED M9 1600 + SHAPE STRIPE ( 7500 0 ) ( 7500 200000 ) ;"])),
])
def test_routed_top_fault_fails(tmp_path, label, changes):
    layout = changed({**routed_layout(), "specials": []}, **changes)
    result = run_routed(tmp_path, layout_text(**layout))
    assert result.returncode == 1
    assert targets(result)[label] == "FAIL", result.stdout


def test_routed_partition_slvt_fails(tmp_path):
    heavy = tmp_path / "bank.def"
    heavy.write_text(BANK_DEF.read_text().replace("SDFHx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_SL"))
    result = run_routed(tmp_path, layout_text(**routed_layout()), bank=heavy)
    assert result.returncode == 1
    assert "partition 5 of 8 (62.5%)" in result.stdout
    assert targets(result)["slvt"] == "FAIL"


def test_unrouted_top_fails(tmp_path):
    result = run_routed(tmp_path, layout_text(**{**routed_layout(), "nets": []}))
    assert result.returncode == 1
    assert targets(result)["chains"] == "FAIL"
    assert targets(result)["layers"] == "FAIL"


def test_routed_top_needs_no_routing_blockages(tmp_path):
    result = run_routed(tmp_path, layout_text(**routed_layout(), blocked=[]))
    assert result.returncode == 0, result.stdout


def test_wire_in_notch_fails(tmp_path):
    layout = routed_layout()
    layout["nets"] = layout["nets"] + ["    - stray ( chain16_first QN ) ( chain17_first D ) + USE SIGNAL",
                                       "      + ROUTED M4 ( 190000 300000 ) ( 260000 * ) ;"]
    result = run_routed(tmp_path, layout_text(**layout, blocked=[]))
    assert result.returncode == 1
    assert "FAIL notch: 1 signal nets routed into it, e.g. ['stray']" in result.stdout
