#!/usr/bin/env python3
# Table package generator

import cmath
import math
import sys
from pathlib import Path

OUTPUT = Path(__file__).resolve().parent.parent / "rtl" / "eia_tables_pkg.sv"


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle(theta):
    angle = 2.0 * math.pi * theta / 1024.0
    return round_half_away(16384.0 * math.cos(angle)), round_half_away(16384.0 * math.sin(angle))


def window(index):
    x = 2.0 * math.pi * index / 1024.0
    value = 0.35875 - 0.48829 * math.cos(x) + 0.14128 * math.cos(2.0 * x) - 0.01168 * math.cos(3.0 * x)
    return round_half_away(32767.0 * value)


def sinc(x):
    if x == 0.0:
        return 1.0
    return math.sin(math.pi * x) / (math.pi * x)


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]

    # Eliminate with partial pivoting
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(column + 1, size):
            factor = rows[row][column] / rows[column][column]
            for index in range(column, size + 1):
                rows[row][index] -= factor * rows[column][index]

    # Substitute back
    result = [0.0] * size
    for row in range(size - 1, -1, -1):
        total = rows[row][size]
        for index in range(row + 1, size):
            total -= rows[row][index] * result[index]
        result[row] = total / rows[row][row]
    return result


def kernel_weights(u):
    # Least-squares fit over the band of +-0.4 cycles per position, the widest that a guard can occupy after de-rotation
    matrix = [[sinc(0.8 * (t - s)) for s in range(8)] for t in range(8)]
    vector = [sinc(0.8 * (t - 3 - u / 24.0)) for t in range(8)]
    return solve(matrix, vector)


def kernel_row(u):
    return [round_half_away(16384.0 * weight) for weight in kernel_weights(u)]


def kernel_tie_margin():
    margin = 1.0
    for u in range(24):
        for weight in kernel_weights(u):
            scaled = abs(16384.0 * weight)
            margin = min(margin, abs(scaled - math.floor(scaled) - 0.5))
    return margin


def quarter_tables():
    cosines = []
    sines = []
    for index in range(256):
        cosine, sine = twiddle(index)
        cosines.append(cosine)
        sines.append(sine)
    return cosines, sines


def quarter_twiddle(theta, cosines, sines):
    quadrant = theta >> 8
    index = theta & 0xFF
    pairs = {
        0: (cosines[index], sines[index]),
        1: (-sines[index], cosines[index]),
        2: (-cosines[index], -sines[index]),
        3: (sines[index], -cosines[index]),
    }
    return pairs[quadrant]


def check_quarter_wave(cosines, sines):
    for theta in range(1024):
        if quarter_twiddle(theta, cosines, sines) != twiddle(theta):
            raise SystemExit(f"gen_tables: quarter-wave table differs from the formula at theta {theta}")


# Last positions of every FFT size and pilot spacing, and the lobe rule of the echo flags
LAST_POSITIONS = sorted({third >> shift for third in (284, 568, 1136, 2272, 2304) for shift in range(4)})
LOBE_SPAN = 3584
LOBE_FLOOR = 2.0 ** -16
LOBE_DELAYS = 32


