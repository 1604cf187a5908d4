#!/usr/bin/env python3
"""Self-checks of the reference model against floating point; exits 1 on any failure."""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eaves_model as model  # noqa: E402
import make_cases  # noqa: E402


CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


# Tables

def check_tables():
    hann = [math.floor(65535 * 0.5 * (1 - math.cos(2 * math.pi * i / 63)) + 0.5) for i in range(64)]
    report("hann table", list(model.HANN) == hann, "64 entries against the formula")

    cos = [round(16384 * math.cos(2 * math.pi * k / 64)) for k in range(32)]
    sin = [round(16384 * math.sin(2 * math.pi * k / 64)) for k in range(32)]
    report("twiddle table", model.COS == cos and model.SIN == sin, "32 cosines and sines")

    atan = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(14)]
    report("CORDIC angles", list(model.ATAN) == atan, "14 entries")


def check_window():
    generator = np.random.RandomState(1)
    pixels = generator.randint(0, 4096, 4096)
    pixels[:64] = 4095
    tile = model.window_tile(pixels, True)
    scalar = [model.window_sample(int(pixels[64 * r + c]), r, c, True)
              for r in range(64) for c in range(64)]
    full = model.window_tile(np.full(4096, 4095), True)
    passed = (np.array_equal(tile.reshape(-1), scalar) and full.max() <= 32760
              and model.window_tile(np.full(4096, 4095), False).max() == 32760)
    report("window", passed, f"vector against scalar, largest windowed sample {full.max()}")


# Transforms

def error_limit(steps):
    """Expected rounding error bound in output LSB: six standard deviations of
    the noise plus the bias of rounding half up.

    A pass doubles the variance of its inputs' errors and divides it by 4^s,
    then adds 1/6 for rounding both parts and at most 1/12 for the twiddle
    quantization. A split ("split") halves the variance and adds 1/4 for the
    rounding of (a + b + 1) >>> 1. Rounding half up biases each step by up to
    1/4 a part, and along the all-ones path of bin 0 these biases add.
    """
    variance = 0.0
    bias = 0.0
    for step in steps:
        shift = 1 if step == "split" else step
        variance = 2 * variance / 4 ** shift + 0.25
        bias = 2 * bias / 2 ** shift + 0.25 * math.sqrt(2)
    return 6 * math.sqrt(variance) + bias


def forward_lines(re, im):
    """Six forward passes over the rows of (lines, 64) arrays; returns the result and the shifts."""
    shifts = []
    step_flags = model.flags(re, im)
    for p in range(6):
        shifts.append(model.shift_of(step_flags))
        re, im = model.transform_pass(re, im, p, shifts[-1], False)
        step_flags = model.flags(re, im)
    return re, im, shifts


def report_errors(name, results, detail):
    """results: (largest error, limit, label) in LSB of the output scale."""
    passed = all(error <= limit for error, limit, _ in results)
    listing = ", ".join(f"{label}: {error:.2f}/{limit:.2f}" for error, limit, label in results)
    report(name, passed, f"{detail}; largest error/limit in output LSB, {listing}")


def check_forward_64():
    generator = np.random.RandomState(2)
    results = []
    for magnitude in (300, 3000, 8000, 16000, 32767):
        re = generator.randint(-magnitude, magnitude + 1, (32, 64)).astype(np.int64)
        im = generator.randint(-magnitude, magnitude + 1, (32, 64)).astype(np.int64)
        out_re, out_im, shifts = forward_lines(re, im)
        total = sum(shifts)
        exact = np.fft.fft(re + 1j * im, axis=1)[:, model.BREV6]
        error = np.abs((out_re + 1j * out_im) * 2.0 ** total - exact).max() / 2.0 ** total
        results.append((error, error_limit(shifts), magnitude))
    report_errors("forward 64-point", results, "against numpy.fft.fft, bins in bit-reversed order")


def spectrum_of(trace):
    re, im = model.parts_of(trace.image("dc_split"))
    spectrum = np.zeros((64, 32), dtype=complex)
    for u in range(32):
        for v in range(64):
            index = model.spectrum_word(v, u)
            spectrum[v, u] = re[index] + 1j * im[index]
    shifts = [trace.shifts[name] for name in trace.shifts if not name.startswith("inverse")]
    return spectrum, shifts


def check_spectrum():
    setup, tiles, _ = make_cases.scene(make_cases.WORKLOAD)
    random_tile = np.random.RandomState(3).randint(0, 4096, 4096)
    results = []
    for label, pixels, window in (("hologram", tiles[0], True), ("random", random_tile, True),
                                  ("random unwindowed", random_tile, False)):
        setup.window_enable = window
        trace = model.reconstruct(pixels, setup)
        spectrum, shifts = spectrum_of(trace)
        total = sum(shifts)
        exact = np.fft.fft2(model.window_tile(pixels, window).astype(float))[:, :32]
        error = np.abs(spectrum * 2.0 ** total - exact).max() / 2.0 ** total
        limit = error_limit(shifts[:6] + ["split"] + shifts[6:] + ["split"])
        results.append((error, limit, label))
    report_errors("2D spectrum", results, "against numpy.fft.fft2 of the windowed tile")


