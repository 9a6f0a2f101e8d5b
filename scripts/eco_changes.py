#!/usr/bin/env python3

import argparse
import collections
import re
import sys

# NETS OF THE RELEASED TOP (layout TR30)
# Node 0's word register holds the address in bits 40:32 and the read flag in
# bit 47. The netlist keeps most of these bits in both polarities.
ADDRESS_34_35_38_39_ZERO = "_14443_", "_14429_"    # AND2 of the inverted outputs
ADDRESS_33_ZERO = "_01660_"                         # word[33] QN
ADDRESS_36_ONE = "_14428_"
ADDRESS_37_ONE = "_14452_"
ADDRESS_40_ONE = "_14940_"
ADDRESS_32_ONE = "_14432_"
NODE_WORD_MINE = "_14425_"                          # valid, not done, node field 0
WORD_READ = "_14420_"
WORD_WRITE = "_01674_"                              # word[47] QN
WORD_DATA_0 = "_14507_"
NODE_RESET = "net2028"                              # node_rst_n QN through buffers, active high
QUALITY_ANSWER_OWN = "u_ring_node.u_quality_register/_051_"   # 0x001 or 0x025 answered by the quality register
STATUS_GATE = "u_ring_node.u_quality_register/_295_"          # AND3 into ring_out_data[45]
DATA_0_NEXT = "_14510_"                                         # ring_out_data[0] D
ENABLE_N = "spare_1_sdfhx1_r_0_scan_out"

# Per stream: the hit valid register's QN, the quality bits' QN, the take
# gate and its valid pin, and whether that pin reads the valid bit inverted.
STREAMS = [
    ("_07324_", ["_04628_", "_04629_", "_04630_", "_04631_"], "_30478_", "A", True),
    ("_06386_", ["_04660_", "_04661_", "_04662_", "_04663_"], "_31432_", "C", False),
    ("_06387_", ["_04692_", "_04693_", "_04694_", "_04695_"], "_32384_", "C", True),
    ("_06388_", ["_04724_", "_04725_", "_04726_", "_04727_"], "_30953_", "C", False),
    ("_06389_", ["_04756_", "_04757_", "_04758_", "_04759_"], "_31904_", "C", False),
    ("_06390_", ["_04788_", "_04789_", "_04790_", "_04791_"], "_32857_", "C", True),
]

# Islands of each stream: the zero-quality decode beside the quality
# registers, the take term beside the take gate. A decode far from its take
# gate drives the distance through the island's strong buffer.
DECODE_ISLAND = [33, 22, 34, 24, 25, 37]
TERM_ISLAND = [33, 22, 23, 5, 4, 34]
DECODE_BUFFERED = [False, False, False, True, True, True]

# Repeaters of the enable on its way from node 0 to the take gates
ENABLE_ISLANDS = [1, 21]


def spare(island, kind, number=0):
    return f"spare_{island}_{kind}_r_{number}"


