#!/usr/bin/env python3
import re
import sys


def main():
    names = set(sys.argv[1:])
    if not names:
        sys.exit("usage: remove_ports.py PORT.. < netlist.v > copy.v")
    text = sys.stdin.read()

    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("remove_ports.py: no module header found")
    ports = [port.strip() for port in header.group(2).split(",")]
    kept = [port for port in ports if port not in names]
    missing = names - set(ports)
    if missing:
        sys.exit("remove_ports.py: no such port: " + " ".join(sorted(missing)))
    start, end = header.span(2)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + name + ";", text)
        if count != 1:
            sys.exit("remove_ports.py: output declaration of %s not found exactly once" % name)

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
