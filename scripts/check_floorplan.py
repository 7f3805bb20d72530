#!/usr/bin/env python3
"""Hold a placed level of TAJUMULCO-SDM to its floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# Floorplan targets of each level: utilization of the rows left for standard cells (in percent, with the
# tolerance in points), the top routing layer, the side of every port, and the scan ports.
PLAN = {
    "tile": {
        "utilization": 58.0,
        "outline_um": (1526.655, 281.36),
        "top_layer": "Metal5",
        "pins": [
            ("south", r"^(bc_|cand\[)"),
            ("east", r"^min_"),
            ("west", r"^(clk|rst_n|scan_en|test_mode|scan_in\[|scan_out\[)"),
        ],
    },
    "top": {
        "utilization": 46.0,
        "outline_um": (4732.56, 1183.14),
        "top_layer": "TopMetal2",
        "pins": [
            ("north", r"^(sym_|est_|clk$|rst_n$)"),
            ("south", r"^llr_"),
            ("west", r"^(ring_|scan_|test_mode$)"),
        ],
        "halo_um": 10.0,
    },
}

# Cells grow after the outline is fixed: scan flops replace plain ones (15 um2 more each), and port
# buffers, repair buffers and spares are added. The tile grew by 9.3 points from synthesis to global
# placement, so a placed level may sit up to 12 points above its starting target, never far below it.
TOLERANCE_BELOW = 3.0
TOLERANCE_ABOVE = 12.0
MAX_CHAIN = 1000

ROTATED = {"W", "E", "FW", "FE"}
TILE_ORIENT = {0: "N", 1: "FS", 2: "FN", 3: "S"}
DEF_ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}
FLOP = re.compile(r"^sg13g2_s?df")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- LEF

def lef_tokens(path):
    with open(path) as handle:
        text = re.sub(r'"[^"]*"', '""', handle.read())
    tokens = []
    for line in text.splitlines():
        tokens.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    return tokens


def block_end(tokens, i, name):
    """Index just past 'END name', searching from i."""
    while not (tokens[i].upper() == "END" and tokens[i + 1] == name):
        i += 1
    return i + 2


class Lef:
    def __init__(self):
        self.layers = []
        self.layer_type = {}
        self.sites = {}
        self.macros = {}
        self.vias = {}

    def read(self, path):
        tokens = lef_tokens(path)
        tokens.append("END")
        tokens.append("")
        i = 0
        while i < len(tokens) - 2:
            word = tokens[i].upper()
            if word == "LAYER":
                name = tokens[i + 1]
                end = block_end(tokens, i + 2, name)
                body = tokens[i + 2:end]
                if "TYPE" in body and name not in self.layer_type:
                    self.layers.append(name)
                    self.layer_type[name] = body[body.index("TYPE") + 1]
                i = end
            elif word == "VIA":
                name = tokens[i + 1]
                end = block_end(tokens, i + 2, name)
                body = tokens[i + 2:end]
                self.vias[name] = [body[k + 1] for k, t in enumerate(body) if t == "LAYER"]
                i = end
            elif word in ("VIARULE", "NONDEFAULTRULE", "SITE"):
                name = tokens[i + 1]
                end = block_end(tokens, i + 2, name)
                body = tokens[i + 2:end]
                if word == "SITE" and "SIZE" in body:
                    k = body.index("SIZE")
                    self.sites[name] = (float(body[k + 1]), float(body[k + 3]))
                i = end
            elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                i = block_end(tokens, i + 1, tokens[i])
            elif word == "MACRO":
                i = self.read_macro(tokens, i)
            else:
                i += 1

    def read_macro(self, tokens, i):
        name = tokens[i + 1]
        macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
        i += 2
        while not (tokens[i] == "END" and tokens[i + 1] == name):
            word = tokens[i]
            if word == "CLASS":
                macro["class"] = tokens[i + 1]
                if tokens[i + 2] != ";":
                    macro["class"] += " " + tokens[i + 2]
                i += 2
            elif word == "SIZE":
                macro["size"] = (float(tokens[i + 1]), float(tokens[i + 3]))
                i += 4
            elif word == "PIN":
                pin = tokens[i + 1]
                data = {"direction": "", "use": "SIGNAL", "shapes": []}
                i += 2
                layer = None
                while not (tokens[i] == "END" and tokens[i + 1] == pin):
                    if tokens[i] == "DIRECTION":
                        data["direction"] = tokens[i + 1]
                    elif tokens[i] == "USE":
                        data["use"] = tokens[i + 1]
                    elif tokens[i] == "LAYER":
                        layer = tokens[i + 1]
                    elif tokens[i] == "RECT" and layer:
                        data["shapes"].append((layer, tuple(float(v) for v in tokens[i + 1:i + 5])))
                    i += 1
                macro["pins"][pin] = data
                i += 2
            elif word == "OBS":
                while tokens[i] != "END":
                    i += 1
                i += 1
            else:
                i += 1
        self.macros[name] = macro
        return i + 2


# ---------------------------------------------------------------- DEF

def def_statements(path):
    """Yields (section, tokens of one statement) for the sections that matter here."""
    section = None
    current = []
    with open(path) as handle:
        text = handle.read()
    for token in text.replace(";", " ; ").split():
        if section is None:
            current.append(token)
            if token == ";":
                words = current
                current = []
                if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES",
                                          "VIAS", "SCANCHAINS", "REGIONS", "GROUPS", "FILLS",
                                          "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES"):
                    section = words[0]
                else:
                    yield None, words
            continue
        if token == "END" and not current:
            section = "END"
            continue
        if section == "END":
            section = None
            continue
        current.append(token)
        if token == ";":
            yield section, current
            current = []


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.pin_nets = {}
        self.nets = {}
        self.blockages = []
        self.vias = {}
        self.special = defaultdict(list)
        self.special_layers = defaultdict(set)
        self.scanchains = []
        for section, words in def_statements(path):
            if section is None:
                self.header(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "NETS":
                self.net(words)
            elif section == "SPECIALNETS":
                self.special_net(words)
            elif section == "BLOCKAGES":
                self.blockage(words)
            elif section == "VIAS":
                self.via(words)
            elif section == "SCANCHAINS":
                self.scanchains.append(words)

    def um(self, value):
        return float(value) / self.dbu

    def header(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [self.um(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            step = words.index("STEP") if "STEP" in words else None
            count = int(words[words.index("DO") + 1]) * int(words[words.index("BY") + 1])
            self.rows.append({"site": words[2], "x": self.um(words[3]), "y": self.um(words[4]),
                              "count": count, "step": self.um(words[step + 1]) if step else 0.0,
                              "vertical": words[words.index("DO") + 1] == "1" and int(words[words.index("BY") + 1]) > 1})

    def component(self, words):
        if words[0] != "-":
            return
        comp = {"master": words[2], "status": None, "x": None, "y": None, "orient": None, "halo": None}
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                comp["status"] = word
                comp["x"], comp["y"] = self.um(words[k + 2]), self.um(words[k + 3])
                comp["orient"] = words[k + 5]
            elif word == "HALO":
                offset = 2 if words[k + 1] == "SOFT" else 1
                comp["halo"] = tuple(self.um(v) for v in words[k + offset:k + offset + 4])
        self.components[words[1]] = comp

    def pin(self, words):
        if words[0] != "-":
            return
        data = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "x": None, "y": None}
        for k, word in enumerate(words):
            if word == "NET":
                data["net"] = words[k + 1]
            elif word == "DIRECTION":
                data["direction"] = words[k + 1]
            elif word == "USE":
                data["use"] = words[k + 1]
            elif word == "LAYER":
                data["layers"].append(words[k + 1])
            elif word in ("PLACED", "FIXED", "COVER") and words[k + 1] == "(":
                data["x"], data["y"] = self.um(words[k + 2]), self.um(words[k + 3])
        self.pins[words[1]] = data
        if data["net"]:
            self.pin_nets[data["net"]] = words[1]

    def net(self, words):
        if words[0] != "-":
            return
        terms = []
        k = 2
        while k < len(words) and words[k] == "(":
            terms.append((words[k + 1], words[k + 2]))
            k += 4
        self.nets[words[1]] = terms

    def special_net(self, words):
        if words[0] != "-":
            return
        name = words[1]
        layer = None
        last = None
        k = 2
        while k < len(words):
            word = words[k]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                layer = words[k + 1]
                last = None
                k += 2
            elif word in ("RECT", "POLYGON"):
                layer = None
                k += 2
            elif word == "(" and layer:
                close = words.index(")", k)
                x = last[0] if words[k + 1] == "*" else self.um(words[k + 1])
                y = last[1] if words[k + 2] == "*" else self.um(words[k + 2])
                last = (x, y)
                self.special_layers[name].add(layer)
                after = words[close + 1] if close + 1 < len(words) else ";"
                if after not in ("(", ";", "NEW", "+") and not after.startswith("+"):
                    self.special[name].append((layer, after, x, y))
                k = close + 1
            else:
                k += 1

    def blockage(self, words):
        kind = words[1]
        soft = "SOFT" in words or "PARTIAL" in words
        numbers = []
        for k, word in enumerate(words):
            if word == "RECT":
                numbers = [self.um(words[k + 2]), self.um(words[k + 3]), self.um(words[k + 6]), self.um(words[k + 7])]
        if numbers:
            self.blockages.append({"kind": kind, "soft": soft, "rect": tuple(numbers)})

    def via(self, words):
        if words[0] != "-":
            return
        layers = []
        for k, word in enumerate(words):
            if word == "LAYERS":
                layers = words[k + 1:k + 4]
            elif word == "RECT" and words[k + 1] not in layers:
                layers.append(words[k + 1])
        self.vias[words[1]] = layers


# ---------------------------------------------------------------- geometry

def placed_box(comp, size):
    width, height = size
    if comp["orient"] in ROTATED:
        width, height = height, width
    return (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)


def transform(comp, size, rect):
    """A LEF rectangle of a master in the placed instance's coordinates."""
    width, height = size
    x, y, orient = comp["x"], comp["y"], comp["orient"]

    def point(px, py):
        return {
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (height - py, width - px), "FE": (py, px),
        }[orient]

    ax, ay = point(rect[0], rect[1])
    bx, by = point(rect[2], rect[3])
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def inside(box, outer, slack=1e-6):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ---------------------------------------------------------------- checks

