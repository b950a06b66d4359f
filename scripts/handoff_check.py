#!/usr/bin/env python3
"""Reads the hand-off views back and holds each to the final layout, the pad table and sign-off."""

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD": "POWER", "IOVDD": "POWER", "VSS": "GROUND", "IOVSS": "GROUND"}
MODES = ("func", "shift", "bist")
POSITION = 0.005     # um, shape centre against bond-pad centre
MODEL_TOLERANCE = 0.010     # ns, timing model against flat timing
SLACK_TOLERANCE = 0.005     # ns, worst slack against sign-off
SHOWN = 5


class CheckError(Exception):
    """The check cannot run: a missing or unreadable input."""


class Result:
    def __init__(self, name):
        self.name = name
        self.faults = []

    def fail(self, text):
        self.faults.append(text)

    def report(self, summary):
        for fault in self.faults[:50]:
            print(f"HANDOFF CHECK FAIL: {self.name}: {fault}")
        if len(self.faults) > 50:
            print(f"HANDOFF CHECK FAIL: {self.name}: {len(self.faults) - 50} more faults")
        if not self.faults:
            print(f"HANDOFF CHECK PASS: {self.name}: {summary}")
        return 1 if self.faults else 0


def read_text(path):
    if not Path(path).is_file():
        raise CheckError(f"cannot read {path}")
    return Path(path).read_text(errors="replace")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def examples(items):
    items = sorted(items)
    text = ", ".join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def warnings(log):
    return [line.strip() for line in read_text(log).splitlines() if re.match(r"\s*(\[WARNING|Warning:)", line)]


# LEF
def lef_statements(text):
    text = re.sub(r"#.*", "", text)
    return [statement.split() for statement in text.replace(";", " ;\n").splitlines() if statement.split()]


def read_lef(path):
    """Macros with size, class, pins (direction, use, shapes by layer) and obstructions, and the routing layers."""
    macros, layers = {}, []
    macro = pin = None
    section = None
    layer = None
    layer_name = None
    for words in lef_statements(read_text(path)):
        key = words[0]
        if key == "LAYER" and macro is None and len(words) == 2:
            layer_name = words[1]
        elif key == "TYPE" and layer_name and macro is None:
            if words[1] == "ROUTING":
                layers.append(layer_name)
        elif key == "MACRO":
            macro = {"name": words[1], "size": None, "class": None, "pins": {}, "obs": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "CLASS" and pin is None and section is None:
            macro["class"] = " ".join(word for word in words[1:] if word != ";")
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            pin_name = words[1]
        elif key == "OBS":
            section = "obs"
        elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin_name:
            pin = None
        elif key == "END" and section == "obs":
            section = None
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = " ".join(word for word in words[1:] if word != ";")
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif key == "LAYER" and (pin is not None or section == "obs"):
            layer = words[1]
        elif key == "RECT" and (pin is not None or section == "obs"):
            values = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.isalpha()][-4:]
            box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]),
                   max(values[1], values[3]))
            if pin is not None:
                pin["shapes"].append((layer, box))
            else:
                macro["obs"].setdefault(layer, []).append(box)
    return macros, layers


def covered(box, rectangles):
    """Whether the union of the rectangles covers the box."""
    left, bottom, right, top = box
    xs = sorted({left, right} | {value for r in rectangles for value in (r[0], r[2]) if left < value < right})
    ys = sorted({bottom, top} | {value for r in rectangles for value in (r[1], r[3]) if bottom < value < top})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles):
                return False
    return True


# DEF
def read_def_outline(path):
    with open(path, errors="replace") as stream:
        units = die = None
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = values[:4]
            if units and die:
                break
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA line")
    return tuple(value / units for value in die)


