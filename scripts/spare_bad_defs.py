#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# DEF ENTRIES
# Sections whose entries start with "-" and end with ";", possibly over
# several lines.
ENTRY_SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS")


def read_def(path):
    """The DEF as a list of plain lines and (section, name, lines) entries."""
    parts = []
    section = None
    entry = None
    for line in Path(path).read_text().splitlines(keepends=True):
        words = line.split()
        if entry is not None:
            entry[2].append(line)
            if line.rstrip().endswith(";"):
                parts.append(entry)
                entry = None
            continue
        if words and words[0] in ENTRY_SECTIONS:
            section = words[0]
        elif words[:2] == ["END", section]:
            section = None
        elif section and words and words[0] == "-":
            entry = (section, words[1], [line])
            if line.rstrip().endswith(";"):
                parts.append(entry)
                entry = None
            continue
        parts.append(line)
    if entry is not None:
        raise SystemExit(f"ERROR: {path} ends inside the entry {entry[1]}")
    return parts


def write_def(parts, path):
    counts = {}
    for part in parts:
        if isinstance(part, tuple):
            counts[part[0]] = counts.get(part[0], 0) + 1
    with open(path, "w") as handle:
        for part in parts:
            if isinstance(part, tuple):
                handle.writelines(part[2])
                continue
            words = part.split()
            if len(words) == 3 and words[0] in ENTRY_SECTIONS and words[2] == ";":
                part = f"{words[0]} {counts.get(words[0], 0)} ;\n"
            handle.write(part)


def pin_pattern(instance, pin=r"\S+"):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + pin + r"\s*\)[ \t]?")


def net_pins(lines):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(lines))


def add_pins(lines, pins):
    text = "".join(f" ( {instance} {pin} )" for instance, pin in pins)
    lines = list(lines)
    lines[0] = re.sub(r"^(\s*-\s+\S+)", lambda head: head.group(1) + text, lines[0], count=1)
    return lines


# BAD INPUTS
def take_island(parts, island):
    """Every cell of the island goes, with its own nets and its pins on
    others. The scan chain is closed over the island's flop, as a stitch
    without it would have left it."""
    prefix = f"spare_{island}_"
    cells = re.compile(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)[ \t]?")
    scan_in = None
    scan_out = None
    for part in parts:
        if isinstance(part, tuple) and part[0] == "NETS":
            for instance, pin in net_pins(part[2]):
                if instance.startswith(prefix) and pin == "SI":
                    scan_in = part[1]
                elif instance.startswith(prefix) and pin == "QN":
                    scan_out = part
    followers = []
    if scan_out is not None:
        followers = [pin for pin in net_pins(scan_out[2]) if not pin[0].startswith(prefix)]

    kept = []
    taken = 0
    for part in parts:
        if isinstance(part, tuple):
            section, name, lines = part
            if section == "COMPONENTS" and name.startswith(prefix):
                taken += 1
                continue
            if section == "NETS" and (name.startswith(prefix) or part is scan_out):
                continue
            if section in ("NETS", "SPECIALNETS"):
                lines = [cells.sub("", line) for line in lines]
            if section == "NETS" and name == scan_in:
                lines = add_pins(lines, followers)
            part = (section, name, lines)
        kept.append(part)
    if taken == 0:
        raise SystemExit(f"ERROR: no cells named {prefix}*")
    return kept, taken


def move_pin(parts, instance, pin, net):
    """The pin leaves its net for the given one."""
    pattern = pin_pattern(instance, re.escape(pin))
    moved = []
    left = None
    for part in parts:
        if isinstance(part, tuple) and part[0] == "NETS" and any(pattern.search(line) for line in part[2]):
            left = part[1]
            part = (part[0], part[1], [pattern.sub("", line) for line in part[2]])
        moved.append(part)
    joined = False
    for index, part in enumerate(moved):
        if isinstance(part, tuple) and part[0] == "NETS" and part[1] == net:
            moved[index] = (part[0], part[1], add_pins(part[2], [(instance, pin)]))
            joined = True
    if left is None or not joined:
        raise SystemExit(f"ERROR: cannot move {instance}/{pin} onto {net}")
    return moved, left


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--island", type=int, default=17)
    parser.add_argument("--pin", nargs=2, default=["spare_1_nand2x1_r_0", "A"])
    parser.add_argument("--net", default="spare_0_tie_net")
    arguments = parser.parse_args()

    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    parts = read_def(arguments.def_file)

    bad, taken = take_island(parts, arguments.island)
    write_def(bad, out_dir / "no_island.def")
    print(f"no_island.def: island {arguments.island} taken out, {taken} cells")

    bad, left = move_pin(parts, *arguments.pin, arguments.net)
    write_def(bad, out_dir / "off_tie.def")
    print(f"off_tie.def: {'/'.join(arguments.pin)} moved from {left} to {arguments.net}")


if __name__ == "__main__":
    main()
