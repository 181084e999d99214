#!/usr/bin/env python3
"""Best slew into the SRAM's limited inputs"""

import argparse
import bisect
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# The smallest wire capacitance of met1 and met2 in the kit's min extraction rules (met2, 0.154 fF/um), used
# at every corner so that the figure is a lower bound on the slew that a placed driver can give
WIRE_PF_PER_UM = 1.54e-4

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', re.M)
PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', re.M)
TABLE = re.compile(r'(rise_transition|fall_transition)\s*\(\s*"?([\w]+)"?\s*\)\s*\{(.*?)\}', re.S)
TEMPLATE = re.compile(r'lu_table_template\s*\(\s*"?([\w]+)"?\s*\)\s*\{(.*?)\}', re.S)
NUMBERS = re.compile(r'"([^"]*)"')
BUFFER = re.compile(r'^sky130_fd_sc_hd__(buf|clkbuf)_\d+$')


class LibertyError(Exception):
    pass


def numbers(text):
    return [float(value) for quoted in NUMBERS.findall(text) for value in quoted.replace("\\", " ").split(",") if value.strip()]


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise LibertyError("unbalanced group at offset %d" % start)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def table_slew(body, variables, slew, load):
    """Output slew of one transition table at an input slew (None for its sharpest) and a load"""
    index_1 = re.search(r'index_1\s*\(([^)]*)\)', body)
    index_2 = re.search(r'index_2\s*\(([^)]*)\)', body)
    rows = numbers(re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1))
    first = numbers(index_1.group(1))
    second = numbers(index_2.group(1)) if index_2 else [0.0]
    if len(rows) != len(first) * len(second):
        raise LibertyError("table of %d values for %d x %d indices" % (len(rows), len(first), len(second)))
    table = [rows[index * len(second):(index + 1) * len(second)] for index in range(len(first))]
    if variables[0] == "total_output_net_capacitance":
        first, second = second, first
        table = [list(column) for column in zip(*table)]
    if slew is None:
        slew = first[0]
    return interpolate(first, [interpolate(second, row, load) for row in table], slew)


def read_cells(path):
    """Input capacitance and output transition tables of each cell with one output"""
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for name, body in TEMPLATE.findall(text):
        templates[name] = re.findall(r'variable_\d\s*:\s*"?(\w+)"?', body)
    cells = {}
    for match in CELL.finditer(text):
        cell_text = text[match.start():group_end(text, match.start()) + 1]
        inputs = []
        outputs = []
        for pin in PIN.finditer(cell_text):
            pin_text = cell_text[pin.start():group_end(cell_text, pin.start()) + 1]
            if re.search(r'direction\s*:\s*"?input', pin_text):
                capacitance = re.search(r'\n\s*capacitance\s*:\s*([\d.]+)', pin_text)
                if capacitance:
                    inputs.append(float(capacitance.group(1)))
            elif re.search(r'direction\s*:\s*"?output', pin_text):
                tables = [(kind, templates[template], body) for kind, template, body in TABLE.findall(pin_text)
                          if template in templates
                          and templates[template][0] in ("input_net_transition", "total_output_net_capacitance")]
                if {kind for kind, _, _ in tables} == {"rise_transition", "fall_transition"}:
                    outputs.append((pin.group(1), tables))
        if len(outputs) == 1 and inputs:
            cells[match.group(1)] = (max(inputs), outputs[0])
    if not cells:
        raise LibertyError("no output transition tables in %s" % path)
    return cells


def output_slew(tables, slew, load):
    """Worse of the rise and fall slew over every arc"""
    return max(table_slew(body, variables, slew, load) for _, variables, body in tables)


def best_drivers(cells, load):
    """Each cell's slew into a load, from a sharp input and from a copy of itself that has a sharp input"""
    results = []
    for cell, (input_capacitance, (pin, tables)) in cells.items():
        sharp = output_slew(tables, None, load)
        chained = output_slew(tables, output_slew(tables, None, input_capacitance), load)
        results.append((sharp, chained, cell, pin))
    return sorted(results)


def slew_span(path):
    """Share of the swing over which a library measures slew, from its thresholds"""
    with open(path) as handle:
        text = handle.read(200000)
    spans = []
    for edge in ("rise", "fall"):
        lower = re.search(r'slew_lower_threshold_pct_%s\s*:\s*([\d.]+)' % edge, text)
        upper = re.search(r'slew_upper_threshold_pct_%s\s*:\s*([\d.]+)' % edge, text)
        if not lower or not upper:
            raise LibertyError("%s: no slew thresholds for %s" % (path, edge))
        spans.append((float(upper.group(1)) - float(lower.group(1))) / 100.0)
    if spans[0] != spans[1]:
        raise LibertyError("%s: rise and fall slews have other thresholds" % path)
    return spans[0]


