"""Bit-exact reference model of the chromatic-dispersion estimator.

Points are int64 arrays of shape (..., 2048, 2), column 0 the I part and
column 1 the Q part. Leading dimensions are carried through every function,
so both polarizations, several blocks or several hypotheses can go through
one call. A record is the pair (x, y) that format_samples returns, each of
shape (5120, 2) with the 8-bit sample values.
"""

from dataclasses import dataclass, field

import numpy as np

POINTS = 2048
SPAN_TOP = 1024
RECORD_TIMES = 5120
BEATS = 1280
KEPT = slice(512, 1536)
MASK20 = (1 << 20) - 1
MASK40 = (1 << 40) - 1
GOLDEN_16 = 25032
GOLDEN_BOUND = 32

# Defaults for 1550 nm and 64 GSa/s, derived in generate_cases.py
DEFAULT_CHIRP_SCALE = 281963244
DEFAULT_RADIUS = 74441

FORWARD = "forward"
INVERSE = "inverse"


# FIXED-POINT PRIMITIVES

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return np.clip(value, -32768, 32767)


def wrap20(value):
    return ((int(value) + (1 << 19)) & MASK20) - (1 << 19)


def bit_reverse(value, bits):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for bit in range(bits):
        result |= ((value >> bit) & 1) << (bits - 1 - bit)
    return result


BITREV11 = bit_reverse(np.arange(POINTS), 11)


# TWIDDLES

def twiddle_table():
    """Return (C, S), the 512-entry quarter-wave table as int64 arrays."""
    index = np.arange(512)
    cosine = np.minimum(32767, np.round(32768 * np.cos(2 * np.pi * index / 2048)))
    sine = np.round(32768 * np.sin(2 * np.pi * index / 2048))
    return cosine.astype(np.int64), sine.astype(np.int64)


TABLE = twiddle_table()


def twiddle(e, C, S):
    """Return (c, s) for exponent e (any int array), folded from the table."""
    e = np.asarray(e, dtype=np.int64) & 2047
    entry = e & 511
    quadrant = e >> 9
    cosine = C[entry]
    sine = S[entry]
    c = np.choose(quadrant, [cosine, -sine, -cosine, sine])
    s = np.choose(quadrant, [sine, cosine, -sine, -cosine])
    return c, s


def table_words(C, S):
    """Return the 512 table entries as 32-bit words {S, C}."""
    return [((int(s) & 0xFFFF) << 16) | (int(c) & 0xFFFF) for c, s in zip(C, S)]


# SAMPLE FORMAT


def format_samples(beats):
    """Split 1,280 beats (128-bit ints) into x and y, each (5120, 2) int64."""
    if len(beats) != BEATS:
        raise ValueError(f"expected {BEATS} beats, got {len(beats)}")
    raw = np.zeros((RECORD_TIMES, 4), dtype=np.int64)
    for number, beat in enumerate(beats):
        for time in range(4):
            word = (int(beat) >> (32 * time)) & 0xFFFFFFFF
            raw[4 * number + time] = [(word >> (8 * lane)) & 0xFF for lane in range(4)]
    raw = ((raw ^ 0x80) - 0x80).astype(np.int64)
    return raw[:, 0:2].copy(), raw[:, 2:4].copy()


