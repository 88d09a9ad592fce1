"""BIST description and TAP vectors for the test program.

python3 scripts/bist_program.py --top-netlist TOP.v --part-netlist PART.v --out DIR [--fail-example PART/MACRO]
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chain_description import Unreadable, read_mode  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# IEEE 1149.1 controller: next state for TMS 0 and TMS 1
NEXT_STATE = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan": ("Capture-DR", "Select-IR-Scan"),
    "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"),
    "Exit1-DR": ("Pause-DR", "Update-DR"),
    "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"),
    "Update-DR": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan": ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"),
    "Exit1-IR": ("Pause-IR", "Update-IR"),
    "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"),
    "Update-IR": ("Run-Test/Idle", "Select-DR-Scan"),
}

PARTITIONS = 8
MACROS = 12
MACRO_NAME = re.compile(r"^\s*(fakeram_256x(?:64|128))\s+\\?(\S+)", flags=re.M)
MACRO_INDEX = [(re.compile(r"^g_bank\[(\d)\]\.u_bank\.u_macro$"), 0),
               (re.compile(r"^g_retained\[(\d)\]\.u_retained\.u_macro$"), 8)]

# March C- in tns_part_bist: ten operations a word, solid then checkerboard background
WORDS = 256
OPERATIONS = 10
BACKGROUNDS = 2
# clk edges from the start edge of tck to done at the partition pins: two synchronizer
# stages, the node and partition input registers, IDLE to WAIT to RUN, and two drain cycles
LATENCY = {"start synchronizer": 2, "node register": 1, "partition input register": 1,
           "engine start": 2, "compare drain": 2}

# Pins outside the mode file. BIST runs without traffic, with both resets released once
# they have been held for twice their minimum (8 clk cycles and 20 ns).
HELD_PINS = {"in_valid": "0", "out_ready": "1"}
RESET_LOW_NS = {"rst_n": 16, "trst_n": 40}
SETTLE_NS = 20


class Tap:
    """The TAP as the vectors see it: each step is one tck period, TDO read before the rising edge."""

    def __init__(self, registers, default):
        self.registers = registers
        self.default = default
        self.instruction = default
        self.state = "Test-Logic-Reset"
        self.ir = 0
        self.dr = 0
        self.shifted = 0
        self.tdo = 0
        self.vectors = []
        self.phases = []

    def phase(self, name):
        self.phases.append([name, len(self.vectors) + 1, None])

    def selected(self):
        return self.registers.get(self.instruction, self.registers["BYPASS"])

    def step(self, tms, tdi=0, note=None):
        expected = self.tdo
        register = self.selected()
        state = self.state
        if state == "Test-Logic-Reset":
            self.instruction = self.default
        elif state == "Capture-DR":
            self.dr = register["capture"]
            self.shifted = 0
            note = note or f"{register['name']}:capture"
        elif state == "Shift-DR":
            note = note or f"{register['name']}[{self.shifted}]"
            self.dr = (self.dr >> 1) | (tdi << (register["length"] - 1))
            self.shifted += 1
        elif state == "Update-DR" and register["name"] == "BIST_CTRL" and self.dr & 1:
            note = "start"
        elif state == "Capture-IR":
            self.ir = self.registers["IR"]["capture"]
            self.shifted = 0
        elif state == "Shift-IR":
            note = note or f"IR[{self.shifted}]"
            self.ir = (self.ir >> 1) | (tdi << (self.registers["IR"]["length"] - 1))
            self.shifted += 1
        elif state == "Update-IR":
            self.instruction = next((name for name, item in self.registers.items()
                                     if item.get("code") == self.ir), "BYPASS")
        self.state = NEXT_STATE[state][tms]
        if self.state == "Shift-DR":
            self.tdo = self.dr & 1
        elif self.state == "Shift-IR":
            self.tdo = self.ir & 1
        else:
            self.tdo = 0
        self.vectors.append((tms, tdi, expected, self.state, note or "-"))

    def reset(self):
        for count in range(5):
            self.step(1)
        self.step(0)

    def instruction_scan(self, name):
        code = self.registers[name]["code"]
        length = self.registers["IR"]["length"]
        for tms in (1, 1, 0, 0):
            self.step(tms)
        for bit in range(length):
            self.step(int(bit == length - 1), (code >> bit) & 1)
        self.step(1)
        self.step(0)

    def data_scan(self, bits, data=0):
        for tms in (1, 0, 0):
            self.step(tms)
        for bit in range(bits):
            self.step(int(bit == bits - 1), (data >> bit) & 1)
        self.step(1)
        self.step(0)

    def wait(self, periods):
        for count in range(periods):
            self.step(0)


def read_tap(path):
    """Instruction codes, IR length and capture, IDCODE value and BIST_STATUS length from the TAP's RTL."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    registers = {}
    for name in ("IDCODE", "BIST_CTRL", "BIST_STATUS"):
        match = re.search(rf"localparam \[(\d+):0\] {name} = \d+'b([01]+);", text)
        if not match:
            raise Unreadable(f"{path}: no code for {name}")
        registers[name] = {"name": name, "code": int(match.group(2), 2)}
        ir_length = int(match.group(1)) + 1
    idcode = re.search(r"localparam \[31:0\] IDCODE_VALUE = 32'h([0-9A-Fa-f_]+);", text)
    capture = re.search(r"state == CAPTURE_IR\) begin\s*ir_shift <= \d+'b([01]+);", text)
    status = re.search(r"input\s+wire\s+\[(\d+):0\]\s+bist_status", text)
    if not (idcode and capture and status):
        raise Unreadable(f"{path}: no IDCODE value, IR capture value or bist_status width")
    registers["IR"] = {"name": "IR", "length": ir_length, "capture": int(capture.group(1), 2)}
    registers["IDCODE"].update(length=32, capture=int(idcode.group(1).replace("_", ""), 16))
    registers["BIST_CTRL"].update(length=1, capture=0)
    registers["BIST_STATUS"].update(length=int(status.group(1)) + 1, capture=0)
    # Every other code selects BYPASS, and the test program uses all ones
    bypass = (1 << ir_length) - 1
    if bypass in [registers[name]["code"] for name in ("IDCODE", "BIST_CTRL", "BIST_STATUS")]:
        raise Unreadable(f"{path}: all ones is a named instruction")
    registers["BYPASS"] = {"name": "BYPASS", "code": bypass, "length": 1, "capture": 0}
    return registers


