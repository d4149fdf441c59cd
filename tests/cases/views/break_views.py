# Writes broken copies of the hand-off views, each with one fault that a read-back check must refuse:
# python3 break_views.py VIEWS_DIR OUT_DIR
import os
import re
import sys

views, out = sys.argv[1:3]
os.makedirs(out, exist_ok=True)


def read(name):
    with open(os.path.join(views, name)) as handle:
        return handle.read()


def write(name, text, what):
    with open(os.path.join(out, name), "w") as handle:
        handle.write(text)
    print("%s: %s" % (name, what))


def once(pattern, replacement, text, name):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("%s: the pattern %s was not found" % (name, pattern))
    return changed


# ABSTRACT
lef = read("sector_agent.lef")
write("pin_renamed.lef", once(r"^(  PIN |  END )h2d_req_valid$", r"\1h2d_req_valid_copy", once(r"^(  PIN |  END )h2d_req_valid$", r"\1h2d_req_valid_copy", lef, "pin"), "pin"),
      "pin h2d_req_valid renamed")
write("size.lef", once(r"^(\s*SIZE\s+)([\d.]+)(\s+BY)", lambda m: "%s%.3f%s" % (m.group(1), float(m.group(2)) + 1.0, m.group(3)), lef, "size"),
      "one micron wider than the die")
write("obstruction.lef", once(r"^(\s*OBS\s*)$", r"\1\n    LAYER M7 ;\n      RECT  100 50 101 51 ;\n    LAYER M9 ;\n      RECT  0 0 302.94 151.47 ;", lef, "obstruction"),
      "an M7 obstruction over reserved tracks and an M9 obstruction over the supply pins")

# TIMING MODEL
# Every clock-to-output delay of the slow model is made 20 ps longer, as if its clock arrived that much later.
library = read("sector_agent_slow.lib").splitlines()
kind, table, shifted = None, False, 0
for index, line in enumerate(library):
    if re.match(r"^\s*timing\(\)\s*\{", line):
        kind = None
    named = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line)
    if named:
        kind = named.group(1)
    if kind == "rising_edge" and re.match(r"^\s*cell_(rise|fall)\(", line):
        table = True
        continue
    if table:
        if re.match(r"^\s*\}", line):
            table = False
            continue
        library[index] = re.sub(r'"([^"]*)"', lambda m: '"%s"' % ",".join("%.2f" % (float(v) + 20.0) for v in m.group(1).split(",")), line)
        shifted += library[index] != line
if shifted == 0:
    sys.exit("sector_agent_slow.lib: no clock-to-output table")
write("clock_later.lib", "\n".join(library) + "\n", "clock-to-output 20 ps longer on the slow model (%d table lines)" % shifted)

# PARASITICS
# The D_NET section of the net that h2d_req_valid drives is left out.
parasitics = read("sector_agent_slow.spef")
name = re.search(r"^\*(\d+) h2d_req_valid$", parasitics, re.M)
if not name:
    sys.exit("sector_agent_slow.spef: no name for h2d_req_valid")
section = re.search(r"^\*D_NET \*%s .*?^\*END\n" % name.group(1), parasitics, re.S | re.M)
if not section:
    sys.exit("sector_agent_slow.spef: no section of h2d_req_valid")
write("net_missing.spef", parasitics.replace(section.group(0), ""), "the net of h2d_req_valid without parasitics")

# CONSTRAINTS
constraints = read("sector_agent_func.sdc")
write("unmatched.sdc", constraints + "set_input_delay 100.0000 -clock [get_clocks {clk}] [get_ports {h2d_req_ready}]\n",
      "an input delay on a port that does not exist")

# NETLIST
netlist = read("sector_agent.v")
write("unknown_cell.v", once(r"^(\s*)BUFx2_ASAP7_75t_R(\s)", r"\1BUFx2_ASAP7_75t_Q\2", netlist, "netlist"), "one buffer of a cell that no library has")

# PIN ORDER
# The pin list written from the same layout, with its first two north pins swapped.
with open(os.path.join(views, "sector_agent.pins")) as handle:
    lines = handle.read().splitlines()
rows = [index for index, line in enumerate(lines) if re.match(r"^\s+[01]\s+\S", line)]
first, second = lines[rows[0]].split(), lines[rows[1]].split()
lines[rows[0]] = lines[rows[0]].replace(first[1], second[1].ljust(len(first[1])), 1)
lines[rows[1]] = lines[rows[1]].replace(second[1], first[1].ljust(len(second[1])), 1)
write("pin_order_swapped.txt", "\n".join(lines) + "\n", "the first two pins of the north edge swapped")
