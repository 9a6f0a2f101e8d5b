#!/usr/bin/env python3
"""Write the block's pin table, by edge and layer, as reStructuredText.

Reads the PINS and DIEAREA sections of a routed DEF and groups the signal
pins by bus, edge and layer, with the span that each group takes along its
edge. The edges of the L-shaped outline are named by the side that they face;
the notch's two inner edges are named as such.

    pin_table.py DEF RUN OUT.rst
"""
import re
import sys
from collections import defaultdict

# Pins are set back from the outline by up to the wide-metal spacing.
EDGE_TOLERANCE_UM = 0.2


def read_def(path):
    units = None
    outline = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif outline is None and line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                outline = [(int(x), int(y)) for x, y in points]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                words = line.split()
                if not words:
                    continue
                if words[0] == "-":
                    current = {"name": words[1], "special": "SPECIAL" in words,
                               "direction": None, "layer": None, "at": None}
                    if "DIRECTION" in words:
                        current["direction"] = words[words.index("DIRECTION") + 1]
                    pins.append(current)
                elif words[:2] == ["+", "LAYER"] and current["layer"] is None:
                    current["layer"] = words[2]
                elif words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                    current["at"] = (int(words[3]), int(words[4]))
                elif "DIRECTION" in words and current is not None:
                    current["direction"] = words[words.index("DIRECTION") + 1]
    if units is None or outline is None:
        sys.exit(f"ERROR: {path} has no UNITS or DIEAREA")
    if not pins:
        sys.exit(f"ERROR: {path} has no PINS")
    return units, outline, pins


def outline_edges(outline):
    """Each edge as (name, axis, position, low, high) in DEF units."""
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    edges = []
    for index, (x0, y0) in enumerate(outline):
        x1, y1 = outline[(index + 1) % len(outline)]
        if x0 == x1:
            low, high = sorted((y0, y1))
            if x0 == min(xs):
                name = "west"
            elif x0 == max(xs):
                name = "east"
            else:
                name = "notch west side"
            edges.append((name, "x", x0, low, high))
        else:
            low, high = sorted((x0, x1))
            if y0 == min(ys):
                name = "south"
            elif y0 == max(ys):
                name = "north"
            else:
                name = "notch south side"
            edges.append((name, "y", y0, low, high))
    return edges


def edge_of(at, edges, tolerance):
    x, y = at
    for name, axis, position, low, high in edges:
        if axis == "x" and abs(x - position) <= tolerance and low - tolerance <= y <= high + tolerance:
            return name, y
        if axis == "y" and abs(y - position) <= tolerance and low - tolerance <= x <= high + tolerance:
            return name, x
    return None, None


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, run, out_path = sys.argv[1:]
    units, outline, pins = read_def(def_path)
    edges = outline_edges(outline)
    tolerance = EDGE_TOLERANCE_UM * units
    groups = defaultdict(list)
    supplies = defaultdict(set)
    for pin in pins:
        if pin["special"]:
            supplies[pin["name"]].add(pin["layer"])
            continue
        if pin["at"] is None or pin["layer"] is None:
            sys.exit(f"ERROR: pin {pin['name']} has no placement or layer")
        edge, along = edge_of(pin["at"], edges, tolerance)
        if edge is None:
            sys.exit(f"ERROR: pin {pin['name']} at {pin['at']} is on no edge of the outline")
        bus, bit = bus_of(pin["name"])
        groups[(bus, edge, pin["layer"], pin["direction"])].append((bit, along))

    order = {"west": 0, "south": 1, "east": 2, "north": 3, "notch west side": 4, "notch south side": 5}
    rows = []
    for (bus, edge, layer, direction), members in groups.items():
        bits = [bit for bit, _ in members if bit is not None]
        positions = sorted(along for _, along in members)
        width = f"[{max(bits)}:{min(bits)}]" if bits else ""
        span = f"{positions[0] / units:.3f}" if len(positions) == 1 else \
            f"{positions[0] / units:.3f} to {positions[-1] / units:.3f}"
        rows.append((order[edge], positions[0], edge, bus + width, direction.lower(), layer,
                     str(len(members)), span))
    rows.sort()

    signal_count = sum(len(members) for members in groups.values())
    lines = [
        f".. Generated by scripts/pin_table.py from the routed DEF of layout {run};",
        "   do not edit. Regenerate with: make doc-pins",
        "",
        ".. list-table:: Signal pins of kf_top by edge and layer, layout " + run +
        f" ({signal_count} pins). Positions are along the edge in um, x on",
        "   the south and north sides, y on the west and east sides.",
        "   :header-rows: 1",
        "",
        "   * - edge",
        "     - pins",
        "     - direction",
        "     - layer",
        "     - count",
        "     - position (um)",
    ]
    for _, _, edge, name, direction, layer, count, span in rows:
        lines += [f"   * - {edge}", f"     - ``{name}``", f"     - {direction}", f"     - {layer}",
                  f"     - {count}", f"     - {span}"]
    lines.append("")
    if supplies:
        described = ", ".join(f"``{name}`` on {', '.join(sorted(layers))}" for name, layers in sorted(supplies.items()))
        lines.append(f"Supply pins: {described}.")
        lines.append("")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
