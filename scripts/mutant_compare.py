#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import shutil
import sys
import tomllib

REFERENCE = "reference"
PINS = [f"scan_out[{bit}]" for bit in range(5, -1, -1)] + ["spi_miso", "irq", "bist_done", "bist_fail"]
SITES = ["smp_por_n", "sample_port", "op_en", "spi_command", "conjugate", "ext_clock", "prior_write"]
REACH = ["differs", "changes"]


class CompareError(Exception):
    pass


def load_mutants(path):
    with open(path, "rb") as handle:
        mutants = tomllib.load(handle).get("mutant", [])
    if not mutants:
        raise CompareError(f"{path}: no [[mutant]] tables")
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names) or REFERENCE in names:
        raise CompareError(f"{path}: mutant names must be unique and not '{REFERENCE}'")
    if not any(mutant.get("control", False) for mutant in mutants):
        raise CompareError(f"{path}: no control mutant")
    for mutant in mutants:
        if not mutant.get("edit"):
            raise CompareError(f"{path}: mutant {mutant['name']} has no edits")
        if mutant.get("site") not in SITES:
            raise CompareError(f"{path}: the site of mutant {mutant['name']} must be one of {', '.join(SITES)}")
        if mutant.get("reach", "differs") not in REACH:
            raise CompareError(f"{path}: the reach of mutant {mutant['name']} must be one of {', '.join(REACH)}")
        if not re.fullmatch(r"[a-z0-9_]*", mutant.get("bench_run", "")):
            raise CompareError(f"{path}: the bench run of mutant {mutant['name']} must be a plain run name")
    return mutants


# COPIES
def apply_edits(mutant, folder):
    for number, edit in enumerate(mutant["edit"], start=1):
        target = folder / edit["file"]
        if not target.is_file():
            raise CompareError(f"{mutant['name']} edit {number}: no file {edit['file']} in the RTL")
        text = target.read_text()
        count = text.count(edit["find"])
        if count != 1:
            first_line = edit["find"].strip().splitlines()[0]
            raise CompareError(f"{mutant['name']} edit {number}: the text starting '{first_line}' occurs "
                               f"{count} times in {edit['file']}, not exactly once")
        target.write_text(text.replace(edit["find"], edit["replace"]))


def make_copies(arguments):
    mutants = load_mutants(arguments.edits)
    rtl = pathlib.Path(arguments.rtl)
    build = pathlib.Path(arguments.build)
    sources = sorted(rtl.glob("*.sv"))
    if not sources:
        raise CompareError(f"no .sv files in {rtl}")

    for name in [REFERENCE] + [mutant["name"] for mutant in mutants]:
        folder = build / name / "rtl"
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        for source in sources:
            shutil.copy2(source, folder / source.name)

    for mutant in mutants:
        apply_edits(mutant, build / mutant["name"] / "rtl")
        files = sorted({edit["file"] for edit in mutant["edit"]})
        count = len(mutant["edit"])
        print(f"{mutant['name']}: {count} edit{'s' if count != 1 else ''} in {', '.join(files)} ({mutant['title']})")
    print(f"copies of {len(sources)} RTL files in {build}")

    # Extra bench runs, each on the reference copy and on the copies that it must catch
    lines = []
    for mutant in mutants:
        run = mutant.get("bench_run")
        if run:
            for name in (REFERENCE, mutant["name"]):
                if f"{name} {run}" not in lines:
                    lines.append(f"{name} {run}")
    (build / "bench_runs.txt").write_text("".join(f"{line}\n" for line in lines))


# RECORDS
def read_changes(path, columns, split_first):
    """Changes as (time in ps, signal, value) from a record of one line per time step, and the
    session marks. The first field after the time is split into its bits when split_first is set."""
    if not path.is_file():
        raise CompareError(f"{path}: no record")
    changes = []
    marks = []
    previous = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("#"):
            marks.append(line)
            continue
        fields = line.split()
        if len(fields) < 2 or not fields[0].isdigit():
            raise CompareError(f"{path}:{number}: unparsed line '{line}'")
        values = (list(fields[1]) + fields[2:]) if split_first else fields[1:]
        if len(values) != len(columns):
            raise CompareError(f"{path}:{number}: {len(values)} values, expected {len(columns)}")
        time = int(fields[0])
        for index, value in enumerate(values):
            if previous is None or previous[index] != value:
                changes.append((time, columns[index], value))
        previous = values
    return changes, marks


