#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
from decimal import Decimal

# Statements of a PIN that carry no place or shape.
IGNORED = {"USE", "SHAPE", "PROPERTY", "TAPERRULE", "NETEXPR", "MUSTJOIN",
           "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


def um(text):
    value = format(Decimal(text).quantize(Decimal("0.001")), "f")
    return value.rstrip("0").rstrip(".") if "." in value else value


# Statements that open or close a block end without a semicolon.
OPENERS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "SITE"}


def statements(path):
    """Each statement of the LEF as its list of words, with its line number."""
    pending = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if not pending:
                start = number
                if words[0] in OPENERS and not words[-1].endswith(";"):
                    yield number, words
                    continue
            pending += words
            if pending[-1].endswith(";"):
                last = pending[-1][:-1]
                yield start, pending[:-1] + ([last] if last else [])
                pending = []
    if pending:
        sys.exit(f"ERROR: {path}:{start}: statement without its semicolon")


def read_lef(path, macro_name):
    macros = {}
    macro = pin = layer = None
    in_port = in_obs = in_skip = False
    for number, words in statements(path):
        keyword = words[0]
        if in_skip:
            if words == ["END", "UNITS"] or words == ["END", "PROPERTYDEFINITIONS"]:
                in_skip = False
            continue
        if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            in_skip = True
        elif keyword == "MACRO":
            macro = {"size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "END":
            if in_port or in_obs:
                in_port = in_obs = False
            elif pin is not None and words[1:] == [pin["name"]]:
                pin = None
            elif pin is None and len(words) == 2 and words[1] in macros:
                macro = None
            else:
                sys.exit(f"ERROR: {path}:{number}: unexpected {' '.join(words)}")
        elif in_obs:
            continue
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                sys.exit(f"ERROR: {path}:{number}: cannot read {' '.join(words)}")
            macro["size"] = (um(words[1]), um(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "shapes": {}}
            macro["pins"][words[1]] = pin
        elif pin is None:
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "PORT":
            in_port = True
            layer = None
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword in ("RECT", "POLYGON") and layer is not None:
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if keyword == "RECT" and len(values) != 4 or len(values) % 2:
                sys.exit(f"ERROR: {path}:{number}: cannot read {' '.join(words)}")
            pin["shapes"].setdefault(layer, []).append((keyword, tuple(Decimal(value) for value in values)))
        elif keyword in IGNORED or keyword.startswith("ANTENNA"):
            continue
        else:
            sys.exit(f"ERROR: {path}:{number}: cannot read {' '.join(words)} in pin {pin['name']}")
    if macro_name is None:
        if len(macros) != 1:
            sys.exit(f"ERROR: {path} holds {len(macros)} macros, name one with --macro")
        macro_name = next(iter(macros))
    if macro_name not in macros or macros[macro_name]["size"] is None:
        sys.exit(f"ERROR: {path} has no macro {macro_name} with a SIZE")
    return macro_name, macros[macro_name]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shape_text(shape):
    keyword, values = shape
    text = " ".join(um(value) for value in values)
    return f"({text})" if keyword == "RECT" else f"[{text}]"


def table(macro_name, macro):
    width, height = macro["size"]
    lines = [f"size {macro_name} {width} x {height}"]
    for name in sorted(macro["pins"], key=natural):
        pin = macro["pins"][name]
        if not pin["shapes"]:
            lines.append(f"{name} {pin['direction']} - -")
        for layer in sorted(pin["shapes"]):
            shapes = " ".join(shape_text(shape) for shape in sorted(pin["shapes"][layer], key=lambda shape: shape[1]))
            lines.append(f"{name} {pin['direction']} {layer} {shapes}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro")
    parser.add_argument("--origin", help="where the LEF comes from, for the generated-by line")
    parser.add_argument("--against", help="table to compare with")
    arguments = parser.parse_args()

    macro_name, macro = read_lef(arguments.lef, arguments.macro)
    lines = table(macro_name, macro)

    if arguments.against is None:
        if arguments.origin:
            print(f"# Generated by scripts/lef_pins.py from {arguments.origin}")
        print("# pin direction layer rectangles (x0 y0 x1 y1 in um)")
        print("\n".join(lines))
        return

    with open(arguments.against) as handle:
        wanted = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    if lines == wanted:
        print(f"PINS PASS: {len(macro['pins'])} pins and the size of {macro_name} in {arguments.lef} "
              f"as in {arguments.against}")
        return
    sys.stdout.writelines(line + "\n" for line in difflib.unified_diff(
        wanted, lines, arguments.against, arguments.lef, n=0, lineterm=""))
    missing = len(set(wanted) - set(lines))
    new = len(set(lines) - set(wanted))
    print(f"PINS FAIL: {arguments.lef} lacks {missing} lines of {arguments.against} and has {new} of its own")
    sys.exit(1)


if __name__ == "__main__":
    main()
