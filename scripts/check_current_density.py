#!/usr/bin/env python3
"""Hold the supply grid's DC currents to the technology LEF's DCCURRENTDENSITY limits."""

import argparse
import csv
import glob
import math
import os
import re
import sys
import tempfile
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
TOLERANCE_UM = 0.005
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- geometry

def orient_point(x, y, orient):
    """DEF orientation about the origin (E and W are the clockwise and counter-clockwise quarter turns)."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def orient_box(box, orient):
    corners = [orient_point(x, y, orient) for x in (box[0], box[2]) for y in (box[1], box[3])]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def inside(box, x, y):
    return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM


def touches(first, second):
    return (first[0] - TOLERANCE_UM <= second[2] and second[0] - TOLERANCE_UM <= first[2]
            and first[1] - TOLERANCE_UM <= second[3] and second[1] - TOLERANCE_UM <= first[3])


class Grid:
    """Boxes bucketed on a coarse grid, for lookups by location."""

    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, box, item):
        for i in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for j in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                self.cells[i, j].append(item)

    def near(self, x, y):
        return self.cells.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), [])

    def over(self, box):
        found = {}
        for i in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for j in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                for item in self.cells.get((i, j), []):
                    found[id(item)] = item
        return found.values()


# ---------------------------------------------------------------- LEF

def lef_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"LEF not found: {path}")
    with open(path) as handle:
        return re.sub(r"#[^\n]*", "", handle.read())


def read_tech_lef(path):
    """Layers in stack order with type, default width and limit, and the fixed vias' cut counts."""
    text = lef_text(path)
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        limit = None
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            if not re.fullmatch(r"\s*[\d.eE+-]+\s*", density[1]):
                raise CheckError(f"{name}: only a single DCCURRENTDENSITY AVERAGE value is read, not a table")
            limit = float(density[1])
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        layers[name] = {"type": kind[1], "limit": limit, "width": float(width[1]) if width else None}
    if not layers:
        raise CheckError(f"no routing or cut layer in {path}")

    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        entries = []
        for layer, rect in re.findall(r"LAYER\s+(\S+)\s*;|RECT\s+(?:MASK\s+\d+\s+)?([-\d.\s]+);", body):
            entries.append((layer, None) if layer else (None, [float(value) for value in rect.split()]))
        vias[name] = via_from_rects(name, entries, layers)
    return layers, vias


def via_from_rects(name, entries, layers):
    cut_layer, cuts, box = None, 0, [math.inf, math.inf, -math.inf, -math.inf]
    layer, metal = None, {}
    for layer_name, values in entries:
        if layer_name:
            layer = layer_name
            continue
        if len(values) != 4 or layer is None:
            raise CheckError(f"via {name}: unreadable RECT")
        box = [min(box[0], values[0], values[2]), min(box[1], values[1], values[3]),
               max(box[2], values[0], values[2]), max(box[3], values[1], values[3])]
        if layers.get(layer, {}).get("type") == "ROUTING":
            metal.setdefault(layer, []).append((min(values[0], values[2]), min(values[1], values[3]),
                                                max(values[0], values[2]), max(values[1], values[3])))
        if layers.get(layer, {}).get("type") == "CUT":
            if cut_layer not in (None, layer):
                raise CheckError(f"via {name}: cuts on both {cut_layer} and {layer}")
            cut_layer = layer
            cuts += 1
    if cut_layer is None:
        raise CheckError(f"via {name}: no cut layer")
    return {"name": name, "cut": cut_layer, "cuts": cuts, "box": tuple(box), "metal": metal}


