# Writes a copy of the ECO netlist in which the first two-input AND gate that the ECO added becomes an OR gate.
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"\bAND2x2_ASAP7_75t_(R|L|SL)\b(?=\s+eco_\d+\s*\()", text)
if not match:
    sys.exit("no AND gate among the cells that the ECO added")
open(sys.argv[2], "w").write(text[:match.start()] + "OR2x2_ASAP7_75t_" + match.group(1) + text[match.end():])
print("an AND gate of the ECO is now an OR gate")
