#!/usr/bin/env python3
# ==========================================================================
# check_em.py : supply electromigration of the power grid
# ==========================================================================

import argparse
import csv
import math
import os
import re
import sys

POWER_SCALE    = 1.25
LIMIT_FRACTION = 0.60
TARGET_FRACTION = 0.45
NETS           = ("VDD", "VSS")
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The analysis moves a via's end nodes onto nearby nodes of the same shape,
# up to half its node pitch of at most 10 um away.
VIA_REACH_UM = 10.0
BUCKET_UM    = 10.0
TOLERANCE    = 5


class InputError(Exception):
    pass


def default_lefs():
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            raise InputError("%s is not set, so the LEFs cannot be found" % variable)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    if not os.path.isdir(sram):
        raise InputError("cannot read %s" % sram)
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += sorted(os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".lef"))
    return lefs


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))


def number(token, where):
    try:
        value = float(token)
    except ValueError:
        raise InputError("%s: %r is not a number" % (where, token))
    if not math.isfinite(value):
        raise InputError("%s: %r is not a finite number" % (where, token))
    return value


# --------------------------------------------------------------------------
# LEF: layers, current limits, fixed vias and cell sizes
# --------------------------------------------------------------------------
class Technology:
    def __init__(self):
        self.layers = []
        self.kinds = {}
        self.limits = {}
        self.vias = {}
        self.sizes = {}

    def cut_between(self, lower, upper):
        if lower not in self.kinds or upper not in self.kinds:
            return None
        first, last = sorted((self.layers.index(lower), self.layers.index(upper)))
        between = [name for name in self.layers[first + 1:last] if self.kinds[name] != "MASTERSLICE"]
        if len(between) == 1 and self.kinds[between[0]] == "CUT":
            return between[0]
        return None


def read_lef(path, technology):
    block = None
    name = None
    via = None
    via_layer = None
    for line_number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        words = line.split()
        if not words:
            continue
        where = "%s:%d" % (path, line_number)
        keyword = words[0].upper()

        if block is None:
            if keyword == "LAYER" and len(words) == 2:
                block, name = "layer", words[1]
                technology.layers.append(name)
                technology.kinds[name] = None
            elif keyword == "VIA" and len(words) >= 2:
                block, name = "via", words[1]
                via = {"cuts": 0, "cut_layer": None, "rects": []}
            elif keyword == "MACRO" and len(words) == 2:
                block, name = "macro", words[1]
            elif keyword in ("VIARULE", "SITE") and len(words) >= 2:
                block, name = "other", words[1]
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                block, name = "other", words[0]
            continue

        if keyword == "END" and len(words) == 2 and words[1] == name:
            if block == "via":
                technology.vias[name] = via
            block = None
            continue

        if block == "layer":
            if keyword == "TYPE":
                technology.kinds[name] = words[1].rstrip(";")
            elif keyword == "DCCURRENTDENSITY":
                match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+(\S+)\s*;", line)
                if not match:
                    raise InputError("%s: DC current limit of %s not in the form AVERAGE value" % (where, name))
                technology.limits[name] = number(match.group(1), where)
        elif block == "via":
            if keyword == "LAYER":
                via_layer = words[1].rstrip(";")
            elif keyword == "RECT":
                box = [number(word, where) for word in words[1:5]]
                if technology.kinds.get(via_layer) == "CUT":
                    via["cuts"] += 1
                    via["cut_layer"] = via_layer
                else:
                    via["rects"].append((via_layer, box))
        elif block == "macro" and keyword == "SIZE":
            technology.sizes[name] = (number(words[1], where), number(words[3], where))


