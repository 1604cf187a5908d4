#!/usr/bin/env python3
"""Bit-accurate reference model of the eaves-dhr reconstruction path.

We follow eaves-dhr specification, Arithmetic, step by step: window, packing,
row transform, row split, column transform, DC split, crop and kernel multiply,
2D inverse transform, CORDIC phase and the combiner's height. All arithmetic is
on numpy int64 arrays, so every rounding and shift is exact.

reconstruct(pixels, setup) runs one tile and returns a Trace. Its images list
holds (step, 4096 words) after every writing step, in the order of the table
below (load, row_pass0 to row_pass5, row_split, column_pass0 to column_pass5,
dc_split, crop, inverse_row_pass0 to 4, inverse_column_pass0 to 4). Its shifts
give the block-floating-point shift of each pass, and phases and heights the
1,024 phase pairs and heights of the tile.

An image is the copy's bank contents in word index order, real part in bits
31:16 and imaginary part in bits 15:0. Words that the tile has not written yet
read as zero. The RTL may place words elsewhere; this is the reference layout.

=================== ====================== ====================================
step                word index             content
=================== ====================== ====================================
load                64*k + c               z[k][c], packed row k, column c
row pass p          64*k + i               packed row k, position i; after
                                           pass 5 position i holds bin
                                           brev6(i)
row split           64*u + r               bin u of real row r; u = 0 holds
                                           DC + j*Nyquist of the row
column pass p       64*u + i               column u, position i; after pass 5
                                           position i holds row bin
                                           v = brev6(i) (column 0 holds P)
DC split            64*u + i               as above, column 0 holds S[v][0]
crop                2048 + 1024*s + e      F_s[e], e = 32*(dv mod 32) +
                                           (du mod 32)
inverse row pass    2048 + 1024*s + 32*a   field s, row a = dv mod 32,
                    + i                    position i; after pass 4 position
                                           i holds x = brev5(i)
inverse column pass 2048 + 1024*s + 32*i   after pass 4: field sample f[y][x]
                    + j                    with y = brev5(i), x = brev5(j)
=================== ====================== ====================================

The lower half keeps the spectrum after the crop. Phase pair n (n = 32*y + x,
raster order of the field in space) is read from word 2048 + 32*brev5(y) +
brev5(x) for field 0 and 1024 words above for field 1. Field sample (y, x)
lies at tile pixel (2*y, 2*x).

Run as a script to dump a tile's bank images, for example
``model/eaves_model.py tests/cases/workload --tile 3 --dump /tmp/tile3``.
"""

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np


CORDIC_ITERATIONS = 10
CORDIC_ITERATIONS_RANGE = (10, 14)

WORDS = 4096
UPPER = 2048

# Hann table, floor(65535 * 0.5 * (1 - cos(2*pi*i/63)) + 0.5)
HANN = (
    0, 163, 650, 1456, 2573, 3990, 5694, 7666,
    9888, 12337, 14990, 17819, 20796, 23893, 27077, 30319,
    33584, 36842, 40059, 43204, 46244, 49151, 51895, 54449,
    56788, 58888, 60728, 62290, 63559, 64522, 65169, 65494,
    65494, 65169, 64522, 63559, 62290, 60728, 58888, 56788,
    54449, 51895, 49151, 46244, 43204, 40059, 36842, 33584,
    30319, 27077, 23893, 20796, 17819, 14990, 12337, 9888,
    7666, 5694, 3990, 2573, 1456, 650, 163, 0,
)

# Quarter wave, round(16384 * cos(2*pi*k/64)) for k = 0 to 16
QUARTER_WAVE = (
    16384, 16305, 16069, 15679, 15137, 14449, 13623, 12665,
    11585, 10394, 9102, 7723, 6270, 4756, 3196, 1606, 0,
)

# CORDIC angles, floor(65536 * atan(2^-i) / (2*pi) + 0.5)
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def cos_table():
    return [QUARTER_WAVE[k] if k <= 16 else -QUARTER_WAVE[32 - k] for k in range(32)]


