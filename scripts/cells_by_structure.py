#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

# UNITS OF THE SIZE TABLE
# Instance paths below lauderdale_chip with the module each one instantiates. A cell belongs to the
# unit of the longest path that begins its name.
SRAMS = ["u_sample_bank0", "u_sample_bank1", "u_sample_bank2", "u_sample_bank3", "u_bin_bank0",
         "u_bin_bank1", "u_bin_bank2", "u_bin_bank3", "u_bin_bank4", "u_bin_bank5", "u_prior_mem"]
UNITS = [
    ("demapper (8 lanes)", {"u_core.u_packet_decoder.u_demapper": "demapper"}),
    ("block decoder", {"u_core.u_packet_decoder.u_block_decoder": "block_decoder"}),
    ("bin-store manager and bin store", {"u_core.u_packet_finder.u_bin_store_manager": "bin_store_manager",
                                         "u_core.u_packet_finder.u_bin_store": "bin_store"}),
    ("complex multiplier", {"u_core.u_window_engine.u_complex_multiplier": "complex_multiplier"}),
    ("FFT engine", {"u_core.u_window_engine.u_fft_engine": "fft_engine"}),
    ("sync tracker", {"u_core.u_packet_finder.u_sync_tracker": "sync_tracker"}),
    ("SPI slave, register file and result buffer", {"u_core.u_spi_slave": "spi_slave",
                                                    "u_core.u_register_file": "register_file",
                                                    "u_core.u_result_buffer": "result_buffer"}),
    ("SRAM wrappers (clock gates, BIST collars, read registers)",
     {**{f"u_core.{name}": "sram_512x64" for name in SRAMS}, "u_core.u_result_mem": "sram_256x16"}),
    ("BIST sequencer", {"u_core.u_bist_sequencer": "bist_sequencer"}),
    ("sample writer", {"u_core.u_window_engine.u_smp_writer": "smp_writer"}),
    ("oscillator", {"u_core.u_window_engine.u_oscillator": "oscillator"}),
    ("sample front end and FIFO", {"u_core.u_smp_frontend": "smp_frontend", "u_core.u_smp_fifo": "smp_fifo"}),
    ("log magnitude", {"u_core.u_window_engine.u_log_magnitude": "log_magnitude"}),
    ("decode control", {"u_core.u_packet_decoder.u_control": "decode_control"}),
    ("packet checker", {"u_core.u_packet_decoder.u_checker": "packet_checker"}),
    ("clocks and resets", {"u_core.u_clock_reset": "clock_reset"}),
    ("pads and glue", {"": "lauderdale_chip", "u_core": "lauderdale_core",
                       "u_core.u_packet_decoder": "packet_decoder", "u_core.u_packet_finder": "packet_finder",
                       "u_core.u_window_engine": "window_engine"}),
]
PREFIXES = sorted(((prefix, unit, module) for unit, paths in UNITS for prefix, module in paths.items()),
                  key=lambda entry: -len(entry[0]))
ELEMENTS = {}
MODULE_UNIT = {module: unit for unit, paths in UNITS for module in paths.values()}

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "p2c", "A_DOUT", "L_HI", "L_LO"}
ENDPOINT_TYPES = re.compile(r"sg13g2_(dfr|sdf|dll|dlh|slgcp|IOPad)|RM_IHPSG13")
STRUCTURES = ["registers, plain", "registers, enable", "adders and comparators", "multipliers",
              "multiplexers", "other logic", "SRAM macros", "clock gates", "pads"]


class MeasureError(Exception):
    pass


def unit_of(path):
    for prefix, unit, module in PREFIXES:
        if not prefix or path == prefix or path.startswith(prefix + "."):
            return unit, prefix, module
    raise MeasureError(f"no unit for {path}")


# GATE NETLIST
INSTANCE = re.compile(r"^  (\w+) +(\\\S+|\w+) +\($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def read_netlist(path):
    cells, current, header = {}, None, True
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if header:
            header = not line.endswith(");")
        elif current is None:
            match = INSTANCE.match(line)
            if match:
                current = (match.group(2).lstrip("\\"), match.group(1), [])
            elif line.strip() and not re.match(r"\s+(wire|input|output|inout)\b|endmodule$", line):
                raise MeasureError(f"{path}:{number}: unparsed line {line[:60]!r}")
        elif line == "  );":
            cells[current[0]] = (current[1], current[2])
            current = None
        else:
            match = PIN.match(line)
            if not match:
                raise MeasureError(f"{path}:{number}: unparsed pin line {line[:60]!r}")
            current[2].extend((match.group(1), net.rstrip()) for net in NET.findall(match.group(2)))
    if current is not None or not cells:
        raise MeasureError(f"{path}: netlist ends inside an instance or holds none")
    return cells


def read_registers(path):
    sources = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) < 3 or fields[1] != "kept":
            continue
        sources[fields[2]] = fields[0]
    if not sources:
        raise MeasureError(f"{path}: no kept registers")
    return sources


