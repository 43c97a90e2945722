#!/usr/bin/env python3
"""Idle power of a finished layout at TT. The idle bench runs a search of one
hypothesis on the netlist and records the idle core cycles after it in a VCD,
and the timer turns that activity and the layout's parasitics into power by
instance, which is summed here by group."""

import os
import pathlib
import re
import shlex
import subprocess
import sys

import design_files
import simulation

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH = pathlib.Path(__file__).with_name("idle_tb.sv")
SCRIPT = pathlib.Path(__file__).with_name("idle_power.tcl")
SCOPE = ("idle_tb", "dut")
COLUMNS = ["instance", "cell", "class", "bus", "internal_w", "switching_w", "leakage_w"]
CLASSES = {"sram", "clock", "register", "logic"}
FELL = re.compile(r"^idle: estimate_valid fell on core edge (\d+)$", re.M)
WINDOW = re.compile(r"^idle: (idle|search) window of (\d+) core cycles from (\d+) ps, core edge \d+$", re.M)
WINDOW_END = re.compile(r"^idle: window ends at (\d+) ps, core edge \d+$", re.M)
BENCH_FAIL = re.compile(r"^idle: FAIL (.*)$", re.M)
UNANNOTATED = re.compile(r"^unannotated\s+(\d+)$", re.M)
TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+100\.0%$", re.M)
TIME_UNITS = {"ps": 1, "ns": 1000, "us": 1000000}


class CheckError(Exception):
    pass


def need_file(path, what):
    if not pathlib.Path(path).is_file():
        raise CheckError(f"cannot read the {what} {path}")


# SIMULATION
def simulate(args, work):
    netlist = simulation.netlist_copy(args.netlist, work)
    vcd = (work / "idle.vcd").resolve()
    vcd.unlink(missing_ok=True)
    plusargs = [f"+period_ns={args.period_ps / 1000:.3f}", f"+window={args.window}", f"+vcd={vcd}"]
    if args.search_window:
        plusargs.append(f"+search_window={args.search_window}")
    code, log = simulation.run(args.simulator, [*args.sources, netlist, BENCH], "idle_tb", plusargs, work,
                               args.timeout, cwd=ROOT)
    if code:
        raise CheckError(f"the simulator ended with exit code {code} (log {work}/simulation.log)")
    return log, f"{work}/simulation.log", vcd


def read_bench_log(log, log_name, kind):
    failure = BENCH_FAIL.findall(log)
    if kind == "idle" and not FELL.search(log):
        said = f": {failure[0]}" if failure else ""
        raise CheckError(f"estimate_valid never fell, so no idle window was recorded{said} ({log_name})")
    if failure:
        raise CheckError(f"the idle bench failed: {failure[0]} ({log_name})")
    start, end = WINDOW.findall(log), WINDOW_END.findall(log)
    if len(start) != 1 or len(end) != 1:
        raise CheckError(f"the idle bench reports no whole window ({log_name})")
    if start[0][0] != kind:
        raise CheckError(f"the bench recorded a {start[0][0]} window, not a {kind} one ({log_name})")
    return int(start[0][1]), int(start[0][2]), int(end[0])


def vcd_header(text, path):
    """The time unit in ps, the id of the block's clk and that of the bench's
    window_end marker."""
    unit = re.search(rb"\$timescale\s+(\d+)\s*(ps|ns|us)\s+\$end", text)
    if not unit:
        raise CheckError(f"{path}: no time scale of ps, ns or us")
    scopes, clock, marker = [], None, None
    for keyword, body in re.findall(rb"\$(scope|upscope|var)\b(.*?)\$end", text, re.S):
        fields = body.split()
        if keyword == b"scope":
            scopes.append(fields[1].decode())
        elif keyword == b"upscope":
            scopes.pop()
        elif tuple(scopes) == SCOPE and fields[3] == b"clk":
            clock = fields[2]
        elif tuple(scopes) == SCOPE[:1] and fields[3] == b"window_end":
            marker = fields[2]
    if clock is None or marker is None:
        raise CheckError(f"{path}: no clk in {'.'.join(SCOPE)} or no window_end in {SCOPE[0]}")
    return int(unit.group(1)) * TIME_UNITS[unit.group(2).decode()], clock, marker