def read_macros(top_path, part_path):
    """Status bit map: [(bit, kind, partition instance, macro instance, master)]."""
    try:
        top = open(top_path).read()
        part = open(part_path).read()
    except OSError as error:
        raise Unreadable(str(error))
    instances = sorted(set(re.findall(r"^\s*tns_part\s+\\?(u_part\d+)\b", top, flags=re.M)))
    if instances != [f"u_part{k}" for k in range(PARTITIONS)]:
        raise Unreadable(f"{top_path}: partitions {instances}, expected u_part0 to u_part{PARTITIONS - 1}")
    macros = {}
    for master, name in MACRO_NAME.findall(part):
        for pattern, offset in MACRO_INDEX:
            match = pattern.match(name)
            if match:
                macros[offset + int(match.group(1))] = (name, master)
    if sorted(macros) != list(range(MACROS)):
        raise Unreadable(f"{part_path}: macros {sorted(macros)}, expected 0 to {MACROS - 1}")
    bits = [(k, "done", f"u_part{k}", "-", "-") for k in range(PARTITIONS)]
    for k in range(PARTITIONS):
        for m in range(MACROS):
            bits.append((PARTITIONS + MACROS * k + m, "fail", f"u_part{k}", *macros[m]))
    return bits


def status_value(bits, failing=None):
    value = (1 << PARTITIONS) - 1
    for bit, kind, partition, macro, master in bits:
        if failing == f"{partition}/{macro}":
            value |= 1 << bit
    return value


