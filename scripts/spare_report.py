#!/usr/bin/env python3
"""Spare-cell islands and revision ties of a routed layout"""

import argparse
import re
import sys
import time
import traceback

import numpy

PREFIX = "spare_report:"
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
REVISION_INDEX = re.compile(r"revision\[(\d+)\]")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CLOCK_PORTS = ("clk", "pclk")

# Cells that a clock passes through on its way from the port to a flop, by master name without the
# library prefix and drive strength, and the input pin that the clock enters by
CLOCK_PATH = re.compile(r"^(clkbuf|clkinv|clkinvlp|buf|inv|bufbuf|bufinv|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s|"
                        r"dlclkp|sdlclkp)_\d+$")
CLOCK_GATE = re.compile(r"^s?dlclkp_\d+$")


class InputError(Exception):
    pass


LINES = []


def say(text):
    line = "%s %s" % (PREFIX, text)
    LINES.append(line)
    print(line, flush=True)


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}

    def is_block(self):
        return self.kind.startswith("BLOCK") or self.kind.startswith("PAD") or self.kind.startswith("RING")

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "INPUT")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction in ("OUTPUT", "OUTPUT TRISTATE", "INOUT"))


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise InputError("no LEF %s (%s)" % (path, error.strerror))
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO" and len(words) >= 2:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif keyword == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError("%s:%d: unparsed SIZE: %s" % (path, number, line.strip()))
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif keyword == "PIN" and len(words) >= 2:
                    pin = words[1]
                    master.directions.setdefault(pin, "")
                elif keyword == "DIRECTION" and pin is not None:
                    master.directions[pin] = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    master.directions[pin] = "SUPPLY"
                elif keyword == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.components = {}
        self.nets = {}
        self.pins = {}


def read_def(path):
    """Components and the (instance, pin) pairs of each net, in one pass that skips the wiring"""
    layout = Layout(path)
    try:
        handle = open(path, buffering=1 << 22)
    except OSError as error:
        raise InputError("no DEF %s (%s)" % (path, error.strerror))
    seen = set()
    section = None
    entry = []
    net_name = None
    net_pairs = None
    in_pairs = False
    with handle:
        for number, line in enumerate(handle, 1):
            if section == "NETS":
                if net_name is None:
                    text = line.strip()
                    if not text:
                        continue
                    if text.startswith("END NETS"):
                        section = None
                        continue
                    if not text.startswith("- "):
                        raise InputError("%s:%d: unparsed line in NETS: %s" % (path, number, text[:120]))
                    words = text.split()
                    net_name = words[1]
                    net_pairs = []
                    layout.nets[net_name] = net_pairs
                    in_pairs = True
                    words = words[2:]
                elif in_pairs:
                    words = line.split()
                else:
                    if line.rstrip().endswith(";"):
                        net_name = None
                    continue

                # Take the pairs up to the first option, the wiring after it is skipped
                position = 0
                count = len(words)
                while position < count:
                    word = words[position]
                    if word == "(":
                        if position + 3 >= count or words[position + 3] != ")":
                            raise InputError("%s:%d: unparsed connection in net %s" % (path, number, net_name))
                        net_pairs.append((words[position + 1], words[position + 2]))
                        position += 4
                    elif word == ";" or word == "+":
                        in_pairs = False
                        break
                    else:
                        raise InputError("%s:%d: unparsed word %s in net %s" % (path, number, word, net_name))
                if line.rstrip().endswith(";"):
                    net_name = None
                continue

            if section == "COMPONENTS":
                text = line.strip()
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                if not text:
                    continue
                entry.append(text)
                if not text.endswith(";"):
                    continue
                statement = " ".join(entry)
                entry = []
                words = statement.split(None, 3)
                if len(words) < 3 or words[0] != "-":
                    raise InputError("%s:%d: unparsed line in COMPONENTS: %s" % (path, number, statement[:120]))
                name, master = words[1], words[2]
                placement = PLACEMENT.search(statement)
                if placement:
                    status, x, y, orient = placement.groups()
                    layout.components[name] = Component(name, master, status, int(x), int(y), orient)
                elif "UNPLACED" in statement or len(words) == 3 or words[3].strip() == ";":
                    layout.components[name] = Component(name, master, "UNPLACED", None, None, None)
                else:
                    raise InputError("%s:%d: unparsed placement: %s" % (path, number, statement[:120]))
                continue

            if line.startswith("COMPONENTS "):
                section = "COMPONENTS"
                seen.add(section)
            elif line.startswith("NETS "):
                section = "NETS"
                seen.add(section)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                layout.dbu = int(line.split()[3])
    if section is not None:
        raise InputError("%s: the %s section has no end" % (path, section))
    for name in ("COMPONENTS", "NETS"):
        if name not in seen:
            raise InputError("%s: no %s section" % (path, name))
    if not layout.dbu:
        raise InputError("%s: no UNITS DISTANCE MICRONS" % path)
    return layout


