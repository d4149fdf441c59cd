#!/usr/bin/env python3
import argparse
import re
import sys

import def_reader
import pin_order
from check_layout import read_settings

SHOWN_MAX = 100
VT_SUFFIXES = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))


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


def components(text, macros, report):
    """Placed components as (name, master, orient, x, y), with unknown or unplaced ones reported."""
    placed = []
    for name, body in def_reader.items(def_reader.section(text, "COMPONENTS")):
        master = body.split()[0]
        where = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", body)
        if master not in macros:
            report.fail("%s: master %s is in no LEF" % (name, master))
        elif not where:
            report.fail("%s (%s) is not placed" % (name, master))
        else:
            placed.append((name, master, where.group(3), int(where.group(1)), int(where.group(2))))
    return placed


def kind(macro):
    """Physical kind of a LEF macro: fill, tap, endcap, macro or cell."""
    classes = macro["class"]
    if classes[:1] == ["BLOCK"]:
        return "macro"
    if classes[:1] == ["ENDCAP"]:
        return "endcap"
    if classes[:1] == ["CORE"] and classes[1:2] == ["SPACER"]:
        return "fill"
    if classes[:1] == ["CORE"] and classes[1:2] == ["WELLTAP"]:
        return "tap"
    if classes[:1] == ["CORE"]:
        return "cell"
    return "other"


# SLVT SHARE
def check_slvt(args):
    report = Report("SLVT share")
    text = def_reader.load(args.def_file)
    macros = def_reader.read_lefs(args.lef)[0]
    placed = components(text, macros, report)
    kinds = {}
    for _, master, _, _, _ in placed:
        kinds.setdefault(kind(macros[master]), []).append(master)
    for master in sorted(set(kinds.get("other", []))):
        report.fail("master %s has LEF class %s, which is neither a cell nor fill, tap, end cap or macro"
                    % (master, " ".join(macros[master]["class"])))

    # Fill (with decap), taps and end caps are left out of the count, as are the macros.
    cells = kinds.get("cell", [])
    flavours = {}
    for master in cells:
        flavour = next((vt for vt, suffix in VT_SUFFIXES if master.endswith(suffix)), None)
        if flavour is None:
            report.fail("cell master %s has no threshold flavour in its name" % master)
        flavours[flavour] = flavours.get(flavour, 0) + 1
    if not cells:
        report.fail("no standard cells in the DEF")
        return report.finish()
    report.passed("%d cells counted of %d components: left out %d fill and decap, %d tap, %d end cap and %d macros"
                  % (len(cells), len(placed), len(kinds.get("fill", [])), len(kinds.get("tap", [])),
                     len(kinds.get("endcap", [])), len(kinds.get("macro", []))))
    report.passed("threshold mix: %s" % ", ".join("%s %d" % (vt, flavours.get(vt, 0)) for vt, _ in VT_SUFFIXES))

    # Logic cells leave out buffers and tie cells as well, as the synthesis count does.
    ties = {"TIEHIGH", "TIELOW"}
    logic = [master for master in cells
             if not master.startswith(("BUF", "HB")) and not ties & set(macros[master]["class"][1:])]
    logic_slvt = sum(1 for master in logic if master.endswith("_ASAP7_75t_SL"))
    report.passed("SLVT share of logic cells %.2f %% (%d of %d, without %d buffers and tie cells)"
                  % (100.0 * logic_slvt / max(len(logic), 1), logic_slvt, len(logic), len(cells) - len(logic)))

    share = 100.0 * flavours.get("SLVT", 0) / len(cells)
    message = "SLVT share %.2f %% (%d of %d cells)" % (share, flavours.get("SLVT", 0), len(cells))
    if share > args.limit:
        report.fail("%s is over the limit of %g %%" % (message, args.limit))
    else:
        report.passed("%s is within the limit of %g %%" % (message, args.limit))
    return report.finish()