def pack_samples(x, y):
    """Inverse of format_samples: 1,280 beats as Python ints."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    lanes = np.stack([x[:, 0], x[:, 1], y[:, 0], y[:, 1]], axis=1) & 0xFF
    words = lanes[:, 0] | (lanes[:, 1] << 8) | (lanes[:, 2] << 16) | (lanes[:, 3] << 24)
    beats = []
    for number in range(BEATS):
        beat = 0
        for time in range(4):
            beat |= int(words[4 * number + time]) << (32 * time)
        beats.append(beat)
    return beats


# PASSES

def stage_exponents(span, direction):
    """Exponent of every butterfly of one stage, shape (groups, span)."""
    groups = POINTS // (2 * span)
    if direction == FORWARD:
        offset = np.arange(span) * (SPAN_TOP // span)
        return np.broadcast_to(offset, (groups, span))
    bits = (SPAN_TOP // span).bit_length() - 1
    group = bit_reverse(np.arange(groups), bits)
    exponent = (-span * group) % 2048
    return np.broadcast_to(exponent[:, None], (groups, span))


def stage(points, span, direction, table=None):
    """One butterfly pass over points (..., 2048, 2).

    span is 1,024 down to 1 for the forward stages and 1 up to 1,024 for the
    inverse ones. Point n is paired with n + span where n mod 2 span < span.
    """
    C, S = TABLE if table is None else table
    points = np.asarray(points, dtype=np.int64)
    lead = points.shape[:-2]
    groups = POINTS // (2 * span)
    pairs = points.reshape(lead + (groups, 2, span, 2))
    upper = pairs[..., 0, :, :]
    lower = pairs[..., 1, :, :]
    total = upper + lower
    diff = upper - lower

    c, s = twiddle(stage_exponents(span, direction), C, S)
    product = np.stack([diff[..., 0] * c + diff[..., 1] * s,
                        diff[..., 1] * c - diff[..., 0] * s], axis=-1)

    if direction == FORWARD:
        first = rnd(total, 1)
        second = sat16(rnd(product, 16))
    elif direction == INVERSE:
        first = sat16(total)
        second = sat16(rnd(product, 15))
    else:
        raise ValueError(direction)
    return np.stack([first, second], axis=-3).reshape(points.shape)


def forward(points, table=None, shift=7):
    """Forward stages 1 to 11 on 8-bit samples (..., 2048, 2).

    The samples are formatted to 16 bits (x << shift) first. The result is
    the spectrum divided by 2,048 in bit-reversed order.
    """
    data = np.asarray(points, dtype=np.int64) << shift
    span = SPAN_TOP
    while span >= 1:
        data = stage(data, span, FORWARD, table)
        span //= 2
    return data


def inverse(points, table=None):
    """Inverse stages 13 to 23, bit-reversed input to natural output."""
    data = np.asarray(points, dtype=np.int64)
    span = 1
    while span <= SPAN_TOP:
        data = stage(data, span, INVERSE, table)
        span *= 2
    return data


# CHIRP

def chirp_coefficient(D, scale):
    """c40 from a dispersion (ps/nm) and CHIRP_SCALE, in 2^-40 turns."""
    D = np.asarray(D, dtype=np.int64)
    c40 = ((D * np.int64(scale) + (1 << 15)) >> 16) & MASK40
    return int(c40) if c40.ndim == 0 else c40


def signed_bin(n):
    k = BITREV11[np.asarray(n, dtype=np.int64) & 2047]
    return np.where(k >= 1024, k - 2048, k)


def chirp_exponent(n, c40):
    """Exponent of the chirp at forward-output address n."""
    k = signed_bin(n)
    phase = (np.asarray(c40, dtype=np.int64) * (k * k)) & MASK40
    exponent = (-((phase + (1 << 28)) >> 29)) & 2047
    return int(exponent) if exponent.ndim == 0 else exponent


def chirp(points, c40, table=None):
    """Pass 12 on forward output (..., 2048, 2).

    c40 is a scalar or an array that broadcasts against the leading
    dimensions of points, for example shape (H, 1) for points of shape
    (H, 2, 2048, 2) to give each hypothesis its own coefficient.
    """
    C, S = TABLE if table is None else table
    points = np.asarray(points, dtype=np.int64)
    c40 = np.asarray(c40, dtype=np.int64)
    c, s = twiddle(chirp_exponent(np.arange(POINTS), c40[..., None]), C, S)
    real = points[..., 0] * c + points[..., 1] * s
    imag = points[..., 1] * c - points[..., 0] * s
    return sat16(rnd(np.stack([real, imag], axis=-1), 15))


# COST

def block_cost(x_out, y_out, R):
    """Cost of one block's outputs (..., 2048, 2) over the kept half."""
    x_kept = np.asarray(x_out, dtype=np.int64)[..., KEPT, :]
    y_kept = np.asarray(y_out, dtype=np.int64)[..., KEPT, :]
    power = (x_kept * x_kept).sum(axis=-1) + (y_kept * y_kept).sum(axis=-1)
    error = (power >> 10) - int(R)
    cost = (error * error).sum(axis=-1)
    return int(cost) if np.ndim(cost) == 0 else cost