def gates():
    """(instance, pin, net after, reason) for every connection of the fix."""
    rows = []

    def gate(instance, pins, reason):
        for pin, net in pins.items():
            rows.append((instance, pin, net, reason))

    # ADDRESS 0x002 AT NODE 0
    gate(spare(14, "nand2x1", 0), {"A": ADDRESS_34_35_38_39_ZERO[0], "B": ADDRESS_34_35_38_39_ZERO[1], "Y": "eco_check_address_a"},
         "address bits 34, 35, 38, 39 not all zero")
    gate(spare(14, "nor2x1", 0), {"A": "eco_check_address_a", "B": ADDRESS_33_ZERO, "Y": "eco_check_address_b"},
         "bits 34, 35, 38, 39 zero and bit 33 one")
    gate(spare(14, "nor2x1", 1), {"A": ADDRESS_36_ONE, "B": ADDRESS_37_ONE, "Y": "eco_check_address_c"},
         "bits 36 and 37 zero")
    gate(spare(14, "nand2x1", 1), {"A": "eco_check_address_b", "B": "eco_check_address_c", "Y": "eco_check_address_f"},
         "not (bits 39 to 33 at 0x002)")
    gate(spare(17, "nor2x1", 0), {"A": ADDRESS_40_ONE, "B": ADDRESS_32_ONE, "Y": "eco_check_address_d"},
         "bits 40 and 32 zero")
    gate(spare(17, "nand2x1", 0), {"A": "eco_check_address_d", "B": NODE_WORD_MINE, "Y": "eco_check_address_e"},
         "not (node 0's word with bits 40 and 32 zero)")
    gate(spare(0, "nor2x1", 0), {"A": "eco_check_address_f", "B": "eco_check_address_e", "Y": "eco_check_hit"},
         "node 0's word at 0x002")

    # ANSWER
    gate(spare(0, "nor2x1", 1), {"A": QUALITY_ANSWER_OWN, "B": "eco_check_hit", "Y": "eco_check_status"},
         "status 0 at 0x002")
    rows.append((STATUS_GATE, "C", "eco_check_status", "status 0 at 0x002"))
    gate(spare(0, "nand2x1", 0), {"A": "eco_check_hit", "B": WORD_READ, "Y": "eco_check_read_n"},
         "read of 0x002, inverted")
    gate(spare(0, "nand2x1", 1), {"A": "eco_check_read_n", "B": DATA_0_NEXT, "Y": "eco_check_data_keep_n"},
         "data bit 0 as before unless 0x002 is read")
    gate(spare(0, "oai21x1", 0), {"A1": "eco_check_read_n", "A2": "eco_check_enable_n", "B": "eco_check_data_keep_n",
                                  "Y": "eco_check_data_0"},
         "data bit 0: the enable on a read of 0x002")
    rows.append(("u_ring_node.ring_out_data[0]$_DFF_P_", "D", "eco_check_data_0", "data bit 0 of the answer"))

    # ENABLE REGISTER
    gate(spare(1, "nand2x1", 0), {"A": "eco_check_hit", "B": WORD_WRITE, "Y": "eco_check_write_n"},
         "write of 0x002, inverted")
    gate(spare(1, "nand2x1", 1), {"A": "eco_check_write_n", "B": ENABLE_N, "Y": "eco_check_hold_n"},
         "hold the enable unless written")
    gate(spare(1, "oai21x1", 0), {"A1": "eco_check_write_n", "A2": WORD_DATA_0, "B": "eco_check_hold_n",
                                  "Y": "eco_check_next_n"},
         "next enable, inverted")
    gate(spare(1, "nor2x1", 0), {"A": "eco_check_next_n", "B": NODE_RESET, "Y": "eco_check_next"},
         "synchronous reset from node 0's registered reset")
    gate(spare(1, "sdfhx1", 0), {"D": "eco_check_next"}, "the enable register, QN the enable inverted")
    gate(spare(1, "invx1", 0), {"A": ENABLE_N, "Y": "eco_check_enable"}, "the enable")

    # The register's own output stays local: it is an SDFHx1, and its load
    # sets the start of the enable's long path to the take gates.
    gate(spare(1, "invx1", 1), {"A": "eco_check_enable", "Y": "eco_check_enable_n"},
         "the enable inverted, for the answer at island 0")
    gate(spare(ENABLE_ISLANDS[0], "bufx12f"), {"A": "eco_check_enable", "Y": "eco_check_enable_east"},
         "repeater of the enable")
    gate(spare(ENABLE_ISLANDS[1], "bufx12f"), {"A": "eco_check_enable_east", "Y": "eco_check_enable_notch"},
         "repeater of the enable")

    # TAKE TERMS
    for stream, (valid_n, quality_n, take_gate, take_pin, take_inverted) in enumerate(STREAMS):
        decode = DECODE_ISLAND[stream]
        term = TERM_ISLAND[stream]
        zero = f"eco_quality_{stream}_zero"
        gate(spare(decode, "nand2x1", 0), {"A": quality_n[0], "B": quality_n[1], "Y": f"eco_quality_{stream}_low"},
             f"stream {stream} quality bits 1:0 not both zero")
        gate(spare(decode, "nand2x1", 1), {"A": quality_n[2], "B": quality_n[3], "Y": f"eco_quality_{stream}_high"},
             f"stream {stream} quality bits 3:2 not both zero")
        gate(spare(decode, "nor2x1", 0), {"A": f"eco_quality_{stream}_low", "B": f"eco_quality_{stream}_high", "Y": zero},
             f"stream {stream} quality 0")
        if DECODE_BUFFERED[stream]:
            gate(spare(decode, "bufx12f"), {"A": zero, "Y": zero + "_far"}, f"stream {stream} quality 0 to the take gate")
            zero += "_far"
        valid = f"eco_valid_{stream}"
        gate(spare(term, "aoi21x1", 0), {"A1": "eco_check_enable_notch", "A2": zero, "B": valid_n, "Y": valid},
             f"stream {stream} valid and passing the check")
        if take_inverted:
            gate(spare(term, "invx1", 0), {"A": valid, "Y": valid + "_n"}, f"stream {stream} valid and passing, inverted")
            valid += "_n"
        rows.append((take_gate, take_pin, valid, f"stream {stream} take condition"))
    return rows


# NETLIST
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", text, re.M))
    nets = {net.lstrip("\\") for net in nets}
    for master, pins in instances.values():
        nets.update(pins.values())
    return instances, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    instances, nets = read_netlist(args.netlist)
    rows = gates()
    problems = []
    lines = ["# Change list of the hit quality check, written by scripts/eco_changes.py",
             "# from the released top's netlist: instance pin net_after  # net_before (- for an open pin), reason"]
    used = collections.Counter()
    islands = collections.defaultdict(set)
    seen = set()
    for instance, pin, net, reason in rows:
        if instance not in instances:
            problems.append(f"{instance}: not in the netlist")
            continue
        master, pins = instances[instance]
        if (instance, pin) in seen:
            problems.append(f"{instance}/{pin}: listed twice")
        seen.add((instance, pin))
        before = pins.get(pin) or "-"
        if not net.startswith("eco_") and net not in nets:
            problems.append(f"{instance}/{pin}: net {net} not in the netlist")
        if instance.startswith("spare_"):
            island = instance.split("_")[1]
            if (instance, island) not in islands[master]:
                used[master] += 1
                islands[master].add((instance, island))
            if before != "-" and not before.endswith("_tie_net") and not (master.startswith("SDF") and pin == "QN"):
                problems.append(f"{instance}/{pin}: on {before}, not on its tie")
        lines.append(f"{instance} {pin} {net}  # {before}, {reason}")

    lines.append("")
    lines.append("# Spares used, by master and island")
    for master in sorted(used):
        names = sorted(islands[master], key=lambda item: int(item[1]))
        lines.append(f"# {master}: {used[master]} ({', '.join(island for _, island in names)})")
    lines.append(f"# {sum(used.values())} spare cells")
    if problems:
        sys.exit("\n".join(problems))
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
