"""Compare an ECO's sign-off figures with those of the release that it started from.

Power, IR drop, cell area and the worst electromigration shares must lie within 2% of the earlier
release's figures; slack and the register margins must keep the specification's bars. Every figure
must be found in both runs.
"""

import argparse
import json
import re
import sys
from pathlib import Path

WITHIN = 0.02
WITHIN_FIGURES = ["power_mw", "clock_power_mw", "ir_drop_pct", "cell_area_um2"]
LISTED_FIGURES = ["utilisation_pct", "placed_cells", "wire_length_um", "setup_slack_ns", "hold_slack_ns",
                  "clock_skew_ns", "clock_latency_ns", "port_skew_ns"]
MARGIN_BARS = {("func", "register", "clk_core"): 0.435, ("bist", "register", "clk_core"): 0.435}


def read_figures(folder, name):
    path = folder / name / "report.json"
    if not path.exists():
        sys.exit(f"no sign-off report {path}")
    return json.loads(path.read_text())["figures"]


def read_em(folder):
    path = folder / "em_check.rpt"
    if not path.exists():
        sys.exit(f"no electromigration report {path}")
    shares = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(VDD|VSS)\s+(wire|via|pad|macro via|macro pin|cell pin)\s+([\d.]+)%", line)
        if match:
            shares[f"{match.group(1)} {match.group(2)}"] = float(match.group(3))
    if not shares:
        sys.exit(f"no share read from {path}")
    return shares


def read_margins(folder):
    path = folder / "final_margins.rpt"
    if not path.exists():
        sys.exit(f"no margin report {path}")
    margins = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 5:
            continue
        if len(fields) >= 6 and fields[1] == "SRAM":
            key, value = (fields[0], f"SRAM {fields[2]}", fields[3]), fields[4]
        else:
            key, value = (fields[0], fields[1], fields[2]), fields[3]
        margins[key] = float(value)
    if not margins:
        sys.exit(f"no margin read from {path}")
    return margins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=Path, required=True, help="sign-off folder of the earlier release")
    parser.add_argument("--after", type=Path, required=True, help="sign-off folder of the ECO")
    parser.add_argument("--before-name", required=True)
    parser.add_argument("--after-name", required=True)
    args = parser.parse_args()

    before = read_figures(args.before, args.before_name)
    after = read_figures(args.after, args.after_name)
    failures = []

    print(f"{'figure':<28} {'before':>14} {'after':>14} {'change':>9}  rule")
    for figure in WITHIN_FIGURES + LISTED_FIGURES:
        if figure not in before or figure not in after:
            failures.append(f"{figure} is missing from a report")
            continue
        old, new = before[figure], after[figure]
        change = (new - old) / abs(old) if old else float("inf") if new else 0.0
        rule = "listed"
        if figure in WITHIN_FIGURES:
            rule = f"within {WITHIN:.0%}"
            if abs(change) > WITHIN:
                failures.append(f"{figure} moved by {change:+.2%}")
        if figure == "hold_slack_ns" and new <= 0:
            failures.append(f"hold slack {new:.3f} ns is not positive")
            rule = "positive"
        if figure == "setup_slack_ns" and new < 0:
            failures.append(f"setup slack {new:.3f} ns is negative")
            rule = "not negative"
        print(f"{figure:<28} {old:>14.4f} {new:>14.4f} {change:>+9.2%}  {rule}")

    print()
    old_em, new_em = read_em(args.before), read_em(args.after)
    print(f"{'electromigration, share of limit':<34} {'before':>8} {'after':>8} {'change':>9}")
    for element in sorted(old_em):
        if element not in new_em:
            failures.append(f"electromigration element {element} is missing after the ECO")
            continue
        change = (new_em[element] - old_em[element]) / old_em[element]
        print(f"{element:<34} {old_em[element]:>7.1f}% {new_em[element]:>7.1f}% {change:>+9.2%}")
        if abs(change) > WITHIN:
            failures.append(f"electromigration {element} moved by {change:+.2%}")
        if new_em[element] > 70.0:
            failures.append(f"electromigration {element} at {new_em[element]:.1f}% of the limit, over 70%")

    print()
    old_margins, new_margins = read_margins(args.before), read_margins(args.after)
    print(f"{'margin at slow':<34} {'before':>8} {'after':>8}")
    for key in sorted(old_margins):
        if key not in new_margins:
            failures.append(f"margin {' '.join(key)} is missing after the ECO")
            continue
        print(f"{' '.join(key):<34} {old_margins[key]:>8.3f} {new_margins[key]:>8.3f}")
        bar = MARGIN_BARS.get(key)
        if bar is not None and new_margins[key] < bar:
            failures.append(f"margin {' '.join(key)} {new_margins[key]:.3f} ns is under {bar} ns")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("release comparison: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
