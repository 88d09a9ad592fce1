"""Holds a placed partition and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -python scripts/check_floorplan.py --db DB --settings SETTINGS.
Exits 1 on a violation and 2 when something cannot be read.
"""
import argparse
import os
import re
import sys

import odb

# Targets of the partition floorplan, independent of the settings under test
UTILIZATION = (0.45, 0.55)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
PIN_LAYERS = {"M4", "M6"}
MAX_LAYER = "M6"
CHANNEL_MAX_UM = 12.0
COLUMNS = [
    ("A", "fakeram_256x64", "MY", "east"),
    ("B", "fakeram_256x64", "R0", "west"),
    ("C", "fakeram_256x128", "MY", "east"),
    ("D", "fakeram_256x128", "R0", "west"),
]
# The top's M6 tracks over the partition (platform grid, partition coordinates): at least one
# in three must be free of the abstract's shapes, with the spacing of the LEF's table
M6_TRACK_OFFSET = 0.016
M6_TRACK_PITCH = 0.064
M6_WIRE_WIDTH = 0.032
M6_SPACING = 0.032
M6_WIDE_SPACING = 0.072
M6_WIDE_OVER = 0.033
M6_FREE_SHARE = 1 / 3
CHAIN_MAX = 2000
CHAIN_BALANCE = 0.05
NOT_LOGIC = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")


class Unreadable(Exception):
    pass


class Done(Exception):
    pass


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"settings {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = pattern.match(text)
        if not match:
            raise Unreadable(f"settings {path}:{number}: cannot parse '{text}'")
        value = match.group(2)
        if value.startswith("{"):
            settings[match.group(1)] = value[1:-1].split()
        else:
            settings[match.group(1)] = value
    return settings


def number(settings, key):
    if key not in settings:
        raise Unreadable(f"settings have no {key}")
    try:
        return float(settings[key])
    except (TypeError, ValueError):
        raise Unreadable(f"settings {key} is not a number: {settings[key]}")


class Checker:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, text):
        self.lines.append(f"NOTE {text}")


def check_settings(checker, settings):
    aspect = number(settings, "aspect")
    checker.check("settings aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"{aspect} against {ASPECT} +-{ASPECT_TOLERANCE:.0%}")
    utilization = number(settings, "utilization")
    checker.check("settings utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                  f"{utilization} within {UTILIZATION}")
    layers = settings.get("pin_layers")
    checker.check("settings pin layers", isinstance(layers, list) and set(layers) <= PIN_LAYERS,
                  f"{layers}")
    checker.check("settings pin edge", settings.get("pin_edge") == "west", f"{settings.get('pin_edge')}")
    checker.check("settings max layer", settings.get("max_layer") == MAX_LAYER,
                  f"{settings.get('max_layer')}")
    channel = number(settings, "channel")
    checker.check("settings channel", 0 < channel <= CHANNEL_MAX_UM, f"{channel} um")
    orientations = settings.get("column_orientations")
    expected = [column[2] for column in COLUMNS]
    checker.check("settings macro orientations", orientations == expected,
                  f"{orientations} against {expected}")
    chains = int(number(settings, "scan_chains"))
    checker.check("settings scan chains", chains == 4 and number(settings, "scan_chain_max") <= CHAIN_MAX
                  and number(settings, "scan_balance") <= CHAIN_BALANCE,
                  f"{chains} chains, at most {settings.get('scan_chain_max')}, "
                  f"balance {settings.get('scan_balance')}")
    return settings


def check_outline(checker, block, settings, um):
    core = block.getCoreArea()
    width = um(core.dx())
    height = um(core.dy())
    aspect = height / width
    checker.check("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE
                  and abs(aspect / number(settings, "aspect") - 1) <= ASPECT_TOLERANCE,
                  f"core {width:.2f} x {height:.2f} um, {aspect:.4f}")

    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if not inst.isPlaced():
            unplaced += 1
        if master.isBlock():
            macro_area += area
        elif master.getType() not in NOT_LOGIC:
            cell_area += area
    utilization = (cell_area + macro_area) / (width * height)
    checker.check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                  f"{utilization:.4f} (cells {cell_area:.1f} um2, macros {macro_area:.1f} um2)")
    checker.check("placed", unplaced == 0, f"{unplaced} instances unplaced")
    return core


def check_pins(checker, block, um):
    die = block.getDieArea()
    wrong_edge = []
    wrong_layer = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            raise Unreadable(f"pin {bterm.getName()} has no shape")
        for pin in pins:
            for box in pin.getBoxes():
                count += 1
                if box.xMin() != die.xMin():
                    wrong_edge.append(f"{bterm.getName()}@({um(box.xMin()):.2f},{um(box.yMin()):.2f})")
                if box.getTechLayer().getName() not in PIN_LAYERS:
                    wrong_layer.append(f"{bterm.getName()}:{box.getTechLayer().getName()}")
    if count == 0:
        raise Unreadable("no signal pins")
    checker.check("pins on west edge", not wrong_edge, f"{count} shapes, off edge {wrong_edge[:5]}")
    checker.check("pin layers", not wrong_layer, f"off M4/M6 {wrong_layer[:5]}")


def check_layers(checker, block, tech):
    top = tech.findLayer(MAX_LAYER).getRoutingLevel()
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    above.add(layer.getName())
        wire = net.getWire()
        if wire is not None:
            above.add("routed signal wires (not expected before routing)")
    checker.check("max layer", not above, f"supply and wires up to {MAX_LAYER}, above: {sorted(above)}")

    m6 = tech.findLayer("M6")
    grid = block.findTrackGrid(m6)
    if grid is None:
        raise Unreadable("no M6 track grid")
    patterns = [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())]
    pitch = round(M6_TRACK_PITCH * block.getDbUnitsPerMicron())
    offset = round(M6_TRACK_OFFSET * block.getDbUnitsPerMicron())
    steps = {pattern[2] for pattern in patterns}
    on_grid = all((pattern[0] - offset) % pitch == 0 for pattern in patterns)
    period = steps.pop() // pitch if len(steps) == 1 else 0
    kept = (period - len(patterns)) / period if period else 0.0
    checker.check("M6 tracks for the top", on_grid and kept >= M6_FREE_SHARE,
                  f"horizontal M6 patterns (origin, count, step) {patterns}: "
                  f"{len(patterns)} of every {period} platform tracks, {kept:.1%} kept")


