#!/usr/bin/env python3
"""Completeness of a hand-off set against its manifest (the files beside MANIFEST.tsv)"""
import os
import re
import sys

from handoff_manifest import COLUMNS, MODES, TIMED_WITH_STAGES, digest, expected

GENERATOR = "# Hand-off set of Heliotrope-TNS, written by scripts/handoff_manifest.py"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: handoff_check.py MANIFEST")
    manifest = sys.argv[1]
    root = os.path.dirname(manifest) or "."
    failures = []
    rows = {}
    timed = []

    # Title lines: generator, commit, each level's database, then the columns
    lines = open(manifest).read().splitlines()
    column_line = "\t".join(COLUMNS)
    if column_line in lines:
        start = lines.index(column_line) + 1
    else:
        failures.append("no column line")
        start = len(lines)
    if not lines or lines[0] != GENERATOR:
        failures.append("no generator line")
    if len(lines) < 2 or not re.fullmatch(r"# commit [0-9a-f]{40} (clean|modified)", lines[1]):
        failures.append("no commit line")
    databases = [line.split()[2] for line in lines[2:start - 1]
                 if re.fullmatch(r"# database \S+ \S+ [0-9a-f]{64}", line)]
    if len(databases) != start - 3:
        failures.append("unread title line")
    for level in MODES:
        if level not in databases:
            failures.append(f"no database line for {level}")

    for number, line in enumerate(lines[start:], start=start + 1):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            failures.append(f"line {number} unread: {line}")
            continue
        level, view, key, name, run, made_from, size, sha = fields
        if not re.fullmatch(r"[0-9a-f]{64}", sha):
            failures.append(f"line {number} has no sha256")
            continue
        if view == "timed_with":
            timed.append((number, key, name, made_from, sha))
            continue
        if not size.isdigit():
            failures.append(f"line {number} has no size")
            continue
        if (level, view, key) in rows:
            failures.append(f"line {number} repeats {level} {view} {key}")
        rows[(level, view, key)] = (name, int(size), sha)

    # Every view of both levels, each file present, not empty, and as listed
    listed = set()
    for level in MODES:
        for view, key, name, _ in expected(level):
            if (level, view, key) not in rows:
                failures.append(f"{level} {view} {key}: no row")
                continue
            listed_name, size, sha = rows.pop((level, view, key))
            listed.add(listed_name)
            path = os.path.join(root, listed_name)
            if not os.path.isfile(path):
                failures.append(f"{listed_name}: missing")
            elif os.path.getsize(path) == 0:
                failures.append(f"{listed_name}: empty")
            elif os.path.getsize(path) != size:
                failures.append(f"{listed_name}: {os.path.getsize(path)} bytes, listed {size}")
            elif digest(path) != sha:
                failures.append(f"{listed_name}: sha256 differs from the manifest")
    for level, view, key in rows:
        failures.append(f"{level} {view} {key}: row for no view of the set")

    # The partition views that the top was timed with are the ones in the set
    for stage in TIMED_WITH_STAGES:
        if not any(key == stage for _, key, _, _, _ in timed):
            failures.append(f"no partition view named for the top's {stage} stage")
    for number, stage, name, made_from, sha in timed:
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            failures.append(f"line {number}: the top's {stage} stage read {made_from}, which is not in the set")
        elif digest(path) != sha:
            failures.append(f"line {number}: the top's {stage} stage read another {os.path.basename(name)} "
                            f"than the set holds")

    # Nothing in the set that the manifest does not list
    for folder, _, names in os.walk(root):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), root)
            if relative != os.path.basename(manifest) and relative not in listed:
                failures.append(f"{relative}: not in the manifest")

    for failure in failures:
        print(f"handoff_check: FAIL {failure}")
    print(f"handoff_check: {len(listed)} files, {len(timed)} partition views named by the top, "
          f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
