#!/usr/bin/env python3
# Planning abstract of trie_segment

import argparse
import pathlib

# Outline snapped to the site (0.054 um) and row (0.27 um)
WIDTH = 170.1
HEIGHT = 85.05

# Ports along the south edge, west to east
INPUTS = [
    ("in_valid", 1), ("in_token", 1), ("in_key", 32), ("in_node_valid", 1),
    ("in_node", 8), ("in_match_valid", 1), ("in_match", 16),
]
WRITE_BUS = [
    ("upd_valid", 1), ("upd_write", 1), ("upd_mem", 4), ("upd_addr", 8),
    ("upd_wdata", 64),
]
OUTPUTS = [
    ("upd_rvalid", 1), ("upd_rdata", 64), ("out_valid", 1), ("out_token", 1),
    ("out_node_valid", 1), ("out_node", 8), ("out_match_valid", 1),
    ("out_match", 16),
]
CONTROL_INPUTS = [("clk", 1), ("rst_n", 1), ("scan_en", 1), ("test_mode", 1), ("scan_in", 2)]
CONTROL_OUTPUTS = [("scan_out", 2)]

# Estimated port timing in ns, every port being registered next to its pin
SETUP = 0.060
HOLD = 0.010
CLOCK_TO_OUTPUT = 0.150
OUTPUT_SLEW = 0.030
INPUT_CAP = 0.0010

PIN_LAYER = "M5"
PIN_WIDTH = 0.024
PIN_DEPTH = 0.192
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
STRAP_WIDTH = 0.288
STRAP_PITCH = 10.8


def bits(ports):
    names = []
    for name, width in ports:
        if width == 1:
            names.append(name)
        else:
            names.extend(f"{name}[{bit}]" for bit in range(width - 1, -1, -1))
    return names


def pin_order():
    signals = bits(INPUTS) + bits(WRITE_BUS) + bits(OUTPUTS)
    middle = len(signals) // 2
    return signals[:middle] + bits(CONTROL_INPUTS + CONTROL_OUTPUTS) + signals[middle:]


def direction(pin):
    base = pin.split("[")[0]
    outputs = {name for name, _ in OUTPUTS + CONTROL_OUTPUTS}
    return "OUTPUT" if base in outputs else "INPUT"


def write_lef(path):
    order = pin_order()
    tracks = int((WIDTH - 2 * TRACK_OFFSET) / TRACK_PITCH)
    step = tracks // (len(order) + 1)
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO trie_segment",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    # Signal pins on M5 tracks
    for index, pin in enumerate(order):
        center = TRACK_OFFSET + (index + 1) * step * TRACK_PITCH
        use = "CLOCK" if pin == "clk" else "SIGNAL"
        lines += [
            f"  PIN {pin}",
            f"    DIRECTION {direction(pin)} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        RECT {center - PIN_WIDTH / 2:.3f} 0.000 {center + PIN_WIDTH / 2:.3f} {PIN_DEPTH:.3f} ;",
            "    END",
            f"  END {pin}",
        ]

    # Supply straps on M6, alternating
    for net, offset in (("VDD", 2.7), ("VSS", 8.1)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT", "      LAYER M6 ;"]
        y = offset
        while y + STRAP_WIDTH < HEIGHT - 1.0:
            lines.append(f"        RECT 0.000 {y - STRAP_WIDTH / 2:.3f} {WIDTH:.3f} {y + STRAP_WIDTH / 2:.3f} ;")
            y += STRAP_PITCH
        lines += ["    END", f"  END {net}"]

    # Obstructions on M1 to M6, clear of the pins on M5
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += [f"    LAYER M5 ;", f"      RECT 0.000 {PIN_DEPTH + 0.1:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["  END", "END trie_segment", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def scalar(name, value):
    return f"{name}(scalar) {{ values(\"{value:.4f}\"); }}"


def liberty_pin(pin, indent):
    pad = " " * indent
    text = []
    if pin == "clk":
        text += [f"{pad}direction : input;", f"{pad}clock : true;", f"{pad}capacitance : {INPUT_CAP:.4f};"]
    elif direction(pin) == "INPUT":
        text += [f"{pad}direction : input;", f"{pad}capacitance : {INPUT_CAP:.4f};"]
        for kind, value in (("setup_rising", SETUP), ("hold_rising", HOLD)):
            text += [
                f"{pad}timing() {{",
                f"{pad}  related_pin : \"clk\";",
                f"{pad}  timing_type : {kind};",
                f"{pad}  {scalar('rise_constraint', value)}",
                f"{pad}  {scalar('fall_constraint', value)}",
                f"{pad}}}",
            ]
    else:
        text += [
            f"{pad}direction : output;",
            f"{pad}timing() {{",
            f"{pad}  related_pin : \"clk\";",
            f"{pad}  timing_type : rising_edge;",
            f"{pad}  {scalar('cell_rise', CLOCK_TO_OUTPUT)}",
            f"{pad}  {scalar('cell_fall', CLOCK_TO_OUTPUT)}",
            f"{pad}  {scalar('rise_transition', OUTPUT_SLEW)}",
            f"{pad}  {scalar('fall_transition', OUTPUT_SLEW)}",
            f"{pad}}}",
        ]
    return text


def write_liberty(path):
    ports = INPUTS + WRITE_BUS + OUTPUTS + CONTROL_INPUTS + CONTROL_OUTPUTS
    lines = [
        "library(trie_segment) {",
        "  delay_model : table_lookup;",
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        '  current_unit : "1uA";',
        '  leakage_power_unit : "1uW";',
        "  capacitive_load_unit (1,pf);",
        '  pulling_resistance_unit : "1kohm";',
        "  nom_process : 1;",
        "  nom_temperature : 25.0;",
        "  nom_voltage : 0.7;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 20;",
        "  slew_upper_threshold_pct_rise : 80;",
        "  slew_lower_threshold_pct_fall : 20;",
        "  slew_upper_threshold_pct_fall : 80;",
        "  default_max_transition : 0.320;",
    ]
    widths = sorted({width for _, width in ports if width > 1})
    for width in widths:
        lines += [
            f"  type(bus{width}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {width};",
            f"    bit_from : {width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    lines += ["  cell(trie_segment) {", f"    area : {WIDTH * HEIGHT:.3f};", "    interface_timing : true;"]
    for name, width in ports:
        if width == 1:
            lines += [f"    pin({name}) {{"] + liberty_pin(name, 6) + ["    }"]
        else:
            lines += [f"    bus({name}) {{", f"      bus_type : bus{width};"]
            lines += liberty_pin(f"{name}[0]", 6)
            lines += ["    }"]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)

    print(f"planning abstract: {WIDTH} x {HEIGHT} um, {len(pin_order())} signal pins")
    write_lef(arguments.folder / "trie_segment.lef")
    write_liberty(arguments.folder / "trie_segment.lib")
    print(f"planning abstract: written to {arguments.folder}")


if __name__ == "__main__":
    main()
