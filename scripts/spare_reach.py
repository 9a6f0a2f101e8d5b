#!/usr/bin/env python3
import argparse
import math
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups()[1:])
        rows.append((x, y, x + count * step))
    blockages = []
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT( \+ SOFT)?[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section.group(0)):
            if not match.group(1):
                blockages.append(tuple(int(value) for value in match.groups()[1:]))
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    places = {}
    for name, x, y in re.findall(r"\n\s+- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        places[name] = (int(x), int(y))
    return units, rows, blockages, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--step", type=float, default=1.0, help="sample step along a row, um")
    parser.add_argument("--units", nargs="*", default=[], help="instance name prefixes of units")
    arguments = parser.parse_args()

    units, rows, blockages, places = read_def(arguments.def_file)
    # Islands by the mean place of their cells
    members = {}
    for name, place in places.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            members.setdefault(match.group(1), []).append(place)
    islands = [(sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells))
               for cells in members.values()]
    if not islands:
        sys.exit(f"ERROR: no spare island in {arguments.def_file}")
    row_height = rows[1][1] - rows[0][1] if len(rows) > 1 else 0

    worst = [0.0] * 4
    points = 0
    step = int(arguments.step * units)
    for x0, y0, x1 in rows:
        y = y0 + row_height // 2
        for x in range(x0, x1, step):
            if any(bx0 <= x < bx1 and by0 <= y < by1 for bx0, by0, bx1, by1 in blockages):
                continue
            points += 1
            nearest = sorted(math.hypot(x - ix, y - iy) for ix, iy in islands)[:4]
            for rank, distance in enumerate(nearest):
                worst[rank] = max(worst[rank], distance / units)
    if points == 0:
        sys.exit("ERROR: no sample point in the rows")
    print(f"REACH {len(islands)} islands, {points} points: nearest to fourth island within "
          + ", ".join(f"{distance:.1f}" for distance in worst) + " um")

    for prefix in arguments.units:
        cells = [place for name, place in places.items() if name.startswith(prefix)]
        if not cells:
            sys.exit(f"ERROR: no instance named {prefix}*")
        cx = sum(place[0] for place in cells) / len(cells)
        cy = sum(place[1] for place in cells) / len(cells)
        distances = sorted(math.hypot(cx - ix, cy - iy) / units for ix, iy in islands)
        within = sum(1 for distance in distances if distance <= 40.0)
        print(f"UNIT {prefix} centre ({cx / units:.1f}, {cy / units:.1f}) um, {len(cells)} cells: "
              f"{within} islands within 40 um, fourth at {distances[3]:.1f} um")


if __name__ == "__main__":
    main()
