#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from mutant_compare import CompareError, apply_edits

PASS_LINE = re.compile(r"^MACRO TIMING PASS:", re.M)


def load_copies(path):
    with open(path, "rb") as handle:
        copies = tomllib.load(handle).get("mutant", [])
    if not copies:
        raise CompareError(f"{path}: no [[mutant]] tables")
    for copy in copies:
        if not copy.get("edit") or not copy.get("expect"):
            raise CompareError(f"{path}: mutant {copy.get('name')} needs edits and an expect line")
    return copies


def make_copies(arguments):
    rtl = pathlib.Path(arguments.rtl)
    sources = sorted(rtl.glob("*.sv"))
    if not sources:
        raise CompareError(f"no .sv files in {rtl}")
    for copy in load_copies(arguments.edits):
        folder = pathlib.Path(arguments.build) / copy["name"] / "rtl"
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        for source in sources:
            shutil.copy2(source, folder / source.name)
        apply_edits(copy, folder)
        count = len(copy["edit"])
        print(f"{copy['name']}: {count} edit{'s' if count != 1 else ''} in {folder} ({copy['title']})")


# A copy fails as it should when the testbench exits non-zero without its pass line and reports
# the expected mismatch. A crash or a compile error gives no such line, so it counts as a miss.
def verdict(arguments):
    misses = []
    for copy in load_copies(arguments.edits):
        folder = pathlib.Path(arguments.build) / copy["name"]
        log = folder / "run.log"
        status = folder / "run.status"
        if not log.is_file() or not status.is_file():
            misses.append(f"{copy['name']}: no run in {folder}")
            continue
        text = log.read_text()
        code = status.read_text().strip()
        if code == "0" or PASS_LINE.search(text):
            misses.append(f"{copy['name']}: the testbench passed ({copy['title']})")
        elif copy["expect"] not in text:
            misses.append(f"{copy['name']}: exit status {code} without '{copy['expect']}' in {log}")
        else:
            first = next(line for line in text.splitlines() if copy["expect"] in line)
            print(f"{copy['name']}: failed as expected, exit status {code}")
            print(f"  {first.strip()}")
    for miss in misses:
        print(f"error: {miss}")
    if misses:
        print(f"MACRO TIMING MOVED COUNTERS FAIL: {len(misses)} copies not caught")
        return 1
    print("MACRO TIMING MOVED COUNTERS PASS: the testbench failed on every moved counter")
    return 0


def main():
    parser = argparse.ArgumentParser(description="RTL copies with a decode counter moved, and their verdict.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("copies", "verdict"):
        command = commands.add_parser(name)
        command.add_argument("--edits", required=True)
        command.add_argument("--build", required=True)
        if name == "copies":
            command.add_argument("--rtl", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "copies":
            make_copies(arguments)
            return 0
        return verdict(arguments)
    except CompareError as error:
        print(f"error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
