"""Chain description of tns_top with each partition's chains spliced in from their own description.

openroad -python -no_init tests/scan/top_chains.py --db TOP_DB --part-chains PART_CHAINS --out CHAINS
Flops inside a partition are named INSTANCE/FLOP. Exits 1 on a broken chain and 2 when an input cannot be read.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import chain_description  # noqa: E402
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_bench_data import Unreadable, read_chains  # noqa: E402

PARTITION = "tns_part"
PORT_BIT = re.compile(r"^scan_in\[(\d+)\]$")


def next_elements(netlist, net):
    """Chain inputs and output ports reached from a net through buffers and inverters only."""
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, inversion = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.output_ports.get(net, []):
            found.append(("port", port, None, inversion))
        for instance, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[instance]
            kind = "partition" if master == PARTITION and PORT_BIT.match(pin) else \
                chain_description.is_chain_element(master, pin)
            if kind:
                found.append((kind, instance, pin, inversion))
            elif pin == "A" and chain_description.BUFFER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inversion))
            elif pin == "A" and chain_description.INVERTER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inversion ^ 1))
    return found


def trace(netlist, partitions, chain, port):
    """Elements from the port to scan_out: top flops, partition chains and lockup latches.

    Items are flops and latches with their own inversion, and wires[i] is the inversion
    ahead of item i (the last entry leads to the port).
    """
    nets = [net for net, ports in netlist.input_ports.items() if port in ports]
    if len(nets) != 1:
        raise ValueError(f"chain {chain}: {port} is on {len(nets)} nets")
    net = nets[0]
    items = []
    wires = []
    inversion = 0
    visited = set()
    while True:
        found = [item for item in next_elements(netlist, net)
                 if item[0] != "port" or item[1].startswith("scan_out")]
        if len(found) != 1:
            where = items[-1][1] if items else port
            raise ValueError(f"chain {chain}: after {where}, {len(found)} next elements {found[:4]}")
        kind, name, load_pin, step = found[0]
        wires.append(inversion ^ step)
        inversion = 0
        if kind == "port":
            out = name
            break
        if name in visited:
            raise ValueError(f"chain {chain}: loops back to {name}")
        visited.add(name)
        master, pins = netlist.cells[name]

        # A partition's chain as its own flops and lockup latch, with no wire between them
        if kind == "partition":
            index = int(PORT_BIT.match(load_pin).group(1))
            segment = partitions[index]
            wires[-1] ^= segment["in_inversion"]
            for flop, flop_master, pin, after in segment["flops"]:
                items.append(("flop", f"{name}/{flop}", flop_master, pin, after))
                wires.append(0)
            items.append(("latch", f"{name}/{segment['lockup']}", segment["lockup_master"], "Q",
                          segment["lockup_inversion"]))
            out_pin = f"scan_out[{index}]"
            if out_pin not in pins:
                raise ValueError(f"chain {chain}: {name} has no net on {out_pin}")
            net = pins[out_pin]
            continue

        pin, cell_inversion = chain_description.ELEMENT_OUTPUT[kind]
        if pin not in pins:
            raise ValueError(f"chain {chain}: {name} has no net on {pin}")
        items.append(("flop" if kind == "flop" else "latch", name, master, pin, cell_inversion))
        net = pins[pin]

    if not items or items[-1][0] != "latch":
        raise ValueError(f"chain {chain}: reaches {out} without a lockup latch")

    # Latches ahead of the last one pass the bit through, so they fold into the inversions
    start_inversion = None
    flops = []
    running = 0
    for (kind, name, master, pin, own), wire in zip(items[:-1], wires[:-1]):
        running ^= wire
        if kind == "latch":
            running ^= own
            continue
        if flops:
            flops[-1][3] ^= running
        else:
            start_inversion = running
        flops.append([name, master, pin, own])
        running = 0
    running ^= wires[-2]
    if not flops:
        raise ValueError(f"chain {chain}: no flops")
    flops[-1][3] ^= running
    kind, name, master, pin, own = items[-1]
    return {"chain": chain, "in": port, "in_inversion": start_inversion, "flops": flops,
            "lockup": [name, master, pin, own ^ wires[-1]], "out": out}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--part-chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = chain_description.read_database(args.db)
        ports = chain_description.chain_ports(netlist)
        part_chains = read_chains(args.part_chains)
    except (chain_description.Unreadable, Unreadable) as error:
        print(f"top_chains: cannot run: {error}")
        return 2

    # read_chains keeps no masters, so they are taken from the element lines again
    masters = {}
    with open(args.part_chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[0].isdigit():
                masters[fields[2]] = fields[3]
    for segment in part_chains:
        segment["flops"] = [(name, masters[name], pin, after) for name, pin, after in segment["flops"]]
        segment["lockup_master"] = masters[segment["lockup"]]

    chains = []
    broken = []
    for chain, port in enumerate(ports):
        if port != f"scan_in[{chain}]":
            broken.append(f"scan-in ports are not numbered from 0 ({port})")
            break
        try:
            description = trace(netlist, part_chains, chain, port)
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

    on_chain = {flop[0] for chain in chains for flop in chain["flops"]}
    scan_flops = [name for name, (master, pins) in netlist.cells.items() if chain_description.SCAN_FLOP.match(master)]
    off_chain = sorted(set(scan_flops) - on_chain)
    if off_chain:
        broken.append(f"{len(off_chain)} top scan flops on no complete chain, e.g. {off_chain[:3]}")

    for chain in chains:
        print(f"chain {chain['chain']}: {chain['in']} -> {len(chain['flops'])} flops -> {chain['lockup'][0]} -> "
              f"{chain['out']}, parity {chain['parity']}")
    for problem in broken:
        print(f"top_chains: FAIL {problem}")
    if broken or not chains:
        return 1
    chain_description.write_description(args.out, args.db, chains)
    with open(args.out) as handle:
        text = handle.read()
    with open(args.out, "w") as handle:
        handle.write(text.replace("# Generated by scripts/chain_description.py from",
                                  f"# Generated by tests/scan/top_chains.py with {args.part_chains} from", 1))
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"top_chains: {len(chains)} chains, lengths {min(lengths)} to {max(lengths)}, wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"top_chains: cannot run: {type(error).__name__}: {error}")
        status = 2
    sys.stdout.flush()
    # OpenROAD's Python shell turns sys.exit into a traceback, so leave through os
    os._exit(status)
