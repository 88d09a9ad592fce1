"""Pin table of a block's database by edge, layer and order along the edge, as an .rst file."""
import argparse
import hashlib
import os
import re
import sys

# OpenDB aborts the whole process on a file that is not a database, so the header is checked first
MAGIC = b"EHTABDAN"

# South and north pins are ordered west to east, west and east pins south to north
EDGES = ("south", "north", "west", "east")
ALONG = {"south": 0, "north": 0, "west": 1, "east": 1}
SUPPLY = ("POWER", "GROUND")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
SHORTEST_RUN = 3


class Unreadable(Exception):
    pass


class Misplaced(Exception):
    pass


def read_block(path):
    import odb

    if not os.path.isfile(path):
        raise Unreadable(f"no database {path}")
    with open(path, "rb") as handle:
        if handle.read(len(MAGIC)) != MAGIC:
            raise Unreadable(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        raise Unreadable(f"{path} is not a readable database: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no block")
    return chip.getBlock()


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()[:12]


def edge_of(box, die):
    touching = []
    if box.yMin() <= die.yMin():
        touching.append("south")
    if box.yMax() >= die.yMax():
        touching.append("north")
    if box.xMin() <= die.xMin():
        touching.append("west")
    if box.xMax() >= die.xMax():
        touching.append("east")
    return touching[0] if len(touching) == 1 else None


def signal_pins(block, units):
    die = block.getDieArea()
    pins = []
    problems = []
    for bterm in block.getBTerms():
        if str(bterm.getSigType()) in SUPPLY:
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            problems.append(f"{bterm.getName()} has {len(boxes)} pin shapes")
            continue
        box = boxes[0]
        edge = edge_of(box, die)
        if edge is None:
            problems.append(f"{bterm.getName()} is on no single edge of the die")
            continue
        centre = ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)
        pins.append({"name": bterm.getName(), "edge": edge, "layer": box.getTechLayer().getName(), "centre": centre})
    return pins, problems


def runs(pins, along):
    """Consecutive bits of one bus at one pitch become a single row."""
    rows = []
    index = 0
    while index < len(pins):
        end = index + 1
        first = BIT.match(pins[index]["name"])
        if first and index + 1 < len(pins):
            second = BIT.match(pins[index + 1]["name"])
            if second and second.group(1) == first.group(1) and abs(int(second.group(2)) - int(first.group(2))) == 1:
                step = int(second.group(2)) - int(first.group(2))
                pitch = pins[index + 1]["centre"][along] - pins[index]["centre"][along]
                end = index + 2
                while end < len(pins):
                    bit = BIT.match(pins[end]["name"])
                    gap = pins[end]["centre"][along] - pins[end - 1]["centre"][along]
                    if not bit or bit.group(1) != first.group(1) or int(bit.group(2)) - int(BIT.match(pins[end - 1]["name"]).group(2)) != step:
                        break
                    if abs(gap - pitch) > 0.0005 or pins[end]["centre"][1 - along] != pins[index]["centre"][1 - along]:
                        break
                    end += 1
        if end - index < SHORTEST_RUN:
            end = index + 1
        rows.append(pins[index:end])
        index = end
    return rows


def row_cells(group, start, along):
    first = group[0]
    if len(group) == 1:
        return (str(start), f"``{first['name']}``", f"{first['centre'][0]:.3f}", f"{first['centre'][1]:.3f}")
    last = group[-1]
    bus = BIT.match(first["name"]).group(1)
    low = BIT.match(first["name"]).group(2)
    high = BIT.match(last["name"]).group(2)
    pitch = abs(last["centre"][along] - first["centre"][along]) / (len(group) - 1)
    span = f"{first['centre'][along]:.3f} to {last['centre'][along]:.3f} by {pitch:.3f}"
    fixed = f"{first['centre'][1 - along]:.3f}"
    coordinates = (span, fixed) if along == 0 else (fixed, span)
    return (f"{start} to {start + len(group) - 1}", f"``{bus}[{low}:{high}]``") + coordinates


