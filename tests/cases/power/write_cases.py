#!/usr/bin/env python3
"""Write the bad inputs of the power checks into the folder given."""

import pathlib
import sys

OUT = pathlib.Path(sys.argv[1])
PERIOD_PS = 941
CORE_EDGES = 259691

# SRAMS
# The four-lane block's SRAMs and their workload counts in run 29: edges
# with the enable high, each SRAM with 7 edges of unknown enable first.
SRAMS = [
    ("fakeram_256x128", "CAP0", 6912), ("fakeram_256x128", "CAP1", 6912), ("fakeram_256x128", "CAP2", 256),
    ("fakeram_256x128", "CAP3", 256), ("fakeram_256x128", "CAP4", 256),
    ("fakeram_256x64", "TW0", 160000), ("fakeram_256x64", "TW1", 160000), ("fakeram_256x64", "TW2", 160000),
    ("fakeram_256x64", "TW3", 160000),
    ("fakeram_256x128", "WS0", 79232), ("fakeram_256x128", "WS1", 79232), ("fakeram_256x128", "WS2", 74240),
    ("fakeram_256x128", "WS3", 74240), ("fakeram_256x128", "WS4", 77568), ("fakeram_256x128", "WS5", 77568),
    ("fakeram_256x128", "WS6", 74240), ("fakeram_256x128", "WS7", 74240),
]


def write(name, lines):
    (OUT / name).write_text("\n".join(lines) + "\n")


def monitor_line(name, enabled):
    return (f"sram edges: cd_estimator_tb.dut.{name}.u_ram.u_edge_count total {CORE_EDGES} enabled {enabled} "
            f"unknown 7 last unknown 7")


def main():
    OUT.mkdir(parents=True, exist_ok=True)

    # NETLISTS
    write("srams.v", ["module cd_estimator (clk);", "  input clk;", "",
                      *(f"  {master} \\{name}.u_ram  (.clk(clk));" for master, name, _ in SRAMS),
                      "", "endmodule"])
    write("broken.v", ["module cd_estimator (clk);", "  input clk;", "",
                       "  fakeram_256x64 \\TW0.u_ram  (.clk(clk),", "    .ce_in(1'b0)", "endmodule"])

    # WORKLOAD LOGS
    # The closing lines cut, CAP2's monitor line garbled and WS3's left out
    start = ["run workload, core clock period 0.941 ns", "FIGURE hypothesis_cycles 12441", "FIGURE lanes 4"]
    end = [f"checks 46195, failures 0, last edge {CORE_EDGES}", "BENCH PASS"]
    monitors = [monitor_line(name, enabled) for _, name, enabled in SRAMS]
    write("edges_no_end.log", start + monitors)
    write("edges_garbled.log", start + end + [line.replace("enabled 256 ", "enabled 2S6 ") if ".CAP2." in line
                                              else line for line in monitors])
    write("edges_missing.log", start + end + [line for line in monitors if ".WS3." not in line])

    # IDLE RUN
    # A window of four core cycles, parasitics that are no SPEF, and a table
    # of power whose third row is garbled
    vcd = ["$timescale 1 ps $end", "$scope module idle_tb $end", "$scope module dut $end",
           "$var wire 1 ! clk $end", '$var wire 1 " axi_phase $end', "$upscope $end",
           "$var reg 1 # window_end $end", "$upscope $end", "$enddefinitions $end",
           "#1000", "$dumpvars", "0!", '0"', "0#", "$end"]
    for cycle in range(4):
        rise = 1000 + PERIOD_PS // 4 + cycle * PERIOD_PS
        vcd += [f"#{rise}", "1!", f"#{rise + PERIOD_PS // 2}", "0!", '1"' if cycle % 2 == 0 else '0"']
    vcd += [f"#{1000 + 4 * PERIOD_PS}", "1#"]
    write("idle_short.vcd", vcd)
    write("broken.spef", ['*SPEF "ieee 1481-1999"', '*DESIGN "cd_estimator"', "*T_UNIT 1 NS", "*C_UNIT 1 PF",
                          "*NAME_MAP", "*1 clk", "*D_NET *1 0.0", "*CONN", "*P clk I", "*CAP", "1 *1 0.001"])
    write("idle_garbled.tsv", ["\t".join(["instance", "cell", "class", "bus", "internal_w", "switching_w",
                                          "leakage_w"]),
                               "CAP0._013_\tINVx1_ASAP7_75t_R\tlogic\t0\t0.0\t0.0\t4.899229633092972e-11",
                               "CAP0._014_\tAO32x1_ASAP7_75t_R\tlogic\t0\t0.0\t0.0\t1.4183899887942886e-10",
                               "CAP0._015_\tINVx1_ASAP7_75t_R\tlogic\t0\t0.O\t0.0\t4.899229633092972e-11"])


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: write_cases.py FOLDER")
    main()
