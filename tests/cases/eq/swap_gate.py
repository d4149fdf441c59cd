# Writes a copy of a netlist in which the first two-input AND cell becomes an OR cell.
import re
import sys

text = open(sys.argv[1]).read()
changed, count = re.subn(r"\bAND2x2_ASAP7_75t_(R|L|SL)\b", r"OR2x2_ASAP7_75t_\1", text, count=1)
if count != 1:
    sys.exit("no AND2x2 cell to change")
open(sys.argv[2], "w").write(changed)
