"""Scan chain description for the test program, traced from a database or a netlist.

openroad -python scripts/chain_description.py --db build/tns_part/3_place.odb
python3 scripts/chain_description.py --netlist NETLIST.v --level tns_part
openroad -python scripts/chain_description.py --db build/tns_top/6_final.odb --block-chains tns_part=CHAINS
A chain that enters a hardened block follows the block's own description (default build/<block>/chains.txt),
and the block's flops and lockup latch appear as INSTANCE/NAME. The shift and capture settings
come from the level's mode files (default constraints/<level>/shift.sdc and capture.sdc).
Exits 1 when a chain is broken or a scan flop is on no chain, and 2 when the input cannot be read.
"""
import argparse
import os
import re
import subprocess
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^INVx")
CLOCK_INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")

# Output pin of each chain element and whether the cell itself inverts
ELEMENT_OUTPUT = {"flop": ("QN", 1), "lockup": ("Q", 0)}

# Active edge of a flop, or open phase of a latch, with its clock pin at the root's polarity
NATIVE_EDGE = [(re.compile(r"^SDFHx"), "rise"), (re.compile(r"^SDFLx"), "fall"),
               (re.compile(r"^DLLx"), "low"), (re.compile(r"^DHLx"), "high")]
INVERTED_EDGE = {"rise": "fall", "fall": "rise", "low": "high", "high": "low"}
# Edge after which the element's output carries the new bit: a latch follows as it opens
LAUNCH_EDGE = {"rise": "rise", "fall": "fall", "low": "fall", "high": "rise"}

MODES = ("shift", "capture")
# Pins that the mode files leave free. Shifting never depends on rst_n, since every scan flop
# resets synchronously, and in capture test_mode hands it straight to the reset tree, so it is
# held released in both modes and a pattern that wants a reset drives it low itself.
FREE_PINS = {"shift": {"rst_n": "1"}, "capture": {"rst_n": "1"}}

# Mode files read with the SDC commands stubbed, so that their clocks and held pins can be listed
SDC_STUB = r"""
proc create_clock {args} {
  set name ""
  set period ""
  set sources {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -name { incr i; set name [lindex $args $i] }
      -period { incr i; set period [lindex $args $i] }
      -waveform { incr i }
      -add {}
      default { set sources [lindex $args $i] }
    }
  }
  foreach source $sources { puts "clock $name $period $source" }
}
proc set_case_analysis {value objects} {
  foreach object $objects { puts "case $object $value" }
}
proc get_ports {args} { return [lindex $args end] }
proc get_clocks {args} { return [lindex $args end] }
rename source tcl_source
proc source {path} {
  if {[file dirname [file normalize $path]] eq [file normalize [lindex $::argv 0]]} {
    uplevel 1 [list tcl_source $path]
  }
}
proc unknown {args} { return "" }
tcl_source [file join [lindex $::argv 0] [lindex $::argv 1].sdc]
"""


class Unreadable(Exception):
    pass


class Netlist:
    """Cells, their pin nets and the ports on each net, whatever the source."""

    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.loads = {}
        self.output_ports = {}
        self.input_ports = {}

    def add_cell(self, instance, master, pins):
        self.cells[instance] = (master, pins)

    def finish(self):
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((instance, pin))


def clean(name):
    return name.replace("\\", "")


def read_database(path):
    import odb

    if not os.path.isfile(path):
        raise Unreadable(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no block")
    block = chip.getBlock()
    netlist = Netlist(block.getName())
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins[iterm.getMTerm().getName()] = clean(net.getName())
        netlist.add_cell(clean(inst.getName()), inst.getMaster().getName(), pins)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            continue
        ports = netlist.output_ports if bterm.getIoType() == "OUTPUT" else netlist.input_ports
        ports.setdefault(clean(net.getName()), []).append(clean(bterm.getName()))
    netlist.finish()
    return netlist


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;=:\[\]]")