def sin_table():
    return [QUARTER_WAVE[16 - k] if k <= 16 else QUARTER_WAVE[k - 16] for k in range(32)]


COS = cos_table()
SIN = sin_table()


class ModelError(Exception):
    pass


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def words_of(re, im):
    """Bank words (uint32) from real and imaginary parts."""
    return ((np.asarray(re, dtype=np.int64) & 0xFFFF) << 16
            | (np.asarray(im, dtype=np.int64) & 0xFFFF)).astype(np.uint32)


def parts_of(words):
    """Signed real and imaginary parts (int64) of bank words."""
    words = np.asarray(words, dtype=np.int64)
    re = ((words >> 16) & 0xFFFF) ^ 0x8000
    im = (words & 0xFFFF) ^ 0x8000
    return re - 0x8000, im - 0x8000


def check_16bit(step, *arrays):
    for array in arrays:
        if array.size and (array.min() < -32768 or array.max() > 32767):
            raise ModelError(f"{step}: a part leaves 16 bits")


# Setup

@dataclass
class Setup:
    window_enable: bool = True
    ratio: int = 0
    carrier0: tuple = (0, 0)
    carrier1: tuple = (0, 0)
    kernel0: list = field(default_factory=lambda: [0] * 1024)
    kernel1: list = field(default_factory=lambda: [0] * 1024)
    cordic_iterations: int = CORDIC_ITERATIONS

    @classmethod
    def from_registers(cls, setup, ratio, carrier0, carrier1, kernel0, kernel1,
                       cordic_iterations=CORDIC_ITERATIONS):
        return cls(
            window_enable=bool(setup & 1),
            ratio=ratio & 0x7FFF,
            carrier0=(carrier0 & 0x3F, (carrier0 >> 8) & 0x1F),
            carrier1=(carrier1 & 0x3F, (carrier1 >> 8) & 0x1F),
            kernel0=list(kernel0),
            kernel1=list(kernel1),
            cordic_iterations=cordic_iterations,
        )

    def registers(self):
        """SETUP, RATIO, CARRIER0 and CARRIER1 register values."""
        return (
            int(self.window_enable),
            self.ratio & 0x7FFF,
            self.carrier0[0] | self.carrier0[1] << 8,
            self.carrier1[0] | self.carrier1[1] << 8,
        )

    def validate(self):
        low, high = CORDIC_ITERATIONS_RANGE
        if not low <= self.cordic_iterations <= high:
            raise ModelError("CORDIC_ITERATIONS must be 10 to 14")
        for row, column in (self.carrier0, self.carrier1):
            if not (0 <= row <= 63 and 0 <= column <= 16):
                raise ModelError("carrier row 0 to 63, column 0 to 16")
        if not 0 <= self.ratio <= 0x7FFF:
            raise ModelError("ratio is 15 bits")
        for kernel in (self.kernel0, self.kernel1):
            if len(kernel) != 1024:
                raise ModelError("a kernel has 1024 words")


# Block floating point

def flags(*arrays):
    """(big, mid) over every 16-bit part written by a step."""
    big = False
    mid = False
    for array in arrays:
        bits = np.asarray(array, dtype=np.int64) & 0xFFFF
        bit15 = bits >> 15 & 1
        big = big or bool(np.any(bit15 != (bits >> 14 & 1)))
        mid = mid or bool(np.any(bit15 != (bits >> 13 & 1)))
    return big, mid


def shift_of(step_flags):
    big, mid = step_flags
    return 2 if big else 1 if mid else 0


# Window and load

def window_sample(pixel, row, column, enabled):
    if not enabled:
        return pixel << 3
    t = ((pixel * HANN[row] + 2048) >> 12) * HANN[column]
    return (t + 65536) >> 17


def window_tile(pixels, enabled):
    """Windowed samples x[r][c] of a tile given as 4096 pixels in raster order."""
    p = np.asarray(pixels, dtype=np.int64).reshape(64, 64)
    if p.min() < 0 or p.max() > 4095:
        raise ModelError("pixels are 12 bits")
    if not enabled:
        return p << 3
    hann = np.array(HANN, dtype=np.int64)
    t = ((p * hann[:, None] + 2048) >> 12) * hann[None, :]
    return (t + 65536) >> 17