def check_run(folder, seed):
    log = folder / f"seed{seed}.log"
    status = folder / f"seed{seed}.status"
    if not status.is_file() or status.read_text().strip() != "0":
        detail = status.read_text().strip() if status.is_file() else "missing"
        raise CompareError(f"{folder.name} seed {seed}: simulator exit status {detail} (see {log})")
    if not log.is_file() or not re.search(rf"^MUTANT COMPARE RUN DONE: seed {seed},", log.read_text(), re.M):
        raise CompareError(f"{folder.name} seed {seed}: no completion line in {log}")
    pins, marks = read_changes(folder / f"seed{seed}.rec", PINS, True)
    if not any(mark.startswith(f"# end seed {seed} ") for mark in marks):
        raise CompareError(f"{folder.name} seed {seed}: the pin record has no end mark")
    sites, _ = read_changes(folder / f"seed{seed}.site", SITES, False)
    return pins, marks, sites


def bench_verdict(folder, run):
    """PASS or FAIL from the last BENCH line of an extra bench run, or an error when the run did not
    finish."""
    log = folder / f"bench_{run}.log"
    status = folder / f"bench_{run}.status"
    if not status.is_file() or status.read_text().strip() != "0":
        detail = status.read_text().strip() if status.is_file() else "missing"
        raise CompareError(f"{folder.name} test={run}: simulator exit status {detail} (see {log})")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\b", log.read_text(), re.M) if log.is_file() else []
    if not verdicts:
        raise CompareError(f"{folder.name} test={run}: no BENCH PASS or BENCH FAIL line in {log}")
    return verdicts[-1]


def count_activity(changes, site):
    """Changes of one site after the record's first line, which only gives the starting values."""
    times = [change[0] for change in changes]
    start = min(times) if times else 0
    return sum(1 for change in changes if change[1] == site and change[0] > start)


def count_differences(reference, mutant):
    only_reference = collections.Counter(reference) - collections.Counter(mutant)
    only_mutant = collections.Counter(mutant) - collections.Counter(reference)
    return sum(only_reference.values()) + sum(only_mutant.values())


def highest_prior_write(build, seeds):
    """The highest prior address written in the reference runs, from the site column that holds
    the write enable in bit 9 and the address below it, or None without a write."""
    highest = None
    for seed in seeds:
        path = build / REFERENCE / f"seed{seed}.site"
        if not path.is_file():
            continue
        changes, _ = read_changes(path, SITES, False)
        for _, site, value in changes:
            if site != "prior_write" or not re.fullmatch(r"[0-9a-fA-F]+", value):
                continue
            word = int(value, 16)
            if word & 0x200:
                highest = max(highest or 0, word & 0x1FF)
    return highest


def first_difference(reference, mutant):
    for index in range(max(len(reference), len(mutant))):
        left = reference[index] if index < len(reference) else None
        right = mutant[index] if index < len(mutant) else None
        if left != right:
            return left, right
    return None, None


def describe(change):
    if change is None:
        return "nothing"
    time, pin, value = change
    return f"{pin}={value} at {time / 1000.0:.3f} ns"


