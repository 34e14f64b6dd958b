#!/usr/bin/env python3
# Provisional dpe_quad abstract

import argparse
from pathlib import Path

# ports in the order of the interface description
PORTS = [
    ("clk_core", "input", 1, "clock"),
    ("clk_tdc", "input", 1, "clock"),
    ("rst_core_n", "input", 1, "reset clk_core"),
    ("rst_tdc_n", "input", 1, "reset clk_tdc"),
    ("ts_time", "input", 14, "clk_tdc"),
    ("ts_pixel", "input", 10, "clk_tdc"),
    ("ts_valid", "input", 1, "clk_tdc"),
    ("frm_req", "input", 1, "clk_core"),
    ("frm_cmd", "input", 1, "clk_core"),
    ("frm_mark", "input", 6, "clk_core"),
    ("frm_ack", "output", 1, "clk_core"),
    ("cfg_req", "input", 1, "clk_core"),
    ("cfg_sel", "input", 2, "clk_core"),
    ("cfg_addr", "input", 10, "clk_core"),
    ("cfg_data", "input", 8, "clk_core"),
    ("cfg_ack", "output", 1, "clk_core"),
    ("res_valid", "output", 1, "clk_core"),
    ("res_data", "output", 16, "clk_core"),
    ("stat_rd_ptr", "output", 6, "clk_core"),
    ("stat_idle", "output", 1, "clk_core"),
    ("stat_pop", "output", 1, "clk_core"),
    ("stat_wr", "output", 1, "clk_core"),
    ("stat_disc", "output", 1, "clk_core"),
    ("stat_wr_gray", "output", 6, "clk_tdc"),
    ("stat_ovf", "output", 1, "clk_tdc"),
    ("stat_tdc_busy", "output", 1, "clk_tdc"),
    ("scan_en", "input", 1, "static"),
    ("test_mode", "input", 1, "static"),
    ("scan_in", "input", 4, "clk_core"),
    ("scan_out", "output", 4, "clk_core"),
]

# slow corner figures in ns; the other corners scale them
TREE_LATENCY = 1.6
CLOCK_TO_OUTPUT = 0.65
INPUT_SETUP = 0.35
INPUT_HOLD = 0.05
CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0, 1.0),
    "typ": ("typ_1p20V_25C", 1.20, 25.0, 0.6),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0, 0.42),
}

