"""Writes the parasitics of the clock slew cases: tree.spef, tree_no_leaf.spef and unclocked.spef."""

HEADER = """// Written by spef.py in this folder.
*SPEF "IEEE 1481-1998"
*DESIGN "sector_agent"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
enable I
"""

# Net, driver, loads, capacitance at each node in fF and resistance of each step in ohm. The leaf net is long and
# loaded by the macro, so its pins are slow.
NETS = [
    ("clk", "clk", ["clkbuf_root:A"], 0.5, 20),
    ("clk_root", "clkbuf_root:Y", ["u_gate.u_icg:CLK", "r_plain_0:CLK", "r_plain_1:CLK", "clkbuf_leaf:A"], 1.0, 30),
    ("clk_gated", "u_gate.u_icg:GCLK", ["r_gated_0:CLK", "r_gated_1:CLK"], 1.0, 30),
    ("clk_leaf", "clkbuf_leaf:Y", ["r_leaf_0:CLK", "r_leaf_1:CLK", "u_ram:clk"], 12.0, 400),
    ("enable", "enable", ["u_gate.u_icg:ENA"], 0.5, 20),
]

# The unclocked case moves r_leaf_1/CLK from the leaf net to the enable, as unclocked.def does.
MOVED = {"clk_leaf": ("r_leaf_1:CLK", None), "enable": (None, "r_leaf_1:CLK")}


def write(path, skip=None, move=False):
    text = HEADER
    for name, driver, loads, cap, res in NETS:
        if name == skip:
            continue
        if move and name in MOVED:
            removed, added = MOVED[name]
            loads = [load for load in loads if load != removed] + ([added] if added else [])
        nodes = [driver] + loads
        text += "\n*D_NET %s %.1f\n*CONN\n" % (name, cap * len(nodes))
        for node in nodes:
            if ":" in node:
                text += "*I %s %s\n" % (node, "O" if node == driver else "I")
            else:
                text += "*P %s I\n" % node
        text += "*CAP\n"
        for index, node in enumerate(nodes):
            text += "%d %s %.1f\n" % (index + 1, node, cap)
        text += "*RES\n"
        for index, node in enumerate(loads):
            text += "%d %s %s %d\n" % (index + 1, driver, node, res * (index + 1))
        text += "*END\n"
    with open(path, "w") as stream:
        stream.write(text)


write("tree.spef")
write("tree_no_leaf.spef", skip="clk_leaf")
write("unclocked.spef", move=True)
