import bisect
import re


class ReadError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReadError("cannot read %s (%s)" % (path, error.strerror))


# A section's body, with its declared number of items checked against the items found.
def section(text, name):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise ReadError("no %s section" % name)
    body = match.group(2)
    found = len(re.findall(r"^\s*-\s", body, re.M))
    if found != int(match.group(1)):
        raise ReadError("%s section declares %s items but holds %d" % (name, match.group(1), found))
    return body


def items(body):
    return re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.S | re.M)


def units(text):
    match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise ReadError("no UNITS DISTANCE MICRONS statement")
    return int(match.group(1))


def die_area(text):
    match = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not match:
        raise ReadError("no rectangular DIEAREA")
    x1, y1, x2, y2 = [int(v) for v in match.groups()]
    return [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]


def tokens(body):
    return re.findall(r"[()]|[^\s()]+", body)


def point_list(words, start):
    """Points in parentheses from words[start], with '*' taking the previous value."""
    points, index, last = [], start, (0, 0)
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        values = words[index + 1:end]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        last = (x, y)
        points.append((x, y, values[2:]))
        index = end + 1
    return points, index


# ORIENTATION
ORIENTS = {"N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FW": (0, -1, -1, 0), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0)}
ORIENTS.update({"R0": ORIENTS["N"], "R90": ORIENTS["W"], "R180": ORIENTS["S"], "R270": ORIENTS["E"],
                "MY": ORIENTS["FN"], "MYR90": ORIENTS["FW"], "MX": ORIENTS["FS"], "MXR90": ORIENTS["FE"]})


def place_box(box, orient, x, y):
    a, b, c, d = ORIENTS[orient]
    corners = [(a * px + b * py, c * px + d * py) for px, py in ((box[0], box[1]), (box[2], box[3]))]
    return [x + min(p[0] for p in corners), y + min(p[1] for p in corners),
            x + max(p[0] for p in corners), y + max(p[1] for p in corners)]


# PINS
def pins(text):
    """Each pin as (name, use, [(layer, box)]) with boxes in DEF units on the die."""
    result = []
    for name, body in items(section(text, "PINS")):
        use = re.search(r"\+\s*USE\s+(\w+)", body)
        ports = re.split(r"\+\s*PORT\b", body)
        shapes = []
        for port in ports[1:] if len(ports) > 1 else ports:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            local = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                               r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            polygons = re.findall(r"\+\s*POLYGON\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", port)
            if re.search(r"\+\s*VIA\b", port):
                raise ReadError("pin %s is drawn with a via, which this reader does not place" % name)
            if not place and (local or polygons):
                raise ReadError("pin %s has shapes but no placement" % name)
            for layer, x1, y1, x2, y2 in local:
                box = [min(int(x1), int(x2)), min(int(y1), int(y2)), max(int(x1), int(x2)), max(int(y1), int(y2))]
                shapes.append((layer, place_box(box, place.group(3), int(place.group(1)), int(place.group(2)))))
            for layer, points in polygons:
                values = [int(v) for v in re.findall(r"-?\d+", points)]
                box = [min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])]
                shapes.append((layer, place_box(box, place.group(3), int(place.group(1)), int(place.group(2)))))
        result.append((name.replace("\\", ""), use.group(1) if use else "SIGNAL", shapes))
    return result


# LEF
def read_lefs(paths):
    """Macros (class, size, layers drawn), routing layers in order with widths, vias and sites."""
    macros, layers, vias, sites = {}, [], {}, {}
    for path in paths:
        text = load(path)
        for name, width, height in re.findall(r"^SITE\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sites[name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            macros[name] = {
                "class": kind.group(1).split() if kind else [],
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "layers": set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)),
            }
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
                layers.append((name, float(width.group(1)) if width else None))
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            shapes = []
            for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=\bLAYER\b|\Z)", body, re.S):
                for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                    shapes.append((layer, [float(v) for v in rect.split()]))
            vias[name] = shapes
    return macros, layers, vias, sites


