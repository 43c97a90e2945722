"""Cycles with chip enable and with write enable that a run should give each
SRAM, from the events seen at the ports and the figures of the
specification's SRAM accesses."""

import collections
import pathlib
import re

FIGURES = pathlib.Path(__file__).with_name("sram_accesses.tsv")
EVENT_HEADER = ["event", "lanes", "srams", "enabled", "written"]
TIMING_HEADER = ["timing", "lanes", "cycles"]
TIMING = ("search", "golden", "hypothesis", "block", "launch", "read", "twiddle", "write", "reset")
PORT_LINE = re.compile(r"^gating port: (\d+) (\S+)(?: (.*))?$", re.M)

# Registers and windows, as byte addresses
CONTROL = 0x004
GRID_COUNT = 0x028
BLOCKS = 0x030
EVALUATIONS = 0x044
MEM_ADDRESS = 0x080
OKAY = 0
BEATS = 1280
DEFAULTS = {GRID_COUNT: 101, BLOCKS: 3, MEM_ADDRESS: 0}
FIELDS = {GRID_COUNT: 0x3FF, BLOCKS: 0x3, MEM_ADDRESS: 0xFFF}


class RuleError(Exception):
    pass


def srams(lanes):
    return ([f"CAP{number}" for number in range(5)] + [f"WS{number}" for number in range(8)] +
            [f"TW{number}" for number in range(lanes)])


def port_value(text, base=10):
    try:
        return int(text, base)
    except ValueError:
        raise RuleError(f"unparsed value {text} in a port event") from None


def word(address):
    return address & 0xFFC


def memory_window(address):
    return word(address) >> 4 == 0x09


def twiddle_window(address):
    return address >= 0x800


# FIGURE TABLE

class Figures:
    def __init__(self, path, events, timing):
        self.path = path
        self.events = events
        self.timing = timing

    def of(self, event, lanes):
        try:
            return self.events[event, lanes]
        except KeyError:
            raise RuleError(f"{self.path} gives no figures for {event} at {lanes} lanes") from None

    def cycles(self, name, lanes):
        try:
            return self.timing[name, lanes]
        except KeyError:
            raise RuleError(f"{self.path} gives no {name} timing at {lanes} lanes") from None