def block_samples(record, block):
    x, y = record
    times = slice(1024 * block, 1024 * block + POINTS)
    return np.stack([np.asarray(x)[times], np.asarray(y)[times]])


def spectra(record, blocks, table=None):
    """Forward output of blocks 0 to blocks-1, shape (blocks, 2, 2048, 2)."""
    samples = np.stack([block_samples(record, block) for block in range(blocks)])
    return forward(samples, table)


def evaluate(spectrum, c40, R, table=None, chunk=16):
    """Costs of several hypotheses on precomputed forward output.

    spectrum is (blocks, 2, 2048, 2) and c40 a 1-D array. Returns the costs
    and the last block's outputs (hypotheses, 2, 2048, 2).
    """
    c40 = np.atleast_1d(np.asarray(c40, dtype=np.int64))
    costs = np.zeros(len(c40), dtype=np.int64)
    outputs = np.zeros((len(c40), 2, POINTS, 2), dtype=np.int64)
    for first in range(0, len(c40), chunk):
        part = c40[first:first + chunk]
        data = chirp(spectrum[None], part[:, None, None], table)
        data = inverse(data, table)
        cost = block_cost(data[:, :, 0], data[:, :, 1], R)
        costs[first:first + chunk] = np.asarray(cost).sum(axis=1)
        outputs[first:first + chunk] = data[:, -1]
    return costs, outputs


def hypothesis(record, D, scale, R, blocks, table=None):
    """Cost of one dispersion over blocks (1 to 4) and the last block's output."""
    spectrum = spectra(record, blocks, table)
    costs, outputs = evaluate(spectrum, [chirp_coefficient(wrap20(D), scale)], R, table)
    return int(costs[0]), outputs[0, 0], outputs[0, 1]


# WORKING STORE

def working_location(n, polarization, half):
    """(SRAM number 0 to 7, address, slot) of point n; polarization 'x' or 'y', half 'A' or 'B'."""
    word = int(n) >> 2
    bank = bin(word).count("1") & 1
    pair = {("x", "A"): 0, ("x", "B"): 2, ("y", "A"): 4, ("y", "B"): 6}[(polarization, half)]
    return pair + bank, word >> 1, int(n) & 3


# SEARCH

@dataclass
class SearchResult:
    estimate: int
    evaluations: int
    last_dispersion: int
    last_cost: int
    best_cost: int
    trace: list = field(default_factory=list)
    x_out: np.ndarray = None
    y_out: np.ndarray = None
    grid_points: int = 0
    golden_points: int = 0
    rounds: int = 0
    bounded: bool = False
    final_compares: int = 0
    cycles: dict = None


def golden_step(width):
    return (width * GOLDEN_16 + 32768) >> 16


