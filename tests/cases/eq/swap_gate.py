# Writes a copy of a netlist in which the inverter that drives a ready output becomes a buffer, so that the port
# reads inverted from reset on.
import re
import sys

text = open(sys.argv[1]).read()
ports = ["apb_pready", "st_ready", "own_req_ready", "l2_write_valid", "l2_read_valid"]
for port in ports:
    match = re.search(r"\bINVx\d+_ASAP7_75t_(R|L|SL)\b(?=\s+\S+\s*\([^;]*?\.Y\(" + port + r"\))", text)
    if match:
        changed = text[:match.start()] + "BUFx2_ASAP7_75t_" + match.group(1) + text[match.end():]
        open(sys.argv[2], "w").write(changed)
        print(f"the inverter that drives {port} is now a buffer")
        break
else:
    sys.exit("no inverter drives a ready output")