def read_figures(path, overrides=()):
    """The table of figures, with overrides EVENT:SRAM:ENABLED:WRITTEN applied
    at both lane counts."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise RuleError(f"cannot read the figure table {path}: {error}") from None
    events = {}
    timing = {}
    section = None
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields in (EVENT_HEADER, TIMING_HEADER):
            section = fields[0]
            continue
        try:
            lane_counts = [int(lanes) for lanes in fields[1].split()]
            if section == "event" and len(fields) == 5:
                names = [] if fields[2] == "-" else fields[2].split()
                figure = (int(fields[3]), int(fields[4]))
                for lanes in lane_counts:
                    table = events.setdefault((fields[0], lanes), {})
                    for name in names:
                        if name in table:
                            raise ValueError(f"{name} twice")
                        table[name] = figure
            elif section == "timing" and len(fields) == 3 and fields[0] in TIMING:
                for lanes in lane_counts:
                    if (fields[0], lanes) in timing:
                        raise ValueError("given twice")
                    timing[fields[0], lanes] = int(fields[2])
            else:
                raise ValueError("no such row")
            if not lane_counts or min(lane_counts) < 1:
                raise ValueError("no lane count")
        except (ValueError, IndexError) as error:
            raise RuleError(f"{path}:{number}: unparsed line: {line} ({error})") from None
    if not events or not timing:
        raise RuleError(f"{path}: no event or timing table")

    for override in overrides:
        try:
            event, name, enabled, written = override.split(":")
            figure = (int(enabled), int(written))
        except ValueError:
            raise RuleError(f"unparsed override {override} (EVENT:SRAM:ENABLED:WRITTEN)") from None
        changed = [table for (key, _), table in events.items() if key == event and name in table]
        if not changed:
            raise RuleError(f"override {override}: {path} has no {event} row for {name}")
        for table in changed:
            table[name] = figure
    return Figures(path, events, timing)


# PORT EVENTS

def port_events(log):
    """Events by kind, each a list of (edge, fields)."""
    events = collections.defaultdict(list)
    for match in PORT_LINE.finditer(log):
        events[match.group(2)].append((int(match.group(1)), (match.group(3) or "").split()))
    if not events:
        raise RuleError("the run printed no port events")
    if events["irregular"]:
        raise RuleError(f"bus edges not every other core edge from edge {events['irregular'][0][0]}")
    return events


def core_resets(events):
    """Core reset windows (first edge, last edge) from the low samples of
    rst_n, by the interface's Reset timing: a sample is taken by the bus edge
    at or after it, the reset starts one bus cycle later, and it ends on the
    first bus edge of a bus cycle without a low sample."""
    low = {edge for edge, _ in events["rst_n"]}
    bus_parity = {edge % 2 for edge, fields in events["rst_n"] if fields == ["1"]}
    if len(bus_parity) > 1:
        raise RuleError("rst_n low samples on bus edges of both parities")
    parity = bus_parity.pop() if bus_parity else 0
    windows = []
    hold = reset = False
    edge = None
    for sample in sorted(low):
        bus = sample if sample % 2 == parity else sample + 1
        if edge is not None and bus <= edge:
            continue
        edge = bus
        while True:
            low_seen = edge in low or edge - 1 in low
            hold, reset, was = low_seen or (hold and not reset), hold and (low_seen or not reset), reset
            if reset and not was:
                windows.append([edge, None])
            if was and not reset:
                windows[-1][1] = edge
            if not hold and not reset:
                break
            edge += 2
    return [tuple(window) for window in windows]


def transfers(events):
    """Writes as (accept edge, address, data, response) and reads as
    (accept edge, address, response, data), the fields after the address as
    printed. A response is None where a bus reset dropped it after the
    register file had acted."""
    bus_resets = sorted(edge for edge, _ in events["aresetn"])
    timeline = []
    for kind in ("aw", "w", "ar", "b", "r"):
        for edge, fields in events[kind]:
            timeline.append((edge, kind, fields))
    for edge in bus_resets:
        timeline.append((edge, "aresetn", []))
    order = {"b": 0, "r": 0, "aw": 1, "w": 1, "ar": 1, "aresetn": 2}
    timeline.sort(key=lambda item: (item[0], order[item[1]]))

    writes = []
    reads = []
    address = data = None
    write_waiting = None
    read_waiting = None
    for edge, kind, fields in timeline:
        if kind == "b":
            if write_waiting is None or edge != write_waiting[0] + 4:
                raise RuleError(f"write response on bus edge {edge} that no accepted write explains")
            writes.append((*write_waiting, fields[0]))
            write_waiting = None
        elif kind == "r":
            if read_waiting is None or edge != read_waiting[0] + 8:
                raise RuleError(f"read response on bus edge {edge} that no accepted read explains")
            reads.append((*read_waiting, fields[0], fields[1]))
            read_waiting = None
        elif kind == "aresetn":
            # A write acts, and a read is taken, on the bus edge after its
            # acceptance; a bus reset from then on drops only the response.
            if write_waiting is not None and edge >= write_waiting[0] + 2:
                writes.append((*write_waiting, None))
            if read_waiting is not None and edge >= read_waiting[0] + 2:
                reads.append((*read_waiting, None, None))
            address = data = write_waiting = read_waiting = None
        elif kind == "aw":
            address = (edge, port_value(fields[0], 16))
        elif kind == "w":
            data = (edge, fields[0])
        else:
            read_waiting = (edge, port_value(fields[0], 16))
        if kind in ("aw", "w") and address and data:
            write_waiting = (max(address[0], data[0]), address[1], data[1])
            address = data = None
    for waiting, name in ((write_waiting, "write"), (read_waiting, "read")):
        if waiting is not None:
            raise RuleError(f"the {name} of 0x{waiting[1]:03x} accepted on bus edge {waiting[0]} has no response")
    return writes, reads


# TRANSFORM SCHEDULE

def parity(value):
    return bin(value).count("1") & 1


def hypothesis_accesses(lanes, blocks, last_cycle, figures):
    """Accesses of one hypothesis's transform in its cycles 0 to last_cycle,
    cycle 0 being the one that starts on the edge that launches it. The
    passes, halves and banks are those of the specification's Memories and
    Schedule."""
    read = figures.cycles("read", lanes)
    twiddle = figures.cycles("twiddle", lanes)
    write = figures.cycles("write", lanes)
    counts = collections.defaultdict(lambda: [0, 0])

    def access(name, cycle, written=False):
        if cycle <= last_cycle:
            counts[name][0] += 1
            counts[name][1] += written

    issue = 0
    phases = (0,) if lanes == 4 else (0, 1)
    for block in range(blocks):
        for pass_number in range(1, 24):
            chirp = pass_number == 12
            for polarization in (0, 1):
                read_base = 4 * polarization + (2 if pass_number % 2 else 0)
                write_base = 4 * polarization + (0 if pass_number % 2 else 2)
                for count in range(512 if chirp else 256):
                    for phase in phases:
                        if issue + min(read, twiddle) > last_cycle:
                            return counts
                        swap = parity(count)
                        if phase == 0 and pass_number == 1:
                            access(f"CAP{block}", issue + read)
                            access(f"CAP{block + 1}", issue + read)
                        elif phase == 0:
                            for bank in (swap,) if chirp else (0, 1):
                                access(f"WS{read_base + bank}", issue + read)
                        if lanes == 4 or phase == 1:
                            for bank in (swap,) if chirp else (0, 1):
                                access(f"WS{write_base + bank}", issue + write, written=True)
                        if polarization == 1 and pass_number == 23 and (lanes == 4 or phase == 0):
                            access(f"WS{(1 - (count >> 7 & 1)) ^ swap}", issue + write)
                        for table in range(lanes):
                            access(f"TW{table}", issue + twiddle)
                        issue += 1
    return counts


# DERIVATION

class Expected:
    def __init__(self, lanes, figures):
        self.lanes = lanes
        self.figures = figures
        self.counts = {name: [0, 0] for name in srams(lanes)}
        self.tally = collections.Counter()

    def add(self, event, times=1):
        for name, (enabled, written) in self.figures.of(event, self.lanes).items():
            if name not in self.counts:
                raise RuleError(f"{self.figures.path} gives {event} a figure for {name}, which {self.lanes} lanes lack")
            self.counts[name][0] += times * enabled
            self.counts[name][1] += times * written
        self.tally[event] += times

    def add_counts(self, counts):
        for name, (enabled, written) in counts.items():
            self.counts[name][0] += enabled
            self.counts[name][1] += written

    def hypotheses(self, number, blocks):
        for block in range(blocks):
            self.add("block", number)
            self.add(f"block{block}", number)
        self.tally["hypotheses"] += number

    def summary(self):
        def some(number, one, many):
            return f"{number:,} {one if number == 1 else many}"

        beats = sum(self.tally[f"beat{store}"] for store in range(5))
        memory = sum(self.tally[f"memory{store}"] for store in range(16))
        return ", ".join([
            some(self.tally["searches"], "search", "searches") + f" ({self.tally['reset searches']} cut by a core reset)",
            some(self.tally["hypotheses"], "hypothesis", "hypotheses"),
            some(self.tally["block"], "hypothesis-block", "hypothesis-blocks"),
            f"{self.tally['partial cycles']:,} cycles of a hypothesis cut by a reset",
            some(beats, "beat", "beats"),
            some(memory, "MEM_DATA read", "MEM_DATA reads"),
            some(self.tally["twiddle_read"], "TWIDDLE read", "TWIDDLE reads"),
            some(self.tally["twiddle_pair"], "twiddle pair", "twiddle pairs"),
            some(self.tally["evaluations"], "EVALUATIONS read", "EVALUATIONS reads") + " checked"])


def expected_counts(log, lanes, figures):
    """Each SRAM's expected (enabled, written) cycles and the Expected that
    holds the events, or a RuleError for a run that the rules do not cover."""
    events = port_events(log)
    resets = core_resets(events)
    writes, reads = transfers(events)
    expected = Expected(lanes, figures)
    block_cycles = figures.cycles("block", lanes)

    # TIMELINE
    # Writes act on the bus edge after their acceptance, a core reset loads
    # the defaults on the edge after its first, a read takes MEM_ADDRESS as
    # it stands after the edge that decodes it, and a beat or the end of a
    # search on its own edge.
    timeline = []
    for write in writes:
        timeline.append((write[0] + 2, 1, "write", write))
    for first, last in resets:
        timeline.append((first, 2, "reset", (first, last)))
    for read in reads:
        timeline.append((read[0] + 2, 3, "read", read))
    for edge, _ in events["beat"]:
        timeline.append((edge, 0, "beat", edge))
    for edge, _ in events["estimate_valid"]:
        timeline.append((edge - 1, 0, "valid", edge - 1))
    timeline.sort(key=lambda item: item[:2])

    registers = dict(DEFAULTS)
    capture = None                 # beats taken since the capture's start
    search_after_capture = False
    search = None                  # start edge, blocks and grid points of the search under way
    ended = None                   # hypotheses of the last search that ended, until the next start or reset

    def start_search(edge):
        nonlocal search, ended
        search = (edge, registers[BLOCKS] + 1, max(1, registers[GRID_COUNT]))
        ended = None
        expected.tally["searches"] += 1

    for edge, _, kind, item in timeline:
        if kind == "write":
            accepted, address, data, response = item
            if response is None:
                if word(address) in (CONTROL, GRID_COUNT, BLOCKS, MEM_ADDRESS) or twiddle_window(address):
                    raise RuleError(f"a bus reset dropped the response of a write to 0x{address:03x} accepted on "
                                    f"bus edge {accepted}, so its effect is not known")
                continue
            if port_value(response) != OKAY:
                continue
            if word(address) in FIELDS:
                registers[word(address)] = port_value(data, 16) & FIELDS[word(address)]
            elif word(address) == CONTROL and port_value(data, 16) & 1:
                capture = 0
                search_after_capture = bool(port_value(data, 16) & 2)
                ended = None
            elif word(address) == CONTROL and port_value(data, 16) & 2:
                start_search(accepted)
            elif twiddle_window(address) and address >> 2 & 1:
                expected.add("twiddle_pair")

        elif kind == "reset":
            first, last = item
            if last is None:
                raise RuleError(f"the core reset from edge {first} does not end within the run")
            if search is not None:
                cut_search(expected, figures, search, first, lanes, block_cycles)
            registers = dict(DEFAULTS)
            capture = search = ended = None
            search_after_capture = False

        elif kind == "read":
            accepted, address, response, data = item
            if word(address) == EVALUATIONS and response is not None and port_value(response) == OKAY:
                if ended is not None and port_value(data, 16) != ended:
                    raise RuleError(f"EVALUATIONS reads {port_value(data, 16)} on bus edge {accepted + 8}, but the "
                                    f"length of the search before gives {ended} hypotheses")
                expected.tally["evaluations"] += ended is not None
            if not (memory_window(address) or twiddle_window(address)):
                continue
            if response is None:
                raise RuleError(f"a bus reset dropped the response of a read of 0x{address:03x} accepted on bus edge "
                                f"{accepted}, so its effect is not known")
            if port_value(response) != OKAY:
                continue
            if any(first <= accepted + 8 and last >= accepted for first, last in resets):
                raise RuleError(f"the read of 0x{address:03x} accepted on bus edge {accepted} meets a core reset")
            if twiddle_window(address):
                expected.add("twiddle_read")
            else:
                expected.add(f"memory{registers[MEM_ADDRESS] >> 8}")

        elif kind == "beat":
            if capture is None or capture >= BEATS:
                raise RuleError(f"beat accepted on edge {edge} outside a capture")
            expected.add(f"beat{capture // 256}")
            capture += 1
            if capture == BEATS and search_after_capture:
                start_search(edge)

        else:
            if search is None:
                raise RuleError(f"estimate_valid raised on edge {edge} without a search under way")
            start, blocks, _ = search
            length = edge - start
            period = block_cycles * blocks + figures.cycles("hypothesis", lanes)
            hypotheses, rest = divmod(length - figures.cycles("search", lanes), period)
            if hypotheses < 1 or rest > figures.cycles("golden", lanes):
                raise RuleError(f"a search of {length} core cycles from edge {start} with {blocks} blocks fits no "
                                f"number of hypotheses")
            expected.hypotheses(hypotheses, blocks)
            search = None
            ended = hypotheses

    if search is not None:
        raise RuleError(f"the search started on edge {search[0]} neither ends nor meets a core reset")
    return {name: tuple(value) for name, value in expected.counts.items()}, expected


def cut_search(expected, figures, search, first, lanes, block_cycles):
    """A search that a core reset starting on edge first ends: the grid's
    hypotheses launch one period apart, and the stores keep every access of
    the cycles up to the one that ends on edge first + reset."""
    start, blocks, grid_points = search
    period = block_cycles * blocks + figures.cycles("hypothesis", lanes)
    launch = start + figures.cycles("launch", lanes)
    last_edge = first + figures.cycles("reset", lanes)
    expected.tally["reset searches"] += 1
    if last_edge <= launch:
        return
    complete, cycles = divmod(last_edge - launch, period)
    if complete >= grid_points:
        raise RuleError(f"the core reset on edge {first} ends the search from edge {start} after its grid of "
                        f"{grid_points} points, where the rules give no timing")
    expected.hypotheses(complete, blocks)
    expected.add_counts(hypothesis_accesses(lanes, blocks, cycles - 1, figures))
    expected.tally["partial cycles"] += cycles