class Checker:
    def __init__(self, level, design, lef, config, tile_design=None, grt_log=None, frozen_pins=None):
        self.grt_log = grt_log
        self.frozen_pins = frozen_pins
        self.level = level
        self.plan = PLAN[level]
        self.design = design
        self.lef = lef
        self.config = config
        self.tile_design = tile_design
        self.failures = []

    def report(self, item, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
        if not ok:
            self.failures.append(item)

    def master(self, name):
        if name not in self.lef.macros:
            raise CheckError(f"master {name} is in no LEF given")
        return self.lef.macros[name]

    def blocks(self):
        return {name: comp for name, comp in self.design.components.items()
                if self.master(comp["master"])["class"].startswith("BLOCK")}

    def run(self):
        self.check_settings()
        self.check_utilization()
        self.check_blocks()
        self.check_pins()
        self.check_layers()
        self.check_supply()
        self.check_scan()
        if self.frozen_pins:
            self.check_frozen_pins()
        if self.grt_log:
            self.check_overflow()
        return not self.failures

    # pins against their frozen positions (place_pin lines)
    def check_frozen_pins(self):
        frozen = {}
        for line in open(self.frozen_pins):
            match = re.match(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\}", line)
            if match:
                frozen[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
            elif line.strip() and not line.startswith("#"):
                raise CheckError(f"{self.frozen_pins}: unparsed line {line.strip()[:60]}")
        if not frozen:
            raise CheckError(f"{self.frozen_pins} holds no pin")
        moved = []
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            want = frozen.pop(name, None)
            if want is None:
                moved.append(f"{name} has no frozen position")
            elif pin["x"] is None or abs(pin["x"] - want[1]) > 0.005 or abs(pin["y"] - want[2]) > 0.005:
                moved.append(f"{name} at ({pin['x']}, {pin['y']}), frozen at ({want[1]}, {want[2]})")
        moved += [f"{name} frozen but not in the layout" for name in frozen]
        self.report("pins/frozen", not moved, "every signal pin at its frozen position" if not moved
                    else "; ".join(moved[:5]) + (f" ({len(moved)} in all)" if len(moved) > 5 else ""))

    # the global router's overflow, from its final congestion table
    def check_overflow(self):
        text = open(self.grt_log).read()
        tables = text.split("Final congestion report:")
        if len(tables) < 2:
            raise CheckError(f"{self.grt_log} has no final congestion report")
        match = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$", tables[-1], re.M)
        if not match:
            raise CheckError(f"{self.grt_log}: no Total line in the final congestion report")
        overflow = int(match.group(1))
        self.report("routing/overflow", overflow == 0, f"{overflow} tracks of overflow at global route")

    # settings
    def check_settings(self):
        layer = self.config.get("MAX_ROUTING_LAYER")
        self.report("settings/top_layer", layer == self.plan["top_layer"],
                    f"MAX_ROUTING_LAYER = {layer}, planned {self.plan['top_layer']}")
        # The frozen outline is given by value, and the layout must have it.
        width, height = self.plan["outline_um"]
        setting = (self.config.get("DIE_AREA") or "").split()
        try:
            numbers = [float(word) for word in setting]
        except ValueError:
            numbers = []
        ok = (len(numbers) == 4 and abs(numbers[2] - numbers[0] - width) < 1e-3
              and abs(numbers[3] - numbers[1] - height) < 1e-3)
        self.report("settings/outline", ok, f"DIE_AREA = {' '.join(setting) or None}, frozen {width:g} x {height:g} um")
        die = self.design.die
        ok = abs(die[2] - die[0] - width) < 1e-3 and abs(die[3] - die[1] - height) < 1e-3
        self.report("outline", ok, f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, frozen {width:g} x {height:g} um")

    # utilization of the rows left for cells
    def check_utilization(self):
        design = self.design
        if not design.rows:
            self.report("utilization", False, "the DEF has no rows")
            return
        row_boxes = []
        for row in design.rows:
            width, height = self.lef.sites[row["site"]]
            row_boxes.append((row["x"], row["y"], row["x"] + row["count"] * width, row["y"] + height))
        row_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in row_boxes)
        blocked = 0.0
        for blockage in design.blockages:
            if blockage["kind"] == "PLACEMENT" and not blockage["soft"]:
                blocked += sum(overlap(blockage["rect"], box) for box in row_boxes)
        cell_area = 0.0
        cells = 0
        for comp in design.components.values():
            master = self.master(comp["master"])
            if master["class"].startswith("CORE") and master["class"] not in ("CORE SPACER", "CORE WELLTAP"):
                cell_area += master["size"][0] * master["size"][1]
                cells += 1
        free = row_area - blocked
        value = 100.0 * cell_area / free if free > 0 else float("inf")
        target = self.plan["utilization"]
        ok = target - TOLERANCE_BELOW <= value <= target + TOLERANCE_ABOVE
        self.report("utilization", ok,
                    f"{value:.1f} % ({cells} cells, {cell_area:.0f} um2 in {free:.0f} um2 of rows left by macros, "
                    f"halos and keep-outs), target {target:g} % (-{TOLERANCE_BELOW:g} / +{TOLERANCE_ABOVE:g})")

    # macros and tiles
    def check_blocks(self):
        design = self.design
        blocks = self.blocks()
        die = design.die
        if self.level == "tile":
            self.report("blocks", not blocks, f"{len(blocks)} macros in the tile, none planned")
            return
        named = {}
        for name, comp in blocks.items():
            for kind in ("u_tile", "u_sectab", "u_symbuf", "u_llrbuf"):
                match = re.search(rf"(^|[./]){kind}(\d+)([./]|$)", name.replace("\\", ""))
                if match:
                    named[(kind, int(match.group(2)))] = (name, comp)
        expected = [("u_tile", t) for t in range(4)] + [("u_sectab", m) for m in range(9)] \
            + [("u_symbuf", s) for s in range(2)] + [("u_llrbuf", s) for s in range(2)]
        missing = [f"{k}{i}" for k, i in expected if (k, i) not in named]
        self.report("blocks/present", not missing and len(blocks) == len(expected),
                    f"{len(blocks)} blocks, expected {len(expected)}" + (f", missing {' '.join(missing)}" if missing else ""))
        if missing:
            return
        boxes = {}
        for key, (name, comp) in named.items():
            size = self.master(comp["master"])["size"]
            boxes[key] = placed_box(comp, size) if comp["x"] is not None else None
        unplaced = [f"{k}{i}" for (k, i), box in boxes.items() if box is None]
        self.report("blocks/placed", not unplaced, "all placed" if not unplaced else "unplaced: " + " ".join(unplaced))
        if unplaced:
            return
        outside = [f"{k}{i}" for (k, i), box in boxes.items() if not inside(box, die)]
        self.report("blocks/inside_die", not outside, "all inside the die" if not outside else "outside: " + " ".join(outside))
        keys = list(boxes)
        overlaps = [f"{a[0]}{a[1]}/{b[0]}{b[1]}" for n, a in enumerate(keys) for b in keys[n + 1:]
                    if overlap(boxes[a], boxes[b]) > 0]
        self.report("blocks/overlap", not overlaps, "none" if not overlaps else " ".join(overlaps))

        # ends hold the tiles and their sector macros, the middle the rest
        west = (min(boxes[("u_tile", 0)][0], boxes[("u_tile", 1)][0]),
                max(boxes[("u_tile", 0)][2], boxes[("u_tile", 1)][2]))
        east = (min(boxes[("u_tile", 2)][0], boxes[("u_tile", 3)][0]),
                max(boxes[("u_tile", 2)][2], boxes[("u_tile", 3)][2]))
        middle_y = (die[1] + die[3]) / 2
        wrong = []
        for tile in range(4):
            comp = named[("u_tile", tile)][1]
            box = boxes[("u_tile", tile)]
            north = center(box)[1] > middle_y
            side_west = center(box)[0] < (die[0] + die[2]) / 2
            want_north = tile in (0, 2)
            want_west = tile in (0, 1)
            if comp["orient"] != TILE_ORIENT[tile] or north != want_north or side_west != want_west:
                wrong.append(f"u_tile{tile} {DEF_ORIENT_NAMES.get(comp['orient'])} at {center(box)[0]:.0f},{center(box)[1]:.0f}")
        self.report("blocks/tiles", not wrong,
                    "tile0 R0 north-west, tile1 MX south-west, tile2 MY north-east, tile3 R180 south-east"
                    if not wrong else "misplaced: " + "; ".join(wrong))
        # SRAMs: upright at the ends with their pins facing their tile, upright in the middle with the pins
        # facing north, and the rotated buffers in pairs facing each other across a channel
        wrong = []
        for index in range(9):
            name, comp = named[("u_sectab", index)]
            cx = center(boxes[("u_sectab", index)])[0]
            side = self.pin_side(comp)
            upright = ("N", "FS")
            if index in (0, 1, 2, 3):
                region, facing = west[0] <= cx <= west[1], "north" if index < 2 else "south"
            elif index in (5, 6, 7, 8):
                # the east end mirrors the west end, so its macros may also be flipped east to west
                region, facing = east[0] <= cx <= east[1], "north" if index < 7 else "south"
                upright = ("N", "FS", "S", "FN")
            else:
                region, facing = west[1] < cx < east[0], "north"
            if comp["orient"] not in upright or not region or side != facing:
                wrong.append(f"u_sectab{index} {DEF_ORIENT_NAMES.get(comp['orient'])} pins {side} at x {cx:.0f}")
        for kind in ("u_symbuf", "u_llrbuf"):
            pair = sorted(range(2), key=lambda index: boxes[(kind, index)][0])
            for place, index in enumerate(pair):
                comp = named[(kind, index)][1]
                cx = center(boxes[(kind, index)])[0]
                side = self.pin_side(comp)
                facing = "east" if place == 0 else "west"
                if comp["orient"] not in ROTATED or not west[1] < cx < east[0] or side != facing:
                    wrong.append(f"{kind}{index} {DEF_ORIENT_NAMES.get(comp['orient'])} pins {side} at x {cx:.0f}")
        self.report("blocks/srams", not wrong,
                    "sector macros upright with their pins toward their tiles (u_sectab4 in the middle, pins "
                    "north), buffers rotated in the middle in facing pairs"
                    if not wrong else "misplaced: " + "; ".join(wrong))

        # halos: recorded on each block, and no row inside one
        halo = self.plan["halo_um"]
        short = []
        for key, (name, comp) in named.items():
            if comp["halo"] is None or min(comp["halo"]) < halo - 1e-6:
                short.append(f"{key[0]}{key[1]} halo {comp['halo']}")
                continue
            box = boxes[key]
            grown = (box[0] - comp["halo"][0], box[1] - comp["halo"][1], box[2] + comp["halo"][2], box[3] + comp["halo"][3])
            for row in design.rows:
                width, height = self.lef.sites[row["site"]]
                row_box = (row["x"], row["y"], row["x"] + row["count"] * width, row["y"] + height)
                if overlap(row_box, grown) > 1e-6:
                    short.append(f"{key[0]}{key[1]} has rows in its halo")
                    break
        self.report("blocks/halos", not short,
                    f"every block keeps a halo of {halo:g} um free of rows" if not short else "; ".join(short))

    def pin_side(self, comp):
        """The side of a placed block that its signal pins lie on."""
        master = self.master(comp["master"])
        box = placed_box(comp, master["size"])
        shapes = [transform(comp, master["size"], rect) for data in master["pins"].values()
                  if data["use"] not in ("POWER", "GROUND") for _, rect in data["shapes"]]
        if not shapes:
            return None
        low_x = min(r[0] for r in shapes)
        low_y = min(r[1] for r in shapes)
        high_x = max(r[2] for r in shapes)
        high_y = max(r[3] for r in shapes)
        gaps = {"west": high_x - box[0], "east": box[2] - low_x, "south": high_y - box[1], "north": box[3] - low_y}
        return min(gaps, key=gaps.get)

    # pins
    def check_pins(self):
        die = self.design.die
        wrong = []
        unplanned = []
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["x"] is None:
                wrong.append(f"{name} unplaced")
                continue
            gaps = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                    "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
            side = min(gaps, key=gaps.get)
            planned = [want for want, pattern in self.plan["pins"] if re.search(pattern, name)]
            if not planned:
                unplanned.append(name)
            elif side != planned[0]:
                wrong.append(f"{name} on {side}, planned {planned[0]}")
        count = sum(1 for p in self.design.pins.values() if p["use"] not in ("POWER", "GROUND"))
        self.report("pins/sides", not wrong and not unplanned and count > 0,
                    f"{count} pins on their planned sides" if not wrong and not unplanned and count
                    else "; ".join(wrong[:10] + [f"{n} has no planned side" for n in unplanned[:10]])
                    + (f" ({len(wrong) + len(unplanned)} in all)" if len(wrong) + len(unplanned) > 10 else ""))

    # routing layers of pins and supply wires
    def check_layers(self):
        order = [name for name in self.lef.layers if self.lef.layer_type[name] == "ROUTING"]
        top = self.plan["top_layer"]
        if top not in order:
            self.report("layers", False, f"{top} is no routing layer of the technology LEF")
            return
        limit = order.index(top)
        high = set()
        for name, pin in self.design.pins.items():
            for layer in pin["layers"]:
                if layer in order and order.index(layer) > limit:
                    high.add(f"pin {name} on {layer}")
        for net, layers in self.design.special_layers.items():
            for layer in layers:
                if layer in order and order.index(layer) > limit:
                    high.add(f"{net} wiring on {layer}")
        self.report("layers", not high, f"nothing above {top}" if not high else "; ".join(sorted(high)[:10]))

    # every supply pin of a macro or tile is reached by a via of its net
    def check_supply(self):
        blocks = self.blocks()
        if not blocks:
            return
        if not self.design.special:
            self.report("supply", False, "the DEF has no special nets")
            return
        via_layers = dict(self.lef.vias)
        via_layers.update(self.design.vias)
        landing = defaultdict(list)
        for net, wires in self.design.special.items():
            for layer, via, x, y in wires:
                layers = via_layers.get(via)
                if not layers:
                    continue
                for metal in layers:
                    landing[(net, metal)].append((x, y))
        supply_of = self.supply_nets()
        unreached = []
        total = 0
        for name, comp in blocks.items():
            master = self.master(comp["master"])
            for pin, data in master["pins"].items():
                if data["use"] not in ("POWER", "GROUND"):
                    continue
                net = supply_of(pin, data["use"])
                for layer, rect in data["shapes"]:
                    total += 1
                    box = transform(comp, master["size"], rect)
                    hits = landing.get((net, layer), [])
                    if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in hits):
                        unreached.append(f"{name}/{pin} {layer} at {box[0]:.1f},{box[1]:.1f}")
        self.report("supply", not unreached,
                    f"all {total} supply pin shapes of {len(blocks)} blocks reach the grid" if not unreached
                    else f"{len(unreached)} of {total} supply pin shapes reach no via: " + "; ".join(unreached[:6]))

    def supply_nets(self):
        power = [n for n in self.design.special if re.match(r"^VDD", n)]
        ground = [n for n in self.design.special if re.match(r"^VSS", n)]

        def pick(pin, use):
            nets = power if use == "POWER" else ground
            return nets[0] if nets else None
        return pick

    # scan chains
    def check_scan(self):
        design = self.design
        drivers, sinks = self.connectivity(design)
        flops = [name for name, comp in design.components.items() if FLOP.match(comp["master"])]
        domains = {name: self.clock_domain(design, drivers, name) for name in flops}
        per_domain = defaultdict(int)
        for domain in domains.values():
            per_domain[domain] += 1
        counts = ", ".join(f"{d}: {n}" for d, n in sorted(per_domain.items()))
        stitched = any(self.has_pin(design, name, "SCD") and self.net_of(design, name, "SCD") for name in flops)
        if not stitched:
            # Unstitched: the chains that the scan ports allow must hold every clock's flops, the flops of
            # the tiles that top chains pass through included.
            if self.level == "top" and self.tile_design is not None:
                for domain, count in self.tile_flops(design, drivers).items():
                    per_domain[domain] += count
                counts = ", ".join(f"{d}: {n}" for d, n in sorted(per_domain.items())) + ", tiles included"
            needed = sum(math.ceil(n / (MAX_CHAIN - 1)) for n in per_domain.values())
            ports = sum(1 for name in design.pins if re.match(r"^scan_in(\[\d+\])?$", name))
            ok = needed <= ports and "unknown" not in per_domain
            self.report("scan", ok, f"chains not stitched yet; flops per clock ({counts}) need {needed} chains "
                        f"under {MAX_CHAIN} flops, {ports} scan ports")
            return
        chains = self.trace_chains(design, drivers, sinks, domains)
        problems = []
        lengths = []
        for port, (length, clocks, end, through) in sorted(chains.items()):
            lengths.append(f"{port} {length}")
            if length >= MAX_CHAIN:
                problems.append(f"{port} has {length} flops")
            if len(clocks) != 1:
                problems.append(f"{port} mixes clocks {' '.join(sorted(clocks))}")
            if end is None:
                problems.append(f"{port} reaches no scan output")
        in_chains = sum(c[0] for c in chains.values())
        scan_flops = sum(1 for name in flops if self.has_pin(design, name, "SCD"))
        if in_chains < scan_flops:
            problems.append(f"{scan_flops - in_chains} scan flops in no chain")
        source = "traced through the nets" + (", not from the DEF's SCANCHAINS" if design.scanchains else "")
        self.report("scan", not problems and len(chains) > 0,
                    f"{len(chains)} chains {source} ({', '.join(lengths)})" if not problems
                    else "; ".join(problems[:10]))

    def tile_flops(self, design, drivers):
        """Flops of every tile instance, by the top clock that reaches the tile's clk pin."""
        count = sum(1 for comp in self.tile_design.components.values() if FLOP.match(comp["master"]))
        found = defaultdict(int)
        for name, comp in design.components.items():
            if comp["master"] == "sdm_tile":
                found[self.clock_domain(design, drivers, name, "clk")] += count
        return found

    def has_pin(self, design, inst, pin):
        return pin in self.master(design.components[inst]["master"])["pins"]

    def net_of(self, design, inst, pin):
        return self.pin_index.get((inst, pin))

    def connectivity(self, design):
        drivers = {}
        sinks = defaultdict(list)
        self.pin_index = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    port = design.pins.get(pin, {})
                    if port.get("direction") == "INPUT":
                        drivers[net] = ("PIN", pin)
                    else:
                        sinks[net].append(("PIN", pin))
                    continue
                if inst not in design.components:
                    continue
                self.pin_index[(inst, pin)] = net
                data = self.master(design.components[inst]["master"])["pins"].get(pin, {})
                if data.get("direction") == "OUTPUT":
                    drivers[net] = (inst, pin)
                else:
                    sinks[net].append((inst, pin))
        return drivers, sinks

    def clock_domain(self, design, drivers, flop, pin="CLK"):
        net = self.pin_index.get((flop, pin))
        for _ in range(64):
            if net is None or net not in drivers:
                return "unknown"
            inst, pin = drivers[net]
            if inst == "PIN":
                return pin
            master = self.master(design.components[inst]["master"])
            if "GCLK" in master["pins"]:
                net = self.pin_index.get((inst, "CLK"))
            elif "A" in master["pins"] and len([p for p, d in master["pins"].items()
                                                if d["direction"] == "INPUT"]) == 1:
                net = self.pin_index.get((inst, "A"))
            else:
                return "unknown"
        return "unknown"

    def trace_chains(self, design, drivers, sinks, domains):
        chains = {}
        for port in sorted(design.pins):
            if not re.match(r"^scan_in(\[\d+\])?$", port):
                continue
            net = design.pins[port]["net"]
            length, clocks, end, through = 0, set(), None, []
            seen = set()
            while net and net not in seen:
                seen.add(net)
                step = self.next_in_chain(design, sinks, net)
                if step is None:
                    break
                kind, inst, pin = step
                if kind == "port":
                    end = inst
                    break
                if kind == "flop":
                    length += 1
                    clocks.add(domains.get(inst, "unknown"))
                    net = self.pin_index.get((inst, "Q"))
                elif kind == "block":
                    through.append(inst)
                    sub = self.block_chain(inst, pin)
                    if sub is None:
                        clocks.add("unknown block chain")
                    else:
                        length += sub[0]
                        clocks.update(sub[1])
                    out_pin = pin.replace("scan_in", "scan_out")
                    net = self.pin_index.get((inst, out_pin))
            chains[port] = (length, clocks, end, through)
        return chains

    def next_in_chain(self, design, sinks, net, depth=0):
        for inst, pin in sinks.get(net, []):
            if inst == "PIN":
                if re.match(r"^scan_out", pin):
                    return ("port", pin, None)
                continue
            master = self.master(design.components[inst]["master"])
            if pin == "SCD":
                return ("flop", inst, pin)
            if master["class"].startswith("BLOCK") and pin.startswith("scan_in"):
                return ("block", inst, pin)
        if depth < 8:
            for inst, pin in sinks.get(net, []):
                if inst == "PIN":
                    continue
                name = design.components[inst]["master"]
                if re.match(r"^sg13g2_(buf|dlygate)", name):
                    out = self.pin_index.get((inst, "X"))
                    found = self.next_in_chain(design, sinks, out, depth + 1) if out else None
                    if found:
                        return found
        return None

    def block_chain(self, inst, pin):
        if self.tile_design is None:
            return None
        chains = self.tile_chains
        return chains.get(pin)

    @property
    def tile_chains(self):
        if not hasattr(self, "_tile_chains"):
            sub = Checker("tile", self.tile_design, self.lef, {})
            drivers, sinks = sub.connectivity(self.tile_design)
            domains = {n: sub.clock_domain(self.tile_design, drivers, n)
                       for n, c in self.tile_design.components.items() if FLOP.match(c["master"])}
            traced = sub.trace_chains(self.tile_design, drivers, sinks, domains)
            self._tile_chains = {port: (length, clocks) for port, (length, clocks, _, _) in traced.items()}
        return self._tile_chains


# ---------------------------------------------------------------- settings and faults

def read_config(path):
    """The plain 'export NAME = value' settings of a flow config.mk."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line.split("#", 1)[0])
            if match:
                values[match.group(1)] = match.group(2)
    return values


def inject(design, fault):
    """A deliberate fault for the check to catch, applied to the design as read."""
    blocks = sorted(name for name in design.components if re.search(r"u_(sectab|tile)\d", name))
    if fault == "rotate-macro":
        name = next(n for n in blocks if "u_sectab0" in n)
        design.components[name]["orient"] = "N" if design.components[name]["orient"] == "FS" else "FS"
    elif fault == "swap-pin-side":
        name = next(n for n in design.pins if n.startswith("llr_") or n.startswith("min_"))
        die = design.die
        design.pins[name]["y"] = die[3]
        design.pins[name]["x"] = (die[0] + die[2]) / 2
    elif fault == "drop-halo":
        for name in blocks:
            design.components[name]["halo"] = None
    else:
        raise CheckError(f"unknown fault {fault}")
    print(f"NOTE injected fault {fault}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(PLAN))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and tile LEFs")
    parser.add_argument("--tile-def", help="placed tile DEF, for top chains that pass through a tile")
    parser.add_argument("--grt-log", help="the global route's log, whose final congestion report must show no overflow")
    parser.add_argument("--frozen-pins", help="place_pin lines that every signal pin must match")
    parser.add_argument("--inject", choices=["rotate-macro", "swap-pin-side", "drop-halo"],
                        help="apply one deliberate fault first; the check must then fail")
    args = parser.parse_args()
    try:
        extra = [path for path in (args.tile_def, args.grt_log, args.frozen_pins) if path]
        for path in [args.def_file, args.config] + args.lef + extra:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        design = Design(args.def_file)
        if design.die is None:
            raise CheckError(f"{args.def_file} has no DIEAREA")
        if args.inject:
            inject(design, args.inject)
        tile = Design(args.tile_def) if args.tile_def else None
        checker = Checker(args.level, design, lef, read_config(args.config), tile, args.grt_log, args.frozen_pins)
        ok = checker.run()
    except (CheckError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"FAIL check_floorplan: {type(error).__name__}: {error}")
        return 2
    print(f"check_floorplan {args.level}: {'PASS' if ok else 'FAIL'}"
          + ("" if ok else f" ({', '.join(checker.failures)})"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