def run_search(evaluate_hypotheses, registers):
    """Grid and golden-section search over any cost function.

    evaluate_hypotheses takes a list of dispersions and returns their costs
    in order. Returns a SearchResult without outputs.
    """
    start = wrap20(registers["GRID_START"])
    step = registers["GRID_STEP"] & 0xFFFF
    count = (registers["GRID_COUNT"] & 0x3FF) or 1
    tolerance = registers["TOLERANCE"] & 0xFFFF
    trace = []

    def run(dispersions):
        costs = [int(cost) for cost in evaluate_hypotheses(dispersions)]
        trace.extend(zip(dispersions, costs))
        return costs

    def width(low, high):
        return (high - low) & MASK20

    # Coarse grid
    grid = [wrap20(start + index * step) for index in range(count)]
    best_cost, middle = min(zip(run(grid), grid))
    low = wrap20(middle - step)
    high = wrap20(middle + step)

    # Golden section
    golden = width(low, high) > tolerance
    rounds = 0
    bounded = False
    if golden:
        length = width(low, high)
        x1 = wrap20(low + golden_step(length))
        x2 = wrap20(high - golden_step(length))
        f1, f2 = run([x1, x2])
        for _ in range(GOLDEN_BOUND):
            rounds += 1
            if f1 <= f2:
                high, x2, f2 = x2, x1, f1
                if width(low, high) <= tolerance:
                    break
                x1 = wrap20(low + golden_step(width(low, high)))
                (f1,) = run([x1])
            else:
                low, x1, f1 = x1, x2, f2
                if width(low, high) <= tolerance:
                    break
                x2 = wrap20(high - golden_step(width(low, high)))
                (f2,) = run([x2])
        else:
            bounded = True

    # Estimate
    candidates = []
    inside = width(low, middle) <= width(low, high)
    if inside:
        candidates.append((best_cost, middle))
    if golden:
        candidates += [(f1, x1), (f2, x2)]
    estimate_cost, estimate = min(candidates)

    return SearchResult(
        estimate=estimate,
        evaluations=len(trace),
        last_dispersion=trace[-1][0],
        last_cost=trace[-1][1],
        best_cost=estimate_cost,
        trace=trace,
        grid_points=count,
        golden_points=len(trace) - count,
        rounds=rounds,
        bounded=bounded,
        final_compares=(2 if inside else 1) if golden else 0,
    )


# SEARCH LENGTH
# Core cycles from the search's start at the ports to the edge that raises
# estimate_valid, counted over the sequencer's states. Only the passes
# depend on the lane count.
LANE_COUNTS = (4, 2)
BLOCK_LANE_CYCLES = 49152       # 2 x (22 x 1024 + 2048), butterflies and chirp points
TRANSFORM_TAIL = 15             # last pass's drain and the cost's offset
HYPOTHESIS_STEPS = 25           # evaluate, chirp multiply, launch, wait, compare, decide
GOLDEN_STEP_CYCLES = 22         # multiply, step and point
ROUND_CYCLES = 4                # loop, compare, decide and width
FINAL_COMPARE_CYCLES = 2
SEARCH_STEPS = 6                # start, bracket, first width, final and finish


def transform_cycles(blocks, lanes=4):
    """Cycles of one hypothesis in the transform, from start to done."""
    return BLOCK_LANE_CYCLES // lanes * blocks + TRANSFORM_TAIL


def search_cycles(result, blocks, lanes=4):
    """Length of a search in core cycles, from its SearchResult, the block count (1 to 4) and the lanes."""
    golden_steps = max(result.golden_points - 1, 0)
    return (SEARCH_STEPS
            + result.evaluations * (transform_cycles(blocks, lanes) + HYPOTHESIS_STEPS)
            + golden_steps * GOLDEN_STEP_CYCLES
            + result.rounds * ROUND_CYCLES
            + int(result.bounded)
            + result.final_compares * FINAL_COMPARE_CYCLES)


def search(record, registers, table=None):
    """Search a record as the sequencer does.

    registers maps GRID_START, GRID_STEP, GRID_COUNT, TOLERANCE, BLOCKS,
    RADIUS and CHIRP_SCALE to their register values (BLOCKS is blocks less
    one). The result carries every evaluation in order (trace), the last
    hypothesis's outputs for its last block (x_out, y_out, natural order) and
    the search's length in core cycles for each lane count (cycles).
    """
    blocks = (registers["BLOCKS"] & 3) + 1
    radius = registers["RADIUS"] & 0xFFFFFF
    scale = registers["CHIRP_SCALE"] & 0xFFFFFFFF
    spectrum = spectra(record, blocks, table)
    last = {}

    def evaluate_hypotheses(dispersions):
        c40 = chirp_coefficient(np.array(dispersions), scale)
        costs, outputs = evaluate(spectrum, c40, radius, table)
        last["output"] = outputs[-1]
        return costs

    result = run_search(evaluate_hypotheses, registers)
    result.x_out = last["output"][0]
    result.y_out = last["output"][1]
    result.cycles = {lanes: search_cycles(result, blocks, lanes) for lanes in LANE_COUNTS}
    return result
