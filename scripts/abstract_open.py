#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

import def_reader
from check_layout import read_settings


def reserved_bands(def_file, config, tech_lef):
    """The reserved layer, and a band around each of its reserved tracks that a top-level wire of the least width
    needs: half the width and one spacing on each side of the centre."""
    settings = read_settings(config)
    layer = settings["RESERVED_LAYER"]
    every = int(settings["RESERVED_EVERY"])
    text = def_reader.load(def_file)
    unit = def_reader.units(text)
    die = [v / unit for v in def_reader.die_area(text)]
    centres = [x / unit for x in def_reader.track_positions(text, layer, "X")[::every]]
    rule = re.search(r"^LAYER\s+%s\s*$(.*?)^END\s+%s\s*$" % (layer, layer), def_reader.load(tech_lef), re.S | re.M)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", rule.group(1), re.M) if rule else None
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", rule.group(1), re.M) if rule else None
    if not (width and spacing):
        raise def_reader.ReadError("no width and spacing of %s in %s" % (layer, tech_lef))
    keep = float(width.group(1)) / 2 + float(spacing.group(1))
    return layer, keep, [(centre - keep, die[1], centre + keep, die[3]) for centre in centres]


def subtract(box, cutters, starts, widest):
    """The parts of box outside every cutter; cutters are sorted by their west edge, whose values are in starts."""
    pieces = [box]
    index = bisect.bisect_left(starts, box[0] - widest)
    while index < len(cutters) and cutters[index][0] < box[2]:
        cutter = cutters[index]
        index += 1
        kept = []
        for x1, y1, x2, y2 in pieces:
            if not (cutter[0] < x2 and x1 < cutter[2] and cutter[1] < y2 and y1 < cutter[3]):
                kept.append((x1, y1, x2, y2))
                continue
            if x1 < cutter[0]:
                kept.append((x1, y1, cutter[0], y2))
            if cutter[2] < x2:
                kept.append((cutter[2], y1, x2, y2))
            middle = (max(x1, cutter[0]), min(x2, cutter[2]))
            if y1 < cutter[1]:
                kept.append((middle[0], y1, middle[1], cutter[1]))
            if cutter[3] < y2:
                kept.append((middle[0], cutter[3], middle[1], y2))
        pieces = kept
    return pieces


def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("merged_lef")
    parser.add_argument("output")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    try:
        reserved_layer, keep, bands = reserved_bands(args.def_file, args.config, args.tech_lef)
        lines = def_reader.load(args.merged_lef).splitlines()
    except def_reader.ReadError as error:
        print("ERROR: %s" % error)
        return 1

    # CUTTERS
    # The abstract merges the block's shapes into large obstructions. They cover the reserved tracks between the
    # block's own wires, and the supply pins, which the top level must reach. Both are cut out of them.
    cutters = {reserved_layer: list(bands)}
    pin, use, layer = None, None, None
    for line in lines:
        opened = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if opened:
            pin, use = opened.group(1), None
        elif pin and re.match(r"^\s*END\s+%s\s*$" % re.escape(pin), line):
            pin = None
        named_use = re.match(r"^\s*USE\s+(\w+)", line)
        if pin and named_use:
            use = named_use.group(1)
        named = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if named:
            layer = named.group(1)
        rect = re.match(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if pin and use in ("POWER", "GROUND") and rect:
            x1, y1, x2, y2 = [float(v) for v in rect.groups()]
            cutters.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    ordered = {}
    for name, boxes in cutters.items():
        boxes.sort()
        ordered[name] = (boxes, [box[0] for box in boxes], max(box[2] - box[0] for box in boxes))

    # OBSTRUCTIONS
    output, in_obstruction, layer, counts = [], False, None, {}
    for line in lines:
        if re.match(r"^\s*OBS\s*$", line):
            in_obstruction = True
        elif in_obstruction and re.match(r"^\s*END\s*$", line):
            in_obstruction = False
        named = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if named:
            layer = named.group(1)
        if not (in_obstruction and layer in ordered):
            output.append(line)
            continue
        rect = re.match(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$", line)
        if not rect:
            if re.match(r"^\s*(POLYGON|VIA|PATH)\b", line):
                print("ERROR: cannot cut this %s obstruction: %s" % (layer, line.strip()))
                return 1
            output.append(line)
            continue
        x1, y1, x2, y2 = [float(v) for v in rect.groups()[1:]]
        pieces = subtract((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), *ordered[layer])
        before, after = counts.get(layer, (0, 0))
        counts[layer] = (before + 1, after + len(pieces))
        for piece in pieces:
            output.append("%sRECT  %s ;" % (rect.group(1), " ".join(number(v) for v in piece)))

    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print("abstract: %d reserved %s tracks kept %s um clear; obstructions cut: %s"
          % (len(bands), reserved_layer, number(keep),
             ", ".join("%s %d into %d" % (name, before, after) for name, (before, after) in sorted(counts.items()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