def read_def_routed(path):
    """Signal nets with wires, from NETS and the signal nets of SPECIALNETS."""
    routed, section = set(), None
    name, wired, special_use = None, False, None

    def close():
        if name and wired and special_use in (None, "SIGNAL", "CLOCK"):
            routed.add(plain(name))

    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                close()
                name, section = None, None
                continue
            if section is None:
                continue
            if words[0] == "-":
                close()
                name, wired = words[1], False
                special_use = "SIGNAL" if section == "NETS" else None
            if "ROUTED" in words or "FIXED" in words or "COVER" in words or words[0] == "NEW":
                wired = True
            if section == "SPECIALNETS" and "USE" in words:
                special_use = words[words.index("USE") + 1]
    if section is not None:
        raise CheckError(f"{path} ends inside its {section} section")
    if not routed:
        raise CheckError(f"{path} has no routed nets")
    return routed


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_verilog(path):
    """Modules with ports, wires, assigns and instances (cell, pin connections as written)."""
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S))
    modules, at = {}, 0

    def expression(stop):
        nonlocal at
        depth, parts = 0, []
        while not (depth == 0 and tokens[at] in stop):
            if tokens[at] in "({[":
                depth += 1
            elif tokens[at] in ")}]":
                depth -= 1
            parts.append(tokens[at])
            at += 1
        return " ".join(parts)

    while at < len(tokens):
        if tokens[at] != "module":
            raise CheckError(f"{path}: cannot read '{tokens[at]}' outside a module")
        name = tokens[at + 1]
        module = {"ports": [], "declared": {}, "assigns": [], "instances": {}}
        modules[name] = module
        at += 2
        if tokens[at] == "(":
            at += 1
            while tokens[at] != ")":
                if tokens[at] != ",":
                    module["ports"].append(tokens[at])
                at += 1
            at += 1
        at += 1
        while tokens[at] != "endmodule":
            word = tokens[at]
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                at += 1
                bits = None
                if tokens[at] == "[":
                    close = tokens.index("]", at)
                    bits = "".join(tokens[at:close + 1])
                    at = close + 1
                while tokens[at] != ";":
                    if tokens[at] != ",":
                        module["declared"].setdefault(tokens[at], []).append((word, bits))
                    at += 1
                at += 1
            elif word == "assign":
                at += 1
                module["assigns"].append(expression({";"}))
                at += 1
            else:
                cell, instance = word, tokens[at + 1]
                if tokens[at + 2] != "(":
                    raise CheckError(f"{path}: cannot read the statement at '{cell} {instance}'")
                at += 3
                pins = {}
                while tokens[at] != ")":
                    if tokens[at] == ",":
                        at += 1
                        continue
                    if tokens[at] != ".":
                        raise CheckError(f"{path}: instance {instance} has a connection by order")
                    pin = tokens[at + 1]
                    at += 3
                    pins[pin] = expression({")"})
                    at += 1
                at += 2
                if instance in module["instances"]:
                    raise CheckError(f"{path}: instance {instance} is declared twice")
                module["instances"][instance] = (cell, pins)
        at += 1
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


def top_module(modules, path):
    instantiated = {cell for module in modules.values() for cell, _ in module["instances"].values()}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top modules")
    return tops[0], modules[tops[0]]


def port_bits(module):
    """Each port bit with its direction."""
    bits = {}
    for port in module["ports"]:
        declarations = [(kind, width) for kind, width in module["declared"].get(port, [])
                        if kind in ("input", "output", "inout")]
        if len(declarations) != 1:
            raise CheckError(f"port {port} has no single direction")
        kind, width = declarations[0]
        if width:
            high, low = (int(value) for value in re.fullmatch(r"\[(\d+):(\d+)\]", width).groups())
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{plain(port)}[{index}]"] = kind
        else:
            bits[plain(port)] = kind
    return bits


