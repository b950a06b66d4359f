#!/usr/bin/env python3
"""Counts the Via4 cuts on every supply pin shape of the SRAMs in a DEF and holds them to the via rule."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CUT_LAYER = "Via4"
SRAM_CELLS = re.compile(r"^RM_IHPSG13_")  # every such component must have its LEF given
LISTED_FAULTS = 20
ONE_VALUE_KEYS = ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP")

# Placed coordinates of a master point for each DEF orientation, from the point and the master's size.
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (h - y, w - x),
    "FE": lambda x, y, w, h: (y, x),
}


class CheckError(Exception):
    pass


def statements(text):
    """DEF text without comments, as lists of tokens ending at each ';'."""
    text = re.sub(r"#[^\n]*", "", text)
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


# LEF
def read_lefs(paths, units):
    """Via rules, fixed vias and block macros with their pin rectangles, in database units."""
    rules, vias, macros, stack = {}, {}, {}, []
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"cannot read {path}")
        block = None
        layer = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            for statement in re.sub(r"#.*", "", line).split(";"):
                words = statement.split()
                if not words:
                    continue
                key = words[0].upper()
                if block is None:
                    if key in ("VIARULE", "VIA") and len(words) > 1:
                        block = {"kind": key, "name": words[1], "layers": [], "enclosure": {}, "rects": []}
                    elif key == "MACRO":
                        block = {"kind": key, "name": words[1], "size": None, "origin": (0, 0), "class": None,
                                 "pins": {}}
                    elif key == "LAYER" and len(words) > 1:
                        stack.append(words[1])
                    elif key == "PROPERTYDEFINITIONS":
                        block = {"kind": key, "name": key}
                    layer = pin = None
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == block["name"]:
                    if block["kind"] == "VIARULE":
                        rules[block["name"]] = block
                    elif block["kind"] == "VIA":
                        vias[block["name"]] = block["rects"]
                    elif block["kind"] == "MACRO":
                        macros[block["name"]] = block
                    block = None
                elif block["kind"] == "PROPERTYDEFINITIONS":
                    continue
                elif key == "LAYER":
                    layer = words[1]
                    if block["kind"] != "MACRO":
                        block["layers"].append(layer)
                elif block["kind"] != "MACRO":
                    if key == "ENCLOSURE":
                        block["enclosure"][layer] = (float(words[1]), float(words[2]))
                    elif key == "SPACING":
                        block["spacing"] = (float(words[1]), float(words[3]))
                    elif key == "RECT":
                        x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
                        block["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif key == "CLASS":
                    block["class"] = words[1].upper()
                elif key == "SIZE":
                    block["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif key == "ORIGIN":
                    block["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
                elif key == "PIN":
                    pin = words[1]
                    block["pins"][pin] = {"use": "SIGNAL", "rects": []}
                elif key == "OBS":
                    pin = None
                elif pin is not None and key == "USE":
                    block["pins"][pin]["use"] = words[1].upper()
                elif pin is not None and key == "RECT":
                    values = words[3:7] if words[1].upper() == "MASK" else words[1:5]
                    x0, y0, x1, y1 = (round(float(value) * units) for value in values)
                    block["pins"][pin]["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif pin is not None and key == "POLYGON":
                    raise CheckError(f"{path}: pin {pin} of {block['name']} has a polygon, which this check does not read")
        if block is not None:
            raise CheckError(f"{path}: {block['name']} has no END")
    return rules, vias, macros, stack


def cut_rule(rules, stack, units):
    """The generated via rule whose cut layer is CUT_LAYER, in database units."""
    for name, rule in rules.items():
        if CUT_LAYER not in rule["layers"]:
            continue
        cuts = [rect for rect in rule["rects"] if rect[0] == CUT_LAYER]
        metals = [layer for layer in rule["layers"] if layer != CUT_LAYER]
        if len(cuts) != 1 or len(metals) != 2 or "spacing" not in rule or not set(metals) <= set(stack):
            raise CheckError(f"via rule {name} has no single cut, two metals and a spacing")
        _, x0, y0, x1, y1 = cuts[0]
        return {
            "name": name,
            "bottom": min(metals, key=stack.index),
            "top": max(metals, key=stack.index),
            "cut": (x1 - x0, y1 - y0),
            "pitch": tuple(round(value * units) for value in rule["spacing"]),
            "enclosures": [tuple(round(value * units) for value in rule["enclosure"][metal]) for metal in metals],
        }
    raise CheckError(f"no via rule for {CUT_LAYER} in the LEFs")


def full_array(rule, width, height):
    """Most cuts that the via rule fits into a width by height overlap of the two metals."""
    def count(length, enclosure, cut, pitch):
        room = length - 2 * enclosure - cut
        return room // pitch + 1 if room >= 0 else 0

    best = 0
    (a0, b0), (a1, b1) = rule["enclosures"]
    for x_bottom, y_bottom in ((a0, b0), (b0, a0)):
        for x_top, y_top in ((a1, b1), (b1, a1)):
            columns = count(width, max(x_bottom, x_top), rule["cut"][0], rule["pitch"][0])
            rows = count(height, max(y_bottom, y_top), rule["cut"][1], rule["pitch"][1])
            best = max(best, columns * rows)
    return best


# DEF
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return match.group(1)


def def_vias(text, lef_vias):
    """Cut rectangles on CUT_LAYER of every via, relative to its origin."""
    cuts = {name: [rect[1:] for rect in rects if rect[0] == CUT_LAYER] for name, rects in lef_vias.items()}
    for words in statements(section(text, "VIAS")):
        if not words or words[0] != "-":
            continue
        name = words[1]
        fields = defaultdict(list)
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields[key] = []
            else:
                fields[key].append(word)
        if "PATTERN" in fields or "POLYGON" in fields:
            raise CheckError(f"via {name} has a cut pattern or polygon, which this check does not read")
        if "VIARULE" in fields:
            if fields["LAYERS"][1] != CUT_LAYER:
                cuts[name] = []
                continue
            width, height = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            left = origin_x - (columns * width + (columns - 1) * space_x) // 2
            bottom = origin_y - (rows * height + (rows - 1) * space_y) // 2
            cuts[name] = [
                (left + column * (width + space_x), bottom + row * (height + space_y),
                 left + column * (width + space_x) + width, bottom + row * (height + space_y) + height)
                for row in range(rows) for column in range(columns)
            ]
        else:
            rects = []
            values = words[2:]
            for index, word in enumerate(values):
                if word == "RECT" and values[index + 1] == CUT_LAYER:
                    numbers = [int(value) for value in values[index + 2:index + 10] if value not in "()"]
                    x0, y0, x1, y1 = numbers[:4]
                    rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            cuts[name] = rects
    return cuts


def special_nets(text, via_cuts, strap_layer):
    """Per special net: its pin connections, its straps on strap_layer and its cuts on CUT_LAYER."""
    nets = {}
    for words in statements(section(text, "SPECIALNETS")):
        if not words or words[0] != "-":
            continue
        net = {"connections": [], "straps": [], "cuts": []}
        nets[words[1]] = net
        index = 2
        while index < len(words) and words[index] == "(":
            net["connections"].append((words[index + 1], words[index + 2]))
            index += 4
        layer = width = None
        last = None
        while index < len(words):
            word = words[index]
            if word in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
                if word == "SHIELD":
                    index += 1
                layer, width = words[index + 1], int(words[index + 2])
                last = None
                index += 3
            elif word == "+":
                key = words[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += 1
                elif key == "RECT":
                    numbers = [int(value) for value in words[index + 3:index + 11] if value not in "()"]
                    x0, y0, x1, y1 = numbers[:4]
                    if words[index + 2] == strap_layer:
                        net["straps"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    index += 11
                elif key == "POLYGON":
                    raise CheckError(f"special net {words[1]} has a polygon, which this check does not read")
                elif key in ONE_VALUE_KEYS:
                    index += 3
                else:
                    raise CheckError(f"special net {words[1]}: cannot read '+ {key}'")
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and layer == strap_layer and width:
                    half = width // 2
                    x0, x1 = sorted((last[0], x))
                    y0, y1 = sorted((last[1], y))
                    if y0 == y1:
                        net["straps"].append((x0, y0 - half, x1, y1 + half))
                    else:
                        net["straps"].append((x0 - half, y0, x1 + half, y1))
                last = (x, y)
                index = close + 1
            else:
                if word not in via_cuts:
                    raise CheckError(f"special net {words[1]} uses via {word}, defined in neither the DEF nor the LEFs")
                steps = [(0, 0)]
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    if words[index] != "N":
                        raise CheckError(f"via {word} of {words[1]} is turned {words[index]}, which this check does not read")
                    index += 1
                if index < len(words) and words[index] == "DO":
                    count_x, count_y = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    steps = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
                    index += 7
                for dx, dy in steps:
                    for x0, y0, x1, y1 in via_cuts[word]:
                        net["cuts"].append((last[0] + dx + x0, last[1] + dy + y0, last[0] + dx + x1, last[1] + dy + y1))
    return nets


def components(text, macros):
    placed = []
    for words in statements(section(text, "COMPONENTS")):
        if len(words) < 3 or words[0] != "-":
            continue
        if words[2] not in macros:
            if SRAM_CELLS.match(words[2]):
                raise CheckError(f"{words[1]} is a {words[2]}, whose LEF with supply pins was not given")
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                placed.append((words[1], words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5]))
                break
        else:
            raise CheckError(f"{words[1]} is not placed")
    return placed


# CHECK
def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def check(def_path, lef_paths, shapes_path):
    text = Path(def_path).read_text() if Path(def_path).is_file() else None
    if text is None:
        raise CheckError(f"cannot read {def_path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules, lef_vias, macros, stack = read_lefs(lef_paths, units)
    rule = cut_rule(rules, stack, units)
    blocks = {name: macro for name, macro in macros.items()
              if macro["class"] == "BLOCK" and any(pin["use"] in ("POWER", "GROUND") for pin in macro["pins"].values())}
    srams = components(text, blocks)
    if not srams:
        raise CheckError("no placed block with supply pins in the DEF")
    via_cuts = def_vias(text, lef_vias)
    nets = special_nets(text, via_cuts, rule["top"])
    if not any(net["cuts"] for net in nets.values()):
        raise CheckError(f"no {CUT_LAYER} cut on any special net")

    # Supply pins to nets, named or by wildcard
    pin_nets = {}
    for net_name, net in nets.items():
        for component, pin in net["connections"]:
            pin_nets[(component, pin)] = net_name

    # Cuts in buckets of 10 um, by the corner of each cut
    bucket = 10 * units
    cut_index = defaultdict(list)
    for net_name, net in nets.items():
        for cut in net["cuts"]:
            cut_index[(cut[0] // bucket, cut[1] // bucket)].append((net_name, cut))

    um = 1.0 / units
    records = []
    faults = []
    for instance, master, x, y, orient in srams:
        macro = blocks[master]
        width, height = macro["size"]
        place = ORIENTATIONS[orient]
        for pin_name, pin in sorted(macro["pins"].items()):
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            net_name = pin_nets.get((instance, pin_name), pin_nets.get(("*", pin_name)))
            shapes = [rect for rect in pin["rects"] if rect[0] == rule["bottom"]]
            if net_name is None or net_name not in nets:
                faults.append(f"{instance} {pin_name}: on no special net")
                continue
            if not shapes:
                faults.append(f"{instance} {pin_name}: no shape on {rule['bottom']}")
                continue
            for _, x0, y0, x1, y1 in shapes:
                corners = [place(px + macro["origin"][0], py + macro["origin"][1], width, height)
                           for px, py in ((x0, y0), (x1, y1))]
                shape = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                         x + max(c[0] for c in corners), y + max(c[1] for c in corners))
                straps = [strap for strap in nets[net_name]["straps"] if overlap(strap, shape)]
                # A strap that crosses a shape only in part is still held to the array of its whole width.
                required = 0
                crossings = []
                for strap in straps:
                    if strap[2] - strap[0] >= strap[3] - strap[1]:
                        across = min(strap[2], shape[2]) - max(strap[0], shape[0])
                        full = min(strap[3] - strap[1], shape[3] - shape[1])
                        required += full_array(rule, across, full)
                        crossings.append(min(strap[3], shape[3]) - max(strap[1], shape[1]))
                    else:
                        across = min(strap[3], shape[3]) - max(strap[1], shape[1])
                        full = min(strap[2] - strap[0], shape[2] - shape[0])
                        required += full_array(rule, full, across)
                        crossings.append(min(strap[2], shape[2]) - max(strap[0], shape[0]))
                own = foreign = 0
                seen = set()
                for i in range(shape[0] // bucket - 1, shape[2] // bucket + 1):
                    for j in range(shape[1] // bucket - 1, shape[3] // bucket + 1):
                        for cut_net, cut in cut_index.get((i, j), ()):
                            if (cut_net, cut) in seen or not inside(cut, shape):
                                continue
                            seen.add((cut_net, cut))
                            if cut_net == net_name:
                                own += 1
                            else:
                                foreign += 1
                record = (instance, orient, master, pin_name, shape, len(straps), own, required)
                records.append(record)
                where = "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(value / units for value in shape))
                if not straps:
                    faults.append(f"{instance} {orient} {pin_name} {where}: no {rule['top']} strap of {net_name}")
                elif own < required:
                    overlaps = ", ".join(f"{value * um:.3f}" for value in crossings)
                    faults.append(f"{instance} {orient} {pin_name} {where}: {own} cuts, {required} required; "
                                  f"{net_name} straps overlap it by {overlaps} um")
                if foreign:
                    faults.append(f"{instance} {orient} {pin_name} {where}: {foreign} cuts of another net")

    if shapes_path:
        with open(shapes_path, "w") as out:
            out.write(f"# Generated by scripts/sram_strap_vias.py from {def_path}\n")
            out.write("instance\torientation\tcell\tpin\tx0\ty0\tx1\ty1\tstraps\tcuts\trequired\n")
            for instance, orient, master, pin_name, shape, straps, own, required in records:
                corners = "\t".join(f"{value / units:.3f}" for value in shape)
                out.write(f"{instance}\t{orient}\t{master}\t{pin_name}\t{corners}\t{straps}\t{own}\t{required}\n")
    return units, rule, records, faults


def report(def_path, units, rule, records, faults):
    um = 1.0 / units
    example = full_array(rule, round(2.81 * units), round(4.0 * units))
    print(f"{CUT_LAYER} cuts on the SRAM supply pin shapes of {def_path}")
    print(f"Rule: every supply pin shape on {rule['bottom']} lies under at least one {rule['top']} strap of its own net,")
    print(f"and carries for each such strap the full array of via rule {rule['name']} that fits the shape's width")
    print(f"by the strap's whole width ({rule['cut'][0] * um:.2f} um cuts at a {rule['pitch'][0] * um:.2f} um pitch, "
          f"{example} cuts for a 2.81 um shape under a 4 um strap).")
    print()
    groups = defaultdict(list)
    for instance, orient, master, pin_name, shape, straps, own, required in records:
        groups[(orient, master, pin_name)].append((instance, straps, own, required))
    header = ("orientation", "cell", "pin", "instances", "shapes", "least", "most", "required", "short")
    rows = []
    for (orient, master, pin_name), entries in sorted(groups.items()):
        needs = sorted({required for _, _, _, required in entries})
        rows.append((orient, master, pin_name, str(len({entry[0] for entry in entries})), str(len(entries)),
                     str(min(entry[2] for entry in entries)), str(max(entry[2] for entry in entries)),
                     f"{needs[0]}" if len(needs) == 1 else f"{needs[0]} to {needs[-1]}",
                     str(sum(1 for entry in entries if entry[2] < entry[3] or entry[1] == 0))))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print()
    for fault in faults[:LISTED_FAULTS]:
        print(f"  {fault}")
    if len(faults) > LISTED_FAULTS:
        print(f"  ... and {len(faults) - LISTED_FAULTS} more")
    if faults:
        print(f"FAIL {len(faults)} faults on {len(records)} supply pin shapes")
    else:
        print(f"PASS {len(records)} supply pin shapes carry their full via arrays")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF with the via rules, and the SRAMs' LEFs (repeat)")
    parser.add_argument("--shapes", help="also write every shape with its cuts to this tab-separated file")
    args = parser.parse_args()
    try:
        units, rule, records, faults = check(args.def_file, args.lef, args.shapes)
    except (CheckError, ValueError, IndexError, KeyError, AttributeError) as error:
        print(f"FAIL cannot check the strap vias: {type(error).__name__}: {error}")
        return 2
    report(args.def_file, units, rule, records, faults)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
