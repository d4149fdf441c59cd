#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys

PIN_SIDES = [
    (("h2d_", "d2h_"), "north"),
    (("st_", "own_", "l2_"), "south"),
    (("apb_p", "scan_", "clk", "apb_clk", "rst_n", "apb_rst_n"), "west"),
]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    sizes, vias, widths, directions = {}, {}, {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO\s+(\S+)\s*\n(.*?)\nEND\s+\1", text, re.S):
            size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            directions[name] = {pin: direction for pin, pin_body in
                                re.findall(r"\n\s*PIN\s+(\S+)\s*\n(.*?)\n\s*END\s+\1", body, re.S)
                                if not re.search(r"USE\s+(POWER|GROUND)", pin_body)
                                for direction in re.findall(r"DIRECTION\s+(\w+)", pin_body)[:1]}
        for name, body in re.findall(r"\n\s*VIA\s+(\S+)[^\n]*\n(.*?)\n\s*END\s+\1", text, re.S):
            vias[name] = [(layer, [float(v) for v in rect.split()])
                          for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", body, re.S)
                          for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects)]
        for name, body in re.findall(r"\n\s*LAYER\s+(\S+)\s*\n(.*?)\n\s*END\s+\1", text, re.S):
            match = re.search(r"\n\s*WIDTH\s+([\d.]+)\s*;", body)
            if match:
                widths[name] = float(match.group(1))
    return sizes, vias, widths, directions


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
        match = re.search(r"\n%s\s+\d+\s*;(.*?)\nEND %s" % (name, name), text, re.S)
        found[name] = match.group(1) if match else ""
    return found


