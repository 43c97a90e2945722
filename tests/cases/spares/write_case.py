#!/usr/bin/env python3
"""Write the spare check's small layout: config.tcl, good.def, good.v and
chains.txt, in this folder unless another is given."""

import pathlib
import sys

HERE = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else pathlib.Path(__file__).resolve().parent)
DBU = 1000
SITE = 54
ROW = 270
CORE = 2160
ROWS = 243
SITES = 2142
DIE = (120000, 70000)
CLUSTERS = [(25.0, 22.0), (25.0, 48.0), (92.0, 22.0), (92.0, 48.0)]
FANOUT = 16

# kind, master, count, input pins, output pin
RECIPE = [
    ("inv", "INVx1_ASAP7_75t_R", 2, ["A"], "Y", 162),
    ("buf", "BUFx2_ASAP7_75t_R", 1, ["A"], "Y", 270),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2, ["A", "B"], "Y", 324),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2, ["A", "B"], "Y", 324),
    ("and2", "AND2x2_ASAP7_75t_R", 1, ["A", "B"], "Y", 324),
    ("ao21", "AO21x1_ASAP7_75t_R", 1, ["A1", "A2", "B"], "Y", 324),
    ("oa21", "OA21x2_ASAP7_75t_R", 1, ["A1", "A2", "B"], "Y", 378),
    ("xor2", "XOR2x2_ASAP7_75t_R", 1, ["A", "B"], "Y", 594),
    ("flop", "DFFHQNx1_ASAP7_75t_R", 2, ["D", "CLK"], "QN", 1080),
]
TIE = ("TIELOx1_ASAP7_75t_R", 162)

CONFIG = """\
# SPARE CHECK TEST CASE
# Written by write_case.py in this folder.
set macro_halo 1.0
set south_corridor 5.0

# SPARE CELLS
set spare_prefix spare_
set spare_cluster {
  inv   INVx1_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    1
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  and2  AND2x2_ASAP7_75t_R   1
  ao21  AO21x1_ASAP7_75t_R   1
  oa21  OA21x2_ASAP7_75t_R   1
  xor2  XOR2x2_ASAP7_75t_R   1
  flop  DFFHQNx1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
set spare_reach 40.0
set spare_clusters 4
"""

# name, master, x and y in um
LOGIC = [
    ("u_inv0", "INVx1_ASAP7_75t_R", 5.0, 5.0),
    ("u_nand0", "NAND2x1_ASAP7_75t_R", 45.0, 30.0),
    ("u_buf0", "BUFx2_ASAP7_75t_R", 72.0, 60.0),
    ("u_and0", "AND2x2_ASAP7_75t_L", 112.0, 5.0),
    ("u_or0", "OR2x2_ASAP7_75t_SL", 112.0, 64.0),
    ("u_xor0", "XOR2x2_ASAP7_75t_R", 8.0, 64.0),
    ("u_ao0", "AO21x1_ASAP7_75t_R", 40.0, 8.0),
    ("u_inv1", "INVx2_ASAP7_75t_R", 80.0, 35.0),
    ("f0", "SDFHx1_ASAP7_75t_R", 30.0, 35.0),
    ("f1", "SDFHx1_ASAP7_75t_R", 85.0, 10.0),
    ("TAP_0", "TAPCELL_ASAP7_75t_R", 2.16, 2.16),
    ("TAP_1", "TAPCELL_ASAP7_75t_R", 117.0, 67.0),
    ("FILLER_0", "FILLER_ASAP7_75t_R", 3.0, 67.0),
    ("DECAP_0", "DECAPx1_ASAP7_75t_R", 116.0, 2.5),
]
NETS = [
    ("clk", [("PIN", "clk"), ("f0", "CLK"), ("f1", "CLK")], "CLOCK"),
    ("scan_en", [("PIN", "scan_en"), ("f0", "SE"), ("f1", "SE")], "SIGNAL"),
    ("scan_in[0]", [("PIN", "scan_in[0]"), ("f0", "SI")], "SIGNAL"),
    ("n1", [("u_nand0", "Y"), ("f0", "D")], "SIGNAL"),
    ("n2", [("u_inv0", "Y"), ("u_nand0", "A"), ("u_nand0", "B")], "SIGNAL"),
    ("n3", [("f0", "QN"), ("f1", "SI"), ("u_inv0", "A"), ("u_ao0", "A1")], "SIGNAL"),
    ("n4", [("u_buf0", "Y"), ("f1", "D")], "SIGNAL"),
    ("scan_out[0]", [("f1", "QN"), ("u_buf0", "A"), ("u_and0", "A"), ("PIN", "scan_out[0]")], "SIGNAL"),
    ("n5", [("u_and0", "Y"), ("u_or0", "A"), ("u_or0", "B"), ("u_ao0", "A2")], "SIGNAL"),
    ("n6", [("u_or0", "Y"), ("u_xor0", "A"), ("u_xor0", "B"), ("u_and0", "B")], "SIGNAL"),
    ("n7", [("u_xor0", "Y"), ("u_ao0", "B"), ("u_inv1", "A")], "SIGNAL"),
]
PORTS = [("clk", "input"), ("scan_en", "input"), ("scan_in[0]", "input"), ("scan_out[0]", "output")]


