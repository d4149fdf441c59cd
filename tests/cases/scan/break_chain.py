#!/usr/bin/env python3

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["cut", "enable"])
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--flop", type=int, default=1000, help="which scan flop of the file, counted from 0")
args = parser.parse_args()

text = open(args.netlist).read()
flops = list(re.finditer(r"^\s*SDF[HL]x\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S | re.M))
if len(flops) <= args.flop:
    sys.exit(f"break_chain: the netlist has {len(flops)} scan flops, fewer than {args.flop + 1}")
flop = flops[args.flop]
pin = "SI" if args.fault == "cut" else "SE"
value = "scan_cut_open" if args.fault == "cut" else "1'b0"
body, count = re.subn(r"\." + pin + r"\s*\([^)]*\)", f".{pin}({value})", flop.group(0))
if count != 1:
    sys.exit(f"break_chain: flop {flop.group(1)} has {count} {pin} pins")
text = text[:flop.start()] + body + text[flop.end():]

# The open input gets a wire of its own with no driver.
if args.fault == "cut":
    first_wire = re.search(r"^\s*wire\b", text, flags=re.M)
    if not first_wire:
        sys.exit("break_chain: the netlist declares no wire")
    text = text[:first_wire.start()] + "\n wire scan_cut_open;" + text[first_wire.start():]

open(args.output, "w").write(text)
print(f"break_chain: {pin} of {flop.group(1)} now on {value}")
