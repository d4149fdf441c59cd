#!/usr/bin/env python3

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "sim"))
from trace_chains import BUFFER, INVERTER, SCAN_FLOP, read_netlist  # noqa: E402

netlist, output, port = sys.argv[1], sys.argv[2], sys.argv[3]
ports, instances, aliases = read_netlist(netlist, "sector_agent")
drivers = {}
for master, name, pins in instances:
    for pin in ("Y", "QN", "Q"):
        for net in pins.get(pin, []):
            drivers[net] = (master, name, pins)

# Walk back from the port through buffers and inverters to the flop.
net = port
for step in range(16):
    if net not in drivers:
        sys.exit(f"free_output: net {net} has no driver")
    master, name, pins = drivers[net]
    if SCAN_FLOP.match(master):
        break
    if not (BUFFER.match(master) or INVERTER.match(master)):
        sys.exit(f"free_output: {port} is driven through {master} {name}, not a repeater")
    net = pins["A"][0]
else:
    sys.exit(f"free_output: no flop within 16 cells of {port}")

text = open(netlist).read()
flop = re.search(r"^\s*" + re.escape(master) + r"\s+" + re.escape(name) + r"\s*\((.*?)\);", text, flags=re.S | re.M)
if not flop:
    sys.exit(f"free_output: flop {name} not found in the text")
body, count = re.subn(r"\.D\s*\([^)]*\)", f".D({pins['QN'][0]})", flop.group(0))
if count != 1:
    sys.exit(f"free_output: flop {name} has {count} D pins")
open(output, "w").write(text[:flop.start()] + body + text[flop.end():])
print(f"free_output: D of {name} now on its own QN")