def read_cell_lefs(paths):
    """Each macro's size and the shapes of its power and ground pins, by pin name."""
    masters = {}
    for path in paths:
        text = lef_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            origin = re.search(r"\bORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
            if origin and (float(origin[1]), float(origin[2])) != (0.0, 0.0):
                raise CheckError(f"{path}: macro {name} has an ORIGIN other than 0 0, which is not read")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s", body, re.M | re.S):
                if not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin_body):
                    continue
                shapes, layer = [], None
                for statement in pin_body.split(";"):
                    words = statement.split()
                    while words and words[0] in ("PORT", "END", "CLASS"):
                        words = words[1:] if words[0] != "CLASS" else words[2:]
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        values = [float(value) for value in words[-4:]]
                        shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3]))))
                    elif words[:1] == ["POLYGON"]:
                        values = [float(value) for value in words[1:] if value != "MASK"]
                        shapes.append((layer, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
                pins[pin] = shapes
            masters[name] = {"size": (float(size[1]), float(size[2])) if size else None, "pins": pins,
                             "block": bool(re.search(r"\bCLASS\s+BLOCK\b", body))}
    return masters


# ---------------------------------------------------------------- DEF

def def_sections(path, names):
    """The lines of each named DEF section, read line by line to spare memory on a routed top."""
    found = {name: [] for name in names}
    current = None
    units = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if word == "UNITS":
                    units = float(line.split()[3])
                elif word in found:
                    current = word
            elif word == "END" and line.split()[1:2] == [current]:
                current = None
            else:
                found[current].append(line)
    if units is None:
        raise CheckError(f"no UNITS line in {path}")
    return units, found


def read_def_vias(lines, units, layers):
    vias = {}
    for statement in "".join(lines).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if len(tokens) < 2 or tokens[0] != "-":
            raise CheckError(f"DEF VIAS: unreadable statement '{statement.strip()[:60]}'")
        name = tokens[1]
        if "+ VIARULE" in " ".join(tokens):
            vias[name] = generated_via(name, statement, units)
        else:
            entries = []
            for layer, *corners in re.findall(r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?" + POINT + r"\s*" + POINT, statement):
                entries += [(layer, None), (None, [int(value) / units for value in corners])]
            if not entries or "POLYGON" in statement:
                raise CheckError(f"DEF via {name}: neither VIARULE nor RECT shapes alone")
            vias[name] = via_from_rects(name, entries, layers)
    return vias


def generated_via(name, statement, units):
    """A via from a VIARULE: its cut layer, rows times columns of cuts, and the box of both enclosures."""
    options = {}
    for key, value in re.findall(r"\+\s*(\w+)\s+([^+]*)", statement):
        if key in options:
            raise CheckError(f"DEF via {name}: {key} given twice")
        options[key] = value.split()
    unknown = options.keys() - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
    if unknown:
        # A PATTERN leaves out some cuts, and is not read, so such a via cannot be counted.
        raise CheckError(f"DEF via {name}: {', '.join(sorted(unknown))} is not read")
    try:
        cut_w, cut_h = (int(value) / units for value in options["CUTSIZE"])
        bottom, cut_layer, top = options["LAYERS"]
        space_x, space_y = (int(value) / units for value in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) / units for value in options["ENCLOSURE"])
        rows, cols = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) / units for value in options.get("ORIGIN", ["0", "0"]))
        shifts = [int(value) / units for value in options.get("OFFSET", ["0"] * 4)]
    except (KeyError, ValueError):
        raise CheckError(f"DEF via {name}: unreadable VIARULE parameters") from None
    if rows < 1 or cols < 1:
        raise CheckError(f"DEF via {name}: ROWCOL {rows} {cols}")
    half_w = (cols * cut_w + (cols - 1) * space_x) / 2
    half_h = (rows * cut_h + (rows - 1) * space_y) / 2
    boxes = [(origin_x + shifts[0] - half_w - bottom_x, origin_y + shifts[1] - half_h - bottom_y,
              origin_x + shifts[0] + half_w + bottom_x, origin_y + shifts[1] + half_h + bottom_y),
             (origin_x + shifts[2] - half_w - top_x, origin_y + shifts[3] - half_h - top_y,
              origin_x + shifts[2] + half_w + top_x, origin_y + shifts[3] + half_h + top_y)]
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return {"name": name, "cut": cut_layer, "cuts": rows * cols, "box": box, "metal": {bottom: [boxes[0]], top: [boxes[1]]}}


