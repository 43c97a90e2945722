#!/usr/bin/env python3
"""Count the rising edges at every SRAM's clock pin in the workload run of the
testbench on a netlist, by the chip enable that each edge meets, and fail on
any edge that meets a low chip enable."""

import pathlib
import re
import sys

import design_files
import simulation

MONITOR = pathlib.Path(__file__).with_name("sram_edge_count.sv")
ROOT = pathlib.Path(__file__).resolve().parents[1]
MONITOR_LINE = re.compile(r"^sram edges: \w+\.dut\.(\S+)\.u_edge_count total (\d+) enabled (\d+) unknown (\d+) "
                          r"last unknown (\d+)$")
RUN = re.compile(r"^run (\S+), core clock period", re.M)
END = re.compile(r"^checks (\d+), failures (\d+), last edge (\d+)\nBENCH (PASS|FAIL)$", re.M)


class CheckError(Exception):
    pass


def expected_srams(netlist):
    """SRAM instance to master, as the netlist names them."""
    try:
        instances = design_files.netlist_instances(netlist)
    except design_files.FormatError as error:
        raise CheckError(str(error)) from None
    return {name: master for name, master in instances.items() if master.startswith("fakeram_")}


def simulate(args, work):
    netlist = simulation.netlist_copy(args.netlist, work)
    sources = [*args.sources, netlist, MONITOR, *args.bench]
    code, log = simulation.run(args.simulator, sources, args.bench_top, args.plusargs.split(), work,
                               args.timeout, cwd=ROOT)
    if code:
        raise CheckError(f"the simulator ended with exit code {code} (log {work}/simulation.log)")
    return log, f"{work}/simulation.log"


def read_counts(log, log_name, srams):
    runs = RUN.findall(log)
    if runs != ["workload"]:
        raise CheckError(f"{log_name} is not one workload run (runs: {', '.join(runs) or 'none'})")
    end = END.findall(log)
    if len(end) != 1:
        raise CheckError(f"no end of the workload run in {log_name}")
    checks, failures, core_edges, verdict = end[0]
    if verdict != "PASS":
        raise CheckError(f"the workload run ended with BENCH FAIL, {failures} of {checks} checks ({log_name})")

    counts = {}
    for line in log.splitlines():
        if not line.startswith("sram edges:"):
            continue
        match = MONITOR_LINE.match(line)
        if not match:
            raise CheckError(f"cannot parse the monitor line '{line}' ({log_name})")
        instance = match.group(1)
        if instance not in srams:
            raise CheckError(f"the monitor reports {instance}, which is no SRAM of the netlist ({log_name})")
        if instance in counts:
            raise CheckError(f"the monitor reports {instance} twice ({log_name})")
        total, enabled, unknown, last_unknown = (int(value) for value in match.groups()[1:])
        if enabled + unknown > total or total > int(core_edges) or not unknown <= last_unknown <= total:
            raise CheckError(f"the counts of {instance} do not add up: {line}")
        counts[instance] = (total, enabled, unknown, last_unknown)
    missing = sorted(set(srams) - set(counts))
    if missing:
        raise CheckError(f"{len(missing)} of {len(srams)} SRAMs missing from the monitor's output: "
                         f"{', '.join(missing)} ({log_name})")
    return counts, int(core_edges)


def main():
    parser = design_files.Parser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--srams", type=int, required=True, help="the level's SRAM count")
    parser.add_argument("--sources", nargs="+", help="cell and SRAM models")
    parser.add_argument("--bench", nargs="+", help="the testbench's files")
    parser.add_argument("--bench-top")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--simulator", help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--log", help="the log of an earlier run, read in place of a simulation")
    parser.add_argument("--report-only", action="store_true",
                        help="report edges without chip enable, and exit 0 all the same")
    args = parser.parse_args()

    srams = expected_srams(args.netlist)
    if len(srams) != args.srams:
        raise CheckError(f"{args.netlist} holds {len(srams)} SRAMs, and the level {args.srams}")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.log:
        log, log_name = design_files.read_text(args.log), args.log
    else:
        if not (args.sources and args.bench and args.bench_top and args.simulator):
            raise CheckError("a simulation needs --sources, --bench, --bench-top and --simulator")
        log, log_name = simulate(args, work)
    counts, core_edges = read_counts(log, log_name, srams)

    # TABLE
    print(f"sram edges: {args.netlist}, workload of {core_edges} core edges")
    print(f"{'sram':<8}{'macro':<18}{'edges':>10}{'enabled':>10}{'without':>10}{'unknown':>10}")
    kinds = {}
    for instance in sorted(counts, key=lambda name: (re.sub(r"\d", "", name), name)):
        total, enabled, unknown, _ = counts[instance]
        without = total - enabled - unknown
        name = instance.removesuffix(".u_ram")
        print(f"{name:<8}{srams[instance]:<18}{total:>10}{enabled:>10}{without:>10}{unknown:>10}")
        kind = kinds.setdefault(re.match(r"[A-Za-z]+", name).group(), [0, 0, 0, 0, 0])
        for index, value in enumerate((1, total, enabled, without, unknown)):
            kind[index] += value
    for kind, (number, total, enabled, without, unknown) in kinds.items():
        print(f"{kind + ' (' + str(number) + ')':<26}{total:>10}{enabled:>10}{without:>10}{unknown:>10}")
    sums = [sum(kind[index] for kind in kinds.values()) for index in range(5)]
    print(f"{'total (' + str(sums[0]) + ')':<26}{sums[1]:>10}{sums[2]:>10}{sums[3]:>10}{sums[4]:>10}")
    last_unknown = max(count[3] for count in counts.values())
    if last_unknown:
        print(f"sram edges: edges that met an unknown chip enable are not judged, and the last of them was "
              f"an SRAM's edge {last_unknown}")

    # VERDICT
    without = sums[3]
    holding = sum(1 for total, enabled, unknown, _ in counts.values() if total - enabled - unknown)
    if not without:
        print(f"sram edges: target met, no edge without chip enable at any of {len(counts)} SRAMs")
        return
    message = f"{without} edges without chip enable at {holding} of {len(counts)} SRAMs, where the target is none"
    if args.report_only:
        print(f"sram edges: TARGET MISSED, {message} (reported only)")
        return
    raise CheckError(f"target missed, {message}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, simulation.SimulationError, design_files.FormatError) as error:
        sys.exit(f"sram edges: {error}")