def table(title, rows, header):
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    lines.append("   " + " ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + " ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    lines += [rule, ""]
    return lines


def supply_summary(block, units):
    """Supply terminals, or the block's own supply straps where it has none."""
    shapes = {}
    for bterm in block.getBTerms():
        if str(bterm.getSigType()) not in SUPPLY:
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.setdefault((bterm.getName(), box.getTechLayer().getName()), []).append(box)
    kind = "pins"
    if not shapes:
        kind = "straps"
        layers = {}
        for net in block.getNets():
            if not net.isSpecial() or str(net.getSigType()) not in SUPPLY:
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        layers.setdefault(box.getTechLayer().getRoutingLevel(), set()).add(box.getTechLayer().getName())
                        shapes.setdefault((net.getName(), box.getTechLayer().getName()), []).append(box)
        top_two = {name for level in sorted(layers)[-2:] for name in layers[level]}
        shapes = {key: boxes for key, boxes in shapes.items() if key[1] in top_two}

    rows = []
    for (net, layer), boxes in sorted(shapes.items()):
        vertical = sum(box.getDY() > box.getDX() for box in boxes) > len(boxes) / 2
        centres = sorted(((box.xMin() + box.xMax()) if vertical else (box.yMin() + box.yMax())) / 2 / units
                         for box in boxes)
        width = min(min(box.getDX(), box.getDY()) for box in boxes) / units
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        pitch = f"{steps[0]:.3f}" if len(steps) == 1 else ", ".join(f"{step:.3f}" for step in steps[:3])
        axis = "x" if vertical else "y"
        rows.append((f"``{net}``", layer, "north-south" if vertical else "east-west", str(len(boxes)),
                     f"{width:.3f}", pitch or "n/a", f"{axis} = {centres[0]:.3f} to {centres[-1]:.3f}"))
    return kind, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="final database (.odb)")
    parser.add_argument("--out", required=True, help=".rst file to write")
    args = parser.parse_args()

    try:
        block = read_block(args.db)
        units = block.getDbUnitsPerMicron()
        pins, problems = signal_pins(block, units)
        if problems:
            raise Misplaced("; ".join(problems[:10]) + (f" and {len(problems) - 10} more" if len(problems) > 10 else ""))
        if not pins:
            raise Misplaced(f"{args.db} has no signal pins")
        supply_kind, supply_rows = supply_summary(block, units)
        digest = fingerprint(args.db)
    except Unreadable as error:
        print(f"pin_table: cannot run: {error}")
        return 2
    except Misplaced as error:
        print(f"pin_table: FAIL {error}")
        return 1

    die = block.getDieArea()
    name = block.getName()
    lines = [
        f".. Generated by scripts/pin_table.py from {args.db} (sha256 {digest}); do not edit.",
        "",
        f"Generated by ``scripts/pin_table.py`` from ``{args.db}`` (sha256 ``{digest}``). The die of "
        f"``{name}`` is {die.dx() / units:.3f} x {die.dy() / units:.3f} um, and coordinates are pin centres in um "
        f"from its lower left corner. South and north pins are counted west to east, west and east pins south to "
        f"north, each layer on its own.",
        "",
    ]

    # summary by edge and layer
    summary = []
    for edge in EDGES:
        for layer in sorted({pin["layer"] for pin in pins if pin["edge"] == edge}):
            placed = [pin for pin in pins if pin["edge"] == edge and pin["layer"] == layer]
            along = ALONG[edge]
            positions = [pin["centre"][along] for pin in placed]
            summary.append((edge.capitalize(), layer, str(len(placed)),
                            f"{'x' if along == 0 else 'y'} = {min(positions):.3f} to {max(positions):.3f}"))
    lines += table(f"Signal pins of ``{name}`` by edge and layer", summary, ("Edge", "Layer", "Pins", "Span (um)"))

    for edge in EDGES:
        along = ALONG[edge]
        for layer in sorted({pin["layer"] for pin in pins if pin["edge"] == edge}):
            placed = sorted((pin for pin in pins if pin["edge"] == edge and pin["layer"] == layer),
                            key=lambda pin: (pin["centre"][along], pin["name"]))
            rows = []
            order = 1
            for group in runs(placed, along):
                rows.append(row_cells(group, order, along))
                order += len(group)
            lines += table(f"``{name}``, {edge} edge, {layer}", rows, ("Order", "Pins", "x (um)", "y (um)"))

    title = f"Supply pins of ``{name}``" if supply_kind == "pins" else \
        f"Supply straps of ``{name}`` on its two highest supply layers (the database has no supply pins)"
    if supply_rows:
        lines += table(title, supply_rows, ("Net", "Layer", "Direction", "Shapes", "Width (um)", "Pitch (um)",
                                            "Centres (um)"))
    else:
        lines += [f"The database of ``{name}`` has no supply pins and no supply straps.", ""]

    temporary = args.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.out)
    print(f"pin_table: {len(pins)} signal pins of {name} written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"pin_table: cannot run: {type(error).__name__}: {error}")
        status = 2
    sys.stdout.flush()
    # OpenROAD's Python shell turns sys.exit into a traceback, so leave through os
    os._exit(status)