def read_verilog(path, level):
    """Flat structural netlist as OpenROAD writes it: cells, ports and assigns."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"netlist {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)\s*(.*?)\bendmodule\b", text, flags=re.S)
    bodies = {name: body for name, body in modules}
    if level not in bodies:
        raise Unreadable(f"netlist {path} has no module {level} (found {sorted(bodies)[:5]})")
    netlist = Netlist(level)
    directions = {}
    statements = bodies[level].split(";")[1:]
    for number, statement in enumerate(statements, 1):
        tokens = [re.sub(r"\s+", "", t) if not t.startswith("\\") else clean(t) for t in TOKEN.findall(statement)]
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout"):
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in [n for n in names if n != ","]:
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                for bit in bits:
                    directions[bit] = keyword
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                raise Unreadable(f"netlist {path}: cannot read assign '{' '.join(tokens)}'")
            netlist.add_cell(f"assign {tokens[1]}", "assign", {"A": tokens[3], "Y": tokens[1]})
            continue
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise Unreadable(f"netlist {path}: cannot read statement {number} of {level}: '{' '.join(tokens[:8])}'")
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise Unreadable(f"netlist {path}: cannot read pins of {tokens[1]}")
            pin = tokens[index + 1]
            close = tokens.index(")", index + 3)
            value = tokens[index + 3:close]
            if len(value) == 1:
                pins[pin] = value[0]
            index = close + 1
        netlist.add_cell(tokens[1], tokens[0], pins)
    for name, direction in directions.items():
        ports = netlist.output_ports if direction == "output" else netlist.input_ports
        ports.setdefault(name, []).append(name)
    netlist.finish()
    return netlist


def is_chain_element(master, pin):
    if SCAN_FLOP.match(master) and pin == "SI":
        return "flop"
    if LATCH.match(master) and pin == "D":
        return "lockup"
    return None


def read_mode(directory, mode):
    """Clocks {port: period in ps} and held pins {pin: level} of one mode file."""
    path = os.path.join(directory, f"{mode}.sdc")
    if not os.path.isfile(path):
        raise Unreadable(f"no mode file {path}")
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", directory, mode], input=SDC_STUB, text=True,
                                capture_output=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"{path}: {error}")
    if result.returncode != 0:
        raise Unreadable(f"{path}: {result.stderr.strip()[:200]}")
    clocks = {}
    pins = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "clock":
            clocks[words[3]] = float(words[2])
        elif len(words) == 3 and words[0] == "case" and words[2] in ("0", "1"):
            pins[words[1]] = words[2]
        else:
            raise Unreadable(f"{path}: cannot read '{line}'")
    return clocks, pins


def read_modes(directory):
    """Clock, period and held pins of each scan mode: [(mode, clock, period in ps, {pin: level})]."""
    modes = []
    for mode in MODES:
        clocks, pins = read_mode(directory, mode)
        if len(clocks) != 1 or not pins:
            raise Unreadable(f"{mode} in {directory}: {len(clocks)} clocks and {len(pins)} held pins, "
                             f"expected one clock")
        for pin, level in FREE_PINS[mode].items():
            if pins.setdefault(pin, level) != level:
                raise Unreadable(f"{mode} in {directory} holds {pin} at {pins[pin]}, not {level}")
        clock, period = next(iter(clocks.items()))
        modes.append((mode, clock, period, pins))
    return modes


def clock_source(netlist, net):
    """Net behind the buffer, inverter or clock gate that drives a clock net, and its inversion."""
    for instance, pin in netlist.loads.get(net, []):
        master, pins = netlist.cells[instance]
        if pin == "GCLK" and CLOCK_GATE.match(master):
            return pins.get("CLK"), 0
        if pin == "Y" and (BUFFER.match(master) or master == "assign"):
            return pins.get("A"), 0
        if pin == "Y" and CLOCK_INVERTER.match(master):
            return pins.get("A"), 1
    return None, 0


def clock_root(netlist, net, memo):
    """Input port that clocks a net and the parity of the inversions on the way."""
    first = net
    steps = []
    while net not in memo:
        ports = netlist.input_ports.get(net)
        if ports:
            memo[net] = (ports[0], 0)
            break
        source, inversion = clock_source(netlist, net)
        if source is None or len(steps) > 200:
            raise ValueError(f"clock net {first} reaches no input port (stops at {net})")
        steps.append((net, inversion))
        net = source
    root, inversion = memo[net]
    for step, step_inversion in reversed(steps):
        inversion ^= step_inversion
        memo[step] = (root, inversion)
    return memo[first]


def element_clock(netlist, instance, memo):
    master, pins = netlist.cells[instance]
    edges = [edge for pattern, edge in NATIVE_EDGE if pattern.match(master)]
    if len(edges) != 1 or "CLK" not in pins:
        raise ValueError(f"{instance} ({master}) has no known clock edge or no net on CLK")
    root, inversion = clock_root(netlist, pins["CLK"], memo)
    return root, INVERTED_EDGE[edges[0]] if inversion else edges[0]


def read_chain_file(path):
    """Chains of a block as this script writes them: {chain: description}."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"block chains {path}: {error}")
    chains = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "mode":
            continue
        if words[0] == "chain" and len(words) == 19:
            chains[int(words[1])] = {"in": words[3], "in_inversion": int(words[4]), "length": int(words[6]),
                                     "out": words[10], "parity": int(words[12]), "flops": [], "lockup": None}
        elif len(words) == 8 and int(words[0]) in chains and words[1] == "lockup":
            chains[int(words[0])]["lockup"] = words[2:5] + [int(words[5])] + words[6:]
        elif len(words) == 8 and int(words[0]) in chains and words[1].isdigit():
            chains[int(words[0])]["flops"].append(words[2:5] + [int(words[5])] + words[6:])
        else:
            raise Unreadable(f"block chains {path}: cannot read line {number}: '{line}'")
    if not chains:
        raise Unreadable(f"block chains {path}: no chains")
    for chain, description in chains.items():
        if description["lockup"] is None or len(description["flops"]) != description["length"]:
            raise Unreadable(f"block chains {path}: chain {chain} is incomplete")
    return chains


