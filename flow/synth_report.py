#!/usr/bin/env python3
"""Cell, flip-flop, area and Vt counts from a Yosys synth_stat.txt."""
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
FLOP = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^(fakeram|tns_part$)")
ROW = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\S+)\s*$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: synth_report.py SYNTH_STAT REPORT")
    counts = {}
    chip_area = None
    with open(sys.argv[1]) as stat:
        for line in stat:
            area_match = re.search(r"Chip area for (?:module|top module) '\\?(\S+)': ([\d.]+)", line)
            if area_match:
                chip_area = float(area_match.group(2))
                continue
            row = ROW.match(line)
            if row and (row.group(3).endswith(tuple("_ASAP7_75t_" + vt for vt in ("L", "R", "SL")))
                        or MACRO.match(row.group(3))):
                area = 0.0 if row.group(2) == "-" else float(row.group(2))
                counts[row.group(3)] = (int(row.group(1)), area)
    if not counts or chip_area is None:
        sys.exit("synth_report.py: no cell table or chip area in " + sys.argv[1])

    cells = {name: value for name, value in counts.items() if not MACRO.match(name)}
    macros = {name: value for name, value in counts.items() if MACRO.match(name)}
    total = sum(count for count, _ in cells.values())
    flops = sum(count for name, (count, _) in cells.items() if FLOP.match(name))
    gates = sum(count for name, (count, _) in cells.items() if name.startswith("ICG"))
    buffers = sum(count for name, (count, _) in cells.items() if name.startswith(("BUF", "HB")))
    # Yosys prints large areas to two digits, so macro areas come from their LEFs
    macro_area = 0.0
    for name, (count, _) in macros.items():
        if name.startswith("fakeram"):
            lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", name + ".lef")
            with open(lef) as view:
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", view.read())
            macro_area += count * float(size.group(1)) * float(size.group(2))
    by_vt = {}
    for name, (count, _) in cells.items():
        vt = name.rsplit("_", 1)[1]
        by_vt[vt] = by_vt.get(vt, 0) + count

    with open(sys.argv[2], "w") as report:
        report.write(f"cells {total}\n")
        report.write(f"flip_flops {flops}\n")
        report.write(f"clock_gates {gates}\n")
        report.write(f"buffers {buffers}\n")
        report.write(f"macros {sum(count for count, _ in macros.values())}\n")
        report.write(f"cell_area_um2 {chip_area - macro_area:.1f}\n")
        report.write(f"macro_area_um2 {macro_area:.1f}\n")
        for vt in sorted(by_vt):
            report.write(f"vt_{vt}_pct {100.0 * by_vt[vt] / total:.1f}\n")
    with open(sys.argv[2]) as report:
        sys.stdout.write(report.read())


if __name__ == "__main__":
    main()