def read_abstract_m6(path):
    """Size and every M6 rectangle (pins and obstructions) of the abstract's one macro."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"abstract {path}: {error}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if size is None:
        raise Unreadable(f"abstract {path} has no SIZE")
    rects = []
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("PIN", "OBS", "END", "PORT"):
            layer = None
        elif words[0] == "RECT" and layer == "M6":
            try:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
            except ValueError:
                raise Unreadable(f"abstract {path}:{number}: cannot parse '{line.strip()}'")
            rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] in ("POLYGON", "PATH") and layer == "M6":
            raise Unreadable(f"abstract {path}:{number}: M6 {words[0]} not read")
    return float(size.group(1)), float(size.group(2)), rects


def partition_m6_tracks(block):
    """Positions of the partition's own horizontal M6 tracks, in database units."""
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("M6"))
    if grid is None:
        raise Unreadable("no M6 track grid")
    positions = set()
    for index in range(grid.getNumGridPatternsY()):
        origin, count, step = grid.getGridPatternY(index)
        positions.update(origin + step * track for track in range(count))
    return positions


def check_abstract(checker, path, block):
    """Top tracks that are neither the partition's own tracks nor near one of its M6 shapes."""
    width, height, rects = read_abstract_m6(path)
    if not rects:
        raise Unreadable(f"abstract {path} has no M6 shapes (the supply straps are on M6)")
    scale = block.getDbUnitsPerMicron()
    own = partition_m6_tracks(block)
    half = M6_WIRE_WIDTH / 2
    tracks = []
    y = M6_TRACK_OFFSET
    while y + half <= height + 1e-9:
        tracks.append(y)
        y += M6_TRACK_PITCH
    blocked = [round(track * scale) in own for track in tracks]
    partition = blocked.count(True)
    for x0, y0, x1, y1 in rects:
        spacing = M6_WIDE_SPACING if min(x1 - x0, y1 - y0) > M6_WIDE_OVER else M6_SPACING
        low = y0 - spacing - half
        high = y1 + spacing + half
        first = max(0, int((low - M6_TRACK_OFFSET) / M6_TRACK_PITCH))
        for index in range(first, len(tracks)):
            if tracks[index] >= high - 1e-9:
                break
            if tracks[index] > low + 1e-9:
                blocked[index] = True
    free = blocked.count(False)
    checker.check("M6 tracks free for the top", free >= M6_FREE_SHARE * len(tracks),
                  f"{free} of {len(tracks)} tracks ({free / len(tracks):.1%}) free: "
                  f"{partition} are the partition's own, the rest near its {len(rects)} M6 shapes "
                  f"in {os.path.basename(path)}; at least {M6_FREE_SHARE:.1%}")


