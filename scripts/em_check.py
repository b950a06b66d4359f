#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 50.0                      # um, spatial index cell
SLACK = 0.002                      # um, rounding of the current table's coordinates


class CheckError(Exception):
    pass


def statements(lines):
    """Tokens of DEF text, one list per statement ending in ';'."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def normal(x0, y0, x1, y1):
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


# TECHNOLOGY LEF
def read_lef(paths):
    """Layers with their type and DC limit, the cut layer of each metal pair, and the macros' classes, sizes
    and pin shapes."""
    layers, order, macros = {}, [], {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"no LEF at {path}")
        layer = macro = other = pin = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                # Keywords are case-insensitive, and the kit writes "Via" and "ViaRULE".
                words[0] = words[0].upper()
                if other is not None:
                    if words[0] == "END" and words[1:2] == [other]:
                        other = None
                elif layer is None and macro is None:
                    if words[0] in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
                        other = words[1]
                    elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") and words[1:2] != [";"]:
                        other = words[0]
                    elif words[0] == "LAYER":
                        layer = words[1]
                        layers[layer] = {"type": None, "limit": None}
                        order.append(layer)
                    elif words[0] == "MACRO":
                        macro = words[1]
                        macros[macro] = {"class": "", "size": None, "pins": {}}
                elif words[0] == "END" and words[1:2] == [layer or macro]:
                    layer = macro = pin = None
                elif layer is not None and words[0] == "TYPE":
                    layers[layer]["type"] = words[1]
                elif layer is not None and words[0] == "DCCURRENTDENSITY":
                    if len(words) != 4 or words[1] != "AVERAGE":
                        raise CheckError(f"{path}:{number}: DCCURRENTDENSITY of {layer} is not one average value")
                    layers[layer]["limit"] = float(words[2])
                elif macro is not None and words[0] == "CLASS" and pin is None:
                    macros[macro]["class"] = " ".join(words[1:-1])
                elif macro is not None and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin, metal = words[1], None
                    macros[macro]["pins"][pin] = []
                elif macro is not None and words[0] == "OBS":
                    pin, metal = None, None
                elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif pin is not None and words[0] == "LAYER":
                    metal = words[1]
                elif pin is not None and words[0] in ("RECT", "POLYGON", "VIA", "PATH"):
                    values = [word for word in words[1:-1] if word != "MASK"]
                    if words[0] != "RECT" or len(values) not in (4, 5):
                        raise CheckError(f"{path}:{number}: pin {pin} of {macro} has a {words[0]}, which is not read")
                    macros[macro]["pins"][pin].append((metal, normal(*map(float, values[-4:]))))
    # cut layer of each metal pair
    metals = [name for name in order if layers[name]["type"] == "ROUTING"]
    cuts = {}
    for index, name in enumerate(order):
        if layers[name]["type"] != "CUT":
            continue
        below = [other for other in order[:index] if layers[other]["type"] == "ROUTING"]
        above = [other for other in order[index + 1:] if layers[other]["type"] == "ROUTING"]
        if below and above:
            cuts[(below[-1], above[0])] = name
    if not metals or not cuts:
        raise CheckError(f"no routing or cut layers in {' '.join(map(str, paths))}")
    return layers, cuts, macros


# DERATING
BOLTZMANN = 8.617333e-5            # eV/K
ZERO_CELSIUS = 273.15              # K
KIT_TEMPERATURE = 105.0            # C, at which the kit gives its DC limits
TARGET_TEMPERATURE = 125.0         # C

# Activation energy (eV) and current exponent of Black's equation for each metallization. The kit
# states neither. The aluminium figures are the published ones in the Wikipedia article
# Electromigration, section Electromigration reliability of a wire (Black's equation).
BLACK = {
    "aluminium": (0.7, 2.0),
}

# The kit does not name the via fill. Vias take the aluminium figures, because an aluminium
# interconnect fails in the aluminium where the current enters or leaves a via.
METALLIZATION = {
    "Metal1": "aluminium", "Metal2": "aluminium", "Metal3": "aluminium", "Metal4": "aluminium",
    "Metal5": "aluminium", "TopMetal1": "aluminium", "TopMetal2": "aluminium",
    "Via1": "aluminium", "Via2": "aluminium", "Via3": "aluminium", "Via4": "aluminium",
    "TopVia1": "aluminium", "TopVia2": "aluminium",
}


def derate(layers, reference, target):
    """Scales every DC limit of the technology LEF from the kit's temperature to the target."""
    for name, layer in layers.items():
        if layer["limit"] is None:
            continue
        if name not in METALLIZATION or METALLIZATION[name] not in BLACK:
            raise CheckError(f"{name} has a DC limit but no activation energy or current exponent to derate it")
        energy, exponent = BLACK[METALLIZATION[name]]
        layer["factor"] = math.exp(-energy / (exponent * BOLTZMANN)
                                   * (1 / (reference + ZERO_CELSIUS) - 1 / (target + ZERO_CELSIUS)))
        layer["kit limit"] = layer["limit"]
        layer["limit"] = layer["limit"] * layer["factor"]


