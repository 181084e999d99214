#!/usr/bin/env python3
"""Bad copies of a layout with spare islands"""

import argparse
import os
import re
import sys

SPARE = re.compile(r"^\s*- (spare_(\d+)_(\w+)) ")
PLACEMENT = re.compile(r"(\+\s*(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")
CASES = ("island_removed", "cell_removed", "output_wired", "moved")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--shift", type=float, default=20.0, help="move in um of the moved case")
    args = parser.parse_args()

    # Find the islands and the units
    dbu = None
    islands = set()
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = SPARE.match(line)
                if match:
                    islands.add(int(match.group(2)))
    if dbu is None or not islands:
        print("spare_bad: no units or no spare islands in %s" % args.def_file)
        return 2

    # Take an island from the middle of the numbering, so that its loss leaves a gap
    island = sorted(islands)[len(islands) // 2]
    removed_cell = "spare_%d_xor2" % island
    wired_cell = "spare_%d_inv_a" % island
    moved_cell = "spare_%d_buf_small" % island
    island_prefix = "spare_%d_" % island
    print("spare_bad: island %d of %d: removing it whole, removing %s, wiring %s Y to a signal net, moving %s by %.1f um"
          % (island, len(islands), removed_cell, wired_cell, moved_cell, args.shift))

    os.makedirs(args.out_dir, exist_ok=True)
    outputs = {case: open(os.path.join(args.out_dir, "spare_%s.def" % case), "w") for case in CASES}
    island_pins = re.compile(r" ?\( %s\w+ \S+ \)" % re.escape(island_prefix))
    cell_pins = re.compile(r" ?\( %s \S+ \)" % re.escape(removed_cell))
    shift = round(args.shift * dbu)
    found = dict.fromkeys(CASES, 0)
    section = None
    net = None
    with open(args.def_file) as handle:
        for line in handle:
            text = line.lstrip()
            if line.startswith("COMPONENTS ") or line.startswith("NETS "):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            lines = dict.fromkeys(CASES, line)

            # Drop the island or one of its cells, and move another
            if section == "COMPONENTS" and text.startswith("- "):
                name = text.split()[1]
                if name.startswith(island_prefix):
                    lines["island_removed"] = ""
                    found["island_removed"] += 1
                if name == removed_cell:
                    lines["cell_removed"] = ""
                    found["cell_removed"] += 1
                if name == moved_cell:
                    lines["moved"] = PLACEMENT.sub(lambda match: "%s%d%s" % (match.group(1), int(match.group(2)) + shift,
                                                                             match.group(3)), line, count=1)
                    found["moved"] += lines["moved"] != line

            # Drop the island's tie nets and the removed cells' pins, and wire an output to the first signal net
            elif section == "NETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    if not found["output_wired"] and not net.startswith("spare_") and "+ USE SIGNAL" in line:
                        lines["output_wired"] = line.replace("- %s " % net, "- %s ( %s Y ) " % (net, wired_cell), 1)
                        found["output_wired"] = 1
                if net is not None:
                    lines["island_removed"] = "" if net.startswith(island_prefix) else island_pins.sub("", line)
                    lines["cell_removed"] = cell_pins.sub("", line)
                if line.rstrip().endswith(";"):
                    net = None

            for case in CASES:
                outputs[case].write(lines[case])
    for output in outputs.values():
        output.close()

    if not all(found.values()):
        print("spare_bad: not every change was made: %s" % found)
        return 2
    # List the wired spare as used, which must clear the wired case
    with open(os.path.join(args.out_dir, "spare_used.txt"), "w") as handle:
        handle.write("# Spares that the bad copy wires\n%s\n" % wired_cell)
    print("spare_bad: wrote %s and spare_used.txt" % " ".join(os.path.join(args.out_dir, "spare_%s.def" % case) for case in CASES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
