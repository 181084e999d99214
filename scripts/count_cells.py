#!/usr/bin/env python3
"""Cell count of a gate netlist"""

import argparse
import collections
import re
import sys

KIT_PREFIX = "sky130_fd_sc_hd__"

# Cells that the kit update removes, by family
BANNED_FAMILIES = {
    "mux4": re.compile(r"^sky130_fd_sc_hd__mux4_\d+$"),
    "xor3": re.compile(r"^sky130_fd_sc_hd__xor3_\d+$"),
    "xnor3": re.compile(r"^sky130_fd_sc_hd__xnor3_\d+$"),
    "dlygate4sd1": re.compile(r"^sky130_fd_sc_hd__dlygate4sd1_\d+$"),
    "dlygate4sd2": re.compile(r"^sky130_fd_sc_hd__dlygate4sd2_\d+$"),
    "clkbuf_16": re.compile(r"^sky130_fd_sc_hd__clkbuf_16$"),
}

PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|tap|diode|fakediode)_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*)_\d+$")
TIE = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}

TOKEN = re.compile(
    r"""\s*(?:
        (?P<escaped>\\\S+)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<punct>[()\[\]{}.,;:=\#])
    )""",
    re.VERBOSE,
)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text, path):
    tokens = []
    position = 0
    text = strip_comments(text)
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match and text[position:].isspace():
            break
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30].strip()}'")
        tokens.append(match.group(match.lastgroup))
        position = match.end()
    return tokens


def split_statements(tokens, path):
    """Group the tokens of each module into statements ending in ';'"""
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise NetlistError(f"{path}: expected 'module', found '{tokens[index]}'")
        name = tokens[index + 1].lstrip("\\")
        statements = []
        current = []
        index += 2
        while True:
            if index >= len(tokens):
                raise NetlistError(f"{path}: module {name} has no endmodule")
            token = tokens[index]
            index += 1
            if token == "endmodule":
                break
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        if current:
            raise NetlistError(f"{path}: module {name} ends inside a statement")
        modules[name] = statements[1:]
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def read_instances(modules, path):
    """Map each module to a counter of the cell or module types that it instantiates"""
    instances = {}
    for module, statements in modules.items():
        counts = collections.Counter()
        for statement in statements:
            head = statement[0]
            if head in DECLARATIONS or head == "assign":
                continue
            if len(statement) < 3 or not re.match(r"^\\?[A-Za-z_]", statement[1]):
                raise NetlistError(f"{path}: module {module}: cannot read '{' '.join(statement[:6])}'")
            if statement[1] == "#":
                raise NetlistError(f"{path}: module {module}: parameters on {head} are not expected in a netlist")
            if statement[2] != "(" or statement[-1] != ")":
                raise NetlistError(f"{path}: module {module}: cannot read instance '{' '.join(statement[:6])}'")
            counts[head.lstrip("\\")] += 1
        instances[module] = counts
    return instances


def flatten(instances, top):
    """Counts of leaf cells under the top, through every level of hierarchy"""
    leaves = collections.Counter()

    def visit(module, multiplier, path):
        if module in path:
            raise NetlistError(f"module {module} instantiates itself")
        for kind, number in instances[module].items():
            if kind in instances:
                visit(kind, multiplier * number, path + [module])
            else:
                leaves[kind] += multiplier * number

    visit(top, 1, [])
    return leaves


def unit_lines(instances, top, library):
    """One line for each module below the top: its places and the standard cells of one place"""
    places = collections.Counter()

    def visit(module, multiplier):
        for kind, number in instances[module].items():
            if kind in instances:
                places[kind] += multiplier * number
                visit(kind, multiplier * number)

    visit(top, 1)
    lines = []
    for module in sorted(places):
        leaves = flatten(instances, module)
        standard = {cell: number for cell, number in leaves.items() if classify(cell, library) not in ("macro", "physical")}
        line = f"unit {module} places {places[module]} cells {sum(standard.values())}"
        if library:
            line += f" area_um2 {sum(number * library[cell][0] for cell, number in standard.items()):.1f}"
        lines.append(line)
    return lines