def net_statement(lines, net):
    """The lines of one special net, and the number of its first line within the section."""
    start = None
    for number, line in enumerate(lines):
        if start is None:
            words = line.split()
            if words[:2] == ["-", net]:
                start = number
        if start is not None and line.rstrip().endswith(";"):
            return start, lines[start:number + 1]
    raise CheckError(f"net {net} is not in the DEF's SPECIALNETS")


def read_supply_wiring(lines, net, units, vias):
    """Wire rectangles by layer, placed vias by cut layer and the names of the pins on the net, in um."""
    start, statement = net_statement(lines, net)
    tokens = []
    for offset, line in enumerate(statement):
        tokens += [(token, start + offset) for token in line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()]
    pins, index = set(), 2
    while tokens[index][0] == "(":
        close = next(position for position in range(index, len(tokens)) if tokens[position][0] == ")")
        pins.add(tokens[close - 1][0])
        index = close + 1

    wires, placed, routes = defaultdict(list), defaultdict(list), []
    skipped = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "VOLTAGE", "ORIGINAL", "FIXEDBUMP"}
    while index < len(tokens):
        token, line = tokens[index]
        after = tokens[index + 1][0] if index + 1 < len(tokens) else None
        where = f"net {net}, SPECIALNETS line {line + 1}"
        if token == ";":
            index += 1
        elif token == "+" and after in skipped:
            index += 3
        elif token == "+" and after in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 3 if after == "SHIELD" else 2
            routes.append({"tokens": [], "line": tokens[index][1]})
        elif token == "NEW":
            if not routes:
                raise CheckError(f"{where}: NEW before any route")
            index += 1
            routes.append({"tokens": [], "line": tokens[index][1]})
        elif token == "+" and after == "RECT":
            layer, index = tokens[index + 2][0], index + 3
            if [word for word, _ in tokens[index:index + 2]] == ["+", "MASK"]:
                index += 3
            words = [word for word, _ in tokens[index:index + 8]]
            if len(words) != 8 or words[0::3] != ["(", ")", "("] or words[7] != ")":
                raise CheckError(f"{where}: unreadable RECT")
            x0, y0, x1, y1 = (int(value) / units for value in (words[1], words[2], words[5], words[6]))
            wires[layer].append({"box": (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "line": line})
            index += 8
        elif token == "+" and after in ("SHAPE", "STYLE", "MASK"):
            if after == "SHAPE" and routes:
                routes[-1]["shape"] = tokens[index + 2][0]
            index += 3
        elif token == "+":
            raise CheckError(f"{where}: {after} wiring is not read")
        elif routes:
            routes[-1]["tokens"].append(token)
            index += 1
        else:
            raise CheckError(f"{where}: unreadable token '{token}'")
    for route in routes:
        read_route(route, net, units, vias, wires, placed)
    return pins, wires, placed


def read_route(route, net, units, vias, wires, placed):
    tokens = route["tokens"]
    where = f"net {net}, SPECIALNETS line {route['line'] + 1}"
    if len(tokens) < 2 or not re.fullmatch(r"\d+", tokens[1]):
        raise CheckError(f"{where}: unreadable route '{' '.join(tokens)[:60]}'")
    layer, width = tokens[0], int(tokens[1]) / units
    points, at, index = [], None, 2
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or (at is None and "*" in values[:2]):
                raise CheckError(f"{where}: unreadable point")
            at = (at[0] if values[0] == "*" else int(values[0]) / units,
                  at[1] if values[1] == "*" else int(values[1]) / units)
            points.append(at)
            index = close + 1
        elif token in vias:
            if at is None:
                raise CheckError(f"{where}: via {token} without a point")
            via, index = vias[token], index + 1
            orient = "N"
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                orient, index = tokens[index], index + 1
            count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
            if tokens[index:index + 1] == ["DO"]:
                try:
                    count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]) / units, int(tokens[index + 6]) / units
                except (IndexError, ValueError):
                    raise CheckError(f"{where}: unreadable DO ... STEP of via {token}") from None
                index += 7
            box = orient_box(via["box"], orient)
            pads = [(layer, orient_box(pad, orient)) for layer, pads in via["metal"].items() for pad in pads]
            for i in range(count_x):
                for j in range(count_y):
                    x, y = at[0] + i * step_x, at[1] + j * step_y
                    placed[via["cut"]].append({"via": via, "at": (x, y), "line": route["line"],
                                               "box": (x + box[0], y + box[1], x + box[2], y + box[3])})
                    # The solver meshes a via's metal pads, which carry current between stacked vias.
                    for layer, pad in pads:
                        wires[layer].append({"box": (x + pad[0], y + pad[1], x + pad[2], y + pad[3]),
                                             "line": route["line"], "fill": True})
        else:
            raise CheckError(f"{where}: unknown via or token '{token}'")
    for start, end in zip(points, points[1:]):
        half = width / 2
        if start[1] == end[1]:
            box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
        elif start[0] == end[0]:
            box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
        else:
            raise CheckError(f"{where}: diagonal wire on {layer}")
        # Short DRCFILL pieces only pad a stack's landing to the minimum area, and the solver leaves them out.
        wires[layer].append({"box": box, "line": route["line"], "ends": (start, end), "fill": route.get("shape") == "DRCFILL"})


