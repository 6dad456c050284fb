#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py  Inputs of the scan shift simulation of one level
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import fail, read_chain_report, verilog_name  # noqa: E402

KIT_MODELS = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")


# The kit models only the RVT flavour. Every flavour has the same function,
# so the copy for simulation names the RVT cell in place of the others.
def to_modelled_flavour(text):
    return re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)


def cut_scan_input(text, instance):
    pattern = re.compile(r"(\s" + re.escape(instance) + r"\s*\()(.*?)(\);)", re.S)
    found = pattern.search(text)
    if not found:
        fail(f"instance {instance} is not in the netlist")
    pins, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", found.group(2))
    if count != 1:
        fail(f"instance {instance} has {count} SI connections")
    return text[:found.start(2)] + pins + text[found.end(2):]


# Macros are off the chains, and in shift their controls come from flops that
# hold the pattern, which their models reject as unknown. Each macro is
# simulated as an empty module with the model's ports.
def macro_stubs(paths):
    stubs = []
    for path in paths:
        text = read_text(path)
        header = re.search(r"^\s*module\s+\w+\s*\(.*?\);", text, re.S | re.M)
        if not header:
            fail(f"{path}: no module header")
        stubs.append(re.sub(r"\boutput\s+reg\b", "output wire", header.group(0).strip()) + "\nendmodule\n")
    return stubs


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-chains", help="chain report of the partition, at the top")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--macros", nargs="*", default=[], help="macro models, for their ports")
    parser.add_argument("--cut", type=int, help="chain whose middle flop loses its scan input")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    kit_files = [os.path.join(kit_dir, name) for name in KIT_MODELS]
    for path in kit_files:
        if not os.path.isfile(path):
            fail(f"kit model {path} is missing (FLOW_HOME set?)")

    report = read_chain_report(args.chains)
    partition = None
    segments = {element.name for elements in report.elements.values()
                for element in elements if element.kind == "segment"}
    if segments:
        if not args.partition_chains or not args.partition_netlist:
            fail(f"{report.level} threads partitions {sorted(segments)}: give their chain report and netlist")
        partition = read_chain_report(args.partition_chains)
        if partition.chains != report.chains:
            fail(f"the partition has {partition.chains} chains, {report.level} {report.chains}")

    # Shift length and inversion of each chain
    lengths = []
    for chain in range(report.chains):
        length = 0
        for element in report.elements[chain]:
            if element.kind == "flop":
                if not element.master.startswith("SDF"):
                    fail(f"chain {chain} holds {element.name} of {element.master}, no scan flop")
                length += 1
            elif element.kind == "segment":
                length += len(partition.flops(chain))
        lengths.append(length)

    os.makedirs(args.out, exist_ok=True)
    netlist = to_modelled_flavour(read_text(args.netlist))
    if args.cut is not None:
        flops = report.flops(args.cut)
        if not flops:
            fail(f"chain {args.cut} has no flop of {report.level} to cut")
        victim = flops[len(flops) // 2]
        netlist = cut_scan_input(netlist, escaped(verilog_name(victim.name)).rstrip())
        print(f"cut: scan input of {verilog_name(victim.name)} tied low, chain {args.cut}")
    netlist_copy = os.path.join(args.out, f"{report.level}.v")
    with open(netlist_copy, "w") as file:
        file.write(f"// Simulation copy of {args.netlist}, written by scan_shift_sim.py\n")
        file.write(netlist)

    sources = kit_files + [os.path.abspath(netlist_copy)]
    if args.macros:
        stub_file = os.path.join(args.out, "macro_stubs.v")
        with open(stub_file, "w") as file:
            file.write("// Empty macros for the scan shift, written by scan_shift_sim.py\n")
            file.write("\n".join(macro_stubs(args.macros)))
        sources.append(os.path.abspath(stub_file))
    if partition:
        partition_copy = os.path.join(args.out, f"{partition.level}.v")
        with open(partition_copy, "w") as file:
            file.write(f"// Simulation copy of {args.partition_netlist}, written by scan_shift_sim.py\n")
            file.write(to_modelled_flavour(read_text(args.partition_netlist)))
        sources.append(os.path.abspath(partition_copy))

    with open(os.path.join(args.out, "scan_chains.svh"), "w") as file:
        file.write("// Chain lengths of the level, written by scan_shift_sim.py\n")
        file.write(f"localparam int CHAINS = {report.chains};\n")
        file.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};\n")
    with open(os.path.join(args.out, "files.f"), "w") as file:
        file.write(f"+incdir+{os.path.abspath(args.out)}\n")
        if partition:
            file.write("+define+SCAN_TOP\n")
        for path in sources:
            file.write(path + "\n")

    for chain, length in enumerate(lengths):
        print(f"chain {chain}: {length} flops")


if __name__ == "__main__":
    main()
