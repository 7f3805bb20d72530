#!/usr/bin/env python3
"""Record track use of the sector-word and minima buses through cut lines of the routed top, and their slack."""

import argparse
import bisect
import datetime
import os
import re
import sys
import tempfile
from collections import defaultdict

BUSES = ["sector_word=sdm_tile:cand", "minima=sdm_tile:min_metric"]
TITLES = {"sector_word": "Sector word", "minima": "Minima"}

# Blocks of the floorplan, by instance name, with the count each must match.
BLOCKS = {"tile": (r"u_tile\d+", 4),
          "sector": (r"u_sector_table\.u_sectab\d+\.u_macro", 9),
          "symbol": (r"u_symbol_store\.u_symbuf\d+\.u_macro", 2),
          "llr": (r"u_llr_buffer\.u_llrbuf\d+\.u_macro", 2)}
GROUPS = [("band", "Middle band"), ("channel", "Channels"), ("mouth", "Channel mouths"),
          ("gap", "Side gaps"), ("row", "Over the macro rows")]
TOLERANCE = 0.01


class RecordError(Exception):
    pass


# ---------------------------------------------------------------- LEF

def read_lefs(paths):
    """Routing layers in stack order with their direction, and each macro's size, pin directions and blocked layers."""
    layers, macros = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise RecordError(f"LEF not found: {path}")
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"\bTYPE\s+ROUTING\b", body):
                direction = re.search(r"\bDIRECTION\s+(\w+)", body)
                layers[name] = direction[1] if direction else "?"
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {pin: direction for pin, direction in
                    re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", body, re.M)}
            uses = dict(re.findall(r"^\s*PIN\s+(\S+)\s*\n(?:.*\n){0,3}?\s*USE\s+(\w+)", body, re.M))
            signals = {pin: direction for pin, direction in pins.items() if uses.get(pin, "SIGNAL") not in ("POWER", "GROUND")}
            obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
            blocked = set(re.findall(r"LAYER\s+(\S+)", obstruction[1])) if obstruction else set()
            block = re.search(r"\bCLASS\s+BLOCK\b", body)
            macros[name] = {"size": (float(size[1]), float(size[2])) if size else None,
                            "pins": signals, "blocked": blocked if block else set()}
    if not layers:
        raise RecordError("no routing layer in the LEFs (give the technology LEF first)")
    return layers, macros


def is_buffer(name, master):
    """One signal input and one signal output: the repeaters and delay cells that a bus passes through."""
    # Inverters are left out, because the merges' comparators invert the minima bits right at their inputs.
    return sorted(master["pins"].values()) == ["INPUT", "OUTPUT"] and "inv" not in name


# ---------------------------------------------------------------- DEF

def read_def(path):
    if not os.path.isfile(path):
        raise RecordError(f"DEF not found: {path}")
    design = {"units": None, "die": None, "tracks": {"X": defaultdict(list), "Y": defaultdict(list)},
              "components": {}, "nets": {}, "obstacles": defaultdict(list)}
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "TRACKS":
                    if design["units"] is None or ";" not in words or words[7:8] != ["LAYER"]:
                        raise RecordError(f"{path} line {number}: unreadable TRACKS")
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    for layer in words[8:words.index(";")]:
                        design["tracks"][words[1]][layer] += [(start + index * step) / design["units"] for index in range(count)]
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                if section == "COMPONENTS":
                    read_component(text, design)
                elif section == "NETS":
                    read_net(text, design)
                elif section == "SPECIALNETS":
                    read_supply(text, design)
                else:
                    read_blockage(text, design)
    if design["units"] is None or design["die"] is None:
        raise RecordError(f"no UNITS or DIEAREA in {path}")
    if not design["components"] or not design["nets"]:
        raise RecordError(f"no COMPONENTS or NETS in {path}")
    design["die"] = [value / design["units"] for value in design["die"]]
    for axis in design["tracks"].values():
        for layer in axis:
            axis[layer].sort()
    return design


def unescape(name):
    return name.replace("\\", "")


def read_component(text, design):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", text, re.S)
    if not match:
        raise RecordError(f"unreadable component: {text.strip()[:60]}")
    placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match[3])
    design["components"][unescape(match[1])] = {
        "master": match[2],
        "at": (int(placed[1]) / design["units"], int(placed[2]) / design["units"], placed[3]) if placed else None}