# UTILIZATION AND OUTLINE
def check_utilization(args):
    report = Report("utilization")
    settings = read_settings(args.config)
    text = def_reader.load(args.def_file)
    macros, _, _, sites = def_reader.read_lefs(args.lef)
    unit = def_reader.units(text)
    die = def_reader.die_area(text)
    placed = components(text, macros, report)

    # The core is the bounding box of the rows.
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise def_reader.ReadError("no ROW statements")
    site_names = {row[0] for row in rows}
    if len(site_names) != 1 or next(iter(site_names)) not in sites:
        raise def_reader.ReadError("rows use sites %s, not one site of the LEF" % ", ".join(sorted(site_names)))
    site_width, site_height = [round(v * unit) for v in sites[next(iter(site_names))]]
    core = [min(int(r[1]) for r in rows), min(int(r[2]) for r in rows),
            max(int(r[1]) + (int(r[3]) - 1) * int(r[5]) + site_width for r in rows),
            max(int(r[2]) + (int(r[4]) - 1) * int(r[6]) + site_height for r in rows)]

    # OUTLINE
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if abs(die_width - 2 * die_height) >= site_width:
        report.fail("die %.3f x %.3f um is not 2:1 within one site (%.3f um)"
                    % (die_width / unit, die_height / unit, site_width / unit))
    else:
        report.passed("die %.3f x %.3f um is 2:1" % (die_width / unit, die_height / unit))
    if not args.die:
        report.fail("no frozen die is given, so the outline cannot be compared with it")
    else:
        frozen = [round(float(v) * unit) for v in args.die.split()]
        if len(frozen) != 2:
            raise def_reader.ReadError("the frozen die must be given as width and height in um, not '%s'" % args.die)
        if [die_width, die_height] != frozen:
            report.fail("die %.3f x %.3f um differs from the frozen die %.3f x %.3f um"
                        % (die_width / unit, die_height / unit, frozen[0] / unit, frozen[1] / unit))
        else:
            report.passed("die equals the frozen die %.3f x %.3f um" % (frozen[0] / unit, frozen[1] / unit))
    margin = round(float(settings["CORE_MARGIN"]) * unit)
    expected = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    steps = (site_width, site_height, site_width, site_height)
    off = [side for side, a, b, step in zip(("west", "south", "east", "north"), core, expected, steps) if abs(a - b) >= step]
    if off:
        report.fail("core (%.3f %.3f) (%.3f %.3f) um is not %.3f um inside the die on its %s side"
                    % (core[0] / unit, core[1] / unit, core[2] / unit, core[3] / unit, margin / unit, " and ".join(off)))
    else:
        report.passed("core %.3f x %.3f um, %.3f um inside the die on every side"
                      % ((core[2] - core[0]) / unit, (core[3] - core[1]) / unit, margin / unit))

    # UTILIZATION
    areas = {}
    for _, master, _, _, _ in placed:
        if macros[master]["size"] is None:
            raise def_reader.ReadError("master %s has no size in its LEF" % master)
        width, height = macros[master]["size"]
        areas[kind(macros[master])] = areas.get(kind(macros[master]), 0.0) + width * height
    used = areas.get("cell", 0.0) + areas.get("tap", 0.0) + areas.get("endcap", 0.0) + areas.get("macro", 0.0)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / unit / unit
    utilization = 100.0 * used / core_area
    limit = float(settings["PLACED_UTILIZATION_MAX"])
    message = ("utilization %.2f %%: cells %.1f, taps and end caps %.1f, macros %.1f um2 over a core of %.1f um2, "
               "without %.1f um2 of fill" % (utilization, areas.get("cell", 0.0), areas.get("tap", 0.0) + areas.get("endcap", 0.0),
                                             areas.get("macro", 0.0), core_area, areas.get("fill", 0.0)))
    if utilization > limit:
        report.fail("%s, over the limit of %g %%" % (message, limit))
    else:
        report.passed("%s, within the limit of %g %%" % (message, limit))
    return report.finish()


