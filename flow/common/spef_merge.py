"""Parasitics for an ECO step on a partly routed database.

usage: spef_merge.py EXTRACTED ESTIMATED NETS OUT

EXTRACTED is the extraction of the step's input database (flow/common/extract.tcl), which has
no entry for the nets that an earlier step left without wires. ESTIMATED is the same session's
global-route estimate of every net (estimate_parasitics -global_routing -spef_file). NETS lists
the nets without wires, one name a line, as the database spells them. OUT gets EXTRACTED with
ESTIMATED's entry of each listed net appended, its index references written out as names.

read_spef drops every net's parasitics that its file does not name: on top_eco_1's setup step
the nets without wires were timed with no wire at all (wire capacitance 0.000), and the step
read setup at SS +8.9 ps where global-route estimates of the same nets read -43.6 ps
(runs/top_eco_1.rst). A listed net that ESTIMATED lacks or that EXTRACTED already has, name
conventions that differ between the files, a unit or a line that the script does not know,
stop it with an error.
"""
import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")
# Names must be written alike; capacitance and resistance are scaled to the extraction's units
# (OpenROAD's estimate is written in FF and KOHM, its extraction in PF and OHM)
SAME_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
UNITS = {"*C_UNIT": {"PF": 1e-12, "FF": 1e-15}, "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}
REF = re.compile(r"\*(\d+)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Header units, index -> escaped name, and the D_NET sections by escaped net name."""
    header = {}
    names = {}
    sections = {}
    with open(path) as spef:
        lines = spef.read().split("\n")
    i = 0
    in_map = False
    while i < len(lines):
        line = lines[i]
        words = line.split()
        if not words:
            i += 1
            continue
        if words[0] in HEADER_KEYS:
            header[words[0]] = " ".join(words[1:])
        elif words[0] == "*NAME_MAP":
            in_map = True
        elif words[0] == "*D_NET":
            in_map = False
            start = i
            while i < len(lines) and lines[i].strip() != "*END":
                i += 1
            if i == len(lines):
                sys.exit(f"spef_merge: {path}: *D_NET {words[1]} has no *END")
            ref = words[1]
            match = REF.fullmatch(ref)
            name = names[match.group(1)] if match else ref
            sections[name] = lines[start:i + 1]
        elif in_map and REF.fullmatch(words[0]):
            names[words[0][1:]] = words[1]
        elif words[0].startswith("*") and words[0] not in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR",
                                                              "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                                                              "*L_UNIT", "*PORTS", "*POWER_NETS",
                                                              "*GROUND_NETS"):
            sys.exit(f"spef_merge: {path}:{i + 1}: line not understood: {line[:80]}")
        i += 1
    return header, names, sections


def unit_value(header, key, path):
    words = header.get(key, "").split()
    if len(words) != 2 or words[1] not in UNITS[key]:
        sys.exit(f"spef_merge: {path}: {key} not understood: {header.get(key)}")
    return float(words[0]) * UNITS[key][words[1]]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    extracted, estimated, nets_file, out = sys.argv[1:]
    ext_header, _, ext_sections = read_spef(extracted)
    est_header, est_names, est_sections = read_spef(estimated)
    for key in SAME_KEYS:
        if ext_header.get(key) != est_header.get(key):
            sys.exit(f"spef_merge: {key} differs: {ext_header.get(key)} in {extracted}, "
                     f"{est_header.get(key)} in {estimated}")
    scale = {key: unit_value(est_header, key, estimated) / unit_value(ext_header, key, extracted)
             for key in UNITS}
    with open(nets_file) as listing:
        # The database escapes some names' brackets (part_bist_done\[2\]); SPEF escapes others
        wanted = [unescape(line.strip()) for line in listing if line.strip()]
    if len(set(wanted)) != len(wanted):
        sys.exit(f"spef_merge: {nets_file}: names that differ only by escapes")
    ext_plain = {unescape(name) for name in ext_sections}
    est_by_plain = {unescape(name): name for name in est_sections}
    if len(est_by_plain) != len(est_sections):
        sys.exit(f"spef_merge: {estimated}: net names that differ only by escapes")
    missing = [name for name in wanted if name not in est_by_plain]
    if missing:
        sys.exit(f"spef_merge: {len(missing)} nets without wires have no estimate, first {missing[:5]}")
    both = [name for name in wanted if name in ext_plain]
    if both:
        sys.exit(f"spef_merge: {len(both)} nets listed as without wires are in the extraction, "
                 f"first {both[:5]}")

    def converted(section):
        """The section with names for index references and values in the extraction's units."""
        lines = []
        part = None
        for line in section:
            line = REF.sub(lambda m: est_names[m.group(1)], line)
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                words[2] = f"{float(words[2]) * scale['*C_UNIT']:.6g}"
            elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                part = words[0]
            elif words[0].startswith("*") and part == "*CONN":
                pass
            elif part == "*CAP":
                words[-1] = f"{float(words[-1]) * scale['*C_UNIT']:.6g}"
            elif part == "*RES":
                words[-1] = f"{float(words[-1]) * scale['*R_UNIT']:.6g}"
            else:
                sys.exit(f"spef_merge: {estimated}: line not understood: {line[:80]}")
            lines.append(" ".join(words))
        return lines

    with open(extracted) as src, open(out, "w") as dst:
        dst.write(src.read().rstrip("\n") + "\n\n")
        for name in wanted:
            dst.write("\n".join(converted(est_sections[est_by_plain[name]])) + "\n\n")
    print(f"spef_merge: {len(wanted)} nets from {estimated} added to {len(ext_sections)} extracted")


if __name__ == "__main__":
    main()