# DEF
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")


def sections(path, wanted):
    """Lines of the named DEF sections, with the UNITS line; other sections are skipped unread."""
    section = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                words = line.split(None, 2)
                if not words:
                    continue
                if words[0] == "UNITS":
                    yield "UNITS", line
                elif words[0] in wanted:
                    section = words[0]
                elif words[0] in ("NETS", "COMPONENTS", "PINS", "VIAS", "SPECIALNETS", "BLOCKAGES", "FILLS",
                                  "REGIONS", "GROUPS", "NONDEFAULTRULES", "STYLES", "PROPERTYDEFINITIONS"):
                    section = "skip:" + words[0]
            elif line.lstrip().startswith("END " + section.split(":")[-1]):
                section = None
            elif not section.startswith("skip:"):
                yield section, line


def read_def(path, macros, cuts):
    """Special wiring of every net (wire and pin boxes, placed vias, in um), the via definitions and the pads."""
    units = None
    by_section = defaultdict(list)
    for section, line in sections(path, ("VIAS", "COMPONENTS", "SPECIALNETS")):
        if section == "UNITS":
            units = float(line.split()[3])
        elif section == "COMPONENTS":
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[2] in macros:
                by_section[section].append(line)
        else:
            by_section[section].append(line)
    if units is None:
        raise CheckError(f"{path} has no UNITS")
    cut_layers = set(cuts.values())

    # via definitions
    vias = {}
    for words in statements(by_section["VIAS"]):
        if words and words[0] == "-":
            vias[words[1]] = via_definition(words, units, cuts, cut_layers)

    # placed cells
    cells = {}
    for words in statements(by_section["COMPONENTS"]):
        if not words or words[0] != "-":
            continue
        if "(" not in words:
            raise CheckError(f"{words[1]} ({words[2]}) is not placed")
        where = words.index("(")
        origin = float(words[where + 1]) / units, float(words[where + 2]) / units
        cells[words[1]] = (words[2], origin, words[where + 4])

    # special wiring and connected pins
    wires = defaultdict(list)
    placed = defaultdict(list)
    joined = defaultdict(dict)
    for words in statements(by_section["SPECIALNETS"]):
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        end = words.index("+") if "+" in words else len(words)
        for index in range(2, end - 3, 4):
            instance, pin = words[index + 1], words[index + 2]
            for name in cells if instance == "*" else [instance] if instance in cells else []:
                master, origin, orientation = cells[name]
                if macros[master]["class"].startswith("CORE") or pin not in macros[master]["pins"]:
                    if pin in macros[master]["pins"]:
                        joined[net].setdefault(name, set()).add(pin)
                    continue
                for metal, box in macros[master]["pins"][pin]:
                    wires[net].append((metal, place(box, macros[master]["size"], origin, orientation),
                                       f"PIN {name}/{pin}"))
        index = end
        while index < len(words):
            if words[index] == "NEW" or (words[index] in WIRING and words[index - 1] == "+"):
                index = routing_statement(words, index + 1, units, wires[net], placed[net])
            else:
                index += 1
    for net in placed:
        for name, layer, x, y, shape in placed[net]:
            if name not in vias:
                raise CheckError(f"via {name} of {net} at ({x:g}, {y:g}) is not defined in {path}")

    pads = []
    for name, (master, origin, orientation) in cells.items():
        if macros[master]["class"].startswith("PAD") and "SPACER" not in macros[master]["class"]:
            size = macros[master]["size"]
            pads.append((name, place((0, 0, *size), size, origin, orientation)))
    classes = {name: macros[master]["class"] for name, (master, origin, orientation) in cells.items()}

    # Standard cells are many and their pin metal is seldom on the current table's path, so only
    # their outlines are kept, and their pins are read where a segment needs them.
    outlines = Index()
    for name, (master, origin, orientation) in cells.items():
        if macros[master]["class"].startswith("CORE") and macros[master]["size"]:
            size = macros[master]["size"]
            outlines.add(place((0, 0, *size), size, origin, orientation), name)
    standard = {"cells": cells, "macros": macros, "outlines": outlines, "joined": joined}
    return wires, placed, vias, pads, classes, standard, units


def place(box, size, origin, orientation):
    """A box of a macro in the DEF's frame, for the macro's placement."""
    width, height = size
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }[orientation]
    x0, y0, x1, y1 = normal(*turn(box[0], box[1]), *turn(box[2], box[3]))
    return x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]


