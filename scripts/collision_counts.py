"""Every bench run on the RTL with scripts/collision_monitor.sv bound in, and the cycles of each case as an .rst table."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = (("tns_top", "design.json"), ("tns_part", "designs/tns_part.json"))
MONITOR = "scripts/collision_monitor.sv"
MODELS = ["sim/fakeram_256x64.v", "sim/fakeram_256x128.v"]
COUNT = re.compile(r"^COLLISION (\w+) (\d+)$")

# The clock gate cell, with its enable latched while the clock is low
CLOCK_GATE = """module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

TOP_CASES = (
    ("two_rows_one_group", "Two rows of one group passed in one cycle"),
    ("config_after_rows", "Configuration packet passed with rows ahead of it"),
    ("rows_after_config", "Rows of the same beat left behind a passed packet"),
    ("two_configs_one_beat", "Beats with two or more configuration packets"),
    ("config_waits_for_flush", "Packet held until the previous end-of-flush record"),
    ("queue_credits_zero", "Beat held for want of room in a queue"),
    ("partition_credits_zero", "Queue output held with no request credit"),
    ("out_ready_low_in_flush", "``out_valid`` held by ``out_ready`` during a flush"),
    ("end_of_flush_held", "End-of-flush record held by ``out_ready``"),
)

PART_CASES = (
    ("append_meets_issue", "Row held by a merge issue in the same cycle"),
    ("ninth_row_waits", "Ninth row of a full buffer waiting"),
    ("append_to_slot_in_flight", "Row appended to a slot whose merge is in flight"),
    ("same_slot_in_flight", "Merge issued for a slot already in the pipeline"),
    ("same_slot_rule_holds_issue", "Issue held by the same-slot rule"),
    ("write_gap_holds_issue", "Issue held by a merge at age 5"),
    ("scoreboard_full_holds_issue", "Issue held for want of a scoreboard entry"),
    ("pending_full_holds_row", "Completing row held by a full pending list"),
    ("flush_waits_for_merges", "Flush held by ordinary merges"),
    ("rows_wait_behind_flush", "Rows waiting behind a running flush"),
    ("request_credits_zero", "Request buffer full, no request credit out"),
    ("result_credits_zero", "Result held with no result credit"),
    ("bist_waits_for_traffic", "BIST held by merges or a flush"),
    ("rows_wait_for_bist", "Row held by BIST"),
    ("flush_waits_for_bist", "Flush held by BIST"),
    ("bist_start_while_busy", "BIST start while BIST is busy"),
    ("same_slot_spacing_min", "Shortest spacing of two merges of one slot (cycles)"),
)


class Failed(Exception):
    pass


def run_name(plusargs):
    return plusargs.replace("+test=", "").replace(" +seed=", " seed ").replace("+", "")


def build(level, config, work):
    bench = config["bench"]
    object_dir = os.path.join(work, level)
    gate = os.path.join(work, "clock_gate.sv")
    with open(gate, "w") as handle:
        handle.write(CLOCK_GATE)
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-j", "1", "--build-jobs", "1",
               "--Mdir", object_dir, "--top-module", bench["top"], "-o", "bench",
               gate] + MODELS + config["files"] + bench["files"] + [MONITOR]
    log = os.path.join(work, f"{level}_build.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failed(f"{level} bench did not build, see {log}")
    return os.path.join(object_dir, "bench")


def run(level, binary, plusargs, period, work, timeout):
    name = run_name(plusargs)
    log = os.path.join(work, f"{level}_{name.replace(' ', '_')}.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run([binary] + plusargs.split() + [f"+period_ns={period}"], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failed(f"{level} run {name} timed out after {timeout} s")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if status != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        raise Failed(f"{level} run {name} did not pass (exit {status}), see {log}")
    counts = {}
    for line in lines:
        match = COUNT.match(line)
        if match:
            key, value = match.group(1), int(match.group(2))
            if key.endswith("_min"):
                counts[key] = min(counts.get(key, value), value)
            else:
                counts[key] = counts.get(key, 0) + value
    return name, counts


def table(title, header, rows):
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule, "   " + " ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("   " + " ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    return lines + [rule, ""]


def cell(counts, key):
    if key not in counts:
        raise Failed(f"the monitor gave no count of {key}")
    value = counts[key]
    return "n/a" if key.endswith("_min") and value >= 999999 else str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--out", required=True, help=".rst file to write")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("collision_counts: cannot run: verilator not found")
        return 2
    os.makedirs(args.work, exist_ok=True)

    results = {}
    try:
        for level, path in LEVELS:
            with open(path) as handle:
                config = json.load(handle)
            binary = build(level, config, args.work)
            period = config["clocks"][0]["period_ns"]
            results[level] = [run(level, binary, plusargs, period, args.work, args.timeout)
                              for plusargs in config["bench"]["plusargs"]]
            print(f"collision_counts: {level}: {len(results[level])} runs passed")

        top_runs = results["tns_top"]
        part_runs = results["tns_part"]
        top_rows = [(label,) + tuple(cell(counts, key) for _, counts in top_runs) for key, label in TOP_CASES]
        part_rows = []
        for key, label in PART_CASES:
            values = [cell(counts, key) for _, counts in part_runs]
            in_top = [int(cell(counts, key)) if cell(counts, key) != "n/a" else 999999 for _, counts in top_runs]
            if key.endswith("_min"):
                total = min(in_top)
                values.append("n/a" if total >= 999999 else str(total))
            else:
                values.append(str(sum(in_top)))
            part_rows.append((label,) + tuple(values))
    except (Failed, OSError, KeyError) as error:
        print(f"collision_counts: cannot run: {error}")
        return 2

    lines = [
        f".. Generated by scripts/collision_counts.py with {MONITOR}; do not edit.",
        "",
        f"Generated by ``scripts/collision_counts.py``, which runs every bench run of ``design.json`` and "
        f"``designs/tns_part.json`` on the RTL with ``{MONITOR}`` bound in. A count is the number of clock "
        f"cycles in which the case held, summed over the instances (eight partitions and eight queues in the top).",
        "",
    ]
    lines += table("Top cases, cycles in each top bench run", ("Case",) + tuple(f"``{name}``" for name, _ in top_runs),
                   top_rows)
    lines += table("Partition cases, cycles in each partition bench run and in all top runs together",
                   ("Case",) + tuple(f"``{name}``" for name, _ in part_runs) + ("top, all runs",), part_rows)
    temporary = args.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.out)
    print(f"collision_counts: written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"collision_counts: cannot run: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
