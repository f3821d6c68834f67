#!/usr/bin/env python3
# ============================================================================
# net_geometry.py: routed net geometry, coupling and spare tracks
# ============================================================================

import argparse
import bisect
import csv
import gzip
import os
import re
import sys
from collections import defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
CAP_UNITS = {"F": 1e15, "PF": 1e3, "NF": 1e6, "FF": 1.0, "UF": 1e9}


def fail(message):
    raise SystemExit("net_geometry.py: " + message)


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    opener = gzip.open if path.endswith(".gz") else open
    return opener(path, "rt", errors="replace")


def number(text, where, kind=int):
    try:
        return kind(text)
    except ValueError:
        fail("%s: expected a number, found '%s'" % (where, text))


def transform(x, y, orient, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def turn(x, y, orient):
    return transform(x, y, orient, 0, 0)


# Technology and abstracts

class Layer:
    def __init__(self, name):
        self.name = name
        self.routing = False
        self.direction = None
        self.width = None
        self.spacing = None
        self.table = []

    def spacing_for(self, width):
        spacing = self.spacing or 0.0
        for threshold, value in self.table:
            if width >= threshold - 1e-9:
                spacing = max(spacing, value)
        return spacing


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.obstructions = []


class Tech:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}


def lef_tokens(path):
    with open_text(path) as handle:
        text = handle.read()
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|[^\s"#]+', text) if token[0] != "#"]


def read_lef(path, tech):
    tokens = lef_tokens(path)
    count = len(tokens)

    def statement(start):
        end = start
        while end < count and tokens[end] != ";":
            end += 1
        if end == count:
            fail("%s: statement '%s' has no closing ';'" % (path, " ".join(tokens[start:start + 6])))
        return tokens[start:end], end + 1

    def block_end(start, name):
        index = start
        while index < count - 1 and not (tokens[index] == "END" and tokens[index + 1] == name):
            index += 1
        if index >= count - 1:
            fail("%s: no END %s" % (path, name))
        return index

    def statements(start, stop):
        found = []
        while start < stop:
            words, start = statement(start)
            found.append(words)
        return found

    def rect(words, where):
        values = [w for w in words[1:] if w != "MASK"]
        if words[1] == "MASK":
            values = values[1:]
        if words[0] == "POLYGON":
            values = [number(v, where, float) for v in values]
            xs, ys = values[0::2], values[1::2]
            return min(xs), min(ys), max(xs), max(ys)
        if len(values) != 4:
            fail("%s: unreadable %s" % (where, " ".join(words)))
        x1, y1, x2, y2 = (number(v, where, float) for v in values)
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)

    index = 0
    while index < count:
        word = tokens[index]
        if word == "END" and index + 1 < count and tokens[index + 1] == "LIBRARY":
            break
        # Layer rules
        if word == "LAYER":
            name = tokens[index + 1]
            stop = block_end(index + 2, name)
            layer = tech.layers.setdefault(name, Layer(name))
            for words in statements(index + 2, stop):
                where = "%s layer %s" % (path, name)
                if words[:2] == ["TYPE", "ROUTING"]:
                    layer.routing = True
                elif words[0] == "DIRECTION":
                    layer.direction = words[1]
                elif words[0] == "WIDTH" and len(words) == 2:
                    layer.width = number(words[1], where, float)
                elif words[0] == "SPACING" and len(words) == 2:
                    layer.spacing = number(words[1], where, float)
                elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                    rows = " ".join(words).split(" WIDTH ")[1:]
                    for row in rows:
                        values = [number(v, where, float) for v in row.split()]
                        layer.table.append((values[0], values[-1]))
            index = stop + 2
        # Via shapes
        elif word == "VIA":
            name = tokens[index + 1]
            start = index + 2
            if tokens[start].upper() == "DEFAULT":
                start += 1
            stop = block_end(start, name)
            shapes = []
            current = None
            for words in statements(start, stop):
                if words[0] == "LAYER":
                    current = words[1]
                elif words[0] in ("RECT", "POLYGON") and current:
                    shapes.append((current,) + rect(words, "%s via %s" % (path, name)))
            tech.vias[name] = shapes
            index = stop + 2
        elif word in ("VIARULE", "SITE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS"):
            name = word if word in ("UNITS", "PROPERTYDEFINITIONS") else tokens[index + 1]
            index = block_end(index + 1, name) + 2
        elif word == "BEGINEXT":
            while index < count and tokens[index] != "ENDEXT":
                index += 1
            index += 1
        # Macro size and OBS
        elif word == "MACRO":
            name = tokens[index + 1]
            stop = block_end(index + 2, name)
            macro = tech.macros[name] = Macro(name)
            where = "%s macro %s" % (path, name)
            position = index + 2
            while position < stop:
                key = tokens[position]
                if key == "PIN":
                    position = block_end(position + 2, tokens[position + 1]) + 2
                elif key == "OBS":
                    position += 1
                    current = None
                    while tokens[position] != "END":
                        words, position = statement(position)
                        if words[0] == "LAYER":
                            current = words[1]
                        elif words[0] in ("RECT", "POLYGON") and current:
                            macro.obstructions.append((current,) + rect(words, where))
                    position += 1
                else:
                    words, position = statement(position)
                    if key == "SIZE":
                        macro.size = (number(words[1], where, float), number(words[3], where, float))
                    elif key == "ORIGIN":
                        macro.origin = (number(words[1], where, float), number(words[2], where, float))
            index = stop + 2
        else:
            _, index = statement(index)