def via_definition(words, units, cuts, cut_layers):
    """Metal pair, cut layer, cut count and shapes (relative to the origin, in um) of a DEF via."""
    text = " ".join(words)
    shapes = defaultdict(list)
    rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if rule:
        bottom, cut, top = rule.groups()
        if "+ ORIGIN" in text or "+ OFFSET" in text or "+ PATTERN" in text:
            raise CheckError(f"via {words[1]}: ORIGIN, OFFSET and PATTERN are not read")
        rows, columns = map(int, re.search(r"\+ ROWCOL (\d+) (\d+)", text).groups()) \
            if "+ ROWCOL" in text else (1, 1)
        size = [float(value) / units for value in re.search(r"\+ CUTSIZE (\S+) (\S+)", text).groups()]
        spacing = [float(value) / units for value in re.search(r"\+ CUTSPACING (\S+) (\S+)", text).groups()]
        enclosure = [float(value) / units for value in
                     re.search(r"\+ ENCLOSURE (\S+) (\S+) (\S+) (\S+)", text).groups()]
        width = columns * size[0] + (columns - 1) * spacing[0]
        height = rows * size[1] + (rows - 1) * spacing[1]
        shapes[cut].append((-width / 2, -height / 2, width / 2, height / 2))
        for layer, x, y in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
            shapes[layer].append((-width / 2 - x, -height / 2 - y, width / 2 + x, height / 2 + y))
        count = rows * columns
    else:
        for layer, *corners in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
            shapes[layer].append(tuple(float(value) / units for value in corners))
        if "POLYGON" in text or not shapes:
            raise CheckError(f"via {words[1]} is neither a rule via nor made of RECT shapes")
        found = [layer for layer in shapes if layer in cut_layers]
        if len(found) != 1:
            raise CheckError(f"via {words[1]} has no single cut layer")
        cut = found[0]
        count = len(shapes[cut])
    pair = [metals for metals, layer in cuts.items() if layer == cut]
    if not pair or set(shapes) != {cut, *pair[0]}:
        raise CheckError(f"via {words[1]}: {cut} does not join two metals of the technology LEF")
    outline = {layer: tuple(function(box[index] for box in boxes) for function, index in
                            ((min, 0), (min, 1), (max, 2), (max, 3))) for layer, boxes in shapes.items()}
    return {"cut": cut, "metals": pair[0], "cuts": count, "outline": outline}