# COMPARISON
# A mutant passes when no output change differs in any seed and its site differs in at least one,
# since a mutant that no run reached says nothing. A mutant whose site can never differ, such as an
# address bit that no access sets, is reached instead when its site changes in its own run
# (reach = "changes"). The control must differ at the pins in every seed.
def compare(arguments):
    mutants = load_mutants(arguments.edits)
    build = pathlib.Path(arguments.build)
    failures = []
    rows = []
    reached = collections.Counter()
    incomplete = set()

    for seed in arguments.seeds:
        try:
            reference, reference_marks, reference_sites = check_run(build / REFERENCE, seed)
        except CompareError as error:
            failures.append(str(error))
            continue
        for mutant in mutants:
            name = mutant["name"]
            control = mutant.get("control", False)
            try:
                changes, marks, sites = check_run(build / name, seed)
            except CompareError as error:
                failures.append(str(error))
                incomplete.add(name)
                rows.append((name, seed, len(reference), "-", "-", "-", "DID NOT COMPLETE"))
                continue
            if marks != reference_marks:
                failures.append(f"{name} seed {seed}: the session marks differ from the reference run, "
                                f"so the stimulus did not match")
            differences = count_differences(reference, changes)
            site = mutant["site"]
            if mutant.get("reach", "differs") == "changes":
                site_differences = count_activity(sites, site)
            else:
                site_differences = count_differences([change for change in reference_sites if change[1] == site],
                                                     [change for change in sites if change[1] == site])
            if site_differences:
                reached[name] += 1
            if control:
                verdict = "differs (control)" if differences else "SAME (the control must differ)"
                if not differences:
                    failures.append(f"{name} seed {seed}: the control gave the same output changes")
            elif differences:
                left, right = first_difference(reference, changes)
                verdict = f"DIFFERS, first: {describe(left)} against {describe(right)}"
                failures.append(f"{name} seed {seed}: {differences} output changes differ")
            elif mutant.get("reach", "differs") == "changes":
                verdict = "same" if site_differences else f"same, {site} never changed"
            else:
                verdict = "same" if site_differences else f"same, {site} never differed"
            rows.append((name, seed, len(reference), len(changes), differences, site_differences, verdict))

    print(f"{'mutant':<16} {'seed':>4} {'changes':>8} {'mutant':>8} {'differ':>7} {'site':>7}  result")
    for name, seed, reference_count, mutant_count, differences, site_differences, verdict in rows:
        print(f"{name:<16} {seed:>4} {reference_count:>8} {mutant_count:>8} {differences:>7} "
              f"{site_differences:>7}  {verdict}")

    # Extra bench runs: the design must pass and the mutant must fail.
    for mutant in mutants:
        run = mutant.get("bench_run")
        if not run:
            continue
        try:
            reference_verdict = bench_verdict(build / REFERENCE, run)
            mutant_verdict = bench_verdict(build / mutant["name"], run)
        except CompareError as error:
            failures.append(str(error))
            continue
        print(f"{mutant['name']}: test={run} gives BENCH {reference_verdict} on the RTL and BENCH {mutant_verdict} "
              f"on the mutant")
        if reference_verdict != "PASS":
            failures.append(f"test={run} fails on the RTL")
        if mutant_verdict != "FAIL":
            failures.append(f"{mutant['name']}: test={run} passes on the mutant, which it must catch")

    if rows:
        for mutant in mutants:
            if reached[mutant["name"]] == 0 and mutant["name"] not in incomplete:
                failures.append(f"{mutant['name']}: no seed changed {mutant['site']}, so no run reached the mutant")
        highest = highest_prior_write(build, arguments.seeds)
        if highest is not None:
            print(f"highest prior word written in the reference runs: {highest}")

    if failures:
        for failure in failures:
            print(f"error: {failure}")
        print(f"MUTANT COMPARE FAIL: {len(failures)} error{'s' if len(failures) != 1 else ''}")
        return 1
    survivors = sum(1 for mutant in mutants if not mutant.get("control", False))
    caught = sum(1 for mutant in mutants if mutant.get("bench_run"))
    print(f"MUTANT COMPARE PASS: {survivors} mutants gave the design's output changes for "
          f"{len(arguments.seeds)} seeds, the control differed for every seed, and {caught} "
          f"extra bench run{'s' if caught != 1 else ''} passed on the RTL and failed on {'their' if caught != 1 else 'its'} mutant")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Mutant copies of the RTL and the comparison of their output pins.")
    commands = parser.add_subparsers(dest="command", required=True)

    copies = commands.add_parser("copies", help="write the reference copy of the RTL and one copy per mutant")
    copies.add_argument("--edits", required=True)
    copies.add_argument("--rtl", required=True)
    copies.add_argument("--build", required=True)

    check = commands.add_parser("compare", help="compare every mutant's output changes with the reference's")
    check.add_argument("--edits", required=True)
    check.add_argument("--build", required=True)
    check.add_argument("--seeds", type=int, nargs="+", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "copies":
            make_copies(arguments)
            return 0
        return compare(arguments)
    except CompareError as error:
        print(f"error: {error}")
        print("MUTANT COMPARE FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