def connection_bits(expression):
    """The nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part) for part in expression[1:-1].split(",")]
    return [plain(expression)] if expression else []


# LIBERTY
def parse_liberty(text):
    """Nested groups as (name, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    at = 0

    def group(name, arguments):
        nonlocal at
        attributes, children = {}, []
        while tokens[at] != "}":
            word = tokens[at]
            if tokens[at + 1] == ":":
                value, at = tokens[at + 2], at + 3
                if tokens[at] == ";":
                    at += 1
                attributes[word] = value.strip('"')
            elif tokens[at + 1] == "(":
                close = tokens.index(")", at)
                values = [value.strip('"') for value in tokens[at + 2:close] if value != ","]
                at = close + 1
                if tokens[at] == "{":
                    at += 1
                    children.append(group(word, values))
                else:
                    if tokens[at] == ";":
                        at += 1
                    attributes[word] = values
            else:
                raise CheckError(f"cannot read Liberty near '{' '.join(tokens[at:at + 5])}'")
        at += 1
        return name, arguments, attributes, children

    if len(tokens) < 4 or tokens[0] != "library":
        raise CheckError("not a Liberty library")
    close = tokens.index(")")
    at = close + 2
    return group("library", [value for value in tokens[2:close] if value != ","])


def children(group, name):
    return [child for child in group[3] if child[0] == name]


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


def table_value(table, load):
    values = numbers(table[2]["values"])
    axis = table[2].get("index_1")
    if axis is None:
        if len(values) != 1:
            raise CheckError(f"table {table[0]} has no index and {len(values)} values")
        return values[0]
    axis = numbers(axis)
    if len(axis) != len(values) or len(axis) < 2:
        raise CheckError(f"table {table[0]} has {len(axis)} indices and {len(values)} values")
    for index in range(len(axis) - 1):
        if load <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (load - low) / (high - low)
    raise CheckError("unreachable")


# ABSTRACT
def read_pad_table(path):
    rows = []
    for line in read_text(path).splitlines():
        if not re.match(r"\s{3}(south|north|east|west),", line):
            continue
        fields = next(csv.reader([line.strip()], skipinitialspace=True))
        if len(fields) < 5:
            raise CheckError(f"{path}: cannot read '{line.strip()}'")
        x, y = (float(value) for value in fields[4].split(","))
        rows.append({"side": fields[0], "pad": fields[2].strip("`"), "instance": fields[3].strip("`"),
                     "centre": (x, y)})
    if not rows:
        raise CheckError(f"{path} holds no pad rows")
    return rows


def check_abstract(args):
    result = Result("abstract")
    macros, _ = read_lef(args.lef)
    if len(macros) != 1:
        raise CheckError(f"{args.lef} holds {len(macros)} macros, not one")
    macro = next(iter(macros.values()))
    _, layers = read_lef(args.tech_lef)
    bonds, _ = read_lef(args.bond_lef)
    if len(bonds) != 1:
        raise CheckError(f"{args.bond_lef} holds {len(bonds)} macros, not one")
    bond = next(iter(bonds.values()))
    bond_layers = [layer for pin in bond["pins"].values() for layer, _ in pin["shapes"]]
    if not layers or not bond_layers or any(layer not in layers for layer in bond_layers):
        raise CheckError("the bond pad's pin layers are not routing layers of the technology LEF")
    bond_layer = max(bond_layers, key=layers.index)
    left, bottom, right, top = read_def_outline(args.def_file)
    rows = read_pad_table(args.pad_table)

    # SIZE
    width, height = right - left, top - bottom
    if macro["size"] is None or abs(macro["size"][0] - width) > 0.001 or abs(macro["size"][1] - height) > 0.001:
        result.fail(f"SIZE {macro['size']} is not the die's {width:g} by {height:g} um")
    if macro["class"] != "BLOCK":
        result.fail(f"CLASS is {macro['class']}, not BLOCK")

    # PINS AGAINST THE NETLISTS
    _, netlist = top_module(read_verilog(args.netlist), args.netlist)
    _, pg_netlist = top_module(read_verilog(args.pg_netlist), args.pg_netlist)
    signals = port_bits(netlist)
    ports = port_bits(pg_netlist)
    pins = macro["pins"]
    for name in sorted(set(signals) - set(pins)):
        result.fail(f"port {name} of the netlist is no PIN")
    for name in sorted(set(ports) - set(signals) - set(pins)):
        result.fail(f"port {name} of the netlist with supplies is no PIN")
    for name in sorted(set(pins) - set(ports)):
        result.fail(f"PIN {name} is no port of the netlist with supplies")
    for name, kind in signals.items():
        if name in pins and pins[name]["direction"] and not pins[name]["direction"].lower().startswith(kind):
            result.fail(f"PIN {name} has DIRECTION {pins[name]['direction']}, the netlist has {kind}")

    # SHAPES AT THE BOND PADS
    bond_half = (bond["size"][0] / 2, bond["size"][1] / 2)
    centres = {}
    for row in rows:
        centres.setdefault(row["pad"], []).append((row["centre"][0] - left, row["centre"][1] - bottom))
    for name in sorted(set(signals) - set(centres)):
        result.fail(f"the pad table has no bond pad for {name}")
    for name, places in centres.items():
        if name not in SUPPLIES and len(places) != 1:
            result.fail(f"the pad table lists {len(places)} bond pads for {name}")
    for name, pin in pins.items():
        if name in SUPPLIES:
            if pin["use"] != SUPPLIES[name]:
                result.fail(f"supply PIN {name} has USE {pin['use']}, not {SUPPLIES[name]}")
        elif pin["use"] != "SIGNAL":
            result.fail(f"PIN {name} has USE {pin['use']}, not SIGNAL")
        if not pin["shapes"]:
            result.fail(f"PIN {name} has no shape")
        for x, y in centres.get(name, []):
            target = (x - bond_half[0], y - bond_half[1], x + bond_half[0], y + bond_half[1])
            at_pad = [box for layer, box in pin["shapes"] if layer == bond_layer
                      and all(abs(box[i] - target[i]) <= POSITION for i in range(4))]
            if not at_pad:
                result.fail(f"PIN {name} has no {bond[ 'size'][0]:g} by {bond['size'][1]:g} um shape on {bond_layer} "
                            f"at its bond pad's centre ({x:g}, {y:g})")
        if name not in SUPPLIES:
            for layer, box in pin["shapes"]:
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                if layer != bond_layer or not any(abs(centre[0] - x) <= POSITION and abs(centre[1] - y) <= POSITION
                                                  for x, y in centres.get(name, [])):
                    result.fail(f"PIN {name} has a shape on {layer} centred at ({centre[0]:g}, {centre[1]:g}), "
                                f"away from its bond pad")

    # OBSTRUCTIONS
    halo = [(x - bond_half[0], y - bond_half[1], x + bond_half[0], y + bond_half[1])
            for places in centres.values() for x, y in places]
    ring = (min(box[0] for box in halo), min(box[1] for box in halo), max(box[2] for box in halo),
            max(box[3] for box in halo))
    for layer in layers:
        if not covered(ring, macro["obs"].get(layer, [])):
            result.fail(f"the obstructions on {layer} leave part of the bond-pad ring's box {ring} open")
    for layer in sorted(set(macro["obs"]) - set(layers)):
        result.fail(f"obstruction on {layer}, which is no routing layer")

    return result.report(f"SIZE {width:g} by {height:g} um as the DIEAREA, {len(pins)} pins for {len(ports)} ports, "
                         f"{len(signals)} signal pins on {bond_layer} at their bond-pad centres, "
                         f"{', '.join(f'{name} {len(centres.get(name, []))}' for name in SUPPLIES)} bond pads "
                         f"with USE POWER/GROUND, obstructions over {ring} on {layers[0]} to {layers[-1]}")


# NETLISTS
def check_netlist(args):
    result = Result("netlist")
    handoff = read_verilog(args.netlist)
    final = read_verilog(args.final)
    for name in sorted(set(handoff) ^ set(final)):
        result.fail(f"module {name} is in {'the hand-off netlist' if name in handoff else Path(args.final).name} only")
    cells = 0
    for name in sorted(set(handoff) & set(final)):
        ours, theirs = handoff[name], final[name]
        if ours["ports"] != theirs["ports"]:
            result.fail(f"module {name}: the port lists differ")
        if ours["declared"] != theirs["declared"]:
            differ = [net for net in set(ours["declared"]) | set(theirs["declared"])
                      if ours["declared"].get(net) != theirs["declared"].get(net)]
            result.fail(f"module {name}: {len(differ)} declarations differ, such as {examples(differ)}")
        if sorted(ours["assigns"]) != sorted(theirs["assigns"]):
            result.fail(f"module {name}: the assign statements differ")
        ours_cells, theirs_cells = ours["instances"], theirs["instances"]
        only_ours = set(ours_cells) - set(theirs_cells)
        only_theirs = set(theirs_cells) - set(ours_cells)
        if only_ours:
            result.fail(f"module {name}: {len(only_ours)} instances are in the hand-off netlist only, such as "
                        + examples(f"{i} ({ours_cells[i][0]})" for i in only_ours))
        if only_theirs:
            result.fail(f"module {name}: {len(only_theirs)} instances are in {Path(args.final).name} only, such as "
                        + examples(f"{i} ({theirs_cells[i][0]})" for i in only_theirs))
        changed = [instance for instance in set(ours["instances"]) & set(theirs["instances"])
                   if ours["instances"][instance] != theirs["instances"][instance]]
        if changed:
            result.fail(f"module {name}: {len(changed)} instances differ in cell or connections, such as "
                        f"{examples(changed)}")
        cells += len(ours["instances"])
    return result.report(f"{len(handoff)} modules, {cells} instances with the same cells and connections as "
                         f"{Path(args.final).name}")


def supply_net(pin):
    name = pin.rstrip("!").upper()
    return "VDD" if name == "VDDARRAY" else name


def check_supplies(args):
    result = Result("supplies")
    supply_pins = {}
    for path in args.lef:
        macros, _ = read_lef(path)
        for name, macro in macros.items():
            supply_pins[name] = {pin: data["use"] for pin, data in macro["pins"].items()
                                 if data["use"] in ("POWER", "GROUND")}
    voltages = {}
    for path in args.liberty:
        library = parse_liberty(read_text(path))
        for cell in children(library, "cell"):
            for pg_pin in children(cell, "pg_pin"):
                voltages.setdefault(cell[1][0], {})[pg_pin[1][0]] = pg_pin[2].get("voltage_name", "").upper()

    _, module = top_module(read_verilog(args.pg_netlist), args.pg_netlist)
    bits = port_bits(module)
    for name in SUPPLIES:
        if name not in bits:
            result.fail(f"the netlist has no supply port {name}")
    counts = {}
    for instance, (cell, pins) in module["instances"].items():
        if cell not in supply_pins:
            result.fail(f"{instance}: cell {cell} is in none of the LEFs")
            continue
        connected = {plain(pin): expression for pin, expression in pins.items()}
        for pin, use in supply_pins[cell].items():
            expected = supply_net(pin)
            if cell in voltages:
                if pin not in voltages[cell]:
                    result.fail(f"{cell}: supply pin {pin} has no pg_pin in the Liberty")
                    continue
                expected = voltages[cell][pin]
            if expected not in SUPPLIES or SUPPLIES[expected] != use:
                result.fail(f"{cell}: supply pin {pin} (USE {use}) belongs to no supply of the pad ring")
                continue
            nets = connection_bits(connected.get(pin, ""))
            if not nets:
                result.fail(f"{instance} ({cell}): supply pin {pin} is open")
            elif nets != [expected]:
                result.fail(f"{instance} ({cell}): supply pin {pin} is on {', '.join(nets)}, not {expected}")
            else:
                counts[expected] = counts.get(expected, 0) + 1
    return result.report(f"every supply pin of {len(module['instances'])} instances is on its supply: "
                         + ", ".join(f"{name} {counts.get(name, 0)} pins" for name in SUPPLIES))


# PARASITICS
def driver_nets(module):
    nets = {}
    for instance, (cell, pins) in module["instances"].items():
        for pin, expression in pins.items():
            parts = connection_bits(expression)
            if len(parts) == 1:
                nets[f"{plain(instance)}/{plain(pin)}"] = parts[0]
            for index, net in enumerate(reversed(parts) if len(parts) > 1 else []):
                nets[f"{plain(instance)}/{plain(pin)}[{index}]"] = net
    return nets


def check_parasitics(args):
    result = Result("parasitics")
    routed = read_def_routed(args.def_file)
    _, module = top_module(read_verilog(args.netlist), args.netlist)
    nets = driver_nets(module)
    summary = []
    for corner, facts, log in args.corner:
        lines = read_text(facts).splitlines()
        if not lines or lines[-1] != "end":
            raise CheckError(f"{facts} is incomplete")
        for line in warnings(log):
            result.fail(f"{corner}: {line}")
        counts, listed = {}, {"unannotated": [], "partial": []}
        for line in lines[:-1]:
            fields = line.split("\t")
            if fields[0] == "count" and len(fields) == 3:
                counts[fields[1]] = int(fields[2])
            elif fields[0] in listed and len(fields) == 2:
                listed[fields[0]].append(plain(fields[1]))
            elif fields[0] != "nets":
                raise CheckError(f"{facts}: cannot read '{line}'")
        if set(counts) != set(listed) or any(counts[kind] != len(listed[kind]) for kind in listed):
            raise CheckError(f"{facts}: the driver counts do not match the drivers listed")
        bare = []
        for kind, drivers in listed.items():
            for driver in drivers:
                net = nets.get(driver, driver if "/" not in driver else None)
                if net is None:
                    result.fail(f"{corner}: {kind} driver {driver} is not in the netlist")
                elif net in routed:
                    bare.append(f"{net} ({kind}, driver {driver})")
        if bare:
            result.fail(f"{corner}: {len(bare)} routed nets have no parasitics, such as {examples(bare)}")
        summary.append(f"{corner} {len(listed['unannotated'])} unannotated drivers, none on a routed net")
    return result.report(f"{len(routed)} routed nets; " + "; ".join(summary))


# TIMING MODEL
def model_figures(library, load):
    cells = children(library, "cell")
    if len(cells) != 1:
        raise CheckError(f"the model holds {len(cells)} cells")
    figures, three_state = {}, {}
    for pin in children(cells[0], "pin") + [bit for bus in children(cells[0], "bus") for bit in children(bus, "pin")]:
        name = pin[1][0]
        if "three_state" in pin[2]:
            three_state[name] = pin[2]["three_state"]
        for timing in children(pin, "timing"):
            related = timing[2].get("related_pin")
            kind = timing[2].get("timing_type", "combinational")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            tables = {table[0]: table for table in timing[3]}
            check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if check:
                for rf in ("rise", "fall"):
                    if f"{rf}_constraint" in tables:
                        key = (check.group(1), name, related, "rise" if check.group(2) == "rising" else "fall", rf)
                        figures[key] = table_value(tables[f"{rf}_constraint"], load)
                continue
            if kind in ("rising_edge", "falling_edge"):
                prefix = ("clocked", name, related, "rise" if kind == "rising_edge" else "fall")
            elif kind in ("three_state_enable", "three_state_disable", "combinational"):
                prefix = (kind.replace("three_state_", ""), name, related)
            else:
                raise CheckError(f"pin {name}: timing_type {kind} is not known to the check")
            for rf in ("rise", "fall"):
                if f"cell_{rf}" in tables:
                    figures[prefix + (rf,)] = table_value(tables[f"cell_{rf}"], load)
    return figures, three_state


def flat_figures(path):
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "end" or not lines[0].startswith("load\t"):
        raise CheckError(f"{path} is incomplete")
    load, figures = float(lines[0].split("\t")[1]), {}
    for line in lines[1:-1]:
        fields = line.split("\t")
        try:
            if fields[0] in ("setup", "hold", "clocked") and len(fields) == 6:
                figures[tuple(fields[:5])] = float(fields[5])
            elif fields[0] in ("enable", "disable", "combinational") and len(fields) == 5:
                figures[tuple(fields[:4])] = float(fields[4])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}: cannot read '{line}'") from None
    return load, figures