def lobe_bins(last):
    return -(-LOBE_SPAN // (last + 1))


def window_weights(last, windows):
    step = (1 << 26) // last
    weights = []
    for j in range(last + 1):
        index = (j * step) >> 16
        weights.append(windows[min(index, 1024 - index)])
    return weights


def transform(values):
    size = len(values)
    levels = size.bit_length() - 1
    data = [values[int(format(i, f"0{levels}b")[::-1], 2)] for i in range(size)]
    width = 2
    while width <= size:
        step = cmath.exp(2j * math.pi / width)
        for start in range(0, size, width):
            factor = 1.0
            for i in range(width // 2):
                low = data[start + i]
                high = data[start + i + width // 2] * factor
                data[start + i] = low + high
                data[start + i + width // 2] = low - high
                factor *= step
        width *= 2
    return data


def lobe_margin(last, windows):
    # Strongest bin beyond the lobe, relative to the floor, for one path at delays across a bin
    weights = window_weights(last, windows)
    lobe = lobe_bins(last)
    strongest = 0.0
    for step in range(LOBE_DELAYS + 1):
        delay = step / LOBE_DELAYS - 0.5
        folded = [0j] * 1024
        for j, weight in enumerate(weights):
            folded[j % 1024] += weight * cmath.exp(2j * math.pi * delay * j / 1024.0)
        power = [abs(value) ** 2 for value in transform(folded)]
        peak = max(power)
        main = power.index(peak)
        for bin_index in range(1024):
            distance = min((bin_index - main) % 1024, (main - bin_index) % 1024)
            if distance > lobe:
                strongest = max(strongest, power[bin_index] / peak)
    return 10.0 * math.log10(LOBE_FLOOR / strongest)


def literal(value, width):
    if value < 0:
        return f"-{width}'sd{-value}"
    return f"{width}'sd{value}"


def rom_function(lines, name, result, argument, entries, default):
    lines.append(f"  function automatic {result} {name}(input {argument});")
    lines.append("    case (index)")
    for index, value in entries:
        lines.append(f"      {index}: {name} = {value};")
    if default is not None:
        lines.append(f"      default: {name} = {default};")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")


def build_package(cosines, sines, windows, kernels, lobes):
    lines = []
    lines.append("// Twiddle, window, kernel and lobe tables, generated by scripts/gen_tables.py")
    lines.append("")
    lines.append("package eia_tables_pkg;")
    lines.append("")

    # Quarter-wave magnitudes
    lines.append("  // Quarter-wave magnitudes of 16384 cos and 16384 sin for theta 0 to 255")
    rom_function(lines, "quarter_cos", "logic [14:0]", "logic [7:0] index",
                 [(f"8'd{i}", f"15'd{v}") for i, v in enumerate(cosines)], None)
    rom_function(lines, "quarter_sin", "logic [14:0]", "logic [7:0] index",
                 [(f"8'd{i}", f"15'd{v}") for i, v in enumerate(sines)], None)

    # Full-circle twiddles
    lines.append("  // Rotate the quarter-wave pair into the quadrant of theta")
    for name, body in (("twiddle_cos", ("cosine", "-sine", "-cosine", "sine")),
                       ("twiddle_sin", ("sine", "cosine", "-sine", "-cosine"))):
        lines.append(f"  function automatic logic signed [15:0] {name}(input logic [9:0] theta);")
        lines.append("    logic signed [15:0] cosine;")
        lines.append("    logic signed [15:0] sine;")
        lines.append("    cosine = signed'({1'b0, quarter_cos(theta[7:0])});")
        lines.append("    sine = signed'({1'b0, quarter_sin(theta[7:0])});")
        lines.append("    case (theta[9:8])")
        for quadrant, term in enumerate(body):
            lines.append(f"      2'd{quadrant}: {name} = {term};")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")

    # Window
    rom_function(lines, "window_value", "logic [15:0]", "logic [9:0] index",
                 [(f"10'd{i}", f"16'd{v}") for i, v in enumerate(windows)], "16'd0")

    # Interpolation kernel
    lines.append("  function automatic logic signed [15:0] kernel_value(input logic [4:0] u, input logic [2:0] t);")
    lines.append("    case ({u, t})")
    for u, row in enumerate(kernels):
        for t, value in enumerate(row):
            lines.append(f"      {{5'd{u}, 3'd{t}}}: kernel_value = {literal(value, 16)};")
    lines.append("      default: kernel_value = 16'sd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")

    # Lobe half-width of the echo flags
    lines.append("  // Half-width L = ceil(3584 / P) of the main path's lobe in bins, by last position P - 1")
    rom_function(lines, "lobe_bins", "logic [6:0]", "logic [11:0] index",
                 [(f"12'd{last}", f"7'd{value}") for last, value in lobes], "7'd0")

    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main():
    print("gen_tables: computing the quarter-wave twiddle table")
    cosines, sines = quarter_tables()
    check_quarter_wave(cosines, sines)
    print("gen_tables: quarter-wave table matches the formula for all 1024 angles")

    print("gen_tables: computing the window table (513 entries)")
    windows = [window(i) for i in range(513)]

    print("gen_tables: computing the interpolation kernel (24 rows of 8 taps)")
    kernels = [kernel_row(u) for u in range(24)]
    if kernels[0] != [0, 0, 0, 16384, 0, 0, 0, 0]:
        raise SystemExit("gen_tables: kernel row 0 is not a unit impulse")
    margin = kernel_tie_margin()
    if margin < 1e-6:
        raise SystemExit(f"gen_tables: a kernel weight lies {margin:.1e} from a rounding tie")
    print(f"gen_tables: nearest kernel weight to a rounding tie is {margin:.1e} away")

    print(f"gen_tables: checking the lobe half-width at {len(LAST_POSITIONS)} position counts")
    lobes = []
    for last in LAST_POSITIONS:
        margin = lobe_margin(last, windows)
        print(f"gen_tables: P {last + 1}, L {lobe_bins(last)}, strongest bin beyond L {margin:.1f} dB below 2^-16")
        if margin <= 0.0:
            raise SystemExit(f"gen_tables: a bin beyond the lobe at P {last + 1} reaches 2^-16 of the main path")
        lobes.append((last, lobe_bins(last)))

    text = build_package(cosines, sines, windows, kernels, lobes)
    OUTPUT.write_text(text)
    print(f"gen_tables: wrote {OUTPUT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