def routing_statement(words, index, units, wires, placed):
    """One path or via of special wiring, from the layer name on; returns the index after it."""
    layer = words[index]
    width = float(words[index + 1]) / units
    index += 2
    shape = "NONE"
    points = []
    while index < len(words) and words[index] != "NEW" and not (words[index] == "+" and words[index + 1] in WIRING + (
            "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "VOLTAGE", "PROPERTY")):
        word = words[index]
        if word == "+" and words[index + 1] == "SHAPE":
            shape = words[index + 2]
            index += 3
        elif word == "+" and words[index + 1] in ("STYLE", "MASK"):
            index += 3
        elif word == "+":
            raise CheckError(f"special wiring option {words[index + 1]} on {layer} is not read")
        elif word == "(":
            end = words.index(")", index)
            coordinates = words[index + 1:end]
            x = points[-1][0] if coordinates[0] == "*" else float(coordinates[0]) / units
            y = points[-1][1] if coordinates[1] == "*" else float(coordinates[1]) / units
            extension = float(coordinates[2]) / units if len(coordinates) > 2 else 0.0
            points.append((x, y, extension))
            index = end + 1
        elif word == "DO":
            raise CheckError(f"via arrays (DO) in special wiring on {layer} are not read")
        elif points:
            placed.append((word, layer, points[-1][0], points[-1][1], shape))
            index += 1
        else:
            raise CheckError(f"unread word {word} in special wiring on {layer}")
    half = width / 2
    for start, end in zip(points, points[1:]):
        if start[1] == end[1]:
            low, high = sorted((start, end))
            box = (low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)
        elif start[0] == end[0]:
            low, high = sorted((start, end), key=lambda point: point[1])
            box = (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
        else:
            raise CheckError(f"diagonal special wire on {layer} at ({start[0]:g}, {start[1]:g})")
        wires.append((layer, box, shape))
    return index


# GEOMETRY
def inside(x, y, box, margin=SLACK):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


class Index:
    """Boxes bucketed on a coarse grid, for point and window queries."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box, item):
        for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.buckets[column, row].append((box, item))

    def at(self, x, y):
        return [(box, item) for box, item in self.buckets[int(x // BUCKET), int(y // BUCKET)] if inside(x, y, box)]

    def within(self, window):
        found = []
        for column in range(int(window[0] // BUCKET), int(window[2] // BUCKET) + 1):
            for row in range(int(window[1] // BUCKET), int(window[3] // BUCKET) + 1):
                found.extend(self.buckets[column, row])
        return found


def wire_width(box, start, end):
    """Width of a box across a segment's main direction."""
    return box[3] - box[1] if abs(end[0] - start[0]) >= abs(end[1] - start[1]) else box[2] - box[0]


# CURRENT TABLES
def read_currents(path, layers, scale):
    """Rows of a current table: (layer, x, y, layer, x, y, milliamperes at the scaled load)."""
    rows = []
    with open(path, newline="") as stream:
        table = csv.reader(stream)
        header = next(table, None)
        if header is None or [word.strip() for word in header] != HEADER:
            raise CheckError(f"{path}: the header is not {','.join(HEADER)}")
        for number, row in enumerate(table, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                first, second = row[0].strip(), row[3].strip()
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable row {','.join(row)}")
            for layer in (first, second):
                if layer not in layers or layers[layer]["type"] != "ROUTING":
                    raise CheckError(f"{path}:{number}: {layer} is no routing layer of the technology LEF")
                if layers[layer]["limit"] is None:
                    raise CheckError(f"{path}:{number}: {layer} has no DCCURRENTDENSITY in the technology LEF")
            rows.append((first, values[0], values[1], second, values[2], values[3], abs(values[4]) * 1e3 * scale))
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows


# SOLVER SOURCES AND LOAD
def solver_feed(folder, net, units):
    """Source boxes (um), load power (W) and supply voltage of one net, from the solver's script in the
    ir folder, with the power held to the total in the solver's log."""
    script, log = folder / f"{net}.tcl", folder / f"{net}.log"
    for path in (script, log):
        if not path.is_file():
            raise CheckError(f"no {path.name} in {folder}")
    text = script.read_text()
    volts = re.search(r'^set ::so::volts "([^"]+)"$', text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not (volts and watts and sources):
        raise CheckError(f"{script}: no supply voltage, instance powers or sources")
    powers = re.findall(r'"[^"]*" "([^"]*)"', watts.group(1))
    boxes = [(layer, tuple(float(value) / units for value in corners)) for layer, *corners in
             re.findall(r'\[list "(\S+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))]
    if not powers or not boxes or float(volts.group(1)) <= 0:
        raise CheckError(f"{script}: no instance powers, no sources or no supply voltage")
    power = sum(map(float, powers))
    if power <= 0:
        raise CheckError(f"{script}: the instance powers add up to {power:g} W")

    # The log prints the total to three digits, so it must agree to half of its last digit.
    total = re.search(r"^Total power\s*:\s*(\d\.(\d+))e([-+]\d+) W", log.read_text(), re.M)
    if not total:
        raise CheckError(f"{log}: no total power")
    logged = float(total.group(1)) * 10 ** int(total.group(3))
    if abs(power - logged) > 0.5 * 10 ** (int(total.group(3)) - len(total.group(2))) * 1.001:
        raise CheckError(f"{net}: the instance powers add up to {power:.4g} W, and the solver's log gives "
                         f"{total.group(0).split(':')[1].strip()}")
    return boxes, power, float(volts.group(1))


def feed_currents(rows, sources):
    """Current that leaves each source box: the rows with one node inside it and the other outside."""
    currents = [[0.0, 0] for source in sources]
    for first, x0, y0, second, x1, y1, current in rows:
        for number, (layer, box) in enumerate(sources):
            if inside(x0, y0, box, 0.0) != inside(x1, y1, box, 0.0):
                currents[number][0] += current
                currents[number][1] += 1
    return currents


# ELEMENTS
class Net:
    """The supply wiring of one net, indexed for the current table's nodes."""

    def __init__(self, name, wires, placed, vias, pads, classes, ring, standard):
        if not wires:
            raise CheckError(f"the layout has no special wiring of {name}")
        self.name = name
        self.standard = standard
        self.opened = set()
        self.boxes = defaultdict(Index)
        self.vias = defaultdict(Index)
        self.cuts = []
        self.ring = ring
        self.pads = pads
        feeds = []
        macro_pins = defaultdict(Index)
        for layer, box, shape in wires:
            kind = "wire"
            if shape.startswith("PIN"):
                kind = "macro pin" if classes[shape.split()[1].split("/")[0]].startswith("BLOCK") else "pad"
                if kind == "macro pin":
                    macro_pins[layer].add(box, shape.split()[1])
            elif shape != "RING" and not contains(self.ring, box):
                kind = "pad"
                feeds.append(box)
            self.boxes[layer].add(box, (layer, box, kind, shape))
        for number, (via, layer, x, y, shape) in enumerate(placed):
            definition = vias[via]
            for metal, box in definition["outline"].items():
                moved = (x + box[0], y + box[1], x + box[2], y + box[3])
                if metal == definition["cut"]:
                    kind, pin = "via", ""
                    landing = [name for pin_box, name in macro_pins[definition["metals"][0]].at(x, y)]
                    if any(inside(x, y, feed, 0.0) for feed in feeds):
                        kind = "pad"
                    elif landing:
                        kind, pin = "macro via", landing[0]
                    self.vias[definition["metals"]].add(moved, number)
                    self.cuts.append((definition["cut"], definition["cuts"], kind, x, y, moved, pin))
                else:
                    self.boxes[metal].add(moved, (metal, moved, "wire", "VIA " + via))
        self.feeds = feeds

    def open_cells(self, point):
        """Adds the pins on this net of the standard cells under a point; false if there were none."""
        found = False
        joined = self.standard["joined"][self.name]
        for box, name in self.standard["outlines"].at(*point):
            if name in self.opened or name not in joined:
                continue
            self.opened.add(name)
            master, origin, orientation = self.standard["cells"][name]
            size = self.standard["macros"][master]["size"]
            for pin in joined[name]:
                for metal, shape in self.standard["macros"][master]["pins"][pin]:
                    moved = place(shape, size, origin, orientation)
                    self.boxes[metal].add(moved, (metal, moved, "cell pin", f"PIN {name}/{pin}"))
            found = True
        return found

    def covering(self, layer, start, end):
        """Boxes that hold a segment, alone or together; the narrowest across the run is taken."""
        used = self.covering_known(layer, start, end)
        if not used and (self.open_cells(start) | self.open_cells(end)):
            used = self.covering_known(layer, start, end)
        return used

    def covering_known(self, layer, start, end):
        both = [item for box, item in self.boxes[layer].at(*start) if inside(*end, box)]
        # A via's own metal lies inside the wire that it lands on, so it counts only where no wire is.
        both = [item for item in both if not item[3].startswith("VIA ")] or both
        if both:
            return [min(both, key=lambda item: wire_width(item[1], start, end))]
        window = normal(*start, *end)
        found = {id(item): item for box, item in self.boxes[layer].within(window) if overlap(box, window)}
        if abs(start[0] - end[0]) > SLACK and abs(start[1] - end[1]) > SLACK:
            return self.slanted(found.values(), start, end)
        axis = 0 if abs(start[1] - end[1]) <= SLACK else 1
        low, high = sorted((start[axis], end[axis]))
        pieces = sorted((item[1][axis], item[1][axis + 2], item) for item in found.values()
                        if item[1][1 - axis] - SLACK <= start[1 - axis] <= item[1][3 - axis] + SLACK)
        reach, used = low, []
        for first, last, item in pieces:
            if first > reach + SLACK:
                break
            if last > reach - SLACK or not used:
                used.append(item)
                reach = max(reach, last)
        return used if reach >= high - SLACK else []

    @staticmethod
    def slanted(found, start, end):
        """Boxes along a slanted segment, at points 0.1 um apart, the widest at each point."""
        steps = min(5000, max(2, math.ceil(math.dist(start, end) / 0.1)))
        used = {}
        for step in range(steps + 1):
            point = (start[0] + (end[0] - start[0]) * step / steps, start[1] + (end[1] - start[1]) * step / steps)
            holding = [item for item in found if inside(*point, item[1])]
            if not holding:
                return []
            widest = max(holding, key=lambda item: wire_width(item[1], start, end))
            used[id(widest)] = widest
        return list(used.values())


def contains(outer, box):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def judge_net(net, rows, layers, cuts):
    """Worst share of the limit for each kind of element, the largest section current and share of each
    pad strap, and the vias on the macros' supply pins by pin."""
    worst = {}
    runs = defaultdict(list)
    groups = {}

    def root(number):
        while groups.setdefault(number, number) != number:
            groups[number] = groups[groups[number]]
            number = groups[number]
        return number

    # SEGMENTS AND VIA CONNECTIONS
    feeds = {box: [0.0, 0.0] for box in net.feeds}

    def section(box, current, share):
        if box in feeds:
            feeds[box] = [max(feeds[box][0], current), max(feeds[box][1], share)]

    joined = []
    for first, x0, y0, second, x1, y1, current in rows:
        start, end = (x0, y0), (x1, y1)
        if first == second:
            used = net.covering(first, start, end)
            if not used:
                raise CheckError(f"{net.name}: the segment on {first} from ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) "
                                 "lies on no wire, via or pin of the net")
            item = min(used, key=lambda entry: wire_width(entry[1], start, end))
            axis = long_axis(item[1])
            if len(used) == 1 and abs(end[1 - axis] - start[1 - axis]) <= SLACK:
                runs[id(item)].append((min(start[axis], end[axis]), max(start[axis], end[axis]), current, item))
            else:
                width = wire_width(item[1], start, end)
                record(worst, item[2], current / (width * layers[first]["limit"]), current, first,
                       f"{width:g} um", midpoint(start, end), net)
                section(item[1], current, current / (width * layers[first]["limit"]))
            continue
        pair = (first, second) if (first, second) in cuts else (second, first)
        if pair not in cuts:
            raise CheckError(f"{net.name}: {first} and {second} at ({x0:g}, {y0:g}) are not joined by one cut layer")
        # The solver joins a via to the nearest node of each metal, which can lie just off its cuts.
        found = set()
        for margin in (0.0, 1.0, 5.0):
            window = (min(x0, x1) - margin, min(y0, y1) - margin, max(x0, x1) + margin, max(y0, y1) + margin)
            found = {number for box, number in net.vias[pair].within(window) if overlap(box, window)}
            if found:
                break
        if not found:
            raise CheckError(f"{net.name}: no via between {first} and {second} near ({x0:g}, {y0:g})")
        found = sorted(found)
        for number in found[1:]:
            groups[root(number)] = root(found[0])
        joined.append((found[0], current))

    # VIAS
    # A via's connections share its cuts, and vias that one connection reaches are taken together.
    through = defaultdict(float)
    for number, current in joined:
        through[root(number)] += current
    members = defaultdict(list)
    for number in list(groups):
        members[root(number)].append(net.cuts[number])
    landings = {}
    for cut, count, kind, x, y, box, pin in net.cuts:
        if kind == "macro via":
            entry = landings.setdefault(pin.rpartition("/")[2], {"layer": cut, "placed": 0, "vias": 0, "cuts": 0,
                                                            "worst": None})
            entry["placed"] += 1
    for group, current in through.items():
        parts = members[group]
        if layers[parts[0][0]]["limit"] is None:
            raise CheckError(f"{parts[0][0]} has no DCCURRENTDENSITY in the technology LEF")
        count = sum(part[1] for part in parts)
        kinds = {part[2] for part in parts}
        kind = "pad" if "pad" in kinds else "macro via" if "macro via" in kinds else "via"
        place = max(parts, key=lambda part: part[1])[3:5]
        share = current / count / layers[parts[0][0]]["limit"]
        record(worst, kind, share, current, parts[0][0], f"{count} cuts", place, net)
        if kind == "macro via":
            pin = next(part[6] for part in parts if part[2] == "macro via")
            entry = landings[pin.rpartition("/")[2]]
            entry["vias"] += sum(part[2] == "macro via" for part in parts)
            entry["cuts"] += count
            if entry["worst"] is None or share > entry["worst"]["share"]:
                entry["worst"] = {"share": share, "current": current, "cuts": count, "place": place,
                                  "instance": pin.rpartition("/")[0]}

    # WIRES
    # Segments that run side by side along one wire share its width, so their currents add in each
    # cross-section.
    for entries in runs.values():
        layer, box = entries[0][3][:2]
        axis = long_axis(box)
        width = box[3 - axis] - box[1 - axis]
        changes = defaultdict(float)
        for low, high, current, item in entries:
            changes[round(low, 4)] += current
            changes[round(high, 4)] -= current
        total = 0.0
        positions = sorted(changes)
        for here, following in zip(positions, positions[1:]):
            total += changes[here]
            if total <= 0:
                continue
            middle = (here + following) / 2
            place = (middle, (box[1] + box[3]) / 2) if axis == 0 else ((box[0] + box[2]) / 2, middle)
            record(worst, entries[0][3][2], total / (width * layers[layer]["limit"]), total, layer,
                   f"{width:g} um", place, net)
            section(box, total, total / (width * layers[layer]["limit"]))
    return worst, feeds, landings, len(rows), len(through)


def long_axis(box):
    return 0 if box[2] - box[0] >= box[3] - box[1] else 1


def record(worst, kind, share, current, layer, size, place, net):
    entry = {"share": share, "current": current, "layer": layer, "size": size, "place": place, "pad": ""}
    if kind == "pad":
        entry["pad"] = nearest_pad(net.pads, place)
        connections = worst.setdefault("connections", {})
        if entry["pad"] not in connections or share > connections[entry["pad"]]["share"]:
            connections[entry["pad"]] = entry
    if kind not in worst or share > worst[kind]["share"]:
        worst[kind] = entry


def midpoint(start, end):
    return (start[0] + end[0]) / 2, (start[1] + end[1]) / 2


def overlap(first, second, margin=SLACK):
    return (first[0] <= second[2] + margin and second[0] <= first[2] + margin
            and first[1] <= second[3] + margin and second[1] <= first[3] + margin)


def nearest_pad(pads, place):
    def distance(box):
        dx = max(box[0] - place[0], 0, place[0] - box[2])
        dy = max(box[1] - place[1], 0, place[1] - box[3])
        return math.hypot(dx, dy)
    return min(pads, key=lambda pad: distance(pad[1]))[0] if pads else ""


# RUN
def run_inputs(ir_folder, layout):
    """The sign-off run's report and the layout that it analysed, which it writes into its own folder."""
    report_path = ir_folder.parent / "report.json"
    if not report_path.is_file():
        raise CheckError(f"no report.json beside {ir_folder}: not a sign-off run's folder")
    with open(report_path) as stream:
        report = json.load(stream)
    layout = Path(layout) if layout else ir_folder.parent / "layout" / "final.def"
    if not layout.is_file():
        raise CheckError(f"no layout at {layout}")
    judged = [item["name"].split("/", 1)[1] for item in report.get("checks", {}).get("ir", {}).get("items", [])
              if item.get("name", "").startswith("drop/")]
    if not judged:
        raise CheckError(f"the ir check of {report_path} judged no supply net")
    return judged, layout


def main():
    parser = argparse.ArgumentParser(
        description="Supply current density of the grid, from a sign-off run's current tables, "
                    "against the technology LEF's DC limits derated to the operating temperature.")
    parser.add_argument("ir", type=Path, help="the ir folder of a sign-off run")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF, then the LEFs of pads and macros (repeat)")
    parser.add_argument("--def", dest="layout", help="the layout, if not the run's own layout/final.def")
    parser.add_argument("--scale", type=float, default=1.25, help="load factor on every current")
    parser.add_argument("--limit", type=float, default=70.0, help="highest share of the derated DC limit, in percent")
    parser.add_argument("--reference-temperature", type=float, default=KIT_TEMPERATURE,
                        help="temperature of the LEF's DC limits, in C")
    parser.add_argument("--temperature", type=float, default=TARGET_TEMPERATURE,
                        help="temperature to which the limits are derated, in C")
    parser.add_argument("--balance", type=float, default=0.1,
                        help="largest difference between a net's pad currents and its load, in percent")
    args = parser.parse_args()
    if args.scale <= 0 or not 0 < args.limit <= 100 or args.balance <= 0:
        parser.error("the scale and balance must be positive and the limit a share between 0 and 100%")
    # A cooler target would raise the limits above the kit's own figures, which nothing qualifies.
    if args.temperature < args.reference_temperature:
        parser.error("the temperature must not be below the reference temperature")

    # inputs
    try:
        if not args.ir.is_dir():
            raise CheckError(f"no folder {args.ir}")
        tables = sorted(args.ir.glob("*.current.csv"))
        if not tables:
            raise CheckError(f"no current tables (*.current.csv) in {args.ir}")
        nets = [table.name[:-len(".current.csv")] for table in tables]
        judged, layout = run_inputs(args.ir, args.layout)
        if missing := sorted(set(judged) - set(nets)):
            raise CheckError(f"the run analysed {', '.join(missing)} but left no current table for it")
        layers, cuts, macros = read_lef(args.lef)
        derate(layers, args.reference_temperature, args.temperature)
        wires, placed, vias, pads, classes, standard, units = read_def(layout, macros, cuts)
        # Straps of every net run out to the outer ring, so only wiring beyond all rings leads to a pad.
        rings = [box for boxes in wires.values() for layer, box, shape in boxes if shape == "RING"]
        if not rings:
            raise CheckError(f"{layout} has no core ring")
        ring = tuple(function(box[index] for box in rings) for function, index in
                     ((min, 0), (min, 1), (max, 2), (max, 3)))

        # judging each net
        results, supplies = {}, {}
        for net, table in zip(nets, tables):
            wiring = Net(net, wires.get(net, []), placed.get(net, []), vias, pads, classes, ring, standard)
            rows = read_currents(table, layers, args.scale)
            results[net] = judge_net(wiring, rows, layers, cuts)
            sources, power, volts = solver_feed(args.ir, net, units)
            supplies[net] = (sources, feed_currents(rows, sources), power, volts)
    except CheckError as error:
        print(f"EM CHECK ERROR: {error}")
        return 2

    # derated limits
    print(f"Electromigration at {args.scale:g} times the workload's current, against {args.limit:g}% of the "
          f"DC limits in {Path(args.lef[0]).name} derated from {args.reference_temperature:g} C to "
          f"{args.temperature:g} C")
    print(f"layout {layout}\n")
    print(f"{'layer':<10} {'metal':<10} {'Ea':>7} {'n':>4} {'factor':>7} {'LEF limit':>10} {'derated':>10} "
          f"{f'{args.limit:g}% of it':>10}  unit")
    for name, layer in layers.items():
        if layer["limit"] is None:
            continue
        energy, exponent = BLACK[METALLIZATION[name]]
        unit = "mA/cut" if layer["type"] == "CUT" else "mA/um"
        print(f"{name:<10} {METALLIZATION[name]:<10} {energy:4.2f} eV {exponent:4g} {layer['factor']:7.3f} "
              f"{layer['kit limit']:10.3f} {layer['limit']:10.3f} {layer['limit'] * args.limit / 100:10.3f}  {unit}")

    # worst elements
    print(f"\nShares of the limit at {args.temperature:g} C, of {args.limit:g}% of it, and of the LEF's figure")
    print(f"{'net':<6} {'element':<10} {'share':>7} {f'of {args.limit:g}%':>7} {'LEF':>7} {'current':>10}  "
          f"{'layer':<10} {'size':<10} place")
    failures = []
    for net, (worst, feeds, landings, count, groups) in results.items():
        for kind in ("wire", "via", "pad", "macro via", "macro pin", "cell pin"):
            if kind not in worst:
                if kind in ("wire", "via", "pad"):
                    failures.append(f"{net} has no {kind} in its current table")
                continue
            entry = worst[kind]
            share = 100 * entry["share"]
            where = f"({entry['place'][0]:.1f}, {entry['place'][1]:.1f})" + (f" {entry['pad']}" if entry["pad"] else "")
            print(f"{net:<6} {kind:<10} {share:6.1f}% {100 * share / args.limit:6.1f}% "
                  f"{share * layers[entry['layer']]['factor']:6.1f}% {entry['current']:7.3f} mA  "
                  f"{entry['layer']:<10} {entry['size']:<10} {where}")
            if share >= args.limit:
                failures.append(f"{net} {kind} at {share:.1f}% of its limit at {args.temperature:g} C")
    print()
    for net, (worst, feeds, landings, count, groups) in results.items():
        print(f"{net}: {count} resistors of the current table found on the net's wires, pins and {groups} vias")

    # core supply pads
    print(f"\nCore supply pads at {args.scale:g} times the load. A pad's current is the current that leaves its "
          "bond pad, where the solver\nfeeds the net. The strap's largest cross-section current also counts ring "
          "current and is not the pad's\nown. The share is the worst element of the pad's connection (bond pad, "
          f"pad cell pins, strap and vias)\nagainst the limit at {args.temperature:g} C.")
    print(f"{'net':<6} {'pad':<22} {'current':>10} {'rows':>5} {'strap max':>10} {'share':>7}  "
          f"{'layer':<10} size")
    for net, (worst, feeds, landings, count, groups) in results.items():
        sources, currents, power, volts = supplies[net]
        straps = {}
        for box, (current, share) in feeds.items():
            name = nearest_pad(pads, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            straps[name] = max(straps.get(name, (0.0, 0.0)), (current, share))
        fed = {}
        for (layer, box), (current, number) in zip(sources, currents):
            name = nearest_pad(pads, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            if name in fed:
                failures.append(f"{net}: {name} is the nearest pad of two of the solver's sources")
            fed[name] = (current, number)
        if not fed:
            failures.append(f"{net} has no pad connection")
            continue
        if unfed := sorted(set(straps) - set(fed)):
            failures.append(f"{net}: the solver has no source at {', '.join(unfed)}, whose strap joins the grid")
        if bare := sorted(set(fed) - set(straps)):
            failures.append(f"{net}: the solver feeds the net at {', '.join(bare)}, which has no strap")
        mean = sum(current for current, number in fed.values()) / len(fed)
        for name, (current, number) in sorted(fed.items(), key=lambda entry: -entry[1][0]):
            strap = straps.get(name, (0.0, 0.0))[0]
            connection = worst.get("connections", {}).get(name, {"share": 0.0, "layer": "", "size": ""})
            print(f"{net:<6} {name:<22} {current:7.3f} mA {number:5d} {strap:7.3f} mA "
                  f"{100 * connection['share']:6.1f}%  {connection['layer']:<10} {connection['size']}")
            if current <= 0.01 * mean:
                failures.append(f"{net}: {name} brings in no current, so the run was not fed at that pad")

        # Every load current of the net enters through the sources, so the pads must add up to it.
        load = power / volts * 1e3 * args.scale
        total = sum(current for current, number in fed.values())
        difference = 100 * (total - load) / load
        print(f"{net:<6} {f'{len(fed)} pads':<22} {total:7.3f} mA, against the load's {load:.3f} mA "
              f"({1e3 * power:.3f} mW at {volts:g} V, times {args.scale:g}): {difference:+.3f}%, "
              f"tolerance {args.balance:g}%")
        if abs(difference) > args.balance:
            failures.append(f"{net}: its pads bring in {total:.3f} mA against a load of {load:.3f} mA "
                            f"({difference:+.2f}%, beyond {args.balance:g}%)")

    # vias on the macros' supply pins
    print(f"\nVias from the grid onto the macros' supply pins, at {args.scale:g} times the load, against the "
          f"limit at {args.temperature:g} C")
    print(f"{'net':<6} {'pin':<10} {'layer':<8} {'vias':>5} {'cuts':>6} {'worst via':>10} "
          f"{'mA per cut':>10} {'share':>7}  place")
    for net, (worst, feeds, landings, count, groups) in results.items():
        for pin, entry in sorted(landings.items()):
            if entry["worst"] is None:
                failures.append(f"{net}: no via on the macros' {pin} pins carries current in the table")
                continue
            most = entry["worst"]
            print(f"{net:<6} {pin:<10} {entry['layer']:<8} {entry['vias']:5d} {entry['cuts']:6d} "
                  f"{most['current']:7.4f} mA {most['current'] / most['cuts']:10.5f} {100 * most['share']:6.2f}%  "
                  f"({most['place'][0]:.1f}, {most['place'][1]:.1f}) {most['cuts']} cuts {most['instance']}")
            if entry["vias"] < entry["placed"]:
                print(f"{'':<6} {'':<10} {entry['placed'] - entry['vias']} of the {entry['placed']} placed vias "
                      "have no row in the current table")
    if failures:
        print("\nEM CHECK FAIL: " + "; ".join(failures))
        return 1
    print("\nEM CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
