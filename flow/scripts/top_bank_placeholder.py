#!/usr/bin/env python3
"""Stand-in views of kvc_bank for the top, until the partition writes its own."""
import argparse
import pathlib
import re

WIDTH = 150.120
HEIGHT = 116.100
STRIPE_PITCH = 5.4
STRIPE_WIDTH = 0.576

# clock to output, input setup and hold in ps: budgets of a registered boundary, not measurements
BUDGETS = {"ss": (90, 60, 10), "tt": (60, 40, 8), "ff": (45, 30, 6)}


def read_ports(rtl):
    text = pathlib.Path(rtl).read_text()
    pattern = r"^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)\s*,?\s*$"
    return [(name, direction, int(high) + 1 if high else 0)
            for direction, high, name in re.findall(pattern, text, re.M)]


def pin_bits(ports):
    bits = []
    for name, direction, width in ports:
        if width:
            bits += [(f"{name}[{index}]", direction) for index in range(width)]
        else:
            bits.append((name, direction))
    others = [bit for bit in bits if bit[0] != "clk"]
    middle = len(others) // 2
    return others[:middle] + [("clk", "input")] + others[middle:]


def write_lef(path, bits):
    lines = [
        "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
        "MACRO kvc_bank", "  CLASS BLOCK ;", "  FOREIGN kvc_bank 0 0 ;",
        "  ORIGIN 0 0 ;", f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;", "  SYMMETRY X Y ;",
    ]

    # signal pins on the front, on track
    for layer, pitch, offset, width, group in (
        ("M4", 0.048, 0.012, 0.024, bits[0::2]),
        ("M6", 0.064, 0.012, 0.032, bits[1::2]),
    ):
        step = (HEIGHT - 4.0) / len(group)
        for index, (name, direction) in enumerate(group):
            centre = offset + round((2.0 + index * step - offset) / pitch) * pitch
            use = "CLOCK" if name == "clk" else "SIGNAL"
            lines += [
                f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;",
                "    PORT", f"      LAYER {layer} ;",
                f"      RECT 0.000 {centre - width / 2:.3f} 0.240 {centre + width / 2:.3f} ;",
                "    END", f"  END {name}",
            ]

    # supply stripes
    centres = []
    centre = STRIPE_PITCH / 2
    while centre + STRIPE_WIDTH < HEIGHT:
        centres.append(centre)
        centre += STRIPE_PITCH
    for net, use, picked in (("VDD", "POWER", centres[0::2]), ("VSS", "GROUND", centres[1::2])):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        lines += [f"      RECT 1.000 {y - STRIPE_WIDTH / 2:.3f} {WIDTH - 0.5:.3f} {y + STRIPE_WIDTH / 2:.3f} ;"
                  for y in picked]
        lines += ["    END", f"  END {net}"]

    # obstructions, open at the pins
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M4 ;", f"      RECT 0.500 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M6 ;", f"      RECT 0.500 0.000 0.900 {HEIGHT:.3f} ;"]
    low = 0.0
    for y in centres:
        top = y - STRIPE_WIDTH / 2 - 0.1
        if top > low:
            lines.append(f"      RECT 0.900 {low:.3f} {WIDTH:.3f} {top:.3f} ;")
        low = y + STRIPE_WIDTH / 2 + 0.1
    lines.append(f"      RECT 0.900 {low:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;")
    lines += ["  END", "END kvc_bank", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


def write_lib(path, corner, ports):
    clock_to_output, setup, hold = BUDGETS[corner]
    lines = [
        f"library (kvc_bank_{corner}) {{",
        "  delay_model : table_lookup ;", '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;', "  capacitive_load_unit (1, ff) ;",
        '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
        "  nom_process : 1 ;", "  nom_temperature : 25 ;", "  nom_voltage : 0.7 ;",
        "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;", "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_lower_threshold_pct_fall : 10 ;", "  slew_upper_threshold_pct_fall : 90 ;",
        "  lu_table_template (load) {", "    variable_1 : total_output_net_capacitance ;",
        '    index_1 ("1, 10, 40") ;', "  }",
    ]
    for width in sorted({width for _, _, width in ports if width}):
        lines += [f"  type (bus{width}) {{", "    base_type : array ;", "    data_type : bit ;",
                  f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                  "    downto : true ;", "  }"]
    lines += ["  cell (kvc_bank) {", f"    area : {WIDTH * HEIGHT:.1f} ;", "    interface_timing : true ;",
              "    dont_use : true ;", "    dont_touch : true ;",
              "    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }",
              "    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }"]
    output_table = f'{clock_to_output}, {clock_to_output + 8}, {clock_to_output + 30}'
    for name, direction, width in ports:
        lines.append(f"    bus ({name}) {{" if width else f"    pin ({name}) {{")
        if width:
            lines.append(f"      bus_type : bus{width} ;")
        if name == "clk":
            lines += ["      direction : input ;", "      clock : true ;", "      capacitance : 2.0 ;"]
        elif direction == "input":
            lines += ["      direction : input ;", "      capacitance : 1.0 ;"]
            for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
                lines += ["      timing () {", '        related_pin : "clk" ;', f"        timing_type : {kind} ;",
                          f'        rise_constraint (scalar) {{ values ("{value}") ; }}',
                          f'        fall_constraint (scalar) {{ values ("{value}") ; }}', "      }"]
        else:
            lines += ["      direction : output ;", "      max_capacitance : 40 ;", "      timing () {",
                      '        related_pin : "clk" ;', "        timing_type : rising_edge ;",
                      f'        cell_rise (load) {{ values ("{output_table}") ; }}',
                      f'        cell_fall (load) {{ values ("{output_table}") ; }}',
                      '        rise_transition (load) { values ("10, 20, 50") ; }',
                      '        fall_transition (load) { values ("10, 20, 50") ; }', "      }"]
        lines.append("    }")
    lines += ["  }", "}"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/kvc_bank.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(args.rtl)
    write_lef(out / "kvc_bank.lef", pin_bits(ports))
    for corner in BUDGETS:
        write_lib(out / f"kvc_bank_{corner}.lib", corner, ports)


if __name__ == "__main__":
    main()