def check_inverse():
    generator = np.random.RandomState(4)
    results = []
    for magnitude in (200, 4000, 32767):
        re = np.zeros(model.WORDS, dtype=np.int64)
        im = np.zeros(model.WORDS, dtype=np.int64)
        re[model.UPPER:] = generator.randint(-magnitude, magnitude + 1, 2048)
        im[model.UPPER:] = generator.randint(-magnitude, magnitude + 1, 2048)
        fields = (re[model.UPPER:] + 1j * im[model.UPPER:]).reshape(2, 32, 32)

        shifts = []
        step_flags = model.flags(re[model.UPPER:], im[model.UPPER:])
        for step, select, put in (("inverse_row", model.upper_rows, model.put_upper_rows),
                                  ("inverse_column", model.upper_columns, model.put_upper_columns)):
            for _, re, im, step_flags, shift in model.transform_passes(
                    step, re, im, select, put, 5, step_flags, True):
                shifts.append(shift)
        total = sum(shifts)

        result = (re[model.UPPER:] + 1j * im[model.UPPER:]).reshape(2, 32, 32)
        exact = np.fft.ifft2(fields) * 1024
        exact = exact[:, model.BREV5][:, :, model.BREV5]
        error = np.abs(result * 2.0 ** total - exact).max() / 2.0 ** total
        results.append((error, error_limit(shifts), magnitude))
    report_errors("2D inverse", results, "both fields against numpy.fft.ifft2 times 1024")


# Phase and height

def check_cordic():
    """Error bound: the last micro-rotation A[I-1], half a unit of table rounding
    an iteration, and (I-1) floors of at most one LSB each, seen at radius |v|."""
    generator = np.random.RandomState(5)
    angle = generator.rand(50000) * 2 * math.pi
    angle[:8] = np.arange(8) * math.pi / 4 - math.pi
    for iterations in range(10, 15):
        results = []
        for radius in (1024, 16384, 32767):
            re = np.clip(np.rint(radius * np.cos(angle)), -32768, 32767).astype(np.int64)
            im = np.clip(np.rint(radius * np.sin(angle)), -32768, 32767).astype(np.int64)
            exact = np.arctan2(im, re) * 65536 / (2 * math.pi)
            phase = model.cordic(re, im, iterations)
            error = np.abs(((phase - exact + 32768) % 65536) - 32768).max()
            limit = (model.ATAN[iterations - 1] + iterations / 2
                     + (iterations - 1) * 65536 / (2 * math.pi * np.hypot(re, im).min()))
            results.append((error, limit, radius))
        passed = all(error <= limit for error, limit, _ in results)
        listing = ", ".join(f"radius {radius}: {error:.1f}/{limit:.1f}"
                            for error, limit, radius in results)
        report(f"CORDIC {iterations} iterations", passed,
               f"against atan2, largest error/limit in 2^-16 turn, {listing}")


def check_combiner():
    first, second = 0.660, 0.780
    ratio = make_cases.ratio_register(first, second)
    synthetic = first * second / (second - first)
    h = np.linspace(-0.24 * synthetic, 0.24 * synthetic, 4001)
    p0 = np.rint(65536 * 2 * h / first).astype(np.int64)
    p1 = np.rint(65536 * 2 * h / second).astype(np.int64)
    p0 = ((p0 + 32768) % 65536) - 32768
    p1 = ((p1 + 32768) % 65536) - 32768
    _, height = model.height(p0, p1, ratio)
    error = np.abs(height * first / 2 / 4096 - h).max() * 1000
    report("combiner", error <= 0.1,
           f"largest error {error:.3f} nm over +-{0.24 * synthetic:.2f} um from exact phases")


def check_heights():
    for name, parameters in (("workload", make_cases.WORKLOAD),
                             ("reconfigure", make_cases.RECONFIGURE)):
        setup, tiles, truth = make_cases.scene(parameters)
        first = parameters["wavelengths_um"][0]
        errors = []
        for pixels, true_um in zip(tiles, truth):
            trace = model.reconstruct(pixels, setup)
            heights_um = trace.heights.reshape(32, 32) * first / 2 / 4096
            errors.append((heights_um - true_um)[6:26, 6:26] * 1000)
        errors = np.array(errors)
        rms = math.sqrt((errors ** 2).mean())
        largest = np.abs(errors).max()
        report(f"heights {name}", rms <= 3.0 and largest <= 12.0,
               f"{len(tiles)} tiles, central 20 x 20 samples, rms {rms:.2f} nm, "
               f"largest {largest:.2f} nm (limits 3 and 12)")


