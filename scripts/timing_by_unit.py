#!/usr/bin/env python3
"""Paths of the timer's JSON reports grouped by class and by the units that they start and end in."""

import argparse
import csv
import json
import pathlib
import sys

CLASSES = ["register to register", "SRAM read", "SRAM input", "input port", "output port", "lockup latch"]
SRAM_PREFIX = "RM_IHPSG13_"
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_IOPad")


class ReportError(Exception):
    pass


# A port stands in the timer's path as a point without an instance.
def path_class(kind, first, last):
    if kind == "latch_check":
        return "lockup latch"
    if not first["instance"]:
        return "input port"
    if not last["instance"]:
        return "output port"
    if first["cell"].startswith(SRAM_PREFIX):
        return "SRAM read"
    if last["cell"].startswith(SRAM_PREFIX):
        return "SRAM input"
    return "register to register"


# A unit is the hierarchical instance that holds a cell, down to DEPTH levels of u_ instances.
# Ports stand as they are, and cells that layout added outside the hierarchy belong to the top.
def unit_of(point, depth):
    if not point["instance"]:
        return point["pin"]
    unit = []
    for level in point["instance"].split(".")[:-1]:
        if not level.startswith("u_") or len(unit) == depth:
            break
        unit.append(level)
    return ".".join(unit) if unit else "(top)"


# Each cell is counted at its output pin, and its delay is the arrival there less the arrival at
# the pin before. The launching cell is left out of the depth and its delay is taken from its clock
# pin, the last point of the launching clock's path.
def stages_of(check):
    points = check["source_path"]
    stages = []
    for previous, point in zip(points, points[1:]):
        if "capacitance" in point and point["instance"] and point["instance"] != points[0]["instance"]:
            stages.append((point["cell"], (point["arrival"] - previous["arrival"]) * 1e9))
    launch = 0.0
    clock_path = check.get("source_clock_path", [])
    if clock_path and points[0]["instance"] and clock_path[-1]["instance"] == points[0]["instance"]:
        launch = (points[0]["arrival"] - clock_path[-1]["arrival"]) * 1e9
    return stages, launch


def main_cells(stages, count=3):
    totals = {}
    for cell, delay in stages:
        total, number = totals.get(cell, (0.0, 0))
        totals[cell] = (total + delay, number + 1)
    ranked = sorted(totals.items(), key=lambda item: -item[1][0])[:count]
    return ", ".join(f"{cell.removeprefix('sg13g2_')} x{number} {total:.2f}" for cell, (total, number) in ranked)


def read_report(path, depth):
    try:
        checks = json.loads(pathlib.Path(path).read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise ReportError(f"{path}: {error}") from None
    rows = []
    for check in checks:
        try:
            points = check["source_path"]
            first, last = points[0], points[-1]
            stages, launch = stages_of(check)
            rows.append({
                "report": pathlib.Path(path).stem,
                "class": path_class(check["type"], first, last),
                "start": first["instance"] or first["pin"],
                "end": last["instance"] or last["pin"],
                "start_unit": unit_of(first, depth),
                "end_unit": unit_of(last, depth),
                "capture": check.get("target_clock", ""),
                "slack": check["slack"] * 1e9,
                "depth": len(stages),
                "logic": sum(1 for cell, _ in stages if not cell.startswith(BUFFER_PREFIXES)),
                "launch": launch,
                "cells": main_cells(stages),
            })
        except (KeyError, IndexError, TypeError) as error:
            raise ReportError(f"{path}: path to {check.get('endpoint')}: missing {error}") from None
    return rows


def group(rows):
    groups = {}
    for row in rows:
        key = (row["report"], row["class"], row["start_unit"], row["end_unit"])
        entry = groups.setdefault(key, {"endpoints": 0, "failing": 0, "worst": row["slack"], "tns": 0.0})
        entry["endpoints"] += 1
        entry["worst"] = min(entry["worst"], row["slack"])
        if row["slack"] < 0:
            entry["failing"] += 1
            entry["tns"] += row["slack"]
    return sorted(groups.items(), key=lambda item: (item[0][0], CLASSES.index(item[0][1]), item[1]["worst"]))


def print_table(lines):
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="JSON reports written by flow/report_paths.tcl; "
                                                   "each file's name (without .json) labels its paths")
    parser.add_argument("--depth", type=int, default=3, help="levels of u_ instances in a unit (default 3)")
    parser.add_argument("--worst", type=int, default=20, help="paths to list, worst first (default 20)")
    parser.add_argument("--csv", help="write the grouped table to this CSV")
    args = parser.parse_args()

    rows = []
    try:
        for path in args.reports:
            rows.extend(read_report(path, args.depth))
    except ReportError as error:
        sys.exit(f"timing_by_unit: {error}")
    if not rows:
        sys.exit("timing_by_unit: no path in " + " ".join(args.reports))

    # BY CLASS AND UNIT
    header = ["report", "class", "start_unit", "end_unit", "endpoints", "failing", "worst_ns", "tns_ns"]
    lines = [[*key, str(entry["endpoints"]), str(entry["failing"]), f"{entry['worst']:.3f}", f"{entry['tns']:.3f}"]
             for key, entry in group(rows)]
    print_table([header] + lines)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(header)
            writer.writerows(lines)

    # WORST PATHS
    print()
    worst = sorted(rows, key=lambda row: (row["slack"], row["report"]))[:args.worst]
    print_table([["report", "slack_ns", "class", "depth", "logic", "launch_ns", "start", "end", "main cells (count, ns)"]] +
                [[row["report"], f"{row['slack']:.3f}", row["class"], str(row["depth"]), str(row["logic"]),
                  f"{row['launch']:.3f}", row["start"], row["end"], row["cells"]] for row in worst])


if __name__ == "__main__":
    main()
