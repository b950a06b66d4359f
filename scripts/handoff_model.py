#!/usr/bin/env python3
"""Gives spi_miso of a written timing model its three-state arcs, from the flat timing of its pad."""

import argparse
import re
import sys
from pathlib import Path

PORT = "spi_miso"
CLOCKED_TYPES = {"rise": "rising_edge", "fall": "falling_edge"}


class ModelError(Exception):
    pass


# WRITTEN MODEL
def group_span(text, head):
    start = text.find(head)
    if start < 0:
        raise ModelError(f"the written model has no {head.strip()} group")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise ModelError(f"the {head.strip()} group of the written model is not closed")


def written_arcs(group):
    """Each arc into the port: related pin, timing type and its transition tables as written."""
    arcs, at = [], 0
    while (found := group.find("timing()", at)) >= 0:
        start, end = group_span(group[found:], "timing()")
        timing = group[found + start:found + end]
        at = found + end
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        if not related or not kind:
            raise ModelError(f"a timing group of {PORT} has no related_pin or timing_type")
        transitions = {}
        for to in ("rise", "fall"):
            first, last = group_span(timing, f"{to}_transition(")
            transitions[to] = timing[first:last]
        arcs.append((related.group(1), kind.group(1), transitions))
    if not arcs:
        raise ModelError(f"the written model has no arcs into {PORT}")
    return arcs


# FLAT TIMING
def read_arcs(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ModelError(f"{path} is incomplete")
    loads, delays = None, {}
    for number, line in enumerate(lines[:-1], start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "axis":
                loads = [float(value) for value in fields[1:]]
            elif fields[0] in ("enable", "disable", "clocked") and len(fields) == 6:
                kind, pin, edge, to, load, delay = fields
                key = (kind, pin, edge)
                delays.setdefault(key, {}).setdefault(to, {})[float(load)] = float(delay)
            else:
                raise ValueError
        except ValueError:
            raise ModelError(f"{path}:{number}: cannot read '{line}'") from None
    if not loads:
        raise ModelError(f"{path} has no load axis")
    for key, tables in delays.items():
        for to in ("rise", "fall"):
            missing = [load for load in loads if load not in tables.get(to, {})]
            if missing:
                raise ModelError(f"{path}: {' '.join(key)} to {to} has no delay at {missing[0]} pF")
    return loads, delays


# MODEL TEXT
def table(name, template, loads, values):
    axis = ",  ".join(f"{load:.5f}" for load in loads)
    numbers = ",".join(f"{value:.5f}" for value in values)
    return [f"        {name}({template}) {{", f'          index_1("{axis}");', f'          values("{numbers}");',
            "        }"]


def timing_group(related, sense, kind, template, loads, tables, transitions):
    lines = ["      timing() {", f'        related_pin : "{related}";']
    if sense:
        lines.append(f"        timing_sense : {sense};")
    lines.append(f"        timing_type : {kind};")
    for to in ("rise", "fall"):
        lines += table(f"cell_{to}", template, loads, [tables[to][load] for load in loads])
        lines.append("        " + transitions[to])
    lines.append("      }")
    return lines


def rewrite(text, arcs_path, corner):
    start, end = group_span(text, f'pin("{PORT}")')
    group = text[start:end]
    capacitance = re.search(r"capacitance\s*:\s*([-0-9.eE+]+)", group)
    template = re.search(r"cell_rise\((\w+)\)", group)
    axis = re.search(r'index_1\("([^"]*)"\)', group)
    if not capacitance or not template or not axis:
        raise ModelError(f"the {PORT} group of the written model has no capacitance or load table")
    loads, delays = read_arcs(arcs_path)
    if [float(value) for value in axis.group(1).split(",")] != loads:
        raise ModelError(f"the flat timing of {PORT} is not on the written model's loads ({axis.group(1)})")

    # Every arc of the written model must be timed again, and nothing else.
    switching = sorted({pin for kind, pin, edge in delays if kind != "clocked"})
    clocked = sorted((pin, edge) for kind, pin, edge in delays if kind == "clocked")
    written = written_arcs(group)
    written_switching = sorted(pin for pin, kind, _ in written if kind == "combinational")
    written_clocked = sorted((pin, edge) for pin, kind, _ in written for edge, name in CLOCKED_TYPES.items()
                             if kind == name)
    others = [f"{pin} {kind}" for pin, kind, _ in written if kind not in ("combinational", *CLOCKED_TYPES.values())]
    transitions = {pin: tables for pin, _, tables in written}
    if others or written_switching != switching or written_clocked != clocked:
        raise ModelError(f"the written arcs of {PORT} ({', '.join(f'{p} {k}' for p, k, _ in written)}) are not those "
                         f"timed on the flat layout (three-state from {', '.join(switching) or 'none'}, clocked "
                         f"from {', '.join(f'{p} {e}' for p, e in clocked) or 'none'})")
    if not switching:
        raise ModelError(f"no input switches the driver of {PORT}")

    # Each input enables the driver on one edge, and its other level is the three-state condition.
    # Every arc keeps the transitions that the timer wrote for its related pin, the pad's output slew
    # at each load; the disable arcs carry them too, since the timer reads a transition on every arc.
    lines = [f'pin("{PORT}") {{', "      direction : output;",
             f"      capacitance : {capacitance.group(1)};"]
    body, condition = [], []
    for pin in switching:
        enables = [edge for kind, name, edge in delays if kind == "enable" and name == pin]
        disables = [edge for kind, name, edge in delays if kind == "disable" and name == pin]
        if len(enables) != 1 or len(disables) != 1 or enables == disables:
            raise ModelError(f"{pin} does not enable {PORT} on one edge and disable it on the other")
        sense = "positive_unate" if enables[0] == "rise" else "negative_unate"
        opposite = "negative_unate" if enables[0] == "rise" else "positive_unate"
        condition.append(f"!{pin}" if enables[0] == "rise" else pin)
        body += timing_group(pin, sense, "three_state_enable", template.group(1), loads,
                             delays[("enable", pin, enables[0])], transitions[pin])
        body += timing_group(pin, opposite, "three_state_disable", template.group(1), loads,
                             delays[("disable", pin, disables[0])], transitions[pin])
    for pin, edge in clocked:
        body += timing_group(pin, None, CLOCKED_TYPES[edge], template.group(1), loads,
                             delays[("clocked", pin, edge)], transitions[pin])
    lines.append(f'      three_state : "{" | ".join(condition)}";')
    lines += body + ["    }"]

    comment = (f"Generated from the final layout at {corner}: OpenROAD's write_timing_model, with the "
               f"{PORT} arcs retimed on the flat layout and made three-state by scripts/handoff_model.py")
    head, count = re.subn(r'comment\s*:\s*"[^"]*";', f'comment : "{comment}";', text[:start], count=1)
    if count != 1:
        raise ModelError("the written model has no comment attribute")
    return f"/* {comment}. */\n" + head + "\n".join(lines) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written", help="model written by the timer")
    parser.add_argument("arcs", help="flat timing of spi_miso from the same session")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if not Path(args.written).is_file() or not Path(args.arcs).is_file():
            raise ModelError(f"cannot read {args.written} or {args.arcs}")
        text = rewrite(Path(args.written).read_text(), args.arcs, args.corner)
        Path(args.out).write_text(text)
    except ModelError as error:
        sys.exit(f"HANDOFF MODEL ERROR: {error}")
    print(f"wrote {args.out} with three-state arcs on {PORT}")


if __name__ == "__main__":
    main()
