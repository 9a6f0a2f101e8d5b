"""Sorts a layout's hold buffers by the pins that they pad and the paths into those pins."""
import argparse
import collections
import re
import sys


def read_paths(path_file):
    """Worst hold path of each mode into each padded pin."""
    paths = collections.defaultdict(list)
    endpoint = None
    previous_pin = None
    current = None
    block = None
    for line in open(path_file):
        line = line.rstrip("\n")
        if line.startswith("BUFFER "):
            endpoint = line.split(" ", 1)[1]
            continue
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "start_kind": line.split("(", 1)[1], "lines": [], "blocks": []}
            block = None
            continue
        if current is None:
            continue
        if line.startswith("Mode: "):
            current["mode"] = line.split()[1]
        elif line.startswith("Corner: "):
            current["corner"] = line.split()[1]
        elif re.match(r"^\s*[-\d.]+\s+[-\d.]+\s+clock \S+ \((rise|fall) edge\)", line):
            block = []
            current["blocks"].append(block)
            current.setdefault("clocks", []).append(line.split("clock ")[1].split()[0])
            current.setdefault("edges", []).append(float(line.split()[1]))
        elif re.match(r"^\s*[-\d.]+\s+slack", line):
            current["slack"] = float(line.split()[0])
            paths[endpoint].append(current)
            current = None
            block = None
        elif block is not None:
            block.append(line)
            if line.strip().endswith("data arrival time") and len(current["blocks"]) == 1:
                current["end_pin"] = previous_pin
            fields = line.split()
            if len(fields) >= 4 and fields[2] in ("^", "v"):
                previous_pin = fields[3]
    return paths


def number_before(lines, pattern):
    """Time of the line that precedes the first line matching pattern."""
    previous = None
    for line in lines:
        if re.search(pattern, line):
            return previous
        fields = line.split()
        if len(fields) >= 2 and re.match(r"^-?[\d.]+$", fields[1]):
            previous = float(fields[1])
    return None


def increment(lines, label):
    for line in lines:
        if line.strip().endswith(label):
            return float(line.split()[0])
    return 0.0


def analyse(path):
    """Launch and capture clock latencies, and the share of the uncommon clock
    path under the early and late derates."""
    launch, capture = path["blocks"][0], path["blocks"][1]
    start = path["start"]
    if "input port" in path["start_kind"]:
        launch_latency = number_before(launch, r"input external delay")
    else:
        launch_latency = number_before(launch, re.escape(start) + r"/(Q|QN|QN?\b)")
        if launch_latency is None:
            launch_latency = number_before(launch, re.escape(start) + "/")
    capture_latency = number_before(capture, r"(clock uncertainty|output external delay|library hold time)")
    if launch_latency is not None:
        launch_latency -= path["edges"][0]
    if capture_latency is not None:
        capture_latency -= path["edges"][1]
    crpr = increment(capture, "clock reconvergence pessimism")
    uncertainty = increment(capture, "clock uncertainty")
    derate = None
    if launch_latency is not None and capture_latency is not None:
        derate = (capture_latency - launch_latency + crpr) - (capture_latency / 1.05 - launch_latency / 0.95)
    return {"launch": launch_latency, "capture": capture_latency, "crpr": crpr,
            "uncertainty": uncertainty, "derate": derate}


def pin_class(endpoint, path, level):
    pin = endpoint.rsplit("/", 1)[-1] if "/" in endpoint else None
    start = path["start"]
    from_port = "input port" in path["start_kind"]
    clocks = "/".join(sorted(set(path.get("clocks", []))))
    if from_port:
        origin = start.split("[")[0]
    elif re.match(r"u_tile\d+$", start):
        origin = "tile"
    else:
        origin = "register"
    if pin is None:
        return "output port " + endpoint.split("[")[0] + " from " + origin, clocks
    inst = endpoint.rsplit("/", 1)[0]
    if level == "top" and re.match(r"u_tile\d+$", inst):
        kind = "tile pin " + pin.split("[")[0]
    elif pin == "SI":
        kind = "scan link from " + origin
    elif pin in ("D",):
        kind = "data from " + origin
    else:
        kind = "pin " + pin.split("[")[0] + " from " + origin
    return kind, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sort_dir")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--stages", nargs="*", default=[], help="STAGE=DEF, in flow order")
    args = parser.parse_args()

    paths = read_paths(args.sort_dir + "/paths.txt")
    born = {}
    for item in args.stages:
        stage, def_file = item.split("=", 1)
        names = set()
        inside = False
        for line in open(def_file):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*- (hold\S+)", line)
                if match:
                    names.add(match.group(1))
        for name in names:
            born.setdefault(name, stage)

    classes = collections.OrderedDict()
    unparsed = []
    padded = set()
    for line in open(args.sort_dir + "/buffers.txt"):
        name = line.split()[0]
        buffer_paths = paths.get(name, [])
        if not buffer_paths:
            key = ("no hold path", "-", "-", "-")
            figures = {"derate": None, "uncertainty": None}
        else:
            worst = min(buffer_paths, key=lambda path: path["slack"])
            figures = analyse(worst)
            end = worst.get("end_pin")
            if end is None or figures["launch"] is None or figures["capture"] is None:
                unparsed.append(name)
                continue
            padded.add(end)
            kind, clocks = pin_class(end, worst, args.level)
            modes = sorted(set(path["mode"] for path in buffer_paths if path["slack"] - worst["slack"] < 1.0))
            key = (kind, clocks, "+".join(modes), worst["corner"])
        entry = classes.setdefault(key, {"buffers": 0, "stages": collections.Counter(), "derate": [],
                                         "uncertainty": set(), "endpoints": set()})
        entry["buffers"] += 1
        entry["stages"][born.get(name, "?")] += 1
        if figures["derate"] is not None:
            entry["derate"].append(figures["derate"])
            entry["uncertainty"].add(figures["uncertainty"])
        if buffer_paths:
            entry["endpoints"].add(end)
    missing = classes.get(("no hold path", "-", "-", "-"), {"buffers": 0})["buffers"]
    endpoint_info = padded

    total = sum(entry["buffers"] for entry in classes.values())
    print(f"{args.level}: {total} hold buffers, {len(endpoint_info)} padded pins, "
          f"{missing} buffers without a timed pin, {len(unparsed)} paths unparsed")
    header = f"{'pins padded':34} {'clock':16} {'mode':11} {'corner':11} {'buffers':>7} {'pins':>5} {'derate ps':>9} {'unc ps':>7}  stages"
    print(header)
    for key, entry in sorted(classes.items(), key=lambda item: -item[1]["buffers"]):
        derates = [value for value in entry["derate"] if value is not None]
        mean = sum(derates) / len(derates) if derates else float("nan")
        stages = " ".join(f"{stage}:{count}" for stage, count in sorted(entry["stages"].items()))
        uncertainty = "/".join(f"{value:g}" for value in sorted(entry["uncertainty"]))
        print(f"{key[0]:34} {key[1]:16} {key[2]:11} {key[3]:11} {entry['buffers']:7d} "
              f"{len(entry['endpoints']):5d} {mean:9.1f} {uncertainty:>7}  {stages}")
    if unparsed:
        print("unparsed: " + " ".join(unparsed[:5]))
        sys.exit(1)


if __name__ == "__main__":
    main()
