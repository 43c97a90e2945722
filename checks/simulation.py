"""Runs a bench through the simulator command that the make include gives."""

import pathlib
import re
import shlex
import subprocess

FLAVORS = re.compile(r"_ASAP7_75t_(?:L|SL)\b")


class SimulationError(Exception):
    pass


def netlist_copy(netlist, work):
    """The kit has behavioural models of its RVT cells only, and the three
    flavors share their logic, so the copy names every cell's RVT twin."""
    try:
        text = pathlib.Path(netlist).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise SimulationError(f"cannot read {netlist}: {error}") from None
    copy = pathlib.Path(work) / "netlist.v"
    copy.write_text(FLAVORS.sub("_ASAP7_75t_R", text))
    return copy


def run(template, sources, top, plusargs, work, timeout, cwd=None):
    """Return the exit code and the log of one run of the bench, run in cwd
    (the work folder unless given) for a bench that reads files there."""
    for placeholder in ("{files}", "{top}", "{plusargs}"):
        if placeholder not in template:
            raise SimulationError(f"the simulator command has no {placeholder}: {template}")
    work = pathlib.Path(work)
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "sources.f"
    lines = []
    for source in sources:
        path = pathlib.Path(source)
        if not path.is_file():
            raise SimulationError(f"cannot read {source}")
        lines.append(f"{path.resolve()}\n")
    listing.write_text("".join(lines))

    command = (template.replace("{files}", str(listing.resolve()))
               .replace("{top}", top)
               .replace("{plusargs}", " ".join(plusargs)))
    log_path = work / "simulation.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command), cwd=cwd or work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise SimulationError(f"no simulator: {command.split()[0]}") from None
    except subprocess.TimeoutExpired:
        raise SimulationError(f"the simulation ran over {timeout} s (log {log_path})") from None
    return result.returncode, log_path.read_text(errors="replace")