def read_tech(paths):
    tech = Tech()
    for path in paths:
        read_lef(path, tech)
    if not any(layer.routing for layer in tech.layers.values()):
        fail("no routing layer in %s" % " ".join(paths))
    return tech


# DEF reading

class Via:
    def __init__(self, rects, metals):
        self.rects = rects
        self.metals = metals


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = defaultdict(set)
        self.vias = {}
        self.rules = {}
        self.placements = []
        self.blockages = []


def points_of(tokens, where):
    values = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            values.append((number(tokens[index + 1], where), number(tokens[index + 2], where)))
            index += 4
        else:
            index += 1
    return values


def tech_vias(tech, dbu):
    vias = {}
    for name, shapes in tech.vias.items():
        rects = [(layer, round(x1 * dbu), round(y1 * dbu), round(x2 * dbu), round(y2 * dbu))
                 for layer, x1, y1, x2, y2 in shapes]
        metals = sorted({r[0] for r in rects if r[0] in tech.layers and tech.layers[r[0]].routing})
        vias[name] = Via(rects, metals)
    return vias


def def_via(tokens, tech, where):
    tokens = tokens[:-1]
    name = tokens[1]
    options = {}
    rects = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            end = index + 3
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            points = points_of(tokens[index + 3:end], where)
            if len(points) < 2:
                fail("%s: unreadable shape in via %s" % (where, name))
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
            index = end
        else:
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            options[key] = tokens[index + 2:end]
            index = end
    if "LAYERS" in options:
        try:
            bottom, cut, top = options["LAYERS"]
            cut_x, cut_y = (int(v) for v in options["CUTSIZE"])
            space_x, space_y = (int(v) for v in options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in options["ENCLOSURE"])
            rows, columns = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(v) for v in options.get("ORIGIN", ["0", "0"]))
            offsets = [int(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            fail("%s: unreadable via rule parameters of %s" % (where, name))
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
            centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
            rects.append((layer, centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                          centre_x + half_x + enclose_x, centre_y + half_y + enclose_y))
    if not rects:
        fail("%s: via %s has no shapes" % (where, name))
    metals = sorted({r[0] for r in rects if r[0] in tech.layers and tech.layers[r[0]].routing})
    return name, Via(rects, metals)


def def_rule(tokens, where):
    widths = {}
    index = 0
    while index < len(tokens) - 1:
        if tokens[index] == "LAYER":
            layer = tokens[index + 1]
            width = spacing = None
            position = index + 2
            while position < len(tokens) - 1 and tokens[position] not in ("LAYER", ";"):
                if tokens[position] == "WIDTH":
                    width = number(tokens[position + 1], where)
                elif tokens[position] == "SPACING":
                    spacing = number(tokens[position + 1], where)
                position += 1
            widths[layer] = (width, spacing)
            index = position
        else:
            index += 1
    return tokens[1], widths


def read_def(path, tech, wanted=None, on_net=None, on_special=None, masters=()):
    design = Design(path)
    section = None
    statement = None
    skipping = False
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            where = "%s line %d" % (path, line_number)

            # Header lines
            if section is None:
                words = text.split()
                key = words[0]
                if key == "UNITS":
                    design.dbu = number(words[3], where)
                    design.vias.update(tech_vias(tech, design.dbu))
                elif key == "DIEAREA":
                    points = points_of(words, where)
                    xs, ys = [p[0] for p in points], [p[1] for p in points]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    try:
                        x, y = int(words[3]), int(words[4])
                        across, down = int(words[7]), int(words[9])
                        step_x, step_y = int(words[11]), int(words[12])
                    except (IndexError, ValueError):
                        fail("%s: unreadable ROW" % where)
                    design.rows.append((x, y, x + across * step_x, y + (down - 1) * step_y))
                elif key == "TRACKS":
                    try:
                        start, total, step = int(words[2]), int(words[4]), int(words[6])
                        layers = words[words.index("LAYER") + 1:-1]
                    except ValueError:
                        fail("%s: unreadable TRACKS" % where)
                    for layer in layers:
                        design.tracks[(layer, words[1])].update(range(start, start + total * step, step))
                elif key in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS", "BLOCKAGES",
                             "PINS", "PROPERTYDEFINITIONS", "GROUPS", "REGIONS", "FILLS", "SCANCHAINS",
                             "PINPROPERTIES", "STYLES"):
                    section = key
                    if key in ("NETS", "SPECIALNETS", "VIAS") and design.dbu is None:
                        fail("%s: %s before UNITS" % (where, key))
                continue

            # Statements of a section
            if text.startswith("END ") and text.split()[1] == section:
                if statement is not None or skipping:
                    fail("%s: last statement of %s has no closing ';'" % (where, section))
                section = None
                continue
            if section in ("PINS", "PROPERTYDEFINITIONS", "GROUPS", "REGIONS", "FILLS", "SCANCHAINS",
                           "PINPROPERTIES", "STYLES"):
                continue
            if text[0] == "-" and statement is None and not skipping:
                words = text.split()
                if section == "NETS" and wanted is not None and plain(words[1]) not in wanted:
                    skipping = not text.endswith(";")
                    continue
                statement = words
            elif skipping:
                skipping = not text.endswith(";")
                continue
            elif statement is not None:
                statement.extend(text.split())
            else:
                fail("%s: line outside a statement in %s: %s" % (where, section, text[:60]))
            if not text.endswith(";"):
                continue

            tokens, statement = statement, None
            if section == "VIAS":
                name, via = def_via(tokens, tech, where)
                design.vias[name] = via
            elif section == "NONDEFAULTRULES":
                name, widths = def_rule(tokens, where)
                design.rules[name] = widths
            elif section == "COMPONENTS":
                if tokens[2] in masters:
                    for index, word in enumerate(tokens):
                        if word in ("PLACED", "FIXED", "COVER"):
                            x, y = number(tokens[index + 2], where), number(tokens[index + 3], where)
                            orient = tokens[index + 5]
                            if orient not in ORIENTS:
                                fail("%s: unreadable orientation of %s" % (where, tokens[1]))
                            design.placements.append((tokens[1], tokens[2], x, y, orient))
                            break
                    else:
                        fail("%s: %s is not placed" % (where, tokens[1]))
            elif section == "BLOCKAGES":
                if tokens[1] == "LAYER":
                    for index, word in enumerate(tokens):
                        if word == "RECT":
                            (x1, y1), (x2, y2) = points_of(tokens[index + 1:index + 9], where)
                            design.blockages.append((tokens[2], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif section == "SPECIALNETS" and on_special:
                on_special(design, tokens, where)
            elif section == "NETS" and on_net:
                on_net(design, tokens, where)
    if section is not None:
        fail("%s: section %s has no END" % (path, section))
    if design.dbu is None:
        fail("%s: no UNITS line" % path)
    return design


def read_point(tokens, index, last, where):
    try:
        x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
        y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
        if tokens[index + 3] == ")":
            return x, y, None, index + 4
        if tokens[index + 4] == ")":
            return x, y, int(tokens[index + 3]), index + 5
    except (ValueError, IndexError, TypeError):
        pass
    fail("%s: unreadable point '%s'" % (where, " ".join(tokens[index:index + 5])))


def walk_route(tokens, special, vias, widths, where):
    """Wires, vias and patches of one DEF net statement, in DEF units."""
    elements = []
    layer = None
    width = 0
    last = None
    virtual = False
    in_route = False
    count = len(tokens)
    index = 0

    def start_path(position):
        name = tokens[position]
        if special:
            return name, number(tokens[position + 1], where), position + 2
        return name, widths.get(name, 0), position + 1

    while index < count:
        word = tokens[index]
        if word == "+":
            key = tokens[index + 1] if index + 1 < count else ""
            if key in ROUTE_STARTS or key == "SHIELD":
                index += 3 if key == "SHIELD" else 2
                layer, width, index = start_path(index)
                last, virtual, in_route = None, False, True
                continue
            if in_route and key in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            in_route = False
            if special and key in ("RECT", "POLYGON", "VIA"):
                end = index + 3
                while end < count and tokens[end] not in ("+", ";"):
                    end += 1
                points = points_of(tokens[index + 3:end], where)
                if key == "VIA":
                    for x, y in points:
                        elements.append(("via", tokens[index + 2], x, y, "N"))
                elif points:
                    xs, ys = [p[0] for p in points], [p[1] for p in points]
                    elements.append(("rect", tokens[index + 2], min(xs), min(ys), max(xs), max(ys)))
                index = end
                continue
            index += 2
            continue
        if not in_route:
            index += 1
            continue

        if word == "NEW":
            layer, width, index = start_path(index + 1)
            last, virtual = None, False
        elif word == "(":
            x, y, extension, index = read_point(tokens, index, last, where)
            # Special wires end flush at their points; regular wires run on half
            # their width past each point unless the point gives an extension.
            if extension is None:
                extension = 0 if special else width / 2
            if last is not None and not virtual:
                elements.append(("wire", layer, width, last[0], last[1], x, y, last[2], extension))
            last, virtual = (x, y, extension), False
        elif word == "RECT":
            if last is None or tokens[index + 1] != "(":
                fail("%s: RECT without a point" % where)
            try:
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:index + 6])
            except ValueError:
                fail("%s: unreadable RECT" % where)
            elements.append(("rect", layer, last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                             last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)))
            last = None
            index += 7
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == ";":
            break
        else:
            via = vias.get(word)
            if via is None:
                fail("%s: via %s is defined in neither the DEF nor the LEF" % (where, word))
            if last is None:
                fail("%s: via %s has no point" % (where, word))
            index += 1
            orient = "N"
            if index < count and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            columns = rows = 1
            step_x = step_y = 0
            if index < count and tokens[index] == "DO":
                try:
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                except (ValueError, IndexError):
                    fail("%s: unreadable via array of %s" % (where, word))
                index += 7
            for column in range(columns):
                for row in range(rows):
                    elements.append(("via", word, last[0] + column * step_x, last[1] + row * step_y, orient))
            others = [metal for metal in via.metals if metal != layer]
            if layer in via.metals and len(others) == 1:
                layer = others[0]
    return elements