def block_masters(netlist):
    """Masters with scan-in pins that are no scan flops: hardened blocks with chains of their own."""
    return sorted({master for master, pins in netlist.cells.values()
                   if not SCAN_FLOP.match(master) and any(SCAN_IN.match(pin) for pin in pins)})


def next_elements(netlist, net, blocks=None):
    """Scan inputs and output ports reached from a net through buffers and inverters only."""
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, inversion = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.output_ports.get(net, []):
            found.append(("port", port, inversion))
        for instance, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[instance]
            kind = is_chain_element(master, pin)
            if blocks and master in blocks and SCAN_IN.match(pin):
                found.append(("block", (instance, int(SCAN_IN.match(pin).group(1))), inversion))
            elif kind:
                found.append((kind, instance, inversion))
            elif pin == "A" and (BUFFER.match(master) or master == "assign") and "Y" in pins:
                pending.append((pins["Y"], inversion))
            elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inversion ^ 1))
    return found


def trace(netlist, chain, port, blocks, clocks):
    """Chain from its scan-in port to its scan-out port, or an error naming the break."""
    nets = [net for net, ports in netlist.input_ports.items() if port in ports]
    if len(nets) != 1:
        raise ValueError(f"chain {chain}: {port} is on {len(nets)} nets")
    start_inversion = None
    elements = []
    lockup = None
    net = nets[0]
    visited = set()
    while True:
        found = [item for item in next_elements(netlist, net, blocks)
                 if item[0] != "port" or item[1].startswith("scan_out")]
        if len(found) != 1:
            where = elements[-1][0] if elements else port
            raise ValueError(f"chain {chain}: after {where}, {len(found)} next elements {found[:4]}")
        kind, name, inversion = found[0]
        if start_inversion is None:
            start_inversion = inversion
        elif elements:
            elements[-1][3] ^= inversion
        if kind == "port":
            if lockup is None:
                raise ValueError(f"chain {chain}: reaches {name} without a lockup latch")
            first = elements[0]
            last = elements[-1]
            return {"chain": chain, "in": port, "in_inversion": start_inversion, "flops": elements[:-1],
                    "lockup": last, "out": name, "capture": (first[4], first[5]),
                    "launch": (last[4], LAUNCH_EDGE[last[5]])}
        if lockup is not None:
            raise ValueError(f"chain {chain}: {kind} {name} follows the lockup latch {lockup}")
        if name in visited:
            raise ValueError(f"chain {chain}: loops back to {name}")
        visited.add(name)
        if kind == "block":
            # The block's chain in full, its own lockup latch last
            instance, block_chain = name
            master, pins = netlist.cells[instance]
            inner = blocks[master].get(block_chain)
            if inner is None:
                raise ValueError(f"chain {chain}: {instance} ({master}) has no chain {block_chain}")
            if elements:
                elements[-1][3] ^= inner["in_inversion"]
            else:
                start_inversion ^= inner["in_inversion"]
            for flop_name, flop_master, flop_pin, flop_inversion, flop_clock, flop_edge in \
                    inner["flops"] + [inner["lockup"]]:
                if flop_clock not in pins:
                    raise ValueError(f"chain {chain}: {instance} has no net on its clock {flop_clock}")
                root, clock_inversion = clock_root(netlist, pins[flop_clock], clocks)
                edge = INVERTED_EDGE[flop_edge] if clock_inversion else flop_edge
                elements.append([f"{instance}/{flop_name}", flop_master, flop_pin, flop_inversion, root, edge])
            lockup = elements[-1][0]
            if inner["out"] not in pins:
                raise ValueError(f"chain {chain}: {instance} has no net on {inner['out']}")
            net = pins[inner["out"]]
            continue
        master, pins = netlist.cells[name]
        pin, cell_inversion = ELEMENT_OUTPUT[kind]
        if pin not in pins:
            raise ValueError(f"chain {chain}: {name} has no net on {pin}")
        elements.append([name, master, pin, cell_inversion, *element_clock(netlist, name, clocks)])
        if kind == "lockup":
            lockup = name
        net = pins[pin]