def check_vcd(path, window, period_ps):
    """Return the core cycles and ps that the VCD spans, which must be the
    whole window."""
    try:
        text = pathlib.Path(path).read_bytes()
    except OSError as error:
        raise CheckError(f"cannot read the VCD {path}: {error}") from None
    split = text.find(b"$enddefinitions")
    if split < 0:
        raise CheckError(f"{path}: no $enddefinitions")
    unit_ps, clock, marker = vcd_header(text[:split], path)
    body = text[split:]
    first = re.search(rb"^#(\d+)\s*$", body, re.M)
    last = re.match(rb"\n#(\d+)\s*$", body[body.rfind(b"\n#"):], re.M)
    initial = body.find(b"$dumpvars")
    initial_end = body.find(b"$end", initial)
    if not first or not last or initial < 0 or initial_end < 0:
        raise CheckError(f"{path}: no time stamps or no initial values")
    changes = body[initial_end:] + b"\n"
    cycles = changes.count(b"\n1" + clock + b"\n")
    span_ps = (int(last.group(1)) - int(first.group(1))) * unit_ps
    if cycles < window:
        raise CheckError(f"{path} holds {cycles} core cycles, fewer than the window's {window}")
    if cycles != window or span_ps != window * period_ps:
        raise CheckError(f"{path} spans {span_ps} ps with {cycles} core cycles, not {window} cycles of "
                         f"{period_ps} ps")
    if changes.count(b"\n1" + marker + b"\n") != 1:
        raise CheckError(f"{path}: the window's end is not marked once")
    return cycles, span_ps


# TIMER
def run_timer(args, work, vcd):
    table = (work / "instances.tsv").resolve()
    table.unlink(missing_ok=True)
    environment = dict(os.environ, LEVEL=args.level, IDLE_NETLIST=str(pathlib.Path(args.netlist).resolve()),
                       IDLE_SPEF=str(pathlib.Path(args.spef).resolve()), IDLE_VCD=str(pathlib.Path(vcd).resolve()),
                       IDLE_SCOPE="/".join(SCOPE), IDLE_TABLE=str(table))
    log_path = work / "timer.log"
    command = [*shlex.split(args.timer), str(SCRIPT)]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError(f"no timer: {command[0]}") from None
    except subprocess.TimeoutExpired:
        raise CheckError(f"the timer ran over {args.timeout} s (log {log_path})") from None
    text = log_path.read_text(errors="replace")
    failed = re.findall(r"^(?:IDLE-FAIL: |Error: ?)(.*)$", text, re.M)
    if failed:
        raise CheckError(f"the timer failed: {failed[0]} (log {log_path})")
    if result.returncode or not re.search(r"^IDLE-DONE$", text, re.M):
        raise CheckError(f"the timer ended with exit code {result.returncode} before its end (log {log_path})")
    warnings = re.findall(r"^Warning.*$", text, re.M)
    if warnings:
        raise CheckError(f"the timer warned: {warnings[0]} (log {log_path})")
    unannotated = UNANNOTATED.findall(text)
    if len(unannotated) != 1:
        raise CheckError(f"the timer gave no count of pins without activity (log {log_path})")
    if int(unannotated[0]):
        raise CheckError(f"{unannotated[0]} pins have no activity from the VCD (log {log_path})")
    total = TOTAL.findall(text)
    if len(total) != 1:
        raise CheckError(f"the timer's power report has no total (log {log_path})")
    return table, float(total[0][3])


def read_table(path):
    rows = design_files.read_text(path).splitlines()
    if not rows or rows[0].split("\t") != COLUMNS:
        raise CheckError(f"{path}: the header is not {' '.join(COLUMNS)}")
    instances = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        try:
            if len(fields) != len(COLUMNS) or fields[2] not in CLASSES or fields[3] not in ("0", "1"):
                raise ValueError
            powers = [float(value) for value in fields[4:]]
            if min(powers) < 0:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot parse '{row[:120]}'") from None
        instances.append((fields[0], fields[1], fields[2], fields[3] == "1", *powers))
    if not instances:
        raise CheckError(f"{path}: no instances")
    return instances


# GROUPS
def groups(instances):
    """Watts and instances of each group."""
    names = ["cell leakage", "sram leakage", "clock", "bus clock", "bus", "sram", "register", "logic"]
    watts, counts = dict.fromkeys(names, 0.0), dict.fromkeys(names, 0)
    for _, _, kind, bus, internal, switching, leakage in instances:
        leaking = "sram leakage" if kind == "sram" else "cell leakage"
        watts[leaking] += leakage
        counts[leaking] += 1
        group = "clock" if kind == "clock" else "bus" if bus else kind
        watts[group] += internal + switching
        counts[group] += 1
        if kind == "clock" and bus:
            watts["bus clock"] += internal + switching
            counts["bus clock"] += 1
    return watts, counts


