#!/usr/bin/env python3
"""Hold the supply grid's DC currents to the technology LEF's DCCURRENTDENSITY limits."""

import argparse
import csv
import glob
import os
import re
import sys
import tempfile
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
TOLERANCE_UM = 0.005


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- technology LEF

def read_tech_lef(path):
    """Layers in stack order with type, default width and limit, and the fixed vias' cut counts."""
    if not os.path.isfile(path):
        raise CheckError(f"technology LEF not found: {path}")
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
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
        vias[name] = via_from_rects(name, re.findall(r"LAYER\s+(\S+)\s*;|RECT\s+(?:MASK\s+\d+\s+)?([-\d.\s]+);", body), 1.0, layers)
    return layers, vias


def via_from_rects(name, entries, scale, layers):
    cut_layer, cuts, box = None, 0, [float("inf"), float("inf"), float("-inf"), float("-inf")]
    layer = None
    for layer_name, rect in entries:
        if layer_name:
            layer = layer_name
            continue
        values = [float(value) / scale for value in rect.split()]
        if len(values) != 4 or layer is None:
            raise CheckError(f"via {name}: unreadable RECT")
        box = [min(box[0], values[0], values[2]), min(box[1], values[1], values[3]),
               max(box[2], values[0], values[2]), max(box[3], values[1], values[3])]
        if layers.get(layer, {}).get("type") == "CUT":
            cut_layer = layer
            cuts += 1
    if cut_layer is None:
        raise CheckError(f"via {name}: no cut layer")
    return {"cut": cut_layer, "cuts": cuts, "box": box}


# ---------------------------------------------------------------- DEF supply wiring

def def_sections(path, names):
    """The text of each named DEF section, read line by line to spare memory on a routed top."""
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
    return units, {name: "".join(lines) for name, lines in found.items()}


