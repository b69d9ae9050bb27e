#!/usr/bin/env python3

import gzip
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LIBRARIES = {"slow": PLATFORM / "lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             "fast": PLATFORM / "lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz"}
LAYERS = {"M4": (0.0203083, 0.189434), "M5": (0.0193005, 0.171593),
          "M6": (0.0118619, 0.176146), "M7": (0.0125311, 0.147030)}   # kohm/um, fF/um
REPEATERS = ["BUFx4", "BUFx8", "BUFx12f", "BUFx16f"]
SUFFIX = {"slow": "_ASAP7_75t_R", "fast": "_ASAP7_75t_SL"}
SPACINGS = [50, 100, 150, 200, 250, 300]
STAGES = 10
PIECES = 8


def netlist(cell):
    lines = ["module chain(input in, output out);"]
    lines += [f"  wire n{i};" for i in range(STAGES)]
    names = ["in"] + [f"n{i}" for i in range(STAGES)]
    lines += [f"  {cell} b{i} (.A({names[i]}), .Y(n{i}));" for i in range(STAGES)]
    lines += [f"  assign out = n{STAGES - 1};", "endmodule", ""]
    return "\n".join(lines)


def parasitics(length, resistance, capacitance):
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "chain"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
             '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    piece_c = capacitance * length / PIECES
    piece_r = resistance * length / PIECES
    for i in range(STAGES - 1):
        nodes = [f"b{i}:Y"] + [f"n{i}:{k}" for k in range(1, PIECES)] + [f"b{i + 1}:A"]
        lines += [f"*D_NET n{i} {capacitance * length:.4f}", "*CONN", f"*I b{i}:Y O", f"*I b{i + 1}:A I", "*CAP"]
        lines += [f"{k + 1} {node} {piece_c * (0.5 if k in (0, PIECES) else 1.0):.5f}" for k, node in enumerate(nodes)]
        lines += ["*RES"]
        lines += [f"{k + 1} {nodes[k]} {nodes[k + 1]} {piece_r:.5f}" for k in range(PIECES)]
        lines += ["*END", ""]
    return "\n".join(lines)


def stage_delay(folder, cell, length, resistance, capacitance):
    (folder / "chain.v").write_text(netlist(cell))
    (folder / "chain.spef").write_text(parasitics(length, resistance, capacitance))
    script = f"""
read_liberty {folder}/cells.lib
read_verilog {folder}/chain.v
link_design chain
read_spef {folder}/chain.spef
create_clock -name virtual -period 100000
set_input_delay 0 -clock virtual [get_ports in]
set_output_delay 0 -clock virtual [get_ports out]
set_input_transition 20 [get_ports in]
set_load 1 [get_ports out]
report_checks -format full -digits 2
"""
    text = subprocess.run(["sta", "-no_init", "-exit"], input=script, capture_output=True, text=True, check=True).stdout
    arrival = {int(number): float(time) for time, number in re.findall(r"^\s*\S+\s+(\S+)\s+[v^] b(\d+)/Y", text, re.M)}
    if 2 not in arrival or 7 not in arrival:
        sys.exit(f"no path through the chain in the timer's report:\n{text}")
    return (arrival[7] - arrival[2]) / 5


def main():
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        for corner, library in LIBRARIES.items():
            (folder / "cells.lib").write_bytes(gzip.decompress(library.read_bytes()))
            print(f"{corner} corner, {library.name}")
            print("layer  repeater             " + " ".join(f"{length:>6}" for length in SPACINGS) + "   (ps/um at each spacing in um)")
            fastest = float("inf")
            for layer, (resistance, capacitance) in LAYERS.items():
                for cell in REPEATERS:
                    rates = [stage_delay(folder, cell + SUFFIX[corner], length, resistance, capacitance) / length for length in SPACINGS]
                    print(f"{layer:6} {cell + SUFFIX[corner]:20} " + " ".join(f"{rate:6.2f}" for rate in rates))
                    fastest = min(fastest, *rates)
            print(f"fastest: {fastest:.3f} ps/um\n")


if __name__ == "__main__":
    main()
