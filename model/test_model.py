#!/usr/bin/env python3
"""Checks of the reference model against floating point and of its search."""

import argparse
import filecmp
import importlib.util
import multiprocessing
import os
import sys
import tempfile
import time
import traceback

# One thread a process, because the machine is shared
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
PROCESSES = 2
MISS_BAR = 500           # ps/nm, an estimate further off is a miss
ERROR_BAR = 250          # ps/nm, for the estimate-error and grid-end tests
STUDY_SNR_DB = (20.0, 12.0)
MONTE_CARLO_SNR_DB = 12.0

model = None
cases = None


def load(model_path):
    """Import cd_model (or a scratch copy of it) and the generator on top of it."""
    global model, cases
    spec = importlib.util.spec_from_file_location("cd_model", model_path)
    model = importlib.util.module_from_spec(spec)
    sys.modules["cd_model"] = model
    spec.loader.exec_module(model)
    sys.path.insert(0, HERE)
    import generate_cases
    cases = generate_cases


def complex_of(points):
    return points[..., 0] + 1j * points[..., 1]


def synthetic_blocks(count, seed):
    """Realistic 8-bit blocks: dispersed records cut into their four blocks."""
    blocks = []
    for number in range(count // 4):
        record = cases.synthesize(seed + number, 5000 * number, 15.0)
        for block in range(4):
            blocks.extend(model.block_samples(record, block))
    return np.array(blocks)


# R1: TRANSFORMS AGAINST FLOATING POINT

def test_twiddles(figures):
    C, S = model.twiddle_table()
    exponent = np.arange(2048)
    c, s = model.twiddle(exponent, C, S)
    angle = 2 * np.pi * exponent / 2048
    error = max(np.abs(c - 32768 * np.cos(angle)).max(), np.abs(s - 32768 * np.sin(angle)).max())
    figures.append(f"twiddle fold: largest error {error:.3f} LSB against 32768 cos and sin")
    return error <= 1.0


def test_forward(figures):
    samples = synthetic_blocks(16, 11)
    rng = np.random.default_rng(12)
    samples = np.concatenate([samples, rng.integers(-128, 128, (16, 2048, 2))])
    spectrum = model.forward(samples)
    reference = np.fft.fft(complex_of(samples) * 128, axis=-1)[..., model.BITREV11] / 2048
    error = np.abs(complex_of(spectrum) - reference)
    rms = np.sqrt(np.mean(error ** 2))
    figures.append(f"forward against fft/2048 (bit-reversed), 32 blocks: error rms {rms:.3f} LSB, "
                   f"largest {error.max():.2f} LSB, output rms {np.sqrt(np.mean(np.abs(reference) ** 2)):.1f} LSB")
    return rms <= 1.5 and error.max() <= 6.0


def test_inverse(figures):
    samples = synthetic_blocks(16, 21)
    spectrum = model.forward(samples)
    natural = complex_of(spectrum)[..., np.argsort(model.BITREV11)]
    reference = np.fft.ifft(natural, axis=-1) * 2048
    output = model.inverse(spectrum)
    error = np.abs(complex_of(output) - reference)
    rms = np.sqrt(np.mean(error ** 2))
    kept = np.abs(complex_of(output) - complex_of(samples) * 128)[..., model.KEPT]
    figures.append(f"inverse against ifft*2048 of the same input, 16 blocks: error rms {rms:.2f} LSB, "
                   f"largest {error.max():.1f} LSB, output rms {np.sqrt(np.mean(np.abs(reference) ** 2)):.0f} LSB")
    figures.append(f"forward then inverse against the input << 7, kept half: error rms "
                   f"{np.sqrt(np.mean(kept ** 2)):.1f} LSB, largest {kept.max():.1f} LSB")
    return rms <= 30 and error.max() <= 150


def test_chirp(figures):
    spectrum = model.forward(synthetic_blocks(4, 31))
    bins = model.signed_bin(np.arange(2048)).astype(float)
    worst = 0.0
    for D in (-20000, 0, 1, 12345, 25000, 50000, 131071):
        c40 = int(model.chirp_coefficient(D, model.DEFAULT_CHIRP_SCALE))
        turns = D * model.DEFAULT_CHIRP_SCALE * 2.0 ** -56
        reference = complex_of(spectrum) * np.exp(2j * np.pi * turns * bins ** 2)
        error = np.abs(complex_of(model.chirp(spectrum, c40)) - reference)
        worst = max(worst, error.max())
    figures.append(f"chirp against exp(j 2 pi c k^2), 7 dispersions: largest error {worst:.2f} LSB")
    return worst <= 2.0


# FORMATS AND SEARCH RULES

def test_formats(figures):
    rng = np.random.default_rng(41)
    x = rng.integers(-128, 128, (5120, 2))
    y = rng.integers(-128, 128, (5120, 2))
    beats = model.pack_samples(x, y)
    x_back, y_back = model.format_samples(beats)
    ok = np.array_equal(x, x_back) and np.array_equal(y, y_back)
    first = model.format_samples([0x80FF7F01] + [0] * 1279)
    ok &= first[0][0].tolist() == [1, 127] and first[1][0].tolist() == [-1, -128]
    ok &= model.wrap20(524288) == -524288 and model.wrap20(-524289) == 524287
    ok &= int(model.chirp_coefficient(-1, 1 << 16)) == (1 << 40) - 1
    ok &= int(model.chirp_exponent(1024, 1 << 38)) == 1536
    figures.append(f"formats, wrap and chirp coefficient: {'pass' if ok else 'FAIL'}")
    return ok


def test_search_rules(figures):
    base = {"GRID_START": 0, "GRID_STEP": 1000, "GRID_COUNT": 5, "TOLERANCE": 100}
    ok = True

    def parabola(centre):
        return lambda dispersions: [(D - centre) ** 2 for D in dispersions]

    result = model.run_search(parabola(2345), base)
    ok &= [D for D, _ in result.trace[:7]] == [0, 1000, 2000, 3000, 4000, 1764, 2236]
    ok &= abs(result.estimate - 2345) <= 100 and result.evaluations == 13

    flat = model.run_search(lambda dispersions: [7] * len(dispersions), base)
    ok &= flat.trace[5][0] == -236 and flat.estimate == min(D for D, _ in flat.trace[5:])

    bounded = model.run_search(lambda dispersions: [5] * len(dispersions), dict(base, TOLERANCE=0))
    ok &= bounded.evaluations <= 5 + 2 + 32

    single = model.run_search(parabola(0), dict(base, GRID_START=7000, GRID_COUNT=0, TOLERANCE=2000))
    ok &= single.evaluations == 1 and single.estimate == 7000

    wrapped = model.run_search(parabola(10 ** 7), dict(base, GRID_START=523000, GRID_COUNT=3, TOLERANCE=2000))
    ok &= [D for D, _ in wrapped.trace] == [523000, 524000, -523576] and wrapped.estimate == 524000

    figures.append(f"search rules (order, ties, bound, count 0, 20-bit wrap): {'pass' if ok else 'FAIL'}; "
                   f"tolerance 0 ran {bounded.evaluations} hypotheses")
    return ok


def read_case(path):
    def lines(name):
        with open(os.path.join(path, name)) as handle:
            return [line.strip() for line in handle if line.strip()]

    record = model.format_samples([int(line, 16) for line in lines("beats.hex")])
    names = {address: key for key, address, _ in cases.REGISTER_ADDRESSES}
    registers = {}
    for line in lines("setup.hex"):
        if line == "FFFFFFFFFFFF":
            break
        registers[names[int(line[:4], 16)]] = int(line[4:], 16)
    return record, registers, lines


def test_cases(figures):
    folder = os.path.join(ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        generator = os.path.join(HERE, "generate_cases.py")
        if os.system(f"{sys.executable} {generator} --out {scratch} > /dev/null") != 0:
            return False
        # The own checks' inputs, the spare check's small layout, the gating
        # checks' cases, the power checks' writer and sign-off's fault patches
        # share the folder, each with a writer of its own.
        compare = filecmp.dircmp(folder, scratch, ignore=["checks", "spares", "gating", "power", "faults"])
        stale = compare.left_only + compare.right_only + compare.diff_files
        for name in compare.common_dirs:
            sub = compare.subdirs[name]
            stale += [f"{name}/{item}" for item in sub.left_only + sub.right_only + sub.diff_files]
    ok = not stale

    checked = 0
    for name, *_ in cases.CASES:
        record, registers, lines = read_case(os.path.join(folder, name))
        result = model.search(record, registers)
        expect = [int(line, 16) for line in lines("expect.hex")]
        signed = [value - (1 << 64) if value >> 63 else value for value in expect]
        ok &= signed[:5] == [result.estimate, result.evaluations, result.last_dispersion,
                             result.last_cost, result.best_cost]
        ok &= expect[6:8] == [result.cycles[4], result.cycles[2]]
        ok &= [(model.wrap20(int(line[:5], 16)), int(line[5:], 16)) for line in lines("trace.hex")] == result.trace
        if expect[5]:
            words = [int(line, 16) for line in lines("output.hex")]
            parts = np.array([[word & 0xFFFF, word >> 16] for word in words])
            parts = (parts ^ 0x8000) - 0x8000
            ok &= np.array_equal(parts, np.concatenate([result.x_out, result.y_out]))
        checked += 1
    figures.append(f"case files: {checked} cases read back and matched, "
                   f"{len(stale)} files differ from a fresh generation {stale[:4]}")
    return ok and checked == len(cases.CASES)


# SEARCH LENGTH

# Cycles of each sequencer state (search_sequencer.sv). WAIT lasts the
# transform's cycles and one, and the search starts two cycles after its
# SEARCH write or its last beat.
STATE_CYCLES = {
    "EVALUATE": 1, "CHIRP": 20, "LAUNCH": 1, "COMPARE": 1, "DECIDE": 1, "BRACKET": 1, "WIDTH": 1,
    "GOLDEN_MULTIPLY": 20, "GOLDEN_STEP": 1, "GOLDEN_POINT": 1, "LOOP": 1, "LOOP_COMPARE": 1,
    "LOOP_DECIDE": 1, "FINAL": 1, "FINAL_COMPARE": 1, "FINAL_DECIDE": 1, "FINISH": 1,
}
START_CYCLES = 2


def sequencer_walk(cost_of, registers, blocks, lanes):
    """Step through the sequencer's states as the RTL does: (trace, estimate, cycles)."""
    mask = model.MASK20
    start = registers["GRID_START"] & mask
    step = registers["GRID_STEP"] & 0xFFFF
    count = registers["GRID_COUNT"] & 0x3FF
    tolerance = registers["TOLERANCE"] & 0xFFFF

    def better(cost, dispersion, other_cost, other_dispersion):
        return cost < other_cost or (cost == other_cost
                                     and model.wrap20(dispersion) < model.wrap20(other_dispersion))

    trace = []
    cycles = START_CYCLES
    state, point = "EVALUATE", "grid"
    grid_index, grid_point, dispersion = 0, start, start
    middle = middle_cost = low = high = x1 = x2 = f1 = f2 = width = step_size = last_cost = 0
    golden_first = golden_ran = golden_lower = middle_inside = final_second = False
    iterations = 0
    while state != "DONE":
        cycles += model.transform_cycles(blocks, lanes) + 1 if state == "WAIT" else STATE_CYCLES[state]
        if state == "EVALUATE":
            state = "CHIRP"
        elif state == "CHIRP":
            state = "LAUNCH"
        elif state == "LAUNCH":
            state = "WAIT"
        elif state == "WAIT":
            last_cost = cost_of(model.wrap20(dispersion))
            trace.append((model.wrap20(dispersion), last_cost))
            state = "COMPARE"
        elif state == "COMPARE":
            state = "DECIDE"
        elif state == "DECIDE":
            state = "LOOP"
            if point == "grid":
                if grid_index == 0 or better(last_cost, dispersion, middle_cost, middle):
                    middle, middle_cost = dispersion, last_cost
                grid_index += 1
                grid_point = dispersion = (grid_point + step) & mask
                state = "BRACKET" if grid_index >= count else "EVALUATE"
            elif point == "first x1":
                f1, dispersion, point, state = last_cost, x2, "first x2", "EVALUATE"
            elif point in ("first x2", "x2"):
                f2 = last_cost
            else:
                f1 = last_cost
        elif state == "BRACKET":
            low, high = (middle - step) & mask, (middle + step) & mask
            golden_first, state = True, "WIDTH"
        elif state == "WIDTH":
            width = (high - low) & mask
            middle_inside = ((middle - low) & mask) <= width
            state = "FINAL" if width <= tolerance else "GOLDEN_MULTIPLY"
        elif state == "GOLDEN_MULTIPLY":
            state = "GOLDEN_STEP"
        elif state == "GOLDEN_STEP":
            step_size, state = model.golden_step(width) & mask, "GOLDEN_POINT"
        elif state == "GOLDEN_POINT":
            state = "EVALUATE"
            if golden_first:
                golden_first, golden_ran = False, True
                x1, x2 = (low + step_size) & mask, (high - step_size) & mask
                dispersion, point = x1, "first x1"
            elif golden_lower:
                x1 = dispersion = (low + step_size) & mask
                point = "x1"
            else:
                x2 = dispersion = (high - step_size) & mask
                point = "x2"
        elif state == "LOOP":
            state = "FINAL" if iterations == 32 else "LOOP_COMPARE"
        elif state == "LOOP_COMPARE":
            state = "LOOP_DECIDE"
        elif state == "LOOP_DECIDE":
            iterations += 1
            golden_lower = f1 <= f2
            if golden_lower:
                high, x2, f2 = x2, x1, f1
            else:
                low, x1, f1 = x1, x2, f2
            state = "WIDTH"
        elif state == "FINAL":
            final_second = not middle_inside
            if not middle_inside:
                middle, middle_cost = x1, f1
            state = "FINAL_COMPARE" if golden_ran else "FINISH"
        elif state == "FINAL_COMPARE":
            state = "FINAL_DECIDE"
        elif state == "FINAL_DECIDE":
            dispersion_now, cost_now = (x2, f2) if final_second else (x1, f1)
            if better(cost_now, dispersion_now, middle_cost, middle):
                middle, middle_cost = dispersion_now, cost_now
            state = "FINISH" if final_second else "FINAL_COMPARE"
            final_second = True
        elif state == "FINISH":
            state = "DONE"
    return trace, model.wrap20(middle), cycles


def test_search_length(figures):
    rng = np.random.default_rng(61)
    ok = True
    single = model.run_search(lambda dispersions: [5] * len(dispersions),
                              {"GRID_START": 0, "GRID_STEP": 10, "GRID_COUNT": 1, "TOLERANCE": 20})
    single_cycles = [model.search_cycles(single, 1, lanes) for lanes in model.LANE_COUNTS]
    ok &= single_cycles == [12334, 24622]

    searches = differ = bounded = golden = outside = 0
    for number in range(400):
        registers = {
            "GRID_START": int(rng.integers(0, 1 << 20)),
            "GRID_STEP": int(rng.choice([0, 1, 3, 500, 1000, int(rng.integers(0, 1 << 16))])),
            "GRID_COUNT": int(rng.integers(0, 7)),
            "TOLERANCE": int(rng.choice([0, 5, 100, 300, 2000, int(rng.integers(0, 1 << 16))])),
        }
        blocks = int(rng.integers(1, 5))
        kind = number % 3
        centre = int(rng.integers(-(1 << 19), 1 << 19))
        table = {}

        def cost_of(dispersion):
            if kind == 0:
                return (dispersion - centre) ** 2
            if kind == 1:
                return table.setdefault(dispersion, int(rng.integers(0, 4)))
            return 7

        result = model.run_search(lambda dispersions: [cost_of(D) for D in dispersions], registers)
        for lanes in model.LANE_COUNTS:
            trace, estimate, cycles = sequencer_walk(cost_of, registers, blocks, lanes)
            same = (trace == result.trace and estimate == result.estimate
                    and cycles == model.search_cycles(result, blocks, lanes))
            differ += not same
        searches += 1
        bounded += result.bounded
        golden += result.golden_points > 0
        outside += result.final_compares == 1
    ok &= differ == 0 and bounded > 0 and outside > 0
    figures.append(f"search length: one hypothesis on one block {single_cycles[0]} cycles at 4 lanes and "
                   f"{single_cycles[1]} at 2; {searches} random searches ({golden} with a golden section, "
                   f"{bounded} at the round bound, {outside} with the grid point outside the bracket) walked "
                   f"through the sequencer's states at both lane counts, {differ} walks differ from the model's "
                   f"trace, estimate or length")
    return ok


def test_timing(figures):
    record = cases.synthesize(51, 20000, 20.0)
    began = time.perf_counter()
    for _ in range(10):
        model.hypothesis(record, 20000, model.DEFAULT_CHIRP_SCALE, model.DEFAULT_RADIUS, 1)
    elapsed = (time.perf_counter() - began) / 10
    figures.append(f"one hypothesis on one block: {1000 * elapsed:.1f} ms")
    return elapsed < 0.1


# MONTE CARLO WORKERS

def search_error(job):
    seed, truth, snr, registers = job
    record = cases.synthesize(seed, truth, snr, registers["CHIRP_SCALE"])
    result = model.search(record, registers)
    beyond = any(D < 0 or D > 50000 for D, _ in result.trace)
    return result.estimate - truth, result.evaluations, beyond


def cost_curve(job):
    seed, truth, snr, offsets = job
    record = cases.synthesize(seed, truth, snr)
    spectrum = model.spectra(record, 1)
    c40 = model.chirp_coefficient(truth + offsets, model.DEFAULT_CHIRP_SCALE)
    costs, _ = model.evaluate(spectrum, c40, model.DEFAULT_RADIUS)
    return costs.astype(float)


def run_pool(function, jobs):
    context = multiprocessing.get_context("fork")
    with context.Pool(PROCESSES) as pool:
        return pool.map(function, jobs, chunksize=1)


def miss_figures(errors):
    errors = np.array([error for error, _, _ in errors])
    misses = np.abs(errors) > MISS_BAR
    hits = errors[~misses]
    rms = np.sqrt(np.mean(hits.astype(float) ** 2)) if len(hits) else float("nan")
    return misses.mean(), misses.sum(), rms, np.abs(errors).max()


# R2 AND THE STUDIES

def test_quick_searches(figures):
    registers = dict(cases.default_registers(), BLOCKS=0)
    jobs = [(600 + number, truth, MONTE_CARLO_SNR_DB, registers)
            for number, truth in enumerate((3210, 17777, 33333, 46543))]
    rate, count, rms, worst = miss_figures(run_pool(search_error, jobs))
    figures.append(f"quick searches, default grid, one block, {MONTE_CARLO_SNR_DB:.0f} dB: "
                   f"{count} of {len(jobs)} missed, largest error {worst} ps/nm")
    return count == 0


def test_miss_rate(figures, records):
    ok = True
    rng = np.random.default_rng(71)
    truths = rng.integers(1, 50000, records)
    truths = np.where(truths % 500 == 0, truths + 1, truths)
    # The 1,000 ps/nm grid is reported for comparison only
    for step, count, blocks, bar in ((500, 101, 1, 0.02), (500, 101, 4, 0.01),
                                     (1000, 51, 1, None), (1000, 51, 4, None)):
        registers = dict(cases.default_registers(), GRID_STEP=step, GRID_COUNT=count, BLOCKS=blocks - 1)
        jobs = [(10000 * blocks + number, int(truth), MONTE_CARLO_SNR_DB, registers)
                for number, truth in enumerate(truths)]
        results = run_pool(search_error, jobs)
        rate, misses, rms, worst = miss_figures(results)
        evaluations = np.mean([evaluated for _, evaluated, _ in results])
        limit = f", bar {100 * bar:.0f} %" if bar is not None else ""
        figures.append(f"R2 miss rate, step {step} ({count} points), {blocks} block(s), {records} random "
                       f"dispersions, {MONTE_CARLO_SNR_DB:.0f} dB: {misses} misses ({100 * rate:.1f} %{limit}), "
                       f"error rms of the rest {rms:.1f} ps/nm, {evaluations:.1f} hypotheses a search")
        if bar is not None:
            ok &= rate <= bar
    return ok


def test_estimate_error(figures, seeds):
    registers = cases.default_registers()
    ok = True
    for truth in (0, 10000, 25000, 49000):
        jobs = [(20000 + truth + seed, truth, MONTE_CARLO_SNR_DB, registers) for seed in range(seeds)]
        errors = [error for error, _, _ in run_pool(search_error, jobs)]
        figures.append(f"estimate error at {truth} ps/nm, default registers, {seeds} records: "
                       f"{errors} ps/nm")
        ok &= max(abs(error) for error in errors) <= ERROR_BAR
    return ok


def test_grid_ends(figures, seeds):
    ok = True
    for step, count in ((500, 101), (1000, 51)):
        registers = dict(cases.default_registers(), GRID_STEP=step, GRID_COUNT=count)
        for truth in (0, 300, 49700, 50000):
            jobs = [(30000 + truth + seed, truth, MONTE_CARLO_SNR_DB, registers) for seed in range(seeds)]
            results = run_pool(search_error, jobs)
            errors = [error for error, _, _ in results]
            beyond = sum(reached for _, _, reached in results)
            figures.append(f"grid end, step {step}, truth {truth}: errors {errors} ps/nm, "
                           f"bracket beyond the grid in {beyond} of {seeds}")
            ok &= max(abs(error) for error in errors) <= ERROR_BAR
            if truth in (0, 50000):
                ok &= beyond == seeds
    return ok


def test_grid_step(figures, records):
    ok = True
    rng = np.random.default_rng(81)
    truths = 500 + 1000 * rng.integers(0, 50, records)
    for snr in STUDY_SNR_DB:
        rates = {}
        for step, count in ((1000, 51), (500, 101)):
            registers = dict(cases.default_registers(), GRID_STEP=step, GRID_COUNT=count, BLOCKS=0)
            jobs = [(40000 + number, int(truth), snr, registers) for number, truth in enumerate(truths)]
            rate, misses, rms, worst = miss_figures(run_pool(search_error, jobs))
            rates[step] = rate
            figures.append(f"midway study, one block, {snr:.0f} dB, step {step} ({count} points), "
                           f"{records} records: {misses} misses ({100 * rate:.1f} %), "
                           f"error rms of the rest {rms:.1f} ps/nm")
        ok &= rates[500] <= 0.02

    registers = dict(cases.default_registers(), GRID_STEP=1000, GRID_COUNT=51, BLOCKS=3)
    jobs = [(40000 + number, int(truth), MONTE_CARLO_SNR_DB, registers) for number, truth in enumerate(truths)]
    rate, misses, rms, worst = miss_figures(run_pool(search_error, jobs))
    figures.append(f"midway study, four blocks, {MONTE_CARLO_SNR_DB:.0f} dB, step 1000 (51 points), "
                   f"{records} records: {misses} misses ({100 * rate:.1f} %), error rms of the rest {rms:.1f} ps/nm")
    return ok


def test_dip(figures, records):
    offsets = np.arange(-3000, 3001, 100)
    rng = np.random.default_rng(91)
    jobs = [(50000 + number, int(rng.integers(2000, 48000)), MONTE_CARLO_SNR_DB, offsets)
            for number in range(records)]
    curves = np.array(run_pool(cost_curve, jobs))
    floor = np.median(curves[:, np.abs(offsets) >= 2000], axis=1)
    at_truth = curves[:, offsets == 0][:, 0]
    rise = (curves - at_truth[:, None]) / (floor - at_truth)[:, None]
    mean = rise.mean(axis=0)
    half = offsets[(offsets > 0) & (mean >= 0.5)][0], -offsets[(offsets < 0) & (mean >= 0.5)][-1]
    base = offsets[(offsets > 0) & (mean >= 0.9)][0], -offsets[(offsets < 0) & (mean >= 0.9)][-1]
    lowest = np.mean(np.abs(offsets[np.argmin(curves, axis=1)]))
    table = ", ".join(f"{offset:+d}: {value:.2f}" for offset, value in zip(offsets, mean)
                      if offset % 500 == 0)
    figures.append(f"cost dip, one block, {MONTE_CARLO_SNR_DB:.0f} dB, {records} records, rise "
                   f"from the minimum to the far floor: {table}")
    figures.append(f"dip half-width at half rise {half[1]} (below) and {half[0]} (above) ps/nm, "
                   f"90 % rise at {base[1]} and {base[0]} ps/nm; "
                   f"mean distance of the curve's lowest point from the truth {lowest:.0f} ps/nm")
    return max(half) <= 1000 and lowest <= 100


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="R1, rules, cases and a few searches")
    parser.add_argument("--model", default=os.path.join(HERE, "cd_model.py"))
    parser.add_argument("--figures", default=os.path.join(ROOT, "build", "model", "figures.txt"))
    parser.add_argument("--records", type=int, default=200)
    arguments = parser.parse_args()
    load(arguments.model)

    tests = [
        ("R1 twiddles", test_twiddles),
        ("R1 forward", test_forward),
        ("R1 inverse", test_inverse),
        ("R1 chirp", test_chirp),
        ("formats", test_formats),
        ("search rules", test_search_rules),
        ("case files", test_cases),
        ("search length", test_search_length),
        ("timing", test_timing),
        ("quick searches", test_quick_searches),
    ]
    if not arguments.quick:
        records = arguments.records
        tests += [
            ("R2 miss rate", lambda figures: test_miss_rate(figures, records)),
            ("estimate error", lambda figures: test_estimate_error(figures, 5)),
            ("grid ends", lambda figures: test_grid_ends(figures, 5)),
            ("grid step study", lambda figures: test_grid_step(figures, records)),
            ("cost dip", lambda figures: test_dip(figures, 100)),
        ]

    failures = 0
    report = [f"model {arguments.model}"]
    for name, test in tests:
        figures = []
        began = time.perf_counter()
        try:
            passed = bool(test(figures))
        except Exception:
            figures.append(traceback.format_exc().rstrip())
            passed = False
        failures += not passed
        lines = [f"{'PASS' if passed else 'FAIL'} {name} ({time.perf_counter() - began:.1f} s)"]
        lines += [f"    {figure}" for figure in figures]
        print("\n".join(lines), flush=True)
        report += lines

    report.append(f"{len(tests) - failures} of {len(tests)} passed")
    print(report[-1])
    if not arguments.quick:
        os.makedirs(os.path.dirname(arguments.figures), exist_ok=True)
        with open(arguments.figures, "w") as handle:
            handle.write("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