def load(samples):
    """Packed tile in the lower half: word 64*k + c = x[2k][c] + j*x[2k+1][c]."""
    x = np.asarray(samples, dtype=np.int64).reshape(64, 64)
    re = np.zeros(WORDS, dtype=np.int64)
    im = np.zeros(WORDS, dtype=np.int64)
    re[:UPPER] = x[0::2, :].reshape(-1)
    im[:UPPER] = x[1::2, :].reshape(-1)
    check_16bit("load", re, im)
    return re, im, flags(re[:UPPER], im[:UPPER])


# Butterfly pass

def transform_pass(re, im, p, shift, inverse):
    """One pass on arrays of shape (lines, N), each line a transform in place."""
    lines, n = re.shape
    h = n >> (p + 1)
    groups = 1 << p
    k = np.array([bit_reverse(g, p) * 64 // (2 << p) for g in range(groups)])
    w_re = np.array(COS, dtype=np.int64)[k][None, :, None]
    w_im = np.array(SIN, dtype=np.int64)[k][None, :, None]
    if not inverse:
        w_im = -w_im

    re = re.reshape(lines, groups, 2, h)
    im = im.reshape(lines, groups, 2, h)
    a_re = re[:, :, 0, :]
    a_im = im[:, :, 0, :]
    b_re = re[:, :, 1, :]
    b_im = im[:, :, 1, :]

    t_re = b_re * w_re - b_im * w_im
    t_im = b_re * w_im + b_im * w_re
    rounding = 1 << (13 + shift)
    total = 14 + shift

    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[:, :, 0, :] = (a_re * 16384 + t_re + rounding) >> total
    out_im[:, :, 0, :] = (a_im * 16384 + t_im + rounding) >> total
    out_re[:, :, 1, :] = (a_re * 16384 - t_re + rounding) >> total
    out_im[:, :, 1, :] = (a_im * 16384 - t_im + rounding) >> total
    return out_re.reshape(lines, n), out_im.reshape(lines, n)


def transform_passes(step, re, im, select, put, passes, first_flags, inverse):
    """Run all passes of a transform; yields (name, re, im, flags, shift)."""
    step_flags = first_flags
    for p in range(passes):
        shift = shift_of(step_flags)
        line_re, line_im = select(re, im)
        line_re, line_im = transform_pass(line_re, line_im, p, shift, inverse)
        check_16bit(f"{step} pass {p}", line_re, line_im)
        re, im = put(re, im, line_re, line_im)
        step_flags = flags(line_re, line_im)
        yield f"{step}_pass{p}", re, im, step_flags, shift


def lower_lines(re, im):
    return re[:UPPER].reshape(32, 64), im[:UPPER].reshape(32, 64)


def put_lower(re, im, line_re, line_im):
    re = re.copy()
    im = im.copy()
    re[:UPPER] = line_re.reshape(-1)
    im[:UPPER] = line_im.reshape(-1)
    return re, im


def upper_rows(re, im):
    return re[UPPER:].reshape(64, 32), im[UPPER:].reshape(64, 32)


def put_upper_rows(re, im, line_re, line_im):
    re = re.copy()
    im = im.copy()
    re[UPPER:] = line_re.reshape(-1)
    im[UPPER:] = line_im.reshape(-1)
    return re, im


def upper_columns(re, im):
    field_re = re[UPPER:].reshape(2, 32, 32).transpose(0, 2, 1)
    field_im = im[UPPER:].reshape(2, 32, 32).transpose(0, 2, 1)
    return field_re.reshape(64, 32), field_im.reshape(64, 32)


def put_upper_columns(re, im, line_re, line_im):
    re = re.copy()
    im = im.copy()
    re[UPPER:] = line_re.reshape(2, 32, 32).transpose(0, 2, 1).reshape(-1)
    im[UPPER:] = line_im.reshape(2, 32, 32).transpose(0, 2, 1).reshape(-1)
    return re, im


# Row split

BREV6 = [bit_reverse(i, 6) for i in range(64)]
BREV5 = [bit_reverse(i, 5) for i in range(32)]


def row_split(re, im):
    """Half spectra of the 64 real rows: word 64*u + r holds bin u of row r."""
    z_re = re[:UPPER].reshape(32, 64)[:, BREV6]
    z_im = im[:UPPER].reshape(32, 64)[:, BREV6]
    u = np.arange(1, 32)
    m = 64 - u

    even_re = np.empty((32, 32), dtype=np.int64)
    even_im = np.empty((32, 32), dtype=np.int64)
    odd_re = np.empty((32, 32), dtype=np.int64)
    odd_im = np.empty((32, 32), dtype=np.int64)
    even_re[:, 1:] = (z_re[:, u] + z_re[:, m] + 1) >> 1
    even_im[:, 1:] = (z_im[:, u] - z_im[:, m] + 1) >> 1
    odd_re[:, 1:] = (z_im[:, u] + z_im[:, m] + 1) >> 1
    odd_im[:, 1:] = (z_re[:, m] - z_re[:, u] + 1) >> 1

    # bin 0 carries DC and Nyquist of the row
    even_re[:, 0] = z_re[:, 0]
    even_im[:, 0] = z_re[:, 32]
    odd_re[:, 0] = z_im[:, 0]
    odd_im[:, 0] = z_im[:, 32]

    rows_re = np.empty((64, 32), dtype=np.int64)
    rows_im = np.empty((64, 32), dtype=np.int64)
    rows_re[0::2] = even_re
    rows_re[1::2] = odd_re
    rows_im[0::2] = even_im
    rows_im[1::2] = odd_im

    out_re = re.copy()
    out_im = im.copy()
    out_re[:UPPER] = rows_re.T.reshape(-1)
    out_im[:UPPER] = rows_im.T.reshape(-1)
    check_16bit("row split", out_re, out_im)
    return out_re, out_im, flags(out_re[:UPPER], out_im[:UPPER])


# DC split

def dc_split(re, im):
    """Column 0 (words 0 to 63, position i = bin brev6(i)) becomes S[v][0]."""
    p_re = re[:64][BREV6]
    p_im = im[:64][BREV6]
    v = np.arange(64)
    n = (64 - v) % 64
    s_re = (p_re[v] + p_re[n] + 1) >> 1
    s_im = (p_im[v] - p_im[n] + 1) >> 1

    out_re = re.copy()
    out_im = im.copy()
    out_re[:64][BREV6] = s_re
    out_im[:64][BREV6] = s_im
    check_16bit("DC split", out_re, out_im)
    return out_re, out_im


# Crop and kernel multiply

def spectrum_word(v, q):
    """Word index of S[v][q] after the DC split (q from 0 to 31)."""
    return 64 * q + BREV6[v]


def field_offsets():
    """Signed (dv, du) of every field element e."""
    e = np.arange(1024)
    dv = e >> 5
    du = e & 31
    return np.where(dv >= 16, dv - 32, dv), np.where(du >= 16, du - 32, du)


def crop(re, im, setup):
    """Both fields in the upper half; returns re, im, flags, saturated parts."""
    dv, du = field_offsets()
    out_re = re.copy()
    out_im = im.copy()
    saturated = 0
    for s, ((vc, uc), kernel) in enumerate(((setup.carrier0, setup.kernel0),
                                            (setup.carrier1, setup.kernel1))):
        v = (vc + dv) % 64
        q = uc + du
        mirror = q < 0
        v_read = np.where(mirror, (64 - v) % 64, v)
        q_read = np.where(mirror, -q, q)
        index = 64 * q_read + np.array(BREV6)[v_read]
        g_re = re[index]
        g_im = np.where(mirror, -im[index], im[index])

        k_re, k_im = parts_of(np.asarray(kernel, dtype=np.int64))
        f_re = (g_re * k_re - g_im * k_im + 8192) >> 14
        f_im = (g_re * k_im + g_im * k_re + 8192) >> 14
        saturated += int(np.count_nonzero((f_re < -32768) | (f_re > 32767)))
        saturated += int(np.count_nonzero((f_im < -32768) | (f_im > 32767)))

        base = UPPER + 1024 * s
        out_re[base:base + 1024] = np.clip(f_re, -32768, 32767)
        out_im[base:base + 1024] = np.clip(f_im, -32768, 32767)
    return out_re, out_im, flags(out_re[UPPER:], out_im[UPPER:]), saturated


# Phase

def cordic(re, im, iterations=CORDIC_ITERATIONS):
    """Wrapped phase (signed 16-bit binary angle) of each sample, vectorized."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    x = re.copy()
    y = im.copy()
    z = np.zeros_like(re)

    upper_left = (re < 0) & (im >= 0)
    lower_left = (re < 0) & (im < 0)
    x = np.where(upper_left, im, np.where(lower_left, -im, x))
    y = np.where(upper_left, -re, np.where(lower_left, re, y))
    z = np.where(upper_left, 16384, np.where(lower_left, -16384, z))

    for i in range(iterations):
        up = y >= 0
        x_step = x >> i
        y_step = y >> i
        x, y = (np.where(up, x + y_step, x - y_step),
                np.where(up, y - x_step, y + x_step))
        z = np.where(up, z + ATAN[i], z - ATAN[i])
        if x.min() < -(1 << 17) or x.max() >= 1 << 17 or y.min() < -(1 << 17) or y.max() >= 1 << 17:
            raise ModelError("CORDIC leaves 18 bits")
    return ((z + 32768) & 0xFFFF) - 32768


def readout_words():
    """Field 0 word index of phase pair n, for n from 0 to 1023."""
    n = np.arange(1024)
    y = n >> 5
    x = n & 31
    return UPPER + 32 * np.array(BREV5)[y] + np.array(BREV5)[x]


def phase_pairs(re, im, iterations=CORDIC_ITERATIONS):
    """Phase pairs as the copy sends them: field 1 in 31:16, field 0 in 15:0."""
    index = readout_words()
    p0 = cordic(re[index], im[index], iterations)
    p1 = cordic(re[index + 1024], im[index + 1024], iterations)
    return ((p1 & 0xFFFF) << 16 | (p0 & 0xFFFF)).astype(np.uint32)


# Height

def height(p0, p1, ratio):
    """Fringe order and signed 16-bit height from two signed 16-bit phases."""
    p0 = np.asarray(p0, dtype=np.int64)
    p1 = np.asarray(p1, dtype=np.int64)
    d = ((p0 - p1 + 32768) & 0xFFFF) - 32768
    n = (d * ratio - p0 * 4096 + (1 << 27)) >> 28
    if n.size and (n.min() < -5 or n.max() > 5):
        raise ModelError("fringe order outside -5 to 5")
    h = (n * 65536 + p0) >> 4
    if h.size and (h.min() < -32768 or h.max() > 32767):
        raise ModelError("height leaves 16 bits")
    return n, h


def heights_of_pairs(pairs, ratio):
    pairs = np.asarray(pairs, dtype=np.int64)
    p0 = ((pairs & 0xFFFF) ^ 0x8000) - 0x8000
    p1 = (((pairs >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return height(p0, p1, ratio)[1]


# Whole tile

@dataclass
class Trace:
    images: list = field(default_factory=list)
    shifts: dict = field(default_factory=dict)
    flags: dict = field(default_factory=dict)
    saturated: int = 0
    phases: np.ndarray = None
    heights: np.ndarray = None

    def image(self, name):
        for step, words in self.images:
            if step == name:
                return words
        raise KeyError(name)

    def shift_sequence(self):
        return [self.shifts[name] for name in self.shifts]


def reconstruct(pixels, setup):
    """Run one tile; returns a Trace with every bank image, shifts and results."""
    setup.validate()
    trace = Trace()

    def record(name, re, im, step_flags=None, shift=None):
        trace.images.append((name, words_of(re, im)))
        if step_flags is not None:
            trace.flags[name] = step_flags
        if shift is not None:
            trace.shifts[name] = shift

    samples = window_tile(pixels, setup.window_enable)
    re, im, step_flags = load(samples)
    record("load", re, im, step_flags)

    for name, re, im, step_flags, shift in transform_passes(
            "row", re, im, lower_lines, put_lower, 6, step_flags, False):
        record(name, re, im, step_flags, shift)

    re, im, step_flags = row_split(re, im)
    record("row_split", re, im, step_flags)

    for name, re, im, step_flags, shift in transform_passes(
            "column", re, im, lower_lines, put_lower, 6, step_flags, False):
        record(name, re, im, step_flags, shift)

    re, im = dc_split(re, im)
    record("dc_split", re, im)

    re, im, step_flags, trace.saturated = crop(re, im, setup)
    record("crop", re, im, step_flags)

    for name, re, im, step_flags, shift in transform_passes(
            "inverse_row", re, im, upper_rows, put_upper_rows, 5, step_flags, True):
        record(name, re, im, step_flags, shift)

    for name, re, im, step_flags, shift in transform_passes(
            "inverse_column", re, im, upper_columns, put_upper_columns, 5, step_flags, True):
        record(name, re, im, step_flags, shift)

    trace.phases = phase_pairs(re, im, setup.cordic_iterations)
    trace.heights = heights_of_pairs(trace.phases, setup.ratio)
    return trace


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def case_iterations(directory):
    """CORDIC_ITERATIONS named in the first line of a case's setup.hex."""
    with open(os.path.join(directory, "setup.hex")) as handle:
        words = handle.readline().replace(",", " ").split()
    if "CORDIC_ITERATIONS" in words:
        return int(words[words.index("CORDIC_ITERATIONS") + 1])
    return CORDIC_ITERATIONS


def read_case(directory, cordic_iterations=None):
    """Setup, tile count and pixels of a case directory in tests/cases."""
    if cordic_iterations is None:
        cordic_iterations = case_iterations(directory)
    setup_words = read_hex(os.path.join(directory, "setup.hex"))
    kernel0 = read_hex(os.path.join(directory, "kernel0.hex"))
    kernel1 = read_hex(os.path.join(directory, "kernel1.hex"))
    pixels = read_hex(os.path.join(directory, "pixels.hex"))
    setup = Setup.from_registers(*setup_words[:4], kernel0, kernel1, cordic_iterations)
    tiles = setup_words[4]
    if len(pixels) != 4096 * tiles:
        raise ModelError(f"{directory}: {len(pixels)} pixels for {tiles} tiles")
    return setup, tiles, [pixels[4096 * t:4096 * (t + 1)] for t in range(tiles)]


def main():
    parser = argparse.ArgumentParser(description="Dump the bank images of one tile of a case.")
    parser.add_argument("case", help="case directory, for example tests/cases/workload")
    parser.add_argument("--tile", type=int, default=0)
    parser.add_argument("--iterations", type=int,
                        help="CORDIC_ITERATIONS, by default as the case was generated")
    parser.add_argument("--dump", help="directory for one <step>.hex file per step")
    arguments = parser.parse_args()

    setup, tiles, pixels = read_case(arguments.case, arguments.iterations)
    trace = reconstruct(pixels[arguments.tile], setup)
    print("shifts", " ".join(f"{name}={shift}" for name, shift in trace.shifts.items()))
    print("saturated crop parts", trace.saturated)

    if arguments.dump:
        os.makedirs(arguments.dump, exist_ok=True)
        images = trace.images + [("phases", trace.phases),
                                 ("heights", trace.heights & 0xFFFF)]
        for number, (name, words) in enumerate(images):
            digits = 4 if name == "heights" else 8
            path = os.path.join(arguments.dump, f"{number:02d}_{name}.hex")
            with open(path, "w") as handle:
                handle.write(f"// generated by model/eaves_model.py, {name}\n")
                handle.writelines(f"{int(word):0{digits}x}\n" for word in words)
        print("wrote", len(images), "files to", arguments.dump)
    return 0


if __name__ == "__main__":
    sys.exit(main())
