#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

READER = re.compile(r"\b(source|read_sdc|include|load)\s+(.*)$")
BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] ([\w.-]+)\]\s*(;.*)?$")
ABSOLUTE = re.compile(r"(?:^|[\s{\"\[])(/[\w.-]+/[\w./-]*)")
HELPER = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::\w+)\b")


def fail(message):
    print(f"check-view-constraints FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Show that the hand-off constraints read nothing outside their folder.")
parser.add_argument("folder", help="the views' constraints folder")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
args = parser.parse_args()

folder = Path(args.folder)
if not folder.is_dir():
    fail(f"no folder {folder}")
for mode in args.modes:
    if not (folder / f"{mode}.sdc").is_file():
        fail(f"no constraints of mode {mode} in {folder}")

# Every file that a mode file reads must lie in the folder, named from the
# file's own place, since a chip reads the views from a folder of its own.
checked = []
waiting = [folder / f"{mode}.sdc" for mode in args.modes]
while waiting:
    path = waiting.pop(0)
    if path in checked:
        continue
    checked.append(path)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        where = f"{path}:{number}"
        helper = HELPER.search(code)
        if helper:
            fail(f"{where}: {helper.group(1)} is a command of the sign-off helper, which the views do not carry")
        reader = READER.search(code)
        if reader:
            beside = BESIDE.match(reader.group(2).strip())
            if not beside:
                fail(f"{where}: {reader.group(1)} {reader.group(2).strip()} reads a file not named from {folder}")
            target = folder / beside.group(1)
            if not target.is_file():
                fail(f"{where}: {reader.group(1)} reads {beside.group(1)}, which {folder} lacks")
            waiting.append(target)
            continue
        absolute = ABSOLUTE.search(code)
        if absolute:
            fail(f"{where}: names {absolute.group(1)}, outside {folder}")

names = ", ".join(path.name for path in checked)
print(f"check-view-constraints PASS: {names} read nothing outside {folder}")
