"""Writes the finish's bump feed points (power_sources.toml) into the top's sign-off file.

Usage: power_sources.py SOURCES CONFIG [OUT]. Replaces the sources.VDD and sources.VSS lists
of CONFIG's [power] table and writes OUT (default: CONFIG).
"""
import re
import sys


def source_lists(text, path):
    lists = {}
    for match in re.finditer(r"^sources\.(\w+) = \[\n(.*?)^\]\n", text, re.M | re.S):
        lists[match.group(1)] = match.group(0)
    if set(lists) != {"VDD", "VSS"}:
        sys.exit(f"power_sources: {path} has source lists {sorted(lists)}, expected VDD and VSS")
    return lists


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: power_sources.py SOURCES CONFIG [OUT]")
    sources_path, config_path = sys.argv[1:3]
    out_path = sys.argv[3] if len(sys.argv) == 4 else config_path
    new = source_lists(open(sources_path).read(), sources_path)
    config = open(config_path).read()
    old = source_lists(config, config_path)
    for net in ("VDD", "VSS"):
        config = config.replace(old[net], new[net])
    with open(out_path, "w") as handle:
        handle.write(config)
    marker = '["M9"'
    counts = ", ".join(f"{net} {new[net].count(marker)}" for net in ("VDD", "VSS"))
    print(f"power_sources: {out_path}: {counts} feed points")


if __name__ == "__main__":
    main()
