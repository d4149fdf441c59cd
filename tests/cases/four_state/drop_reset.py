#!/usr/bin/env python3

import sys

source, output, line = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().split("\n")
found = [index for index, text in enumerate(lines) if text.strip() == line]
if len(found) != 1:
    sys.exit(f"drop_reset: '{line}' occurs {len(found)} times in {source}, not once")
del lines[found[0]]
open(output, "w").write("\n".join(lines))
print(f"drop_reset: removed line {found[0] + 1} of {source}: {line}")
