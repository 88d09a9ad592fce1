"""SLVT share of the standard cells in a database or a netlist, against a limit.

openroad -python scripts/vt_share.py --db build/tns_part/6_final.odb [--limit 35]
python3 scripts/vt_share.py --netlist NETLIST.v [--limit 35]
Exits 1 over the limit and 2 when the input cannot be read.
"""
import argparse
import os
import re
import sys

CELL = re.compile(r"^\S+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NOT_LOGIC = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class Unreadable(Exception):
    pass


def masters_from_db(path):
    import odb

    if not os.path.isfile(path):
        raise Unreadable(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Unreadable(f"{path} holds no block")
    masters = []
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.getType() in NOT_LOGIC:
            continue
        masters.append(master.getName())
    return masters


def masters_from_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"netlist {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    masters = []
    for master, _ in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg") or PHYSICAL.match(master):
            continue
        masters.append(master)
    return masters


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="percent")
    args = parser.parse_args()

    try:
        masters = masters_from_db(args.db) if args.db else masters_from_netlist(args.netlist)
        counts = {}
        for master in masters:
            match = CELL.match(master)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        total = sum(counts.values())
        if total == 0:
            raise Unreadable(f"no standard cells in {args.db or args.netlist}")
    except Unreadable as error:
        print(f"vt_share: cannot run: {error}")
        return 2

    # Macros and anything outside the cell library are left out of the share
    others = len(masters) - total
    share = 100.0 * counts.get("SL", 0) / total
    flavours = ", ".join(f"{vt} {counts[vt]}" for vt in sorted(counts))
    print(f"vt_share: {total} standard cells ({flavours}), {others} other instances not counted")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_share: {verdict} SLVT {share:.1f}% against a limit of {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"vt_share: cannot run: {type(error).__name__}: {error}")
        status = 2
    sys.stdout.flush()
    # OpenROAD's Python shell turns sys.exit into a traceback, so leave through os
    os._exit(status)