def limited_pins(path):
    """Input buses of an SRAM view with a max_transition, and their capacitance"""
    with open(path) as handle:
        text = handle.read()
    pins = []
    for match in re.finditer(r'bus\s*\(\s*(\w+)\s*\)\s*\{(.*?)pin\s*\(', text, re.S):
        body = match.group(2)
        limit = re.search(r'max_transition\s*:\s*([\d.]+)', body)
        capacitance = re.search(r'\bcapacitance\s*:\s*([\d.]+)', body)
        if limit and re.search(r'direction\s*:\s*input', body):
            if not capacitance:
                raise LibertyError("%s: bus %s has no capacitance" % (path, match.group(1)))
            pins.append((match.group(1), float(limit.group(1)), float(capacitance.group(1))))
    for match in re.finditer(r'\n\s*pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        limit = re.search(r'max_transition\s*:\s*([\d.]+)', body)
        if limit and re.search(r'direction\s*:\s*input', body):
            capacitance = re.search(r'\bcapacitance\s*:\s*([\d.]+)', body)
            pins.append((match.group(1), float(limit.group(1)), float(capacitance.group(1))))
    if not pins:
        raise LibertyError("%s: no input with a max_transition" % path)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--wire-um", type=float, default=5.0)
    parser.add_argument("--show", type=int, default=1, help="best cells to print at each corner")
    args = parser.parse_args()

    cells_dir = os.path.join(args.pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    sram_dir = os.path.join(args.pdk_root, "sky130A/libs.ref/sky130_sram_macros/lib")

    # Read the limited inputs of each SRAM's typical view
    loads = {}
    sram_spans = {}
    try:
        for sram in SRAMS:
            sram_spans[sram] = slew_span(os.path.join(sram_dir, sram + "_TT_1p8V_25C.lib"))
            for bus, limit, capacitance in limited_pins(os.path.join(sram_dir, sram + "_TT_1p8V_25C.lib")):
                loads[(sram, bus)] = (limit, capacitance + args.wire_um * WIRE_PF_PER_UM)
                print("sram_pin_slew: %s %s limit %.3f ns, pin %.2f fF, with %.0f um of wire %.2f fF"
                      % (sram, bus, limit, capacitance * 1e3, args.wire_um, loads[(sram, bus)][1] * 1e3))
    except (OSError, LibertyError, AttributeError) as error:
        print("sram_pin_slew: %s" % error)
        return 2

    # Find the best driver of each load at each corner. Low-power cells (lpflow) are left out, since the
    # flow never places them.
    met = []
    for corner in CORNERS:
        path = os.path.join(cells_dir, "sky130_fd_sc_hd__%s.lib" % corner)
        print("sram_pin_slew: reading %s" % path)
        try:
            cells = {name: data for name, data in read_cells(path).items() if "lpflow" not in name}
            cell_span = slew_span(path)
            for (sram, bus), (limit, load) in sorted(loads.items()):
                # Take the cells' slews to the SRAM view's thresholds, where the limit applies
                scale = sram_spans[sram] / cell_span
                drivers = [(sharp * scale, chained * scale, cell, pin) for sharp, chained, cell, pin in best_drivers(cells, load)]
                buffers = [driver for driver in drivers if BUFFER.match(driver[2])]
                for label, (sharp, chained, cell, pin) in (("cell", drivers[0]), ("buffer", buffers[0])):
                    verdict = "meets" if sharp <= limit else "misses"
                    print("sram_pin_slew: %s %s %s: best %s %s/%s %.4f ns from a sharp input, %.4f ns behind its own kind, %s %.3f ns (slews scaled by %.3f to the view's thresholds)"
                          % (corner, sram, bus, label, cell, pin, sharp, chained, verdict, limit, scale))
                for sharp, chained, cell, pin in drivers[1:args.show]:
                    print("sram_pin_slew:   then %s/%s %.4f ns, %.4f ns" % (cell, pin, sharp, chained))
                if drivers[0][0] <= limit:
                    met.append((corner, sram, bus))
        except (OSError, LibertyError, AttributeError) as error:
            print("sram_pin_slew: %s" % error)
            return 2

    # Sum up
    if met:
        print("sram_pin_slew: a kit cell meets the limit at %d of %d corner and input pairs"
              % (len(met), len(loads) * len(CORNERS)))
    else:
        print("sram_pin_slew: no kit cell meets the limit at any corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