def macro_pin_side(inst):
    """East or west: where the macro's signal pins sit after placement."""
    master = inst.getMaster()
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                xs.append((geometry.xMin() + geometry.xMax()) / 2)
    if not xs:
        raise Unreadable(f"macro {inst.getName()} has no signal pin shapes")
    west_in_master = sum(xs) / len(xs) < master.getWidth() / 2
    if inst.getOrient() not in ("R0", "MY", "MX", "R180"):
        raise Unreadable(f"macro {inst.getName()} is rotated ({inst.getOrient()})")
    flipped = inst.getOrient() in ("MY", "R180")
    return "west" if west_in_master != flipped else "east"


def check_macros(checker, block, settings, core, um):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 12:
        raise Unreadable(f"{len(macros)} macros, expected 12")
    lefts = sorted({inst.getBBox().xMin() for inst in macros})
    checker.check("macro columns", len(lefts) == 4, f"{len(lefts)} distinct column positions")
    if len(lefts) != 4:
        return

    for (name, master, orientation, side), left in zip(COLUMNS, lefts):
        column = [inst for inst in macros if inst.getBBox().xMin() == left]
        masters = {inst.getMaster().getName() for inst in column}
        orients = {inst.getOrient() for inst in column}
        sides = {macro_pin_side(inst) for inst in column}
        checker.check(f"column {name}", masters == {master} and orients == {orientation} and sides == {side},
                      f"{len(column)} x {sorted(masters)}, {sorted(orients)}, pins {sorted(sides)} "
                      f"(plan {master}, {orientation}, pins {side})")

    by_column = [[inst for inst in macros if inst.getBBox().xMin() == left] for left in lefts]
    channel = um(by_column[2][0].getBBox().xMin() - by_column[1][0].getBBox().xMax())
    checker.check("channel B-C", 0 <= channel <= CHANNEL_MAX_UM, f"{channel:.2f} um")

    bottom = um(min(inst.getBBox().yMin() for inst in macros) - core.yMin())
    top = um(core.yMax() - max(inst.getBBox().yMax() for inst in macros))
    band_min = number(settings, "band_min")
    checker.check("bands", min(bottom, top) >= band_min, f"{bottom:.1f} um below, {top:.1f} um above")

    overlaps = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a = first.getBBox()
            b = second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append((first.getName(), second.getName()))
    checker.check("macro overlap", not overlaps, f"{overlaps[:3]}")

    halo = round(number(settings, "macro_halo") * block.getDbUnitsPerMicron())
    keepouts = []
    for inst in macros:
        box = inst.getBBox()
        keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(inst.getName())
                break
    checker.check("macro keep-outs", not intruders,
                  f"{len(intruders)} cells within {um(halo):.1f} um of a macro {intruders[:3]}")


REPEATER = re.compile(r"^(BUF|HB|INV)")