# Net lengths and coupling

def read_spef(path, wanted):
    names = {}
    pin_owner = {}
    net_ids = set()
    records = {}
    scale = None
    section = None
    record = None
    current = None
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            head = line[:1]
            if head != "*":
                if record is not None and section == "CAP" and head not in ("", "\n", "/"):
                    parts = line.split()
                    if not parts:
                        continue
                    try:
                        if len(parts) == 3:
                            record["ground"] += float(parts[2])
                        elif len(parts) == 4:
                            record["coupling"].append((parts[1], parts[2], float(parts[3]), line_number))
                        else:
                            raise ValueError
                    except ValueError:
                        fail("%s line %d: unreadable *CAP line '%s'" % (path, line_number, line.strip()))
                continue
            parts = line.split()
            key = parts[0]
            if section == "NAME_MAP" and key[1:].isdigit():
                names[key] = line.split(None, 1)[1].strip()
                continue
            if key == "*D_NET":
                if len(parts) < 2:
                    fail("%s line %d: unreadable *D_NET" % (path, line_number))
                current = parts[1]
                net_ids.add(current)
                name = plain(names.get(current, current))
                record = None
                if name in wanted:
                    record = records[name] = {"id": current, "ground": 0.0, "coupling": []}
                section = "D_NET"
            elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = key[1:]
            elif key == "*END":
                section, record, current = None, None, None
            elif key in ("*I", "*P") and section == "CONN":
                pin_owner[parts[1]] = current
            elif key == "*NAME_MAP":
                section = "NAME_MAP"
            elif key in ("*PORTS", "*PHYSICAL_PORTS", "*DEFINE", "*PDEFINE", "*POWER_NETS", "*GROUND_NETS"):
                section = key[1:]
            elif key == "*C_UNIT":
                try:
                    scale = float(parts[1]) * CAP_UNITS[parts[2].upper()]
                except (IndexError, ValueError, KeyError):
                    fail("%s line %d: unreadable *C_UNIT" % (path, line_number))
    if scale is None:
        fail("%s: no *C_UNIT line" % path)
    missing = sorted(wanted - set(records))
    if missing:
        fail("%s has no *D_NET for %s" % (path, " ".join(missing)))

    # Resolve coupling ends only after the whole file: an end on another net's
    # cell pin is known from that net's *CONN, which may come later in the file.
    def owner(node):
        if node in pin_owner:
            return pin_owner[node]
        prefix = node.split(":", 1)[0]
        return prefix if prefix in net_ids else None

    results = {}
    for name, record in records.items():
        aggressors = defaultdict(float)
        own = record["id"]
        for first, second, value, line_number in record["coupling"]:
            first_owner, second_owner = owner(first), owner(second)
            if first_owner == own and second_owner != own:
                other = second_owner
            elif second_owner == own and first_owner != own:
                other = first_owner
            else:
                fail("%s line %d: coupling %s %s has no single end on %s" % (path, line_number, first, second, name))
            if other is None:
                fail("%s line %d: coupling node %s of %s belongs to no net in the file" % (
                    path, line_number, second if first_owner == own else first, name))
            aggressors[plain(names.get(other, other))] += value * scale
        ranked = sorted(aggressors.items(), key=lambda item: -item[1])
        results[name] = (sum(aggressors.values()), record["ground"] * scale, ranked[:3])
    return results