# Literal transcription

def literal_tile(pixels, setup):
    """Word-by-word transcription of the arithmetic in plain integers, using the
    model's documented word layout and tables recomputed from their formulas.
    Returns the bank image after every step, the phase pairs and the heights."""
    hann = [math.floor(65535 * 0.5 * (1 - math.cos(2 * math.pi * i / 63)) + 0.5) for i in range(64)]
    cos = [round(16384 * math.cos(2 * math.pi * k / 64)) for k in range(32)]
    sin = [round(16384 * math.sin(2 * math.pi * k / 64)) for k in range(32)]
    atan = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(14)]
    brev = model.bit_reverse
    memory = [[0, 0] for _ in range(4096)]
    images = []

    def snapshot(name):
        images.append((name, [((re & 0xFFFF) << 16) | (im & 0xFFFF) for re, im in memory]))

    def shift_from(parts):
        big = any((v >> 15 & 1) != (v >> 14 & 1) for v in parts)
        mid = any((v >> 15 & 1) != (v >> 13 & 1) for v in parts)
        return 2 if big else 1 if mid else 0

    def run_pass(lines, p, shift, inverse):
        n = len(lines[0])
        h = n >> (p + 1)
        written = []
        for line in lines:
            for g in range(1 << p):
                k = brev(g, p) * 64 // (1 << (p + 1))
                w_re = cos[k]
                w_im = sin[k] if inverse else -sin[k]
                for m in range(h):
                    i0 = line[g * 2 * h + m]
                    i1 = line[g * 2 * h + m + h]
                    a_re, a_im = memory[i0]
                    b_re, b_im = memory[i1]
                    t_re = b_re * w_re - b_im * w_im
                    t_im = b_re * w_im + b_im * w_re
                    rounding = 1 << (13 + shift)
                    memory[i0] = [(a_re * 16384 + t_re + rounding) >> (14 + shift),
                                  (a_im * 16384 + t_im + rounding) >> (14 + shift)]
                    memory[i1] = [(a_re * 16384 - t_re + rounding) >> (14 + shift),
                                  (a_im * 16384 - t_im + rounding) >> (14 + shift)]
                    written += memory[i0] + memory[i1]
        return shift_from(written)

    def transform(name, lines, passes, shift, inverse):
        for p in range(passes):
            shift = run_pass(lines, p, shift, inverse)
            snapshot(f"{name}_pass{p}")
        return shift

    # load
    written = []
    for r in range(64):
        for c in range(64):
            pixel = int(pixels[64 * r + c])
            if setup.window_enable:
                x = (((pixel * hann[r] + 2048) >> 12) * hann[c] + 65536) >> 17
            else:
                x = pixel << 3
            memory[64 * (r // 2) + c][r % 2] = x
            written.append(x)
    snapshot("load")
    transform("row", [[64 * k + i for i in range(64)] for k in range(32)], 6,
              shift_from(written), False)

    # row split
    split = {}
    for k in range(32):
        z = [memory[64 * k + brev(u, 6)] for u in range(64)]
        split[64 * 0 + 2 * k] = [z[0][0], z[32][0]]
        split[64 * 0 + 2 * k + 1] = [z[0][1], z[32][1]]
        for u in range(1, 32):
            m = 64 - u
            split[64 * u + 2 * k] = [(z[u][0] + z[m][0] + 1) >> 1, (z[u][1] - z[m][1] + 1) >> 1]
            split[64 * u + 2 * k + 1] = [(z[u][1] + z[m][1] + 1) >> 1, (z[m][0] - z[u][0] + 1) >> 1]
    for index, value in split.items():
        memory[index] = value
    snapshot("row_split")
    transform("column", [[64 * u + i for i in range(64)] for u in range(32)], 6,
              shift_from([part for value in split.values() for part in value]), False)

    # DC split
    column = [memory[brev(v, 6)] for v in range(64)]
    for v in range(64):
        n = (64 - v) % 64
        memory[brev(v, 6)] = [(column[v][0] + column[n][0] + 1) >> 1,
                              (column[v][1] - column[n][1] + 1) >> 1]
    snapshot("dc_split")

    # crop
    written = []
    for s, ((vc, uc), kernel) in enumerate(((setup.carrier0, setup.kernel0),
                                            (setup.carrier1, setup.kernel1))):
        for dv in range(-16, 16):
            for du in range(-16, 16):
                v = (vc + dv) % 64
                q = uc + du
                if q >= 0:
                    g_re, g_im = memory[64 * q + brev(v, 6)]
                else:
                    g_re, g_im = memory[64 * -q + brev((64 - v) % 64, 6)]
                    g_im = -g_im
                e = 32 * (dv % 32) + (du % 32)
                k_re = ((kernel[e] >> 16 & 0xFFFF) ^ 0x8000) - 0x8000
                k_im = ((kernel[e] & 0xFFFF) ^ 0x8000) - 0x8000
                f_re = min(max((g_re * k_re - g_im * k_im + 8192) >> 14, -32768), 32767)
                f_im = min(max((g_re * k_im + g_im * k_re + 8192) >> 14, -32768), 32767)
                memory[2048 + 1024 * s + e] = [f_re, f_im]
                written += [f_re, f_im]
    snapshot("crop")

    shift = transform("inverse_row", [[2048 + 1024 * s + 32 * a + i for i in range(32)]
                                      for s in range(2) for a in range(32)],
                      5, shift_from(written), True)
    transform("inverse_column", [[2048 + 1024 * s + 32 * i + b for i in range(32)]
                                 for s in range(2) for b in range(32)], 5, shift, True)

    # phase and height
    def phase(re, im):
        x, y, z = re, im, 0
        if re < 0 and im >= 0:
            x, y, z = im, -re, 16384
        elif re < 0:
            x, y, z = -im, re, -16384
        for i in range(setup.cordic_iterations):
            if y >= 0:
                x, y, z = x + (y >> i), y - (x >> i), z + atan[i]
            else:
                x, y, z = x - (y >> i), y + (x >> i), z - atan[i]
        return ((z + 32768) & 0xFFFF) - 32768

    pairs = []
    heights = []
    for y in range(32):
        for x in range(32):
            index = 2048 + 32 * brev(y, 5) + brev(x, 5)
            p0 = phase(*memory[index])
            p1 = phase(*memory[index + 1024])
            pairs.append((p1 & 0xFFFF) << 16 | (p0 & 0xFFFF))
            d = ((p0 - p1 + 32768) & 0xFFFF) - 32768
            n = (d * setup.ratio - p0 * 4096 + (1 << 27)) >> 28
            heights.append(((n * 65536 + p0) >> 4) & 0xFFFF)
    return images, pairs, heights


def check_literal():
    workload_setup, workload_tiles, _ = make_cases.scene(make_cases.WORKLOAD)
    corner_setup, corner_tiles = make_cases.corners()
    for label, setup, pixels in (("workload tile 0", workload_setup, workload_tiles[0]),
                                 ("corners tile 4", corner_setup, corner_tiles[4])):
        trace = model.reconstruct(pixels, setup)
        images, pairs, heights = literal_tile(pixels, setup)
        names = [name for name, _ in trace.images]
        mismatched = [name for (name, words), (_, literal) in zip(trace.images, images)
                      if not np.array_equal(words, literal)]
        if names != [name for name, _ in images]:
            mismatched.append("step names")
        if not np.array_equal(trace.phases, pairs):
            mismatched.append("phases")
        if not np.array_equal(trace.heights & 0xFFFF, heights):
            mismatched.append("heights")
        report(f"literal {label}", not mismatched,
               f"{len(images)} bank images, phases and heights bit for bit"
               + (f", differing: {' '.join(mismatched)}" if mismatched else ""))


# Case files

def check_cases():
    for name in ("workload", "corners", "reconfigure"):
        directory = os.path.join(CASES, name)
        try:
            setup, tiles, pixels = model.read_case(directory)
            heights = model.read_hex(os.path.join(directory, "heights.hex"))
            phases = model.read_hex(os.path.join(directory, "phases.hex"))
        except (OSError, ValueError, IndexError, model.ModelError) as error:
            report(f"case {name}", False, f"cannot read: {error}")
            continue
        traces = [model.reconstruct(tile, setup) for tile in pixels]
        expected_heights = np.concatenate([trace.heights & 0xFFFF for trace in traces])
        expected_phases = np.concatenate([trace.phases for trace in traces])
        passed = (np.array_equal(heights, expected_heights)
                  and np.array_equal(phases, expected_phases))
        report(f"case {name}", passed,
               f"{tiles} tiles of heights and phases against the model"
               + ("" if passed else ", rerun model/make_cases.py"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--break-twiddle", action="store_true",
                        help="copy the cosine of k = 6 into k = 5 to see the checks fail")
    arguments = parser.parse_args()
    if arguments.break_twiddle:
        model.COS[5] = model.COS[6]

    checks = (check_tables, check_window, check_forward_64, check_spectrum, check_inverse,
              check_cordic, check_combiner, check_heights, check_literal, check_cases)
    for check in checks:
        try:
            check()
        except model.ModelError as error:
            report(check.__name__, False, f"model error: {error}")

    print(f"{len(failures)} checks failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
