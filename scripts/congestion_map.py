#!/usr/bin/env python3
# Congestion map of a global route

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path


def fail(message):
    print(f"congestion_map: FAIL, {message}")
    sys.exit(2)


def read_violations(report):
    violations = []
    kind = None
    overflow = None
    for line in Path(report).read_text().splitlines():
        line = line.strip()
        if line.startswith("violation type:"):
            kind = "H" if "Horizontal" in line else "V"
        elif line.startswith("comment:"):
            match = re.search(r"congestion:(\d+)", line)
            if not match:
                fail(f"unparsed line in {report}: {line}")
            overflow = int(match.group(1))
        elif line.startswith("bbox"):
            match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if not match or kind is None or overflow is None:
                fail(f"unparsed line in {report}: {line}")
            violations.append((kind, overflow, *map(float, match.groups())))
            kind = None
            overflow = None
    return violations


def read_macros(def_file, lef_files):
    sizes = {}
    for lef in lef_files:
        text = Path(lef).read_text()
        for match in re.finditer(r"MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for match in re.finditer(r"- \S+ (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text):
        master, x, y, orientation = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((float(x) / units, float(y) / units, width, height))
    return die, macros


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the gcell edges over capacity of a global route over the macros")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macro sizes")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    print(f"congestion_map: reading {args.report}")
    violations = read_violations(args.report) if Path(args.report).is_file() else []
    die, macros = read_macros(args.def_file, args.lef)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))

    # Sum the overflow of both directions in each pixel
    totals = [0.0] * (width * height)
    for kind, overflow, left, bottom, right, top in violations:
        for row in range(max(0, int(bottom * scale)), min(height, int(top * scale) + 1)):
            for column in range(max(0, int(left * scale)), min(width, int(right * scale) + 1)):
                totals[(height - 1 - row) * width + column] += overflow

    # Draw macros grey, then overflow from yellow to red
    pixels = bytearray([255] * (width * height * 3))
    for x, y, macro_width, macro_height in macros:
        for row in range(int(y * scale), min(height, int((y + macro_height) * scale))):
            for column in range(int(x * scale), min(width, int((x + macro_width) * scale))):
                index = ((height - 1 - row) * width + column) * 3
                pixels[index:index + 3] = bytes((170, 170, 170))
    peak = max(totals) if violations else 0
    for index, total in enumerate(totals):
        if total > 0:
            share = min(1.0, total / max(peak, 1))
            pixels[index * 3:index * 3 + 3] = bytes((255, int(220 * (1 - share)), 0))
    write_png(args.out, pixels, width, height)

    horizontal = sum(1 for violation in violations if violation[0] == "H")
    print(f"congestion_map: {len(violations)} gcell edges over capacity ({horizontal} horizontal), "
          f"{len(macros)} macros, peak {peak:.0f} per pixel, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