def report(source, watts, counts):
    rest = watts["sram"] + watts["register"] + watts["logic"]
    total = watts["cell leakage"] + watts["sram leakage"] + watts["clock"] + watts["bus"] + rest
    rows = [("leakage, standard cells", watts["cell leakage"], counts["cell leakage"], True),
            ("leakage, SRAMs (estimate)", watts["sram leakage"], counts["sram leakage"], True),
            ("running clock tree", watts["clock"], counts["clock"], True),
            ("  of it the bus clock's branch", watts["bus clock"], counts["bus clock"], False),
            ("bus domain", watts["bus"], counts["bus"], True),
            ("rest", rest, counts["sram"] + counts["register"] + counts["logic"], True),
            ("  SRAMs (estimate)", watts["sram"], counts["sram"], False),
            ("  registers", watts["register"], counts["register"], False),
            ("  logic", watts["logic"], counts["logic"], False),
            ("total (estimate)", total, counts["cell leakage"] + counts["sram leakage"], True)]
    print(f"idle power: {source}")
    print(f"{'group':<34}{'instances':>10}{'mW':>10}{'share':>9}")
    for name, value, number, share in rows:
        print(f"{name:<34}{number:>10}{value * 1e3:>10.3f}" + (f"{100 * value / total:>8.1f}%" if share else ""))
    print("idle power: the SRAM figures rest on the kit's typical-only abstract views of the SRAMs "
          "(clock pin energy and leakage), so they and the total are estimates")
    return total


def main():
    parser = design_files.Parser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="the layout's parasitics at TT")
    parser.add_argument("--level", required=True, help="the row of designs/levels.tsv, for the constraints")
    parser.add_argument("--period-ps", type=int, required=True, help="the level's core clock period")
    parser.add_argument("--window", type=int, default=10000, help="idle core cycles to record")
    parser.add_argument("--search-window", type=int, default=0,
                        help="record the search instead, from this many core cycles after the capture's last beat")
    parser.add_argument("--sources", nargs="+", help="cell and SRAM models")
    parser.add_argument("--simulator", help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--timer", default="sta -no_splash -no_init -threads 1 -exit",
                        help="the timer's command, to which the script's path is added")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="for each of the simulation and the timer")
    parser.add_argument("--vcd", help="a VCD of an earlier run, with --sim-log, in place of a simulation")
    parser.add_argument("--sim-log", help="the idle bench's log of that run")
    parser.add_argument("--table", help="a table of power by instance, read in place of both runs")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    need_file(args.netlist, "netlist")
    need_file(args.spef, "parasitics")
    if args.table:
        instances = read_table(args.table)
        source = f"the table {args.table} of an earlier run"
    else:
        if args.vcd or args.sim_log:
            if not (args.vcd and args.sim_log):
                raise CheckError("an earlier run needs both --vcd and --sim-log")
            log, log_name, vcd = design_files.read_text(args.sim_log), args.sim_log, args.vcd
        else:
            if not (args.sources and args.simulator):
                raise CheckError("a simulation needs --sources and --simulator")
            log, log_name, vcd = simulate(args, work)
        kind = "search" if args.search_window else "idle"
        window, start_ps, end_ps = read_bench_log(log, log_name, kind)
        if window != args.window or end_ps - start_ps != window * args.period_ps:
            raise CheckError(f"the bench recorded {window} cycles over {end_ps - start_ps} ps, not {args.window} "
                             f"cycles of {args.period_ps} ps ({log_name})")
        cycles, span_ps = check_vcd(vcd, args.window, args.period_ps)
        source = f"{args.netlist} at TT, {cycles} {kind} core cycles over {span_ps} ps"
        table, timer_total = run_timer(args, work, vcd)
        instances = read_table(table)
        summed = sum(sum(row[4:]) for row in instances)
        if abs(summed - timer_total) > 0.01 * timer_total:
            raise CheckError(f"the instances add up to {summed * 1e3:.3f} mW, and the timer's total is "
                             f"{timer_total * 1e3:.3f} mW ({table})")

    report(source, *groups(instances))


if __name__ == "__main__":
    try:
        main()
    except (CheckError, simulation.SimulationError, design_files.FormatError) as error:
        sys.exit(f"idle power: {error}")