def program(registers, status, limit, tck_per_clk):
    """Vectors from Test-Logic-Reset: IDCODE, status after reset, start, wait, status at the time-out."""
    tap = Tap(registers, "IDCODE")
    tap.phase("reset to Run-Test/Idle")
    tap.reset()
    tap.phase("read IDCODE")
    tap.data_scan(registers["IDCODE"]["length"])
    tap.phase("load BIST_STATUS")
    tap.instruction_scan("BIST_STATUS")
    tap.phase("read BIST_STATUS, all zero after reset")
    tap.data_scan(registers["BIST_STATUS"]["length"])
    tap.phase("load BIST_CTRL")
    tap.instruction_scan("BIST_CTRL")
    tap.phase("write 1 to BIST_CTRL, BIST starts as Update-DR ends")
    tap.data_scan(1, 1)
    start = len(tap.vectors) - 1

    # Wait in Run-Test/Idle so that BIST_STATUS is captured exactly at the time-out
    timeout_periods = round(limit * tck_per_clk)
    registers["BIST_STATUS"]["capture"] = status
    tap.phase("load BIST_STATUS")
    tap.instruction_scan("BIST_STATUS")
    tap.phase("wait in Run-Test/Idle")
    tap.wait(timeout_periods - (len(tap.vectors) - 1 - start) - 3)
    tap.phase("read BIST_STATUS at the time-out")
    tap.data_scan(registers["BIST_STATUS"]["length"])
    tap.phase("return to Test-Logic-Reset")
    for count in range(5):
        tap.step(1)
    registers["BIST_STATUS"]["capture"] = 0
    for index, item in enumerate(tap.phases):
        item[2] = tap.phases[index + 1][1] - 1 if index + 1 < len(tap.phases) else len(tap.vectors)
    capture = next(index for index in range(len(tap.vectors) - 1, start, -1)
                   if tap.vectors[index][4] == "BIST_STATUS:capture")
    if capture - start != timeout_periods or tap.vectors[start][4] != "start":
        raise Unreadable(f"vectors place the status capture {capture - start} periods after the start")
    return tap.vectors, tap.phases, start, capture