def index_pins(layout):
    """Net of each instance pin. A pin that two nets name keeps both names, so that it matches no net."""
    pins = {}
    for net, pairs in layout.nets.items():
        for instance, pin in pairs:
            connected = pins.setdefault(instance, {})
            connected[pin] = "%s and %s" % (connected[pin], net) if pin in connected else net
    layout.pins = pins


def read_mix(path):
    mix = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("no island mix %s (%s)" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[4] not in ("-",) + CLOCK_PORTS or fields[5] not in ("all", "register_file"):
                raise InputError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
            label, cell, _, high, clock, islands = fields
            mix.append((label, cell, set() if high.strip() == "-" else set(high.split(",")), clock, islands))
    if not mix or not any(cell.endswith("__conb_1") and label == "tie" for label, cell, _, _, _ in mix):
        raise InputError("%s: no tie cell labelled tie" % path)
    return mix


def read_used(path):
    """Names of the used spares, written without the DEF's escapes"""
    used = set()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("no list of used spares %s (%s)" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            name = line.strip()
            if not SPARE.match(name):
                raise InputError("%s:%d: not a spare name: %s" % (path, number, name))
            used.add(name)
    say("%d spares listed as used in %s" % (len(used), path))
    return used


def plain(name):
    return name.replace("\\", "")


def is_revision(component):
    return "revision" in component.name and component.master.endswith("__conb_1")


class Report:
    def __init__(self, args, masters, mix):
        self.args = args
        self.masters = masters
        self.mix = mix
        self.labels = {label: (cell, high, clock, islands) for label, cell, high, clock, islands in mix}
        self.used = set()
        self.reasons = []

    def fail(self, reason):
        self.reasons.append(reason)

    def master(self, name):
        master = self.masters.get(name)
        if master is None:
            raise InputError("no LEF macro %s" % name)
        return master

    def centre(self, layout, component):
        """Cell centre in um"""
        master = self.master(component.master)
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x / layout.dbu + width / 2, component.y / layout.dbu + height / 2

    # Spares by island
    def islands(self, layout):
        islands = {}
        unknown = []
        for name, component in layout.components.items():
            match = SPARE.match(name)
            if not match:
                if name.startswith("spare_"):
                    unknown.append(name)
                continue
            island, label = int(match.group(1)), match.group(2)
            if label not in self.labels:
                unknown.append(name)
                continue
            islands.setdefault(island, {})[label] = component
        return islands, unknown

    def driver(self, layout, net):
        for instance, pin in layout.nets.get(net, ()):
            if instance == "PIN":
                return instance, pin
            component = layout.components.get(instance)
            if component and self.master(component.master).directions.get(pin, "").startswith("OUTPUT"):
                return instance, pin
        return None

    def clock_domain(self, layout, net, memo):
        """Port that a clock net traces back to through buffers, inverters and clock gates, or a note of
        where the trace stopped"""
        path = []
        domain = None
        while domain is None:
            if net in memo:
                domain = memo[net]
                break
            if net in path:
                domain = "loop at net %s" % plain(net)
                break
            path.append(net)
            source = self.driver(layout, net)
            if source is None:
                domain = "undriven net %s" % plain(net)
            elif source[0] == "PIN":
                domain = source[1] if source[1] in CLOCK_PORTS else "port %s" % source[1]
            else:
                instance = layout.components[source[0]]
                cell = instance.master.split("__")[-1]
                if not CLOCK_PATH.match(cell):
                    domain = "%s (%s)" % (plain(instance.name), cell)
                else:
                    entry = "CLK" if CLOCK_GATE.match(cell) else "A"
                    upstream = layout.pins.get(instance.name, {}).get(entry)
                    if upstream is None:
                        domain = "unconnected %s of %s" % (entry, plain(instance.name))
                    else:
                        net = upstream
        for step in path:
            memo[step] = domain
        return domain

    # Counts and area by kind
    def count(self, layout, islands, unknown):
        total_count = 0
        total_area = 0.0
        for label, cell, _, _, _ in self.mix:
            members = [island[label] for island in islands.values() if label in island]
            wrong = [component.name for component in members if component.master != cell]
            area = sum(self.master(component.master).width * self.master(component.master).height for component in members)
            say("kind %-10s %-28s %5d cells %9.1f um2" % (label, cell, len(members), area))
            if wrong:
                self.fail("%s spares not %s: %d (%s)" % (label, cell, len(wrong), wrong[0]))
            total_count += len(members)
            total_area += area
        # An island holds every cell of the mix for all islands, and those beside the register file also
        # every cell for them
        def wanted(island):
            kinds = {"all"} | {self.labels[label][3] for label in island}
            return [label for label, _, _, _, where in self.mix if where in kinds]
        incomplete = sorted(number for number, island in islands.items() if set(island) != set(wanted(island)))
        register_file = sorted(number for number, island in islands.items() if "register_file" in
                               {self.labels[label][3] for label in island})
        used = sum(1 for island in islands.values() for component in island.values() if component.name in self.used)
        say("total %d spare cells of %.1f um2 in %d islands, %d of them complete, %d beside the register file, %d listed as used" %
            (total_count, total_area, len(islands), len(islands) - len(incomplete), len(register_file), used))
        for number in incomplete[:5]:
            missing = [label for label in wanted(islands[number]) if label not in islands[number]]
            say("island %d lacks %s" % (number, " ".join(missing)))
        if len(register_file) < self.args.min_register_file_islands:
            self.fail("islands beside the register file: %d, at least %d wanted" %
                      (len(register_file), self.args.min_register_file_islands))
        if incomplete:
            self.fail("incomplete islands: %d (%s)" % (len(incomplete), " ".join(map(str, incomplete[:5]))))

        # Find gaps in the numbering, which leave a whole island out
        absent = sorted(set(range(max(islands) + 1)) - set(islands))
        if absent:
            say("islands numbered 0 to %d, %d numbers absent: %s" % (max(islands), len(absent), " ".join(map(str, absent[:10]))))
            self.fail("island numbers missing: %d (%s)" % (len(absent), " ".join(map(str, absent[:5]))))
        if unknown:
            say("%d instances named spare_ match no label of the mix, such as %s" % (len(unknown), unknown[0]))
            self.fail("unknown spares: %d (%s)" % (len(unknown), unknown[0]))
        if len(islands) < self.args.min_islands:
            self.fail("islands: %d, at least %d wanted" % (len(islands), self.args.min_islands))
        return total_area

    # Share of standard-cell area
    def share(self, layout, spare_area):
        # Count the standard cells as the hold share does: every cell but the macros, the tap, spacer,
        # antenna and end-cap classes and the masters named fill or decap
        cell_area = 0.0
        for component in layout.components.values():
            master = self.master(component.master)
            if master.is_block() or master.kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") \
                    or master.kind.startswith("ENDCAP") or "decap" in master.name or "fill" in master.name:
                continue
            cell_area += master.width * master.height
        if cell_area <= 0:
            raise InputError("%s: no standard cells" % layout.path)
        share = 100.0 * spare_area / cell_area
        say("share %.3f %% of %.1f um2 of standard cells, bars %.1f to %.1f %%" %
            (share, cell_area, self.args.min_share, self.args.max_share))
        if share < self.args.min_share or share > self.args.max_share:
            self.fail("share %.3f %% outside %.1f to %.1f %%" % (share, self.args.min_share, self.args.max_share))

    # Distance from the logic to the nearest spare of each kind
    def coverage(self, layout, islands, spare_names, clock_of):
        logic = []
        for component in layout.components.values():
            master = self.master(component.master)
            name = master.name
            # Leave out the diodes as well, which the router adds for antennas and which hold no logic
            if component.name in spare_names or is_revision(component) or component.x is None \
                    or master.is_block() or master.kind != "CORE" or "tapvpwrvgnd" in name or "fill" in name \
                    or "decap" in name or "diode" in name:
                continue
            logic.append(component)
        if not logic:
            raise InputError("%s: no logic cells" % layout.path)
        all_points = numpy.array([self.centre(layout, component) for component in logic])
        # Take the pclk domain as its flops, and the clk domain as every other logic cell
        pclk_flops = numpy.array([clock_of.get(component.name) == "pclk" for component in logic])
        domains = {}
        for clock in clock_of.values():
            domains[clock] = domains.get(clock, 0) + 1
        say("clocks of %d flops: %s" % (len(clock_of), ", ".join("%d %s" % (count, clock) for clock, count in
                                                              sorted(domains.items(), key=lambda item: -item[1])[:6])))
        say("coverage from %d logic cells, %d of them pclk flops" % (len(logic), int(pclk_flops.sum())))

        # A kind is a cell and, for a flop, its clock: the two inverters of an island serve as one kind
        kinds = {}
        for label, cell, _, clock, _ in self.mix:
            kinds.setdefault((cell.split("__")[-1], clock), []).append(label)
        worst = 0.0
        for (cell, clock), labels in kinds.items():
            spares = [island[label] for island in islands.values() for label in labels
                      if label in island and island[label].name not in self.used]
            if clock == "-":
                groups = [(cell, all_points, spares)]
            else:
                groups = [("%s %s" % (cell, clock), all_points[pclk_flops if clock == "pclk" else ~pclk_flops], spares)]
            for title, points, spares in groups:
                if not len(points):
                    say("coverage %-15s no logic cells" % title)
                    continue
                spares = [spare for spare in spares if spare.x is not None]
                if not spares:
                    say("coverage %-15s no placed spares for %d cells" % (title, len(points)))
                    self.fail("no placed %s spares" % title)
                    continue
                targets = numpy.array([self.centre(layout, spare) for spare in spares])
                nearest = numpy.empty(len(points))
                for start in range(0, len(points), 4096):
                    block = points[start:start + 4096]
                    distance = numpy.abs(block[:, None, 0] - targets[None, :, 0]) + numpy.abs(block[:, None, 1] - targets[None, :, 1])
                    nearest[start:start + 4096] = distance.min(axis=1)
                far = int(nearest.argmax())
                say("coverage %-15s %6.1f um at most, from (%.1f, %.1f), %d spares" %
                    (title, nearest[far], points[far, 0], points[far, 1], len(spares)))
                worst = max(worst, nearest[far])
                if nearest[far] > self.args.max_distance:
                    self.fail("coverage of %s: %.1f um" % (title, nearest[far]))
        say("coverage worst %.1f um, bar %.1f um" % (worst, self.args.max_distance))

    # Connections of the spares
    def structure(self, layout, islands, clock_of):
        outputs_connected = []
        inputs_wrong = []
        ties_wrong = []
        not_fixed = []
        clocks = {}
        for number, island in sorted(islands.items()):
            low, high = "spare_%d_low" % number, "spare_%d_high" % number
            tie_name = "spare_%d_tie" % number
            for label, component in island.items():
                master = self.master(component.master)
                pins = layout.pins.get(component.name, {})
                if component.status != "FIXED":
                    not_fixed.append(component.name)

                # A spare that a change put to use answers to that change alone
                if component.name in self.used:
                    continue
                if label == "tie":
                    for pin, net in (("LO", low), ("HI", high)):
                        if pins.get(pin, net) != net:
                            ties_wrong.append("%s %s on %s" % (component.name, pin, plain(pins[pin])))
                    continue
                for pin in master.outputs():
                    if pin in pins:
                        outputs_connected.append("%s %s on %s" % (component.name, pin, plain(pins[pin])))
                for pin in master.inputs():
                    net = pins.get(pin)
                    if pin == "CLK":
                        clock = clock_of.get(component.name)
                        clocks[clock] = clocks.get(clock, 0) + 1
                        if clock != self.labels[label][2]:
                            inputs_wrong.append("%s CLK traced to %s, not %s" % (component.name, clock, self.labels[label][2]))
                        continue
                    wanted = high if pin in self.labels[label][1] else low
                    if net != wanted:
                        inputs_wrong.append("%s %s on %s, not %s" % (component.name, pin, plain(net or "nothing"), wanted))

            # Hold each tie net to its own tie and island
            for net, pin in ((low, "LO"), (high, "HI")):
                pairs = layout.nets.get(net, [])
                if not pairs:
                    continue
                drivers = [pair for pair in pairs if pair == (tie_name, pin)]
                strangers = [pair for pair in pairs if pair != (tie_name, pin) and
                             not (pair[0] in layout.components and pair[0] != tie_name and
                                  SPARE.match(pair[0]) and int(SPARE.match(pair[0]).group(1)) == number and
                                  self.master(layout.components[pair[0]].master).directions.get(pair[1]) == "INPUT")]
                if len(drivers) != 1 or strangers:
                    ties_wrong.append("%s driven %d times by %s %s, %d foreign pins such as %s" %
                                      (net, len(drivers), tie_name, pin, len(strangers),
                                       " ".join(plain(word) for word in strangers[0]) if strangers else "none"))

        say("structure %d spare outputs connected, %d inputs off their ties, %d tie nets wrong, %d spares not FIXED" %
            (len(outputs_connected), len(inputs_wrong), len(ties_wrong), len(not_fixed)))
        say("structure spare flop clocks: %s" % ", ".join("%d on %s" % (count, clock) for clock, count in
                                                          sorted(clocks.items(), key=lambda item: str(item[0]))))
        for title, items in (("spare outputs connected", outputs_connected), ("spare inputs off their ties", inputs_wrong),
                             ("tie nets wrong", ties_wrong), ("spares not FIXED", not_fixed)):
            for item in items[:5]:
                say("%s: %s" % (title, item))
            if items:
                self.fail("%s: %d" % (title, len(items)))

    # Revision ties and the ID that they encode
    def revision(self, layout):
        ties = sorted(name for name, component in layout.components.items() if is_revision(component))
        bits = {}
        for name in ties:
            component = layout.components[name]
            pins = layout.pins.get(name, {})
            # Take the output whose net has loads, since synthesis leaves the other on a net of its own
            driven = [(pin, pins[pin]) for pin in ("HI", "LO")
                      if pin in pins and any(pair != (name, pin) for pair in layout.nets.get(pins[pin], ()))]
            index = REVISION_INDEX.search(plain(name))
            problems = []
            distance = None
            if len(driven) != 1:
                problems.append("%d tie pins with loads" % len(driven))
            else:
                pin, net = driven[0]
                loads = [pair for pair in layout.nets[net] if pair != (name, pin)]
                if any(load[0] not in layout.components or layout.components[load[0]].x is None for load in loads) \
                        or component.x is None:
                    problems.append("loads %s" % " ".join("%s/%s" % (plain(instance), load_pin) for instance, load_pin in loads))
                else:
                    x, y = self.centre(layout, component)
                    distance = max(abs(x - lx) + abs(y - ly) for lx, ly in
                                   (self.centre(layout, layout.components[load[0]]) for load in loads))
                    if index:
                        bits[int(index.group(1))] = 1 if pin == "HI" else 0
            if component.status != "FIXED":
                problems.append("not FIXED")
            if distance is not None and distance > self.args.max_revision_distance:
                problems.append("%.1f um from its load" % distance)
            say("revision %s %s, %s, %s" % (plain(name),
                                            "bit %d from %s" % (driven[0][0] == "HI", driven[0][0]) if len(driven) == 1 else "no bit",
                                            component.status,
                                            "%.1f um from its load" % distance if distance is not None else "no load"))
            if problems:
                self.fail("revision tie %s: %s" % (plain(name), ", ".join(problems)))
        if len(ties) != self.args.revision_ties:
            self.fail("revision ties: %d, %d wanted" % (len(ties), self.args.revision_ties))
        if sorted(bits) == list(range(8)):
            value = sum(bit << index for index, bit in bits.items())
            say("revision ID 0x%02x: all-layer revision %d (bits 7:4), metal revision %d (bits 3:0)" %
                (value, value >> 4, value & 15))
        else:
            say("revision ID not decoded, bit indices found: %s" % (" ".join(str(index) for index in sorted(bits)) or "none"))

    # Spares and revision ties of the base in the layout
    def against_base(self, layout, base, clock_of, base_clock_of):
        def connections(view, name, clocks):
            pins = dict(view.pins.get(name, {}))
            if "CLK" in pins:
                pins["CLK"] = "clock " + str(clocks.get(name))
            nets = {}
            for pin, net in pins.items():
                if pin != "CLK":
                    nets[net] = sorted(view.nets.get(net, []))
            return pins, nets

        for title, names in (("spares", [name for name in base.components if SPARE.match(name)]),
                             ("revision ties", [name for name, component in base.components.items() if is_revision(component)])):
            counts = {"kept": 0, "moved": 0, "changed": 0, "missing": 0}
            examples = {}
            for name in sorted(names):
                old = base.components[name]
                new = layout.components.get(name)
                if new is None:
                    state = "missing"
                elif new.master != old.master or connections(layout, name, clock_of) != connections(base, name, base_clock_of):
                    state = "changed"
                elif (new.x, new.y, new.orient) != (old.x, old.y, old.orient):
                    state = "moved"
                else:
                    state = "kept"
                counts[state] += 1
                examples.setdefault(state, plain(name))
            added = [name for name, component in layout.components.items() if name not in base.components and
                     (SPARE.match(name) if title == "spares" else is_revision(component))]
            say("base %s: %d kept, %d moved, %d changed, %d missing, %d new" %
                (title, counts["kept"], counts["moved"], counts["changed"], counts["missing"], len(added)))
            for state in ("moved", "changed", "missing"):
                if counts[state]:
                    say("base %s %s, such as %s" % (title, state, examples[state]))
                    self.fail("%s %s against the base: %d" % (title, state, counts[state]))


def read_layout(path):
    started = time.time()
    say("reading %s" % path)
    layout = read_def(path)
    index_pins(layout)
    say("read %d components and %d nets in %.1f s, %d DBU per um" %
        (len(layout.components), len(layout.nets), time.time() - started, layout.dbu))
    return layout


def trace_clocks(report, layout, names):
    memo = {}
    clocks = {}
    for name in names:
        net = layout.pins.get(name, {}).get("CLK")
        clocks[name] = report.clock_domain(layout, net, memo) if net else "no clock net"
    return clocks


def flops(report, layout):
    found = []
    for name, component in layout.components.items():
        master = report.master(component.master)
        if "CLK" in master.directions and not master.is_block() and not CLOCK_GATE.match(master.name.split("__")[-1]):
            found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--mix", default="flow/spare_mix.tsv")
    parser.add_argument("--base", help="base layout of an ECO, whose spares and revision ties must stay")
    parser.add_argument("--min-islands", type=int, required=True)
    parser.add_argument("--min-share", type=float, default=1.0)
    parser.add_argument("--max-share", type=float, default=2.0)
    parser.add_argument("--max-distance", type=float, default=250.0)
    parser.add_argument("--max-revision-distance", type=float, default=50.0)
    parser.add_argument("--revision-ties", type=int, default=8)
    parser.add_argument("--min-register-file-islands", type=int, default=4)
    parser.add_argument("--used", help="list of the spares that metal changes put to use, one instance a line")
    parser.add_argument("--report", help="file for a copy of the report lines")
    args = parser.parse_args()
    started = time.time()

    try:
        masters = read_lef(args.lef)
        mix = read_mix(args.mix)
        report = Report(args, masters, mix)
        if args.used:
            report.used = read_used(args.used)
        layout = read_layout(args.def_file)
        islands, unknown = report.islands(layout)
        if not islands:
            raise InputError("%s: no spare cells" % args.def_file)
        spare_names = {component.name for island in islands.values() for component in island.values()}
        strangers = sorted(report.used - spare_names)
        if strangers:
            raise InputError("%s lists %s, which is no spare of %s" % (args.used, plain(strangers[0]), args.def_file))
        clock_of = trace_clocks(report, layout, flops(report, layout))

        spare_area = report.count(layout, islands, unknown)
        report.share(layout, spare_area)
        report.coverage(layout, islands, spare_names, clock_of)
        report.structure(layout, islands, clock_of)
        report.revision(layout)

        if args.base:
            base = read_layout(args.base)
            if not any(SPARE.match(name) for name in base.components):
                raise InputError("%s: no spare cells" % args.base)
            base_clocks = trace_clocks(report, base, [name for name in flops(report, base) if SPARE.match(name)])
            report.against_base(layout, base, clock_of, base_clocks)
        say("took %.1f s" % (time.time() - started))
        if report.reasons:
            say("FAIL, %s" % "; ".join(report.reasons))
            status = 1
        else:
            say("PASS")
            status = 0
    except InputError as error:
        say("can't run, %s" % error)
        status = 2
    except Exception as error:
        traceback.print_exc()
        say("can't run, %s: %s" % (type(error).__name__, error))
        status = 2

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(LINES) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