def run_nets(args):
    wanted_order = list(args.net)
    if args.nets_file:
        with open_text(args.nets_file) as handle:
            wanted_order += [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not wanted_order:
        fail("no net named on the command line or in --nets-file")
    wanted_order = list(dict.fromkeys(plain(name) for name in wanted_order))
    wanted = set(wanted_order)
    for path in [args.def_file, args.spef] + args.lef:
        if not os.path.isfile(path):
            fail("no file %s" % path)

    tech = read_tech(args.lef)
    routes = {}

    def on_net(design, tokens, where):
        elements = walk_route(tokens, False, design.vias, {}, where)
        lengths = defaultdict(float)
        vias = 0
        for element in elements:
            if element[0] == "wire":
                lengths[element[1]] += abs(element[5] - element[3]) + abs(element[6] - element[4])
            elif element[0] == "via":
                vias += 1
        routes[plain(tokens[1])] = (lengths, vias, len(elements))

    design = read_def(args.def_file, tech, wanted=wanted, on_net=on_net)
    missing = [name for name in wanted_order if name not in routes]
    if missing:
        fail("%s has no net %s" % (args.def_file, " ".join(missing)))
    unrouted = [name for name in wanted_order if not routes[name][2]]
    if unrouted:
        fail("%s: net %s has no routed wires" % (args.def_file, " ".join(unrouted)))
    capacitance = read_spef(args.spef, wanted)

    # Rows in fF and um
    order = [name for name in tech.layers if tech.layers[name].routing]
    rows = []
    for name in wanted_order:
        lengths, vias, _ = routes[name]
        microns = {layer: lengths[layer] / design.dbu for layer in order if lengths.get(layer)}
        coupling, ground, aggressors = capacitance[name]
        ratio = coupling / (coupling + ground) if coupling + ground > 0 else 0.0
        rows.append((name, microns, sum(microns.values()), vias, coupling, ground, ratio, aggressors))

    # CSV
    if args.format == "csv":
        writer = csv.writer(sys.stdout)
        header = ["net"] + ["%s_um" % layer for layer in order] + [
            "total_um", "vias", "coupling_fF", "ground_fF", "coupling_ratio"]
        for rank in range(1, 4):
            header += ["aggressor%d" % rank, "aggressor%d_fF" % rank]
        writer.writerow(header)
        for name, microns, total, vias, coupling, ground, ratio, aggressors in rows:
            line = [name] + ["%.3f" % microns.get(layer, 0.0) for layer in order]
            line += ["%.3f" % total, vias, "%.4f" % coupling, "%.4f" % ground, "%.3f" % ratio]
            for rank in range(3):
                line += list((aggressors[rank][0], "%.4f" % aggressors[rank][1]) if rank < len(aggressors) else ("", ""))
            writer.writerow(line)
        return 0

    # Table
    print("Nets of %s, capacitance from %s" % (args.def_file, args.spef))
    print("Cc coupling, Cg ground wire capacitance; ratio Cc / (Cc + Cg)")
    name_width = max(len("net"), max(len(row[0]) for row in rows))
    layer_texts = [" ".join("%s %.*f" % (layer, 1 if value >= 0.05 else 3, value) for layer, value in row[1].items())
                   for row in rows]
    layer_width = max(len("length by layer (um)"), max(len(text) for text in layer_texts))
    print("%-*s  %-*s  %9s  %4s  %8s  %8s  %5s  %s" % (
        name_width, "net", layer_width, "length by layer (um)", "total um", "vias", "Cc fF", "Cg fF",
        "ratio", "largest aggressors (fF)"))
    for row, layers_text in zip(rows, layer_texts):
        name, _, total, vias, coupling, ground, ratio, aggressors = row
        victims = ", ".join("%s %.3f" % item for item in aggressors) or "none"
        print("%-*s  %-*s  %9.1f  %4d  %8.3f  %8.3f  %5.3f  %s" % (
            name_width, name, layer_width, layers_text, total, vias, coupling, ground, ratio, victims))
    return 0


# Spare tracks

class CutGrid:
    """Track marks at each cut line of one layer: 0 free, 1 used, 2 blocked."""

    def __init__(self, layer, horizontal, tracks, half_width, cuts):
        self.layer = layer
        self.horizontal = horizontal
        self.tracks = tracks
        self.half_width = half_width
        self.cuts = cuts
        self.marks = [bytearray(len(tracks)) for _ in cuts]

    def add(self, x1, y1, x2, y2, spacing, blocked):
        if self.horizontal:
            along_low, along_high, across_low, across_high = x1, x2, y1, y2
        else:
            along_low, along_high, across_low, across_high = y1, y2, x1, x2
        first = bisect.bisect_left(self.cuts, along_low)
        last = bisect.bisect_right(self.cuts, along_high)
        if first >= last:
            return
        halo = self.half_width + spacing
        low = bisect.bisect_right(self.tracks, across_low - halo)
        high = bisect.bisect_left(self.tracks, across_high + halo)
        if low >= high:
            return
        # A blocked mark overwrites a used one and is never overwritten, so the
        # order in which special nets and routes arrive does not matter.
        if blocked:
            fill = b"\x02" * (high - low)
            for cut in range(first, last):
                self.marks[cut][low:high] = fill
            return
        for cut in range(first, last):
            row = self.marks[cut]
            for track in range(low, high):
                if not row[track]:
                    row[track] = 1

    def span(self, low, high):
        first = bisect.bisect_left(self.tracks, low + self.half_width)
        last = bisect.bisect_right(self.tracks, high - self.half_width)
        return first, last

    def count(self, cut, first, last):
        row = self.marks[cut][first:last]
        used, free = row.count(1), row.count(0)
        return last - first, last - first - used - free, used, free


def run_tracks(args):
    for path in [args.def_file, args.tile_lef] + args.lef:
        if not os.path.isfile(path):
            fail("no file %s" % path)
    tech = read_tech(args.lef)
    tiles = Tech()
    read_lef(args.tile_lef, tiles)
    blocks = [m for m in tiles.macros.values() if m.obstructions]
    if len(blocks) != 1:
        fail("%s: expected one macro with OBS, found %d" % (args.tile_lef, len(blocks)))
    tile = blocks[0]
    if tile.size is None:
        fail("%s: macro %s has no SIZE" % (args.tile_lef, tile.name))
    for layer in args.layers:
        if layer not in tech.layers or not tech.layers[layer].routing:
            fail("%s is not a routing layer of %s" % (layer, " ".join(args.lef)))
        if tech.layers[layer].direction not in ("HORIZONTAL", "VERTICAL") or tech.layers[layer].width is None:
            fail("layer %s has no direction or width in the LEF" % layer)
    if args.step <= 0:
        fail("--step must be positive")

    # Read the DEF twice: the cut lines need the tile row and the tracks first,
    # and the second pass then places each route without keeping it.
    header = read_def(args.def_file, tech, wanted=set(), masters={tile.name})
    dbu = header.dbu
    if header.die is None:
        fail("%s: no DIEAREA" % args.def_file)
    if not header.rows:
        fail("%s: no ROW, so no core area" % args.def_file)
    if not header.placements:
        fail("%s: no instance of %s" % (args.def_file, tile.name))
    core = (min(r[0] for r in header.rows), min(r[1] for r in header.rows),
            max(r[2] for r in header.rows), max(r[3] for r in header.rows))

    # Take the row height from the row pitch, since the site is defined in the
    # cell LEF rather than the tech LEF.
    row_ys = sorted({r[1] for r in header.rows})
    row_height = min((b - a for a, b in zip(row_ys, row_ys[1:]) if b > a), default=0)
    if not row_height:
        fail("%s: cannot tell the row height from one row" % args.def_file)
    core = (core[0], core[1], core[2], core[3] + row_height)

    # Regions
    width, height = round(tile.size[0] * dbu), round(tile.size[1] * dbu)
    boxes = []
    for name, _, x, y, orient in header.placements:
        across, down = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((name, x, y, x + across, y + down))
    boxes.sort(key=lambda box: box[1])
    tile_low, tile_high = min(b[2] for b in boxes), max(b[4] for b in boxes)
    spans = [(b[1], b[3]) for b in boxes]
    regions = [
        ("north band", [(core[0], core[2])], tile_high, core[3]),
        ("south band", [(core[0], core[2])], core[1], tile_low),
        ("over tiles", spans, tile_low, tile_high),
    ]
    for name, _, low, high in regions:
        if high <= low:
            fail("region %s is empty: y %.3f to %.3f um" % (name, low / dbu, high / dbu))

    # Cut lines and track grids
    step = round(args.step * dbu)
    die = header.die
    cuts_x = [k * step for k in range(die[0] // step + 1, die[2] // step + 1) if die[0] < k * step < die[2]]
    cuts_y = sorted({(low + high) // 2 for name, _, low, high in regions[:2]} |
                    {k * step for k in range(tile_low // step + 1, tile_high // step + 1) if tile_low < k * step < tile_high})
    grids = {}
    for layer in args.layers:
        horizontal = tech.layers[layer].direction == "HORIZONTAL"
        tracks = sorted(header.tracks.get((layer, "Y" if horizontal else "X"), ()))
        if not tracks:
            fail("%s: no TRACKS %s for %s" % (args.def_file, "Y" if horizontal else "X", layer))
        grids[layer] = CutGrid(layer, horizontal, tracks, tech.layers[layer].width * dbu / 2,
                               cuts_x if horizontal else cuts_y)

    def spacing(layer, x1, y1, x2, y2, floor=0):
        shape_width = min(x2 - x1, y2 - y1) / dbu
        rule = tech.layers[layer]
        return max(rule.spacing_for(max(shape_width, rule.width)) * dbu, floor)

    def place(elements, vias, blocked, rule):
        for element in elements:
            kind = element[0]
            if kind == "wire":
                _, layer, wire_width, x1, y1, x2, y2, extension1, extension2 = element
                if layer not in grids:
                    continue
                half = wire_width / 2
                if y1 == y2:
                    low_end, high_end = (x1 - extension1, x2 + extension2) if x1 <= x2 else (x2 - extension2, x1 + extension1)
                    shape = (low_end, y1 - half, high_end, y1 + half)
                else:
                    low_end, high_end = (y1 - extension1, y2 + extension2) if y1 <= y2 else (y2 - extension2, y1 + extension1)
                    shape = (x1 - half, low_end, x1 + half, high_end)
                shapes = [(layer,) + shape]
            elif kind == "rect":
                shapes = [element[1:]] if element[1] in grids else []
            else:
                _, name, x, y, orient = element
                shapes = []
                for layer, x1, y1, x2, y2 in vias[name].rects:
                    if layer in grids:
                        (ax, ay), (bx, by) = turn(x1, y1, orient), turn(x2, y2, orient)
                        shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
            for layer, x1, y1, x2, y2 in shapes:
                floor = rule.get(layer, (None, None))[1] or 0
                grids[layer].add(x1, y1, x2, y2, spacing(layer, x1, y1, x2, y2, floor), blocked)

    # Blockages: tile abstract, DEF blockages, special nets
    obstructions = 0
    for name, _, x, y, orient in header.placements:
        for layer, x1, y1, x2, y2 in tile.obstructions:
            if layer not in grids:
                continue
            corners = [transform(round((px - tile.origin[0]) * dbu), round((py - tile.origin[1]) * dbu), orient, width, height)
                       for px, py in ((x1, y1), (x2, y2))]
            xs, ys = [c[0] for c in corners], [c[1] for c in corners]
            shape = (x + min(xs), y + min(ys), x + max(xs), y + max(ys))
            grids[layer].add(*shape, spacing(layer, *shape), True)
            obstructions += 1
    for layer, x1, y1, x2, y2 in header.blockages:
        if layer in grids:
            grids[layer].add(x1, y1, x2, y2, spacing(layer, x1, y1, x2, y2), True)

    tally = {"special": set(), "nets": 0}

    def on_special(design, tokens, where):
        tally["special"].add(tokens[1])
        place(walk_route(tokens, True, design.vias, {}, where), design.vias, True, {})

    def on_net(design, tokens, where):
        rule = {}
        if "NONDEFAULTRULE" in tokens:
            name = tokens[tokens.index("NONDEFAULTRULE") + 1]
            if name not in design.rules:
                fail("%s: rule %s of net %s is not in NONDEFAULTRULES" % (where, name, tokens[1]))
            rule = design.rules[name]
        widths = {layer: (rule.get(layer, (None, None))[0] or round(tech.layers[layer].width * dbu))
                  for layer in tech.layers if tech.layers[layer].routing and tech.layers[layer].width}
        tally["nets"] += 1
        place(walk_route(tokens, False, design.vias, widths, where), design.vias, False, rule)

    read_def(args.def_file, tech, on_net=on_net, on_special=on_special)
    if not tally["nets"]:
        fail("%s: NETS section holds no net" % args.def_file)

    # Report
    um = float(dbu)
    print("Spare tracks of %s" % args.def_file)
    print("die %.2f x %.2f um, core y %.2f to %.2f um, %d units per um; %d x %s at y %.2f to %.2f um" % (
        (die[2] - die[0]) / um, (die[3] - die[1]) / um, core[1] / um, core[3] / um, dbu,
        len(boxes), tile.name, tile_low / um, tile_high / um))
    print("regions: " + "; ".join("%s y %.2f to %.2f um (%.2f um)" % (name, low / um, high / um, (high - low) / um)
                                  for name, _, low, high in regions))
    print("blocked: special nets %s, %d tile OBS shapes, %d DEF blockages; used: %d routed nets" % (
        " ".join(sorted(tally["special"])) or "none", obstructions, len(header.blockages), tally["nets"]))
    print("A track is blocked or used where its default-width wire would come within the layer's spacing of a shape.")

    # Horizontal layers
    horizontal_layers = [layer for layer in args.layers if grids[layer].horizontal]
    vertical_layers = [layer for layer in args.layers if not grids[layer].horizontal]
    summaries = {}
    print()
    print("Horizontal layers, vertical cut lines every %.2f um along x" % args.step)
    print("%-11s %-5s %5s %10s %7s %8s %6s %6s %11s" % (
        "region", "layer", "cuts", "busiest x", "tracks", "blocked", "used", "spare", "mean spare"))
    for name, region_spans, low, high in regions:
        cut_indices = [k for k, x in enumerate(cuts_x) if any(a < x < b for a, b in region_spans)]
        if not cut_indices:
            fail("region %s has no cut line at a %.2f um step" % (name, args.step))
        totals = defaultdict(int)
        for layer in horizontal_layers:
            grid = grids[layer]
            first, last = grid.span(low, high)
            if last <= first:
                fail("region %s has no %s track between y %.2f and %.2f um" % (name, layer, low / um, high / um))
            counts = [(grid.count(k, first, last), k) for k in cut_indices]
            for (_, _, _, spare), k in counts:
                totals[k] += spare
            (tracks, blocked, used, spare), busiest = min(counts, key=lambda item: item[0][3])
            mean = sum(item[0][3] for item in counts) / len(counts)
            print("%-11s %-5s %5d %8.2f um %7d %8d %6d %6d %11.1f" % (
                name, layer, len(counts), cuts_x[busiest] / um, tracks, blocked, used, spare, mean))
        if horizontal_layers:
            busiest = min(cut_indices, key=lambda k: totals[k])
            parts = []
            paired = shielded = 0
            for layer in horizontal_layers:
                first, last = grids[layer].span(low, high)
                parts.append("%s %d" % (layer, grids[layer].count(busiest, first, last)[3]))
                for run in re.finditer(b"\x00+", bytes(grids[layer].marks[busiest][first:last])):
                    paired += len(run.group()) // 2
                    shielded += len(run.group()) // 3
            summaries[name] = (totals[busiest], cuts_x[busiest], parts, paired, shielded)

    # Vertical layers
    if vertical_layers:
        print()
        print("Vertical layers, horizontal cut lines at each band's mid-height and every %.2f um over the tiles" % args.step)
        print("tracks / blocked / used / spare across the region's width; per tile span used/spare")
        print("%-11s %-5s %10s %7s %8s %6s %6s %11s  %s" % (
            "region", "layer", "cut y", "tracks", "blocked", "used", "spare", "mean spare",
            " ".join("%-11s" % box[0] for box in boxes)))
        for name, region_spans, low, high in regions:
            cut_indices = [k for k, y in enumerate(cuts_y) if low < y < high]
            if not cut_indices:
                fail("region %s has no horizontal cut line" % name)
            for layer in vertical_layers:
                grid = grids[layer]
                ranges = [grid.span(a, b) for a, b in region_spans]
                tile_ranges = [grid.span(max(box[1], core[0]), min(box[3], core[2])) for box in boxes]
                if sum(b - a for a, b in ranges) <= 0:
                    fail("region %s has no %s track" % (name, layer))
                counts = []
                for k in cut_indices:
                    total = [0, 0, 0, 0]
                    for first, last in ranges:
                        for position, value in enumerate(grid.count(k, first, last)):
                            total[position] += value
                    counts.append((total, k))
                (tracks, blocked, used, spare), busiest = min(counts, key=lambda item: item[0][3])
                mean = sum(item[0][3] for item in counts) / len(counts)
                per_tile = []
                for first, last in tile_ranges:
                    values = grid.count(busiest, first, last)
                    per_tile.append("%-11s" % ("%d/%d" % (values[2], values[3])))
                print("%-11s %-5s %7.2f um %7d %8d %6d %6d %11.1f  %s" % (
                    name, layer, cuts_y[busiest] / um, tracks, blocked, used, spare, mean, " ".join(per_tile)))

    # Summary
    if summaries:
        print()
        print("Summary: spare tracks on %s at each region's busiest section" % "+".join(horizontal_layers))
        print("nets: spare / 2 at two tracks (wider spacing) and spare / 3 at three (shielded); "
              "in brackets, only runs of adjacent spare tracks")
        for name, (spare, x, parts, paired, shielded) in summaries.items():
            print("%s: %d spare tracks at x %.2f um (%s): %d nets wider spacing (%d), %d shielded (%d)" % (
                name, spare, x / um, ", ".join(parts), spare // 2, paired, spare // 3, shielded))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Routed net geometry, coupling and spare tracks of a DEF")
    commands = parser.add_subparsers(dest="command", required=True)

    nets = commands.add_parser("nets", help="length by layer, vias and coupling of named nets")
    nets.add_argument("--def", dest="def_file", required=True)
    nets.add_argument("--spef", required=True)
    nets.add_argument("--lef", action="append", required=True)
    nets.add_argument("--nets-file")
    nets.add_argument("--format", choices=("text", "csv"), default="text")
    nets.add_argument("net", nargs="*")

    tracks = commands.add_parser("tracks", help="spare routing tracks in the bands and over the tiles")
    tracks.add_argument("--def", dest="def_file", required=True)
    tracks.add_argument("--lef", action="append", required=True)
    tracks.add_argument("--tile-lef", required=True)
    tracks.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    tracks.add_argument("--step", type=float, default=5.0)

    args = parser.parse_args()
    if args.command == "nets":
        return run_nets(args)
    return run_tracks(args)


if __name__ == "__main__":
    sys.exit(main())