def read_pin_shapes(lines, units, masters, pins):
    """The named supply pins of every placed instance by layer, and the outlines of the blocks, in um."""
    shapes, blocks = defaultdict(list), {}
    missing = set()
    for statement in "".join(lines).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        master = masters.get(match[2])
        if master is None:
            missing.add(match[2])
            continue
        chosen = [pin for pin in master["pins"] if pin in pins]
        at = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\S+)", statement)
        if not at or not (chosen or master["block"]):
            continue
        x, y, orient = int(at[1]) / units, int(at[2]) / units, at[3]
        if master["size"] is None:
            raise CheckError(f"LEF macro {match[2]} has no SIZE")
        outline = orient_box((0, 0, *master["size"]), orient)
        if master["block"]:
            blocks[match[1].replace("\\", "")] = (x, y, x + outline[2] - outline[0], y + outline[3] - outline[1])
        for pin in chosen:
            for layer, box in master["pins"][pin]:
                turned = orient_box(box, orient)
                shapes[layer].append((turned[0] - outline[0] + x, turned[1] - outline[1] + y,
                                      turned[2] - outline[0] + x, turned[3] - outline[1] + y))
    if missing:
        raise CheckError(f"no LEF for {len(missing)} masters of the DEF's components, such as {sorted(missing)[0]}")
    return shapes, blocks


# ---------------------------------------------------------------- segment check

