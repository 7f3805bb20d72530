#!/usr/bin/env python3
"""Record track use through the centre and the slack of the sector-word and minima buses after routing."""

import argparse
import os
import re
import sys
import tempfile
from collections import defaultdict

BUSES = ["sector_word=sdm_tile:cand", "minima=sdm_tile:min_metric"]
TITLES = {"sector_word": "Sector word", "minima": "Minima"}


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
    design = {"units": None, "die": None, "tracks": defaultdict(list), "components": {}, "nets": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "TRACKS" and words[1] == "Y":
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    for layer in words[8:words.index(";")]:
                        design["tracks"][layer] += [start + index * step for index in range(count)]
                elif words[0] in ("COMPONENTS", "NETS"):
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
                else:
                    read_net(text, design)
    if design["units"] is None or design["die"] is None:
        raise RecordError(f"no UNITS or DIEAREA in {path}")
    if not design["components"] or not design["nets"]:
        raise RecordError(f"no COMPONENTS or NETS in {path}")
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]
    design["tracks"] = {layer: sorted(y / scale for y in ys) for layer, ys in design["tracks"].items()}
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
    match = re.match(r"\s*-\s+(\S+)(.*)", text, re.S)
    if not match:
        raise RecordError(f"unreadable net: {text.strip()[:60]}")
    name, body = unescape(match[1]), match[2]
    parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s", body)
    connections = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0].split("+")[0])]
    horizontal = []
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
                index = tokens.index(")", index) + 1
            elif token == "(":
                if via:
                    raise RecordError(f"net {name}: a wire goes on after via {via}, which this reader does not follow")
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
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
                horizontal.append((layer, min(start[0], end[0]) / design["units"],
                                   max(start[0], end[0]) / design["units"], start[1] / design["units"]))
    design["nets"][name] = {"connections": connections, "horizontal": horizontal}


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


def middle_band(design, macros, owner):
    """Between the west tiles' east edge and the east tiles' west edge."""
    centre = (design["die"][0] + design["die"][2]) / 2
    boxes = [instance_box(design, macros, inst) for inst, component in design["components"].items()
             if component["master"] == owner]
    west = [box[2] for box in boxes if (box[0] + box[2]) / 2 < centre]
    east = [box[0] for box in boxes if (box[0] + box[2]) / 2 > centre]
    if not west or not east:
        raise RecordError(f"no {owner} instances on both sides of the centre, so the middle band is unknown; give --band")
    return max(west), min(east)


def free_tracks(design, blocked, x):
    """Horizontal tracks of the layer across the cut, less those over a macro that blocks the layer there."""
    over = [box for box in blocked if box[0] < x < box[2]]
    return sum(1 for y in design["tracks"] if not any(box[1] <= y <= box[3] for box in over))


def track_use(design, macros, layers, buses, cuts):
    use = {layer: {"free": [], "all": [], **{bus: [] for bus in buses}} for layer in layers}
    blocked = {layer: [instance_box(design, macros, inst) for inst, component in design["components"].items()
                       if layer in macros.get(component["master"], {}).get("blocked", ())] for layer in layers}
    for x in cuts:
        counts = {layer: defaultdict(int) for layer in layers}
        for net, data in design["nets"].items():
            for layer, low, high, _ in data["horizontal"]:
                if low < x < high and layer in counts:
                    counts[layer]["all"] += 1
                    for bus, nets in buses.items():
                        if net in nets:
                            counts[layer][bus] += 1
        for layer in layers:
            tracks = {"tracks": design["tracks"].get(layer, [])}
            use[layer]["free"].append(free_tracks(tracks, blocked[layer], x))
            for key in ["all", *buses]:
                use[layer][key].append(counts[layer][key])
    return use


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


# ---------------------------------------------------------------- record

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def share(used, free):
    worst = max((count / tracks for count, tracks in zip(used, free) if tracks), default=None)
    return "n/a" if worst is None else f"{100 * worst:.1f} %"


def span(values):
    return str(min(values)) if min(values) == max(values) else f"{min(values)}-{max(values)}"


def record(def_path, directions, definitions, buses, seeds, band, cuts, use, slack):
    counts = [f"the {TITLES.get(bus, bus).lower()} {len(seeds[bus])} at the {owner} {prefix} pins "
              f"({len(buses[bus])} with their buffers)" for bus, (owner, prefix) in definitions.items()]
    lines = [f".. Generated by scripts/bus_record.py from {os.path.basename(def_path)}; do not edit.", "",
             "Bus record", "==========", "",
             f"The buses have these nets: {' and '.join(counts)}. Track use is counted where the routed wires "
             f"cross {len(cuts)} vertical lines through the middle band ({band[0]:.1f} um to {band[1]:.1f} um), "
             f"at x = {', '.join(f'{x:.0f}' for x in cuts)} um. Each figure is the largest share of the free "
             "horizontal tracks of the layer over those lines, where a track over a macro that blocks the layer "
             "is not free.", ""]
    header = ["Layer", "Direction", "Free tracks", *(TITLES.get(bus, bus) for bus in buses), "All signal nets"]
    rows = [[layer, direction.lower(), span(use[layer]["free"]),
             *(share(use[layer][bus], use[layer]["free"]) for bus in buses), share(use[layer]["all"], use[layer]["free"])]
            for layer, direction in directions.items()]
    lines += table(header, rows) + ["", "Worst slack of the paths through each bus, flat, in ns:", ""]
    header = ["Bus", "Pins", "Setup slow", "Hold slow", "Setup fast", "Hold fast"]
    rows = [[TITLES.get(bus, bus), slack[bus, "slow"][0],
             f"{slack[bus, 'slow'][1]:.3f}", f"{slack[bus, 'slow'][2]:.3f}",
             f"{slack[bus, 'fast'][1]:.3f}", f"{slack[bus, 'fast'][2]:.3f}"] for bus in buses]
    return "\n".join(lines + table(header, rows)) + "\n"


