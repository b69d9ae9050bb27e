#!/usr/bin/env python3
"""Writes a small placed top-level DEF (one bank pair in each row, the entry
slice, edge columns, pins on their planned edges) and the LEF of the entry's
outline, then variants that each break one floorplan target.

    make_case.py OUT_DIR
"""
import os
import sys

UNITS = 1000
BANK = (20.33, 166.6)
ENTRY = (30.24, 333.2)
FIELD_Y = 12.0
HEIGHT = 356.94


def um(value):
    return int(round(value * UNITS))


def layout(variant):
    banks = [
        ("g_bank[0].u_bank.u_macro", 12.0, FIELD_Y, "FN"),
        ("g_bank[1].u_bank.u_macro", 44.304, FIELD_Y, "N"),
        ("g_bank[2].u_bank.u_macro", 12.0, FIELD_Y + BANK[1], "S"),
        ("g_bank[3].u_bank.u_macro", 44.304, FIELD_Y + BANK[1], "FS"),
    ]
    entry_x = 44.304 + BANK[0] + 12.0
    width = entry_x + ENTRY[0] + 12.0
    if variant == "orientation":
        banks[1] = (banks[1][0], banks[1][1], banks[1][2], "FN")
    if variant == "channel":
        entry_x += 2.0
        width += 2.0
    pins = []
    for bit in range(4):
        pins.append((f"s_coef_tdata[{bit}]", "INPUT", "W", 150.0 + bit))
        pins.append((f"s_twid_tdata[{bit}]", "INPUT", "W", 100.0 + bit))
        pins.append((f"m_coef_tdata[{bit}]", "OUTPUT", "E", 150.0 + bit))
    pins.append(("m_coef_tready", "INPUT", "E", 160.0))
    pins.append(("clk", "INPUT", "S", width / 2))
    pins.append(("rst_n", "INPUT", "S", width / 2 + 1))
    pins.append(("scan_en", "INPUT", "S", width / 2 + 2))
    for bit in range(42):
        pins.append((f"scan_in[{bit}]", "INPUT", "S", 5.0 + bit * 0.5))
        pins.append((f"scan_out[{bit}]", "OUTPUT", "S", 25.0 + bit * 0.5))
    if variant == "pin":
        pins[0] = (pins[0][0], pins[0][1], "N", 60.0)
    cells = [
        ("u_coef_in.data_q_reg_0", "SDFHx1_ASAP7_75t_R", 4.0, 150.12),
        ("g_bank[0].u_bank.address_q_reg_0", "SDFHx1_ASAP7_75t_R", 36.0, 170.1),
        ("u_east.valid_q_reg", "SDFHx1_ASAP7_75t_R", width - 8.0, 150.12),
        ("tap_0", "TAPCELL_ASAP7_75t_R", 2.0, 150.12),
    ]
    if variant == "keepout":
        cells.append(("u_stray_reg", "SDFHx1_ASAP7_75t_R", 32.5, 100.17))
    return width, banks, entry_x, pins, cells


def write_def(path, variant):
    width, banks, entry_x, pins, cells = layout(variant)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN falaise_ntt ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(width)} {um(HEIGHT)} ) ;"]
    sites = int(width / 0.054)
    for row in range(int(HEIGHT / 0.27)):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {um(row * 0.27)} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO {sites} BY 1 STEP 54 0 ;")
    components = [(name, "fakeram7_2048x39", x, y, orient, "FIXED") for name, x, y, orient in banks]
    components.append(("u_entry", "ntt_entry", entry_x, FIELD_Y, "N", "FIXED"))
    components += [(name, master, x, y, "N", "PLACED") for name, master, x, y in cells]
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient, status in components:
        lines.append(f"    - {name} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, edge, along in pins:
        if edge in ("W", "E"):
            layer, box = "M4", "( -120 -12 ) ( 120 12 )"
            x, y = (120 if edge == "W" else um(width) - 120), um(along)
        else:
            layer, box = "M5", "( -12 -120 ) ( 12 120 )"
            x, y = um(along), (120 if edge == "S" else um(HEIGHT) - 120)
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} {box} + FIXED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append("SPECIALNETS 2 ;")
    lines.append(f"    - VDD ( * VDD ) + USE POWER + ROUTED M9 1600 + SHAPE STRIPE ( 29000 0 ) ( 29000 {um(HEIGHT)} ) ;")
    lines.append(f"    - VSS ( * VSS ) + USE GROUND + ROUTED M8 1600 + SHAPE STRIPE ( 0 20000 ) ( {um(width)} 20000 ) ;")
    lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "ntt_entry.lef"), "w") as lef:
        lef.write("VERSION 5.8 ;\nMACRO ntt_entry\n  CLASS BLOCK ;\n"
                  f"  SIZE {ENTRY[0]} BY {ENTRY[1]} ;\nEND ntt_entry\nEND LIBRARY\n")
    for variant in ("good", "pin", "orientation", "channel", "keepout"):
        write_def(os.path.join(out_dir, f"{variant}.def"), variant)


if __name__ == "__main__":
    main()