# VIAS
def def_vias(text, unit):
    """Via definitions of the DEF's VIAS section as {name: [(layer, box)]} in DEF units."""
    try:
        body = section(text, "VIAS")
    except ReadError as error:
        if str(error).startswith("no VIAS"):
            return {}
        raise
    result = {}
    for name, rest in items(body):
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s*RECT\s+(\S+)(?:\s*\+\s*MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
            shapes.append((layer, [min(int(x1), int(x2)), min(int(y1), int(y2)), max(int(x1), int(x2)), max(int(y1), int(y2))]))
        for layer, points in re.findall(r"\+\s*POLYGON\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", rest):
            values = [int(v) for v in re.findall(r"-?\d+", points)]
            shapes.append((layer, [min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])]))
        if "VIARULE" in rest:
            def number(key, count):
                match = re.search(r"\+\s*%s((?:\s+-?\d+){%d})" % (key, count), rest)
                return [int(v) for v in match.group(1).split()] if match else None
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", rest)
            cut, spacing, enclosure = number("CUTSIZE", 2), number("CUTSPACING", 2), number("ENCLOSURE", 4)
            if not (layers and cut and spacing and enclosure):
                raise ReadError("via %s names a rule without its cut size, spacing, enclosure and layers" % name)
            rows, columns = number("ROWCOL", 2) or [1, 1]
            origin = number("ORIGIN", 2) or [0, 0]
            offset = number("OFFSET", 4) or [0, 0, 0, 0]
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            for layer, ex, ey, dx, dy in ((layers.group(1), enclosure[0], enclosure[1], offset[0], offset[1]),
                                          (layers.group(2), enclosure[2], enclosure[3], offset[2], offset[3])):
                cx, cy = origin[0] + dx, origin[1] + dy
                shapes.append((layer, [cx - width / 2 - ex, cy - height / 2 - ey, cx + width / 2 + ex, cy + height / 2 + ey]))
        if not shapes:
            raise ReadError("via %s has no shapes that this reader knows" % name)
        result[name] = shapes
    return result


# WIRING
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


def box_of(points):
    return [min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points)]


