"""Derive a functional ECO from two gate-level netlists.

The changed registers and clock gates are named by pattern in the resynthesized netlist. The
cells of their fan-in cones are copied into the frozen netlist up to the first net that the frozen
netlist already carries: a net whose driving structure matches (through buffers and inverter
pairs), or a net whose function of the same register outputs equals it over every input value.
The patch lists each cell to add and, for each of its inputs, either a net of the patch or every
frozen net that carries the same signal, for the layout script to choose from.
"""

import argparse
import itertools
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "c2p_en"}
SYMMETRIC = {"nand2", "nand3", "nand4", "nor2", "nor3", "nor4", "and2", "and3", "and4", "or2",
             "or3", "or4", "xor2", "xnor2"}
EXHAUSTIVE_LEAVES = 20


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s+(sg13g2_\w+|RM_\w+|bondpad\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S)}
        cells[name.lstrip("\\")] = (master, {pin: net for pin, net in pins.items() if net})
    if not cells:
        sys.exit(f"no cells read from {path}")
    return cells


def read_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and cell:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def family(master):
    return re.sub(r"_\d+$", "", master.replace("sg13g2_", ""))


def is_state(master):
    return family(master).startswith(("dfr", "sdfr", "dfb", "sdfb", "dll", "dlh", "slgcp", "lgcp"))


class Netlist:
    def __init__(self, cells, interned):
        self.cells = cells
        self.interned = interned
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.signatures = {}
        self.inverse = {}

    def intern(self, key):
        return self.interned.setdefault(key, len(self.interned))

    def is_leaf(self, net):
        if net not in self.driver:
            return True
        master = self.cells[self.driver[net][0]][0]
        return is_state(master) or master.startswith(("RM_", "sg13g2_IOPad")) or family(master).startswith("tie")

    def leaf_key(self, net):
        if net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        if family(self.cells[name][0]).startswith("tie"):
            return ("tie", pin)
        return ("register", name, pin)

    # Structure: buffers and inverter pairs are looked through, and like inputs of symmetric
    # gates are taken in any order.
    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        self.signatures[net] = self.intern(("loop", net, id(self)))
        if self.is_leaf(net):
            result = self.intern(self.leaf_key(net))
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            kind = family(master)
            if kind.startswith(("buf", "dlygate")):
                result = self.signature(pins["A"])
            elif kind == "inv":
                source = self.signature(pins["A"])
                result = self.inverse.get(source, self.intern(("inv", source)))
                self.inverse[result] = source
            else:
                inputs = [(p, self.signature(n)) for p, n in pins.items() if p not in OUTPUT_PINS]
                key = tuple(sorted(s for _, s in inputs)) if kind in SYMMETRIC else tuple(sorted(inputs))
                result = self.intern((kind, pin, key))
        self.signatures[net] = result
        return result

    def leaves(self, net, found=None, seen=None):
        found = set() if found is None else found
        seen = set() if seen is None else seen
        if net in seen:
            return found
        seen.add(net)
        if self.is_leaf(net):
            found.add(self.leaf_key(net))
            return found
        name, _ = self.driver[net]
        for pin, source in self.cells[name][1].items():
            if pin not in OUTPUT_PINS:
                self.leaves(source, found, seen)
        return found


def evaluate(expression, values, mask):
    python = re.sub(r"!([A-Za-z_]\w*)", r"N(\1)", expression).replace("!(", "N(")
    python = python.replace("*", "&").replace("+", "|")
    names = dict(values)
    names["N"] = lambda value: value ^ mask
    if python.strip() == "1":
        return mask
    if python.strip() == "0":
        return 0
    return eval(python, {"__builtins__": {}}, names)


class Simulator:
    """Every value of a set of leaves at once, one bit per assignment."""

    def __init__(self, netlist, functions, leaf_values, mask):
        self.netlist = netlist
        self.functions = functions
        self.mask = mask
        self.values = {}
        self.leaf_values = leaf_values

    def value(self, net):
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        if netlist.is_leaf(net):
            key = netlist.leaf_key(net)
            if key[0] == "tie":
                result = self.mask if key[1] == "L_HI" else 0
            else:
                result = self.leaf_values.get(key)
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            inputs = {p: self.value(n) for p, n in pins.items() if p not in OUTPUT_PINS}
            if any(v is None for v in inputs.values()):
                result = None
            else:
                result = evaluate(self.functions[master][pin], inputs, self.mask)
        self.values[net] = result
        return result