def run(args):
    layers, macros = read_lefs(args.lef)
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
        if not any(design["nets"][net]["horizontal"] for net in buses[bus]):
            raise RecordError(f"the {bus} nets have no routed wires: {args.layout} is not routed")
    if args.band:
        match = re.fullmatch(r"([\d.]+):([\d.]+)", args.band)
        if not match:
            raise RecordError(f"--band {args.band}: expected X0:X1 in um")
        band = (float(match[1]), float(match[2]))
    else:
        band = middle_band(design, macros, next(iter(definitions.values()))[0])
    cuts = [band[0] + (band[1] - band[0]) * (index + 1) / (args.cuts + 1) for index in range(args.cuts)]
    routed = [layer for layer in layers if any(wire[0] == layer for data in design["nets"].values() for wire in data["horizontal"])
              or layer in design["tracks"]]
    directions = {layer: layers[layer] for layer in routed}
    use = track_use(design, macros, directions, buses, cuts)
    slack = read_timing(args.timing, definitions)
    text = record(args.layout, directions, definitions, buses, seeds, band, cuts, use, slack)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)


# ---------------------------------------------------------------- self-test

def self_test():
    """Two tiles and one buffered bus net in a stand-in DEF: a full record passes, a missing fast corner fails."""
    lef = """LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END Metal2
LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END Metal3
MACRO sdm_tile
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN cand[0]
    DIRECTION INPUT ;
  END cand[0]
  PIN min_metric[0]
    DIRECTION OUTPUT ;
  END min_metric[0]
END sdm_tile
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
    layout = """VERSION 5.8 ;
DESIGN standin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
TRACKS Y 500 DO 100 STEP 1000 LAYER Metal3 ;
TRACKS Y 500 DO 100 STEP 1000 LAYER Metal2 ;
COMPONENTS 4 ;
    - u_tile0 sdm_tile + FIXED ( 0 0 ) N ;
    - u_tile1 sdm_tile + FIXED ( 300000 0 ) N ;
    - hop buffer + PLACED ( 200000 60000 ) N ;
    - merge logic + PLACED ( 200000 70000 ) N ;
END COMPONENTS
NETS 3 ;
    - word_near ( u_tile0 cand[0] ) ( hop X ) + USE SIGNAL
      + ROUTED Metal3 ( 100000 20500 ) ( 200000 * ) ;
    - word_far ( hop A ) ( merge Y ) + USE SIGNAL
      + ROUTED Metal3 ( 200000 30500 ) ( 260000 * ) ;
    - minimum ( u_tile1 min_metric[0] ) ( merge A ) + USE SIGNAL
      + ROUTED Metal3 ( 300000 40500 ) ( 200000 * ) NEW Metal2 ( 200000 40500 ) ( 200000 70500 ) ;
END NETS
END DESIGN
"""
    outcome = True
    with tempfile.TemporaryDirectory() as folder:
        paths = {name: os.path.join(folder, name) for name in ("standin.lef", "standin.def", "slow.txt", "fast.txt", "record.rst")}
        for name, text in (("standin.lef", lef), ("standin.def", layout),
                           ("slow.txt", "bus sector_word slow_1p08V_125C pins 1 setup 1.000 hold 0.100\n"
                                        "bus minima slow_1p08V_125C pins 1 setup 2.000 hold 0.200\n"),
                           ("fast.txt", "bus sector_word fast_1p32V_m40C pins 1 setup 3.000 hold 0.050\n"
                                        "bus minima fast_1p32V_m40C pins 1 setup 4.000 hold 0.060\n")):
            with open(paths[name], "w") as handle:
                handle.write(text)
        base = ["--lef", paths["standin.lef"], "--def", paths["standin.def"], "--out", paths["record.rst"], "--cuts", "3"]
        # Cuts at x = 150, 200 and 250 um: at 250 the buffered word and the minimum take 2 of 100 Metal3 tracks.
        cases = [("complete", base + ["--timing", paths["slow.txt"], paths["fast.txt"]], 0, "2.0 %"),
                 ("no fast corner", base + ["--timing", paths["slow.txt"]], 2, "no fast corner slack")]
        for name, argv, expected, text in cases:
            print(f"-- case {name}")
            status, output = 0, ""
            try:
                run(parser().parse_args(argv))
                with open(paths["record.rst"]) as handle:
                    output = handle.read()
            except RecordError as error:
                output = str(error)
                print(f"bus_record: {error}")
                status = 2
            if status != expected or text not in output:
                print(f"-- case {name}: exit {status}, expected {expected} with '{text}'")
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
    arguments.add_argument("--cuts", type=int, default=5)
    arguments.add_argument("--out", help="the reStructuredText record")
    arguments.add_argument("--self-test", action="store_true")
    return arguments


def main():
    args = parser().parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    try:
        if not (args.layout and args.lef and args.timing and args.out):
            raise RecordError("give --def, --lef, --timing and --out")
        run(args)
    except RecordError as error:
        print(f"bus_record: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