def wiring_shapes(words, special, metals, layer_width, vias, wanted):
    """Boxes on the layer `wanted` drawn by the wiring of one net, given its tokens.

    Special wiring carries its own width and ends flush with its points. Regular wiring takes the width of the layer
    or of the net's rule and reaches half that width past each point, unless the point gives its own extension.
    A polygon is taken as its bounding box.
    """
    boxes = []
    layer = None
    index, count = 0, len(words)

    def placed_via(name, orient, x, y):
        if name not in vias:
            raise ReadError("via %s is not defined" % name)
        return [place_box(box, orient, x, y) for via_layer, box in vias[name] if via_layer == wanted]

    def start_path(index):
        layer = words[index]
        if layer not in metals:
            raise ReadError("wiring on %s, which is not a routing layer" % layer)
        if special:
            return layer, int(words[index + 1]), index + 2
        return layer, layer_width(layer), index + 1

    while index < count:
        word = words[index]
        key = words[index + 1] if index + 1 < count else ""

        # net options, and the special RECT, POLYGON and VIA statements
        if word == "+":
            if key in WIRE_STARTS:
                index += 3 if key == "SHIELD" else 2
                layer, width, index = start_path(index)
                current = None
            elif special and key in ("SHAPE", "STYLE", "MASK") and layer is not None:
                index += 3
            elif special and key in ("RECT", "POLYGON"):
                shape_layer = words[index + 2]
                index += 3
                if words[index] == "+":
                    index += 3
                points, index = point_list(words, index)
                if shape_layer == wanted:
                    boxes.append(box_of(points))
                layer = None
            elif special and key == "VIA":
                name, index = words[index + 2], index + 3
                orient = "N"
                if words[index] in ORIENTS:
                    orient, index = words[index], index + 1
                points, index = point_list(words, index)
                for x, y, _ in points:
                    boxes += placed_via(name, orient, x, y)
                layer = None
            elif key == "SUBNET":
                raise ReadError("subnets are not read")
            else:
                layer = None
                index += 2
            continue
        if word == ";":
            break
        if layer is None:
            index += 1
            continue

        # one path: points, patches and vias, with NEW starting the next
        if word == "NEW":
            layer, width, index = start_path(index + 1)
            current = None
        elif word == "(":
            points, index = point_list(words, index)
            for x, y, extra in points:
                if current is not None and layer == wanted and (x, y) != current[:2]:
                    boxes.append(segment(current, (x, y, extra), width, special))
                current = (x, y, extra)
        elif word == "RECT":
            end = words.index(")", index)
            dx1, dy1, dx2, dy2 = [int(v) for v in words[index + 2:end]]
            if current is None:
                raise ReadError("patch before any point")
            if layer == wanted:
                boxes.append([current[0] + min(dx1, dx2), current[1] + min(dy1, dy2),
                              current[0] + max(dx1, dx2), current[1] + max(dy1, dy2)])
            index = end + 1
        elif word == "VIRTUAL":
            end = words.index(")", index)
            values = words[index + 2:end]
            current = (current[0] if values[0] == "*" else int(values[0]), current[1] if values[1] == "*" else int(values[1]), [])
            index = end + 1
        elif word == "TAPER":
            width = layer_width(layer, None)
            index += 1
        elif word == "TAPERRULE":
            width = layer_width(layer, words[index + 1])
            index += 2
        elif word in ("STYLE", "MASK"):
            index += 2
        else:
            if current is None:
                raise ReadError("via %s before any point" % word)
            if word not in vias:
                raise ReadError("via %s is not defined" % word)
            index += 1
            orient = "N"
            if index < count and words[index] in ORIENTS:
                orient, index = words[index], index + 1
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if special and index < count and words[index] == "DO":
                columns, rows, step_x, step_y = [int(words[index + k]) for k in (1, 3, 5, 6)]
                index += 7
            for column in range(columns):
                for row in range(rows):
                    boxes += placed_via(word, orient, current[0] + column * step_x, current[1] + row * step_y)
            touched = [via_layer for via_layer, _ in vias[word] if via_layer in metals]
            if layer not in touched:
                raise ReadError("via %s does not touch %s, the layer of its path" % (word, layer))
            others = [metal for metal in touched if metal != layer]
            if others:
                layer = others[0]
                if not special:
                    width = layer_width(layer)
            current = (current[0], current[1], [])
    return boxes


def segment(start, end, width, special):
    half = width / 2
    (x1, y1, extra1), (x2, y2, extra2) = start, end
    default = 0 if special else half
    first = int(extra1[0]) if extra1 else default
    second = int(extra2[0]) if extra2 else default
    if x1 == x2:
        (low, low_ext), (high, high_ext) = sorted([(y1, first), (y2, second)])
        return [x1 - half, low - low_ext, x1 + half, high + high_ext]
    if y1 == y2:
        (low, low_ext), (high, high_ext) = sorted([(x1, first), (x2, second)])
        return [low - low_ext, y1 - half, high + high_ext, y1 + half]
    raise ReadError("diagonal wire from (%d %d) to (%d %d)" % (x1, y1, x2, y2))


# TRACKS
def track_positions(text, layer, axis="X"):
    positions = set()
    for start, count, step in re.findall(r"^TRACKS\s+%s\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+%s\s*;" % (axis, re.escape(layer)),
                                         text, re.M):
        positions.update(int(start) + k * int(step) for k in range(int(count)))
    if not positions:
        raise ReadError("no TRACKS %s statement for %s" % (axis, layer))
    return sorted(positions)


def first_overlap(centres, low, high, half):
    """The first centre c with an open overlap of [c - half, c + half] and [low, high], or None."""
    index = bisect.bisect_right(centres, low - half)
    if index < len(centres) and centres[index] < high + half:
        return centres[index]
    return None