# --------------------------------------------------------------------------
# DEF: supply wires, supply vias and instance outlines
# --------------------------------------------------------------------------
class Grid:
    def __init__(self, dbu):
        self.dbu = dbu
        self.die = None
        self.bucket = int(BUCKET_UM * dbu)
        self.shapes = {}
        self.shape_index = {}
        self.vias = {}
        self.via_index = {}
        self.instances = []
        self.instance_index = {}
        self.taps = {}
        self.rails = []

    def cells(self, box):
        for bx in range(box[0] // self.bucket, box[2] // self.bucket + 1):
            for by in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                yield bx, by

    def add_shape(self, net, layer, box):
        shapes = self.shapes.setdefault((net, layer), [])
        index = self.shape_index.setdefault((net, layer), {})
        margin = TOLERANCE
        for cell in self.cells((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)):
            index.setdefault(cell, []).append(len(shapes))
        shapes.append(box)

    def add_via(self, net, cut_layer, x, y, cuts):
        vias = self.vias.setdefault((net, cut_layer), [])
        index = self.via_index.setdefault((net, cut_layer), {})
        index.setdefault((x // self.bucket, y // self.bucket), []).append(len(vias))
        vias.append([x, y, cuts, 0.0])

    def add_instance(self, box):
        for cell in self.cells(box):
            self.instance_index.setdefault(cell, []).append(len(self.instances))
        self.instances.append(box)

    def shapes_at(self, net, layer, x, y):
        shapes = self.shapes.get((net, layer), [])
        found = []
        for index in self.shape_index.get((net, layer), {}).get((x // self.bucket, y // self.bucket), []):
            box = shapes[index]
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                found.append(box)
        return found

    def in_instance(self, x, y):
        for index in self.instance_index.get((x // self.bucket, y // self.bucket), []):
            box = self.instances[index]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return True
        return False

    def nearest_via(self, net, cut_layer, points):
        vias = self.vias.get((net, cut_layer), [])
        index = self.via_index.get((net, cut_layer), {})
        reach = int(VIA_REACH_UM * self.dbu)
        span = reach // self.bucket + 1
        best, best_distance = None, None
        for x, y in points:
            bx, by = x // self.bucket, y // self.bucket
            for cx in range(bx - span, bx + span + 1):
                for cy in range(by - span, by + span + 1):
                    for via_number in index.get((cx, cy), []):
                        via = vias[via_number]
                        distance = math.hypot(via[0] - x, via[1] - y)
                        if distance <= reach and (best_distance is None or distance < best_distance):
                            best, best_distance = via, distance
        return best


def def_sections(text, path):
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            raise InputError("%s: no %s section" % (path, name))
        sections[name] = [statement.split() for statement in match.group(1).split(";") if statement.strip()]
    return sections


def via_definition(words, technology, where):
    name = words[1]
    options = {}
    rects = []
    cuts = 0
    cut_layer = None
    position = 2
    while position < len(words):
        if words[position] != "+":
            raise InputError("%s: via %s, unexpected %r" % (where, name, words[position]))
        key = words[position + 1]
        if key == "RECT":
            layer = words[position + 2]
            box = [float(words[index]) for index in (position + 4, position + 5, position + 8, position + 9)]
            if technology.kinds.get(layer) == "CUT":
                cuts += 1
                cut_layer = layer
            else:
                rects.append((layer, box))
            position += 11
            continue
        if key not in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            raise InputError("%s: via %s, option %s is not handled" % (where, name, key))
        values = []
        position += 2
        while position < len(words) and words[position] != "+":
            values.append(words[position])
            position += 1
        options[key] = values
    if "VIARULE" not in options:
        if not cuts:
            raise InputError("%s: via %s has no cut" % (where, name))
        return {"cuts": cuts, "cut_layer": cut_layer, "rects": rects}

    bottom, cut_layer, top = options["LAYERS"]
    cut_x, cut_y = (float(value) for value in options["CUTSIZE"])
    space_x, space_y = (float(value) for value in options["CUTSPACING"])
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (float(value) for value in options["ENCLOSURE"])
    origin_x, origin_y = (float(value) for value in options.get("ORIGIN", ["0", "0"]))
    offset = [float(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    rects = [
        (bottom, [origin_x + offset[0] - half_x - bottom_x, origin_y + offset[1] - half_y - bottom_y,
                  origin_x + offset[0] + half_x + bottom_x, origin_y + offset[1] + half_y + bottom_y]),
        (top, [origin_x + offset[2] - half_x - top_x, origin_y + offset[3] - half_y - top_y,
               origin_x + offset[2] + half_x + top_x, origin_y + offset[3] + half_y + top_y]),
    ]
    return {"cuts": rows * columns, "cut_layer": cut_layer, "rects": rects}


def place_via(grid, net, via, x, y, scale):
    for layer, box in via["rects"]:
        grid.add_shape(net, layer, (x + int(round(box[0] * scale)), y + int(round(box[1] * scale)),
                                    x + int(round(box[2] * scale)), y + int(round(box[3] * scale))))
    grid.add_via(net, via["cut_layer"], x, y, via["cuts"])


def read_special_net(words, grid, technology, def_vias, where):
    net = words[1]
    lef_scale = grid.dbu
    position = words.index("+") if "+" in words else len(words)
    while position < len(words):
        word = words[position]
        key = words[position + 1] if position + 1 < len(words) else ""
        if word == "+" and key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            position += 2 + (key == "SHIELD")
        elif word == "NEW":
            position += 1
        elif word == "+" and key == "RECT":
            layer = words[position + 2]
            box = [int(words[index]) for index in (position + 4, position + 5, position + 8, position + 9)]
            grid.add_shape(net, layer, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])))
            position += 11
            continue
        elif word == "+" and key in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP"):
            position += 3
            continue
        else:
            raise InputError("%s: net %s, %r %r is not handled" % (where, net, word, key))

        # One path: layer, width, shape options, points and vias
        layer = words[position]
        width = int(words[position + 1])
        position += 2
        shape = None
        while position < len(words) and words[position] == "+" and words[position + 1] in ("SHAPE", "MASK"):
            if words[position + 1] == "SHAPE":
                shape = words[position + 2]
            position += 3
        if position < len(words) and words[position] == "+" and words[position + 1] == "STYLE":
            raise InputError("%s: net %s has an angled wire" % (where, net))
        points = []
        while position < len(words) and words[position] not in ("+", "NEW"):
            if words[position] == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                position = close + 1
                continue
            name = words[position]
            position += 1
            if name in def_vias:
                via, scale = def_vias[name], 1
            elif name in technology.vias:
                via, scale = technology.vias[name], lef_scale
            else:
                raise InputError("%s: net %s, via %s is not defined" % (where, net, name))
            repeat_x, repeat_y, step_x, step_y = 1, 1, 0, 0
            if position < len(words) and words[position] == "DO":
                repeat_x, repeat_y = int(words[position + 1]), int(words[position + 3])
                step_x, step_y = int(words[position + 5]), int(words[position + 6])
                position += 7
            for column in range(repeat_x):
                for row in range(repeat_y):
                    place_via(grid, net, via, points[-1][0] + column * step_x, points[-1][1] + row * step_y, scale)
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise InputError("%s: net %s has an angled wire" % (where, net))
            if y0 == y1:
                grid.add_shape(net, layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                if shape == "FOLLOWPIN":
                    grid.rails.append((net, layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            else:
                grid.add_shape(net, layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1)))


# A pin shape is given about the pin's origin and turned by its orientation.
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_supply_pins(words, grid, nets, where):
    if "NET" not in words:
        raise InputError("%s: pin %s has no net" % (where, words[1]))
    net = words[words.index("NET") + 1]
    if net not in nets:
        return
    ports = [[]]
    position = 2
    while position < len(words):
        word = words[position]
        if word == "PORT":
            ports.append([])
        elif word == "LAYER":
            layer = words[position + 1]
            opening = words.index("(", position)
            box = [int(words[index]) for index in (opening + 1, opening + 2, opening + 5, opening + 6)]
            ports[-1].append([layer, box, None])
            position = opening + 8
            continue
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y = int(words[position + 2]), int(words[position + 3])
            orientation = words[position + 5]
            if orientation not in ORIENTATIONS:
                raise InputError("%s: pin %s has orientation %s" % (where, words[1], orientation))
            for shape in ports[-1]:
                shape[2] = (x, y, ORIENTATIONS[orientation])
            position += 6
            continue
        position += 1
    for port in ports:
        for layer, box, place in port:
            if place is None:
                raise InputError("%s: pin %s has a shape that is not placed" % (where, words[1]))
            x, y, turn = place
            corners = [turn(box[0], box[1]), turn(box[2], box[3])]
            xs, ys = [x + corner[0] for corner in corners], [y + corner[1] for corner in corners]
            grid.taps.setdefault(net, []).append({"layer": layer, "box": (min(xs), min(ys), max(xs), max(ys)),
                                                  "current": 0.0})


def read_def(path, technology, nets):
    text = read_text(path)
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise InputError("%s: no database units" % path)
    grid = Grid(int(match.group(1)))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise InputError("%s: no rectangular die area" % path)
    grid.die = [int(value) / grid.dbu for value in match.groups()]
    sections = def_sections(text, path)

    def_vias = {}
    for words in sections["VIAS"]:
        if words[0] == "-":
            def_vias[words[1]] = via_definition(words, technology, path)

    for words in sections["PINS"]:
        if words[0] == "-":
            read_supply_pins(words, grid, nets, path)
    for net in nets:
        if not grid.taps.get(net):
            raise InputError("%s: net %s has no supply pin" % (path, net))

    found = set()
    for words in sections["SPECIALNETS"]:
        if words[0] == "-" and words[1] in nets:
            read_special_net(words, grid, technology, def_vias, path)
            found.add(words[1])
    for net in nets:
        if net not in found:
            raise InputError("%s: no special wiring on %s" % (path, net))

    # Instance outlines, to tell cell and macro pin shapes from the grid
    for words in sections["COMPONENTS"]:
        if words[0] != "-":
            continue
        master = words[2]
        if master not in technology.sizes:
            raise InputError("%s: no LEF size for %s" % (path, master))
        for state in ("PLACED", "FIXED", "FIRM", "COVER"):
            if state in words:
                position = words.index(state)
                x, y = int(words[position + 2]), int(words[position + 3])
                orientation = words[position + 5]
                width, height = (int(round(size * grid.dbu)) for size in technology.sizes[master])
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                grid.add_instance((x, y, x + width, y + height))
                break
    return grid


# --------------------------------------------------------------------------
# Currents
# --------------------------------------------------------------------------
def read_currents(path):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise InputError("%s is empty" % path)
        if [word.strip() for word in header] != CURRENT_HEADER:
            raise InputError("%s: header %s is not the expected one" % (path, ",".join(header)))
        for row in reader:
            where = "%s:%d" % (path, reader.line_num)
            if len(row) != 7:
                raise InputError("%s: unparsed line %r" % (where, ",".join(row)))
            values = [number(row[index], where) for index in (1, 2, 4, 5, 6)]
            rows.append((row[0].strip(), values[0], values[1], row[3].strip(), values[2], values[3], abs(values[4])))
    if not rows:
        raise InputError("%s has no segments" % path)
    return rows


def analyse(ir_folder, def_path, lef_paths, nets=NETS):
    technology = Technology()
    for path in lef_paths:
        read_lef(path, technology)
    grid = read_def(def_path, technology, nets)
    dbu = grid.dbu

    results = []
    pins = {}
    errors = []
    for net in nets:
        path = os.path.join(ir_folder, "%s.current.csv" % net)
        for layer0, x0, y0, layer1, x1, y1, current in read_currents(path):
            where = "%s %s (%.3f, %.3f) to %s (%.3f, %.3f)" % (net, layer0, x0, y0, layer1, x1, y1)
            for layer in (layer0, layer1):
                if technology.kinds.get(layer) != "ROUTING":
                    raise InputError("%s: unknown layer %s" % (where, layer))
            start = (int(round(x0 * dbu)), int(round(y0 * dbu)))
            end = (int(round(x1 * dbu)), int(round(y1 * dbu)))

            # A tap's current is what crosses its edge, into the strap
            # beside it or down its vias.
            for tap in grid.taps[net]:
                inside = [layer == tap["layer"] and tap["box"][0] <= point[0] <= tap["box"][2]
                          and tap["box"][1] <= point[1] <= tap["box"][3]
                          for layer, point in ((layer0, start), (layer1, end))]
                if inside[0] != inside[1]:
                    tap["current"] += current

            # A via is split over several rows, each holding some of its cuts.
            # The rows are summed on the nearest via of the cut layer and the
            # sum is shared equally among its cuts, because a cut's resistance
            # is many times that of the metal across the via.
            if layer0 != layer1:
                cut_layer = technology.cut_between(layer0, layer1)
                if cut_layer is None:
                    raise InputError("%s: layers are not adjacent" % where)
                via = grid.nearest_via(net, cut_layer, (start, end))
                if via is None:
                    errors.append("%s: no %s via within %.0f um" % (where, cut_layer, VIA_REACH_UM))
                    continue
                via[3] += current
                continue

            # Pin shapes of cells and macros are joined by ideal connections
            # inside the analysis, so their currents are not physical. They
            # are counted and not judged.
            horizontal = abs(end[0] - start[0]) > abs(end[1] - start[1])
            shapes0 = grid.shapes_at(net, layer0, *start)
            shapes1 = grid.shapes_at(net, layer0, *end)
            if not shapes0 or not shapes1:
                if grid.in_instance(*start) and grid.in_instance(*end):
                    count, largest = pins.get(layer0, (0, 0.0))
                    pins[layer0] = (count + 1, max(largest, current))
                else:
                    errors.append("%s: not on the grid" % where)
                continue

            # Overlapping shapes conduct together, so the widest one under both
            # ends stands for them. Ends on different shapes take the narrowest.
            common = [box for box in shapes0 if box in shapes1]
            extent = (lambda box: box[3] - box[1]) if horizontal else (lambda box: box[2] - box[0])
            if common:
                width = max(extent(box) for box in common)
            else:
                width = min(extent(box) for box in shapes0 + shapes1)
            limit = technology.limits.get(layer0, float("nan")) * 1e-3 * width / dbu
            if not limit > 0:
                raise InputError("%s: no DC current limit for %s" % (where, layer0))
            results.append((net, layer0, "wire", (x0 + x1) / 2, (y0 + y1) / 2, POWER_SCALE * current / limit))

        for (via_net, cut_layer), vias in grid.vias.items():
            if via_net != net:
                continue
            for x, y, cuts, current in vias:
                if current == 0.0:
                    continue
                limit = technology.limits.get(cut_layer, float("nan")) * 1e-3
                if not limit > 0:
                    raise InputError("%s: no DC current limit for %s" % (net, cut_layer))
                results.append((net, cut_layer, "via", x / dbu, y / dbu, POWER_SCALE * current / cuts / limit))
    for net in nets:
        for tap in grid.taps[net]:
            if tap["current"] == 0.0:
                box = tap["box"]
                errors.append("%s tap at (%.2f, %.2f) on %s carries no current"
                              % (net, (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu, tap["layer"]))
    return technology, grid, results, pins, errors


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def report_taps(grid):
    print("%-4s %-10s %10s %10s %12s %12s" % ("net", "tap layer", "x (um)", "y (um)", "current (mA)",
                                              "x%.2f (mA)" % POWER_SCALE))
    for net in sorted(grid.taps):
        total = 0.0
        for tap in sorted(grid.taps[net], key=lambda tap: (tap["box"][1], tap["box"][0])):
            box = tap["box"]
            total += tap["current"]
            print("%-4s %-10s %10.2f %10.2f %12.3f %12.3f"
                  % (net, tap["layer"], (box[0] + box[2]) / 2 / grid.dbu, (box[1] + box[3]) / 2 / grid.dbu,
                     1e3 * tap["current"], 1e3 * POWER_SCALE * tap["current"]))
        print("%-4s %-10s %10s %10s %12.3f %12.3f" % (net, "all taps", "", "", 1e3 * total, 1e3 * POWER_SCALE * total))
    print()


def report(technology, grid, results, pins, errors, target):
    print("Supply current at %.2f times the analysed power, as a share of the LEF DC limit;"
          " the specification allows %d%%, and this check fails over %d%%"
          % (POWER_SCALE, round(LIMIT_FRACTION * 100), round(target * 100)))
    print()
    print("%-10s %-5s %9s %9s %6s %6s   %s" % ("layer", "kind", "items", "worst", "> %d%%" % round(target * 100),
                                             "> %d%%" % round(LIMIT_FRACTION * 100), "worst at (um)"))
    by_layer = {}
    for result in results:
        by_layer.setdefault(result[1], []).append(result)
    worst = None
    over_target = 0
    over_limit = 0
    for layer in technology.layers:
        items = by_layer.get(layer)
        if not items:
            continue
        top = max(items, key=lambda result: result[5])
        over = sum(1 for result in items if result[5] > target)
        beyond = sum(1 for result in items if result[5] > LIMIT_FRACTION)
        over_target += over
        over_limit += beyond
        print("%-10s %-5s %9d %8.1f%% %6d %6d   %s %.2f %.2f"
              % (layer, top[2], len(items), 100 * top[5], over, beyond, top[0], top[3], top[4]))
        if worst is None or top[5] > worst[5]:
            worst = top
    for layer, (count, largest) in sorted(pins.items()):
        print("%-10s %-5s %9d   not judged, largest %.3g mA" % (layer, "pin", count, 1e3 * largest))
    print()
    report_taps(grid)

    for error in errors[:20]:
        print("error: %s" % error)
    if errors:
        print("FAIL em: rows or taps not matched to the grid: %d" % len(errors))
        return 1
    if worst is None:
        print("FAIL em: no grid segment or via was judged")
        return 1
    verdict = "FAIL" if over_target else "PASS"
    summary = "%s em: worst %.1f%% of the LEF limit on %s" % (verdict, 100 * worst[5], worst[1])
    if over_target:
        summary += " (%d over %d%%, %d over %d%%)" % (over_target, round(target * 100), over_limit,
                                                    round(LIMIT_FRACTION * 100))
    print(summary)
    return 1 if over_target else 0


# --------------------------------------------------------------------------
# Rail feed
# --------------------------------------------------------------------------
# Each run of follow-pin rail must have a via up from it within one stack
# pitch of each of its ends, and no two of its vias may stand further
# apart than the pitch, so that no stretch of rail hangs from one end.
def check_feed(grid, nets, pitch_um, explained=()):
    dbu = grid.dbu
    pitch = pitch_um * dbu
    reasons = {}
    for entry in explained:
        words = entry.split(None, 4)
        try:
            key = (words[0], round(float(words[1]), 2), round(float(words[2]), 2), round(float(words[3]), 2))
        except (IndexError, ValueError):
            key = None
        if key is None or len(words) < 5 or key[0] not in nets:
            print("FAIL feed: input: explained gap %r is not NET Y X0 X1 REASON" % entry)
            return 1
        reasons[key] = words[4]

    # Each stretch of rail beyond the pitch: an end and its stack, or two
    # stacks, given by the x of its two sides
    runs = 0
    faults = []
    waived = []
    used = set()
    worst_end = worst_gap = 0.0
    for net, layer, x0, y0, x1, y1 in grid.rails:
        if net not in nets:
            continue
        runs += 1
        y = round((y0 + y1) / 2 / dbu, 2)
        where = "%s rail at y %.2f from x %.2f to %.2f" % (net, y, x0 / dbu, x1 / dbu)
        stacks = sorted(x for x, via_y, _, _ in grid.vias.get((net, "Via1"), []) if y0 <= via_y <= y1 and x0 <= x <= x1)
        if not stacks:
            faults.append("%s has no stack" % where)
            continue
        stretches = [("end", x0, stacks[0]), ("end", stacks[-1], x1)]
        stretches += [("gap", first, second) for first, second in zip(stacks, stacks[1:])]
        for kind, first, second in stretches:
            length = second - first
            if kind == "end":
                worst_end = max(worst_end, length)
            else:
                worst_gap = max(worst_gap, length)
            if length <= pitch:
                continue
            key = (net, y, round(first / dbu, 2), round(second / dbu, 2))
            text = "%s: %s of %.2f um from x %.2f to %.2f" % (
                where, "end" if kind == "end" else "gap between stacks", length / dbu, first / dbu, second / dbu)
            if key in reasons:
                used.add(key)
                waived.append("%s; %s" % (text, reasons[key]))
            else:
                faults.append(text)
    for key in sorted(set(reasons) - used):
        faults.append("explained %s rail at y %.2f from x %.2f to %.2f is within the pitch or not in the DEF: remove its entry" % key)

    print("Rail feed: %d runs of follow-pin rail, stack pitch %.2f um" % (runs, pitch_um))
    print("farthest rail end from a stack %.2f um, widest gap between stacks %.2f um" % (worst_end / dbu, worst_gap / dbu))
    for fault in faults[:60]:
        print("feed: %s" % fault)
    for fault in waived:
        print("feed: explained: %s" % fault)
    if not runs:
        print("FAIL feed: no follow-pin rail in the DEF")
        return 1
    if faults:
        print("FAIL feed: %d stretches of rail beyond the pitch" % len(faults))
        return 1
    print("PASS feed: %d rail runs, %d explained stretches beyond the pitch" % (runs, len(waived)))
    return 0


# The grid stage's DEF has no currents yet, so only the feed is judged.
def feed_only(args):
    if args.ir is not None:
        print("FAIL feed: input: --feed-only reads no currents, but %s was given" % args.ir)
        return 1
    if args.stack_pitch is None:
        print("FAIL feed: input: --feed-only needs --stack-pitch")
        return 1
    try:
        technology = Technology()
        for path in args.lef or default_lefs():
            read_lef(path, technology)
        grid = read_def(args.def_path, technology, args.nets)
    except InputError as error:
        print("FAIL feed: input: %s" % error)
        return 1
    except (KeyError, IndexError, ValueError) as error:
        print("FAIL feed: input: malformed DEF or LEF (%s %s)" % (type(error).__name__, error))
        return 1
    return check_feed(grid, args.nets, args.stack_pitch, args.explained)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", nargs="?", help="sign-off ir folder with NET.current.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, or the grid stage's DEF with --feed-only")
    parser.add_argument("--lef", nargs="+", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--nets", nargs="+", default=list(NETS))
    parser.add_argument("--target", type=float, default=TARGET_FRACTION,
                        help="largest share of the LEF DC limit that passes")
    parser.add_argument("--stack-pitch", type=float, help="also check the rail feed against this stack pitch in um")
    parser.add_argument("--explained", action="append", default=[],
                        help="NET Y X0 X1 REASON: a stretch of rail beyond the pitch that metal alone cannot feed")
    parser.add_argument("--feed-only", action="store_true",
                        help="check the rail feed of a grid DEF alone, without currents")
    args = parser.parse_args()
    if args.feed_only:
        return feed_only(args)
    if args.ir is None:
        print("FAIL em: input: no sign-off ir folder given")
        return 1
    if not 0 < args.target <= LIMIT_FRACTION:
        print("FAIL em: input: target %.2f is not within the specification's %.2f" % (args.target, LIMIT_FRACTION))
        return 1
    try:
        technology, grid, results, pins, errors = analyse(args.ir, args.def_path, args.lef or default_lefs(), args.nets)
    except InputError as error:
        print("FAIL em: input: %s" % error)
        return 1
    except (KeyError, IndexError, ValueError) as error:
        print("FAIL em: input: malformed DEF or LEF (%s %s)" % (type(error).__name__, error))
        return 1
    status = report(technology, grid, results, pins, errors, args.target)
    if args.stack_pitch is not None:
        print()
        status |= check_feed(grid, args.nets, args.stack_pitch, args.explained)
    return status


if __name__ == "__main__":
    sys.exit(main())