def describe(key):
    kind = key[0]
    if kind in ("setup", "hold"):
        return f"{kind} of {key[1]} ({key[4]}) to {key[2]} {key[3]}"
    if kind == "clocked":
        return f"{key[2]} {key[3]} to {key[1]} {key[4]}"
    return f"{kind} {key[2]} to {key[1]} {key[3]}"


def check_model(args):
    result = Result("timing model")
    summary = []
    for corner, liberty, facts, log in args.corner:
        text = read_text(liberty)
        for line in warnings(log):
            result.fail(f"{corner}: {line}")
        load, flat = flat_figures(facts)
        library = parse_liberty(text)
        figures, three_state = model_figures(library, load)
        if not re.search(r"[Gg]enerated", library[2].get("comment", "")):
            result.fail(f"{corner}: the model's comment does not say that it is generated, and by what")
        for key in sorted(set(flat) - set(figures)):
            result.fail(f"{corner}: the model has no {describe(key)} ({flat[key]:.4f} ns on the flat layout)")
        for key in sorted(set(figures) - set(flat)):
            result.fail(f"{corner}: the model has {describe(key)} ({figures[key]:.4f} ns), the flat layout has not")
        worst = 0.0
        for key in sorted(set(flat) & set(figures)):
            error = figures[key] - flat[key]
            worst = max(worst, abs(error))
            if abs(error) > MODEL_TOLERANCE:
                result.fail(f"{corner}: {describe(key)} is {figures[key]:.4f} ns in the model and {flat[key]:.4f} ns "
                            f"on the flat layout")
        for output in {key[1] for key in flat if key[0] in ("enable", "disable")}:
            if output not in three_state:
                result.fail(f"{corner}: {output} has no three_state condition in the model")
            for kind in ("enable", "disable"):
                if not any(key[:3] == (kind, output, "spi_cs_n") for key in figures):
                    result.fail(f"{corner}: {output} has no three_state_{kind} arc from spi_cs_n")
        if any(key[0] == "combinational" and key[1] in three_state for key in figures):
            result.fail(f"{corner}: a three-state output keeps a combinational arc")
        release = {rf: figures.get(("disable", "spi_miso", "spi_cs_n", rf)) for rf in ("rise", "fall")}
        summary.append(f"{corner} {len(flat)} figures within {worst * 1000:.2f} ps, spi_cs_n to spi_miso release "
                       + "/".join(f"{value:.3f}" for value in release.values() if value is not None) + " ns")
    return result.report(f"at {load:g} pF: " + "; ".join(summary))