def read_net(text, design):
    """Connections, and the routed wires as (layer, axis, position, low, high): axis h runs along x at y = position."""
    match = re.match(r"\s*-\s+(\S+)(.*)", text, re.S)
    if not match:
        raise RecordError(f"unreadable net: {text.strip()[:60]}")
    name, body = unescape(match[1]), match[2]
    units = design["units"]
    parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s", body)
    connections = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0].split("+")[0])]
    wires = []
    routes = [route for part in parts[1:] for route in re.split(r"\sNEW\s", " " + part.split("+")[0])]
    for route in routes:
        tokens = route.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer, points, index, via = tokens[0], [], 1, None
        while index < len(tokens):
            token = tokens[index]
            if token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ("RECT", "VIRTUAL"):
                if tokens[index + 1:index + 2] != ["("] or ")" not in tokens[index:]:
                    raise RecordError(f"net {name}: unreadable {token}")
                index = tokens.index(")", index) + 1
            elif token == "(":
                if via:
                    raise RecordError(f"net {name}: a wire goes on after via {via}, which this reader does not follow")
                close = tokens.index(")", index) if ")" in tokens[index:] else None
                values = tokens[index + 1:close] if close else []
                if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2]):
                    raise RecordError(f"net {name}: unreadable point")
                previous = points[-1] if points else (None, None)
                point = (previous[0] if values[0] == "*" else int(values[0]),
                         previous[1] if values[1] == "*" else int(values[1]))
                if None in point:
                    raise RecordError(f"net {name}: '*' with no point before it")
                points.append(point)
                index = close + 1
            elif token == "TAPER" or token == ";":
                index += 1
            else:
                via = token
                index += 1
        for start, end in zip(points, points[1:]):
            if start[1] == end[1] and start[0] != end[0]:
                wires.append((layer, "h", start[1] / units, min(start[0], end[0]) / units, max(start[0], end[0]) / units))
            elif start[0] == end[0] and start[1] != end[1]:
                wires.append((layer, "v", start[0] / units, min(start[1], end[1]) / units, max(start[1], end[1]) / units))
            elif start != end:
                raise RecordError(f"net {name}: diagonal wire on {layer}")
    design["nets"][name] = {"connections": connections, "wires": wires}