def read_module_counts(path):
    counts, module = {}, None
    for line in open(path):
        match = re.match(r"^=== (.+) ===$", line)
        if match:
            module = match.group(1)
        match = re.match(r"^\s+(\d+)\s+[\d.]+ cells$", line)
        if match and module:
            counts[module] = int(match.group(1))
            module = None
    if "design hierarchy" not in counts:
        raise MeasureError(f"{path}: no design total")
    return counts


def group_of(name, sources):
    source = sources.get(name)
    if source is None:
        raise MeasureError(f"register {name} is missing from the register record")
    return re.sub(r"\[\d+\]", "", source.replace("/", ".")), source


# FAN-OUT CONES
# Each logic cell is shared evenly between the endpoints that its fan-out reaches first: register
# groups by RTL name, SRAM and clock gate pins, pads, and the reset and clock nets of the flops.
def endpoints(cells, sources):
    sinks = defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, net in pins:
            if pin not in OUTPUT_PINS:
                sinks[net].append((name, pin))

    def key(name, pin):
        kind = cells[name][0]
        if "dfr" in kind:
            return {"D": group_of(name, sources)[0], "RESET_B": "reset nets", "CLK": "clock nets"}[pin]
        if "slgcp" in kind:
            return "clock nets" if pin == "CLK" else name + ".enable"
        if kind.startswith("RM_"):
            return name + "." + re.sub(r"^A_BIST_\w+", "A_BIST", pin)
        return "pad " + name

    reached = {}
    for start, (kind, pins) in cells.items():
        if ENDPOINT_TYPES.match(kind) or start in reached:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if name in reached:
                stack.pop()
                continue
            pending, found = [], set()
            for pin, net in cells[name][1]:
                if pin not in OUTPUT_PINS:
                    continue
                for sink, sink_pin in sinks[net]:
                    if ENDPOINT_TYPES.match(cells[sink][0]):
                        found.add(key(sink, sink_pin))
                    elif sink in reached:
                        found |= reached[sink]
                    else:
                        pending.append(sink)
            if pending:
                stack.extend(pending)
            else:
                reached[name] = frozenset(found)
                stack.pop()
    return reached