# CONSTRAINTS
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_constraints(args):
    result = Result("constraints")
    if not Path(args.report).is_file():
        result.fail(f"sign-off's report {args.report} is missing")
        return result.report("")
    try:
        report = json.loads(read_text(args.report))
        figures, inputs = report["figures"], report["inputs"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"{args.report} is no sign-off report: {error}") from None
    signed = inputs.get("build/flow/lauderdale/results/6_final.def")
    if signed != sha256(args.def_file):
        result.fail(f"sign-off's report was made on another final DEF than {args.def_file}")
    for mode in MODES:
        ours = Path(args.constraints) / f"{mode}.sdc"
        if not ours.is_file():
            result.fail(f"{ours} is missing")
        elif inputs.get(f"constraints/{mode}.sdc") != sha256(ours):
            result.fail(f"{ours} is not the file that sign-off read")

    rows = []
    for corner, name, facts, log in args.run:
        mode = "func" if name == "lauderdale_chip_func" else name
        if mode not in MODES:
            raise CheckError(f"{name} names no mode")
        for line in warnings(log):
            result.fail(f"{name} at {corner}: {line}")
        lines = read_text(facts).splitlines()
        if not lines or lines[-1] != "end":
            raise CheckError(f"{facts} is incomplete")
        ours = dict(line.split("\t") for line in lines[:-1])
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                result.fail(f"sign-off's report has no {key}")
                continue
            if check not in ours:
                raise CheckError(f"{facts} has no {check} slack")
            value, theirs = float(ours[check]), float(figures[key])
            if abs(value - theirs) > SLACK_TOLERANCE:
                result.fail(f"{name} at {corner}: worst {check} slack {value:.4f} ns, sign-off {theirs:.4f} ns")
            rows.append(abs(value - theirs))
    return result.report(f"{len(args.run)} readings without warnings, worst setup and hold slack within "
                         f"{max(rows) * 1000:.2f} ps of sign-off's")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    abstract = commands.add_parser("abstract", help="abstract LEF against the die, pad table and netlists")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--pad-table", required=True)
    abstract.add_argument("--netlist", required=True)
    abstract.add_argument("--pg-netlist", required=True)
    abstract.add_argument("--bond-lef", required=True)
    abstract.add_argument("--tech-lef", required=True)

    netlist = commands.add_parser("netlist", help="simulation netlist against the final netlist")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--final", required=True)

    supplies = commands.add_parser("supplies", help="supply pins of the netlist with supplies")
    supplies.add_argument("--pg-netlist", required=True)
    supplies.add_argument("--lef", action="append", required=True)
    supplies.add_argument("--liberty", action="append", required=True)

    parasitics = commands.add_parser("parasitics", help="annotation of the routed nets")
    parasitics.add_argument("--def", dest="def_file", required=True)
    parasitics.add_argument("--netlist", required=True)
    parasitics.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "FACTS", "LOG"))

    model = commands.add_parser("model", help="timing model against the flat timing")
    model.add_argument("--corner", nargs=4, action="append", required=True,
                       metavar=("CORNER", "LIBERTY", "FACTS", "LOG"))

    constraints = commands.add_parser("constraints", help="worst slack of the hand-off constraints")
    constraints.add_argument("--report", required=True)
    constraints.add_argument("--def", dest="def_file", required=True)
    constraints.add_argument("--constraints", required=True)
    constraints.add_argument("--run", nargs=4, action="append", required=True, metavar=("CORNER", "SDC", "FACTS", "LOG"))

    args = parser.parse_args()
    checks = {"abstract": check_abstract, "netlist": check_netlist, "supplies": check_supplies,
              "parasitics": check_parasitics, "model": check_model, "constraints": check_constraints}
    try:
        sys.exit(checks[args.command](args))
    except CheckError as error:
        print(f"HANDOFF CHECK ERROR: {args.command}: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