# RESERVED TRACKS
def check_reserved(args):
    report = Report("reserved tracks")
    settings = read_settings(args.config)
    layer = settings["RESERVED_LAYER"]
    every = int(settings["RESERVED_EVERY"])
    text = def_reader.load(args.def_file)
    unit = def_reader.units(text)
    macros, layers, lef_vias, _ = def_reader.read_lefs(args.lef)
    widths = dict(layers)
    if widths.get(layer) is None:
        raise def_reader.ReadError("no routing layer %s with a width in the LEF" % layer)
    half = widths[layer] * unit / 2

    # The first track of the grid is reserved, and every third one after it.
    tracks = def_reader.track_positions(text, layer, "X")
    reserved = tracks[::every]
    report.passed("%d of %d %s tracks reserved, from x = %.3f um every %.3f um"
                  % (len(reserved), len(tracks), layer, reserved[0] / unit, (reserved[1] - reserved[0]) / unit if len(reserved) > 1 else 0))

    vias = {name: [(via_layer, [v * unit for v in box]) for via_layer, box in shapes] for name, shapes in lef_vias.items()}
    vias.update(def_reader.def_vias(text, unit))
    metals = [name for name, _ in layers]
    rules = {}
    if re.search(r"^NONDEFAULTRULES\s", text, re.M):
        for name, body in def_reader.items(def_reader.section(text, "NONDEFAULTRULES")):
            rules[name] = {rule_layer: int(width) for rule_layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", body)}

    def shown(box):
        return "(%.3f %.3f) (%.3f %.3f)" % tuple(v / unit for v in box)

    def judge(what, box):
        centre = def_reader.first_overlap(reserved, box[0], box[2], half)
        if centre is not None:
            report.fail("%s: %s %s covers the reserved track at x = %.3f um" % (what, layer, shown(box), centre / unit))

    # Cells and macros draw nothing on the layer in their LEF, or their shapes would have to be placed here too.
    placed = components(text, macros, report)
    drawn = sorted({master for _, master, _, _, _ in placed if layer in macros[master]["layers"]})
    for master in drawn:
        report.fail("master %s draws on %s, which this check does not place" % (master, layer))

    shapes = 0
    for section_name, special in (("SPECIALNETS", True), ("NETS", False)):
        kind_name = "special net" if special else "net"
        for net, body in def_reader.items(def_reader.section(text, section_name)):
            rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", body)

            def layer_width(name, rule_name=rule.group(1) if rule else None):
                if rule_name is not None:
                    if rule_name not in rules:
                        raise def_reader.ReadError("net %s names rule %s, which the DEF does not define" % (net, rule_name))
                    if name in rules[rule_name]:
                        return rules[rule_name][name]
                if widths.get(name) is None:
                    raise def_reader.ReadError("no width for %s" % name)
                return round(widths[name] * unit)

            try:
                boxes = def_reader.wiring_shapes(def_reader.tokens(body), special, metals, layer_width, vias, layer)
            except (def_reader.ReadError, ValueError, IndexError) as error:
                raise def_reader.ReadError("net %s cannot be parsed: %s" % (net, error))
            for box in boxes:
                judge("%s %s" % (kind_name, net), box)
            shapes += len(boxes)

    for name, _, pin_shapes in def_reader.pins(text):
        for pin_layer, box in pin_shapes:
            if pin_layer == layer:
                judge("pin %s" % name, box)
                shapes += 1

    if report.findings == 0:
        report.passed("%d shapes of wires, vias and pins on %s, none on a reserved track" % (shapes, layer))
    return report.finish()


# PIN ORDER
def check_pins(args):
    report = Report("pin order")
    text = def_reader.load(args.def_file)
    unit = def_reader.units(text)
    committed = pin_order.read_order(args.order)
    by_edge, stray = pin_order.signal_pins(text)
    for name, problem in stray:
        report.fail("%s %s" % (name, problem))

    for edge, _ in pin_order.EDGES:
        for name, _, _, _ in by_edge[edge]:
            expected = pin_order.expected_edge(name)
            if expected is None:
                report.fail("%s has no edge rule for its name" % name)
            elif expected != edge:
                report.fail("%s is on the %s edge, not %s" % (name, edge, expected))

    for edge, _ in pin_order.EDGES:
        found = [(name, layer, "%.3f" % (x / unit), "%.3f" % (y / unit)) for name, layer, x, y in by_edge[edge]]
        listed = committed[edge]
        for index in range(max(len(found), len(listed))):
            have = found[index] if index < len(found) else None
            want = listed[index] if index < len(listed) else None
            if have != want:
                report.fail("%s edge, index %d: the DEF has %s, the committed order %s"
                            % (edge, index, " ".join(have) if have else "nothing", " ".join(want) if want else "nothing"))
        if found == listed:
            report.passed("%s edge: %d pins in the committed order" % (edge, len(found)))
    return report.finish()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="check", required=True)
    slvt = commands.add_parser("slvt")
    slvt.add_argument("def_file")
    slvt.add_argument("lef", nargs="+")
    slvt.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    utilization = commands.add_parser("utilization")
    utilization.add_argument("def_file")
    utilization.add_argument("config")
    utilization.add_argument("lef", nargs="+")
    utilization.add_argument("--die", default="", help="frozen die as 'WIDTH HEIGHT' in um")
    reserved = commands.add_parser("reserved")
    reserved.add_argument("def_file")
    reserved.add_argument("config")
    reserved.add_argument("lef", nargs="+")
    pins = commands.add_parser("pins")
    pins.add_argument("def_file")
    pins.add_argument("order")
    args = parser.parse_args()

    check = {"slvt": check_slvt, "utilization": check_utilization, "reserved": check_reserved, "pins": check_pins}[args.check]
    try:
        return check(args)
    except (def_reader.ReadError, KeyError, OSError) as error:
        if isinstance(error, KeyError):
            message = "no setting %s" % error
        elif isinstance(error, OSError):
            message = "cannot read %s (%s)" % (error.filename, error.strerror)
        else:
            message = str(error)
        print("FAIL %s" % message)
        names = {"slvt": "SLVT share", "utilization": "utilization", "reserved": "reserved tracks", "pins": "pin order"}
        print("%s: FAIL, the check could not run" % names[args.check])
        return 1


if __name__ == "__main__":
    sys.exit(main())
