#!/usr/bin/env python3
"""Changes of an ECO layout against its base"""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
FILL = re.compile(r"^sky130_fd_sc_hd__fill_\d+$")
STANDARD_CELL = re.compile(r"^sky130_fd_sc_hd__")
WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")


class DefError(Exception):
    pass


def statements(handle, section, path):
    """Each statement of a DEF section, as one string without its ending ';'"""
    inside = False
    current = []
    for line in handle:
        text = line.strip()
        if not inside:
            if text.startswith(section + " "):
                inside = True
            continue
        if text.startswith("END " + section):
            if current:
                raise DefError(f"{path}: {section} ends inside a statement")
            return
        current.append(text)
        if text.endswith(";"):
            yield " ".join(current)[:-1].strip()
            current = []
    raise DefError(f"{path}: no complete {section} section")


def read_def(path):
    """Cells as name -> (master, x, y, orientation), fill left out, and a digest of each net's wiring"""
    cells = {}
    wiring = {}
    with open(path, encoding="utf-8") as handle:
        for statement in statements(handle, "COMPONENTS", path):
            match = COMPONENT.match(statement)
            if not match:
                raise DefError(f"{path}: cannot read component '{statement[:80]}'")
            name, master, x, y, orientation = match.groups()
            if FILL.match(master):
                continue
            cells[name] = (master, x, y, orientation)
        for statement in statements(handle, "NETS", path):
            name = statement.split()[1]
            found = WIRING.search(statement)
            wiring[name] = hashlib.sha1(statement[found.start():].encode()).hexdigest() if found else None
    if not cells:
        raise DefError(f"{path}: no component")
    return cells, wiring


def main():
    parser = argparse.ArgumentParser(description="Count the cells and nets that an ECO changed against its base layout.")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--report", help="file for the counts")
    parser.add_argument("--include", nargs="*", default=[], help="reports whose lines are copied in ahead of the counts")
    arguments = parser.parse_args()

    try:
        print(f"changes: reading {arguments.base}", file=sys.stderr)
        base_cells, base_wiring = read_def(arguments.base)
        print(f"changes: reading {arguments.eco}", file=sys.stderr)
        eco_cells, eco_wiring = read_def(arguments.eco)
        included = []
        for path in arguments.include:
            with open(path, encoding="utf-8") as handle:
                included += [line.rstrip("\n") for line in handle if line.strip()]
    except (OSError, UnicodeDecodeError, DefError) as error:
        print(f"changes: error: {error}", file=sys.stderr)
        return 2

    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in set(base_cells) & set(eco_cells)
                   if base_cells[name][0] == eco_cells[name][0] and base_cells[name][1:] != eco_cells[name][1:])
    macros = sorted(name for name, cell in base_cells.items() if not STANDARD_CELL.match(cell[0]) and eco_cells.get(name) != cell)
    rerouted = sorted(name for name, digest in eco_wiring.items() if digest and base_wiring.get(name) != digest)
    unwired = sorted(name for name, digest in base_wiring.items() if digest and name not in eco_wiring)

    lines = included + [
        f"cells_added {len(added)}",
        f"cells_removed {len(removed)}",
        f"cells_resized {len(resized)}",
        f"cells_moved {len(moved)}",
        f"cells_changed {len(added) + len(removed) + len(resized) + len(moved)}",
        f"nets_rerouted {len(rerouted)}",
        f"nets_removed {len(unwired)}",
        f"macros_changed {len(macros)}",
    ]
    lines += [f"macro_changed {name}" for name in macros]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write(text)
        print(f"changes: wrote {arguments.report}", file=sys.stderr)
    if macros:
        print(f"changes: FAIL, {len(macros)} macros moved, turned or removed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
