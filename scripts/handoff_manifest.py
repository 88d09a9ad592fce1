#!/usr/bin/env python3
"""Manifest of the hand-off set, with the partition views that the top was timed with"""
import argparse
import hashlib
import os
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = {
    "tns_part": ("func", "shift", "capture", "bist"),
    "tns_top": ("func", "shift", "capture", "bist", "tap"),
}
COLUMNS = ("level", "view", "corner_or_mode", "file", "run", "made_from", "bytes", "sha256")

# Stamps of the top's stages that name the partition's views, by the stage that read them
TIMED_WITH_STAGES = ("floorplan", "final", "views")


def expected(level):
    """(view, corner or mode, file in the set, file it was made from in the level's folder)"""
    rows = [
        ("gds", "-", f"{level}/{level}.gds", "6_final.def" if level == "tns_top" else "6_final.gds"),
        ("lef", "-", f"{level}/{level}.lef", f"{level}.lef"),
        ("netlist", "final", f"{level}/{level}.v", "6_final.v"),
    ]
    rows += [("lib", corner, f"{level}/{level}_{corner}.lib", f"{level}_{corner}.lib") for corner in CORNERS]
    rows += [("spef", corner, f"{level}/{level}_{corner}.spef", "6_final.odb") for corner in CORNERS]
    rows += [("sdc", mode, f"{level}/{level}_{mode}.sdc", f"constraints/{level}/{mode}.sdc") for mode in MODES[level]]
    return rows


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head, "modified" if changes else "clean"


def timed_with(top):
    """Partition views named in the top's stamps: (stage, file name, path as recorded, sha256)"""
    found = []
    for stage in TIMED_WITH_STAGES:
        path = os.path.join(top, "stamps", stage)
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: no stamp {path}, so the partition views the top used are unknown")
        for line in open(path):
            fields = line.split()
            if len(fields) == 2 and os.path.basename(fields[1]).startswith("tns_part") \
                    and fields[1].endswith((".lib", ".lef")):
                found.append((stage, os.path.basename(fields[1]), fields[1], fields[0]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--set", required=True, help="the hand-off folder")
    parser.add_argument("--part", required=True, help="the partition's build folder")
    parser.add_argument("--top", required=True, help="the top's build folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head, state = commit()
    lines = [
        "# Hand-off set of Heliotrope-TNS, written by scripts/handoff_manifest.py",
        f"# commit {head} {state}",
    ]
    # The final databases by content, since a build folder can be a copy of another
    for level, run in (("tns_part", args.part), ("tns_top", args.top)):
        database = os.path.join(run, "6_final.odb")
        lines.append(f"# database {level} {database} {digest(database)}")
    lines.append("\t".join(COLUMNS))
    for level, run in (("tns_part", args.part), ("tns_top", args.top)):
        for view, key, name, source in expected(level):
            path = os.path.join(args.set, name)
            if not os.path.isfile(path):
                sys.exit(f"handoff_manifest: missing {path}")
            made_from = source if source.startswith("constraints/") else os.path.join(run, source)
            lines.append("\t".join((level, view, key, name, run, made_from,
                                    str(os.path.getsize(path)), digest(path))))

    stages = set()
    for stage, name, recorded, sha in timed_with(args.top):
        stages.add(stage)
        lines.append("\t".join(("tns_top", "timed_with", stage, f"tns_part/{name}", args.top, recorded, "-", sha)))
    for stage in TIMED_WITH_STAGES:
        if stage not in stages:
            sys.exit(f"handoff_manifest: the top's {stage} stamp names no partition view")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(lines) - 5} rows, commit {head} {state}")


if __name__ == "__main__":
    main()