def read_def_vias(text, units, layers):
    vias = {}
    for statement in text.split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        options = dict(re.findall(r"\+\s*(\w+)\s+([^+]*)", statement))
        if "VIARULE" in options:
            cut_w, cut_h = (float(v) / units for v in options["CUTSIZE"].split())
            bottom, cut_layer, top = options["LAYERS"].split()
            space_x, space_y = (float(v) / units for v in options["CUTSPACING"].split())
            enclosure = [float(v) / units for v in options["ENCLOSURE"].split()]
            rows, cols = (int(v) for v in options.get("ROWCOL", "1 1").split())
            half_w = (cols * cut_w + (cols - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
            half_h = (rows * cut_h + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
            vias[name] = {"cut": cut_layer, "cuts": rows * cols, "box": [-half_w, -half_h, half_w, half_h]}
        else:
            rects = re.findall(r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not rects:
                raise CheckError(f"DEF via {name}: neither VIARULE nor RECT")
            entries = []
            for layer, *corners in rects:
                entries += [(layer, ""), ("", " ".join(corners))]
            vias[name] = via_from_rects(name, entries, units, layers)
    return vias


def read_supply_wiring(text, net, units, vias):
    """Wire rectangles by layer and via instances by cut layer, in um, for one special net."""
    match = re.search(r"^\s*-\s+" + re.escape(net) + r"\s(.*?);", text, re.M | re.S)
    if not match:
        raise CheckError(f"net {net} is not in the DEF's SPECIALNETS")
    wires, placed = defaultdict(list), defaultdict(list)
    body = re.sub(r"\+\s*(?:USE|SOURCE|WEIGHT|PATTERN|ESTCAP|VOLTAGE)\s+\S+", " ", match[1])
    rectangle = r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for layer, *corners in re.findall(rectangle, body):
        x0, y0, x1, y1 = (int(value) / units for value in corners)
        wires[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    body = re.sub(rectangle, " ", body)
    if "POLYGON" in body:
        raise CheckError(f"net {net}: POLYGON wiring is not read")
    for route in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\sNEW\s", body)[1:]:
        tokens = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", route).replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2:
            raise CheckError(f"net {net}: unreadable route '{route.strip()[:60]}'")
        layer, width = tokens[0], float(tokens[1]) / units
        points, at, index = [], None, 2
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = float(values[0]) / units if values[0] != "*" else at[0]
                y = float(values[1]) / units if values[1] != "*" else at[1]
                at = (x, y)
                points.append(at)
                index = close + 1
            elif token in vias:
                if at is None:
                    raise CheckError(f"net {net}: via {token} without a point")
                via = vias[token]
                step = re.match(r"DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", " ".join(tokens[index + 1:index + 7]))
                count_x, count_y, step_x, step_y = (1, 1, 0.0, 0.0) if not step else (
                    int(step[1]), int(step[2]), float(step[3]) / units, float(step[4]) / units)
                for i in range(count_x):
                    for j in range(count_y):
                        placed[via["cut"]].append((at[0] + i * step_x, at[1] + j * step_y, via))
                index += 7 if step else 1
            elif re.fullmatch(r"[NSEW]|F[NSEW]|R\d+|M[XY](R90)?", token) or token == "0":
                index += 1
            else:
                raise CheckError(f"net {net}: unknown via or token '{token}'")
        for start, end in zip(points, points[1:]):
            half = width / 2
            if start[1] == end[1]:
                box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
            elif start[0] == end[0]:
                box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
            else:
                raise CheckError(f"net {net}: diagonal wire on {layer}")
            wires[layer].append(box)
    return wires, placed


class Grid:
    """Boxes or points bucketed on a coarse grid, for lookups by location."""

    def __init__(self):
        self.cells = defaultdict(list)

    def add_box(self, box, item):
        for i in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for j in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                self.cells[i, j].append(item)

    def near(self, x, y):
        return self.cells.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), [])


def inside(box, x, y):
    return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM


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
                yield row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
            except ValueError:
                raise CheckError(f"{path} line {number}: unreadable number") from None


def check_net(csv_path, net, layers, order, wires, placed):
    wire_grids = {layer: Grid() for layer in wires}
    for layer, boxes in wires.items():
        for box in boxes:
            wire_grids[layer].add_box(box, box)
    via_grids = {cut: Grid() for cut in placed}
    for cut, items in placed.items():
        for x, y, via in items:
            box = via["box"]
            via_grids[cut].add_box((x + box[0], y + box[1], x + box[2], y + box[3]), (x, y, via))

    worst = {}
    off_grid = {}
    for layer0, x0, y0, layer1, x1, y1, amps in read_segments(csv_path):
        milliamps = abs(amps) * 1e3
        if layer0 == layer1:
            layer = layer0
            if layer not in layers or layers[layer]["type"] != "ROUTING":
                raise CheckError(f"{csv_path}: {layer} is no routing layer of the technology LEF")
            size = segment_width(wire_grids.get(layer), x0, y0, x1, y1)
            # The solver also meshes the supply pins of cells and macros beside the grid. Those lie outside
            # its wiring, so they are counted and shown, and left to the libraries' own limits.
            if size is None:
                count, most = off_grid.get(layer, (0, 0.0))
                off_grid[layer] = (count + 1, max(most, milliamps))
                continue
        else:
            low, high = sorted((order.index(layer0), order.index(layer1)))
            if high - low != 2 or layers[order[low + 1]]["type"] != "CUT":
                raise CheckError(f"{csv_path}: segment joins {layer0} and {layer1}, which no single cut layer joins")
            layer = order[low + 1]
            size = via_cuts(via_grids.get(layer), x0, y0, x1, y1)
            if size is None:
                raise CheckError(f"{csv_path}: no {layer} via of {net} in the DEF at ({x1}, {y1})")
        if layers[layer]["limit"] is None:
            raise CheckError(f"{csv_path}: {layer} carries current but has no DCCURRENTDENSITY")
        ratio = milliamps / (size * layers[layer]["limit"])
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, milliamps, size, (x1, y1))
    return worst, off_grid


def segment_width(grid, x0, y0, x1, y1):
    """Width across the current of the widest wire that holds the whole segment, else of the narrowest at its middle."""
    if grid is None:
        return None
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    holding, touching = [], []
    for box in grid.near(middle_x, middle_y):
        if not inside(box, middle_x, middle_y):
            continue
        across = box[3] - box[1] if along_x else box[2] - box[0]
        touching.append(across)
        if inside(box, x0, y0) and inside(box, x1, y1):
            holding.append(across)
    if holding:
        return max(holding)
    return min(touching) if touching else None


def via_cuts(grid, x0, y0, x1, y1):
    """Cut count of the via nearest to either end of the segment, among those that cover that end."""
    if grid is None:
        return None
    best = None
    for x, y in ((x0, y0), (x1, y1)):
        for via_x, via_y, via in grid.near(x, y):
            box = via["box"]
            if inside((via_x + box[0], via_y + box[1], via_x + box[2], via_y + box[3]), x, y):
                distance = abs(via_x - x) + abs(via_y - y)
                if best is None or distance < best[0]:
                    best = (distance, via["cuts"])
    return best[1] if best else None


# ---------------------------------------------------------------- main

def run(tech_lef, layout_def, current_files):
    layers, lef_vias = read_tech_lef(tech_lef)
    order = list(layers)
    if not os.path.isfile(layout_def):
        raise CheckError(f"layout DEF not found: {layout_def}")
    units, sections = def_sections(layout_def, ("VIAS", "SPECIALNETS"))
    if not sections["SPECIALNETS"].strip():
        raise CheckError(f"no SPECIALNETS section in {layout_def}")
    vias = {**lef_vias, **read_def_vias(sections["VIAS"], units, layers)}

    failed = False
    print(f"{'net':6} {'layer':10} {'worst':>7} {'mA':>9} {'um/cuts':>8}  at (um)")
    for path in current_files:
        net = os.path.basename(path).removesuffix(".current.csv")
        wires, placed = read_supply_wiring(sections["SPECIALNETS"], net, units, vias)
        worst, off_grid = check_net(path, net, layers, order, wires, placed)
        if not worst:
            raise CheckError(f"{path} holds no segment")
        for layer in sorted(worst, key=order.index):
            ratio, milliamps, size, (x, y) = worst[layer]
            failed |= ratio > 1.0
            mark = "  over" if ratio > 1.0 else ""
            print(f"{net:6} {layer:10} {ratio:7.3f} {milliamps:9.4f} {size:8g}  ({x:.2f}, {y:.2f}){mark}")
        for layer, (count, most) in sorted(off_grid.items()):
            print(f"{net:6} {layer:10} {count} segments in cell or macro pins, not judged (up to {most:.4f} mA)")
    print("current density " + ("FAIL" if failed else "PASS"))
    return failed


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
    cases = [("passes", 1e-4, 0), ("fails", 1e-3, 1), ("header", None, 2)]
    outcome = True
    with tempfile.TemporaryDirectory() as folder:
        def_path = os.path.join(folder, "standin.def")
        with open(def_path, "w") as handle:
            handle.write(layout)
        for name, amps, expected in cases:
            csv_path = os.path.join(folder, "VDD.current.csv")
            with open(csv_path, "w") as handle:
                handle.write(",".join(HEADER if amps else ["Node0", "Node1", "Amps"]) + "\n")
                # 0.1 mA in 0.44 um of Metal1 is 0.23 of its limit, and on four Via1 cuts 0.06 of theirs.
                amps = amps or 1e-4
                handle.write(f"Metal1,1.0000,10.0000,Metal1,19.0000,10.0000,{amps:.3e}\n")
                handle.write(f"Metal1,19.0000,10.0000,Metal2,20.0000,10.0000,{amps:.3e}\n")
            print(f"-- case {name}")
            try:
                status = 1 if run(tech_lef, def_path, [csv_path]) else 0
            except CheckError as error:
                print(f"check_current_density: {error}")
                status = 2
            if status != expected:
                print(f"-- case {name}: exit {status}, expected {expected}")
                outcome = False
    print("self-test " + ("PASS" if outcome else "FAIL"))
    return outcome


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--def", dest="layout", help="the level's final DEF, for wire widths and via cuts")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("currents", nargs="*", help="NET.current.csv files, or folders holding them (sign-off's ir/)")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test(args.lef) else 1
    try:
        if not args.layout or not args.currents:
            raise CheckError("give --def and at least one current file or folder")
        failed = run(args.lef, args.layout, current_files_in(args.currents))
    except CheckError as error:
        print(f"check_current_density: {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