def snap(value, origin, step):
    return origin + round((value * DBU - origin) / step) * step


def spares():
    """Components and tie nets of every cluster, each cluster in one row."""
    components = []
    nets = []
    for number, (x, y) in enumerate(CLUSTERS):
        cells = [(f"spare_{number}_{kind}_{index}", master, inputs, output, width)
                 for kind, master, count, inputs, output, width in RECIPE for index in range(count)]
        loads = [(name, pin) for name, _, inputs, _, _ in cells for pin in inputs]
        ties = -(-len(loads) // FANOUT)
        cells += [(f"spare_{number}_tie_{index}", TIE[0], [], "L", TIE[1]) for index in range(ties)]
        row_width = sum(cell[4] for cell in cells)
        left = snap(x - row_width / 2 / DBU, CORE, SITE)
        bottom = snap(y, CORE, ROW)
        for name, master, _, _, width in cells:
            components.append((name, master, left, bottom))
            left += width
        for index in range(ties):
            nets.append((f"spare_{number}_zero_{index}",
                         [(f"spare_{number}_tie_{index}", "L")] + loads[index * FANOUT:(index + 1) * FANOUT], "SIGNAL"))
    return components, nets


def orient(y):
    return "N" if (y - CORE) // ROW % 2 == 0 else "FS"


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(components, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(ROWS):
        y = CORE + row * ROW
        lines.append(f"ROW ROW_{row} asap7sc7p5t {CORE} {y} {orient(y)} DO {SITES} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components) + 1} ;")
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient(y)} ;")
    lines.append("    - u_ram fakeram_256x64 + FIXED ( 50000 12960 ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(PORTS)} ;")
    for port, direction in PORTS:
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction.upper()} + USE SIGNAL ;")
    lines.append("END PINS")
    lines += ["BLOCKAGES 2 ;", "    - PLACEMENT RECT ( 49000 11960 ) ( 67720 55960 ) ;",
              "    - PLACEMENT + SOFT RECT ( 67720 12960 ) ( 70720 54960 ) ;", "END BLOCKAGES"]
    lines += ["SPECIALNETS 2 ;", "    - VDD ( * VDD ) + USE POWER ;", "    - VSS ( * VSS ) + USE GROUND ;",
              "END SPECIALNETS"]
    lines.append(f"NETS {len(nets)} ;")
    for name, pins, use in nets:
        pairs = " ".join(f"( {instance} {def_name(pin) if instance == 'PIN' else pin} )" for instance, pin in pins)
        lines.append(f"    - {def_name(name)} {pairs} + USE {use} ;")
    lines += ["END NETS", "END DESIGN"]
    (HERE / "good.def").write_text("\n".join(lines) + "\n")


def verilog_name(name):
    return f"\\{name} " if "[" in name and name not in {port for port, _ in PORTS} else name


def write_netlist(components, nets):
    pins_of = {}
    for net, pins, _ in nets:
        for instance, pin in pins:
            if instance != "PIN":
                pins_of.setdefault(instance, []).append((pin, net))
    lines = ["module spare_case (clk,", "    scan_en,", "    scan_in,", "    scan_out);",
             " input clk;", " input scan_en;", " input [0:0] scan_in;", " output [0:0] scan_out;", ""]
    ports = {port for port, _ in PORTS}
    for net, _, _ in nets:
        if net not in ports:
            lines.append(f" wire {net};")
    lines.append("")
    for name, master, _, _ in components:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        pins = sorted(pins_of.get(name, []))
        body = ",\n    ".join(f".{pin}({net})" for pin, net in pins)
        lines.append(f" {master} {name} ({body});")
    lines.append(" fakeram_256x64 u_ram ();")
    lines.append("endmodule")
    (HERE / "good.v").write_text("\n".join(lines) + "\n")


def main():
    HERE.mkdir(parents=True, exist_ok=True)
    components, tie_nets = spares()
    components = [(name, master, snap(x, CORE, SITE), snap(y, CORE, ROW)) for name, master, x, y in LOGIC] + components
    nets = NETS + tie_nets
    write_def(components, nets)
    write_netlist(components, nets)
    (HERE / "config.tcl").write_text(CONFIG)
    (HERE / "chains.txt").write_text("# scan chain of the spare check's test case, written by write_case.py\n"
                                     "# chain length first_flop last_flop\n0 2 f0 f1\n")


if __name__ == "__main__":
    main()