def repeater_outputs(net):
    """Nets driven by buffers and inverters that the net feeds: repair puts them on chains."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and REPEATER.match(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.append(output.getNet())
    return found


def chain_sinks(net):
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        sinks.extend(iterm for iterm in current.getITerms() if iterm.isInputSignal())
        pending.extend(repeater_outputs(current))
    return sinks


def chain_ports(net):
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(current.getBTerms())
        pending.extend(repeater_outputs(current))
    return ports


def check_scan(checker, block, settings, allow_unstitched):
    flops = [inst for inst in block.getInsts() if re.match(r"SDF[HL]x", inst.getMaster().getName())]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF[HL]Q", inst.getMaster().getName())]
    checker.check("scan flops", not plain and flops, f"{len(flops)} scan, {len(plain)} plain {plain[:3]}")
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched and allow_unstitched:
        checker.note(f"chains not stitched yet ({len(flops)} scan flops)")
        return

    chains = int(number(settings, "scan_chains"))
    lengths = []
    visited = set()
    for index in range(chains):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            raise Unreadable(f"scan_in[{index}] missing or unconnected")
        net = port.getNet()
        length = 0
        ended = None
        while True:
            sinks = chain_sinks(net)
            next_flop = [iterm for iterm in sinks
                         if iterm.getMTerm().getName() == "SI"
                         and re.match(r"SDF[HL]x", iterm.getInst().getMaster().getName())]
            latch = [iterm for iterm in sinks
                     if iterm.getMTerm().getName() == "D"
                     and iterm.getInst().getMaster().getName().startswith("DLL")]
            if len(next_flop) == 1:
                inst = next_flop[0].getInst()
                if inst.getName() in visited:
                    raise Unreadable(f"chain {index} loops at {inst.getName()}")
                visited.add(inst.getName())
                length += 1
                net = inst.findITerm("QN").getNet()
                if net is None:
                    break
            elif len(next_flop) == 0 and len(latch) == 1:
                out = latch[0].getInst().findITerm("Q").getNet()
                ended = sorted(bterm.getName() for bterm in chain_ports(out)) if out else []
                break
            else:
                break
        lengths.append(length)
        checker.check(f"chain {index}", ended == [f"scan_out[{index}]"] and 0 < length <= CHAIN_MAX,
                      f"{length} flops, ends at {ended}")
    longest = max(lengths)
    balance = (longest - min(lengths)) / longest if longest else 1.0
    checker.check("chain balance", balance <= CHAIN_BALANCE, f"lengths {lengths}, spread {balance:.2%}")
    checker.check("every scan flop on a chain", len(visited) == len(flops),
                  f"{len(visited)} of {len(flops)}")


def check_top(checker, path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise Unreadable(f"cannot read {path}")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    parts = {}
    for index in range(8):
        inst = block.findInst(f"u_part{index}")
        if inst is None:
            raise Unreadable(f"top has no u_part{index}")
        parts[index] = inst
    orients = [parts[index].getOrient() for index in range(8)]
    checker.check("top orientations", orients == ["MY"] * 4 + ["R0"] * 4, f"{orients}")
    gaps = []
    for column in (range(0, 4), range(4, 8)):
        for lower, upper in zip(list(column)[:-1], list(column)[1:]):
            gaps.append((upper, (parts[upper].getBBox().yMin() - parts[lower].getBBox().yMax()) / scale))
    checker.check("top channels", all(0 <= gap <= CHANNEL_MAX_UM for _, gap in gaps),
                  ", ".join(f"below u_part{index} {gap:.2f} um" for index, gap in gaps))
    order = all(parts[index].getBBox().yMin() < parts[index + 1].getBBox().yMin()
                for index in (0, 1, 2, 4, 5, 6))
    west = all(parts[index].getBBox().xMax() < parts[index + 4].getBBox().xMin() for index in range(4))
    spine = (parts[4].getBBox().xMin() - parts[0].getBBox().xMax()) / scale
    checker.check("top arrangement", order and west,
                  f"0 and 4 south, 0-3 west; spine {spine:.2f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report")
    parser.add_argument("--allow-unstitched", action="store_true")
    parser.add_argument("--top-db", help="also check the top's partition placement")
    parser.add_argument("--abstract", help="the partition's LEF abstract: free M6 tracks for the top")
    parser.add_argument("--abstract-only", action="store_true",
                        help="check only the abstract's M6 tracks (a routed database)")
    args = parser.parse_args()

    checker = Checker()
    try:
        settings = read_settings(args.settings)
        check_settings(checker, settings)
        for path in [args.db] + [path for path in (args.top_db, args.abstract) if path]:
            if not os.path.isfile(path):
                raise Unreadable(f"no file {path}")
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.db) is None:
            raise Unreadable(f"cannot read {args.db}")
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None:
            raise Unreadable(f"{args.db} has no block")
        scale = block.getDbUnitsPerMicron()

        def um(value):
            return value / scale

        if args.abstract_only:
            if not args.abstract:
                raise Unreadable("--abstract-only without --abstract")
            check_abstract(checker, args.abstract, block)
            raise Done()
        core = check_outline(checker, block, settings, um)
        check_pins(checker, block, um)
        check_layers(checker, block, db.getTech())
        check_macros(checker, block, settings, core, um)
        check_scan(checker, block, settings, args.allow_unstitched)
        if args.top_db:
            check_top(checker, args.top_db)
        if args.abstract:
            check_abstract(checker, args.abstract, block)
    except Done:
        status = 1 if checker.failures else 0
    except Exception as error:  # anything unread is a failure, never a pass
        checker.lines.append(f"ERROR {type(error).__name__}: {error}")
        status = 2
    else:
        status = 1 if checker.failures else 0

    verdict = {0: "floorplan check passed", 1: f"floorplan check failed ({checker.failures})",
               2: "floorplan check could not run"}[status]
    text = "\n".join(checker.lines + [verdict]) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.stdout.flush()
    # OpenROAD's Python shell may swallow sys.exit, so leave through os
    os._exit(status)


if __name__ == "__main__":
    main()