def write(path, lines):
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fail-example", default="u_part5/g_bank[2].u_bank.u_macro")
    parser.add_argument("--limit", type=int, default=20000, help="time-out in clk cycles")
    parser.add_argument("--tap", default=os.path.join(ROOT, "rtl", "top", "tns_tap.v"))
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints", "tns_top"))
    args = parser.parse_args()

    try:
        registers = read_tap(args.tap)
        bits = read_macros(args.top_netlist, args.part_netlist)
        clocks, held = read_mode(args.constraints, "bist")
        if sorted(clocks) != ["clk", "tck"]:
            raise Unreadable(f"bist mode clocks {sorted(clocks)}, expected clk and tck")
        if registers["BIST_STATUS"]["length"] != len(bits):
            raise Unreadable(f"BIST_STATUS has {registers['BIST_STATUS']['length']} bits, the map {len(bits)}")
        if args.fail_example not in [f"{partition}/{macro}" for bit, kind, partition, macro, master in bits]:
            raise Unreadable(f"no macro {args.fail_example}")
    except Unreadable as error:
        print(f"bist_program: cannot run: {error}")
        return 2

    held.update(HELD_PINS)
    tck_per_clk = clocks["clk"] / clocks["tck"]
    passing = status_value(bits)
    failing = status_value(bits, args.fail_example)
    width = (len(bits) + 3) // 4
    expected = WORDS * OPERATIONS * BACKGROUNDS + sum(LATENCY.values())
    sources = f"{os.path.relpath(args.tap, ROOT)}, {args.top_netlist}, {args.part_netlist} and " \
              f"{os.path.relpath(args.constraints, ROOT)}/bist.sdc"
    os.makedirs(args.out, exist_ok=True)

    # Vectors
    runs = {}
    for name, status in (("tns_top_bist.vec", passing), ("tns_top_bist_fail.vec", failing)):
        vectors, phases, start, capture = program(registers, status, args.limit, tck_per_clk)
        runs[name] = (vectors, phases, start, capture)
        lines = [
            f"# Generated by scripts/bist_program.py from {sources}; rerun it instead of editing.",
            f"# BIST_STATUS expected at the time-out: {status:0{width}x}",
            "# clock <port> period_ns <ns> | hold <pin> <level> | reset <pin> low_ns <ns> | settle_ns <ns>",
            "# limit_cycles <clk cycles from the start edge to the status capture edge>",
            "# <tms> <tdi> <tdo> <TAP state after the rising edge> <note>, one line a tck period;",
            "# TMS and TDI change while tck is low and TDO is strobed just before the rising edge.",
        ]
        lines += [f"clock {clock} period_ns {period / 1000:g}" for clock, period in sorted(clocks.items())]
        lines += [f"hold {pin} {level}" for pin, level in held.items()]
        lines += [f"reset {pin} low_ns {low}" for pin, low in RESET_LOW_NS.items()]
        lines += [f"settle_ns {SETTLE_NS}", f"limit_cycles {args.limit}"]
        lines += [f"{tms} {tdi} {tdo} {state} {note}" for tms, tdi, tdo, state, note in vectors]
        write(os.path.join(args.out, name), lines)

    # Description
    vectors, phases, start, capture = runs["tns_top_bist.vec"]
    lines = [
        f"# Generated by scripts/bist_program.py from {sources}; rerun it instead of editing.",
        "# instruction <name> code <binary> length <bits> capture <hex>",
        "# sequence <first vector> <last vector> <step>",
        "# status <bit> <done|fail> <partition> <macro> <master>",
        "# Vector numbers count from 1, one a tck period, as in tns_top_bist.vec.",
        "mode bist " + " ".join(f"{clock} period_ns {period / 1000:g}" for clock, period in sorted(clocks.items()))
        + " " + " ".join(f"{pin} {level}" for pin, level in held.items()),
        " ".join(["reset"] + [f"{pin} low_ns {low}" for pin, low in RESET_LOW_NS.items()]
                 + [f"settle_ns {SETTLE_NS}"]),
        f"ir length {registers['IR']['length']} capture {registers['IR']['capture']:0{registers['IR']['length']}b}",
    ]
    for name in ("IDCODE", "BIST_CTRL", "BIST_STATUS", "BYPASS"):
        register = registers[name]
        lines.append(f"instruction {name} code {register['code']:0{registers['IR']['length']}b} "
                     f"length {register['length']} capture {register['capture']:x}")
    lines += [f"sequence {first} {last} {name}" for name, first, last in phases]
    lines += [f"status {bit} {kind} {partition} {macro} {master}" for bit, kind, partition, macro, master in bits]
    lines += [
        f"cycles expected {expected} operations {WORDS * OPERATIONS * BACKGROUNDS} latency "
        + " ".join(f"{step.replace(' ', '_')} {count}" for step, count in LATENCY.items()),
        f"start vector {start + 1}",
        f"timeout vector {capture + 1} tck_periods {capture - start} clk_cycles {args.limit}",
        f"pass status {passing:0{width}x}",
        f"example {args.fail_example} status {failing:0{width}x}",
        f"vectors {len(vectors)} pass tns_top_bist.vec fail_example tns_top_bist_fail.vec",
    ]
    write(os.path.join(args.out, "tns_top_bist.txt"), lines)
    print(f"bist_program: {len(vectors)} vectors, start at vector {start + 1}, status captured at "
          f"{capture + 1} ({capture - start} tck periods, {args.limit} clk cycles)")
    print(f"bist_program: expected {expected} clk cycles to done; pass status {passing:0{width}x}; "
          f"{args.fail_example} failing reads {failing:0{width}x}")
    print(f"bist_program: wrote {args.out}/tns_top_bist.txt, tns_top_bist.vec, tns_top_bist_fail.vec")
    return 0


if __name__ == "__main__":
    sys.exit(main())
