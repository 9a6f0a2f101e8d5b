#!/usr/bin/env python3

import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("changes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    changes = {}
    for number, line in enumerate(open(args.changes), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{args.changes}:{number}: not 'instance pin net'")
        changes.setdefault(fields[0], {})[fields[1]] = fields[2]

    text = open(args.netlist).read()
    declared = {name.lstrip("\\").strip() for name in re.findall(r"^\s*wire\s+(\\\S+ |\w+)", text, re.M)}
    new_nets = set()
    applied = 0

    def rewrite(match):
        nonlocal applied
        master, name, body = match.group(1), match.group(2), match.group(3)
        instance = name.lstrip("\\").strip()
        if instance not in changes:
            return match.group(0)
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)", body))
        for pin, net in changes.pop(instance).items():
            pins[pin] = escaped(net)
            applied += 1
            if net.startswith("eco_") and net not in declared:
                new_nets.add(net)
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        return f" {master} {name}({connections});"

    text = re.sub(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", rewrite, text, flags=re.M | re.S)
    if changes:
        sys.exit(f"instances not found: {' '.join(sorted(changes))}")
    wires = "".join(f" wire {net};\n" for net in sorted(new_nets))
    text = re.sub(r"(\n\s*wire )", "\n" + wires.rstrip("\n") + r"\1", text, count=1)
    with open(args.output, "w") as output:
        output.write(text)
    print(f"{applied} connections, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