def find_top(instances, requested):
    if requested:
        if requested not in instances:
            raise NetlistError(f"top module {requested} is not in the netlist")
        return requested
    used = {kind for counts in instances.values() for kind in counts}
    tops = [module for module in instances if module not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops))}; name it with --top")
    return tops[0]


def read_liberty(paths):
    """Area and kind of each cell of the Liberty files"""
    cells = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)]
        if not starts:
            raise NetlistError(f"{path}: no cell found")
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            if not area:
                raise NetlistError(f"{path}: cell {match.group(1)} has no area")
            if re.search(r"\bclock_gating_integrated_cell\s*:", body):
                kind = "clock_gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
                kind = "register"
            elif re.search(r"\bmemory\s*\(", body):
                kind = "macro"
            else:
                kind = "logic"
            cells.setdefault(match.group(1), (float(area.group(1)), kind))
    return cells


def classify(cell, library):
    if not cell.startswith(KIT_PREFIX):
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    if cell in library and library[cell][1] != "logic":
        return library[cell][1]
    if BUFFER.match(cell):
        return "buffer"
    if TIE.match(cell):
        return "tie"
    return "logic"


def report(path, leaves, library):
    categories = collections.Counter()
    areas = collections.Counter()
    for cell, number in leaves.items():
        if library and cell not in library:
            raise NetlistError(f"{path}: cell {cell} is in no Liberty file")
        category = classify(cell, library)
        categories[category] += number
        if library:
            areas[category] += number * library[cell][0]
    banned = {family: sum(number for cell, number in leaves.items() if pattern.match(cell))
              for family, pattern in BANNED_FAMILIES.items()}
    standard = sum(number for category, number in categories.items() if category not in ("macro", "physical"))

    lines = [f"netlist {path}"]
    lines.append(f"cells {standard}")
    lines.append(f"logic_cells {standard - categories['buffer'] - categories['tie']}")
    for category in ("register", "clock_gate", "logic", "buffer", "tie", "macro", "physical"):
        lines.append(f"{category} {categories[category]}")
    if library:
        standard_area = sum(area for category, area in areas.items() if category not in ("macro", "physical"))
        lines.append(f"cell_area_um2 {standard_area:.1f}")
        lines.append(f"macro_area_um2 {areas['macro']:.1f}")
    lines.append(f"banned {sum(banned.values())}")
    for family, number in banned.items():
        lines.append(f"banned_{family} {number}")
    for cell, number in sorted(leaves.items()):
        if any(pattern.match(cell) for pattern in BANNED_FAMILIES.values()):
            lines.append(f"banned_cell {cell} {number}")
    return lines, sum(banned.values())


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a gate netlist and the banned families of the kit update.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one module that nothing instantiates)")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for areas and cell kinds (repeat)")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--max-banned", type=int, help="fail if more banned instances than this")
    arguments = parser.parse_args()

    try:
        print(f"count_cells: reading {arguments.netlist}", file=sys.stderr)
        with open(arguments.netlist, encoding="utf-8") as handle:
            text = handle.read()
        modules = split_statements(tokenize(text, arguments.netlist), arguments.netlist)
        instances = read_instances(modules, arguments.netlist)
        top = find_top(instances, arguments.top)
        leaves = flatten(instances, top)
        if not leaves:
            raise NetlistError(f"{arguments.netlist}: module {top} holds no cell")
        library = {}
        for path in arguments.lib:
            print(f"count_cells: reading {path}", file=sys.stderr)
            library.update({cell: value for cell, value in read_liberty([path]).items() if cell not in library})
        lines, banned = report(arguments.netlist, leaves, library)
        lines += unit_lines(instances, top, library)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"count_cells: error: {error}", file=sys.stderr)
        return 2

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write(text)
        print(f"count_cells: wrote {arguments.report}", file=sys.stderr)
    if arguments.max_banned is not None and banned > arguments.max_banned:
        print(f"count_cells: {banned} banned instances, more than {arguments.max_banned}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
