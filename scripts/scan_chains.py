#!/usr/bin/env python3
"""Traces the scan chains of a lauderdale_chip netlist from scan_in to scan_out."""

import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

CHAIN_COUNT = 6
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}
STROBE = Fraction(3, 4)  # scan_out is read 10 ns before the next rising edge of the 40 ns clock
DRIVE = Fraction(1, 4)   # scan_in changes 10 ns after the rising edge

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()])*?)\s*\)", re.S)


class Netlist:
    def __init__(self, text):
        self.cells = {}    # instance -> (master, {pin: net})
        self.driver = {}   # net -> (instance, pin)
        self.loads = {}    # net -> [(instance, pin)]
        body = text[text.index(");") + 2:]
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                net = net.strip().lstrip("\\")
                if not net or net.startswith("{"):
                    continue
                connections[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (master, connections)

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin)


def is_flop(master):
    return master.startswith("sg13g2_sdf")


def is_latch(master):
    return re.match(r"sg13g2_dl[lh]rq_", master) is not None


def is_repeater(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_"))


def clock_phase(netlist, net):
    """Phase of a clock net in test mode, as a fraction of the scan period: 0 rises with clk."""
    inverted = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in netlist.driver:
            raise ValueError(f"clock net {net} has no driver")
        inst, _pin = netlist.driver[net]
        master = netlist.master(inst)
        if master == "sg13g2_IOPadIn":
            port = netlist.net(inst, "pad")
            if port != "clk":
                raise ValueError(f"clock net {net} comes from port {port}, not clk, in test mode")
            return Fraction(inverted, 2)
        if master.startswith("sg13g2_inv_"):
            inverted ^= 1
            net = netlist.net(inst, "A")
        elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = netlist.net(inst, "A")
        elif "lgcp" in master:
            net = netlist.net(inst, "CLK")
        elif master.startswith("sg13g2_mux2_"):
            # test_mode selects A1, the clk leg of the test clock muxes
            net = netlist.net(inst, "A1")
        else:
            raise ValueError(f"unexpected cell {inst} ({master}) on a clock path")
    raise ValueError(f"clock loop through {net}")


def source_port(netlist, net):
    """Port behind a net through buffers, inverters and its pad, with the inversion on the way."""
    inverted = 0
    while net in netlist.driver:
        inst, _pin = netlist.driver[net]
        master = netlist.master(inst)
        if master == "sg13g2_IOPadIn":
            return netlist.net(inst, "pad"), inverted
        if not is_repeater(master):
            break
        inverted ^= master.startswith("sg13g2_inv_")
        net = netlist.net(inst, "A")
    return None, inverted


def next_scan_loads(netlist, net, out_pad):
    """Scan inputs reached from a net through buffers and inverters, with their inversion."""
    found = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        current, inverted = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        for inst, pin in netlist.loads.get(current, []):
            master = netlist.master(inst)
            if is_flop(master) and pin == "SCD":
                found.append((inst, inverted))
            elif is_latch(master) and pin == "D" and inst.startswith("scan_lockup_"):
                found.append((inst, inverted))
            elif inst == out_pad and pin == "c2p":
                found.append((inst, inverted))
            elif is_repeater(master) and pin == "A":
                flip = 1 if master.startswith("sg13g2_inv_") else 0
                output = netlist.net(inst, "Y" if flip else "X")
                if output:
                    stack.append((output, inverted ^ flip))
    return found


def pad_of(netlist, port, pin):
    for inst, (master, connections) in netlist.cells.items():
        if master.startswith("sg13g2_IOPad") and connections.get("pad") == port:
            return inst, connections.get(pin)
    raise ValueError(f"no pad on port {port}")


def trace(netlist, chain):
    """Walks one chain and returns its elements and the inversion seen at scan_out."""
    _pad, net = pad_of(netlist, f"scan_in[{chain}]", "p2c")
    out_pad, _net = pad_of(netlist, f"scan_out[{chain}]", "c2p")
    elements = []
    inverted = 0
    visited = set()
    while True:
        loads = next_scan_loads(netlist, net, out_pad)
        if not loads:
            where = elements[-1][0] if elements else f"scan_in[{chain}]"
            raise ValueError(f"chain {chain} stops after {where}: no scan input reads it")
        if len(loads) > 1:
            names = ", ".join(inst for inst, _ in loads)
            raise ValueError(f"chain {chain} forks after {len(elements)} elements into {names}")
        inst, flip = loads[0]
        inverted ^= flip
        if inst == out_pad:
            return elements, inverted
        if inst in visited:
            raise ValueError(f"chain {chain} loops back to {inst}")
        visited.add(inst)
        master = netlist.master(inst)
        gate = netlist.net(inst, "CLK") or netlist.net(inst, "GATE") or netlist.net(inst, "GATE_N")
        elements.append((inst, master, clock_phase(netlist, gate)))
        net = netlist.net(inst, "Q")


def next_time(time, phase, open_end):
    """First moment at or after time (strictly after when open_end) with the given phase."""
    start = time - (time - phase) % 1
    if start < time or (open_end and start == time):
        start += 1
    return start


def latency(elements):
    """Rising clk edges from a bit driven on scan_in until scan_out shows it at the strobe."""
    time = DRIVE
    for _inst, master, phase in elements:
        if is_flop(master):
            time = next_time(time, phase, True)
        else:
            # A latch passes data while its gate net is high (dlhrq) or low (dllrq).
            opening = phase if "dlhrq" in master else phase + Fraction(1, 2)
            window = (time - opening) % 1
            if window >= Fraction(1, 2):
                time = next_time(time, opening % 1, False)
    strobe = next_time(time, STROBE, True)
    return int(strobe - STROBE)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--svh", type=Path, help="include file for the scan shift testbench")
    parser.add_argument("--watch", action="append", default=[],
                        help="regular expression of flops whose Q the testbench watches")
    args = parser.parse_args()
    if args.svh and not args.watch:
        parser.error("the testbench include needs at least one --watch")

    netlist = Netlist(args.netlist.read_text())
    flops = {name for name, (master, _) in netlist.cells.items() if is_flop(master)}
    if not flops:
        sys.exit(f"error: no scan flops in {args.netlist}")

    chains = []
    try:
        for chain in range(CHAIN_COUNT):
            chains.append(trace(netlist, chain))
    except ValueError as problem:
        sys.exit(f"error: {problem}")

    # CHAIN TABLE
    chained = set()
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'cycles':>6} {'negedge':>7}")
    summary = []
    for chain, (elements, inverted) in enumerate(chains):
        flop_count = sum(1 for _, master, _ in elements if is_flop(master))
        latch_count = len(elements) - flop_count
        falling = sum(1 for _, master, phase in elements if is_flop(master) and phase)
        cycles = latency(elements)
        chained.update(inst for inst, _, _ in elements)
        summary.append((flop_count, latch_count, cycles, inverted))
        print(f"{chain:>5} {flop_count:>6} {latch_count:>7} {cycles:>6} {falling:>7}"
              + ("  inverting" if inverted else ""))
    print(f"total {sum(s[0] for s in summary)} flops, {sum(s[1] for s in summary)} lockup latches")

    problems = []
    stray = sorted(name for name in flops if source_port(netlist, netlist.net(name, "SCE")) != ("scan_en", 0))
    if stray:
        problems.append(f"{len(stray)} scan flops with SCE not on the scan_en pad, first {stray[0]}")
    left_out = sorted(flops - chained)
    if left_out:
        problems.append(f"{len(left_out)} scan flops on no chain, first {left_out[0]}")
    lockups = {name for name, (master, _) in netlist.cells.items()
               if name.startswith("scan_lockup_") and is_latch(master)}
    if lockups - chained:
        problems.append(f"lockup latches on no chain: {sorted(lockups - chained)}")

    # WATCHED FLOPS
    position = {}
    for chain, (elements, _inverted) in enumerate(chains):
        for index, (inst, _, _) in enumerate(elements):
            position[inst] = (chain, index)
    watched = []
    for pattern in args.watch:
        matches = sorted(name for name in flops if re.search(pattern, name))
        if not matches:
            problems.append(f"no flop matches {pattern}")
        for name in matches:
            chain, index = position.get(name, (None, None))
            print(f"watch {name}: chain {chain}, element {index}")
            watched.append(name)

    if problems:
        for problem in problems:
            print(f"error: {problem}", file=sys.stderr)
        sys.exit(1)

    if args.svh:
        lines = [
            f"localparam int CHAIN_FLOPS [6] = '{{{', '.join(str(s[0]) for s in summary)}}};",
            f"localparam int CHAIN_LATCHES [6] = '{{{', '.join(str(s[1]) for s in summary)}}};",
            f"localparam int CHAIN_CYCLES [6] = '{{{', '.join(str(s[2]) for s in summary)}}};",
            f"localparam logic [5:0] CHAIN_INVERTS = 6'b{''.join(str(s[3]) for s in reversed(summary))};",
            f"localparam int WATCH_COUNT = {len(watched)};",
            f"localparam string WATCH_NAME [WATCH_COUNT] = '{{{', '.join(chr(34) + n + chr(34) for n in watched)}}};",
            "wire [WATCH_COUNT-1:0] watch_q;",
        ]
        for index, name in enumerate(watched):
            lines.append(f"assign watch_q[{index}] = dut.{escaped(name)}.Q;")
        args.svh.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
