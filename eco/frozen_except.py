#!/usr/bin/env python3

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: frozen_except.py EDITS TOML")
edits_path, toml_path = sys.argv[1], sys.argv[2]

# REMOVED CELLS

removed = []
for line in open(edits_path):
    fields = re.findall(r"\{([^}]*)\}", line)
    if fields and fields[0] == "remove":
        removed.append(fields[1])
if not removed:
    sys.exit(f"frozen_except: no removed cell in {edits_path}")

# EXCEPT LINE OF [frozen]
text = open(toml_path).read()
names = ", ".join(f'"{name}"' for name in sorted(set(removed)))
line = f"except = [{names}]"
text, count = re.subn(r"(?m)^except = \[.*\]$", line, text)
if count != 1:
    sys.exit(f"frozen_except: {toml_path} has {count} except lines, not one")
open(toml_path, "w").write(text)
print(f"frozen_except: {len(set(removed))} removed cells written to {toml_path}")