def chain_ports(netlist):
    ports = {}
    for names in netlist.input_ports.values():
        for name in names:
            match = SCAN_IN.match(name)
            if match:
                ports[int(match.group(1))] = name
    if not ports:
        raise Unreadable("no scan_in ports")
    return [ports[k] for k in sorted(ports)]


def write_description(path, source, modes_from, modes, chains):
    lines = [
        f"# Generated by scripts/chain_description.py from {source} and the mode files in {modes_from};",
        "# rerun it instead of editing.",
        "# mode <mode> clock <port> period_ns <ns> rate_mhz <MHz> <pin> <held level> ...",
        "# chain <k> in <port> <inversion to first flop> flops <n> lockup <latch> out <port> parity <p>"
        " capture <clock> <edge> launch <clock> <edge>",
        "# <k> <position> <flop> <master> <output pin> <inversion to next element> <clock> <edge or open phase>",
        "# A bit shifted in at the port comes out <n> shift cycles later, complemented when <p> is 1.",
        "# The first flop captures scan_in at the capture edge; scan_out changes after the launch edge.",
    ]
    for mode, clock, period, pins in modes:
        held = " ".join(f"{pin} {level}" for pin, level in pins.items())
        lines.append(f"mode {mode} clock {clock} period_ns {period / 1000:g} rate_mhz {1e6 / period:g} {held}")
    for chain in chains:
        lines.append(f"chain {chain['chain']} in {chain['in']} {chain['in_inversion']} flops {len(chain['flops'])} "
                     f"lockup {chain['lockup'][0]} out {chain['out']} parity {chain['parity']} "
                     f"capture {' '.join(chain['capture'])} launch {' '.join(chain['launch'])}")
        for position, element in enumerate(chain["flops"]):
            lines.append(f"{chain['chain']} {position} {' '.join(str(field) for field in element)}")
        lines.append(f"{chain['chain']} lockup {' '.join(str(field) for field in chain['lockup'])}")
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--netlist")
    parser.add_argument("--level", help="module of the netlist (default: the database's block)")
    parser.add_argument("--out", help="default build/<level>/chains.txt")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MASTER=PATH",
                        help="chain description of a hardened block (default build/<master>/chains.txt)")
    parser.add_argument("--constraints", help="folder of the mode files (default constraints/<level>)")
    args = parser.parse_args()

    try:
        if args.db:
            netlist = read_database(args.db)
        else:
            if not args.level:
                raise Unreadable("--netlist needs --level")
            netlist = read_verilog(args.netlist, args.level)
        ports = chain_ports(netlist)
        paths = {}
        for item in args.block_chains:
            master, separator, path = item.partition("=")
            if not separator:
                raise Unreadable(f"--block-chains {item}: expected MASTER=PATH")
            paths[master] = path
        blocks = {master: read_chain_file(paths.get(master, os.path.join("build", master, "chains.txt")))
                  for master in block_masters(netlist)}
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        modes_from = args.constraints or os.path.join(root, "constraints", netlist.name)
        modes = read_modes(modes_from)
    except Unreadable as error:
        print(f"chain_description: cannot run: {error}")
        return 2

    out = args.out or os.path.join("build", netlist.name, "chains.txt")
    chains = []
    broken = []
    clocks = {}
    for chain, port in enumerate(ports):
        if port != f"scan_in[{chain}]":
            broken.append(f"scan-in ports are not numbered from 0 ({port})")
            break
        try:
            description = trace(netlist, chain, port, blocks, clocks)
        except ValueError as error:
            broken.append(str(error))
            continue
        if description["out"] != f"scan_out[{chain}]":
            broken.append(f"chain {chain}: ends at {description['out']}")
        parity = description["in_inversion"] ^ description["lockup"][3]
        for flop in description["flops"]:
            parity ^= flop[3]
        description["parity"] = parity
        chains.append(description)

        # Every element on the modes' clock
        for mode, clock, period, pins in modes:
            others = [element[0] for element in description["flops"] + [description["lockup"]]
                      if element[4] != clock]
            if others:
                broken.append(f"chain {chain}: {len(others)} elements not on {mode}'s clock {clock}, e.g. {others[0]}")

    on_chain = {flop[0] for chain in chains for flop in chain["flops"]}
    scan_flops = [name for name, (master, pins) in netlist.cells.items() if SCAN_FLOP.match(master)]
    off_chain = sorted(set(scan_flops) - on_chain)
    if off_chain:
        broken.append(f"{len(off_chain)} scan flops on no complete chain, e.g. {off_chain[:3]}")
    # Every chain of every block instance must be spliced into a top chain
    for instance, (master, pins) in sorted(netlist.cells.items()):
        if master not in blocks:
            continue
        for block_chain, inner in sorted(blocks[master].items()):
            block_flops = [f"{instance}/{flop[0]}" for flop in inner["flops"]]
            scan_flops += block_flops
            if not set(block_flops) <= on_chain:
                broken.append(f"{instance} chain {block_chain} is on no complete chain")

    source = args.db or args.netlist
    if chains and not broken:
        write_description(out, source, os.path.relpath(modes_from), modes, chains)
    for mode, clock, period, pins in modes:
        print(f"mode {mode}: {clock} every {period / 1000:g} ns, " + ", ".join(f"{p} {v}" for p, v in pins.items()))
    for chain in chains:
        print(f"chain {chain['chain']}: {chain['in']} -> {len(chain['flops'])} flops -> "
              f"{chain['lockup'][0]} ({chain['lockup'][1]}) -> {chain['out']}, parity {chain['parity']}, "
              f"capture {' '.join(chain['capture'])}, launch {' '.join(chain['launch'])}")
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths:
        print(f"chain_description: {len(chains)} chains, {sum(lengths)} of {len(scan_flops)} scan flops, "
              f"lengths {min(lengths)} to {max(lengths)}")
    for problem in broken:
        print(f"chain_description: FAIL {problem}")
    if broken:
        return 1
    print(f"chain_description: wrote {out}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"chain_description: cannot run: {type(error).__name__}: {error}")
        status = 2
    sys.stdout.flush()
    # OpenROAD's Python shell turns sys.exit into a traceback, so leave through os
    os._exit(status)
