#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import os
import re
import subprocess
import sys

import def_reader
import pin_order
from check_layout import read_settings

SHOWN_MAX = 40


class Report:
    def __init__(self, name):
        self.name = name
        self.findings = 0

    def fail(self, message):
        self.findings += 1
        if self.findings <= SHOWN_MAX:
            print("FAIL " + message)

    def passed(self, message):
        print("ok   " + message)

    def finish(self):
        if self.findings > SHOWN_MAX:
            print("FAIL %d more findings not shown" % (self.findings - SHOWN_MAX))
        print("%s: %s" % (self.name, "FAIL, %d finding%s" % (self.findings, "" if self.findings == 1 else "s") if self.findings else "pass"))
        return 1 if self.findings else 0


# NETLIST PORTS
def port_bits(path, module):
    """{bit name: direction} of a Verilog module's ports, with buses split into bits."""
    text = def_reader.load(path)
    body = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not body:
        raise def_reader.ReadError("%s has no module %s" % (path, module))
    bits = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\S+?)\s*;",
                                                 body.group(1), re.M):
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits["%s[%d]" % (name, index)] = direction
        else:
            bits[name] = direction
    if not bits:
        raise def_reader.ReadError("module %s of %s declares no ports" % (module, path))
    return bits


# LEF ABSTRACT
def read_abstract(path):
    """The one macro of an abstract: name, class, size, origin, pins {name: (direction, use, [(layer, box)])} and
    obstructions [(layer, box)], boxes in microns."""
    text = def_reader.load(path)
    macros = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise def_reader.ReadError("%s holds %d macros, not one" % (path, len(macros)))
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise def_reader.ReadError("macro %s has no SIZE" % name)

    def shapes(block, what):
        found, layer = [], None
        for line in block.splitlines():
            named = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if named:
                layer = named.group(1)
                continue
            rect = re.match(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$", line)
            if rect:
                if layer is None:
                    raise def_reader.ReadError("%s: a rectangle before any layer" % what)
                x1, y1, x2, y2 = [float(v) for v in rect.groups()]
                found.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif re.match(r"^\s*(POLYGON|VIA|PATH)\b", line):
                raise def_reader.ReadError("%s: shape this check does not read: %s" % (what, line.strip()))
        return found

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes(pin_body, "pin " + pin))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return {
        "name": name,
        "class": kind.group(1).split() if kind else [],
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": shapes(obstruction.group(1), "OBS") if obstruction else [],
    }


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_abstract(args):
    report = Report("abstract")
    macro = read_abstract(args.lef)
    text = def_reader.load(args.def_file)
    unit = def_reader.units(text)
    die = [v / unit for v in def_reader.die_area(text)]

    # OUTLINE
    if macro["name"] != args.block or macro["class"][:1] != ["BLOCK"]:
        report.fail("the abstract's macro is %s of class %s, not %s of class BLOCK" % (macro["name"], " ".join(macro["class"]), args.block))
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(macro["size"][0] - width) > 0.0005 or abs(macro["size"][1] - height) > 0.0005 or macro["origin"] != (0.0, 0.0):
        report.fail("size %.3f x %.3f um at origin (%g %g) differs from the die %.3f x %.3f um"
                    % (macro["size"] + macro["origin"] + (width, height)))
    else:
        report.passed("size %.3f x %.3f um equals the die of %s" % (macro["size"] + (args.def_file,)))

    # SIGNAL PINS
    lef_pins = {name: pin for name, pin in macro["pins"].items() if pin[1] not in ("POWER", "GROUND")}
    for source, path in (("final netlist", args.netlist), ("port list", args.ports)):
        ports = port_bits(path, args.block)
        missing = sorted(set(ports) - set(lef_pins))
        extra = sorted(set(lef_pins) - set(ports))
        for name in missing:
            report.fail("%s %s has no pin in the abstract" % (source, name))
        for name in extra:
            report.fail("pin %s of the abstract is not in the %s" % (name, source))
        turned = sorted(name for name in set(ports) & set(lef_pins) if (lef_pins[name][0] or "").lower() != ports[name])
        for name in turned:
            report.fail("pin %s is %s in the abstract and %s in the %s" % (name, lef_pins[name][0], ports[name], source))
        if not (missing or extra or turned):
            report.passed("%d signal pins equal the %d ports of the %s (%s) by name and direction"
                          % (len(lef_pins), len(ports), source, path))
    signal_layers = {}
    for name, (_, _, pin_shapes) in sorted(lef_pins.items()):
        if not pin_shapes:
            report.fail("signal pin %s has no shape" % name)
        for layer, _ in pin_shapes:
            signal_layers[layer] = signal_layers.get(layer, 0) + 1
    report.passed("signal pin shapes by layer: %s" % ", ".join("%s %d" % item for item in sorted(signal_layers.items())))

    # RESERVED TRACKS
    # A top-level wire of the least width on a reserved track needs half its width and one spacing clear on each side.
    settings = read_settings(args.config)
    layer = settings["RESERVED_LAYER"]
    every = int(settings["RESERVED_EVERY"])
    rule = re.search(r"^LAYER\s+%s\s*$(.*?)^END\s+%s\s*$" % (layer, layer), def_reader.load(args.tech_lef), re.S | re.M)
    wire = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", rule.group(1), re.M) if rule else None
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", rule.group(1), re.M) if rule else None
    if not (wire and spacing):
        raise def_reader.ReadError("no width and spacing of %s in %s" % (layer, args.tech_lef))
    keep = float(wire.group(1)) / 2 + float(spacing.group(1))
    reserved = [x / unit for x in def_reader.track_positions(text, layer, "X")[::every]]
    covering = 0
    shapes_on_layer = [("obstruction", box) for shape_layer, box in macro["obstructions"] if shape_layer == layer]
    shapes_on_layer += [("pin " + name, box) for name, pin in macro["pins"].items() for shape_layer, box in pin[2] if shape_layer == layer]
    for what, box in shapes_on_layer:
        index = bisect.bisect_right(reserved, box[0] - keep + 1e-6)
        if index < len(reserved) and reserved[index] < box[2] + keep - 1e-6:
            covering += 1
            report.fail("%s %s (%.3f %.3f) (%.3f %.3f) comes within %.3f um of the reserved track at x = %.3f um"
                        % (what, layer, box[0], box[1], box[2], box[3], keep, reserved[index]))
    if not covering:
        report.passed("%d %s shapes keep %.3f um clear of the %d reserved tracks (x = %.3f um, every %.3f um)"
                      % (len(shapes_on_layer), layer, keep, len(reserved), reserved[0], reserved[1] - reserved[0]))

    # SUPPLY PINS
    supply_layers = args.supply_layers.split(",")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if pin is None or pin[1] != use:
            report.fail("no %s pin %s" % (use.lower(), net))
            continue
        layers = sorted({shape_layer for shape_layer, _ in pin[2]})
        stray = [shape_layer for shape_layer in layers if shape_layer not in supply_layers]
        if not pin[2] or stray or supply_layers[-1] not in layers:
            report.fail("supply pin %s has shapes on %s, not on %s with the top one among them"
                        % (net, ", ".join(layers) or "no layer", " and ".join(supply_layers)))
            continue
        covered = [(box, obstruction) for shape_layer, box in pin[2]
                   for obstruction_layer, obstruction in macro["obstructions"]
                   if obstruction_layer == shape_layer and overlaps(box, obstruction)]
        for box, obstruction in covered[:5]:
            report.fail("an obstruction (%.3f %.3f) (%.3f %.3f) covers supply pin %s at (%.3f %.3f) (%.3f %.3f)"
                        % (obstruction + (net,) + box))
        if covered:
            report.fail("%d overlaps of obstructions with supply pin %s" % (len(covered), net))
            continue
        by_layer = ", ".join("%d on %s" % (sum(1 for shape_layer, _ in pin[2] if shape_layer == name), name) for name in layers)
        report.passed("supply pin %s: %s, none under an obstruction" % (net, by_layer))
    return report.finish()


