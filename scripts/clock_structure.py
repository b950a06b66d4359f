#!/usr/bin/env python3
"""Clock tree cells by part and role, with their power where a sign-off power table is given."""

import argparse
import collections
import csv
import statistics
import sys

FANOUT_LIMIT = 8


def part_of(row):
    if row["kind"] == "gate":
        return "SRAM gates" if ".u_clock_gate." in row["instance"] else "bank gates"
    if row["tree"].startswith("clk_"):
        return f"{row['tree']} ungated tree"
    if ".u_clock_gate." in row["tree"]:
        return "SRAM gate outputs"
    return "gated subtrees"


def role_of(row):
    if row["kind"] == "gate":
        return "gate"
    return "delay" if row["fanout"] == "1" else "fanout"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("census", help="table of report_clock_structure.tcl")
    parser.add_argument("--power", help="sign-off power folder's instances.tsv")
    args = parser.parse_args()

    with open(args.census) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("empty clock census")
    power = {}
    if args.power:
        with open(args.power) as handle:
            for entry in csv.DictReader(handle, delimiter="\t"):
                power[entry["instance"]] = float(entry["total_w"])

    # CELLS BY PART AND ROLE
    cells = collections.defaultdict(lambda: [0, 0.0])
    missing = []
    for row in rows:
        if row["kind"] == "sink":
            continue
        key = (part_of(row), role_of(row))
        cells[key][0] += 1
        if args.power:
            name = row["instance"].replace("\\", "")
            if name not in power:
                missing.append(name)
                continue
            cells[key][1] += power[name]
    if missing:
        sys.exit(f"{len(missing)} clock cells have no power entry, such as {missing[0]}")
    print(f"{'part':28s} {'role':8s} {'cells':>6s} {'mW':>8s}")
    for (part, role), (count, watts) in sorted(cells.items()):
        shown = f"{watts * 1e3:8.3f}" if args.power else f"{'-':>8s}"
        print(f"{part:28s} {role:8s} {count:6d} {shown}")
    total = sum(count for count, _ in cells.values())
    buffers = sum(count for (part, role), (count, _) in cells.items() if role != "gate")
    print(f"{'all':28s} {'':8s} {total:6d} "
          + (f"{sum(w for _, w in cells.values()) * 1e3:8.3f}" if args.power else ""))
    print(f"tree buffers {buffers}")

    # LEVELS FROM THE ROOT
    gates = {row["instance"]: row for row in rows if row["kind"] == "gate"}
    levels = collections.defaultdict(list)
    depths = collections.defaultdict(list)
    for row in rows:
        if row["kind"] != "sink":
            continue
        level = int(row["level"])
        if row["tree"] in gates:
            kind = "SRAM" if ".u_clock_gate." in row["tree"] else "gated register"
            depths[row["tree"]].append(level - int(gates[row["tree"]]["level"]))
        else:
            kind = "free register" if row["master"].startswith("sg13g2_") else "macro"
        levels[(row["clock"], kind)].append(level)
    for row in gates.values():
        levels[(row["clock"], "bank gate" if ".u_clock_gate." not in row["instance"] else "SRAM gate")].append(
            int(row["level"]))
    print()
    print(f"{'clock':10s} {'sink':16s} {'count':>6s} {'min':>4s} {'mean':>6s} {'max':>4s}")
    for (clock, kind), values in sorted(levels.items()):
        print(f"{clock:10s} {kind:16s} {len(values):6d} {min(values):4d} {statistics.mean(values):6.2f} "
              f"{max(values):4d}")
    subtree = collections.Counter(max(values) for name, values in depths.items()
                                  if ".u_clock_gate." not in name)
    print("gated subtree depth in buffers: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(subtree.items())))

    # FANOUT
    over = [row for row in rows if row["kind"] != "sink" and int(row["fanout"]) > FANOUT_LIMIT]
    worst = max((int(row["fanout"]) for row in over), default=0)
    print(f"clock cells over fanout {FANOUT_LIMIT}: {len(over)}, worst {worst}")


if __name__ == "__main__":
    main()
