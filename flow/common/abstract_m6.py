"""Partition abstract: every layer obstructed whole, except M6, whose shapes stay as drawn.

The top routes its buses over the partition on the M6 tracks that the partition leaves free,
so those tracks must show in the abstract. Usage: abstract_m6.py BLOATED PLAIN OUT
"""
import sys

KEEP_LAYER = "M6"


def obstruction_rects(lines, layer_name):
    """RECT lines of one layer in the OBS section."""
    rects = []
    inside = False
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            inside = True
        elif inside and words[0] == "END":
            break
        elif inside and words[0] == "LAYER":
            layer = words[1]
        elif inside and layer == layer_name:
            if words[0] != "RECT":
                sys.exit(f"abstract_m6: {layer_name} obstruction is not a RECT: {line.strip()}")
            rects.append(line)
    if not inside:
        sys.exit("abstract_m6: no OBS section")
    return rects


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: abstract_m6.py BLOATED PLAIN OUT")
    bloated = open(sys.argv[1]).read().splitlines(keepends=True)
    plain = open(sys.argv[2]).read().splitlines(keepends=True)
    drawn = obstruction_rects(plain, KEEP_LAYER)
    if not obstruction_rects(bloated, KEEP_LAYER):
        sys.exit(f"abstract_m6: the bloated abstract has no {KEEP_LAYER} obstruction")

    out = []
    inside = False
    layer = None
    for line in bloated:
        words = line.split()
        if words and words[0] == "OBS":
            inside = True
        elif inside and words and words[0] == "END":
            inside = False
        elif inside and words and words[0] == "LAYER":
            layer = words[1]
            out.append(line)
            if layer == KEEP_LAYER:
                out.extend(drawn)
            continue
        if inside and layer == KEEP_LAYER:
            continue
        out.append(line)
    with open(sys.argv[3], "w") as handle:
        handle.writelines(out)
    print(f"abstract_m6: {len(drawn)} {KEEP_LAYER} obstructions as drawn")


if __name__ == "__main__":
    main()
