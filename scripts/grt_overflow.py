#!/usr/bin/env python3
"""Overflow of the last global route, from the router's congestion report."""
import argparse
import re
import sys

MARKER = re.compile(r"violation type: (Horizontal|Vertical) congestion")
COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the last incremental global route")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"OVERFLOW ERROR: {error}")

    # A report without markers holds only comment lines.
    text = "\n".join(line for line in text.splitlines() if not line.startswith("#"))
    blocks = text.split("violation type:")[1:]
    if text.strip() and not blocks:
        sys.exit(f"OVERFLOW ERROR: no markers parsed in {args.report}")
    edges = []
    for block in blocks:
        block = "violation type:" + block
        kind, comment, box = MARKER.search(block), COMMENT.search(block), BOX.search(block)
        if not (kind and comment and box):
            sys.exit(f"OVERFLOW ERROR: unparsed marker in {args.report}: {block.splitlines()[0]}")
        capacity, usage, _ = map(int, comment.groups())
        edges.append((kind.group(1), capacity, usage, tuple(float(v) for v in box.groups())))

    tracks = sum(usage - capacity for _, capacity, usage, _ in edges)
    print(f"global route overflow: {tracks} tracks on {len(edges)} gcell edges")
    for kind, capacity, usage, (x0, y0, x1, y1) in edges:
        print(f"  {kind.lower():10s} capacity {capacity:3d} usage {usage:3d}  ({x0:.1f}, {y0:.1f}) - ({x1:.1f}, {y1:.1f})")


if __name__ == "__main__":
    main()
