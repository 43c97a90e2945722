#!/usr/bin/env python3
"""Write the testbench cases into tests/cases from synthetic records."""

import argparse
import math
import os
import sys

# One thread each, because the machine is shared
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cd_model as model  # noqa: E402

# LINK AND RECEIVER
SYMBOL_RATE = 32e9
SAMPLE_RATE = 64e9
WAVELENGTH = 1550e-9
LIGHT_SPEED = 299792458.0
ROLLOFF = 0.2
INPUT_RMS = 32.0          # LSB, each of XI, XQ, YI, YQ
SYNTH_POINTS = 16384      # dispersion is applied on this FFT length
CASE_SNR_DB = 20.0


def chirp_scale_turns():
    # The compensating chirp for bin k of an N-point FFT is
    # D lambda^2 f^2 / (2 c) turns at f = k fs / N, with D in s/m
    # (1 ps/nm = 1e-3 s/m), so per ps/nm and k^2 it is
    # 1e-3 lambda^2 fs^2 / (2 c N^2), about 3.913e-9 turns.
    return 1e-3 * WAVELENGTH ** 2 * SAMPLE_RATE ** 2 / (2 * LIGHT_SPEED * model.POINTS ** 2)


def chirp_scale_register():
    # In units of 2^-56 turns: 281,963,244 for 1550 nm and 64 GSa/s
    return round(chirp_scale_turns() * 2.0 ** 56)


# RECORD SYNTHESIS

def rrc_response(frequency):
    low = (1 - ROLLOFF) * SYMBOL_RATE / 2
    high = (1 + ROLLOFF) * SYMBOL_RATE / 2
    magnitude = np.abs(frequency)
    edge = 0.5 * (1 + np.cos(np.pi / (ROLLOFF * SYMBOL_RATE) * (magnitude - low)))
    response = np.where(magnitude <= low, 1.0, np.sqrt(np.clip(edge, 0, 1)))
    return np.where(magnitude > high, 0.0, response)