def overlaps(a, b, slack=1e-6):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def index_in(name, word):
    match = re.search(word + r"\D{0,3}(\d+)", name)
    return int(match.group(1)) if match else -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE", help="override one setting")
    args = parser.parse_args()
    settings = read_settings(args.config)
    settings.update(item.split("=", 1) for item in args.set)
    sizes, tech_vias, widths, directions = read_lefs(args.lefs)
    text = open(args.def_file).read()
    parts = sections(text)
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL " + message)

    def passed(message):
        print("ok   " + message)

    # OUTLINE AND UTILIZATION
    die = [float(v) / unit for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    margin = float(settings["CORE_MARGIN"])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if abs(die_width - 2 * die_height) > 0.001:
        fail("outline %.3f x %.3f um is not 2:1" % (die_width, die_height))
    else:
        passed("outline %.3f x %.3f um, core %.3f x %.3f um" % (die_width, die_height, core[2] - core[0], core[3] - core[1]))

    components = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", parts["COMPONENTS"]):
        if master not in sizes:
            fail("no LEF size for %s" % master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / unit, float(y) / unit
        components.append((name.replace("\\", ""), master, orient, [x, y, x + width, y + height]))
    placed = len(re.findall(r"^\s*-\s+\S+\s+\S+", parts["COMPONENTS"], re.M))
    if placed != len(components):
        fail("%d of %d components are unplaced" % (placed - len(components), placed))
    used = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, _, box in components)
    utilization = 100 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    low, high = float(settings["CORE_UTILIZATION"]), float(settings["PLACED_UTILIZATION_MAX"])
    if not low - 1 <= utilization <= high:
        fail("utilization %.1f %% outside %.0f to %.0f %%" % (utilization, low - 1, high))
    else:
        passed("utilization %.1f %% (cells, taps and macros over the core)" % utilization)

    # MACROS
    tag_master, merge_master = settings["TAG_MACRO"], settings["MERGE_MACRO"]
    tags = [c for c in components if c[1] == tag_master]
    merges = [c for c in components if c[1] == merge_master]
    halo_x, halo_y = [float(v) for v in settings["MACRO_HALO"].split()]
    channel = float(settings["TAG_CHANNEL"])
    grid = 0.048

    def check_row(macros, label, gap):
        macros = sorted(macros, key=lambda c: c[3][0])
        for left, right in zip(macros, macros[1:]):
            space = right[3][0] - left[3][2]
            if left[2] == "FN" and not (right[2] == "N" and abs(space - gap) < 0.01):
                fail("%s: %s faces no R0 partner across %.1f um" % (label, left[0], gap))
                return
            if left[2] == "N" and not (right[2] == "FN" and abs(space) < 0.001):
                fail("%s: %s is not back to back with an MY neighbour" % (label, left[0]))
                return
        if macros[0][2] != "FN":
            fail("%s: first macro is not MY" % label)
            return
        passed("%s: %d macros in facing pairs" % (label, len(macros)))

    for bank in (0, 1):
        members = [c for c in tags if index_in(c[0], "bank") == bank]
        if len(members) != 8:
            fail("bank %d has %d tag macros" % (bank, len(members)))
            continue
        if bank == 0 and abs(min(c[3][0] for c in members) - core[0]) > 0.001:
            fail("bank 0 is not flush with the west core edge")
        if bank == 1 and abs(max(c[3][2] for c in members) - core[2]) > 0.001:
            fail("bank 1 is not flush with the east core edge")
        bottom = [c for c in members if abs(c[3][1] - core[1]) < 0.001]
        top = [c for c in members if abs(c[3][3] - core[3]) < grid]
        if len(bottom) != 4 or len(top) != 4:
            fail("bank %d rows are not flush with the core's bottom and top edges" % bank)
        else:
            check_row(bottom, "bank %d bottom row" % bank, channel)
            check_row(top, "bank %d top row" % bank, channel)
    if len(merges) != 5:
        fail("%d merge macros" % len(merges))
    else:
        if len({round(c[3][1], 3) for c in merges}) != 1:
            fail("merge macros are not in one row")
        left, right = min(c[3][0] for c in merges), max(c[3][2] for c in merges)
        middle = (left + right + float(settings["MERGE_CHANNEL"])) / 2
        height_middle = (merges[0][3][1] + merges[0][3][3]) / 2
        if abs(middle - (die[0] + die[2]) / 2) > 1.0 or abs(height_middle - (core[1] + core[3]) / 2) > 2.16:
            fail("merge row is not at the centre")
        else:
            passed("merge row centred at %.1f, %.1f um" % (middle, height_middle))
        check_row(merges, "merge row", float(settings["MERGE_CHANNEL"]))

    # KEEP-OUTS
    macro_boxes = [c[3] for c in tags + merges]
    keepouts = [[b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y] for b in macro_boxes]
    intruders = [c[0] for c in components if c[1] not in (tag_master, merge_master)
                 and any(overlaps(c[3], k) for k in keepouts)]
    rows = 0
    for x, y, count, step in re.findall(r"\nROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text):
        box = [float(x) / unit, float(y) / unit, (float(x) + int(count) * float(step)) / unit, float(y) / unit + 0.27]
        if any(overlaps(box, k) for k in keepouts):
            rows += 1
    if intruders or rows:
        fail("%d cells and %d rows inside macro keep-outs, first %s" % (len(intruders), rows, (intruders or ["-"])[0]))
    else:
        passed("no cell or row within the %.2f x %.2f um keep-out of any macro" % (halo_x, halo_y))

    # PINS
    layers_allowed = {settings["PIN_LAYER_NS"], settings["PIN_LAYER_WE"]}
    wrong = []
    pins = [(name, body) for name, body in re.findall(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?)(?=\n\s*-\s|\Z)", parts["PINS"], re.S)
            if not re.search(r"USE\s+(POWER|GROUND)", body)]
    for name, body in pins:
        layer = re.search(r"LAYER\s+(\S+)", body)
        where = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if not layer or not where:
            wrong.append(name + " unplaced")
            continue
        x, y = float(where.group(1)) / unit, float(where.group(2)) / unit
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        expected = next((s for prefixes, s in PIN_SIDES if name.startswith(prefixes) or name in prefixes), None)
        if expected is None or side != expected:
            wrong.append("%s on %s" % (name, side))
        if layer.group(1) not in layers_allowed:
            wrong.append("%s on %s" % (name, layer.group(1)))
    if wrong or not pins:
        fail("%d pins on a wrong edge or layer, first %s" % (len(wrong), (wrong or ["no pins"])[0]))
    else:
        passed("%d pins on their edges and on %s" % (len(pins), " and ".join(sorted(layers_allowed))))

    # SCAN
    plain = [c[0] for c in components if re.match(r"(DFF|DHL|DLL)", c[1])]
    scan = {c[0] for c in components if c[1].startswith("SDFH")}
    if plain or not scan:
        fail("%d scan flops, %d flops without scan, first %s" % (len(scan), len(plain), (plain or ["-"])[0]))
    else:
        passed("%d scan flops, none without scan" % len(scan))
    pin_net, net_loads, net_ports, net_driver = {}, {}, {}, {}
    masters = {c[0]: c[1] for c in components}
    for net, body in re.findall(r"-\s+(\S+)(.*?);", parts["NETS"], re.S):
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            owner = owner.replace("\\", "")
            if owner == "PIN":
                net_ports.setdefault(net, []).append(pin)
                continue
            pin_net[(owner, pin)] = net
            if directions.get(masters.get(owner), {}).get(pin) == "OUTPUT":
                net_driver[net] = (owner, pin)
            else:
                net_loads.setdefault(net, []).append((owner, pin))

    # A repeater is any cell with one signal input and one output, such as a buffer, an inverter or a clock inverter.
    def repeater_pins(owner):
        pins = directions.get(masters.get(owner), {})
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def next_flops(net, seen=0):
        found = []
        for owner, pin in net_loads.get(net, []):
            repeater = repeater_pins(owner)
            if owner in scan and pin == "SI":
                found.append(owner)
            elif repeater and pin == repeater[0] and seen < 64:
                found += next_flops(pin_net.get((owner, repeater[1])), seen + 1)
        return found

    def reaches_port(net, port, seen=0):
        if port in net_ports.get(net, []):
            return True
        for owner, pin in net_loads.get(net, []):
            repeater = repeater_pins(owner)
            if repeater and pin == repeater[0] and seen < 64 and reaches_port(pin_net.get((owner, repeater[1])), port, seen + 1):
                return True
        return False

    # A flop's domain is the port that its clock pin traces back to, through repeaters and clock gates.
    def clock_root(owner):
        net = pin_net.get((owner, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net not in net_driver:
                return (net_ports.get(net) or [None])[0]
            driver = net_driver[net][0]
            repeater = repeater_pins(driver)
            if "CLK" in directions.get(masters.get(driver), {}):
                net = pin_net.get((driver, "CLK"))
            elif repeater:
                net = pin_net.get((driver, repeater[0]))
            else:
                return None
        return None

    core_chains = int(settings["SCAN_CHAINS_CORE"])
    chained = set()
    chains = 0
    for port_net, ports in net_ports.items():
        for port in ports:
            match = re.match(r"scan_in\[(\d+)\]$", port)
            if not match:
                continue
            index, net, members = match.group(1), port_net, []
            while True:
                flops = next_flops(net)
                if len(flops) != 1 or flops[0] in chained:
                    break
                chained.add(flops[0])
                members.append(flops[0])
                net = pin_net.get((flops[0], "QN"))
            if not (reaches_port(net, "scan_out[%s]" % index) and members):
                fail("scan chain %s breaks after %d flops" % (index, len(members)))
                continue
            chains += 1
            expected = "clk" if int(index) < core_chains else "apb_clk"
            roots = {clock_root(flop) for flop in members}
            if roots != {expected}:
                fail("scan chain %s is clocked from %s, not %s alone" % (index, ", ".join(sorted(str(r) for r in roots)), expected))
            if "first_stage" in members[-1]:
                fail("scan chain %s ends on the synchronizer stage %s" % (index, members[-1]))
    if scan - chained:
        fail("%d of %d scan flops are on no chain" % (len(scan - chained), len(scan)))
    elif chains != core_chains + 1:
        fail("%d scan chains, not %d" % (chains, core_chains + 1))
    else:
        passed("%d scan chains hold all %d scan flops, each in one clock domain and none ending on a synchronizer" % (chains, len(scan)))

    # SCAN ENABLE TREE
    # The enable must reach every SE pin through repeaters, with no net of the tree driving more than the limit.
    limit = int(settings["SCAN_ENABLE_FANOUT_MAX"])
    enable_nets = [net for net, ports in net_ports.items() if "scan_en" in ports]
    reached, widest, others, pending = 0, 0, [], list(enable_nets)
    while pending:
        net = pending.pop()
        loads = net_loads.get(net, [])
        widest = max(widest, len(loads))
        for owner, pin in loads:
            repeater = repeater_pins(owner)
            if pin == "SE":
                reached += 1
            elif repeater and pin == repeater[0]:
                pending.append(pin_net.get((owner, repeater[1])))
            else:
                others.append("%s/%s" % (owner, pin))
    enables = sum(1 for (owner, pin) in pin_net if pin == "SE")
    if not enable_nets or reached != enables:
        fail("scan_en reaches %d of %d SE pins, first other load %s" % (reached, enables, (others or ["-"])[0]))
    if widest > limit:
        fail("a net of the scan_en tree drives %d pins, over the limit of %d" % (widest, limit))
    if enable_nets and reached == enables and widest <= limit:
        passed("scan_en tree reaches all %d SE pins, widest net drives %d" % (enables, widest))

    # ROUTING LAYERS
    low_layer, high_layer = [int(v[1:]) for v in settings["SIGNAL_LAYERS"].split("-")]
    routed = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", parts["NETS"])
    outside = [layer for layer in routed if not low_layer <= int(layer[1:]) <= high_layer]
    if outside:
        fail("%d signal segments outside %s, first on %s" % (len(outside), settings["SIGNAL_LAYERS"], outside[0]))
    else:
        passed("%d signal segments, all on %s" % (len(routed), settings["SIGNAL_LAYERS"]))

    # RESERVED TRACKS
    layer = settings["RESERVED_LAYER"]
    every = int(settings["RESERVED_EVERY"])
    tracks = re.search(r"TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+%s\b" % layer, text)
    if not tracks:
        fail("no %s tracks in the DEF" % layer)
        return finish(failures)
    start, count, step = [int(v) for v in tracks.groups()]
    half = widths[layer] * unit / 2
    reserved = [start + k * step for k in range(0, count, every)]
    blocked = {(int(a) + int(b)) // 2 for a, b in re.findall(
        r"-\s+LAYER\s+%s\s+RECT\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s*\(\s*(-?\d+)\s+-?\d+\s*\)" % layer, parts["BLOCKAGES"])}
    if not set(reserved) <= blocked:
        fail("%d of %d reserved %s tracks have no routing blockage" % (len(set(reserved) - blocked), len(reserved), layer))
    else:
        passed("%d reserved %s tracks blocked, every %.3f um" % (len(reserved), layer, every * step / unit))

    def via_rects(name):
        if name in tech_vias:
            return [(l, [v * unit for v in r]) for l, r in tech_vias[name]]
        match = re.search(r"-\s+%s\s+(.*?);" % re.escape(name), parts["VIAS"], re.S)
        if not match:
            return None
        body = match.group(1)
        rects = [(l, [float(v) for v in (a, b, c, d)]) for l, a, b, c, d in
                 re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
        rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*?LAYERS\s+(\S+)\s+\S+\s+(\S+).*?CUTSPACING\s+(\d+)\s+(\d+).*?"
                         r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", body, re.S)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty = rule.groups()
            rows, cols = (1, 1)
            rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", body)
            if rowcol:
                rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
            width = cols * int(cut_x) + (cols - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            origin = re.search(r"ORIGIN\s+(-?\d+)\s+(-?\d+)", body)
            ox, oy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
            offset = re.search(r"OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", body)
            offs = [int(v) for v in offset.groups()] if offset else [0, 0, 0, 0]
            for metal, ex, ey, dx, dy in ((bottom, int(bx), int(by), offs[0], offs[1]), (top, int(tx), int(ty), offs[2], offs[3])):
                rects.append((metal, [ox + dx - width / 2 - ex, oy + dy - height / 2 - ey,
                                      ox + dx + width / 2 + ex, oy + dy + height / 2 + ey]))
        return rects

    shapes = []
    via_cache = {}
    for statement in re.split(r"\n\s*(?=NEW|\+\s*ROUTED)", parts["SPECIALNETS"]):
        wire = re.search(r"(?:NEW|ROUTED)\s+(M\d+)\s+(\d+)(.*)", statement, re.S)
        if not wire:
            continue
        metal, width, rest = wire.group(1), int(wire.group(2)), wire.group(3)
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+)?\s*\)", rest)
        via = re.search(r"\)\s+(\w+)\s*$", rest.strip())
        coordinates, last = [], (0, 0)
        for px, py in points:
            last = (last[0] if px == "*" else int(px), last[1] if py == "*" else int(py))
            coordinates.append(last)
        if via and coordinates:
            name = via.group(1)
            if name not in via_cache:
                via_cache[name] = via_rects(name)
            if via_cache[name] is None:
                fail("via %s is not defined" % name)
                continue
            x, y = coordinates[-1]
            for via_layer, r in via_cache[name]:
                if via_layer == layer:
                    shapes.append([x + r[0], y + r[1], x + r[2], y + r[3]])
        elif metal == layer and len(coordinates) >= 2:
            (x1, y1), (x2, y2) = coordinates[0], coordinates[1]
            shapes.append([min(x1, x2) - (width / 2 if x1 == x2 else 0), min(y1, y2) - (width / 2 if y1 == y2 else 0),
                           max(x1, x2) + (width / 2 if x1 == x2 else 0), max(y1, y2) + (width / 2 if y1 == y2 else 0)])
    for name, body in pins:
        if re.search(r"LAYER\s+%s\b" % layer, body):
            shapes.append([0, 0, die[2] * unit, die[3] * unit])
    on_track = 0
    for box in shapes:
        k = -(-(box[0] - half - start) // (step * every))
        if start + k * step * every - half < box[2]:
            on_track += 1
    if on_track:
        fail("%d of %d shapes on %s lie on a reserved track" % (on_track, len(shapes), layer))
    else:
        passed("%d supply and pin shapes on %s, none on a reserved track" % (len(shapes), layer))
    return finish(failures)


def finish(failures):
    print("layout check: %s" % ("FAIL, %d findings" % len(failures) if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