# PIN ORDER
def check_pins(args):
    report = Report("pin order")
    macro = read_abstract(args.lef)
    committed = pin_order.read_order(args.order)
    width, height = macro["size"]
    by_edge = {edge: [] for edge, _ in pin_order.EDGES}
    for name, (_, use, pin_shapes) in macro["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if not pin_shapes:
            report.fail("%s has no shape" % name)
            continue
        box = (min(b[0] for _, b in pin_shapes), min(b[1] for _, b in pin_shapes),
               max(b[2] for _, b in pin_shapes), max(b[3] for _, b in pin_shapes))
        touched = [edge for edge, hit in (("north", abs(box[3] - height) < 1e-6), ("south", abs(box[1]) < 1e-6),
                                          ("west", abs(box[0]) < 1e-6), ("east", abs(box[2] - width) < 1e-6)) if hit]
        if len(touched) != 1:
            report.fail("%s touches %d edges of the abstract" % (name, len(touched)))
            continue
        layers = "+".join(sorted({layer for layer, _ in pin_shapes}))
        by_edge[touched[0]].append((name, layers, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    summary = []
    for edge, _ in pin_order.EDGES:
        pins = sorted(by_edge[edge], key=lambda pin: (pin[2], pin[3]) if edge in ("north", "south") else (pin[3], pin[2]))
        found = [(name, layer, "%.3f" % x, "%.3f" % y) for name, layer, x, y in pins]
        listed = committed[edge]
        differ = 0
        for index in range(max(len(found), len(listed))):
            have = found[index] if index < len(found) else None
            want = listed[index] if index < len(listed) else None
            if have != want:
                differ += 1
                report.fail("%s edge, index %d: the abstract has %s, %s has %s"
                            % (edge, index, " ".join(have) if have else "nothing", args.order, " ".join(want) if want else "nothing"))
        if not differ:
            report.passed("%s edge: %d pins of the abstract in the order, layer and place of %s" % (edge, len(found), args.order))
        else:
            summary.append("%s edge: %d of %d positions differ" % (edge, differ, max(len(found), len(listed))))
    for line in summary:
        print("FAIL " + line)
    report.findings += len(summary)
    return report.finish()


# TIMING
def read_slacks(path):
    slacks = {}
    for number, line in enumerate(def_reader.load(path).splitlines(), start=1):
        match = re.match(r"^port (\{[^}]*\}|\S+) (input|output) setup (\S+) hold (\S+)$", line)
        if not match:
            raise def_reader.ReadError("%s line %d cannot be parsed: %s" % (path, number, line))
        values = [None if value == "none" else float(value) for value in match.group(3, 4)]
        slacks[match.group(1).strip("{}")] = (match.group(2), values[0], values[1])
    if not slacks:
        raise def_reader.ReadError("%s holds no port" % path)
    return slacks


GROUPS = [("host inputs", ("h2d_", "d2h_"), "input"), ("host outputs", ("h2d_", "d2h_"), "output"),
          ("device inputs", ("st_", "own_", "l2_"), "input"), ("device outputs", ("st_", "own_", "l2_"), "output"),
          ("APB inputs", ("apb_p",), "input"), ("APB outputs", ("apb_p",), "output"),
          ("scan inputs", ("scan_",), "input"), ("scan outputs", ("scan_",), "output"), ("resets", ("rst_n", "apb_rst_n"), "input")]


def check_timing(args):
    report = Report("timing model %s" % args.corner)
    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    skipped, skipped_setup = set(args.skip), set(args.skip_setup)
    for name in sorted(set(flat) ^ set(model)):
        report.fail("port %s is timed on one side only" % name)
    for name in sorted(skipped | skipped_setup):
        if name not in flat:
            report.fail("port %s, which is to be left out, is not in the design" % name)
    if skipped:
        report.passed("left out: %s (clock ports)" % ", ".join(sorted(skipped)))
    if skipped_setup:
        report.passed("setup left out: %s (a bound that ignores clock latency)" % ", ".join(sorted(skipped_setup)))

    print("group           check  ports  flat worst  model worst  largest difference (model - flat)")
    compared = 0
    for group, prefixes, direction in GROUPS:
        names = sorted(name for name in set(flat) & set(model)
                       if name.startswith(prefixes) and flat[name][0] == direction and name not in skipped)
        for index, check in ((1, "setup"), (2, "hold")):
            pairs = []
            for name in names:
                if check == "setup" and name in skipped_setup:
                    continue
                a, b = flat[name][index], model[name][index]
                if (a is None) != (b is None):
                    shown = ["no timed path" if value is None else "%.2f ps" % value for value in (a, b)]
                    report.fail("%s %s: the flat block has %s, the model %s" % (name, check, shown[0], shown[1]))
                elif a is not None:
                    pairs.append((b - a, name, a, b))
            if not pairs:
                continue
            compared += len(pairs)
            largest = max(pairs, key=lambda pair: abs(pair[0]))
            print("%-15s %-5s  %5d  %10.1f  %11.1f  %+7.1f ps at %s" % (group, check, len(pairs), min(p[2] for p in pairs),
                                                                     min(p[3] for p in pairs), largest[0], largest[1]))
            for difference, name, a, b in sorted(pairs, key=lambda pair: -abs(pair[0])):
                if abs(difference) <= args.tolerance:
                    break
                report.fail("%s %s slack %.2f ps in the model and %.2f ps in the flat block differ by %+.2f ps, over %.1f ps"
                            % (name, check, b, a, difference, args.tolerance))
    unmatched = sorted(name for name in set(flat) & set(model) if name not in skipped
                       and not any(name.startswith(prefixes) and flat[name][0] == direction for _, prefixes, direction in GROUPS))
    for name in unmatched:
        report.fail("port %s belongs to no group of this check" % name)
    if compared == 0:
        report.fail("no slack was compared")
    else:
        report.passed("%d port slacks compared at the %s corner, tolerance %.1f ps" % (compared, args.corner, args.tolerance))
    return report.finish()


# MANIFEST
def write_manifest(args):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    commit = subprocess.run(["git", "-C", root, "describe", "--always", "--dirty"], capture_output=True, text=True)
    lines = ["Hand-off views of sector_agent, listed by scripts/check_views.py.", "",
             "source database  %s" % os.path.abspath(args.source),
             "work tree        %s" % (commit.stdout.strip() if commit.returncode == 0 else "unknown"), "",
             "file                              bytes         sha1          from"]
    for name in args.files:
        path = os.path.join(args.views_dir, name)
        if not os.path.isfile(path):
            print("ERROR: view %s is missing" % path)
            return 1
        digest = hashlib.sha1()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        origin = args.origin.get(name, "")
        lines.append("%-32s  %12d  %s  %s" % (name, os.path.getsize(path), digest.hexdigest()[:12], origin))
    with open(os.path.join(args.views_dir, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="check", required=True)
    abstract = commands.add_parser("abstract")
    abstract.add_argument("lef")
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--netlist", required=True)
    abstract.add_argument("--ports", required=True, help="a netlist of the RTL whose top module gives the port list")
    abstract.add_argument("--config", required=True)
    abstract.add_argument("--tech-lef", required=True)
    abstract.add_argument("--block", default="sector_agent")
    abstract.add_argument("--supply-layers", default="M8,M9")
    pins = commands.add_parser("pins")
    pins.add_argument("lef")
    pins.add_argument("order")
    timing = commands.add_parser("timing")
    timing.add_argument("flat")
    timing.add_argument("model")
    timing.add_argument("--corner", required=True)
    timing.add_argument("--tolerance", type=float, required=True)
    timing.add_argument("--skip", action="append", default=[], help="a clock port")
    timing.add_argument("--skip-setup", action="append", default=[], help="a port whose setup bound ignores clock latency")
    manifest = commands.add_parser("manifest")
    manifest.add_argument("views_dir")
    manifest.add_argument("--source", required=True)
    manifest.add_argument("--from", dest="origins", action="append", default=[], help="FILE=origin")
    manifest.add_argument("files", nargs="+")
    args = parser.parse_args()
    if args.check == "manifest":
        args.origin = dict(item.split("=", 1) for item in args.origins)
        return write_manifest(args)

    check = {"abstract": check_abstract, "pins": check_pins, "timing": check_timing}[args.check]
    try:
        return check(args)
    except def_reader.ReadError as error:
        print("FAIL %s" % error)
        print("%s: FAIL, cannot be checked" % {"abstract": "abstract", "pins": "pin order", "timing": "timing model"}[args.check])
        return 1


if __name__ == "__main__":
    sys.exit(main())
