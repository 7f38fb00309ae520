#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
STITCH_LINE = re.compile(r"^scan_stitch: chain scan_in\[(\d+)\] to scan_out\[(\d+)\], (\w+), (\d+) flops$")
SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# CELL MODELS FOR EVERY VT
# The kit ships models for RVT only. LVT and SLVT share their logic, so each
# RVT model is copied under the other two names, with the primitives left in
# the RVT copy alone.
def cells(args):
    models = sorted(glob.glob(os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not models:
        sys.exit(f"no RVT cell models under {PLATFORM}")
    text = "".join(open(model).read() for model in models)
    cells_only = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.MULTILINE | re.DOTALL)
    copies = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", cells_only) for vt in ("L", "SL")]
    write(args.out, text + "".join(copies))


# EXPECTED CHAINS
# Lengths come from the stitch lines of the placement logs. Bits 0 to 15 of
# the top go to the partitions, link n on bits 4n to 4n+3 in the partition's
# own chain order.
def read_chains(level):
    chains = {}
    for log in sorted(glob.glob(os.path.join(ROOT, "build", "flow", level, "logs", "asap7", level, "base", "3_*place*.log"))):
        for line in open(log):
            match = STITCH_LINE.match(line.strip())
            if match:
                in_bit, out_bit, clock, length = match.groups()
                if in_bit != out_bit:
                    sys.exit(f"{level}: chain from scan_in[{in_bit}] ends on scan_out[{out_bit}]")
                chains[int(in_bit)] = (clock, int(length))
    if len(chains) != 4:
        sys.exit(f"{level}: {len(chains)} chains in the placement logs, 4 expected")
    return chains


def chains(args):
    link = read_chains("ampdu_link")
    if args.level == "ampdu_link":
        table = link
    else:
        table = {4 * n + bit: link[bit] for n in range(4) for bit in link}
        table.update(read_chains("ampdu_top"))
    bits = sorted(table)
    if bits != list(range(len(bits))):
        sys.exit(f"{args.level}: chains on bits {bits}")
    lengths = ",".join(str(table[bit][1]) for bit in bits)
    on_pclk = ",".join("1" if table[bit][0] == "pclk" else "0" for bit in bits)
    write(args.out,
          f"localparam int CHAINS = {len(bits)};\n"
          f"localparam int EXPECTED_LENGTH [CHAINS] = '{{{lengths}}};\n"
          f"localparam bit ON_PCLK [CHAINS] = '{{{on_pclk}}};\n")


# DAMAGED NETLISTS
def pin_net(connections, pin):
    match = re.search(r"\." + pin + r"\(\s*(.*?)\s*\)\s*(,|$)", connections, re.DOTALL)
    return match.group(1) if match else None


def replace_si(text, flop, net):
    connections = flop.group(2)
    changed = re.sub(r"\.SI\(.*?\)(\s*(,|$))", lambda m: f".SI({net}){m.group(1)}", connections, count=1, flags=re.DOTALL)
    start, end = flop.span(2)
    return text[:start] + changed + text[end:]


# The 1000th scan flop has its SI tied low.
def broken(args):
    text = open(args.netlist).read()
    flops = list(SCAN_FLOP.finditer(text))
    flop = flops[999]
    write(args.out, replace_si(text, flop, "1'b0"))
    print(f"{flop.group(1)}: SI tied low")


# From the 2000th scan flop on, the first whose QN drives the next SI
# directly is left out of its chain: the next flop takes its SI instead.
def shortened(args):
    text = open(args.netlist).read()
    flops = list(SCAN_FLOP.finditer(text))
    by_si = {pin_net(flop.group(2), "SI"): flop for flop in flops}
    for flop in flops[1999:]:
        follower = by_si.get(pin_net(flop.group(2), "QN"))
        if follower is not None:
            write(args.out, replace_si(text, follower, pin_net(flop.group(2), "SI")))
            print(f"{flop.group(1)}: left out of its chain, {follower.group(1)} shifts from its SI")
            return
    sys.exit("no scan flop drives the next SI directly")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("cells")
command.add_argument("out")
command.set_defaults(run=cells)
command = commands.add_parser("chains")
command.add_argument("level", choices=["ampdu_link", "ampdu_top"])
command.add_argument("out")
command.set_defaults(run=chains)
for name, run in (("broken", broken), ("shortened", shortened)):
    command = commands.add_parser(name)
    command.add_argument("netlist")
    command.add_argument("out")
    command.set_defaults(run=run)
args = parser.parse_args()
args.run(args)