# WORD-LEVEL VIEW
# Yosys elaborates the RTL flat below lauderdale_core. Each word-level cell gets a cost in gates so
# that a group's measured logic can be split in proportion. The costs are rough and only the
# proportions inside one group are used.
def word_cost(cell):
    kind, p = cell["type"], {k: int(v, 2) if set(v) <= {"0", "1"} else 0 for k, v in cell["parameters"].items()}
    width = p.get("Y_WIDTH", p.get("WIDTH", 1))
    operand = max(p.get("A_WIDTH", 1), p.get("B_WIDTH", 1))
    if kind in ("$add", "$sub", "$neg", "$alu"):
        return "adders and comparators", f"{width}-bit {kind[1:]}", 4 * width
    if kind in ("$lt", "$le", "$gt", "$ge", "$eq", "$ne"):
        return "adders and comparators", f"{operand}-bit {kind[1:]}", 2 * operand if kind[1] != "e" and kind[1] != "n" else operand
    if kind in ("$mul", "$mod", "$div"):
        return "multipliers", f"{p['A_WIDTH']}x{p['B_WIDTH']} {kind[1:]}", 5 * p["A_WIDTH"] * p["B_WIDTH"]
    if kind in ("$mux", "$bwmux"):
        return "multiplexers", f"{width}-bit 2-to-1", 1.5 * width
    if kind == "$pmux":
        return "multiplexers", f"{width}-bit {p['S_WIDTH'] + 1}-to-1", width * (p["S_WIDTH"] + 1)
    if kind == "$bmux":
        return "multiplexers", f"{width}-bit {1 << p['S_WIDTH']}-to-1", width * (1 << p["S_WIDTH"])
    if kind == "$shiftx":
        inputs = max(2, p["A_WIDTH"] // max(width, 1))
        return "multiplexers", f"{width}-bit {inputs}-to-1 read", width * inputs
    if kind in ("$shl", "$shr", "$sshl", "$sshr", "$shift"):
        return "multiplexers", f"{width}-bit shift by {p['B_WIDTH']} bits", 1.5 * width * p["B_WIDTH"]
    if kind == "$demux":
        return "multiplexers", f"{width}-bit 1-to-{1 << p['S_WIDTH']} decode", 0.5 * width * (1 << p["S_WIDTH"])
    if kind == "$mem_v2" and p["WR_PORTS"] == 0:
        return "other logic", f"{p['SIZE']} x {p['WIDTH']}-bit table", p["SIZE"] * p["WIDTH"] / 4
    if kind in ("$not", "$logic_not"):
        return "other logic", "gates", 0.5 * width
    return "other logic", "gates", max(width, p.get("A_WIDTH", 1))


def word_view(rtl_files, liberty_files):
    with tempfile.TemporaryDirectory() as folder:
        dump = Path(folder) / "core.json"
        script = (" ".join(f"read_liberty -lib {path};" for path in liberty_files)
                  + f" read_slang --ignore-assertions {' '.join(rtl_files)} --top lauderdale_core;"
                  + f" hierarchy -top lauderdale_core; proc; opt; memory -nomap; opt; wreduce; opt_clean; write_json {dump}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=1200)
        if run.returncode or not dump.exists():
            raise MeasureError("word-level elaboration failed: " + (run.stderr or run.stdout)[-400:])
        design = json.loads(dump.read_text())["modules"]["lauderdale_core"]
    names = defaultdict(list)
    for name, net in design["netnames"].items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                names[bit].append(name)
    drivers, registers = {}, {}
    for name, cell in design["cells"].items():
        kind = cell["type"]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = name
        if re.match(r"\$(a|s|)dff|\$aldff|\$dffsr", kind):
            for group in {n for bit in cell["connections"]["Q"] for n in names[bit]} or {name}:
                registers.setdefault(re.sub(r"\[\d+\]", "", group), []).append(name)
        elif kind == "$mem_v2" and int(cell["parameters"]["WR_PORTS"], 2):
            registers.setdefault(re.sub(r"\[\d+\]", "", cell["parameters"]["MEMID"].lstrip("\\")), []).append(name)
        elif not kind.startswith("$"):
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    pin = re.sub(r"^A_BIST_\w+", "A_BIST", port)
                    registers.setdefault(f"{name}.{pin}", []).append((name, port))
    return design["cells"], drivers, registers


def is_state(cell):
    return (cell["type"] == "$mem_v2" and int(cell["parameters"]["WR_PORTS"], 2)) or \
        not cell["type"].startswith("$") or re.match(r"\$(a|s|)dff|\$aldff|\$dffsr", cell["type"])


def word_cones(cells, drivers, registers):
    cones = {}
    for group, members in registers.items():
        cone, stack = Counter(), []
        for member in members:
            if isinstance(member, tuple):
                stack.extend(cells[member[0]]["connections"][member[1]])
                continue
            cell = cells[member]
            stack.extend(bit for port, bits in cell["connections"].items() if port not in ("CLK", "ARST", "Q")
                         and cell["port_directions"].get(port) == "input" and not port.startswith("RD_") for bit in bits)
            if cell["type"] == "$mem_v2":
                p = {k: int(v, 2) for k, v in cell["parameters"].items() if k in ("SIZE", "WIDTH", "WR_PORTS")}
                cone[("multiplexers", "enable, write", p["SIZE"] * p["WIDTH"] * p["WR_PORTS"], None)] += 1
            elif "e" in cell["type"][4:]:
                width = int(cell["parameters"]["WIDTH"], 2)
                cone[("multiplexers", "enable", width, None)] += 1
        seen = set()
        while stack:
            bit = stack.pop()
            driver = drivers.get(bit)
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            cell = cells[driver]
            if is_state(cell):
                if cell["type"] == "$mem_v2" and int(cell["parameters"]["SIZE"], 2) > 1:
                    p = {k: int(v, 2) for k, v in cell["parameters"].items() if k in ("SIZE", "WIDTH")}
                    cone[("multiplexers", f"{p['WIDTH']}-bit {p['SIZE']}-to-1 read", p["SIZE"] * p["WIDTH"], driver)] += 1
                continue
            cone[word_cost(cell) + (driver,)] += 1
            stack.extend(bit for port, bits in cell["connections"].items()
                         if cell["port_directions"].get(port) == "input" for bit in bits)
        cones[group] = cone
    return cones


def module_of(cell):
    source = cell["attributes"].get("src", "") if cell else ""
    match = re.match(r"(?:.*/)?(\w+)\.sv:", source)
    return match.group(1) if match else None


# LABELS FROM THE RTL
# A register group is named after the capitals section comment that stands above its declaration.
def rtl_labels(rtl_files):
    labels = {}
    for path in rtl_files:
        section = ""
        for line in open(path):
            match = re.match(r"^\s*//\s*([A-Z][A-Z0-9 ,/-]+)$", line.rstrip())
            if match:
                section = match.group(1).strip().lower()
                continue
            match = re.match(r"^\s*(?:logic|\w+_t)\b[^;=(]*?\b(\w+)\s*((?:\[\d+\])*)\s*;", line)
            if match:
                labels[(Path(path).stem, match.group(1))] = (section, match.group(2))
    return labels


def register_label(relative, module, bits, labels, element):
    base = re.sub(r"\[\d+\]", "", relative)
    section, dims = labels.get((module, base), ("", ""))
    count = 1
    for size in re.findall(r"\d+", dims):
        count *= int(size)
    shape = f"{bits // count}-bit" if bits % count == 0 else f"{bits} bits"
    if not dims and element and element > 1 and bits > element and bits % element == 0:
        shape = f"{bits // element} x {element}-bit"
    return f"{section + ' ' if section and section != base else ''}{base}{dims}, {shape}"


def split_of(key, cell_unit, words, cache):
    if (key, cell_unit) in cache:
        return cache[(key, cell_unit)]
    cells, cones, group_of_cell, _ = words
    modules = {module for module, unit in MODULE_UNIT.items() if unit == cell_unit}
    name = key[len("u_core."):] if key.startswith("u_core.") else key
    shares, details = Counter(), defaultdict(Counter)
    own = key.startswith("u_core") and unit_of(key)[0] == cell_unit
    for (structure, detail, cost, driver), count in cones.get(name, {}).items():
        if driver is None and not own or driver is not None and module_of(cells[driver]) not in modules:
            continue
        if detail.endswith("read") and driver is not None:
            source = cells[driver]["connections"].get("A") if cells[driver]["type"] == "$shiftx" else None
            detail += f" of {group_of_cell.get(source[0], '?').split('.')[-1]}" if source else ""
        shares[structure] += cost * count
        details[structure][detail] += count
    total = sum(shares.values())
    result = {s: (v / total, details[s]) for s, v in shares.items()} if total else {"other logic": (1.0, Counter())}
    cache[(key, cell_unit)] = result
    return result


def label_of(key, labels, bits):
    if not key.startswith("u_"):
        return key, None
    unit, prefix, module = unit_of(key)
    relative = key[len(prefix) + 1:] if prefix else key
    leaf = re.sub(r"\d+$", "", prefix.split(".")[-1]) if len(dict(UNITS)[unit]) > 1 and prefix else ""
    if re.search(r"\.(A_\w+|GATE|SCE)$", key):
        text = relative
    else:
        text = register_label(relative, module, bits.get(key, 1), labels, ELEMENTS.get(key[len("u_core."):]))
    return (leaf + " " + text).strip(), unit


def main():
    parser = argparse.ArgumentParser(description="Cells of each unit by structure, from a flat synthesized netlist.")
    parser.add_argument("synth_dir", type=Path, help="folder with lauderdale_chip.v, registers.tsv and synth_cells_by_module.txt")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="views that declare the kit cells and macros")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--smallest", type=float, default=10, help="rows under this many cells are merged per structure")
    args = parser.parse_args()

    netlist = args.synth_dir / "lauderdale_chip.v"
    cells = read_netlist(netlist)
    sources = read_registers(args.synth_dir / "registers.tsv")
    counts = read_module_counts(args.synth_dir / "synth_cells_by_module.txt")
    labels = rtl_labels(args.rtl)
    word_cells, drivers, registers = word_view(args.rtl, args.liberty)
    group_of_cell = {}
    for group, members in registers.items():
        for member in members:
            if not isinstance(member, tuple):
                for bit in word_cells[member]["connections"].get("Q", word_cells[member]["connections"].get("RD_DATA", [])):
                    group_of_cell[bit] = group
    # Element width of a packed array, from the narrowest indexed read of it.
    for cell in word_cells.values():
        if cell["type"] in ("$shiftx", "$bmux"):
            group = group_of_cell.get(cell["connections"]["A"][0])
            width = len(cell["connections"]["Y"])
            if group and width < ELEMENTS.get(group, 1 << 30):
                ELEMENTS[group] = width
    words = (word_cells, word_cones(word_cells, drivers, registers), group_of_cell, None)

    # REGISTERS AND HARD CELLS
    rows = defaultdict(lambda: [0.0, Counter()])
    bits = Counter(group_of(name, sources)[0] for name, (kind, _) in cells.items() if "dfr" in kind)
    unit_cells = Counter()
    for name, (kind, _) in cells.items():
        unit = unit_of(name)[0]
        unit_cells[unit] += 1
        if not ENDPOINT_TYPES.match(kind):
            continue
        if "dfr" in kind:
            structure = "registers, enable" if "$_DFFE" in name else "registers, plain"
            label = label_of(group_of(name, sources)[0], labels, bits)[0]
        else:
            structure = "SRAM macros" if kind.startswith("RM_") else "clock gates" if "slgcp" in kind else "pads"
            label = kind
        rows[(unit, structure, label)][0] += 1

    # LOGIC CELLS
    cache = {}
    for name, keys in endpoints(cells, sources).items():
        unit = unit_of(name)[0]
        for key in keys or {"unloaded"}:
            label, target = label_of(key, labels, bits)
            if target and target != unit:
                label = f"feeds {target}: {label}"
            for structure, (fraction, details) in split_of(key, unit, words, cache).items():
                row = rows[(unit, structure, label)]
                row[0] += fraction / max(len(keys), 1)
                row[1] |= details

    # CHECKS AGAINST THE SYNTHESIS REPORT
    failures = []
    for unit, paths in UNITS:
        expected = sum(count for module, count in counts.items() if re.sub(r"\$\d+$", "", module) in paths.values())
        measured = sum(value[0] for (row_unit, _, _), value in rows.items() if row_unit == unit)
        if unit_cells[unit] != expected or abs(measured - expected) > 1e-6:
            failures.append(f"{unit}: {unit_cells[unit]} cells in the netlist, {measured:.1f} in rows, {expected} reported")
    if len(cells) != counts["design hierarchy"]:
        failures.append(f"netlist holds {len(cells)} cells, the report {counts['design hierarchy']}")
    if failures:
        raise MeasureError("counts do not add up:\n  " + "\n  ".join(failures))

    # ROWS IN WHOLE CELLS
    # Shares are rounded by largest remainder within each unit, so that every unit adds up exactly.
    table = []
    for unit, _ in UNITS:
        entries = [(key, value) for key, value in rows.items() if key[0] == unit]
        merged = defaultdict(lambda: [0.0, Counter(), 0])
        for (_, structure, label), (value, details) in entries:
            target = (structure, label) if value >= args.smallest else (structure, "smaller groups")
            merged[target][0] += value
            merged[target][1].update(details)
            merged[target][2] += 1
        whole = {key: int(value[0]) for key, value in merged.items()}
        missing = unit_cells[unit] - sum(whole.values())
        for key in sorted(merged, key=lambda k: merged[k][0] - whole[k], reverse=True)[:missing]:
            whole[key] += 1
        for (structure, label), (value, details, groups) in merged.items():
            detail = "; ".join(f"{text} x{n}" for text, n in details.most_common(3))
            if label == "smaller groups":
                detail = f"{groups} groups"
            if whole[(structure, label)]:
                table.append((unit, structure, label, whole[(structure, label)], detail))
    for unit, _ in UNITS:
        if sum(row[3] for row in table if row[0] == unit) != unit_cells[unit]:
            raise MeasureError(f"{unit}: rounded rows do not add up")
    table.sort(key=lambda row: ([u for u, _ in UNITS].index(row[0]), -row[3]))

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/cells_by_structure.py from {netlist}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["unit", "structure", "function", "cells", "word-level detail"])
        writer.writerows(table)

    # SUMMARY
    print(f"{'unit':<58} {'cells':>6}  largest structures")
    for unit, _ in UNITS:
        top = [row for row in table if row[0] == unit][:3]
        print(f"{unit:<58} {unit_cells[unit]:>6}  " + "; ".join(f"{row[1]} {row[2]} {row[3]}" for row in top))
    print(f"{'total':<58} {len(cells):>6}")
    print("\nNot told apart by this method:\n"
          "- logic shared by several register groups is split evenly between them, not by its real use;\n"
          "- within a group, logic is split between adders, multipliers, multiplexers and other gates in\n"
          "  proportion to rough gate costs of the word-level RTL, not by tracing each gate;\n"
          "- synthesis may merge or share word-level operators, and buffers and inverters go with the logic\n"
          "  they sit in;\n"
          "- a register group is one RTL name, so fields of a packed struct or array stay together.")


if __name__ == "__main__":
    try:
        main()
    except (MeasureError, OSError, subprocess.TimeoutExpired, KeyError) as error:
        sys.exit(f"cells_by_structure: {error}")