NORTH_PITCH = 4.8
EAST_PITCH = 1.68
EAST_START = 12.0
PIN_DEPTH = 1.0
STRAP_WIDTH = 2.2
STRAP_PITCH = 75.6
STRAP_OFFSET = 13.6


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def write_lef(path, width, height):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO dpe_quad",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN dpe_quad 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    # timestamp pins centred on the north edge
    north = [bit for name, _, w, _ in PORTS if name.startswith("ts_") for bit in bits(name, w)]
    north_start = width / 2 - (len(north) - 1) * NORTH_PITCH / 2
    east = [(bit, direction) for name, direction, w, _ in PORTS if not name.startswith("ts_")
            for bit in bits(name, w)]
    shapes = {}
    for index, bit in enumerate(north):
        x = round(north_start + index * NORTH_PITCH, 3)
        shapes[bit] = ("Metal2", x - 0.13, height - PIN_DEPTH, x + 0.13, height)

    # all other signal pins at the south end of the east edge
    for index, (bit, _) in enumerate(east):
        y = round(EAST_START + index * EAST_PITCH, 3)
        shapes[bit] = ("Metal3", width - PIN_DEPTH, y - 0.13, width, y + 0.13)

    directions = {bit: direction for name, direction, w, _ in PORTS for bit in bits(name, w)}
    clocks = {"clk_core", "clk_tdc"}
    for bit, (layer, x0, y0, x1, y1) in shapes.items():
        lines += [
            f"  PIN {bit}",
            f"    DIRECTION {directions[bit].upper()} ;",
            f"    USE {'CLOCK' if bit in clocks else 'SIGNAL'} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;",
            "    END",
            f"  END {bit}",
        ]

    # supply straps on TopMetal1 across the whole height
    for net, shift, use in (("VDD", 0.0, "POWER"), ("VSS", STRAP_PITCH / 2, "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        x = STRAP_OFFSET + shift
        while x + STRAP_WIDTH < width - STRAP_OFFSET / 2:
            lines += ["    PORT", "      LAYER TopMetal1 ;",
                      f"        RECT {x:.3f} 0.000 {x + STRAP_WIDTH:.3f} {height:.3f} ;", "    END"]
            x += STRAP_PITCH
        lines.append(f"  END {net}")

    lines.append("  OBS")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END dpe_quad", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def scalar(value):
    return f'values ("{value:.4f}") ;'


def write_liberty(path, corner, width, height):
    suffix, voltage, temperature, scale = CORNERS[corner]
    tree = TREE_LATENCY * scale
    out = [
        f"library (dpe_quad_{suffix}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ns" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, pf) ;",
        f"  nom_process : 1 ;",
        f"  nom_voltage : {voltage} ;",
        f"  nom_temperature : {temperature} ;",
        f"  operating_conditions ({suffix}) {{ process : 1 ; voltage : {voltage} ; temperature : {temperature} ; }}",
        f"  default_operating_conditions : {suffix} ;",
        "  input_threshold_pct_rise : 50 ; input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ; output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 20 ; slew_upper_threshold_pct_rise : 80 ;",
        "  slew_lower_threshold_pct_fall : 20 ; slew_upper_threshold_pct_fall : 80 ;",
        "  slew_derate_from_library : 1 ;",
        "  default_max_transition : 1.5 ;",
        "  default_fanout_load : 1 ;",
        "  default_inout_pin_cap : 0.005 ;",
        "  default_input_pin_cap : 0.005 ;",
        "  default_output_pin_cap : 0 ;",
    ] + [
        f"  type (bus{width}) {{ base_type : array ; data_type : bit ; bit_width : {width} ; "
        f"bit_from : {width - 1} ; bit_to : 0 ; downto : true ; }}"
        for width in sorted({w for _, _, w, _ in PORTS if w > 1})
    ] + [
        "  cell (dpe_quad) {",
        f"    area : {width * height:.3f} ;",
        "    is_macro_cell : true ;",
        "    dont_use : true ;",
        "    dont_touch : true ;",
        '    pg_pin (VDD) { pg_type : primary_power ; voltage_name : "VDD" ; }',
        '    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : "VSS" ; }',
    ]
    for name, direction, width_bits, domain in PORTS:
        indent = "    "
        if width_bits > 1:
            out.append(f"    bus ({name}) {{")
            out.append(f"      bus_type : bus{width_bits} ;")
            indent = "      "
        else:
            out.append(f"    pin ({name}) {{")
        out += [f"{indent}  direction : {direction} ;",
                f'{indent}  related_power_pin : "VDD" ;', f'{indent}  related_ground_pin : "VSS" ;']
        if direction == "input":
            out.append(f"{indent}  capacitance : 0.005 ;")
        else:
            out += [f"{indent}  max_capacitance : 0.15 ;", f"{indent}  max_transition : 1.5 ;"]
        if domain == "clock":
            out.append(f"{indent}  clock : true ;")
            for kind, share in (("min_clock_tree_path", 0.65), ("max_clock_tree_path", 1.0)):
                out += [
                    f"{indent}  timing () {{", f"{indent}    timing_type : {kind} ;",
                    f'{indent}    timing_sense : positive_unate ; related_pin : "{name}" ;',
                    f"{indent}    cell_rise (scalar) {{ {scalar(tree * share)} }}",
                    f"{indent}    cell_fall (scalar) {{ {scalar(tree * share)} }}", f"{indent}  }}",
                ]
        elif domain in ("clk_core", "clk_tdc") and direction == "input":
            for kind, value in (("setup_rising", INPUT_SETUP * scale), ("hold_rising", INPUT_HOLD * scale)):
                out += [
                    f"{indent}  timing () {{", f'{indent}    related_pin : "{domain}" ;',
                    f"{indent}    timing_type : {kind} ;",
                    f"{indent}    rise_constraint (scalar) {{ {scalar(value)} }}",
                    f"{indent}    fall_constraint (scalar) {{ {scalar(value)} }}", f"{indent}  }}",
                ]
        elif domain in ("clk_core", "clk_tdc"):
            delay = CLOCK_TO_OUTPUT * scale
            out += [
                f"{indent}  timing () {{", f'{indent}    related_pin : "{domain}" ;',
                f"{indent}    timing_type : rising_edge ;",
                f"{indent}    cell_rise (scalar) {{ {scalar(delay)} }}",
                f"{indent}    cell_fall (scalar) {{ {scalar(delay)} }}",
                f"{indent}    rise_transition (scalar) {{ {scalar(0.15 * scale)} }}",
                f"{indent}    fall_transition (scalar) {{ {scalar(0.15 * scale)} }}", f"{indent}  }}",
            ]
        elif domain.startswith("reset"):
            for kind in ("recovery_rising", "removal_rising"):
                out += [
                    f"{indent}  timing () {{", f'{indent}    related_pin : "{domain.split()[1]}" ;',
                    f"{indent}    timing_type : {kind} ;",
                    f"{indent}    rise_constraint (scalar) {{ {scalar(INPUT_SETUP * scale)} }}", f"{indent}  }}",
                ]
        out.append("    }")
    out += ["  }", "}", ""]
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="write a provisional LEF and Liberty for dpe_quad")
    parser.add_argument("--width", type=float, default=1160.0)
    parser.add_argument("--height", type=float, default=1160.0)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / "dpe_quad.lef", args.width, args.height)
    print(f"wrote {args.out / 'dpe_quad.lef'} ({args.width} x {args.height} um)")
    for corner in CORNERS:
        path = args.out / f"dpe_quad_{corner}.lib"
        write_liberty(path, corner, args.width, args.height)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