def read_supply(text, design):
    """The supply straps as rectangles by layer; their vias are left out."""
    units = design["units"]
    for layer, *corners in re.findall(r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        x0, y0, x1, y1 = (int(value) / units for value in corners)
        design["obstacles"][layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    for route in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\sNEW\s", text)[1:]:
        route = re.sub(r"\+\s*(?:SHAPE|STYLE|MASK|USE|SOURCE|WEIGHT)\s+\S+", " ", route)
        route = re.sub(r"\+\s*RECT\s+\S+\s+(?:\+\s*MASK\s+\d+\s+)?\([^)]*\)\s*\([^)]*\)", " ", route)
        tokens = route.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or not tokens[1].isdigit():
            raise RecordError(f"unreadable supply route '{route.strip()[:60]}'")
        layer, half = tokens[0], int(tokens[1]) / units / 2
        points = [(values[0], values[1]) for values in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", route)]
        at = None
        for x, y in points:
            point = (at[0] if x == "*" else int(x) / units, at[1] if y == "*" else int(y) / units)
            if at is not None and half > 0:
                design["obstacles"][layer].append((min(at[0], point[0]) - half, min(at[1], point[1]) - half,
                                                   max(at[0], point[0]) + half, max(at[1], point[1]) + half))
            at = point


def read_blockage(text, design):
    match = re.match(r"\s*-\s+(LAYER|PLACEMENT)\s+(\S+)", text)
    if not match:
        raise RecordError(f"unreadable blockage: {text.strip()[:60]}")
    if match[1] != "LAYER":
        return
    if "POLYGON" in text:
        raise RecordError(f"blockage on {match[2]}: POLYGON is not read")
    for corners in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        x0, y0, x1, y1 = (int(value) / design["units"] for value in corners)
        design["obstacles"][match[2]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


# ---------------------------------------------------------------- buses

def bus_nets(design, macros, owner, prefix):
    """Nets on the owner's pins that start with prefix, followed through repeaters away from the owner."""
    by_instance = defaultdict(dict)
    for net, data in design["nets"].items():
        for inst, pin in data["connections"]:
            by_instance[inst][pin] = net

    def master(inst):
        name = design["components"].get(inst, {}).get("master")
        return name, macros.get(name)

    def driver(net):
        for inst, pin in design["nets"][net]["connections"]:
            if inst != "PIN" and (master(inst)[1] or {}).get("pins", {}).get(pin) == "OUTPUT":
                return inst, pin
        return None

    def repeater(inst):
        name, found = master(inst)
        return found is not None and is_buffer(name, found)

    seeds, found, queue = set(), set(), []
    for net, data in design["nets"].items():
        for inst, pin in data["connections"]:
            if not pin.startswith(prefix + "[") or (inst == "PIN") != (owner == "PIN"):
                continue
            if owner != "PIN" and master(inst)[0] != owner:
                continue
            source = driver(net)
            seeds.add(net)
            queue.append((net, "forward" if source in (None, (inst, pin)) else "backward"))
    found.update(seeds)
    while queue:
        net, way = queue.pop()
        if way == "backward":
            source = driver(net)
            steps = [source[0]] if source and repeater(source[0]) else []
        else:
            steps = [inst for inst, pin in design["nets"][net]["connections"]
                     if inst != "PIN" and repeater(inst) and master(inst)[1]["pins"].get(pin) == "INPUT"]
        for inst in steps:
            for other in by_instance[inst].values():
                if other not in found:
                    found.add(other)
                    queue.append((other, way))
    return seeds, found


# ---------------------------------------------------------------- floorplan and cut lines

def instance_box(design, macros, inst):
    component = design["components"][inst]
    master = macros.get(component["master"])
    if not master or not master["size"] or not component["at"]:
        raise RecordError(f"{inst} ({component['master']}) has no LEF size or is not placed")
    width, height = master["size"]
    x, y, orient = component["at"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def find_blocks(design, macros):
    """The tiles and macros by name, each with its box and the layers its LEF blocks."""
    found = {}
    for kind, (pattern, count) in BLOCKS.items():
        names = sorted((inst for inst in design["components"] if re.fullmatch(pattern, inst)),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if len(names) != count:
            raise RecordError(f"expected {count} instances named {pattern}, found {len(names)}")
        found[kind] = [{"name": name, "box": instance_box(design, macros, name),
                        "blocked": macros[design["components"][name]["master"]]["blocked"]} for name in names]
    return found


def short(name):
    return name.split(".")[-2] if name.endswith(".u_macro") else name


def rows_of(blocks):
    """Blocks grouped into rows of overlapping height, from south to north."""
    rows = []
    for block in sorted(blocks, key=lambda block: block["box"][1]):
        if rows and block["box"][1] < max(member["box"][3] for member in rows[-1]):
            rows[-1].append(block)
        else:
            rows.append([block])
    return [sorted(row, key=lambda block: block["box"][0]) for row in rows]


def outline(blocks):
    return (min(b["box"][0] for b in blocks), min(b["box"][1] for b in blocks),
            max(b["box"][2] for b in blocks), max(b["box"][3] for b in blocks))


def cut_lines(design, blocks, band_cuts, band=None):
    """Every cut line: group, name, axis (x: a vertical line at x = at; y: a horizontal one), span and blocks under it."""
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    tiles = blocks["tile"]
    west = [tile for tile in tiles if (tile["box"][0] + tile["box"][2]) / 2 < centre]
    east = [tile for tile in tiles if tile not in west]
    if not west or not east:
        raise RecordError("no tiles on both sides of the centre, so the middle band is unknown")
    if band is None:
        band = (max(tile["box"][2] for tile in west), min(tile["box"][0] for tile in east))
    if band[1] - band[0] <= 0:
        raise RecordError(f"the middle band {band[0]:.1f} um to {band[1]:.1f} um is empty")

    sides = {"west": [], "east": [], "middle": []}
    for block in blocks["sector"] + blocks["symbol"] + blocks["llr"]:
        box = block["box"]
        side = "west" if box[2] <= band[0] + TOLERANCE else "east" if box[0] >= band[1] - TOLERANCE else "middle"
        sides[side].append(block)
    if not sides["middle"]:
        raise RecordError("no macro lies in the middle band")

    lines = []

    def add(group, name, axis, at, span, under=()):
        lines.append({"group": group, "name": name, "axis": axis, "at": at, "span": span, "under": list(under)})

    for index in range(band_cuts):
        x = band[0] + (band[1] - band[0]) * (index + 1) / (band_cuts + 1)
        add("band", f"middle {index + 1}", "x", x, (die[1], die[3]))

    for tile in tiles:
        side = "west" if tile in west else "east"
        box = tile["box"]
        facing = []
        for row in rows_of(sides[side]):
            edge = outline(row)
            gap = box[1] - edge[3] if edge[3] <= box[1] + TOLERANCE else edge[1] - box[3] if edge[1] >= box[3] - TOLERANCE else None
            if gap is not None:
                facing.append((gap, row, edge))
        if not facing:
            raise RecordError(f"{tile['name']} faces no row of sector macros on the {side} side")
        gap, row, edge = min(facing, key=lambda entry: entry[0])
        low, high = (edge[3], box[1]) if edge[3] <= box[1] + TOLERANCE else (box[3], edge[1])
        start, end = max(box[0], edge[0]), min(box[2], edge[2])
        if end - start <= 0 or high - low <= 0:
            raise RecordError(f"{tile['name']} has no channel to its sector macros")
        macros_named = ", ".join(short(block["name"]) for block in row)
        add("channel", f"{tile['name']} channel, along", "x", (start + end) / 2, (low, high))
        add("channel", f"{tile['name']} channel, across", "y", (low + high) / 2, (start, end))
        add("mouth", f"{tile['name']} mouth ({macros_named})", "x", end if side == "west" else start, (low, high))

    middle = outline(sides["middle"])
    west_edge = max(block["box"][2] for block in west + sides["west"])
    east_edge = min(block["box"][0] for block in east + sides["east"])
    if not west_edge < middle[0] or not middle[2] < east_edge:
        raise RecordError("the middle macros leave no side gap to the end blocks")
    add("gap", "west side gap", "x", (west_edge + middle[0]) / 2, (die[1], die[3]))
    add("gap", "east side gap", "x", (middle[2] + east_edge) / 2, (die[1], die[3]))

    for side in ("west", "middle", "east"):
        for row in rows_of(sides[side]):
            edge = outline(row)
            names = ", ".join(short(block["name"]) for block in row)
            for block in row:
                box = block["box"]
                add("row", f"over {short(block['name'])}", "x", (box[0] + box[2]) / 2, (box[1], box[3]), [block])
            add("row", f"along {names}", "y", (edge[1] + edge[3]) / 2, (edge[0], edge[2]), row)
    return band, lines


# ---------------------------------------------------------------- track use

def crossing_tracks(design, layer, line, blocks):
    """Tracks that cross the line within its span, less those over a block that blocks the layer or under a strap."""
    along = "Y" if line["axis"] == "x" else "X"
    lo, hi = (1, 3) if line["axis"] == "x" else (0, 2)
    across = (0, 2) if line["axis"] == "x" else (1, 3)
    # A strap that runs along the line would shadow every track if the line fell on it, so only the straps
    # and blockages that run across the line take tracks.
    covers = [box for box in design["obstacles"].get(layer, []) if box[across[0]] < line["at"] < box[across[1]]
              and box[across[1]] - box[across[0]] >= box[hi] - box[lo]]
    covers += [block["box"] for block in blocks if layer in block["blocked"]
               and block["box"][across[0]] < line["at"] < block["box"][across[1]]]
    merged = []
    for start, end in sorted((box[lo], box[hi]) for box in covers):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    starts = [interval[0] for interval in merged]
    free = 0
    for track in design["tracks"][along].get(layer, []):
        if not line["span"][0] <= track <= line["span"][1]:
            continue
        index = bisect.bisect_right(starts, track) - 1
        if index < 0 or track > merged[index][1]:
            free += 1
    return free


def track_use(design, layers, buses, lines, blocks):
    """Per line and layer: free tracks, and the wires of each bus and of all signal nets that cross the line."""
    all_blocks = [block for kind in blocks.values() for block in kind]
    for line in lines:
        line["layers"] = [layer for layer in layers if not any(layer in block["blocked"] for block in line["under"])]
        line["free"] = {layer: crossing_tracks(design, layer, line, all_blocks) for layer in line["layers"]}
        line["count"] = {layer: defaultdict(int) for layer in line["layers"]}
    owner = {net: bus for bus, nets in buses.items() for net in nets}
    by_axis = {"h": [line for line in lines if line["axis"] == "x"], "v": [line for line in lines if line["axis"] == "y"]}
    for net, data in design["nets"].items():
        bus = owner.get(net)
        for layer, axis, position, low, high in data["wires"]:
            for line in by_axis[axis]:
                if low < line["at"] < high and line["span"][0] <= position <= line["span"][1] and layer in line["count"]:
                    line["count"][layer]["all"] += 1
                    if bus:
                        line["count"][layer][bus] += 1


# ---------------------------------------------------------------- timing

def read_timing(paths, buses):
    slack = {}
    for path in paths:
        if not os.path.isfile(path):
            raise RecordError(f"timing file not found: {path}")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                match = re.fullmatch(r"bus (\S+) (slow|fast)\S* pins (\d+) setup (\S+) hold (\S+)", line.strip())
                if not match:
                    raise RecordError(f"{path} line {number}: unreadable '{line.strip()[:60]}'")
                slack[match[1], match[2]] = (int(match[3]), float(match[4]), float(match[5]))
    for bus in buses:
        for corner in ("slow", "fast"):
            if (bus, corner) not in slack:
                raise RecordError(f"no {corner} corner slack of the {bus} bus in {', '.join(paths)}")
    return slack


def read_runs(entries):
    """The sign-off runs whose parasitics the flat timing read, each at least as new as its level's DEF."""
    runs = []
    for entry in entries:
        layout, _, folder = entry.partition("=")
        if not folder:
            raise RecordError(f"--run {entry}: expected DEF=RUN_FOLDER")
        if not os.path.isfile(layout):
            raise RecordError(f"DEF not found: {layout}")
        extracted = [os.path.join(folder, "parasitics", name) for name in sorted(os.listdir(os.path.join(folder, "parasitics")))
                     if name.endswith(".spef")] if os.path.isdir(os.path.join(folder, "parasitics")) else []
        if not extracted:
            raise RecordError(f"no parasitics in the sign-off run {folder}")
        oldest = min(os.path.getmtime(spef) for spef in extracted)
        if oldest < os.path.getmtime(layout):
            raise RecordError(f"the parasitics of {folder} are older than {layout}, so the flat timing is not of that "
                              "layout; run sign-off of that level again")
        runs.append((folder, stamp(oldest)))
    return runs


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


# ---------------------------------------------------------------- record

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def share(count, free):
    if not free:
        return "n/a" if not count else f"{count} on no free track"
    return f"{count} ({100 * count / free:.1f} %)"


def worst(line, key):
    found = [(line["count"][layer][key] / line["free"][layer], layer) for layer in line["layers"] if line["free"][layer]]
    ratio, layer = max(found, default=(0.0, None))
    return f"{100 * ratio:.1f} % {layer}" if layer and ratio else "0.0 %"


def place(line):
    other = "y" if line["axis"] == "x" else "x"
    return f"{line['axis']} = {line['at']:.1f}, {other} {line['span'][0]:.1f}-{line['span'][1]:.1f}"


def record(args, directions, definitions, buses, seeds, band, lines, slack, runs):
    source = f"{args.layout} (written {stamp(os.path.getmtime(args.layout))})"
    commit = f"commit {args.commit}" if args.commit else "an unknown commit"
    counts = [f"{len(seeds[bus])} nets of the {TITLES.get(bus, bus).lower()} end at the {owner} {prefix} pins "
              f"({len(buses[bus])} with their buffers)" for bus, (owner, prefix) in definitions.items()]
    text = [f".. Generated by scripts/bus_record.py (make bus-record) from {source} at {commit}; do not edit.", "",
            "Bus record", "==========", "",
            "The sector word reaches the tiles' cand inputs from the capture registers beside the sector macros, "
            "and the minima leave the tiles' min_metric outputs for the side merges, which sit in the gaps "
            f"between the ends and the middle macros. In the DEF, {' and '.join(counts)}.", "",
            f"This record was taken from the routed top in {source}, at {commit}, and from the flat timing of "
            "that layout with the parasitics of the sign-off runs in "
            f"{' and '.join(f'{folder} (extracted {when})' for folder, when in runs)}.", "",
            "Track use is counted where the routed wires cross a cut line. A vertical line (x fixed) is crossed by "
            "horizontal wires and a horizontal line (y fixed) by vertical ones, on every routing layer. The free "
            "tracks of a layer are its tracks that cross the line, less those over a tile or macro that blocks "
            "the layer there and those under a supply strap or a routing blockage of the layer that runs across the "
            "line. A share is the "
            "number of crossing wires against the free tracks, and a layer's wrong-way wires are counted against "
            "its wrong-way tracks. Over the macros only the layers that they leave open are counted "
            "(Metal5, TopMetal1 and TopMetal2 over the SRAMs).", "",
            "The lines are placed from the blocks' positions in the DEF. The middle band runs from the west tiles' "
            f"east edge to the east tiles' west edge ({band[0]:.1f} um to {band[1]:.1f} um). Each tile's channel is "
            "the strip between the tile and the row of sector macros it faces, cut once along its length and "
            "once across it, and its mouth is the channel's end at the middle band. The side gaps lie between "
            "the end blocks and the middle macros. Over every macro a vertical line is drawn through its centre, "
            "and along every row a horizontal line through the row's middle.", "",
            "Summary", "-------", "",
            "The largest share on any layer of each line, with that layer:", ""]
    header = ["Line", "Position (um)", *(TITLES.get(bus, bus) for bus in buses), "All signal nets"]
    order = [group for group, _ in GROUPS]
    text += table(header, [[line["name"], place(line), *(worst(line, bus) for bus in buses), worst(line, "all")]
                           for line in sorted(lines, key=lambda line: order.index(line["group"]))])
    for group, title in GROUPS:
        members = [line for line in lines if line["group"] == group]
        text += ["", title, "-" * len(title), ""]
        header = ["Line", "Layer", "Direction", "Free tracks", *(TITLES.get(bus, bus) for bus in buses), "All signal nets"]
        rows = []
        for line in members:
            for layer in line["layers"]:
                rows.append([line["name"], layer, directions[layer].lower(), line["free"][layer],
                             *(share(line["count"][layer][bus], line["free"][layer]) for bus in buses),
                             share(line["count"][layer]["all"], line["free"][layer])])
        text += table(header, rows)
    text += ["", "Timing", "------", "",
             "Worst slack of the paths through each bus, flat, with each tile's own netlist and parasitics, in ns:", ""]
    header = ["Bus", "Pins", "Setup slow", "Hold slow", "Setup fast", "Hold fast"]
    text += table(header, [[TITLES.get(bus, bus), slack[bus, "slow"][0],
                            f"{slack[bus, 'slow'][1]:.3f}", f"{slack[bus, 'slow'][2]:.3f}",
                            f"{slack[bus, 'fast'][1]:.3f}", f"{slack[bus, 'fast'][2]:.3f}"] for bus in buses])
    return "\n".join(text) + "\n"


def run(args):
    layers, macros = read_lefs(args.lef)
    slack_paths = args.timing
    design = read_def(args.layout)
    definitions = {}
    for entry in args.bus or BUSES:
        match = re.fullmatch(r"(\w+)=(\S+):(\S+)", entry)
        if not match:
            raise RecordError(f"--bus {entry}: expected NAME=MASTER:PIN (MASTER may be PIN for the level's ports)")
        definitions[match[1]] = (match[2], match[3])
    buses, seeds = {}, {}
    for bus, (owner, prefix) in definitions.items():
        seeds[bus], buses[bus] = bus_nets(design, macros, owner, prefix)
        if not seeds[bus]:
            raise RecordError(f"no net on a {prefix} pin of {owner}")
        if not any(design["nets"][net]["wires"] for net in buses[bus]):
            raise RecordError(f"the {bus} nets have no routed wires: {args.layout} is not routed")
    band = None
    if args.band:
        match = re.fullmatch(r"([\d.]+):([\d.]+)", args.band)
        if not match:
            raise RecordError(f"--band {args.band}: expected X0:X1 in um")
        band = (float(match[1]), float(match[2]))
    blocks = find_blocks(design, macros)
    band, lines = cut_lines(design, blocks, args.cuts, band)
    routed = [layer for layer in layers if any(wire[0] == layer for data in design["nets"].values() for wire in data["wires"])
              or layer in design["tracks"]["X"] or layer in design["tracks"]["Y"]]
    directions = {layer: layers[layer] for layer in routed}
    track_use(design, directions, buses, lines, blocks)
    slack = read_timing(slack_paths, definitions)
    runs = read_runs(args.run)
    text = record(args, directions, definitions, buses, seeds, band, lines, slack, runs)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)


# ---------------------------------------------------------------- self-test

def standin(missing=None):
    """A small top: four tiles with their sector rows, the middle macros, and one buffered bus net each way."""
    blocks = [("u_tile0", "tile", 10, 300), ("u_tile1", "tile", 10, 0),
              ("u_tile2", "tile", 500, 300), ("u_tile3", "tile", 500, 0),
              ("u_sector_table.u_sectab0.u_macro", "sram", 0, 200), ("u_sector_table.u_sectab1.u_macro", "sram", 60, 200),
              ("u_sector_table.u_sectab2.u_macro", "sram", 0, 100), ("u_sector_table.u_sectab3.u_macro", "sram", 60, 100),
              ("u_sector_table.u_sectab4.u_macro", "sram", 300, 0),
              ("u_sector_table.u_sectab5.u_macro", "sram", 560, 200), ("u_sector_table.u_sectab6.u_macro", "sram", 500, 200),
              ("u_sector_table.u_sectab7.u_macro", "sram", 560, 100), ("u_sector_table.u_sectab8.u_macro", "sram", 500, 100),
              ("u_symbol_store.u_symbuf0.u_macro", "sram", 260, 200), ("u_symbol_store.u_symbuf1.u_macro", "sram", 320, 200),
              ("u_llr_buffer.u_llrbuf0.u_macro", "sram", 260, 300), ("u_llr_buffer.u_llrbuf1.u_macro", "sram", 320, 300)]
    components = [f"    - {name} {'sdm_tile' if kind == 'tile' else 'sram'} + FIXED ( {x * 1000} {y * 1000} ) N ;"
                  for name, kind, x, y in blocks if name != missing]
    components += ["    - hop buffer + PLACED ( 200000 160000 ) N ;", "    - merge logic + PLACED ( 400000 165000 ) N ;"]
    lef = """LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END Metal2
LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END Metal3
LAYER Metal5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END Metal5
MACRO sdm_tile
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN cand[0]
    DIRECTION INPUT ;
  END cand[0]
  PIN min_metric[0]
    DIRECTION OUTPUT ;
  END min_metric[0]
  OBS
    LAYER Metal2 ;
      RECT 0 0 100 50 ;
    LAYER Metal3 ;
      RECT 0 0 100 50 ;
    LAYER Metal5 ;
      RECT 0 0 100 50 ;
  END
END sdm_tile
MACRO sram
  CLASS BLOCK ;
  SIZE 50 BY 50 ;
  OBS
    LAYER Metal2 ;
      RECT 0 0 50 50 ;
    LAYER Metal3 ;
      RECT 0 0 50 50 ;
  END
END sram
MACRO buffer
  SIZE 1 BY 1 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END buffer
"""
    layout = f"""VERSION 5.8 ;
DESIGN standin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 610000 350000 ) ;
TRACKS Y 500 DO 350 STEP 1000 LAYER Metal3 ;
TRACKS Y 500 DO 350 STEP 1000 LAYER Metal2 ;
TRACKS Y 500 DO 350 STEP 1000 LAYER Metal5 ;
TRACKS X 500 DO 610 STEP 1000 LAYER Metal2 Metal3 Metal5 ;
COMPONENTS {len(components)} ;
{chr(10).join(components)}
END COMPONENTS
BLOCKAGES 1 ;
    - LAYER Metal3 RECT ( 0 169000 ) ( 610000 171000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 230000 ) ( 610000 230000 ) ;
END SPECIALNETS
NETS 3 ;
    - word_near ( u_tile0 cand[0] ) ( hop X ) + USE SIGNAL
      + ROUTED Metal3 ( 40000 275500 ) ( 200000 * ) NEW Metal2 ( 200000 275500 ) ( 200000 160500 )
      NEW Metal2 ( 40000 260500 ) ( 40000 290500 ) ;
    - word_far ( hop A ) ( merge Y ) + USE SIGNAL
      + ROUTED Metal3 ( 200000 160500 ) ( 400000 * ) ;
    - minimum ( u_tile2 min_metric[0] ) ( merge A ) + USE SIGNAL
      + ROUTED Metal3 ( 500000 165500 ) ( 400000 * ) NEW Metal5 ( 150000 225500 ) ( 450000 * ) ;
END NETS
END DESIGN
"""
    return lef, layout


def self_test():
    """A complete stand-in record passes; a missing fast corner or macro, an unrouted bus or stale parasitics fail."""
    outcome = True
    with tempfile.TemporaryDirectory() as folder:
        def path(name):
            return os.path.join(folder, name)

        lef, layout = standin()
        files = {"standin.lef": lef, "standin.def": layout, "missing.def": standin("u_llr_buffer.u_llrbuf1.u_macro")[1],
                 "unrouted.def": re.sub(r"\n\s*\+ ROUTED[^;]*", "", layout),
                 "slow.txt": "bus sector_word slow_1p08V_125C pins 1 setup 1.000 hold 0.100\n"
                             "bus minima slow_1p08V_125C pins 1 setup 2.000 hold 0.200\n",
                 "fast.txt": "bus sector_word fast_1p32V_m40C pins 1 setup 3.000 hold 0.050\n"
                             "bus minima fast_1p32V_m40C pins 1 setup 4.000 hold 0.060\n"}
        for name, text in files.items():
            with open(path(name), "w") as handle:
                handle.write(text)
        written = os.path.getmtime(path("standin.def"))
        for kind, offset in (("fresh", 60), ("stale", -60)):
            os.makedirs(path(f"{kind}/parasitics"))
            with open(path(f"{kind}/parasitics/slow.spef"), "w") as handle:
                handle.write("*SPEF\n")
            os.utime(path(f"{kind}/parasitics/slow.spef"), (written + offset, written + offset))

        def argv(layout_name, *timing, parasitics="fresh"):
            return ["--lef", path("standin.lef"), "--def", path(layout_name), "--out", path("record.rst"),
                    "--cuts", "3", "--commit", "0000000", "--run", f"{path('standin.def')}={path(parasitics)}",
                    "--timing", *(path(name) for name in timing)]

        # The middle band runs from 110 to 500 um. Its first line (x = 207.5) has 348 free Metal3 tracks, as two lie
        # in the blockage, and the word crosses it once. The word also runs along tile0's channel on Metal3 (50
        # tracks) and across it on Metal2 (100 tracks), and the minimum passes over u_symbuf0, beside a strap.
        cases = [("complete", argv("standin.def", "slow.txt", "fast.txt"), 0,
                  [("middle 1  Metal3", "348          1 (0.3 %)    0 (0.0 %)  1 (0.3 %)"),
                   ("u_tile0 channel, along   Metal3", "50           1 (2.0 %)    0 (0.0 %)"),
                   ("u_tile0 channel, across  Metal2", "100          1 (1.0 %)    0 (0.0 %)"),
                   ("u_tile0 mouth (u_sectab0, u_sectab1)  Metal3", "1 (2.0 %)"),
                   ("over u_symbuf0 ", "Metal5  horizontal  48           0 (0.0 %)    1 (2.1 %)"),
                   ("Minima ", "2.000       0.200      4.000       0.060")]),
                 ("no fast corner", argv("standin.def", "slow.txt"), 2, [("bus_record", "no fast corner slack")]),
                 ("missing macro", argv("missing.def", "slow.txt", "fast.txt"), 2, [("bus_record", "expected 2 instances")]),
                 ("unrouted", argv("unrouted.def", "slow.txt", "fast.txt"), 2, [("bus_record", "is not routed")]),
                 ("stale parasitics", argv("standin.def", "slow.txt", "fast.txt", parasitics="stale"), 2,
                  [("bus_record", "are older than")])]
        for name, arguments, expected, texts in cases:
            print(f"-- case {name}")
            status, output = 0, ""
            try:
                run(parser().parse_args(arguments))
                with open(path("record.rst")) as handle:
                    output = handle.read()
            except RecordError as error:
                output = f"bus_record: {error}"
                print(output)
                status = 2
            rows = output.splitlines()
            missing = [f"{start} ... {text}" for start, text in texts
                       if not any(row.startswith(start) and text in row for row in rows)]
            if status != expected or missing:
                print(f"-- case {name}: exit {status}, expected {expected}; missing {missing}")
                outcome = False
    print("self-test " + ("PASS" if outcome else "FAIL"))
    return outcome


def parser():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--def", dest="layout", help="the routed top's DEF")
    arguments.add_argument("--lef", nargs="+", default=[], help="technology LEF first, then cells, SRAMs and the tile")
    arguments.add_argument("--timing", nargs="+", default=[], help="bus timing files of the slow and the fast corner")
    arguments.add_argument("--bus", action="append", help="NAME=MASTER:PIN, default " + " ".join(BUSES))
    arguments.add_argument("--band", help="X0:X1 of the middle band in um, instead of the gap between the tiles")
    arguments.add_argument("--cuts", type=int, default=5, help="lines through the middle band")
    arguments.add_argument("--commit", help="the commit of the layout, for the record's header")
    arguments.add_argument("--run", action="append", default=[], metavar="DEF=RUN",
                           help="a level's DEF and the sign-off run whose parasitics the flat timing read")
    arguments.add_argument("--out", help="the reStructuredText record")
    arguments.add_argument("--self-test", action="store_true")
    return arguments


def main():
    args = parser().parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    try:
        if not (args.layout and args.lef and args.timing and args.run and args.out):
            raise RecordError("give --def, --lef, --timing, --run and --out")
        run(args)
    except RecordError as error:
        print(f"bus_record: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