def exhaustive_patterns(leaves):
    order = sorted(leaves)
    size = 1 << len(order)
    mask = (1 << size) - 1
    leaf_values = {}
    for index, key in enumerate(order):
        pattern = 0
        for assignment in range(size):
            if assignment >> index & 1:
                pattern |= 1 << assignment
        leaf_values[key] = pattern
    return leaf_values, mask


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="resynthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--register", action="append", required=True, help="pattern of added registers")
    parser.add_argument("--gate", action="append", default=[], help="pattern of added clock gates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    interned = {}
    frozen = Netlist(read_netlist(args.frozen), interned)
    patched = Netlist(read_netlist(args.patched), interned)
    functions = read_functions(args.liberty)

    def named(pattern):
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = sorted(name for name in patched.cells if regex.match(name))
        if not found:
            sys.exit(f"no cell of the patched netlist matches {pattern}")
        return found

    added = [name for pattern in args.register for name in named(pattern)]
    added += [name for pattern in args.gate for name in named(pattern)]
    for name in added:
        if name in frozen.cells:
            sys.exit(f"{name} is already in the frozen netlist")

    # STRUCTURAL MATCHES
    by_signature = defaultdict(list)
    for net in frozen.driver:
        by_signature[frozen.signature(net)].append(net)

    def structural(net):
        return by_signature.get(patched.signature(net), [])

    # FUNCTIONAL MATCHES
    # The leaves of the patched cone are the outputs of registers, pads and macros, which keep their
    # names in both netlists. Every frozen net whose cone lies inside those leaves is simulated over
    # every assignment of them.
    def functional(net):
        leaves = patched.leaves(net)
        if len(leaves) > EXHAUSTIVE_LEAVES or any(key[0] == "port" for key in leaves):
            return []
        leaf_values, mask = exhaustive_patterns(leaves)
        target = Simulator(patched, functions, leaf_values, mask).value(net)
        if target is None:
            return []
        simulator = Simulator(frozen, functions, leaf_values, mask)
        matches = []
        for candidate in frozen.driver:
            if frozen.is_leaf(candidate) and frozen.leaf_key(candidate) not in leaf_values:
                continue
            if simulator.value(candidate) == target:
                matches.append(candidate)
        return matches

    copied = []
    inputs = {}
    memo = {}

    def frozen_match(net):
        if net not in memo:
            matches = structural(net) or (functional(net) if not patched.is_leaf(net) else [])
            memo[net] = sorted(matches)
        return memo[net]

    def visit(net):
        if frozen_match(net):
            return
        if patched.is_leaf(net):
            name, pin = patched.driver.get(net, (net, ""))
            if name in added:
                return
            sys.exit(f"leaf {name} {pin} of the patched cone has no net in the frozen netlist")
        name, _ = patched.driver[net]
        if name in copied:
            return
        copied.append(name)
        for pin, source in patched.cells[name][1].items():
            if pin not in OUTPUT_PINS:
                visit(source)

    for name in added:
        for pin, net in patched.cells[name][1].items():
            if pin not in OUTPUT_PINS:
                visit(net)

    # PATCH
    cells = added + copied
    new_nets = set()
    for name in cells:
        for pin, net in patched.cells[name][1].items():
            if pin in OUTPUT_PINS:
                new_nets.add(net)
    # Names as the layout database holds them, with escaped brackets.
    def database_name(name):
        return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")

    with open(args.out, "w") as out:
        for name in cells:
            kind = family(patched.cells[name][0])
            role = "register" if kind.startswith("df") else "gate" if kind.endswith("lgcp") else "logic"
            out.write(f"cell\t{database_name(name)}\t{patched.cells[name][0]}\t{role}\n")
        for name in cells:
            for pin, net in sorted(patched.cells[name][1].items()):
                if net in new_nets:
                    out.write(f"pin\t{database_name(name)}\t{pin}\tpatch\t{database_name(net)}\n")
                else:
                    matches = frozen_match(net)
                    if not matches:
                        sys.exit(f"{name}/{pin}: no frozen net carries {net}")
                    out.write(f"pin\t{database_name(name)}\t{pin}\tfrozen\t" + "\t".join(database_name(m) for m in matches) + "\n")
    print(f"{len(added)} named cells and {len(copied)} cells of their cones: {args.out}")
    for name in copied:
        print(f"copied {name} {patched.cells[name][0]}")


if __name__ == "__main__":
    main()