def read_segments(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [column.strip() for column in next(reader, [])]
        if header != HEADER:
            raise CheckError(f"{path}: unknown header {','.join(header)[:80]}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise CheckError(f"{path} line {number}: {len(row)} fields, expected 7")
            try:
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise CheckError(f"{path} line {number}: unreadable number") from None
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path} line {number}: number is not finite")
            yield number, row[0].strip(), values[0], values[1], row[3].strip(), values[2], values[3], values[4]


def check_net(csv_path, net, layers, order, wires, placed, pin_shapes):
    """Worst ratio to the limit per layer: wires per segment, vias per placed via with all their segments added."""
    wire_grids = defaultdict(Grid)
    for layer, items in wires.items():
        for item in items:
            wire_grids[layer].add(item["box"], item)
    pin_grids = defaultdict(Grid)
    for layer, boxes in pin_shapes.items():
        for box in boxes:
            pin_grids[layer].add(box, box)
    # A via written twice at one place is one via, with the larger cut count of the two.
    stacks = {}
    for cut, items in placed.items():
        for item in items:
            key = (cut, round(item["at"][0], 3), round(item["at"][1], 3))
            if key not in stacks or item["via"]["cuts"] > stacks[key]["via"]["cuts"]:
                stacks[key] = item
    via_grids = defaultdict(Grid)
    for (cut, *_), item in stacks.items():
        via_grids[cut].add(item["box"], item)

    worst, off_grid, carried = {}, {}, defaultdict(float)
    seen = defaultdict(int)
    for number, layer0, x0, y0, layer1, x1, y1, amps in read_segments(csv_path):
        milliamps = abs(amps) * 1e3
        where = f"{csv_path} line {number}"
        for layer in (layer0, layer1):
            if layer not in layers or layers[layer]["type"] != "ROUTING":
                raise CheckError(f"{where}: {layer} is no routing layer of the technology LEF")
        if layer0 == layer1:
            layer = layer0
            seen[layer] += 1
            wire = segment_wire(wire_grids.get(layer), x0, y0, x1, y1)
            if wire is None:
                # The solver also meshes the supply pins of cells and macros beside the grid. Their current is
                # left to the libraries' own limits, but a segment on neither is a strap the DEF lacks.
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                if not any(inside(box, *middle) for box in pin_grids[layer].near(*middle)):
                    raise CheckError(f"{where}: no {net} strap or supply pin on {layer} at ({middle[0]:.3f}, {middle[1]:.3f})")
                count, most = off_grid.get(layer, (0, 0.0))
                off_grid[layer] = (count + 1, max(most, milliamps))
                continue
            size = wire_width(wire, x0, y0, x1, y1)
            note(worst, layers, layer, milliamps, size, (x1, y1), {"kind": "wire", "wire": wire, "ends": ((x0, y0), (x1, y1))})
        else:
            low, high = sorted((order.index(layer0), order.index(layer1)))
            if high - low != 2 or layers[order[low + 1]]["type"] != "CUT":
                raise CheckError(f"{where}: segment joins {layer0} and {layer1}, which no single cut layer joins")
            layer = order[low + 1]
            seen[layer] += 1
            via = segment_via(via_grids.get(layer), x0, y0, x1, y1)
            if via is None:
                raise CheckError(f"{where}: no {layer} via of {net} in the DEF between ({x0}, {y0}) and ({x1}, {y1})")
            carried[id(via)] += milliamps

    loads = defaultdict(list)
    for (cut, *_), item in stacks.items():
        if id(item) not in carried:
            # The solver meshes every via of the net that it reaches, so one without current is not connected.
            raise CheckError(f"{csv_path}: the {net} {cut} via {item['via']['name']} at ({item['at'][0]:.3f}, "
                             f"{item['at'][1]:.3f}) carries no segment of the currents")
        note(worst, layers, cut, carried[id(item)], item["via"]["cuts"], item["at"], {"kind": "via", "via": item})
        loads[cut].append({"mA": carried[id(item)], "via": item})
    laid = {layer for layer, items in wires.items() if any(not item.get("fill") for item in items)}
    missing = [layer for layer in (*laid, *placed) if not seen[layer]]
    if missing:
        raise CheckError(f"{csv_path}: the DEF has {net} wiring on {', '.join(missing)}, but the currents hold none there")
    return worst, off_grid, loads


def note(worst, layers, layer, milliamps, size, at, item):
    if layers[layer]["limit"] is None:
        raise CheckError(f"{layer} carries current but has no DCCURRENTDENSITY")
    if size <= 0:
        raise CheckError(f"{layer} at ({at[0]:.3f}, {at[1]:.3f}): no width or cuts")
    ratio = milliamps / (size * layers[layer]["limit"])
    if layer not in worst or ratio > worst[layer]["ratio"]:
        worst[layer] = {"ratio": ratio, "mA": milliamps, "size": size, "at": at, **item}


def segment_wire(grid, x0, y0, x1, y1):
    """The widest wire that holds the whole segment, else the narrowest under its middle."""
    if grid is None:
        return None
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    holding, touching = [], []
    for wire in grid.near(middle_x, middle_y):
        box = wire["box"]
        if not inside(box, middle_x, middle_y):
            continue
        across = box[3] - box[1] if along_x else box[2] - box[0]
        touching.append((across, wire))
        if inside(box, x0, y0) and inside(box, x1, y1):
            holding.append((across, wire))
    if holding:
        return max(holding, key=lambda entry: entry[0])[1]
    return min(touching, key=lambda entry: entry[0])[1] if touching else None


def wire_width(wire, x0, y0, x1, y1):
    box = wire["box"]
    return box[3] - box[1] if abs(x1 - x0) >= abs(y1 - y0) else box[2] - box[0]


def segment_via(grid, x0, y0, x1, y1):
    """The via whose box meets the box spanned by the segment, nearest to the segment's middle.

    The solver splits a large via into several resistors and moves their ends onto the nearest nodes of
    each layer, which can lie just outside the via, so an end alone does not find it.
    """
    if grid is None:
        return None
    span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    best = None
    for item in grid.over(span):
        if touches(item["box"], span):
            distance = math.dist(item["at"], middle)
            if best is None or distance < best[0]:
                best = (distance, item)
    return best[1] if best else None


# ---------------------------------------------------------------- main

def load(tech_lef, cell_lefs, layout_def):
    layers, lef_vias = read_tech_lef(tech_lef)
    masters = read_cell_lefs(cell_lefs)
    if not os.path.isfile(layout_def):
        raise CheckError(f"layout DEF not found: {layout_def}")
    units, sections = def_sections(layout_def, ("VIAS", "SPECIALNETS", "COMPONENTS"))
    if not "".join(sections["SPECIALNETS"]).strip():
        raise CheckError(f"no SPECIALNETS section in {layout_def}")
    vias = {**lef_vias, **read_def_vias(sections["VIAS"], units, layers)}
    return {"layers": layers, "order": list(layers), "masters": masters, "units": units,
            "sections": sections, "vias": vias, "def": layout_def}


def run(tech_lef, cell_lefs, layout_def, current_files):
    """Check every net; returns whether any layer is over its limit, and the worst items per net."""
    design = load(tech_lef, cell_lefs, layout_def)
    layers, order = design["layers"], design["order"]
    failed, results = False, {}
    print(f"{'net':6} {'layer':10} {'worst':>7} {'mA':>9} {'um/cuts':>8}  at (um)")
    for path in current_files:
        net = os.path.basename(path).removesuffix(".current.csv")
        if os.path.getmtime(path) < os.path.getmtime(layout_def):
            raise CheckError(f"{path} is older than {layout_def}, so its currents are not of that layout; "
                             "run sign-off of the level again")
        pins, wires, placed = read_supply_wiring(design["sections"]["SPECIALNETS"], net, design["units"], design["vias"])
        pin_shapes, design["blocks"] = read_pin_shapes(design["sections"]["COMPONENTS"], design["units"], design["masters"], pins)
        worst, off_grid, loads = check_net(path, net, layers, order, wires, placed, pin_shapes)
        if not worst:
            raise CheckError(f"{path} holds no segment")
        results[net] = {"worst": worst, "vias": loads}
        for layer in sorted(worst, key=order.index):
            item = worst[layer]
            failed |= item["ratio"] > 1.0
            mark = "  over" if item["ratio"] > 1.0 else ""
            print(f"{net:6} {layer:10} {item['ratio']:7.3f} {item['mA']:9.4f} {item['size']:8g}  "
                  f"({item['at'][0]:.2f}, {item['at'][1]:.2f}){mark}")
        counts = ", ".join(f"{layer} {len(placed[layer])}" for layer in sorted(placed, key=order.index))
        print(f"{net:6} {sum(map(len, loads.values()))} vias judged, as read from the DEF: {counts}")
        for layer, (count, most) in sorted(off_grid.items(), key=lambda entry: order.index(entry[0])):
            print(f"{net:6} {layer:10} {count} segments in cell or macro pins, not judged (up to {most:.4f} mA)")
    print("current density " + ("FAIL" if failed else "PASS"))
    return failed, results, design


def current_files_in(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            found = sorted(glob.glob(os.path.join(path, "*.current.csv")))
            if not found:
                raise CheckError(f"no *.current.csv in {path}")
            files += found
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise CheckError(f"current file or folder not found: {path}")
    return files


# ---------------------------------------------------------------- bad layouts

def write_def(source, target, edit):
    """Copy the DEF, letting edit change the lines of SPECIALNETS by their number within that section."""
    section, number, changed = False, 0, 0
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            words = line.split()
            if words[:1] == ["SPECIALNETS"]:
                section = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                section = False
            elif section:
                replaced = edit(number, line)
                changed += replaced != line
                line = replaced
                number += 1
            writing.write(line)
    if changed != 1:
        raise CheckError(f"{changed} lines changed in the copy, expected exactly 1")
    # The copy keeps the layout's date, so that the currents are not older than it.
    os.utime(target, (os.path.getatime(source), os.path.getmtime(source)))


def narrow_strap(results, design, target):
    """Narrow the strap under the most loaded wire segment until that segment carries twice its limit."""
    units = design["units"]
    best = None
    for net, found in results.items():
        for layer, item in found["worst"].items():
            if item["kind"] != "wire" or "ends" not in item["wire"] or item["wire"]["fill"]:
                continue
            limit = design["layers"][layer]["limit"]
            width = math.floor(item["mA"] / (2 * limit) * units)
            if width >= 1 and (best is None or item["mA"] / limit > best[0]):
                best = (item["mA"] / limit, net, layer, item, width)
    if best is None:
        raise CheckError("no strap segment carries enough current to be narrowed over its limit")
    _, net, layer, item, width = best
    line_number = item["wire"]["line"]
    old = round(item["size"] * units)

    def edit(number, line):
        if number != line_number:
            return line
        pattern = r"((?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s+" + re.escape(layer) + r"\s+)" + str(old) + r"\b"
        if len(re.findall(pattern, line)) != 1:
            raise CheckError(f"SPECIALNETS line {line_number + 1} holds no single {layer} route of width {old}")
        return re.sub(pattern, lambda match: match[1] + str(width), line)

    write_def(design["def"], target, edit)
    print(f"narrowed the {net} {layer} strap at SPECIALNETS line {line_number + 1} from {old / units:g} um "
          f"to {width / units:g} um, under {item['mA']:.4f} mA at ({item['at'][0]:.2f}, {item['at'][1]:.2f})")


def drop_via(results, design, target, cut):
    """Take out the most loaded via of the cut layer, over a block where there is one, with the route that places it."""
    best = None
    for net, found in results.items():
        for item in found["vias"].get(cut, []):
            over = next((name for name, box in design["blocks"].items() if inside(box, *item["via"]["at"])), None)
            rank = (over is not None, item["mA"])
            if best is None or rank > best[0]:
                best = (rank, net, item, over)
    if best is None:
        raise CheckError(f"no {cut} via carries current")
    _, net, item, over = best
    placed = item["via"]
    line_number, name = placed["line"], placed["via"]["name"]
    point = f"( {round(placed['at'][0] * design['units'])} {round(placed['at'][1] * design['units'])} )"

    def edit(number, line):
        if number != line_number:
            return line
        if not re.match(r"\s*NEW\s", line) or point not in line or not re.search(r"\s" + re.escape(name) + r"\s*;?\s*$", line):
            raise CheckError(f"SPECIALNETS line {line_number + 1} is no NEW route placing {name} alone at {point}")
        return "" if not line.rstrip().endswith(";") else " ;\n"

    write_def(design["def"], target, edit)
    print(f"took out the {net} {cut} via {name} ({placed['via']['cuts']} cuts) at ({placed['at'][0]:.2f}, "
          f"{placed['at'][1]:.2f}){' over ' + over if over else ''}, which carried {item['mA']:.4f} mA")


# ---------------------------------------------------------------- self-test

def self_test(tech_lef):
    """A Metal1 rail and a Via1 stack carrying too much current must fail; the same at a tenth must pass."""
    layout = """VERSION 5.8 ;
DESIGN standin ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 1 ;
    - via1_stack + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 4 ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 50000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 20000 0 ) ( 20000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 10000 ) via1_stack ;
END SPECIALNETS
END DESIGN
"""
    # 0.1 mA in 0.44 um of Metal1 is 0.23 of its limit, and on four Via1 cuts 0.06 of theirs.
    rows = ["Metal1,1.0000,10.0000,Metal1,19.0000,10.0000,{amps:.3e}",
            "Metal1,19.0000,10.0000,Metal2,20.0000,10.0000,{amps:.3e}",
            "Metal2,20.0000,10.0000,Metal2,20.0000,19.0000,{amps:.3e}"]
    cases = [("passes", 1e-4, HEADER, rows, 0, "current density PASS"),
             ("fails", 1e-3, HEADER, rows, 1, "over"),
             ("header", 1e-4, ["Node0", "Node1", "Amps"], rows, 2, "unknown header"),
             ("via off the stack", 1e-4, HEADER, [rows[0], "Metal1,30.0000,10.0000,Metal2,30.0000,10.0000,{amps:.3e}", rows[2]],
              2, "no Via1 via"),
             ("strap missing", 1e-4, HEADER, [*rows[:2], "Metal2,25.0000,10.0000,Metal2,25.0000,19.0000,{amps:.3e}"],
              2, "no VDD strap or supply pin"),
             ("unread line", 1e-4, HEADER, [*rows, "Metal2,20.0,19.0,Metal2,20.0"], 2, "fields, expected 7")]
    outcome = True
    with tempfile.TemporaryDirectory() as folder:
        def_path = os.path.join(folder, "standin.def")
        with open(def_path, "w") as handle:
            handle.write(layout)
        for name, amps, header, lines, expected, text in cases:
            csv_path = os.path.join(folder, "VDD.current.csv")
            with open(csv_path, "w") as handle:
                handle.write(",".join(header) + "\n" + "\n".join(line.format(amps=amps) for line in lines) + "\n")
            print(f"-- case {name}")
            message = ""
            try:
                status = 1 if run(tech_lef, [], def_path, [csv_path])[0] else 0
            except CheckError as error:
                message = str(error)
                print(f"check_current_density: {error}")
                status = 2
            if status != expected or (status == 2 and text not in message):
                print(f"-- case {name}: exit {status}, expected {expected} with '{text}'")
                outcome = False
    print("self-test " + ("PASS" if outcome else "FAIL"))
    return outcome


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", default=[os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")],
                        help="the technology LEF first, then the LEFs of the level's cells and macros")
    parser.add_argument("--def", dest="layout", help="the level's final DEF, for wire widths and via cuts")
    parser.add_argument("--narrow-strap", metavar="DEF", help="write a copy of the DEF with the most loaded strap narrowed")
    parser.add_argument("--drop-via", nargs=2, metavar=("CUT", "DEF"), help="write a copy of the DEF without the most loaded via of CUT")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("currents", nargs="*", help="NET.current.csv files, or folders holding them (sign-off's ir/)")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test(args.lef[0]) else 1
    try:
        if not args.layout or not args.currents:
            raise CheckError("give --def and at least one current file or folder")
        failed, results, design = run(args.lef[0], args.lef[1:], args.layout, current_files_in(args.currents))
        if args.narrow_strap:
            narrow_strap(results, design, args.narrow_strap)
        if args.drop_via:
            drop_via(results, design, args.drop_via[1], args.drop_via[0])
    except CheckError as error:
        print(f"check_current_density: {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