def waveform(rng, dispersion, scale=None, length=SYNTH_POINTS):
    """Dispersed dual-polarization QPSK at 2 samples a symbol, complex, shape (2, length).

    The dispersion is the inverse of the model's chirp for the scale register,
    so the model's own hypothesis D compensates it exactly.
    """
    scale = chirp_scale_register() if scale is None else scale
    symbols = (rng.choice([-1.0, 1.0], (2, length // 2))
               + 1j * rng.choice([-1.0, 1.0], (2, length // 2))) / math.sqrt(2)
    upsampled = np.zeros((2, length), dtype=complex)
    upsampled[:, ::2] = symbols

    frequency = np.fft.fftfreq(length, 1 / SAMPLE_RATE)
    bin_index = np.fft.fftfreq(length) * model.POINTS
    turns = dispersion * scale * 2.0 ** -56 * bin_index ** 2
    response = rrc_response(frequency) * np.exp(-2j * np.pi * turns)
    signal = np.fft.ifft(np.fft.fft(upsampled, axis=1) * response, axis=1)

    # Polarization rotation and carrier phase
    theta = rng.uniform(0, 2 * np.pi)
    phi = rng.uniform(0, 2 * np.pi)
    a = np.cos(theta) * np.exp(1j * phi)
    b = np.sin(theta)
    jones = np.array([[a, -b], [b, np.conj(a)]])
    return jones @ signal * np.exp(1j * rng.uniform(0, 2 * np.pi))


def quantize(signal):
    """Scale to INPUT_RMS on each part, round and clip to 8 bits, as (x, y)."""
    gain = INPUT_RMS / math.sqrt(np.mean(signal.real ** 2 + signal.imag ** 2) / 2)
    parts = np.stack([signal.real, signal.imag], axis=-1) * gain
    parts = np.clip(np.floor(parts + 0.5), -128, 127).astype(np.int64)
    return parts[0], parts[1]


def synthesize(seed, dispersion, snr_db, scale=None):
    """One record (x, y) of 5,120 sample times, each (5120, 2) int64."""
    rng = np.random.default_rng(seed)
    signal = waveform(rng, dispersion, scale)
    first = (SYNTH_POINTS - model.RECORD_TIMES) // 2
    signal = signal[:, first:first + model.RECORD_TIMES]
    if snr_db is not None:
        noise_power = np.mean(np.abs(signal) ** 2) / 10 ** (snr_db / 10)
        noise = rng.normal(size=signal.shape) + 1j * rng.normal(size=signal.shape)
        signal = signal + noise * math.sqrt(noise_power / 2)
    return quantize(signal)


def radius_register(seed=1, records=16):
    # CMA radius E[P^2] / E[P] of clean records at INPUT_RMS, in the cost's
    # units: the datapath carries a sample as x << 7 and the cost takes P >> 10,
    # so P in LSB^2 of the input counts 2^14 / 2^10 = 16 a unit.
    rng = np.random.default_rng(seed)
    second = first = 0.0
    for _ in range(records):
        signal = waveform(rng, 0)
        gain = INPUT_RMS / math.sqrt(np.mean(signal.real ** 2 + signal.imag ** 2) / 2)
        power = np.sum(np.abs(signal * gain) ** 2, axis=0)
        second += np.sum(power ** 2)
        first += np.sum(power)
    return round(16 * second / first)


def default_registers():
    return {
        "GRID_START": 0,
        "GRID_STEP": 500,
        "GRID_COUNT": 101,
        "TOLERANCE": 100,
        "BLOCKS": 3,
        "RADIUS": model.DEFAULT_RADIUS,
        "CHIRP_SCALE": model.DEFAULT_CHIRP_SCALE,
    }


# CASE FILES

REGISTER_ADDRESSES = [
    ("GRID_START", 0x020, 20),
    ("GRID_STEP", 0x024, 16),
    ("GRID_COUNT", 0x028, 10),
    ("TOLERANCE", 0x02C, 16),
    ("BLOCKS", 0x030, 2),
    ("RADIUS", 0x034, 24),
    ("CHIRP_SCALE", 0x038, 32),
]

CASES = [
    # name, true dispersion, start, step, count, tolerance, blocks, output
    ("single", 17000, 17000, 1000, 1, 2000, 1, True),
    ("workload", 23050, 21000, 1000, 5, 100, 1, True),
    ("four_blocks", 31200, 30000, 1000, 3, 1300, 4, False),
    ("midway", 19500, 18000, 1000, 4, 300, 1, True),
    ("low_end", 300, 0, 1000, 2, 300, 1, True),
    ("high_end", 49700, 49000, 1000, 2, 300, 1, True),
    ("short", 8000, 8000, 1000, 1, 2000, 1, True),
]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def hex64(value):
    return f"{value & ((1 << 64) - 1):016X}"


def point_words(points):
    return [f"{((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF):08X}" for i, q in points]


def write_case(folder, name, seed, truth, registers, with_output):
    record = synthesize(seed, truth, CASE_SNR_DB, registers["CHIRP_SCALE"])
    result = model.search(record, registers)
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)

    write_lines(os.path.join(path, "beats.hex"),
                [f"{beat:032X}" for beat in model.pack_samples(*record)])

    setup = [f"0{address:03X}{registers[key] & ((1 << bits) - 1):08X}"
             for key, address, bits in REGISTER_ADDRESSES]
    write_lines(os.path.join(path, "setup.hex"), setup + ["FFFFFFFFFFFF"])

    expect = [result.estimate, result.evaluations, result.last_dispersion,
              result.last_cost, result.best_cost, 2048 if with_output else 0,
              result.cycles[4], result.cycles[2]]
    write_lines(os.path.join(path, "expect.hex"), [hex64(value) for value in expect + [0] * 8])

    if with_output:
        write_lines(os.path.join(path, "output.hex"),
                    point_words(result.x_out) + point_words(result.y_out))
    elif os.path.exists(os.path.join(path, "output.hex")):
        os.remove(os.path.join(path, "output.hex"))

    write_lines(os.path.join(path, "trace.hex"),
                [f"{D & model.MASK20:05X}{hex64(cost)}" for D, cost in result.trace])

    blocks = registers["BLOCKS"] + 1
    settings = ", ".join(f"{key} {registers[key]}" for key, _, _ in REGISTER_ADDRESSES)
    text = [
        f"Case {name}, generated by model/generate_cases.py with seed {seed}.",
        "",
        f"The record is random dual-polarization QPSK at {SYMBOL_RATE / 1e9:.0f} GBd and "
        f"{SAMPLE_RATE / 1e9:.0f} GSa/s (root-raised-cosine, roll-off {ROLLOFF}) with a true "
        f"dispersion of {truth} ps/nm, a random carrier phase and polarization rotation, "
        f"and white noise at an SNR of {CASE_SNR_DB:.0f} dB. It is scaled to {INPUT_RMS:.0f} LSB "
        "rms on each of XI, XQ, YI and YQ, rounded and clipped to 8 bits.",
        "",
        f"Registers: {settings} ({blocks} block{'s' if blocks > 1 else ''}).",
        "",
        f"The model estimates {result.estimate} ps/nm after {result.evaluations} "
        f"{'hypothesis' if result.evaluations == 1 else 'hypotheses'}. "
        f"The last hypothesis is {result.last_dispersion} ps/nm at cost {result.last_cost}, "
        f"and the estimate's cost is {result.best_cost}. The search takes {result.cycles[4]} core cycles "
        f"at 4 lanes and {result.cycles[2]} at 2 lanes from its start to estimate_valid.",
        "output.hex holds the last hypothesis's compensated output." if with_output
        else "No output is stored for this case.",
    ]
    write_lines(os.path.join(path, "case.txt"), text)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    arguments = parser.parse_args()
    folder = os.path.normpath(arguments.out)
    os.makedirs(folder, exist_ok=True)

    C, S = model.twiddle_table()
    write_lines(os.path.join(folder, "twiddle.hex"),
                [f"{word:08X}" for word in model.table_words(C, S)])

    total = 0
    for number, (name, truth, start, step, count, tolerance, blocks, output) in enumerate(CASES):
        registers = {
            "GRID_START": start,
            "GRID_STEP": step,
            "GRID_COUNT": count,
            "TOLERANCE": tolerance,
            "BLOCKS": blocks - 1,
            "RADIUS": model.DEFAULT_RADIUS,
            "CHIRP_SCALE": model.DEFAULT_CHIRP_SCALE,
        }
        seed = arguments.seed * 1000 + number
        result = write_case(folder, name, seed, truth, registers, output)
        total += result.evaluations * blocks
        print(f"{name:12s} truth {truth:6d} estimate {result.estimate:6d} "
              f"evaluations {result.evaluations:3d} blocks {blocks} cycles {result.cycles[4]} and {result.cycles[2]}")

    write_lines(os.path.join(folder, "README.txt"), [
        "twiddle.hex and the case folders are generated by model/generate_cases.py "
        f"(seed {arguments.seed}).",
        "Run it again after any change to the model rather than editing them.",
        "The folder checks/ holds the own checks' bad inputs, which are written by hand.",
        "The folder spares/ holds the spare check's small layout, written by its own",
        "write_case.py.",
    ])
    print(f"{total} hypothesis-blocks in all")


if __name__ == "__main__":
    main()
